Run 27: the low-power revision at both levels
=============================================

The low-power revision of release 1.4 (``larch_lane_lp``, ``larch_bf_lp``)
was laid out, judged and signed off on commit 2e2c457, 8 threads on cores 7
to 14: partition DEF 717dcc0e, top DEF 1c5d20d0. Both levels have SIGNOFF
PASS with the power goals met. Every own script passes on the revision's
top but two, the view check in the routed top and the spare check, and the
strip's overflow misses its target; the three are listed in
``signoff/pending``. The committed views in ``views/lp`` are the hand-off
of this layout.

The measure
-----------

Run 26 expected the weight hold registers alone to bring the partition from
20.80 mW to about 16.96 mW and the block from 97.35 mW to about 82.2 mW,
since every instant of a slot read the same eight words from each bank
(4.29 mW for both banks). No other measure was taken: with the hold
registers the partition has 2.4 mW in hand against its goal and the block
7.8 mW, so register gating, clock-tree and downsizing measures stay out
(run 26 puts gating at about 1 mW a partition, mostly from the bench's idle
time). Operand isolation has nothing to take: the multipliers' operands
already stand in registers behind a clock gate that opens only on a step,
so the multiplier inputs hold between instants. The revision's RTL is ``lp/rtl.patch`` over ECO 2's sources, in the
MAC alone.

The layout flow takes under two minutes for the partition and four for the
top at 8 threads, so each step was judged on a routed layout with
sign-off's power step rather than on the placed netlist alone.

Partition
---------

In release 1.1's outline the partition starts at 57.2% (52% in release
1.1) and places at 58.5%, against the floorplan check's revision bounds of
55% to 65%. The first pass kept release 1.1's partition flow, whose output
ports take whatever buffer repair leaves. In the routed top its views read
50.1 ps of output hold optimism at the weight read outputs, so the second
pass sizes every output port buffer to ``sg13g2_buf_4`` by rule, as the
5-beam partition does. That pass signs off:

::

    SIGNOFF PASS larch_lane_lp: 30 passed; not applicable: frozen, levels, faults, record
    PASS  goals        2 of 2 items passed            (power_mw 16.324 <= 18.7, die 901,376 um2)
    PASS  coverage     lines 99.61 %, branches 96.257 %
    PASS  mutants      29 of 30 caught, 19 of 20 in control logic

The flow's own extraction read -0.008 ns at the ``dsk_hunt`` port register
after three ECO rounds; sign-off's extraction gives +0.063 ns.

=============================  =================  =================  =====
Figure                         Release 1.4        Run 27             Limit
=============================  =================  =================  =====
Partition setup / hold (ns)    +0.088 / +0.059    +0.063 / +0.105    0
Cells (synthesized)            15,174             17,089
Cell area (um2)                286,167            337,168
Power, protocol run (mW)       20.80              16.32              18.7
=============================  =================  =================  =====

Top
---

The top keeps release 1.1's die, partitions, pins, pin order and TopMetal2
straps, and the base's spare groups (24, 312 cells, 1.79% of the cell
area). Every loaded partition output gets a ``sg13g2_buf_4`` in the row
nearest its pin (415 buffers, at most 26.9 um away, held with their pin
nets; the nine ``psum_beam`` pins of lanes 1 to 3 drive nothing), and the
lane port buffers are ``sg13g2_buf_4`` by rule.

With the released strip settings global routing overflowed 644 tracks at
the flow's own draw, on the columns of the TopMetal1 straps' via stacks
under lanes 0 and 1, where every lane's nets meet the combiner and the
packer; the strip under lane 3 stayed sparse. We tried four changes, each
over the flow's draw and four seeded ones:

=========================================================  ====  ===  ===  ===  ===
Strip settings (overflow, tracks)                          own   11   22   33   44
=========================================================  ====  ===  ===  ===  ===
Released, with the output buffers                          623   210  561  663  757
SRAMs at the strip's ends, as in the 5-beam top            1834  1717
Target density 55% and routability-driven placement        184   124  557  255  129
The same, and no logic in the history channel              2365  88   598  135  224
Density 55% and routability, partition of the second pass  640   523  399  303  509
=========================================================  ====  ===  ===  ===  ===

