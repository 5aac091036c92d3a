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

The routed lane of run R28 (RTL of e828887, flow of 2f03376, built by `make
signoff-lane-build` from synthesis): the SRAM wall along the far edge in
facing pairs, the record FIFO pair by the spine edge, and the ports along the
spine edge at the top of the picture. Its database after the threshold-swap
ECO (`6_1_eco`) is the lane's hand-off for that RTL, which predates the
repairs below, so no hand-off of the current RTL exists yet.

![bosham_pcu routed](runs/img/bosham_pcu_r34_6_final.png)

The routed top of run R34 (RTL of 572a963, floorplan of 656e97f, clock tree
of 132b0e0, on R28's lane views): the eight lanes as blocks in two rows, the
spine between them with its cell density, and the ports on the west, east
and south edges. Its detailed route converged to no fault in six passes.
The picture is the final stage's, reduced by `scripts/shrink_png.py`. The
bump array of that run was the earlier one, with each rail on its own grid.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates. Figures of
R28, R30 and R34 are of the RTL before the repairs listed under "What is
closed and what is open", and those on power and IR also of the earlier
full-load workload (24 entries of each codebook) and bump map.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22), indices drawn over all 4,096 entries; `lane_traffic_tb` at FMA_UNITS 10: 13.00 cycles a Gaussian (II 13) | `make ci` on a fresh clone of 5e95182 (`signoff run --only lock,design,bench,coverage,mutants`, `test=workload`); `make unit` at b544fb2 |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same run, `test=latency` |
| Bench runs | all pass | 16 of 16 items at the top on RTL, 12 of 12 at the lane | the same run at both levels |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.2%, top 99.6% and 98.8% | the same |
| Mutants caught | at least 85% | lane 96.7% (control 95%), top 93.3% (control 95%); the survivors are listed below | the same |
| Lane cells | about 35,500 (plan, section 12.1) | 36,027 at FMA_UNITS 6 (R28: 35,563) | lane synthesis in R37, 5bbd3d0 |
| Top cells | about 16,000 | 43,065 (R36: 43,240; R33 and R34: 41,172) | top synthesis in R38, 5bbd3d0 |
| Placed lane setup slack, SS, func | no worse than -47 ps | +0.7 ps | R13, a3bb50d |
| Placed top setup slack, SS, func | no worse than -47 ps | -376.8 ps in R30 on early lane views with the lanes' insertion delay not yet modelled (the lanes' record inputs), -436.9 ps in R29 with the stations under their columns; R23, on the first outline, -333.8 ps | R30 at 8d1dc20, R29 at 5f5feeb |
| Routed lane setup and hold | no negative slack, and 5 ps of hold inside the lane | setup +5.7 ps at SS, hold +5.2 ps at FF on `6_1_eco` after 14 threshold swaps (R26: -7.0 and -3.9 ps) | R28's lane sign-off run, 5bee359 |
| Routed lane DRC and LVS | clean | 0 router violations, drc and lvs pass on `6_1_eco`, and the RTL comparison (`rtl`) passes | the same |
| Routed lane slew | at most 320 ps, clock slew at most 60 ps at TT | no pin over the limit; clock slew 58.6 ps at TT (R26: 68.0 ps at 9 pins) | the same |
| Top clock tree balanced to the lanes | lanes' registers at the top's mean | lanes' registers at 922.8 to 929.1 ps at SS against the top's mean of 932.7 ps after the tree's repair (R32, the tree of 132b0e0); on R34's global route the port registers lie within -17.9 and +12.8 ps of the mean (971.4 ps at SS), except `rs_ready_q` at +188.0 ps on a leaf that reaches the west edge through ten repeaters (R24: port skew 133.6 ps at SS against 46.9 ps, and clock slew 66.8 ps at TT against 60 ps) | R32's tree, 132b0e0; R34's global route, measured on its database; R24 sign-off run, c0c49a4 |
| Routed top | routed GDS, sign-off run | R34 routed with no router fault after six passes (1 h 42 min at twelve threads) and no antenna violation; setup -130.4 ps at SS in `func` (TNS -18.6 ns), hold -62.4 ps at SS (TNS -6.9 ns) and -30.5 ps at FF, from the lanes' outputs into the merge's and the response switch's input registers, in the final stage's report; sign-off routing, drc and lvs pass | R34, RTL of 572a963, floorplan of 656e97f, tree of 132b0e0; sign-off from a worktree at 656e97f |
| Flat timing across the hierarchy | no negative slack | setup -210.2 ps at SS in func and bist, at the `scan_out` ports, which func times although only shift uses them; hold -91.9 ps at SS (the `lk_credit` port into the merge, and the lanes' outputs into the spine's input registers) and -37.2 ps at FF in every mode; every driver with a load has parasitics | `make check-flat-timing` on R28's lane and R34's top, 656e97f |
| Partition utilization | 53% | lane 53.2% on `6_1_eco` (the lane part of `check-partitions`), and the top's outline and channel part passes on R34 | `make check-partitions` on R28's lane and R34's top, 656e97f |
| Plain channel width | at most 12 um | 10.692 um, and no logic cell in the channels of the routed top; `check-partitions` passes at both levels | `make check-partitions` on R28's lane and R34's top, 656e97f |
| SLVT share of cells | at most 32% | lane 4.60% on R28's final netlist; top 8.50% on R34's final netlist; 5.22% in all | `make check-final-netlists` on R28's lane and R34's top, 656e97f |
| Flops behind clock gates | at least 92% | lane 99.31% on R28's final netlist, top 94.91% on R34's final netlist | the same |
| No control output unknown after reset | none unknown | none on RTL and on the final netlists | `make check-reset4` on RTL; `make check-final-netlists` on R28's lane and R34's top, 656e97f |
| Scan shift through every chain | every bit returns | lane 2 chains of 7,350 flops; top 17 chains of 71,409 flops | `make check-scan` on R28's lane and R34's top, 656e97f |
| MBIST march through the TAP on netlists | passes, and fails on a fault | 5 of 5 runs pass: the TAP reset by five TMS-high edges from power-up and every state with IDCODE and BYPASS, a march with the bench's stuck bit, a clean march, lane 5's macro 1 stuck alone, and each macro number stuck in every lane in turn; a wrong IDCODE and a four-edge reset fail | `make check-mbist` on R28's lane and R34's top, 656e97f |
| No SRAM enabled without an access | none, in three workloads | none: workload 7,168 reads, idle 0, quarter load 1,152, in 96 macros | `make check-sram-enable` on R28's lane and R34's top, 656e97f |
| Idle standard-cell power | at most 15% of full load | 13.22% for the whole design (21.03 of 159.09 mW); lane 9.7%, top's own cells 42.1% (estimates), on the earlier workload of 24 entries a codebook; not yet run on the new one | the six power runs on R28's lane (5bee359) and R30's top (fc61172), `make check-power-ratios` and `make power-table` |
| Quarter-load standard-cell power | at most 40% of full load | 40.23% for the whole design (64.00 of 159.09 mW), missed; lane 38.7%, top's own cells 52.7%, whose 551 latency buffers draw 2.77 mW in every cycle (estimates), on the earlier workload | the same |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane and 1.6% in the top | lane 0.79% on VDD and 0.75% on VSS (R28); top 0.72% on VDD and 0.59% on VSS on R30's routed top with the lanes' straps cut into 2.7 um pieces, since `signoff` attaches each lane's current at one node, where its check on R34 reads 5.016% (a `tool:` row); 1.50% and 1.33% summed (estimates); not yet run on the shared 50 um bump array, which gives each rail about half the bumps of R30's, or on the new full-load workload | R28's lane sign-off run, 5bee359; `make top-ir-split` on R30, 77e3cde |
| Static IR drop in the march | at most 0.8% in a lane, 1.6% in the top, without the 1.25 factor | lane 2.29% on VDD and 2.25% on VSS with one SH macro at 128 mW (missed); top 10.69% on VDD with each lane at 203.42 mW drawn at one node, which is how `signoff` attaches a block's current, so not a figure of the grid (estimates) | `make march-ir` on R28's lane and R30's top, 1606f96 |
| Lane and top full-load power | for the ratios and IR | lane 95.5 mW on R28, of which the SRAMs draw 77.7 mW: 41.7 mW from the kit's Liberty views and 36.0 mW of per-macro estimate added on top, so the IR figures are conservative; the SRAM figure does not fall at idle (77.7 mW), since both parts are counted every cycle; the whole design 781.0 mW, the top's own cells 17.24 mW (R30) (estimates) | the same |
| Die area | at most 380,000 um2 | 374,555 um2 (865.404 x 432.810 um, spine 105.57 um, channels 10.692 um) | R27's floorplan, 8d5ee48 |
| Spine tracks at the busiest cut | M4 and M6 each at most 60% (plan, section 12.3) | R38 on the RTL of this commit: M4 52.7%, M6 60.5% at x = 495 um (2,674 nets), so the spine check stopped it before detailed routing; R34: M4 51.0%, M6 59.5%, M2 34.9% at x = 490 um (2,595 nets); R36: M4 49.7%, M6 57.0% at x = 480 um; no overflow in any | `make top-cut` in R38 (5bbd3d0), R34 (656e97f) and R36 (b825f3f) |
| Sign-off of both levels | SIGNOFF PASS | lane SIGNOFF PASS, 27 checks passed (R28, on the RTL before the repairs); R37, the lane on this RTL, stopped in detailed routing with 7 faults; top not signed off: no routed top of this RTL yet (R38 stopped at global route), and on R34 (earlier RTL) routing, drc, lvs, macros, placement, grid, structure, equiv, crossings, power, electrical, parasitics and corners passed, slack failed (setup -107.0 ps at SS, hold -62.4, -37.0 and -30.5 ps at SS, TT and FF) and ir failed at the lanes' single nodes (a `tool:` row) | R28's lane sign-off run at 5bee359; R37 and R38 from `make signoff` at 5bbd3d0; R34's sign-off runs at 656e97f |

