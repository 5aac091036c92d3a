.. =============================================================================
.. r36_top_rtl.rst : the top on the station, counter and switch RTL
.. =============================================================================

==============================================
R36 Top on the Station, Counter and Switch RTL
==============================================

1 Run
-----

``make top-cut`` with ``TOP_DIR=build/top_r36 TOP_CPUS=12-14 THREADS=3``
and ``LANE_PLACE_VIEWS`` set to R28's lane views, from synthesis, at
``b825f3f``. The RTL takes three changes, each from R33's reports
(global-route database, SS):

=============================  ==========================  =========================================
Change                         R33 miss                    Cause
=============================  ==========================  =========================================
Record and camera stage        -128.1 ps, 82 endpoints at  One register drove all eight lanes, so
copied per column              ``u_lane7/rx_*``,           the far column's inputs crossed 600 um
(``03c0408``)                  -125.2 ps at ``u_lane3``    after it
Merge counters split by        -86.1 ps at                 One gate for readers at both ends, cloned
reader (``280a116``)           ``clone_1_u_merge           by the tree builder, its enable logic 777
                               .u_count_icg``              um from the clone
Request switch with shallow    -122.0 ps at ``ls_index``,  21 logic levels in cycle 2, with the
arbitration (``b825f3f``)      -103.7 ps at the fills      owner decode after the station register
=============================  ==========================  =========================================

R35, on the first change alone, was stopped in its tree stage when the
other two had landed, so it gave no figure.

2 Result
--------

Synthesis gives 43,240 cells against R33's 41,172, of which 543 are the
column stations' flops. At each stage, against R33 (same flow and lane
views; SS unless marked):

=================  ============================  ============================
Stage              R33                           R36
=================  ============================  ============================
Tree               -133.6 ps (TNS -48.3 ns),     -151.6 ps (TNS -46.1 ns),
                   hold at FF -22.9 ps           hold at FF -69.3 ps
                                                 (TNS -10.9 ns)
Global route,      -190.4 ps (TNS -99.3 ns)      -210.8 ps (TNS -77.0 ns)
before repair
Global route,      -222.2 ps (TNS -39.1 ns),     -192.6 ps (TNS -34.7 ns),
after repair       hold -63.7 / -33.7 ps         hold -69.4 / -68.5 ps
                                                 (TNS -4.6 / -7.6 ns)
Busiest cut        x = 490 um, M4 51.2%,         x = 480 um, M4 49.7%,
                   M6 59.7%                      M6 57.0%
Highest M6         61.6% (x = 485 um)            59.5% (x = 500 um)
=================  ============================  ============================

The hold figures are SS and FF. Global route left no overflow. The setup
classes of the global-route database (global-route parasitics, endpoints
under -50 ps):

.. code-block:: text

   -192.6   43  u_dealer.credit[*]          lane credits into the dealer
   -147.1  176  rr_data[*]                  response port registers
   -136.9    1  u_dealer.rx_enable_q
   -114.3   27  ls_index[*]                 request switch to the lanes
   -103.4    4  frames_total[*]
   -103.2    2  u_dealer.west_fill[*]
    -73.4  119  u_dealer.deal_data[*]
    -57.0    8  rx_data[*]

The record bus into the far lanes, R33's worst class, has left the list,
and so have the request switch's fills (one endpoint at -64.3 ps) and the
merge's count gate. ``ls_index`` has 27 endpoints under -50 ps against 64.
The dealer's credit counters, which take every lane's ``rx_credit`` at the
west end in one cycle, now lead.

Hold at FF after the tree is worse than R33's: the tree stage's repair put
in 2,062 hold buffers against 832 and left -69.3 ps (TNS -10.9 ns). Among
the misses are the column stations' paths into the lanes beside them
(``rx_data``, ``rx_addr``, ``rx_valid``), which are now short, and the
response port registers into the lanes (``u_lane*/rr_data``). The stage
register of merge station 2 is clocked 224 ps after the registers that
feed its scan input, because its gate's clock pin took a delay cell in the
branch balance although the gate's own subtree then adds 173 ps. The root
balance ended with the lanes' registers 14.7 ps after the top's, since its
third pass put a 25 ps step on the lanes for a 12.9 ps difference. These
were read on the tree database and not yet fixed.

.. image:: img/bosham_pcu_r36_congestion.png

The congestion picture of the spine at global route, reduced by
``scripts/shrink_png.py``.
