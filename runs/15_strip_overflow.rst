15 Grade top: the strip's global-route overflow
================================================

Run 13 left the grade top's global-route overflow untraced: 2,265 tracks
against 416 in release 1.1's top, in the same outline, pins and straps.
Run 15 traces it, mends its cause in the flow for the grade's top alone, and
lays the top out again. Release 1.1's databases and the grade's partition are
untouched (commits 8d9258d and fbaf984).

Where the overflow lies
-----------------------

The router's final congestion table (``8_global_route.log``), tracks over
the adjusted capacity:

.. list-table::
   :header-rows: 1

   * - Top
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
   * - larch_bf, release 1.1
     - 98
     - 228
     - 26
     - 64
     - 416
   * - larch_bf_150, run 13
     - 254
     - 1,515
     - 54
     - 442
     - 2,265
   * - larch_bf_150, run 15
     - 93
     - 311
     - 17
     - 69
     - 490

All of it lies in the logic strip below the partitions (y below 223 um), and
86% of run 13's is horizontal. By region, from the router's congestion report
(horizontal / vertical tracks; the map ``runs/larch_bf_150_congestion.png``,
drawn by ``scripts/congestion_map.py``):

.. list-table::
   :header-rows: 1

   * - Region of the strip
     - larch_bf
     - run 13
   * - History SRAM and its gap to block buffer 0 (x 428 to 705 um)
     - 24 / 107
     - 89 / 128
   * - Under the channel between u_lane0 and u_lane1 (x 705 to 825 um)
     - 90 / 1
     - 655 / 70
   * - Over block buffer 0: packer, block memory (x 825 to 1,490 um)
     - 139 / 1
     - 899 / 55
   * - Centre: stream registers, ``m_axis`` pins (x 1,490 to 1,570 um)
     - 2 / 0
     - 103 / 44
   * - Over block buffer 1: normalizer (x 1,570 to 2,354 um)
     - 37 / 0
     - 209 / 7

The cause
---------

Cell area per 100 um of strip is about the same in both tops, and the grade
has fewer partition diodes (553 against 574). The difference is where the
stream unit's FIFO sits: its 272 entry registers packed under the
lane0/lane1 channel, and their nets then crossed that part of the strip on
Metal3 and Metal5. 562 nets cross x = 780 um in the strip against 458 in
release 1.1, about 70 more of them stream or packer nets; 113 ``u_stream``
nets cross there, against 22 to 28 in other placements of the same netlist.
The router then restarted twice after 46 rounds with upper-layer wires off
the tracks (GRT-9013), which release 1.1 never did.

The strip runs near its horizontal capacity in both grades, so the packing
follows the placer's draw: five other placer seeds on the grade's inputs
gave 510, 938, 692, 1,142 and 490 tracks, and on release 1.1's 988, 386, 196
and 501. Each was a single global route, judged there. The candidates that
run 13 named were tried on the grade's inputs and ruled out:

- the new partition abstract: the top rebuilt with the old one gave 2,265
  again, so it did not change the top's placement, as run 13 had supposed;
- the clock tree without useful skew: the same result;
- the partition diodes: fewer than in release 1.1;
- routability-driven placement (2,371), a lower timing net weight (2,218)
  and 100 global-route rounds (2,169) did not help.

The grade's netlist under release 1.1's constraints gave 604 tracks on the
default draw, so synthesis and the RTL patch account for about 190 tracks;
the rest was the FIFO's packing.

The fix
-------

``flow/lib/global_place.tcl`` pads each stream FIFO entry cell
(``u_stream.g_entry*``) by three sites on each side during the grade top's
global placement. The FIFO's control logic (occupancy, fill, pointers) gets
no padding, because it times from ``m_axis_tready``. Global route of the
same floorplan, at the flow's draw and five others (placer seeds 11 to 55),
before and after:

.. list-table::
   :header-rows: 1

   * - Draw
     - Overflow before
     - Setup / hold before (ns)
     - Overflow after
     - Setup / hold after (ns)
   * - flow's
     - 2,265
     - +0.060 / +0.079
     - 519
     - +0.139 / +0.057
   * - 11
     - 510
     - +0.140 / +0.038
     - 838
     - +0.096 / +0.097
   * - 22
     - 938
     - +0.153 / +0.082
     - 444
     - +0.053 / +0.053
   * - 33
     - 692
     - +0.076 / +0.066
     - 468
     - +0.019 / +0.068
   * - 44
     - 1,142
     - +0.193 / +0.076
     - 450
     - +0.070 / +0.081
   * - 55
     - 490
     - +0.024 / +0.054
     - 159
     - +0.150 / +0.074
   * - mean / worst
     - 1,006 / 2,265
     -
     - 480 / 838
     -

Under the channel the horizontal overflow fell to 0 to 4 tracks in every
draw. Rejected variants, on the same six draws: one site (mean 641, worst
1,503); two sites (setup -0.019 and -0.042 ns on two draws); four sites
(seed 11 missed setup and hold); two sites on all 324 ``u_stream`` cells
(``m_axis_tready`` to ``u_stream.occupancy`` missed by up to 0.161 ns); a
partial placement blockage of 30% under the channel (2,146: spreading cells
there does not take the FIFO's nets out of the strip); and the padding with
a 45% blockage over block buffer 0 (the router stopped, GRT-0116, on all
six).

The first whole sign-off run of the new layout failed one item:
``port_buffers: 1 ports meet logic with no buffer or pad between:
core_rst_n``. Setup repair in the placement stage had hung the reset
synchronizer's first stage straight on the port net, beside the port's
buffer, to meet the reset's max delay. ``flow/lib/place.tcl`` now holds each
port net of the grade's top that meets only its buffer (328 nets) from the
port buffering on. The layout was run again from placement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - larch_bf_150
     - Run 13
     - Run 15
   * - Global route: first route / after repair (tracks)
     - 1,739 / 2,265
     - 378 / 490
   * - Global route stage, wall time
     - 35.1 s
     - 8.9 s
   * - Flow's setup / hold at global route (ns)
     - +0.060 / +0.079
     - +0.051 / +0.079
   * - Flow's setup / hold after detailed route (ns)
     - +0.074 / +0.033
     - -0.086 / +0.060
   * - Flow's setup / hold after the timing ECO (ns)
     - +0.074 / +0.034
     - +0.090 / +0.063
   * - Detailed route violations
     - 0
     - 0
   * - Sign-off setup / hold (ns)
     - +0.261 / +0.049
     - +0.215 / +0.102
   * - Wire length, sign-off (um)
     - 1.2963 x 10^6
     - 1.2753 x 10^6
   * - Cell area (um2)
     - 217,264
     - 217,550
   * - Final DEF
     - d5af59e2
     - 9829e281

After detailed route the flow timed one deskew path at -0.086 ns
(``u_lane3/dsk_ready`` to ``u_lane2/dsk_hunt``, through the release
decision and two repair buffers); the scripted timing ECO on the routed
database resized one cell and closed it at +0.090 ns, rerouting 16 nets with
no violation. The whole sign-off run then passed every check but
``record``, which had no recorded power yet (``SIGNOFF FAIL larch_bf_150:
32 passed; failed: record``); the run with ``--record`` follows in the
release record.

What stays
----------

490 tracks stand, all in the strip: over block buffer 0 (packer and block
memory), at the centre by the stream registers and ``m_axis`` pins, and over
block buffer 1. They come from the strip's horizontal capacity, which the
frozen outline fixes; detailed routing resolves them with no violation.
Their size still follows the placer's draw (159 to 838 over six draws with
the padding). A partial blockage over block buffer 0 made routing fail, and
no other change there was tried.
