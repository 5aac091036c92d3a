.. =============================================================================
.. r40_lane_route.rst : the lane of the repaired RTL routed and signed off
.. =============================================================================

=====================================
R40 Lane Route of the Repaired RTL
=====================================

1 Run
-----

``make signoff`` at ``e9473cc`` in ``build/``, whose lane stages up to global
route were R37's (RTL of ``badfbf2``, flow of ``5bbd3d0``) and were kept,
since their inputs had not changed. The detailed route ran again from R37's
global route on eight threads (cores 0 to 7), beside the top's detailed
route (R41) on cores 8 to 14, then the final stage, the threshold-swap ECO,
the hand-off views and ``signoff run signoff/pcu_lane.toml -j 3`` on cores
0 to 7.

From ``e9473cc`` the lane's router writes its faults after every pass and
stops after 16 passes, where R37 ran on to the router's default and wrote
its faults only at the end.

2 Detailed route
----------------

The router repeats its work exactly from the same database, so the passes
give R37's counts, and the thirteenth pass, in which R37 was stopped with 2
faults left at 70% of it, ended with none:

.. code-block:: text

   pass   faults   minutes
   1      18,614   19
   2       4,087   28
   3       3,477   22
   4         222   13
   5          33    7
   6          19   17
   7          10   11
   8           9    5
   9           8    3
   10          8    3
   11          7    2
   12          7    2
   13          0   29

The route took 2 h 42 min (15 h 18 min of CPU time, 21.2 GB at its peak)
and left 561,992 um of wire, with no antenna violation. The passes took
about two thirds of R37's time, with the top's router on other cores
beside it.

The per-pass reports place every fault from the sixth pass on in one
patch of about 12 x 7 um, at x = 91 to 104 um and y = 121 to 128 um, among
the FMA array's registers and the clock nets of two of their gates
(``g_reg[25]`` and ``g_reg[32]``). The 5 um bins of that patch hold 53 to
79% of their area in cells and up to 394 signal pins, against a median of
46% and 274 pins over the lane; its densest bin, at 79%, is over the 99th
percentile of 77% (from R37's global-route database). The seven faults that the router
worked on longest were spacing and short faults between those clock nets,
the grid's rails and their neighbours on M3 to M6.

3 Final stage and ECO
---------------------

The final stage's reports (extracted, ``func``): setup -10.0 ps at SS
(TNS -22.7 ps), hold +12.7 ps at SS and -10.7 ps at FF. The ECO found six
threshold swaps and made them:

.. code-block:: text

   eco_swap: hold round 1, 3 endpoints under the margin, 1 swaps
   eco_swap: hold round 2, 3 endpoints under the margin, 1 swaps
   eco_swap: hold round 3, 3 endpoints under the margin, 0 swaps
   eco_swap: 6 threshold swaps found
   eco_swap: 6 threshold swaps made

After it, ``6_1_eco`` reads setup +8.2 ps at SS and hold -6.3 ps at SS and
-3.5 ps at FF in ``func``:

- -6.3 ps at SS at ``u_cb.data_word1[58]/SI``, the scan input of a flop
  driven straight from the ``QN`` of ``u_core.u_array.phase_q[8]``. The
  setup repair gave that flop the SLVT flavour for its functional path, and
  its scan path to the next flop has no cell between that a slower flavour
  could delay. The hold rounds cannot take the flop back without losing
  setup.
- -3.5 ps at FF at ``u_sram_cov32_b0.u_macro/ce_in`` from
  ``u_sram_cov32_b0.bist_ce``, whose two buffers the ECO moved from LVT to
  RVT, the slowest flavour in use, against a macro clock pin 82.6 ps after
  the flop's.

Both want a delay cell on a routed net, which the swap-only ECO does not
make (R28, section 2, gives why the rerouted ECO was dropped). They stand
in ``signoff/pending`` under ``pcu_lane:slack``.

Clock arrival at SS from the final stage's clock report: flops 512.1 to
583.6 ps (mean 545.5 ps), macros 531.0 to 572.2 ps, ports 521.4 to
558.8 ps.

4 Sign-off
----------

``signoff run signoff/pcu_lane.toml -j 3`` in ``make signoff`` gave SIGNOFF
FAIL with 25 checks passed, ``slack`` open on its pending row, and two
checks failed for want of a change to the project's files, not of the
lane: ``ir`` passed its drops but failed because its pending row, written
for the new workload before the run, named a miss that R40 does not have,
and ``record`` because ``runs/signoff.csv`` still held R28's figures. The
row was removed. The figures of the run:

.. code-block:: text

   setup_slack_func_SS_ns=0.007077  hold_slack_func_SS_ns=-0.006326
   hold_slack_func_TT_ns=-0.001896  hold_slack_func_FF_ns=-0.003549
   clock_slew_ps=48.6   port_skew_ns=0.021522   clock_latency_ns=0.506
   ir_drop_pct=0.786    power_mw=97.457 (SRAM 77.762)
   synth_cells=36015    cell_area_um2=7053.0    utilisation_pct=53.74
   wire_length_um=561992   router_violations=0   drc_violations=0

The power and IR figures are of the full-load workload that draws its
indices over all 4,096 entries, and are estimates, since the SRAM views
are typical only. The lane's drop is 0.79% on VDD and 0.75% on VSS, as on
R28, at the record FIFO macro's node, whose current does not change with
the workload. The lane's full-load power rose from R28's 95.47 mW to
97.46 mW, of which 1.97 mW in the standard cells.

The run was made again at ``e9473cc`` with ``--record`` on cores 12 to 14,
which wrote the lane's row of ``runs/signoff.csv`` from R40's figures. It
gave SIGNOFF OPEN: 26 checks passed and ``slack`` open on its pending row.
