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

# $(call prove,LEVEL,NETLIST,CLOCKS,LIBERTY,DIR): equivalence of a netlist with
# the RTL, from the reference and hints of the level's synthesis. The checker
# wants a real folder and its inputs one folder below it.
# Under golden_x: free the netlist has to match every value of an x in the
# reference, so a failed run also lists the reference's x findings. At the
# top a read past the end of an array ended as no answer, with advice to name
# a reset that did not help.
prove = rm -rf $5 && mkdir -p $5/in && \
  cp $(BUILD)/$1/synth/reference.v $(BUILD)/$1/synth/reference.v.boxes $5/in/ && \
  cp -r $(BUILD)/$1/synth/hints $5/in/hints && cp $2 $5/in/netlist.v && \
  clocks=$$(echo $3 | sed 's/ /, /g') && \
  libs=$$(for lib in $4; do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//') && \
  sed -e 's/@TOP@/$1/' -e "s/@CLOCKS@/$$clocks/" -e "s|@LIBS@|$$libs|" -e 's/@THREADS@/$(THREADS)/' \
    tools/equivalence/job.yaml.in > $5/job.yaml && \
  cd "$$(realpath $5)" && taskset -c $(CPUS) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || \
    { tail -5 run.log; grep -E '^(x|undriven|full_case|parallel_case) ' $(abspath $(BUILD)/$1/synth/reference.findings); exit 1; }; \
  grep -h Verdict run.log

# $(call untagged,FILE): the file without the router's provenance line, which
# names the tool. The hand-off views carry a header of their own instead.
untagged = grep -v -e '^\# generated-by: ' -e '^/\* generated-by: ' $1
