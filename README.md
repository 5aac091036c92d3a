# Bosham-PCU

Bosham-PCU is the Gaussian projection and cull unit of the splat renderer in an
XR SoC. It takes 3D Gaussians with vector-quantized covariance and
spherical-harmonic colour on a 256-bit record stream, culls them by opacity,
frustum and screen extent in eight lanes, projects each survivor to a screen
conic and radius with its view-dependent colour, and sends the splats on a
256-bit credit link to the binning unit. It is built in ASAP7 at 1066.7 MHz as
one hardened lane partition (`pcu_lane`, placed eight times with twelve SRAMs
each) and a top level (`bosham_pcu`) that holds the spine.

![pcu_lane after placement](runs/img/pcu_lane_3_place.png)

The lane after placement (run R02): the SRAM wall along the far edge in facing
pairs, the record FIFO pair by the spine edge, and the ports along the spine
edge at the top of the picture.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.1% (FMA_UNITS 8, RTL bench) | bench `test=workload`, 1edf223 working tree; not yet a signoff run |
| First beat of an uncontended lookup | at most 9 cycles | 7 cycles (RTL bench) | bench `test=latency`, as above |
| Lane cells | about 26,000 | 35,057 at FMA_UNITS 6 | R01, d2642d0 |
| Top cells | about 16,000 | 38,965 | top synthesis, 1edf223 |
| Placed lane setup slack, SS, func | no worse than -47 ps | +0.5 ps (ideal clocks) | R02, 1edf223 working tree |
| Partition utilization | 53% | 53.2% | R02 |
| SLVT share of cells | at most 32% | lane 13.9%, top 6.9%, whole 13.0% (synthesis) | `make check-vt`, 1edf223 |
| Flops behind clock gates | at least 92% | lane 99.3%, top 95.4% (synthesis) | `make check-gating`, 1edf223 |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Quarter-load standard-cell power | at most 40% of full load | not measured | open |
| SRAM enables without an access | none | wrapper assertions pass in every bench run | bench, RTL only |
| Static IR drop at 1.25 x full load | at most 3% per rail | not measured | open |
| Sign-off of both levels | SIGNOFF PASS | not run past `lock,design` | open |

## What is closed and what is open

Closed: the specification, interface and integration documents with the review
table; the reference model and the schedule generator; the RTL of every unit;
the self-checking bench with eleven runs; constraints for `func`, `shift` and
`bist` at both levels; the lane flow through placement with its floorplan
check.

Open: the sign-off bench runs (see `signoff/pending`), mutants and coverage,
clock trees, routing and GDS, power, IR drop, and sign-off at both levels.
Every open item stands in `signoff/pending` with its figure.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of both levels (`signoff run --only lock,design,bench,mutants`), the
lane flow through placement with `scripts/check_floorplan.py` and a bad-input
case of that check, and `signoff run --early` at both levels. The last line
gives the counts of passed and failed steps.

| Target | What it builds or runs |
|---|---|
| `make lane-place`, `make lane-report` | lane synthesis, floorplan, grid, placement and placed timing in `build/pcu_lane/` |
| `make top-place`, `make top-report` | the same for the top in `build/bosham_pcu/` |
| `make check-gating`, `make check-vt`, `make check-reset4` | the project's own netlist checks |
| `make bench-run` | every bench run in Verilator, outside signoff |
| `make schedule` | regenerates `rtl/lane_sched_pkg.sv` from `model/scheduler.py` |

`build/` is created by the flow. Results of long runs can be kept by making it a
link to a cache folder before the first run.
