#!/bin/sh
set -eu

kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Each grade (LARCH_GRADE) has its own work folder, unless LARCH_SCRATCH
# names one.
work=build/checks/xcheck
if [ "${LARCH_GRADE:-133}" != 133 ]; then
  work=build/checks/xcheck_$LARCH_GRADE
fi
if [ -n "${LARCH_SCRATCH:-}" ]; then
  work=$LARCH_SCRATCH/xcheck
fi
mkdir -p $work

# LARCH_SOURCES names a patched copy of the sources (an ECO's), if any.
root=${LARCH_SOURCES:+$LARCH_SOURCES/}
rtl=$(ls ${root}rtl/common/larch_config_pkg.sv ${root}rtl/common/*.sv ${root}rtl/lane/*.sv ${root}rtl/top/*.sv | awk '!seen[$0]++')
plusargs=
while [ $# -gt 0 ]; do
  case $1 in
    --replace) rtl=$(echo "$rtl" | sed "s|^${2%%=*}\$|${2#*=}|"); shift 2 ;;
    +*) plusargs="$plusargs $1"; shift ;;
    *) echo "usage: tools/xcheck.sh [--replace RTL_FILE=COPY]... [+PLUSARG]..." >&2; exit 2 ;;
  esac
done

# The SRAMs' functional models and the standard-cell models of the clock gate.
{
  echo +define+FUNCTIONAL
  for model in $(grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $rtl | sort -u); do
    echo -v $kit/sg13g2_sram/verilog/$model.v
  done
  echo -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  echo -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  echo -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  echo "$rtl"
  echo tests/xcheck/larch_xcheck_tb.sv
} > $work/files.f

status=0
timeout 900 poppy sim -f $work/files.f --top larch_xcheck_tb --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 2 \
  --cache $work/cache $plusargs > $work/sim.log 2>&1 || status=$?
grep -iE '^(fail|activity|xcheck)|error' $work/sim.log || true
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' $work/sim.log; then
  echo "xcheck failed (simulator exit $status, log $work/sim.log)"
  exit 1
fi
