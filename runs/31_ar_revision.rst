Run 31: sign-off of the area-recovered revision
================================================

``make signoff-ar-checks AR_SIGNOFF_ARGS=--record`` on commit 11e663b's
layout (partition DEF 4223c492, top DEF 12928909) signed off both levels of
the area-recovered revision and ran the project's own scripts on its top::

   SIGNOFF PASS larch_lane_ar: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS larch_bf_ar: 31 passed; not applicable: frozen, faults, record
   figures: ... cell_area_um2=2.7049e+05 ... power_mw=14.594 ... setup_slack_ns=0.022498 hold_slack_ns=0.11124
   figures: ... cell_area_um2=2.2647e+05 ... power_mw=72.911 ... setup_slack_ns=0.32297 hold_slack_ns=0.073113
   failed: scripts/view_slews.sh(ar) scripts/check_floorplan.py(larch_lane_ar)

The floorplan check failed only because the make target gave the
partition's final DEF no floorplan DEF for the starting bound; the target
now passes it, and the check passes. The view check fails on rows that are
listed (``view_context_larch_bf_ar``).

Partition
---------

=====================================  ============  ============  =========
Figure                                 Low-power     Revision      Goal
                                       (run 27)
=====================================  ============  ============  =========
Starting utilization                   57.2%         49.95%        52.0%
Cells at the end of the flow (um2)     337,168       270,491       287,000
Power, protocol run (mW)               16.32         14.59         16.7
  clock tree and gates                 2.92          2.51
  registers                            7.96          6.93
  logic                                3.83          3.62
  SRAMs                                1.62          1.52
Setup, slow / hold, fast (ns)          +0.063        +0.022        0
                                       / +0.105      / +0.111
Registers, logic cells                 2684, 16070   2324, 11954
Lines, branches                        99.6, 96.3%   100, 98.9%    90%
Mutants, all / control                 29/30, 19/20  29/30, 20/20  85%, 70%
=====================================  ============  ============  =========

Run 30 traces the setup margin to the deskew inputs. Every internal path
keeps at least 0.214 ns.

Top
---

The top keeps release 1.1's die, pins, pin order and TopMetal2 straps, the
base's 24 spare groups and the partition output buffers of the low-power
revision. Two things changed in its flow.

Spare ties. The tie nets of the groups are routed first, with every other
net marked special so that the router leaves it, then fixed. The Metal1 and
Metal2 blockages over each group are made again around the tie wiring and
stay through detailed routing and the ECO stage. After the last ECO round
only the blockage objects are removed, and the database is written again.
The spare check passes with no reroute round (run 27 needed three and
still failed at group g14)::

   crossing g23 0
   crossing g24 0
   result PASS

A forced ECO round with the blockages in place rerouted 75 nets with no
violation, and the check still passed.

Strip supply. Over the strip under lanes 0 and 1 the TopMetal1 pairs stand
at 151.2 um instead of 75.6 um; the pair in the channel between lanes 0
and 1 stays, since it ties the north TopMetal2 pair to the grid. East of
lane 1 the grid is release 1.1's. Over the flow's draw and four others
(``scripts/draws.sh``), first with the low-power partition's views and then
with the revision's:

=================================================  ====  ====  ====  ====  ====
Global-route overflow (tracks, target 416)         own   11    22    33    44
=================================================  ====  ====  ====  ====  ====
Release 1.1's supply, low-power views (run 27)     640   523   399   303   509
Pairs at twice the pitch, low-power views          476   336   280   145   235
The same, the revision's views                     357   307   2970  548   320
Pairs at twice the pitch under lane 2 as well      540   256   906   699   286
=================================================  ====  ====  ====  ====  ====

