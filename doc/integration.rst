.. =============================================================================
.. integration.rst : notes for placing Bosham-PCU in the SoC
.. =============================================================================

===============================
Bosham-PCU Integration Notes
===============================

-----------------------------------------------------------------------------
1 Design
-----------------------------------------------------------------------------

Bosham-PCU is delivered as one hard macro, ``bosham_pcu``, that contains
eight placements of the hardened lane ``pcu_lane`` and the spine logic. It
sits between the record source at its west edge and the binning unit at its
east edge, with APB, TAP, scan, clock and reset pins on its south edge. Its
ports, formats and registers are given in the Bosham-PCU Interface, and its
design in the Bosham-PCU Specification.

-----------------------------------------------------------------------------
2 Clocks
-----------------------------------------------------------------------------

The block needs the three clocks below. They are asynchronous to each other,
and every crossing inside the block is synchronized.

=============  ============  ==========  ===============================================
Clock          Frequency     Shift       Source
=============  ============  ==========  ===============================================
``clk``        1066.7 MHz    100 MHz     LPDDR5X-8533 command clock, shared with the
                                         fabric
``apb_clk``    200 MHz       100 MHz     APB clock of the control bus
``tck``        25 MHz        25 MHz      Test clock from the SoC's TAP controller
=============  ============  ==========  ===============================================

Jitter and skew at the ``clk`` pin must fit in the block's uncertainty of 28
ps for setup and 10 ps for hold. The external budgets at the pins are given
below, counted from the mean clock arrival at the block's port registers.

===================  ======  ==================================================
Interface            Edge    External delay, in and out
===================  ======  ==================================================
Record stream        west    420 ps
Link to binning      east    610 ps
APB, TAP and scan    south   Half the period of their clock (``tdo`` from
                             the falling edge of ``tck``)
===================  ======  ==================================================

-----------------------------------------------------------------------------
3 Resets
-----------------------------------------------------------------------------

The block has two reset pins, both asserted asynchronously and released
inside the block through synchronizers. They can be asserted in any order
and alone. The SoC must hold each for at least the length below, with the
listed clocks running.

===============  ====================================  ==========================
Reset            Minimum length                        Clocks that must run
===============  ====================================  ==========================
``rst_n``        32 ``clk`` cycles                     clk, apb_clk
``apb_rst_n``    4 ``apb_clk`` cycles                  apb_clk, clk
===============  ====================================  ==========================

The ``rst_n`` length assumes an ``apb_clk`` of at least 110 MHz. The lengths
are derived in the Bosham-PCU Specification, section 6, which also says what
a reset of one domain alone clears. After ``rst_n`` the camera must be
committed again and the codebooks are kept.

The TAP has no reset pin. It is reset by five ``tck`` cycles with ``tms``
high. ``tck`` may stay stopped in a product, and no core or APB behaviour
depends on the TAP's power-up state. ``rst_n`` clears the TAP's MBIST start
bit, even with ``tck`` stopped, and leaves the TAP controller and its
instruction as they are, so the TAP may be reset before ``rst_n``, after it
or never.

-----------------------------------------------------------------------------
4 Link to the binning unit
-----------------------------------------------------------------------------

The link is credit based. After reset the block holds 16 credits, sends a
beat only while it holds one, and takes one credit back for each cycle in
which ``lk_credit`` is high. Neither end can recover credits that are in
flight when only one of them is reset, so the binning unit's end of the link
must be reset with ``rst_n``. Its end must meet the rules below.

* Its receive buffer has room for 16 beats when ``rst_n`` ends.
* ``lk_credit`` is low from the end of its own reset pipeline until ``rst_n``
  ends, and is never high for a beat received before the reset.
* Its reset completes within the 32 ``clk`` cycles of the minimum ``rst_n``,
  or the SoC holds ``rst_n`` longer.
* It never returns more credits than the beats it has received.

-----------------------------------------------------------------------------
5 TAP and IDCODE
-----------------------------------------------------------------------------

The TAP follows IEEE 1149.1 with BYPASS, IDCODE and MBIST instructions
(Bosham-PCU Interface, section 11). It can be placed on the SoC's TAP chain
or behind a TAP linking module. The IDCODE is 0x1B05_C001, with the fields
below.

===========  ==========  ============  =====================================
Bits         Field       Value         Note
===========  ==========  ============  =====================================
31:28        Version     0x1
27:12        Part        0xB05C
11:1         Maker       0x000         Set to the SoC's JEDEC code through
                                       ``IDCODE_VALUE`` in ``pcu_pkg``
0            Fixed       1
===========  ==========  ============  =====================================

