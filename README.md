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
ECO (`6_1_eco`) is the lane's hand-off.

![bosham_pcu routed](runs/img/bosham_pcu_r34_6_final.png)

The routed top of run R34 (RTL of 572a963, floorplan of 656e97f, clock tree
of 132b0e0, on R28's lane views): the eight lanes as blocks in two rows, the
spine between them with its cell density, and the ports on the west, east
and south edges. Its detailed route converged to no fault in six passes.
The picture is the final stage's, reduced by `scripts/shrink_png.py`.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. Figures on SRAM timing or
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22) | `make ci` (`signoff run --only lock,design,bench,coverage,mutants`, `test=workload`) at 3bbed56 |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same run, `test=latency` |
| Bench runs | all pass | 15 of 15 items at the top on RTL, and the lane's bench | the same run at both levels |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.2%, top 99.6% and 98.8% | the same |
| Mutants caught | at least 85% | lane 96.7% (control 95%), top 93.3% (control 95%); the survivors are listed below | the same |
| Lane cells | about 35,500 (plan, section 12.1) | 35,563 at FMA_UNITS 6 | lane synthesis in R28, e828887 |
| Top cells | about 16,000 | 41,172 on the RTL of 572a963 (R33, R34), 43,240 on the RTL of b825f3f with the column stations (R36) | top synthesis in R33, 572a963, and R36, b825f3f |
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
| Idle standard-cell power | at most 15% of full load | 13.22% for the whole design (21.03 of 159.09 mW); lane 9.7%, top's own cells 42.1% (estimates) | the six power runs on R28's lane (5bee359) and R30's top (fc61172), `make check-power-ratios` and `make power-table` |
| Quarter-load standard-cell power | at most 40% of full load | 40.23% for the whole design (64.00 of 159.09 mW), missed; lane 38.7%, top's own cells 52.7%, whose 551 latency buffers draw 2.77 mW in every cycle (estimates) | the same |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane and 1.6% in the top | lane 0.79% on VDD and 0.75% on VSS (R28); top 0.72% on VDD and 0.59% on VSS on R30's routed top with the lanes' straps cut into 2.7 um pieces, since `signoff` attaches each lane's current at one node, where its check on R34 reads 5.016% (a `tool:` row); 1.50% and 1.33% summed (estimates) | R28's lane sign-off run, 5bee359; `make top-ir-split` on R30, 77e3cde |
| Static IR drop in the march | at most 0.8% in a lane, 1.6% in the top, without the 1.25 factor | lane 2.29% on VDD and 2.25% on VSS with one SH macro at 128 mW (missed); top 10.69% on VDD with each lane at 203.42 mW drawn at one node, which is how `signoff` attaches a block's current, so not a figure of the grid (estimates) | `make march-ir` on R28's lane and R30's top, 1606f96 |
| Lane and top full-load power | for the ratios and IR | lane 95.5 mW on R28, of which the SRAMs draw 77.7 mW: 41.7 mW from the kit's Liberty views and 36.0 mW of per-macro estimate added on top, so the IR figures are conservative; the SRAM figure does not fall at idle (77.7 mW), since both parts are counted every cycle; the whole design 781.0 mW, the top's own cells 17.24 mW (R30) (estimates) | the same |
| Die area | at most 380,000 um2 | 374,555 um2 (865.404 x 432.810 um, spine 105.57 um, channels 10.692 um) | R27's floorplan, 8d5ee48 |
| Spine tracks at the busiest cut | M4 and M6 each at most 60% (plan, section 12.3) | R34: M4 51.0%, M6 59.5%, M2 34.9% at x = 490 um (2,595 nets), M6 at most 60.9% (x = 475 um); R36 on the RTL of b825f3f: M4 49.7%, M6 57.0% at x = 480 um, M6 at most 59.5%; no overflow in either | `make top-cut` in R34 (656e97f) and R36 (b825f3f) |
| Sign-off of both levels | SIGNOFF PASS | lane SIGNOFF PASS, 27 checks passed (R28); top not signed off: on R34, routing, drc, lvs, macros, placement, grid, structure, equiv, crossings and power pass, electrical, parasitics and corners pass in a second run, slack fails (setup -107.0 ps at SS, hold -62.4, -37.0 and -30.5 ps at SS, TT and FF), ir fails at the lanes' single nodes (a `tool:` row), and clocks had no verdict at the landing; on R30, lock, size, design, bench, coverage, gatesim, rtl and power passed | R28's lane sign-off run at 5bee359; R34's sign-off runs from a worktree at 656e97f; R30's runs at fc61172 and 77e3cde |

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

The RTL is frozen at commit 47ea4aa. From that commit on, a change to the RTL
needs a reason from a report, a review or a failing test, and its commit names
that reason. The last changes before the freeze came from R16's reports (the
reset pipeline that synthesis had merged into two flops, the response
switch's destination decode) and from the failing four-state reset run (the
loops of `rtl/lane_post.sv` that Icarus could not compile, proven equal to
the hardened lane's RTL by `make check-equiv`). R24 is the routed top of the frozen
RTL, and R18 a routed top of the RTL before it.