## Power

The table gives the sign-off power check of each workload on R28's routed
lane (at 5bee359) and R30's routed top (at fc61172), from `make
power-table`. The design counts eight lanes and the top, and standard-cell
power (cells) includes the clock network. Every figure is an estimate,
since the SRAM views are typical only, and the SRAM figure is counted in
every cycle whatever the load.

| Workload | Level | Cells (mW) | Clock (mW) | SRAM (mW) | Total (mW) | Cells / full load |
|---|---|---|---|---|---|---|
| Full load | Lane | 17.73 | 6.14 | 77.74 | 95.47 |  |
| Full load | Top | 17.24 | 7.52 | 0.00 | 17.24 |  |
| Full load | Design | 159.09 | 56.61 | 621.88 | 780.97 |  |
| Idle | Lane | 1.72 | 1.59 | 77.70 | 79.42 | 9.7% |
| Idle | Top | 7.26 | 5.93 | 0.00 | 7.26 | 42.1% |
| Idle | Design | 21.03 | 18.62 | 621.57 | 642.60 | 13.2% |
| Quarter load | Lane | 6.87 | 3.49 | 77.70 | 84.57 | 38.7% |
| Quarter load | Top | 9.08 | 6.15 | 0.00 | 9.08 | 52.7% |
| Quarter load | Design | 64.00 | 34.07 | 621.60 | 685.61 | 40.2% |

## IR drop

The pictures show the static drop on VDD of the lane in its sign-off run
on R28 and of the top on R30 with the lanes' straps cut into 2.7 um
pieces, each at full load, and the top's bump map. Each bin shows its
worst node, grey areas hold no standard cell, and the worst node is ringed.
They are drawn by `make ir-maps` (`scripts/ir_map.py`) from the runs'
voltage files, and every figure is an estimate.

![pcu_lane VDD drop](runs/img/pcu_lane_ir_VDD.png)

The lane's worst drop is 5.50 mV (0.79%) at the record FIFO macro's node,
and no standard cell drops more than 1.80 mV.

![bosham_pcu VDD drop](runs/img/bosham_pcu_ir_VDD.png)

The top's worst drop is 5.03 mV (0.72%) at a repeater in the channel
between lanes 1 and 2. Each lane is drawn as the one node at which its
current enters in this run. That run was fed from the earlier bump map of
153 VDD and 136 VSS bumps, each rail on its own 50 um grid, which gave each
rail about twice the bumps of one 50 um array, so the top's figure is
optimistic until it is run again on the array below.

![bosham_pcu bumps](runs/img/bosham_pcu_bumps.png)

One array of 153 bumps at a 50 um pitch, 77 on VDD (red) and 76 on VSS
(blue) in a checkerboard, over the eight lanes and the spine (the
floorplan of this commit, drawn from its `2_floorplan` database).

## What is closed and what is open

The RTL of this commit takes seven repairs against the version laid out in
R28 and R34, each with a test that fails on the earlier RTL and passes now:

| Repair | Test |
|---|---|
| The determinant is formed as c00 h with h = c11 - c01 (c01 / c00), and the eigenvalue term as (c00 - c11)^2 / 4 + c01^2 in an unscaled and a 2^-14 range whose larger root is kept by the SFU's MAX0, so the conic and radius hold for determinants from 0.0625 to 2^24 - 2^12 (Specification, section 3.3; DR-31). The program grows to 125 multiply-adds and seven SFU operations with II unchanged | `lane_traffic_tb` `test=conic` at FMA_UNITS 6 to 10, and the lane vectors of `lane_core_tb` |
| At FMA_UNITS 10 a lookup pair counts as complete in the cycle of its fourth beat, so the lane takes a Gaussian every 13 cycles (13.94 before) | `lane_traffic_tb` `test=rate` |
| At FMA_UNITS 10 the radius count moves only while the array advances, so a survivor held for credits keeps its own radius and extent verdict | `lane_traffic_tb` `test=late_*` |
| The dealer stops for a march only with its west entries empty, so beats taken before an MBIST start are projected first (DR-34) | `test=mbistload` |
| `rst_n` clears the TAP's MBIST start bit and a Capture-DR flag through a `tck` reset synchronizer, so no power-up state of the TAP starts a march (DR-33) | `tap_power_up` and `mbist_tap-power_up` unit runs, `test=mbistload`, `make check-reset4` with the TAP reset last |
| The core's snapshot set and the fail bits have no reset, so a copy across `rst_n` is whole (DR-35) | `snap_reset` and `mbist_tap-results` unit runs, `test=mbistload` |
| VDD and VSS share one 50 um bump array (DR-32) | the top's IR run, not yet made on it |

The full-load workload now draws both indices over all 4,096 entries of
each codebook, with the 914 covariance and 917 SH entries that it reads
loaded first, and still runs at 100.5% of the lanes' rate.

R37 takes the lane on this RTL from synthesis: 36,027 cells, and at global
route setup +14.7 ps at SS and hold +10.8 ps at FF with no overflow. Its
detailed route went from 18,614 faults to 4,087, 3,477, 222, 33, 19, 10, 9,
8, 8, 7 and 7 in twelve passes, 3 h 48 min at eight threads on a machine
that ran other jobs beside it, and was stopped at the landing with 7 faults
left, so its final database, hand-off views and sign-off run are not made
yet. R28 reached no fault in five passes.

R38 takes the top to global route on this RTL and the new bump array:
-124.6 ps at SS (TNS -59.2 ns) and hold -58.3 ps at SS and -30.5 ps at FF,
with no overflow. Its spine check then stopped the run before detailed
routing, because M6 carried 60.5% of its tracks at the busiest cut against
the plan's 60%. M4, which held back 30% of its tracks, carried 52.7%. R39,
a global route of R38's tree database with M4 holding back 25%, gives M4
54.4% and M6 58.8% at that cut, setup -139.6 ps (TNS -28.9 ns) and hold
-54.0 and -26.2 ps, with no overflow, and the flow uses 25% from ddb0c94
on.

So no routed top of this RTL exists yet, and every top figure of the table
above that rests on R34 or R30 is of the earlier RTL, workload and bump
map. The top's sign-off run, its IR runs on the new bump array, the power
runs of both levels on the new workload and the own checks on the final
netlists wait for a routed top. `make signoff` ran from an empty build
folder up to the top's global route (R37 and R38, from a worktree at
5bbd3d0), so it has still not run end to end in one invocation. Every open
item stands in `signoff/pending` with its figure.

Earlier runs and their causes are recorded under `runs/`. The lane was
first signed off in R28 (SIGNOFF PASS, 27 checks), and the top was last
routed in R34 with no router fault, passing routing, drc, lvs and
electrical at sign-off but missing setup by 130.4 ps at SS.

Five mutants survive the bench at the two levels, and for each the reason is
given below. The lane catches 29 of 30 mutants and 19 of 20 in control
logic, and the top 28 of 30 and 19 of 20 (`make ci` on a fresh clone of
5e95182). A sixth, which held the second stage of the TAP's new start reset
synchronizer at 1, survived until `test=mbistload` scanned a start bit across
`rst_n`, and is now caught.

The request switch's unit bench (`tb_xbar`) predicts every grant from a
reference of the owner arbitration and fills requester queues that take an
arrival in the cycle of a grant. A switch that writes a full two-entry
queue's new entry into the wrong slot still passes it, because a full queue
with an arrival needs a third outstanding lookup, which the lanes' limit
of two rules out in any legal run.

| Level | Place | Mutant | Why no run sees it |
|---|---|---|---|
| lane | `rtl/fma_array.sv` line 289 | `!rst_n` held at 0 in `g_reg[23]`'s gate enable | register 23 is always written before it is read after any reset, so its old value is never used |
| lane | `rtl/cb_server.sv` line 275 | a bit of `next_beat`'s reset value inverted | it changes only the word that `rp_data` holds during and just after reset, while `rp_valid` is low, and the Interface document (sections 3 and 5.5) defines `rp_data` only in a valid beat; a trace of every lane output in every cycle differed only there |
| top | `rtl/pcu_lane.sv` line 428 | `cb_busy` held at 0 in `st_busy` | the lane that asked for a lookup stays busy while the owner's server is busy, and no register shows `st_busy` |
| top | `rtl/sram_256x128.sv` line 33 | bit 6 of the SH macro's address select inverted | reads and writes are inverted alike, and only codebook contents after a march would show it, which the interface leaves undefined |
| top | `rtl/cb_server.sv` line 168 | a bit of `hold_cycles` held at 0 | the count is only compared with zero, and the mutant turns 2, 1, 0 into 2, 3, 0, which is non-zero in the same cycles; a trace of every output in every cycle showed no difference |

The unit benches (`make unit`, 38 runs under `tests/unit/top`,
`tests/unit/lane` and `tests/unit/arith`) are not run by `make ci`. All 38
passed at b544fb2 in 1,000 s with three jobs, and the three runs that plant
a fault fail with their own messages. The lane's `lane_traffic_tb` runs
under Icarus, because a Verilator build of it, and of `lane_core_tb`,
reports wrong survivor fields where Icarus and the bench runs of `signoff`
agree with the model; the cause was not looked into. The top's bench runs take 42 to 44 s
in all, over the 40 s that `signoff` advises for gate-level and mutant runs.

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
| `make lane-cts`, `lane-groute`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's clock tree, routing, final database and GDS, the threshold-swap ECO on the routed database, and the hand-off views from it |
| `make top-place`, `make top-report`, `top-cts`, `top-groute`, `top-cut`, `top-route`, `top-final` | the same stages for the top in `build/bosham_pcu/`, placed on a working view of the lane's floorplan (or `LANE_PLACE_VIEWS`) and timed on the lane's final views (`LANE_VIEWS`) from the tree on |
| `make handoff` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC (`top-handoff` for the top) |
| `make signoff` | both levels from the checkout to GDS, `signoff` at each level, then every own check, with independent steps side by side; the last lines give its duration and the counts |
| `make check-gating`, `check-vt`, `check-reset4`, `check-final-netlists` | clock gating, SLVT share and the four-state reset on synthesized or final netlists |
| `make check-flat-timing`, `check-partitions`, `power-runs`, `check-power-ratios` | flat timing in sta, utilization and channels, and the idle and quarter-load power ratios |
| `make check-sram-enable`, `check-mbist`, `check-scan` | gate-level SRAM-enable count, MBIST march through the TAP and scan shift |
| `make power-table` | the power of each level and of the whole design in the three workloads, from the power runs, as tables for the Specification and this file |
| `make ir-maps` | pictures of the static drop on each rail of each level from its sign-off IR run, and the top's bump map (`runs/img/`) |
| `make march-ir` | the static IR run of the march at both levels, with one SH macro of each lane at the march step's power under a run-time master copy |
| `make top-ir-split`, `check-top-ir` | the top's power and IR run with the lanes' supply straps cut into 2.7 um pieces in `build/top_ir_split/`, then the drop at the lanes' pins in that run |
| `make bench-run` | every bench run in Verilator, outside signoff |
| `make unit` | the unit benches of the top, the lane and the arithmetic |
| `make check-equiv` | formal equivalence of a rewritten module (`lane_post`) with the RTL that the lane was hardened from |
| `make check-bad-inputs` | each own check on a deliberately bad input, which must fail |
| `make schedule` | regenerates `rtl/lane_sched_pkg.sv` from `model/scheduler.py` |

`build/` is created by the flow. Results of long runs can be kept by making it a
link to a cache folder before the first run.
