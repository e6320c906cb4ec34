Larch-BF specification
======================

Larch-BF combines 16 antennas into 4 uplink beams for a 16-antenna, 10 MHz
private-network radio unit. Four lanes bring the antennas' 12-bit I/Q at
15.36 Msps, four antennas a lane, each on its PHY's recovered 50 MHz clock. A
lane partition (``larch_lane``, placed four times as ``u_lane0`` to
``u_lane3``) buffers and deskews its lane, applies a per-antenna AGC and forms
partial beams. The top (``larch_bf``) adds the partial beams, normalizes them
and sends 16-sample block-floating-point packets on an AXI4-Stream port.
Weights are loaded over AXI4-Lite. Everything after the elastic buffers runs
on the core clock, 133 MHz in release 1.1 and 150 MHz in the faster speed
grade (Speed grades).

Ports and registers are listed in the interface specification
(``doc/interface.rst``). The floorplan, clocking and budgets are in
``doc/plan.rst``.

Size parameter
--------------

``BEAMS`` (3 to 5, planned 4) sets the number of beams. Each partition has
ceil(BEAMS/2) complex multiply-accumulators (MACs) and as many weight banks.
MAC ``k`` serves beams ``2k`` and ``2k+1``. At BEAMS = 5 the third MAC serves
beam 4 alone. The memory wrappers choose the macros from BEAMS, as listed
in the plan's Memories section. The 5-beam derivative is described below.

Lane words
----------

A lane carries one 32-bit word and four K flags (``lane_k``, one per byte)
per lane clock cycle.

==========================  ===========================  =====================
``lane_k``                  ``lane_data[7:0]``           Meaning
==========================  ===========================  =====================
``4'b0000``                 any                          data word
not zero                    ``8'h7C`` (K28.3)            marker
not zero                    anything else                idle fill, dropped
==========================  ===========================  =====================

Only ``lane_data[7:0]`` is decoded in a control word. A sample instant is three
consecutive data words. Taken as a 96-bit vector ``S`` with word 0 in bits
31:0, antenna ``a`` (0 to 3) has I in ``S[24a+11:24a]`` and Q in
``S[24a+23:24a+12]``, both two's complement. A marker word precedes the first
data word of a marked instant. Idle words may appear anywhere, also between
the words of one instant and between a marker and its instant.

Markers are periodic. The marker period must be at least 128 instants so that
the elastic buffer never holds two markers. The bench uses 128.

Elastic buffer and writer
-------------------------

The writer registers ``lane_data`` and ``lane_k`` at the pins, decodes the
flags and writes each data word into the two-port 256x32 SRAM at the binary
write pointer (9 bits, so that a full buffer of 256 words can be told from an
empty one). The pointer is sent to the core domain as a registered Gray code
through a two-flop synchronizer. The read pointer comes back the same way.

