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

The routed lane of run R22 (frozen RTL of 47ea4aa, flow of 9b6fcaa, built by
`make signoff` from a clean checkout): the SRAM wall along the far edge in
facing pairs, the record FIFO pair by the spine edge, and the ports along the
spine edge at the top of the picture. This routed database is the lane's
hand-off.

![bosham_pcu routed](runs/img/bosham_pcu_6_final.png)

The routed top of run R24 (frozen RTL of 47ea4aa, flow of a121aa6, on
R22's lane views, in the build folder of `make signoff`): the eight lanes
as blocks in two rows, the spine between them with its cell density, and
the ports on the west and east edges. Its detailed route ended with 7,274
faults after three passes, 6,667 of them in the middle of the spine, between
x = 280 and 520 um.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22) | `signoff run --only bench`, `test=workload`, at 546c54b |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same run, `test=latency` |
| Bench runs | all pass | 9 of 9 at both levels on RTL, and the lane's own bench; 14 of 14 bench items on the routed top's RTL | `make ci` at 4abb463 (`signoff run --only lock,design,bench,coverage,mutants` at both levels); R18 sign-off run |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.2%, top 99.6% and 98.7% | `make ci` at 4abb463 |
| Mutants caught | at least 85% | lane 96.7% (control 95%), top 93.3% (control 95%); five survivors are listed below | `make ci` at 4abb463 |
| Lane cells | about 26,000 | 35,469 at FMA_UNITS 6 | lane synthesis in R22, 9b6fcaa |
| Top cells | about 16,000 | 41,149 (41,118 in R16) | top synthesis in R19, 47ea4aa |
| Placed lane setup slack, SS, func | no worse than -47 ps | +0.7 ps | R13, a3bb50d |
| Placed top setup slack, SS, func | no worse than -47 ps | -304.9 ps with the lanes' insertion delay modelled before the tree (R19's -1.2 ps counted it as slack), on the record bus into lanes 3 and 7 | R20, flow of 9e9be0f |
| Routed lane setup and hold | no negative slack | setup -13.6 ps at SS (4 endpoints, missed), hold -10.1 ps at FF (6 endpoints, missed) on the hand-off `6_final` | R22 sign-off run, 9b6fcaa |
| Routed lane DRC and LVS | clean | 0 router violations, drc and lvs pass on `6_final` | R22 sign-off run |
| Routed lane slew | at most 320 ps | no pin over the limit on `6_final` (200 in R13) | R22 sign-off run |
| Top clock tree balanced to the lanes | lanes' registers at the top's mean | -5.0 to +1.3 ps at SS and -9.3 to -8.8 ps at FF after the tree's repair; top registers' 5th to 95th percentile 883.0 to 908.0 ps | R20, flow of 4abb463, at global route |
| Routed top | routed GDS, sign-off run | routed with 10,232 router faults after three iterations; setup -254.1 ps at SS (TNS -148.0 ns), hold -63.4 ps at FF, 1 slew pin (435.4 ps) | R18, RTL of a3bb50d, flow of 25c6d47 with the final stage of e73a3a8 |
| Flat timing across the hierarchy | no negative slack | setup -254.1 ps at SS in func and bist, hold -65.9 ps at FF in every mode; 4,945 drivers without parasitics, which the check also fails | `make check-flat-timing` on R13 and R18, e73a3a8 |
| Partition utilization | 53% | 55.0% after routing, which `check-partitions` fails against 53 +- 2%; 55.4% in R22 by the sign-off run's figure | `make check-partitions` on R13, e73a3a8; R22 sign-off run |
| Plain channel width | at most 12 um | 10.638 um; no logic cell in a channel | `check_channels.py` on R18's final top, e73a3a8 |
| SLVT share of cells | at most 32% | lane 4.2%, top 7.4%, 4.7% in all (final netlists) | `make check-final-netlists` on R22's lane and R18's top, 437c87f |
| Flops behind clock gates | at least 92% | lane 99.3%, top 95.6% (final netlists) | the same |
| No control output unknown after reset | none unknown | none on RTL and on the final netlists | `make check-reset4` at fa0bc74; `make check-final-netlists` on R22's lane and R18's top |
| Scan shift through every chain | every bit returns | lane 2 chains of 7,269 flops, top 17 chains of 70,630 flops (final netlists) | `make check-scan` on R22's lane and R18's top, 437c87f |
| MBIST march through the TAP on netlists | passes, and fails on a fault | 3 marches give the expected fail bits, the stuck-at bit included (final netlists) | `make check-mbist` on R22's lane and R18's top, 437c87f |
| No SRAM enabled without an access | none, in three workloads | none in workload (7,168 reads), idle and quarter load (final netlists) | `make check-sram-enable` on R22's lane and R18's top, 437c87f |
| Idle standard-cell power | at most 15% of full load | 11.6% (estimate) | `check_power_ratios.py` on the six power runs of R13 and R18 |
| Quarter-load standard-cell power | at most 40% of full load | 39.3% (estimate) | the same |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane | lane 0.78% (estimate); top not measured | R13 and R22 sign-off runs |
| Lane and top full-load power | for the ratios and IR | lane 95.6 mW, 77.7 mW of it in SRAMs; top 779.5 mW with eight lanes, 15.0 mW in its own cells (estimates) | `signoff run --only power` on R13 and R18 |
| Sign-off of both levels | SIGNOFF PASS | lane FAIL, 24 checks pass, slack and clocks are open, record has no row of R22's layout, and electrical failed only on its stale pending row, since removed; top FAIL in its first full run, 16 checks pass and 13 fail (slack, clocks, electrical, routing, drc, lvs, grid, ir, rtl, equiv, crossings, record, and gatesim on a stale pending row) | R22 sign-off run from `make signoff` at 9b6fcaa; R18 sign-off run on `6_final` |

