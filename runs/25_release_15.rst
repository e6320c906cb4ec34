Run 25: release 1.5, nine configurations with --release
=======================================================

One ``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` on
a clean clone of commit ce302ac with an empty build folder, 1 h 39 min 55 s
wall clock. The 5-beam levels and their
hand-off were built first; then release 1.4's seven configurations ran on
cores 7 to 14 and the 5-beam product's two on cores 0 to 6, side by side,
each sign-off at 8 threads. Make exits 2: the only failing own checks are
the three named rows of ``signoff/pending``, as planned (review item C4).

Verdicts
--------

::

    SIGNOFF PASS larch_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS larch_bf_eco1: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_lane_150: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS larch_bf_150: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_bf_spare: 32 passed; not applicable: lock, faults
    SIGNOFF PASS larch_bf_eco2: 32 passed; not applicable: lock, faults
    failed: scripts/compare_model.sh(larch_bf_spare) scripts/compare_model.sh(larch_bf_eco2)
    SIGNOFF PASS larch_lane_b5: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf_b5: 31 passed; not applicable: lock, frozen, faults
    failed: scripts/view_slews.sh(b5)

- Every record check passed 16 of 16 (nine configurations), and every
  committed view rebuilt within sign-off's bounds (``rebuilt``, 4 of 4 at
  each of the nine, ``views/b5`` included).
- ``lock`` is not applicable in the clone, which stands outside the working
  folder that holds the locked limits. The same limit files, run with
  ``signoff run --only lock`` in the working folder at the same commit,
  pass at all nine configurations (2 of 2, or 1 of 1 for the ECO'd tops).
- Own checks: ``compare_model.sh`` fails on the base and ECO 2 at
  ``lane2_data[5]`` with release 1.4's figures (setup 59.9 ps, hold
  54.3 ps); ``view_slews.sh --context 1`` fails on the 5-beam top with run
  24's figures (output setup optimism 37.5 / 40.3 ps, input hold 17.0 ps,
  deskew pessimism 94.8 ps). Both are listed. Every other own script passed
  on all five tops, the spare check and its failing case on the base and
  both 5-beam levels, the floorplan check on both 5-beam final DEFs and its
  failing case (0 of 20 cases wrong), and the view check's failing case (0
  cases wrong).
- The 5-beam product's own figures equal run 24's line for line (flat
  timing, clocks, Gray buses, IR, model comparison, view checks).
- The strip's overflow row (``overflow_larch_bf_b5``, 33 tracks) is a
  target of the plan that no check judges; it stands as listed.

Final DEFs
----------

====================  ==========  ==========================
Configuration         DEF         As
====================  ==========  ==========================
larch_lane            8fb82855    release 1.0 and 1.1
larch_bf              fcdd8efd    release 1.0
larch_bf_eco1         3a97c90d    release 1.1
larch_lane_150        d7de39e3    release 1.3
larch_bf_150          9829e281    release 1.3
larch_bf_spare        28fd3568    release 1.4
larch_bf_eco2         ace65e59    release 1.4
larch_lane_b5         39e9a37e    run 24
larch_bf_b5           c96164f4    run 24
====================  ==========  ==========================

Releases 1.0 to 1.4 rebuild with the same DEFs.

Mutants (review item C2)
------------------------

The same as run 21: partition 29 of 30 and control 19 of 20, top 27 of 30
and control 18 of 20 (bars 85% and 70%); the seven survivors are listed
with their reasoning in run 21 and run 23.

CI beside it
------------

``.ci/run`` from a clean clone of ce302ac with an empty HOME, on cores 0 to
6 once the 5-beam part had finished, beside the release run's last 40
minutes: 63 of 63 steps passed in 22 min 50 s (``failed steps: none``).