Closed: the specification, interface and integration documents with the review
table (DR-01 to DR-30); the reference model and the schedule generator; the
RTL of every unit; the self-checking bench, whose runs pass in `signoff` at
both levels with coverage and mutants above their bars; constraints for
`func`, `shift` and `bist` at both levels; the lane flow from synthesis to a
routed GDS and hand-off views, rebuilt on the frozen RTL by `make signoff`
from a clean checkout (R22); the top flow from synthesis to a routed GDS and
hand-off views, run on the frozen RTL in the same build folder (R23, R24).
On the final netlists of both levels, scan shifts through every chain, the
MBIST march through the TAP passes and finds a stuck-at bit, no SRAM is
enabled without an access, no control output is unknown after reset, and
clock gating and the SLVT share are within their limits. The idle ratio of
standard-cell power is within 15% (estimate).

`make signoff` runs its steps side by side where their inputs allow. The
top is synthesized and placed on a working view of the lane's floorplan
while the lane is placed and routed. Its clock tree and global route run on
the lane's early views (`make lane-early-views`, written from the lane's
global-routed database with global-route parasitics) beside the lane's
detailed route. The two detailed routes each take about 21 GB, so the top's
waits for the lane's. The top's final stage checks the lane's outline and
pins against the final views (`flow/top/view_match.py`), which time its
reports, views and sign-off. The lane's sign-off run goes on while the top
is routed, and the own checks follow the top's build. On R28's lane the
early view's clock tree path is 533.0 ps at SS against the final view's
506.1 ps, so a top built this way has its registers up to 27 ps late
against the lanes until the final views time it. The target has not yet
run end to end in one invocation. From the stages' times it would take
about 6 hours: the lane about 25 minutes to its global route and 1 hour
42 minutes of detailed route at eight threads (R28), the top's detailed
route 1 hour 42 minutes at twelve (R34) after the lane's, its final stages
and views about 25 minutes (R34), and its sign-off run, whose sampled drc
alone takes about two hours on six cores (R34).

After the first full pass the outline was revised (Specification, section
8): the lane's core is 207.252 x 162.540 um at 53%, the spine 105.57 um for
60% of the M4 and M6 tracks, and the die 865.404 x 432.810 um. Four RTL
changes followed, each from a report or a review: the march's read word is
reduced by slice into registers ahead of its compare (R22's lane setup
miss), no port input reaches a clock-gate enable at the top (R24's -232.4
ps on `rs_valid`), `rs_ready` and `apb_pready` each take a copy of their
reset synchronizer inside their own unit (R24's `rs_ready` miss and review
finding DR-27), and the march's slice flags became plain vectors (R26's
RTL comparison). The bench checks each reset while its valid is high
(`test=resetvalid`) and the release from each reset to the edge.

The lane is signed off on the revised outline. Its sign-off run on R28
ends SIGNOFF PASS with 27 checks passed (`signoff run
signoff/pcu_lane.toml --record` at 5bee359, on the database of 2f03376).
R26's four misses were each fixed at their stage: the march flags for the
RTL comparison, leaves split beyond one and a half cluster diameters for
the clock slew (68.0 to 58.6 ps at TT), hold repaired after the slew repair
at global route, and a scripted ECO on the routed database that changes
only threshold flavours, found in one session and made on the untouched
database in a second, so no wire is released. Its 14 swaps took setup from
-9.9 to +5.7 ps and hold from +2.3 to +5.2 ps at FF, the 5 ps that flat
timing needs inside a block. The lane's IR drop is 0.79% against 0.8%,
within the limit with almost no margin (estimate).

The top is routed on the revised outline by the flow's own targets. R27,
on early lane views, reached global route with no overflow and M4 at 50.2%
and M6 at 52.1% of their tracks at the busiest cut. R29 placed each lane's
stations under its column and missed setup by 436.9 ps at placement, since
a request crosses the spine and runs the owner's arbitration in one cycle
and a lookup already takes the full 9 cycles, so it was not taken further.
R30 placed the top at a density target of 0.30, which caps the middle of
the spine at 22 to 24% of its area, and its detailed route showed that the
top converges once the router starts to weigh its fault markers in its
fourth pass. Its 22 faults at the west and clock pins and R32's 4 at three
south pins each came from pins on tracks beside the core's supply straps,
and the floorplan now keeps every pin off those tracks (fc61172, 656e97f).
R34, on that floorplan, routed with no fault in six passes (25,536, 4,323,
2,993, 117, 8 and 0 faults) in 1 h 42 min at twelve threads. Its sign-off
runs pass routing, drc (766 sampled windows, no marker in a judged rule),
lvs, macros, placement, grid, structure, equiv, crossings and power. R32's clock tree,
kept since, makes the builder's delay chains BUFx2 and builds the branch
balance from HB4 and HB1 delay cells, which on its placement took the
latency cells from 2.45 to 1.15 mW (the tree stage's report, slow views).

Three RTL changes from R33's timing classes followed R34 (Specification,
sections 6.1 and 8): the record and camera stage copied per column, the
merge's counters split by reader, and the request switch's arbitration
made shallow. R36 builds them to global route: -192.6 ps (TNS -34.7 ns)
against R33's -222.2 ps (TNS -39.1 ns). The far record bus, the switch's
fills and the merge's gate leave the list of misses, and the dealer's
credit counters lead. The global route now also repairs hold, which on
R34's database took hold at SS from -62.8 to -19.4 ps in five minutes.

