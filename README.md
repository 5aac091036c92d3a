# Bosham-PCU

Bosham-PCU is the Gaussian projection and cull unit of the splat renderer in an
XR SoC. It takes 3D Gaussians with vector-quantized covariance and
spherical-harmonic colour on a 256-bit record stream, culls them by opacity,
frustum and screen extent in eight lanes, projects each survivor to a screen
conic and radius with its view-dependent colour, and sends the splats on a
256-bit credit link to the binning unit. It is built in ASAP7 at 1066.7 MHz as
one hardened lane partition (`pcu_lane`, placed eight times with twelve SRAMs
each) and a top level (`bosham_pcu`) that holds the spine.

![pcu_lane routed](runs/img/pcu_lane_6_final.png)

The routed lane of run R13 (lane RTL and flow of commit a3bb50d): the SRAM
wall along the far edge in facing pairs, the record FIFO pair by the spine
edge, and the ports along the spine edge at the top of the picture. This
routed database, not the ECO of R15, is the lane's hand-off. The placed top of
run R16 (commit 4be7e77), with the lanes as blocks and the spine's cell
density, is in [runs/img/bosham_pcu_3_place.png](runs/img/bosham_pcu_3_place.png).

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22) | `signoff run --only bench`, `test=workload`, at 546c54b |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same run, `test=latency` |
| Bench runs | all pass | 9 of 9 at both levels on RTL; 18 of 18 gate-level items on the R13 lane | `make ci` at 30ce8e6 (`signoff run --only lock,design,bench,coverage,mutants` at both levels); R13 sign-off run |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.2%, top 99.6% and 98.7% | `make ci` at 30ce8e6 |
| Mutants caught | at least 85% | lane 93.3% (control 90%), top 93.3% (control 95%); four survivors have no test yet | `make ci` at 30ce8e6 |
| Lane cells | about 26,000 | 35,372 at FMA_UNITS 6 | lane synthesis in R13, a3bb50d |
| Top cells | about 16,000 | 41,126 | top synthesis in R14, RTL of a3bb50d, flow of 4c03d54 |
| Placed lane setup slack, SS, func | no worse than -47 ps | +0.7 ps | R13, a3bb50d |
| Placed top setup slack, SS, func | no worse than -47 ps | -106.1 ps, on the `rs_ready` output (R12: 0.0 ps) | R16, a3bb50d with the flow of 4be7e77 |
| Routed lane setup and hold | no negative slack | setup -23.9 ps at SS (4 endpoints, missed), hold +0.4 ps at FF on the hand-off `6_final`; the ECO gave -12.0 ps and -8.1 ps | R13 sign-off run on `6_final`, a3bb50d; R15 sign-off run on `6_1_eco` |
| Routed lane DRC and LVS | clean | 0 router violations, drc and lvs pass on `6_final`; the ECO left 2,549 router faults, which sign-off's sampled drc did not flag | R13 and R15 sign-off runs |
| Routed lane slew | at most 320 ps | 200 pins over, worst 395.1 ps at SS, on `6_final`; 27 (355.9 ps) after the ECO | R13 and R15 sign-off runs |
| Top clock tree balanced to the lanes | lanes' registers at the top's mean | -6.6 to -1.0 ps at SS, -22.4 to -19.5 ps at FF as built; +45.5 to +51.9 ps at SS after the tree stage's repairs (not traced) | R16, a3bb50d with the flow of 4be7e77 |
| Routed top | routed GDS, sign-off run | not routed; global route converged with no overflow before and after its repair, setup -268.5 ps at SS and hold -70.6 ps at FF there | R16, flow of 46a4d42 |
| Partition utilization | 53% | 55% after routing | R13 |
| Plain channel width | at most 12 um | 10.638 um; no logic cell in a channel | `check_channels.py` on the placed top of R12 (R16 moved 16 and then 10 cells out) |
| SLVT share of cells | at most 32% | lane 8.7%, top 7.9%, 8.6% in all (synthesized) | `make check-vt` on the R13 and R12 netlists, a3bb50d |
| Flops behind clock gates | at least 92% | lane 99.3%, top 95.6% (synthesized) | `make check-gating`, the same |
| No control output unknown after reset | none unknown | none on the placed netlists; the RTL run does not compile in Icarus (pending `reset4-rtl`) | `make check-reset4-netlist` at 50121d4; `make check-reset4` at 9f1d83c |
| Scan shift through every chain | every bit returns | lane 2 chains of 7,269 flops (R13 routed netlist), top 17 chains (placed, R05 lane) | `check_scan.py` on the R13 lane; `make check-scan`, 50121d4 |
| MBIST march through the TAP on netlists | passes, and fails on a fault | passes; the stuck-at bit is found | `make check-mbist`, R05 lane and R07 top, 50121d4 |
| No SRAM enabled without an access | none, in three workloads | none in workload, idle and quarter load | `make check-sram-enable`, R05 lane and R07 top, 50121d4 |
| Idle standard-cell power | at most 15% of full load | not measured | open, needs the routed top |
| Quarter-load standard-cell power | at most 40% of full load | not measured | open, needs the routed top |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane | lane 0.78% (estimate); top not measured | R13 sign-off run |
| Lane full-load power | for the ratios and IR | 95.6 mW, 77.7 mW of it in SRAMs (estimate) | the same |
| Sign-off of both levels | SIGNOFF PASS | lane OPEN, 24 checks pass and slack, clocks and electrical are open; top PARTIAL, an early run on its global-route database in which 5 checks pass, with no full run | R13 sign-off run on `6_final` with `--record`; R15 on `6_1_eco` alike; R16 early run |

