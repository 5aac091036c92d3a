.. =============================================================================
.. r32_top_pins.rst : the top with the pin fix and the delay-cell tree
.. =============================================================================

================================================
R32 Top with the Pin Fix and the Delay-Cell Tree
================================================

1 Run
-----

``make top-cut`` at ``d0f3ff7`` with ``TOP_CPUS=0-7 THREADS=8`` and
``LANE_PLACE_VIEWS`` set to R28's signed-off lane views, in
``build/bosham_pcu``. Synthesis ran again, since its stamp names the lane's
Liberty view, and so did the floorplan, whose west pins now keep off the
tracks next to the first M5 straps' via pads (``fc61172``). The RTL is
that of ``d0f3ff7``.

From placement two trees were built side by side on the same database:
the flow's tree of ``d0f3ff7`` in ``build/bosham_pcu`` (R32a), and the
tree of ``132b0e0`` in an analysis folder on four threads (R32). Both went
through global route. R32 was routed and finished with the flow's own
targets (``make top-route top-final top-final-report top-handoff`` at
``132b0e0`` in ``build/top_r32hb``, detailed route on twelve threads on
cores 0 to 11), with make told not to rebuild the global route.

2 The tree's delay cells
------------------------

R30's power runs put 2.52 mW of the top's cells in the latency cells that
switch in every cycle ahead of the clock gates: 167 BUFx16f delay buffers
from the builder's own latency balance (1.45 mW) and 361 BUFx4 from the
branch balance (1.07 mW). A BUFx16f in a chain of its own kind gives
18.4 ps a stage at SS, and a BUFx2 17.5 ps for a sixth of the power. The
kit's delay cell HB4xp67 gives about 6.5 times the delay of a BUFx4 for
each microwatt, and its delay scales from SS to FF as the buffers' does
(2.0 against 1.97). The builder's ``-delay_buffer_derate`` option is not
read in this release (its Tcl tests the key with a misspelt ``info
exists``), and ``cts::set_delay_buffer_derate 0.0`` did not stop the
insertion either, so the builder's chains are resized after the build.

The two trees on the same placement, at the end of the tree stage
(placement parasitics, SS unless marked):

=================================  ==================  ==================
Figure                             R32a (BUFx4)        R32 (delay cells)
=================================  ==================  ==================
Builder's delay cells              173 BUFx16f         106 BUFx2, 67 BUFx16f
Branch balance cells               522 BUFx4           132 HB4xp67, 276 HB1xp67
Latency cells' power               2.452 mW            1.147 mW
Top registers' mean arrival        928.1 ps            932.7 ps
Setup                              -175.8 ps           -170.3 ps
                                   (TNS -51.6 ns)      (TNS -78.5 ns)
Hold at FF                         -66.9 ps            -63.5 ps
                                   (TNS -0.1 ns)       (TNS -1.5 ns)
=================================  ==================  ==================

The power figures are ``report_power`` on the tree databases with the
slow Liberty views, so they compare the two trees and are not the
workload figures of the sign-off runs. The setup total grew at the
``rr_data`` port registers (620 endpoints against 215). On the worst of
them the tree stage's hold repair had put a 116.8 ps HB4xp67 on
``u_xbar_rsp.st_valid[1]``, which also feeds the port's select. The hold
misses behind that repair were 361 ``u_dealer.g_west`` registers fed from
``rs_data``, about 12 ps short at FF.

A first try made the builder's chains HB1xp67 instead of BUFx2. HB1 is
slower than the BUFx16f it replaced, so the branch target rose from 728 to
856 ps, and the apb_clk and tck trees, which the branch balance does not
touch, lost their balance: 629 hold misses at FF after the tree stage.

3 Global route
--------------

Both ended with no overflow, and the spine's busiest cut stays within the
plan's 60% on M4 and M6:

=================  ================================  ================================
Figure             R32a                              R32
=================  ================================  ================================
Setup              -186.1 ps (TNS -76.2 ns)          -206.2 ps (TNS -85.2 ns)
Hold, SS           -88.4 ps (TNS -3.5 ns)            -82.7 ps (TNS -9.2 ns)
Hold, FF           -71.5 ps (TNS -0.7 ns)            -59.4 ps (TNS -1.9 ns)
Busiest cut        x = 505 um, M4 51.3%, M6 57.4%    x = 505 um, M4 50.1%, M6 57.8%
Highest M6         59.3% (x = 460 um)                58.9% (x = 500 um)
Resources used     18.1%, no overflow                18.1%, no overflow
=================  ================================  ================================

R32 was routed rather than R32a because its tree is the flow's from
``132b0e0`` on, and because the power ratios are judged on the final
netlist. Its setup is 20 ps worse. Neither top meets setup, and neither has the
RTL changes of ``572a963``.

4 Detailed route
----------------

The route took 1 h 44 min on twelve threads (peak 21.3 GB) and stopped
after its fifteenth pass with 4 faults:

========  ==================  ==================
Pass      R30 (7 threads)     R32 (12 threads)
========  ==================  ==================
0         28,100              25,394 (27.4 min)
1         5,423               4,615 (40.4 min)
2         3,856               3,109 (20.9 min)
3         167                 105 (12.1 min)
4         57                  14 (1.9 min)
14        22 (pass 19)        4
========  ==================  ==================

None of R30's 22 faults came back: the west pins and the clock pins
routed clean. The four left are M5 spacing between three south pins and
the core's strap pair at x = 432.24 to 432.55 um, which runs down to the
die's edge in the channel:

.. code-block:: text

   Metal Spacing  VDD  apb_prdata[10]  (432.408, 0.517) - (432.432, 0.659)  M5
   Metal Spacing  VDD  apb_prdata[13]  (432.552, 0.517) - (432.576, 0.555)  M5
   Metal Spacing  VSS  apb_prdata[10]  (432.360, 0.247) - (432.384, 0.659)  M5
   Metal Spacing  VSS  apb_prdata[7]   (432.216, 0.247) - (432.240, 0.563)  M5

Eight south pins stood within reach of that pair. The floorplan of
``656e97f`` keeps the south pins off those tracks, and on R33's database it
places all 126 clear of every pair. No top has been routed with it.

5 Final stage
-------------

The final stage's reports on the extracted parasitics:

=====  =========================  ==========================  ==========================
Mode   Setup at SS                Hold at SS                  Hold at FF
=====  =========================  ==========================  ==========================
func   -146.4 ps (TNS -55.2 ns)   -81.2 ps (TNS -3.9 ns)      -64.3 ps (TNS -0.5 ns)
shift  450.3 ps                   -109.6 ps                   -82.8 ps
=====  =========================  ==========================  ==========================

R30's final stage gave -316.1 ps in func. Setup came out 60 ps better than
at global route. The worst paths are the response switch's selects into the requester
ports, and the hold miss is the link credit port into a merge register on
a late leaf:

.. code-block:: text

   -146.4  max  rr_data[7]/D                    <- u_xbar_rsp.st_valid[5]
   -140.2  max  scan_out[5]                     <- u_xbar_rsp.st_data[525]
   -124.6  max  u_xbar_req.g_owner[6].g_source[3].fill[1]/D <- u_xbar_req.st_index[24]
   -109.6  min  u_merge.credit_in_q/D (shift)   <- lk_credit

.. image:: img/bosham_pcu_r32_6_final.png
