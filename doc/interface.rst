Larch-BF interface
==================

This is what is seen at the ports and registers of both levels. Function,
formats and resets are in the specification (``doc/spec.rst``). All ports are
active high unless the name ends in ``_n``.

Top ports (larch_bf)
--------------------

=========================  =====  ======  =========  ============================================
Port                       Dir    Width   Clock      Function
=========================  =====  ======  =========  ============================================
``core_clk``               in     1                  core clock, 133 or 150 MHz by grade, southwest corner
``core_rst_n``             in     1       async      core and cfg reset, at least 200 ns low
``lane_clkN``              in     1                  lane N recovered clock, 50 MHz at most and
                                                     independent of the other lanes (N = 0 to 3)
``laneN_rst_n``            in     1       async      lane N reset from its PHY, at least 200 ns low
``laneN_data``             in     32      lane_clkN  lane word
``laneN_k``                in     4       lane_clkN  K flags, one per byte
``m_axis_tdata``           out    32      core_clk   stream data
``m_axis_tvalid``          out    1       core_clk   stream valid
``m_axis_tlast``           out    1       core_clk   last word of a packet
``m_axis_tready``          in     1       core_clk   stream ready
``slot_strobe``            in     1       core_clk   slot boundary, one cycle
``slot_beam_set``          in     4       core_clk   beam set for the next slot, with the strobe
``s_axil_awaddr``          in     16      cfg_clk    write address (bytes)
``s_axil_awvalid``         in     1       cfg_clk
``s_axil_awready``         out    1       cfg_clk
``s_axil_wdata``           in     32      cfg_clk
``s_axil_wstrb``           in     4       cfg_clk    byte enables
``s_axil_wvalid``          in     1       cfg_clk
``s_axil_wready``          out    1       cfg_clk
``s_axil_bresp``           out    2       cfg_clk    always OKAY
``s_axil_bvalid``          out    1       cfg_clk
``s_axil_bready``          in     1       cfg_clk
``s_axil_araddr``          in     16      cfg_clk    read address (bytes)
``s_axil_arvalid``         in     1       cfg_clk
``s_axil_arready``         out    1       cfg_clk
``s_axil_rdata``           out    32      cfg_clk
``s_axil_rresp``           out    2       cfg_clk    always OKAY
``s_axil_rvalid``          out    1       cfg_clk
``s_axil_rready``          in     1       cfg_clk
``cfg_phase``              out    1       core_clk   high in the core cycle that opens a cfg_clk period
``scan_en``                in     1       static     scan shift enable, 0 in functional mode
``test_mode``              in     1       static     test mode, 0 in functional mode
``scan_in``                in     14      per chain  scan chain inputs
``scan_out``               out    14      per chain  scan chain outputs
=========================  =====  ======  =========  ============================================

``cfg_clk`` is not a port. ``cfg_phase`` is registered on ``core_clk`` and is
high in the core cycle that starts at a rising edge of ``cfg_clk``. A master
on ``core_clk`` that samples ``cfg_phase`` high at an edge therefore knows that
the next core edge is a rising edge of ``cfg_clk``, and drives and samples the
``s_axil_*`` ports there.

Partition ports (larch_lane)
----------------------------

Every port but ``core_rst_n``, ``scan_en`` and ``test_mode`` is registered
inside the partition next to its pin.

