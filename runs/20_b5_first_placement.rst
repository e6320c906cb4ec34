20 5-beam derivative, first synthesis and placement
====================================================

The derivative builds ECO 2's function at ``BEAMS = 5`` (``b5/``, plan
section "5-beam derivative (release 1.5)") at both levels, in
``build/larch_lane_b5`` and ``build/larch_bf_b5``. This record covers the
first synthesis with scan flops, the outlines sized from it, and the strip's
floorplan attempts judged at global route. Layout scripts and figures are
those of commit 9caa919 (flow's own placer draw, 8 threads).

Cells
-----

=======================  =============  =============  ==================  ==============
Level                    Synthesized    Placed         Plan's estimate     4-beam placed
=======================  =============  =============  ==================  ==============
``larch_lane_b5``        19,609         22,237         about 21,500        16,851
``larch_bf_b5``          7,526          10,344         about 12,500        9,726
All (four partitions)    85,962         99,292         run 01: 97,361      77,130
=======================  =============  =============  ==================  ==============

The partition is 3% over the estimate: it gains a third multiplier and
weight bank, as planned. The top is 17% under it. The top's logic barely
depends on the beam count: five beams widen the history word from 16 to 20
bits and add a beam to the writer's and packer's exponent fields (18 more
flops than the 4-beam base), while the estimate scaled the whole top with
the partition. Nothing was padded or cut. Both stay under the limits' cell
ceilings (43,000 and 25,000).

Outlines
--------

Both levels are sized from the synthesized netlist, every flop counted as
its scan twin, with 2% of the cell area for the spare groups, at 52%
starting utilization (``flow/b5/larch_lane/floorplan.tcl``,
``flow/larch_bf/floorplan.tcl`` with the derivative's settings in
``flow/b5/larch_bf/setup.tcl``).

Partition:

- cells with scan 333,773 um2, spares 6,675 um2, SRAMs 244,732 um2, in all
  585,180 um2, so a core of 1,125,346 um2 at 52%
- core height over width 1.70, chosen for the top's aspect below: width
  813.6 um, snapped to 814.08 um (1,696 sites); 366 rows, 1,383.48 um
- die 820.80 x 1,391.04 um (1,141,764 um2) with one row and seven sites of
  margin; starting utilization 52.0%

Top:

- width from the partitions: 4 x 820.80 + 3 x 39.84 channels = 3,402.72 um
  of core, die 3,443.04 um with 20.16 um margins
- strip: top cells with scan, 2% spares and SRAMs 427,338 um2 at 52% over
  3,402.72 um gives 64 rows, 241.92 um; starting utilization of the strip
  51.9%
- die 3,443.04 x 1,684.62 um (5,800,216 um2), 2.04 : 1, with the north row
  of lane port buffers 10.08 um above the partitions

The plan's first estimate was 820 x 1,390 um and 3,440 x 1,690 um. The
strip came out 29 um lower than the estimated 271 um, since the top has
fewer cells than estimated.

Strip floorplan
---------------

The cut table (``scripts/strip_cuts.py``) counts, at each vertical cut of
the strip every 40 um, the nets with pins on both sides against the
horizontal tracks that the cut offers on Metal3 and Metal5, less the SRAMs'
obstructions and the grid's straps, at the global router's adjustments
(Metal3 0.5, Metal5 0.15). Over an SRAM the cut offers 528.5 tracks, clear
of SRAMs 777.6. Each attempt was placed, globally routed with the flow's own
draw and judged before detailed routing.

=======  =====================================================  ==========  =============  ==========  ============
Attempt  SRAMs on the south edge                                Worst cut   Cuts over 80%  Overflow    Placed setup
=======  =====================================================  ==========  =============  ==========  ============
1        4-beam layout: block buffers either side of the        0.97        12 of 85       4,142       -0.117 ns
         centre, history west of buffer 0
2        buffers flush with both ends, history beside the       0.87        2              380         +0.481 ns
         west buffer
3        as 2, history beside the east buffer, channel blocked  0.78        0              322         +0.365 ns
4        both buffers at the west end, stream pins between      not run     not run        724         +0.276 ns
         them, history at the east end
5        buffer 0 flush west, history flush east, buffer 1      0.75        0              20, then    +0.432 ns
         beside it, channel between them blocked                                           61
=======  =====================================================  ==========  =============  ==========  ============

- Attempt 1 puts 1,570 um of SRAM across the centre, where every lane's
  nets meet the combiner and the packer: 500 nets on 528 tracks there.
- Attempt 2 frees the centre. The overflow moved over the history, at the
  west, where the packer's reads of the history and of buffer 0 cross it.
- Attempt 3 moves the history east, beside buffer 1. What overflowed now
  was the 40 um channel between history and buffer 1, filled with logic,
  and its mouth; a placement blockage over the channel left 322.
- Attempt 4 keeps both buffers together, so that the writer and packer sit
  between them; it drew lanes 0 and 1's nets over both buffers.
- Attempt 5 puts the history at the east end, so that only buffer 1's own
  nets cross it. With the first spare bands (45% and 80% of the strip, the
  lower one over the SRAMs) the overflow was 20. With the groups moved above
  the SRAMs (65% and 85%) and 27 groups for 2%, it is 61 at the flow's draw.

The derivative takes attempt 5. Its cut table at the first placement
(``runs/reports/strip_cuts_larch_bf_b5.txt``, generated): worst cut
x 1,540 um, 582 nets on 777.6 tracks, 0.75, no cut over 80%. Over buffer 1
the cuts reach 0.72.

Overflow over placer draws (``scripts/draws.sh``, from the top's power
grid, placement to global route, 8 threads):

=========  ==========  ===================
Draw       Overflow    Setup / hold (ns)
=========  ==========  ===================
flow's     61          +0.173 / +0.100
11         105         +0.232 / +0.097
22         61          +0.308 / +0.096
33         92          +0.298 / +0.086
44         42          +0.111 / +0.098
=========  ==========  ===================

The four other draws stay under release 1.1's 416 tracks. The flow's own
draw misses the target of no overflow by 61 tracks: 42 gcells, each one to
three tracks over a capacity of 19 to 20, 39 of them horizontal, all over
block buffer 1 and its west end (x 2,000 to 2,600 um, y 120 to 240 um)
(``runs/larch_bf_b5_congestion.png``). Buffer 1's 346 pins are spread over
its 784 um, and the writer and packer bits that serve them sit west of it,
so their nets run along the 100 um of rows above it. Detailed routing
cleared it (no router violation). This stays an open item of the strip.

Placed timing
-------------

Slow corner, scan flops, clock gates, 5% OCV and the uncertainties, after
repair with ideal clocks:

=================  ==============  ==============  ===============
Level              Setup           Hold (ideal)    5% of period
=================  ==============  ==============  ===============
``larch_lane_b5``  +0.319 ns       -0.494 ns       0.376 ns
``larch_bf_b5``    +0.432 ns       -0.555 ns       0.376 ns
=================  ==============  ==============  ===============

Both meet setup before the tree, so the derivative's RTL patch fixes no
path. Hold is repaired after the tree, as in the 4-beam products.

Spares
------

- Partition: 46 groups on a 140 um grid over the core, three of them, beside
  the writer, with a second flop on ``lane_clk`` (chain 0); 2.18% of the
  cell area. The 150 um grid gave 31 groups (1.47%), the 130 um grid 52
  (2.47%).
- Top: 27 groups on two bands above the SRAMs, 100 um apart around the
  register file, AXI4-Lite slave and stream unit and 150 um elsewhere, and
  the revision row at the register file; 2.04%.
- The partition's timing ECO reroutes nets after the ties are joined, and
  its first round put six nets over five groups. The derivative's ECO rounds
  take the ties off and block the groups again, as the route stage does
  (``spare_eco_keepout``); the spare check then passes at both levels.

Lane port buffers
-----------------

Every lane data and K input of the top gets ``sg13g2_buf_4`` at placement,
held dont_touch (``port_buffer_cell``). The partition's view gives each
input pin the whole capacitance of its net, while a driver sees less through
the net's resistance, so a weak buffer reads a slower edge with the view
than flat. Behind ``sg13g2_buf_1`` this was 63.5 ps at the 4-beam
partition's ``lane_data[5]``, behind ``sg13g2_buf_4`` 22.7 ps
(``scripts/view_slews.sh``).