## What is closed and what is open

The RTL is frozen at commit 47ea4aa. From that commit on, a change to the RTL
needs a reason from a report, a review or a failing test, and its commit names
that reason. The last changes before the freeze came from R16's reports (the
reset pipeline that synthesis had merged into two flops, the response
switch's destination decode) and from the failing four-state reset run (the
loops of `rtl/lane_post.sv` that Icarus could not compile, proven equal to
the hardened lane's RTL by `make check-equiv`). R19 took the frozen RTL to
global route, and R18 is a routed top of the RTL before it.

Closed: the specification, interface and integration documents with the review
table (DR-01 to DR-26); the reference model and the schedule generator; the
RTL of every unit; the self-checking bench, whose nine runs pass in `signoff`
at both levels with coverage and mutants above their bars; constraints for
`func`, `shift` and `bist` at both levels; the lane flow from synthesis to a
routed GDS and hand-off views, rebuilt on the frozen RTL by `make signoff`
from a clean checkout, with its sign-off run (R22); the top flow from
synthesis to a routed GDS and hand-off views (R18). On the final netlists of
both levels, scan shifts through every chain, the MBIST march through the
TAP passes and finds a stuck-at bit, no SRAM is enabled without an access,
no control output is unknown after reset, and clock gating and the SLVT share
are within their limits. The idle and quarter-load ratios of standard-cell
power are within 15% and 40% (estimates).

The top's first full sign-off run (R18, on its routed database, in a
checkout of 25c6d47) passed lock, size, design, structure, bench, coverage,
mutants, gatesim, parasitics, corners, macros, constrained, exceptions, sdc
and power. It failed on slack (setup
-254.1 ps at SS, hold -63.4 ps at FF), electrical (230 slew pins), lvs (435
shorts from the router's faults), drc, grid (152 supply pins of late cells on
no net), rtl (not traced), equiv (the lanes' scan inputs, now held at 0 in the
comparison, with which an equiv run on the same netlist passes) and crossings
(the top's clock crossings were not listed; they now are, but have not been
run). It also failed on clocks (port skew 165.4 ps against 46.9 ps, clock
slew 191.6 ps at TT) and could not run ir, whose current misses the same
late cells that grid names. routing found the router's 1,336 shorts and
spacing faults, record found no row of the top in `runs/signoff.csv`, and
levels stays open on the lane's OPEN run. The verdict is SIGNOFF FAIL, with
16 checks passed. The gatesim failure is only that its pending row, now
removed, named a miss that no longer exists.

Open at the lane: in its hand-off database (`6_final` of R22, frozen RTL),
setup -13.6 ps at SS on four SRAM-to-BIST-register paths, hold -10.1 ps at
FF on six scan paths, a clock slew of 136.5 ps at TT against 60 ps at
`mbist_sel` (18 pins over), and a utilization of 55.4% against 53 +- 2%.
The slew margin of the repair at global route cleared R13's 200 slew pins.
`runs/signoff.csv` still holds R13's figures, so `record` fails until a run
with `--record` rewrites them. The own checks on R22's netlists with R18's
top pass, utilization aside. Flat timing and the power ratios wait for a
top built with R22's views.