On R34's final netlist with R28's lane, scan shifts through all 17 chains
(71,409 flops), the MBIST march through the TAP passes in all five runs of
`check-mbist`, no SRAM is enabled without an access in the three
workloads, no control output is unknown after reset, clock gating covers
94.91% of the top's flops, and `check-partitions` passes, the channels
holding no logic cell.

Open at the top:

- Timing. On R34's final database setup misses by 130.4 ps at SS in
  `func` (TNS -18.6 ns) and hold by 62.4 ps at SS and 30.5 ps at FF, the
  hold misses from the lanes' outputs into the spine's input registers,
  which the global route did not repair in R34 (it does from b55414a).
  R36, with the column stations, the split merge counters and the shallow
  request switch, improves the global route to -192.6 ps (TNS -34.7 ns).
  What remains is the dealer's credit counters, which take every lane's
  `rx_credit` at the west end in one cycle, the `rr_data` port registers,
  the dealer's receive enable from `rs_valid` and `ls_index`, and R36's
  tree leaves more hold misses at FF than R33's (2,062 hold buffers,
  -69.3 ps).
- Flat timing. Setup -210.2 ps at SS in `func` at the `scan_out` ports,
  which `func` times although only `shift` uses them, and hold -91.9 ps at
  SS and -37.2 ps at FF (R34).
- IR drop. `signoff`'s ir check draws a hardened lane's whole current at one
  node for each supply pin shape, at the shape's centre, so each lane's
  30 M6 straps feed the top's grid in one column at the lane's centre. Run
  again on R34's routed top, it reads 5.016% on VDD and 4.65% on VSS at a
  lane's centre node (R24 routed: 4.75%), where the same metal with the straps cut into 2.7 um
  pieces reads 0.72% on VDD and 0.59% on VSS on R30's routed top against
  the top's 1.6% (`make top-ir-split`, `make check-top-ir`, estimates). The row stays open
  with a reason that starts with 'tool:', and the run with cut straps
  stands in for the top's share.
- Power ratios. Quarter load draws 40.23% of full-load standard-cell power
  for the whole design against 40%, and idle 13.22% (R28 and R30,
  estimates). The top's own cells draw 42.1% of their full-load power at
  idle, 2.77 mW of it in the latency buffers that delay its registers to
  the lanes' insertion (Specification, section 9.1). The delay-cell tree of
  132b0e0 leaves them at 1.39 mW against 2.52 mW in R32's sign-off power
  check at full load, where the top's own cells draw 16.15 mW (R30: 17.24
  mW, estimates). The idle and quarter-load runs have not been made on R32
  or R34, so the ratios stand on R30.

The march IR run (`make march-ir`) gives one SH macro of the lane a run-time
copy of its LEF and Liberty under another master name, since `signoff`
adds a macro's power to every instance of its master. On R28's lane, with
`u_sram_sh_b1_w0` at the march step's 128 mW, the drop is 2.29% on VDD and
2.25% on VSS against 0.8%, at the marched macro's centre (estimates). The
march misses its IR limit. The top's march run on R30 reads 10.69%, at the
lanes' single nodes, and its run with cut straps has not been made.
Every open item stands in `signoff/pending` with its figure.

Five mutants survive the bench at the two levels, and for each the reason is
given here. Two more are now caught by the lane's own bench: the one that
inverted `~rst_n` in the MBIST engine's clock-gate enable
(`rtl/lane_mbist.sv` line 69), and the one that held a unit's `rst_n` at 1
in a camera word's gate enable (`rtl/lane_core.sv` line 78), which a record
culled by the cleared camera after a core reset now shows (Specification,
section 6.3). With that test the lane catches 29 of 30 mutants and 19 of 20
in control logic, and the top 28 of 30 and 19 of 20, with the same five
survivors (`make ci` at 3bbed56).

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

The unit benches (`make unit`, 24 runs under `tests/unit/top`, `tests/unit/lane`
and `tests/unit/arith`) are not run by `make ci`. All 24 passed at 9e57c45 in
309 s with six jobs, and the three runs that plant a fault fail with their own messages.
The 12 runs under `tests/unit/top` passed again at 3bbed56. The lane and
arithmetic benches were not run again, since their sources have not changed. The
`mbist` bench run takes 39 to 42 s in some mutant builds, near the 40 s bench
budget.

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
