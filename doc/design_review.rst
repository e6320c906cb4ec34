Design review
=============

The plan and the specification were reviewed by readers who had only the
requirements and the plan, and whose task was to break them with concrete
cases. Each case below failed on the plan as it stood, and the plan or the
specification was changed. The last column names the bench run
(``+test=NAME``), flow run or check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes skewed by 48 words, core reset released after a marker has passed
       three lanes: one lane holds the old marker, the others the next one,
       and the late lane overflows. A later mismatch could not restart the
       hunt.
     - high
     - ``dsk_hunt`` from the top drops the held marker; a lane held over 64
       words hunts on; the top hunts on a flag mismatch, a lane in reset or a
       fill above 192.
     - ``deskew``, ``marker_off``, ``lane_reset``
   * - R2
     - ``dsk_ready`` was registered, so a second go could follow in the next
       cycle and one lane would take an instant that another did not have.
     - high
     - 8-cycle instant counter in the top; ``dsk_ready`` describes the instant
       after the one in progress and is current two cycles after a go.
     - ``workload`` (``FIGURE instant_cycles``, all beams checked each
       instant)
   * - R3
     - Sample exponent 0 to 2 plus weight exponent 0 to 15 gives 17, which
       does not fit the 4-bit fields.
     - medium
     - Weight exponent codes 14 and 15 are used as 13; every exponent fits
       0 to 15.
     - ``extremes``
   * - R4
     - At BEAMS = 5 the history needs 20-bit words, the block buffers 80
       entries and each partition a third bank; the sizing rule compared
       synthesized with placed cells.
     - medium
     - Wrappers choose macros from BEAMS; BEAMS set from placed cells.
     - ``make lint`` at BEAMS 3, 4 and 5 in CI; first placement recorded in
       runs/
   * - R5
     - ``core_rst_n`` registered at the partition port became a scan flop, so
       a 0 shifted through it cleared the chains.
     - high
     - ``core_rst_n``, ``scan_en`` and ``test_mode`` are not registered at the
       port; every reset has a ``test_mode`` bypass.
     - scan shift simulation through every chain
   * - R6
     - A lane reset alone dropped the Gray write pointer from 203 to 0 in one
       step, so the reader could capture a partial value and release a stale
       instant; the marker toggle gave a false marker.
     - medium
     - A reset of either side clears the whole buffer state in both domains
       at once; the writer restarts after the read side's flush; minimum
       reset lengths derived in the specification.
     - ``reset_sweep``, ``lane_reset``
   * - R7
     - The 256x16 beside the normalizer at the centre overlapped a 64x64 in a
       185 um strip.
     - high
     - The 256x16 sits at one end of the 64x64 row.
     - floorplan script and the CI floorplan check
   * - R8
     - A 780 um partition made the die 2.36 : 1.
     - medium
     - Partition about 720 x 1,245 um with a 15 um lane slot; die about
       3,040 x 1,500 um.
     - floorplan script; utilization and aspect in the CI floorplan check
   * - R9
     - About 390 nets cross the strip's centre against about 440 tracks.
     - medium
     - Pair adders next to the partition pairs; one AND-OR read-data bus;
       Metal5 straps only over SRAMs.
     - global route of the top, congestion at the centre (runs 02 and 07;
       the history moved to the west end in run 07)
   * - R10
     - 5.0 ns outside on every partition port left 9.04 ns for the deskew
       loop against 7.27 ns.
     - medium
     - 6.4 ns outside on ``dsk_*`` ports, 5.5 ns in the top.
     - flat timing of the routed top, deskew loop path reported

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 4-bit output exponent, filled by sample plus weight exponent,
       cannot also cover the narrowing to 9-bit mantissas: 16 coherent
       antennas at I = 2000 with weight 2047 clip by 18 dB.
     - high
     - One fixed output scale, ``m * 2^(X+17)``, in the normalizer, packer,
       model and interface; the partial sums carry their own exponent.
     - ``extremes``
   * - S2
     - After a quiet block (shift 0), a burst at I = +600 read as a 10-bit
       slice wraps to -424.
     - high
     - The windowed sample is saturated to -512 to 511.
     - ``agc_step``
   * - S3
     - With the arm bit in each partition, partitions armed apart swap on
       different slots and beams mix weight sets.
     - high
     - ``CTRL.ARM`` is kept in the top and sent as ``slot_swap`` with the
       strobe to all four partitions in the same cycle.
     - ``weights``
   * - S4
     - After a re-hunt the block boundaries were undefined, so packets could
       join old and new samples.
     - medium
     - The first release after a hunt is sample 0 of a new block for the AGC
       and the packer; the partial block is discarded; the next packets carry
       the discontinuity bit.
     - ``rehunt``

