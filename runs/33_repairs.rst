Run 33: repaired area-recovered revision and 5-beam product
===========================================================

Both levels of both products were laid out again by the released flow from
the repaired sources (``repair/ar``, ``repair/b5``) and signed off with
``make signoff-ar-checks AR_SIGNOFF_ARGS=--record`` on cores 7 to 14 and
``make signoff-b5-checks CPUS=0-6 B5_SIGNOFF_ARGS=--record`` beside it, on
the layouts of 64fa5a9 (views committed in 9318a27)::

   SIGNOFF PASS larch_lane_ar: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS larch_bf_ar: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS larch_lane_b5: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS larch_bf_b5: 31 passed; not applicable: frozen, faults, record
   failed: scripts/utilization.sh(ar) scripts/compare_model.sh(ar) scripts/view_slews.sh(ar)
   failed: scripts/view_slews.sh(b5) tests/checks/test_view_context.sh scripts/spare_check.py(larch_lane_b5)
           scripts/spare_check.py(larch_bf_b5) tests/checks/test_spare_check.sh(larch_bf_b5)

DEFs: ``larch_lane_ar`` c5426f32, ``larch_bf_ar`` 7c84b4ea, ``larch_lane_b5``
a49c92e2, ``larch_bf_b5`` c92f00b9. The repair benches passed on both
products and failed with each repair reversed, in both targets. The view
checks fail on listed rows (below). The other failures:

- The 5-beam layouts each leave one net over a spare group on Metal1 or
  Metal2 (``_13269_`` over g08 in the partition after three ECO rounds
  that rerouted five nets; ``_05538_`` over g17 in the top, where the ECO
  stage's own test saw nothing and ran no round). Release 1.5's layouts had
  none. Listed (``spare_larch_lane_b5``, ``spare_larch_bf_b5``); the
  area-recovered top's ties-first flow was not tried here, since it would
  mean new layouts of both levels again.
- ``tests/checks/test_view_context.sh`` expected the unmended 5-beam views
  to read the clock taps late. On the new partition the unmended
  ``core_clk`` pin load (9.8 fF) is within 2% of the mended one (9.6 fF),
  so they no longer do. The test now loads the pin thirty times in a copy
  of the mended views, which reads 156 ps late at lane 0's tap.
- ``scripts/utilization.sh`` and ``scripts/compare_model.sh`` read the
  wrong product (below), and pass on the right one.

Antenna
-------

The first top of the repaired revision (DEF bb7dda2e) failed sign-off's
antenna check on one net::

   fail nets: 1 nets break an antenna rule: net2501 on Metal3 at u_lane1/wgt_wdata[23] (ratio 568.44, at most 200.00)

The net had its diode beside the partition pin, and the flow's own check
found nothing, because the partition's abstract gave the pin's gate area
only on Metal5, where the partition's wiring reaches the gate. Sign-off
counts the top's wires from the pin's layer up. The revision's abstract now
gives the gate area on every layer, as the 150 MHz grade's does, so the
top's repair sees what sign-off sees. The next top passed (``--only
antenna``), and the partition's DEF did not change.

Own checks that read the wrong product
--------------------------------------

Two own scripts chose their inputs by the top's name and knew only the
5-beam product and release 1.4's tops. For the low-power and area-recovered
revisions they read release 1.1's files:

- ``scripts/compare_model.sh`` compared release 1.1's top model with
  release 1.1's netlists (``build/handoff``). The model comparisons of runs
  27 and 31 (within 50 ps, 41.0 ps) are therefore release 1.1's, not the
  revisions'. With each product's own hand-off the revision's model agrees
  within 9.3 ps here, and the low-power revision's within 35.8 ps (its
  unchanged DEFs 717dcc0e and 1c5d20d0).
