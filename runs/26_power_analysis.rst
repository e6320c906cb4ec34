Run 26: power analysis of release 1.4 before the low-power revision
===================================================================

We split release 1.4's sign-off power of the 133 MHz product by unit,
register group and macro instance before any RTL change, as the plan asks
(section Power recovery of the 133 MHz product (release 1.6)). The inputs
are the sign-off folders that run 25's release run left for ``larch_lane``
and ``larch_bf_eco2``, on release 1.4's layouts: partition DEF 8fb82855 and
ECO 2's DEF ace65e59, the DEFs of runs 14 and 19. Their figures are those
runs' to the last digit: 20.8037 mW for the partition on its bench's
``protocol`` run, 97.3545 mW for the block on the top's ``workload`` run, of
which the top's own cells draw 14.1396 mW. No sign-off run was made here.

Two new scripts do the work, and ``power.mk`` regenerates both reports:

- ``scripts/power_units.py`` reads a power run's per-instance table, its
  DEF and the activity that sign-off annotated. It assigns registers,
  macros and named cells to their own group, clock buffers to the clock
  tree, and each flat logic cell to the groups whose inputs its fan-out
  cone reaches, shared by load pins. It fails unless the split adds up to
  sign-off's ``power_mw``.
- ``tools/power_counts.sh`` runs a bench of a design file in the simulator
  with counters bound into every partition and the top's SRAM wrappers
  (``tests/power``): SRAM reads and writes, releases, and the clock edges
  at which a register group takes a new value. The benches are read, not
  changed.

::

   make power-reports CPUS=0-3 THREADS=4
   PASS  +test=protocol +seed=1 +period_ns=7.518: build/power/larch_lane/bench.log
   PASS  +test=workload +period_ns=7.518: build/power/larch_bf_eco2/bench.log
   PASS  +test=workload +period_ns=7.518: build/power/larch_bf_eco2/window.log

It writes ``runs/reports/power_units_larch_lane.txt`` and
``power_units_larch_bf_eco2.txt`` (generated, with their command on the
first line). Both splits end on sign-off's figure::

   sign-off power_mw 20.803722, split total 20.803722
   sign-off power_mw 97.354517, split total 97.354517 (own cells 14.1396, partitions 83.2149)

