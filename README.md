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

The routed lane of run R50 (RTL of 5ab0b13, every stage with the settings
of `make signoff` and the flow of de341e3, whose tree sizes each split
buffer for its load): the SRAM wall along the far
edge in facing pairs, the record FIFO pair by the spine edge, and the ports
along the spine edge at the top of the picture. The picture is of the final
stage; the lane's hand-off is its database after the threshold-swap ECO
(`6_1_eco`), which changes only threshold flavours and connects supply
pins. R50 misses sign-off by the slew at the loads of one net (see below).

![bosham_pcu routed](runs/img/bosham_pcu_r49_6_final.png)

The routed top of run R49 (RTL of 5ab0b13, its stages with the settings of
`make signoff` and the flow of 81cf980, on R48's lane views): the eight
lanes as blocks in two rows, the spine between them with its cell density,
and the ports on the west, east and south edges. Its detailed route
converged to no fault in eight passes.

## Targets and results

The design is not signed off. The table gives each target with the latest
measured figure and the run and commit that gave it. The current RTL
(5ab0b13) differs from that of 4f87566 only in the scale fields of the
lane program. Its lane is R50, laid out from synthesis with the flow of
de341e3, with its sign-off run at de341e3, which misses sign-off by 0.8 ps
of slew at SS and 6.0 ps at FF on the loads of one net; the lane of
4f87566, R44, was signed off at 0be42ec. Its top is R49, on the views of
the lane before it (R48, at a96630f), and has not been laid out on R50: unless a row says otherwise, the top's figures
come from R49, its sign-off run and the project's checks at a2b4203.
Figures on SRAM timing or power rest on the kit's typical-only SRAM views
and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Full-load throughput | at least 90% of the lanes' rate | 100.5% at FMA_UNITS 6 (II 22), indices drawn over all 4,096 entries; `lane_traffic_tb` at FMA_UNITS 10: 13.00 cycles a Gaussian (II 13) | the bench run of R42's lane sign-off run (`test=workload`), 66235b7; `make unit` at b544fb2 |
| First beat of an uncontended lookup | at most 9 cycles | 9 cycles | the same runs, `test=latency` |
| Bench runs | all pass | 16 of 16 items at the top, 12 of 12 at the lane; `gatesim` 18 of 18 items on R50's lane netlist, and 22 of 22 on R49's top netlist | `signoff run signoff/bosham_pcu.toml --only bench` at 3651aba; `make ci` on a fresh clone of de341e3 with an empty HOME (6 passed, 0 failed, 23 min on seven cores); R50's lane sign-off run at de341e3; R49's sign-off run at a2b4203 |
| Coverage, lines and branches | at least 90% | lane 99.5% and 98.3%, top 99.6% and 98.8% | the same |
| Mutants caught | at least 85% | lane 96.7% (control 95%), top 93.3% (control 95%); the survivors are listed below | the same |
| Lane cells | about 35,500 (plan, section 12.1) | 36,051 at FMA_UNITS 6 (R28: 35,563) | lane synthesis of R46, 5ab0b13 |
| Top cells | about 16,000 | 42,945 (R38: 43,065; R33 and R34: 41,172) | top synthesis of R43, 4f87566 |
| Placed lane setup slack, SS, func | no worse than -47 ps | +0.7 ps | R13, a3bb50d |
| Placed top setup slack, SS, func | no worse than -47 ps | -376.8 ps in R30 on early lane views with the lanes' insertion delay not yet modelled (the lanes' record inputs), -436.9 ps in R29 with the stations under their columns | R30 at 8d1dc20, R29 at 5f5feeb |
| Routed lane setup and hold | no negative slack, and 5 ps of hold inside the lane | setup +7.7 ps at SS; hold +16.9 ps at SS, +10.4 ps at TT and +5.3 ps at FF (R48: setup +6.0 ps, hold +4.9 ps at FF; R44 on 4f87566: setup +12.7 ps, hold +15.9, +11.4 and +6.4 ps) | R50's lane sign-off run, de341e3; R48's at a96630f; R44's at 0be42ec |
| Routed lane DRC and LVS | clean | no router fault after 10 passes (R50), drc, lvs and `grid` pass on `6_1_eco`, and the RTL comparison (`rtl`) passes | R50's lane sign-off run, de341e3 |
| Routed lane slew | at most 320 ps, clock slew at most 60 ps at TT | 320.8 ps at SS at 3 pins and 326.0 ps at FF at 9 pins, all loads of one net (`electrical` fails); clock slew 47.2 ps at TT; port skew 29.2 ps (R48: 278.5 ps, clock slew 61.0 ps missed, port skew 29.5 ps; R46: 328.9 ps, 66.1 ps and 53.5 ps) | R50's lane sign-off run, de341e3; R48's at a96630f |
| Top clock tree balanced to the lanes | lanes' registers at the top's mean; port skew at most 46.9 ps, clock slew at most 60 ps at TT | mean clock arrival 892 ps at SS; port skew 180.6 ps at `u_dealer.rs_ready_q` with 5 of 754 port registers over at SS and TT (2 at FF), and clock slew 61.5 ps at 5 of 13,380 clock pins at TT, missed (R45: 185.7 ps and 64.5 ps) | R49's sign-off run (`clocks`), a2b4203 |
| Routed top | routed GDS, sign-off run | R49 routed with no router fault after eight passes (60 min at fourteen threads) and no antenna violation; in its sign-off run setup -70.9 ps at SS (172 endpoints) and -45.0 ps at the `scan_out` ports, hold -21.9 ps at SS, -7.1 ps at TT and -10.7 ps at FF (`slack` open); `electrical` (worst slew 303.9 ps at SS, behind a hold delay cell; R34 before the repairs: 288.4 ps), `macros`, `gatesim`, `lvs`, `drc`, `grid`, `corners`, `power` and the function checks pass, and `ir` stays open where the tool draws each lane's current at its pin shapes (see below) | R49 and its sign-off run, a2b4203 |
| Flat timing across the hierarchy | no negative slack | setup -109.1 ps at SS in `func` and `bist` at the `scan_out[6]` port, which `func` times although only `shift` uses it; hold -50.5 ps at SS from the `lk_credit` input into the merge's credit register, and -14.1 ps at FF in every mode; missed (R45: -110.4, -66.1 and -18.5 ps) | `make check-flat-timing` on R48 and R49, a2b4203 |
| Partition utilization | 53% | lane 53.6% on R48's `6_1_eco` (R44: 53.2%), and the top's outline and channel part passes | R48's lane sign-off run; `make check-partitions` on R48 and R49, a2b4203 |
| Plain channel width | at most 12 um | 10.692 um, and no logic cell in the channels of the routed top | the same |
| SLVT share of cells | at most 32% | lane 4.71%, top 7.79%, 5.20% in all | `make check-final-netlists` on R48 and R49, a2b4203 |
| Flops behind clock gates | at least 92% | lane 99.31%, top 94.84% | the same |
| No control output unknown after reset | none unknown | none on RTL and on the final netlists, with either reset order of the TAP | `make check-reset4` at 97d91c1 and `make check-final-netlists` on R48 and R49, a2b4203 |
| Scan shift through every chain | every bit returns | lane 2 chains of 7,428 flops; top 17 chains of 72,643 flops | `make check-scan` on R48 and R49, a2b4203 |
| MBIST march through the TAP on netlists | passes, and fails on a fault | 5 of 5 runs pass: the TAP reset by five TMS-high edges from power-up and every state with IDCODE and BYPASS, a march with the bench's stuck bit, a clean march, lane 5's macro 1 stuck alone, and each macro number stuck in every lane in turn; a wrong IDCODE and a four-edge reset fail | `make check-mbist` on R48 and R49, a2b4203; `make check-bad-inputs` at 97d91c1 |
| No SRAM enabled without an access | none, in three workloads | none: workload 7,168 reads, idle 0, quarter load 1,152, in 96 macros | `make check-sram-enable` on R48 and R49, a2b4203 |
| Idle standard-cell power | at most 15% of full load | 12.11% for the whole design (20.87 of 172.36 mW); lane 9.2%, top's own cells 39.0% (estimates) | the six power runs on R48 (97d91c1) and R49 (a2b4203), `make check-power-ratios` and `make power-table` |
| Quarter-load standard-cell power | at most 40% of full load | 38.99% for the whole design (67.20 of 172.36 mW); lane 37.9%, top's own cells 49.0% (estimates) | the same |
| Static IR drop at 1.25 x full load | at most 3% per rail, 0.8% of it in a lane and 1.6% in the top | lane 0.79% on VDD (5.50 mV) and 0.75% on VSS; top, on the shared 50 um bump array, 0.85% on VDD (5.96 mV, at a repeater outside the lanes) and 0.81% on VSS in the project's run with the lanes' straps cut into 2.7 um pieces, 1.64% and 1.56% summed with the lane's; the sign-off `ir` check reads 6.41% on VDD and 6.05% on VSS with each lane's 97.17 mW drawn at its supply pin shapes (estimates) | R50's lane sign-off run at de341e3 (R48's at a96630f gave the same); `make top-ir-split` on R49 at a2b4203; R49's sign-off run at a2b4203 |
| Static IR drop in the march | at most 0.8% in a lane, 1.6% in the top, without the 1.25 factor | lane 2.29% on VDD and 2.25% on VSS with one SH macro at 128 mW (203.47 mW in all), missed; top 1.74% on VDD, missed, and 1.24% on VSS with each lane at 203.41 mW and the lanes' straps cut into pieces on R41, not run on R49; 13.42% on VDD in the top's own run on R41, which draws each lane at one node (estimates) | `make march-ir-lane` on R48 at 97d91c1; `make march-ir-top` and `make top-ir-split LANE_MW=203.41` on R40 and R41 at e9473cc |
| Lane and top full-load power | for the ratios and IR | lane 97.17 mW, of which the SRAMs draw 77.76 mW: the kit's Liberty views and a per-macro estimate added on top, both counted in every cycle, so the SRAM figure does not fall at idle (77.70 mW); the whole design 794.45 mW, the top's own cells 17.09 mW (estimates) | the power runs on R48 and R49 |
| Die area | at most 380,000 um2 | 374,555 um2 (865.404 x 432.810 um, spine 105.57 um, channels 10.692 um) | R27's floorplan, 8d5ee48 |
| Spine tracks at the busiest cut | M4 and M6 each at most 60% (plan, section 12.3) | M4 53.9% at x = 505 um, M6 59.4% at x = 495 um, no overflow | `make top-cut` on R49's global route, a96630f |
| Sign-off of both levels | SIGNOFF PASS | lane of the current RTL SIGNOFF FAIL on R50, 25 checks passed, `electrical` open at 320.8 ps of slew at SS and 326.0 ps at FF (R48: FAIL with 24, `clocks` open at 61.0 ps of clock slew; R44, the lane of 4f87566, SIGNOFF PASS with 27); top of the current RTL SIGNOFF OPEN on R49, 25 checks passed, `slack`, `clocks`, `levels` and `ir` open, the last under a row whose reason begins with 'tool:' (R45: SIGNOFF FAIL with 23) | R50's sign-off run with `--record` at de341e3; R49's with `--record` at a2b4203; R44's at 0be42ec |

