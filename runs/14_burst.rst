14 Throughput measurement at any grade; partition power across grades
=====================================================================

Run 14 replaces the workload run's burst measurement, which could not pass at
the 150 MHz grade's bench period (run 13), and splits the partition's power
at both grades. No RTL, constraint, flow or layout changed for it; the DEFs
are those of run 13 (partition 8fb82855, top fcdd8efd, ECO'd top 3a97c90d;
grade d7de39e3 and d5af59e2).

The changed lines
-----------------

``tests/bench/larch_bf_tb.sv`` (commit 57ee0bb):

- The workload's ``figure_burst`` task and its comment (the section headed
  ``WORKLOAD``, about 80 lines) are rewritten. Release 1.2's burst paused
  the latest lane for 1.2 us and took it that the lane, catching up at its
  full clock rate, then outran the core. That holds only while the core
  needs more than a lane's 60 ns an instant: 60.14 ns at 7.518 ns, against
  52.96 ns at 6.62 ns, where the releases followed the lane (145 cycles).
- The new burst waits for a header while the reader is aligned, stops
  ``core_clk`` at the next falling edge for 1.2 us with every lane sending
  at its specified rate, and measures the header pairs of blocks b + 32 /
  b + 48 to b + 64 / b + 80 after the stopped block b. Those blocks start
  after the resume (a header follows its block's 16th go by 24 to about 40
  cycles, and block b + 32's first go is 17 gos later), and the last pair
  ends about 77 releases after the resume, inside the about 99 releases
  that the backlog of 18.4 instants lasts at 6.62 ns (0.186 instant drained
  a release; about 240 releases at 7.518 ns, 0.076 a release). The bench
  comment gives both grades' numbers.
- The burst then waits for a header pair more than 128 cycles apart, which
  shows that a go waited for a lane and the backlog has drained, before the
  run strobes the slot again or reads a register (review T1). It fails if
  that does not happen within 32 blocks.
- A probe under ``NINE_CYCLE_PROBE`` (about 25 lines before the AXI4-Lite
  master) holds each release off for the one cycle in which the combine's
  8-cycle spacing first allows it, with ``+nine_cycles``. It reaches into
  the design, so sign-off's bench never builds it.

Every other run, the partition bench and ECO 1's test patch are unchanged;
the patch still applies (``make eco1-src``).

Results
-------

The workload run at both periods (sign-off's bench logs, larch_bf and
larch_bf_150):

::

   7.518 ns: workload: blocks at 608 and 624, headers 128 cycles apart (and 624/640, 640/656)
             70097.8 ns: backlog drained, blocks at 816 and 832 131 cycles apart
   6.62 ns:  workload: blocks at 608 and 624, headers 128 cycles apart (and 624/640, 640/656)
             56385.8 ns: backlog drained, blocks at 672 and 688 145 cycles apart
   FIGURE instant_cycles 8 (both)

The drain took about 252 releases at 7.518 ns and about 111 at 6.62 ns,
against 240 and 99 computed; the lanes insert an idle word now and then,
which slows them slightly below 15.36 Minstant/s in the short term.

``tests/checks/test_nine_cycle_combine.sh`` builds the bench with the probe
and runs the workload at the design files' periods. Without ``+nine_cycles``
it passes with ``FIGURE instant_cycles 8``; with it, at both periods:

::

   60625.2 ns ERROR workload: 16 instants released in 144 cycles with every buffer holding data, expected 8 cycles an instant   (7.518 ns)
   55081.7 ns ERROR workload: 16 instants released in 144 cycles with every buffer holding data, expected 8 cycles an instant   (6.62 ns)
   BENCH FAIL

CI runs it on release 1.1's RTL and bench and on the grade's RTL with ECO 1's
bench. All twelve runs of the top bench pass at both periods with the new
burst (Verilator, release 1.1's RTL).

Release 1.1's figures that moved with the bench, from sign-off runs of the
bench groups in the working tree (``--only``), before (run 09/13) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - larch_bf before
     - larch_bf after
     - larch_bf_eco1 before
     - larch_bf_eco1 after
   * - Power, typical, workload (mW)
     - 96.414
     - 97.169
     - 96.428
     - 97.184
   * - Workload length (ns)
     - 88,553
     - 98,845
     - 88,553
     - 98,845
   * - IR drop, top's own cells
     - 0.092%
     - 0.092%
     - 0.092%
     - 0.092%
   * - Lines, branches
     - 99.49%, 98.83%
     - 99.49%, 98.83%
     - 99.49%, 98.84%
     - 99.49%, 98.84%
   * - Mutants, all / control
     - 90%, 90% (27/30, 18/20)
     - the same
     - 90%, 90%
     - the same

The power rose 0.8%: the run is 10 us longer, and for 1.2 us of each burst
the core does not run while the partitions' lane sides do, after which it
runs at its full rate until the backlog drains.

The grade's top in a whole sign-off run in the working tree, on run 13's
layout, passed every check but ``record``, which had no power figure yet:
``SIGNOFF FAIL larch_bf_150 (not signed off): 32 passed; failed: record``,
with a workload power of 96.919 mW (run 13's estimate: 101.5 mW).

Partition power across grades
-----------------------------

Sign-off gives 20.8037 mW for ``larch_lane`` and 20.8033 mW for
``larch_lane_150``. ``scripts/power_split.py`` splits each run's
per-instance power by class (``runs/reports/power_split_larch_lane.txt`` and
``power_split_larch_lane_150.txt``, generated by it). Both totals match
sign-off's to the last digit, and the clock and register sums match its
``clock_power_mw`` and ``sequential_power_mw``:

.. list-table::
   :header-rows: 1

   * - Class (mW, typical)
     - 133 MHz (7.518 ns)
     - 150 MHz (6.62 ns)
     - Change
   * - Clock network (trees, gates; core and lane)
     - 2.714
     - 3.247
     - +0.533
   * - Registers
     - 8.546
     - 8.688
     - +0.141
   * - Combinational logic
     - 3.709
     - 3.426
     - -0.282
   * - Macros (3 SRAMs)
     - 5.831
     - 5.421
     - -0.411
   * - Leakage, all cells (decaps 0.018)
     - 0.004
     - 0.022
     - +0.018
   * - Total
     - 20.8037
     - 20.8033
     - -0.0004

The grade's figure is its own: the power run read the grade's DEF
(d7de39e3), parasitics and activity, and the activity names clock buffers
that only the grade's netlist has. The activity is a toggle density per
second on every pin, from the partition bench's ``protocol`` run at each
design file's period (7.518 and 6.62 ns); the power step reads no clock
period. The two figures are near only by chance:

- The clock-driven part rises with frequency: +0.68 mW (the ungated
  core_clk tree, the gates' clock pins and the free-running registers'
  clock pins, about 13% up).
- The data-driven part falls, because the bench's ``protocol`` run is a
  script of holds, fills and resets whose mix differs with the period: the
  grade's run released 9.70 instants a microsecond against 10.50 (7.6%
  fewer). Logic scales by 0.924 and the SRAMs by 0.930: -1.15 mW.
- The grade's own netlist adds +0.47 mW (a larger ungated clock tree, 144
  buffers against 121, and the decaps' leakage).

At the 133 MHz run's instant rate the grade would draw about 22 mW, 5 to 6%
more (an estimate, by scaling each class). Neither run measures the lanes'
full 15.36 Minstant/s. The partition bench is not changed here, so the
figures stand as sign-off gives them, with this reading.

``scripts/power_split.py`` fails on inputs that do not belong together, for
example the 133 MHz power run with the grade's DEF ("instance ANTENNA_11 is
in the power table but not in the netlist", exit 1).