=========================  =====  ======  =========  ============================================
Port                       Dir    Width   Clock      Function
=========================  =====  ======  =========  ============================================
``core_clk``               in     1                  core clock
``lane_clk``               in     1                  lane clock
``core_rst_n``             in     1       core_clk   synchronized core reset from the top
``lane_rst_n``             in     1       async      lane reset from the PHY
``lane_data``              in     32      lane_clk   lane word
``lane_k``                 in     4       lane_clk   K flags
``dsk_ready``              out    1       core_clk   the instant at the head is in the buffer
``dsk_marker``             out    1       core_clk   the instant at the head is marked
``dsk_fault``              out    1       core_clk   lane side in reset, or fill above 192 words
``dsk_go``                 in     1       core_clk   release the instant at the head
``dsk_hunt``               in     1       core_clk   drop the marker and hunt
``slot_strobe``            in     1       core_clk   slot boundary
``slot_beam_set``          in     4       core_clk   beam set, with the strobe
``slot_swap``              in     1       core_clk   swap halves, with the strobe
``wgt_req``                in     1       core_clk   weight access request, held until ``wgt_ack``
``wgt_we``                 in     1       core_clk   write (1) or read (0)
``wgt_bank``               in     2       core_clk   bank (MAC) number
``wgt_addr``               in     8       core_clk   bank word address
``wgt_wdata``              in     32      core_clk   write data
``wgt_strb``               in     4       core_clk   byte enables
``wgt_ack``                out    1       core_clk   access done, held until ``wgt_req`` falls
``wgt_rdata``              out    32      core_clk   read data, zero while ``wgt_ack`` is low
``psum_valid``             out    1       core_clk   partial sum valid
``psum_beam``              out    3       core_clk   beam of the partial sum
``psum_re``                out    24      core_clk   I mantissa
``psum_im``                out    24      core_clk   Q mantissa
``psum_exp``               out    4       core_clk   exponent
``stat_overflow``          out    1       core_clk   sticky: a lane word was dropped on a full buffer
``stat_underflow``         out    1       core_clk   sticky: a go came while ``dsk_ready`` was low
``stat_aligned``           out    1       core_clk   the reader is in Run
``stat_agc_shift``         out    8       core_clk   AGC shift of antenna a in bits 2a+1:2a
``scan_en``                in     1       static     scan shift enable
``test_mode``              in     1       static     test mode
``scan_in``                in     3       per chain  chain 0 lane_clk, chains 1 and 2 core_clk
``scan_out``               out    3       per chain
=========================  =====  ======  =========  ============================================

The sticky flags are cleared by the reset of their side (overflow by either
reset of the buffer, underflow by ``core_rst_n``).

Deskew timing at the partition. If ``dsk_go`` is high at the partition's port
in cycle t, ``dsk_ready`` and ``dsk_marker`` describe the next instant from
cycle t+2 on, and the instant's partial sums appear from cycle t+24, beam 0
first, one beam per cycle. Two gos must be at least 8 core cycles apart, as
the top's deskew combine keeps them. The partition's behaviour after a closer
go is not specified.

Weight access. The top raises ``wgt_req`` with the other ``wgt_*`` inputs
stable. The partition does the access in a cycle in which the bank is not
read by its MAC, then raises ``wgt_ack`` (with ``wgt_rdata`` for a read) and
holds both until ``wgt_req`` falls. ``wgt_req`` rises again only after
``wgt_ack`` has fallen.

Registers
---------

Byte addresses on ``s_axil_*``, 32-bit registers. Unmapped addresses read 0
and ignore writes. Every response is OKAY.

=========  ==============  ======  =====================================================
Address    Name            Access  Content
=========  ==============  ======  =====================================================
0x0000     ID              RO      ``[31:16]`` 0x4C42, ``[15:8]`` revision, ``[7:0]`` BEAMS
0x0004     CTRL            RW      ``[0]`` ARM: swap halves on the next slot strobe
0x0008     STATUS          RO      ``[0]`` HALF, ``[1]`` LOCKSTEP, ``[7:4]`` lane faults,
                                   ``[11:8]`` BEAM_SET, ``[15:12]`` lanes aligned
0x000C     DROPS           RW      ``[15:0]`` dropped blocks, saturating; a write clears
0x0010     HUNTS           RW      ``[15:0]`` losses of alignment, saturating; a write
                                   clears
0x0020+4N  LANE_STATUS_N   RO      ``[0]`` overflow, ``[1]`` underflow, ``[2]`` aligned,
                                   ``[3]`` fault, ``[11:4]`` AGC shifts (antenna a in
                                   ``[5+2a:4+2a]``)
0x8000+    WEIGHT          RW      ``0x8000 + N*0x1000 + bank*0x400 + word*4``: bank word
                                   ``word`` (0 to 255) of bank ``bank`` in ``u_laneN``
=========  ==============  ======  =====================================================

