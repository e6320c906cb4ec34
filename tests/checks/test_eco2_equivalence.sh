#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh

# The base's netlist reads revision 0x01 and no lane flags in STATUS, so the
# proof against ECO 2's RTL must fail on it, and pass on the edited netlist.
expect "base netlist" fail "Verdict: NOT-EQUIVALENT" \
  make eco2-prove ECO2_PROOF_NETLIST=build/larch_bf_spare/final.v ECO2_PROOF_DIR=$work/eco2_base
expect "edited netlist" pass "Verdict: EQUIVALENT" \
  make eco2-prove ECO2_PROOF_DIR=$work/eco2_edited

finish
