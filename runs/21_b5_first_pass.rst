21 5-beam derivative, first full pass
=====================================

Both 5-beam levels went from RTL to GDS on the floorplans of run 20, with the
partition's views mended (below), and ``make signoff-b5
B5_SIGNOFF_ARGS=--record`` signed both off in both modes: SIGNOFF PASS for
``larch_lane_b5`` (28 passed) and ``larch_bf_b5`` (30 passed), with nothing
failing. Every own script passed on the 5-beam top. The layout is commit
50327be's: partition DEF ed5ed17f, top DEF a4e43413. No item is open in
``signoff/pending`` for the derivative; its one missed target, the strip's
overflow at the flow's own draw, is listed there as an own row.

Sign-off
--------

=================================  =====================  =====================
Figure (sign-off)                  ``larch_lane_b5``      ``larch_bf_b5``
=================================  =====================  =====================
Verdict                            PASS, 28 passed        PASS, 30 passed
Setup, worst                       +0.087 ns              +0.370 ns
Hold, worst                        +0.093 ns              +0.108 ns
``FIGURE instant_cycles``          8                      8
Synthesized cells                  19,605                 7,519
Die                                1,141,764 um2          5,800,216 um2
Cell area                          365,562 um2            224,966 um2
Workload power, typical            26.35 mW               121.82 mW (4 partitions included)
Lines, branches covered            99.59%, 96.09%         99.49%, 98.84%
Mutants caught, all / control      29 of 30, 19 of 20     27 of 30, 18 of 20
=================================  =====================  =====================

DRC, LVS, antenna, routing, IR, macros and the partition's levels check pass
at both levels. The record check writes the derivative's first rows into
``runs/signoff.csv``.

Every survivor is judged equivalent by reasoning, not by proof. A first
partition run let MAC 2's ``bank_addr[5]`` stuck at 1 survive, and the
bench's address-line step per bank now catches it.

- Partition 23: ``operand_valid`` stuck at 1 in MAC 0 only adds accumulator
  updates after beam 0's result is taken, which the next instant overwrites.
- Partition control 90: ``!sram_re`` stuck at 1 matters only for gos closer
  than 8 cycles, which the combine never sends.
- Top 11: the normalizer's width constant changes only widths of 3 bits or
  fewer, where the output exponent is 0 either way.
- Top 17 and control 99: block buffer 1 read or enabled in idle cycles
  changes its output only at or after the edge where its data register
  samples it, and the buffer is never read and written in one cycle.
- Top 31: the revision's unused tie net stuck at its own value.
- Top control 90: lane 1's swap pending on any strobe changes nothing, since
  the top sends the swap only with the strobe.

Own scripts on the 5-beam top
-----------------------------

===========================================  ============================  =========
Check                                        Figure                        Limit
===========================================  ============================  =========
Flat setup / hold, func, slow                +0.138 / +0.236 ns            0
Flat hold, func, fast                        +0.081 ns                     0
Flat setup / hold, shift                     +3.934 / +0.081 ns            0
Deskew loop, u_lane3 to u_lane0              +1.353 ns setup               0
Lane data and K at the pins                  +11.233 / +0.584 ns           0
``m_axis_tready``                            +0.200 / +0.408 ns            0
``m_axis`` outputs                           +2.650 / +0.197 ns            0
``slot_*`` inputs                            +2.059 / +0.221 ns            0
``s_axil_*`` in / out, setup                 +4.004 / +5.650 ns            0
``core_clk`` insertion, skew (flat, slow)    2.566 ns, 0.527 ns            5.1, 0.8
``lane_clk`` insertion, skew (flat, slow)    0.828 ns, 0.191 ns            4.6, 0.5
Gray buses, latest bit, spread (slow)        2.888 ns, 0.030 ns            5.0, 1.0
IR, partition VDD / VSS                      0.062% / 0.067%               2.0%
IR, top with partitions VDD / VSS            0.341% / 0.325% (estimate)    1.0%
IR, both levels VDD / VSS                    0.403% / 0.392% (estimate)    3.0%
Utilization placed / final, partition        53.2% / 54.2%                 start 52%
Utilization placed / final, strip            51.3% / 52.9%                 start 52%
Scan enable, one shift cycle                 +38.300 ns slack              0
Scan shift                                   14 chains pass                all
Reset X-check                                every control output known    known
Timing model against flat, slow              20.3 / 22.7 ps                50 ps
Partition view against its netlist           13.1 ps worst                 50 ps
Spare check, partition / top                 pass, 2.18% / pass, 2.04%     none over
===========================================  ============================  =========

The spare check's failing case (``tests/checks/test_spare_check.sh``), a
Metal2 wire drawn across group g00, fails it on the routed 5-beam top and
on the partition's first placement, as on release 1.4's base.

