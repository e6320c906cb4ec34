# Larch-BF

Larch-BF is the uplink beam combiner of a 16-antenna, 10 MHz radio unit, in
IHP SG13G2. Four lanes bring each four antennas' 12-bit I/Q at 15.36 Msps on
their PHYs' recovered 50 MHz clocks. Each lane partition (`larch_lane`,
hardened once and placed four times) buffers and deskews its lane, applies a
per-antenna AGC and forms partial beams with two complex multiply-accumulators.
The top (`larch_bf`) adds the partial sums, normalizes the four beams and sends
16-sample block-floating-point packets on AXI4-Stream at 133 MHz. Weights are
loaded over AXI4-Lite.

![Routed partition](runs/larch_lane_routed.png)

## Status

Both levels are **signed off**. One `make signoff` on a clean clone of release
v1.0 with an empty build folder gave SIGNOFF PASS for `larch_lane` and for
`larch_bf`, and every own script passed (run 08, see Release below). Both levels are routed to GDS with clean
router, antenna, DRC and LVS results, and `signoff/pending` is empty. The
figures below are from run 08 unless the table says otherwise.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Instant spacing, throughput (`FIGURE instant_cycles`) | 8 cycles, 15.36 Msps | 8 cycles, 16.6 Msps | 08 |
| Lane skew aligned in simulation | 48 lane words | 48 words, bench run `deskew` | 08 |
| core_clk setup, slow, func | 7.518 ns | partition +0.088 ns, top +0.510 ns, flat +0.318 ns | 08 |
| cfg_clk setup, slow (15.036 ns) | 0 ns | within the top's +0.510 ns; AXI4-Lite ports +4.114 ns in, +4.455 ns out (flat) | 08 |
| lane_clk setup, slow (20 ns) | 0 ns | lane inputs +10.938 ns (flat); partition +0.088 ns overall | 08 |
| Hold, fast, func | 0 ns | partition +0.059 ns, top +0.070 ns, flat +0.053 ns | 08 |
| Shift mode (20 MHz) setup / hold | 0 ns | partition +3.998 / +0.059 ns, top +22.709 / +0.070 ns, flat +3.992 / +0.053 ns | 08 |
| Deskew loop u_lane3 to u_lane0 (flat) | one core cycle | +2.181 ns setup, +0.944 ns hold | 08 |
| Lane data and K at the pins | valid 1.0 to 8.0 ns after lane_clk | setup +10.938 ns, hold +0.859 ns (flat, slow) | 08 |
| m_axis_tdata/tvalid/tlast output delay | 3.4 ns | setup +1.756 ns, hold +0.167 ns (flat) | 08 |
| m_axis_tready input delay | 4.1 ns | setup +0.318 ns, hold +0.191 ns (flat) | 08 |
| slot_strobe, slot_beam_set input delay | 3.8 ns | setup +2.069 ns, hold +0.205 ns (flat) | 08 |
| s_axil_* input / output delay | 8.3 ns | +4.114 / +4.455 ns setup, +0.170 / +0.186 ns hold (flat) | 08 |
| Uncertainty core_clk, lane_clk | 0.25 / 0.05 ns, 0.6 / 0.05 ns | as specified in both modes' constraints | 08 |
| core_clk insertion, skew (flat, slow) | 5.1 ns, 0.8 ns | 2.506 ns, 0.446 ns | 08 |
| lane_clk insertion, skew (flat, slow) | 4.6 ns, 0.5 ns | 0.678 ns, 0.203 ns | 08 |
| Gray buses, every bit, spread (`runs/reports/gray_buses_run08.txt`) | 5.0 ns, 1.0 ns | 2.839 ns, 0.061 ns (slow) | 08 |
| Static IR, partition, VDD / VSS (sign-off) | 2.0% of the 3% | 0.075% / 0.072% | 08 |
| Static IR, top with partitions, VDD / VSS (own, estimate) | 1.0% of the 3% | 0.303% / 0.307% | 08 |
| Static IR, both levels, VDD / VSS (own, estimate) | 3.0% per rail | 0.403% / 0.377% | 08 |
| Starting utilization, partition / top | 52% | flow setting 0.52 at both; placed 53.1% / 50.4% of the core | 08 |
| Channels between partitions | 40 um at most | 39.84 um | 08 |
| Die aspect, outline | about 2 : 1 | 2.04 : 1, 3,059.04 x 1,499.40 um (goal 4,590,000 um2) | 08 |
| Partition outline | goal 902,000 um2 | 724.80 x 1,243.62 um, 901,376 um2 | 08 |
| Placed cells, four partitions and the top | about 79,000 | 77,130 after placement, 81,376 routed, at BEAMS = 4 | 08 |
| Cells, partition / top (synthesized, buffers aside) | about 17,000 / 11,000 | 14,506 / 6,883 | 08 |
| SRAMs | 15 | 15 (3 in each partition, 3 in the top) | 08 |
| Routing layers | Metal1 to Metal5 | Metal1 to Metal5; grids on Metal5, TopMetal1, TopMetal2 | 08 |
| DRC, LVS, router, antenna | 0 | 0 at both levels | 08 |
| Line, branch coverage | 90% | partition 99.6%, 96.1%; top 99.5%, 98.8% | 08 |
| Mutants caught, all / control | 85%, 70% | partition 30/30, 19/20; top 27/30, 18/20 | 08 |
| Power, typical, workload | none | 20.8 mW a partition, 96.5 mW the block | 08 |

