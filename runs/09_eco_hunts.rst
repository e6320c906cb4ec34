09 ECO 1: HUNTS counts losses of alignment (release 1.1)
=========================================================

Release 1.1 changes one register. ``HUNTS`` read 1 after every core reset,
because the first alignment after a reset is itself a hunt, so a driver that
watched it for lane faults had to clear it at every start. It now counts a
hunt only once the block has been in lockstep since the last core reset
(interface specification, Registers). The change was made as an ECO on the
signed-off top of release 1.0, without a new layout. The partition is not
touched.

The patch
---------

``eco/larch_bf_eco1/rtl.patch`` adds one flag register to the register file,
set while ``lockstep`` is high and cleared by the core reset, and counts
``hunt_started`` only with the flag set. ``model.patch`` adds the register's
rule to the model with its tests, and ``tests.patch`` the bench's checks.
``rtl/``, ``model/`` and ``tests/`` hold release 1.0; make applies the
patches to a copy in ``build/larch_bf_eco1/src``. The released databases
still rebuild unchanged: the ECO stage files were reorganized (below), and
the partition's and the top's final DEFs kept their checksums, 8fb82855 and
fcdd8efd.

The patched RTL synthesizes with the released script and constraints to
2,152 registers (one more) and 6,895 logic cells (6,883). Synthesis maps the
rest of the top differently, so ``flow/lib/eco_cones.py`` compares the two
netlists endpoint by endpoint, as functions of register outputs, ports and
macro outputs, and finds what changed before any layout work:

::

   endpoints compared      7719
   changed endpoints       17
     by simulation         10
     by the solver         6
   equal endpoints
     same structure        6496
     proved by the solver  1204
   new registers           1
   cone cells              70
   cone leaves             36
   released cells freed    59
   cells to add            72
   nets touched            173
   cells_added bound       80
   nets_rerouted bound     317

The 17 endpoints are the 16 bits of the HUNTS counter and the new flag.
Random simulation alone missed the counter's top six bits, whose change
shows only after a carry through ten lower bits; the solver found them. The
bounds became the ECO configuration's goals before the layout ran: the 72
cells and a tenth for repair, and the 173 touched nets with two neighbours
for each new cell, whose wires the router may have to move to reach new
pins in a routed layout.

The ECO stage
-------------

``flow/larch_bf/eco.tcl`` runs on the released top's final database with the
patch (``make eco1``), then the timing ECO that every level's ECO file runs
(``flow/lib/eco.tcl``, ``flow/larch_lane/eco.tcl``):

- The 70 cone cells come in under names ``eco1_*`` and the 16 counter
  inputs move to them. The leaves connect to the nets on the standing
  registers' outputs.
- The new register takes its scan twin. Every leaf of the ungated
  ``core_clk`` tree already drives the 8 sinks that Liberty's fanout limit
  allows, so a copy of the nearest leaf buffer (``eco1_clock_leaf``,
  ``sg13g2_buf_4``) joins that leaf's parent net and clocks the register
  alone. Its reset comes from the nearest reset net of the same tree with
  room. It joins chain 12 just ahead of ``u_registers.u_hunts_counter.count[0]``,
  which makes that chain 1,077 flops. Like the other one-bit registers of the
  top, it has no clock gate.
- The 59 gates that drove the counter's old inputs, a repair buffer among
  them, drive nothing then and are removed, back through their inputs.
- Each new cell starts at the centre of the standing cells that it connects
  to, and detailed placement finds it free sites with every standing cell
  locked. Fill is removed first and put back after routing; fill cells keep
  their names where nothing changed.
- The wires of nets whose pins changed are removed, and global and detailed
  routing run incrementally.
