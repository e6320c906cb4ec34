# AREA-RECOVERED REVISION, RELEASE 1.7
# The low-power revision's function and power in fewer cells, at both levels
# (larch_lane_ar, larch_bf_ar): a drop-in for releases 1.4 and 1.6, in
# release 1.1's outlines and pins. Its sources are the low-power revision's
# with the revision's own patches (ar/) and then release 1.8's repairs
# (repair/ar) applied last, so that rtl/ and releases 1.0 to 1.6 rebuild
# unchanged. The locked benches and the
# low-power revision's own benches judge it; the revision's own benches
# stand in ar/bench.
AR_SRC     := $(BUILD)/ar/src
AR_PATCHES := $(sort $(wildcard ar/*.patch)) $(sort $(wildcard repair/ar/*.patch))
AR_LANE    := larch_lane_ar
AR_TOP     := larch_bf_ar

$(eval $(call patched_sources,$(AR_SRC),$(LP_SRC),$(AR_PATCHES)))

.PHONY: ar-src
ar-src: $(AR_SRC)/applied

# BUILDS
# Both levels keep the released module, clock and port names. The layout
# scripts of the revision stand in flow/ar/LEVEL and source the released
# ones; the partition has no spare groups, as release 1.1's, and the top
# has the base's.
BASE_$(AR_LANE)     := larch_lane
BASE_$(AR_TOP)      := larch_bf
GRADE_$(AR_LANE)    := 133
GRADE_$(AR_TOP)     := 133
SPARES_$(AR_LANE)   :=
SPARES_$(AR_TOP)    := 1
FLOW_DIR_$(AR_LANE) := flow/ar
FLOW_DIR_$(AR_TOP)  := flow/ar
SDC_NAME_$(AR_LANE) := larch_lane
SDC_NAME_$(AR_TOP)  := larch_bf
RTL_$(AR_LANE)      := $(addprefix $(AR_SRC)/,$(RTL_larch_lane))
RTL_$(AR_TOP)       := $(addprefix $(AR_SRC)/,$(RTL_larch_bf)) $(AR_SRC)/rtl/top/larch_revision.sv
CLOCKS_$(AR_LANE)   := $(CLOCKS_larch_lane)
CLOCKS_$(AR_TOP)    := $(CLOCKS_larch_bf)
PARTITIONS_$(AR_LANE) :=
PARTITIONS_$(AR_TOP)  := larch_lane
VIEWS_DIR_$(AR_LANE)  := $(BUILD)/$(AR_LANE)/raw_views
AR_VIEWS              := $(BUILD)/$(AR_LANE)/views
VIEWS_DIR_$(AR_TOP)   := $(AR_VIEWS)
PARTITION_GDS_$(AR_LANE) :=
PARTITION_GDS_$(AR_TOP)  := $(BUILD)/$(AR_LANE)/final.gds
# Release 1.1's pins at both levels.
PINS_$(AR_LANE)     := $(BUILD)/larch_lane/2_floorplan.def
PINS_$(AR_TOP)      := $(BUILD)/larch_bf/2_floorplan.def
# The partition's synthesis searches longer for a smaller mapping (run 30).
SYNTH_MAPPING_$(AR_LANE) := effort
FLOW_FILES_$(AR_LANE) := $(sort $(wildcard flow/ar/larch_lane/*.tcl flow/lp/larch_lane/*.tcl flow/larch_lane/*.tcl))
FLOW_FILES_$(AR_TOP)  := $(sort $(wildcard flow/ar/larch_bf/*.tcl flow/lp/larch_bf/*.tcl flow/larch_bf/*.tcl))

$(sort $(RTL_$(AR_LANE)) $(RTL_$(AR_TOP))): $(AR_SRC)/applied
	@test -f $@

$(foreach build,$(AR_LANE) $(AR_TOP),$(eval $(call level_rules,$(build))))
$(eval $(call partition_views_rules,$(AR_LANE)))

# MENDED VIEWS
# The partition's views are mended as the 5-beam partition's are (b5.mk):
# each data input pin carries the load that a sg13g2_buf_2 meets there, each
# clock pin the load that its driver in the top meets. The view sessions
# write raw_views; the top, its sign-off and the own checks read the mended
# views.
$(eval $(call mended_views_rules,$(AR_LANE),$(AR_VIEWS)))

VIEWS_AR := $(foreach corner,slow typ fast,$(AR_VIEWS)/larch_lane_$(corner).lib) $(AR_VIEWS)/larch_lane.lef
VIEW_FILES_$(AR_TOP) := $(VIEWS_AR)

.PHONY: ar views_ar
views_ar: $(VIEWS_AR)
ar: $(BUILD)/$(AR_TOP)/final.gds $(VIEWS_AR)

# VIEWS FOR THE OWN CHECKS
# The routed top's abstract and timing models, and both levels' netlists,
# parasitics and constraints in the folder ar of the hand-off, which the own
# checks of the revision read.
$(eval $(call top_views_rules,$(AR_TOP),$(AR_TOP)))
$(eval $(call handoff_rules,larch_lane,$(AR_LANE),$(AR_VIEWS),flow/lib/views.tcl,$(HANDOFF_DIR)/ar,$(AR_LANE)))
$(eval $(call handoff_rules,larch_bf,$(AR_TOP),$(BUILD)/$(AR_TOP)/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/ar,$(AR_TOP)))
AR_HANDOFF := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/ar/$(level).lef $(HANDOFF_DIR)/ar/$(level).gds $(HANDOFF_DIR)/ar/$(level).v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/ar/$(level)_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/ar/$(level)_$(corner).spef) \
  $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/ar/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/ar/gray_buses.rpt
$(eval $(call gray_report_rules,$(HANDOFF_DIR)/ar,$(AR_TOP),$(AR_LANE)))

.PHONY: handoff-ar
handoff-ar: $(AR_HANDOFF)
	cd $(HANDOFF_DIR)/ar && sha256sum $(notdir $(AR_HANDOFF)) > SHA256SUMS

# HAND-OFF VIEWS OF RELEASE 1.6
# views-commit-ar copies both levels' abstracts and timing models from the
# hand-off folder into views/ar, where their sign-off compares them
# ([[rebuilt]]). Each keeps the first line that names its generator.
AR_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/ar/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/ar/$(level)_$(corner).lib))
.PHONY: views-commit-ar
views-commit-ar: $(AR_HANDOFF_VIEWS)
	@mkdir -p views/ar
	cp $(AR_HANDOFF_VIEWS) views/ar/

# SYNTHESIS-STAGE VIEWS
# CI builds the top's netlist against the partition's views from its
# floorplan, as for the 5-beam product (b5.mk).
AR_EARLY_VIEWS := $(BUILD)/$(AR_LANE)/early_views
$(AR_EARLY_VIEWS)/larch_lane_%.lib: $(BUILD)/$(AR_LANE)/4_pdn.odb flow/lib/early_views.tcl
	$(call layout_env,$(AR_LANE),$<) CORNER=$* EARLY_VIEWS_DIR=$(AR_EARLY_VIEWS) \
	  $(call lay_out,flow/lib/early_views.tcl,$(BUILD)/$(AR_LANE)/logs/early_views_$*.log)

$(AR_EARLY_VIEWS)/larch_lane.lef: $(AR_EARLY_VIEWS)/larch_lane_slow.lib
	@test -f $@

AR_EARLY := $(foreach corner,slow typ fast,$(AR_EARLY_VIEWS)/larch_lane_$(corner).lib) $(AR_EARLY_VIEWS)/larch_lane.lef

.PHONY: ar-early-synth
ar-early-synth: $(AR_EARLY)
	$(MAKE) synth LEVEL=$(AR_TOP) VIEWS_DIR_$(AR_TOP)=$(AR_EARLY_VIEWS)

# EQUIVALENCE OF THE SYNTHESIZED NETLISTS
# Each level's netlist against its RTL, scan_en held at 0 and the partition
# a box at the top.
.PHONY: ar-equivalence
ar-equivalence: $(BUILD)/$(AR_LANE)/synth.v $(BUILD)/$(AR_TOP)/synth.v
	$(call prove,larch_lane,$(BUILD)/$(AR_LANE)/synth.v,$(CLOCKS_larch_lane),$(EQUIV_LIBS_$(AR_LANE)),$(BUILD)/$(AR_LANE)/synth_proof,$(BUILD)/$(AR_LANE)/synth)
	$(call prove,larch_bf,$(BUILD)/$(AR_TOP)/synth.v,$(CLOCKS_larch_bf),$(EQUIV_LIBS_$(AR_TOP)),$(BUILD)/$(AR_TOP)/synth_proof,$(BUILD)/$(AR_TOP)/synth)

# SIGN-OFF OF THE REVISION
# Both levels, then the project's own scripts on the revision's top with
# their own scratch folder, the partition's views in the routed top
# (--context), the spare check on the top and its failing case, the
# floorplan check with release 1.1's outlines on both final DEFs and with the
# fixed starting bound on the partition's placement, the revision's own
# bench with its faulty designs, and release 1.8's repair benches with each
# repair reversed. Every step runs, and any failure fails the target.
AR_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
AR_SCRATCH := $(BUILD)/checks_signoff_ar
.PHONY: signoff-ar signoff-ar-checks
signoff-ar: ar handoff-ar
	@$(MAKE) --no-print-directory signoff-ar-checks

signoff-ar-checks:
	@mkdir -p $(AR_SCRATCH); failed=""; \
	for config in $(AR_LANE) $(AR_TOP); do \
	  taskset -c $(CPUS) signoff run signoff/$$config.toml -j $(THREADS) $(AR_SIGNOFF_ARGS) || failed="$$failed signoff/$$config.toml"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  LARCH_TOP=$(AR_TOP) LARCH_LANE=$(AR_LANE) LARCH_SOURCES=$(AR_SRC) LARCH_SCRATCH=$(AR_SCRATCH) $$script \
	    || failed="$$failed $$script(ar)"; \
	done; \
	LARCH_TOP=$(AR_TOP) LARCH_LANE=$(AR_LANE) LARCH_SOURCES=$(AR_SRC) LARCH_SCRATCH=$(AR_SCRATCH) \
	  taskset -c $(CPUS) scripts/view_slews.sh --context 1 || failed="$$failed scripts/view_slews.sh(ar)"; \
	python3 scripts/spare_check.py --def $(BUILD)/$(AR_TOP)/final.def --lef $(B5_LEFS) $(AR_VIEWS)/larch_lane.lef \
	  --report $(BUILD)/$(AR_TOP)/reports/spare_check.rpt > /dev/null || failed="$$failed scripts/spare_check.py($(AR_TOP))"; \
	tests/checks/test_spare_check.sh $(AR_TOP) > /dev/null || failed="$$failed tests/checks/test_spare_check.sh($(AR_TOP))"; \
	python3 scripts/check_floorplan.py --outline ar --stage final --start $(BUILD)/$(AR_LANE)/2_floorplan.def $(BUILD)/$(AR_LANE)/final.def \
	  || failed="$$failed scripts/check_floorplan.py($(AR_LANE))"; \
	python3 scripts/check_floorplan.py --outline ar --stage final $(BUILD)/$(AR_TOP)/final.def \
	  || failed="$$failed scripts/check_floorplan.py($(AR_TOP))"; \
	python3 scripts/check_floorplan.py --outline ar --start $(BUILD)/$(AR_LANE)/2_floorplan.def $(BUILD)/$(AR_LANE)/placed.def \
	  || failed="$$failed scripts/check_floorplan.py($(AR_LANE) placed)"; \
	taskset -c $(CPUS) tests/checks/test_area_revision.sh > $(AR_SCRATCH)/area_revision.log 2>&1 \
	  || failed="$$failed tests/checks/test_area_revision.sh"; \
	for check in bank_reset block_start; do \
	  taskset -c $(CPUS) tests/checks/test_$$check.sh ar > $(AR_SCRATCH)/$$check.log 2>&1 \
	    || failed="$$failed tests/checks/test_$$check.sh(ar)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURES AND PIN MAPS
.PHONY: ar-images ar-pin-maps
ar-images: runs/$(AR_TOP)_routed.png runs/$(AR_LANE)_routed.png

runs/reports/pin_map_%_ar.txt: views/ar/%.lef views/%.lef scripts/pin_map.py
	{ echo "Generated by scripts/pin_map.py (make ar-pin-maps) from views/ar/$*.lef against views/$*.lef"; \
	  python3 scripts/pin_map.py views/ar/$*.lef --reference views/$*.lef; } > $@.new && mv $@.new $@

ar-pin-maps: runs/reports/pin_map_larch_bf_ar.txt runs/reports/pin_map_larch_lane_ar.txt

# AREA SPLIT
# Each partition's cell area by unit and kind, as synthesized (floorplan DEF,
# flops as their scan twins) and at the end of the flow (final DEF, which
# must add up to sign-off's cell_area_um2).
AREA_LEVELS ?= larch_lane larch_lane_lp $(AR_LANE)
.PHONY: area-reports
area-reports: $(foreach level,$(AREA_LEVELS),runs/reports/area_units_$(level)_synth.txt runs/reports/area_units_$(level)_final.txt)

runs/reports/area_units_%_synth.txt: $(BUILD)/%/2_floorplan.def scripts/area_units.py
	{ echo "Generated by scripts/area_units.py (make area-reports) from $<"; \
	  python3 scripts/area_units.py $< --scan-twins --top 60; } > $@.new && mv $@.new $@

runs/reports/area_units_%_final.txt: $(BUILD)/%/final.def scripts/area_units.py
	@expected=$$(python3 -c "import json, sys; print(json.load(open('$(BUILD)/signoff/$*/report.json'))['figures']['cell_area_um2'])") \
	  || { echo "no sign-off cell_area_um2 for $*"; exit 1; }; \
	{ echo "Generated by scripts/area_units.py (make area-reports) from $<"; \
	  python3 scripts/area_units.py $< --top 60 --expect $$expected; } > $@.new && mv $@.new $@
