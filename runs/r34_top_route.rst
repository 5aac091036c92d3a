.. =============================================================================
.. r34_top_route.rst : the top routed clean on the south pin fix
.. =============================================================================

======================================
R34 Top Routed Clean on the Pin Fix
======================================

1 Run
-----

R33's tree database (RTL of ``572a963``, floorplan of ``fc61172``, tree of
``132b0e0``) with its 126 south pins moved to the places that the floorplan
script of ``656e97f`` gives them, off the M5 tracks within 0.072 um of the
core's strap pairs. The largest move was 0.96 um. The design is therefore
that of ``656e97f``, reached without placing it again. Global route ran on
eight threads and detailed route on twelve (cores 0 to 11) with the flow's
targets in ``build/top_r34``, with make told not to rebuild the tree.

2 Routing
---------

Global route left no overflow. At the busiest cut (x = 490 um, 2,595 nets)
M4 carried 51.0%, M6 59.5% and M2 34.9% of their tracks, and M6 peaked at
60.9% at x = 475 um.

The detailed route converged in six passes, in 1 h 42 min (17 h 05 min of
CPU time, 21.4 GB at its peak), with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25536.
   [INFO DRT-0199]   Number of violations = 4323.
   [INFO DRT-0199]   Number of violations = 2993.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

R32 ended at 4 faults after 15 passes, all M5 spacing between three south
pins and a strap pair. With the pins off those tracks none is left.

3 Timing
--------

The final stage's reports, with extracted parasitics:

=================  ==========================  ==========================
Figure             R32                         R34
=================  ==========================  ==========================
Setup, SS, func    -146.4 ps (TNS -55.2 ns)    -130.4 ps (TNS -18.6 ns)
Hold, SS, func     -81.2 ps                    -62.4 ps (TNS -6.9 ns)
Hold, FF, func     -64.3 ps                    -30.5 ps (TNS -0.5 ns)
=================  ==========================  ==========================

The worst hold misses at SS run from the lanes' outputs into the merge's
and the response switch's input registers (``u_lane5/sv_data[8]`` into
``u_merge.g_lane[5].beat1[8]``, -62.4 ps). The lane's pin is clocked at
298.4 ps and the capture register at 986.4 ps, so the 5% derate on both
sides of an uncommon path of about a nanosecond outweighs the hold buffer
already there. Global route repairs setup only, because its hold repair
once stopped for twenty minutes on an input port, so these misses grow
between the tree stage (-34.1 ps) and the route (-62.8 ps).

4 Sign-off and own checks
-------------------------

The sign-off runs ran from a worktree at ``656e97f`` with a variant of the
top's configuration that names R34's databases, in three groups side by
side. drc sampled 766 of the die's 3,828 windows in 1 h 33 min on six
cores and found no marker in a judged rule (490,494 markers in the 18 rules
that stock blocks break too). lvs traced every pin with no short and no
open, where R32 had one short at two south pins.

=================  ================================================
Check              R34
=================  ================================================
drc                pass, 3 of 3 items
lvs                pass, 7 of 7 items
placement, grid    pass
structure, equiv   pass
crossings, power   pass (power 779.97 mW for the whole design)
routing, macros    pass, in a second run
electrical         pass, in a second run
slack              fail, 41 of 54 items, in a second run
ir                 fail: 5.016% on VDD at u_lane0 (104.166, 79.737),
                   4.6526% on VSS, at the lanes' single nodes
=================  ================================================

The layout group was killed for lack of memory during its routing check,
and the timing group's STA session for ``bist`` at SS was killed the same
way, so routing, macros, slack, clocks, electrical, parasitics and corners
gave no verdict in these runs. Run again on their own, routing passes (6 of
6 items, 1,634,300 um of wire) and so do macros (7 of 7). So do
electrical (19 of 19; worst slew 288.4 ps at SS), parasitics and corners.
slack passes 41 of 54 items:

.. code-block:: text

   fail setup/func/SS: -0.10704 ns, rx_addr[3]$_DFF_P_/QN to u_lane7/rx_addr[3];
        622 of 28135 endpoints miss, by 17.97 ns in all
   fail output_setup/func/SS: -0.13004 ns, u_xbar_rsp.st_data[728]$_DFF_P_/QN to scan_out[1]
   fail hold/func/SS: -0.062409 ns, u_lane5/sv_data[8] to u_merge.g_lane[5].beat1[8]$_DFF_P_/D;
        347 of 27104 endpoints miss
   fail hold/func/FF: -0.030473 ns, u_xbar_rsp.st_target[9]$_SDFF_PP0_/QN to
        u_xbar_rsp.st_valid[0]$_SDFF_PN0_/SI; 111 of 27104 endpoints miss

The clocks check had no verdict when the run was stopped at the landing. The project's own checks on the final
netlist pass: scan through 17 chains of 71,409 flops, the MBIST march
through the TAP in five runs, no SRAM enable beyond the port accesses in
the three workloads, no control output unknown after reset, clock gating
94.91% and SLVT 8.50% of the top's cells, and ``check-partitions``. Flat
timing fails in every session: setup -210.2 ps at SS in ``func`` and
``bist`` at the ``scan_out`` ports, hold -91.9 ps at SS and -37.2 ps at FF.

5 Port registers
----------------

On the global-route database the 522 west input registers lie within
-17.9 and +5.4 ps of the mean clock arrival at SS (971.4 ps), the east
input register at +3.0 ps and the 197 east output registers within -2.4
and +12.8 ps. The one outlier is ``u_dealer.rs_ready_q``, 188.0 ps after
the mean, at the end of ten repeaters from a leaf in the spine to the west
edge. A tree step that moves such a register to the nearest leaf at the
mean was written and not yet run to its end.
