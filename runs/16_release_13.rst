16 Release 1.3
==============

Release 1.3 is commit d8b8d4e: release 1.1 with the workload's new burst
measurement (run 14), and the 150 MHz grade at both levels with the grade
top's strip overflow mended (run 15). It was made on a clean clone of
d8b8d4e with an empty build folder, by one command:

::

   make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release

It rebuilt every level from RTL, signed off all five configurations with
``--release`` and ran every own script on both tops, in 55 min 7 s on 8
threads. ``signoff/pending`` is empty.

::

   SIGNOFF PASS larch_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS larch_bf: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS larch_bf_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS larch_lane_150: 32 passed; not applicable: levels, faults
   SIGNOFF PASS larch_bf_150: 33 passed; not applicable: faults
   PASS  record       16 of 16 items passed   (each of the five)
   figures: bench_instant_cycles=8 ... power_mw=96.842 period_ns=6.666 setup_slack_ns=0.21537 hold_slack_ns=0.10215   (larch_bf_150)

The DEFs were those of the working tree: release 1.1's partition 8fb82855,
released top fcdd8efd and ECO'd top 3a97c90d, as since run 08 and 09; the
grade's partition d7de39e3, as in run 13, and top 9829e281 (run 15).

Own scripts on the grade's top
------------------------------

``LARCH_GRADE=150``, on the sign-off runs' netlists and parasitics:

- flat timing, func: setup +0.185 ns (slow), hold +0.088 ns (fast); shift
  +4.175 / +0.088 ns; deskew loop +0.800 ns; ``m_axis_tready`` +0.185 /
  +0.145 ns; ``m_axis`` outputs +1.981 / +0.233 ns; slot inputs +1.241 /
  +0.197 ns; AXI4-Lite in +2.524 / +0.193 ns, out +2.891 / +0.160 ns; lane
  inputs +10.972 / +0.795 ns; ``cfg_phase`` +0.233 / +0.170 ns;
- clocks, slow: ``core_clk`` 2.490 ns insertion, 0.402 ns skew; ``cfg_clk``
  2.356 / 0.075 ns; lane clocks 0.728 / 0.206 ns;
- Gray buses: latest bit 2.829 ns, spread 0.052 ns (slow);
- IR drop with the partitions' and the top's own workload power (96.842 mW
  in all): top 0.341% VDD, 0.370% VSS; both levels 0.506% and 0.433%. The
  top's own power now comes from sign-off's workload run, not from an
  input activity of 0.1; only its spread over the top is estimated;
- scan enable settles in one 50 ns shift cycle (latest arrival 8.560 ns);
- the top's timing model is within 37.6 ps of flat timing (setup, lane
  data), 34.0 ps (hold) and 23.5 ps (outputs) at the slow corner;
- scan shift through all 14 chains, held and pulsed; the reset X-check
  passes.

On the ECO'd top of release 1.1 every own script passed, its layout
unchanged (flat setup +0.317 ns and hold +0.053 ns, as in run 09). The IR
drop follows the new workload power
(97.184 mW): top 0.319% VDD, 0.324% VSS; both levels 0.419% and 0.394%
(run 09: 0.302% / 0.307%, 0.402% / 0.377%).

CI
--

``make ci`` from a separate clean clone of d8b8d4e, with an empty build
folder and an empty HOME, passed 31 of 31 steps in 17 min 27 s on 7 cores,
while the release run held the other 8.
