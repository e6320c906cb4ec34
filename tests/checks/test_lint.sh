#!/bin/sh
# Run from the repository root.
set -u
work=build/checks/lint_test
rm -rf $work
mkdir -p $work
failures=0

expect() {
  name=$1 status=$2 pattern=$3
  shift 3
  make -s lint BUILD=$work LINT_BEAMS=3 "$@" > $work/out.txt 2>&1
  code=$?
  if { [ $status = pass ] && [ $code -eq 0 ]; } || { [ $status = fail ] && [ $code -ne 0 ]; }; then
    if grep -q "$pattern" $work/out.txt; then
      echo "ok   $name: exit $code: $(grep "$pattern" $work/out.txt | head -1)"
      return
    fi
  fi
  echo "BAD  $name: exit $code, expected $status and '$pattern'"
  sed 's/^/     /' $work/out.txt
  failures=$((failures + 1))
}

expect "RTL as it stands" pass "^lint larch_bf BEAMS=3"

# A copy of the packer that reads the block exponent and the exponent history
# by beam number again, past the end of both at three beams.
sed -e 's/access_block_exp <= exponent_slots\[beam\];/access_block_exp <= block_exponent[buffer][beam];/' \
  -e 's/assign fetch_exp = history_slots\[fetch_beam\[BEAM_BITS-1:0\]\];/assign fetch_exp = history_data[4*fetch_beam +: 4];/' \
  rtl/top/larch_packer.sv > $work/larch_packer.sv
if [ "$(diff rtl/top/larch_packer.sv $work/larch_packer.sv | grep -c '^<')" -ne 2 ]; then
  echo "BAD  reads past the end: the two reads were not found in rtl/top/larch_packer.sv"
  failures=$((failures + 1))
else
  files=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | sort | sed "s|^rtl/top/larch_packer.sv\$|$work/larch_packer.sv|")
  expect "reads past the end" fail "^lint failed: a read can pass the end of an array" LINT_FILES="$(echo $files)"
  for line in $(grep -n 'block_exponent\[buffer\]\[beam\]\|history_data\[4\*fetch_beam' $work/larch_packer.sv | cut -d: -f1); do
    if grep -q "larch_packer.sv:$line:" $work/out.txt; then
      echo "ok   reads past the end: line $line reported"
    else
      echo "BAD  reads past the end: line $line not reported"
      failures=$((failures + 1))
    fi
  done
fi

echo "$failures cases wrong"
[ $failures -eq 0 ]
