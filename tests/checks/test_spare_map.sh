#!/bin/bash
# Run from the repository root, after the spared base's layout. The mapping
# of ECO 2 onto the base's spares must succeed on the base, and stop with an
# error on a copy of the base whose AOI22 spares are taken out.
set -u
work=build/checks/spare_map
base=build/larch_bf_spare
rm -rf $work && mkdir -p $work/good $work/bad
for file in $base/final.v $base/final.def; do
  if [ ! -f $file ]; then
    echo "BAD  cannot run: no $file"
    exit 1
  fi
done

run_map() {
  local netlist=$1 def=$2 out=$3
  make -s --no-print-directory map-spares SPARE_NETLIST=$netlist SPARE_DEF=$def SPARE_OUT=$out > $out/make.log 2>&1
}

# WITH EVERY KIND
if ! run_map $base/final.v $base/final.def $work/good; then
  echo "BAD  the mapping failed on the base"
  tail -5 $work/good/make.log
  exit 1
fi
echo "ok   the base maps: $(grep -c '^1[2-5] ' $work/good/reports/patch.rpt) STATUS bits"

# WITHOUT THE AOI22 SPARES
# The copy drops every spare AOI22 from the netlist and the DEF.
grep -v 'spare_g[0-9]*_aoi22' $base/final.def > $work/bad/final.def
awk '/^ sg13g2_a22oi_1 spare_g[0-9]*_aoi22 /{skip = 1} !skip {print} skip && /\);/ {skip = 0}' $base/final.v > $work/bad/final.v
if grep -q 'spare_g[0-9]*_aoi22' $work/bad/final.v; then
  echo "BAD  cannot run: the AOI22 spares are still in the copy"
  exit 1
fi
if run_map $work/bad/final.v $work/bad/final.def $work/bad; then
  echo "BAD  the mapping passed on a base without AOI22 spares"
  exit 1
fi
if ! grep -q "error: no group with a free AOI22 and inverter" $work/bad/make.log $work/bad/map.log 2>/dev/null; then
  echo "BAD  the mapping failed for another reason"
  tail -5 $work/bad/make.log
  exit 1
fi
echo "ok   without AOI22 spares the mapping stops: $(grep -h 'error:' $work/bad/map.log | head -1)"
