# HAND-OFF
# Every view of release 1.1 in one folder: GDS, abstract, timing models at
# each corner, final netlist, parasitics at the slow and fast extraction
# corners, resolved constraints of both modes and the Gray-bus report. The
# partition is as released in 1.0; the top is the ECO'd one (eco.mk). The
# released 1.0 top's abstract and timing models go to the folder 1.0, since
# its sign-off still compares them. views-commit copies the abstracts and
# timing models into views/ and views/1.0/.
HANDOFF_DIR      := $(BUILD)/handoff
VIEW_CORNERS     := slow typ fast
SPEF_CORNERS     := slow fast
CONSTRAINT_MODES := func shift

.PHONY: handoff views-commit

# $(call with_header,LINE,SOURCE,TARGET)
with_header = mkdir -p $(dir $3) && { echo '$1'; $(call untagged,$2); } > $3.new && mv $3.new $3

# TOP VIEWS
# $(call top_views_rules,BUILD NAME,SETTINGS): abstract and timing model of a
# routed top in its build folder, one corner a session, with its partitions
# linked through their own timing views; SETTINGS names the build whose grade,
# constraints and partition views apply.
define top_views_rules
$(BUILD)/$1/views/views.stamp: FORCE | $(BUILD)/$1/final.odb $(VIEW_FILES_$2)
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/top_views.tcl $(BUILD)/$1/final.stamp $(VIEW_FILES_$2),)

$(BUILD)/$1/views/larch_bf_%.lib: $(BUILD)/$1/views/views.stamp
	@mkdir -p $(BUILD)/$1/logs
	$$(call layout_env,$2,$(BUILD)/$1/final.odb) BUILD_DIR=$(BUILD)/$1 CORNER=$$* TOP_VIEWS_DIR=$(BUILD)/$1/views \
	  $$(call lay_out,flow/lib/top_views.tcl,$(BUILD)/$1/logs/views_$$*.log)

$(BUILD)/$1/views/larch_bf.lef: $(BUILD)/$1/views/larch_bf_slow.lib
	@test -f $$@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$1/views/larch_bf_$(corner).lib)
endef

$(eval $(call top_views_rules,larch_bf,larch_bf))
$(eval $(call top_views_rules,$(ECO),larch_bf))
$(eval $(call top_views_rules,larch_bf_150,larch_bf_150))
$(eval $(call top_views_rules,$(SPARE),larch_bf))
$(eval $(call top_views_rules,$(ECO2),larch_bf))

