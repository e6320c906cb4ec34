# HAND-OFF
# Every view of both levels in one folder: GDS, abstract, timing models at
# each corner, final netlist, parasitics at the slow and fast extraction
# corners, resolved constraints of both modes and the Gray-bus report of the
# routed top. views-commit copies the abstracts and timing models into views/.
HANDOFF_DIR      := $(BUILD)/handoff
TOP_VIEWS_DIR    := $(BUILD)/larch_bf/views
VIEW_CORNERS     := slow typ fast
SPEF_CORNERS     := slow fast
CONSTRAINT_MODES := func shift

.PHONY: handoff views-commit

# TOP VIEWS
# Abstract and timing model of the routed top, one corner a session, with
# its partitions linked through their own timing views.
$(TOP_VIEWS_DIR)/views.stamp: FORCE | $(BUILD)/larch_bf/final.odb $(VIEWS)
	$(call stamp,$@,$(FLOW_COMMON) flow/lib/top_views.tcl $(BUILD)/larch_bf/final.stamp $(VIEWS),)

$(TOP_VIEWS_DIR)/larch_bf_%.lib: $(TOP_VIEWS_DIR)/views.stamp
	@mkdir -p $(BUILD)/larch_bf/logs
	$(call layout_env,larch_bf,$(BUILD)/larch_bf/final.odb) CORNER=$* TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  $(call lay_out,flow/lib/top_views.tcl,$(BUILD)/larch_bf/logs/views_$*.log)

$(TOP_VIEWS_DIR)/larch_bf.lef: $(TOP_VIEWS_DIR)/larch_bf_slow.lib
	@test -f $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/larch_bf_$(corner).lib)

# $(call with_header,LINE,SOURCE,TARGET)
with_header = mkdir -p $(dir $3) && { echo '$1'; $(call untagged,$2); } > $3.new && mv $3.new $3

# LEVEL VIEWS
# $(call handoff_rules,LEVEL,VIEWS FOLDER,VIEW SCRIPT). Abstracts and timing
# models get a first line that names their generator. Each view session
# leaves its corner's extraction in the level's parasitics folder, which the
# SPEF copies and the constraint sessions take from there.
define handoff_rules
$(HANDOFF_DIR)/$1.lef: $2/$1.lef
	$$(call with_header,# $1 abstract from make handoff ($3),$$<,$$@)

$(HANDOFF_DIR)/$1_%.lib: $2/$1_%.lib
	$$(call with_header,/* $1 $$* timing model from make handoff ($3) */,$$<,$$@)

$(HANDOFF_DIR)/$1.gds: $(BUILD)/$1/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$1.v: $(BUILD)/$1/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$1_%.spef: $2/$1_%.lib
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$1/parasitics/views_$$*_$$*.spef $$@

# Each mode's constraints as the routed level reads them, with the port
# budgets referred to registers of its clock trees.
$(HANDOFF_DIR)/$1.%.sdc: constraints/$1.%.sdc flow/lib/constraints.tcl $(foreach corner,$(SPEF_CORNERS),$2/$1_$(corner).lib)
	@mkdir -p $$(dir $$@) $(BUILD)/$1/logs
	$$(call layout_env,$1,$(BUILD)/$1/final.odb) SDC=$$< HANDOFF_SDC=$$@ \
	  $$(call lay_out,flow/lib/constraints.tcl,$(BUILD)/$1/logs/constraints_$$*.log)
endef

$(eval $(call handoff_rules,larch_lane,$(VIEWS_DIR),flow/lib/views.tcl))
$(eval $(call handoff_rules,larch_bf,$(TOP_VIEWS_DIR),flow/lib/top_views.tcl))

# GRAY-BUS REPORT
$(HANDOFF_DIR)/gray_buses.rpt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.v) \
  scripts/gray_buses.sh scripts/gray_buses.tcl scripts/flat_design.tcl scripts/signoff_inputs.sh $(wildcard constraints/*.sdc)
	taskset -c $(CPUS) scripts/gray_buses.sh --report $@

# TARGETS
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib))
HANDOFF := $(HANDOFF_VIEWS) \
  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).v \
    $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef) \
    $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/gray_buses.rpt

handoff: $(HANDOFF)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF)) > SHA256SUMS

views-commit: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $^ views/
