#!/bin/bash
# Run from the repository root, after the 5-beam layout.
source tests/checks/expect.sh
export LARCH_SCRATCH=$work/scratch
export LARCH_TOP=${LARCH_TOP:-larch_bf_b5} LARCH_LANE=${LARCH_LANE:-larch_lane_b5}

# The partition's views as its view sessions write them, before the load at
# each input and clock pin is mended, in the routed top: paths through the
# data pins come out optimistic for hold.
expect "unmended views" fail "(slow|fast) (input|output) hold optimism .* FAIL" \
  scripts/view_slews.sh --context only --corners "slow fast" --views build/$LARCH_LANE/raw_views

# The mended views with thirty times the load on core_clk: the clock taps
# read late. The unmended clock pin's load depends on the partition's layout
# and came within 10 ps of the mended one in release 1.8's 5-beam partition,
# so this case loads the pin itself.
if ! python3 - build/$LARCH_LANE/views $work/heavy_clock <<'PYTHON'
import os
import re
import shutil
import sys

source, copy = sys.argv[1:]
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(source, copy)
for name in sorted(os.listdir(copy)):
    if not name.endswith(".lib"):
        continue
    path = os.path.join(copy, name)
    text = open(path).read()
    start = text.index('pin("core_clk")')
    end = text.index("max_transition", start)
    block = re.sub(r"(capacitance\w*\s*:?\s*\(?)([^;]*)",
                   lambda m: m.group(1) + re.sub(r"\d+\.\d+", lambda n: "%.6f" % (30 * float(n.group(0))), m.group(2)),
                   text[start:end])
    if block == text[start:end]:
        sys.exit(f"no core_clk capacitance in {name}")
    open(path, "w").write(text[:start] + block + text[end:])
PYTHON
then
  echo "BAD  clock pins loaded: the view copy could not be made"
  exit 1
fi
expect "clock pins loaded" fail "clock late difference .* FAIL" \
  scripts/view_slews.sh --context only --corners slow --views $work/heavy_clock

expect "context with pin loads" fail "^FAIL  cannot run: --pin-loads takes no --context" \
  scripts/view_slews.sh --context 1 --corners slow --drivers sg13g2_buf_2 --pin-loads $work/pin_loads.txt

expect "views missing" fail "^FAIL  cannot run: missing $work/missing/" \
  scripts/view_slews.sh --context only --corners slow --views $work/missing

finish
