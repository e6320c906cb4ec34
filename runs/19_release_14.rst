19 Release 1.4
==============

Release 1.4 is commit bf714ba: release 1.3's five configurations and the two
new 133 MHz tops, the spared base (run 17) and ECO 2 on it (run 18). It was
made on a clean clone of bf714ba with an empty build folder, by one command:

::

   make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release

It rebuilt every level from RTL, both ECOs included, built the hand-off,
signed off all seven configurations with ``--release`` and ran every own
script on the four tops, in 72 min 21 s on 8 threads.

::

   SIGNOFF PASS larch_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS larch_bf: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS larch_bf_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS larch_lane_150: 32 passed; not applicable: levels, faults
   SIGNOFF PASS larch_bf_150: 33 passed; not applicable: faults
   SIGNOFF PASS larch_bf_spare: 33 passed; not applicable: faults
   SIGNOFF PASS larch_bf_eco2: 33 passed; not applicable: faults
   PASS  record       16 of 16 items passed   (each of the seven)
   PASS  frozen       15 of 15 items passed   (larch_bf_eco2)
   figures: ... power_mw=97.352 period_ns=7.518 setup_slack_ns=0.39312 hold_slack_ns=0.092626   (larch_bf_spare)
   failed: scripts/compare_model.sh(larch_bf_spare) scripts/compare_model.sh(larch_bf_eco2)

Every own script passed on the ECO'd top, the grade's top, the base and ECO
2, but the model comparison of the base and of ECO 2, which ``signoff/pending``
lists (below). The spare-group check passed. The DEFs were those of the
working tree: release 1.1's 8fb82855, fcdd8efd and 3a97c90d and the grade's
d7de39e3 and 9829e281, all unchanged, and the base's 28fd3568 and ECO 2's
ace65e59, as in runs 17 and 18.

Own scripts on the base and ECO 2
---------------------------------

On the sign-off runs' netlists and parasitics (the two tops give the same
figures to the last digit but where noted):

- flat timing, func: setup +0.246 ns (slow), hold +0.053 ns (fast); shift
  +3.992 / +0.053 ns; deskew loop +2.106 ns; ``m_axis_tready`` +0.246 /
  +0.249 ns; ``m_axis`` outputs +1.695 / +0.197 ns; slot inputs +2.168 /
  +0.158 ns; AXI4-Lite in +3.979 / +0.187 ns (ECO 2 +3.982), out +4.202 /
  +0.189 ns (ECO 2 +4.197); lane inputs +10.819 / +0.870 ns;
- clocks (slow): ``core_clk`` insertion 2.486 ns, skew 0.445 ns; ``cfg_clk``
  2.347 / 0.112 ns; ``lane_clkN`` 0.676 / 0.203 ns;
- Gray buses: longest bit 2.820 ns, spread 0.061 ns (slow);
- IR drop, top with partitions: 0.388% VDD, 0.394% VSS; both levels 0.487%
  and 0.464% (estimated distribution);
- scan enable: latest arrival 10.275 ns (ECO 2 10.291 ns) of the 50 ns shift
  cycle; scan shift through all 14 chains, held and pulsed;
- reset X-check: every control output known after a 200 ns reset;
- utilization: 51.0% placed (the base's placement), 53.4% final;
- timing model against flat: setup 59.9 ps, hold 54.3 ps, outputs 42.1 ps
  at the slow corner, over the script's 50 ps at ``lane2_data[5]`` (open);
  fast corner within 19.9 ps.

Sign-off of the base and ECO 2: coverage 99.49% lines, 98.84% branches;
mutants 26 of 30 and 18 of 20 control. One survivor is new against release
1.1: ``u_registers.u_revision.g_bit[7].tie_low`` stuck at 0, which is the
value that the tie cell already gives, so no test can show it. The other
survivors are release 1.1's.

CI
--

``make ci`` from a clean clone of cd7cff2 passed 44 of 45 steps in
17 min 20 s: ECO 2's early sign-off ran before ECO 2's netlist was built.
With that step moved after ECO 2's synthesis (fab8c73), ``make ci`` from a
clean clone, with an empty build folder and an empty HOME, passed 45 of 45
steps in 14 min 54 s on 8 cores.

Open
----

- ``signoff/pending``: the base's and ECO 2's timing models at
  ``lane2_data[5]`` (run 17).
- The base's global-route overflow follows the placer's draw (run 17).
