Run 30: the area-recovered partition, measure by measure
=========================================================

Each measure of run 29's list was built on the one before, taken through
the partition's whole flow in release 1.1's outline, and judged at
placement and then routed, with sign-off's power and slack on the routed
design. The flow takes under a minute a partition, so every step was
routed. The steps:

- M0: the low-power revision (run 27, DEF 717dcc0e).
- M1: M0's RTL with the longer synthesis search (``SYNTH_MAPPING`` effort)
  and area recovery on the global routes (``area_recovery`` 100); build
  ``build/m1``.
- M2: M1 with the shared AGC and the idle banks' enables held low
  (``ar/agc.patch``, ``ar/bank.patch``); build ``build/m2``.
- M3: M2 with the MAC changes (``ar/mac.patch``), the revision as committed
  in a4d987c; build ``build/larch_lane_ar``.

Function was judged on the RTL of each step before it was laid out: the
locked benches and the low-power revision's own benches passed at both
levels. Per-cycle dumps of the partition's outputs, from a harness outside
the repository, matched the low-power revision's over the locked benches'
runs: every output of the partition and of the top with the AGC change
(23 runs, about 870,000 cycles), and the partial sums, ``wgt_ack`` and
``wgt_rdata`` with all changes together (9 partition runs).

M1 and M2 were signed off for power and slack alone (``signoff run ...
--only power,slack`` on copies of the configuration pointed at their
builds), M3 in full.

============================================  ==========  ==========  ==========  ==========
Figure                                        M0          M1          M2          M3
============================================  ==========  ==========  ==========  ==========
Registers, logic cells (synthesis)            2684, 16070 2684, 15646 2474, 13866 2324, 11954
Cells with scan twins, synthesized (um2)      312,766     310,119     278,895     248,081
Starting utilization (bound 52.0%)            57.2%       56.9%       53.4%       49.9%
Placed cells (um2)                            324,810     323,156     290,736     261,027
Setup after placement, flow (ns)              +0.277      +0.198      +0.162      +0.185
Setup after the clock tree, flow (ns)         +0.001      +0.009      +0.021      +0.015
Cells at the end of the flow (um2)            337,168     334,305     301,963     270,491
Sign-off setup, slow (ns)                     +0.063      +0.095      +0.074      +0.022
Sign-off hold, fast (ns)                      +0.105      +0.060      +0.106      +0.111
Sign-off power, protocol run (mW)             16.32       16.04       16.26       14.59
============================================  ==========  ==========  ==========  ==========

The synthesis search and the area recovery (M1) gave 2,647 um2 at
synthesis and 2,863 um2 at the end of the flow, a third of the 3,000 to
5,000 um2 that run 29 expected of the flow measure: repair, the tree and
hold fixing still add 24,186 um2 at M1.

The shared AGC (M2) gave 31,224 um2 at synthesis against the 31,000
expected, and 210 flops. It raised the power by 0.22 mW, most of it in
the clock tree (2.71 to 2.92 mW), which the flow built anew for the new
gates, while the banks' enables saved 0.10 mW of macro power. Its setup after routing stays above M0's.

The weight banks' read enable was tied to the inverse of the write
enable, so an idle bank always had one enable high, and the SRAM's Liberty
charges such an idle clock edge (0.50 pJ with the write enable high, 0.30 pJ
with the read enable high, nothing with both low). The read enable is now
the bank's enable with the write enable low: one AND gate a bank, on a path
from two registers to the SRAM's pin with several nanoseconds of slack, and
the same accesses in the SRAM's model. Gating the bank's clock instead would
save nothing more, since an idle edge with both enables low costs nothing,
and would put a clock gate and its insertion delay in front of the SRAM
whose read path binds the held words' capture.

The MAC changes (M3) gave 30,814 um2 at synthesis, against about
22,000 expected for the stage merge, the three-multiplier product and the
held words. The three-multiplier product was built and dropped: in one
stage with the complex sum it was 2,708 um2 larger than four multipliers
summed as one tree. Sharing one adder per part between the two beams of a
MAC, which run 29 had not listed, gave 10,557 um2 alone. The held words'
byte-lane gates gave 8,478 um2, twice the estimate, since synthesis had
kept a merge multiplexer per bit and seven gates per word. Power fell by
1.67 mW, nearly all of it in registers and the clock tree (150 flops and
64 clock gates fewer).

The partition's worst setup paths at sign-off are the deskew inputs into
the sequencer, ``dsk_hunt`` at +0.022 ns and ``dsk_go`` at +0.031 ns,
against +0.063 and +0.079 ns in M0. Their budget counts 6.4 ns from the
registers' mean clock arrival (1.165 ns), and the tree now clocks
``u_sequencer.hunt`` at 1.056 ns, 109 ps ahead of the mean, the cause that
run 23 found on the 5-beam partition. Every internal path keeps at least
0.214 ns (the held words' byte-lane gates, enabled from the slot's beam
set). The revision meets the limit with the smallest margin of any released
partition. No further measure was taken: the limit is met, and the area and
power goals with 16,509 um2 and 2.11 mW to spare.
