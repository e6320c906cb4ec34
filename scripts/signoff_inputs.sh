set -u
cd "$(dirname "${BASH_SOURCE[0]}")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sessions=${LARCH_SESSIONS:-3}

# SPEED GRADE
# LARCH_GRADE is 133 (release 1.1) or 150. The 150 MHz grade's levels, their
# constraints and limits carry the suffix _150, and its checks keep their
# own scratch folder, so that both grades can be checked in turn.
grade=${LARCH_GRADE:-133}
case $grade in
  133) grade_suffix="" ;;
  150) grade_suffix=_150 ;;
  *)
    echo "FAIL  cannot run: unknown grade $grade"
    exit 2
    ;;
esac
scratch=${LARCH_SCRATCH:-build/checks_signoff$grade_suffix}

# The top's build folder and sign-off run: larch_bf for the released layout,
# larch_bf_eco1 for the ECO'd one (make signoff sets LARCH_TOP), larch_bf_150
# for the 150 MHz grade. The partition's: larch_lane, or larch_lane_150
# (LARCH_LANE). Each defaults to the grade's own build.
top_build=${LARCH_TOP:-larch_bf$grade_suffix}
lane_build=${LARCH_LANE:-larch_lane$grade_suffix}
lane_views=build/$lane_build/views

# grade_of LEVEL: the level's name in the grade, which names its constraints,
# its limits and the build that holds its own placement.
grade_of() {
  echo "$1$grade_suffix"
}

# constraints_of LEVEL MODE: the level's constraints of a mode in the grade.
constraints_of() {
  echo "constraints/$(grade_of $1).$2.sdc"
}

# build_of LEVEL: the build folder name of a level.
build_of() {
  case $1 in
    larch_bf) echo "$top_build" ;;
    larch_lane) echo "$lane_build" ;;
    *) echo "$1" ;;
  esac
}

cannot_run() {
  echo "FAIL  cannot run: $*"
  exit 2
}

# OPTIONS
# Each --name value of the calling script, read back by option NAME DEFAULT.
declare -A options
while [ $# -gt 0 ]; do
  case $1 in
    --*)
      [ $# -ge 2 ] || cannot_run "option $1 needs a value"
      options[${1#--}]=$2
      shift 2
      ;;
    *)
      cannot_run "unknown argument $1"
      ;;
  esac
done

option() {
  echo "${options[$1]:-$2}"
}

# LEVEL INPUTS
# Where a sign-off run has read a level's current DEF, its exported netlist
# and extracted parasitics are taken. Otherwise a check works on its own copy
# of the flow's final DEF and netlist, extracted here, so that a layout
# written meanwhile cannot mix into it.
declare -A netlist layout parasitics source

# The sign-off run's parasitics file of a corner, if there is exactly one.
signoff_spef() {
  local folder=$1 corner=$2 pattern
  case $corner in
    slow) pattern='*slow*.spef *ss*.spef' ;;
    fast) pattern='*fast*.spef *ff*.spef' ;;
    typ) pattern='*typ*.spef *tt*.spef' ;;
  esac
  local found
  found=$(cd "$folder" 2>/dev/null && ls $pattern 2>/dev/null | sort -u)
  [ "$(echo "$found" | grep -c .)" -eq 1 ] && echo "$folder/$found"
}

# True when the sign-off run under OUT read DEF with the given hash and left a
# netlist and parasitics at every corner.
signoff_current() {
  local out=$1 def=$2 hash=$3
  [ -f "$out/report.json" ] && [ -f "$out/layout/final.v" ] && [ -f "$out/layout/final.def" ] || return 1
  python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1])).get("inputs", {}); sys.exit(inputs.get(sys.argv[2]) != sys.argv[3])' \
    "$out/report.json" "$def" "$hash" || return 1
  for corner in slow typ fast; do
    [ -n "$(signoff_spef "$out/parasitics" $corner)" ] || return 1
  done
}

# Copies the level's final DEF and netlist once they stand together, and
# extracts the copy at each corner.
snapshot_level() {
  local level=$1 copy=$2 hash=$3
  local def=build/$(build_of $level)/final.def verilog=build/$(build_of $level)/final.v
  rm -rf "$copy"
  mkdir -p "$copy"
  [ -f "$verilog" ] || cannot_run "missing $verilog"
  [ "$def" -nt "$verilog" ] && cannot_run "$verilog is older than $def"
  cp "$def" "$copy/final.def"
  cp "$verilog" "$copy/final.v"
  [ "$(sha256sum < "$copy/final.def" | cut -d' ' -f1)" = "$hash" ] || cannot_run "$def changed while it was copied"
  [ ! "$def" -nt "$copy/final.def" ] && [ ! "$verilog" -nt "$copy/final.v" ] || cannot_run "$level changed while it was copied"

  local lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
  for sram in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$copy/final.def" | sort -u); do
    lefs="$lefs $kit/sg13g2_sram/lef/$sram.lef"
  done
  if grep -q ' larch_lane ' "$copy/final.def"; then
    lefs="$lefs $lane_views/larch_lane.lef"
  fi
  LEVEL=$level DEF=$copy/final.def SPEF_DIR=$copy LEFS="$lefs" FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -no_splash -exit scripts/extract.tcl > "$copy/extract.log" 2>&1 \
    || cannot_run "extraction of $level failed, see $copy/extract.log"
  echo "$hash" > "$copy/hash"
}