Five other supply designs were tried with the low-power views (narrow
stacks, pairs every 226.8 or 302.4 um, and combinations). Each was worse
at one or more draws or took the top's IR past 0.5%. Held at one
placement (the low-power top after its clock tree), the stacks account for
little of the overflow: 568 tracks as built, 563 with every other pair's
stacks gone and 465 with all of them gone. The gain comes through the
placer's response, and the draw still moves the figure more than the
supply. Draw 22 packs the strip's logic between x = 1,150 and 1,950 um,
above both block buffers (picture ``runs/larch_bf_ar_congestion.png``
shows the flow's draw before and after). The overflow target stays missed
at draws 22 and 33 and is listed (``overflow_larch_bf_ar``). Detailed
routing ends with no violation.

IR of the top (own script, workload power, estimated distribution): 0.362%
VDD and 0.371% VSS against 0.318% and 0.351% before, within 1.0%; both
levels 0.424% and 0.428% against 3.0%. Sign-off's own figure for the top
is 0.116%.

=====================================  ============  ============
Figure                                 Low-power     Revision
                                       (run 27)
=====================================  ============  ============
Block power (mW, goal 81.5)            79.83         72.91
Top's own power (mW)                   14.536        14.533
Top's own cells (um2)                  225,535       226,472
Setup / hold, top (ns)                 +0.330        +0.323
                                       / +0.047      / +0.073
Flat setup / hold, func (ns)           +0.129        +0.114
                                       / +0.046      / +0.055
Flat setup / hold, shift (ns)          +4.108        +4.087
                                       / +0.046      / +0.055
core_clk insertion, skew, slow (ns)    2.625, 0.531  2.501, 0.383
Gray buses, latest bit, spread (ns)    2.942, 0.037  2.840, 0.067
Mutants, all / control (top)           26/30, 18/20  27/30, 18/20
=====================================  ============  ============

The top's own cells grew by 937 um2 (0.4%), against the plan's budget of
no growth: 84 more hold buffers (491 um2) and more repair buffers
(794 um2) on the revision's partition views. Area recovery on the
top's global routes brought the cells to 225,570 um2 but raised the
overflow at the flow's draw from 357 to 552 tracks and gave 310, 2879, 505
and 422 at the other draws, so it was not kept. The top's own power is
unchanged.

Own checks on the revision's top: flat timing in both modes, clocks, Gray
buses, IR, utilization, scan enable (40.2 ns of slack in one shift cycle),
scan shift through all 14 chains, the X-check, the floorplan checks of both
levels (the partition's starting figure 49.95% against the 52.0% bound),
the spare check and its failing case, the model comparison (within
41.0 ps) and the revision's own bench on its five faulty designs all pass.

View check
----------

``scripts/view_slews.sh --context 1`` on the routed top, 84 rows (slow) and
605 rows (fast) beyond the limits:

- Pessimism at the deskew ports from the clock path shared inside the
  partition: ``dsk_hunt`` 111.5 ps (slow), 55.2 ps (fast), ``dsk_go``
  57.6 ps, ``dsk_ready`` 56.3 ps. Listed from the start.
- Input hold optimism at the weight inputs, from the same shared clock
  path: ``wgt_strb[1]`` 35.3 ps (slow), ``wgt_wdata[6]`` 21.7 ps (fast),
  against 18.2 ps in the low-power revision. The strobes now enable the
  held words' byte-lane clock gates. Listed from the start.
- Output setup optimism of 10.5 to 10.7 ps (slow) at ``stat_agc_shift`` and
  up to 13.0 ps (fast) at almost every registered output, the same in all
  four lanes to 0.2 ps. Traced to the partition's own clock-to-output
  arcs: the outputs' drivers are the same cells as in the low-power
  revision (register, inverter, ``sg13g2_buf_4`` by rule), the clock taps
  agree within 1.6 ps, and the difference is common to outputs of every
  unit, so it lies in the clock latency inside the partition, whose tree
  the revision built anew (3.6 ps in the low-power revision).

Every row beyond the limits has flat slack of at least 2.036 ns (setup)
and 0.312 ns (hold).

Not done
--------

- ``make power-reports`` does not run on the revision: its counting bench
  binds to the low-power MAC's registers (``aligned_last``), which the
  revision removed. The power by class above is sign-off's.
- The output setup row was traced to the partition's clock latency, not to
  one cell of its tree.
- One partition mutant survives the locked benches and the revision's own
  bench: ``g_mac[0].u_mac.operand_valid`` stuck at 1 (sign-off's mutant 23).
  Run by hand on every bench it passes: it lets beam 0's accumulator take a
  new value after its last use in an instant, and the partial sums leave
  from the result registers before that. No bench run was written for it,
  and whether any port can show it was not proved. The top's survivors
  (mutants 12, 20 and 30, control 91 and 99) lie in the top's RTL, which
  the revision does not change.
