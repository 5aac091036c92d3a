.. =============================================================================
.. r45_top_route.rst : the top of the assertion repair routed on R44's lane
.. =============================================================================

============================================
R45 Top of the Assertion Repair on R44's Lane
============================================

1 Run
-----

The top's stages of ``make signoff`` by hand, with the settings of
``SIGNOFF_MAKE`` in the Makefile, on the RTL of ``4f87566``: R43's
synthesis and placement (42,945 cells with the lanes aside, 13,364 flops,
on the working view of R42's lane floorplan, whose outline and pins R44
keeps), then the tree, global route, detailed route, final stage and
hand-off on R44's lane hand-off views. The tree and the first global route
ran at ``27c0961``, the global route that was kept and every stage after it
at ``81cf980``.

2 Tree
------

The tree stage ran on cores 8 to 14 with seven threads. Its delay cells
brought the top's registers within 26.3 ps of each other between the
fifth and 95th percentile at SS on placement estimates (mean 895.4 ps), and
it ended at:

.. code-block:: text

   stage slow   setup worst    -75.3 ps  total   -11357.5 ps
   stage slow   hold  worst    -86.8 ps  total     -963.7 ps
   stage fast   hold  worst    -77.7 ps  total    -3431.4 ps

3 Global route
--------------

The first global route, with the flow of ``27c0961``, ended at -167.3 ps
of setup at SS (TNS -27.5 ns) and -26.3 ps and -48.4 ps of hold at SS and
FF. Its setup repair had reached -66.3 ps. Its hold repair stopped after
96 buffers with ``u_dealer.deal_data[57]/SI`` at -53.3 ps, and the last
slew and wire repair then cut the wires that the setup repair's buffers
drove: in the same stage of a trial on R43's placement (the tree of
``91a3e86`` on R42's hand-off views), four of its buffers stood on the
worst path, from the dealer's read pointer into its dealt record, with
150.7 ps of cell delay among them.

From ``81cf980`` the stage repairs setup and hold once more after that
last repair, and gives any SI pin still under the hold margin delay cells
on its own net. On the same tree:

========================  =============  =============  =============
Step                      Setup, SS      Hold, SS       Hold, FF
========================  =============  =============  =============
Route, before repair      -127.2 ps      -98.1 ps       -92.6 ps
First setup repair        -66.3 ps
First hold repair                        -53.3 ps (worst corner, 96 buffers)
Second setup repair       -94.3 to -37.8 ps
Second hold repair                       -6.0 ps (worst corner, 134 buffers)
SI delay cells            2 pins, 2 cells
Routed again              -72.7 ps       -5.9 ps        -1.0 ps
========================  =============  =============  =============

The setup TNS at the end is -8.2 ns. The second hold repair mended the SI
pin on which the first had stopped, once setup on its shared buffer had
been repaired. The route has no overflow, and the spine check passes (M4
54.0% and M6 59.3% at the busiest cut).

4 Detailed route and final stage
--------------------------------

The detailed route ran on all fifteen cores with fourteen threads. It
converged in seven passes in 58 min (11 h 18 min of CPU time, 21.7 GB at
its peak), with 1,585,075 um of wire and no antenna violation:

.. code-block:: text

   pass   faults   minutes
   1      25,983   16
   2       4,405   22
   3       2,937   12
   4          86    7
   5           9    1
   6           9    0
   7           0    0

The machine's least free memory during the route, sampled every 30 s, was
26.2 GB. The final stage compared the lane in the database with the
hand-off abstract before and after the route (``view_match: outline,
pins and obstructions agree``). Its reports, with extracted parasitics on
R44's views:

=====  ==================================  ==========================
Mode   SS                                  FF
=====  ==================================  ==========================
func   setup -59.0 ps (TNS -1.9 ns),       setup +16.4 ps,
       hold -33.1 ps (TNS -2.1 ns)         hold -10.0 ps
shift  setup +529.5 ps, hold -4.7 ps       setup +678.0 ps,
                                           hold -11.9 ps
bist   as func                             as func
=====  ==================================  ==========================

The highest slew is 285.07 ps at ``u_lane5/rr_data[127]``, under the
320 ps limit. The latest clock pin of ``clk`` is still
``u_dealer.rs_ready_q`` at 1,115.5 ps at SS.

5 Sign-off
----------

``signoff run signoff/bosham_pcu.toml -j 12 --record`` at ``81cf980`` on
cores 0 to 11, with the lane's run of R44 in ``build/signoff/pcu_lane``.

