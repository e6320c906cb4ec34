#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh

# A copy of the slow model in which the setup arc of slot_strobe, rising
# data, is 0.2 ns larger.
if ! python3 - build/handoff/larch_bf_slow.lib $work/larch_bf_slow.lib <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("slot_strobe")')
arc = text.index("timing_type : setup_rising;", pin)
if arc > text.index("pin(", pin + 1):
    sys.exit("no setup arc on slot_strobe")
start = text.index("rise_constraint", arc)
end = text.index(");", start)
table = re.sub(r"-?\d+\.\d*(?:e-?\d+)?", lambda number: "%.5f" % (float(number.group(0)) + 0.2),
               text[start:end].split("values(", 1)[1])
text = text[:start] + text[start:end].split("values(", 1)[0] + "values(" + table + text[end:]
open(sys.argv[2], "w").write(text)
PYTHON
then
  echo "BAD  setup arc changed: the model copy could not be made"
  exit 1
fi

expect "setup arc changed" fail "slow slot_strobe core_clk setup rise: .* FAIL" \
  scripts/compare_model.sh --corners slow --model-slow $work/larch_bf_slow.lib
expect_also "worst setup difference fails" "slow setup worst_difference .* FAIL"
expect_also "hold arcs unchanged" "slow hold worst_difference .* PASS"

expect "model missing" fail "^FAIL  cannot run: missing $work/missing.lib" \
  scripts/compare_model.sh --corners fast --model-fast $work/missing.lib

finish
