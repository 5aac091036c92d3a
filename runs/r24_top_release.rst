.. =============================================================================
.. r24_top_release.rst : the top routed on the frozen RTL, and the full pass
.. =============================================================================

=====================================
R24 Top Routed and the Full Pass
=====================================

1 Run
-----

The steps of ``make signoff`` in the clone of R22 and R23 (build folder of
``make signoff``, lane of R22 on the frozen RTL of ``47ea4aa``), each run as
its own make target so that independent steps could run side by side on
separate cores:

============================  ========  ==========================================
Step                          Commit    How it ran
============================  ========  ==========================================
``signoff-lane-build``        a121aa6   every lane stage reused from R22 (no input changed)
``signoff-lane``              a121aa6   ``signoff run signoff/pcu_lane.toml -j 4``, cores 8-11
``signoff-top-build``         a121aa6   stages to global route reused from R23; detailed route, final, reports, GDS and views, ``TOP_CPUS=0-7``
``signoff-top``               c0c49a4   ``signoff run signoff/bosham_pcu.toml -j 6``, cores 0-5; the checkout moved to fafe3fa while it ran
``power-runs``                see text  the target's six ``signoff run --only power`` commands, the lane's three on cores 8-11 and the top's three on cores 9-11
own checks                    see text  ``check-final-netlists``, ``check-sram-enable``, ``check-mbist``, ``check-scan``, ``check-flat-timing``, ``check-power-ratios``, ``check-reset4``, ``check-bad-inputs``
``check-partitions``          fafe3fa   after the target was changed to run both of its checks
============================  ========  ==========================================

Commit ``a121aa6`` sets three detailed-routing passes. ``c0c49a4`` changes
only the flat timing script and a pending row, and ``fafe3fa`` only the
recipe of ``check-partitions``. The lane's power runs ran at ``a121aa6``;
``check-reset4``, ``check-final-netlists``, ``check-flat-timing``,
``check-sram-enable`` and the top's full-load power run at ``c0c49a4``; the
top's idle and quarter-load power runs, ``check-power-ratios``,
``check-mbist``, ``check-scan`` and ``check-bad-inputs`` at ``fafe3fa``. The ``make signoff`` target itself, which runs the
steps one after the other, was not run end to end in this session. The SRAM
views are typical-only, so every figure on SRAM timing or power is an
estimate.

2 Detailed route
----------------

The route started from R23's global route (setup -287.4 ps at SS, no
overflow) with eight threads on eight cores and took 2 h 11 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38128.
   [INFO DRT-0199]   Number of violations = 8854.
   [INFO DRT-0199]   Number of violations = 7274.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    166      0    109      0      6      0
   EOL                  0    464      0    169      0    134      0     14      0      1
   Metal Spacing       80    171      0   1001      0    204      0     41      0      3
   Recheck              4    251      0    159      0     16      0      0      0      0
   Short                0    447     17    298      2    231      1     11      0      2
   eolKeepOut           0   2037      0    556      0    623      0     50      0      6

R18 left 10,232 faults after the same three passes. Of the 7,274, 6,667
lie in the middle of the spine between x = 280 and 520 um (y = 160 to
240 um), where the switches stand; 60 lie at the west port pins. The wire per layer
shows where the spine's east-west wires went: 363,113 um on M2, 441,491 um
on M4 and 196,264 um on M6, and only 2,536 um on M7, which runs north-south.
M6 carries less than half of M4's length; why the router left it, with the
spine's M6 supply straps at a 5.4 um pitch, has not been traced. Antenna
repair found no violation.

The flow's own reports on ``6_final`` (func):

.. code-block:: text

   stage slow   setup worst   -236.8 ps  total   -52178.0 ps
   stage slow   hold  worst    -85.3 ps  total    -4336.5 ps
   stage fast   setup worst     20.2 ps  total        0.0 ps
   stage fast   hold  worst    -99.0 ps  total    -3055.1 ps
   Design area 273125 um^2 82% utilization.

At global route the worst setup groups (R23, SS) were the dealer's west
clock-gate enables (2 endpoints, -287.4 ps), the record bus into lanes 7
and 3 (99 and 100 endpoints, -136.0 and -129.0 ps), the dealer's west entry
scan inputs (-144.0 ps), ``rs_ready`` (-116.4 ps), ``ls_index`` (72
endpoints, -112.2 ps), ``rr_data`` (466 endpoints, -109.4 ps), the dealer's
credit counters (-101.0 ps) and the request switch's SH port flags
(-101.7 ps), 1,007 endpoints in all.

