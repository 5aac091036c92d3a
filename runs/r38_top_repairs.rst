.. =============================================================================
.. r38_top_repairs.rst : the top on the repaired RTL and bump array
.. =============================================================================

============================================
R38 Top on the Repaired RTL and Bump Array
============================================

1 Run
-----

``make signoff`` from a worktree at ``5bbd3d0``, with ``build/`` on an empty
cache, so that every stage ran from synthesis. The top's RTL takes the
dealer's drain before a march, the TAP's start bit cleared by ``rst_n`` and
the crossing data without reset (``7add204``), and its floorplan the shared
50 um bump array (``cf4cc01``). It was placed on the working view of R37's
lane floorplan, and its tree and global route ran on R37's early views,
written from the lane's global-routed database.

2 Result
--------

Synthesis gives 43,065 cells (R36: 43,240). At each stage, at SS unless
marked:

=====================  ====================================  ====================================
Stage                  R36 (RTL of b825f3f, R28's views)      R38
=====================  ====================================  ====================================
Tree                   -151.6 ps (TNS -46.1 ns),             -169.2 ps (TNS -87.3 ns),
                       hold at FF -69.3 ps                   hold -76.0 ps, at FF -71.6 ps
Global route, before   -210.8 ps (TNS -77.0 ns)              -232.8 ps (TNS -138.6 ns)
repair
Global route, after    -192.6 ps (TNS -34.7 ns),             -124.6 ps (TNS -59.2 ns),
repair                 hold -69.4 / -68.5 ps                 hold -58.3 / -30.5 ps
Busiest cut            x = 480 um, M4 49.7%, M6 57.0%        x = 495 um, 2,674 nets, M4 52.7%,
                                                             M6 60.5%
=====================  ====================================  ====================================

The global route left no overflow, and its repair of hold after setup (the
flow of ``b55414a``, first used in a full run here) took hold at FF from
-71.6 to -30.5 ps. The tree's worst path runs from ``u_lane0/rp_valid``,
which the early view gives 848.3 ps after the lane's clock pin, through
seven repeaters into the enable of the response station's clock gate of
column 0 (-190.2 ps).

The spine check stopped the run before detailed routing:

.. code-block:: text

   cut_use: busiest cut x = 495.0 um, 2674 nets, M2 839 (35.8%), M4 1158 (52.7%), M6 859 (60.5%)
   cut_use: highest M6 use 61.5% at x = 505.0 um
   cut_use: FAIL M6 over 60% at the busiest cut

M4 holds back 30% of its tracks in global routing (DR-29), and at this cut
it had 2,199 free tracks against M6's 1,421, so the split leaned on M6.
Before the global route's repairs the same cut held M4 at 53.1% and M6 at
57.7%, so the repairs' buffers and their incremental routes moved about 40
nets onto M6.

R39 is a global route of R38's tree database outside the flow with M4
holding back 25% of its tracks, every other setting as in the flow. It
gives:

.. code-block:: text

   cut_use: busiest cut x = 495.0 um, 2673 nets, M2 815 (34.7%), M4 1197 (54.4%), M6 835 (58.8%)
   cut_use: highest M6 use 58.8% at x = 495.0 um
   cut_use: PASS M4 and M6 within 60% at the busiest cut
   stage slow   setup worst   -139.6 ps  total   -28936.2 ps
   stage slow   hold  worst    -54.0 ps  total      -99.8 ps
   stage fast   hold  worst    -26.2 ps  total    -2869.8 ps

Its total negative slack is half of R38's, its worst slack 15 ps worse, and
it left no overflow. Its setup classes at SS (global-route parasitics,
endpoints under -50 ps, worst slack and count) are those of R36 in a new
order:

.. code-block:: text

   u_xbar_rsp.g_requester[*].u_port_icg      -139.6    1
   ls_index[*]                               -126.3   17
   u_dealer.rx_enable_q                      -109.4    1
   u_dealer.west_enable_q[*]                 -102.9    2
   u_dealer.west_fill[*]                     -102.3    2
   u_dealer.credit[*]                         -99.4   26
   u_dealer.u_count_icg                       -99.2    1
   lk_data[*] (output)                        -98.6    1
   u_merge.g_station[*].slot_data[*]          -83.7   47
   rr_data[*]                                 -77.9   21
   u_dealer.deal_data[*]                      -73.2   81 The flow's adjustment is 25% from ddb0c94 on.

3 Not done
----------

The detailed route, final stage and sign-off of the top were not run on
this RTL, so no routed top of the repaired RTL exists yet. R34 (RTL of
572a963) stays the latest routed top.
