#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh

# The released top's netlist counts every hunt, so the proof against the
# patched RTL must fail on it.
expect "released netlist" fail "Verdict: NOT-EQUIVALENT" \
  make eco1-prove ECO_PROOF_NETLIST=build/larch_bf/final.v ECO_PROOF_DIR=$work/eco1_released
expect "ECO netlist" pass "Verdict: EQUIVALENT" \
  make eco1-prove ECO_PROOF_DIR=$work/eco1_final

finish