The SRAMs at the ends suit the 5-beam strip's 64 rows but not these 54, and
were dropped after two draws; the history channel moved the flow's draw the
wrong way. The revision keeps 55% and routability. The partition of the
second pass changes nothing in the top but its views, and the draw moves
the figure by more than any setting, so the target of 416 at every draw is
missed (``overflow_larch_bf_lp``). Detailed routing ends with no violation.

The tie route at the end of detailed routing moved four nets over spare
groups. The ECO stage now routes each such net again with the groups kept
out and joins the ties again, for up to three rounds: three nets stay off,
and ``_05386_``, whose pins sit beside group g14 (one in the group's flop
row next to its tie cells), goes back over the spare flop each time
(``spare_larch_bf_lp``).

::

    ECO: group crossing round 1, 4 nets routed again: _00742_ _05386_ net224 u_stream.g_entry[6].stored[2]
    ECO: group crossing round 2, 1 nets routed again: _05386_
    ECO: group crossing round 3, 1 nets routed again: _05386_
    ECO: 1 nets still cross spare groups after 3 rounds: _05386_
    SIGNOFF PASS larch_bf_lp: 31 passed; not applicable: frozen, faults, record
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed            (power_mw 79.832 <= 87.6)

=============================  =================  =================  =====
Figure                         ECO 2 (run 19)     Run 27             Limit
=============================  =================  =================  =====
Top setup / hold (ns)          +0.393 / +0.093    +0.330 / +0.047    0
Flat setup, slow (ns)          +0.246             +0.129             0
Flat hold, fast (ns)           +0.053             +0.046             0
Shift, flat setup / hold (ns)  +3.992 / +0.053    +4.108 / +0.046    0
core_clk insertion / skew      2.486 / 0.445 ns   2.625 / 0.531 ns   5.1 / 0.8
Gray buses, latest / spread    2.820 / 0.061 ns   2.942 / 0.037 ns   5.0 / 1.0
IR, top VDD / VSS              0.388 / 0.394%     0.318 / 0.351%     1.0%
IR, both levels VDD / VSS      0.487 / 0.464%     0.377 / 0.394%     3.0%
Model comparison               59.9 ps (listed)   within 50 ps       50 ps
Top cell area (um2)            222,088            225,535
Mutants, all / control         26/30, 18/20       26/30, 18/20       26, 14
Power, block (mW)              97.35              79.83              87.6
=============================  =================  =================  =====

The synthesized netlists of both levels are proved equivalent to the RTL
(``make lp-equivalence``), and the revision's own bench passes and fails on
both faulty designs (``tests/checks/test_weight_hold.sh``: 6 of 6 runs of
the design that ignores writes fail, 3 of 6 of the one without the tag).
The floorplan check with release 1.1's outlines passes on both final DEFs,
and so do the clock tree, Gray bus, utilization, scan-enable, scan shift
and X checks.

Power
-----

Split by ``make power-reports POWER_LANE=larch_lane_lp POWER_TOP=larch_bf_lp``
(``runs/reports/power_units_larch_lane_lp.txt`` and
``power_units_larch_bf_lp.txt``); both add up to sign-off's figures.

=====================================  ==========  ==========
Partition, ``protocol`` run (mW)       Run 26      Run 27
=====================================  ==========  ==========
Clock tree                             2.602       2.779
Clock gates                            0.111       0.143
Free-running registers                 4.965       4.938
Gated registers                        3.583       3.018
Logic                                  3.711       3.825
Weight banks (both)                    4.293       0.095
Elastic buffer                         1.539       1.526
Leakage                                0.004       0.005
Total                                  20.804      16.324
=====================================  ==========  ==========

Each bank is read 0.017 times an instant (8.00 before): the four fills of
the run (32 reads a MAC) and the register reads. What is left of a bank's
0.048 mW is idle clock edges, since the macro's read enable is tied to the
inverse of its write enable. The gated registers lose the weight register
(0.29 mW a MAC before); the 448 held flops and 16 gates add about 0.1 mW,
with the 8:1 multiplexers counted under logic. No run of the power benches
writes a held word while it is held, so the update path draws nothing here.

