#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh

# The shift constraints at a tenth of the shift period, against which the
# scan enable tree cannot settle in one cycle.
cp constraints/larch_bf.sdc $work/larch_bf.sdc
sed 's/-period 50.0/-period 5.0/' constraints/larch_bf.shift.sdc > $work/larch_bf.shift.sdc
expect "shift clocks at 5 ns" fail "^scan_enable  slow slack in one shift cycle .* FAIL" \
  scripts/scan_enable.sh --corners slow --sdc $work/larch_bf.shift.sdc

finish