3 Sign-off runs
---------------

The lane's sign-off run (``build/signoff/pcu_lane``) repeated R22's on the
same database and ended the same way:

.. code-block:: text

   OPEN  slack        setup/func/SS -13.6 ps (4 endpoints), hold/func/FF -10.1 ps (6 endpoints)
   OPEN  clocks       slew/func/TT: 136.54 ps (at most 60), mbist_sel$_SDFF_PN0_/CLK; 18 of 7269 pins over
   OPEN  record       fail wire_length_um: 5.296e+05, recorded as 5.5102e+05 (within 1.1e+04)
   SIGNOFF OPEN pcu_lane (not signed off): 25 passed; open: slack, clocks, record

Its ir reads 0.78% (an estimate on the typical-only SRAM views). A second
run with ``--record`` at ``a52c45f`` (``-j 8``) wrote R22's figures to the
lane's row of ``runs/signoff.csv`` (wire 529,602 um, setup -13.6 ps, hold
-10.1 ps, power 95.62 mW). It ended SIGNOFF FAIL with 25 checks passed,
since ``record`` then failed only on its pending row, which is removed.

The top's sign-off run (``build/signoff/bosham_pcu``) took 1 h 52 min at
six jobs. Short excerpts of its misses:

.. code-block:: text

   fail setup/func/SS: -0.23243 ns (at least 0), rs_valid to u_dealer.g_west[1].u_icg.u_cell/ENA; 1024 of 28007 endpoints miss, by 51.83 ns in all
   fail output_setup/func/SS: -0.12845 ns (at least 0), u_reset.core_sync_n$_DFF_PN0_/QN to rs_ready; 9 of 251 endpoints miss
   fail hold/func/FF: -0.09902 ns (at least 0), u_lane0/scan_out[0] to scan_lockup_0/D; 332 of 26976 endpoints miss
   fail port_skew/func/SS/clk: 0.13359 ns (at most 0.046875), u_dealer.west_write_ptr$_SDFFE_PN0P_/CLK at 1.046, mean 0.912; 350 of 752 port registers over
   fail slew/func/TT: 66.773 ps (at most 60), u_regs.commit_ack$_SDFFE_PN0P_/CLK; 5 of 12700 pins over
   fail slew/func/SS: 8 pins over; worst rr_data[247]$_DFF_P_/D 0.3481 ns (at most 0.32)
   fail drop/VDD: 4.751 % (at most 1.6), 33.3 mV at u_lane4 (97.929, 325.263)
   fail drop/VSS: 4.7266 % (at most 1.6), 33.1 mV at u_lane3 (717.417, 82.053)
   fail shorts: 340 shorts: VDD to VSS to _00308_ to _00385_, ...
   routing: 6575 router faults (2037 M2 end-of-line keep-out, 862 M3 spacing, 446 M2 shorts), 923 traced shorts
   drc: 1052 markers in 12 rules in 673 of 3362 windows (372 M4.AUX.3, 282 M4.S.1, 266 M4.S.2, 61 V4.S.1-2-3)
   fail pending/*: nothing fails under the pending row bosham_pcu:grid: remove the row
   fail pending/*: nothing fails under the pending row bosham_pcu:rtl: remove the row
   SIGNOFF FAIL bosham_pcu (not signed off): 19 passed; failed: rtl, grid; open: routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The routing and drc lines are counts summed from the run's items. Of the
router's 6,575 faults, 6,045 lie in the spine between x = 280 and 520 um;
of the 1,052 DRC markers, 856 lie there and 170 at the west port pins.

Against R18, the first full run of the top on the RTL before the freeze:

=================================  =======================  ====================
Figure                             R18                      R24
=================================  =======================  ====================
Router faults after three passes   10,232                   7,274
Shorts traced in the GDS           435                      340
Setup, SS                          -254.1 ps                -232.4 ps
Endpoints missing setup, SS        2,120                    1,024
Hold, FF                           -63.4 ps                 -99.0 ps
Pins over the slew limit, SS       230                      8
Clock slew, TT                     191.6 ps (170 pins)      66.8 ps (5 pins)
Port skew, SS                      165.4 ps                 133.6 ps
rtl (next states against RTL)      9,327 registers differ   pass
grid                               152 unsupplied pins      pass
IR drop at full load               not measured             4.75%
Checks passed                      16                       19
=================================  =======================  ====================

The rtl check now passes: R18's netlist came from the RTL before the
freeze. grid passes since the scan_out repeaters get their supplies, and
with it the IR run could count every cell for the first time. Its 4.75%
against the top's 1.6% lies at eight nodes, one for each lane at the lane's
centre (``u_lane4`` at 97.9, 325.3 um is the worst), where the run draws the
lane's 95.6 mW. The worst node outside the lanes, a filler by the spine at
94.1, 238.1 um, drops 1.22%. The top's M7 straps reach the lane's M6 supply
pins through 558 V6 vias on VDD over ``u_lane4`` (a count of the routed
database's supply wiring inside the lane's outline), so the grid delivers
the lane's current at many points where the run draws it at one. Whether
the top's grid over the lanes or that attachment sets the 4.75% has not
been found.

4 Own checks
------------

On the final netlists of R22's lane and this top, with extracted
parasitics where the check reads them:

.. code-block:: text

   PASS  pcu_lane clock gating 99.30 %
   PASS  bosham_pcu clock gating 95.41 %
   PASS  whole design             cells    445664  SLVT    20534  share   4.61 %  (at most 32 %)
   PASS  reset4: no control output of bosham_pcu unknown after reset (netlist)
   PASS  reset4: no control output of bosham_pcu unknown after reset (rtl)
   PASS  scan: pcu_lane, 2 chains of 7269 flops shifted
   PASS  scan: bosham_pcu, 17 chains of 70698 flops shifted
   PASS  mbist: 3 marches gave the expected fail bits
   PASS  sram enable: 3 of 3 workloads with no enable beyond the port accesses
   FAIL  utilization 55.4% (target 53 +- 2)
   FAIL  channels hold only repeaters, taps and fill (1 logic cells)
   FAIL  quarter load / full load  40.35 %  (at most 40 %)
   FAIL  flat timing: 0 of 6 sessions pass

The channel check finds one cell that is neither a repeater, a tap nor
fill in the channel between lanes 0 and 1, south of the spine:
``clkload802``, a dummy load that the clock tree builder placed there. It
had not run on a routed top before, because the lane's utilization miss
stopped ``check-partitions`` ahead of it. From commit ``0e38105`` the tree
stage moves such cells out of the channels as placement does; rerun on
R23's placement (``flow/top/cts.tcl`` at four threads), it moved one cell,
the channel check passed on its database, and setup stayed at -294.7 ps
(TNS -67.3 ns) at SS. That database has not been routed.

The power ratios, from the six power runs (standard cells only, mW):

.. code-block:: text

     workload             lane        top     design   (mW, standard cells)
     full load           17.89      16.08     159.17
     idle                 1.75       6.18      20.19
     quarter load         7.02       8.07      64.22
   PASS  idle / full load  12.68 %  (at most 15 %)
   FAIL  quarter load / full load  40.35 %  (at most 40 %)

The quarter-load ratio was 39.3% on R13 and R18. The top's own cells draw
8.07 mW at quarter load against 16.08 mW at full load, half their full-load
power for a quarter of the work.

Flat timing of both netlists, each lane copy with its SPEF:

.. code-block:: text

         mode   cor setup WNS  setup TNS   hold WNS   hold TNS   no RC   (ps, nets)
   FAIL  func   SS     -201.6   -60690.5     -116.5   -25998.4       0
   FAIL  shift  SS      337.0        0.0     -116.5   -25998.4       0
   FAIL  bist   SS     -201.6   -60640.3     -116.5   -25998.4       0
   FAIL  func   FF       37.0        0.0     -114.4    -6673.5       0
   FAIL  shift  FF      601.4        0.0     -114.4    -6673.5       0
   FAIL  bist   FF       37.0        0.0     -114.4    -6673.5       0

The worst setup path runs from the reset synchronizer's output
``u_reset.core_sync_n`` to the ``rs_ready`` port (-201.6 ps), then from the
scan lockup latches to the dealer's west entries (-179.4 ps) and from the
response switch's stage to ``rr_data`` (-177.3 ps). The worst hold path runs
from lane 0's last scan flop ``u_lane0/rec_data[100]`` to the top's
``scan_lockup_0`` (-116.5 ps). No driver with a load is left without
parasitics. The 4,945 to 5,089 drivers that the check counted before were
the clock trees' dummy loads (969 at the top, 512 a lane) and three
unloaded buffers a lane, whose outputs drive nothing; the script now counts
only drivers whose flat net has a load.

``check-bad-inputs`` saw each own check fail on its bad input.

5 Not done
----------

No ECO was run on the top: its misses are too large for one. The
``make signoff`` target was not run end to end. The router's faults were
located only by their boxes in the route's fault report (section 2).