- ``scripts/utilization.sh`` reported release 1.1's placement at the
  placed stage. Run 33 had no release 1.1 placement in its build folder, so
  the script could not run. It reports only, and now reads the product's own
  placement (58.3% and 52.2% for the revision's levels).

Partition and top figures
-------------------------

=====================================  ==============  ==============  ==============  ==============
Figure                                 ``_ar``, 1.7    ``_ar``, 1.8    ``_b5``, 1.5    ``_b5``, 1.8
                                       (run 31)        (run 33)        (run 24)        (run 33)
=====================================  ==============  ==============  ==============  ==============
Partition setup / hold (ns)            +0.022 / +0.111 +0.081 / +0.101 +0.076 / +0.102 +0.095 / +0.095
Partition cells, end of flow (um2)     270,491         270,620         --              367,024
Partition power (mW)                   14.59           14.72           26.44           26.47
Top setup / hold (ns)                  +0.323 / +0.073 +0.662 / +0.055 +0.284 / +0.097 +0.372 / +0.095
Top's own cells (um2)                  226,472         227,098         --              228,560
Block power (mW)                       72.91           73.30           122.13          122.28
Flat setup / hold, func (ns)           +0.114 / +0.055 +0.089 / +0.037 +0.143 / +0.078 +0.075 / +0.073
Flat setup / hold, shift (ns)          +4.087 / +0.055 +4.046 / +0.037 --              +4.193 / +0.073
core_clk insertion, skew, slow (ns)    2.501, 0.383    2.434, 0.371    2.574, 0.325    2.764, 0.622
Gray buses, latest bit, spread (ns)    2.840, 0.067    2.721, 0.189    2.910, 0.068    3.038, 0.047
IR, top VDD / VSS (own)                0.362 / 0.371%  0.384 / 0.351%  --              0.331 / 0.327%
Model against flat timing              release 1.1's   9.3 ps          10.1 ps         9.5 ps
Global-route overflow, own draw        357             312             33              61
=====================================  ==============  ==============  ==============  ==============

The repaired revision's top meets release 1.7's goals: 270,620 um2 of
partition cells (goal 287,000), 14.72 mW a partition (16.7) and 73.30 mW
for the block (81.5). Its top's own cells are 1,563 um2 over the low-power
revision's 225,535 (937 in run 31), against the plan's budget of no
growth; the repairs add a flop and a gate to the top, and the rest is the
new layout's hold and repair buffers. The 5-beam top's flat setup margin is
set by ``m_axis_tready`` (+0.075 ns), and its core_clk skew rose to
0.622 ns (limit 0.8).

Overflow over placer draws (``scripts/draws.sh``, target 416 at each):

========================  ====  ====  ====  ====  ====
Top                       own   11    22    33    44
========================  ====  ====  ====  ====  ====
``larch_bf_ar``, run 31   357   307   2970  548   320
``larch_bf_ar``, run 33   312   1717  497   219   168
``larch_bf_b5``, run 33   61    54    48    29    27
========================  ====  ====  ====  ====  ====

View check in the routed top (``scripts/view_slews.sh --context 1``), rows
beyond the signed limits, listed in ``signoff/pending``:

- Revision: pessimism up to 131.1 ps at ``dsk_hunt`` and input hold optimism
  up to 28.4 ps at ``wgt_wdata[29]``, from the clock path shared inside the
  partition; output setup optimism 4.8 ps (13.0 ps in run 31). Flat slack
  of every such row at least 1.671 ns (setup) and 0.810 ns (hold).
- 5-beam product: output setup optimism up to 32.8 ps on lane 3's weight
  read outputs, output hold 15.7 ps, input setup 14.2 ps and input hold
  11.4 ps; pessimism up to 122.1 ps at ``dsk_fault``. Flat slack at least
  1.453 ns (setup) and 1.049 ns (hold).

Pictures: ``runs/larch_bf_ar_routed.png``, ``larch_lane_ar_routed.png``,
``larch_bf_b5_routed.png``, ``larch_lane_b5_routed.png`` and the 5-beam
spare pictures are this run's layouts. The congestion maps were not drawn
again, since matplotlib was not installed on the machine.
