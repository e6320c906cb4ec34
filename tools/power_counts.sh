#!/bin/bash
# usage: tools/power_counts.sh DESIGN_JSON LOG RUN [PLUSARG ...], from the repository root
set -u
cd "$(dirname "$0")/.."

cannot_run() {
  echo "FAIL  cannot run: $*"
  exit 2
}

design=${1:?design file}
log=${2:?log file}
run=${3:?bench run}
out=$(dirname "$log")
shift 3
[ -s "$design" ] || cannot_run "missing $design"
command -v poppy > /dev/null || cannot_run "no simulator on PATH"
mkdir -p "$out"

# DESIGN
# The bench of the design file, its RTL and the kit's SRAM models, with the
# counters bound into every partition. The benches are read, never changed.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t listed < <(python3 - "$design" <<'EOF2'
import glob, json, sys
design = json.load(open(sys.argv[1]))
for kind, patterns in (("RTL", design["files"]), ("BENCH", design["bench"]["files"])):
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"{sys.argv[1]}: {pattern} matches no file")
        for path in found:
            print(kind, path)
print("TOP", design["bench"]["top"])
print("DATA", design["bench"]["data"][0])
EOF2
) || cannot_run "design file unreadable"
pick() { printf '%s\n' "${listed[@]}" | sed -n "s/^$1 //p"; }
top=$(pick TOP)
data=$(pick DATA)
mapfile -t rtl < <(pick RTL)
mapfile -t bench < <(pick BENCH)
[ -n "$top" ] && [ -d "$data" ] && [ ${#rtl[@]} -gt 0 ] || cannot_run "design file incomplete"
srams=$(grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' "${rtl[@]}" | sort -u)
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for name in $srams; do
  models+=("$sram/$name.v")
done
# Kit cells named in the RTL (revision cells) as Liberty functions.
cells=()
if grep -ho 'sg13g2_[a-z0-9_]*' "${rtl[@]}" | grep -qv '^sg13g2_slgcp_1$'; then
  if [ ! -s "$out/cells.v" ]; then
    command -v yosys > /dev/null || cannot_run "no yosys on PATH"
    yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
      || cannot_run "cell models"
  fi
  cells=("$out/cells.v")
fi
counters=(tests/power/larch_event_count.sv tests/power/larch_change_count.sv)
binds=(tests/power/larch_lane_counts.sv)
# MACs with weight hold registers (the low-power revision) or without.
if grep -q 'u_held_gate' "${rtl[@]}"; then
  binds+=(tests/power/larch_hold_counts.sv)
else
  binds+=(tests/power/larch_mac_counts.sv)
fi
if grep -q '^module larch_sram_block' "${rtl[@]}"; then
  binds+=(tests/power/larch_bf_counts.sv)
fi

# BUILD
# Width and binding faults are looked for in the counters alone.
stamp=$(cat "${rtl[@]}" "${bench[@]}" "${counters[@]}" "${binds[@]}" | sha256sum | cut -c1-16)
if [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  poppy verilate --binary --timing -j "${THREADS:-4}" --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-style -DFUNCTIONAL --top-module "$top" -Mdir "$out/obj" \
    "${rtl[@]}" "${counters[@]}" "${models[@]}" "${cells[@]}" tests/bench/sg13g2_slgcp_1.sv "${bench[@]}" "${binds[@]}" \
    > "$out/build.log" 2>&1 \
    || { grep -E '%Error' "$out/build.log" | head -20; cannot_run "the bench does not build, see $out/build.log"; }
  if grep -E '^%Warning' "$out/build.log" | grep -q 'tests/power/'; then
    grep -E '^%Warning' "$out/build.log" | grep 'tests/power/' | head -5
    cannot_run "a counter does not fit the design, see $out/build.log"
  fi
  echo "$stamp" > "$out/stamp"
fi

# RUN
# From the folder that holds the bench's data, as sign-off runs it.
log=$(realpath "$log")
binary=$(realpath "$out/obj/V$top")
# shellcheck disable=SC2086
(cd "$data/../.." && timeout 1800 "$binary" $run "$@" +verilator+seed+1) > "$log" 2>&1
code=$?
grep -q '^BENCH PASS' "$log" || { tail -5 "$log"; echo "FAIL  $run: exit $code, no BENCH PASS ($log)"; exit 1; }
grep -q '^COUNT ' "$log" || { echo "FAIL  $run: no counts in $log"; exit 1; }
echo "PASS  $run: $log"
