Larch-BF integration notes
==========================

Larch-BF is the uplink beam combiner of the radio unit's front-end chip. It
takes four lanes from the PHYs on their own recovered 50 MHz clocks and sends
four beams as block-floating-point packets on a 32-bit AXI4-Stream port at
133 MHz, or 150 MHz in the faster grade. Weights are loaded over AXI4-Lite.
The block is delivered as a routed hard macro at BEAMS = 4. Its top ``larch_bf`` holds four placements
of the lane partition ``larch_lane`` (``u_lane0`` to ``u_lane3``).

These notes describe release 1.1, and the 150 MHz grade that release 1.2
added, in a section of its own (150 MHz grade). Release 1.3 signs off both
(run 16). Release 1.4 adds a spared base of the 133 MHz top and a metal-only
change on it (section Release 1.4). Release 1.5 adds a second product, the
combiner at five beams (section Release 1.5: 5-beam product), and release
1.6 a low-power revision of the 133 MHz product (section Release 1.6:
low-power revision).
Release 1.1's partition is release 1.0's, and its
top is release 1.0's top with one functional ECO (below). One ``make
signoff`` gave SIGNOFF PASS for the partition, the released top and the
ECO'd top, with every own check passing on the ECO'd top (run 09). Figures
name their run as in the run table, and come from run 09 unless noted. Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV unless noted.

Release 1.1
-----------

Release 1.1 changes only the ``HUNTS`` register (0x0010), which now counts
losses of alignment: a hunt counts only once the block has been in lockstep
since the last core reset, so ``HUNTS`` reads 0 after a core reset and through
the first alignment (interface specification, Registers). Release 1.0 read 1
after every core reset. Drivers that cleared ``HUNTS`` after each start can
keep doing so. Every port, every other register and the partition are as in
release 1.0.

The change was made as an ECO on release 1.0's routed top, without a new
layout (run 09). It added 72 cells (a flag register, its clock leaf buffer
and 70 gates) and removed 59; no standing cell moved, and the pins, outline
and floorplan are unchanged. What changed in the views:

- GDS, netlist and SPEF of the top: the new and removed cells, and the wires
  of 267 nets, 96 of them only moved around the new pins.
- Test: the flag register joins chain 12, which is now 1,077 flops long.
- LEF abstract: pins, layers and obstructions are unchanged. The antenna
  areas behind some pins changed where their nets were rerouted.
- Liberty: rebuilt from the ECO'd top. Each is compared with flat timing as
  in release 1.0 (Hand-off).
- SDC: unchanged.

Release 1.0's top views stay in ``views/1.0/``.

150 MHz grade
-------------

