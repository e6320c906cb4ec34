Larch-BF plan
=============

Larch-BF is built as two hardened levels. The lane partition ``larch_lane`` is
hardened once and placed four times, as ``u_lane0`` to ``u_lane3`` from west to
east in PHY order, in a row along the north of the die. The top, ``larch_bf``,
fills a strip along the south with the combiner, normalizer, packer,
configuration slave and its three SRAMs. Lane data enters at the north edge on
four recovered clocks, flows south through each partition on the core clock and
leaves at the centre of the south edge on AXI4-Stream.

Macro sizes below are the SIZE lines of the kit's LEF files and macro timing is
the kit's slow-corner Liberty (1.08 V, 125 C), both under
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. Layer pitches, sheet resistances
and cell delays are from the standard-cell library's technology LEF and slow
Liberty. Figures that rest on a cell-count or power assumption are marked as
estimates.

Rates
-----

=============================  ==========================================  ==============================
Item                           Derivation                                  Figure
=============================  ==========================================  ==============================
Lane payload                   4 antennas x 24 bits = 96 bits a sample     3 words an instant,
                               instant                                     3 x 15.36 = 46.08 Mword/s of
                                                                           50 (92.2%)
Core budget                    8 cycles of 7.518 ns an instant             133 / 8 = 16.625 Minstant/s,
                                                                           8.2% above 15.36
Average instant spacing        133 / 15.36                                 8.66 core cycles
Products per MAC               4 antennas x 2 beams                        8 complex products an instant,
                                                                           one a cycle
Stream                         1 + 16 x 18 / 32 = 10 words a beam block,   2.5 words an instant,
                               4 x 10 / 16 words an instant                38.4 of 133 Mword/s (29%)
=============================  ==========================================  ==============================

The remaining 3.92 Mword/s of a lane carry idle fill and markers. The core
budget is set by the MACs. A partition needs 4 x 4 = 16 complex products an
instant, and with one MAC per two beams each MAC forms 8 of them in the 8
cycles. The 0.66 spare cycles of an average instant are the cycles in which
weight accesses reach the banks.

At BEAMS = 3 and 5 the last MAC serves one beam and is busy only 4 cycles an
instant. The budget therefore stays 8 cycles at every BEAMS value. The stream
load follows BEAMS x 10 / 16 words an instant, 22% at 3 beams and 36% at 5.

The 8-cycle spacing shows only while every elastic buffer already holds the
next instant: in steady traffic the releases follow the lanes (65.1 ns an
instant), and the core waits. The bench's workload run measures it by
stopping ``core_clk`` for 1.2 us while every lane runs at its specified rate,
which leaves 18.4 instants in each buffer. The backlog drains by
1 - 60.14 / 65.1 = 0.076 instant a release at 7.518 ns and by
1 - 52.96 / 65.1 = 0.186 at the 150 MHz grade's 6.62 ns, so it lasts about
240 and 99 releases; the run measures three pairs of headers within the
first 80 releases after the resume, and lets the backlog drain before its
next slot strobe. The interface specification bounds such a stop.

Partitions and sizes
--------------------

``BEAMS`` (3 to 5, planned 4) sets the number of MACs and weight banks in each
partition, ceil(BEAMS/2), and the shape of the top's history and block buffers.
The memory wrappers pick the macros:

=====  ===========  ====================  ====================  =====================  ======
BEAMS  MACs, banks  Bank macro            History               Block buffers          SRAMs
=====  ===========  ====================  ====================  =====================  ======
3      2            1P 256x32             1P 256x16 (12 bits)   2 x 1P 64x64 (48)      15
4      2            1P 256x32             1P 256x16 (16 bits)   2 x 1P 64x64 (64)      15
5      3            1P 256x32             1P 256x32 (20 bits)   2 x 1P 256x64 (80)     19
=====  ===========  ====================  ====================  =====================  ======

The history holds 4 bits per beam a word, and a block buffer one entry per beam
and instant of a 16-instant block. The counts in parentheses are the bits or
entries used. At 5 beams the 256x64 is the smallest kit macro of 64-bit words
with at least 80 entries. Each partition always holds one two-port 256x32
elastic buffer, and at 5 beams a third bank, which gives 4 x 4 + 3 = 19
SRAMs.

We size the levels from a cell estimate of 16 um2 a cell, scan flops included:

=====================  =========  ===============  ========  ==================
Level                  Cells      Cell area (um2)  Macros    Macro area (um2)
=====================  =========  ===============  ========  ==================
``larch_lane``         17,000     272,000          3         195,244
``larch_bf`` own       11,000     176,000          3         129,105
Whole block            79,000     1,264,000        15        910,080
Measured               see runs/
=====================  =========  ===============  ========  ==================

The first synthesis gives cell counts and the first placement the placed cells,
and both replace these estimates. BEAMS is then set within its range to come
nearest to 79,000 placed cells, and the floorplan below is redone for that
value.

Memories
--------

==========================  ===================================  ==================  ==================  =============================
Instance                    Macro                                Clock               Size (um)           Use
==========================  ===================================  ==================  ==================  =============================
``u_laneN`` elastic buffer  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  A lane_clk,         702.83 x 136.97     lane words
                                                                 B core_clk
``u_laneN`` bank 0, 1       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  core_clk            416.64 x 118.78     weights, one bank per MAC
top exponent history        ``RM_IHPSG13_1P_256x16_c2_bm_bist``  core_clk            236.80 x 118.78     per-beam sample exponents
top block buffer 0, 1       ``RM_IHPSG13_1P_64x64_c2_bm_bist``   core_clk            784.48 x 64.36      ping-pong beam blocks
top block buffer (5 beams)  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  core_clk            784.48 x 118.78     replaces the 64x64
==========================  ===================================  ==================  ==================  =============================

The macro area of a partition is 702.83 x 136.97 + 2 x 416.64 x 118.78 =
195,244 um2, and of the top 236.80 x 118.78 + 2 x 784.48 x 64.36 =
129,105 um2. Every SRAM sits behind a wrapper that ties ``A_DLY`` (and
``B_DLY``) to 1 and holds the BIST inputs inactive. In every macro the signal
pins lie along one long side, with the data bits spread over its whole length
and address, control and clock pins in the middle (x = 315 to 387 um on the
two-port macro).

