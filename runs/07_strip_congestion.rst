07 Routing room in the top's strip
==================================

Run 06 signed off with global routing at 2,646 overflow against the adjusted
capacity, and Metal3 at 99.8% of its usable tracks where the strip crosses the
die's centre line. Detailed routing was clean, but an ECO near the centre
would have had little room.

What crosses the centre
-----------------------

We took every net whose global-routing guides cross x = 1,529.5 um below the
partitions and followed each through buffers and inverters to the unit that
drives it and the units that read it (registers keep their unit's name). The
largest groups in run 06:

======  ==============================================  =========================
Nets    From                                            To
======  ==============================================  =========================
57      ``u_normalizer``                                ``u_block_memory``
46      ``u_combiner`` (final adder)                    normalizer side
29      ``u_axil`` (weight requests)                    ``u_lane1`` to ``u_lane3``
26      ``u_block_memory`` (buffer 1 read data)         packer side
26      stream entries                                  ``u_stream``
21      ``u_stream``                                    ``m_axis_*`` pins
19      ``u_block_memory``                              packer side
19, 14  ``u_lane3``, ``u_lane2`` (read data, status)    west units
======  ==============================================  =========================

541 nets crossed the line in all. Each data bit of the two block buffers has
its pins 864 um apart (same orientation side by side), so one buffer's write
data and the other's read data cross the centre whatever the placement, about
104 nets. The placement added the rest of the beam path: the history stood at
the east end of the SRAM row, so the normalizer that writes it sat east
(x = 1,881 um median) while the packer that reads it sat west (x = 1,022 um).
Each beam went from the final adder east to the normalizer and history and
came back west to the packer, and the history's exponent reads crossed too.

A stacked pair of block buffers, pins facing each other across a channel,
would line up every bit. We tried it at global route: the upper buffer covers
Metal1 to Metal4 under the partitions' pin rows (``u_lane1`` and ``u_lane2``
bring their 169 pins down at x = 1,215-1,503 and 1,980-2,268 um), and global
routing overflowed 8,226 and stopped with GRT-0116. Putting the history
between the buffers gave 6,712. Neither went further.

Fix
---

The history moved to the west end of the SRAM row, west of buffer 0
(x = 428-665 um), and the configuration pins moved west of it. Nothing else
changed, and the RTL is as frozen.

Before and after
----------------

Global route of the top, with the adjustments of the flow (Metal3 0.5):

============================================  ===============  ===============
Figure                                        Run 06           Run 07
============================================  ===============  ===============
First overflow                                4,364            382
Overflow after repair and antennas            2,646            416
Nets crossing the centre (guides)             541              453
Metal1 at the centre, usable tracks           27.3%            16.0%
Metal3 at the centre, usable tracks           99.8%            78.0%
Metal5 at the centre, usable tracks           73.2%            57.0%
Setup, sign-off (ns)                          +0.247           +0.510
Hold at fast, sign-off (ns)                   +0.111           +0.070
Router violations                             0                0
============================================  ===============  ===============

Routed use of each horizontal layer, in tracks that carry a wire across the
line against the tracks that no SRAM blocks, from the routed DEF
(``scripts/strip_usage.py``):

==========================  ======  ======  ======  ======  ======  ======
Cut                         Metal1          Metal3          Metal5
--------------------------  --------------  --------------  --------------
                            06      07      06      07      06      07
==========================  ======  ======  ======  ======  ======  ======
x = 1,529.5 (centre gap)    2.3%    5.8%    50.7%   46.0%   47.1%   38.2%
x = 1,400 (over buffer 0)   10.9%   10.1%   68.7%   58.1%   60.5%   42.9%
x = 1,000 (over buffer 0)   7.7%    6.9%    53.1%   50.9%   46.3%   37.9%
x = 2,000 (over buffer 1)   4.0%    2.7%    48.8%   50.1%   39.7%   30.1%
==========================  ======  ======  ======  ======  ======  ======

The density maps (``larch_bf_strip_use_run06.png`` and
``larch_bf_strip_use_run07.png``) show the strip in 10 um tiles, from white
under 20% of the track length on Metal1, Metal3 and Metal5 to red over 90%,
with the SRAMs shaded. In both the busiest band is the top 20 um of the strip,
where the partitions' pins come down and the weight and status buses run
along them. After the move it is lighter over the centre, and one tile under
the channel between ``u_lane0`` and ``u_lane1`` passes 90%.

Sign-off of the moved layout
----------------------------

The top's whole sign-off on this layout passed in run 08 (SIGNOFF PASS):
setup +0.510 ns (run 06: +0.247 ns), hold +0.070 ns at the fast corner
(+0.111 ns), wire length 1.273 m (1.357 m), cell area 216,033 um2
(218,075 um2), power 96.5 mW on the workload (96.6 mW). Hold at the fast
corner is now set by the history's write data (``u_block_writer.history_word``
into the SRAM's ``A_DIN``), which moved with the history.

Not done: the stacked buffers and the history between the buffers stopped at
global route, so neither was routed or signed off.
