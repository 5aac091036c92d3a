.. =============================================================================
.. r03_top_place.rst : first top placement with the eight lanes
.. =============================================================================

=====================================
R03 First Top Placement
=====================================

1 Run
-----

``make top-place top-report`` with four threads. The lanes are placed from a
working view of the lane written from its floorplan database (outline, pins
and straps, with 375 ps clock-to-output and input setup for the lane's 40% of
the period), so the top's timing at this stage is an estimate. Timing is at SS
with the sign-off SDC of each mode and ideal clocks.

2 Floorplan
-----------

The floorplan follows from the lane outline and the counted wire list.

.. code-block:: text

   floorplan: lane 195.426 x 166.050 um, channel 10.206 um
   floorplan: spine 74.250 um (275 rows, wires need 74.02 um)
   floorplan: die 812.322 x 406.350 um, ratio 1.999
   floorplan: u_lane0 R0 at (0.000, 0.000)
   floorplan: u_lane4 MX at (0.000, 240.300)

The busiest cut of the spine, just west of the middle, carries 1,774 wires
(1,072 of them response beats), so the spine is 74.25 um tall. The top
synthesizes to 39,084 cells, 11,243 of them flip-flops.

3 Placed timing
---------------

The table below gives the placed figures of each mode.

======  ==============  ===========  ==============
Mode    Setup WNS (ps)  TNS (ns)     Hold WNS (ps)
======  ==============  ===========  ==============
func    -568.0          -796.0       -8.4
bist    -568.0          -796.0       -8.4
shift   -505.1          -6.4         +32.2
======  ==============  ===========  ==============

The worst func path starts at a lane's ``lq_index`` port and runs through the
owner's round-robin arbitration and queue selection in ``xbar_req`` to the
owner's ``ls_index`` register, in one cycle:

.. code-block:: text

     393.7  393.7 v u_lane7/lq_index[1] (pcu_lane)
     ...
    1453.5          ls_index[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -568.0   slack (VIOLATED)

4 Diagnosis and next step
-------------------------

The lane port leaves the spine 562.5 ps, and the arbitration behind it takes
about 1,060 ps of logic and wire. No flow setting can recover that. The fix is
in the RTL: capture each lane's request in a register at its station and
arbitrate in the next cycle. The uncontended lookup latency then becomes 8
cycles, inside the bound of 9, which the plan's latency table already allows
for a repeater stage. That change, a new bench run and a new top placement
are the next work. The top's placed WNS stays open until then.

5 Not checked
-------------

The shift mode's 14,443 unconstrained endpoints were not examined. The lane
view is a working view, not the lane's own abstract.