## Power

The table gives the sign-off power check of each workload on R48's routed
lane (at 97d91c1) and R49's routed top (at a2b4203), run as `make
power-runs` runs them and tabled by `make power-table`. The full-load workload draws both indices at
random over all 4,096 entries of each codebook, with the 914 covariance and
917 SH entries that it reads loaded first. The design counts eight lanes
and the top, and standard-cell power (cells) includes the clock network.
Every figure is an estimate, since the SRAM views are typical only, and
the SRAM figure is counted in every cycle whatever the load.

| Workload | Level | Cells (mW) | Clock (mW) | SRAM (mW) | Total (mW) | Cells / full load |
|---|---|---|---|---|---|---|
| Full load | Lane | 19.41 | 6.55 | 77.76 | 97.17 |  |
| Full load | Top | 17.09 | 6.84 | 0.00 | 17.09 |  |
| Full load | Design | 172.36 | 59.27 | 622.09 | 794.45 |  |
| Idle | Lane | 1.78 | 1.64 | 77.70 | 79.47 | 9.2% |
| Idle | Top | 6.67 | 5.14 | 0.00 | 6.67 | 39.0% |
| Idle | Design | 20.87 | 18.24 | 621.57 | 642.44 | 12.1% |
| Quarter load | Lane | 7.35 | 3.63 | 77.71 | 85.06 | 37.9% |
| Quarter load | Top | 8.38 | 5.39 | 0.00 | 8.38 | 49.0% |
| Quarter load | Design | 67.20 | 34.44 | 621.65 | 688.85 | 39.0% |

## IR drop

The pictures show the static drop on VDD of the lane in its sign-off run
on R48 and of the top in `make top-ir-split` on R49, each at 1.25 times
full-load power, and the top's bump map. Each bin shows its worst node,
grey areas hold no standard cell, and the worst node is ringed. They are
drawn by `make ir-maps` (`scripts/ir_map.py`) from the runs' voltage files,
and every figure is an estimate.

![pcu_lane VDD drop](runs/img/pcu_lane_ir_VDD.png)

The lane's worst drop is 5.50 mV (0.79%) at the record FIFO macro's node.

![bosham_pcu VDD drop](runs/img/bosham_pcu_ir_VDD.png)

The top's worst drop is 5.96 mV (0.85%) at a repeater outside the lanes
(`wire48182`), and at the lanes' supply pins it is at most 5.56 mV
(0.79%). A disc marks the node that the ir check gives each
lane at its centre, while the lane's current enters the grid along its cut
straps.

![bosham_pcu bumps](runs/img/bosham_pcu_bumps.png)

One array of 153 bumps at a 50 um pitch, 77 on VDD (red) and 76 on VSS
(blue) in a checkerboard, over the eight lanes and the spine (drawn from
the top's `2_floorplan` database).

## What is closed and what is open

The current RTL (5ab0b13) takes nine repairs against the version laid out
in R28 and R34, each with a test that fails on the earlier RTL and passes
now. R40 and R41 are the first layouts of the first seven. The eighth
changes only the assertions, which synthesis drops, but it moved the
synthesis mapping, so both levels were laid out again: the lane in R42 and
R44, and the top in R43 (to global route) and R45, all on the RTL of
4f87566. The ninth, the scales of w and of c11's inner sums, changes
constants that synthesis folds; its lane is R46, R47, R48 and R50, and
its top R49.

| Repair | Test |
|---|---|
| The determinant is formed as c00 h with h = c11 - c01 (c01 / c00), and the eigenvalue term as (c00 - c11)^2 / 4 + c01^2 in an unscaled and a 2^-14 range whose larger root is kept by the SFU's MAX0, so the conic and radius hold for determinants from 0.0625 to 2^24 - 2^12 (Specification, section 3.3; DR-31). The program grows to 125 multiply-adds and seven SFU operations with II unchanged | `lane_traffic_tb` `test=conic` at FMA_UNITS 6 to 10, and the lane vectors of `lane_core_tb` |
| c00 and c01 are formed from w = S T0' carried at 2^-1, and c11 by Horner's rule from inner sums carried at 2^-2, so that no partial sum of w or of the inner sums passes 65504 while the products T_ai s_jk and the entries of T S stay below it; before, c11's inner sums held the doubled cross terms and saturated inside the rows, and the radius of large splats under a rotated camera came out up to 28 pixels low (Specification, section 3.3) | `lane_traffic_tb` `test=rotated` at FMA_UNITS 6 to 10, nine splats checked against their exact radius and conic; `test=frames` at the top, with a frame of the same splats; `make arith-ranges`, the model over 20,000 splats inside the rows, with no saturated intermediate |
| At FMA_UNITS 10 a lookup pair counts as complete in the cycle of its fourth beat, so the lane takes a Gaussian every 13 cycles (13.94 before) | `lane_traffic_tb` `test=rate` |
| At FMA_UNITS 10 the radius count moves only while the array advances, so a survivor held for credits keeps its own radius and extent verdict | `lane_traffic_tb` `test=late_*` |
| The dealer stops for a march only with its west entries empty, so beats taken before an MBIST start are projected first (DR-34) | `test=mbistload` |
| `rst_n` clears the TAP's MBIST start bit and a Capture-DR flag through a `tck` reset synchronizer, so no power-up state of the TAP starts a march (DR-33) | `tap_power_up` and `mbist_tap-power_up` unit runs, `test=mbistload`, `make check-reset4` with the TAP reset last |
| The core's snapshot set and the fail bits have no reset, so a copy across `rst_n` is whole (DR-35) | `snap_reset` and `mbist_tap-results` unit runs, `test=mbistload` |
| VDD and VSS share one 50 um bump array (DR-32) | `make top-ir-split` on R49, 0.85% on VDD against 1.6%; the sign-off `ir` check's 0.48% on R41 counted the lanes at 0 W |
| Every assertion begins once its reset has been low for eight cycles in a row, so the power-up contents of a reset pipeline, at most five low cycles, arm no check (4f87566; DR-36) | `power_up_checks` unit run, whose 64 random start states fail 27 times on the earlier RTL, and the top's `gatesim` |

R42 laid the lane out again from synthesis. Its ECO now undoes a setup swap
on a flop that launches a hold path under the margin, where R40's made a
scan path's launching flop SLVT and left three hold misses. R42's only
miss was the clock slew of one leaf, 82.3 ps at TT on 16 pins. R44 built
the lane's tree again with leaves split once their registers span more
than the 40 um cluster diameter, and its ECO gives a clock driver with a
pin over 58 ps at TT its next faster flavour before the setup and hold
swaps. Its sign-off run says SIGNOFF PASS, with 27 checks passed (setup
+12.7 ps at SS, hold +6.4 ps at FF, clock slew 58.8 ps at TT).

R46 laid the lane of the current RTL out again from synthesis with the
same flow. Its netlist has five cells more than R44's, but the layout
came out with 7.7% more wire and 4% more cell area, and its sign-off run
misses three checks: hold -9.2 ps at FF at the SRAMs' pins, where the
global route's repair met its margin on estimated wires; clock slew
66.1 ps at TT behind a split buffer of six registers, and port skew
53.5 ps with 18 port registers on early branches; and 9 pins up to
328.9 ps of slew on the loads of one buffer, whose routed wire came out
slower than the global route's estimate. A hold repair with delay
cells on the routed lane was tried and stopped, since the detailed router
took the whole lane as new (1.39 million faults in its first pass). The
record is `runs/r46_lane_route.rst`.

R47 laid R46's lane out again from the tree, with the tree's buffers and
delay cells kept from the resizer after the tree (46f5806), and an ECO
that gives the driver of a pin over 310 ps of slew its next faster flavour
and keeps hold swaps where setup already misses its margin elsewhere. Its
sign-off run passes `slack` (setup +6.0 ps at SS, hold +4.9 ps at FF) and
`electrical`, and port skew falls to 29.5 ps. It misses the clock slew at
TT by 1.0 ps, and `grid` and `ir`, because `global_connect` passed over
the kept delay cells and left their supply pins on no net; the ECO
connects them from 862aaa7. The record is `runs/r47_lane_route.rst`.

R48 ran that ECO and the views again on R47's routed database. No supply
pin is left on no net, `grid` and `ir` pass (0.79% on VDD), and the one
miss is the clock slew at TT: 61.0 ps at 7 pins behind `clksplit_37`, a
split buffer that drives 29 clock pins and is already SLVT. The tree gives
every split buffer a BUFx4 whatever its load, and a larger one does not
fit between its neighbours without moving them, so it needs the tree and
the route again. The record is `runs/r48_lane_eco.rst`.

R49 laid the top of the current RTL out on R48's hand-off views, from
R43's placement, with the flow of 81cf980 that R45 used. The lane in the
top's database is the abstract that it is handed (`macros` passes).
Against the layouts before the repairs (R34 for the top, R28 for the
lane), setup is -70.9 ps inside the top against -107.0 ps and -45.0 ps at
`scan_out` against -130.0 ps, hold -21.9, -7.1 and -10.7 ps at SS, TT and
FF against -62.4, -37.0 and -30.5 ps, flat hold -50.5 ps at SS and
-14.1 ps at FF against -91.9 and -37.2 ps, and `gatesim`, `macros` and the
lane's hold pass. The worst slew, 303.9 ps, passes its 320 ps limit but
is 15.5 ps above R34's 288.4 ps: the net runs 35 um from an `HB4xp67`
delay cell of the global route's hold repair to a repeater, and the top
has no ECO stage after its route to give that driver a faster one. The
record is `runs/r49_top_route.rst`.

R50 laid the lane out again from synthesis with the flow of de341e3, whose
repair stage gives each split buffer of the tree the smallest of BUFx4,
BUFx8 and BUFx12f that keeps the slew at its clock pins under 60 ps at the
slow corner on placement estimates, read in a session of its own on the
written tree. Five of 42 split buffers became BUFx8, among them the one of
29 registers, and the lane's clock slew at TT is 47.2 ps (R48: 61.0 ps);
`clocks` passes, and hold at FF is 5.3 ps. Its sign-off run at de341e3
says SIGNOFF FAIL with 25 checks passed: `electrical` finds 320.8 ps of
slew at SS and 326.0 ps at FF at the loads of one net of 55 loads, whose
routed wire came out slower than the global route's estimate, and which
needs a buffer and another detailed route. The top has not been laid out
on R50's views, so the top's figures below are still R49's on R48's views.
The record is `runs/r50_lane_route.rst`.

What remains open, each in `signoff/pending` with its figure:

- The lane of the current RTL (R50): slew 320.8 ps at SS (3 pins) and
  326.0 ps at FF (9 pins) against 320 ps, all loads of `net7182`, which
  `place7182` drives to 55 loads; the top's `levels` check is open on the
  lane (R48 in R49's run, and R50 fails as well).
- The top's timing on R49: setup -70.9 ps at SS (172 endpoints) from the
  response switch's stations into the `rr_data` registers, and -45.0 ps
  at the `scan_out` ports, which `func` times although only `shift` uses
  them; hold -21.9 ps at SS (150 endpoints) from the lanes' outputs into
  the merge's beat registers, -7.1 ps at TT and -10.7 ps at FF; flat timing
  (-109.1 ps setup at `scan_out[6]`, -50.5 ps hold at SS). The top has no
  ECO stage after its route.
- The top's `ir` check, which draws each lane's whole current at the
  lane's supply pin shapes (6.41% on VDD, near `u_lane0`'s centre). The
  project's split-strap run stands in for it (0.85% on VDD on R49). This
  is a row whose reason begins with 'tool:'.
- The march's IR drop: 2.29% in the lane against 0.8% (R48), and 1.74% on
  VDD at the top against 1.6% (R41; not run on R49).
- The top's clocks on R49: port skew 180.6 ps at SS against 46.9 ps, at
  the two flops on the `rs_ready` pin, which the tree builder hangs on a
  late leaf (a leaf at the mean left the path into them at -258.7 ps in
  R43), and clock slew 61.5 ps at TT against 60 ps at 5 of 13,380 clock
  pins.

Specification 3.3 gives the radius within one pixel of
ceil(3 sqrt(lambda)). In `tests/unit/arith/check_ranges.py --count 30000
--seed 7` at 4874172, 6 of 30,000 radii near the top of the radius row are
two pixels off without any saturated intermediate, where the terms of c00,
c01 and c11 cancel and the FP16 rounding of the Jacobian terms moves
lambda by more than its own rounding. The check reports these and does not
judge them; the design and the sentence are left as they are.

Earlier runs and their causes are recorded under `runs/`. The lane was
first signed off in R28 (SIGNOFF PASS, 27 checks) on the RTL before the
repairs, and again in R44 on the RTL of 4f87566.

Five mutants survive the bench at the two levels, and for each the reason is
given below. The lane catches 29 of 30 mutants and 19 of 20 in control
logic, and the top 28 of 30 and 19 of 20 (R42's lane sign-off run, and
`make ci` at 91a3e86). A sixth, which held the second stage of the TAP's new start reset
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

The unit benches (`make unit`, 40 runs under `tests/unit/top`,
`tests/unit/lane` and `tests/unit/arith`) are not run by `make ci`. All 40
passed at 94c2141 in 707 s with four jobs on seven cores, and the three
runs that plant a fault fail with their own messages. `lane_traffic_tb` holds its reset for
exactly the eight cycles that arm the checks, so a shorter reset there would
leave them off. The lane's `lane_traffic_tb` runs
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
