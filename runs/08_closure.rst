08 Closure: one make signoff
============================

This run closed the design with one ``make signoff``, on the run-07 layouts
and the benches, checks and views below. Each item first, then the run.

Outline goals
-------------

The limits now carry the outline fixed at RTL freeze as a goal on
``die_area_um2`` at each level. The partition's sign-off had no goal to check
before (``goals`` was not applicable); it now checks 901,376 um2 against
902,000 um2, and the top 4,586,725 um2 against 4,590,000 um2. Both pass.

Coverage in CI
--------------

CI's sign-off runs now include ``coverage`` at both levels. ``make ci`` from a
clean clone with an empty build folder passed 11 of 11 steps in 5 min 40 s
(commit e71475d, 7 cores). After v1.0 the top's equivalence proof joined CI,
which then passed 12 of 12 steps in 6 min 30 s.

Mutants
-------

==========  =======  ===============  ===============
Level       Draw     Before           After
==========  =======  ===============  ===============
larch_lane  all      27 / 30          30 / 30
larch_lane  control  17 / 20          19 / 20
larch_bf    all      27 / 30          27 / 30
larch_bf    control  18 / 20          18 / 20
==========  =======  ===============  ===============

The partition's new run ``reset_edges`` caught five survivors:

- 9, 11 and 94 (``u_psum_out.active``, ``u_status.stat_agc_shift`` and
  ``u_weight_port.request`` without reset): a core reset with ``core_clk``
  stopped must show every port's reset value at once, no partial sum may
  follow the release before a new go, and a weight request held through the
  reset must never be acknowledged.
