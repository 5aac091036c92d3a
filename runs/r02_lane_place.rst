.. =============================================================================
.. r02_lane_place.rst : first lane placement on the designed floorplan
.. =============================================================================

=====================================
R02 First Lane Placement
=====================================

1 Run
-----

``make lane-place lane-check`` (within ``make ci``) and then ``make
lane-report``, with four threads, in a fresh clone of commit ``08fb75b``, on the
lane at ``FMA_UNITS`` = 6, from synthesis to detailed placement, with scan flops
swapped in before the outline is sized and both chains restitched by
location after global placement. Timing is at SS with the sign-off SDC of
each mode, ideal clocks, 5% derates and 10% on the SRAM views.

2 Floorplan
-----------

The floorplan script sized the outline from the scan netlist.

.. code-block:: text

   floorplan: macros 11001.8 um2, cells 5505.9 um2, core 32185.4 um2 (194.778 x 165.510 um), outline 195.858 x 166.590 um
   floorplan: 636 pins on M5, one every 6.3 tracks
   scan_stitch: chain 0: 3644 flops, ordered by location
   scan_stitch: chain 1: 3644 flops, ordered by location
   PASS: 0 of the floorplan and scan targets missed

The outline is 5% wider and 6% taller than the plan's 186.4 x 156.9 um,
because the lane has more cells than planned (R01). The top's die follows
from it.

3 Placed timing
---------------

The table below gives the placed figures of each mode.

======  ==============  ========  ==============  ======================
Mode    Setup WNS (ps)  TNS (ps)  Hold WNS (ps)   Unconstrained endpoints
======  ==============  ========  ==============  ======================
func    +3.3            0         -11.2           0
bist    +4.0            0         -11.2           1,308
shift   +3,687          0         +6.2            13,127
======  ==============  ========  ==============  ======================

The worst func path runs from the read data of SH macro ``u_sram_sh_b0_w0``
through the march compare to ``bist_fail[4]``. The macro's timing comes from
its typical-only view with the 10% derate, so the figure is an estimate.
Registering the read data ahead of the compare would give that path back its
margin. The next paths run through the SH accumulator of ``lane_post``. Hold is
repaired after the clock tree, so the placed hold figure is not judged.

4 Not checked
-------------

The unconstrained endpoints of ``bist`` and ``shift`` were not yet examined.
No clock tree was built, so the slack uses ideal clocks. An earlier run on the
working tree of commit ``1edf223`` gave +0.5 ps in func with a 194.616 x
165.240 um outline.
