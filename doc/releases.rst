Larch-BF release notes
======================

Larch-BF is released as a set of products built from one frozen RTL and
patches applied to copies of it. Each release is made by one
``make signoff`` with ``--release`` on a clean clone of its commit with an
empty build folder. A clone holds no tags, so each release is named here by
its commit and the run that signed it off. Each release rebuilds the earlier
releases' databases unchanged (same DEFs).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Content
   * - 1.8
     - 4d4825a
     - run 34
     - the area-recovered revision and the 5-beam product shipped again with
       two RTL repairs (``repair/``) and new layouts (run 33), and a Gray-bus
       report in every hand-off; releases 1.0 to 1.4 and 1.6 unchanged
   * - 1.7
     - f931154
     - run 32
     - area-recovered revision of the low-power revision (``larch_lane_ar``,
       ``larch_bf_ar``); release 1.6's eleven configurations unchanged
   * - 1.6
     - ff7810a
     - run 28
     - low-power revision of the 133 MHz product (``larch_lane_lp``,
       ``larch_bf_lp``)
   * - 1.5
     - ce302ac
     - run 25
     - the 5-beam product (``larch_lane_b5``, ``larch_bf_b5``): outlines
       frozen, closed layout signed off (runs 23 and 24), hand-off views in
       ``views/b5``; release 1.4's seven configurations unchanged
   * - 1.4
     - bf714ba
     - run 19
     - the spared base of the 133 MHz top (run 17) and ECO 2, metal-only, on
       it (run 18); releases 1.0 to 1.3 unchanged
   * - 1.3
     - d8b8d4e
     - run 16
     - both grades signed off: the workload's burst measurement at any grade
       (run 14); the grade top's strip overflow mended (run 15)
   * - 1.2
     - 1d3a481
     - run 13
     - release 1.1 unchanged and signed off again; the 150 MHz grade:
       partition signed off, top not signed off (bench fault)
   * - 1.1
     - 43f3c00
     - run 09
     - ECO 1 on the routed top: ``HUNTS`` counts losses of alignment only;
       reset minimum 200 ns; go-spacing probe
   * - 1.0
     - f352001
     - run 08
     - both levels at BEAMS = 4

Release 1.8: repairs
--------------------

Release 1.8 ships the area-recovered revision (``larch_lane_ar``,
``larch_bf_ar``) and the 5-beam product (``larch_lane_b5``,
``larch_bf_b5``) again, each with the same two RTL repairs applied after
its own patches (``repair/ar``, ``repair/b5``). Ports, registers, ID,
outlines, pins and limits are unchanged. Both levels of both products were
laid out again by the released flow and signed off (run 33), so their DEFs
differ from releases 1.5 and 1.7, which rebuild from their own commits.
Releases 1.0 to 1.4 and 1.6 rebuild unchanged. Their products are not
shipped again and keep both faults.

- A core reset no longer moves a weight bank's enables or address between
  clock edges. In earlier releases the reset cleared them at once, and the
  SRAM samples its address later than its enables, so a weight write in
  flight could land in word 0 or at a mix of both addresses. The enables
  now clear at the first clock edge that samples the reset, and the address
  has no reset (design review R1).
- The first block after a hunt is dropped only if both block buffers are
  still full when its first samples arrive. Earlier releases decided at the
  hunt, and dropped block 0 of the new alignment when the stream had
  stalled before the hunt and recovered before that block (R2).
- Each hand-off holds the per-instance Gray-bus report of its routed top,
  slow and fast, in ``SHA256SUMS`` (R3). Releases 1.4 to 1.7 held only
  release 1.1's.

Release 1.8 was made on a clean clone of 4d4825a with an empty build folder
(run 34), by one ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release``. All thirteen configurations have SIGNOFF
PASS with every record check passing, every committed view rebuilt and
every DEF as released or as run 33's. Make's own checks fail only on listed
rows in release 1.4's, the 5-beam and the low-power parts. Run 34 was
stopped during the area-recovered revision's own checks, which run last;
run 35 ran them on the same clone and build folder, and they fail only on
the listed view check.

Closed
~~~~~~

- Both repairs, each with a bench of its own that fails with the repair
  reversed (``tests/checks/test_bank_reset.sh``,
  ``tests/checks/test_block_start.sh``), in CI and in both products'
  sign-off targets. The locked benches pass unchanged.
- SIGNOFF PASS at all four levels (run 33). Area-recovered revision:
  partition +0.081 / +0.101 ns, 270,620 um2 (goal 287,000), 14.72 mW (goal
  16.7); top +0.662 / +0.055 ns; flat +0.089 / +0.037 ns; block 73.30 mW
  (goal 81.5). 5-beam product: partition +0.095 / +0.095 ns, 26.47 mW; top
  +0.372 / +0.095 ns; flat +0.075 / +0.073 ns; block 122.28 mW.
- The area-recovered partition's abstract gives each pin's gate area on
  every layer, so that the top's antenna repair sees what sign-off sees.
  The first repaired top had failed sign-off's antenna check on one net.
- ``scripts/compare_model.sh`` and ``scripts/utilization.sh`` read the
  low-power and area-recovered revisions' own files. Before, they read
  release 1.1's, so the model comparisons given for releases 1.6 and 1.7
  were release 1.1's. The revisions' own models agree with flat timing
  within 9.3 ps (area-recovered, run 33) and 35.8 ps (low-power, its
  unchanged layout).
- Views of both products in ``views/ar`` and ``views/b5``, rebuilt by the
  release run.

