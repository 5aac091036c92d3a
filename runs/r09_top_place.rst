.. =============================================================================
.. r09_top_place.rst : top placement after the R07 fixes
.. =============================================================================

=====================================
R09 Top Placement after the R07 Fixes
=====================================

1 Run
-----

``make top-place top-report`` with four threads, run five times as the
fixes below landed. The lanes are the abstract and SS Liberty view that R05
wrote (copied to ``build/lane_views_r05`` and named by ``LANE_VIEWS``), so the
lane's own paths are outside these figures, and the SRAM timing inside the
view rests on typical-only SRAM views. Timing is at SS with the sign-off SDC of
each mode and ideal clocks.

2 Results
---------

The table below gives each attempt in func.

=======  =========  ===========================================  ========  =========  ==========
Attempt  Commit     Change                                       WNS (ps)  Endpoints  Worst end
=======  =========  ===========================================  ========  =========  ==========
A        d02a7b4    latency maximum as a tree, counters with     -119.4    9          scan_out[8]
                    the deal as a select, scan ports at half a
                    period in the flow, weak cells barred
B        eaa66ac    counters on their own clock gates, wires     -126.6    1          scan_out[8]
                    cut to 80 um
C        eaa66ac    a tap buffer after each chain's last flop    -127.3    1          scan_out[8]
D        eaa66ac    repeaters from the tap to the port buffer    -219.7    1          scan_out[8]
E        eaa66ac    repeaters kept as placed (don't touch)       -260.5    1          scan_out[8]
F        eaa66ac    the port buffer moved back beside its pin    +0.2      0          none     
=======  =========  ===========================================  ========  =========  ==========

Attempt A ended both RTL groups of R07 at the latency maximum, and left the
record counters at -106.6 ps:

.. code-block:: text

   u_dealer.dealt_q$_SDFF_PN0_/QN        53.9
   place33575 .. place33573 (4 buffers)  228.2   282.1
   _57874_ .. _57891_ (18 OR stages)     649.7   931.8
   frame_records[31]/D                           987.9   slack -106.6

Mapping had folded the enable into the carry-in of the 32-bit increment, so
the deal's fanout buffers led every carry chain. With a clock gate for each
counter and no deal in the data path, the counters left the list (B).

3 Diagnosis
-----------

Attempts B to E are one path: ``scan_out[8]``, driven from the last flop of
core chain 8 in the spine at (409.1, 198.7) um to its pin at (411.4, 0) at the
mouth of the middle channel. Its budget in every mode is half a period
(440.8 ps required). Its repeaters stood 100 to 200 um east, the slowest
near (610.0, 42) in the next channel (attempt C):

.. code-block:: text

   u_regs.committed[853]/QN      41.7
   scan_out_tap_8/Y              20.7     62.4
   wire37604/Y  (509.1, 167.7)   94.0    156.4
   wire37603/Y  (610.0,  41.9)  192.4    348.8
   wire36715/Y  (410.9,   0.5)  196.3    545.1
   scan_out[8]                           568.0   slack -127.3

The cause was found at the scan stage. The port's own buffer was created
before global placement, which put it at (579.4, 1.0), legalized later to
(610.0, 1.1), and every repair that followed routed to it. Cutting wires, a tap buffer and placed repeaters each
followed the same buffer, and the repeaters kept as placed made the detour
fixed (E). Attempt F moves the port buffer beside its pin before the
repeaters are placed, and every mode then meets its budget:

======  ==================  ==================  ============
Mode    R07 setup WNS (ps)  R09 setup WNS (ps)  R09 TNS (ns)
======  ==================  ==================  ============
func    -212.2              +0.2                0
bist    -212.2              +0.2                0
shift   +747.8              +597.9              0
======  ==================  ==================  ============

Hold before the tree is +18.5 ps. Placed utilization outside the lanes stays
near 11%, and the die is 270,933 um2 of cells and lanes (82%).

4 Not checked
-------------

The top's own flow reports leave 16,739 registers behind clock gates untimed
in shift, because OpenSTA passes no edge through a gate whose test enable is
held at 1; sign-off times them. The other south pins (APB, TAP) were not
checked for the same misplaced buffer, since their budgets are half of the
5 ns and 40 ns periods and they pass.
