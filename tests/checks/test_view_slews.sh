#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh
export LARCH_SCRATCH=$work/scratch

# A copy of the partition's slow view in which the setup arc of lane_data[5],
# rising data, is 0.2 ns larger.
mkdir -p $work/views
if ! python3 - build/larch_lane/views/larch_lane_slow.lib $work/views/larch_lane_slow.lib <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("lane_data[5]")')
arc = text.index("timing_type : setup_rising;", pin)
if arc > text.index("pin(", pin + 1):
    sys.exit("no setup arc on lane_data[5]")
start = text.index("rise_constraint", arc)
end = text.index(");", start)
table = re.sub(r"-?\d+\.\d*(?:e-?\d+)?", lambda number: "%.5f" % (float(number.group(0)) + 0.2),
               text[start:end].split("values(", 1)[1])
text = text[:start] + text[start:end].split("values(", 1)[0] + "values(" + table + text[end:]
open(sys.argv[2], "w").write(text)
PYTHON
then
  echo "BAD  setup arc changed: the view copy could not be made"
  exit 1
fi

# Short runs: one corner, and given slews, loads, clock edges and driving
# cells, so that no top is read. The second load comes after the netlist's
# parasitics were first reduced, which once left its figures stale by about
# 100 ps.
expect "setup arc changed" fail "slow input 0.2 setup worst_difference .* FAIL .*lane_data\[5\] lane_clk rise" \
  scripts/view_slews.sh --corners slow --slews "0.05 0.2" --loads "0.006 0.2" --clock-slew 0.17 --drivers none \
  --views $work/views --lane-netlist build/larch_lane/views/larch_lane.v
expect_also "hold arcs unchanged" "slow input 0.2 hold worst_difference .* PASS"
expect_also "outputs at a second load" "slow output 0.2 output_max worst_difference .* PASS"

expect "tolerance too tight" fail "slow input 0.05 setup worst_difference .* FAIL" \
  scripts/view_slews.sh --corners slow --slews "0.05 0.2" --loads 0.006 --clock-slew 0.17 --drivers none \
  --tolerance-ps 0.1

# The released view behind the spared base's weakest port buffer misses, as
# its model comparison does at lane2_data[5]; behind sg13g2_buf_4 it holds.
expect "weak port buffer" fail "slow input sg13g2_buf_1 setup worst_difference .* FAIL .*lane_data\[5\]" \
  scripts/view_slews.sh --corners slow --slews "0.05 0.2" --loads 0.006 --clock-slew 0.17 --drivers sg13g2_buf_1
expect "strong port buffer" pass "slow input sg13g2_buf_4 setup worst_difference .* PASS" \
  scripts/view_slews.sh --corners slow --slews "0.05 0.2" --loads 0.006 --clock-slew 0.17 --drivers sg13g2_buf_4

expect "views missing" fail "^FAIL  cannot run: missing $work/missing/" \
  scripts/view_slews.sh --corners slow --views $work/missing

expect "pin loads at two corners" fail "^FAIL  cannot run: --pin-loads needs one corner" \
  scripts/view_slews.sh --corners "slow fast" --drivers sg13g2_buf_2 --pin-loads $work/pin_loads.txt

finish