When the writer decodes a marker, it stores the current write pointer (the
address that the marked instant's first word will take) in the marker address
register and flips the marker toggle. Both are registered in the lane domain
one lane cycle before that word can be written. The toggle crosses through a
two-flop synchronizer, and the core side captures the marker address when the
synchronized toggle changes. Because the toggle leads the pointer step by a
full lane cycle and both crossings are bounded at 5.0 ns, the reader always
knows of a marker before the marked word is visible.

A data word that arrives while the buffer holds 256 words is dropped, and the
sticky overflow flag is set. The top hunts long before this can happen (fill
above 192), so overflow means a lane clock faster than specified or a stalled
reader.

Deskew reader
-------------

The reader keeps ``head``, the address of the first word of the next instant
that has not been released, and the available count ``avail`` = synchronized
write pointer minus ``head``. It has three states.

- **Hunt.** Entered after reset and whenever ``dsk_hunt`` is sampled high. On
  entry the reader forgets the marker that it holds, if any. While hunting it
  discards one word per core cycle while ``avail`` is not zero and ``head`` is
  not at a pending marker's address. When ``head`` reaches a pending marker,
  the reader goes to Hold. ``dsk_ready`` is low.
- **Hold.** ``head`` is at a marked instant. ``dsk_ready`` is high once
  ``avail`` is at least 3, and ``dsk_marker`` is high. If ``avail`` exceeds
  64 words, the reader drops the marker and goes back to Hunt. A correct
  release leaves at most 48 + 3 + 2 words in the earliest lane, so only a
  lane that caught an earlier marker than the others times out.
- **Run.** Entered on the first ``dsk_go`` from Hold. ``dsk_ready`` is high
  when ``avail`` is at least 3, and ``dsk_marker`` is high when ``head`` is at
  the pending marker's address.

While ``dsk_hunt`` is high the reader stays in Hunt and keeps discarding, so
a hunt that the top holds for a long fault still drains the buffer. A marker
toggle seen in the cycle of a hunt is kept; the hunt forgets only the marker
already held.

A hunt acts from the ``core_clk`` edge at which ``dsk_hunt`` is sampled high,
whatever the state. The first available word is discarded in the cycle that
this edge begins, and discarding goes on at one word a cycle as described for
Hunt. If the three reads of a release are still under way, the discards follow
them, and the read pointer still moves by one word a cycle.

On each ``dsk_go`` the reader releases the instant at ``head``: it moves
``head`` by 3 at once and reads the three words over the next three cycles.
A go that meets ``dsk_ready`` low, a hunt in the same cycle, or a reader in
Hunt or in reset releases nothing. It still counts as an instant for the
slot strobe and the partial-sum schedule, so all four partitions stay in
step, and a go against ``dsk_ready`` low sets the sticky underflow flag.
``dsk_ready`` and ``dsk_marker`` are registered outputs and describe the
instant at ``head``, so two cycles after a go they already describe the
following instant. The read pointer that goes back to the writer follows the
words actually read or discarded.

``dsk_fault`` is high from either reset of the buffer until the writer runs
(lane edge 5, section Resets) and its running flag has crossed to the core
side through a two-flop synchronizer, and while the buffer holds more than 192
words. It is registered, so at each ``core_clk`` edge it shows the fill of the
cycle before, counting the words whose write pointer has reached the core
side. With only idle words at the lane
pins from 100 ns before a hunt until ``dsk_fault`` falls, a buffer of F words
(F above 192) at the edge t that samples ``dsk_hunt`` keeps ``dsk_fault`` high
through edge t + F - 192, and ``dsk_fault`` is low from edge t + F - 191 on.

Deskew combine (top)
--------------------

The top counts core cycles since the last go. A go is possible only when that
count has reached 8, so instants are at least 8 cycles apart. With all four
``dsk_ready`` high and that count reached:

- before the first go after a hunt (not in lockstep), ``dsk_go`` is driven when
  all four ``dsk_marker`` are high;
- in lockstep, ``dsk_go`` is driven when the four ``dsk_marker`` agree, and
  ``dsk_hunt`` is driven when they disagree.

``dsk_hunt`` is also driven in every cycle in which any ``dsk_fault`` is high.
A go sets lockstep, and a hunt clears it. ``dsk_go`` and ``dsk_hunt`` are
combinational in the top, from the partitions' output registers to their
input registers, so a release takes one core cycle.

After a hunt all lanes converge on one marker within one marker period plus
the skew. The bench checks that lanes skewed by up to 48 lane words release
the same sample instant. Skew is counted between the lanes' first data words
of one instant, so idle words between a marker and its instant count toward
it.

``HUNTS`` counts losses of alignment. A rise of ``dsk_hunt`` counts only
once lockstep has been reached since the last core reset, so the first
alignment after a core reset, which starts with a hunt while the partitions'
lane-side resets release, is not counted and ``HUNTS`` reads 0 until the
block first loses alignment. Release 1.0 counted every rise of ``dsk_hunt``
and read 1 after each core reset. The interface specification gives the
register's full behaviour.

AGC
---

For each antenna the AGC accumulates ``P = sum(I*I + Q*Q)`` of the raw 12-bit
samples over each block of 16 released instants. Blocks are counted from the
first release after a hunt (a marked instant), which is sample 0. At the end
of a block it picks the shift for the next block:

=====================  =====
Block power ``P``      Shift
=====================  =====
below 2^20             0
2^20 to below 2^22     1
2^22 and above         2
=====================  =====

The windowed sample is the raw sample shifted right arithmetically by the
shift and then saturated to the signed 10-bit range -512 to 511, in I and Q
alike. Its value is ``x * 2^shift``, and the shift is the sample's exponent.
After reset of either side of the buffer and after a hunt the shift of every
antenna is 2, and samples of instants released before the hunt are not
counted. A block's
decision applies from the next released instant, within 8 core cycles of the
block's last sample leaving the buffer.

Weights and MACs
----------------

A bank word holds one complex weight:

==========  ====================================================
Bits        Field
==========  ====================================================
11:0        I, two's complement
23:12       Q, two's complement
27:24       weight exponent; codes 14 and 15 are used as 13
31:28       unused, written and read back as stored
==========  ====================================================

Its value is ``(I + jQ) * 2^e``. The bank address is
``{half, beam_set[3:0], beam_in_mac, antenna[1:0]}``. ``half`` is the active
half, ``beam_set`` the current beam-set index and ``beam_in_mac`` selects beam
``2k`` (0) or ``2k+1`` (1).

For each released instant each MAC reads one weight per cycle and forms, for
each of its beams,

``acc = sum over a of (x_a * w_a) * 2^(s_a + e_a)``

exactly, with the complex product ``x * w`` (no conjugate), ``s_a`` the
sample exponent and ``e_a`` the weight exponent. ``acc`` is held in 40 bits.
The partial sum sent to the top is ``psum = acc >>> p`` (arithmetic, rounding
towards minus infinity) with ``p`` the smallest value from 0 to 15 for which
both I and Q of ``psum`` fit 24 bits signed. Its value is ``psum * 2^p``.

One input reaches 2^38, which no ``p`` fits: Q of ``(-512-512j) * (-2048-2048j)``
at exponent 15 on all four antennas. There ``p`` is 15 and Q saturates to
2^23 - 1. Every other sum fits.

Partial sums leave the partition one beam per cycle: ``psum_valid`` is high
for BEAMS consecutive cycles, beam 0 first, starting exactly 24 core cycles
after the cycle in which ``dsk_go`` is high at the partition's port. All four
partitions therefore deliver the same instant in the same cycles.

Slot strobe and weight swap
---------------------------

The weight memory of each bank holds two halves. ``CTRL.ARM`` (set by
software) is kept in the top. On ``slot_strobe`` at the top's pin, the top
registers ``slot_beam_set`` and sends ``slot_strobe``, ``slot_beam_set`` and
``slot_swap`` (the value of ``ARM``) to all four partitions in the same cycle,
then clears ``ARM``. Each partition takes the new beam set, and toggles its
active half when ``slot_swap`` is high, at the next instant boundary (the next
``dsk_go`` after the strobe reaches its input register). A strobe in the cycle
of a go applies at the following go. All four partitions see the same
signals in the same cycles, so they swap on the same instant.

Software writes new weights into the inactive half (``STATUS.HALF`` tells
which is active), sets ``CTRL.ARM`` and lets the next slot strobe swap.

Combiner and normalizer (top)
-----------------------------

Per beam and instant, the partial sums of ``u_lane0`` and ``u_lane1`` are
added after aligning to the larger exponent (the other is shifted right
arithmetically), and so are those of ``u_lane2`` and ``u_lane3``. The two pair
sums are aligned and added in the same way. The beam sample is ``(M, E)``
with ``M`` 26 bits signed (I and Q) and ``E`` 0 to 15, value ``V = M * 2^E``.

The normalizer computes the sample's output exponent
``n = min(15, max(0, L + E - 26))``, where ``L`` is the larger of the numbers
of bits that I and Q of ``M`` need as signed numbers (1 to 26). It writes
``M`` into the block buffer and ``E`` into the exponent history, and keeps for
each beam the largest ``n`` of the block, which becomes the block exponent
``X``.

The output scale is fixed: a packed mantissa ``m`` with block exponent ``X``
stands for ``m * 2^(X+17)``, so that ``X`` = 15 covers the largest beam
(below 2^40). The packer forms ``m = clamp(floor(V / 2^(X+17) + 1/2), -256,
255)`` for I and Q. The clamp acts only where rounding reaches +256.

Block buffers and packer
------------------------

A block is 16 consecutive released instants of all beams. Blocks are counted
from the first release after a hunt, like the AGC's. Two block buffers take
blocks in turn. When a block is complete, the packer sends one packet per
beam, beam 0 first, each of 10 words with ``tlast`` on the last:

=======  ===========================================================
Word     Content
=======  ===========================================================
0        header: ``[3:0]`` block exponent ``X``, ``[6:4]`` beam,
         ``[7]`` discontinuity, ``[15:8]`` zero, ``[31:16]`` block
         sequence number
1 to 9   288 payload bits; sample ``k`` (0 to 15) in bits
         ``[18k+17:18k]`` as ``{Q[8:0], I[8:0]}``; word ``j`` holds
         payload bits ``[32(j-1)+31:32(j-1)]``
=======  ===========================================================

The block sequence number counts blocks from 0 after reset, dropped blocks
included, so a gap shows a drop. The discontinuity bit is set in the packets
of the first block after reset and after each hunt.

When a block completes while both buffers are full (the consumer stalls), the
block that would follow is dropped whole: its samples are not stored, its
sequence number is skipped and ``DROPS`` counts it. A buffer is full from the
completion of its block until the stream has taken the block's last word at
the port. The stream itself is never cut inside a packet.

On a hunt the top discards the block in progress and every partial sum of an
instant released before the hunt. A block whose 16th instant was released
fewer than 32 + BEAMS cycles before the hunt still has samples in flight, and
counts as the block in progress. The next release starts a new block at
sample 0. After a hunt, the first block is dropped only if both buffers are
still full when its first samples arrive (release 1.8; earlier releases take
this decision at the hunt). A hunt also restarts the 8-cycle count of the deskew combine, and no
go is driven in a cycle that drives a hunt.

Configuration
-------------

Reserved register bits read 0. Between partial sums, while ``psum_valid`` is
low, the values on ``psum_re``, ``psum_im`` and ``psum_exp`` are undefined,
and a go that released nothing gives partial sums of undefined value at the
usual time.

The AXI4-Lite slave runs on ``cfg_clk``. Registers and the weight window are
listed in the interface specification. A weight access is passed to its
partition over the shared ``wgt_*`` bus and waits there for a cycle in which
its MAC does not read the bank. The MACs are busy at most 8 cycles of every
released instant, and instants come on average every 8.66 cycles, so the wait
is bounded by the time it takes a backlog of at most 64 words to drain. At
the 1.27 Minstant/s of margin a backlog of 21 instants drains in about 17 us,
so an AXI4-Lite master needs a timeout well above that (the bench allows
30 us). The 150 MHz grade has 3.39 Minstant/s of margin and drains faster.

Clocks
------

``cfg_clk`` is ``core_clk`` divided by two with a clock-gate cell enabled on
every second core cycle. ``cfg_phase`` is high in the core cycle that opens
each ``cfg_clk`` period. In shift mode the gate is forced on, and ``cfg_clk``
equals ``core_clk``.

Speed grades
~~~~~~~~~~~~

=====================  ==================  ==================
                       133 MHz grade       150 MHz grade
=====================  ==================  ==================
``core_clk``           7.518 ns            6.666 ns
``cfg_clk``            15.036 ns           13.332 ns
Instant rate           16.63 Minstant/s    18.75 Minstant/s
Bench ``core_clk``     7.518 ns            6.62 ns
=====================  ==================  ==================

Both grades have the same function, ports, registers, outline and pins; an
instant still takes 8 core cycles. The lane clocks stay at 50 MHz, and every
uncertainty and port budget of the interface specification stays as it is in
nanoseconds. The partition's own deskew ports take 5.0 ns for the top in the
150 MHz grade, against 6.4 ns at 133 MHz, since the release loop crosses the
top in one shorter cycle (run 10).

The 150 MHz grade's bench and power run ``core_clk`` at 6.62 ns, not at
6.666 ns. Three core cycles at 6.666 ns are 19.998 ns, so against the bench's
lane periods (20.0, 20.001, 19.999 and 20.002 ns) each lane's edges would stay
within a few picoseconds of one phase of ``core_clk`` for a whole run, and the
Gray pointers, the marker toggle, the restart handshake and the lane resets
of ``reset_sweep`` would cross at that one phase per lane. At 6.62 ns the lane
edges move 0.14 ns against ``core_clk`` every lane cycle and sweep every
phase, and the period is within the 1% that the bench and the power check
allow. The 150 MHz grade's power is therefore stated at 6.62 ns.

Resets
------

======================  ============================================  =========
Reset                   Clears                                        Minimum
======================  ============================================  =========
``core_rst_n``          the core and cfg domains of both levels, and  200 ns
                        the lane side of every elastic buffer
``laneN_rst_n``         lane N's writer and the whole state of its    200 ns
                        elastic buffer and reader, in both domains
======================  ============================================  =========

Both resets are asserted asynchronously and released synchronously in each
domain that they reach, through two-flop reset synchronizers. A reset of
either side of an elastic buffer clears both pointers, both Gray
synchronizers, the marker toggle and its synchronized copy and the marker
address at once. The reader then hunts. The writer starts again only after it
has seen the read side leave reset, through a two-flop synchronizer, so no
partial Gray capture and no stale toggle is ever used.

We number the rising edges of ``lane_clk`` from the rise of ``lane_rst_n``.
The lane-side synchronizer releases at edge 2. The read side leaves reset at
the second ``core_clk`` edge and reports it at the third, and the writer
samples that report through its synchronizer at lane edges 3 and 4 and runs
from edge 5. The first lane word that the partition takes is therefore the one
sampled at the pins at edge 5, and the words at edges 1 to 4 are dropped. In
general the first word taken is the one at the later of lane edge 5 and the
third lane edge after the third ``core_clk`` edge. At its specified period
``core_clk`` gives its third edge within 3 x 7.518 ns = 22.6 ns (20.0 ns in
the 150 MHz grade), before lane edge 3 at 40 ns or later, so only a stopped
``core_clk`` delays the first word. When ``core_rst_n`` rises later than ``lane_rst_n`` at the partition's
ports, the same count starts from ``core_rst_n``. A release closer to a
``lane_clk`` edge than the synchronizer's recovery time may take effect one
edge later.

The minimum length covers that chain with all clocks running. While a PHY
locks, its recovered clock can run slow, and we assume that it is never
slower than 40 MHz (25 ns period). The read side's three core cycles
(22.6 ns) pass within the lane side's first two, so the chain is five lane
cycles, 5 x 25 ns = 125 ns at that period. A margin of three such cycles
(75 ns) gives the minimum of 200 ns for both resets.

A lane reset alone leaves the core domain running. The top sees ``dsk_fault``
and hunts, so every lane realigns on the next common marker, and the
configuration, weights and stream are untouched. A core reset also clears the
stream, the registers and the weights' active half and beam set (weights in
the SRAMs are kept). The weight banks' enables and address change only at
clock edges, and a core reset clears the enables at the first edge that
samples it low, so a weight write that the reset meets completes at its own
address or does not happen (release 1.8; in earlier releases the reset
clears them at once, and a write cut by it can land in another word).