## What is closed and what is open

Closed: the specification, interface and integration documents with the review
table (DR-01 to DR-26); the reference model and the schedule generator; the
RTL of every unit; the self-checking bench, whose nine runs pass in `signoff`
at both levels with coverage and mutants above their bars; constraints for
`func`, `shift` and `bist` at both levels; placed timing within -47 ps in the
lane and in the top of R12; the lane flow from synthesis to a routed GDS, an ECO on the routed
database and hand-off views. In the lane's sign-off run on its routed
database (R13), equiv and rtl now pass, with routing, drc, lvs, gatesim, ir
and 17 more checks. The top's clock tree is balanced to the lanes as built
(R12, R16), its channels hold no logic, and its global route converges with
no overflow (R16). The own checks for flat timing, partitions,
power ratios, SRAM enables, the netlist march, scan shift, clock gating,
SLVT share and the four-state reset exist, each with its bad-input case.

Open: in the lane's hand-off database (`6_final` of R13), setup -23.9 ps at
SS on four SRAM-to-BIST-register paths, 200 slew pins, and a clock slew of
78.0 ps at TT against 60 ps on the leaf net to the port registers. The ECO of
R15 cut the setup miss to -12.0 ps and the slew pins to 27, but its hold
repair missed by 8.1 ps after rerouting and its detailed route ended with
2,549 faults, so it is not handed off. At the top, seeding the switch
registers under their columns (R14) made global route eight times worse and
was withdrawn. With lower routing adjustments, R16 reached a global route
with no overflow, but setup there is -268.5 ps at SS, on the enables of
clock gates whose clock pins sit a tree's depth ahead of their launching
registers. Detailed routing, the GDS and views of the top, the top's sign-off
run, power, IR, flat timing and the own checks on the final top netlist are
open. The four-state reset run on RTL does not compile in Icarus. RTL freeze
is not declared: the clock-gate enables at the top may call for an RTL
change. Every open item stands in `signoff/pending` with its figure.

Four mutants survive the bench, and no test has yet been written to catch
them. In the lane, one inverts `~rst_n` in the enable of the MBIST engine's
clock gate (`rtl/lane_mbist.sv` line 69), and another holds `!rst_n` at 0 in
the enable of an array register's clock gate (`rtl/fma_array.sv` line 289).
At the top, one holds `cb_busy` at 0 in a lane's `st_busy`
(`rtl/pcu_lane.sv` line 428), and another inverts bit 6 of an SH macro's
address select (`rtl/sram_256x128.sv` line 33).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs three groups side
by side: the top's function checks and the lane's function checks (`signoff run
--only lock,design,bench,coverage,mutants`), and the lane flow through
placement with `scripts/check_floorplan.py`, a bad-input case of that check
and `signoff run --early` at both levels. The last line gives the counts of
passed and failed steps.

| Target | What it builds or runs |
|---|---|
| `make lane-place`, `make lane-report` | lane synthesis, floorplan, grid, placement and placed timing in `build/pcu_lane/` |
| `make lane-cts`, `lane-groute`, `lane-route`, `lane-final`, `lane-views`, `lane-eco` | the lane's clock tree, routing, final database and GDS, hand-off views and ECO |
| `make top-place`, `make top-report`, `top-cts`, `top-groute`, `top-route`, `top-final` | the same stages for the top in `build/bosham_pcu/`; `LANE_VIEWS` names another folder of lane views |
| `make handoff` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC (`top-handoff` for the top) |
| `make signoff` | both levels from the checkout to GDS, `signoff` at each level, then every own check |
| `make check-gating`, `check-vt`, `check-reset4`, `check-final-netlists` | clock gating, SLVT share and the four-state reset on synthesized or final netlists |
| `make check-flat-timing`, `check-partitions`, `power-runs`, `check-power-ratios` | flat timing in sta, utilization and channels, and the idle and quarter-load power ratios |
| `make check-sram-enable`, `check-mbist`, `check-scan` | gate-level SRAM-enable count, MBIST march through the TAP and scan shift |
| `make bench-run` | every bench run in Verilator, outside signoff |
| `make check-bad-inputs` | each own check on a deliberately bad input, which must fail |
| `make schedule` | regenerates `rtl/lane_sched_pkg.sv` from `model/scheduler.py` |

`build/` is created by the flow. Results of long runs can be kept by making it a
link to a cache folder before the first run.