Review of the 150 MHz grade's plan
----------------------------------

The plan of the 150 MHz grade was reviewed in the same way before its first
layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplans sized the outline from the synthesized area. The
       partition had 624 um2 under its 902,000 um2 goal, less than a row, so
       a netlist 0.3% larger at 52% added a row at both levels and moved the
       top's north pins.
     - high
     - The outlines are fixed (327 partition rows, 54 strip rows), and the
       grade places every pin where release 1.1's floorplan has it. The
       starting utilization is reported, not set.
     - floorplan check, the die-area goals, the top's ``[frozen]`` outline,
       pins and pin order, CI's grown-outline case
   * - S2
     - Three core cycles at 6.666 ns are 19.998 ns, so the bench's lane edges
       stayed at one phase of ``core_clk`` per lane for a whole run, and every
       crossing was tested at that phase only.
     - medium
     - The grade's design files run the bench at 6.62 ns, which sweeps every
       phase and stays within 1% of the period.
     - the grade's bench runs at both levels (sign-off and CI)
   * - S3
     - ``[frozen]`` pins skips supply terminals, so moved TopMetal2 supply
       straps, which the chip's grid joins, would pass.
     - high
     - The grade's top keeps ``layers = ["TopMetal2"]`` against release
       1.1's final DEF.
     - the grade's ``frozen`` check
   * - S4
     - ``--release`` fails on any open item, so one miss of the grade in
       ``signoff/pending`` would fail the release run of release 1.1 too.
     - medium
     - ``make signoff`` passes ``SIGNOFF_ARGS`` to release 1.1's
       configurations and ``GRADE_SIGNOFF_ARGS`` to the grade's.
     - the release run (run 12)
   * - S5
     - CI ran no early sign-off of the grade, so a grade SDC left at
       7.518 ns, a budget under the locked one or a grown outline would
       land.
     - medium
     - CI runs the grade's lock, design and bench, and the early sign-off of
       its partition's global placement and its top's synthesized netlist.
     - CI, and ``tests/checks/test_grade_early.sh``, which shows each of the
       three cases failing

Review of the throughput measurement
------------------------------------

