LEVEL   ?= larch_lane
THREADS ?= 8
# Cores that layout runs are pinned to, as many as THREADS.
CPUS    ?= 7-14
MODE    ?= func

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
LEVELS    := larch_lane larch_bf

# SPEED GRADES
# Release 1.1 runs core_clk at 133 MHz. The 150 MHz grade builds the same
# levels from release 1.1's logic in build folders of its own (NAME_150),
# with its own constraints; GRADE reaches the layout scripts, which keep the
# 133 MHz grade's outline and pins for it.
GRADE_LEVELS := larch_lane_150 larch_bf_150
$(foreach level,$(LEVELS),$(eval BASE_$(level) := $(level))$(eval GRADE_$(level) := 133))
$(foreach level,$(LEVELS),$(eval BASE_$(level)_150 := $(level))$(eval GRADE_$(level)_150 := 150))

# SPARED BASE
# Release 1.4's top is built again from release 1.1's logic, with spare
# groups and metal-programmable revision cells (spare.mk), in its own build
# folder, at 133 MHz and with release 1.1's constraints.
SPARE        := larch_bf_spare
BASE_$(SPARE)  := larch_bf
GRADE_$(SPARE) := 133
SPARES_$(SPARE) := 1
SDC_NAME_$(SPARE) := larch_bf
# The strip sits at its horizontal capacity, and with the spares its global
# route overflowed 2,236 to 3,302 tracks in four of six placer draws (the
# flow's own among them) and 254 and 469 in the other two (run 17). The base
# takes the best of them.
PLACE_SEED_$(SPARE) := 33
BUILDS       := $(LEVELS) $(GRADE_LEVELS) $(SPARE)

include tools/tools.mk

.PHONY: all synth floorplan place global_place cts global_route route finish eco gds views views_150 grade-src image image_routed \
  early lint equivalence gatesim ci-flow ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# SIZE
# Both levels take BEAMS from the size package. A BEAMS other than the
# package's own builds from a copy of the package with that value, written
# under the build folder, which the file lists name in its place.
CONFIG_PACKAGE := rtl/common/larch_config_pkg.sv
PACKAGE_BEAMS  := $(shell sed -n 's/^ *localparam int BEAMS = \([0-9]*\);.*/\1/p' $(CONFIG_PACKAGE))
BEAMS          ?= $(PACKAGE_BEAMS)

# $(call package_for,BEAMS,FOLDER): the committed package, or its copy in
# FOLDER/beamsN.
package_for = $(if $(filter $(PACKAGE_BEAMS),$1),$(CONFIG_PACKAGE),$2/beams$1/larch_config_pkg.sv)

$(BUILD)/%/larch_config_pkg.sv: $(CONFIG_PACKAGE)
	@mkdir -p $(dir $@)
	sed 's/^\( *localparam int BEAMS = \)[0-9]*;/\1$(patsubst beams%,%,$(notdir $*));/' $< > $@
	@grep -q '^ *localparam int BEAMS = $(patsubst beams%,%,$(notdir $*));' $@ || { echo "no BEAMS in $@"; rm $@; exit 1; }