- The timing ECO then found nothing to repair (setup +0.254 ns and hold
  +0.061 ns on the flow's extraction, no limit missed), so it ran no round.

The whole stage takes 17 s on 8 threads. The router left no violation and
no antenna fault.

==========================  ==========  =====================================
``[frozen]`` figure         Measured    Goal
==========================  ==========  =====================================
cells_moved                 0           0
cells_added                 72          80 or fewer
cells_removed               59          listed under ``except``
cells_resized               0
nets_rerouted               267         317 or fewer
==========================  ==========  =====================================

``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
``clock_tree`` are frozen against release 1.0's final DEF, with the 59
removed gates, the new register and its leaf buffer excepted.

Of the 267 rerouted nets, 72 are new, 59 were removed with their drivers and
40 changed pins: the 36 cone leaves that gained a load, the clock leaf's
parent, the reset and scan enable nets of the new register and its chain
neighbour's scan input. The other 96 kept their pins, and the router moved
short pieces of their wires to reach the new cells' pins. Most of the new
cells sit around the HUNTS counter, at x = 1,340 to 1,420 um and y = 130 to
180 um in the top's strip; the address decode came in beside the AXI4-Lite
slave's address registers further west, where its leaves are.

.. image:: larch_bf_eco1_region.png

The picture shows x = 1,180 to 1,440 um and y = 100 to 200 um: standing
cells grey, the removed gates' places blue, the new cells red, the wires of
nets whose pins changed orange and the moved pieces of other nets' wires
green (``make eco1-image``).

Routing only the touched nets was tried first. In a scratch session every
other net was held as special wiring and only the touched nets were routed:
the router ended with 55 violations, spacing and shorts at the pins of the
new cells and of standing cells that new nets must reach under held wires.
With the new cells kept off the sites under other nets' Metal1 wires it
ended with 47. The plain incremental route was kept, and the goal allows
for its neighbour repairs.

Before and after
----------------

Sign-off figures of the top, release 1.0 (run 08) against release 1.1 (this
run):

=====================================  ===============  ===============
Figure                                 1.0              1.1
=====================================  ===============  ===============
Setup, func, slow (ns)                 +0.510           +0.510
Hold, func, fast (ns)                  +0.070           +0.071
Hold, func, slow (ns)                  +0.251           +0.263
Setup, shift, slow (ns)                +22.709          +22.696
Hold, shift, fast (ns)                 +0.070           +0.071
Cell area (um2)                        216,033          216,227
Wire length (um)                       1,272,924        1,282,198
Router violations, antenna faults      0, 0             0, 0
DRC, LVS                               clean            clean
Power, workload (mW)                   96.41            96.43
IR, top's own cells, VDD / VSS         0.092% / 0.087%  0.092% / 0.087%
Flat setup, func, slow (ns)            +0.318           +0.317
Flat hold, func and shift, fast (ns)   +0.053           +0.053
Deskew loop, setup (ns)                +2.181           +2.175
core_clk insertion, skew, slow (ns)    2.506, 0.446     2.507, 0.448
Gray buses, latest bit, spread (ns)    2.839, 0.061     2.841, 0.061
IR, top with partitions, VDD / VSS     0.303% / 0.307%  0.302% / 0.307%
scan_en latest arrival, slow (ns)      8.218            8.263
=====================================  ===============  ===============

The Gray-bus report of the hand-off, per instance at slow and fast, is in
``reports/gray_buses_run09.txt``. The release 1.0 column is the released
top's sign-off in this run (its
power follows the new bench's 200 ns resets: 96.41 mW for run 08's 96.48)
and run 08's own scripts. Flat figures come from the own scripts on both
levels' sign-off netlists and parasitics. The new register's scan enable
leaf gained a load, which moved the tree's latest arrival by 45 ps; the
tester's one shift cycle after a change of ``scan_en`` still leaves 41.3 ns.

The proof
---------

The ECO'd top's final netlist, scan chains and clock tree included, is
proved equal to the patched RTL with ``scan_en`` held at 0 and the
partitions as boxes (``make eco1-equivalence``, in CI). Since the chains are
stitched, the reference is written without ``scan_out`` and the netlist's
copy keeps it as a wire:

::

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7

The released top's netlist fails the same proof
(``tests/checks/test_eco1_equivalence.sh``). Sign-off's ``equiv`` (against
the patched synthesis) and ``rtl`` pass as well.

Bench, mutants and coverage
---------------------------

