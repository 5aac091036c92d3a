.. =============================================================================
.. r12_top_stage.rst : top rebuilt with the record stage, to its tree
.. =============================================================================

=====================================
R12 Top with the Record Stage
=====================================

1 Run
-----

``make top-cts top-report LANE_VIEWS=build/lane_views_r08`` and then
``make top-groute`` with the same views, four threads pinned to four cores,
on the top RTL of commit ``1acba63`` and the flow of commits ``89b971a`` to
``9f1d83c``. The lane views were written from the lane's ``6_final``
database of R08, rebuilt in this run from commit ``af9fa79`` with the same
figures (-76.4 ps setup, -2.2 ps hold at ``6_final``), so the lane's pins and
outline are those of every later lane. Timing is the flow's own, from the
flow SDC with both corners loaded. Every figure on an SRAM path or a lane
port rests on the typical-only SRAM views and the lane's abstract, and is an
estimate.

2 Causes and fixes
------------------

Four faults of the top flow were found and fixed before or during the run.

- The scan outputs: after buffer removal, ``scan_out[16]`` shared the net
  of ``u_regs.write_q`` with an inverter, and the placed stitch stopped
  ("scan_out[16] is not driven from the chain's last flop").
  ``flow/top/scan_ports.py`` moves each scan output onto a net of its own
  before the stitch. All seventeen chains now stitch and turn.
- The stamps: a fresh build wrote every stage's stamp before the stage's
  input existed, so the second ``make`` rebuilt the top from its scan
  stage. Each stamp now waits for its input.
- The channels: the global placer ignores the channels' soft blockages, and
  legalization pushes cells left over a lane into the nearest channel. On a
  placement of the working view, 15 logic cells stood in the channels
  between lanes 1 and 2. ``place.tcl`` now moves such cells into the spine:

  .. code-block:: text

     place: 32 logic cells moved out of the channels
     place: pass 1, 11 logic cells moved out of the channels
     place: pass 2, 0 logic cells moved out of the channels
     PASS  channels hold only repeaters, taps and fill (0 logic cells)

- The tree stage stopped after its hold repair, on a missing variable:
  ``cts.tcl, 222 can't read "::env(DONT_USE_CELLS)"``. The tree and the
  global route stages now get the list of barred cells and set it before
  repair, which they had not done before.

3 Results
---------

The table below compares the tree stage with R10, whose top had no record
stage.

===============================  ====================  ====================
Figure                           R10                   R12
===============================  ====================  ====================
Placed setup WNS, SS, func       +0.2 ps               0.0 ps
Logic cells in the channels      25 (R07)              0
Lanes' registers against top     -1.5 to +4.8 ps (SS)  -4.5 to +1.7 ps (SS)
                                 -11.1 to -9.7 (FF)    -7.7 to -5.0 ps (FF)
Hold buffers                     16,079                7,404
Setup WNS after the tree, SS     -230.2 ps             -289.6 ps
Setup TNS after the tree, SS     -96.9 ns              -123.6 ns
Hold WNS after the tree, FF      -72.5 ps              -46.6 ps
Hold TNS after the tree, FF      -18.2 ns              -0.06 ns
Design area, cells and lanes     not recorded          272,627 um2 (82%)
===============================  ====================  ====================

The delay cells take the hold repair from 16,079 buffers to 7,404, and hold
now misses only on the credit input (``u_merge.credit_in_q``, -45.5 ps with
the margin). The worst setup path no longer starts at the dealer: it starts
at the new stage register, but its last net still reaches the far lanes in
one piece:

.. code-block:: text

   851.9  clock network delay   rx_data[113]$_DFF_P_/CLK
     5  104.7 fF  max_length32603/Y (BUFx12f)  1153.3
   slew 1913.1  +635.8  u_lane3/rx_data[113]   1789.1 arrival
   -289.6  slack (VIOLATED)

A 104.7 fF net with a 1.9 ns slew should not survive ``repair_design``, and
at placement the same route met timing. Why the tree stage's repair left it
has not been traced. The stage itself is therefore not yet shown to close
the record path, and RTL freeze waits for it.

4 Global route
--------------

Global route ran its 30 extra iterations without removing the overflow,
disabled the non-default rule of ``clknet_0_tck``, and was in its third
round of iterations after 90 minutes when it was stopped, before its
congestion report was written:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_tck
   [INFO GRT-0102] Start extra iteration 1/30

The congestion was therefore not located. With half of M2 held back, the
top's 7,404 hold buffers and the spine's repair buffers share the 74.5 um
spine with about 1,780 wires, which is the first place to look.

5 Not checked
-------------

Detailed routing, the final database, the top's views and its
sign-off run were not reached. Hold paths other than the worst were not
sorted. The placed top's slew report names one pin over the limit
(``wire31725/A``, 582.2 ps), which was not followed.