The simulated ``protocol`` run matches sign-off's gate-level one: 2449
releases in 233,155.7 ns, as in sign-off's log, and 30,080 rising
``core_clk`` edges (sign-off's log counts 30,078). The simulated
``workload`` run releases 918 instants in 98,813.8 ns against about 919 in
sign-off's 98,844.9 ns; the slot strobe and the clock stops land a few
cycles apart.

Partition by unit
-----------------

Run 26, typical, the ``protocol`` run (mW). Logic is shared by fan-out.

=====================  ======  =====  ======  ======  ======  ======  ======
Unit                   Clock   Gates  Free    Gated   Logic   SRAM    Total
                       tree           regs    regs
=====================  ======  =====  ======  ======  ======  ======  ======
``g_mac[0].u_mac``             0.025  1.940   1.364   1.689   2.147   7.166
``g_mac[1].u_mac``             0.026  1.945   1.313   1.632   2.146   7.061
clock tree             2.602                                          2.602
``u_buffer``                          0.157           0.037   1.539   1.733
``u_agc``                      0.012  0.075   0.354   0.171           0.612
``u_reader``                   0.011  0.290   0.121   0.049           0.470
``u_psum_out``                 0.007  0.025   0.179   0.074           0.285
``u_weight_port``              0.018  0.033   0.214   0.001           0.265
``u_sequencer``                0.004  0.196   0.029   0.003           0.232
``u_writer``                   0.001  0.203   0.004   0.008           0.215
others                         0.008  0.101   0.006   0.047           0.161
total                  2.602   0.111  4.965   3.583   3.711   5.832   20.804
=====================  ======  =====  ======  ======  ======  ======  ======

"Others" are ``u_status``, ``u_slot``, the reset synchronizers, the port
buffers and the logic that feeds only output ports. Free registers include
the 88 on ``lane_clk`` (0.246 mW). Leakage is 0.004 mW in all.

The two MACs draw 68% of the partition. Within each, the bank is the
largest item (2.15 mW), then the three free-running datapath stages of 218
flops (0.68 mW products, 0.57 mW exponent shift, 0.37 mW complex sum,
registers alone), the four 40-bit accumulators (0.89 mW with their adders,
0.56 mW of it registers) and the gated weight register ``weight`` (32
flops, 0.29 and 0.27 mW), which captures the bank's output in every read
cycle.

SRAM accesses
-------------

The power folder holds no SAIF or VCD. Sign-off's activity
(``activity/activity.tcl``) gives each pin's toggle density and duty over
the run, so the enables' duty over the clock period counts accesses to
within 0.2% (19,614 reads of bank 0 against 19,584 counted). The counts
below come from the simulation's own counters.

Run 26, the partition's ``protocol`` run, 2449 releases in 233.156 us,
10.504 instants a microsecond; energy at the Liberty's 26.006 pJ a read and
33.450 pJ a write (typical, none with the macro disabled):

=============================  ======  ========  ========  ======  ========  =========  ========
Instance                       Reads   /instant  % edges   Writes  /instant  By count   Sign-off
                                                                             (mW)       (mW)
=============================  ======  ========  ========  ======  ========  =========  ========
bank 0 (``g_mac[0]``)          19,584  7.997     65.1      29      0.012     2.189      2.147
bank 1 (``g_mac[1]``)          19,583  7.996     65.1      24      0.010     2.188      2.146
elastic buffer                 7,336   2.996     24.4      10,127  4.135     2.271      1.539
total                                                                        6.647      5.832
=============================  ======  ========  ========  ======  ========  =========  ========

Percentages are of the port clock's rising edges: ``core_clk`` ran for
97.0% of the run (the bench stops it once), so a bank is read in 63.2% of
the 133 MHz periods of the run.

The design review's row P4 holds in its bounds and is corrected in its
figures:

- The elastic buffer draws 2.27 mW by its accesses (43.43 Mword/s written,
  31.46 Mword/s read), within the 2.4 mW bound.
- The weight banks draw 4.38 mW by their accesses and 4.29 mW in sign-off,
  not "at least about 3.5 mW", and each is read in 65% of cycles
  (8.00 reads an instant), not about 55%.
- Sign-off charges the buffer only 1.54 mW. The power step weighs each
  Liberty state (``A_MEN & A_WEN & !A_REN``) by the product of the pins'
  duties, as if they were independent, but the buffer's wrapper ties
  ``A_WEN`` to ``A_MEN`` and ``B_REN`` to ``B_MEN``: 0.869 x 0.869 of the
  lane cycles are counted as writes instead of 0.869. The banks' enables
  are nearly independent of ``A_WEN``, so their figure is within 2% of
  their accesses. The revision is judged in sign-off's terms, where the
  banks are 4.29 mW.
- The banks tie ``A_REN`` to ``~A_WEN``, so a disabled bank still draws
  the Liberty's 0.302 pJ on each clock edge (0.039 mW a bank, 0.014 mW
  now).

In the top's workload each bank is read in 57.2% of edges over the whole
run and in 92.3% in steady traffic (3.19 mW a bank by count), as the plan
expected.

Free-running registers and clock tree
-------------------------------------

The 689 free-running ``core_clk`` flops draw 4.719 mW. The split fits each
register's internal power over its clock edges and its new values (2218
registers, rms error 0.64 uW against a mean of 3.50 uW)::

   Register power model, fitted over 2218 registers: 36.9 fJ internal a clock edge,
   57.5 fJ internal and 21.5 fJ switching a new value
   core_clk: 689 free-running registers, 4.7187 mW, of which 3.2785 mW by the fitted share a clock edge