The workload's burst measurement of release 1.2 paused one lane and took it
that the lane then outran the core, which fails at 6.62 ns. Its replacement
stops ``core_clk`` while every lane runs, and was reviewed in the same way
before the bench was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The run strobed the slot right after the burst. The strobe's window
       takes the instants sent in the 500 ns before it, so it assumes that
       the head is within about 7.7 instants of the newest instant sent.
       After a 1.2 us stop the head lags by 18.4 - 0.076k instants at
       7.518 ns, k releases after the resume, so a strobe 30 to 65 releases
       after it takes effect 6 to 8 instants below the window, and that
       block differs from the model.
     - high
     - The burst waits until a pair of headers is more than 128 cycles
       apart, which shows that a go waited for a lane and the backlog has
       drained, before any slot strobe or register access.
     - ``workload`` at 7.518 and 6.62 ns, whose next strobe is checked
       against the model
   * - T2
     - Headers arrive more than 24 cycles after a block's 16th go, so a pair
       measured "after the resume" can hold a go from before the stop, and
       reads about 128 + c - 4 for a stop c cycles after that go. A pair
       measured after the backlog has drained at 6.62 ns (about 99
       releases) follows the lanes and reads about 157.
     - medium
     - The stop starts just after a header, while the reader is aligned.
       Blocks b + 32 to b + 80 after the stopped block b start after the
       resume, and the last pair ends about 77 releases after it.
     - ``workload`` at both periods gives exactly 128 cycles;
       ``tests/checks/test_nine_cycle_combine.sh`` holds the combine to
       9 cycles and sees 144 and the run fail at both
   * - T3
     - "Only a stop past 192 words ends in a hunt" was wrong. A lane in Hold
       with 53 words gains 14 in a 0.3 us stop, passes 64 and drops its
       marker, so alignment waits a marker period. A backlog delays weight
       access beyond the 64-word wait that the specification bounds: at
       48 words of skew a 3.0 us stop makes an AXI4-Lite write time out in
       the bench (30 us). A stop past about 4.4 us overflows the earliest
       lane.
     - medium
     - The interface specification, section "A stopped core_clk", states
       the four consequences and tolerates a stop of up to 1.25 us in Run,
       which keeps the backlog within the 64-word wait; the integration
       notes state it.
     - the workload run (1.2 us in Run) and the lane-reset run (stop with
       the lane sides held) within the bound

Review of the spare-cell and metal-only ECO plan
------------------------------------------------

The plan for a spared base of the 133 MHz top and a metal-only change on it
was reviewed against the released scripts and records before any of its
scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying the changed registers' fan-in cones from a new synthesis, as
       ECO 1 did, brings whole cones of ``s_axil_rdata[15:12]`` in kinds
       that no group holds (NAND3, NAND4, A221OI, MUX4), and a revision
       read through kept cells as logic becomes two new cones. No cell could
       be added, so that way cannot work.
     - high
     - ECO 2 is an edit of the base's netlist in the spare kinds that reuses
       standing nets: per bit an AOI22 and an inverter OR (STATUS select,
       aligned flag) into the standing D net, and the revision by two jumper
       moves. The edited netlist is proved equal to ECO 2's RTL before
       layout.
     - ``make eco2-patch`` (the proof, which
       ``tests/checks/test_eco2_equivalence.sh`` sees fail on the base's
       netlist); ECO 2's goals cells_added 0 and cells_moved 0 (run 18)
   * - E2
     - An ECO stage that destroys and reroutes every changed net uses up to
       Metal5, where the strip routes signals, so a frozen Metal4 and Metal5
       fail; and with other wires held, pins under them have no access.
     - high
     - The base keeps other nets' Metal1 and Metal2 off every group by
       routing the groups' ties last, with those layers blocked over the
       groups meanwhile. The ECO keeps every standing wire that still serves
       a connection, cuts at Via1 or Via2, and routes the new pieces on
       Metal2 and Metal3 from the DEF with every other shape held.
       Metal4, Metal5, Via3 and Via4 unchanged is a target, the top metals a
       keep.
     - ``scripts/spare_check.py`` on the base (no other net over a group;
       ``tests/checks/test_spare_check.sh`` sees it fail on a crossing
       wire); ECO 2's frozen layers and its list of changed masks (run 18)
   * - E3
     - Scan stitching takes every scan flop after global placement. A spare
       flop with its scan enable tied shifts a constant into the rest of its
       chain; one left off the chains breaks the floorplan check's scan
       rules.
     - medium
     - Spare flops are placed before stitching, with scan enable on
       ``scan_en``, D and reset on the group's tie nets and the clock on the
       ungated ``core_clk`` net. A later change reconnects only D and Q.
     - the scan shift simulation and the floorplan check on the base
       (run 17)
   * - E4
     - A 100 um pitch over the whole strip in two rows is about 60 groups,
       5% of the cell area, and lands over block buffer 0, the strip's
       largest overflow region.
     - medium
     - About 25 groups: a 100 um pitch around the register file, the
       AXI4-Lite slave and the stream unit, 200 um elsewhere; starting
       utilization stated against 52%; overflow judged over several placer
       draws before routing.
     - ``scripts/spare_check.py`` (24 groups, 1.82%);
       ``scripts/spare_draws.sh`` (run 17)
   * - E5
     - ``rtl/`` must stay as released, and ECO 1's sign-off excepts gates by
       their synthesized names, so the revision cells must be a patch. ECO 2
       written against ECO 1's sources would not apply after the base's, and
       ECO 2's RTL would lack the revision cells that its layout has.
     - medium
     - Sources build in stages: ``rtl/``, ECO 1's patches, the base's, then
       ECO 2's, written against the base's sources (``spare.mk``).
     - release 1.1's DEFs unchanged in the release run, and the
       equivalence of the base and of ECO 2 (run 19)