Open at the top: R18's detailed route ended with 10,232 faults, most around
the switches in the middle of the spine, and its timing misses by -254.1 ps
at SS and -63.4 ps at FF. On the frozen RTL, R20 balanced the top's tree to
within 25 ps (5th to 95th percentile), kept the clock buffers from being
swapped to SLVT by the repair, and gave the lanes' pins their insertion
delay as latency before the tree, so that placement sees the paths into the
far lanes as they are. At global route its setup TNS is -15.2 ns against
R19's -132.4 ns, but WNS is still -341.2 ps. The worst endpoints are the
clock-gate enables of the dealer's two west entries (-317.5 ps), which take
`rs_valid` from the port budget to a gate placed far from the west pins,
and then the record bus into lanes 3 and 7 (-99.1 ps), which leaves one
register bank in the dealer for all eight lanes. Hold misses by 64.9 ps
after 8,362 hold buffers, most of them on scan shift paths. The top has not
been routed on the frozen RTL. R18's router faults come from the spine's
horizontal capacity around the switches: a routability-driven placement
with the route's real capacities found 40.5% of the routing tiles over
capacity, could not spread the switches, and was dropped (R21). Flat timing reports 4,945 drivers without parasitics,
which has not been traced. The static IR run at march power has not been
made. `signoff` adds a macro's power to every instance of its master, so it
cannot put the march step's 128 mW on one SH macro of each lane, and the
item stands open as a tool limitation. An own drop analysis tried in its
place read 11.0% on R13's lane at full load where `signoff`'s ir reads
0.78%, so it was not adopted, and no own figure stands in yet. `make signoff` ran from a clean checkout of 9b6fcaa through the lane's
sign-off run (R22) and was stopped in the top's synthesis. The top's stages
then ran in the same build folder at 6802015 up to global route (R23, setup
-287.4 ps and TNS -41.6 ns at SS, hold -60.7 ps at FF, no overflow), where
the next `make signoff` run continues. Every open item
stands in `signoff/pending` with its figure.

Five mutants survive the bench at the two levels, and for each the reason is
given here. Two more are now caught by the lane's own bench: the one that
inverted `~rst_n` in the MBIST engine's clock-gate enable
(`rtl/lane_mbist.sv` line 69), and the one that held a unit's `rst_n` at 1
in a camera word's gate enable (`rtl/lane_core.sv` line 78), which a record
culled by the cleared camera after a core reset now shows (Specification,
section 6.3). With that test the lane catches 29 of 30 mutants and 19 of 20
in control logic (`make ci` at 4abb463).

| Level | Place | Mutant | Why no run sees it |
|---|---|---|---|
| lane | `rtl/fma_array.sv` line 289 | `!rst_n` held at 0 in `g_reg[23]`'s gate enable | register 23 is always written before it is read after any reset, so its old value is never used |
| lane | `rtl/cb_server.sv` line 275 | a bit of `next_beat`'s reset value inverted | it changes only the word that `rp_data` holds during and just after reset, while `rp_valid` is low, and the Interface document (sections 3 and 5.5) defines `rp_data` only in a valid beat; a trace of every lane output in every cycle differed only there |
| top | `rtl/pcu_lane.sv` line 428 | `cb_busy` held at 0 in `st_busy` | the lane that asked for a lookup stays busy while the owner's server is busy, and no register shows `st_busy` |
| top | `rtl/sram_256x128.sv` line 33 | bit 6 of the SH macro's address select inverted | reads and writes are inverted alike, and only codebook contents after a march would show it, which the interface leaves undefined |
| top | `rtl/cb_server.sv` line 168 | a bit of `hold_cycles` held at 0 | the count is only compared with zero, and the mutant turns 2, 1, 0 into 2, 3, 0, which is non-zero in the same cycles; a trace of every output in every cycle showed no difference |

The unit benches under `tests/unit/top` are not run by `make ci`, and three
of their twelve runs fail at 25c6d47 and after: `spine` (camera word 31
wrong), `xbar` (uncontended lookup latency 9, expected 7) and `xbar_rsp_pair`
(one beat missing for requesters 6 and 7). They predate the station
registers of the request and response switches, which added a cycle each to
the lookup, and they have not been brought up to date. The `mbist` bench run
takes 39 to 42 s in some mutant builds, near the 40 s bench budget.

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
| `make check-equiv` | formal equivalence of a rewritten module (`lane_post`) with the RTL that the lane was hardened from |
| `make check-bad-inputs` | each own check on a deliberately bad input, which must fail |
| `make schedule` | regenerates `rtl/lane_sched_pkg.sv` from `model/scheduler.py` |

`build/` is created by the flow. Results of long runs can be kept by making it a
link to a cache folder before the first run.