A flop takes a new value exactly when its Q toggles, so Q's toggles over
the clock's rising edges give the fraction of cycles with D unlike Q. The
report lists every group by bit. The simulation counts the edges at which
any bit of a group changes, which is what a clock gate sees:

=========================================  ====  ======  =========  ===========  ========
Group (both MACs where ``MAC``)            Bits  mW      Clock      Mean bit     Group
                                                         share mW   new (%)      held (%)
=========================================  ====  ======  =========  ===========  ========
MAC products (``product_*``)               184   1.356   0.876      31.4         34.9
MAC exponent shift (``aligned_*``)         152   1.145   0.723      31.1         35.0
MAC complex sum (``sum_*``)                100   0.744   0.476      31.7         34.9
MAC stage flags, ``bank_read``             34    0.233   0.163      23.1         34.1
MAC step pipeline                          24    0.166   0.114      28.6         34.3
MAC bank access (``bank_en/we/addr``)      20    0.119   0.095      11.7         34.2
MAC normalize (``norm_*``, ``done_*``)     18    0.121   0.086      21.0         34.7
``u_reader`` pointers                      50    0.250   0.238      7.8          32.1
``u_reader`` state and outputs             8     0.041   0.038      1.2          90.5
``u_sequencer`` lines                      29    0.196   0.138      15.7         33.5
``u_buffer`` pointer synchronizer          18    0.082   0.086      3.7          32.7
``u_buffer`` flags, their synchronizers    7     0.036   0.034      0.0          99.8
``u_agc`` block count, shift, flags        15    0.075   0.071      3.4          75.1
``u_status`` outputs                       12    0.057   0.057      0.5          94.9
``u_weight_port`` state                    6     0.033   0.029      0.6          98.2
``u_slot`` inputs                          6     0.029   0.029      0.0          100.0
``u_psum_out`` valid, beam                 4     0.025   0.019      20.3         59.4
reset synchronizer                         2     0.011   0.010      0.0          100.0
=========================================  ====  ======  =========  ===========  ========

The MAC's datapath stages hold only in the 35% of cycles without a valid
step: each stage changes exactly when the stage before it was valid
(19,570 product changes, 19,570 operand valid cycles). In the top's steady
traffic the same stages are busy in 92% of cycles.

Clock network of the partition (run 26)::

   | core_clk tree before the gates   |   121 |   1.8557 | 1 buf_1, 12 buf_16, 2 buf_2, 86 buf_4, 20 buf_8
   | core_clk clock gates             |    33 |   0.1106 | 33 slgcp_1
   | core_clk tree after the gates    |   281 |   0.6309 | 2 buf_2, 21 buf_4, 10 buf_8, 21 inv_1, 9 inv_2, 201 inv_4, 17 inv_8
   | lane_clk tree before the gates   |    18 |   0.1157 | 3 buf_1, 2 buf_16, 13 buf_8

The tree after the gates is mostly the MACs' (0.43 mW), then the weight
port's (0.08 mW) and the AGC's (0.06 mW).

The top's own cells
-------------------

Run 26, typical, the top's ``workload`` run (mW):

================================  =====  ======  ==========================  ======
Class                             Cells  mW      Unit                        mW
================================  =====  ======  ==========================  ======
core_clk tree before the gates    96     1.732   ``u_block_memory``          4.369
core_clk clock gates              41     0.122   ``u_combiner``              3.720
core_clk tree after the gates     362    0.849   clock tree                  2.581
free-running registers            289    1.644   ``u_packer``                0.997
gated registers                   1888   4.374   ``u_stream``                0.688
combinational logic               8285   1.564   ``u_normalizer``            0.429
SRAMs                             3      3.853   ``u_block_writer``          0.307
leakage                                  0.003   ``u_lane_status``           0.239
                                                 ``u_registers``             0.185
                                                 port buffers                0.184
                                                 spare cells                 0.138
                                                 others                      0.303
total                                    14.140  total                       14.140
================================  =====  ======  ==========================  ======

