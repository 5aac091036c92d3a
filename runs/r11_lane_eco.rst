.. =============================================================================
.. r11_lane_eco.rst : lane ECO on the routed database and sign-off
.. =============================================================================

=====================================
R11 Lane ECO and Sign-off
=====================================

1 Run
-----

``make lane-eco lane-views`` with eight threads pinned to eight cores, on the
R08 database (lane RTL of commit ``d02a7b4``) and the ECO script of commit
``1acba63``. Then ``signoff run signoff/pcu_lane.toml -j 7`` on the ECO's
database, once to read it and once with ``--record``. The SRAM views are
typical-only, so every figure on an SRAM path is an estimate.

2 Cause and fix
---------------

In R08 the ECO's detailed route stopped on DRT-1231 at
``u_core.u_array.g_unit[3].u_fma.field_q[4]/SE``, a pin of a cell that the
repair had not touched. Its wire had been kept, and a resized neighbour had
taken its access point. The ECO now also releases the nets of every cell
within 1 um of a changed cell, and should a pin still lack access, it reads
the pin from the router's message, releases that net and routes again, three
attempts at most. The first attempt routed clean:

.. code-block:: text

   eco: 9946 nets rerouted, 799 of them on changed cells
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:20:53, elapsed time = 01:39:00

The repair itself is unchanged: 37 buffers in 35 nets for slew, 72 cells
resized for setup and 112 hold buffers. Detailed routing took 99 minutes,
nearly as long as the first full route (106 minutes), because the router
sweeps the whole block in every iteration.

3 Results
---------

The table below compares the sign-off figures of the lane before and after
the ECO.

==============================  ===================  ===================
Figure                          R08 (6_final)        R11 (6_1_eco)
==============================  ===================  ===================
Setup WNS, SS, func and bist    -76.4 ps             -38.6 ps
Failing setup endpoints         64                   24
Hold WNS, FF                    -2.2 ps              +0.3 ps
Slew pins over 320 ps, SS       380 (827.8 ps)       36 (363.3 ps)
Clock slew at TT                92.3 ps (14 pins)    100.2 ps (21 pins)
Router and drc faults           0                    0
Cell area                       6,654.2 um2          6,670.1 um2
Verdict                         OPEN                 OPEN
==============================  ===================  ===================

The worst setup path now starts in the post-processing stage, and most of
its deficit is clock skew. The launching register is clocked 79 ps later
than the capturing one:

.. code-block:: text

   528.4  clock network delay   u_core.u_post.magnitude_q[0][3]/CLK
    48.1  place7170/Y           (BUFx8, 44 loads)
   225.6  _54849_/Y             (OR4x2)
  1409.4  u_core.u_post.rows_b_q[7]/D arrival
   449.1  clock network delay   capture, slack -38.6 ps

Sign-off passes lock, size, structure, placement, grid, crossings, design,
lvs, parasitics, corners, macros, routing, bench, power, coverage,
constrained, exceptions, sdc, gatesim, ir and drc. It leaves equiv
(1 register), rtl (41 registers), slack, clocks and electrical open, each
with its row in ``signoff/pending``.

4 Not checked
-------------

The equiv point ``u_core.u_array.g_reg[110].data[0]`` was followed as far as
its D input, which is the same net (``_08584_``) in the synthesized and the
routed netlist. The cone behind it was not compared. The skew between the
post-processing registers and the clock slew at ``u_cb.request_valid`` were
not worked on. The lane's views were written from the ECO's database, but the
top in R12 was placed on a copy of the R08 views, whose pins equal these.