The patched bench checks the new rule in its ``rehunt`` run: 0 in a read
issued in the first core cycle after the power-up reset ends, 0 after the
first alignment, 1 after a 200 ns lane reset in traffic, 2 after a marker
disagreement in lockstep, 0 after a write, 1 after another fault, 0 in the
first cycle after a core reset in traffic and after the realignment that
follows, and 1 after the next fault. Every other expectation of ``HUNTS``
follows the rule. On the release 1.0 RTL the run fails on exactly these
reads (``tests/checks/test_hunts_rule.sh``, in CI).

=================  ==================  ==================
ECO configuration  Release 1.0 top     Release 1.1 top
=================  ==================  ==================
Bench runs         12 / 12             12 / 12
Lines              99.5%               99.5% (971 of 976)
Branches           98.8%               98.8% (341 of 345)
Mutants, all       27 / 30             27 / 30
Mutants, control   18 / 20             18 / 20
=================  ==================  ==================

The mutant on the new flag's input is caught. The five survivors are those of
release 1.0, with the same arguments (run 08).

Findings of the release review
------------------------------

- Release commit: a clone holds no tags, so the README names each release's
  commit and the run that signed it off.
- Go spacing: the partition requires gos at least 8 core cycles apart. A
  probe in the top's bench checks this at each partition's ``dsk_go``. The
  sign-off command's design check forbids a bench that reaches into the
  design, so the probe is compiled in by the define ``GO_SPACING_PROBE``
  rather than in sign-off's own bench runs. ``tests/checks/test_go_spacing.sh``
  (in CI) runs all 12 runs with it, on the released and the patched sources,
  and shows it failing on one forced go three cycles after another.
- Reset minimum: the specification now assumes a lane clock no slower than
  40 MHz while a PHY locks and gives 200 ns for both resets, five lane cycles
  of 25 ns and three more as margin. Every reset in both benches and the
  X-check is now 200 ns, alone and together, and the top's ``lane_reset`` run
  resets lane 2 for exactly 200 ns with its clock at 25 ns.
- The longer resets moved one of the partition bench's lane resets to 7 core
  edges after a go, and the bench then failed: it expected that instant's
  partial sums with the shifts from before the reset. A lane reset asserts
  without a clock edge, and the AGC's shifts return to 2 at once, so any
  instant up to 8 edges before it can take shift 2; the bench left only 6
  cycles unchecked, as for a hunt. The RTL behaves as specified. The bench
  now leaves 9 cycles after a lane reset. The released bench had the same
  fault, seen at protocol seed 35; protocol seeds 1 to 300 and reset_edges
  seeds 1 to 60 pass now.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` in the working tree rebuilt what had
changed, made the ECO and the hand-off of release 1.1, ran the sign-off
command on the partition, the released top and the ECO'd top, and then every
own script on the ECO'd top, in 29 min 5 s on 8 threads:

::

   SIGNOFF PASS larch_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS larch_bf: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS larch_bf_eco1: 32 passed; not applicable: faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed, 505 s
   SCAN SHIFT PASS
   XCHECK PASS: every control output known for 500 core cycles after a 200 ns reset

All three configurations' figures were recorded in ``signoff.csv``.

The same ``make signoff``, with ``--release``, on a clean clone of commit
43f3c00 with an empty build folder rebuilt everything from synthesis to the
same DEFs (partition 8fb82855, released top fcdd8efd, ECO'd top 3a97c90d) in
22 min 55 s, and every own script gave the figures above:

::

   SIGNOFF PASS larch_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS larch_bf: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS larch_bf_eco1: 33 passed; not applicable: faults
   PASS  record       16 of 16 items passed

Chain 12 shifted through its 1,077 flops, held and pulsed, with the other 13 chains.
The top's timing model of release 1.1 agrees with flat timing within 34.9 ps
(setup), 31.6 ps (hold) and 41.0 ps (outputs) at the slow corner, as release
1.0's did.

Unchecked and open
------------------

- The go-spacing probe runs in CI's test of it, with all 12 runs, not in
  sign-off's own bench runs, whose design check forbids it.
- Routing only the touched nets failed (above), so 96 standing nets have
  moved pieces of wire. They are in the frozen figure and were checked by
  every layout and timing check like the rest.