# RTL AND CONSTRAINTS
RTL_PACKAGE       := $(call package_for,$(BEAMS),$(BUILD)/config)
RTL_COMMON        := $(sort $(patsubst $(CONFIG_PACKAGE),$(RTL_PACKAGE),$(wildcard rtl/common/*.sv)))
RTL_larch_lane    := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_larch_bf      := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/larch_lane.sv
# The 150 MHz grade's top is release 1.1's: the RTL with ECO 1's patch
# (eco.mk), and then the grade's own patch (grade/larch_bf_150).
GRADE_SRC          := $(BUILD)/larch_bf_150/src
GRADE_PATCHES      := $(sort $(wildcard grade/larch_bf_150/*.patch))
RTL_larch_lane_150 := $(RTL_larch_lane)
RTL_larch_bf_150   := $(addprefix $(GRADE_SRC)/,$(RTL_larch_bf))
# The base's sources are ECO 1's with the base's own patch, which adds the
# revision module.
SPARE_SRC          := $(BUILD)/$(SPARE)/src
RTL_$(SPARE)       := $(addprefix $(SPARE_SRC)/,$(RTL_larch_bf)) $(SPARE_SRC)/rtl/top/larch_revision.sv
CLOCKS_larch_lane := core_clk lane_clk
CLOCKS_larch_bf   := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
CLOCKS_larch_lane_150 := $(CLOCKS_larch_lane)
CLOCKS_larch_bf_150   := $(CLOCKS_larch_bf)
CLOCKS_$(SPARE)       := $(CLOCKS_larch_bf)
PARTITIONS_larch_lane :=
PARTITIONS_larch_bf   := larch_lane
PARTITIONS_larch_lane_150 :=
PARTITIONS_larch_bf_150   := larch_lane
PARTITIONS_$(SPARE)       := larch_lane

# Each grade's partition writes its views into its own build folder, and
# that grade's top reads them there.
VIEWS_DIR         := $(BUILD)/larch_lane/views
VIEWS_DIR_larch_lane     := $(VIEWS_DIR)
VIEWS_DIR_larch_bf       := $(VIEWS_DIR)
VIEWS_DIR_larch_lane_150 := $(BUILD)/larch_lane_150/views
VIEWS_DIR_larch_bf_150   := $(BUILD)/larch_lane_150/views
VIEWS_DIR_$(SPARE)       := $(VIEWS_DIR)

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,WORDS) writes the hash of the inputs' contents and
# the words, and touches FILE only when the hash changes, so that a stage runs
# again only when something that it reads has changed.
define stamp
@mkdir -p $(dir $1)
@{ echo '$3 $(TOOL_VERSIONS)'; cat $2; } | sha256sum > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

FLOW_COMMON := flow/lib/util.tcl flow/lib/report.tcl flow/lib/libraries.tcl flow/lib/open.tcl flow/lib/tracks.tcl

# Each partition's layout goes into the top's GDS.
PARTITION_GDS_larch_lane :=
PARTITION_GDS_larch_bf   := $(BUILD)/larch_lane/final.gds
PARTITION_GDS_larch_lane_150 :=
PARTITION_GDS_larch_bf_150   := $(BUILD)/larch_lane_150/final.gds
PARTITION_GDS_$(SPARE)       := $(BUILD)/larch_lane/final.gds

# $(call merge_gds,SCRIPT,LOG): the GDS of a level from its DEF and the
# layouts of its cells, SRAMs and partitions, in KLayout.
merge_gds = taskset -c $(CPUS) klayout -zz -r $1 > $2 2>&1 || { tail -20 $2; exit 1; }

# $(call layout_env,BUILD NAME,INPUT_DB)
layout_env = LEVEL=$(BASE_$1) GRADE=$(GRADE_$1) FLOW_DIR=$(or $(FLOW_DIR_$1),flow) BUILD_DIR=$(BUILD)/$1 THREADS=$(THREADS) \
  NETLIST=$(BUILD)/$1/synth.v SDC=constraints/$(or $(SDC_NAME_$1),$1).$(MODE).sdc VIEWS_DIR=$(VIEWS_DIR_$1) PINS_DEF=$(PINS_$1) \
  SPARES=$(SPARES_$1) PLACE_SEED=$(or $(PLACE_SEED),$(PLACE_SEED_$1)) FLOW_HOME=$(FLOW_HOME) INPUT_DB=$2

# LEVEL RULES
# Stages: synthesis, 2 floorplan, 3 scan swap, 4 power grid, 5 global
# placement, 5_1 scan chains, 6 repair and detailed placement, 7 clock
# trees, 8 global route, 9 detailed route, 10 fill, then the ECO stage,
# which writes final.odb and final.def, and the GDS. Each writes its database
# and DEF, and the next starts from them.
define level_rules
B_$1 := $(BUILD)/$1
F_$1 := $(or $(FLOW_DIR_$1),flow)/$(BASE_$1)
PARTITION_VIEWS_$1 := $$(foreach p,$$(PARTITIONS_$1),$(VIEWS_DIR_$1)/$$(p)_slow.lib $(VIEWS_DIR_$1)/$$(p)_fast.lib $(VIEWS_DIR_$1)/$$(p).lef)

$$(B_$1)/synth.stamp: FORCE | $$(PARTITION_VIEWS_$1) $(RTL_PACKAGE) $$(RTL_$1)
	$$(call stamp,$$@,tools/synth.tcl $$(RTL_$1) $$(sort $$(wildcard constraints/$1.*sdc constraints/$(BASE_$1).*sdc)) $$(PARTITION_VIEWS_$1),$(BASE_$1) $(MODE)$(if $(SYNTH_MAPPING_$1), mapping $(SYNTH_MAPPING_$1)))

$$(B_$1)/synth.v: $$(B_$1)/synth.stamp
	@mkdir -p $$(B_$1)/synth $$(B_$1)/logs
	LEVEL=$(BASE_$1) GRADE=$(GRADE_$1) RTL_FILES="$$(RTL_$1)" SDC=constraints/$(or $(SDC_NAME_$1),$1).$(MODE).sdc SDC_DIR=/opt/signoff \
	  FLOW_HOME=$(FLOW_HOME) PARTITIONS="$$(PARTITIONS_$1)" PARTITION_LIBS="$$(filter %_slow.lib,$$(PARTITION_VIEWS_$1))" OUT_DIR=$$(B_$1)/synth THREADS=$(THREADS) \
	  $(if $(SYNTH_MAPPING_$1),SYNTH_MAPPING="$(SYNTH_MAPPING_$1)") \
	  $$(call synthesize,$$(B_$1)/logs/1_synth.log)
	cp $$(B_$1)/synth/$(BASE_$1).v $$@
	@cat $$(B_$1)/synth/counts.txt

$$(B_$1)/2_floorplan.stamp: FORCE | $$(B_$1)/synth.v $$(PINS_$1)
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/floorplan.tcl $$(F_$1)/setup.tcl $$(F_$1)/floorplan.tcl $(FLOW_FILES_$1) \
	  $$(sort $$(wildcard constraints/$1.*sdc constraints/$(BASE_$1).*sdc)) $$(B_$1)/synth.v $$(PARTITION_VIEWS_$1) $$(PINS_$1),$(MODE))

$$(B_$1)/2_floorplan.odb: $$(B_$1)/2_floorplan.stamp
	@mkdir -p $$(B_$1)/logs
	$$(call layout_env,$1,) $$(call lay_out,flow/lib/floorplan.tcl,$$(B_$1)/logs/2_floorplan.log)

$$(B_$1)/2_floorplan.def: $$(B_$1)/2_floorplan.odb
	@test -f $$@

$$(B_$1)/3_scan.stamp: FORCE | $$(B_$1)/2_floorplan.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/scan.tcl $$(B_$1)/2_floorplan.stamp,)

$$(B_$1)/3_scan.odb: $$(B_$1)/3_scan.stamp
	$$(call layout_env,$1,$$(B_$1)/2_floorplan.odb) $$(call lay_out,flow/lib/scan.tcl,$$(B_$1)/logs/3_scan.log)

$$(B_$1)/4_pdn.stamp: FORCE | $$(B_$1)/3_scan.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/pdn.tcl $$(F_$1)/pdn.tcl $(FLOW_FILES_$1) $$(B_$1)/3_scan.stamp,)

$$(B_$1)/4_pdn.odb: $$(B_$1)/4_pdn.stamp
	$$(call layout_env,$1,$$(B_$1)/3_scan.odb) $$(call lay_out,flow/lib/pdn.tcl,$$(B_$1)/logs/4_pdn.log)

$$(B_$1)/5_global_place.stamp: FORCE | $$(B_$1)/4_pdn.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/global_place.tcl flow/lib/spares.tcl $$(B_$1)/4_pdn.stamp,$(or $(PLACE_SEED),$(PLACE_SEED_$1)))

$$(B_$1)/5_global_place.odb: $$(B_$1)/5_global_place.stamp
	$$(call layout_env,$1,$$(B_$1)/4_pdn.odb) $$(call lay_out,flow/lib/global_place.tcl,$$(B_$1)/logs/5_global_place.log)

$$(B_$1)/5_1_stitch.stamp: FORCE | $$(B_$1)/5_global_place.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/stitch.tcl $$(B_$1)/5_global_place.stamp,)

$$(B_$1)/5_1_stitch.odb: $$(B_$1)/5_1_stitch.stamp
	$$(call layout_env,$1,$$(B_$1)/5_global_place.odb) $$(call lay_out,flow/lib/stitch.tcl,$$(B_$1)/logs/5_1_stitch.log)

$$(B_$1)/6_place.stamp: FORCE | $$(B_$1)/5_1_stitch.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/place.tcl $$(B_$1)/5_1_stitch.stamp,)

$$(B_$1)/6_place.odb: $$(B_$1)/6_place.stamp
	$$(call layout_env,$1,$$(B_$1)/5_1_stitch.odb) $$(call lay_out,flow/lib/place.tcl,$$(B_$1)/logs/6_place.log)

$$(B_$1)/placed.def: $$(B_$1)/6_place.odb
	@test -f $$@

$$(B_$1)/7_cts.stamp: FORCE | $$(B_$1)/6_place.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/cts.tcl $$(F_$1)/cts.tcl $(FLOW_FILES_$1) $$(B_$1)/6_place.stamp,)

$$(B_$1)/7_cts.odb: $$(B_$1)/7_cts.stamp
	$$(call layout_env,$1,$$(B_$1)/6_place.odb) $$(call lay_out,flow/lib/cts.tcl,$$(B_$1)/logs/7_cts.log)

$$(B_$1)/8_global_route.stamp: FORCE | $$(B_$1)/7_cts.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/global_route.tcl flow/lib/spares.tcl $$(B_$1)/7_cts.stamp,)

$$(B_$1)/8_global_route.odb: $$(B_$1)/8_global_route.stamp
	$$(call layout_env,$1,$$(B_$1)/7_cts.odb) $$(call lay_out,flow/lib/global_route.tcl,$$(B_$1)/logs/8_global_route.log)

$$(B_$1)/9_route.stamp: FORCE | $$(B_$1)/8_global_route.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/route.tcl flow/lib/spares.tcl $$(B_$1)/8_global_route.stamp,)

$$(B_$1)/9_route.odb: $$(B_$1)/9_route.stamp
	$$(call layout_env,$1,$$(B_$1)/8_global_route.odb) $$(call lay_out,flow/lib/route.tcl,$$(B_$1)/logs/9_route.log)

$$(B_$1)/10_finish.stamp: FORCE | $$(B_$1)/9_route.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/finish.tcl $$(B_$1)/9_route.stamp,)

$$(B_$1)/10_finish.odb: $$(B_$1)/10_finish.stamp
	$$(call layout_env,$1,$$(B_$1)/9_route.odb) $$(call lay_out,flow/lib/finish.tcl,$$(B_$1)/logs/10_finish.log)

# The ECO stage repairs what still misses on extracted parasitics, and
# changes nothing where nothing misses.
$$(B_$1)/final.stamp: FORCE | $$(B_$1)/10_finish.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/eco.tcl $$(F_$1)/eco.tcl $(FLOW_FILES_$1) $$(B_$1)/10_finish.stamp,)

$$(B_$1)/final.odb: $$(B_$1)/final.stamp
	$$(call layout_env,$1,$$(B_$1)/10_finish.odb) $$(call lay_out,$$(F_$1)/eco.tcl,$$(B_$1)/logs/11_eco.log)

$$(B_$1)/final.def: $$(B_$1)/final.odb
	@test -f $$@

$$(B_$1)/final.gds: $$(B_$1)/final.def flow/lib/gds.py $$(PARTITION_GDS_$1)
	FLOW_HOME=$(FLOW_HOME) INPUT_DEF=$$< OUTPUT_GDS=$$@ PARTITION_LEFS="$$(filter %.lef,$$(PARTITION_VIEWS_$1))" \
	  PARTITION_GDS="$$(PARTITION_GDS_$1)" $$(call merge_gds,flow/lib/gds.py,$$(B_$1)/logs/12_gds.log)

# Flow checks on the globally placed design (see flow/lib/checks.tcl).
$$(B_$1)/checks.stamp: FORCE | $$(B_$1)/5_global_place.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/checks.tcl $$(B_$1)/5_global_place.stamp,)

$$(B_$1)/checks.pass: $$(B_$1)/checks.stamp
	$$(call layout_env,$1,$$(B_$1)/5_global_place.odb) $$(call lay_out,flow/lib/checks.tcl,$$(B_$1)/logs/checks.log)
	@cat $$(B_$1)/reports/checks.rpt
	@touch $$@

# Equivalence of the globally placed netlist, scan flops and repairs included,
# with the RTL (scan_en held at 0).
EQUIV_LIBS_$1 := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $$(foreach sram,$$(LINT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$$(sram)_slow_1p08V_125C.lib) \
  $$(filter %_slow.lib,$$(PARTITION_VIEWS_$1))

$$(B_$1)/equivalence.pass: $$(B_$1)/5_global_place.odb $$(B_$1)/synth.v tools/equivalence/job.yaml.in tools/tools.mk
	$$(call prove,$1,$$(B_$1)/5_global_place.v,$$(CLOCKS_$1),$$(EQUIV_LIBS_$1),$$(B_$1)/equivalence)
	@touch $$@

# Pictures of the placed and the routed level.
runs/$1_placed.png: $$(B_$1)/placed.def flow/lib/image.tcl
	FLOW_HOME=$(FLOW_HOME) INPUT_DEF=$$< IMAGE=$$@ IMAGE_RESOLUTION=$$(if $$(filter larch_bf,$(BASE_$1)),2.5,1.6) \
	  PARTITION_LEFS="$$(filter %.lef,$$(PARTITION_VIEWS_$1))" $$(call draw,flow/lib/image.tcl,$$(B_$1)/logs/image.log)

runs/$1_routed.png: $$(B_$1)/final.def flow/lib/image.tcl
	FLOW_HOME=$(FLOW_HOME) INPUT_DEF=$$< IMAGE=$$@ IMAGE_RESOLUTION=$$(if $$(filter larch_bf,$(BASE_$1)),2.5,2.8) ROUTED=1 \
	  PARTITION_LEFS="$$(filter %.lef,$$(PARTITION_VIEWS_$1))" $$(call draw,flow/lib/image.tcl,$$(B_$1)/logs/image_routed.log)
endef

# The 150 MHz grade's floorplans place every pin of a level where release
# 1.1's floorplan of that level has it.
PINS_larch_lane_150 := $(BUILD)/larch_lane/2_floorplan.def
PINS_larch_bf_150   := $(BUILD)/larch_bf/2_floorplan.def
PINS_$(SPARE)       := $(BUILD)/larch_bf/2_floorplan.def

$(foreach build,$(BUILDS),$(eval $(call level_rules,$(build))))

# PARTITION VIEWS
# Abstract and timing view of the routed partition, one corner a session, on
# its extracted parasitics, and its final netlist.
define partition_views_rules
$(VIEWS_DIR_$1)/views.stamp: FORCE | $(BUILD)/$1/final.odb
	$$(call stamp,$$@,$(FLOW_COMMON) flow/lib/views.tcl $(BUILD)/$1/final.stamp,)

$(VIEWS_DIR_$1)/larch_lane_%.lib: $(VIEWS_DIR_$1)/views.stamp
	@mkdir -p $(BUILD)/$1/logs
	$$(call layout_env,$1,$(BUILD)/$1/final.odb) CORNER=$$* \
	  $$(call lay_out,flow/lib/views.tcl,$(BUILD)/$1/logs/views_$$*.log)

$(VIEWS_DIR_$1)/larch_lane.lef: $(VIEWS_DIR_$1)/larch_lane_slow.lib
	@test -f $$@
endef

$(eval $(call partition_views_rules,larch_lane))
$(eval $(call partition_views_rules,larch_lane_150))

# TARGETS
VIEWS := $(foreach corner,slow typ fast,$(VIEWS_DIR)/larch_lane_$(corner).lib) $(VIEWS_DIR)/larch_lane.lef
VIEWS_150 := $(foreach corner,slow typ fast,$(VIEWS_DIR_larch_lane_150)/larch_lane_$(corner).lib) $(VIEWS_DIR_larch_lane_150)/larch_lane.lef
VIEW_FILES_larch_bf     := $(VIEWS)
VIEW_FILES_larch_bf_150 := $(VIEWS_150)
synth: $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/4_pdn.odb
global_place: $(BUILD)/$(LEVEL)/5_global_place.odb
place: $(BUILD)/$(LEVEL)/placed.def
	@cat $(BUILD)/$(LEVEL)/reports/place.rpt
cts: $(BUILD)/$(LEVEL)/7_cts.odb
	@cat $(BUILD)/$(LEVEL)/reports/cts.rpt
global_route: $(BUILD)/$(LEVEL)/8_global_route.odb
	@cat $(BUILD)/$(LEVEL)/reports/global_route.rpt
route: $(BUILD)/$(LEVEL)/9_route.odb
	@cat $(BUILD)/$(LEVEL)/reports/route.rpt
finish: $(BUILD)/$(LEVEL)/10_finish.odb
eco: $(BUILD)/$(LEVEL)/final.def
	@cat $(BUILD)/$(LEVEL)/reports/eco.rpt
gds: $(BUILD)/$(LEVEL)/final.gds $(if $(PARTITIONS_$(LEVEL)),$(VIEW_FILES_$(LEVEL)))
views: $(VIEWS)
views_150: $(VIEWS_150)
image: runs/$(LEVEL)_placed.png
image_routed: runs/$(LEVEL)_routed.png
equivalence: $(BUILD)/$(LEVEL)/equivalence.pass

include eco.mk
include spare.mk

# SOURCES OF THE 150 MHZ GRADE'S TOP
# A copy of ECO 1's patched RTL with the grade's own patch applied.
$(GRADE_SRC).stamp: FORCE | $(BUILD)/larch_bf_eco1/src/applied
	$(call stamp,$@,$(GRADE_PATCHES) $(addprefix $(BUILD)/larch_bf_eco1/src/,$(RTL_larch_bf)),)

$(GRADE_SRC)/applied: $(GRADE_SRC).stamp
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(BUILD)/larch_bf_eco1/src/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(RTL_larch_bf_150): $(GRADE_SRC)/applied
	@test -f $@

grade-src: $(GRADE_SRC)/applied

# Both levels to GDS, timing ECOs included, then the functional ECO of
# release 1.1 on the released top (eco.mk), and both levels of the 150 MHz
# grade; the sign-off of the partition, the released top and the ECO'd top,
# and of the grade's partition and top; then the project's own scripts on the
# ECO'd top and on the grade's top (SIGNOFF_SCRIPTS: executables without
# arguments, run from the repository's root, with LARCH_TOP naming the top's
# build folder, LARCH_SOURCES its patched sources and LARCH_GRADE the grade).
# Every step runs, and any failure fails the target. SIGNOFF_ARGS go to each
# sign-off run of release 1.1, GRADE_SIGNOFF_ARGS to the grade's (--record
# renews runs/signoff.csv, --release holds a run to the release bars).
SIGNOFF_CONFIGS       ?= larch_lane larch_bf $(ECO)
GRADE_SIGNOFF_CONFIGS ?= larch_lane_150 larch_bf_150
SPARE_SIGNOFF_CONFIGS ?= $(SPARE) $(ECO2)
GRADE_SIGNOFF_ARGS    ?= $(SIGNOFF_ARGS)
SIGNOFF_SCRIPTS ?= scripts/flat_timing.sh scripts/clock_tree.sh scripts/gray_buses.sh scripts/utilization.sh \
  scripts/ir_drop.sh scripts/scan_enable.sh scripts/compare_model.sh tools/scan_shift.sh tools/xcheck.sh
# Release 1.8 signs off thirteen configurations: release 1.4's seven, then
# the area-recovered revision's two with its own checks (ar.mk), on CPUS,
# and on B5_CPUS the 5-beam product's two with its own checks (b5.mk), then
# the low-power revision's two with its own checks (lp.mk), side by side
# once the 5-beam and revision levels and their hand-offs are built, each
# part and all that it starts held to its CPU set; each sign-off keeps
# THREADS. The second part's output and the area-recovered revision's go to
# their logs, shown at the end, and any part failing fails the target.
B5_CPUS ?= 0-6
.PHONY: signoff signoff-released
signoff:
	$(MAKE) --no-print-directory b5 handoff-b5 lp handoff-lp ar handoff-ar
	@mkdir -p $(BUILD); status=0; \
	{ taskset -c $(B5_CPUS) $(MAKE) --no-print-directory signoff-b5-checks CPUS=$(B5_CPUS) > $(BUILD)/signoff_b5.log 2>&1; \
	  b5_status=$$?; \
	  taskset -c $(B5_CPUS) $(MAKE) --no-print-directory signoff-lp-checks CPUS=$(B5_CPUS) > $(BUILD)/signoff_lp.log 2>&1 \
	    && [ $$b5_status -eq 0 ]; } & second=$$!; \
	taskset -c $(CPUS) $(MAKE) --no-print-directory signoff-released || status=1; \
	taskset -c $(CPUS) $(MAKE) --no-print-directory signoff-ar-checks > $(BUILD)/signoff_ar.log 2>&1 \
	  || { status=1; echo "failed: make signoff-ar-checks"; }; \
	wait $$second || { status=1; echo "failed: make signoff-b5-checks or signoff-lp-checks"; }; \
	echo "--- 5-beam product ($(BUILD)/signoff_b5.log)"; cat $(BUILD)/signoff_b5.log; \
	echo "--- low-power revision ($(BUILD)/signoff_lp.log)"; cat $(BUILD)/signoff_lp.log; \
	echo "--- area-recovered revision ($(BUILD)/signoff_ar.log)"; cat $(BUILD)/signoff_ar.log; \
	exit $$status

# Release 1.4's seven configurations and their own checks.
signoff-released: $(foreach build,$(BUILDS),$(BUILD)/$(build)/final.gds) $(B_ECO)/final.gds $(B_ECO2)/final.gds $(VIEWS) $(VIEWS_150) handoff
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  taskset -c $(CPUS) signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff/$$config.toml"; \
	done; \
	for config in $(GRADE_SIGNOFF_CONFIGS); do \
	  taskset -c $(CPUS) signoff run signoff/$$config.toml -j $(THREADS) $(GRADE_SIGNOFF_ARGS) || failed="$$failed signoff/$$config.toml"; \
	done; \
	for config in $(SPARE_SIGNOFF_CONFIGS); do \
	  taskset -c $(CPUS) signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff/$$config.toml"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  LARCH_TOP=$(ECO) LARCH_SOURCES=$(ECO_SRC) $$script || failed="$$failed $$script"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  LARCH_GRADE=150 LARCH_TOP=larch_bf_150 LARCH_LANE=larch_lane_150 LARCH_SOURCES=$(GRADE_SRC) $$script \
	    || failed="$$failed $$script(150)"; \
	done; \
	for top in $(SPARE) $(ECO2); do \
	  for script in $(SIGNOFF_SCRIPTS); do \
	    LARCH_TOP=$$top LARCH_SOURCES=$(BUILD)/$$top/src $$script || failed="$$failed $$script($$top)"; \
	  done; \
	done; \
	python3 scripts/spare_check.py --def $(BUILD)/$(SPARE)/final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(SPARE_LEFS) --report $(BUILD)/$(SPARE)/reports/spare_check.rpt > /dev/null || failed="$$failed scripts/spare_check.py"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The top's bench on the synthesized netlists of both levels, at the
# package's size or another (BEAMS=3 or 5), in a build folder of that size.
# The partition's timing views of that size come from its own layout there.
gatesim:
	$(MAKE) synth LEVEL=larch_bf BEAMS=$(BEAMS) BUILD=$(BUILD)/beams$(BEAMS)
	THREADS=$(THREADS) taskset -c $(CPUS) tools/gatesim.sh $(BUILD)/beams$(BEAMS)

# Constraints and taps of the placed level against the sign-off limits.
early: $(BUILD)/$(LEVEL)/placed.def $(if $(PARTITIONS_$(LEVEL)),$(VIEW_FILES_$(LEVEL)))
	signoff run signoff/$(LEVEL).toml --early $<

# Elaboration of both levels at every accepted size, each from the package
# of that size. A warning fails it.
LINT_BEAMS := 3 4 5
LINT_FILES := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
lint: $(foreach beams,$(LINT_BEAMS),$(call package_for,$(beams),$(BUILD)/lint))
	@mkdir -p $(BUILD)/lint
	@$(foreach beams,$(LINT_BEAMS),echo "lint larch_bf BEAMS=$(beams)"; \
	  $(call lint_rtl,larch_bf,$(patsubst $(CONFIG_PACKAGE),$(call package_for,$(beams),$(BUILD)/lint),$(LINT_FILES)),$(BUILD)/lint/larch_bf_$(beams).log);)

# Synthesis, floorplan and global placement of the partition, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply pin; then the early sign-off on its DEF and the
# equivalence of its netlist with the RTL.
ci-flow: $(BUILD)/larch_lane/checks.pass
	signoff run signoff/larch_lane.toml --early $(BUILD)/larch_lane/5_global_place.def
	$(MAKE) equivalence LEVEL=larch_lane

# Every CI step, from whatever the build folder holds; on a new checkout it
# builds what the steps read.
ci:
	@mkdir -p $(BUILD)
	bash scripts/ci.sh

include handoff.mk
include b5.mk
include lp.mk
include ar.mk
include power.mk

clean:
	rm -rf $(addprefix $(BUILD)/,$(BUILDS))
