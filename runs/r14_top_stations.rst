.. =============================================================================
.. r14_top_stations.rst : top with the switch seeded under its columns
.. =============================================================================

=====================================
R14 Top with Seeded Switch Registers
=====================================

1 Run
-----

``make top-place build/bosham_pcu/3_place.png``, ``make top-cts`` and
``make top-groute``, with ``LANE_VIEWS=build/lane_views_r13f THREADS=6``
and six pinned cores, on the RTL of commit ``a3bb50d`` and the flow of
commit ``4c03d54``. The lane views were written from the ``6_final``
database of the R13 lane, one corner a session, before its ECO. Timing is
the flow's own, from the flow SDC with both corners loaded. Figures on lane
ports rest on the lane's abstract and its typical-only SRAM views, and are
estimates.

2 Causes and fixes
------------------

**Global route.** R12's global route had not converged after 90 minutes. A
route of its tree database with three extra iterations gave the congestion
map in 24 seconds:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1294712    592531   45.77%      7 / 0 / 13562
   M4      1928466    748702   38.82%      7 / 0 / 12069
   M6      1174214    373608   31.82%      4 / 0 / 2410
   Total   9952651    2488527  25.00%      20 / 9 / 28451

Of the horizontal overflow in the spine, 15,529 lay between x = 300 and
550 um, most of it in the spine's southern 25 um. A further 16,099 stood on
cells of zero capacity over lane 1's north-east corner, which nets entered
only because the spine beside it was full. The placer had gathered both
switches in the spine's middle: the response switch between x = 384 and 533
um and the request switch between 289 and 356 um. Each requester's select
reads all eight owners' 128-bit beats, so the 1,024 station registers fanned
out eight times inside 150 um of spine, on top of the buses that the wire
count provides for.

``flow/top/stations.py`` now places 4,496 registers FIRM before global
placement: each requester's port and covariance hold registers under the
lane's ``rr_data`` pin of the same bit, each owner's station registers
under its ``rp_data`` pin, and each owner's request slots by its
``ls_index`` pins, in the spine rows nearest the lane's edge. The placement
stage sets them PLACED before legalization.

**Global placement.** With the seeds, the timing-driven placer's first
repair, made at 63% overflow, ran for 26 minutes without finishing and was
stopped. The top's global placement is now driven by wire length alone
(``flow/top/global_place.tcl``), and took three minutes.

**Slew into the lanes.** R12's worst path after the tree ended on a 104.7 fF
net from one buffer into the ``rx_data[113]`` pins of lanes 2, 3, 5, 6 and
7, with 1.9 ns of slew. The lane's Liberty view has no slew limit on its
pins, and the top's constraints set none, so no repair saw it. The ports
constraints now set the kit's 320 ps on the design, and the tree and
global-route stages cut wires at 80 um, as placement does.

3 Results
---------

The seeds made the congestion worse, and the run was stopped in its global
route. The table compares it with R12.

================================  ====================  ====================
Figure                            R12                   R14
================================  ====================  ====================
Placed setup WNS, SS, func        0.0 ps                -446.4 ps
Repair buffers at placement       not recorded          19,020 in 4,040 nets
Setup WNS after the tree, SS      -289.6 ps             -606.5 ps
Setup TNS after the tree, SS      -123.6 ns             -435.8 ns
Hold WNS after the tree, FF       -46.6 ps              -96.4 ps
Hold buffers                      7,404                 6,874
Route demand (gcell tracks)       2,488,527             3,522,528
Overflow before extra iterations  28,451                233,582
================================  ====================  ====================

With the seeds, every station register drives the selects of eight
requesters across the whole spine, and each requester's select tree fans
out to 128 registers strung along its lane's pins. The R12 placement kept
those fan-outs inside the switches, and its overflow was far smaller:

.. code-block:: text

   M2   1289838   810238   62.82%   21 / 1 / 128929
   M4   1924707   995195   51.71%   17 / 1 / 81976
   M6   1171480   527866   45.06%   12 / 0 / 18663

The worst path after the tree ended on the enable of a request slot's clock
gate, ``u_xbar_req.g_owner[0].g_source[3].g_slot[1].u_icg.u_cell/ENA``
(-607.9 ps after 1,142 repair moves), because the slots now sat under their
owner's column while their requests still came from the far lanes.

4 Decision
----------

The seeds and the wire-length-driven placement were withdrawn (commit
``4be7e77``). R12's overflow lay where its gcells ran 1 to 3 tracks over a
capacity of about 20, so the global-route adjustments were lowered instead,
to 10% on M3 to M7 and 35% on M2. On R12's tree database, routed again
without its constraints, that gave:

.. code-block:: text

   adjustments 0.25, M2 0.50   Total overflow 28451 before extra iterations
   adjustments 0.10, M2 0.35   Total overflow  3359 before extra iterations
                               Total overflow     0 after 2 extra iterations

Detailed routing on M2 at 35% has not yet been shown to converge; the
earlier trial at 25% left 12,078 end-of-line faults there after one
iteration.