No port accepts a transfer while the logic behind it is in reset: the AXI4-Lite
ready signals and ``m_axis_tvalid`` are low, a slot strobe is ignored and lane
words are dropped.

In ``test_mode`` every reset synchronizer is bypassed and each reset comes
straight from its pin.

Scan and clock gating
---------------------

Both levels are full scan with the kit's scan flops. Chains are per clock
domain: per partition one lane chain and two core chains, and two chains in
the top. The top's ports ``scan_in[13:0]`` and ``scan_out[13:0]`` carry all 14
chains (bits 3N to 3N+2 for ``u_laneN``, bits 12 and 13 for the top). No chain
mixes lane and core clocks, cfg and core share a chain only through a lockup
latch, and no chain ends on a synchronizer's first stage. Register groups with
a natural enable are clock-gated with the kit's gate cell, whose test enable is
``scan_en``.

5-beam derivative (release 1.5)
-------------------------------

Release 1.5 is a second product, the same combiner at BEAMS = 5 for a radio
unit that forms five uplink beams. Its levels are ``larch_lane_b5`` and
``larch_bf_b5``, and modules, instances, clocks and ports keep the names of the
4-beam products. The function is that of release 1.4's ECO 2, built from ECO
2's sources with the derivative's own patch, which sets BEAMS = 5 in the size
package. It has its own memories and outline, so it is a new base at both
levels and not a drop-in for a 4-beam product.

