Run 24: 5-beam closure, sign-off of the closed layout
=====================================================

``make signoff-b5 B5_SIGNOFF_ARGS=--record`` on the layout of commit
c3a95ed (run 23's: partition DEF 39e9a37e, top DEF c96164f4), 8 threads on
cores 7 to 14, 55 min 27 s with the hand-off's rebuild. Both levels have
SIGNOFF PASS. Every own script passed on the 5-beam top but the view check
in the routed top, which fails its signed limits and is listed in
``signoff/pending`` (``view_context_larch_bf_b5``). The committed views in
``views/b5`` are the hand-off of this layout.

Sign-off
--------

::

    SIGNOFF PASS larch_lane_b5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS larch_bf_b5: 31 passed; not applicable: frozen, faults, record
    PASS  rebuilt      4 of 4 items passed            (larch_bf_b5, views/b5)
    PASS  goals        2 of 2 items passed            (larch_bf_b5)
    PASS  drc          3 of 3 items passed, 887 s     (larch_bf_b5)

The partition's run read its configuration before the [[rebuilt]] entries
were added, so its views' comparison runs first in the release run.

=============================  ===============  ===============  =============
Figure (``runs/signoff.csv``)  Run 21           Run 24           Limit
=============================  ===============  ===============  =============
Partition setup / hold (ns)    +0.087 / +0.093  +0.076 / +0.102  0
Top setup / hold (ns)          +0.370 / +0.108  +0.284 / +0.097  0
Partition cell area (um2)      365,562          367,004
Top cell area (um2)            224,966          224,204
Power, block, typical (mW)     121.82           122.13
Partition power (mW)           26.35            26.44
Die, top (um2)                 5,800,214        the same         5,801,000
Die, partition (um2)           1,141,766        the same         1,142,000
=============================  ===============  ===============  =============

Own scripts on the 5-beam top
-----------------------------

=======================================  ==========================================
Script                                   Worst figure (run 24)
=======================================  ==========================================
``flat_timing.sh``                       func setup +0.143 ns (slow), hold +0.078 ns
                                         (fast); shift +3.781 / +0.078 ns; deskew
                                         loop +1.845 ns; lane inputs +11.323 /
                                         +0.617 ns; ``m_axis_tready`` +0.143 ns
``clock_tree.sh``                        ``core_clk`` 2.574 ns, skew 0.325 ns;
                                         ``cfg_clk`` 2.488 / 0.115 ns;
                                         ``lane_clkN`` 0.873 / 0.159 ns
``gray_buses.sh``                        latest bit 2.910 ns, spread 0.068 ns (slow)
``utilization.sh``                       placed 53.3% (partition), 51.3% (strip)
``ir_drop.sh``                           partition 0.058 / 0.068%, top 0.330 /
                                         0.326%, both 0.389 / 0.394% (estimate)
``scan_enable.sh``                       +36.718 ns in one shift cycle
``compare_model.sh``                     10.1 ps (fast, ``scan_out[11]``);
                                         8.3 ps at the slow corner (run 21: 22.7)
``scan_shift.sh``, ``xcheck.sh``         14 chains shift; every control output known
``view_slews.sh``, behind the drivers    18.6 ps (slow output, ``wgt_rdata[9]``)
``view_slews.sh --context 1``            FAIL, below
``spare_check.py``, both levels          PASS, and its failing case
``check_floorplan.py --outline b5``      PASS on both final DEFs (macros FS or N),
                                         its failing case 0 of 20 cases wrong
=======================================  ==========================================

View check in the routed top
----------------------------

The same top timed with the partition's views and flat
(``build/checks_signoff_b5/view_slews/context_*.rpt``); difference = view
less flat, positive where the view is optimistic. Before: run 21's routed
top with run 21's unmended views (run 23), and this top with this
partition's unmended views (the failing case,
``tests/checks/test_view_context.sh``, 0 cases wrong).

=====================================  ============  ============  ============
Worst (ps), slow / fast                Run 21        Unmended      Mended
                                       unmended      (this top)    (this top)
=====================================  ============  ============  ============
Input setup optimism                   20.3 / 8.8    12.6 / 11.4   10.4 / 20.5
Input setup pessimism                  155 / 63.7    126.4 / 42.7  94.8 / 31.9
Input hold optimism                    60.9 / 19.1   53.4 / 14.5   17.0 / 10.0
Output setup optimism                  n/a           18.0 / 26.0   37.5 / 40.3
Output setup pessimism                 169 / 55.3    36.3 / 10.2   10.1 / -2.3
Output hold optimism                   45.9 / 17.3   26.2 / 10.8   10.8 / -0.9
Clock tap arrival, late                19.5 / 11.3   11.4 / 7.8    0.9 / 0.7
=====================================  ============  ============  ============

Run 23's table did not give the worst output setup optimism. The mend took
the clock taps within 1.4 ps and most hold optimism within a few ps of the
limit, but it does not meet the signed limits:

- Output setup optimism, 37.5 ps (slow) and 40.3 ps (fast), is all on lane
  3's weight read outputs (``wgt_rdata``, ``wgt_ack``); lanes 0 to 2 stay
  within 10.3 ps. Lane 3's ``wgt_rdata[1]`` drives 1.6 mm of the top's
  Metal4 unbuffered to the register interface's read multiplexer (one
  ``sg13g2_a22oi_1`` at x = 1,441 um), the longest such net. The view's
  output arc meets that resistive load as a lumped one, and the view
  session's clock pin, now carrying the tap's effective load, gives a
  faster clock edge into the arc: with the unmended views the same pin is
  18.0 ps and 26.0 ps optimistic.
- Input hold optimism, 11 to 17 ps, is at ``wgt_addr`` and ``wgt_wdata`` of
  every lane, behind the input pins' effective load.
- Input setup at ``dsk_hunt``: 10.4 ps (slow) and 20.5 ps (fast) optimistic
  at lane 2, 94.8 ps pessimistic at lane 3 (the clock path shared inside
  the partition, which a view cannot credit).

Every pin beyond the limits has flat slack of at least 1.742 ns (setup) and
0.908 ns (hold), so no departure hides a miss at the top; flat timing of
both netlists, which passes, is the sign-off of the paths across the
partitions' edges. The next mend would give each partition output a buffer
in the top beside its pin, as the inputs have, so that no output drives a
long top net; that changes the top's layout and is not done here.

Strip
-----

Unchanged from run 23: 33 tracks at the flow's draw
(``runs/larch_bf_b5_congestion.png``, drawn again from this layout's
report), listed in ``signoff/pending``. Pictures:
``runs/larch_bf_b5_routed.png`` and ``runs/larch_lane_b5_routed.png``.

Power
-----

``runs/reports/power_split_larch_lane_b5.txt`` and
``power_split_larch_bf_b5.txt`` (generated from this run's power):
partition clock 3.72 mW, registers 11.12, logic 4.83, SRAMs 6.77; top own
clock 2.84, registers 6.47, logic 1.67, SRAMs 5.38; block 122.13 mW.

Not done in this run
--------------------

``--release`` on the 5-beam levels and the nine configurations' release run
(run 25).