The read data leaves a macro 5.1 to 5.4 ns after its clock at the slow corner,
so every read port feeds a register placed at the macro's pin edge with no logic
in between. The figures below are from the slow Liberty at 0.19 ns clock slew
and 10 fF load. The path adds 5% late derate, 0.05 ns of wire, 0.30 ns setup of
the scan flop and 0.05 ns of derate on the clock path that launch and capture
do not share, against 7.518 - 0.25 = 7.268 ns.

============  ======================  ===========  =========
Macro         Clock to output (ns)    Path (ns)    Left (ns)
============  ======================  ===========  =========
2P 256x32     5.35                    6.01         1.26
1P 256x32     5.22                    5.88         1.39
1P 256x16     5.08                    5.74         1.53
1P 64x64      5.24                    5.90         1.36
1P 256x64     5.24                    5.90         1.37
============  ======================  ===========  =========

Floorplan
---------

Utilization is (standard-cell area + macro area) / available core area. For
the top the available area is its core less the partitions and the channels
between them. Both levels start at 52%.

The partition's width is set by its elastic buffer. The buffer's 702.83 um plus
a 15 um lane slot, rounded up to the site grid, gives a core 718.08 um wide
(1,496 sites of 0.48 um) with a slot of 15.25 um. The core area is
(272,000 + 195,244) / 0.52 = 898,546 um2 and the height
898,546 / 718.08 = 1,251.3 um, rounded up to 332 rows of 3.78 um, 1,254.96 um
(51.8%). A margin of seven sites and one row keeps the supply rails off the
outline, so that only the TopMetal1 straps become pins. The outline is then
724.80 x 1,262.52 um.

The partition row is 4 x 724.80 + 3 x 40 = 3,019.2 um wide. The top needs
(176,000 + 129,105) / 0.52 = 586,741 um2, which on that width is a strip
194.3 um tall. We take 52 rows, 196.56 um (51.4%). With a 20 um margin all
round for the pins and one row of 10.08 um with 3.78 um above it along the
north edge, where each lane port gets its buffer next to its pin, the die is
3,059.2 x (20 + 1,262.52 + 196.56 + 10.08 + 3.78 + 20) = 3,059.2 x 1,512.9 um,
2.02 : 1. As built the partition came out 1,243.62 um tall (run 01), and the
die is 3,059.04 x 1,499.40 um.

At 5 beams the macros alone add (244,732 - 195,244) / 0.52 / 718.08 = 133 um
to the partition and (235,850 - 129,105) / 0.52 / 3,019.2 = 68 um to the
strip, before the third MAC's cells. The die would then grow to at least
3,059.2 x 1,699 um (1.8 : 1), so the 5-beam derivative widens the partition
instead (section 5-beam derivative).