The ``core_clk`` spine now reaches the far partition over about 3.4 mm; the
insertion is 0.08 ns longer than release 1.4's and the skew 0.08 ns larger,
both within the caps. The scan chains hold the spare flops: each partition's
lane chain has 100 flops (three spare), its core chains 1,324 and 1,323;
the top's chains 12 and 13 have 1,098 each.

Timing models and the partition's views
---------------------------------------

``scripts/view_slews.sh`` compares the partition's view with its netlist at
each input slew that the top gives its pins, at each output's smallest and
largest load in the top, and behind each kind of buffer that drives its pins
there, one corner a session. With the released method of writing views, the
5-beam partition's view was within 2.0 ps at ideal input edges and at the
outputs, but 70.4 ps (setup) and 63.8 ps (hold) from the netlist behind
``sg13g2_buf_1`` at ``wgt_wdata[30]``, 40.0 ps behind ``sg13g2_buf_2`` and
21.5 ps behind ``sg13g2_buf_4``. The cause is in how views are made: each
input pin of the view carries its whole net, wire and gates (16.3 fF at
``wgt_wdata[30]``), while a driver at the pin sees only 8.0 fF through the
net's resistance, so a weak top buffer gets a slower edge through the view
than flat. This is also the cause of release 1.4's 59.9 ps at
``lane2_data[5]``: the 4-beam view is within 1.7 ps at ideal edges there.

The derivative's flow alone mends it (``b5.mk``, section MENDED VIEWS). The
view sessions write their views as before, and ``flow/lib/pin_loads.py``
gives each data input pin the load that ``sg13g2_buf_2`` meets there on the
partition's wires, per corner. The top, its sign-off and the own checks read
the mended views. The top's lane data and K inputs also get ``sg13g2_buf_4``
by rule (run 20).

=====================================  ==================  =================
Worst difference, slow (ps)            Released method     Mended views
=====================================  ==================  =================
Behind ``sg13g2_buf_1``, setup / hold  70.4 / 63.8         2.1 / 13.1
Behind ``sg13g2_buf_4``, setup / hold  21.5 / 19.2         3.6 / 5.3
Top model against flat, setup / hold   20.6 / 23.3         20.3 / 22.7
=====================================  ==================  =================

The released products keep their views. After the shared scripts changed,
all seven released DEFs and all 28 committed views rebuilt byte for byte,
and ``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` on a
clean clone of 9be0b8c gave SIGNOFF PASS for the seven released
configurations in 71 min 10 s, every record check passing, with release
1.4's two listed model rows (59.9 ps at ``lane2_data[5]``) its only failing
own scripts.

Two departures are left, neither checked by a limit: the view's clock pins
carry their whole net as well, which makes the top's clock tap buffers read
up to 19 ps late, and the view's output slew assumes the lumped load. Paths
through the partitions' outputs in the routed top read up to 56.5 ps
pessimistic for setup and 49.2 ps optimistic for hold through the views,
against flat timing, at ``u_lane2/wgt_rdata[19]``. Flat timing, which the
own script reads, has +0.236 ns (slow) and +0.081 ns (fast) of hold.

Strip
-----

The top with mended views placed again, with global-route overflow 43 at the
flow's own draw, 41 gcells, 28 of them over block buffer 1
(``runs/larch_bf_b5_congestion.png``), and 85, 97, 68 and 67 at draws 11,
22, 33 and 44. Detailed routing left no violation. The target of no
overflow at the flow's draw is missed; the four other draws meet 416.

Power by class
--------------

``scripts/power_split.py`` on sign-off's workload power
(``runs/reports/power_split_larch_lane_b5.txt`` and
``power_split_larch_bf_b5.txt``, generated); both add up to sign-off's
figure.

===================================  ==================  ==================
Class (mW, typical, workload)        ``larch_lane_b5``   ``larch_bf_b5`` own
===================================  ==================  ==================
Clock network                        3.68                2.89
Registers                            11.11               6.47
Combinational logic                  4.78                1.68
SRAMs                                6.77                5.38
Leakage                              0.005               0.003
Own total                            26.35               16.43
Partitions (4 x 26.35)                                   105.39
===================================  ==================  ==================

Against the 4-beam partition (20.80 mW), the third MAC and bank add 0.9 mW
of SRAM, 1.1 mW of logic and 2.6 mW of registers.

RTL freeze and outlines
-----------------------

Placed timing met at both levels with no RTL change, and coverage is above
the specification's bars, so the derivative's RTL freeze is declared at
commit 2b75639 (specification, section RTL freeze). The outlines at the
freeze are:

- partition: die 820.80 x 1,391.04 um, 1,141,764 um2
- top: die 3,443.04 x 1,684.62 um, 5,800,216 um2, 2.04 : 1

Not done here
-------------

- Hand-off views of the derivative are built for the own checks
  (``make handoff-b5``) but not committed; they come with release 1.5.
- The CI synthesis-stage views of the partition are not mended.
- ``--release`` was not run on the derivative.
