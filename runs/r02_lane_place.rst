.. =============================================================================
.. r02_lane_place.rst : first lane placement on the designed floorplan
.. =============================================================================

=====================================
R02 First Lane Placement
=====================================

1 Run
-----

``make lane-place lane-report lane-check`` with four threads on the lane at
``FMA_UNITS`` = 6, from synthesis to detailed placement, with scan flops
swapped in before the outline is sized and both chains restitched by
location after global placement. Timing is at SS with the sign-off SDC of
each mode, ideal clocks, 5% derates and 10% on the SRAM views.

2 Floorplan
-----------

The floorplan script sized the outline from the scan netlist.

.. code-block:: text

   floorplan: macros 11001.8 um2, cells 5290.1 um2, core 31737.4 um2 (193.536 x 164.160 um), outline 194.616 x 165.240 um
   floorplan: 636 pins on M5, one every 6.2 tracks
   scan_stitch: chain 0: 3296 flops, ordered by location
   scan_stitch: chain 1: 3295 flops, ordered by location
   PASS: 0 of the floorplan and scan targets missed

The outline is 4% wider and 5% taller than the plan's 186.4 x 156.9 um,
because the lane has more cells than planned (R01). The top's die follows
from it.

3 Placed timing
---------------

The table below gives the placed figures of each mode.

======  ==============  ========  ==============  ======================
Mode    Setup WNS (ps)  TNS (ps)  Hold WNS (ps)   Unconstrained endpoints
======  ==============  ========  ==============  ======================
func    +0.5            0         -10.9           0
bist    +0.5            0         -10.9           1,308
shift   +3,709          0         +17.1           11,890
======  ==============  ========  ==============  ======================

The worst func path runs from the array's phase counter through the operand
selection of a multiply-add unit to its first pipeline register. Hold is
repaired after the clock tree, so the placed hold figure is not judged.

4 Not checked
-------------

The unconstrained endpoints of ``bist`` and ``shift`` were not yet examined.
No clock tree was built, so the slack uses ideal clocks.
