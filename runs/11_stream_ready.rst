11 150 MHz grade: m_axis_tready into the stream unit
====================================================

The first layouts of the 150 MHz grade left one class failing at the top:
``m_axis_tready`` into the stream unit's registers. Synthesis and layout
closed every other class of run 10 (the adders, the packer's gate enable and
the SRAM reads) and the partition at once. This record follows the ready
path through four layout attempts to the grade's RTL patch, which closed it.

Timing below is the flow's own at the slow corner after its ECO stage, unless
it says flat; flat timing is ``scripts/path_classes.sh --grade 150``.

Cause
-----

The stream unit holds an 8-word FIFO and the registered AXI4-Stream output.
The output registers load the FIFO word at the read pointer when
``load = (~tvalid | tready) & (fill != 0)``. Synthesis folded ``load`` into
the FIFO's 8:1 read multiplexer, so each output bit was an
``a221oi``/``nand4`` pair that took ``tready`` as an input. The floorplan
puts the output registers beside the stream pins (x = 1,500 um), but the
placer put the FIFO and its multiplexer beside the packer that fills it,
at x = 175 to 470 um. The ready input therefore crossed the strip twice:

::

   6.642 v input2869/X (sg13g2_buf_16)          m_axis_tready at x 1,506 um
   7.191 ^ _05981_/X (sg13g2_or3_2)             load logic, west
   8.433 v _06175_/Y (sg13g2_nand4_1)           read multiplexer at x 100 um
   8.637 v load_slew3650/X (sg13g2_buf_4)
   8.716 ^ rebuffer4484/Y (sg13g2_inv_8)
   8.791 v rebuffer4483/Y (sg13g2_inv_16)       back east, 0.125 pF
   8.828 v u_stream.m_axis_tdata[14]/D          slack -0.704

The output registers were also clocked 0.33 ns before the mean arrival of
the top's registers, from which the 4.1 ns budget counts.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Ready path (ns)
     - Other
   * - A
     - synthesis at 6.666 ns with the 133 MHz grade's settings
     - -0.945 (flat -1.040, 37 endpoints, total -27.987)
     - deskew loop -0.443 flat
   * - B
     - synthesis counts port budgets from the registers' edge, high effort
     - -0.704
     -
   * - C
     - B with useful skew: the stream registers' leaves buffered to 0.2 ns
       after the mean arrival
     - -0.390 (flat -0.398, total -9.877)
     - only failing class; core_clk skew 0.517 ns
   * - D
     - C with the stream unit's 324 registers, then its 751 cells (registers
       and every gate only they read), held within 250 um of the stream pins
     - -0.18 after the clock tree
     - global routing overflowed at the region's edge (3,021 reports), and
       with a wider region at the strip's centre (6,001): not routable
   * - E
     - ``load`` kept through synthesis, skew as C
     - -0.179
     -
   * - F
     - E with the skew target at 0.35 ns
     - -0.418
     - core_clk skew 0.675 ns
   * - G
     - ``load`` and ``head`` (the FIFO word at the read pointer) kept, skew
       0.35 ns
     - met; worst path +0.106 (``cfg_phase``)
     - core_clk skew 0.655 ns
   * - H
     - ``load`` and ``head`` kept, no useful skew
     - met; worst path +0.058 (``cfg_phase``)
     - core_clk skew 0.367 ns

Run B's setting stays, since the grade's port budgets count from the
registers' mean clock arrival. The useful skew of C helped but could not
close the path within the 0.8 ns skew limit, and F shows how little a later
clock gained once the repairs moved. The region of D shortened the path but
put the FIFO's write data and the read multiplexer into the strip's centre,
between the two block buffers, where the packer already reads them; that is
the place that congested in run 07.

Fix
---

The report of run C is the one that shows the class cannot be closed by
synthesis and layout, and the specification's RTL freeze section names it.
``grade/larch_bf_150/rtl.patch`` keeps ``load`` and a new wire ``head``
(``entry[read_pointer]``) through synthesis. The function is unchanged: the
output registers load ``head`` when ``load`` is high, as before. The read
multiplexer now ends at ``head``, ahead of a 2:1 selection by ``load`` at
each output register, so the ready input reaches the registers through the
load logic and one multiplexer, all near the pins. Run H is the grade's
layout; the useful-skew step was taken out of the clock tree script again.

.. list-table::
   :header-rows: 1

   * - Top, 150 MHz grade
     - Run C
     - Run H
   * - Worst setup (flow, slow)
     - -0.390
     - +0.058
   * - Failing endpoints (flow)
     - 36
     - 0
   * - core_clk skew (flow, slow)
     - 0.517
     - 0.367

Unchecked
---------

The region of run D was judged at global routing only. Useful skew was tried
at two targets; a smaller step was not tried once the patch closed the path.