SRAMs, sign-off against counted accesses: block buffer 0 1.598 against
1.664 mW (1811 reads, 1856 writes), block buffer 1 1.571 against 1.628 mW,
history 0.684 against 0.688 mW (3.9 reads and 1.0 write an instant).

The combiner's 1013 gated flops draw 3.03 mW: they are enabled in only
14% of cycles, but their data changes on nearly every capture. The 289
free-running flops hold in most cycles, unlike the partition's: 1.486 mW of
their 1.644 mW is the clock share. Groups held in at least 99% of cycles
(``u_lane_status.agc_shift`` 32 bits, the two 16-bit event counters,
``u_block_writer.sequence_number`` 16, the lane status flags 16,
``u_slot`` 14) have 110 flops and a clock share of 0.565 mW;
``u_stream.m_axis_tdata`` and ``u_packer.pending_bits`` (64 flops,
0.329 mW) change in at most 9% and 14% of cycles a bit. The 24 spare flops
draw 0.138 mW on the free-running clock.

One cost is in neither run. A partition instance takes its own run's
power, and the nets that its outputs drive in the top belong to it, so
their wires are counted nowhere; the partition's own run loads each output
with its constraints' 10 fF::

   Nets driven by partition outputs: 424 nets, 4.156 G toggles a second,
   wire 24.367 pF and load pins 1.524 pF; their switching at 1.2 V is 0.1916 mW,
   counted in neither sign-off run

When the top buffers each partition output beside its pin, that switching
and the buffers' own (about 9.6 fJ a toggle, as the top's port buffers
draw) become the top's: about +0.23 mW (estimate).

The partition under the top's workload
--------------------------------------

The project's method, as in run 14's comparison of the grades, scales each
class of the partition's sign-off power by the rate that drives it: clock
edges for the ungated trees, the gates and the fitted clock share of the
free-running registers; releases for the rest of the core side; lane words
for the lane side; counted accesses for each SRAM (sign-off's figure scaled
by the ratio of access energy). The rates come from the simulation of the
top's ``workload`` run at ``u_lane0``. These are estimates.

=====================================  ============  ===========  ===========
Rate, a microsecond (run 26)           ``protocol``  workload     steady
                                                                  traffic
=====================================  ============  ===========  ===========
releases                               10.504        9.290        15.278
``core_clk`` edges                     129.01        129.79       132.96
lane words written                     43.43         29.12        46.20
partition power (mW)                   20.80         18.84        27.52
                                       (sign-off)    (estimate)   (estimate)
=====================================  ============  ===========  ===========

The workload column covers the whole run, as the top's own figure does;
its first 40 us load weights and align the lanes. The steady column is the
window from 42,000 to 52,800 ns, between the first block out and the first
clock stop, at the lanes' rate. With every SRAM at its counted accesses
instead of sign-off's figure the three columns are 21.62, 19.47 and
28.53 mW. The revision's own target for this figure, 10% under release
1.4, is 16.96 mW on the whole workload.

Expected savings
----------------

From run 26's figures, in sign-off's terms on the partition's ``protocol``
run unless marked. Every figure is an estimate until the placed netlist of
each measure is split the same way.

- Weight hold registers. The banks then read only on a fill (8 words after
  a reset, a swap or a beam-set change) and on register accesses, well
  under 100 reads a bank in this run: about 0.05 mW a bank, most of it the
  0.039 mW of idle edges with ``A_REN`` high. The banks save 4.18 mW. The
  cost is the 16 gates of the held words (0.054 mW at the present gates'
  3.35 uW), their share of the ungated tree (about 0.04 mW), and the two
  32-bit 8:1 multiplexers (about 0.24 mW, at three node changes of 15 fJ a
  bit and read). The 448 to 512 held flops sit behind gates that open only
  on a fill and on a write to a held word, so their clock pins are still
  in this run; their leakage is below 0.001 mW. Net saving about 3.85 mW.
  If the weight register then captures only on fills and register reads,
  its 0.56 mW goes as well.
