Run 32: release 1.7
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` on a
clean clone of f931154 with an empty build folder, 8 threads a sign-off
run: release 1.4's seven configurations and then the area-recovered
revision's two on cores 7 to 14, the 5-beam and low-power parts after each
other on cores 0 to 6. It took 1 h 57 min 22 s (7,042 s), from the sources
to GDS, hand-off and every check, against release 1.6's 1 h 26 min 5 s,
since the revision's part runs after release 1.4's on the same cores.

All thirteen configurations have SIGNOFF PASS with the release bars, every
record check passes 16 of 16 and every committed view is rebuilt,
``views/ar`` included:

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

Make exits 2, and only on the own checks of listed rows:

::

    failed: scripts/compare_model.sh(larch_bf_spare) scripts/compare_model.sh(larch_bf_eco2)
    failed: scripts/view_slews.sh(b5)
    failed: scripts/view_slews.sh(lp) scripts/spare_check.py(larch_bf_lp) tests/checks/test_spare_check.sh(larch_bf_lp)
    failed: scripts/view_slews.sh(ar)

The area-recovered revision's own checks all pass but its view check: the
spare check and its failing case, both floorplan checks with the starting
bound, the revision's own bench on its five faulty designs, and every
other own script on its top.

Every DEF is the one of its release: 8fb82855, fcdd8efd, 3a97c90d,
d7de39e3, 9829e281, 28fd3568, ace65e59, the 5-beam 39e9a37e and c96164f4,
the low-power revision's 717dcc0e and 1c5d20d0, and the area-recovered
revision's 4223c492 and 12928909 (run 31's).

In the clone the lock item is not applicable, since the locked limits are
outside it. ``signoff run CONFIG --only lock`` in the working folder passes
at all thirteen configurations.

CI
--

``.ci/run`` on a clean clone of 438d524 (the release commit f931154 with
later documents and records only) with an empty HOME
and only PATH and PDK_ROOT in the environment, on cores 0 to 6, passed 87
of 87 steps in 25 min 20 s while the release's last parts ran.
After the release ended, a second clean clone passed 87 of 87 steps in
23 min 21 s (release 1.6: 75 steps in 19 min 21 s). The revision adds its
sources, its own bench on five faulty designs, both levels' bench runs (with
mutants and coverage at the partition), the early sign-off of both levels,
the proof of both netlists, the partition's first placement with the
starting bound, and the bound's failing cases.