.. code-block:: text

   PASS  lock          2 of 2      PASS  size          2 of 2
   PASS  design       14 of 14     PASS  structure     7 of 7
   PASS  equiv         6 of 6      PASS  bench        16 of 16
   PASS  coverage      3 of 3      PASS  gatesim      22 of 22
   PASS  mutants       2 of 2      PASS  rtl           6 of 6
   PASS  crossings    10 of 10     PASS  drc           3 of 3
   PASS  power         4 of 4      PASS  lvs           7 of 7
   PASS  grid          7 of 7      PASS  placement     4 of 4
   FAIL  ir            0 of 2      FAIL  macros        7 of 8
   PASS  parasitics    3 of 3      FAIL  electrical   19 of 20
   OPEN  slack        50 of 63     PASS  corners      14 of 14
   PASS  constrained  26 of 26     OPEN  clocks       24 of 33
   PASS  exceptions    3 of 3      PASS  sdc          34 of 34
   PASS  routing       6 of 6      FAIL  levels        1 of 2
   PASS  goals         3 of 3      FAIL  record        0 of 1
   SIGNOFF FAIL bosham_pcu (not signed off): 23 passed; failed: macros, ir,
   electrical, levels, record; open: slack, clocks

The run took 6,960 s. ``macros``, ``electrical``, ``levels`` and ``record``
fail only on their pending rows, under which nothing fails any more, and
the rows were removed. The run wrote the top's row of
``runs/signoff.csv``.

In ``macros`` the lane in the top's
database matches the hand-off abstract, and the worst slew is 285.1 ps at
``u_lane5/rr_data[127]`` at SS. The slack check, at SS in ``func`` and
``bist``:

.. code-block:: text

   setup         -59.0 ps  u_xbar_rsp.st_valid[0] to rr_data[968], 145 endpoints
   output setup  -48.0 ps  u_xbar_rsp.st_data[625] to scan_out[1], 8 of 251
   hold, SS      -33.1 ps  u_lane5/rp_data[74] to u_xbar_rsp.st_data[714], 169
   hold, TT       -4.7 ps  u_lane1/rp_data[0] to u_xbar_rsp.st_data[128], 14
   hold, FF      -10.0 ps  u_merge.g_station[2].slot_data[106] to rx_data[494]/SI, 50

The ``ir`` check reads 6.40% on VDD (44.8 mV at ``u_lane0``, near the
lane's centre) and 6.04% on VSS at ``u_lane4``. Its script gives each lane
the 96.95 mW of the lane's own run as one instance's power, drawn at the
lane's supply pin shapes. R41's ``ir`` check, which passed at 0.48%, had
given each lane 0 W. The project's split-strap run (``make top-ir-split``)
stands in for it and was not run on R45.

6 Own checks
------------

On cores 12 to 14 beside the sign-off run, on R44's views and R45's final
database and netlist:

.. code-block:: text

   check-partitions      passed   lane 53.2%, channels 10.692 um, no logic cell in them
   check-final-netlists  passed   gating lane 99.31%, top 94.84%; SLVT 4.12%, 7.78%, 4.71% in all
   check-reset4          passed   no control output unknown after reset, both TAP orders
   check-scan            passed   lane 2 chains of 3,712; top 17 chains of 72,611 flops
   check-mbist           passed   5 of 5 runs
   check-sram-enable     passed   7,168, 0 and 1,152 reads in 96 macros, no extra enable
   check-flat-timing     failed   0 of 6 sessions

Flat timing, in ps:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
   func   SS        -110.4    -2319.8     -66.1   -9477.5
   shift  SS         +97.2        0.0     -66.1   -9429.6
   bist   SS        -110.4    -2319.8     -66.1   -9477.5
   func   FF         +14.8        0.0     -18.5    -427.4
   shift  FF        +435.3        0.0     -18.5    -427.4
   bist   FF         +14.8        0.0     -18.5    -427.4

The worst setup is at the ``scan_out[1]`` port, and the worst hold paths
run from the lanes' outputs into the response switch's stations
(``u_xbar_rsp.st_data[714]``, -66.1 ps), the merge's beat registers
(-57.8 ps) and the request switch (-57.2 ps).

The six power runs (``make power-runs``) and ``make check-power-ratios``
were not run on R44 and R45; the power figures of the README stay those of
R40 and R41. ``make check-bad-inputs`` was not run again, since no check's
script changed since its last run at e9473cc.

The ``clocks`` check: port skew 185.7 ps at SS against 46.9 ps, worst at
``u_dealer.rs_ready_q`` (1,048 ps against the mean of 862 ps), with 5 of
754 port registers over at SS and 2 at TT and FF; clock slew 64.5 ps at TT
against 60 ps at 7 of 13,380 clock pins.

7 Not done
----------

No ECO stage runs on the routed top. ``make top-ir-split`` and the power
runs were not run on R45, and ``make check-bad-inputs`` was not run again.
