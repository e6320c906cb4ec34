#!/bin/sh
set -u

usage="usage: tools/scan_shift.sh [--level larch_lane|larch_bf]... [--runs held,pulsed]
  [--lane-netlist FILE] [--lane-report FILE] [--top-netlist FILE] [--top-report FILE] [--work DIR]"

levels=
runs=held,pulsed

# The grade's builds (LARCH_GRADE 133 or 150), or those that LARCH_TOP and
# LARCH_LANE name; the work folder is the grade's own unless LARCH_SCRATCH
# names one.
case ${LARCH_GRADE:-133} in
  133) suffix= ;;
  150) suffix=_150 ;;
  *) echo "SCAN SHIFT CANNOT RUN: unknown grade $LARCH_GRADE"; exit 2 ;;
esac
lane_build=${LARCH_LANE:-larch_lane$suffix}
top_build=${LARCH_TOP:-larch_bf$suffix}
lane_netlist=build/$lane_build/final.v
lane_report=build/$lane_build/reports/scan_chains.rpt
top_netlist=build/$top_build/final.v
top_report=build/$top_build/reports/scan_chains.rpt
work=build/scan$suffix
if [ -n "${LARCH_SCRATCH:-}" ]; then
  work=$LARCH_SCRATCH/scan
fi
while [ $# -gt 0 ]; do
  case $1 in
    --level) levels="$levels $2"; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --lane-report) lane_report=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-report) top_report=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ -n "$levels" ] || levels="larch_lane larch_bf"