The ``protocol`` run of the revision releases 2,318 instants in 224.8 us
against release 1.4's 2,449 in 233.2 us. The bench waits for the design:
in release 1.4 a weight access during traffic waited up to 406 ns for a
cycle without a MAC read, in the revision 45 ns, so the bench's later
steps, which start at markers, start one marker period earlier. The rate
is 10.31 against 10.50 instants a microsecond.

Under the top's workload, by run 26's method of scaling each class by the
rate that drives it (estimates):

=================================  ======  ======  ==============
Partition (mW)                     Run 26  Run 27  10% under 1.4
=================================  ======  ======  ==============
Top's whole workload               18.84   15.15   16.96
Top's steady traffic               27.52   21.22   24.77
=================================  ======  ======  ==============

The top's own cells draw 14.54 mW against ECO 2's 14.14. The 415 output
buffers and their short pin nets add about 0.32 mW (0.27 mW of it under the
combiner's logic, which the partition pins' nets used to carry outside
either sign-off figure), and the clock tree 0.14 mW. The plan's budget of
no growth in the top is missed by 0.40 mW; the block goal holds with 7.8 mW
to spare.

View check in the routed top
----------------------------

``scripts/view_slews.sh --context 1``, slow corner, worst rows:

::

    view_context slow input setup pessimism    166.139 <= 50.0  FAIL  ps  u_lane3/dsk_hunt
    view_context slow input hold optimism       18.242 <= 10.0  FAIL  ps  u_lane3/wgt_wdata[26]
    view_context slow output setup optimism      3.600 <= 10.0  PASS  ps  u_lane1/dsk_fault
    view_context slow output setup pessimism   149.040 <= 50.0  FAIL  ps  u_lane2/dsk_marker
    view_context slow output hold optimism      12.068 <= 10.0  FAIL  ps  u_lane0/wgt_rdata[16]
    view_context slow clock early difference     1.200 <= 10.0  PASS  ps

The output buffers mend output setup (40.3 ps in the 5-beam top), and the
partition's output port buffers bring output hold from 50.1 ps to 12.1 ps,
the same at all four lanes. The pessimism at the deskew ports and the input
hold optimism at the weight inputs are the clock path shared inside the
partition, which the plan names; 31 rows at the slow corner and 5 at the
fast one are beyond the limits, all with flat slack of at least 1.128 ns
(setup) and 1.505 ns (hold) (``view_context_larch_bf_lp``).

Mutants and coverage
--------------------

The partition's bars are met with the locked bench alone: a run without the
revision's bench left two survivors of 30 and four of 20 in control logic,
five of them in the held-word update path or the tag's comparison. With
the revision's bench as an extra bench the partition catches 29 of 30 and
19 of 20; the survivors are ``operand_valid`` stuck at 1 and release
1.4's ``!sram_re`` in the reader. At a release only the locked bench
counts. The top meets its bars exactly with the locked bench (26 of 30, the
release's count); survivor 2 is the revision's own, a data bit lost in the
copy of a write into a held word of ``u_lane1``, which no locked top-bench
run reaches since none writes the active half during traffic. The
revision's top-level bench (``lp/bench/larch_bf_hold_tb.sv``, an extra
bench of ``larch_bf_lp``) writes every active word of every lane twice in
steady traffic and checks every packet; with it the top catches 27 of 30
and survivor 2 among them (``signoff run signoff/larch_bf_lp.toml --only
coverage,mutants``). ``tests/checks/test_weight_hold.sh`` shows it failing
on the design that ignores writes and on one that loses bit 2 of a write.

Not done or not checked
-----------------------

- No placed-only power split was made; every judged step was routed.
- The overflow target and the spare check are missed as listed.
- The partition's power under the top's workload is an estimate.
- The revision's two benches repeat the lane drivers, the AXI4-Lite tasks
  and the block model of the released benches (``duplicates`` lists about
  120 lines each), since the released benches are locked and cannot be
  changed to share them.
