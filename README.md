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

The lane after placement (run R02, commit 08fb75b): the SRAM wall along the far edge in facing
pairs, the record FIFO pair by the spine edge, and the ports along the spine
edge at the top of the picture.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.4% at FMA_UNITS 6 (II 22) | `signoff run --only bench`, `test=workload`, in `make ci` at 08fb75b |
| First beat of an uncontended lookup | at most 9 cycles | 7 cycles | the same run, `test=latency` |
| Lane cells | about 26,000 | 35,057 at FMA_UNITS 6 (39,880 at 8) | R01, d2642d0 |
| Top cells | about 16,000 | 39,084 | R03, f3ec084 |
| Placed lane setup slack, SS, func | no worse than -47 ps | +3.3 ps (ideal clocks, estimate) | R02, 08fb75b |
| Placed top setup slack, SS, func | no worse than -47 ps | -568.0 ps (missed) | R03, f3ec084 |
| Partition utilization | 53% | 52% after placement | R02, 08fb75b |
| Plain channel width | at most 12 um | 10.2 um | R03, f3ec084 |
| SLVT share of cells | at most 32% | lane 13.9%, top 6.9%, whole 13.0% (synthesis) | `make check-vt`, 1edf223 |
| Flops behind clock gates | at least 92% | lane 99.3%, top 95.4% (synthesis) | `make check-gating`, 1edf223 |
| No control output unknown after reset | none unknown | none, RTL and synthesized netlists | `make check-reset4`, `make check-reset4-netlist`, 96d382b |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Quarter-load standard-cell power | at most 40% of full load | not measured | open |
| SRAM enables without an access | none | wrapper assertions hold in every bench run | bench, RTL only |
| Static IR drop at 1.25 x full load | at most 3% per rail | not measured | open |
| Sign-off of both levels | SIGNOFF PASS | only `lock`, `design`, `bench` and the early checks run | open |

## What is closed and what is open

Closed: the specification, interface and integration documents with the review
table; the reference model and the schedule generator; the RTL of every unit;
the self-checking bench, whose ten runs pass in `signoff` at both levels;
constraints for `func`, `shift` and `bist` at both levels; the lane flow
through placement with its floorplan check; placement of the top with the
eight lanes beside a spine sized from the counted wire list.

Open: the top's placed timing (R03 gives the cause, an arbitration in the same
cycle as the lane's request, and the fix), mutants (with no mutant on, the
lane's RTL as Yosys reads it fails eight of ten runs, so the synthesized lane
must be checked against the RTL before anything else), coverage, clock trees,
routing and GDS, power, IR drop, and sign-off at both levels. Every open item
stands in `signoff/pending` with its figure.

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
| `make check-bad-inputs` | each own check on a deliberately bad input, which must fail |
| `make schedule` | regenerates `rtl/lane_sched_pkg.sv` from `model/scheduler.py` |

`build/` is created by the flow. Results of long runs can be kept by making it a
link to a cache folder before the first run.
