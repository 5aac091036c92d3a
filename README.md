# Bosham-PCU

Bosham-PCU is the Gaussian projection and cull unit of the splat renderer in an
XR SoC. It takes 3D Gaussians with vector-quantized covariance and
spherical-harmonic colour on a 256-bit record stream, culls them by opacity,
frustum and screen extent in eight lanes, projects each survivor to a screen
conic and radius with its view-dependent colour, and sends the splats on a
256-bit credit link to the binning unit. It is built in ASAP7 at 1066.7 MHz as
one hardened lane partition (`pcu_lane`, placed eight times with twelve SRAMs
each) and a top level (`bosham_pcu`) that holds the spine.

![pcu_lane after the ECO](runs/img/pcu_lane_6_1_eco.png)

The lane after its ECO on the routed database (run R11, lane RTL of commit
d02a7b4 with the ECO script of commit 1acba63): the SRAM wall along the far
edge in facing pairs, the record FIFO pair by the spine edge, and the ports
along the spine edge at the top of the picture. The placed top of run R09 is
in [runs/img/bosham_pcu_3_place.png](runs/img/bosham_pcu_3_place.png).

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22) | `signoff run --only bench`, `test=workload`, at 546c54b |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same run, `test=latency` |
| Bench runs | all pass | 9 of 9 at both levels | top: `signoff run --only bench` at 1acba63 (record stage); lane: sign-off run R11 |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.2% (R11), top 99.6% and 98.7% | `signoff run --only coverage`, lane RTL of d02a7b4, top RTL of 1acba63 |
| Mutants caught | at least 85% | lane 93.3% (control 90%), top 93.3% (control 95%) | `signoff run --only mutants`, bench of 546c54b, lane RTL of d02a7b4 (R11), top RTL of 1acba63 |
| Lane cells | about 26,000 | 35,473 at FMA_UNITS 6 | lane synthesis in R08, d02a7b4 |
| Top cells | about 16,000 | 40,809 | top synthesis in R09, eaa66ac |
| Placed lane setup slack, SS, func | no worse than -47 ps | +2.0 ps | R08, d02a7b4 |
| Placed top setup slack, SS, func | no worse than -47 ps | +0.2 ps (bist +0.2, shift +597.9) | R09 F, eaa66ac with the flow of 2955018 |
| Routed lane setup and hold | no negative slack | setup -38.6 ps at SS (24 endpoints, missed), hold +0.3 ps at FF | R11 sign-off run, ECO of 1acba63 |
| Routed lane DRC and LVS | clean | 0 router markers; drc and lvs pass | R11 sign-off run |
| Routed lane slew | at most 320 ps | 36 pins over, worst 363.3 ps at SS | R11 sign-off run |
| Top clock tree balanced to the lanes | lanes' registers at the top's mean | -1.5 to +4.8 ps at SS, -11.1 to -9.7 ps at FF | R10, eaa66ac |
| Routed top | routed GDS, sign-off run | not routed; with the record stage (1acba63) the top was rebuilt to global placement and stopped at the scan stitch, which 89b971a fixes (R12) | R10, R12 |
| Partition utilization | 53% | 55% after routing | R08 |
| Plain channel width | at most 12 um | 10.638 um | R04, `make check-partitions` |
| SLVT share of cells | at most 32% | lane 4.2% (routed); 4.4% in all (placed) | `make check-final-netlists`, `make check-vt`, 50121d4 (R05 lane) |
| Flops behind clock gates | at least 92% | lane 99.3% (routed), top 95.2% (placed) | the same |
| No control output unknown after reset | none unknown | none, RTL and placed netlists | `make check-reset4-netlist`, 50121d4 |
| Scan shift through every chain | every bit returns | lane 2 chains of 7,289 flops (R11 ECO netlist), top 17 chains (placed, R05 lane) | `check_scan.py` on the R11 lane; `make check-scan`, 50121d4 |
| MBIST march through the TAP on netlists | passes, and fails on a fault | passes; the stuck-at bit is found | `make check-mbist`, R05 lane and R07 top, 50121d4 |
| No SRAM enabled without an access | none, in three workloads | none in workload, idle and quarter load | `make check-sram-enable`, R05 lane and R07 top, 50121d4 |
| Idle standard-cell power | at most 15% of full load | not measured | open, needs the routed top |
| Quarter-load standard-cell power | at most 40% of full load | not measured | open, needs the routed top |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane | lane 0.78% (estimate); top not measured | R11 sign-off run |
| Lane full-load power | for the ratios and IR | 95.9 mW, 77.7 mW of it in SRAMs (estimate) | the same |
| Sign-off of both levels | SIGNOFF PASS | lane OPEN: equiv, rtl, slack, clocks and electrical open; top not run | R11 |

## What is closed and what is open

Closed: the specification, interface and integration documents with the review
table (DR-01 to DR-26); the reference model and the schedule generator; the
RTL of every unit; the self-checking bench, whose nine runs pass in `signoff`
at both levels with coverage and mutants above their bars; constraints for
`func`, `shift` and `bist` at both levels; placed timing of both levels within
-47 ps; the lane flow from synthesis to a routed GDS, an ECO on the routed
database and hand-off views, with a full sign-off run (R11) in which routing,
drc, lvs, gatesim, ir and record pass; the top's clock tree balanced to the
lanes (R10); the own checks for flat timing, partitions, power ratios, SRAM
enables, the netlist march, scan shift, clock gating, SLVT share and the
four-state reset, each with its bad-input case.

Open: in the lane, one register that equiv finds different from the
synthesized netlist and 41 that the RTL comparison finds different, neither
traced; setup -38.6 ps at SS on the post-processing registers, most of it
clock skew; 36 slew pins up to 363.3 ps; a clock slew of 100.2 ps at TT
against 60 ps. At the top, the record and camera buses now take a register
stage in the spine (commit 1acba63), because the tree of R10 left the dealer
to far-lane path at -230.2 ps. The rebuilt top (R12) has not yet reached its
tree, so global route, routing and GDS, and with them power, IR, flat timing
and the top's sign-off, are open. RTL freeze is not declared until the tree
confirms the stage. Every open item stands in `signoff/pending` with its
figure.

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