``wstrb`` selects the bytes written, for registers and weights alike. CTRL,
DROPS and HUNTS take a write only when ``wstrb[0]`` is set. A weight access to
a bank that the partition does not have (``bank`` above ceil(BEAMS/2)-1)
reads 0 and ignores writes.

Address bits 1:0 are ignored. The weight window is 0x8000 to 0xBFFF, and
0xC000 upwards is unmapped.

``STATUS.HALF`` is the half that is active from the next instant boundary on
(the active half with any pending swap applied). ``STATUS.BEAM_SET`` is the
beam set last sent to the partitions.

The revision byte of ID tells the two register sets apart. They differ only
in ``STATUS[15:12]``:

========  ===============================  ===================================
Revision  Releases                         ``STATUS[15:12]``
========  ===============================  ===================================
0x01      1.0 to 1.3, 1.4's spared base    0
0x02      1.4's metal revision (ECO 2),    aligned flags, lane N in bit 12+N
          1.5's 5-beam derivative
========  ===============================  ===================================

The aligned flags are those of ``LANE_STATUS_N[2]``, so one read of STATUS
gives all four from the same cycle. In lockstep they read 0xF.

``HUNTS`` counts losses of alignment: the cycles in which ``dsk_hunt`` rises
after the block has been in lockstep at least once since the last core reset.
A fault that lasts many cycles counts once. The first alignment after a core
reset is itself a hunt, since the partitions report ``dsk_fault`` while their
lane-side reset synchronizers release; it does not count, so ``HUNTS`` reads 0
after a core reset and through the first alignment. Every later hunt counts,
whatever its cause (a lane reset, markers that disagree in lockstep, a lane
fault, a buffer above 192 words), including the hunts of a realignment that
has not reached lockstep again. A core reset clears the count and the record
of lockstep, so the rule applies afresh after it. A write clears the count
but not the record of lockstep. Release 1.0 counted every rise of
``dsk_hunt``, the first alignment included, so it read 1 after every core
reset; release 1.1 changed only this count (``STATUS.LOCKSTEP`` and every
other register and port are as in 1.0).

Sequence numbers and ``DROPS`` advance when a block's last partial sums reach
the top's block writer, at most 32 + BEAMS cycles after its 16th instant is
released, whether the block is stored or dropped. A block that a hunt cuts
before then takes no sequence number and is not counted in ``DROPS``. The
discontinuity bit stays pending until a block is stored, so if the first block
after a hunt is dropped, the next stored block carries it. From release 1.8, the first block after a hunt is
dropped only if both buffers are still full when its first samples arrive;
earlier releases decide at the hunt, from the buffers' state then.

A stopped core_clk
------------------

``core_clk`` may stop, low, while the lanes run: a clock generator that
pauses, or a test that holds it. The lanes go on writing their buffers at the
lane rate, 46.08 words (15.36 instants) a microsecond, and nothing on the core
side moves until the clock runs again. What follows depends on the length of
the stop and on the reader's state. The figures take the specified 48 words of
lane skew, so that the earliest lane holds up to 48 + 3 + 2 = 53 words and the
latest up to 5 in steady traffic.

- **Run (aligned).** A stop of up to 1.25 us is tolerated. The latest lane then
  holds at most 5 + 1.25 x 46.08 = 63 words, so the backlog stays within the
  64 words from which the specification bounds the weight-access wait. On
  resume every buffer holds the next instant, and the core releases one every
  8 cycles until the backlog has drained: after about 16.8 us at 133 MHz
  (1.27 Minstant/s of margin) and 6.3 us at 150 MHz (3.39 Minstant/s).
  Meanwhile a slot strobe takes effect at the head, up to the backlog's
  length (19.2 instants) behind the newest instant sent, and a weight access
  waits for the backlog to drain, which the 30 us AXI4-Lite timeout of the
  bench covers. A second stop before the backlog has drained adds to it, so
  the bound holds for the stops together.
