.. =============================================================================
.. r08_lane_rebuild.rst : lane rebuilt to GDS with the R05 fixes and an ECO
.. =============================================================================

=====================================
R08 Lane Rebuild, ECO and Sign-off
=====================================

1 Run
-----

``make lane-report lane-cts lane-groute``, then ``make lane-route lane-final
lane-eco lane-views``, with eight threads pinned to eight cores, on the lane
RTL of commit ``d02a7b4`` and the lane flow of commits ``3406991`` to
``eaa66ac``. The core keeps the size of R05 (194.778 x 165.510 um), so the
top's floorplan stands. Timing in the stage table is the flow's own, at SS
for setup and FF for hold, with both corners loaded. The SRAM views are
typical-only with a 10% derate, so every figure on an SRAM path is an
estimate.

The changes against R05 answer its sign-off misses: packed post-processing
registers (rtl), assertions from the first reset (gatesim), port buffers at
placement (electrical), register-tree clusters held to 40 um (clocks),
covariance stacks parted by 1.08 um (routing), M5 straps at 2.7 um (ir), the
ECO stage (slack and electrical) and a typical view for the top.

2 Results by stage
------------------

The table below gives each stage's figures in func.

==========  ========  ==============  =================  ========  ==========  =============
Stage       Runtime   Setup WNS (ps)  Hold SS / FF (ps)  Overflow  Router DRC  Area (um2)
==========  ========  ==============  =================  ========  ==========  =============
placement   5 min     +2.0            +16.3 (SS)         n/a       n/a         16,765 (52%)
4_cts       6 min     +10.9           +10.4 / +4.7       n/a       n/a         17,646 (55%)
5_1_groute  10 min    +9.3            +9.7 / +7.7        0         n/a         17,702 (55%)
5_2_route   106 min   n/a             n/a                n/a       0           17,702 (55%)
6_final     1 min     -76.4           +9.9 / -2.2        n/a       0           17,702 (55%)
6_1_eco     64 min    stopped         stopped            n/a       n/a         n/a
==========  ========  ==============  =================  ========  ==========  =============

A first attempt stopped at global route with -274.0 ps and was not routed.
With ``buffer_ports`` ahead of ``repair_design`` and no cell barred at
placement, the resizer had buffered the reset's fanout with HB3xp67 delay
cells (259 ps a stage) on the way to the clock gates' enables. The placement
script now bars the kit's weak cells, as the later stages already did.

The clock tree arrives at SS as below (final database, own report).

.. code-block:: text

   kind      sinks      min     mean      max     skew
   flops      7289    494.8    522.1    541.7     46.9
   macros       14    498.6    515.1    529.6     31.0
   ports       613    494.8    523.1    537.5     42.6

Routed, the worst setup paths of ``6_final`` ran from one FMA term through a
48-load select net to ``sv_data``:

.. code-block:: text

   u_core.u_array.g_unit[4].a_terms[346]/QN     92.5    599.1
   place5276/Y   (48 loads, 113.4 fF)            47.0    819.2
   place5274/Y                                  354.7   1174.0
   sv_data[120]/D                                       1417.8   slack -76.4

The ECO stage repaired these on the extracted SPEF and rerouted the 799 nets
whose cells it had changed, but its detailed route ran whole iterations
(6,906 violations after the first, 1,375 after the second) and stopped in the
third on DRT-1231, a scan-enable pin without an access point
(``u_core.u_array.g_unit[3].u_fma.field_q[4]/SE``) on a net it had not
touched. The lane is therefore handed off from ``6_final``
(``make lane-views LANE_HANDOFF=6_final``; sign-off with ``-D
handoff=6_final``). The fix known for this error, destroying the wires of
the nets that hold such pins and routing again, was not tried in this
session.

3 Sign-off
----------

``signoff run signoff/pcu_lane.toml -D handoff=6_final -j 7 --record`` on
``6_final.odb`` and ``6_final.gds``, then again without ``--record`` once
the pending list had been brought up to date. Against R05, routing (0
markers), ir, gatesim (18 of 18 runs, from three random starts and from all
ones), structure and record now pass. The items still missing are below.

.. code-block:: text

   FAIL  equiv    1 of 7289 registers' next states differ from the synthesised netlist:
                  u_core.u_array.g_reg[110].data[0]
   OPEN  rtl      41 of 7673 registers' next states differ from the RTL (236 in R05)
   OPEN  slack    setup/func/SS -0.076358 ns, 64 of 16002 endpoints
                  output_setup/func/SS -0.032787 ns at sv_data[101]
                  hold/func/FF -0.002223 ns, cb_write_addr[6] to u_sram_sh_b1_w0 addr_in[6]
   OPEN  clocks   slew/func/TT 92.285 ps (at most 60), u_cb.request_valid$_SDFF_PN0_/CLK
   OPEN  electrical  slew/func/SS 380 pins over; worst _46797_/B 0.8278 ns (at most 0.32)

The figures that the run recorded are given below (estimates where they
rest on the SRAM views).

======================  ==========  ==========
Figure                  R05         R08
======================  ==========  ==========
Static IR drop          1.23%       0.78%
Power, test=workload    95.3 mW     95.9 mW
of it in SRAMs          77.7 mW     77.7 mW
Clock latency, SS       482 ps      484 ps
Clock skew              46 ps       39 ps
Clock slew at TT        102.56 ps   92.29 ps
======================  ==========  ==========

The equivalence point, and the 41 registers of the RTL comparison that it
leads, have not been traced. R05 passed equiv, and this build differs from
it in port buffers, barred cells at placement, the clock tree's clusters and
the packed registers.

4 Not checked
-------------

The ECO's result, the equivalence point and the registers of the RTL
comparison were not examined. The wider covariance stack gap was checked only
through sign-off's routing and drc items. The clock-slew limit was not met by
the smaller clusters alone (92.3 ps against 60), and nothing further was tried
on it.
