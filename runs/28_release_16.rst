Run 28: release 1.6
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` on a
clean clone of ff7810a with an empty build folder, 8 threads a sign-off
run, release 1.4's seven configurations on cores 7 to 14 and the 5-beam and
revision parts after each other on cores 0 to 6. It took 1 h 26 min 5 s
(5,165 s), from the sources to GDS, hand-off and every check.

All eleven configurations have SIGNOFF PASS with the release bars, every
record check passes 16 of 16 and every committed view is rebuilt:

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
    PASS  goals        3 of 3 items passed            (larch_bf_lp: power_mw 79.83 <= 87.6)
    PASS  goals        2 of 2 items passed            (larch_lane_lp: power_mw 16.32 <= 18.7)

Make exits 2, and only on the own checks of listed rows:

::

    failed: scripts/compare_model.sh(larch_bf_spare) scripts/compare_model.sh(larch_bf_eco2)
    failed: scripts/view_slews.sh(b5)
    failed: scripts/view_slews.sh(lp) scripts/spare_check.py(larch_bf_lp) tests/checks/test_spare_check.sh(larch_bf_lp)

The last two are the revision's view check and its one net over a spare
group, whose passing case the spare check's test also runs. The revision's
own bench and its faulty designs, both floorplan checks and every other own
script pass on the revision's top.

Every DEF is the one of its release: 8fb82855, fcdd8efd, 3a97c90d,
d7de39e3, 9829e281, 28fd3568, ace65e59, the 5-beam 39e9a37e and c96164f4,
and the revision's 717dcc0e and 1c5d20d0 (run 27's).

In the clone the lock item is not applicable, since the locked limits are
outside it. ``signoff run CONFIG --only lock`` in the working folder passes
at all eleven configurations.

CI
--

``.ci/run`` on a clean clone of e8b0e73 (the release commit with the
revision's top-level bench and documents) with an empty HOME, on cores 0 to
6 after the release run ended, passed 75 of 75 steps in 19 min 21 s (63 in
22 min 50 s in run 25, beside the release). The revision adds its sources,
its own benches and their faulty designs, both levels' bench runs (with
mutants and coverage at the partition), the early sign-off of both levels,
the proof of both netlists, and the partition's first placement against
release 1.1's outline.
