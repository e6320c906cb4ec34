# ECO 1, RELEASE 1.1
# A functional change made on the signed-off top without a new layout:
# HUNTS counts losses of alignment only (eco/larch_bf_eco1/README.rst).
# rtl/, model/ and tests/ stay as released; the patches in eco/ apply to a
# copy of them in the build folder, so that the release 1.0 databases still
# rebuild from the same sources. The ECO stage starts from the top's final
# database and writes the ECO'd top beside it, in its own folder.
ECO         := larch_bf_eco1
ECO_BASE    := larch_bf
B_ECO       := $(BUILD)/$(ECO)
ECO_SRC     := $(B_ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
RELEASED    := $(sort $(shell find rtl model tests -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))
RTL_$(ECO)  := $(addprefix $(ECO_SRC)/,$(RTL_$(ECO_BASE)))

.PHONY: eco1 eco1-src eco1-synth eco1-equivalence eco1-prove eco1-image

# PATCHED SOURCES
$(ECO_SRC).stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(RELEASED),)

$(ECO_SRC)/applied: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(RTL_$(ECO)): $(ECO_SRC)/applied
	@test -f $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the released top, with the partition's
# timing views; its netlist is the ECO's source of new logic and sign-off's
# files.synth.
$(B_ECO)/synth.stamp: FORCE | $(ECO_SRC)/applied $(PARTITION_VIEWS_$(ECO_BASE))
	$(call stamp,$@,tools/synth.tcl $(RTL_$(ECO)) $(wildcard constraints/$(ECO_BASE)*.sdc) $(PARTITION_VIEWS_$(ECO_BASE)),$(ECO) $(MODE))

$(B_ECO)/synth.v: $(B_ECO)/synth.stamp
	@mkdir -p $(B_ECO)/synth $(B_ECO)/logs
	LEVEL=$(ECO_BASE) RTL_FILES="$(RTL_$(ECO))" SDC=constraints/$(ECO_BASE).$(MODE).sdc SDC_DIR=/opt/signoff \
	  FLOW_HOME=$(FLOW_HOME) PARTITIONS="$(PARTITIONS_$(ECO_BASE))" \
	  PARTITION_LIBS="$(filter %_slow.lib,$(PARTITION_VIEWS_$(ECO_BASE)))" OUT_DIR=$(B_ECO)/synth THREADS=$(THREADS) \
	  $(call synthesize,$(B_ECO)/logs/1_synth.log)
	cp $(B_ECO)/synth/$(ECO_BASE).v $@
	@cat $(B_ECO)/synth/counts.txt

# THE PATCH
# The changed registers' fan-in cones, found by comparing the new netlist
# with the released one endpoint by endpoint, and the figures that the ECO
# may reach.
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(LINT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
  $(filter %_slow.lib,$(PARTITION_VIEWS_$(ECO_BASE)))

$(B_ECO)/patch.tcl: $(B_ECO)/synth.v $(BUILD)/$(ECO_BASE)/synth.v flow/lib/eco_cones.py
	@mkdir -p $(B_ECO)/reports
	python3 flow/lib/eco_cones.py --liberty $(ECO_LIBERTY) --old $(BUILD)/$(ECO_BASE)/synth.v --new $(B_ECO)/synth.v \
	  --tcl $@.new --report $(B_ECO)/reports/patch.rpt
	mv $@.new $@

# THE ECO STAGE
# flow/larch_bf/eco.tcl on the released top's final database: the changed
# registers' fan-in cones from the new netlist, dead gates swept, new cells
# placed with every standing cell locked, touched nets rerouted, timing
# repaired, fill. Then the GDS, as for the released top.
$(B_ECO)/final.stamp: FORCE | $(B_ECO)/patch.tcl $(BUILD)/$(ECO_BASE)/final.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/lib/eco.tcl flow/$(ECO_BASE)/eco.tcl $(B_ECO)/patch.tcl \
	  $(BUILD)/$(ECO_BASE)/final.stamp,)

$(B_ECO)/final.odb: $(B_ECO)/final.stamp
	@mkdir -p $(B_ECO)/logs
	$(call layout_env,$(ECO_BASE),$(BUILD)/$(ECO_BASE)/final.odb) BUILD_DIR=$(B_ECO) \
	  ECO_PATCH=$(B_ECO)/patch.tcl \
	  $(call lay_out,flow/$(ECO_BASE)/eco.tcl,$(B_ECO)/logs/11_eco.log)

$(B_ECO)/final.def $(B_ECO)/final.v: $(B_ECO)/final.odb
	@test -f $@

$(B_ECO)/final.gds: $(B_ECO)/final.def flow/lib/gds.py $(PARTITION_GDS_$(ECO_BASE))
	FLOW_HOME=$(FLOW_HOME) INPUT_DEF=$< OUTPUT_GDS=$@ PARTITION_LEFS="$(filter %.lef,$(PARTITION_VIEWS_$(ECO_BASE)))" \
	  PARTITION_GDS="$(PARTITION_GDS_$(ECO_BASE))" $(call merge_gds,flow/lib/gds.py,$(B_ECO)/logs/12_gds.log)

# EQUIVALENCE
# The ECO'd top's final netlist, scan and clock tree included, against the
# patched RTL (scan_en held at 0, partitions as boxes). eco1-prove proves
# another netlist in its place (ECO_PROOF_NETLIST, in ECO_PROOF_DIR), as
# tests/checks/test_eco1_equivalence.sh does with the released netlist.
eco_prove = $(call prove_stitched,$(ECO_BASE),$1,$(CLOCKS_$(ECO_BASE)),$(EQUIV_LIBS_$(ECO_BASE)),$2,$(B_ECO)/synth,$(RTL_$(ECO)),$(PARTITIONS_$(ECO_BASE)))

$(B_ECO)/equivalence.pass: $(B_ECO)/final.v $(B_ECO)/synth.v tools/equivalence/job.yaml.in tools/tools.mk
	$(call eco_prove,$(B_ECO)/final.v,$(B_ECO)/equivalence)
	@touch $@

ECO_PROOF_NETLIST ?= $(B_ECO)/final.v
ECO_PROOF_DIR     ?= $(BUILD)/checks/eco1_proof
eco1-prove: $(ECO_PROOF_NETLIST) $(B_ECO)/synth.v
	$(call eco_prove,$(ECO_PROOF_NETLIST),$(ECO_PROOF_DIR))

# TARGETS
eco1-equivalence: $(B_ECO)/equivalence.pass
eco1-src: $(ECO_SRC)/applied
eco1-synth: $(B_ECO)/synth.v
eco1: $(B_ECO)/final.gds
	@cat $(B_ECO)/reports/eco.rpt

# PICTURE OF THE CHANGED REGION
# Around the HUNTS counter, where most of the new cells sit.
ECO_IMAGE_AREA := 1180 100 1440 200
runs/$(ECO)_region.png: $(B_ECO)/final.def $(BUILD)/$(ECO_BASE)/final.def flow/lib/eco_image.py
	python3 flow/lib/eco_image.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --before $(BUILD)/$(ECO_BASE)/final.def --after $(B_ECO)/final.def --area $(ECO_IMAGE_AREA) --png $@

eco1-image: runs/$(ECO)_region.png