What changes at five beams:

- Each partition has three MACs and three weight banks. MAC 2 serves beam 4
  alone. It reads its bank on steps 0, 2, 4 and 6 of the eight, so it is busy
  4 cycles of 8 and a weight access to bank 2 finds a free cycle between its
  reads.
- MAC 2 reads only the bank words with ``beam_in_mac`` = 0. The other 128
  words of bank 2 can be written and read back but serve no beam.
- An instant still takes 8 core cycles. The partial sums leave the partition
  on five consecutive cycles, beam 0 first, from 24 to 28 cycles after the go.
- The top sends five packets a block, 50 words. That is 36% of the stream
  bus at 15.36 Minstant/s and 39% at the 8-cycle rate of 16.63 Minstant/s.
- ID reads 0x4C420205, ``{16'h4C42, 8'h02, 8'h05}``. The revision byte comes
  from the revision cells, as in release 1.4, and names the register set
  (0x02 has the aligned flags in ``STATUS[15:12]``). The low byte is BEAMS.
- The weight window holds banks 0 to 2 of each partition. Bank 3 is
  unmapped.

No port or register field changes width. ``psum_beam``, the packet header's
beam field and ``wgt_bank`` are already wide enough at four beams, and the
beam set stays 4 bits. Inside the top the block writer's and packer's beam
counters grow from 2 to 3 bits.

The derivative has 19 SRAMs:

===========================  ===================================  ==============================================
Instance                     Macro                                Used at five beams
===========================  ===================================  ==============================================
``u_laneN`` elastic buffer   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  as at four beams
``u_laneN`` bank 0, 1, 2     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  bank 2 for beam 4 (MAC 2)
top exponent history         ``RM_IHPSG13_1P_256x32_c2_bm_bist``  20 bits a word, five 4-bit exponents
top block buffer 0, 1        ``RM_IHPSG13_1P_256x64_c2_bm_bist``  80 entries, 52 bits each
===========================  ===================================  ==============================================

The RTL settles details that the plan's figures leave open:

- A block buffer entry is addressed ``{sample, beam}`` with a 3-bit beam
  field, so the 80 entries lie in the first 128 words, and beam codes 5 to 7
  of each sample are left empty. Words 128 to 255 are never used.
- Each entry holds the 26-bit I and Q of one beam sample, 52 of the 64 bits,
  as at four beams.
- The history is addressed ``{buffer, sample}``, so it uses 32 of its 256
  words, as at four beams. Bits 31:20 are unused.

The reference model and both benches were written for four beams. The
derivative's test and model patch, applied after ECO 2's, makes both benches
and the model take BEAMS from the size package. At five beams the partition
bench loads three banks, expects five partial sums and tests bank 3 as the
missing bank, and the top bench compares every beam with model cases
generated at five beams (Design review, section Review of the 5-beam
derivative plan, D1).

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. Both levels
meet timing after routing at the slow and fast corners, the bench passes and
covers 98% of the lines and 94% or more of the branches, and the mutant bars
are met at both levels. A later RTL change needs a reason from a report, a
review or a failing test.

The 5-beam derivative's RTL is frozen at commit 2b75639, whose
``b5/rtl.patch`` sets BEAMS = 5 over ECO 2's sources. Its first full pass at
both levels (runs 20 and 21) met placed timing with no RTL change, and its
benches cover 99.6% of the lines and 96.1% of the branches of the partition
and 99.5% and 98.8% of the top. A later change of the derivative's RTL needs
the same reasons as above. The outlines at the freeze are 820.80 x
1,391.04 um for the partition and 3,443.04 x 1,684.62 um for the top.

One change came after the freeze. Lint at BEAMS = 3 reported two reads in the
packer that could pass the end of an array (the block exponents and the
exponent history, indexed by a beam counter wider than the beam count). Both
tables are now padded with zeros to the counter's range. The logic at
BEAMS = 4 is unchanged, and the equivalence proof of the top, which the
undefined read had left undecided, now passes.

Release 1.1 changes the ``HUNTS`` count as described under Deskew combine.
It is made as an ECO on the released layout, from a patch to a copy of the
RTL, so the RTL of release 1.0 stays as it was frozen.

Release 1.4's base has one function-neutral patch of its own, applied after
ECO 1's (``eco/larch_bf_spare/rtl.patch``): ID's revision byte comes from
eight kept buffer cells, each tied by a Metal1/Metal2 jumper to a tie cell,
so that a later revision changes metal alone. Its reason is the plan's
section on spare cells: release 1.1's top could take no change of its logic
without new base masks. ECO 2's patch, applied after the base's
(``eco/larch_bf_eco2``), makes ``STATUS[15:12]`` read the lanes' aligned flags
and the revision 0x02.

The 150 MHz grade's top has one patch of its own, applied after ECO 1's
(``grade/larch_bf_150/rtl.patch``). Its report is run C of run 11
(``runs/11_stream_ready.rst``): with synthesis at 6.666 ns and useful skew at
the stream registers, ``m_axis_tready`` still missed by 0.390 ns at 36
endpoints, and holding the stream unit near its pins did not route. The patch
keeps the stream unit's output enable and the FIFO word at the read pointer
as nets of their own through synthesis, so that the ready input reaches the
output registers through their enable multiplexers alone. It changes no
function, port or register.

The low-power revision (release 1.6) has one patch of its own, applied after
ECO 2's (``lp/rtl.patch``), in the MAC alone. Its reason is the power
analysis of run 26: the weight banks drew 4.29 mW of the partition's
20.80 mW in the protocol run, each read in 65% of cycles, and every instant
of a slot read the same eight words again. The patch changes no port, register or ID.

Weight hold registers (release 1.6)
-----------------------------------

Every instant of a slot reads the same 8 words from each bank: 4 antennas
by 2 beams of the active half and beam set. In the low-power revision each
MAC keeps those words in held registers behind clock gates.

- The first instant after a core reset, a swap or a beam-set change is a
  fill. Its 8 bank reads, in the cycles in which release 1.4 reads, are
  captured into the held words as they leave the bank, and its operands
  come from the held words one cycle later.
- Every later instant takes its operands from the held words and leaves the
  bank disabled, so the bank is read only in fills and for weight accesses.
- The held words carry a tag, the half and beam set of the instant that
  filled them (its context, loaded 4 cycles after its go). An instant whose
  context differs from the tag is a fill.
- A granted weight write whose address has the tag's half and beam set is
  copied into the held word of its beam and antenna, with its byte enables,
  in the cycle of the grant.
- No weight access is granted to a bank from a fill's first read to its
  last capture, so a write cannot fall between a fill's read of a word and
  the capture of that word.
- A core reset drops the tag; the banks keep their words. Held words have
  no reset and are read only after a fill.

Bits 31:28 of a bank word are not held, since no operand uses them; weight
accesses still read and write all 32 bits of the bank. The outcomes at the
ports are listed in the interface specification, section Low-power
revision (release 1.6).

Area-recovered revision (release 1.7)
-------------------------------------

The area-recovered revision (``larch_lane_ar``, ``larch_bf_ar``) applies
three patches of its own after the low-power revision's (``ar/``), all in the
partition. Their reason is the area split of run 29: the low-power
partition started at 57.2% in release 1.1's outline. They change no port,
register map, value, cycle or ID, and every section above holds for the
revision as written.

- The AGC computes the four antennas' squares, powers and energies on one
  shared path, one antenna a cycle. Antenna ``a`` enters the path in cycle
  ``4 + a`` after the go, as its word leaves the buffer, and the shifts of a
  block's decision land in cycle 11, as before, 6 cycles after the last word
  leaves the buffer. A hunt or a core reset clears the path, so no sample of
  an instant before the hunt counts in the next block.
- Each MAC forms the complex product and sum in one stage and aligns and
  accumulates in one, with the sum delayed two cycles, so that the partial
  sums leave at the same cycle. The two beams of a MAC share one adder per
  part. The held words take both the fill's words and the writes through
  one shared input, with a clock gate for each byte lane.
- A weight bank holds its read enable low when it is idle.