The channels between partitions are 39.84 um (83 sites, so that every
partition sits on the top's tracks) and carry only buffers and the
straps of the supply grid. Rows stop 10 um short of every SRAM, which keeps its
pin edge free for routing, and of every partition in the top. Every SRAM is
placed R0 or MX. Their Metal4 supply pins then run north-south, under the
east-west Metal5 straps that cross them. R90 and R270 would turn the pins
parallel to the straps, and MY and R180 would reverse the bit order along the
pin edge. All four partitions are placed R0.

Partition
~~~~~~~~~

- The elastic buffer sits flush with the north-west corner, R0, with its pins
  facing south. The buffer blocks Metal1 to Metal4 over its whole width, so no
  signal crosses it north-south.
- The 38 lane pins (``lane_data``, ``lane_k``, ``lane_clk``, ``lane_rst_n``)
  enter on the north edge in the 15.25 um slot east of the buffer, on Metal2
  and Metal4. That is 19 pins a layer on the slot's 31 tracks a layer. They
  run down the slot to the writer's input registers just below the buffer's
  east end.
- The writer, the deskew reader and the AGC sit below the buffer. The Gray
  pointer launch registers and first synchronizer stages sit at the buffer's
  address pins in the middle of its south face.
- Bank 0 sits in the south-west corner of the core and bank 1 40 um above it,
  both MX with their pins facing north. The 40 um channel holds bank 0's read
  registers, and the MACs sit east of and above the banks. At 5 beams bank 2
  follows 40 um above bank 1.
- The south-edge ports lie east of the banks and their halo, from about
  x = 430 to 720 um of the outline. They are 169 pins on about 290 um (1.7 um
  a pin on Metal2 and Metal4). The ``core_clk`` pin is at the west end of that
  row, nearest the partition's centre line. Every port but ``core_rst_n``, ``scan_en`` and ``test_mode`` is
  registered within about 50 um of its pin.

Top strip
~~~~~~~~~

Die coordinates, x from the west edge:

- ``u_lane0`` to ``u_lane3`` span x = 20-745, 785-1,510, 1,550-2,274 and
  2,314-3,039 um. Their port rows lie at about 450-740, 1,215-1,505,
  1,980-2,270 and 2,744-3,035 um.
- The pair adder of ``u_lane0`` and ``u_lane1`` sits between their port rows
  (about x = 740-1,215 um), and that of ``u_lane2`` and ``u_lane3`` between
  theirs (about 2,270-2,744 um). The deskew combine and the slot registers
  sit at the centre, x = 1,530 um, and the packer between the history and the
  centre (its registers' median at x = 1,025 um in run 07).
- Block buffer 0 spans x = 705-1,490 um and buffer 1 x = 1,570-2,354 um, both
  MX on the south edge. The 80 um gap between them, under the centre channel,
  holds the 35 ``m_axis_*`` pins and the 5 ``slot_*`` pins.
- The 256x16 history sits MX at the west end of that row (x = 428-665 um),
  40 um west of buffer 0, on the packer's side of the centre. At the east end
  (x = 2,394-2,631 um, up to run 06) it drew the normalizer east and the
  packer's exponent reads back across the centre, and global routing
  overflowed 2,646 against 416 now (run 07). At 196.56 um the strip cannot
  stack it over a buffer (196.56 - 118.78 - 64.36 = 13.4 um would remain).
- The two block buffers cannot be stacked either, pins facing across a
  channel, which would put both pins of every data bit at one x. The upper
  one would cover Metal1 to Metal4 under the pin rows of ``u_lane1`` and
  ``u_lane2``, and global routing overflowed 8,226 (run 07).
- The AXI4-Lite slave, its registers, the ``cfg_clk`` divider and the reset
  synchronizers sit near ``core_clk`` and ``core_rst_n`` on the west edge at
  the south-west corner. The 114 ``s_axil_*`` pins and ``cfg_phase`` lie on the
  south edge west of the history (x = 20.6-418.1 um). The scan and test pins
  lie east of buffer 1 (x = 2,364-3,037 um).
- Each lane's 38 pins sit on the north edge directly above its partition's slot
  and reach the partition's pins through the 20 um margin.

The top has 152 north, 185 south and 2 west pins. Each floorplan is a script
that finds macros and pins by query and places them by these rules.

Routing across the centre
~~~~~~~~~~~~~~~~~~~~~~~~~

Every top net runs in the strip, since a partition blocks Metal1 to Metal5 over
its area. Across the strip the horizontal layers are Metal3 and Metal5, at
0.42 um pitch. Metal1 is left to the cells, and Metal2 and Metal4 run
north-south. The narrowest section is over buffer 1 at the east edge of the
centre gap. Above the buffer 196.56 - 64.36 = 132.2 um remain, or 314 tracks a
layer and 628 on both. Over the buffer Metal1 to Metal4 are blocked and Metal5
carries its straps, and we count no tracks there. We take 70% as usable for
long nets and leave the rest to local nets, the buffer's pin access and the via
stacks of the TopMetal1 straps, which gives 440 tracks.

The nets crossing that section, with the final adder and packer just west of
it and the normalizer at the west end:

===============================================================  ====
Bus                                                              Nets
===============================================================  ====
East pair sum (2 x 25 data, 4 exponent, 3 beam, valid)           58
Normalizer to buffer 1 (52 data, 6 address, enable)              59
Buffer 1 to the packer (6 address, enable, 52 data)              59
Weight request (47) and two partition selects                    49
Weight read data (32) and two acknowledges                       34
``dsk_*`` of two partitions (6), ``dsk_go``, ``dsk_hunt``        8
``slot_*`` to two partitions                                     6
``stat_*`` of two partitions                                     22
Core reset, ``scan_en``, ``test_mode``                           3
Top scan chains                                                  4
Total                                                            302
===============================================================  ====

That is 69% of the usable tracks. Adding the partial sums in pairs next to the
partitions and gathering the read data on one AND-OR bus keep it there. With
both east partial sums (2 x 56) and two read-data returns crossing, the count
would be 388, 88% before any local net.

As built (run 07), 453 nets cross the centre line at global route, more than
the 302 counted above, since repair buffers, the stream's entries and local
nets near the stream pins cross too. Routed, Metal3 carries a wire on 46% of
its tracks across the centre and Metal5 on 38%. Over buffer 0 at
x = 1,400 um, where Metal3 keeps only the tracks above the buffer, Metal3 uses
58% of those and Metal5 43% (``scripts/strip_usage.py``). The busiest band is
the top 20 um of the strip, under the partitions' pin rows.

Clocks
------

==============  ===================  ==========  ==========  =================  ==========================================
Clock           Source               Func (ns)   Shift (ns)  Uncertainty (ns)   Reaches
                                                             setup / hold
==============  ===================  ==========  ==========  =================  ==========================================
``core_clk``    west pin, at the     7.518       50          0.25 / 0.05        everything but the writers
                south-west corner
``cfg_clk``     clock gate on        15.036      50          0.25 / 0.05        AXI4-Lite slave and registers
                ``core_clk``
``lane_clkN``   north pins, one      20          50          0.6 / 0.05         writer, buffer port A, read-pointer
                per lane                                                        synchronizer
==============  ===================  ==========  ==========  =================  ==========================================

Inside a partition the lane clock's pin is ``lane_clk``.

The 150 MHz grade runs ``core_clk`` at 6.666 ns and ``cfg_clk`` at 13.332 ns
(a 3.333 ns high phase), with the same shift clocks and uncertainties. Its
core budget is 8 cycles of 6.666 ns, 18.75 Minstant/s, 22% above 15.36. Its
partition's deskew ports give the top 5.0 ns (run 10); the specification's
Speed grades section lists the rest.

``cfg_clk`` is the output of a clock-gate cell enabled in every second core
cycle, defined with ``create_generated_clock -source core_clk -edges {1 2 5}``.
It rises with core edge 1, falls with edge 2 and rises again with edge 5, so its
period is 15.036 ns with a 3.759 ns high phase. Paths between ``cfg_clk`` and
``core_clk`` are timed as synchronous. In shift mode ``scan_en`` holds the gate
open, and the shift constraints define ``cfg_clk`` as ``core_clk`` divided by
one.

Lane clock uncertainty
~~~~~~~~~~~~~~~~~~~~~~

The 0.6 ns setup uncertainty of ``lane_clk`` covers the period jitter of the
PHY's recovered clock and the jitter that supply noise adds in the clock tree.
As in Estimating Reliability and Throughput of Source-synchronous
Wave-pipelined Interconnect (section Computing bit-error rates), we take the
jitter of each stage as independent and add the deviations root-sum-square,
sigma_total = sqrt(sum of sigma_i^2). The figures are assumptions, not
measurements:

- PHY recovered clock, period jitter 40 ps rms.
- Clock tree, 14 stages for the 2.0 ns budget at about 0.15 ns a stage, each
  4 ps rms from fast supply noise. One pass gives sqrt(14) x 4 = 15.0 ps. The
  launch and capture edges pass the tree independently, so
  sqrt(2) x 15.0 = 21.2 ps.
- Together sqrt(40^2 + 21.2^2) = 45.3 ps rms.

For a failure probability below 1e-20 per edge, the level that the same
document sets for real designs (section Overview), the window is
9.26 x 45.3 ps = 0.42 ns. That leaves 0.18 ns of the 0.6 ns (30%) as margin.
With the same tree, 0.6 ns holds for PHY jitter up to 61 ps rms.

Clock trees
~~~~~~~~~~~

==============================  =========  ==========  ==========================
Tree                            Insertion  Skew        Cap across the block
==============================  =========  ==========  ==========================
``core_clk`` trunk in the top   2.0 ns     0.3 ns
``core_clk`` in a partition     2.0 ns     0.35 ns     5.1 ns insertion, 0.8 ns
                                                       skew, measured flat
``lane_clk``, pin to leaves     2.0 ns     0.3 ns      4.6 ns, 0.5 ns
==============================  =========  ==========  ==========================

The trunk runs from the ``core_clk`` pin to the partitions' clock pins and the
top's leaves, and its skew counts between partition pins and top leaves.

The ``core_clk`` budgets add to 2.0 + 2.0 = 4.0 ns of the 5.1 ns cap and
0.3 + 0.35 = 0.65 ns of the 0.8 ns skew. The cap lets the chip balance the
framer and fabric on the same root against this block, and the budgets leave
1.1 ns of it. The top adds only the 20 um from its north pins to each lane
tree, and the lane cap is met by the partition's budget alone.

The ``core_clk`` trunk is our own. From the pin it runs along the strip to the
centre and splits there into a buffered spine east and west, on Metal5 with
double width and spacing and strong buffers about every 0.5 mm. A tap rises on
Metal4 to each partition's clock pin. The taps of ``u_lane0`` and ``u_lane3``
lie about 1.1 and 1.2 mm from the split, those of ``u_lane1`` and ``u_lane2``
about 0.3 and 0.45 mm. At about 0.33 ns/mm for the spine at slow, the far taps
arrive about 1.25 ns after the pin and the near ones about 0.3 ns earlier, and
delay is added to the near ones. The top's own leaves are built to the
partition pin arrival plus the partition's latency from its timing view. The
``cfg_clk`` divider sits at the root of its branch in the west and its leaves
are balanced with the top's core leaves. Insertion and skew across the
hierarchy are measured flat by our own script.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, so a
level's insertion does not enter them. Inside is the period less the outside
delay and the setup uncertainty.

=====================================  ===========  ==========================  ============
Ports                                  Clock        Outside (ns)                Inside (ns)
=====================================  ===========  ==========================  ============
``laneN_data``, ``laneN_k``            lane_clkN    valid 8.0 max, 1.0 min      11.4
                                                    after the pin
``m_axis_*`` outputs                   core_clk     3.4                         3.87
``m_axis_tready``                      core_clk     4.1                         3.17
``slot_*``                             core_clk     3.8                         3.47
``cfg_phase``                          core_clk     5.5                         1.77
``s_axil_*``                           cfg_clk      8.3                         6.49
``scan_in``, ``scan_out``              per chain    2.0                         5.27 or more
Partition ``dsk_*``                    core_clk     6.4                         0.87
Partition ``core_rst_n``               core_clk     3.0                         4.27
Other partition ports                  core_clk     5.0                         2.27
=====================================  ===========  ==========================  ============

The partition's ``core_rst_n`` also asserts the lane side of the elastic
buffer, a crossing bounded at 5.0 ns that counts the outside delay, the
partition's mean clock latency (about 1.2 ns) and about 0.5 ns inside, so the
top takes only 3.0 ns there.

``cfg_phase`` leaves from a register at its pin and goes to the same distant
bridge as the AXI4-Lite ports, which takes 5.5 ns of its core cycle. The scan
ports take 2.0 ns outside in both modes, against the clock of their chain.

The deskew release runs from the ``dsk_ready``/``dsk_marker`` registers of
``u_lane3`` to the combine at the centre and back to the ``dsk_go`` register of
``u_lane0``. That is about 2.7 mm of wire and three gate levels in one core
cycle. We give it 0.85 ns in each partition and 5.5 ns in the top, and
0.85 + 5.5 + 0.85 = 7.20 ns fits the 7.518 - 0.25 = 7.268 ns available. The
partition's 6.4 ns outside leaves 7.268 - 6.4 = 0.87 ns inside, and the top's
5.5 ns plus the far partition's 0.85 ns is 6.35 ns, within the 6.4 ns. The
6.4 ns applies to every ``dsk_*`` port, ``dsk_fault`` included, because it
drives ``dsk_hunt`` combinationally. Estimates at slow:

- In the top a route buffered every 0.5 mm costs about 0.45 ns/mm, and 2.7 mm
  take 1.2 ns. Three gate levels add about 0.5 ns, and with 5% derate the path
  uses about 1.8 ns of its 5.5 ns.
- The launching partition uses 0.47 ns of scan-flop clock to output (23 fF)
  and one 0.15 ns buffer to the pin, 0.62 ns of 0.85 ns.
- The capturing partition uses one 0.15 ns buffer and 0.30 ns setup, 0.45 ns
  of 0.85 ns.

Other long routes in the top stay well inside 5.0 ns. The partial sums of
``u_lane3`` would need 1.5 mm to reach the centre, 0.7 ns of wire plus setup,
and the pair adders shorten that hop to about 0.4 mm and the pair sum's to about
1.0 mm. The weight request runs 2.6 mm from the west to ``u_lane3``, about
2.0 ns with launch and setup, and the AND-OR read-data chain back about 2.6 ns
with its four gate levels.

``core_rst_n`` is the one timed partition input without a port register. Its
release is checked as recovery. The top's 3.0 ns covers the route from the
reset register in the west to ``u_lane3`` (about 2.7 mm, 1.2 ns plus launch)
and leaves the partition 4.27 ns, of which its buffer tree needs about 1.3 mm
of route to the elastic buffer's read side (0.6 ns) and about five levels of
fan-out (1.0 ns), 1.7 ns with derate. The same net also clears the lane side of
the buffer and is bounded at 5.0 ns from the top's reset register to the lane
reset synchronizer.

Lane inputs are timed against ``lane_clkN`` at the pin, so the lane tree's
insertion shows up as hold demand on the writer's input registers. With the
full 2.0 ns insertion and its 5% late derate, the capture edge comes 2.1 ns
after the pin edge, while data may change 1.0 ns after it and needs about
0.05 ns to reach the register. Each of the 36 data and K inputs then needs
about 1.1 ns of added delay at slow (0.05 ns hold uncertainty, hold time near
zero). A short writer tree reduces this.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The Gray pointers form eight buses of 9 bits, the write and read pointer of
each partition. Each bit is bounded by
``set_max_delay -ignore_clock_latency 5.0`` from its launch register to its
first synchronizer stage, with ``set_false_path -hold``. The read pointer can
step once every core cycle, so a bus that settles within 5.0 ns of its launch
never has two steps in flight at a capture. The marker toggle, the marker
address, the two running flags of the restart handshake and the sticky overflow
flag take the same bound. The reset pins ``core_rst_n`` and ``laneN_rst_n`` are
bounded at 5.0 ns from the top's pins to their synchronizers, of which a
partition takes 4.0 ns from its ``lane_rst_n`` pin.

The report from the routed top gives, for each bus of each instance, the
longest bit (at most 5.0 ns) and the arrival spread at the first-stage D pins
counted from the clock source, which includes the launch-side skew (at most
1.0 ns). Launch registers and first stages sit together at the buffer's address
pins, and both figures should stay well inside their limits.

Power
-----

In a partition the Metal1 rails run along the rows and TopMetal1 straps run
north-south over them, starting at 2.2 um pairs every 75.6 um. Metal5 straps
(2.0 um every 12 um) run east-west only over the SRAMs, where they cross the
macros' Metal4 VDD, VDDARRAY and VSS pins and tie them up to TopMetal1.
Elsewhere Metal5 stays free for signals. VDDARRAY joins VDD. The partition's supply pins are its TopMetal1
straps over their whole length.

The top uses the same rails and TopMetal1 straps in the strip and the channels,
and adds TopMetal2 straps east-west over the whole die. A macro grid joins each
partition where TopMetal2 crosses its TopMetal1 pins. The top's supply pins are
the TopMetal2 straps, 10 um wide in VDD and VSS pairs 6 um apart, a pair
every 75.6 um, with the northmost pair over the row of lane-port buffers.

The static IR-drop limit of 3.0% per rail is divided between the levels, since
their drops add. A partition may drop 2.0% (24 mV at 1.20 V) from its pins and
the top 1.0% (12 mV) from its pins to every cell and partition pin, 36 mV
together.

The TopMetal2 straps need sizing first. Until the first power run we assume
100 mW for the whole block at 1.20 V, 20 mW in each partition and 20 mW in the
top, or 83 mA a rail. With straps every 75.6 um, 19 per net over the 1,459 um
core height carry 4.4 mA each along 3,019 um, fed from both ends. The drop at
the middle is I x R / 8 with R = 0.0145 ohm/sq x 3,019 um / width. At 2.2 um
width that is 10.9 mV (0.9%), nearly the whole top share, and at 10 um 2.4 mV
(0.2%), so we start the TopMetal2 straps at 10 um.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` every clock pin runs at
20 MHz (50 ns), ``scan_en`` and ``test_mode`` are 1, every clock gate is held
open through its test enable, and every reset synchronizer is bypassed by
``test_mode``.

Both levels are full scan with the kit's scan flops. Chains follow the clock
domains. Each partition has one ``lane_clk`` chain (``scan_in[0]``) and two
``core_clk`` chains (``scan_in[1]``, ``scan_in[2]``), and the top has two. The
top's ``scan_in[13:0]`` and ``scan_out[13:0]`` carry bits 3N to 3N+2 for
``u_laneN`` and bits 12 and 13 for the top. Chain 12 starts with the
``cfg_clk`` flops in the west and continues into ``core_clk`` flops through a
lockup latch. No chain mixes lane and core clocks, and no chain ends on a
synchronizer's first stage.

``core_rst_n``, ``scan_en`` and ``test_mode`` are not registered at the
partition ports. In ``test_mode`` every reset of both levels comes from its pin
through a bypass multiplexer, and no reset passes through a scan flop that is
not bypassed, so shifting never resets a chain.

Resets
------

What each reset clears, the order of release and the minimum lengths are given
in the specification's Resets section. For the floorplan, ``core_rst_n`` enters
at the south-west corner, is synchronized once in the top and fans out as a
``core_clk``-timed net to the top and all four partitions, which leave reset on
the same cycle. Each ``laneN_rst_n`` enters with its lane pins on the north
edge and is synchronized inside its partition, in both domains.

Spare cells and a metal-only ECO (release 1.4)
----------------------------------------------

Release 1.1's top has no spare cells, so a change of its logic needs new base
masks. Release 1.4 builds the 133 MHz top again as a base that carries spares
and a revision byte set in metal (``larch_bf_spare``), and makes the first
metal-only change on it (ECO 2, ``larch_bf_eco2``). The partition and the
150 MHz grade are not changed.

The base has release 1.1's function. Its own RTL patch, applied after ECO 1's,
moves the revision byte of ID (``[15:8]``, 0x01) into eight ``sg13g2_buf_1``
cells. Each buffer sits between a tie-high and a tie-low cell of its own and
takes one of them through a short Metal1/Metal2 jumper. Synthesis keeps the
buffers and the tie cells that they use, and layout puts back the unused tie
cell of each bit. The 24 cells stand in one row at the register file's centre.

Each spare group holds two inverters, a NAND2, a NOR2, an AOI22, an OAI21, a
MUX2, an XOR2, a buffer and an antenna diode on one row, and on the row above
a tie-high cell, a tie-low cell and a reset scan flop (169 um2). The group's
tie cells hold every spare input (the flop's reset at 1, every other input at
0) and give a later change its constants. Groups alternate between two bands
of rows, at 45% and 80% of the strip's height, so that successive groups lie
about 100 um apart from 200 um west of the stream unit's centre to 200 um east
of the register file's, and about 200 um apart elsewhere. That gives 24
groups, 1.8% of the top's cell area.

The combinational spares and tie cells are placed and fixed after global
placement, dont_touch. The spare flops are placed then too, before the scan
chains are stitched, with their scan enable on ``scan_en``, their clock on
the ungated ``core_clk`` net and their D and reset on the group's tie nets,
so the chains and the clock tree take them like any other flop. Global and
detailed routing run with every load of the groups' tie nets and of the
revision jumpers taken off, and with Metal1 and Metal2 blocked over the
spares, the tie cells and the buffers' input halves. The ties and jumpers are
routed afterwards from Metal2 up, each pin by a via of its own, so that a
later change can take one pin off its tie net without splitting it, and no
other net has Metal1 or Metal2 over a group.

The base keeps release 1.1's die, core, partition places, pins, pin order and
TopMetal2 straps, and is signed off like release 1.1's top.

ECO 2 makes ``STATUS[15:12]`` read the four lanes' aligned flags
(``LANE_STATUS_N[2]``) and ID's revision byte read 0x02. The read-data
registers ``s_axil_rdata[15:12]`` already capture reg_rdata behind the weight
select, and STATUS reaches them through the standing STATUS select (the
register word is 2 and the slave is not waiting for a partition). For each bit
an AOI22 takes (select, ``lane_aligned[n]``) and (old D, 1), and an inverter of
the same group drives the register's D pin, which ORs the flag into the old D
net. The revision moves two jumpers. No resynthesized cone is used, since it
maps to kinds that no group holds.

The change is an edit of the base's final netlist (``flow/lib/spare_map.py``).
It finds the STATUS select and the aligned flags by their function among the
standing nets, takes for each bit the nearest group with a free AOI22 and
inverter, and stops with an error when none lies within 200 um of the
register. The edited netlist is proved equal to ECO 2's RTL before any layout
work. The layout stage works on the base's final DEF. It cuts each removed
connection at its Via1, with the Metal1 to Via2 pieces that it leaves
dangling, routes the new pieces on Metal2 and Metal3 in a scratch design in
which every other shape is a blockage, splices them in, and fills any gap
that the check then finds between two shapes of one net. No cell is added,
removed, moved or resized, fill included, and Metal4 and up, Via3 and up,
placement and the clock tree stay as in the base, so the change costs the
masks Metal1 to Metal3, Via1 and Via2.

The partition, placed four times, has no spares. A metal-only change inside a
lane would need a new partition base.

5-beam derivative (release 1.5)
-------------------------------

Release 1.5 adds a second product, the combiner at BEAMS = 5, for a radio unit
that forms five uplink beams. Its levels are ``larch_lane_b5`` and
``larch_bf_b5`` (configurations ``signoff/larch_lane_b5.toml`` and
``signoff/larch_bf_b5.toml``), with the module, instance, clock and port names
of the 4-beam products. It has other memories and another outline, so it is a
new base at both levels and not a drop-in. Requirements 1 and 3 to 8 hold as
they are: the 133 MHz clocks, both modes, every port budget, uncertainty,
insertion, skew, Gray-bus and IR target, Metal1 to Metal5 for signals, 52%
starting utilization, a die about twice as wide as tall and channels of
40 um at most. Release 1.5 signs off nine configurations with ``--release``.

Sources
~~~~~~~

The function is release 1.4's ECO 2. The sources are built in this order:

- ``rtl/``, as frozen for release 1.0.
- ECO 1's patches, then the spared base's, then ECO 2's.
- The derivative's own patches in ``b5/``. The RTL patch sets BEAMS = 5 in the
  size package. The test and model patch (review item D1) makes both
  benches and the model take BEAMS from that package, and the model cases are
  generated again from the patched model.

``rtl/`` is not touched, so releases 1.0 to 1.4 rebuild unchanged. ID reads
``{16'h4C42, 8'h02, 8'h05}``. The revision byte names the register set and
comes from revision cells with Metal1/Metal2 jumpers, as in the 1.4 base, and
the low byte is the beam count.

Memories
~~~~~~~~

====================  ===================================  =============================  ===========
Level                 Macros                               Use                            Area (um2)
====================  ===================================  =============================  ===========
``larch_lane_b5``     1 x ``RM_IHPSG13_2P_256x32``,        elastic buffer, banks 0 to 2   244,732
                      3 x ``RM_IHPSG13_1P_256x32``
``larch_bf_b5`` own   1 x ``RM_IHPSG13_1P_256x32``,        history (20 bits a word),      235,850
                      2 x ``RM_IHPSG13_1P_256x64``         block buffers (80 entries)
====================  ===================================  =============================  ===========

That is 4 x 4 + 3 = 19 SRAMs. MAC 2 serves beam 4 alone and reads its bank in
4 of the 8 cycles of an instant, so an instant still takes 8 cycles. The
stream carries five packets of 10 words a block, 36% of the bus at
15.36 Minstant/s.

First outline
~~~~~~~~~~~~~

Run 01 placed 97,361 cells at BEAMS = 5, against 78,004 at four beams. We take
about 21,500 a partition and 12,500 in the top, against 16,855 and 10,584.
Cell areas are scaled from the 4-beam levels by these counts:

- Partition. Release 1.1's logic, synthesized for the 150 MHz grade with
  every flop counted as its scan twin, has 460,652 - 195,244 = 265,408 um2
  of cells (run 10). Scaled by 21,500 / 16,855 and with 2% for spares that
  is 345,300 um2, and with the macros at 52%
  (345,300 + 244,732) / 0.52 = 1,134,700 um2. We take a width of about
  820 um, so the core is about 820 x 1,390 um.
- Strip. The spared base's cells at its first placement, spares included,
  are 206,586 um2 (run 17). Scaled by 12,500 / 10,584 that is 244,000 um2,
  and (244,000 + 235,850) / 0.52 = 922,800 um2. The partition row is
  4 x 820 + 3 x 40 = 3,400 um wide, so the strip is about 3,400 x 271 um.
- Die. With 20 um margins it is 3,440 x (20 + 1,384 + 271 + 20) um, about
  3,440 x 1,690 um (2.0 : 1). The row of lane-port buffers along the north
  edge (13.86 um) takes the height to about 1,710 um, still 2.0 : 1.

This is an estimate. Both levels are sized again from the first synthesis,
with scan flops and spares counted, at 52%, and the outline goals join the
limits at the derivative's RTL freeze.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The elastic buffer stays flush with the north-west corner. The three banks
stand in the south-west, each beside its MAC with its pins facing it. The
south-edge ports lie east of the banks, and every partition port stays
registered within about 50 um of its pin.

Port budgets
~~~~~~~~~~~~

The partition keeps 5.0 ns for the top at its ports and 6.4 ns at ``dsk_*``.
The strip is 3,400 um wide against 3,019 um, so every long route in the top
grows by about 13%, and the deskew loop from ``u_lane3`` to the centre and
back to ``u_lane0`` has about 3.0 mm of wire against 2.7 mm. We redo the
4-beam estimates (Timing budgets) at the same rates, 0.45 ns/mm for a
buffered route, three gate levels at 0.5 ns and 5% derate:

=========================================  ==================  ==================  ==========
Path                                       Four beams          Five beams          Budget
=========================================  ==================  ==================  ==========
Deskew loop, top share                     2.7 mm, 1.8 ns      3.0 mm, 1.95 ns     5.5 ns
Deskew loop, launching partition           0.62 ns             0.62 ns             0.85 ns
Deskew loop, capturing partition           0.45 ns             0.45 ns             0.85 ns
Partial sums, ``u_lane3`` to the centre    1.5 mm, 0.7 ns      1.7 mm, 0.8 ns      5.0 ns
Weight request, west to ``u_lane3``        2.6 mm, 2.0 ns      2.9 mm, 2.2 ns      5.0 ns
Weight read data, AND-OR chain             2.6 ns              2.8 ns              5.0 ns
``core_rst_n``, west to ``u_lane3``        2.7 mm, 1.2 ns      3.0 mm, 1.35 ns     3.0 ns
=========================================  ==================  ==================  ==========

The loop's budgets stay as they are. Together they take
0.85 + 5.5 + 0.85 = 7.20 ns of the 7.268 ns available. The partition's
6.4 ns leaves 0.87 ns inside, and the top's 5.5 ns plus the far partition's
0.85 ns is 6.35 ns, within 6.4 ns. The estimated loop uses about 3.0 ns. Release 1.4's routed loop has
+2.106 ns flat (run 19), and about 0.15 ns more wire leaves about +1.95 ns.
The partial-sum and reset rows are wire alone, and leave ample room for launch
and setup. Inside the taller partition the reset tree to the elastic buffer's
read side needs about 1.5 mm of route and five levels, about 1.8 ns of its
4.27 ns. Every budget holds.

Strip floorplan
~~~~~~~~~~~~~~~

The two 256x64 buffers and the history stand on the south edge, R0 or MX.
Release 1.1's top overflows 416 tracks before detailed routing, all in the
strip and mostly horizontal, and the 1.4 base routed without large overflow
at two placer draws of six (run 17). The derivative's strip is therefore
planned from its routing demand. At the first placement we count the nets
that cross each vertical cut of the strip against the horizontal tracks that
the cut offers, and place the macros, the packer, the stream FIFO and the
AXI4-Lite logic so that no cut is over about 80%. Over a macro only the rows
above it count, since it blocks Metal1 to Metal4 and carries Metal5 straps:

==============================  ==========  =============================  ==========
Cut                             Rows        Metal3 + Metal5 tracks         80%
==============================  ==========  =============================  ==========
Clear of macros                 271 um      2 x 645 = 1,290                1,032
Over a 256x64 or the history    152 um      2 x 362 = 724                  579
==============================  ==========  =============================  ==========

At four beams 453 nets crossed the centre at global route (run 07), 63% of a
cut over a macro. The targets are no global-route overflow at the flow's own
draw, and at most release 1.1's 416 tracks at each of four other draws.

Five floorplans were judged at global route (run 20). With the block buffers
either side of the centre, as at four beams, 500 nets met 528 tracks at the
centre and global routing overflowed 4,142 tracks. The derivative therefore
keeps its centre, where every lane's nets meet the combiner and the packer,
free of macros: block buffer 0 stands flush with the west end, the history
flush with the east end and block buffer 1 beside it, with a placement
blockage over the channel between them. The stream pins stay between the
buffers, at the centre. No cut is then over 75%, and the overflow is 61
tracks at the flow's draw and 42 to 105 at four others, all over block
buffer 1, whose 346 pins spread along 784 um.

Spares
~~~~~~

Both levels carry spares from the first placement, by the 1.4 base's method:
groups of the same kinds, about 2% of each level's cell area, combinational
spares after global placement and spare flops before stitching. In the
partition every group has a spare flop on the ungated ``core_clk``, and the
groups beside the writer also have one on ``lane_clk``, stitched into the
lane chain. The partition is one master placed four times, so a metal change
of it changes all four lanes alike.

Timing models
~~~~~~~~~~~~~

Release 1.4's base misses the 50 ps model comparison by 9.9 ps at
``lane2_data[5]``, where a ``sg13g2_buf_1`` port buffer left by the placer's
draw drives a partition pin with a slow edge (run 17). The derivative's flow
sizes the top's port buffers by rule, and the partition's view is checked
against its netlist over the range of input slews that the top gives its
pins. A mend of how the views are made is a setting of the derivative's flow
alone. The released products keep their committed views and listed model
rows, since sign-off compares every rebuilt view with its committed copy, and
a change to them would be a view-only release of its own.

Clock
~~~~~

The ``core_clk`` spine crosses about 3.4 mm to the far partition, against
3.06 mm now, about 0.1 ns more at 0.33 ns/mm. Release 1.4 has 2.486 ns
insertion and 0.445 ns skew flat (run 19). With the taller partitions' trees
we expect about 2.7 ns and 0.45 ns, against the caps of 5.1 ns and 0.8 ns,
which stay as they are.

CI
~~

Release 1.4's CI took 14 min 54 s from a clean clone. Adding the derivative
as the 150 MHz grade was added, with a partition flow through global
placement, would take it to 20 or 21 minutes. CI therefore adds the
derivative's lock, design and bench runs, the early sign-off of the 5-beam
partition on its synthesized netlist, and the early sign-off of the 5-beam
top on its synthesized netlist with the partition's synthesis-stage views.
Only the 4-beam partition goes through the flow. The 5-beam partition is
placed once, without repair or routing, for the spare check's failing case,
since the groups exist only from global placement on. CI is timed again
from a clean clone after the change, and should stay near 20 minutes.

Closure and release of the 5-beam product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass (runs 20 and 21) signed off both 5-beam levels at
partition 820.80 x 1,391.04 um and die 3,443.04 x 1,684.62 um (2.04 : 1),
with the strip's SRAMs at its ends: block buffer 0 flush west, the history
flush east, buffer 1 beside it. From the closure on, the outlines are
numbers, not a result of synthesis: the partition core is 1,696 sites by
366 rows, the strip 64 rows, the partitions at their places, and the
outline goals in the limits hold them. A later change in a netlist or a
view then shows as utilization, not as a moved pin.

The partition's views are mended at the input pins (the load that a
``sg13g2_buf_2`` meets there), and the same method extends to the clock
pins and the output slews. A view of a hardened partition may be
pessimistic against its netlist, up to the 50 ps that the model comparison
allows, but it should not be optimistic: in the derivative's runs the view
check in the routed top judges the signed difference, with at most 10 ps of
optimism at each corner. The released products keep their views and rows.

The strip's global-route overflow at the flow's own draw is a target of the
plan, not of the limits. The derivative gets one more floorplan attempt at
its two traced causes (spare bands over the rows above buffer 1, and
buffer 1's pins served from the west) inside the frozen outline, with
macros R0 or MX; a miss after that stands as a listed miss with its best
figure.

Release 1.5 signs off nine configurations with ``--release``: release 1.4's
seven unchanged and both 5-beam levels, with every own script on each top.
The run passes every sign-off item and leaves only named own rows failing:
the base's and ECO 2's model rows, and the strip's overflow row if it
stands.

Power recovery of the 133 MHz product (release 1.6)
---------------------------------------------------

The low-power revision is release 1.4's ECO 2 at both levels
(``larch_lane_lp``, ``larch_bf_lp``), a drop-in for it in the chip: release
1.1's die, core and partition outline, partitions at the same places, and
the top's pins, pin order and TopMetal2 straps as released. Levels, modes,
clocks, port prefixes, instance names and ID (0x4C420204) stay. Its limits
are the 133 MHz ones with a power goal at each level, 10% under release
1.4: 18.7 mW for the partition on its bench's protocol run (20.80 mW in run
14) and 87.6 mW for the block on the top's workload (97.35 mW in run 19).
The block figure is the top's own cells plus each partition copy at its own
run, so with the top's 14.14 mW unchanged each partition must reach
18.37 mW. We budget 18.2 mW a partition and no growth in the top.

We split release 1.4's power by class, unit and macro instance before any
change (run 26), and take the measures in the order of their yield:

- Weight hold registers in each MAC (specification, section Weight hold
  registers). Within a slot every instant reads the same 8 words from each
  bank, so after a fill the banks stay disabled but for weight accesses.
  They add about 448 flops and 16 clock gates a partition, about
  48,000 um2, which raises the partition's starting utilization in the
  released outline from 52% to about 57%. The floorplan check holds the
  revision's partition to 55% to 65% placed.
- Register gating of free-running registers that hold their value in most
  cycles, only where the split shows a saving.
- The top's own power, with the same analysis. The output buffers that the
  views need are paid for there.
- Clock tree and downsizing only if the budget is still unmet, against the
  partition's margins (+0.088 ns setup, +0.059 ns hold in release 1.4).

Each measure is judged on the placed netlist with the power split before
it goes into a routed run. The partition's sign-off power comes from a
protocol script of holds, fills and resets, so its power under the top's
sustained workload is also estimated before and after.

The partition's views are made by the 5-beam method (input, clock and
output pins at the top's loads), and the top sizes its lane port buffers by
rule (``sg13g2_buf_4``) and buffers every partition output beside its pin.
The view check in the routed top is run and judged. Input hold optimism at
``wgt_addr`` and ``wgt_wdata`` and the pessimism at ``dsk_hunt`` come from
the clock path shared inside the partition, which no view can credit; rows
that they leave are listed with that cause, and flat timing signs off the
paths through those pins.

The strip's global-route overflow should stay within release 1.1's 416
tracks at the flow's own placer draw and at four others, with no chosen
draw. Release 1.6 signs off eleven configurations with ``--release``:
release 1.5's nine unchanged and both levels of the revision.

Area recovery of the low-power revision (release 1.7)
-----------------------------------------------------

The low-power revision starts at 57.2% in release 1.1's partition outline,
against the 52% that the partition was sized for: its held words added
about 47,000 um2 of synthesized cells. The area-recovered revision
(``larch_lane_ar``, ``larch_bf_ar``) keeps the low-power revision's function
at the ports, cycle for cycle, and its ID (0x4C420204), and is a drop-in for
releases 1.4 and 1.6: release 1.1's die, partition outline and places, the
top's pins, pin order and TopMetal2 straps, and the base's spare groups.
Its limits are the low-power revision's with three goals: at most
287,000 um2 of cells at the end of the partition's flow, at most 16.7 mW a
partition on the protocol run and 81.5 mW for the block.

Both earlier partitions end the flow at 1.08 times their synthesized area
with scan twins, so 287,000 um2 corresponds to 52.0% at the start. Since a
flow that trims more would let a larger netlist meet that goal, the
floorplan check holds the starting utilization itself to 52.0% of the
887,590 um2 core, that is at most 266,303 um2 of cells beside the SRAMs'
195,244 um2, and the placed bounds are release 1.1's (50% to 60%).

The RTL is the low-power revision's with the revision's own patches
(``ar/``), so that ``rtl/`` and releases 1.0 to 1.6 rebuild unchanged. The
area split of run 29 ranks the measures:

- The AGC: one squarer pair, one power adder and one energy adder shared by
  the four antennas, with the four energies kept. Each antenna enters the
  shared path as its word leaves the buffer (antenna 0 in cycle 4, antenna
  3 in cycle 7), and every shift still lands in cycle 11, 6 cycles after
  word 2 leaves, within the specification's 8. A hunt or a core reset
  clears the path.
- The MACs: products and complex sum in one stage, the exponent shift
  moved into the accumulate stage, and a two-deep delay of the sum to keep
  the operand-to-accumulator latency at four cycles. Both beams of a MAC
  share one adder per part, since they never update in one cycle. The held
  words load through one input shared by the eight words, with a clock
  gate per byte lane.
- Synthesis searches longer on the partition, and the paths with setup
  slack take smaller cells on the global routes.

The weight banks keep both enables low when idle, since the SRAM's Liberty
charges an idle clock edge with either enable high. The locked benches and
the low-power revision's own benches judge function. The revision's own
bench (``ar/bench``) adds runs at the extremes of the new datapaths, at
8-cycle spacing with a decision change on one antenna, and with a hunt and a
core reset at every offset from a go, and must fail on five faulty designs
(``ar/faults``).

In the top the spare groups' tie nets are routed first with every other net
held, and the Metal1 and Metal2 blockages over the groups stay through
detailed routing and the ECO rounds; only the blockage objects leave the
final database. Over the strip under lanes 0 and 1 the TopMetal1 straps stand
at twice release 1.1's pair pitch, so that half of the via-stack columns,
where run 27 found the overflow, go. Release 1.7 signs off thirteen
configurations with ``--release``: release 1.6's eleven unchanged and both
levels of the revision.

Repairs of release 1.8
----------------------

Release 1.8 ships the area-recovered revision and the 5-beam product again
with two RTL repairs and one hand-off repair, and adds nothing else. Each
RTL repair is a patch applied after the product's own (``repair/ar``,
``repair/b5``), so ``rtl/`` and releases 1.0 to 1.4 and 1.6 rebuild
unchanged. Both levels of both products are laid out again by the released
flow and signed off.

- Weight banks and the core reset. Each MAC's bank enable and write enable
  clear at the first clock edge that samples the core reset low, and the
  bank address has no reset, so that no pin of the bank macro moves between
  clock edges when the reset asserts. The data and bit mask already come
  from registers without a reset that load only at edges. The elastic
  buffers, block buffers and exponent history hold nothing that must outlive
  a reset, so no other macro input needs the change.
- The first block after a hunt. The block writer takes the store-or-drop
  decision for that block from the buffers' state when its first sample
  arrives. The decision at a block's end stays as it is.
- Gray-bus report. Each product's hand-off holds the per-instance Gray-bus
  report of its routed top, slow and fast.

A bench of its own covers each RTL repair and must fail with the repair
reversed. The partition bench asserts the core reset at fractions of the
cycles of a granted weight write, checks at every bank macro that the
enables and address change only at clock edges, and reads back every word.
The top bench stalls the stream until both buffers are full, hunts 3.5 to
5 us later with the stream free again, and checks that block 0 of the new
alignment is stored; a second run holds the stall past block 0's start and
checks that it is dropped.