prepare_level() {
  local level=$1
  local def=build/$(build_of $level)/final.def out=build/signoff/$(build_of $level)
  [ -f "$def" ] || cannot_run "missing $def"
  local hash
  hash=$(sha256sum < "$def" | cut -d' ' -f1)
  if signoff_current "$out" "$def" "$hash"; then
    netlist[$level]=$out/layout/final.v
    layout[$level]=$out/layout/final.def
    for corner in slow typ fast; do
      parasitics[$level.$corner]=$(signoff_spef "$out/parasitics" $corner)
    done
    source[$level]="signoff@${hash:0:8}"
    echo "inputs $level: ${netlist[$level]}, ${parasitics[$level.slow]} and the other corners (sign-off run on DEF ${hash:0:8})"
    return
  fi
  local copy=$scratch/inputs/$level
  local complete=1
  for corner in slow typ fast; do
    [ -s "$copy/$level.$corner.spef" ] || complete=0
  done
  if [ $complete -eq 0 ] || [ ! -f "$copy/hash" ] || [ "$(cat "$copy/hash")" != "$hash" ]; then
    snapshot_level "$level" "$copy" "$hash"
  fi
  netlist[$level]=$copy/final.v
  layout[$level]=$copy/final.def
  for corner in slow typ fast; do
    parasitics[$level.$corner]=$copy/$level.$corner.spef
  done
  source[$level]="flow/own-RC@${hash:0:8}"
  echo "inputs $level: $def as ${netlist[$level]} with $copy/$level.CORNER.spef extracted here (DEF ${hash:0:8})"
}

# Where each level's inputs came from, for the result lines: the sign-off
# run's or the flow's with parasitics extracted here, and the start of the
# DEF's hash; "given" where an option named a file.
inputs_label() {
  local lane="${source[larch_lane]:-}" top="${source[larch_bf]:-}"
  if [ -n "$(option lane-netlist '')$(option lane-spef '')" ]; then
    lane=given
  fi
  if [ -n "$(option top-netlist '')$(option top-spef '')" ]; then
    top=given
  fi
  echo "[lane $lane, top $top]"
}

# SESSIONS
# run_session TOOL SCRIPT CORNER NAME [VAR=VALUE...]: one sta or openroad
# session at one corner, with the prepared inputs of that corner in its
# environment and then the given settings. Its result lines go to
# NAME.results and the rest to NAME.log under the scratch folder.
run_session() {
  local tool=$1 script=$2 corner=$3 name=$4
  shift 4
  mkdir -p "$scratch/sessions"
  local results=$scratch/sessions/$name.results
  rm -f "$results"
  env LARCH_CORNER=$corner LARCH_RESULTS=$results LARCH_INPUTS="$(inputs_label)" \
    LARCH_TOP_NETLIST="$(option top-netlist "${netlist[larch_bf]:-}")" \
    LARCH_LANE_NETLIST="$(option lane-netlist "${netlist[larch_lane]:-}")" \
    LARCH_TOP_SPEF="$(option top-spef "${parasitics[larch_bf.$corner]:-}")" \
    LARCH_LANE_SPEF="$(option lane-spef "${parasitics[larch_lane.$corner]:-}")" \
    "$@" $tool -no_splash -exit "$script" > "$scratch/sessions/$name.log" 2>&1
}

# Prints a session's results; false when it failed or did not finish.
session_results() {
  local name=$1
  local results=$scratch/sessions/$name.results
  if [ ! -f "$results" ] || [ "$(tail -1 "$results")" != "END" ]; then
    [ -f "$results" ] && grep -v '^END$' "$results"
    echo "FAIL  cannot run: session $name did not finish, see $scratch/sessions/$name.log"
    return 1
  fi
  grep -v '^END$' "$results"
  ! grep -q ' FAIL ' "$results"
}

# Runs the named sessions, at most $sessions at once, then prints their
# results in order; false when any failed.
run_sessions() {
  local entry status=0 running=0
  for entry in "$@"; do
    eval "run_session $entry" &
    running=$((running + 1))
    if [ "$running" -ge "$sessions" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
  wait || true
  for entry in "$@"; do
    session_results "$(eval "set -- $entry"; echo "$4")" || status=1
  done
  return $status
}