The 150 MHz grade runs ``core_clk`` at 6.666 ns and ``cfg_clk`` at
13.332 ns. It is release 1.1's function, ports and registers, built again
from synthesis in release 1.1's outline, and drops into release 1.1's place
in the chip. Both levels have SIGNOFF PASS in release 1.3 (run 16). Its
views are in ``build/handoff/150/`` and ``views/150/``. Figures of the grade
below are from run 16 (layouts at commit d8b8d4e; the partition's is run
13's, the top's run 15's).

What is the same as release 1.1:

- Function, ports, registers and reset behaviour. The top carries one RTL
  patch of its own, which keeps two nets of the stream unit through synthesis
  and changes no function (``grade/larch_bf_150``, run 11).
- Outline, pins, pin order, pin layers and the TopMetal2 supply straps of the
  top: sign-off's frozen check against release 1.1's final DEF passes.
- The partition's outline, ports and pins, and the four partitions' places.
- Scan: 14 chains, shifted at 20 MHz, with the same lengths; the scan enable
  settles within one 50 ns shift cycle (latest arrival 8.560 ns).
- Every port budget in nanoseconds, the uncertainties, the lane clocks and
  the 200 ns reset minimum.

What differs:

=================================  ========================  ========================
Item                               Release 1.1 (run 09)      150 MHz grade (run 16)
=================================  ========================  ========================
``core_clk`` / ``cfg_clk``         7.518 / 15.036 ns         6.666 / 13.332 ns
Instants, at most                  16.63 Minstant/s          18.75 Minstant/s
``core_clk`` insertion, skew       2.507 / 0.448 ns          2.490 / 0.402 ns
(flat, slow)
``cfg_clk`` insertion, skew        2.329 / 0.064 ns          2.356 / 0.075 ns
Flat setup / hold, func            +0.317 / +0.053 ns        +0.185 / +0.088 ns
``m_axis_tready`` setup / hold     +0.317 / +0.190 ns        +0.185 / +0.145 ns
Deskew loop setup (flat)           +2.175 ns                 +0.800 ns
Partition deskew port budget       6.4 ns for the top        5.0 ns for the top
Power, typical, workload           97.2 mW (sign-off,        96.8 mW (sign-off)
                                   run 14's workload)
Partition power, typical           20.8 mW                   20.8 mW at 6.62 ns
Fill                               plain fill cells          decap cells where they fit
                                                             (24,162 a partition,
                                                             19,474 in the top)
Timing models                      ``views/``                ``views/150/``
=================================  ========================  ========================

- Timing models: every Liberty arc of both levels is new. The partition's
  abstract also gives each pin's gate area on every layer, which the top's
  antenna repair needs (run 13). The top's model agrees with flat timing
  within 37.6 ps (setup, lane data), 34.0 ps (hold) and 23.5 ps (outputs) at
  the slow corner.
- Power: sign-off's workload power of the grade's top is 96.8 mW at
  6.62 ns, the partitions included (20.8 mW each). The partition's figure
  equals release 1.1's only by chance: its bench run does less work a
  microsecond at 6.62 ns, which offsets the faster clock (run 14).
- IR drop: the partition's sign-off gives 0.103%. The top with its partitions
  gives 0.341% VDD and 0.370% VSS, both levels 0.506% and 0.433%, from the
  workload power spread by an estimated distribution (run 16).
- Placement: the stream FIFO's entry cells are padded in the grade top's
  global placement, so that they do not pack under the channel between
  ``u_lane0`` and ``u_lane1`` (run 15).
- Decap: the kit's decap cells break rule M1.b only where they are placed
  over routed Metal1; the router's filler placement keeps them clear, and
  DRC and LVS pass at both levels (run 12).

Release 1.4: spared base and ECO 2
----------------------------------

Release 1.4 adds two 133 MHz tops, both drop-ins for release 1.1 (same
outline, pins, pin order and TopMetal2 straps, frozen against release 1.1's
final DEF): the spared base ``larch_bf_spare`` and ``larch_bf_eco2``, a
metal-only change on it. The partition is release 1.1's. Figures are from
run 19 unless noted.

=======================  ======================  ===========  ==============  =================
Product                  Function                ID[15:8]     STATUS[15:12]   Timing models
=======================  ======================  ===========  ==============  =================
133 MHz, release 1.1     release 1.1             0x01         0               ``views/``
150 MHz grade            release 1.1             0x01         0               ``views/150/``
133 MHz, 1.4 base        release 1.1             0x01         0               ``views/spare/``
133 MHz, 1.4 ECO 2       release 1.1 and lane    0x02         lanes' aligned  ``views/eco2/``
                         flags in STATUS                      flags
=======================  ======================  ===========  ==============  =================

Software can tell the products apart by ID's revision byte, and the two
grades by the clock they are given. On the base and ECO 2, bit 12 + N of
STATUS is lane N's aligned flag, as in ``LANE_STATUS_N[2]`` (interface
specification, Registers); on the others these bits read 0.

What differs from release 1.1 on the base:

- 24 spare groups in the strip (run 17): 48 inverters and 24 each of NAND2,
  NOR2, AOI22, OAI21, MUX2, XOR2, buffer, tie-high, tie-low, antenna diode and
  reset scan flop, 1.8% of the cell area. The spare flops are on chains 12 and
  13 (1,088 flops each) and on the ungated ``core_clk`` tree.
- The revision row: eight buffers, each between its own tie-high and tie-low
  cell, at the register file.
- A layout of its own: ``core_clk`` insertion 2.486 ns and skew 0.445 ns
  (flat, slow), sign-off setup +0.393 ns and hold +0.093 ns, workload power
  97.35 mW.
- Its timing models differ from flat timing by up to 59.9 ps at
  ``lane2_data[5]`` (release 1.1: 37.6 ps); this is open.

ECO 2 leaves every cell, the placement, the clock tree, Metal4 and up and
Via3 and up as in the base, and changes Metal1 to Metal3, Via1 and Via2 (run
18). It uses the AOI22 and one inverter of groups g11 to g14.

A later metal-only change on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Specify it in the interface specification, and write its RTL, model and
   bench patches in ``eco/NAME``, against the sources of the product that it
   changes (the base's or ECO 2's), so that they apply after those.
2. Write it as an edit of that product's final netlist in the kinds that the
   groups hold, reusing standing nets, and extend ``flow/lib/spare_map.py``
   with it, so that it names the spares and the standing nets by function and
   stops when a kind is out of reach. Prove the edited netlist equal to the
   new RTL before any layout work.
3. Lay it out as ``make eco2`` does: cut at Via1 or Via2, route the new
   pieces on Metal2 and Metal3 with every other shape held, and splice them
   in. Sign it off with a ``[frozen]`` table against the product's final
   layout that keeps the base layers, placement, clock tree, pins and the
   metals above Metal3.

The revision byte moves by its jumpers in the same way. After ECO 2 the base
has 20 free AOI22 and 44 free inverters, and every other kind in all 24
groups. Each group's tie-high and tie-low nets give a change its constants,
and each spare flop takes a new D and Q only.

The partition, placed four times, has no spares: a metal-only change inside
a lane needs a new partition base first.

Release 1.5: 5-beam product
---------------------------

The 5-beam product (``larch_lane_b5``, ``larch_bf_b5``) is a second product
for a radio unit that forms five uplink beams. It is a new base at both
levels and not a drop-in for a 4-beam product: its memories, outline and
pins differ. Its outlines were frozen as numbers before closure (run 23).
Release 1.8 ships it with two repairs (section Release 1.8) on a new layout
of both levels, which has SIGNOFF PASS at both (run 33, ``--record``;
release run 34). Figures below are from run 33 unless noted; timing at the
slow corner unless noted.

=========================  ==========================================================
Item                       5-beam product
=========================  ==========================================================
Function                   release 1.4's ECO 2 at BEAMS = 5: five beams, three MACs
                           and weight banks a lane, five packets a block
ID                         0x4C420205 (revision byte 0x02 from revision cells)
STATUS[15:12]              lanes' aligned flags, as on ECO 2
Weight window              ``0x8000 + N*0x1000 + bank*0x400 + word*4``, banks 0 to 2
Die                        3,443.04 x 1,684.62 um, 5,800,214 um2 (2.04 : 1)
Partition outline          820.80 x 1,391.04 um (core 1,696 sites by 366 rows), four
                           in a row along the north at x = 20.16, 880.80, 1,741.44
                           and 2,602.08 um, y = 260.82 um, R0; 39.84 um channels
Strip                      64 rows along the south, 241.92 um
SRAMs                      19 (below)
Spares                     46 groups a partition (three with a ``lane_clk`` flop),
                           28 in the top, and the revision row
Supply pins                TopMetal2 straps over the whole die, as at four beams
Timing models              ``views/b5/``, hand-off in ``build/handoff/b5/``
=========================  ==========================================================

Memories
~~~~~~~~

Every SRAM is R0 or MX (``FS`` in the DEF), its pins facing the logic;
places are the lower-left corners from the die's or the partition's origin.

=====================================  ===============================  =================  ======
SRAM                                   Macro                            Place (um)         Orient
=====================================  ===============================  =================  ======
Partition: weight bank 0               ``RM_IHPSG13_1P_256x32``         3.36, 3.78         MX
Partition: weight bank 1               ``RM_IHPSG13_1P_256x32``         3.36, 162.56       MX
Partition: weight bank 2               ``RM_IHPSG13_1P_256x32``         3.36, 321.34       MX
Partition: elastic buffer              ``RM_IHPSG13_2P_256x32``         3.36, 1,250.29     R0
Top: block buffer 0                    ``RM_IHPSG13_1P_256x64``         20.16, 18.90       MX
Top: block buffer 1                    ``RM_IHPSG13_1P_256x64``         2,181.76, 18.90    MX
Top: exponent history (20-bit words)   ``RM_IHPSG13_1P_256x32``         3,006.24, 18.90    MX
=====================================  ===============================  =================  ======

Four partitions with four SRAMs each and the top's three make 19. The
block buffers hold 80 entries each of their 256. The strip's centre, where
every lane's partial sums meet the combiner and the packer, holds no macro.

Pins
~~~~

The top has 339 signal pins, the same ports as release 1.1's top, each on
the same edge (``runs/reports/pin_map_larch_bf_b5.txt``, generated by
``scripts/pin_map.py`` against release 1.1's abstract):

=============================  ======  ============================================
Ports                          Edge    Place
=============================  ======  ============================================
``core_clk``, ``core_rst_n``   west    Metal3, y = 28.98 and 31.50 um
``laneN_*``, ``lane_clkN``     north   38 pins a lane over each partition's lane
                                       slot: 727.68 to 736.32 um for lane 0, plus
                                       860.64 um a lane
``s_axil_*``, ``cfg_phase``    south   815.52 to 1,540.32 um
``m_axis_*``, ``slot_*``       south   1,682.40 to 1,740.00 um, at the centre
``scan_*``, ``test_mode``      south   1,802.40 to 2,171.04 um
=============================  ======  ============================================

- North and west edges: the same pin order as release 1.1 (each lane's
  pins in PHY order from west to east, ``laneN_rst_n`` and ``lane_clkN``
  first). Only the slots' x differs.
- South edge: the same interfaces in the same order from west to east
  (AXI4-Lite with ``cfg_phase``, stream and slot, scan and test), but the
  order of pins inside each interface differs from release 1.1's, since the
  flow places them. A board or chip netlist that follows release 1.1's
  south-edge order bit by bit must take the 5-beam order from the pin map.
- Layers as release 1.1: Metal2 and Metal4 on the north and south edges,
  Metal3 on the west.

The partition's 207 pins are its own; its lane slot on the north edge has
release 1.1's order, and its south-edge ports lie in their interfaces'
regions in another order (``runs/reports/pin_map_larch_lane_b5.txt``).

Clocks
~~~~~~

``core_clk`` enters on the west edge (Metal3) at the strip's south end. Its
tree drives the top's registers and SRAMs, and each partition's ``core_clk``
pin through a ``sg13g2_buf_8`` tap of its own beside the pin; inside, the
partition's tree starts at a ``sg13g2_buf_16``. ``cfg_clk`` is generated
inside the top by a clock gate on ``core_clk`` (``u_clock_reset``), and the
``s_axil_*`` arcs refer to ``core_clk`` at its pin. Each ``lane_clkN`` runs
unbuffered about 33 um from its north pin to the partition's pin, where the
partition's tree starts at a ``sg13g2_buf_8``; the top's constraints drive
every input as a ``sg13g2_buf_4`` would.

=================  ==========  =========  =========  ======================
Clock (flat)       Sinks       Insertion  Skew       Cap (insertion, skew)
=================  ==========  =========  =========  ======================
``core_clk``       12,728      2.764 ns   0.622 ns   5.1 ns, 0.8 ns
``cfg_clk``        97          2.490 ns   0.063 ns   5.1 ns, 0.8 ns
``lane_clkN``      102         0.741 ns   0.189 ns   4.6 ns, 0.5 ns
=================  ==========  =========  =========  ======================

Setup and hold, flat on both levels' netlists: +0.075 ns setup (slow), hold
+0.073 ns (fast) in ``func``; ``m_axis_tready`` +0.075 ns setup, the
worst path; the deskew loop +1.569 ns; lane data and K +11.071 ns setup and
+0.705 ns hold. Sign-off: partition setup +0.095 ns and hold +0.095 ns, top
+0.372 ns and +0.095 ns.

Power by class
~~~~~~~~~~~~~~

Sign-off's workload power at the typical corner (1.20 V, 25 C) is
122.28 mW for the block with its four partitions, split by
``scripts/power_split.py`` (``runs/reports/power_split_larch_lane_b5.txt``
and ``power_split_larch_bf_b5.txt``, generated):

===================================  ==================  ==================
Class (mW, typical, workload)        ``larch_lane_b5``   ``larch_bf_b5`` own
===================================  ==================  ==================
Clock network                        3.79                2.81
Registers                            11.08               6.44
Combinational logic                  4.82                1.79
SRAMs                                6.77                5.38
Leakage                              0.005               0.003
Own total                            26.47               16.42
Partitions (4 x 26.47)                                   105.87
===================================  ==================  ==================

Static IR drop, own estimate with this power: partition 0.059% / 0.090%
(VDD / VSS), top with its partitions 0.331% / 0.327%, both levels 0.389% /
0.416%, against 2.0%, 1.0% and 3.0%.

Views and how far they depart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' abstracts and timing models at three corners are committed in
``views/b5/``, and each sign-off run compares the ones it builds with them
(sign-off check ``rebuilt``). They are made as release 1.1's (Hand-off),
with three settings of the 5-beam flow alone, which the released views do
not take:

- Each partition input pin carries the load that a ``sg13g2_buf_2`` meets
  there (its effective capacitance), not its whole net; the top drives each
  partition input with a ``sg13g2_buf_2`` or stronger by rule.
- Each clock pin carries the load that its driver at the top meets there:
  the ``sg13g2_buf_8`` tap at ``core_clk`` and a ``sg13g2_buf_4`` at
  ``lane_clk``.
- Every partition output port is driven by a ``sg13g2_buf_4``, so that the
  view's lumped wire behind each output costs less at the top.

How far they depart from flat timing of the routed hierarchy on the same
extraction:

- Model comparison of the top's own views (``scripts/compare_model.sh``):
  within 9.5 ps at the slow corner and 6.2 ps at the fast one, on every
  port. Release 1.1's top: 41.0 ps.
- The partition's views behind the top's drivers (``scripts/view_slews.sh``,
  each input driven by ``sg13g2_buf_1`` to ``sg13g2_buf_8`` and at the
  top's own slews and loads): within 12.8 ps (slow, ``wgt_rdata[20]``).
- The partition's views in the routed top, signed
  (``scripts/view_slews.sh --context 1``: the top timed once with the views
  and once flat, the worst path through every partition pin compared): the
  clock taps agree within 0.6 ps, but the views stay beyond the 10 ps of
  optimism that the check allows. Output setup is up to 28.7 ps (slow) and
  32.8 ps (fast) optimistic on lane 3's weight read outputs, whose nets run
  unbuffered in the top; output hold is up to 15.7 ps optimistic at
  ``wgt_rdata``, input setup at the deskew loop port ``dsk_hunt`` 14.2 ps
  and input hold at ``wgt_wdata`` 11.4 ps. Pessimism reaches 122.1 ps at
  ``dsk_fault`` and 73.8 ps at ``dsk_go`` (slow), the clock path shared
  inside the partition that a view cannot credit. Every pin beyond the
  limits has flat slack of at least 1.453 ns (setup) and 1.049 ns (hold).
  This is open (below).

A chip that times the 5-beam block through these views should keep 50 ps of
margin at the partitions' edges, or time both levels flat: the hand-off
holds both levels' netlists and SPEF, and the top's netlist holds the
partitions as instances (``read_spef -path`` for each).

The synthesis-stage views that CI's early sign-off of the top reads come
from the partition's floorplan with no wires, and carry none of these
settings.

Open
~~~~

- The partition's views in the routed top are up to 32.8 ps optimistic
  (output setup at lane 3's weight read outputs) against the check's 10 ps,
  and 122.1 ps pessimistic at ``dsk_fault`` against 50 ps (run 33), listed
  in ``signoff/pending``. The next mend would give each partition output a
  buffer in the top beside its pin.
- The strip's global-route overflow at the flow's own placer draw is 61
  tracks against the plan's target of none; detailed routing leaves no
  violation, and four other draws give 27 to 54. It is listed in
  ``signoff/pending``.
- One net crosses a spare group on Metal1 or Metal2 in each level (g08 in
  the partition, g17 in the top), so a metal-only change that needs those
  groups' pins must move that net first. Listed in ``signoff/pending``.
- Seven mutant survivors (partition control 90 and 98; top 11, 17, 31 and
  control 90 and 99, run 33) have no test that catches them.
- The partition has spares (46 groups), but it is one master placed four
  times: a metal-only change of it changes all four lanes alike.
- The top's IR figures with the partitions are estimates, as at four beams.

Hand-off
--------

``make handoff`` builds every view of both levels from a clean checkout into
``build/handoff/``, and ``make signoff`` builds it before it signs off. The
folder's ``SHA256SUMS`` lists every file.

======================  ======================================  ==============================
View                    Top                                     Partition
======================  ======================================  ==============================
GDS                     ``larch_bf.gds``, partitions merged     ``larch_lane.gds``
LEF abstract            ``larch_bf.lef``                        ``larch_lane.lef``
Liberty                 ``larch_bf_{slow,typ,fast}.lib``        ``larch_lane_{slow,typ,fast}.lib``
Netlist                 ``larch_bf.v``                          ``larch_lane.v``
SPEF                    ``larch_bf_{slow,fast}.spef``           ``larch_lane_{slow,fast}.spef``
SDC, func and shift     ``larch_bf.{func,shift}.sdc``           ``larch_lane.{func,shift}.sdc``
Gray-bus report         ``gray_buses.rpt``, slow and fast       in the top's report
======================  ======================================  ==============================

- The abstracts and timing models of both levels are also committed in
  ``views/``, and each sign-off run checks them against the ones it has just
  built (sign-off check ``rebuilt``). The top's views are release 1.1's, from
  the ECO'd top; ``views/1.0/`` holds release 1.0's, which its own sign-off
  still checks. Release 1.4's base and ECO 2 have their top's views in
  ``build/handoff/spare/`` and ``build/handoff/eco2/`` (committed in
  ``views/spare/`` and ``views/eco2/``), beside release 1.1's partition.
  The 5-beam product's views of both levels are in ``build/handoff/b5/``
  (``make handoff-b5``: GDS, abstracts, timing models, netlists, SPEF and
  both modes' SDC) and committed in ``views/b5/``, and the revisions' in
  ``build/handoff/lp/`` and ``build/handoff/ar/``. Every one of these
  folders holds the Gray-bus report of its own routed top (release 1.8).
- The Liberty corners are the kit's slow (1.08 V, 125 C), typ (1.20 V, 25 C)
  and fast (1.32 V, -40 C). Each model is written in a session of its own
  corner, on that corner's extraction, from constraints without the driving
  cell of the inputs.
- The top's model covers all 339 signal ports. Its arcs refer to
  ``core_clk`` and ``lane_clk0`` to ``lane_clk3``. ``cfg_clk`` is generated
  inside, so the ``s_axil_*`` arcs refer to ``core_clk`` at its pin. The
  model holds the resets as recovery and removal checks; the 5.0 ns bound
  from each reset pin to its synchronizers cannot be written in Liberty, and
  the chip's constraints must carry it.
- The top's model was compared with flat timing of the routed hierarchy on the
  same extraction (``scripts/compare_model.sh``). Ports timed within the top
  agree within 7.4 ps at the slow corner and 2.4 ps at the fast one. Lane and
  scan ports, whose paths run through a partition's timing view, differ by up
  to 34.9 ps on setup, 31.6 ps on hold (the model optimistic) and 41.0 ps on
  clock-to-output at the slow corner, 13.7 ps at the fast one. Hold at the
  lane and scan ports from the model is an estimate, and the chip should keep
  50 ps of hold margin there or time the block flat.
- The top's abstract has its 339 signal pins on their edges and layers as
  placed and the VDD and VSS straps on TopMetal2 as supply pins. It obstructs
  Metal1 to TopMetal1 over the whole die. TopMetal2 carries only the straps,
  so it has no obstruction, and the chip's grid can reach the straps' ends
  across the margin.
- The SPEF files are the flow's own extraction with capacitance scaled by
  1.12 (slow) and 0.88 (fast), the same scaling that sign-off applies to the
  kit's nominal rules. The top's SPEF and netlist hold the partitions as
  instances, so flat timing takes both levels' files (``read_spef -path``
  for each partition).
- The SDC files are resolved on the routed level, with each port budget
  referred to a register of its clock tree.

Layout as built
---------------

The die is 3,059.04 x 1,499.40 um (4.59 mm2). The partitions stand in a row
along the north, each 724.80 x 1,243.62 um and R0, at x = 20.16, 784.80,
1,549.44 and 2,314.08 um and y = 223.02 um, with plain channels of 39.84 um.
The top's own logic and its three SRAMs fill a strip 204.12 um tall along
the south: the history at x = 428-665 um, block buffer 0 at 705-1,490 um and
block buffer 1 at 1,570-2,354 um, all on the south edge (run 07).

The top has 152 pins on the north edge, 185 on the south edge and 2 on the
west edge, all signal pins on Metal2 and Metal4 (north and south) or Metal3
(west):

==============================================  =====  ======================
Pins                                            Edge   x or y (um)
==============================================  =====  ======================
``lane0_*``, ``lane_clk0``                      N      x 727.68 to 736.32
``lane1_*``, ``lane_clk1``                      N      x 1,492.32 to 1,500.96
``lane2_*``, ``lane_clk2``                      N      x 2,256.96 to 2,265.60
``lane3_*``, ``lane_clk3``                      N      x 3,021.60 to 3,030.24
``core_clk``, ``core_rst_n``                    W      y 28.98, 31.50
``s_axil_*``, ``cfg_phase``                     S      x 20.64 to 418.08
``m_axis_*``, ``slot_*``                        S      x 1,490.40 to 1,519.20
``scan_*``, ``test_mode``                       S      x 2,364.00 to 3,036.96
==============================================  =====  ======================

- Each lane's 38 pins lie over the pin slot at the east end of its
  partition, in PHY order from west to east, and run 18.9 um straight to
  the partition's pins. Each data, K-flag and reset pin has one buffer in a
  row of cells along the north edge beside it; the lane clocks run
  unbuffered.
- The AXI4-Lite group sits west of the exponent history, the stream and slot
  group in the 80 um gap between the two block buffers at the centre, and the
  test ports east of block buffer 1.

Signals route on Metal1 to Metal5 at both levels. Metal5 also carries supply
straps over the SRAMs, TopMetal1 the straps of both levels and TopMetal2 the
top's supply pins. The partition's abstract obstructs Metal1 to TopMetal1
over its whole area, and the top's abstract obstructs Metal1 to TopMetal1
over the whole block. The three channels carry soft placement blockages, and
rows stop 10 um short of every SRAM and partition.

Power connection
~~~~~~~~~~~~~~~~

The block has one supply, VDD with VSS, at 1.20 V nominal, and the SRAMs'
array supply joins VDD inside. The supply pins are the top's TopMetal2
straps, 10 um wide in VDD and VSS pairs 6 um apart, a pair every 75.6 um,
which run east-west over the whole core. They reach the rails through the
TopMetal1 straps below and the partitions' TopMetal1 supply pins by vias.

The chip's grid must connect every strap at both its east and west end,
across the 20.16 um margin on TopMetal2, as the IR figures below assume.

Clocks
------

==============  ======================  =============  ===========================
Clock           Source                  Period         Uncertainty setup / hold
==============  ======================  =============  ===========================
``core_clk``    chip clock generator    7.518 ns       0.25 / 0.05 ns
``cfg_clk``     inside, core_clk / 2    15.036 ns      0.25 / 0.05 ns
``lane_clkN``   PHY N recovered clock   20 ns          0.6 / 0.05 ns
==============  ======================  =============  ===========================

``core_clk`` drives one ``sg13g2_buf_16`` at the pin, the root of the block's
own trunk. The SDC drives every input, clocks included, from an
``sg13g2_buf_4`` and sets no input transition. Into the root buffer that cell
gives about 0.06 ns at the slow corner, and the chip's driver should not be
slower.

The ``core_clk`` insertion must be balanced with the framer and the fabric
on the same root. The specification's limits are 5.1 ns of insertion and
0.8 ns of skew across the block, counted from the pin:

==========================================  ===================  ==========  ==========
Sinks                                       Insertion (ns)       Skew (ns)   Corner
==========================================  ===================  ==========  ==========
All ``core_clk`` sinks, both levels, flat   2.507 latest         0.448       slow
All ``core_clk`` sinks, both levels, flat   1.645 latest         0.322       typ
All ``core_clk`` sinks, both levels, flat   1.167 latest         0.256       fast
Top's ``core_clk`` port registers           2.141 mean           0.055       slow
``cfg_clk`` registers                       2.329 latest         0.064       slow
Partition's ``core_clk`` port registers     1.076 mean           0.049       slow
``lane_clkN`` sinks, flat                   0.678 latest         0.203       slow
==========================================  ===================  ==========  ==========

The earliest ``core_clk`` sink sees the edge 2.059 ns after the pin at the
slow corner. The figures count from the pin, partitions' registers included
(``scripts/clock_tree.sh``, run 09; the port registers' rows are run 08's,
which the ECO did not touch). The
lane clocks are asynchronous to ``core_clk`` and to one another. Each runs
straight from its pin into its partition's own tree (cap 4.6 ns, 0.5 ns).
The 0.6 ns setup uncertainty of a lane clock covers PHY period jitter up to
61 ps rms, as derived in the plan (section Lane clock uncertainty).

``cfg_clk`` is not a port. A clock gate passes every second ``core_clk``
pulse, and the AXI4-Lite slave runs on the result. ``cfg_phase``, a register
on ``core_clk``, is high in the core cycle that opens each ``cfg_clk``
period. A bridge on ``core_clk`` that samples ``cfg_phase`` high knows that
the next core edge is a rising edge of ``cfg_clk``, and drives and samples the
``s_axil_*`` ports only at those edges, two core cycles apart. Its own
constraints must state those paths as two-cycle paths.

Interface timing
----------------

The budgets below are the chip's side of each port. For ports on
``core_clk`` and ``cfg_clk`` they count from the mean clock arrival at the
block's port registers, so the chip's registers at the far end should be
clocked at that arrival (2.14 ns after the pin at the slow corner, run 08).
Any skew between the two is the chip's. Outputs are timed into 20 fF. The
last column gives the worst slack of each group in flat timing (slow corner
for setup, the worse corner for hold).

===================================  ============  ===========  ======  ===============================
Ports                                Clock         Outside max  min     Slack setup / hold (ns)
===================================  ============  ===========  ======  ===============================
``laneN_data``, ``laneN_k``          lane_clkN     8.0 ns       1.0 ns  +10.938 / +0.859
                                     at the pin
``m_axis_tdata/tvalid/tlast``        core_clk      3.4 ns       0.0 ns  +1.757 / +0.168
``m_axis_tready``                    core_clk      4.1 ns       0.0 ns  +0.317 / +0.190
``slot_strobe``, ``slot_beam_set``   core_clk      3.8 ns       0.0 ns  +2.070 / +0.204
``s_axil_*`` inputs                  cfg_clk       8.3 ns       0.0 ns  +4.114 / +0.168
``s_axil_*`` outputs                 cfg_clk       8.3 ns       0.0 ns  +4.451 / +0.185
``cfg_phase``                        core_clk      5.5 ns       0.0 ns  +1.040 / +0.160
``scan_in``, ``scan_out``            chain clock   2.0 ns       0.0 ns  shift mode, within the figures
                                                                        below
===================================  ============  ===========  ======  ===============================

- The lane window is referred to ``lane_clkN`` at the block's pin, so it
  includes any skew between the PHY's clock and data routes. The lane pins
  and their clock sit within 9 um of each other and should be routed from
  the PHY as one group.
- A minimum of 0.0 ns means that the chip covers its own hold time and its
  clock skew to the block.
- The resets need no timing relation to any clock. The block bounds each at
  5.0 ns from its pin to its synchronizers.
- ``scan_en`` and ``test_mode`` are static and must be 0 in functional mode.

In run 09 every timing check of the sign-off passed at both levels and on
the ECO'd top, port budgets included, in both modes at the slow, typical
and fast corners. Flat timing of both levels gave +0.317 ns setup and
+0.053 ns hold in ``func``, and +3.992 ns and +0.053 ns in ``shift``.

Resets
------

Each reset is asserted asynchronously, may be released at any time and is
synchronized in every domain that it reaches. Each must stay low for at
least 200 ns with the clocks running (specification, section Resets).

- ``core_rst_n`` clears the core and ``cfg_clk`` domains of both levels and
  the lane side of every elastic buffer. It clears the stream, the registers,
  ``CTRL.ARM``, the active half and the beam set. Weights in the SRAMs are
  kept.
- ``laneN_rst_n`` clears lane N's writer, elastic buffer and reader, in both
  domains, and nothing else. The core keeps running, the top sees the lane's
  fault and hunts, and configuration, weights and stream are untouched.
- After ``laneN_rst_n`` rises, with ``core_clk`` running, the first lane word
  that the block takes is the one at the fifth rising edge of ``lane_clkN``;
  the words at edges 1 to 4 are dropped (specification, section Resets). The
  200 ns minimum covers those five lane cycles, with margin, also while a
  PHY's recovered clock runs slow as it locks, down to 40 MHz.

While the logic behind a port is in reset, the port accepts nothing. The
AXI4-Lite ready signals and ``m_axis_tvalid`` are low, slot strobes are
ignored and lane words are dropped.

The lanes realign by themselves after every reset and every hunt. A hunt
also follows a lane fault, a buffer above 192 words and markers that
disagree in lockstep. All lanes converge on one marker within one marker
period plus the lane skew, about 8.3 us at the 128-instant period used in
the bench. The block in progress is discarded, and the packets of the first
stored block afterwards carry the discontinuity bit (header bit 7). The
PHYs must keep the marker period at least 128 instants. Lane skew up to 48
lane words (0.96 us) is covered by the bench.

Software
--------

Registers, the weight window and the outcome of colliding requests are given
in the interface specification (sections Registers and Where requests meet).
``ID`` reads 0x4C42_0104 on release 1.1, the 150 MHz grade and the spared
base, 0x4C42_0204 on ECO 2 and the low-power and area-recovered revisions,
and 0x4C42_0205 on the 5-beam product.

Weights are loaded into the inactive half while traffic runs:

1. Read ``STATUS.HALF``. The inactive half is the other one, bit 7 of the
   bank word address.
2. Write the new words of that half in every partition and bank, at
   0x8000 + N x 0x1000 + bank x 0x400 + word x 4.
3. Set ``CTRL.ARM``. The next ``slot_strobe`` swaps the halves of all four
   partitions at the same instant boundary and clears ``ARM``, so
   ``CTRL.ARM`` reading 0 shows that the swap was taken.

A weight access waits for a cycle in which its MAC does not read the bank.
While a backlog of up to 64 words drains from the elastic buffers, the MACs
are busy in every cycle. That is 21.3 instants drained at
16.625 - 15.36 = 1.27 Minstant/s, so one access can take about 17 us. The
slave serves one access at a time, so a register access behind it waits as
well. The AXI4-Lite master therefore needs a long timeout. The bench allows
30 us (2,000 ``cfg_clk`` cycles).

``core_clk`` may stop while the lanes run, for up to 1.25 us in all until the
backlog that a stop leaves has drained (16.8 us at 133 MHz, 6.3 us at
150 MHz). Within that bound no word is lost, the block stays aligned, and the
64-word wait above holds; slot strobes take effect up to 19 instants late
while the backlog drains. A longer stop makes the top hunt (past 3.0 us) and
overflows the earliest lane (past 4.4 us), and a stop while the block aligns
can delay alignment by a marker period. The interface specification, section
"A stopped core_clk", gives the figures.

- ``DROPS`` counts blocks dropped because both block buffers were full when
  a block completed (the stream consumer stalled). A write with
  ``wstrb[0]`` set clears it.
- The header's block sequence number counts blocks from 0 after reset,
  dropped blocks included, so a gap shows a drop. A block cut short by a
  hunt takes no number.
- ``HUNTS`` reads 0 after a core reset and through the first alignment.
  Unmapped addresses read 0 and ignore writes, and every response is OKAY.

Test
----

Both levels are full scan. The 14 chains follow the clock domains and
enter and leave on ``scan_in[13:0]`` and ``scan_out[13:0]``:

=========================  ==========================================  ===========
Bits                       Chain                                       Flops
=========================  ==========================================  ===========
3N                         ``u_laneN``, ``lane_clkN``                  97
3N+1, 3N+2                 ``u_laneN``, ``core_clk``                   1,061, 1,060
12                         top, ``cfg_clk`` then ``core_clk``          1,077
13                         top, ``core_clk``                           1,075
=========================  ==========================================  ===========

The lengths are those that the scan shift simulation of the routed netlists
counted through every chain (run 09). The ECO of release 1.1 added one flop
to chain 12.

- In shift every clock pin, the four lane clocks included, runs at 20 MHz
  in phase, with ``scan_en`` and ``test_mode`` at 1 and every reset held
  high. One load of the longest chain takes 1,077 x 50 ns = 53.9 us.
- ``scan_en`` holds every clock gate open, so ``cfg_clk`` equals
  ``core_clk`` in shift. ``test_mode`` bypasses every reset synchronizer.
- ``scan_en`` reaches the 11,201 scan multiplexers and clock-gate enables of
  both levels through a deep buffer tree, which neither mode times because
  both hold it constant. Launched at a shift clock edge, its latest arrival is
  8.263 ns at the slow corner and 3.334 ns at the fast one, with 41.3 ns of
  slack to the next edge at 20 MHz (``scripts/scan_enable.sh``). The tester
  must therefore allow one shift-clock cycle after ``scan_en`` changes before
  the next clock edge, and no more.
- Chain 12 passes from its ``cfg_clk`` flops to its ``core_clk`` flops
  through the lockup latch ``scan_lockup_12``. No chain mixes lane and core
  clocks, and no chain ends on a synchronizer's first stage.

The shift mode SDC defines every clock at 50 ns with the functional
uncertainties, holds ``scan_en``, ``test_mode``, ``core_rst_n`` and
``laneN_rst_n`` at 1 and keeps the functional port budgets. The scan ports
take 2.0 ns outside against their chain's clock. There is no capture mode
of its own.

Power
-----

In run 09 the sign-off's power check on the bench's workload, at the typical
corner (1.20 V, 25 C), gave 20.8 mW for each partition and 96.4 mW for the
block with its four partitions, about 80 mA.

The static IR-drop limit of 3.0% is divided between the levels, since their
drops add:

==================  ==============  ========================  ==============================
Level               Limit           VDD / VSS (run 09)        Basis
==================  ==============  ========================  ==============================
``larch_lane``      2.0% (24 mV)    0.075% / 0.072%           sign-off, workload power
``larch_bf``        1.0% (12 mV)    0.302% / 0.307%           estimate, own script, with the
                                                              partitions' workload power
``larch_bf`` alone  1.0%            0.092% / 0.087%           sign-off, the top's own cells
Both levels         3.0% (36 mV)    0.402% / 0.377%           estimate, the two added
==================  ==============  ========================  ==============================

Estimates
---------

These figures rest on an abstract or on a model that does not match the
kit's cells, and are estimates wherever they appear:

- Timing of the top in sign-off: the partitions are timed through their
  timing views (an abstract), so paths inside a partition are left out there.
  Flat timing of both netlists (``scripts/flat_timing.sh``) covers them.
- Arcs of the top's timing model on lane and scan ports (see Hand-off).
- IR drop of the top with its partitions and of both levels together: each
  partition's power is spread over its area as an estimate, since the top sees
  only its abstract.
- Every fast-corner figure that involves an SRAM (hold into and out of the
  SRAMs, fast-corner insertion and skew where an SRAM clock pin is a sink):
  the kit characterizes its SRAMs' fast models at -55 C, the cells at -40 C.
- No figure rests on a typical-only SRAM model: every SRAM has slow, typical
  and fast Liberty in the kit.

Release 1.6: low-power revision
-------------------------------

The low-power revision (``larch_lane_lp``, ``larch_bf_lp``) is a drop-in for
release 1.4's ECO 2: the same die, partition outline and places, pins, pin
order and TopMetal2 straps as release 1.1, and the same function, registers
and port timing. It draws 79.83 mW for the block on the top's workload
against ECO 2's 97.35 mW, and 16.32 mW a partition on the partition
bench's protocol run against 20.80 mW (run 27). Both levels have SIGNOFF
PASS (run 27). Figures below are from run 27.

What differs at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in names, widths, clocks, budgets or pins: the pin maps against
release 1.1 (``runs/reports/pin_map_larch_bf_lp.txt`` and
``pin_map_larch_lane_lp.txt``, generated by ``scripts/pin_map.py``) show
the same pins on the same edges in the same order at both levels. ID reads
0x4C420204, as on ECO 2, so software cannot tell the two products apart.
The one change that software may see is shorter: a weight access is no
longer held back by the MACs' reads in every instant, only by a fill, the
first instant after a core reset, a swap or a beam-set change (at most 10
core cycles). Where a weight write meets a fill or a held word, the outcome
is as before: an instant in progress may use the old or the new word, and
later instants use the new (interface specification, section Low-power
revision).

Power by class
~~~~~~~~~~~~~~

Typical corner, sign-off's figures and the split of runs 26 and 27.

==================================  ===========  ===========
Item (mW)                           Release 1.4  Release 1.6
==================================  ===========  ===========
Partition, protocol run             20.80        16.32
  weight banks (two)                4.29         0.10
  elastic buffer                    1.54         1.53
  clock tree and gates              2.71         2.92
  registers                         8.55         7.96
  logic                             3.71         3.83
Top's own cells, workload           14.14        14.54
Block (top and four partitions)     97.35        79.83
Partition under the top's workload  18.84        15.15 (estimate)
==================================  ===========  ===========

The top's own power grows by 0.40 mW: the 415 buffers that the top now
puts beside the partition outputs, and their share of the clock tree.

Views and their departures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' abstracts and timing models at three corners are in
``views/lp/``, and ``make handoff-lp`` builds GDS, netlists, SPEF and the
SDC of both modes in ``build/handoff/lp/``. The partition's views are made
as the 5-beam partition's (each data input pin at the load that a
``sg13g2_buf_2`` meets, each clock pin at its driver's, output ports
driven by ``sg13g2_buf_4``). Against the routed top's netlist they depart
as follows (``scripts/view_slews.sh --context 1``):

- Clock taps and output setup: within 1.2 and 3.6 ps.
- Output hold at ``wgt_rdata[5]`` and ``wgt_rdata[16]``: 12.1 ps
  optimistic at the slow corner, the same in every lane.
- Input hold at ``wgt_wdata``, ``wgt_strb`` and ``wgt_bank``: up to
  18.2 ps optimistic, and the deskew ports up to 166 ps pessimistic, from
  the clock path that the partition's registers share, which a view cannot
  credit.

Every pin beyond the limits has at least 1.128 ns of flat setup slack and
1.505 ns of flat hold slack. Flat timing, not the views, signs off the
paths through these pins. The top's own model agrees with flat timing
within 35.8 ps (``scripts/compare_model.sh`` on the revision's own
hand-off, release 1.8; the comparison made for release 1.6 read release
1.1's).

Open items
~~~~~~~~~~

- The view departures above (``view_context_larch_bf_lp``).
- The strip's global-route overflow: 640 tracks at the flow's draw and 303
  to 523 at four others, against 416 (``overflow_larch_bf_lp``). Detailed
  routing is clean.
- One net over spare group g14 on Metal2 (``spare_larch_bf_lp``), so a
  later metal change at that group must route around it.
- The top's own power is 0.40 mW over ECO 2's.

Releases 1.7 and 1.8: area-recovered revision
---------------------------------------------

The area-recovered revision (``larch_lane_ar``, ``larch_bf_ar``) is a
drop-in for releases 1.4 and 1.6: the same die, partition outline and
places, pins, pin order and TopMetal2 straps as release 1.1, and the low-power
revision's function and port timing, cycle for cycle. Its partition
starts at 49.93% utilization in release 1.1's outline (the low-power
revision 57.2%) and ends the flow with 270,620 um2 of cells (337,168). It
draws 14.72 mW a partition on the protocol run and 73.30 mW for the block
(16.32 and 79.83 mW). Release 1.8 ships it with two repairs (section
Release 1.8) on a new layout of both levels, which has SIGNOFF PASS at both
(run 33); figures below are from run 33 unless noted.

What differs at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing: names, widths, clocks, budgets, pins and pin order are as in
releases 1.4 and 1.6 (``runs/reports/pin_map_larch_bf_ar.txt`` and
``pin_map_larch_lane_ar.txt``, equal to the low-power revision's maps). ID
reads 0x4C420204, as on both, so software cannot tell the products apart.
The partition's outputs were compared per cycle with the low-power
revision's over the locked benches' runs, and matched: every output with the
AGC change alone, and the partial sums and weight ports with all changes
together. The comparison harness stands outside the repository, so this is
a record of runs 30 and 31, not a check that CI repeats. A block's AGC
decision shows at ``stat_agc_shift`` 12 core cycles after the go of its last
instant, as in release 1.6, and a weight access waits for a fill as before.

Area and power by class
~~~~~~~~~~~~~~~~~~~~~~~

Cell area from ``scripts/area_units.py`` (runs 29 and 31, release 1.7's
layout), power and the end-of-flow areas from sign-off at the typical
corner (run 33).

==================================  ===========  ===========
Item                                Release 1.6  Release 1.8
==================================  ===========  ===========
Partition cells, synthesized (um2)  312,766      248,081
  scan flops                        170,472      147,616
  arithmetic                        89,209       44,578
  selection and other logic         32,007       43,227
  clock gates                       5,059        3,177
  buffers of synthesis              16,005       9,469
Partition cells, end of flow (um2)  337,168      270,620
Top's own cells (um2)               225,535      227,098
Partition, protocol run (mW)        16.32        14.72
Top's own cells, workload (mW)      14.54        14.43
Block (top and four partitions)     79.83        73.30
==================================  ===========  ===========

The top's own cells grew by 1,563 um2: more hold and repair buffers on the
revision's partition views. Their power did not grow. The synthesized split
above the end-of-flow line is release 1.7's; the repairs add a register and
a gate to the top and take the reset off 20 registers a partition.

Layout
~~~~~~

In the top, the TopMetal1 strap pairs over the strip under lanes 0 and 1
stand at 151.2 um, twice release 1.1's pitch, and the pair between lanes 0
and 1 stays. The TopMetal2 straps, which are the block's supply pins, are
release 1.1's. The spare groups are those of the base; their tie nets are
routed first, and no other net crosses a group on Metal1 or Metal2, so a
later metal-only change reaches every spare pin.

Views and their departures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' abstracts and timing models at three corners are in
``views/ar/``, and ``make handoff-ar`` builds GDS, netlists, SPEF and the
SDC of both modes in ``build/handoff/ar/``. The partition's views are made
as the low-power revision's. Against the routed top's netlist
(``scripts/view_slews.sh --context 1``):

- Clock taps within 1.3 ps.
- Deskew ports up to 131.1 ps pessimistic, and the weight inputs and slot
  strobe up to 28.4 ps optimistic for hold, from the clock path that the
  partition's registers share, which a view cannot credit.
- Output setup within 4.8 ps.

Every pin beyond the limits has at least 1.671 ns of flat setup slack and
0.810 ns of flat hold slack. Flat timing, not the views, signs off the
paths through these pins. The top's own model agrees with flat timing
within 9.3 ps. The partition's abstract gives each pin's gate area on every
layer (release 1.8), so a chip's antenna check counts the chip's wires into
the partition's pins.

Open items
~~~~~~~~~~

- The view departures above (``view_context_larch_bf_ar``).
- The strip's global-route overflow: 312 tracks at the flow's draw, and
  1717, 497, 219 and 168 at four others, against 416
  (``overflow_larch_bf_ar``). Detailed routing is clean.
- The top's own cells are 1,563 um2 over the low-power revision's.

Release 1.8: repairs
--------------------

Release 1.8 ships the area-recovered revision and the 5-beam product with
two repairs in the RTL and one in the hand-off. Ports, registers, ID, pins,
outlines and port timing are unchanged, so software cannot tell a repaired
block from the earlier one by its registers.

- A core reset keeps every weight bank word, even when it asserts during a
  weight write. The bank's enables clear at the first ``core_clk`` edge
  that samples the reset low, and its address has no reset, so no macro
  pin moves between clock edges. A write that the reset meets completes at
  its own address or does not happen. In earlier releases such a write
  could land in word 0 of the bank (half 0, beam set 0, antenna 0 of beam
  2k) or at a mix of both addresses, with nothing to report it. Software
  that drives releases 1.1 to 1.7 should write the weights again after any
  core reset that may have met a weight write.
- After a hunt, the first block of the new alignment is dropped only if
  both block buffers are still full when its first samples arrive. Earlier
  releases decided at the hunt, so a stream that stalled before the hunt
  and recovered before the lanes realigned lost block 0, counted in
  ``DROPS``, and the first packets carried the next block's number.
- Each hand-off folder (``build/handoff/ar``, ``b5``, ``lp``, ``spare``,
  ``eco2``, and release 1.1's) holds ``gray_buses.rpt``, the per-instance
  Gray-bus report of the routed top it ships, at the slow and fast corners,
  listed in its ``SHA256SUMS``.

The products of releases 1.1 to 1.6 are not shipped again and keep both
faults. Release 1.8's figures are in the sections on the two products
above.
