#!/bin/bash
# Run from the repository root, after the spared base's layout. The group
# check passes on the base and fails on a copy in which another net's Metal2
# wire crosses the first group.
set -u
work=build/checks/spare_check
base=build/larch_bf_spare/final.def
lefs="/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  $(ls ${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef) build/larch_lane/views/larch_lane.lef"
mkdir -p $work
if [ ! -f $base ]; then
  echo "BAD  cannot run: no $base"
  exit 1
fi
if ! python3 scripts/spare_check.py --def $base --lef $lefs --report $work/good.rpt > /dev/null; then
  echo "BAD  the check fails on the base"
  exit 1
fi
echo "ok   the base passes"

# A Metal2 wire of the first routed signal net, drawn across group g00.
python3 - $base $work/bad.def <<'PYTHON' || { echo "BAD  cannot run: no copy made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"- spare_g00_inv_0 \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
x, y = int(match.group(1)) + 480, int(match.group(2))
net = re.search(r"\n    - (_\d+_) \(.*?\+ ROUTED ", text, re.S)
start = net.end()
text = text[:start] + "Metal2 ( %d %d ) ( %d %d )\n      NEW " % (x, y - 2000, x, y + 6000) + text[start:]
open(sys.argv[2], "w").write(text)
PYTHON
if python3 scripts/spare_check.py --def $work/bad.def --lef $lefs --report $work/bad.rpt > /dev/null; then
  echo "BAD  the check passes with a wire across a group"
  exit 1
fi
if ! grep -q "^crossing g00 1 " $work/bad.rpt; then
  echo "BAD  the check failed for another reason"
  grep failure $work/bad.rpt
  exit 1
fi
echo "ok   a wire across g00 fails it: $(grep '^failure' $work/bad.rpt | head -1)"