# LEVEL VIEWS
# $(call handoff_rules,LEVEL,BUILD NAME,VIEWS FOLDER,VIEW SCRIPT,HAND-OFF FOLDER,SETTINGS).
# SETTINGS names the build whose grade and constraints apply.
# Abstracts and timing models get a first line that names their generator.
# Each view session leaves its corner's extraction in the build's
# parasitics folder, which the SPEF copies and the constraint sessions take
# from there.
define handoff_rules
$5/$1.lef: $3/$1.lef
	$$(call with_header,# $1 abstract from make handoff ($4),$$<,$$@)

$5/$1_%.lib: $3/$1_%.lib
	$$(call with_header,/* $1 $$* timing model from make handoff ($4) */,$$<,$$@)

$5/$1.gds: $(BUILD)/$2/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$5/$1.v: $(BUILD)/$2/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$5/$1_%.spef: $3/$1_%.lib
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$2/parasitics/views_$$*_$$*.spef $$@

# Each mode's constraints as the routed level reads them, with the port
# budgets referred to registers of its clock trees.
$5/$1.%.sdc: constraints/$(or $(SDC_NAME_$6),$6).%.sdc flow/lib/constraints.tcl $(foreach corner,$(SPEF_CORNERS),$3/$1_$(corner).lib)
	@mkdir -p $$(dir $$@) $(BUILD)/$2/logs
	$$(call layout_env,$6,$(BUILD)/$2/final.odb) BUILD_DIR=$(BUILD)/$2 SDC=$$< HANDOFF_SDC=$$@ \
	  $$(call lay_out,flow/lib/constraints.tcl,$(BUILD)/$2/logs/constraints_$$*.log)
endef

$(eval $(call handoff_rules,larch_lane,larch_lane,$(VIEWS_DIR),flow/lib/views.tcl,$(HANDOFF_DIR),larch_lane))
$(eval $(call handoff_rules,larch_bf,$(ECO),$(BUILD)/$(ECO)/views,flow/lib/top_views.tcl,$(HANDOFF_DIR),larch_bf))
$(eval $(call handoff_rules,larch_bf,larch_bf,$(BUILD)/larch_bf/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/1.0,larch_bf))
$(eval $(call handoff_rules,larch_lane,larch_lane_150,$(VIEWS_DIR_larch_lane_150),flow/lib/views.tcl,$(HANDOFF_DIR)/150,larch_lane_150))
$(eval $(call handoff_rules,larch_bf,larch_bf_150,$(BUILD)/larch_bf_150/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/150,larch_bf_150))
$(eval $(call handoff_rules,larch_bf,$(SPARE),$(BUILD)/$(SPARE)/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/spare,larch_bf))
$(eval $(call handoff_rules,larch_bf,$(ECO2),$(BUILD)/$(ECO2)/views,flow/lib/top_views.tcl,$(HANDOFF_DIR)/eco2,larch_bf))

# GRAY-BUS REPORTS
$(HANDOFF_DIR)/gray_buses.rpt: $(BUILD)/larch_lane/final.def $(BUILD)/larch_lane/final.v $(B_ECO)/final.def $(B_ECO)/final.v \
  scripts/gray_buses.sh scripts/gray_buses.tcl scripts/flat_design.tcl scripts/signoff_inputs.sh $(wildcard constraints/*.sdc)
	LARCH_TOP=$(ECO) taskset -c $(CPUS) scripts/gray_buses.sh --report $@

$(HANDOFF_DIR)/150/gray_buses.rpt: $(BUILD)/larch_lane_150/final.def $(BUILD)/larch_lane_150/final.v \
  $(BUILD)/larch_bf_150/final.def $(BUILD)/larch_bf_150/final.v \
  scripts/gray_buses.sh scripts/gray_buses.tcl scripts/flat_design.tcl scripts/signoff_inputs.sh $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	LARCH_GRADE=150 taskset -c $(CPUS) scripts/gray_buses.sh --report $@

# $(call gray_report_rules,HAND-OFF FOLDER,TOP BUILD,PARTITION BUILD): the
# per-instance Gray-bus report of a product's routed top, slow and fast, in
# its hand-off folder, from a scratch folder of its own.
define gray_report_rules
$1/gray_buses.rpt: $(BUILD)/$3/final.def $(BUILD)/$3/final.v $(BUILD)/$2/final.def $(BUILD)/$2/final.v \
  scripts/gray_buses.sh scripts/gray_buses.tcl scripts/flat_design.tcl scripts/signoff_inputs.sh $(wildcard constraints/*.sdc)
	@mkdir -p $$(dir $$@)
	LARCH_TOP=$2 LARCH_LANE=$3 LARCH_SCRATCH=$(BUILD)/checks_handoff_$(notdir $1) taskset -c $(CPUS) scripts/gray_buses.sh --report $$@
endef

$(eval $(call gray_report_rules,$(HANDOFF_DIR)/spare,$(SPARE),larch_lane))
$(eval $(call gray_report_rules,$(HANDOFF_DIR)/eco2,$(ECO2),larch_lane))

# TARGETS
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib))
RELEASED_TOP_VIEWS := $(HANDOFF_DIR)/1.0/larch_bf.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/1.0/larch_bf_$(corner).lib)
HANDOFF := $(HANDOFF_VIEWS) \
  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).v \
    $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef) \
    $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/gray_buses.rpt

# The 150 MHz grade's views go to the folder 150, beside release 1.1's.
GRADE_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_DIR)/150/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/150/$(level)_$(corner).lib))
GRADE_HANDOFF := $(GRADE_VIEWS) \
  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/150/$(level).gds $(HANDOFF_DIR)/150/$(level).v \
    $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/150/$(level)_$(corner).spef) \
    $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/150/$(level).$(mode).sdc)) \
  $(HANDOFF_DIR)/150/gray_buses.rpt

# Release 1.4's base and ECO 2 go to the folders spare and eco2; the
# partition is release 1.1's.
$(foreach top,spare eco2,$(eval $(top)_VIEWS := $(HANDOFF_DIR)/$(top)/larch_bf.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(top)/larch_bf_$(corner).lib)))
$(foreach top,spare eco2,$(eval $(top)_HANDOFF := $($(top)_VIEWS) $(HANDOFF_DIR)/$(top)/larch_bf.gds $(HANDOFF_DIR)/$(top)/larch_bf.v \
  $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/$(top)/larch_bf_$(corner).spef) \
  $(foreach mode,$(CONSTRAINT_MODES),$(HANDOFF_DIR)/$(top)/larch_bf.$(mode).sdc) \
  $(HANDOFF_DIR)/$(top)/gray_buses.rpt))

handoff: $(HANDOFF) $(RELEASED_TOP_VIEWS) $(GRADE_HANDOFF) $(spare_HANDOFF) $(eco2_HANDOFF)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF)) > SHA256SUMS
	cd $(HANDOFF_DIR)/150 && sha256sum $(notdir $(GRADE_HANDOFF)) > SHA256SUMS
	cd $(HANDOFF_DIR)/spare && sha256sum $(notdir $(spare_HANDOFF)) > SHA256SUMS
	cd $(HANDOFF_DIR)/eco2 && sha256sum $(notdir $(eco2_HANDOFF)) > SHA256SUMS

views-commit: $(HANDOFF_VIEWS) $(RELEASED_TOP_VIEWS) $(GRADE_VIEWS) $(spare_VIEWS) $(eco2_VIEWS)
	@mkdir -p views/1.0 views/150 views/spare views/eco2
	cp $(HANDOFF_VIEWS) views/
	cp $(RELEASED_TOP_VIEWS) views/1.0/
	cp $(GRADE_VIEWS) views/150/
	cp $(spare_VIEWS) views/spare/
	cp $(eco2_VIEWS) views/eco2/
