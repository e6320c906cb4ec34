# Larch-BF

Larch-BF is the uplink beam combiner of a 16-antenna, 10 MHz radio unit, in
IHP SG13G2. Four lanes bring each four antennas' 12-bit I/Q at 15.36 Msps on
their PHYs' recovered 50 MHz clocks. Each lane partition (`larch_lane`,
hardened once and placed four times) buffers and deskews its lane, applies a
per-antenna AGC and forms partial beams with two complex multiply-accumulators.
The top (`larch_bf`) adds the partial sums, normalizes the four beams and sends
16-sample block-floating-point packets on AXI4-Stream at 133 MHz, or at
150 MHz in the faster speed grade. Weights are loaded over AXI4-Lite. The same
combiner is also built at five beams. Release 1.6 adds a low-power revision
of the 133 MHz product, 18% under release 1.4's block power, and release 1.7
an area-recovered revision of it, which starts at 49.95% utilization in the
released partition outline and draws 25% less than release 1.4. Release 1.8
ships the area-recovered revision and the 5-beam product again with two
repairs: a core reset no longer moves a weight bank's enables or address
between clock edges, and the first block after a hunt is dropped only if
both block buffers are still full when it starts.

![Routed top of release 1.0 (run 08): four partitions along the north edge, the top's logic and SRAMs in the south strip](runs/larch_bf_routed.png)

## Targets and results

| Target (requirements) | Limit | 133 MHz, release 1.4: `larch_bf_eco2` (run 19), `larch_lane` (run 09; power run 14) | Low-power revision, release 1.6: `larch_lane_lp`, `larch_bf_lp` (run 27) | Area-recovered revision, release 1.8: `larch_lane_ar`, `larch_bf_ar` (run 33) |
| --- | --- | --- | --- | --- |
| Instant spacing, throughput (`FIGURE instant_cycles`) | 8 cycles, 15.36 Msps | 8 cycles, 16.6 Msps | 8 cycles at both levels | 8 cycles at both levels |
| Lane skew aligned in simulation | 48 lane words | 48 words | 48 words, bench run `deskew` | 48 words, bench run `deskew` |
| core_clk setup, slow, func (period 7.518 / 6.666 ns) | 0 ns | partition +0.088 ns, top +0.393 ns, flat +0.246 ns | partition +0.063 ns, top +0.330 ns, flat +0.129 ns | partition +0.081 ns, top +0.662 ns, flat +0.089 ns |
| Hold, fast, func | 0 ns | partition +0.059 ns, top +0.093 ns, flat +0.053 ns | partition +0.105 ns, top +0.047 ns, flat +0.046 ns | partition +0.101 ns, top +0.055 ns, flat +0.037 ns |
| Shift mode (20 MHz) setup / hold | 0 ns | flat +3.992 / +0.053 ns | flat +4.108 / +0.046 ns | flat +4.046 / +0.037 ns |
| Deskew loop u_lane3 to u_lane0 (flat) | one core cycle | +2.106 ns setup | +2.568 ns setup | +2.165 ns setup |
| Lane data and K at the pins | valid 1.0 to 8.0 ns after lane_clk | setup +10.819 ns, hold +0.870 ns (flat) | setup +11.211 ns, hold +0.595 ns (flat) | setup +11.192 ns, hold +0.593 ns (flat) |
| m_axis_tdata/tvalid/tlast output delay | 3.4 ns | setup +1.695 ns, hold +0.197 ns (flat) | setup +1.900 ns, hold +0.986 ns (flat) | setup +1.837 ns, hold +0.195 ns (flat, fast) |
| m_axis_tready input delay | 4.1 ns | setup +0.246 ns, hold +0.249 ns (flat) | setup +0.129 ns, hold +0.571 ns (flat) | setup +0.516 ns, hold +0.224 ns (flat, fast) |
| slot_strobe, slot_beam_set input delay | 3.8 ns | setup +2.168 ns, hold +0.158 ns (flat) | setup +2.092 ns, hold +0.572 ns (flat) | setup +2.158 ns, hold +0.179 ns (flat, fast) |
| s_axil_* input / output delay, on cfg_clk (15.036 / 13.332 ns) | 8.3 ns | +3.982 / +4.197 ns setup, +0.187 / +0.189 ns hold (flat) | +4.259 / +4.469 ns setup, +0.569 / +0.525 ns hold (flat) | +4.168 / +4.319 ns setup, +0.177 / +0.159 ns hold (flat, fast) |
| Uncertainty core_clk, lane_clk | 0.25 / 0.05 ns, 0.6 / 0.05 ns | as specified in both modes' constraints | as specified in both modes' constraints | as specified in both modes' constraints |
| core_clk insertion, skew (flat, slow) | 5.1 ns, 0.8 ns | 2.486 ns, 0.445 ns | 2.625 ns, 0.531 ns | 2.434 ns, 0.371 ns |
| lane_clk insertion, skew (flat, slow) | 4.6 ns, 0.5 ns | 0.676 ns, 0.203 ns | 1.056 ns, 0.210 ns | 0.954 ns, 0.213 ns |
| Gray buses, every bit, spread (own script) | 5.0 ns, 1.0 ns | 2.820 ns, 0.061 ns (slow) | 2.942 ns, 0.037 ns (slow) | 2.721 ns, 0.189 ns (slow) |
| Static IR, partition (sign-off) | 2.0% of the 3% | 0.075% / 0.072% | sign-off passes; 0.058% / 0.043% (own) | sign-off passes; 0.084% / 0.045% (own) |
| Static IR, top with partitions, VDD / VSS (own, estimate) | 1.0% of the 3% | 0.388% / 0.394% | 0.318% / 0.351% | 0.384% / 0.351% |
| Static IR, both levels, VDD / VSS (own, estimate) | 3.0% per rail | 0.487% / 0.464% | 0.377% / 0.394% | 0.468% / 0.396% |
| Starting utilization, partition / top strip | 52% | 51.9% (release 1.0's outline, scan twins counted) / 51.0% of the strip with the spares (1.8% of the cell area), the base's placement | 57.2% in release 1.1's outline with the hold registers (target 52%; the revision's floorplan bounds 55 to 65% placed) / 51.2% of the strip | 49.93% in release 1.1's outline (the floorplan check's fixed bound 52.0%; 51.4% placed) / 52.2% of the strip placed |
| Channels between partitions | 40 um at most | 39.84 um | 39.84 um | 39.84 um |
| Die, outline | about 2 : 1 | 3,059.04 x 1,499.40 um (goal 4,590,000 um2), frozen against release 1.1 and the base | 3,059.04 x 1,499.40 um; pins, pin order and TopMetal2 straps as release 1.1 (pin maps) | 3,059.04 x 1,499.40 um; pins, pin order and TopMetal2 straps as release 1.1 (pin maps); TopMetal1 pairs at twice the pitch over the strip under lanes 0 and 1 |
| Partition outline | goal 902,000 um2 | 724.80 x 1,243.62 um, 901,376 um2 | 724.80 x 1,243.62 um, 901,376 um2 | 724.80 x 1,243.62 um, 901,376 um2 |
| Cells, partition / top (synthesized, buffers aside); SRAMs | about 17,000 / 11,000; 15 | 14,506 / 7,405 (the base's, revision cells included; ECO 2 adds none); 15 | 16,070 / 7,014 (logic); 15 | 12,500 / 7,541 (sign-off `synth_cells`); 15 |
| Partition cell area at the end of the flow (sign-off) | release 1.7: 287,000 um2 | 286,167 um2 (release 1.1) | 337,168 um2 | 270,620 um2 |
| Routing layers | Metal1 to Metal5 | Metal1 to Metal5; ECO 2's new pieces on Metal2 and Metal3 only | Metal1 to Metal5; grids as release 1.1 | Metal1 to Metal5; grids as release 1.1 but TopMetal1 over part of the strip |
| DRC, LVS, router, antenna | 0 | 0 | 0 at both levels | 0 at both levels |
| Line, branch coverage | 90% | partition 99.6%, 96.1%; top 99.5%, 98.8% | partition 99.6%, 96.3%; top 99.3%, 98.3% | partition 100%, 98.9%; top 99.5%, 98.6% |
| Mutants caught, all / control | 85%, 70% | partition 30/30, 19/20; top 26/30, 18/20 | partition 29/30, 19/20; top 26/30, 18/20 | partition 30/30, 20/20; top 27/30, 18/20 |
| Power, typical, workload | none; release 1.6: 18.7 mW a partition, 87.6 mW the block; release 1.7: 16.7 mW, 81.5 mW | 20.8 mW a partition, 97.35 mW the block | 16.32 mW a partition (goal 18.7), 79.83 mW the block (goal 87.6) | 14.72 mW a partition (goal 16.7), 73.30 mW the block (goal 81.5) |
| Reset minimum, core and lane | chain with margin | 200 ns: 5 lane cycles at 40 MHz and 3 more | 200 ns, as release 1.1 | 200 ns, as release 1.1 |
| ECO: cells moved / added / nets rerouted | goals from the patch | 0 / 0 / 30 (goals 0 / 0 / 30) | not an ECO | not an ECO |

Flat figures come from the own scripts (`scripts/`) on both levels' sign-off
netlists and parasitics, level figures from the sign-off runs, and estimates
from an estimated distribution of a partition's power. Sign-off times the top
with the partition's timing view, and the fast-corner SRAM models are
characterized at -55 C against the cells' -40 C (integration notes). Runs
09, 14, 19, 27 and 33 ran on commits d44bf8b, 78b496d, bf714ba, 2e2c457 and
9318a27 (the low-power revision's DEFs 717dcc0e and 1c5d20d0, the
area-recovered revision's c5426f32 and 7c84b4ea). Where a port's hold is
marked fast, the fast corner gives the lower figure; release 1.7's column
(run 31) is in the release notes. The 150 MHz grade's and
the 5-beam product's figures, and release 1.1's and the spared base's, are
in the [release notes](doc/releases.rst).

## Products and status

| Product | Configurations | Release | Commit | Release run | Verdict in release 1.8's run (run 34) | Open rows in `signoff/pending` |
|---|---|---|---|---|---|---|
| 133 MHz, release 1.1 (and release 1.0's top) | `larch_lane`, `larch_bf`, `larch_bf_eco1` | 1.1 | 43f3c00 | run 09 | SIGNOFF PASS at all three; own scripts pass | none |
| 150 MHz grade | `larch_lane_150`, `larch_bf_150` | 1.3 | d8b8d4e | run 16 | SIGNOFF PASS at both; own scripts pass | none |
| 133 MHz spared base | `larch_bf_spare` | 1.4 | bf714ba | run 19 | SIGNOFF PASS; model comparison fails (listed) | `model_larch_bf_spare` |
| 133 MHz ECO 2 | `larch_bf_eco2` | 1.4 | bf714ba | run 19 | SIGNOFF PASS; model comparison fails (listed) | `model_larch_bf_eco2` |
| 5-beam product | `larch_lane_b5`, `larch_bf_b5` | 1.8 (first 1.5) | 4d4825a | run 34 | SIGNOFF PASS at both; view check in the routed top and spare check fail (listed) | `view_context_larch_bf_b5`, `overflow_larch_bf_b5`, `spare_larch_lane_b5`, `spare_larch_bf_b5` |
| Low-power revision of the 133 MHz product | `larch_lane_lp`, `larch_bf_lp` | 1.6 | ff7810a | run 28 | SIGNOFF PASS at both, power goals met; view check and spare check fail (listed) | `view_context_larch_bf_lp`, `overflow_larch_bf_lp`, `spare_larch_bf_lp` |
| Area-recovered revision of the low-power revision | `larch_lane_ar`, `larch_bf_ar` | 1.8 (first 1.7) | 4d4825a | run 34 | SIGNOFF PASS at both; own checks (run 35, on run 34's build) fail only on the listed view check; area and power goals met; top's own cells 1,563 um2 over release 1.6's | `view_context_larch_bf_ar`, `overflow_larch_bf_ar` |

Each verdict comes from a release run in which the sign-off command passes
at every configuration and make fails only on the own checks of the listed
rows, so every product is signed off and was released with its misses
listed. The release notes give each product's closed and open items. The
products of releases 1.1 to 1.6 are not shipped again and keep the two
faults that release 1.8 repairs; releases 1.5 and 1.7 rebuild from their
own commits, ce302ac and f931154.

The RTL was frozen at commit 852deff, and one change with its reason from lint
followed (04ab13b, specification, section RTL freeze). Later products apply
their patches to a copy in the build folder, so `rtl/` stays as frozen. The
5-beam RTL is frozen at 2b75639 (run 21). Release 1.8's repairs (`repair/ar`,
`repair/b5`) are applied after those products' own patches; their layouts
are new runs of the released flow, and no ECO script was written for them.

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools. Everything that names them is in `tools/`, and
`tools/README.rst` gives their versions and the step each runs. The flow also
needs OpenROAD, KLayout, Yosys, Verilator, the IHP SG13G2 kit under
`$PDK_ROOT`, and the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS at every level signs the design off.

## Commands

- `make ci`: the test command, run by CI (`.ci/run`, steps in
  `scripts/ci.sh`): the sign-off command's lock, design and bench checks on
  every configuration, lint, the X-check, model tests, the partition's flow
  through global placement, early sign-off, equivalence, the floorplan, spare
  and view checks, the revision's own benches on their faulty designs, and
  each own check's failing input, and the repair benches with each repair
  reversed. On a clean clone of 87c6a85 with an empty HOME it passed 89 of
  89 steps in 48 min 16 s on 7 cores, slowed by a sign-off run beside it.
  CI passed again on 78e9f9f, in 25 min 34 s. Later commits change only
  documents and run records.
- `make signoff`: release 1.8's thirteen configurations from a clean
  checkout to GDS and hand-off, the sign-off command on each and the own
  scripts. Release 1.4's seven (`make signoff-released`) and then the
  area-recovered revision's two with its checks (`make signoff-ar-checks`,
  log in `build/signoff_ar.log`) run on `CPUS`; the 5-beam part (`make
  signoff-b5-checks`, `build/signoff_b5.log`) and then the low-power
  revision's (`make signoff-lp-checks`, `build/signoff_lp.log`) on
  `B5_CPUS`. `SIGNOFF_ARGS`, `GRADE_SIGNOFF_ARGS`, `B5_SIGNOFF_ARGS`,
  `LP_SIGNOFF_ARGS` and `AR_SIGNOFF_ARGS` go to the 133 MHz, grade, 5-beam
  and revision runs (`--record` renews `runs/signoff.csv`, `--release`
  applies the release bars).
- `make gds LEVEL=larch_bf` (or `larch_bf_150`, `larch_bf_spare`), `make b5`,
  `make lp`, `make ar`: both levels of a product to GDS. `make eco1` and
  `make eco2` lay out the ECOs, `make eco2-patch` edits the base's netlist
  and proves it.
- `make signoff-b5`, `make signoff-lp`, `make signoff-ar`, `make handoff`,
  `make handoff-b5`, `make handoff-lp`, `make handoff-ar`, `make
  views-commit`, `make views-commit-b5`, `make views-commit-lp`, `make
  views-commit-ar`: a product's sign-off, the hand-off in `build/handoff`
  (GDS, netlists, views, SPEF, constraints and the routed top's Gray-bus
  report, with `SHA256SUMS`), and its abstracts and timing models copied to
  `views/`.
- `make power-reports` (with `POWER_LANE`, `POWER_TOP`): a product's
  sign-off power split by class, unit and macro, with counted SRAM accesses
  (not for the area-recovered revision, run 31). `make area-reports` (with
  `AREA_LEVELS`): a partition's cell area by unit and kind.
- `make eco1-image`, `make spare-images`, `make b5-images`, `make
  ar-images`, `make b5-pin-maps`, `make lp-pin-maps`, `make ar-pin-maps`:
  pictures and pin maps. `scripts/spare_draws.sh` and `scripts/draws.sh`
  give the overflow over several placer draws.
- `make gatesim BEAMS=3`: the top's bench on synthesized netlists of that size.

## Repository

`doc/` holds the specification, interface, plan, design review, integration
notes and [release notes](doc/releases.rst), and `runs/` the run records.
