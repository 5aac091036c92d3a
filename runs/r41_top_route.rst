.. =============================================================================
.. r41_top_route.rst : the top of the repaired RTL routed on the shared bumps
.. =============================================================================

==============================================
R41 Top Route of the Repaired RTL
==============================================

1 Run
-----

``make signoff`` at ``e9473cc`` in ``build/``. The top's stages up to global
route were kept, since their inputs had not changed: R38's synthesis,
placement and tree (RTL of ``7add204``, floorplan and bump array of
``cf4cc01``, on the working view of R37's lane floorplan and R37's early
views), and as its global route R39's database, which is the global route
of R38's tree database at the M4 adjustment of ``ddb0c94`` that the flow
uses. The detailed route ran on seven threads (cores 8 to 14) beside the
lane's (R40), and the final stage, its reports and the hand-off ran on
R40's lane views.

2 Detailed route
----------------

Global route left no overflow, and the spine check passed (M4 54.4% and
M6 58.8% at the busiest cut, x = 495 um). The detailed route converged in
eight passes, in 1 h 55 min (12 h 20 min of CPU time, 19.2 GB at its
peak), with no antenna violation and 1,625,551 um of wire:

.. code-block:: text

   pass   faults   minutes
   1      25,739   34
   2       4,277   46
   3       2,908   20
   4          91   10
   5          10    1
   6           9    0
   7           9    0
   8           0    2

The two routers together held at most 41.0 GB of the machine's 47 GB in
resident memory, sampled every 30 s, and the least memory available was
7.6 GB.

3 Timing
--------

The final stage's reports, with extracted parasitics, on R40's lane views:

=====  ===========================  ===========================
Mode   SS                           FF
=====  ===========================  ===========================
func   setup -143.3 ps (TNS         setup +44.2 ps,
       -20.4 ns), hold -89.7 ps     hold -41.8 ps
       (TNS -11.8 ns)               (TNS -6.8 ns)
shift  setup +449.7 ps, hold        setup +629.9 ps, hold
       -87.1 ps                     -58.3 ps
bist   as func                      as func
=====  ===========================  ===========================

The worst setup path at SS runs from the response switch's station valid
flag ``u_xbar_rsp.st_valid[6]`` into the clock-gate enable of requester
port 4 (-143.3 ps), the class that led at global route (-139.6 ps in
R39). Next come the switch's station target into the dealer's
``rr_data`` registers (-120.3 ps and down) and the request switch's owner
arrival into ``ls_index`` (-112.1 ps). The worst hold paths at SS run from
the lanes' outputs into the merge's beat registers (-89.7 ps at
``u_merge.g_lane[1].beat0[109]``), into the fail register
``bist_fail_all`` (-87.0 ps) and into the response switch's station data
(-79.4 ps): the lanes' outputs, timed in their views from a clock pin
whose insertion the top's tree matches only on average, reach registers
whose clock arrives later.

4 Sign-off
----------

``signoff run signoff/bosham_pcu.toml -j 12`` in ``make signoff`` (cores 0
to 11) was killed for lack of memory after 49 minutes, during its drc
check, while the march IR runs ran beside it on cores 12 to 14. The checks
that it had finished stand; the others ran again with ``--only`` in two
groups at ``e9473cc``, timing (``-j 3``) and layout (drc, routing, ir and
levels). The layout group was stopped once its ``ir`` check had passed,
since its drc sampled windows at a third of the rate of the first run, and
drc, routing and levels ran again with ``-j 11``, beside the lane's run
with ``--record``.

=================  ================================================
Check              R41
=================  ================================================
lock, size         pass
design, structure  pass
equiv, rtl         pass
bench              pass, 16 of 16 items
coverage, mutants  pass; the same three survivors as before
crossings          pass, 10 of 10 items
placement, grid    pass
power              pass, 796.64 mW for the whole design, each lane
                   counted with its own run's 97.46 mW
lvs                pass, 7 of 7 items
ir                 pass: 0.48% on VDD (3.39 mV) and 0.45% on VSS
parasitics         pass
corners            pass
gatesim            fail, 0 of 22 items (see below)
macros             fail, 6 of 7 items (see below)
electrical         fail, 16 of 19 items: 6 pins over 320 ps at SS,
                   worst ``_64142_/A`` at 333.7 ps
