# LOW-POWER REVISION, RELEASE 1.6
# Release 1.4's ECO 2 with weight hold registers in each MAC, at both levels
# (larch_lane_lp, larch_bf_lp): a drop-in for release 1.4, in release 1.1's
# outlines and pins. Its sources are ECO 2's with the revision's own patch
# (lp/) applied last, so that rtl/ and releases 1.0 to 1.5 rebuild
# unchanged. The benches are ECO 2's; the revision's own bench stands in
# lp/bench.
LP_SRC     := $(BUILD)/lp/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_LANE    := larch_lane_lp
LP_TOP     := larch_bf_lp

$(eval $(call patched_sources,$(LP_SRC),$(ECO2_SRC),$(LP_PATCHES)))

.PHONY: lp-src
lp-src: $(LP_SRC)/applied

# BUILDS
# Both levels keep the released module, clock and port names. The layout
# scripts of the revision stand in flow/lp/LEVEL and source the released
# ones; the partition has no spare groups, as release 1.1's, and the top
# has the base's.
BASE_$(LP_LANE)     := larch_lane
BASE_$(LP_TOP)      := larch_bf
GRADE_$(LP_LANE)    := 133
GRADE_$(LP_TOP)     := 133
SPARES_$(LP_LANE)   :=
SPARES_$(LP_TOP)    := 1
FLOW_DIR_$(LP_LANE) := flow/lp
FLOW_DIR_$(LP_TOP)  := flow/lp
SDC_NAME_$(LP_LANE) := larch_lane
SDC_NAME_$(LP_TOP)  := larch_bf
RTL_$(LP_LANE)      := $(addprefix $(LP_SRC)/,$(RTL_larch_lane))
RTL_$(LP_TOP)       := $(addprefix $(LP_SRC)/,$(RTL_larch_bf)) $(LP_SRC)/rtl/top/larch_revision.sv
CLOCKS_$(LP_LANE)   := $(CLOCKS_larch_lane)
CLOCKS_$(LP_TOP)    := $(CLOCKS_larch_bf)
PARTITIONS_$(LP_LANE) :=
PARTITIONS_$(LP_TOP)  := larch_lane
VIEWS_DIR_$(LP_LANE)  := $(BUILD)/$(LP_LANE)/raw_views
LP_VIEWS              := $(BUILD)/$(LP_LANE)/views
VIEWS_DIR_$(LP_TOP)   := $(LP_VIEWS)
PARTITION_GDS_$(LP_LANE) :=
PARTITION_GDS_$(LP_TOP)  := $(BUILD)/$(LP_LANE)/final.gds
# Release 1.1's pins at both levels.
PINS_$(LP_LANE)     := $(BUILD)/larch_lane/2_floorplan.def
PINS_$(LP_TOP)      := $(BUILD)/larch_bf/2_floorplan.def
FLOW_FILES_$(LP_LANE) := $(sort $(wildcard flow/lp/larch_lane/*.tcl flow/larch_lane/*.tcl))
FLOW_FILES_$(LP_TOP)  := $(sort $(wildcard flow/lp/larch_bf/*.tcl flow/larch_bf/*.tcl))

$(sort $(RTL_$(LP_LANE)) $(RTL_$(LP_TOP))): $(LP_SRC)/applied
	@test -f $@

$(foreach build,$(LP_LANE) $(LP_TOP),$(eval $(call level_rules,$(build))))
$(eval $(call partition_views_rules,$(LP_LANE)))

# MENDED VIEWS
# The partition's views are mended as the 5-beam partition's are (b5.mk):
# each data input pin carries the load that a sg13g2_buf_2 meets there, each
# clock pin the load that its driver in the top meets. The view sessions
# write raw_views; the top, its sign-off and the own checks read the mended
# views.
$(eval $(call mended_views_rules,$(LP_LANE),$(LP_VIEWS)))

VIEWS_LP := $(foreach corner,slow typ fast,$(LP_VIEWS)/larch_lane_$(corner).lib) $(LP_VIEWS)/larch_lane.lef
VIEW_FILES_$(LP_TOP) := $(VIEWS_LP)

.PHONY: lp views_lp
views_lp: $(VIEWS_LP)
lp: $(BUILD)/$(LP_TOP)/final.gds $(VIEWS_LP)

# VIEWS FOR THE OWN CHECKS
# The routed top's abstract and timing models, and both levels' netlists,
# parasitics and constraints in the folder lp of the hand-off, which the own
# checks of the revision read.
$(eval $(call top_views_rules,$(LP_TOP),$(LP_TOP)))
$(eval $(call handoff_rules,larch_lane,$(LP_LANE),$(LP_VIEWS),flow/lib/views.tcl,$(HANDOFF_DIR)/lp,$(LP_LANE)))
$(eval $(call handoff_rules,larch_bf,$(LP_TOP),$(BUILD)/$(LP_TOP)/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/lp,$(LP_TOP)))
LP_HANDOFF := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/lp/$(level).lef $(HANDOFF_DIR)/lp/$(level).gds $(HANDOFF_DIR)/lp/$(level).v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lp/$(level)_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/lp/$(level)_$(corner).spef) \
  $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/lp/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/lp/gray_buses.rpt
$(eval $(call gray_report_rules,$(HANDOFF_DIR)/lp,$(LP_TOP),$(LP_LANE)))

.PHONY: handoff-lp
handoff-lp: $(LP_HANDOFF)
	cd $(HANDOFF_DIR)/lp && sha256sum $(notdir $(LP_HANDOFF)) > SHA256SUMS

# HAND-OFF VIEWS OF RELEASE 1.6
# views-commit-lp copies both levels' abstracts and timing models from the
# hand-off folder into views/lp, where their sign-off compares them
# ([[rebuilt]]). Each keeps the first line that names its generator.
LP_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/lp/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lp/$(level)_$(corner).lib))
.PHONY: views-commit-lp
views-commit-lp: $(LP_HANDOFF_VIEWS)
	@mkdir -p views/lp
	cp $(LP_HANDOFF_VIEWS) views/lp/

# SYNTHESIS-STAGE VIEWS
# CI builds the top's netlist against the partition's views from its
# floorplan, as for the 5-beam product (b5.mk).
LP_EARLY_VIEWS := $(BUILD)/$(LP_LANE)/early_views
$(LP_EARLY_VIEWS)/larch_lane_%.lib: $(BUILD)/$(LP_LANE)/4_pdn.odb flow/lib/early_views.tcl
	$(call layout_env,$(LP_LANE),$<) CORNER=$* EARLY_VIEWS_DIR=$(LP_EARLY_VIEWS) \
	  $(call lay_out,flow/lib/early_views.tcl,$(BUILD)/$(LP_LANE)/logs/early_views_$*.log)

$(LP_EARLY_VIEWS)/larch_lane.lef: $(LP_EARLY_VIEWS)/larch_lane_slow.lib
	@test -f $@

LP_EARLY := $(foreach corner,slow typ fast,$(LP_EARLY_VIEWS)/larch_lane_$(corner).lib) $(LP_EARLY_VIEWS)/larch_lane.lef

.PHONY: lp-early-synth
lp-early-synth: $(LP_EARLY)
	$(MAKE) synth LEVEL=$(LP_TOP) VIEWS_DIR_$(LP_TOP)=$(LP_EARLY_VIEWS)

# EQUIVALENCE OF THE SYNTHESIZED NETLISTS
# Each level's netlist against its RTL, scan_en held at 0 and the partition
# a box at the top.
.PHONY: lp-equivalence
lp-equivalence: $(BUILD)/$(LP_LANE)/synth.v $(BUILD)/$(LP_TOP)/synth.v
	$(call prove,larch_lane,$(BUILD)/$(LP_LANE)/synth.v,$(CLOCKS_larch_lane),$(EQUIV_LIBS_$(LP_LANE)),$(BUILD)/$(LP_LANE)/synth_proof,$(BUILD)/$(LP_LANE)/synth)
	$(call prove,larch_bf,$(BUILD)/$(LP_TOP)/synth.v,$(CLOCKS_larch_bf),$(EQUIV_LIBS_$(LP_TOP)),$(BUILD)/$(LP_TOP)/synth_proof,$(BUILD)/$(LP_TOP)/synth)

# SIGN-OFF OF THE REVISION
# Both levels, then the project's own scripts on the revision's top with
# their own scratch folder, the partition's views in the routed top
# (--context), the spare check on the top and its failing case, the
# floorplan check with release 1.1's outlines on both final DEFs, and the
# revision's own bench with its faulty designs. Every step runs, and any
# failure fails the target.
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SCRATCH := $(BUILD)/checks_signoff_lp
.PHONY: signoff-lp signoff-lp-checks
signoff-lp: lp handoff-lp
	@$(MAKE) --no-print-directory signoff-lp-checks

signoff-lp-checks:
	@mkdir -p $(LP_SCRATCH); failed=""; \
	for config in $(LP_LANE) $(LP_TOP); do \
	  taskset -c $(CPUS) signoff run signoff/$$config.toml -j $(THREADS) $(LP_SIGNOFF_ARGS) || failed="$$failed signoff/$$config.toml"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  LARCH_TOP=$(LP_TOP) LARCH_LANE=$(LP_LANE) LARCH_SOURCES=$(LP_SRC) LARCH_SCRATCH=$(LP_SCRATCH) $$script \
	    || failed="$$failed $$script(lp)"; \
	done; \
	LARCH_TOP=$(LP_TOP) LARCH_LANE=$(LP_LANE) LARCH_SOURCES=$(LP_SRC) LARCH_SCRATCH=$(LP_SCRATCH) \
	  taskset -c $(CPUS) scripts/view_slews.sh --context 1 || failed="$$failed scripts/view_slews.sh(lp)"; \
	python3 scripts/spare_check.py --def $(BUILD)/$(LP_TOP)/final.def --lef $(B5_LEFS) $(LP_VIEWS)/larch_lane.lef \
	  --report $(BUILD)/$(LP_TOP)/reports/spare_check.rpt > /dev/null || failed="$$failed scripts/spare_check.py($(LP_TOP))"; \
	tests/checks/test_spare_check.sh $(LP_TOP) > /dev/null || failed="$$failed tests/checks/test_spare_check.sh($(LP_TOP))"; \
	for level in $(LP_LANE) $(LP_TOP); do \
	  python3 scripts/check_floorplan.py --outline lp --stage final $(BUILD)/$$level/final.def \
	    || failed="$$failed scripts/check_floorplan.py($$level)"; \
	done; \
	taskset -c $(CPUS) tests/checks/test_weight_hold.sh > $(LP_SCRATCH)/weight_hold.log 2>&1 \
	  || failed="$$failed tests/checks/test_weight_hold.sh"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURES AND PIN MAPS
.PHONY: lp-images lp-pin-maps
lp-images: runs/$(LP_TOP)_routed.png runs/$(LP_LANE)_routed.png

runs/reports/pin_map_%_lp.txt: views/lp/%.lef views/%.lef scripts/pin_map.py
	{ echo "Generated by scripts/pin_map.py (make lp-pin-maps) from views/lp/$*.lef against views/$*.lef"; \
	  python3 scripts/pin_map.py views/lp/$*.lef --reference views/$*.lef; } > $@.new && mv $@.new $@

lp-pin-maps: runs/reports/pin_map_larch_bf_lp.txt runs/reports/pin_map_larch_lane_lp.txt
