# Sourced by the failing-input tests of the flat checks, run from the
# repository's root. expect NAME fail|pass PATTERN COMMAND... runs the command
# and checks its exit status and that a line of its output matches PATTERN.
set -u
work=build/checks_signoff/tests/$(basename "$0" .sh)
mkdir -p $work
failures=0

expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > $work/out.txt 2>&1
  local code=$?
  if { [ $status = pass ] && [ $code -eq 0 ]; } || { [ $status = fail ] && [ $code -ne 0 ]; }; then
    if grep -Eq "$pattern" $work/out.txt; then
      echo "ok   $name: exit $code: $(grep -E "$pattern" $work/out.txt | head -1)"
      return
    fi
  fi
  echo "BAD  $name: exit $code, expected $status and '$pattern'"
  sed 's/^/     /' $work/out.txt
  failures=$((failures + 1))
}

# Also checks the output of the last expect.
expect_also() {
  local name=$1 pattern=$2
  if grep -Eq "$pattern" $work/out.txt; then
    echo "ok   $name: $(grep -E "$pattern" $work/out.txt | head -1)"
  else
    echo "BAD  $name: no line matches '$pattern'"
    failures=$((failures + 1))
  fi
}

finish() {
  echo "$failures cases wrong"
  [ $failures -eq 0 ]
}