cannot_run() {
  echo "SCAN SHIFT CANNOT RUN: $*"
  exit 2
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tests/scan/scan_shift_driver.sv; do
  [ -f "$file" ] || cannot_run "no $file"
done
command -v poppy > /dev/null || cannot_run "no simulator on PATH"

failures=0
for level in $levels; do
  case $level in
    larch_lane) netlists=$lane_netlist; reports=$lane_report; expected=3 ;;
    larch_bf) netlists="$lane_netlist $top_netlist"; reports="$lane_report $top_report"; expected=14 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  for file in $netlists $reports; do
    [ -s "$file" ] || cannot_run "$level: no $file"
  done
  dir=$work/$level
  rm -rf $dir/table $dir/inputs
  mkdir -p $dir/table $dir/inputs

  # The flow may rewrite its outputs meanwhile: work on copies taken together.
  cp $lane_netlist $dir/inputs/lane.v
  cp $lane_report $dir/inputs/lane_chains.rpt
  netlists=$dir/inputs/lane.v
  if [ $level = larch_bf ]; then
    cp $top_netlist $dir/inputs/top.v
    cp $top_report $dir/inputs/top_chains.rpt
    netlists="$netlists $dir/inputs/top.v"
  fi

  # CHAIN TABLE
  # One line a chain in scan port order: index, name, clocks, reported length,
  # instance prefix, position of the flop ahead of a lockup latch (-1 for none),
  # the latch and the flops from scan_in on. At the top, partition chain k of
  # u_laneN is top chain 3N+k.
  awk -v level=$level -v lane_report=$dir/inputs/lane_chains.rpt -v top_report=$dir/inputs/top_chains.rpt \
    -v table=$dir/table/chains.txt '
    function fail(message) {
      print message > "/dev/stderr"
      exit 2
    }
    function read_report(file, count, line, field, fields, index_, total, position) {
      count = 0
      while ((getline line < file) > 0) {
        if (line ~ /^# lockup latch /) {
          fields = split(line, field, " ")
          if (fields != 10 || field[5] != "on" || field[7] != "between" || field[9] != "and") {
            fail(file ": unparsed line: " line)
          }
          index_ = substr(field[6], 6)
          if (index_ in lockup_name) {
            fail(file ": two lockup latches on " field[6])
          }
          lockup_name[index_] = field[4]
          lockup_from[index_] = field[8]
          lockup_to[index_] = field[10]
          continue
        }
        if (line ~ /^#/ || line ~ /^[ \t]*$/) {
          continue
        }
        fields = split(line, field, " ")
        if (field[1] !~ /^chain[0-9]+$/ || fields < 6 || field[5] !~ /^[0-9]+$/) {
          fail(file ": unparsed line: " substr(line, 1, 120))
        }
        index_ = substr(field[1], 6)
        if (field[2] != "scan_in[" index_ "]" || field[3] != "scan_out[" index_ "]") {
          fail(file ": " field[1] " runs from " field[2] " to " field[3])
        }
        if (index_ in clocks) {
          fail(file ": " field[1] " listed twice")
        }
        clocks[index_] = field[4]
        length_[index_] = field[5]
        total = 0
        for (position = 6; position <= fields; position++) {
          flop[index_, total++] = field[position]
        }
        flops[index_] = total
        count++
      }
      close(file)
      return count
    }
    function emit(index_, name, clock, prefix, own, after, position, line) {
      after = -1
      if (own in lockup_name) {
        for (position = 0; position < flops[own] - 1; position++) {
          if (flop[own, position] == lockup_from[own] && flop[own, position + 1] == lockup_to[own]) {
            after = position
          }
        }
        if (after < 0) {
          fail("lockup latch " lockup_name[own] " is not between neighbours of chain" own)
        }
      }
      line = index_ " " name " " clock " " length_[own] " " (prefix == "" ? "-" : prefix) " " after " " \
        (after < 0 ? "-" : prefix lockup_name[own])
      for (position = 0; position < flops[own]; position++) {
        line = line " " flop[own, position]
      }
      print line > table
    }
    BEGIN {
      lane_chains = read_report(lane_report)
      if (level == "larch_lane") {
        if (lane_chains != 3) {
          fail(lane_report ": " lane_chains " chains, not 3")
        }
        for (own = 0; own < 3; own++) {
          if (!(own in clocks)) {
            fail(lane_report ": no chain" own)
          }
          emit(own, "chain" own, clocks[own], "", own)
        }
        exit 0
      }
      for (own = 0; own < 3; own++) {
        if (!(own in clocks)) {
          fail(lane_report ": no chain" own)
        }
        lane_clocks[own] = clocks[own]
      }
      if (lane_chains != 3) {
        fail(lane_report ": " lane_chains " partition chains, not 3")
      }
      for (lane = 0; lane < 4; lane++) {
        for (own = 0; own < 3; own++) {
          clock = lane_clocks[own]
          gsub(/lane_clk/, "lane_clk" lane, clock)
          emit(3 * lane + own, "u_lane" lane ".chain" own, clock, "u_lane" lane ".", own)
        }
      }
      split("", clocks)
      split("", lockup_name)
      top_chains = read_report(top_report)
      if (top_chains + 12 != 14) {
        fail(top_report ": " top_chains " top chains, so " top_chains + 12 " in all, not 14")
      }
      for (own = 12; own < 14; own++) {
        if (!(own in clocks)) {
          fail(top_report ": no chain" own)
        }
        emit(own, "chain" own, clocks[own], "", own)
      }
    }' 2> $dir/table/errors.txt || cannot_run "$level: $(head -1 $dir/table/errors.txt)"
  chains=$(wc -l < $dir/table/chains.txt)
  [ "$chains" -eq $expected ] || cannot_run "$level: $chains chains, not $expected"

  # NETLIST STRUCTURE
  # Every reported flop is a scan flop of its level's netlist, every scan flop
  # is on exactly one chain, and every lockup latch is a latch.
  structure=$dir/table/structure.txt
  awk -v level=$level -v lane_netlist=$dir/inputs/lane.v -v top_netlist=$dir/inputs/top.v -v structure=$structure '
    function read_netlist(file, key, line, field) {
      while ((getline line < file) > 0) {
        if (line ~ /^ sg13g2_sdf[a-z0-9_]* /) {
          split(line, field, " ")
          sub(/^\\/, "", field[2])
          scan_flop[key, field[2]] = 1
          scan_flops[key]++
        } else if (line ~ /^ sg13g2_dl[a-z0-9_]* /) {
          split(line, field, " ")
          sub(/^\\/, "", field[2])
          latch[key, field[2]] = 1
        }
      }
      close(file)
    }
    BEGIN {
      read_netlist(lane_netlist, "lane")
      if (level == "larch_bf") {
        read_netlist(top_netlist, "top")
      }
    }
    {
      key = $1 < 12 ? "lane" : "top"
      if ($1 < 3 || $1 >= 12) {
        chained[key] += NF - 7
      }
      if ($7 != "-") {
        name = $7
        sub(/^u_lane[0-3]\./, "", name)
        if (!((key, name) in latch)) {
          problem = problem "; lockup latch " $7 " not in the netlist"
        }
        latches++
      }
      for (position = 8; position <= NF; position++) {
        if (!((key, $position) in scan_flop)) {
          missing++
          if (missing == 1) {
            problem = problem "; " $position " is no scan flop of the netlist"
          }
        }
        if ($1 < 3 || $1 >= 12) {
          if ((key, $position) in seen) {
            problem = problem "; " $position " on two chains"
          }
          seen[key, $position] = 1
        }
      }
    }
    END {
      for (key in chained) {
        if (chained[key] != scan_flops[key]) {
          problem = problem sprintf("; %d scan flops in the %s netlist, %d on its chains", scan_flops[key], key, chained[key])
        }
      }
      if (missing > 1) {
        problem = problem sprintf("; %d reported flops missing in all", missing)
      }
      verdict = problem == "" ? "PASS" : "FAIL"
      summary = sprintf("%d scan flops in the lane netlist", scan_flops["lane"])
      if (level == "larch_bf") {
        summary = summary sprintf(" and %d in the top", scan_flops["top"])
      }
      printf "%s %s structure: %s, %d chains, %d lockup latches%s\n", verdict, level, summary, NR, latches, problem > structure
    }' $dir/table/chains.txt || cannot_run "$level: netlist unreadable"
  cat $structure
  if ! grep -q '^PASS' $structure; then
    failures=$((failures + 1))
    continue
  fi

  # GENERATED SOURCES
  # The chain table as a package, and the flop and latch outputs of each chain
  # in report order for the harness. The flop behind each lockup latch is
  # clocked late by the lockup skew, so that it would take the launching flop's
  # new bit on the same edge if the latch did not hold it. The kit's flop
  # models clock their state through delayed_CLK: forcing that net delays the
  # one flop and not the clock net that it shares.
  lockup_skew=5.0
  awk -v level=$level -v lockup_skew=$lockup_skew -v package=$dir/table/scan_chain_table.sv \
    -v probes=$dir/table/scan_probes.svh '
    {
      count++
      name[count] = $2
      clock[count] = $3
      length_[count] = $4
      flops[count] = NF - 7
      lockup[count] = $6
      longest = $4 + 0 > longest ? $4 + 0 : longest
      longest = NF - 7 > longest ? NF - 7 : longest
      prefix = $5 == "-" ? "" : $5
      items = ""
      for (position = 8; position <= NF; position++) {
        items = items (position > 8 ? ", " : "") (position - 8) ": \"" prefix $position "\""
        print "  assign flop_state[" $1 "][" position - 8 "] = dut." prefix "\\" $position " .Q;" > probes
      }
      flop_names[count] = items
      latch = $7
      sub(/^u_lane[0-3]\./, "", latch)
      print "  assign lockup_state[" $1 "] = " ($7 == "-" ? "1'"'"'b0" : "dut." prefix "\\" latch " .Q") ";" > probes
      if ($7 != "-") {
        capture = $3
        sub(/^.*,/, "", capture)
        if (capture ~ /^lane_clk[0-3]$/) {
          capture = "lane_clk[" substr(capture, 9) "]"
        } else if (capture == "lane_clk") {
          capture = "lane_clk[0]"
        } else {
          capture = "core_clk"
        }
        print "  wire late_capture_clock_" $1 ";" > probes
        print "  assign #(LOCKUP_SKEW) late_capture_clock_" $1 " = " capture ";" > probes
        print "  initial force dut." prefix "\\" $(8 + $6 + 1) " .delayed_CLK = late_capture_clock_" $1 ";" > probes
      }
    }
    function list(values, quote, chain, text) {
      text = ""
      for (chain = 1; chain <= count; chain++) {
        text = text (chain > 1 ? ", " : "") quote values[chain] quote
      }
      return "'"'"'{" text "}"
    }
    END {
      print "package scan_chain_table;" > package
      print "  localparam string LEVEL = \"" level "\";" > package
      print "  localparam int CHAINS = " count ";" > package
      print "  localparam int LONGEST = " longest ";" > package
      print "  localparam real LOCKUP_SKEW = " lockup_skew ";" > package
      print "  localparam string CHAIN_NAME [CHAINS] = " list(name, "\"") ";" > package
      print "  localparam string CHAIN_CLOCKS [CHAINS] = " list(clock, "\"") ";" > package
      print "  localparam int CHAIN_LENGTH [CHAINS] = " list(length_, "") ";" > package
      print "  localparam int CHAIN_FLOPS [CHAINS] = " list(flops, "") ";" > package
      print "  localparam int CHAIN_LOCKUP [CHAINS] = " list(lockup, "") ";" > package
      print "  localparam string CHAIN_FLOP_NAME [CHAINS][LONGEST] = '"'"'{" > package
      for (chain = 1; chain <= count; chain++) {
        print "    '"'"'{" flop_names[chain] ", default: \"\"}" (chain < count ? "," : "") > package
      }
      print "  };" > package
      print "endpackage" > package
    }' $dir/table/chains.txt || cannot_run "$level: chain table not written"

  # SIMULATION
  # Gate level from the netlists with the kit's cell models and functional SRAM
  # models, zero delay (no specify blocks).
  {
    echo +define+FUNCTIONAL
    echo +incdir+$dir/table
    echo -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    echo -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    for model in $(grep -ho '^ *RM_IHPSG13_[0-9A-Za-z_]*' $netlists | sort -u); do
      echo -v $kit/sg13g2_sram/verilog/$model.v
    done
    echo -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    echo -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    echo $netlists
    echo $dir/table/scan_chain_table.sv
    echo tests/scan/scan_shift_driver.sv
    echo tests/scan/${level}_scan_tb.sv
  } > $dir/files.f

  for run in $(echo $runs | tr , ' '); do
    case $run in
      held) plusargs= ;;
      pulsed) plusargs=+pulse_resets ;;
      *) echo "$usage" >&2; exit 2 ;;
    esac
    log=$dir/$run.log
    start=$(date +%s)
    status=0
    timeout 1800 poppy sim -f $dir/files.f --top ${level}_scan_tb --seed 1 --timescale 1ns/1ps -nospecify \
      --threads 1 --build-threads 3 --cache $work/cache $plusargs > $log 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^(PASS|FAIL) ' $log
    results=$(grep -cE '^(PASS|FAIL) ' $log)
    if [ $status -ne 0 ] || [ "$results" -ne "$chains" ] || ! grep -q "^SCAN SHIFT [A-Z]* $level" $log; then
      grep -iE 'error|fatal' $log | head -5
      echo "FAIL $level $run: did not run to the end (simulator exit $status, $results of $chains chains reported, log $log)"
      failures=$((failures + 1))
    elif ! grep -q "^SCAN SHIFT PASS $level" $log; then
      echo "FAIL $level $run: $(grep -c '^FAIL ' $log) of $chains chains failed, $seconds s, log $log"
      failures=$((failures + 1))
    else
      echo "PASS $level $run: $chains chains, $seconds s"
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $failures failed"
  exit 1
fi
echo "SCAN SHIFT PASS"
