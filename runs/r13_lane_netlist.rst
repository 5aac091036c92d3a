.. =============================================================================
.. r13_lane_netlist.rst : lane rebuilt after the scan and synthesis fixes
.. =============================================================================

=====================================
R13 Lane Netlist Fixes
=====================================

1 Run
-----

``make lane-report lane-cts lane-groute lane-route lane-final`` and then
``make lane-eco lane-views``, with eight threads, on the lane RTL and flow of
commit ``a3bb50d``. Then ``signoff run signoff/pcu_lane.toml -D
handoff=6_final -j 4`` on the routed database, before the ECO. Timing in the
stage table is the flow's own, at SS for setup and FF for hold. The SRAM
views are typical-only, so every figure on an SRAM path is an estimate.

2 Causes and fixes
------------------

Sign-off's logic checks on the placed lane of commit ``af9fa79`` gave the
same misses as R11, so they came from synthesis and the scan stages:

.. code-block:: text

   OPEN  equiv  1 of 7289 registers' next states differ from the synthesised
                netlist: u_core.u_array.g_reg[110].data[0]
   OPEN  rtl    41 of 7673 registers' next states differ from the RTL ...
                10 registers of the final netlist have no partner: _59266_ ...
   undecided registers u_core.u_post.height_whole_q[16] (and three more)

- ``equiv``: a functional fault. Global placement had buffered the net of
  chain 0's last flop, so that one buffer (``place6797``) drove both
  ``scan_out[0]`` and the SFU input select ``_59102_/B1``. The placed stitch
  took that buffer for the port's own and moved its input to the new last
  flop, ``rec_data[28]``, taking the select with it. A port buffer is now
  reused only when the port is its only load.
- ``rtl``: synthesis had merged ``u_sfu.value_q`` into the reciprocal
  table's read port and registered the table's output instead, in ten
  unnamed flops. Synthesis now runs with ``-nordff``.
- The undecided points: bit 16 of the post-processing integer parts is never
  set, because the largest FP16 magnitude is 65504. The RTL drops the bit.

3 Results
---------

The table below gives each stage's figures in func, against R08, the same
flow before the fixes.

===========  =======  ==============  ==============  =========  =========  ============
Stage        Time     Setup R08 (ps)  Setup R13 (ps)  Hold R13   Overflow   Area (um2)
===========  =======  ==============  ==============  =========  =========  ============
synthesis    1 min    n/a             n/a             n/a        n/a        7,269 flops
placement    4 min    +2.0            +0.7            +16.3      n/a        16,811 (52%)
4_cts        6 min    +10.9           +9.7            +4.0       n/a        17,709 (55%)
5_1_groute   11 min   +9.3            +10.2           +7.4       0          17,734 (55%)
5_2_route    109 min  n/a             n/a             n/a        n/a        0 violations
6_final      1 min    -76.4           -23.9           +0.4       n/a        17,734 (55%)
===========  =======  ==============  ==============  =========  =========  ============

The sign-off run on ``6_final`` passes ``equiv`` and ``rtl``: each now
fails only because its pending row names nothing. It passes 22 checks in
all, among them lvs, drc, routing, gatesim, ir and bench, and leaves three
open:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.023864 ns, u_sram_sh_b0_w1.u_macro/rd_out[18]
                     to bist_fail[5]$_SDFF_PP0_/D; 4 of 15962 endpoints miss
   OPEN  clocks      slew/func/TT: 77.987 ps (at most 60), bist_fail[10]$_SDFF_PP0_/CLK;
                     13 of 7269 pins over
   OPEN  electrical  slew/func/SS: 200 pins over; worst load_slew1853/A 0.3951 ns

``record`` failed against the R08 figures (-76.4 ps setup) in
``runs/signoff.csv``. A second run with ``--record`` wrote the new figures and
ended ``SIGNOFF OPEN pcu_lane (not signed off): 24 passed; open: slack,
clocks, electrical``. The worst setup path is an SRAM read into the BIST fail
register, launched 62 ps later than captured. The slew pins are those that
the ECO stage repairs, as in R11.

4 Not checked
-------------

The ECO stage on ``6_final`` (``eco: 11035 nets rerouted, 1605 of them on
changed cells``) failed after 76 minutes. Its router found a pin without
access, and the retry could not name the cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core.u_array.g_reg\[110\].value_q\[11\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 126 eco: no instance for u_core.u_array.g_reg[110].value_q[11]$_DFF_P_/D

The retry removed the escapes from the printed name, while the database
holds the name with them. It now looks the name up as printed first, which
finds this cell in the R13 database. The ECO has not been run again, so the
sign-off run on an ECO database was not made, and the lane's hand-off views
are still those of R08's ``6_final``. The change of the post-processing widths was compared with the old
arithmetic over 4.2 million random and swept operands outside the bench,
and the bench passed on the new RTL in CI (commit ``7234dcf``); the gate
level bench passed in this sign-off run.
