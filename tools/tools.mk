# Commands of the tools that run each step (tools/README.rst). The Makefile
# names none of them.

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
IMAGE_TOOL  := openroad
EQUIV_TOOL  := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | tail -1)

# $(call synthesize,LOG): tools/synth.tcl reads LEVEL, RTL_FILES, SDC, SDC_DIR,
# PARTITIONS, PARTITION_LIBS, OUT_DIR and THREADS from the environment.
synthesize = taskset -c $(CPUS) $(SYNTH_TOOL) tools/synth.tcl > $1 2>&1 || { tail -40 $1; exit 1; }

# $(call lay_out,SCRIPT,LOG): pinned to the cores in CPUS.
lay_out = taskset -c $(CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $1 > $2 2>&1 || { grep -v PPL-0070 $2 | tail -40; exit 1; }

# $(call draw,SCRIPT,LOG): layout pictures come from OpenROAD's viewer.
draw = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) $(IMAGE_TOOL) -exit -no_splash -threads $(THREADS) $1 > $2 2>&1 || { tail -20 $2; exit 1; }

# $(call lint_rtl,TOP,FILES,LOG): elaboration under the chip rules, at the
# size of the package among the files. The kit's SRAM models are trusted
# files; the clock-gate cell is a black box, since its model's latch
# primitive is not built. Any warning fails lint. SV-276 is a read that can
# pass the end of an array, which simulates as x while the netlist may give
# any value, so it gets a line of its own.
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINT_SRAMS   = $(sort $(shell grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' $(wildcard rtl/common/*.sv)))
LINT_MODELS  = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(LINT_SRAMS),$(SRAM_VERILOG)/$(sram).v)
lint_rtl = $(SYNTH_TOOL) lint --top $1 --rules chip --blackbox sg13g2_slgcp_1 \
  $(foreach model,$(LINT_MODELS),--ours $(model)) $2 > $3 2>&1 || { tail -40 $3; exit 1; }; \
  if grep '^Warning' $3; then \
    if grep -q '^Warning: \[SV-276\]' $3; then echo "lint failed: a read can pass the end of an array"; fi; \
    echo "lint failed: warnings in $3"; \
    exit 1; \
  fi

# $(call prove,LEVEL,NETLIST,CLOCKS,LIBERTY,DIR[,SYNTH DIR]): equivalence of a
# netlist with the RTL, from the reference and hints of the level's synthesis
# (or of the synthesis in SYNTH DIR). The checker
# wants a real folder and its inputs one folder below it.
# Under golden_x: free the netlist has to match every value of an x in the
# reference, so a failed run also lists the reference's x findings. At the
# top a read past the end of an array ended as no answer, with advice to name
# a reset that did not help.
prove = $(call prove_setup,$1,$2,$3,$4,$5,$6) && $(call prove_run,$5,$(or $6,$(BUILD)/$1/synth)/reference.findings)

prove_setup = rm -rf $5 && mkdir -p $5/in && \
  cp $(or $6,$(BUILD)/$1/synth)/reference.v $(or $6,$(BUILD)/$1/synth)/reference.v.boxes $5/in/ && \
  cp -r $(or $6,$(BUILD)/$1/synth)/hints $5/in/hints && cp $2 $5/in/netlist.v && \
  clocks=$$(echo $3 | sed 's/ /, /g') && \
  libs=$$(for lib in $4; do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//') && \
  sed -e 's/@TOP@/$1/' -e "s/@CLOCKS@/$$clocks/" -e "s|@LIBS@|$$libs|" -e 's/@THREADS@/$(THREADS)/' \
    tools/equivalence/job.yaml.in > $5/job.yaml

# $(call prove_run,DIR,FINDINGS)
prove_run = cd "$$(realpath $1)" && taskset -c $(CPUS) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || \
    { tail -5 run.log; grep -E '^(x|undriven|full_case|parallel_case) ' $(abspath $2); exit 1; }; \
  grep -h Verdict run.log

# $(call prove_stitched,LEVEL,NETLIST,CLOCKS,LIBERTY,DIR,SYNTH DIR,RTL FILES,BOXES):
# prove for a netlist whose scan chains are stitched. Their outputs are no
# function of the RTL, so the reference is written again without scan_out
# and the netlist's copy keeps scan_out as an internal wire.
prove_stitched = $(call prove_setup,$1,$2,$3,$4,$5,$6) && \
  rm $5/in/reference.v $5/in/reference.v.boxes && \
  taskset -c $(CPUS) $(SYNTH_TOOL) ref --top $1 $(foreach lib,$4,--lib $(lib)) $(foreach box,$8,--blackbox $(box)) --remove-port scan_out \
    -o $5/in/reference.v --findings $5/reference.findings $7 > $5/reference.log 2>&1 || { tail -5 $5/reference.log; exit 1; }; \
  awk 'BEGIN { header = 1 } header && /^ *scan_out,$$/ { next } header && /;/ { header = 0 } \
    /^ *output \[[0-9]+:0\] scan_out;$$/ { sub(/output/, "wire") } { print }' $2 > $5/in/netlist.v && \
  ! grep -q '^ *output .*scan_out' $5/in/netlist.v && \
  $(call prove_run,$5,$5/reference.findings)

# $(call untagged,FILE): the file without the router's provenance line, which
# names the tool. The hand-off views carry a header of their own instead.
untagged = grep -v -e '^\# generated-by: ' -e '^/\* generated-by: ' $1