Review of the 5-beam derivative plan
------------------------------------

The plan for the 5-beam derivative at both levels was reviewed in the same
way, against the released benches, model and records, and the plan was
changed before the work went on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The benches and the model were written for four beams. The partition
       bench sets BEAMS = 4 itself, loads banks 0 and 1, expects partial sums
       from go+24 to go+27 and uses bank 2 as the missing bank, which at five
       beams exists and returns what was written. The fifth partial sum, at
       go+28, matches no go, so the 5-beam partition fails its bench. The
       model has four beams and the top bench compares model cases for beams
       0 to 3 only, so beam 4, MAC 2 and bank 2 are never held to the model.
     - high
     - A test and model patch of the derivative, applied after ECO 2's, makes
       both benches and the model take BEAMS from the size package. At five
       beams the partition bench loads three banks, expects five partial sums
       and uses bank 3 as the missing bank, and the model cases are generated
       at five beams and compared for every beam. The 4-beam benches stay as
       they are.
     - Bench runs of ``larch_lane_b5`` and ``larch_bf_b5`` against model
       cases for all five beams (sign-off, run 21, and CI), and
       ``tests/checks/test_mac2_probe.sh``, which breaks MAC 2's product or
       bank 2's read and sees both benches fail (CI)
   * - D2
     - Release 1.4's base is 9.9 ps outside the 50 ps model comparison at
       ``lane2_data[5]``, where a weak port buffer of the top gives the
       partition pin a slow edge. Mending how views are made moves that arc
       by at least 9.9 ps, while sign-off holds every rebuilt view to its
       committed Liberty within 1% or 0.5 ps. Each released product would
       then fail that check in the release run, or change its views after
       hand-off.
     - medium
     - The derivative's flow sizes the top's port buffers by rule and checks
       the partition's view over the input slews that the top gives its
       pins. Any change to how views are made is a setting of the
       derivative's flow only. The released products keep their committed
       views and listed model rows, and a change to them would be a
       view-only release.
     - The derivative's model comparison within 20.3 ps and 22.7 ps, and
       the view check (``scripts/view_slews.sh``) within 13.1 ps behind the
       top's weakest driver, on views mended by a setting of the
       derivative's flow alone; all 28 committed views of releases 1.0 to
       1.4 rebuilt byte for byte (run 21)
   * - D3
     - Release 1.4's CI took 14 min 54 s. The 150 MHz grade's matching steps
       (two benches, a partition flow through global placement, views, top
       synthesis and two early runs) added about 5 minutes, and the 5-beam
       partition is about 27% larger, so the same steps for the derivative
       would take CI to 20 or 21 minutes.
     - medium
     - CI adds the derivative's lock, design and bench runs and the early
       sign-off of both 5-beam levels on their synthesized netlists, the
       top's with the partition's synthesis-stage views. Only the 4-beam
       partition goes through global placement.
     - CI timed from a clean clone after the change: 60 of 60 steps in
       16 min 20 s, with the bench runs beside the other steps (run 22). The
       5-beam partition is placed once in CI, for the spare check's failing
       case

