10 150 MHz grade: release 1.1 timed at 6.666 ns
================================================

Before any layout of the 150 MHz grade, we timed release 1.1's routed
databases under the grade's constraints: the partition's DEF 8fb82855, the
ECO'd top's DEF 3a97c90d, with sign-off's netlists and parasitics. The
partition alone, the top alone with the partition's timing views, and the
flat design were each timed in both modes at the slow corner with
``scripts/path_classes.sh --grade 150``. It groups the failing endpoints by
the unit, memory or port where their paths start and end, and writes the
worst path of each class in full.

Failing classes
---------------

Functional mode, slow corner. The partition's classes appear once in the
partition alone and in every instance in the flat design, where the counts
are for all four.

.. list-table::
   :header-rows: 1

   * - Class (start -> end)
     - Level
     - Endpoints
     - Worst (ns)
     - Total (ns)
     - Cause
   * - ``m_axis_tready`` -> ``u_stream``
     - top, flat
     - 41, 43
     - -0.468, -0.535
     - -13.824, -16.677
     - ready folded into the FIFO read multiplexer, 10 levels; the output
       registers are clocked 0.33 ns ahead of the mean arrival that the
       4.1 ns budget counts from
   * - ``u_combiner`` -> ``u_combiner``
     - top, flat
     - 21
     - -0.503
     - -5.609
     - 24-bit ripple adders (``or2``/``a21oi`` chains), synthesized for
       7.518 ns
   * - ``u_packer`` -> ``u_stream``
     - top, flat
     - 2
     - -0.410
     - -0.418
     - an entry clock gate's enable net at 2.07 ns slew
   * - ``u_agc`` -> ``u_agc``
     - partition, flat
     - 6, 24
     - -0.239
     - -0.991, -3.965
     - energy accumulator, a ripple adder of 30 cells
   * - ``g_mac[1]`` -> ``g_mac[1]``
     - partition, flat
     - 6, 16
     - -0.186, -0.168
     - -0.651, -2.225
     - multiplier partial sums, synthesized for 7.518 ns
   * - ``u_normalizer`` -> ``u_block_writer``
     - top, flat
     - 2
     - -0.168
     - -0.234
     - sequence-number increment, a 16-bit ripple chain
   * - ``g_mac[0]`` -> ``g_mac[0]``
     - partition, flat
     - 2, 8
     - -0.085
     - -0.119, -0.476
     - as ``g_mac[1]``

Totals: partition -0.239 ns and -1.761 ns, top -0.503 ns and -20.085 ns,
flat -0.535 ns and -29.604 ns. Hold at the slow corner passes everywhere
(+0.204 ns flat). Shift mode passes at both levels: +3.992 ns and +0.204 ns
flat.

The three classes named in advance
----------------------------------

- ``m_axis_tready``: -0.535 ns flat, as expected from +0.317 ns at
  7.518 ns. The class has 43 endpoints: the 33 output registers, ``tvalid``
  and the FIFO's pointers, fill and credit counters.
- Deskew ports of the partition: at 7.518 ns they had +0.088 ns against a
  6.4 ns budget for the top. Kept at 6.4 ns, the partition would keep 0.016
  ns inside and miss by about 0.76 ns. The loop's flat timing at the slow
  corner splits as 0.93 ns inside the east partition (clock to output),
  2.94 ns through the top's combine, and 1.02 ns inside the west partition
  (a hold delay cell and setup); it has +2.175 ns at 7.518 ns, so +1.32 ns at
  6.666 ns. We give the top 5.0 ns at these ports in the grade. Each
  partition then keeps 1.416 ns inside, and the top 6.416 - 2 x 1.416 =
  3.584 ns for the combine, 0.64 ns more than it took. With those budgets
  the partition's deskew paths pass at 6.666 ns.
- SRAM reads: every read is captured by a register beside its macro in
  release 1.1 already, and none fails. The closest are the elastic buffer's
  read (+0.057 ns in the partition, +0.074 ns flat; 364 endpoints in the four
  partitions within 0.4 ns), the block buffer's read into the block memory
  (+0.094 ns, 9 endpoints) and the history's (+0.363 ns). The weight banks'
  reads have more than 0.4 ns.

Plan
----

- Synthesis at 6.666 ns for both levels, at high effort, with the port
  budgets counted from the registers' clock edge (tools/synth.tcl): this is
  the plan for the adders of the combiner, AGC, MACs and sequence number, and
  for the packer's gate enable.
- ``m_axis_tready``: synthesis first; then, if the report still shows the
  class, useful skew on the stream registers' clock, then the placement of
  the stream unit near its pins. An RTL change only if those fail.
- Deskew ports: the partition's budgets become 5.0 ns in the grade's
  constraints (``constraints/larch_lane_150.func.sdc``) and sign-off
  configuration; the flat loop is checked by ``scripts/flat_timing.sh``.
- SRAM reads: the capturing registers stay beside their macros, as the
  floorplans already place them; the classes are watched in every run.
- The outlines stay release 1.1's. The grade's first synthesized netlists,
  with every flop counted as its scan twin, fill 51.9% of the partition's
  core (460,652 um2 of cells and SRAMs) and 51.2% of the top's strip, as
  release 1.1's do (51.9% and 51.1%), so no area has to be recovered. The
  final netlists of run 13 fill 51.6% and 51.0%.

Unchecked
---------

The fast corner was not timed in this analysis; hold was judged at the slow
corner only. The top alone was timed with release 1.1's partition views,
which were written at 7.518 ns; their arcs do not depend on the period.
