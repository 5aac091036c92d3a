.. =============================================================================
.. r46_lane_route.rst : the lane of the c11 repair routed, sign-off missed
.. =============================================================================

=====================================
R46 Lane Route of the c11 Repair
=====================================

1 Run
-----

The lane's stages from synthesis to the hand-off views, with the settings
of ``make signoff`` (``THREADS=4 LANE_THREADS=8``, cores 0 to 7), on the RTL
of ``5ab0b13``, whose lane program carries w = S T0' at 2^-1 and c11's
inner sums at 2^-2. Only the scale fields of ``rtl/lane_sched_pkg.sv``
differ from R44's RTL (``4f87566``), but they are constants that synthesis
folds, so the netlist differs (36,051 cells against 36,046) and the lane was
laid out again from synthesis. The flow is that of ``3651aba``. The stages
up to the detailed route ran inside ``make signoff``; the final stage, the
threshold-swap ECO and the views ran by hand with the same settings, and
the sign-off run, ``signoff run signoff/pcu_lane.toml -j 3 --record`` on
cores 0 to 7, at ``3651aba``.

2 Stages
--------

At SS in ``func``, from the stage logs:

==============  =============  ============
Stage           Setup (ps)     Hold (ps)
==============  =============  ============
Global route    -14.7          +10.7 (FF)
Final           -4.4           -9.2 (FF)
ECO             -4.4           -9.2 (FF)
==============  =============  ============

The global route had no overflow; its setup repair left two endpoints
under its 20 ps margin, at the enable of the record capture gate
(``u_rx.u_capture_gate``), whose input comes from the ``rx_valid`` port
and whose clock arrives 227 ps ahead of the clock latency that the port's
budget refers to. The sign-off run's worst setup is +6.4 ps at SS, and it
does not report this gating check. The detailed
route converged to no fault in eight passes (18,378, 3,631, 2,707, 99, 15,
14, 14, 0) in 1 h 36 min at eight threads, 21.3 GB at its peak, with
553,226 um of wire (R44: 513,409 um) and no antenna violation. The cell
area is 7,135 um2 (R44: 6,857 um2), 54.0% of the partition.

The ECO's clock step gave ``clksplit_6``, ``clksplit_24`` and ``clksplit_37``
their SLVT flavour for 61.3, 71.0 and 59.4 ps of clock slew at TT, and its
setup step made ten threshold swaps. Its hold step found 17 endpoints under
its margin and no swap for any of them.

3 Sign-off
----------

SIGNOFF FAIL, 24 checks passed, among them ``drc``, ``lvs``, ``routing``,
``rtl``, ``macros``, ``ir`` (0.79%, 5.50 mV), ``power`` (97.24 mW),
``gatesim``, ``bench`` and ``mutants`` (96.7%). The run took 2,036 s and
rewrote the lane's row of ``runs/signoff.csv``. Three checks fail:

.. code-block:: text

   slack       hold -9.2 ps at FF in func and shift, u_sram_cov32_b0.bist_ce
               to the macro's we_in, 9 of 16,285 endpoints; -9.1 ps in bist;
               setup +6.4 ps at SS, hold +23.6 ps at SS and +14.5 ps at TT
   clocks      port skew 53.5 ps at SS against 46.9 ps, u_cb.g_queue[10].stored[0]
               at 457.1 ps against the mean of 510.5 ps, 18 of 613 port
               registers over; clock slew 66.1 ps at TT against 60 ps at
               u_core.camera[47], 9 of 7,428 pins over
   electrical  9 pins over the 320 ps slew limit at SS, worst _41679_/A1 at
               328.9 ps

The slew misses are nine loads of one net, driven by ``place7171``, a
BUFx5 with 41 loads, in the final stage as in the ECO's database: the
global route repaired slew with a 30% margin on estimated wires, and the
routed wire came out slower. The hold misses are at the SRAMs' pins, whose clock arrives about 87 ps after
the launching registers' at FF: the global route's hold repair met its
12 ps margin on estimated wires, and the extracted wires left the same
paths 9.2 ps short. The clock slew and port skew come from the tree. The
split buffer that serves a scattered leaf is a BUFx4 at the centre of its
cluster, fed from the leaf's input net, and ``clksplit_24`` switches
slowly with only six registers; 18 port registers on early branches lie
more than 46.9 ps ahead of the mean.

4 ECO with delay cells, stopped
-------------------------------

A stage that timed the routed lane on its own extracted wires, inserted 85
hold buffers and one slew buffer, changed seven threshold flavours for
setup, removed the wires of the 117 nets that these touched, and routed
again after an incremental global route, was stopped: the detailed
router treated the whole lane as new and reported 1,392,724 faults at 70%
of its first pass. A hold ECO with new cells therefore costs a whole
detailed route here, and it would leave the clock misses, which need the
tree. The stage is not in the tree.

5 Not done
----------

The top was not laid out on this lane; R45, the top of the RTL of
``4f87566`` on R44's views, is the latest top.

6 Cause of the port skew
------------------------

The tree stage, run again on R46's placement, shows where the branches
part: the tree left the flops' clock arrivals within 49.3 ps at SS, and
the setup repair that follows it (``clock_repair.tcl``) made the root
buffer, a first-level branch buffer, a leaf buffer, four delay buffers and
a clock gate SLVT, after which they spread over 76.8 ps and the port
registers lay up to 49.9 ps from the mean. From ``46f5806`` the tree's
buffers and delay cells are kept from the resizer once the tree is
balanced: on the same placement the spread after the repair is 55.6 ps,
the port registers lie within 30.9 ps of the mean, and setup at the tree
is 0.0 ps (-1.4 ps before).
