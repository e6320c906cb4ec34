#!/bin/bash
# Runs the top's bench on the synthesized netlists of both levels.
# usage: tools/gatesim.sh BUILD_FOLDER [RUN ...], from the repository root
set -u
cd "$(dirname "$0")/.."

cannot_run() {
  echo "FAIL  cannot run: $*"
  exit 2
}

build=${1:?build folder}
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
work=$build/gatesim
mkdir -p "$work"
command -v poppy > /dev/null || cannot_run "no simulator on PATH"
command -v yosys > /dev/null || cannot_run "no yosys on PATH"

# DESIGN
# The package of the netlists' size, the kit's cells as Liberty functions,
# the clock gate's own model and the SRAMs' behavioural models.
package=$(ls "$build"/config/beams*/larch_config_pkg.sv 2>/dev/null | head -1)
[ -n "$package" ] || package=rtl/common/larch_config_pkg.sv
beams=$(sed -n 's/^ *localparam int BEAMS = \([0-9]*\);.*/\1/p' "$package")
[ -n "$beams" ] || cannot_run "no BEAMS in $package"
for netlist in "$build/larch_bf/synth.v" "$build/larch_lane/synth.v"; do
  [ -s "$netlist" ] || cannot_run "missing $netlist"
done
if [ ! -s "$work/cells.v" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    || cannot_run "cell models"
fi
srams=$(grep -ho '^ *RM_IHPSG13_[0-9A-Za-z_]*' "$build/larch_lane/synth.v" "$build/larch_bf/synth.v" | sort -u)
files="$package $work/cells.v tests/bench/sg13g2_slgcp_1.sv $build/larch_lane/synth.v $build/larch_bf/synth.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(for name in $srams; do echo $sram/$name.v; done) tests/bench/larch_tb_model.sv tests/bench/larch_bf_tb.sv"

# BUILD
stamp=$(cat $files | sha256sum | cut -c1-16)
if [ "$(cat "$work/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj"
  # shellcheck disable=SC2086
  poppy verilate --binary --timing -j "${THREADS:-4}" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module larch_bf_tb -Mdir "$work/obj" $files > "$work/build.log" 2>&1 \
    || { grep -E '%Error' "$work/build.log" | head -20; cannot_run "the netlists do not build, see $work/build.log"; }
  echo "$stamp" > "$work/stamp"
fi

# RUNS
# Each run from a random start state. Without arguments, every run of the
# top's sign-off bench.
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/larch_bf.json"))["bench"]["plusargs"]))')
else
  runs=("$@")
fi
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
  log=$work/$name.log
  # shellcheck disable=SC2086
  timeout 1800 "$work/obj/Vlarch_bf_tb" $run +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  end=$(sed -n 's/.*\$finish at \([0-9]*\).*/\1/p' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS  BEAMS=$beams $run: ends at ${end:-?} ps"
  else
    echo "FAIL  BEAMS=$beams $run: exit $code, ${verdict:-no verdict} ($log)"
    status=1
  fi
done
exit $status
