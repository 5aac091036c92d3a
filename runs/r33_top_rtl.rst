.. =============================================================================
.. r33_top_rtl.rst : the top on the spine RTL of 572a963, to global route
.. =============================================================================

=====================================================
R33 Top on the Spine RTL of 572a963, to Global Route
=====================================================

1 Run
-----

``make top-cut`` at ``132b0e0`` with ``TOP_DIR=build/top_r33
TOP_CPUS=12-14 THREADS=3`` and ``LANE_PLACE_VIEWS`` set to R28's lane
views, from synthesis. The RTL is that of ``572a963``: a local copy of the
unit reset for every clock-gate group, the frame-end done carried to the
dealer through registers of its own, and ``merge_empty`` built from
registered station flags. The floorplan and the tree are those of R32. The
run judges the RTL change and was not routed.

2 Result
--------

Against R32, which has the same floorplan and tree on the RTL before the
change (global route with global-route parasitics, SS in func):

=================  ============================  ============================
Stage              R32                           R33
=================  ============================  ============================
Placement          -422.9 ps (TNS -307.7 ns)     -412.6 ps (TNS -273.9 ns)
Tree               -170.3 ps (TNS -78.5 ns),     -133.6 ps (TNS -48.3 ns),
                   hold -85.4 / -63.5 ps         hold -20.2 / -22.9 ps
Global route       -206.2 ps (TNS -85.2 ns),     -222.2 ps (TNS -39.1 ns),
                   hold -82.7 / -59.4 ps         hold -63.7 / -33.7 ps
Busiest cut        x = 505 um, M4 50.1%,         x = 490 um, M4 51.2%,
                   M6 57.8%                      M6 59.7%
Highest M6         58.9%                         61.6% (x = 485 um)
=================  ============================  ============================

The hold figures are SS and FF. Total negative slack falls by half at the
tree and at global route. With placement parasitics on the global-route
databases, the merge's count gate goes from -313.1 ps (R31) to -83.3 ps,
the merge's stall from -99.0 to -49.0 ps, and the frame counters and
``merge_empty`` leave the list of misses over 45 ps. The worst slack at
global route is 16 ps worse than R32's. M6 at x = 485 um is above the
plan's 60%, although the busiest cut stays within it and the cut check
passes.

The timing of the global-route database with placement parasitics, which
ranks the classes that remain:

.. code-block:: text

   -128.1   10  u_lane7/rx_addr[*]      the record bus into the far lanes
   -127.5   72  u_lane7/rx_data[*]
   -125.2   71  u_lane3/rx_data[*]
    -93.2   64  ls_index[*]             request switch to the lanes
    -87.0    1  u_dealer.rx_enable_q
    -83.3    1  clone_1_u_merge.u_count_icg enable
    -76.3  100  u_xbar_req.g_owner[*].g_source[*].fill[*]

The record bus runs from the dealer at the west end to lanes 3 and 7 at
the east end in one cycle. A station register on it adds a cycle to the
record path and to the dealer's credit loop, which needs a change to the
Specification, so it was not made here.