The length of a march and the IR check that it needs are given in the
Bosham-PCU Specification, section 10.

-----------------------------------------------------------------------------
6 Scan
-----------------------------------------------------------------------------

The block has 17 scan chains. Chains 0 to 15 are on ``clk``, each holding one
lane chain and a share of the top's core flops. Chain 16 holds the APB
flops. The TAP flops and the reset synchronizers are not scanned. In shift
mode ``scan_en`` and ``test_mode`` are both high and ``clk`` and ``apb_clk``
run at 100 MHz. A lockup latch is placed where a chain leaves a lane, so the
chains can be shifted with the two clocks skewed as delivered. The chain
lengths are set at scan insertion and recorded in the runs table.

==========  ======================  ==============
Chain       Ports                   Clock in shift
==========  ======================  ==============
0 to 15     ``scan_in[15:0]``,      ``clk``
            ``scan_out[15:0]``
16          ``scan_in[16]``,        ``apb_clk``
            ``scan_out[16]``
==========  ======================  ==============

-----------------------------------------------------------------------------
7 Bumps and power
-----------------------------------------------------------------------------

Power comes from VDD and VSS bumps over the whole die, on M9, in one array
at a 50 um pitch that both rails share in a checkerboard. The array is
centred on the die. Taking the die's lower-left corner as the origin, the
bump at column i and row j sits at (32.702 + 50 i, 16.405 + 50 j) um, for i
from 0 to 16 and j from 0 to 8, and carries VDD where i + j is even and VSS
where it is odd. On the die of 865.404 x 432.810 um that gives 153 bumps,
77 on VDD and 76 on VSS. ``make top-bumps`` writes
their feed points on the M9 straps from the top's floorplan. M8 and M9 carry the top's grid,
and the block routes signals on M1 to M7 only.

The block's static IR drop is held to 2.4% of the supply at full-load power,
split 1.6% at the top and 0.8% in a lane. The SoC's own drop up to the bumps
is outside that budget. The table gives the figures measured on the array
above, on the lane of run R40 and the top of run R41 (``make signoff``,
``make top-ir-split`` and ``make march-ir`` at commit e9473cc), all
estimates on the typical-only SRAM views. The full-load workload draws its
indices at random over all 4,096 entries of each codebook.

=================================  ==========================  ============
Case                               Drop                        Limit
=================================  ==========================  ============
Lane at full load                  0.79% on VDD, 0.75% on VSS  0.8%
Top at full load, routed           1.08% on VDD, 0.74% on VSS  1.6%
Both levels, summed                1.87% on VDD, 1.49% on VSS  2.4%
Lane in the march, one SH macro    2.29% on VDD, 2.25% on VSS  0.8%
at 128 mW
Top in the march, each lane at     1.74% on VDD, 1.24% on VSS  1.6%
203.41 mW
=================================  ==========================  ============

The top's figures come from runs in which each lane's M6 supply straps are
cut into 2.7 um pieces of the same metal (``make top-ir-split``), because
the sign-off IR check draws a hardened block's whole current at one node
for each supply pin shape. The top's march run takes its own cells at
full-load power, more than the march draws there. The sum adds the lane's
worst node to the top's, although they are not at the same place. The
march misses the lane's limit and, on VDD, the top's.

-----------------------------------------------------------------------------
8 Views delivered
-----------------------------------------------------------------------------

The views below are built from a clean checkout by ``make handoff``.
``make signoff`` rebuilds every level, the views included, and runs the
sign-off checks. The lane's views are written into ``build/pcu_lane/views/``
from its database after the threshold-swap ECO (``6_1_eco``), each Liberty
view in a session with its corner alone. The lane's abstract blocks M1 to
M5 over the whole lane and M6 between its supply straps. The top's views
are written the same way into ``build/bosham_pcu/views/`` from its final
database. The lane of the current RTL (run R44) is signed off. The routed
top of the current RTL (run R45) misses setup by 59.0 ps and hold by
33.1 ps at SS, so the top's views are not signed off.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 Layout of ``bosham_pcu`` with the eight lanes
LEF                 Abstract with pins on the west, east and south edges
                    and routing obstructions
Liberty             Timing model at SS 0.63 V 100 C, TT 0.7 V 25 C and FF
                    0.77 V 0 C
Netlist             Verilog after scan insertion and any ECO
SPEF                Extracted parasitics for each corner
SDC                 Constraints for the modes ``func``, ``shift`` and ``bist``
==================  ==========================================================

Every figure that rests on the SRAM views is an estimate, because the kit
ships those views at a typical corner only and they carry a 10% derate.
