.. =============================================================================
.. r16_top_groute.rst : top to a converged global route
.. =============================================================================

=====================================
R16 Top to Global Route
=====================================

1 Run
-----

``make top-place build/bosham_pcu/3_place.png``, ``make top-cts`` and
``make top-groute`` with ``LANE_VIEWS=build/lane_views_r13f THREADS=6``
and six pinned cores, on the RTL of commit ``a3bb50d``. Placement and the
tree ran the flow of commit ``4be7e77``. Global route ran first with the flow
of commit ``ea08c36`` and stopped in its repair (section 4), and then with
that of commit ``46a4d42``. Synthesis and the
floorplan were those of R14, whose inputs had not changed. The lane views
are those of R14, from the R13 lane's ``6_final``, which is also the lane's
hand-off (R15). Timing is the flow's own, from the flow SDC with both
corners loaded, and figures on lane ports are estimates.

2 Changes since R12
-------------------

- The design carries the kit's 320 ps slew limit, which the lane views
  lack, and the tree and global-route repairs cut wires at 80 um (R14).
- Global route holds back 10% of M3 to M7 and 35% of M2, in place of 25%
  and 50% (R14, section 4).
- The placed top reported the lanes' ``test_mode`` pins at 2.5 to 4.0 ns of
  slew, since the resizer skips a net under case analysis. The global-route
  stage repairs it with the case analysis lifted, which buffered 212 nets.

3 Results
---------

The table compares the stages with R12.

================================  ====================  ====================
Figure                            R12                   R16
================================  ====================  ====================
Placed setup WNS, SS, func        0.0 ps                -106.1 ps
Lanes' registers against top      -4.5 to +1.7 ps (SS)  -6.6 to -1.0 ps (SS)
                                  -7.7 to -5.0 ps (FF)  -22.4 to -19.5 (FF)
Hold buffers after the tree       7,404                 460
Setup WNS after the tree, SS      -289.6 ps             -278.5 ps
Setup TNS after the tree, SS      -123.6 ns             -130.6 ns
Hold WNS after the tree, FF       -46.6 ps              -48.5 ps
Global route overflow             not converged         0, and 0 after repair
Setup WNS at global route, SS     not reached           -313.3 ps, -268.5 ps
Setup TNS at global route, SS     not reached           -231.2 ns, -104.7 ns
Hold WNS at global route, FF      not reached           -54.3 ps, -70.6 ps
Slew pins over 320 ps             not reached           1 (344.5 ps)
Design area, cells and lanes      272,627 um2 (82%)     272,824 um2 (82%)
================================  ====================  ====================

Figures at global route are before and after the stage's repair.

The placed miss is the reset output ``rs_ready``, driven from
``u_reset.core_sync_n`` through 364 ps of buffers and wire against a 420 ps
output budget. After the tree, the worst setup paths end on the enables of
clock gates, ``clone_3_u_mbist.u_fail_icg.u_cell/ENA`` and
``u_dealer.g_west[0].u_icg.u_cell/ENA``, whose clock pins sit near the root
of their branches and so see the clock a tree's depth before the registers
that launch the enable. The hold repair still misses on
``u_merge.credit_in_q`` (-49.5 ps at FF), as in R12.

After the tree stage's repairs, the top registers' mean arrival at SS fell
from 899.1 to 845.1 ps, which leaves the lanes' registers 45.5 to 51.9 ps
late (R12: 888.6 to 825.7 ps). The cause of the shift has not been
traced.

The global route converged and its report shows no layer over capacity:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total         11899995       2464523           20.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1557148 um

4 Global-route repair
---------------------

The first global-route stage routed without overflow in its first pass, but
its setup repair, made with incremental routing, stopped at once:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (580, 362) usage=65535 limit=3400
   Error: global_route.tcl, 52 GRT-0229

A usage of 65535 is a count that has gone below zero. The stage now repairs
on the first route's parasitics without incremental routing and then routes
the whole design again, which took under two minutes, and stops on overflow
after either route. The second route also ended with no overflow:

.. code-block:: text

   M2    1625832   641631   39.46%   0 / 0 / 0
   M4    2167078   745890   34.42%   0 / 0 / 0
   Total 11899114  2485312  20.89%   0 / 0 / 0

The repair's setup moves stopped at -281.1 ps on
``u_dealer.g_west[0].u_icg.u_cell/ENA``. Hold at FF moved from -54.3 to
-70.6 ps, since the stage repairs setup alone.

5 Early sign-off
----------------

``signoff run signoff/bosham_pcu.toml --early build/bosham_pcu/5_1_groute.odb
-j 8`` judged the constraints and taps of the global-route database, with
ideal clocks and no parasitics:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          34 of 34 items passed
   figures: timed_endpoints=84376 exceptions=29 excepted_endpoints=7578
   SIGNOFF PARTIAL bosham_pcu (not signed off): 5 passed

6 Not done
----------

Detailed routing was not started: timing at global route is 268.5 ps short,
and a trial on the R12 database (R17) showed that the first detailed
iteration alone takes 79 minutes on four threads. The final database,
GDS, views, the top's full sign-off run and the own checks on its final
netlist therefore wait for the next run. The clock-gate enables that bind
setup here also bound it in R06, which pointed at an RTL change that moves
their last logic ahead of a register.
