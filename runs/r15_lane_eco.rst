.. =============================================================================
.. r15_lane_eco.rst : ECO on the R13 lane and its sign-off run
.. =============================================================================

=====================================
R15 Lane ECO
=====================================

1 Run
-----

``make lane-eco lane-views LANE_DIR=build/pcu_lane_fix`` with eight threads
pinned to eight cores, on the R13 lane's ``6_final`` database (lane RTL of
commit ``a3bb50d``) and the ECO script of commit ``ece853d``. Then
``signoff run signoff/pcu_lane.toml -j 4 --record`` on the ECO's database,
whose figures were taken out of ``runs/signoff.csv`` again when the hand-off
went back to ``6_final`` (section 4). The SRAM views are typical-only, so
every figure on an SRAM path is an estimate.

2 Repair and route
------------------

The repair put 28 buffers on 27 slew nets, resized 13 cells for setup and
added 175 hold buffers. Releasing the nets of changed cells and of their
neighbours within 1 um gave 11,035 nets to reroute. The first detailed route
stopped on one pin without access, and the retry, which found the
instance by its name as printed, released five more nets and routed again:

.. code-block:: text

   eco: 11035 nets rerouted, 1605 of them on changed cells
   eco: attempt 1 stopped on 1 pins, 5 more nets released
   [INFO DRT-0199]   Number of violations = 24405.
   [INFO DRT-0199]   Number of violations = 5101.
   [INFO DRT-0199]   Number of violations = 4457.
   [INFO DRT-0199]   Number of violations = 2709.
   [INFO DRT-0199]   Number of violations = 2572.
   [INFO DRT-0199]   Number of violations = 2549.   (iterations 5 to 64)

The router stood at 2,549 faults from its fifth to its 64th and last
iteration. They lie in one patch of the logic, x = 70 to 120 um and y = 110
to 140 um, and most of them touch a supply rail:

.. code-block:: text

   Metal Spacing M2   547     Short M2   151
   EolKeepOut    M2   504     Short M3   142
   Metal Spacing M3   451     sources: VSS 590, VDD 428

The script checks antennas and opens after the route, but not the router's
own fault count, so the stage wrote its database, GDS and views.

3 Sign-off
----------

Sign-off passed drc and lvs on this database. Its deck ran on 68 of the
die's 340 windows and set aside 38,176 markers in 14 rules that stock
blocks also break. The router's shorts were therefore not seen by
sign-off, and they have not been traced in the GDS.

==============================  ===================  ===================
Figure                          R13 (6_final)        R15 (6_1_eco)
==============================  ===================  ===================
Setup WNS, SS, func and bist    -23.9 ps (4)         -12.0 ps (2)
Hold WNS, FF                    +0.4 ps              -8.1 ps (3)
Slew pins over 320 ps, SS       200 (395.1 ps)       27 (355.9 ps)
Clock slew at TT                78.0 ps (13 pins)    77.7 ps (13 pins)
Router faults                   0                    2,549
Sign-off drc, lvs               pass, pass           pass, pass
Cell area                       6,686.1 um2          6,703.0 um2
Power, full load                95.56 mW             95.58 mW
Verdict                         OPEN                 OPEN
==============================  ===================  ===================

The setup misses moved to the lane's request input (``ls_valid`` to
``u_cb.request_valid``), and the hold misses are scan shift paths in the
register array (``u_core.u_array.g_reg[111].value_q[5]`` QN to
``g_reg[36].value_q[15]`` SI), rerouted by the ECO after its own hold
repair.

4 Decision
----------

The hand-off goes back to ``6_final``, which routed clean and meets hold:
``LANE_HANDOFF`` and the sign-off variable ``handoff`` now default to it,
and ``make signoff`` no longer builds the ECO. The ECO stays a target. Before
it is handed off, its route must end clean, which calls for fewer released
nets in that patch or a check of the router's count in the script, and its
hold repair must see the rerouted wires.