- **Longer stops in Run.** Past about 3.0 us the earliest lane holds more than
  192 words, and the top hunts on resume; past about 4.4 us it reaches 256
  words, drops words and sets its sticky overflow flag. Between 1.25 and
  3.0 us the block realigns on nothing, but the backlog delays weight access
  beyond the wait that the specification bounds: at 3.0 us a write can wait
  about 36 us at 133 MHz, longer than the bench's timeout.
- **Hold (aligning).** A lane in Hold drops its marker once it holds more than
  64 words. The earliest lane holds up to 53, so a stop of about 0.25 us can
  send it back to Hunt, and alignment then waits for the next marker, one
  marker period (128 instants, 8.3 us) later. The stream has not started, so
  no data is lost.
- **Lane resets.** A lane whose reset is released while ``core_clk`` stands
  still waits for its read side, and its words up to then are dropped (see
  the specification's reset section).

The bench keeps to the bound: its workload burst stops ``core_clk`` for 1.2 us
in Run and waits for the backlog to drain before the next strobe or register
access, and its lane-reset run stops the clock only while every lane side is
held in reset or waits for its read side. The stalled-reader part of the
backpressure run goes past 192 and 256 words on purpose, with the lanes held
at a set word count, to check the hunt and the overflow flag.

Where requests meet
-------------------

=================================================  ==============================================
Requests                                           Outcome
=================================================  ==============================================
AXI4-Lite read and write presented together        The write is done first, so a read of the same
                                                   address returns the written value.
Write and read address before their data           The slave waits for both address and data of a
                                                   write, and a read waits behind a write half that
                                                   has arrived; one access is served at a time. A
                                                   read presented while no write half is pending is
                                                   served first.
Weight access and its MAC's read of the bank       The MAC goes first; the access waits for a free
                                                   cycle.
Weight write to the active half during traffic     Order free: an instant in progress may use the
                                                   old or the new word. Write the inactive half.
Slot strobe and a CTRL write in the same cycle     The strobe takes ARM as it was before the
                                                   write, and the write's value then stands.
Slot strobe and a weight write                     The write goes to the half named in its
                                                   address, whatever the swap does.
Slot strobe in the cycle of a go                   It applies at the following go.
Two slot strobes before one go                     The later beam set wins; the swap happens once
                                                   if either strobe carried ``slot_swap``.
Both block buffers full when a block completes     The following block is dropped whole and
                                                   counted in DROPS.
Drop or hunt in the cycle of a DROPS or HUNTS      The write clears first, then the event counts.
write
A lane in reset                                    Its words are dropped, ``dsk_fault`` is high,
                                                   the top hunts; weight access to that partition
                                                   works as usual.
Core reset                                         Every ready and valid output is low; slot
                                                   strobes are ignored.
Core reset during a granted weight write           From release 1.8 the write completes at its
                                                   own address or does not happen, and every
                                                   other bank word is kept.
Hunt while both block buffers are full             From release 1.8 the first block afterwards is
                                                   stored if a buffer is free when its first
                                                   samples arrive.
=================================================  ==============================================

5-beam derivative (release 1.5)
-------------------------------

``larch_bf_b5`` and ``larch_lane_b5`` have the ports of ``larch_bf`` and
``larch_lane``, with the same names, widths, clocks and budgets. Only the
values below differ. Everything else in this specification, the stopped-clock
bounds and the outcomes where requests meet included, holds at five beams.

========================================  =====================  =====================
Item                                      Four beams             Five beams
========================================  =====================  =====================
``psum_valid`` after a go in cycle t      t+24 to t+27           t+24 to t+28
``psum_beam``, packet header ``[6:4]``    0 to 3                 0 to 4
``wgt_bank`` with a bank behind it        0, 1                   0 to 2
Packets a block, stream words a block     4, 40                  5, 50
Stream bus share at 15.36 Minstant/s      29%                    36%
Stream bus share at 16.63 Minstant/s      31%                    39%
ID                                        0x4C420204 (ECO 2)     0x4C420205
========================================  =====================  =====================

No port or register field changes width with BEAMS. The fields that carry a
beam or bank number were sized for five beams from the start:

==================================  =====  ===========================================
Field                               Bits   At five beams
==================================  =====  ===========================================
``ID[7:0]``                         8      5
``STATUS[11:8]`` BEAM_SET           4      beam sets 0 to 15, as at four beams
``slot_beam_set``                   4      as at four beams
Weight window bank, address 11:10   2      0 to 2 mapped, 3 unmapped
``wgt_bank``                        2      0 to 2. Bank 3 is acknowledged at once
                                           with ``wgt_rdata`` zero.
``psum_beam``                       3      0 to 4
Packet header beam ``[6:4]``        3      0 to 4
==================================  =====  ===========================================

The weight window of ``u_laneN`` (add ``N*0x1000`` to every address):

=====================  ====  ===========================  ===========================
Byte addresses         Bank  Four beams                   Five beams
=====================  ====  ===========================  ===========================
0x8000 to 0x83FC       0     MAC 0, beams 0 and 1         MAC 0, beams 0 and 1
0x8400 to 0x87FC       1     MAC 1, beams 2 and 3         MAC 1, beams 2 and 3
0x8800 to 0x8BFC       2     unmapped                     MAC 2, beam 4
0x8C00 to 0x8FFC       3     unmapped                     unmapped
=====================  ====  ===========================  ===========================

The mapped window therefore ends at 0xBBFC, bank 2 word 255 of ``u_lane3``.
An unmapped bank reads 0 and ignores writes, and the top sends no request to
the partition for it.

MAC 2 reads only the words of bank 2 with ``beam_in_mac`` = 0, that is byte
address bit 4 clear. Beam 4's weight for antenna ``a`` in beam set ``s`` and
half ``h`` of ``u_laneN`` is at ``0x8800 + N*0x1000 + (128h + 8s + a)*4``. The
words with bit 4 set are stored and read back, and weight no beam.

MAC 2 reads its bank in 4 of the 8 cycles of an instant, every second cycle,
so an access to bank 2 waits no longer than one to bank 0 or 1, and the
weight-access bound of the specification stands.

Low-power revision (release 1.6)
--------------------------------

``larch_bf_lp`` and ``larch_lane_lp`` have the ports, registers, budgets and
ID (0x4C420204) of release 1.4's ECO 2, so software cannot tell the two
products apart. What changes is when a weight access waits, and where a
write meets the weights that the MACs hold.

Each MAC holds the 8 words that its instants read (4 antennas x 2 beams of
the active half and beam set). The first instant after a core reset, a swap
or a beam-set change reads them from the bank, a fill, and every later
instant reads the held words, so the bank is read only in a fill and for
weight accesses. Cycles below count from the go at the partition's port
(cycle 0), as in "Deskew timing at the partition". A fill reads the bank in
cycles 5 to 12 and takes the last word in cycle 14. The held words carry the
half and beam set of the instant that filled them.

=================================================  ==============================================
Requests                                           Outcome
=================================================  ==============================================
Weight access and a fill of its bank               The access waits for the fill's last capture
                                                   and is granted from cycle 15. In every other
                                                   cycle it is granted at once.
Weight write to a held word                        The bank word and the held word take the write
                                                   together. The instant in progress may use the
                                                   old or the new word; later ones use the new.
Weight write to the held half and beam set in      The write waits for the fill (row above); the
the cycle of a fill                                filling instant uses the old word, later
                                                   instants the new.
Weight write to the new half or beam set before    Only the bank word changes. The fill that
the fill that switches to it                       follows reads the new word, and the instants
                                                   still running use their own held words.
Slot strobe with a swap and a weight write in one  The write goes to the half named in its
cycle                                              address, and to the held word only if that
                                                   half and beam set are the ones held.
Core reset during a fill                           The held words are dropped and the banks keep
                                                   their words. The first instant after the
                                                   reset fills again.
=================================================  ==============================================

The wait for a weight access is therefore at most the 10 cycles of one fill
after the strobe that switches the half or beam set, and none in steady
traffic. Release 1.4 waits up to one instant's 8 reads in every instant.

Area-recovered revision (release 1.7)
-------------------------------------

``larch_bf_ar`` and ``larch_lane_ar`` behave at every port exactly as the
low-power revision, cycle for cycle, with the same ID (0x4C420204). Every
outcome of the table above holds for them.
