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
