#!/bin/bash
# Run from the repository root, after the 5-beam layout.
source tests/checks/expect.sh
export LARCH_SCRATCH=$work/scratch
export LARCH_TOP=${LARCH_TOP:-larch_bf_b5} LARCH_LANE=${LARCH_LANE:-larch_lane_b5}

# The partition's views as its view sessions write them, before the load at
# each input and clock pin is mended, in the routed top: the clock taps read
# late through the clock pins, and paths through the data pins come out
# optimistic for hold.
expect "unmended views" fail "(slow|fast) (input|output) hold optimism .* FAIL" \
  scripts/view_slews.sh --context only --corners "slow fast" --views build/$LARCH_LANE/raw_views
expect_also "clock taps late" "clock late difference .* FAIL"

expect "context with pin loads" fail "^FAIL  cannot run: --pin-loads takes no --context" \
  scripts/view_slews.sh --context 1 --corners slow --drivers sg13g2_buf_2 --pin-loads $work/pin_loads.txt

expect "views missing" fail "^FAIL  cannot run: missing $work/missing/" \
  scripts/view_slews.sh --context only --corners slow --views $work/missing

finish
