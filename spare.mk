# SPARED BASE AND ECO 2, RELEASE 1.4
# The base (larch_bf_spare) is release 1.1's top built again with spare
# groups and metal-programmable revision cells; ECO 2 (larch_bf_eco2) is a
# metal-only change on the base's final layout. Sources build as rtl/, ECO 1's
# patches, the base's patches (eco/larch_bf_spare), then ECO 2's patches
# (eco/larch_bf_eco2), each stage in a copy of its own, so that rtl/ and
# releases 1.0 and 1.1 rebuild unchanged.
SPARE_PATCHES := $(sort $(wildcard eco/$(SPARE)/*.patch))
ECO2          := larch_bf_eco2
B_ECO2        := $(BUILD)/$(ECO2)
ECO2_SRC      := $(B_ECO2)/src
ECO2_PATCHES  := $(sort $(wildcard eco/$(ECO2)/*.patch))
RTL_$(ECO2)   := $(patsubst $(SPARE_SRC)/%,$(ECO2_SRC)/%,$(RTL_$(SPARE)))

.PHONY: spare spare-src eco2 eco2-src eco2-synth eco2-patch eco2-equivalence eco2-prove

# PATCHED SOURCES
# $(call patched_sources,FOLDER,FROM,PATCHES)
define patched_sources
$1.stamp: FORCE | $2/applied
	$$(call stamp,$$@,$3 $$(sort $$(shell find $2/rtl $2/model $2/tests -type f -not -name '*.pyc' -not -path '*/__pycache__/*')),)

$1/applied: $1.stamp
	rm -rf $1 && mkdir -p $1
	cp -r $2/rtl $2/model $2/tests $1/
	for patch in $3; do \
	  patch -p1 -s --no-backup-if-mismatch -d $1 < $$$$patch || exit 1; \
	done
	@touch $$@
endef

$(eval $(call patched_sources,$(SPARE_SRC),$(ECO_SRC),$(SPARE_PATCHES)))
$(eval $(call patched_sources,$(ECO2_SRC),$(SPARE_SRC),$(ECO2_PATCHES)))

$(RTL_$(SPARE)): $(SPARE_SRC)/applied
	@test -f $@

$(RTL_$(ECO2)): $(ECO2_SRC)/applied
	@test -f $@

spare-src: $(SPARE_SRC)/applied
eco2-src: $(ECO2_SRC)/applied
spare: $(BUILD)/$(SPARE)/final.gds

# SYNTHESIS OF ECO 2'S RTL
# The same script, constraints and partition views as the released top. Its
# reference and hints serve the proof of the edited netlist, and its netlist
# is sign-off's files.synth.
$(B_ECO2)/synth.stamp: FORCE | $(ECO2_SRC)/applied $(PARTITION_VIEWS_larch_bf)
	$(call stamp,$@,tools/synth.tcl $(RTL_$(ECO2)) $(wildcard constraints/larch_bf.*sdc) $(PARTITION_VIEWS_larch_bf),$(ECO2) $(MODE))

$(B_ECO2)/synth.v: $(B_ECO2)/synth.stamp
	@mkdir -p $(B_ECO2)/synth $(B_ECO2)/logs
	LEVEL=larch_bf RTL_FILES="$(RTL_$(ECO2))" SDC=constraints/larch_bf.$(MODE).sdc SDC_DIR=/opt/signoff \
	  FLOW_HOME=$(FLOW_HOME) PARTITIONS="$(PARTITIONS_larch_bf)" \
	  PARTITION_LIBS="$(filter %_slow.lib,$(PARTITION_VIEWS_larch_bf))" OUT_DIR=$(B_ECO2)/synth THREADS=$(THREADS) \
	  $(call synthesize,$(B_ECO2)/logs/1_synth.log)
	cp $(B_ECO2)/synth/larch_bf.v $@

# THE EDIT
# The base's final netlist edited in its spare groups (flow/lib/spare_map.py):
# the edited netlist, the edit for the layout stage and its report.
SPARE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(LINT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
  $(filter %.lef,$(PARTITION_VIEWS_larch_bf))
# A register may take a group up to the far pitch away, since the four bits
# share the groups nearest the read-data registers.
SPARE_REACH ?= 200

# $(call map_spares,NETLIST,DEF,OUT FOLDER)
map_spares = mkdir -p $3/reports && \
  python3 flow/lib/spare_map.py --netlist $1 --def $2 --reach $(SPARE_REACH) \
    --liberty $(firstword $(ECO_LIBERTY)) --lef $(SPARE_LEFS) \
    --netlist-out $3/edited.v --edit $3/edit.json.new --report $3/reports/patch.rpt > $3/map.log 2>&1 \
    || { tail -3 $3/map.log; rm -f $3/edit.json.new; exit 1; }; \
  mv $3/edit.json.new $3/edit.json

$(B_ECO2)/edit.json: $(BUILD)/$(SPARE)/final.v $(BUILD)/$(SPARE)/final.def flow/lib/spare_map.py flow/lib/def_wires.py
	$(call map_spares,$(BUILD)/$(SPARE)/final.v,$(BUILD)/$(SPARE)/final.def,$(B_ECO2))

$(B_ECO2)/edited.v: $(B_ECO2)/edit.json
	@test -f $@

# EQUIVALENCE
# The edited netlist against ECO 2's RTL, before any layout work, and the
# ECO's final netlist after it (scan_en held at 0, partitions as boxes).
eco2_prove = $(call prove_stitched,larch_bf,$1,$(CLOCKS_larch_bf),$(EQUIV_LIBS_larch_bf),$2,$(B_ECO2)/synth,$(RTL_$(ECO2)),$(PARTITIONS_larch_bf))

$(B_ECO2)/edited.pass: $(B_ECO2)/edited.v $(B_ECO2)/synth.v tools/equivalence/job.yaml.in tools/tools.mk
	$(call eco2_prove,$(B_ECO2)/edited.v,$(B_ECO2)/edited_proof)
	@touch $@

$(B_ECO2)/equivalence.pass: $(B_ECO2)/final.v $(B_ECO2)/synth.v tools/equivalence/job.yaml.in tools/tools.mk
	$(call eco2_prove,$(B_ECO2)/final.v,$(B_ECO2)/equivalence)
	@touch $@

ECO2_PROOF_NETLIST ?= $(B_ECO2)/edited.v
ECO2_PROOF_DIR     ?= $(BUILD)/checks/eco2_proof
eco2-prove: $(ECO2_PROOF_NETLIST) $(B_ECO2)/synth.v
	$(call eco2_prove,$(ECO2_PROOF_NETLIST),$(ECO2_PROOF_DIR))

eco2-synth: $(B_ECO2)/synth.v
eco2-patch: $(B_ECO2)/edited.pass
	@cat $(B_ECO2)/reports/patch.rpt
eco2-equivalence: $(B_ECO2)/equivalence.pass

# THE ECO STAGE
# On the base's final layout, from its DEF: the edit's connections changed,
# each removed connection cut at its Via1 with the Metal1 to Via2 pieces that
# it leaves dangling, the new pieces routed on Metal2 and Metal3 in a
# scratch design in which every other shape is a blockage, and spliced in
# (flow/lib/eco2_def.py). No cell is added, removed or moved, and every
# standing wire that still serves a connection stays. Then the database, the
# design-rule and antenna checks, a patch over any gap that the check finds
# between two shapes of one net, the netlist and the timing of the changed
# registers' paths in both modes, for the ECO and for the base.
ECO2_ENV = $(call layout_env,$(SPARE),$(B_ECO2)/final.odb) BUILD_DIR=$(B_ECO2) NETLIST=$(B_ECO2)/edited.v
ECO2_STAGE := flow/lib/eco2_def.py flow/lib/def_wires.py flow/eco2/lefs.tcl flow/eco2/route.tcl \
  flow/eco2/load.tcl flow/eco2/check.tcl

$(B_ECO2)/final.stamp: FORCE | $(B_ECO2)/edited.pass $(BUILD)/$(SPARE)/final.def
	$(call stamp,$@,$(FLOW_COMMON) $(ECO2_STAGE) $(B_ECO2)/edit.json $(BUILD)/$(SPARE)/final.def,)

$(B_ECO2)/final.odb: $(B_ECO2)/final.stamp
	@mkdir -p $(B_ECO2)/logs $(B_ECO2)/reports $(B_ECO2)/scratch
	python3 flow/lib/eco2_def.py prepare --def $(BUILD)/$(SPARE)/final.def --edit $(B_ECO2)/edit.json \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(SPARE_LEFS) \
	  --patched $(B_ECO2)/scratch/patched.def --scratch $(B_ECO2)/scratch/scratch.def \
	  --pieces $(B_ECO2)/scratch/pieces.json --log $(B_ECO2)/reports/eco2_cuts.rpt > $(B_ECO2)/logs/11_prepare.log 2>&1 \
	  || { tail -5 $(B_ECO2)/logs/11_prepare.log; exit 1; }
	$(ECO2_ENV) SCRATCH_DEF=$(B_ECO2)/scratch/scratch.def ROUTED_DEF=$(B_ECO2)/scratch/routed.def \
	  $(call lay_out,flow/eco2/route.tcl,$(B_ECO2)/logs/11_route.log)
	python3 flow/lib/eco2_def.py splice --patched $(B_ECO2)/scratch/patched.def --routed $(B_ECO2)/scratch/routed.def \
	  --pieces $(B_ECO2)/scratch/pieces.json --final $(B_ECO2)/scratch/spliced.def > $(B_ECO2)/logs/11_splice.log 2>&1 \
	  || { tail -5 $(B_ECO2)/logs/11_splice.log; exit 1; }
	$(ECO2_ENV) FINAL_DEF=$(B_ECO2)/scratch/spliced.def $(call lay_out,flow/eco2/load.tcl,$(B_ECO2)/logs/11_load.log)
	cp $(BUILD)/$(SPARE)/reports/scan_chains.rpt $(B_ECO2)/reports/scan_chains.rpt
	$(ECO2_ENV) MODE_NAME=func WRITE_FINAL=1 REPORT_DIR=$(B_ECO2)/reports \
	  $(call lay_out,flow/eco2/check.tcl,$(B_ECO2)/logs/11_check_first.log)
	python3 flow/lib/eco2_def.py fill --def $(B_ECO2)/final.def --drc $(B_ECO2)/reports/eco2_drc.rpt \
	  --out $(B_ECO2)/scratch/filled.def > $(B_ECO2)/logs/11_fill.log 2>&1 || { tail -5 $(B_ECO2)/logs/11_fill.log; exit 1; }
	$(ECO2_ENV) FINAL_DEF=$(B_ECO2)/scratch/filled.def $(call lay_out,flow/eco2/load.tcl,$(B_ECO2)/logs/11_load_filled.log)
	$(ECO2_ENV) MODE_NAME=func WRITE_FINAL=1 REPORT_DIR=$(B_ECO2)/reports \
	  $(call lay_out,flow/eco2/check.tcl,$(B_ECO2)/logs/11_check.log)
	for mode in shift; do \
	  $(call layout_env,$(SPARE),$(B_ECO2)/final.odb) BUILD_DIR=$(B_ECO2) NETLIST=$(B_ECO2)/edited.v \
	    SDC=constraints/larch_bf.$$mode.sdc MODE_NAME=$$mode REPORT_DIR=$(B_ECO2)/reports \
	    $(call lay_out,flow/eco2/check.tcl,$(B_ECO2)/logs/11_check_$$mode.log); \
	done
	for mode in func shift; do \
	  $(call layout_env,$(SPARE),$(BUILD)/$(SPARE)/final.odb) BUILD_DIR=$(B_ECO2)/base NETLIST=$(B_ECO2)/edited.v \
	    SDC=constraints/larch_bf.$$mode.sdc MODE_NAME=$$mode REPORT_DIR=$(B_ECO2)/reports/base \
	    $(call lay_out,flow/eco2/check.tcl,$(B_ECO2)/logs/11_check_base_$$mode.log); \
	done

$(B_ECO2)/final.def $(B_ECO2)/final.v: $(B_ECO2)/final.odb
	@test -f $@

$(B_ECO2)/final.gds: $(B_ECO2)/final.def flow/lib/gds.py $(PARTITION_GDS_larch_bf)
	FLOW_HOME=$(FLOW_HOME) INPUT_DEF=$< OUTPUT_GDS=$@ PARTITION_LEFS="$(filter %.lef,$(PARTITION_VIEWS_larch_bf))" \
	  PARTITION_GDS="$(PARTITION_GDS_larch_bf)" $(call merge_gds,flow/lib/gds.py,$(B_ECO2)/logs/12_gds.log)

eco2: $(B_ECO2)/final.gds
	@cat $(B_ECO2)/reports/eco.rpt

# The mapping alone, on another netlist and DEF (tests/checks/test_spare_map.sh).
SPARE_NETLIST ?= $(BUILD)/$(SPARE)/final.v
SPARE_DEF     ?= $(BUILD)/$(SPARE)/final.def
SPARE_OUT     ?= $(BUILD)/checks/spare_map
.PHONY: map-spares
map-spares:
	$(call map_spares,$(SPARE_NETLIST),$(SPARE_DEF),$(SPARE_OUT))

# PICTURES
# The strip with the spare groups (red), the revision cells (blue) and the
# spares that ECO 2 uses (black); and ECO 2's region, with the changed nets'
# standing wire orange, their new pieces red and the cut pieces blue.
ECO2_IMAGE_AREA := 1250 100 1700 210
runs/$(SPARE)_strip.png: $(BUILD)/$(SPARE)/final.def $(B_ECO2)/edit.json flow/lib/spare_image.py flow/lib/eco_image.py
	cd flow/lib && python3 spare_image.py --lef $(abspath $(SPARE_LEFS)) --def $(abspath $<) --area 0 0 3059.04 230 \
	  --scale 0.8 --edit $(abspath $(B_ECO2)/edit.json) --png $(abspath $@)

runs/$(ECO2)_region.png: $(B_ECO2)/final.def $(BUILD)/$(SPARE)/final.def flow/lib/eco_image.py
	python3 flow/lib/eco_image.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --pieces \
	  --before $(BUILD)/$(SPARE)/final.def --after $(B_ECO2)/final.def --area $(ECO2_IMAGE_AREA) --png $@

.PHONY: spare-images
spare-images: runs/$(SPARE)_strip.png runs/$(ECO2)_region.png