Flat figures come from the project's own scripts (`scripts/`) on both levels'
sign-off netlists and parasitics. Level figures come from the whole sign-off
runs. Figures marked as estimates rest on an estimated distribution of a
partition's power. The top is timed by the partition's timing view in
sign-off, and the fast-corner SRAM models are characterized at -55 C against
the cells' -40 C (see `doc/integration.rst`).

RTL freeze: the RTL was frozen at commit 852deff. One change followed, with
its reason from lint (`doc/spec.rst`, section RTL freeze): the packer's
per-beam tables padded to the beam counter's range (04ab13b). The logic at
BEAMS = 4 is unchanged.

`make ci` passed from a clean clone with an empty build folder in 6 min 30 s
(12 steps, 7 cores), with the top's equivalence proof added after v1.0.

## Release

Release v1.0 holds both levels signed off at BEAMS = 4, the RTL and benches,
the constraints of both modes, the flow, and the hand-off views that
`make handoff` builds. The abstracts and timing models of both levels are
committed in `views/`, and each sign-off run checks them against the build.
Its sign-off run is run 08 (`runs/08_closure.rst`).

Open items of v1.0, none of which fails a check:

- Six mutants survive, each with the reason that no input within the
  specification shows it (run 08): one in the partition (visible only to gos
  closer than the specified 8 cycles) and five in the top.
- The top's timing model differs from flat timing by up to 41 ps on lane and
  scan ports, and its hold there is up to 31.6 ps optimistic at the slow
  corner. Ports within the top agree within 7.4 ps.
- The partition's RTL check in sign-off rests 167 of 7,373 compare points on
  random simulation rather than a proof; the flow's equivalence proof of the
  same netlist is complete.
- The 100 ns reset minimum equals the reset chain at the nominal lane clock,
  five lane cycles, with no margin for a slower lane clock.
- At BEAMS 3 and 5 only the synthesized netlists were simulated (all 12 bench
  runs pass); no layout or sign-off was run at those sizes.
- The top's IR figures with the partitions are estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, plan, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` partition, `top/` top |
| `model/` | bit-accurate reference model |
| `tests/` | benches, generated cases, harnesses and tests of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: floorplan, power grid, scan, placement, clock trees, routing, ECO, views |
| `tools/` | tool-specific scripts and notes (`tools/README.rst`) |
| `scripts/` | own checks: floorplan, flat timing, clocks, Gray buses, IR, scan enable, model comparison, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `views/` | committed abstracts and timing models of both levels (generated by `make handoff`) |
| `runs/` | run table, run records, layout pictures, recorded figures |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD, KLayout, Yosys,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS at both
levels signs the design off.

## Commands

- `make ci`: the test command, run by CI. It runs the sign-off command's
  lock, design, bench, mutants and coverage checks at both levels, RTL lint at
  BEAMS 3, 4 and 5, the reset X-check, the partition's flow through global
  placement with its flow checks, early sign-off and equivalence, early
  sign-off and equivalence of the top (partitions as boxes), the floorplan
  check, and the failing-input tests of the lint gate, the X-check and the
  floorplan check.
- `make gds LEVEL=larch_bf`: both levels from RTL to GDS.
- `make handoff`: every view of both levels in `build/handoff`.
- `make signoff`: both levels to GDS, the hand-off, then the sign-off command
  at each level and the project's own scripts. `SIGNOFF_ARGS=--record` renews
  `runs/signoff.csv`.
- `make views-commit`: copies the built abstracts and timing models to `views/`.
- `make gatesim BEAMS=3`: the top's bench on synthesized netlists of that size.