slack              open, 50 of 63 items
clocks             open, 24 of 33 items: port skew 189.8 ps at SS
                   at ``u_dealer.ready_sync_n`` (81 of 754 port
                   registers over 46.9 ps), clock slew 68.8 ps at
                   TT at 20 clock pins
sdc, constrained   pass
exceptions         pass
routing            pass, 6 of 6 items
drc                pass, 3 of 3 items: 766 of the die's 3,828
                   windows sampled, no marker in a judged rule
                   (488,789 markers in the 18 rules that stock blocks
                   break too)
levels             open: the lane's run says OPEN
record             not run; the top has no row in ``runs/signoff.csv``
=================  ================================================

``slack``:

.. code-block:: text

   setup/func/SS: -0.14335 ns, u_xbar_rsp.st_valid[6] to
        u_xbar_rsp.g_requester[4].u_port_icg.u_cell/ENA; 587 of 29364 endpoints miss, by 20.34 ns
   output_setup/func/SS: -0.05558 ns, u_xbar_rsp.st_data[628] to scan_out[0]; 3 of 251 endpoints
   hold/func/SS: -0.089683 ns, u_lane1/sv_data[109] to u_merge.g_lane[1].beat0[109]/D; 465 endpoints
   hold/func/TT: -0.054309 ns, u_lane5/bist_fail[7] to bist_fail_all[67]/D; 356 endpoints
   hold/func/FF: -0.041351 ns, lk_credit to u_merge.credit_in_q/D; 618 endpoints

``ir`` passed in signoff 1.6d, where the top's ``ir`` check had read 5.016%
at the lanes' single nodes on R34, so the ``tool:`` row that stood for it
was removed. The project's run with the lanes' straps cut into 2.7 um
pieces (``make top-ir-split``) reads more, 1.08% on VDD at a repeater in
the channel between lanes 1 and 2 and 0.74% on VSS, and is kept as the
stricter figure. Both are estimates on the typical-only SRAM views.

``macros`` fails on the lane's LEF: the hand-off abstract is bloated from
the routed lane after its ECO, with obstructions from (0.54, 0.325) to
(207.893, 163.62) um, and the early abstract that the top's tree and routes
used from the global-routed lane, from (0.54, 0.576) to (207.792,
163.62) um. The next top layout needs early and final abstracts with the
same obstructions.

``gatesim`` fails in every test at 2 ns of the run, on the synthesized
netlist from random starts 2 and 3 and on the final netlist from random
start 1, where a lane's ``no_record_before_credits`` (and in two tests
``lane_precull``'s response-beat check) fires. The RTL bench passes from the
same random starts. Each lane's reset comes from the top through two plain
flops (``pcu_reset``, ``g_lane``), which start in random states, so a lane
can see its ``rst_n`` low for one cycle and high for the next before the
bench's reset, asserted at 0.05 ns, reaches it through them. The lane's
assertions are armed by the first low ``rst_n`` ("checks begin at the
first reset"), and the top's state is still random in that cycle. This is
the probable cause; no trace was taken to confirm it.

5 Own checks
------------

The own checks of ``make signoff`` on R41 with R40's lane:

==============================  ==============================================
Check                           Result
==============================  ==============================================
``check-final-netlists``        PASS: clock gating 94.84% (top), SLVT 5.61%
                                (top), 4.95% in all, no control output
                                unknown after reset
``check-scan``                  PASS, 17 chains of 72,611 flops
``check-mbist``                 PASS, 5 of 5 runs
``check-sram-enable``           PASS, 3 of 3 workloads
``check-partitions``            PASS, no logic cell in a channel
``check-flat-timing``           FAIL, 0 of 6 sessions: setup -160.1 ps at SS
                                at ``scan_out[0]``, hold -156.6 ps at SS at
                                ``lk_credit`` and -62.9 ps at FF
``check-power-ratios``          PASS, idle 11.66%, quarter load 39.21%
``check-reset4``                PASS
``check-bad-inputs``            PASS, 22 expected failures
``top-ir-split``                PASS, 1.08% on VDD, 0.74% on VSS
``march-ir``                    FAIL, lane 2.29% on VDD; top 13.42% at the
                                lanes' single nodes
``top-ir-split`` in the march   FAIL, 1.74% on VDD, 1.24% on VSS
==============================  ==============================================