Review of the 5-beam closure and release plan
---------------------------------------------

The plan for closing and releasing the 5-beam product (release 1.5) was
reviewed in the same way, against run 21's records and the locked limits,
and the plan was changed before the closure steps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Both 5-beam floorplans sized their outlines from the synthesized
       netlist on every build, and the top's synthesis reads the partition's
       views. A view mend that adds 719 um2 to the top's cells gives a
       65-row strip and a die of 5,813,229 um2, over the 5,801,000 um2 goal;
       21 um2 less in the partition narrows it to 820.32 um and moves every
       pin. No floorplan check ran with the 5-beam outlines.
     - high
     - Both outlines are given as numbers before any closure step (partition
       core 1,696 sites by 366 rows, strip 64 rows, partitions at their
       places), and the starting utilization is measured in them (52.0% and
       51.9%, run 23).
     - ``scripts/check_floorplan.py --outline b5`` on the partition's first
       placement (CI) and on both final DEFs (``make signoff-b5``), its
       failing case ``tests/checks/test_check_floorplan.py`` on a moved
       outline; the die_area_um2 goals in sign-off's size check (runs 24
       and 25)
   * - C2
     - Three mutant survivors were to be caught by a memory-enable assertion
       in the benches. Partition control 90 shows only for gos under 3
       cycles apart, which the interface forbids, and top 17 only adds a
       read in a cycle where the macro is enabled anyway; a bench cannot see
       an SRAM enable, since it does not reach inside the design, and the
       RTL is frozen and shared with the released products.
     - high
     - No internal assertion; the seven survivors stay listed with their
       reasoning, top 17 and top control 99 also with the sign-off command's
       unfinished set-aside analysis for changes seen only at a RAM's pins.
       Released benches are not touched.
     - The mutant figures of the release run (run 25); the survivor list in
       run 23's record
   * - C3
     - The view and model checks passed at an absolute difference of 50 ps,
       and the faults to mend were 49.2 ps optimistic for hold and 19 ps at
       the clock pins, so a mend that fixed setup and kept 45 ps of hold
       optimism would have passed; the flat hold margin at the fast corner
       is +0.081 ns.
     - medium
     - In the derivative's runs the view check covers outputs and clock pins
       in the routed top and judges the signed difference: at most 10 ps of
       optimism at each corner, up to 50 ps of pessimism. Released checks
       are unchanged.
     - ``scripts/view_slews.sh --context 1`` in ``make signoff-b5`` (runs 24
       and 25) and its failing case ``tests/checks/test_view_context.sh``:
       the unmended views of run 21 fail on hold
   * - C4
     - The release was to sign off nine configurations "with every own
       script on each top" passing, but the base's and ECO 2's model rows
       stay failing by design, so make exits 1; with a strip miss the
       5-beam product would also be called closed while a target row
       stands.
     - medium
     - The expected outcome is stated: nine SIGNOFF PASS, make failing only
       on named listed own rows, no released view or tolerance changed to
       turn it green; each product's verdict in the README follows from the
       run.
     - The release run (run 25) and the README's product table
   * - C5
     - Serving block buffer 1's pins from the other side while they face
       north needs R180, which the plan (R0 or MX) and the floorplan check
       forbid.
     - medium
     - The option is dropped; the strip's sixth attempt keeps every macro R0
       or MX.
     - The floorplan check's macro orientation on the final top DEF
       (``make signoff-b5``, runs 24 and 25)

Review of the low-power revision's plan
---------------------------------------

