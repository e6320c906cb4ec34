#!/bin/bash
# Run from the repository root. The group check passes on a spared level and
# fails on a copy in which another net's Metal2 wire crosses the first group.
# The level is the spared base's routed top (the default), the 5-beam top
# routed (larch_bf_b5), the low-power or area-recovered revision's top
# routed (larch_bf_lp, larch_bf_ar), or the 5-beam partition at its first
# placement (larch_lane_b5), whose groups stand from then on.
set -u
level=${1:-larch_bf_spare}
work=build/checks/spare_check_$level
lefs="/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  $(ls ${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)"
case $level in
  larch_bf_spare)
    base=build/larch_bf_spare/final.def
    lefs="$lefs build/larch_lane/views/larch_lane.lef"
    options=""
    ;;
  larch_bf_b5)
    base=build/larch_bf_b5/final.def
    lefs="$lefs build/larch_lane_b5/views/larch_lane.lef"
    options=""
    ;;
  larch_bf_lp)
    base=build/larch_bf_lp/final.def
    lefs="$lefs build/larch_lane_lp/views/larch_lane.lef"
    options=""
    ;;
  larch_bf_ar)
    base=build/larch_bf_ar/final.def
    lefs="$lefs build/larch_lane_ar/views/larch_lane.lef"
    options=""
    ;;
  larch_lane_b5)
    base=build/larch_lane_b5/5_global_place.def
    options="--partition"
    make -s global_place LEVEL=larch_lane_b5 > /dev/null 2>&1 || { echo "BAD  cannot run: no first placement of $level"; exit 1; }
    ;;
  *)
    echo "BAD  cannot run: unknown level $level"
    exit 1
    ;;
esac
mkdir -p $work
if [ ! -f $base ]; then
  echo "BAD  cannot run: no $base"
  exit 1
fi
if ! python3 scripts/spare_check.py $options --def $base --lef $lefs --report $work/good.rpt > /dev/null; then
  echo "BAD  the check fails on $base"
  grep failure $work/good.rpt
  exit 1
fi
echo "ok   $base passes"

# A Metal2 wire of the first signal net, drawn across group g00: added to its
# routing, or as its routing where it has none yet.
python3 - $base $work/bad.def <<'PYTHON' || { echo "BAD  cannot run: no copy made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"- spare_g00_inv_0 \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
x, y = int(match.group(1)) + 480, int(match.group(2))
wire = "Metal2 ( %d %d ) ( %d %d )" % (x, y - 2000, x, y + 6000)
nets = text[text.index("\nNETS "):]
offset = len(text) - len(nets)
net = re.search(r"\n    - (_\d+_) \([^;]*?\+ ROUTED ", nets)
if net:
    start = offset + net.end()
    text = text[:start] + wire + "\n      NEW " + text[start:]
else:
    net = re.search(r"\n    - (_\d+_) \([^;]*?\+ USE SIGNAL", nets)
    start = offset + net.end()
    text = text[:start] + "\n      + ROUTED " + wire + text[start:]
open(sys.argv[2], "w").write(text)
PYTHON
if python3 scripts/spare_check.py $options --def $work/bad.def --lef $lefs --report $work/bad.rpt > /dev/null; then
  echo "BAD  the check passes with a wire across a group"
  exit 1
fi
if ! grep -q "^crossing g00 1 " $work/bad.rpt; then
  echo "BAD  the check failed for another reason"
  grep failure $work/bad.rpt
  exit 1
fi
echo "ok   a wire across g00 fails it: $(grep '^failure' $work/bad.rpt | head -1)"
