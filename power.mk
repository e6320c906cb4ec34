# POWER REPORTS
# The split of a partition's and a top's sign-off power by unit, register
# group and macro instance (scripts/power_units.py), with the SRAM accesses,
# releases and register group changes counted in the simulator on the same
# bench runs (tools/power_counts.sh). Every input is a parameter, so that
# the low-power revision is split by the same target:
#   make power-reports POWER_LANE=larch_lane_lp POWER_TOP=larch_bf_lp
POWER_LANE        ?= larch_lane
POWER_TOP         ?= larch_bf_eco2
POWER_LANE_RUN    ?= $(BUILD)/signoff/$(POWER_LANE)
POWER_TOP_RUN     ?= $(BUILD)/signoff/$(POWER_TOP)
POWER_LANE_DEF    ?= $(BUILD)/$(POWER_LANE)/final.def
POWER_TOP_DEF     ?= $(BUILD)/$(POWER_TOP)/final.def
POWER_LANE_DESIGN ?= designs/$(POWER_LANE).json
POWER_TOP_DESIGN  ?= designs/$(POWER_TOP).json
POWER_CELL        ?= larch_lane
POWER_INSTANCE    ?= u_lane0
POWER_REPORTS     ?= runs/reports

# The bench runs that sign-off's power step took its activity from, and a
# window of the top's workload in steady traffic at the lanes' rate,
# between its first block out and its first clock stop.
POWER_LANE_BENCH  ?= +test=protocol +seed=1 +period_ns=7.518
POWER_TOP_BENCH   ?= +test=workload +period_ns=7.518
POWER_WINDOW      ?= +count_from_ns=42000 +count_to_ns=52800

POWER_LANE_COUNTS := $(BUILD)/power/$(POWER_LANE)/bench.log
POWER_TOP_COUNTS  := $(BUILD)/power/$(POWER_TOP)/bench.log
POWER_TOP_WINDOW  := $(BUILD)/power/$(POWER_TOP)/window.log

# Both targets run every time. They name no layout or sign-off file as a
# prerequisite, since the Makefile's rules would rebuild those; the scripts
# fail on a missing one instead.
.PHONY: power-counts power-reports
power-counts:
	THREADS=$(THREADS) taskset -c $(CPUS) tools/power_counts.sh $(POWER_LANE_DESIGN) $(POWER_LANE_COUNTS) "$(POWER_LANE_BENCH)"
	THREADS=$(THREADS) taskset -c $(CPUS) tools/power_counts.sh $(POWER_TOP_DESIGN) $(POWER_TOP_COUNTS) "$(POWER_TOP_BENCH)"
	THREADS=$(THREADS) taskset -c $(CPUS) tools/power_counts.sh $(POWER_TOP_DESIGN) $(POWER_TOP_WINDOW) "$(POWER_TOP_BENCH)" \
	  $(POWER_WINDOW)

# The partition with its estimates under the top's whole workload and under
# its steady traffic, then the top.
power-reports: power-counts
	taskset -c $(CPUS) python3 scripts/power_units.py $(POWER_LANE_RUN)/power $(POWER_LANE_DEF) \
	  --report $(POWER_LANE_RUN)/report.json --activity $(POWER_LANE_RUN)/activity/activity.tcl \
	  --counts $(POWER_LANE_COUNTS) --estimate $(POWER_TOP_COUNTS) --estimate $(POWER_TOP_WINDOW) \
	  --estimate-instance $(POWER_INSTANCE) > $(POWER_REPORTS)/power_units_$(POWER_LANE).txt.part \
	  || { rm -f $(POWER_REPORTS)/power_units_$(POWER_LANE).txt.part; exit 1; }
	mv $(POWER_REPORTS)/power_units_$(POWER_LANE).txt.part $(POWER_REPORTS)/power_units_$(POWER_LANE).txt
	taskset -c $(CPUS) python3 scripts/power_units.py $(POWER_TOP_RUN)/power $(POWER_TOP_DEF) \
	  --report $(POWER_TOP_RUN)/report.json --activity $(POWER_TOP_RUN)/activity/activity.tcl \
	  --partition $(POWER_CELL) $(POWER_LANE_RUN)/report.json --counts $(POWER_TOP_COUNTS) \
	  > $(POWER_REPORTS)/power_units_$(POWER_TOP).txt.part \
	  || { rm -f $(POWER_REPORTS)/power_units_$(POWER_TOP).txt.part; exit 1; }
	mv $(POWER_REPORTS)/power_units_$(POWER_TOP).txt.part $(POWER_REPORTS)/power_units_$(POWER_TOP).txt
