Run 35: the area-recovered revision's own checks of release 1.8
===============================================================

``make signoff-ar-checks CPUS=7-14 THREADS=8`` in run 34's clone of 4d4825a
and its build folder, whose area-recovered part had been stopped before its
own checks ended. Wall time 36 min 49 s on cores 7 to 14.

Both sign-off runs pass with the release bars, on the DEFs of runs 33 and 34
(c5426f32, 7c84b4ea):

::

    SIGNOFF PASS larch_lane_ar: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS larch_bf_ar: 31 passed; not applicable: lock, frozen, faults

Make's own checks fail only on the listed view check
(``view_context_larch_bf_ar``), with run 33's figures:

::

    view_context slow input setup pessimism   131.055 <= 50.0  FAIL  ps  u_lane3/dsk_hunt
    view_context slow input hold optimism      28.429 <= 10.0  FAIL  ps  u_lane1/wgt_wdata[29]
    view_context fast input setup pessimism    62.426 <= 50.0  FAIL  ps  u_lane3/dsk_hunt
    view_context fast input hold optimism      16.669 <= 10.0  FAIL  ps  u_lane1/wgt_wdata[29]
    failed: scripts/view_slews.sh(ar)

Every other own check passes: flat timing, clock tree, Gray buses,
utilization, IR drop, scan enable, the model comparison on the revision's
own hand-off (worst 9.3 ps, slow hold at ``s_axil_awaddr[3]``), scan shift,
X check, the spare check and its test, the floorplan checks, the area
revision's test, and both repair checks, each of which also fails on the
unrepaired sources as it should (``ar_unrepaired: 3 of 3 runs fail``,
``ar-unrepaired: 3 stall-then-hunt runs fail``).

With this run every part of release 1.8 has a verdict. Release 1.8 has no
single total time, since run 34 was stopped in this part.
