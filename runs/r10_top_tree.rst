.. =============================================================================
.. r10_top_tree.rst : top clock tree balanced to the lanes
.. =============================================================================

=====================================
R10 Top Clock Tree and Global Route
=====================================

1 Run
-----

``make top-cts top-groute`` with four threads on the R09 F placement (RTL of
commit ``eaa66ac``, flow of commit ``2955018``), with the R05 lane views named
by ``LANE_VIEWS``. The tree script was first tried to its tree on the R07
placement. Timing is the flow's own, from the flow SDC with both corners
loaded, after the tree's repair.

2 Tree
------

The lanes are taken off the clock, the top's tree is built, and the lanes
get a branch of their own, balanced and then trimmed lane by lane:

.. code-block:: text

   cts: top registers' mean clock arrival 624.1 ps at SS     (R07 trial)
   fed from one side:  lane pins 331.7 to 568.9 ps          (spread 237 ps)
   balanced branch:    lane pins 384.0 to 409.7 ps, 4 lanes trimmed by 1
   cts: balance pass 1, lanes' registers 893.5 ps, top's 664.2 ps, 9 delay buffers
   cts: balance pass 2, lanes' registers 892.2 ps, top's 890.7 ps, 0 delay buffers

Each lane's registers, its pin arrival plus the lane view's own tree, against
the mean arrival at the top's registers, after repair:

======  ============  ============
Corner  Top mean      Lanes
======  ============  ============
SS      885.5 ps      -1.5 to +4.8 ps
FF      547.5 ps      -11.1 to -9.7 ps
======  ============  ============

The clock gates now move with the registers that drive their enables. Only
the MBIST fail-register gates, which CTS cloned and spread, remain among the
failing endpoints (-155.5 ps at worst), against -525 to -643 ps at the gates
in R06 and on the R07 tree.

3 Timing after the tree
-----------------------

The table below gives the flow's figures after repair.

======  ==============  ==============  ==============  ==============
Corner  Setup WNS (ps)  Setup TNS (ns)  Hold WNS (ps)   Hold TNS (ns)
======  ==============  ==============  ==============  ==============
SS      -230.2          -96.9           -62.7           -6.2
FF      +59.1           0               -72.5           -18.2
======  ==============  ==============  ==============  ==============

Hold repair found 9,020 endpoints and inserted 16,079 buffers without
meeting its margin (RSZ-0064). The setup endpoints fall into the groups
below (first 400 endpoints at SS):

==============================================  =========  ==========
End                                             Endpoints  Worst (ps)
==============================================  =========  ==========
``u_lane3/rx_*`` and ``u_lane7/rx_*``           267        -230.2
``u_lane2/rx_*`` and ``u_lane6/rx_*``           12         -148.1
lane ``rst_n`` and ``bist_run`` pins            3          -169.3
``rr_data`` and ``ls_index`` in the spine       94         -121.6
``u_mbist`` fail clock-gate enables             10         -155.5
dealer, merge, crossbar and counters            the rest   -163.8
``rs_ready``                                    1          -101.6
==============================================  =========  ==========

The worst group is the record path from the dealer at the west end to the
two lanes at the east end, 600 um of spine in one cycle. At placement, with
ideal clocks, it met its budget. With the tree, the lane view's input
setup is counted from the lane's own latency, and the path no longer fits.
It calls for a register stage on the record path to the far lanes, an RTL
change that has not been made.

4 Global route
--------------

Global route, with half of M2 held back, was still removing overflow at its
41st extra iteration of 50 after 50 minutes, before any repair, and was
stopped. The 16,079 hold buffers of the tree stage crowd the spine, and the
route was not judged further. The router also warned that the west, east and
south pins lie outside the die area (``rs_data[150]`` and the rest, at
-0.25 um on the south edge), which the floorplan script has to answer.

5 Not checked
-------------

Detailed routing, the final database, the top's views and the top's sign-off
run were not started, since the tree leaves setup at -230.2 ps and hold
unmet and global route did not converge. Hold paths were not sorted by
group.
