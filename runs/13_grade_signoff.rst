13 150 MHz grade: sign-off and release 1.2
==========================================

Run 13 signs off the 150 MHz grade of both levels, built by the same flow as
release 1.1 with ``GRADE`` set to 150 (runs 10 to 12), and makes release 1.2
of all five configurations. The grade's partition is signed off. The grade's
top is not: it passed every check but those that replay the locked bench's
workload run, which cannot pass at the grade's period.

Closure after run 11
--------------------

With the stream unit closed (run 11, layout H), two more faults appeared in
the grade top's first whole sign-off run, and both were mended in the flow:

- Antenna: two partition inputs (``u_lane1/dsk_go`` at a ratio of 898 and
  ``u_lane2/wgt_strb[0]`` at 540, against 200, on Metal3). The partition's
  abstract gave each pin's gate area on the layer where the partition's own
  wiring reaches the gate (Metal5 for ``dsk_go``), so the top's antenna
  repair counted none of the top's Metal3 against it, while sign-off, which
  reads both levels' shapes, did. The grade's abstract now gives the gate
  area on every layer (``flow/lib/views.tcl``). The top's repair then added
  4 diodes, and sign-off's antenna check passed. The partition diodes of
  release 1.1 stay as they were.
- Decap fill of run 12, at both levels: DRC and LVS passed with 24,162 decap
  cells in the partition and 19,474 in the top.

Global routing of the grade's top ends with 2,265 tracks of overflow against
the adjusted capacity (release 1.1: 416), which detailed routing resolves
with no violation; DRC and LVS are clean. We did not trace the difference
further.

The grade top's worst setup slack in the flow moved from +0.058 ns (run 11,
H) to +0.074 ns, and hold from +0.091 ns to +0.034 ns, after the new
abstract changed the top's placement.

The bench fault
---------------

The locked bench's ``workload`` run fails at 6.62 ns, and every check that
replays it fails with it (coverage, mutants, gatesim, power, IR drop and the
instant-cycles goal):

::

   workload: blocks at 704 and 720, headers 145 cycles apart
   61119.2 ns ERROR workload: 16 instants released in 145 cycles with every buffer holding data, expected 8 cycles an instant
   FIGURE instant_cycles 25

The run's burst measurement pauses one lane for 1.2 us and then expects 16
instants in 128 core cycles, on the ground that the paused lane, sending at
the full lane rate of one instant (3 words) in 60 ns, gets ahead of the core.
At 7.518 ns the core needs 60.14 ns for an instant, so the lane does get
ahead. At 6.62 ns the core needs 52.96 ns, faster than any lane can send, so
releases follow the paused lane: 16 x 60 ns = 960 ns = 145.0 cycles. The
same run on the grade's RTL at 7.518 ns (a copy of the grade's design file
with that period, ``--only bench``) gives 128 cycles and ``FIGURE
instant_cycles 8``; every other check of the run passes at 6.62 ns. The bench
is locked while the grade is pushed, so it is not changed: the fault is
listed in ``signoff/pending`` with each check that depends on the run.

Sign-off in the working tree
----------------------------

Both configurations, with ``--record`` (DEFs d7de39e3 and d5af59e2):

::

   SIGNOFF PASS larch_lane_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF OPEN larch_bf_150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: faults, record
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  antenna      1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``larch_lane_150``
     - ``larch_bf_150``
   * - Setup, slow, func (ns)
     - +0.309
     - +0.261
   * - Hold, worst corner (ns)
     - +0.095
     - +0.049
   * - Shift setup / hold (ns)
     - +4.181 / +0.095
     - +22.338 / +0.049
   * - Power, typical, workload (mW)
     - 20.8 at 6.62 ns
     - not measured (bench fault)
   * - IR drop, sign-off
     - 0.103%
     - not measured (bench fault)
   * - Lines, branches
     - 99.6%, 96.1%
     - not measured (bench fault)
   * - Mutants, all / control
     - 30/30, 19/20
     - not measured (bench fault)
   * - Cells (logic, synthesized)
     - 14,217, 14,752
     - 6,899, 7,395
   * - Die (um2)
     - 901,376
     - 4,586,725

The grade's own scripts on the same layouts (``LARCH_GRADE=150``):

.. list-table::
   :header-rows: 1

   * - Script
     - Figures
   * - flat timing
     - func setup +0.170 ns (slow), hold +0.032 ns (fast); shift +4.175 /
       +0.032 ns; deskew loop +0.480 ns; ``m_axis_tready`` +0.170 / +0.114
       ns; ``m_axis`` outputs +2.060 / +0.162 ns; slot +1.202 / +0.209 ns;
       AXI4-Lite in +2.539 / +0.177 ns, out +2.815 / +0.197 ns; lane inputs
       +11.000 / +0.835 ns; ``cfg_phase`` +0.266 / +0.149 ns
   * - clock trees
     - core_clk 2.512 ns insertion, 0.425 ns skew; cfg_clk 2.413 / 0.098 ns;
       lane clocks 0.729 / 0.206 ns (slow)
   * - Gray buses
     - latest bit 2.800 ns, spread 0.052 ns (slow); 1.254 ns and 0.019 ns
       (fast)
   * - utilization
     - partition 60.1% placed, 61.4% final; top strip 50.3%, 52.6%
   * - IR drop
     - partition 0.165% / 0.063%; top with partitions 0.405% / 0.400%; both
       levels 0.571% / 0.463% (VDD / VSS; the top's own power at an input
       activity of 0.1, an estimate)
   * - scan enable
     - latest arrival 10.476 ns, within one 50 ns shift cycle
   * - model comparison
     - 37.6 ps setup, 34.2 ps hold, 23.6 ps outputs (slow), within 50 ps
   * - scan shift, X-check
     - all 14 chains, held and pulsed; every control output known after a
       200 ns reset

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=`` on a clean
clone of commit 1d3a481, with an empty build folder, rebuilt all five
configurations from synthesis in 47 min 7 s on 8 threads. Release 1.1's runs
were held to the release bars; the grade's were not, since its top has open
items. Every DEF came out as in the working tree: partition 8fb82855,
released top fcdd8efd, ECO'd top 3a97c90d, the grade's partition d7de39e3
and top d5af59e2. Every record check passed against runs 09 and 13, and every
own script passed on both tops with the figures above.

::

   SIGNOFF PASS larch_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS larch_bf: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS larch_bf_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS larch_lane_150: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN larch_bf_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: faults
   PASS  record       14 of 14 items passed

Release 1.2 is commit 1d3a481. ``make ci`` from a clean clone of d7cc14a
with an empty build folder passed 29 of 29 steps in 11 min 42 s on 7 cores.

Unchecked and open
------------------

- The grade's top is not signed off: the workload run, and with it coverage,
  mutants, gate-level simulation of that run, power, IR drop and the
  instant-cycles goal, fail on the bench fault above. Its power and IR drop
  here are estimates.
- The grade's 8 cycles an instant rest on the RTL's instant counter, which is
  the same as release 1.1's, and on the run at 7.518 ns; no bench run shows
  them at 6.62 ns.
- The open items of release 1.1 hold for the grade where they concern the
  same logic (mutant survivors, the partition's RTL check).
- The top's global-routing overflow (above) was not traced.