The power-recovery plan of release 1.6 and its limits were reviewed in the
same way, against the locked bench patches, the lane RTL and the SRAM
Liberty, and the plan was changed before any RTL was written. Cycles count
from ``dsk_go`` at the partition's port (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - P1
     - A new revision byte in ID (0x03) fails every top-bench run, since
       ECO 2's test patch expects 0x4C420204 in ``power_up()``, the
       workload included, so no power figure would be made.
     - high
     - ID stays 0x4C420204. The revision byte names the register map,
       which the revision keeps, and the integration notes say that
       software cannot tell the two products apart.
     - The top bench on ``larch_bf_lp`` (every run, sign-off's bench and
       gate-level checks)
   * - P2
     - A go that applies a swap lets a waiting write to the new half be
       granted in cycle 2. Keyed to "the active half and beam set", it also
       lands in a held word that the previous instant (old half) still
       reads, which then uses another half's weight. A beam-set change
       fails the same way.
     - high
     - The held words carry the half and beam set of the instant that
       filled them, and a write is copied in only when its address matches
       that tag.
     - The revision's bench (``lp/bench``), runs at a swap and at a
       beam-set change, which fail on ``lp/faults/no_tag.patch``
       (``tests/checks/test_weight_hold.sh``)
   * - P3
     - A write that waits behind a fill's reads could be granted in
       cycle 13, and the fill's capture of the old word in cycle 14 would
       then overwrite the held copy. No released bench writes a held word
       while it is held, so a design that never updates the held copy
       passes every released run.
     - high
     - No weight access is granted to a bank from a fill's first read to
       its last capture (cycles 5 to 14). The revision's bench writes held
       words during traffic, at a swap, at a beam-set change, in each
       cycle of a fill and after it.
     - The revision's benches at both levels, which fail on
       ``lp/faults/ignore_writes.patch`` (``tests/checks/test_weight_hold.sh``)
   * - P4
     - The plan put the elastic buffer at 3.9 mW and the banks at 1.9 mW;
       the Liberty energies allow the buffer at most about 2.4 mW in the
       protocol run. The block goal binds harder than the partition goal:
       87.6 - 14.14 mW of top leaves 18.37 mW a partition.
     - medium
     - The split is redone per macro instance before any change. The
       budget is 18.2 mW a partition with no growth in the top, and
       clock-tree and downsizing measures wait until they are needed.
     - The power analysis (run 26) and the power goals of both levels
       (run 27)
   * - P5
     - The plan expected the view check in the routed top to pass once the
       top buffers the partition outputs, but run 24 also left input hold
       optimism at ``wgt_addr`` and ``wgt_wdata`` and pessimism at
       ``dsk_hunt``, from the clock path shared inside the partition.
     - medium
     - The check is run and judged. Rows left by those causes are listed
       with the cause from the start, and flat timing signs off the paths
       through those pins.
     - ``scripts/view_slews.sh --context 1`` on the revision's top in
       ``make signoff-lp`` and ``scripts/flat_timing.sh`` (run 27)

Review of the area-recovery plan
--------------------------------

