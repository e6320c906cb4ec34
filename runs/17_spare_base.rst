17 Spared base of the 133 MHz top
=================================

The base ``larch_bf_spare`` is release 1.1's top built again from synthesis
with the base's RTL patch (revision cells), 24 spare groups and the revision
row (plan, section "Spare cells and a metal-only ECO (release 1.4)"). Its
layout is commit bf714ba's, DEF 28fd3568. Sign-off with ``--record`` gave
SIGNOFF PASS (32 passed); run 19 repeats it with ``--release``.

Spares
------

From ``scripts/spare_check.py`` on the final DEF:

===========================  =====================
Item                         Figure
===========================  =====================
Groups                       24
Inverters                    48 (``sg13g2_inv_1``)
NAND2, NOR2, AOI22, OAI21    24 each
MUX2, XOR2, buffer           24 each
Tie-high, tie-low            24 each
Antenna diodes               24
Reset scan flops             24 (``sg13g2_sdfrbpq_1``)
Spare cells, area            312, 4,049.7 um2
Share of the cell area       1.82% of 222,088 um2
Farthest strip logic cell    194.0 um from the nearest group's centre
Other nets' Metal1/Metal2    none over any group
over the groups
===========================  =====================

The groups alternate between the rows at 45% and 80% of the strip's height.
From 200 um west of the stream unit's centre to 200 um east of the register
file's they follow each other about 100 um apart (g03 to g16), elsewhere about
200 um. Group g00 sits at the strip's west end, g23 at its east end
(``reports/spares.rpt``). ``runs/larch_bf_spare_strip.png`` shows them in red,
the revision row in blue, and the spares that ECO 2 uses in black.

The revision row holds eight buffers, each between its own tie-high and
tie-low cell (24 cells), at the register file's centre. Synthesis dropped the
tie cell that each bit leaves unused, since it drives nothing; the global
placement stage puts it back under its name, with a net of its own.

Utilization and overflow
------------------------

Starting utilization, placed with the spares: 51.0% of the strip
(``scripts/utilization.sh``; cells 206,586 um2 and macros 129,105 um2 over
658,021 um2), against the plan's 52%. Final: 53.4%.

The groups' tie loads and the revision jumpers are taken off, and Metal1 and
Metal2 blocked over them, through global and detailed routing; they are
routed afterwards from Metal2 up. Global-route overflow over six placer draws
(``scripts/spare_draws.sh``, from the base's power grid, placement to global
route), before detailed routing:

=========  ==========  ===================
Draw       Overflow    Setup / hold (ns)
=========  ==========  ===================
flow's     3,208       +0.226 / +0.089
11         469         +0.245 / +0.090
22         3,302       +0.267 / +0.079
33         254         +0.349 / +0.080
44         2,708       +0.192 / +0.077
55         2,236       +0.282 / +0.068
=========  ==========  ===================

Release 1.1's top overflows 416 tracks at its draw. With the spares the strip
falls either way: the bad draws overflow across the strip over block buffer 0
(x 700 to 1,400 um, horizontal), which run 15 found at its horizontal
capacity. The flow's own draw routed with no violation (detailed route 0),
but the plan asks for no overflow before detailed routing, so the base takes
draw 33 (``PLACE_SEED_larch_bf_spare`` in the Makefile). This is a choice
among draws, not a cure: a later change to the base's netlist or floorplan
should look at the draws again.

Scan and clocks
---------------

The 24 spare flops are placed before the chains are stitched, with scan
enable on ``scan_en``, reset on the group's tie-high net, D on its tie-low net
and the clock on the ungated ``core_clk`` net. The chains took them: chains 12
and 13 have 1,088 flops each (1,076 in release 1.1), and
``tools/scan_shift.sh`` shifts all 14 chains, held and pulsed, with the
expected lengths. The floorplan check passes.

``core_clk`` insertion 2.486 ns, skew 0.445 ns (flat, slow,
``scripts/clock_tree.sh``), against 5.1 and 0.8 ns; release 1.1 had 2.507 and
0.448 ns. The spare flops are 24 of its 10,594 sinks.

Timing, power, IR
-----------------

Sign-off (run 19 repeats them): setup +0.393 ns, hold +0.093 ns, workload
power 97.35 mW (release 1.1: 97.17 mW). IR drop of the top with its
partitions 0.388% VDD and 0.394% VSS, both levels 0.487% and 0.464% (own
script, estimated distribution).

What went unchecked
-------------------

- The timing models of the base differ from flat timing by 59.9 ps (setup)
  and 54.3 ps (hold) at ``lane2_data[5]``, over the 50 ps that
  ``scripts/compare_model.sh`` allows; the draw left that input's port buffer
  at ``sg13g2_buf_1``. It stands in ``signoff/pending``.
- The overflow's dependence on the draw was seen, not cured.
