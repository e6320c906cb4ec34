Run 34: release 1.8
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` on a
clean clone of 4d4825a with an empty build folder, 8 threads a sign-off
run: release 1.4's seven configurations and then the area-recovered
revision's two on cores 7 to 14, the 5-beam and low-power parts after each
other on cores 0 to 6.

Two earlier attempts were stopped. The first, on 867a24e, ran the view
check's test and the 5-beam spare check before their rows and the test's
mend were committed. The second, on 87c6a85, stopped in ``make handoff``:
ECO 2's layout stage wrote its netlist before its DEF, and the new Gray-bus
report of ECO 2's hand-off, which takes both together before sign-off has
run, refused them (``build/larch_bf_eco2/final.v is older than
build/larch_bf_eco2/final.def``). The stage now writes the DEF first; the
DEF (ace65e59) is unchanged.

All thirteen configurations have SIGNOFF PASS with the release bars. The
area-recovered revision's own checks run last, on cores 7 to 14 after
release 1.4's; this run was stopped before they ended, and run 35 ran them
on the same clone and build folder:

::

    SIGNOFF PASS larch_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS larch_bf_eco1: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_lane_150: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS larch_bf_150: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_bf_spare: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_bf_eco2: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_lane_b5: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf_b5: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS larch_lane_lp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf_lp: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS larch_lane_ar: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf_ar: 31 passed; not applicable: lock, frozen, faults

Make's own checks of release 1.4's, the 5-beam and the low-power parts fail only on listed rows:

::

    failed: scripts/compare_model.sh(larch_bf_spare) scripts/compare_model.sh(larch_bf_eco2)
    failed: scripts/view_slews.sh(b5) scripts/spare_check.py(larch_lane_b5) scripts/spare_check.py(larch_bf_b5) tests/checks/test_spare_check.sh(larch_bf_b5)
    failed: scripts/view_slews.sh(lp) scripts/spare_check.py(larch_bf_lp) tests/checks/test_spare_check.sh(larch_bf_lp)

The low-power revision's model comparison, which now reads its own
hand-off, passes.

The view check's test and both repair checks pass in the 5-beam part.

Every DEF is the one of its release or of run 33: 8fb82855, fcdd8efd,
3a97c90d, d7de39e3, 9829e281, 28fd3568, ace65e59, the low-power revision's
717dcc0e and 1c5d20d0, and release 1.8's 5-beam a49c92e2 and c92f00b9 and
area-recovered c5426f32 and 7c84b4ea. The 5-beam view check gives the
figures of run 33 to the digit.

Every hand-off folder (release 1.1's, ``150``, ``spare``, ``eco2``,
``b5``, ``lp``, ``ar``) holds ``gray_buses.rpt``, listed in its
``SHA256SUMS``.

In the clone the lock item is not applicable, since the locked limits are
outside it. ``signoff run CONFIG --only lock`` in the working folder passes
at all thirteen configurations.