Open (listed in ``signoff/pending``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``view_context_larch_bf_ar``: deskew ports up to 131.1 ps pessimistic and
  weight inputs up to 28.4 ps optimistic for hold, from the clock path
  shared inside the partition; every such row has at least 1.671 ns of flat
  setup and 0.810 ns of flat hold slack.
- ``overflow_larch_bf_ar``: 312 tracks at the flow's draw, and 1717, 497,
  219 and 168 at four others, against 416.
- ``view_context_larch_bf_b5``: lane 3's weight read outputs up to 32.8 ps
  optimistic for setup, and 122.1 ps of pessimism at ``dsk_fault``; every
  such row has at least 1.453 ns of flat setup and 1.049 ns of flat hold
  slack.
- ``overflow_larch_bf_b5``: 61 tracks at the flow's draw, 27 to 54 at four
  others, against none.
- ``spare_larch_lane_b5``, ``spare_larch_bf_b5``: one net over a spare
  group in each level, where release 1.5's layouts had none.
- Not in a row: the area-recovered top's own cells are 1,563 um2 over the
  low-power revision's (937 in release 1.7), against the plan's budget of
  no growth. The 5-beam top's core_clk skew rose to 0.622 ns (limit 0.8),
  and its flat setup margin is +0.075 ns at ``m_axis_tready``. Top mutant
  survivors in both products: the normalizer's width constant, a block
  buffer's read enable held, the revision cell's tie, ``strobe_q`` of lane
  1's slot unit held, and a block buffer's write enable held; the 5-beam
  partition keeps two control survivors (``sram_re`` in the reader, a
  MAC's ``sum_valid``). None has a new test. In zero-delay simulation a
  write cut by the old reset is simply lost, so the partition repair bench
  catches the fault by the pin timing at the macro, not by a wrong word;
  its checker does not time the macro's data and bit-mask pins, which come
  from registers without a reset. The bank registers now power up unknown,
  so a bank may take one access at an unknown address on the first
  ``core_clk`` edge under the power-on reset, before any weight is loaded.
  The top repair bench starts its stalls between blocks, and covers only a
  hunt from a lane reset. ``make power-reports`` still does not run on the
  area-recovered revision. The view check's test had relied on the 5-beam
  partition's unmended clock pin reading late, which the new layout no
  longer does, and now loads that pin itself.

Release 1.7: area-recovered revision
------------------------------------

Release 1.7 adds an area-recovered revision of the low-power revision
(``larch_lane_ar``, ``larch_bf_ar``), a drop-in for releases 1.4 and 1.6:
the same function, cycle for cycle, registers, ID and port timing, and
release 1.1's die, partition outline and places, pins, pin order and
TopMetal2 straps. Its limits are the low-power revision's with three goals:
at most 287,000 um2 of partition cells at the end of the flow (52% at the
start in this outline), 16.7 mW a partition and 81.5 mW for the block.

Release 1.7 was made on a clean clone of f931154 with an empty build folder
(run 32). One ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` rebuilt all thirteen configurations in
1 h 57 min 22 s. It gave SIGNOFF PASS for each, with every record check
passing (16 of 16) and every committed view rebuilt, ``views/ar`` included,
and the same DEFs for releases 1.0 to 1.6. Make exits 2 only on the own
checks of listed rows: the base's and ECO 2's model comparison, the 5-beam
view check, the low-power revision's view check and spare check, and the
area-recovered revision's view check.

Closed
~~~~~~

- Area split of release 1.1 and the low-power revision by unit and kind,
  at synthesis and at the end of the flow, adding up to sign-off's figure
  (run 29): the low-power revision had added 46,978 um2 of synthesized
  cells, 29,584 um2 of them scan flops.
- The revision's patches (``ar/``): the AGC's four antennas on one shared
  datapath, the MAC's products and sum in one stage with the shift in the
  accumulate stage and one adder per part for both beams, the held words
  loaded through one shared input with a clock gate per byte lane, and the
  idle weight banks with both enables low. Each measure was routed and
  judged (run 30).
- The partition starts at 49.95% against the floorplan check's fixed
  52.0% bound, which fails on the low-power netlist (57.23%), and ends with
  270,491 um2 of cells (goal 287,000). It draws 14.59 mW (goal 16.7), and
  the block 72.91 mW (goal 81.5). SIGNOFF PASS at both levels (run 31):
  partition +0.022 / +0.111 ns, top +0.323 / +0.073 ns, flat +0.114 /
  +0.055 ns.
- The locked benches and the low-power revision's own benches pass on the
  revision at both levels. The revision's own bench (``ar/bench``) checks
  the new datapaths at their extremes, block ends at 8-cycle spacing with a
  decision change on antenna 3 or 0, and a hunt and a core reset at each
  offset from a go, and fails on all five faulty designs in ``ar/faults``
  (``tests/checks/test_area_revision.sh``).
- The spare groups' tie nets are routed first and the groups stay blocked
  through detailed routing and the ECO rounds: the spare check passes with
  no reroute round.
- Every own script passes on the revision's top but the view check
  (listed): flat timing in both modes, clocks, Gray buses, IR (0.362% /
  0.371% of the top's 1.0%), utilization, scan enable and shift, X-check,
  spare check, floorplan checks and the model comparison (which read
  release 1.1's hand-off, as release 1.8 found).
- Views of both levels in ``views/ar``; ``make handoff-ar`` builds the
  hand-off; pin maps equal to release 1.1's at both levels.

Open (listed in ``signoff/pending``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``view_context_larch_bf_ar``: the deskew ports up to 111.5 ps
  pessimistic and the weight inputs up to 35.3 ps optimistic for hold, from
  the clock path shared inside the partition, listed with that cause from
  the start; and output setup up to 13.0 ps optimistic at every registered
  output alike, traced to the clock latency inside the partition. Flat
  timing signs off those paths.
- ``overflow_larch_bf_ar``: with the TopMetal1 pairs at twice the pitch
  over the strip under lanes 0 and 1, the strip overflows 357 tracks at
  the flow's draw and 307, 2970, 548 and 320 at four others, against 416.
  Held at one placement the via stacks explain little of it, and the draw
  still moves it most.
- Not in a row: the top's own cells grew by 937 um2 (0.4%) on the
  revision's partition views, against the plan's budget of no growth; their
  power did not. The partition's setup margin is +0.022 ns at the deskew
  inputs, against +0.063 ns in the low-power revision. One partition
  mutant survives every bench (``operand_valid`` stuck at 1, run 31), and
  no bench run was written for it. The power
  split by unit (``make power-reports``) does not run on the revision, and
  the per-cycle comparison with the low-power revision was made outside the
  repository.

Release 1.6: low-power revision
-------------------------------

Release 1.6 adds a low-power revision of the 133 MHz 4-beam product
(``larch_lane_lp``, ``larch_bf_lp``), a drop-in for release 1.4's ECO 2 in
the chip: the same function, registers and ID at BEAMS = 4, and release
1.1's die, partition outline and places, pins, pin order and TopMetal2
straps. Its limits are the 133 MHz ones with a power goal at each level,
10% under release 1.4 on the same workloads: 18.7 mW for the partition
(20.80 mW, run 14) and 87.6 mW for the block (97.35 mW, run 19).

Release 1.6 was made on a clean clone of ff7810a with an empty build folder
(run 28). One ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` rebuilt all eleven configurations in
1 h 26 min 5 s. It gave SIGNOFF PASS for each, with every record check
passing (16 of 16) and every committed view rebuilt, ``views/lp``
included, and the same DEFs for releases 1.0 to 1.5. Make exits 2 only on
the own checks of listed rows: the base's and ECO 2's model comparison,
the 5-beam view check, and the revision's view check and spare check.

Closed
~~~~~~

- Power analysis of release 1.4 by class, unit and macro instance, with
  counted SRAM accesses (run 26): the weight banks drew 4.29 mW of the
  partition's 20.80 mW, each read in 65% of cycles.
- Weight hold registers in each MAC (``lp/rtl.patch``): the banks are read
  only in fills and for weight accesses. The locked benches pass at both
  levels, and the revision's own bench (``lp/bench``) writes held words
  around swaps, beam-set changes and fills and fails on both faulty designs
  (``tests/checks/test_weight_hold.sh``).
- SIGNOFF PASS at both levels with both power goals met (run 27):
  16.32 mW a partition and 79.83 mW for the block. Under the top's
  workload the partition draws about 15.15 mW against 18.84 mW
  (estimates).
- Every 133 MHz target met: partition +0.063 / +0.105 ns, top +0.330 /
  +0.047 ns, flat +0.129 / +0.046 ns; flat timing in both modes, clocks,
  Gray buses, IR, utilization, scan shift, X-check, floorplan and model
  checks pass on the revision's top (run 27). The model check and the
  placed utilization read release 1.1's files, as release 1.8 found; on the
  revision's own hand-off its model agrees within 35.8 ps.
- Views of both levels in ``views/lp``; ``make handoff-lp`` builds the
  hand-off; pin maps against release 1.1 show the same pins in the same
  order at both levels.

Open (listed in ``signoff/pending``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``view_context_larch_bf_lp``: the partition's views in the routed top are
  up to 18.2 ps optimistic for input hold at the weight inputs and 166 ps
  pessimistic at the deskew ports (the clock path shared inside the
  partition), and 12.1 ps optimistic for output hold at two weight read
  bits. Flat timing signs off those paths.
- ``overflow_larch_bf_lp``: the strip's global-route overflow is 640
  tracks at the flow's draw and 303 to 523 at four others, against 416.
- ``spare_larch_bf_lp``: one net crosses spare group g14 on Metal2.
- Not in a row: the top's own power is 0.40 mW above ECO 2's, against the
  plan's budget of no growth, for the 415 partition output buffers. At the
  top the locked bench meets the mutant bar exactly (26 of 30); the
  revision's top-level bench, added after the release commit, catches the
  survivor in the held-word update (27 of 30).

Release 1.5: 5-beam product
---------------------------

Release 1.5 was made on a clean clone of ce302ac with an empty build folder
(run 25). One ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` rebuilt all nine configurations in
1 h 39 min 55 s, with the 5-beam product's part on its own cores beside
release 1.4's. It gave SIGNOFF PASS for each, with every record check
passing (16 of 16) and every committed view rebuilt, ``views/b5`` included.
Make exits 2 only on the own checks of the listed rows: the base's and
ECO 2's model comparison at 59.9 ps, and the 5-beam view check in the routed
top. The strip's overflow row is a target of the plan that no check judges.

In the clone the lock check is not applicable, since the locked limits lie
outside it. The same files pass it at all nine configurations in the working
folder. The DEFs were release 1.1's 8fb82855, fcdd8efd and 3a97c90d, the
grade's d7de39e3 and 9829e281, the base's 28fd3568, ECO 2's ace65e59 and the
5-beam product's 39e9a37e and c96164f4. The last two are run 24's, on the
layout of commit c3a95ed, which the release run rebuilt unchanged, and the
5-beam product's figures come from run 24. Later commits change only
documents.

Closed:

- Both outlines frozen as numbers (partition core 1,696 sites by 366 rows,
  strip 64 rows, die_area_um2 goals 1,142,000 and 5,801,000 um2 in the
  limits), held by the floorplan check on both final DEFs (run 23).
- Sign-off of both levels with ``--record`` (run 24) and ``--release``
  (run 25).
- Hand-off views of both levels in ``views/b5``, compared with each rebuild.
- The model comparison within 10.1 ps (run 24).
- The partition's clock pins carry their driver's load at the top (clock
  taps within 1.4 ps of flat, from 19.5 ps), and its outputs are driven by
  ``sg13g2_buf_4``.
- The integration notes' section Release 1.5: 5-beam product.

Open, listed in ``signoff/pending``:

- The view check in the routed top fails its signed limits (run 24). The
  partition's views are up to 40.3 ps optimistic on output setup, all at
  lane 3's weight read outputs, whose nets run up to 1.6 mm unbuffered in
  the top. They are 17.0 ps optimistic on input hold at ``wgt_addr`` and
  ``wgt_wdata``, and 94.8 ps pessimistic at the deskew loop port
  ``dsk_hunt``, against 10 ps and 50 ps. Every pin beyond the limits has
  flat slack of at least 1.742 ns (setup) and 0.908 ns (hold), and flat
  timing passes. The next mend would buffer each partition output in the
  top beside its pin.
- The strip's global-route overflow at the flow's own placer draw is 33
  tracks against the target of none after the sixth floorplan attempt
  (run 23), and 35 to 45 at four other draws, within 416. Detailed routing
  leaves no violation. The target stands as a listed miss.

Listed, not failing a check:

- Seven mutant survivors (partition 23 and control 90, top 11, 17, 31 and
  control 90 and 99), judged equivalent by reasoning, not by proof. For
  top 17 and top control 99 the sign-off command's analysis of changes seen
  only at a RAM's pins did not finish at this size (run 23).
- The south edge's pin order inside each interface differs from
  release 1.1's (``runs/reports/pin_map_larch_bf_b5.txt``).
- CI's synthesis-stage views of the partition come from its floorplan and
  carry none of the view mend (Tools, the notes in ``tools/``).
- The partition is one master placed four times, so a metal-only change of
  its spares changes all four lanes alike.
- The top's IR figures with its partitions are estimates.

.. figure:: ../runs/larch_bf_b5_routed.png

   5-beam top, routed (run 24, layout of c3a95ed)

Before the release
~~~~~~~~~~~~~~~~~~

The 5-beam derivative (runs 20 and 21, figures from commit 50327be's
layout) builds release 1.4 ECO 2's function at BEAMS = 5 from ``b5/`` (RTL,
bench and model patches after ECO 2's), with 19 SRAMs. Its outlines are
sized from its own synthesis at 52% (partition 820.80 x 1,391.04 um, die
3,443.04 x 1,684.62 um, 2.04 : 1). It has spare groups at both levels
(2.18% and 2.04% of the cell area), the strip's SRAMs at its ends to keep
the centre free for routing, the top's lane port buffers sized by rule, and
the partition's views mended for their input pins' load (review item D2).
Its first full pass signed off both levels in both modes, SIGNOFF PASS with
``--record``, and every own script passed on its top, the model comparison
within 22.7 ps. Its RTL is frozen at 2b75639. The strip's global-route
overflow at the flow's own placer draw was 43 tracks against the target of
none (listed in ``signoff/pending``).

While the closure, hand-off views and release 1.5 were still to come,
``make signoff`` signed off release 1.4's seven configurations and
``make signoff-b5`` the derivative. On a clean clone of 9be0b8c,
``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS for all seven in 71 min 10 s, with the same seven DEFs as
release 1.4 and, as there, only the base's and ECO 2's model comparison
failing (listed in ``signoff/pending``).

At that first full pass the derivative had these open items, and release 1.5
closes or lists each:

- The strip's global-route overflow was 43 tracks at the flow's own placer
  draw, against the target of none, all over block buffer 1, whose 346 pins
  spread along 784 um. Four other draws gave 67 to 97, within the 416 of
  release 1.1. Five floorplans were tried (run 20), and detailed routing
  left no violation.
- The partition's views still gave their clock pins the whole net, and the
  output slew of a lumped load. Through the partitions' outputs the top's
  paths read up to 56.5 ps pessimistic for setup and 49.2 ps optimistic for
  hold against flat timing (run 21). Flat timing, which passes, reads the
  netlists.
- CI's synthesis-stage views of the partition were not mended, and CI
  placed the 5-beam partition once for the spare check's failing case,
  although the plan keeps the derivative's layout out of CI.
- Seven mutant survivors, two in the partition (23, and control 90) and
  five in the top (11, 17, 31, and control 90 and 99), were judged
  equivalent by reasoning, not by proof (run 21). Survivor 31 is the
  revision's unused tie net stuck at its own value, as in release 1.4.
- Not run: ``--release`` on the derivative, its hand-off views, closure.
- The plan's estimate of the top's cells (12,500 placed) was 17% high,
  because the top's logic barely grows with the beam count (10,344 placed).

CI
~~

With the 5-beam derivative's steps, ``make ci`` from a clean clone of
bcf5e31 (empty build folder, empty HOME) passed 59 of 59 steps in
34 min 7 s. 96e3f84 runs the sign-off command's bench runs beside the other
steps and mends the spare check's failing case, and ``make ci`` from a clean
clone of it passed 60 of 60 steps in 16 min 20 s on 15 cores (run 22).

``.ci/run`` (``make ci``) from a clean clone of ce302ac with an empty HOME
passed 63 of 63 steps in 22 min 50 s on 7 cores (0 to 6), beside the last
40 minutes of release 1.5's run (run 25). The new steps place the 5-beam
partition and hold it to the frozen outline, with the floorplan check's
failing case.

Release 1.4: spared base and ECO 2
----------------------------------

Release 1.4 was made on a clean clone of bf714ba with an empty build folder
(run 19). One ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` rebuilt all seven configurations in
72 min 21 s and gave SIGNOFF PASS for each: release 1.1's partition,
released top and ECO'd top, the 150 MHz grade's partition and top, and
release 1.4's two new 133 MHz tops. Every record check passed (16 of 16).
Every own script passed on the four tops but one. The timing models of the
new tops differ from flat timing by 59.9 ps (setup) and 54.3 ps (hold) at
``lane2_data[5]``, over the script's 50 ps, which ``signoff/pending`` lists
(run 17). The DEFs were release 1.1's 8fb82855, fcdd8efd and 3a97c90d, the
grade's d7de39e3 and 9829e281, the base's 28fd3568 and ECO 2's ace65e59.
Later commits move ECO 2's layout scripts to ``flow/eco2`` (same DEF), fix
the order of CI's steps, and change documents.

Release 1.4 adds ``larch_bf_spare``, release 1.1's top built again as a
base with 24 spare groups (1.8% of the cell area) and ID's revision byte set
by Metal1/Metal2 jumpers (run 17). It also adds ``larch_bf_eco2``, a
metal-only change on it, in which ``STATUS[15:12]`` reads the four lanes'
aligned flags and the revision reads 0x02 (run 18). ECO 2 adds, moves and
resizes no cell. It is an edit of the base's netlist in its spares, proved
equal to ECO 2's RTL before layout. Its layout keeps Metal4 and up, Via3
and up, placement and the clock tree of the base, so it costs the masks
Metal1 to Metal3, Via1 and Via2. Both tops are drop-ins for release 1.1
(outline, pins, pin order and TopMetal2 straps frozen against it).
Releases 1.0 to 1.3, the partition and the 150 MHz grade rebuild unchanged
(same DEFs). The integration notes say which product carries which function
and revision. The base's and ECO 2's views are in ``views/spare`` and
``views/eco2``.

Closed: both tops signed off and drop-ins for release 1.1 (run 19, and
again in run 25). Open:

- ``signoff/pending``: the base's and ECO 2's timing models differ from flat
  timing by 59.9 ps (setup) and 54.3 ps (hold) at ``lane2_data[5]``, over
  the 50 ps of ``scripts/compare_model.sh``. The base's placer draw left
  that input's port buffer at ``sg13g2_buf_1`` (release 1.1 has
  ``sg13g2_buf_2``), and the partition's view departs further from its
  netlist at the slower edge. The released views stay as committed (review
  item D2).
- The base's global-route overflow follows the placer's draw: 254 to 3,302
  tracks over six draws, release 1.1's being 416. The base takes the draw
  with 254 (run 17). It is a choice among draws, not a cure.
- No simulation takes one lane out of alignment while the others stay
  aligned, so the order of the flags in ``STATUS[15:12]`` rests on the
  equivalence proof alone (run 18).
- The partition has no spares. A metal-only change inside a lane needs a
  new partition base.
- One new mutant survives in the base and ECO 2: the unused tie net of the
  revision's bit 7 stuck at its own value, which no test can show.

``make ci`` from a clean clone of cd7cff2 with an empty build folder and an
empty HOME passed 44 of 45 steps in 17 min 20 s on 7 cores. ECO 2's early
sign-off ran before the netlist that it reads was built. fab8c73 moves that
step after ECO 2's synthesis, and ``make ci`` from a clean clone of fab8c73,
with an empty build folder and an empty HOME, passed 45 of 45 steps in
14 min 54 s on 8 cores.

Release 1.3: 150 MHz grade
--------------------------

Release 1.3 was made on a clean clone of d8b8d4e with an empty build folder
(run 16). One ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` rebuilt all five configurations in
55 min 7 s and gave SIGNOFF PASS for each, with every record check passing
(16 of 16) and every own script passing on both tops. The DEFs were those
of the working tree: release 1.1's 8fb82855, fcdd8efd and 3a97c90d, the
grade's partition d7de39e3 and its top 9829e281. Later commits change only
documents.

Release 1.3 signed off both grades. The workload's burst measurement stops
``core_clk`` for 1.2 us while every lane runs (run 14), and the grade's top
has the stream FIFO's entry cells padded in placement (run 15). The 150 MHz
grade is release 1.1's logic built again with ``GRADE=150``, in release
1.1's outline and pins, with one function-neutral RTL patch of its top
(``grade/larch_bf_150``, run 11) and decap cells in the fill (run 12). Its
views are in ``views/150``.

Closed: both levels of the grade signed off (run 16, and again in run 25).
Open, none failing a check:

- Global routing of the grade's top still ends with 490 tracks of overflow,
  all in the logic strip over the block buffers and at the stream
  registers, where the frozen outline leaves the strip near its horizontal
  capacity. Detailed routing resolves them with no violation. Their size
  follows the placer's draw (159 to 838 over six draws, run 15).
- The partition's power (20.8 mW at both grades) comes from the partition
  bench's ``protocol`` run, whose work per microsecond differs with the
  period (9.70 against 10.50 instants a microsecond). At equal work the
  grade's partition would draw about 22 mW, an estimate (run 14).
- The open items of release 1.1 hold for the same logic in the grade.

Release 1.2
-----------

Release 1.2 was made on a clean clone of 1d3a481 with an empty build folder
(run 13). One ``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=``
rebuilt all five configurations in 47 min 7 s. It gave SIGNOFF PASS for
``larch_lane``, ``larch_bf``, ``larch_bf_eco1`` (all three with
``--release``) and ``larch_lane_150``, and SIGNOFF OPEN for
``larch_bf_150``, whose open items are the bench fault's alone. Every record
check passed against runs 09 and 13, every own script passed on both tops,
and every DEF was as in the working tree (release 1.1's 8fb82855, fcdd8efd
and 3a97c90d, the grade's d7de39e3 and d5af59e2). Later commits change only
documents.

Releases 1.0 and 1.1
--------------------

The tag ``v1.0`` marks commit f352001 in the repository where it was made.
A clone does not carry it, so the commits are named here. Release 1.1 was
signed off on a clean clone of 43f3c00 with an empty build folder. One
``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS for
``larch_lane``, ``larch_bf`` and ``larch_bf_eco1``, with the record check
passing against run 09, and every own script passed with run 09's figures,
in 22 min 55 s. The DEFs were the same as run 09's (partition 8fb82855,
released top fcdd8efd, ECO'd top 3a97c90d). Later commits change only
documents and reports.

Release 1.1 holds the partition of release 1.0 and its top with ECO 1
(``eco/larch_bf_eco1``, ``eco.mk``, ``flow/larch_bf/eco.tcl``).
``make handoff`` builds its views from the ECO'd top. ``views/`` holds its
abstracts and timing models, and ``views/1.0/`` release 1.0's top. Make
still rebuilds release 1.0's databases unchanged (DEF 8fb82855 and
fcdd8efd), and ``make signoff`` signs off both tops.

Closed: the partition, the released top and the ECO'd top signed off
(run 09, and again in run 25). Open, none failing a check:

- Five mutants survive in the top and one in the partition, each with the
  reason that no input within the specification shows it (runs 08 and 09).
- The top's timing model differs from flat timing by up to 41 ps on lane
  and scan ports, and its hold there is up to 31.6 ps optimistic at the slow
  corner. Ports within the top agree within 7.4 ps.
- The partition's RTL check in sign-off rests 167 of 7,373 compare points on
  random simulation rather than a proof. The flow's equivalence proof of the
  same netlist is complete.
- The go-spacing probe at the partitions' ``dsk_go`` runs in CI's test of
  it with all 12 bench runs, not in sign-off's own bench runs, whose design
  check forbids a bench that reaches into the design.
- The ECO moved short pieces of the wires of 96 standing nets besides the
  171 nets that it changed. Routing only the changed nets left violations.
- The top's IR figures with the partitions are estimates. The workload
  power is measured, but its spread over each level's area is estimated.

Figures of release 1.1 and the spared base
------------------------------------------

The README's table of targets gives the current 133 MHz product (ECO 2 on
release 1.1's partition), the 150 MHz grade and the 5-beam product. Release
1.1's top and release 1.4's spared base are given here. Flat figures come
from the project's own scripts on both levels' sign-off netlists and
parasitics, and level figures from the whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - Target (requirements)
     - Limit
     - 133 MHz, release 1.1 (run 09; power run 14)
     - 133 MHz, release 1.4 spared base (run 19)
   * - Instant spacing, throughput (``FIGURE instant_cycles``)
     - 8 cycles, 15.36 Msps
     - 8 cycles, 16.6 Msps
     - 8 cycles
   * - Lane skew aligned in simulation
     - 48 lane words
     - 48 words, bench run ``deskew``
     - 48 words
   * - core_clk setup, slow, func (period 7.518 ns)
     - 0 ns
     - partition +0.088 ns, top +0.510 ns, flat +0.317 ns
     - top +0.393 ns, flat +0.246 ns
   * - Hold, fast, func
     - 0 ns
     - partition +0.059 ns, top +0.071 ns, flat +0.053 ns
     - top +0.093 ns, flat +0.053 ns
   * - Shift mode (20 MHz) setup / hold
     - 0 ns
     - flat +3.992 / +0.053 ns
     - flat +3.992 / +0.053 ns
   * - Deskew loop u_lane3 to u_lane0 (flat)
     - one core cycle
     - +2.175 ns setup
     - +2.106 ns setup
   * - Lane data and K at the pins
     - valid 1.0 to 8.0 ns after lane_clk
     - setup +10.938 ns, hold +0.859 ns (flat)
     - setup +10.819 ns, hold +0.870 ns (flat)
   * - m_axis_tdata/tvalid/tlast output delay
     - 3.4 ns
     - setup +1.757 ns, hold +0.168 ns (flat)
     - setup +1.695 ns, hold +0.197 ns (flat)
   * - m_axis_tready input delay
     - 4.1 ns
     - setup +0.317 ns, hold +0.190 ns (flat)
     - setup +0.246 ns, hold +0.249 ns (flat)
   * - slot_strobe, slot_beam_set input delay
     - 3.8 ns
     - setup +2.070 ns, hold +0.204 ns (flat)
     - setup +2.168 ns, hold +0.158 ns (flat)
   * - s_axil_* input / output delay, on cfg_clk (15.036 ns)
     - 8.3 ns
     - +4.114 / +4.451 ns setup, +0.168 / +0.185 ns hold (flat)
     - +3.979 / +4.202 ns setup, +0.187 / +0.189 ns hold (flat)
   * - Uncertainty core_clk, lane_clk
     - 0.25 / 0.05 ns, 0.6 / 0.05 ns
     - as specified in both modes' constraints
     - as release 1.1
   * - core_clk insertion, skew (flat, slow)
     - 5.1 ns, 0.8 ns
     - 2.507 ns, 0.448 ns
     - 2.486 ns, 0.445 ns
   * - lane_clk insertion, skew (flat, slow)
     - 4.6 ns, 0.5 ns
     - 0.678 ns, 0.203 ns
     - 0.676 ns, 0.203 ns
   * - Gray buses, every bit, spread (own script)
     - 5.0 ns, 1.0 ns
     - 2.841 ns, 0.061 ns (slow)
     - 2.820 ns, 0.061 ns (slow)
   * - Static IR, partition (sign-off)
     - 2.0% of the 3%
     - 0.075% / 0.072%
     - release 1.1's partition
   * - Static IR, top with partitions, VDD / VSS (own, estimate)
     - 1.0% of the 3%
     - 0.302% / 0.307% (0.319% / 0.324% with run 14's power)
     - 0.388% / 0.394%
   * - Static IR, both levels, VDD / VSS (own, estimate)
     - 3.0% per rail
     - 0.402% / 0.377% (0.419% / 0.394% with run 14's power)
     - 0.487% / 0.464%
   * - Starting utilization, partition / top strip
     - 52%
     - 51.9% / 51.1% (release 1.0's outline, scan twins counted)
     - 51.0% of the strip with the spares (1.8% of the cell area)
   * - Channels between partitions
     - 40 um at most
     - 39.84 um
     - 39.84 um
   * - Die, outline
     - about 2 : 1
     - 3,059.04 x 1,499.40 um (goal 4,590,000 um2)
     - frozen against release 1.1
   * - Partition outline
     - goal 902,000 um2
     - 724.80 x 1,243.62 um, 901,376 um2
     - release 1.1's partition
   * - Cells, partition / top (synthesized, buffers aside)
     - about 17,000 / 11,000
     - 14,506 / 6,895
     - 14,506 / 7,405 (synthesized, revision cells included)
   * - SRAMs
     - 15
     - 15
     - 15
   * - Routing layers
     - Metal1 to Metal5
     - Metal1 to Metal5, grids on Metal5, TopMetal1, TopMetal2
     - Metal1 to Metal5
   * - DRC, LVS, router, antenna
     - 0
     - 0 at both levels and on the ECO'd top
     - 0
   * - Line, branch coverage
     - 90%
     - partition 99.6%, 96.1%; top 99.5%, 98.8%
     - top 99.5%, 98.8%
   * - Mutants caught, all / control
     - 85%, 70%
     - partition 30/30, 19/20; top 27/30, 18/20
     - top 26/30, 18/20
   * - Power, typical, workload
     - none
     - 20.8 mW a partition, 96.4 mW the block (97.2 mW with run 14's
       workload)
     - 97.35 mW
   * - Reset minimum, core and lane
     - chain with margin
     - 200 ns: 5 lane cycles at 40 MHz and 3 more
     - the same
   * - ECO 1: cells moved / added / nets rerouted
     - 0 / 80 / 317 (from the patch)
     - 0 / 72 / 267
     - not an ECO

RTL and its patches
-------------------

The RTL was frozen at commit 852deff. One change followed, with its reason
from lint (specification, section RTL freeze): the packer's per-beam tables
padded to the beam counter's range (04ab13b). The logic at BEAMS = 4 is
unchanged.

Release 1.1's change is a patch in ``eco/``, and the 150 MHz grade's top
adds a patch in ``grade/`` after it, named with its report in the
specification's RTL freeze section. Both apply to copies in the build
folder, so ``rtl/`` stays as frozen. Release 1.4's base and ECO 2 add
patches in ``eco/larch_bf_spare`` and ``eco/larch_bf_eco2`` after ECO 1's,
in the same way. The 5-beam derivative's RTL is ``rtl/`` with ECO 1's, the
base's and ECO 2's patches and its own ``b5/rtl.patch``, which sets
BEAMS = 5. It is frozen at 2b75639 (run 21). Its layout settings are in
``flow/b5`` and its make targets in ``b5.mk``.

Targets of the 150 MHz grade and the 5-beam product
---------------------------------------------------

These columns stood in the README until release 1.7. Figures come from run
16 on commit d8b8d4e and run 24 on commit c3a95ed (DEFs 39e9a37e and c96164f4).

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Target (requirements)
     - Limit
     - 150 MHz grade: ``larch_lane_150``, ``larch_bf_150`` (run 16)
     - 5-beam: ``larch_lane_b5``, ``larch_bf_b5`` (run 24)
   * - Instant spacing, throughput (``FIGURE instant_cycles``)
     - 8 cycles, 15.36 Msps
     - 8 cycles at 6.62 ns, 18.75 Msps
     - 8 cycles at both levels
   * - Lane skew aligned in simulation
     - 48 lane words
     - 48 words, bench run ``deskew`` at 6.62 ns
     - 48 words, bench run ``deskew``
   * - core_clk setup, slow, func (period 7.518 / 6.666 ns)
     - 0 ns
     - partition +0.309 ns, top +0.215 ns, flat +0.185 ns
     - partition +0.076 ns, top +0.284 ns, flat +0.143 ns
   * - Hold, fast, func
     - 0 ns
     - partition +0.095 ns, top +0.102 ns, flat +0.088 ns
     - partition +0.102 ns, top +0.097 ns, flat +0.078 ns
   * - Shift mode (20 MHz) setup / hold
     - 0 ns
     - flat +4.175 / +0.088 ns
     - flat +3.781 / +0.078 ns
   * - Deskew loop u_lane3 to u_lane0 (flat)
     - one core cycle
     - +0.800 ns setup
     - +1.845 ns setup
   * - Lane data and K at the pins
     - valid 1.0 to 8.0 ns after lane_clk
     - setup +10.972 ns, hold +0.795 ns (flat)
     - setup +11.323 ns, hold +0.617 ns (flat)
   * - m_axis_tdata/tvalid/tlast output delay
     - 3.4 ns
     - setup +1.981 ns, hold +0.233 ns (flat)
     - setup +2.997 ns, hold +0.132 ns (flat)
   * - m_axis_tready input delay
     - 4.1 ns
     - setup +0.185 ns, hold +0.145 ns (flat)
     - setup +0.143 ns, hold +0.148 ns (flat)
   * - slot_strobe, slot_beam_set input delay
     - 3.8 ns
     - setup +1.241 ns, hold +0.197 ns (flat)
     - setup +2.104 ns, hold +0.173 ns (flat)
   * - s_axil_* input / output delay, on cfg_clk (15.036 / 13.332 ns)
     - 8.3 ns
     - +2.524 / +2.891 ns setup, +0.193 / +0.160 ns hold (flat)
     - +4.514 / +5.710 ns setup, +0.183 / +0.159 ns hold (flat)
   * - Uncertainty core_clk, lane_clk
     - 0.25 / 0.05 ns, 0.6 / 0.05 ns
     - as specified in both modes' constraints
     - as specified in both modes' constraints
   * - core_clk insertion, skew (flat, slow)
     - 5.1 ns, 0.8 ns
     - 2.490 ns, 0.402 ns
     - 2.574 ns, 0.325 ns
   * - lane_clk insertion, skew (flat, slow)
     - 4.6 ns, 0.5 ns
     - 0.728 ns, 0.206 ns
     - 0.873 ns, 0.159 ns
   * - Gray buses, every bit, spread (own script)
     - 5.0 ns, 1.0 ns
     - 2.829 ns, 0.052 ns (slow)
     - 2.910 ns, 0.068 ns (slow)
   * - Static IR, partition (sign-off)
     - 2.0% of the 3%
     - 0.103%
     - sign-off passes; 0.058% / 0.068% (own)
   * - Static IR, top with partitions, VDD / VSS (own, estimate)
     - 1.0% of the 3%
     - 0.341% / 0.370%
     - 0.330% / 0.326%
   * - Static IR, both levels, VDD / VSS (own, estimate)
     - 3.0% per rail
     - 0.506% / 0.433%
     - 0.389% / 0.394%
   * - Starting utilization, partition / top strip
     - 52%
     - 51.6% / 51.0% in release 1.1's outline
     - 52.0% / 51.9%, measured in the frozen outlines (run 23)
   * - Channels between partitions
     - 40 um at most
     - 39.84 um
     - 39.84 um
   * - Die, outline
     - about 2 : 1
     - 3,059.04 x 1,499.40 um; pins, pin order and TopMetal2 straps frozen against release 1.1
     - 3,443.04 x 1,684.62 um, 2.04 : 1, frozen as numbers (goal 5,801,000 um2)
   * - Partition outline
     - goal 902,000 um2
     - 724.80 x 1,243.62 um, 901,376 um2
     - 820.80 x 1,391.04 um, 1,141,764 um2 (goal 1,142,000 um2)
   * - Cells, partition / top (synthesized, buffers aside); SRAMs
     - about 17,000 / 11,000; 15
     - 14,217 / 6,899 (logic); 15
     - 18,692 / 6,985 (logic, run 21); 19
   * - Routing layers
     - Metal1 to Metal5
     - Metal1 to Metal5; grids on Metal5, TopMetal1, TopMetal2
     - Metal1 to Metal5; grids as release 1.1
   * - DRC, LVS, router, antenna
     - 0
     - 0 at both levels
     - 0 at both levels
   * - Line, branch coverage
     - 90%
     - partition 99.6%, 96.1%; top 99.5%, 98.8%
     - partition 99.6%, 96.1%; top 99.5%, 98.8%
   * - Mutants caught, all / control
     - 85%, 70%
     - partition 30/30, 19/20; top 27/30, 18/20
     - partition 29/30, 19/20; top 27/30, 18/20
   * - Power, typical, workload
     - none; release 1.6: 18.7 mW a partition, 87.6 mW the block
     - 20.8 mW a partition at 6.62 ns; 96.8 mW the block
     - 26.4 mW a partition, 122.1 mW the block
   * - Reset minimum, core and lane
     - chain with margin
     - 200 ns, as release 1.1
     - 200 ns, as release 1.1
   * - ECO: cells moved / added / nets rerouted
     - goals from the patch
     - not an ECO
     - not an ECO