- 12 (the lane reset synchronizer's first stage without reset): the
  specification now numbers the lane edges after ``lane_rst_n`` rises, and the
  first word taken is the one at edge 5. The run sends a marker at edge 4,
  which must be dropped, and one at edge 5, which must be released, each with
  the release 3 ns and 14 ns after a lane edge. The mutant takes the word at
  edge 4.
- 98 (``hunt`` stuck at 0 in the reader's discard): the specification now
  gives the cycle of the first discard after a hunt and the cycle in which
  ``dsk_fault`` falls (low from edge t + F - 191 for a fill of F words). The
  run fills the buffer to 256 words and checks both edges. The mutant falls one
  cycle late.

Every new check failed once on a bad input: the mutants themselves, and a
copy of the writer that starts one lane edge late.

The survivors that stay, each with the reason that no input sequence within
the specification shows it at a port:

- Partition 90, ``!sram_re`` stuck at 1 in the reader's release. The term is
  0 only in the three cycles after a release, so the mutant shows only for a
  go within three cycles of the one before. The interface specification now
  requires gos at least 8 core cycles apart, as the top sends them. This
  mutant is visible to a partition driven outside that rule, and that is a
  weakness of the partition's own bench, which cannot test it within the
  specification.
- Top 11, the normalizer's ``bit_index + 1`` constant. It changes the width
  from 2 to 0 only when the top magnitude bit is bit 1, and the width only
  feeds the block exponent max(0, width + E + 1 - 26), which is 0 for either
  width with E at most 15.
- Top 17, ``~we`` stuck at 1 at block buffer 1's read enable. It adds a read
  in write cycles. The read register loads only in the cycle after a read of
  buffer 1, and a read and a write of one buffer never meet: the packer reads
  a buffer only while it is full, and the writer writes only a buffer that
  was empty when it chose it.
- Top 26, the clock of one MAC result register in ``u_lane0`` inverted. The
  write moves from the end of cycle t + 21 after a go at t to the falling edge
  in that cycle with the same operands. The output stage reads the register at
  the end of t + 24 and the next write comes at t + 29, so only gos three
  cycles or less apart would show it.
- Top 90, ``strobe_q`` stuck at 1 as the condition of ``pending_swap`` in
  ``u_lane1``. The top loads the swap with the strobe in one register stage,
  both reset to 0, so a swap always comes with a strobe.
- Top 99, buffer 1's enable stuck at 1. It adds reads in cycles without a
  write, and the data register takes only the value read in the cycle before
  it loads, which is unchanged.

The top's bench already has the 12 runs that the sign-off command allows, so
no run could be added there.

The mutant runs need their cores to themselves: one partition run made while
other work shared its cores lost a mutant's proof (96) to its time-out.

Lint at every accepted size
---------------------------

Lint at BEAMS = 3 warned of two reads in the packer that could pass an array
end (block exponent and exponent history, by a beam counter wider than the
beam count). Both tables are padded with zeros to the counter's range
(commit 04ab13b); the netlist at BEAMS = 4 came out the same. ``make lint``
now fails on any warning, and ``tests/checks/test_lint.sh`` (in CI) shows it
failing on a packer copy with the old reads:

::

   ok   RTL as it stands: exit 0: lint larch_bf BEAMS=3
   ok   reads past the end: exit 2: lint failed: a read can pass the end of an array
   ok   reads past the end: line 177 reported
   ok   reads past the end: line 203 reported

Gate-level bench at BEAMS 3 and 5
---------------------------------

The top's bench now takes BEAMS from the size package (it was fixed at 4).
``make gatesim BEAMS=3`` and ``BEAMS=5`` synthesize both levels at that size,
the partition's timing views coming from its own layout, and run all 12 runs
on the two netlists with the kit's cells, from a random start state. All 24
runs passed; the workload ends at 88.3 us (BEAMS 3) and 106.0 us (BEAMS 5)
and gives ``FIGURE instant_cycles 8`` at both. A copy of the BEAMS = 3 netlist
with one ``m_axis_tdata`` flop held at 0 fails the workload. Only synthesized
netlists were simulated at those sizes; no layout, equivalence or sign-off
was run at BEAMS 3 or 5.

The top's equivalence
---------------------

The flow's proof of the top had ended with no answer. Its cause was the
packer's read past the array end: the job takes an x of the reference as
free, so the netlist had to match every value of it. With the padded tables
the proof passes, the partitions compared at their pins as boxes:

::

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7

It took 1.1 s (the partition's 4.3 s). A netlist with one gate swapped, one
with a clock gate's enable moved and one with two partition pins swapped each
fail it.

Hand-off views
--------------

``make handoff`` builds every view of both levels into ``build/handoff``, and
``make signoff`` builds it first. The committed abstracts and timing models in
``views/`` passed sign-off's ``rebuilt`` check at both levels.
``scripts/compare_model.sh`` compares the top's timing model with flat timing
of the routed hierarchy, on the same extraction, at 50 ps:

=============  ======  ======
Worst (ps)     Slow    Fast
=============  ======  ======
Setup          34.9    12.6
Hold           31.6    13.1
Output max     41.0    13.7
Output min     28.3    10.4
=============  ======  ======

Ports timed within the top agree within 7.4 ps at slow and 2.4 ps at fast.
Every larger difference is on a lane or scan port, through the partition's
timing view, which differs from its netlist by that much. On those ports the
model's hold is up to 31.6 ps optimistic at slow. A copy of the model with
one setup arc moved by 0.2 ns fails the comparison
(``tests/checks/test_compare_model.sh``).

Scan enable
-----------

``scripts/scan_enable.sh`` times the scan enable tree, which both modes hold
constant, from a change at a shift clock edge to all 11,200 scan multiplexer
and clock-gate pins: latest arrival 8.218 ns at the slow corner and 3.319 ns
at the fast one, 41.3 ns of slack in one 50 ns shift cycle. At 5 ns shift
clocks it fails (``tests/checks/test_scan_enable.sh``).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` rebuilt what had changed, built the
hand-off, ran the sign-off command at both levels and then every own script,
in 22 min 26 s on 8 threads. Both levels signed off and every script passed:

::

   SIGNOFF PASS larch_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS larch_bf: 31 passed; not applicable: frozen, faults, record
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed, 550 s
   PASS  levels       1 of 1 items passed

Both levels' figures were recorded in ``signoff.csv``.

The same ``make signoff``, without ``--record``, on a clean clone of release
v1.0 with an empty build folder rebuilt both levels from synthesis, with the
same DEFs (partition 8fb82855, top fcdd8efd), and took 23 min 39 s. It gave
SIGNOFF PASS at both levels with the record check passing against the figures
above, and every own script passed with the same figures:

::

   SIGNOFF PASS larch_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS larch_bf: 32 passed; not applicable: frozen, faults

=========================================  ==================  ==================
Figure                                     larch_lane          larch_bf
=========================================  ==================  ==================
Setup, slow, func (ns)                     +0.088              +0.510
Hold, fast, func (ns)                      +0.059              +0.070
Setup, slow, shift (ns)                    +3.998              +22.709
Hold, fast, shift (ns)                     +0.059              +0.070
Static IR, VDD / VSS (sign-off)            0.075% / 0.072%     0.092% / 0.087%
Power, typical, workload (mW)              20.8                96.5 with partitions
Cells, synthesized (buffers aside)         14,506              6,883
Lines / branches covered                   99.6% / 96.1%       99.5% / 98.8%
Mutants, all / control                     30/30, 19/20        27/30, 18/20
Die area (um2)                             901,376             4,586,725
=========================================  ==================  ==================

Own scripts on the signed-off layouts (both levels' sign-off exports):

========================================  ================================
Figure                                    Result
========================================  ================================
Flat setup, slow, func / shift            +0.318 / +3.992 ns
Flat hold, fast, func / shift             +0.053 / +0.053 ns
Deskew loop ``u_lane3`` to ``u_lane0``    +2.181 ns setup, slow
core_clk insertion, skew (flat, slow)     2.506 ns, 0.446 ns (10,569 sinks)
cfg_clk insertion, skew (slow)            2.327 ns, 0.062 ns
lane_clkN insertion, skew (slow)          0.678 ns, 0.203 ns
Gray buses, latest bit, spread            2.839 ns, 0.061 ns (slow)
IR, top with partitions, VDD / VSS        0.303% / 0.307% (estimate)
IR, both levels, VDD / VSS                0.403% / 0.377% (estimate)
Utilization, placed / final               60.3% / 61.6% lane rows, 50.4% / 52.5% top
Scan shift                                all 14 chains
Reset X-check                             every control output known
Scan enable, latest arrival               8.218 ns slow, one shift cycle
Top model against flat timing             within 50 ps at slow and fast
========================================  ================================

The top's figures moved with the layout of run 07 (setup +0.247 to +0.510 ns,
hold +0.111 to +0.070 ns, wire length 1.357 to 1.273 m). The partition's
layout is that of run 05.

What the run does not show
--------------------------

- The partition's RTL check (sign-off's ``rtl``) rests 167 of 7,373 compare
  points, the multipliers' products, on 20,000 random cycles rather than a
  proof. The flow's equivalence proof of the same netlist is complete.
- The top is timed by the partition's timing view in sign-off. Flat timing
  (own script) covers the paths through both levels, and the top's model
  differs from it by up to 41 ps on lane and scan ports.
- IR drop of the top with its partitions and of both levels together rests on
  an estimated distribution of each partition's power, and is an estimate.