- Register gating. Gating the three MAC datapath stages (436 flops, clock
  share 2.076 mW, held 34.9%) saves 0.725 mW less 6 gates (0.020 mW);
  the groups held in most cycles (``u_status``, ``u_slot``,
  ``u_weight_port``, the reader's state, the AGC's count and shift; 47
  flops) save 0.18 mW. About 0.89 mW in all, and about 0.33 mW in steady
  traffic, where the stages hold in only 7.7% of cycles. Leaf buffers that
  move behind the new gates would add a little, not counted here.
- The top's own power. Gating the free-running groups held in at least 99%
  of cycles saves about 0.56 mW and the stream and packer words about
  0.27 mW, less 10 gates (0.03 mW): about 0.8 mW. The partition output
  buffers add about 0.23 mW.
- Clock tree and downsizing. The partition's ungated ``core_clk`` tree
  draws 1.86 mW (12 ``buf_16``, 20 ``buf_8``, 86 ``buf_4``) and the tree
  after the gates 0.63 mW. No figure is claimed; the plan holds these back
  and the figures below do not need them.

=========================================  ===========  ==========  ==============
Step (estimate, from run 26)               Partition    Top own     Block
                                           (mW)         (mW)        (mW)
=========================================  ===========  ==========  ==============
release 1.4 (runs 14, 19)                  20.80        14.14       97.35
weight hold registers                      16.96        14.37       82.19
and weight register idle                   16.39        14.37       79.94
and register gating at both levels         15.51        13.57       75.59
goal (limits)                              18.7                     87.6
plan's budget                              18.2         14.14       87.6
=========================================  ===========  ==========  ==============

The top's column includes the output buffers from the first step on, so
the top grows by about 0.23 mW against the plan's budget of no growth
unless its own gating follows; the block goal holds either way. The
weight hold registers alone meet both goals with about 1.2 mW a partition
to spare against the budget, so register gating, the top's measures and
the clock tree measures are reserves. On the top's whole workload the
partition would draw about 15.5 mW (estimate) against the 16.96 mW target.

Checks of the scripts
---------------------

Each fails, with exit 1 and a message, on a bad input:

::

   power_units.py: error: the split total 20.803722 mW does not match sign-off's power_mw 26.443080
   power_units.py: error: /tmp/pu_bad/power/instances.tsv:200: unparsed number
   power_units.py: error: /tmp/pu_bad/activity.tcl:101: unparsed activity line
   power_units.py: error: build/signoff/larch_lane/activity/missing.tcl: missing
   FAIL  +test=protocl +seed=1 +period_ns=7.518: exit 1, no BENCH PASS (build/power/scratch/bad.log)

The first is the 133 MHz partition's power run given the 5-beam
partition's ``report.json``, the second a copy of the instance table with
one number replaced by text, the third a copy of the activity with a
malformed line, the last a misspelt bench run. ``tools/power_counts.sh``
exits 2 on a missing design file or a counter that does not fit the
design.

Not done, and weak points
-------------------------

- The register model is a least-squares fit; the spare flops, which never
  change, draw 44 fJ an edge against the fit's 37 to 40 fJ, so the gating
  savings may be up to 15% higher.
- The multiplexer and tree costs of the hold registers are estimates from
  cell energies, not from a netlist.
- The partition's figure under the top's workload scales whole classes by
  one rate each; the gated registers and logic of the lane side and the AGC
  do not follow releases exactly.
- Sign-off's buffer figure rests on the power step's independence of pin
  states; the revision keeps the buffer, so the comparison before and
  after is fair, but the partition's real SRAM power is about 0.8 mW above
  sign-off's.
- The group hold fractions of the top come from single bits (an upper
  bound); the top's registers have no group counters.
- The hold fractions and access counts come from the RTL, the power from
  the routed netlist; both runs give the same releases and clock edges,
  but glitches and the netlist's own registers (scan, spares) are not in
  the counts.
- The number of fills in the ``protocol`` run is not counted here; it
  follows from the bench's resets and slot strobes, a few tens of reads a
  bank at most.
