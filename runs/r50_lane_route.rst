.. =============================================================================
.. r50_lane_route.rst : the lane laid out with split buffers sized for load
.. =============================================================================

================================================
R50 Lane Route with Split Buffers Sized for Load
================================================

1 Run
-----

The lane of ``5ab0b13`` laid out again from synthesis with the flow of
``de341e3``, in which the repair stage after the tree gives each split
buffer of a scattered leaf the smallest of BUFx4, BUFx8 and BUFx12f that
keeps the slew at its clock pins under 60 ps at the slow corner on
placement estimates. The build cache was empty, so every stage ran, with
the command of ``make signoff`` for the lane's build (``make
signoff-lane-build THREADS=4 LANE_THREADS=8``, cores 0 to 7). The sign-off
run, ``signoff run signoff/pcu_lane.toml -j 4 --record`` on cores 0 to 7,
ran at ``de341e3`` and rewrote the lane's row of ``runs/signoff.csv``.

2 Tree
------

The tree's split step gave 42 clusters a BUFx4 each, as in R46. The repair
stage read their slews in a session of its own on the written tree and
made five of them BUFx8:

==============  ======  ===============  ===============  ============
Buffer          Pins    Slew as BUFx4    Cell             Slew at TT,
                        (SS, estimate)                    routed (ECO)
==============  ======  ===============  ===============  ============
clksplit_37     29      81.8 ps          BUFx8            45.8 ps
clksplit_6      15      78.1 ps          BUFx8            47.2 ps
clksplit_35     21      67.0 ps          BUFx8            33.1 ps
clksplit_3      6       62.8 ps          BUFx8            under 31 ps
clksplit_24     6       60.4 ps          BUFx8            32.9 ps
==============  ======  ===============  ===============  ============

The worst split slew after sizing is 51.6 ps at the slow corner on
estimates. The routed figures come from the ECO's database with its SPEF at
TT, read by a script outside the flow; the largest split slew there is
47.2 ps, against R48's 61.0 ps behind ``clksplit_37`` as a BUFx4.

The first form of the step sized the buffers in the tree's own session and
read ``clksplit_37`` at 47.4 ps, so it kept a BUFx4; a session that read the
written tree gave 81.8 ps. A second form, in the repair stage's session,
read all slews right before its first change and then kept three buffers'
old slews through two larger cells. The committed form reads the slews in
a separate session (``flow/common/split_slews.tcl``) on the database as it
stands, before each pass.

3 Stages
--------

At SS and FF in ``func``, from the stage logs:

==============  =============  ============
Stage           Setup, SS      Hold, FF
==============  =============  ============
Tree repair     +1.0 ps        +6.8 ps
Global route    +17.7 ps       +10.4 ps
Final           -23.0 ps       -3.6 ps
ECO             +7.7 ps        +5.3 ps
==============  =============  ============

The global route had no overflow. The detailed route converged to no fault
in ten passes (18,555, 3,419, 2,670, 147, 46, 13, 6, 5, 5, 0) in 2 h 30 min
at eight threads, 20.7 GB at its peak; the last five faults, three metal
spacings to the supply straps on M2 and M3 and one spacing and one cut
spacing on a gated clock net at M5 and V4, held for three passes. No
antenna violation. The ECO's clock step found no clock driver over 58 ps
at TT; it made 25 threshold swaps for setup and hold (hold in four rounds:
5, 4, 1 and 0 swaps) and gave ``place7182`` its SLVT flavour for 329.2 ps
of slew, which left 325.9 ps.

4 Sign-off
----------

SIGNOFF FAIL, 25 checks passed, among them ``slack``, ``drc``, ``lvs``,
``grid``, ``routing``, ``rtl``, ``macros``, ``ir``, ``power``,
``gatesim``, ``bench`` and ``mutants``. The run took 2,359 s.

================  ===========  ===============
Figure            R48          R50
================  ===========  ===============
Setup, SS         +6.0 ps      +7.7 ps
Hold, SS          +16.9 ps     +16.9 ps
Hold, TT          +9.6 ps      +10.4 ps
Hold, FF          +4.9 ps      +5.3 ps
Port skew, SS     29.5 ps      29.2 ps
Clock slew, TT    61.0 ps      47.2 ps
Worst slew, SS    278.5 ps     320.8 ps
Worst slew, FF    not given    326.0 ps
IR drop, VDD      0.79%        0.79% (5.50 mV)
Power, full load  97.17 mW     97.16 mW
Wire              546,507 um   547,235 um
Cell area         7,010.8 um2  7,006.6 um2
================  ===========  ===============

``clocks`` passes every item: clock slew 47.2 ps at TT at
``u_core.u_post.radius_count_q[3]`` (0 of 7,428 pins over), port skew
29.2 ps at SS. It fails only on its pending row, which said that the
clock slew was missed, and the row is removed. Hold at FF is 5.3 ps, over
the 5 ps that flat timing needs inside the lane. Power and IR drop are
estimates on the typical-only SRAM views.

The one open check is ``electrical``:

.. code-block:: text

   slew/func/SS  3 pins over; worst _33947_/A1 0.3208 ns (at most 0.32)
   slew/func/FF  9 pins over; worst _33947_/A1 0.326 ns (at most 0.32)

(the same in ``shift`` and ``bist``; 316.7 ps at TT). Every pin over is a
load of ``net7182``, which the placement buffer ``place7182`` drives to 55
loads, 60.9 fF at FF of which 33.4 fF is wire, from an input slew of
138.0 ps at SS. The global route repairs slew with a 30% margin on its
estimated wires, and the routed wire of this net came out slower, as that
of ``place7171`` did in R46 (328.9 ps). A faster flavour of the driver
gained 3.3 ps; the net needs a buffer, which the routed lane takes only
with another detailed route. It stands in ``signoff/pending``.

5 Not done
----------

The lane's own checks (scan, power runs, march IR) and the top on R50's
views were not run. The top's tree and global route were started on R50's
views beside the sign-off run, and were stopped unfinished. R49, on R48's
views, stays the latest top.