The plan of release 1.7 (area recovery of the low-power revision) and its
limits were reviewed against the floorplan check, the AGC's schedule and
the top's spare-group flow before any RTL was written. Cycles count from
``dsk_go`` at the partition's port (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - A1
     - The core is 887,590 um2 and the SRAMs 195,244 um2, so 52.0% allows
       about 266,300 um2 of synthesized cells with scan twins. A netlist of
       272,000 um2 starts at 52.6%; if the flow trims its added cells to
       15,000 um2 it ends at 287,000 um2 and meets the cell-area goal,
       while a floorplan check whose bounds follow the figure reached
       passes too.
     - high
     - The floorplan check holds the revision's starting utilization to a
       fixed 52.0%, read from its floorplan DEF with every flop as its scan
       twin, and its placed bounds are release 1.1's. The cell-area goal
       holds the end of the flow, and flow savings count only there.
     - ``scripts/check_floorplan.py --outline ar --start`` in CI and in
       ``make signoff-ar``, failing on the low-power netlist (57.23%) and
       on a grown netlist (``tests/checks/test_check_floorplan.py --ar``);
       ``cell_area_um2`` in sign-off
   * - A2
     - Word 2 (antenna 3) leaves the buffer in cycle 5. A shared AGC started
       by the instant's valid (cycle 7) lands antenna 3's shift in cycle 14,
       9 cycles after its word leaves, against the specification's 8, yet
       before the next window load, so a test that only checks the next
       instant passes. A hunt in cycle 9 or 10 leaves antennas 2 and 3 of
       the old instant in flight, which then count in the new block.
     - medium
     - Each antenna enters the shared path as its word leaves the buffer,
       and the shifts land in cycle 11 as before. A hunt or a core reset
       clears the path.
     - The revision's bench (``ar/bench``): runs at 8-cycle spacing with a
       decision change on antenna 3 or 0, and a hunt and a core reset at
       each offset 0 to 11 from a go, which fail on
       ``ar/faults/start_on_valid.patch`` and ``no_hunt_cancel.patch``
       (``tests/checks/test_area_revision.sh``)
   * - A3
     - The flow blocks Metal1 and Metal2 over every spare group through
       global routing. The crossing comes after: the blockages are removed
       so that the tie nets can be routed, and the detailed route then puts
       a neighbouring net over group g14 in every ECO round. Keeping the
       blockages through the tie route leaves the tie pins unroutable, and
       leaving them in the database blocks a later metal-only change.
     - medium
     - The tie nets are routed first, with every other net held, the
       blockages stay through detailed routing and the ECO rounds, and
       only the blockage objects are removed from the final database.
     - The spare check on the revision's routed top with no reroute
       rounds, and its failing case (``make signoff-ar``)

Repairs of release 1.8
----------------------

Three faults were found in the area-recovered revision and the 5-beam
product after release 1.7. Both products carry the same repair patches
(``repair/ar``, ``repair/b5``), applied after their own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset asserted between the edge that launches a granted
       weight write and the macro's write edge cleared the bank's enable,
       write enable and address registers at once. The SRAM's slow Liberty
       samples ``A_ADDR`` up to 0.85 ns after the edge and the enables
       earlier, so the new word can land in word 0 or at a mix of both
       addresses. Static timing checks only the reset's release, and a
       zero-delay bench clears the registers before the edge, so neither
       saw it.
     - high
     - The enables clear at the first clock edge that samples the core
       reset low, and the address has no reset. The bank's data and bit
       mask already change only at edges. No other macro holds a word that
       must survive a core reset.
     - ``repair/bench/larch_lane_reset_tb.sv``: resets at fractions of the
       grant cycle and the cycle after it, a checker bound to every bank
       macro that fails on an enable or address change away from a clock
       edge, and a read-back of every word. It fails with the repair
       reversed (``tests/checks/test_bank_reset.sh``)
   * - R2
     - On a hunt the block writer took the store-or-drop decision for the
       next block from the buffers' state at the hunt. With the stream
       stalled at the hunt and free again microseconds before the lanes
       realigned, block 0 of the new alignment was dropped and counted in
       ``DROPS`` although both buffers were free when it started.
     - medium
     - The first block after a hunt is decided when its first sample
       arrives. The decision at a block's end is unchanged.
     - ``repair/bench/larch_bf_hunt_tb.sv``: a stall that fills both
       buffers, a lane reset 3.5 to 5 us into it with the stream released,
       and block 0 checked stored with the discontinuity bit and the next
       sequence number; and a stall held past block 0's start, which must
       drop it. The first fails with the repair reversed
       (``tests/checks/test_block_start.sh``)
   * - R3
     - The hand-offs of releases 1.4 to 1.7 held no Gray-bus report, so an
       integrator found only release 1.1's.
     - low
     - Each product's hand-off holds the per-instance Gray-bus report of
       its routed top at the slow and fast corners, listed in its
       ``SHA256SUMS``.
     - ``make handoff-ar``, ``handoff-b5``, ``handoff-lp`` and
       ``handoff``
