.. =============================================================================
.. specification.rst : Bosham-PCU design specification
.. =============================================================================

==========================
Bosham-PCU Specification
==========================

-----------------------------------------------------------------------------
1 Design
-----------------------------------------------------------------------------

Bosham-PCU is the Gaussian projection and cull unit of the splat renderer in
an XR SoC. It takes 3D Gaussians as 128-bit records on a 256-bit valid/ready
stream at its west edge and returns screen-space splats on a 256-bit credit
link to the binning unit at its east edge. Covariance is vector-quantized and
colour is held as degree-3 spherical harmonics (SH), so each record carries
two 12-bit indices into 4,096-entry codebooks.

Eight identical lanes do the work. A lane culls a record by opacity and by
frustum, fetches its covariance and SH entries, projects the covariance to a
screen conic and radius, evaluates view-dependent colour and culls by screen
extent. The codebooks are interleaved over the eight lanes, so most lookups
are served by another lane's memories through a crossbar in the spine.

The unit is built in ASAP7 at 1066.7 MHz (937.5 ps). One lane partition,
``pcu_lane``, is hardened once and placed eight times, as ``u_lane0`` to
``u_lane7``, inside the top level ``bosham_pcu``. Each lane has
``FMA_UNITS`` FP16 multiply-add units, from 6 to 10. The design is built with
6, the width whose lane comes nearest the planned 26,000 cells, so a lane
accepts a Gaussian every 22 cycles and the unit takes 0.364 Gaussian a cycle,
or 388 million a second. With eight units the figures are 16 cycles and 533
million. Sustained throughput at full load must be at least 90% of the lanes'
combined rate.

Ports, formats, registers and ordering rules are given in the Bosham-PCU
Interface document. Notes for the SoC are in the Bosham-PCU Integration
Notes.

The RTL is frozen at commit 47ea4aa. From that commit on, a change to the
RTL needs a reason from a report, a review or a failing test, and its commit
names that reason.

-----------------------------------------------------------------------------
2 Units
-----------------------------------------------------------------------------

The top level holds the spine logic in the units below. Cell counts are
planning estimates and are replaced by the synthesis counts in the runs
table.

=================  ========  =========  =============================================
Unit               Clock     Cells      Function
=================  ========  =========  =============================================
``rs_dealer``      clk       3,000      West port registers, dealing by lane
                                        credits, codebook-word routing, drains,
                                        camera broadcast
``xbar_req``       clk       3,000      Lookup requests from eight lanes to eight
                                        owners, round-robin at each owner
``xbar_rsp``       clk       5,000      128-bit response beats from owners to
                                        requesters, a beat buffer for each
                                        requester
``sv_merge``       clk       2,500      Survivor buffers and merge tree,
                                        frame-end beat, link credits, east port
                                        registers
``apb_regs``       apb_clk   1,200      APB slave, staging registers, commit and
                                        snapshot handshakes
``jtag_tap``       tck       400        IEEE 1149.1 TAP and MBIST data register
``mbist_ctl``      clk       300        BIST start, drain request, result
                                        collection
Wrappers           all       600        Synchronizers, reset pipeline, clock
                                        gates
Total                        16,000
=================  ========  =========  =============================================

Each lane partition holds the units below, all on ``clk``.

=================  =========  ===================================================
Unit               Cells      Function
=================  =========  ===================================================
``lane_rx``        1,500      Record capture, 64-entry record FIFO in two
                              64x64 two-port macros, FIFO credits
``lane_precull``   2,500      Opacity test, view transform, frustum test,
                              lookup issue, eight-beat response buffer
``fma_array``      13,000     ``FMA_UNITS`` FP16 multiply-add units, register
                              file and operand network under a static schedule
``lane_sfu``       1,500      Reciprocal and reciprocal square root seed
                              tables
``lane_post``      2,000      Radius, SH sums in integer logic, colour clamp,
                              extent cull, survivor beats
``cb_server``      2,500      Codebook slice, 16-entry request queue, codebook
                              writes
``lane_mbist``     1,500      March C- engine for the lane's twelve macros
Wrappers           1,500      SRAM wrappers and clock gates
Total              26,000
=================  =========  ===================================================

The first synthesis gave 35,057 cells a lane at six units, 39,880 at eight
and 47,672 at ten, so ``FMA_UNITS`` is 6 and the lane is 35% above the
estimate. The top's own logic came to 39,084 cells. Both are recorded in the
runs table.

-----------------------------------------------------------------------------
3 Lane pipeline and schedule
-----------------------------------------------------------------------------

3.1 Flow of a record
====================

A record waits in the lane's FIFO until the array can start its program. The
opacity test comes first, then the world-to-view transform and the frustum
test. A record that fails either test issues no lookup and leaves its program
slots empty. A surviving record issues its covariance lookup and, a cycle
later, its SH lookup, and only when the response buffer has room for all four
beats. The main part of the program then builds the view-space covariance,
projects it through the Jacobian of the perspective divide, inverts the 2x2
result to a conic, takes the radius from its larger eigenvalue, evaluates the
SH colour for the direction from the camera to the Gaussian and clamps it.
The extent cull drops a splat that lies wholly off screen. A survivor leaves
as two 128-bit beats, in record order within the lane.

The cull tests compare with the camera words of the Bosham-PCU Interface,
section 6.

==========  =========================================================  ===========
Test        Record is culled when                                      Lookups
==========  =========================================================  ===========
Opacity     opacity < opacity_min                                      none
Frustum     Z <= near, or abs(X) > lim_x * Z, or abs(Y) > lim_y * Z    none
            (view space)
Extent      U + r < 0, or U - r >= W, or V + r < 0, or V - r >= H      issued
            (integer floors of u, v, width and height, radius r)
==========  =========================================================  ===========

3.2 FP16 arithmetic
===================

Every FP16 operation in the lane follows the rules below, and the reference
model follows them bit for bit. Values are IEEE 754 binary16.

===============================  ==============================================
Case                             Rule
===============================  ==============================================
Input with exponent field 0      Read as zero (subnormals flushed), sign ignored
Input with exponent field 31     Read as 65504 with its sign
Multiply-add                     r = (+/-) a b 2^k (+/-) c, k from -16 to +15,
                                 computed exactly and rounded once to 11
                                 significant bits, to nearest, ties to even
Rounded abs(r) < 2^-14           +0
Rounded abs(r) > 65504           65504 with the sign of r
Exact zero                       +0
Comparisons                      On the values as read above
===============================  ==============================================

No result is therefore subnormal, infinite, NaN or negative zero. Reciprocal
and reciprocal square root start from a 64-entry seed table indexed by the
top six fraction bits (i) of the mantissa m of abs(x) = m 2^E, with each seed
taken at the middle of its interval (M_mid for RSQ) and rounded to 11
significant bits (RNE11). Newton steps then run on the array.

===========  =====================================================  ===============================
Function     Seed                                                   Newton step
===========  =====================================================  ===============================
RCP(x)       sign(x) RNE11(1 / (1 + (i + 0.5) / 64)) 2^-E, and      e = 1 - x y0, y = y0 e + y0
             65504 for x = 0
RSQ(x)       On abs(x), with E made even (M = m, or M = 2m and      h = x y0, e = 1 - h y0,
             E - 1), RNE11(1 / sqrt(M_mid)) 2^(-E/2), and 65504     y = (y0 e) 2^-1 + y0
             for x = 0
RSQC(x)      RSQ of max(x, 0.1), which also returns max(x, 0.1)     As RSQ
MAX0(x)      No seed. Returns max(x, +0)                            None
===========  =====================================================  ===============================

3.3 Algorithm
=============

A Gaussian's program runs the steps below. Camera names are those of the
Bosham-PCU Interface, section 6, and p is the record's position.

=====  ========================================================================
Step   Computation
=====  ========================================================================
1      Opacity cull. A culled record starts no further work.
2      View position (X, Y, Z) = R p + t, each row as the chain
       ((r0 px + t0) + r1 py) + r2 pz
3      Frustum cull with the products lim_x Z and lim_y Z rounded as FP16.
       A surviving record issues its lookup pair.
4      rz = RCP(Z) with its Newton step, a = X rz, b = Y rz, u = fx a + cx,
       v = fy b + cy, j00 = fx rz, j11 = fy rz
5      T = J R, with T0k = j00 (r0k - a r2k) and T1k = j11 (r1k - b r2k)
6      2D covariance c00 = T0 S T0' + 0.3, c01 = T1 S T0', c11 = T1 S T1' +
       0.3, with S the covariance entry
7      det = c00 h with h = c11 - c01 g and g = c01 / c00, then conic
       (a, b, c) = (c11, -c01, c00) / det. The reciprocals of c00 2^-10 and
       of det 2^-10 use RCP with its Newton step.
8      lambda = mid + sqrt(max(0.1, q)) with mid = (c00 + c11) / 2 and
       q = mid^2 - det, formed as mid = c00 - (c00 - c11) / 2 and
       q = (c00 - c11)^2 / 4 + c01^2. Root r1 of max(0.1, q) comes from
       RSQC and root r2 of q 2^-14 from RSQ, each as r = x y0 refined to
       r + (x - r^2) y0 / 2. Then lambda = (mid + r1) + MAX0(2^7 r2 - r1),
       where MAX0 is the SFU function that clamps a negative input to +0.
       The radius is ceil(3 sqrt(lambda)), computed exactly in integer
       logic, and 0 when lambda <= 0.
9      Direction d = p - camera position, normalized through RSQ and its
       Newton step, then the real SH basis of degrees 1 to 3
10     SH sums in integer logic. Each basis value is scaled by 2^14, truncated
       toward zero and saturated to 16 bits, multiplied by its INT8
       coefficients and summed exactly, then rounded to FP16 after scaling by
       2^-14.
11     Colour = scale x sum + base / 255 (base / 255 rounded to FP16 from the
       exact quotient), clamped to [0, 1]
12     Extent cull on floor(u), floor(v), floor(width) and floor(height) as
       integers
=====  ========================================================================

The determinant carries a factor of 2^-10, the reciprocal of c00 a factor of
2^10 and the squared distance a factor of 2^-4. w = S T0', from which c00
and c01 are formed, carries a factor of 2^-1, and the inner sums of c11,
which is formed by Horner's rule, a factor of 2^-2. The eigenvalue term q
is used as it is for roots up to 256 and with a factor of 2^-14 for roots
from 1 up. Outside its own range each root can only come out low, because a
saturated or flushed q gives a smaller root, so the larger of the two is
right over the whole range. The survivor fields hold in the ranges below. Outside them the
fields are not defined.

==========  ==================================================================
Field       Holds for
==========  ==================================================================
u, v        View depth Z below 2^14
conic       Determinant from 0.0625 to 2^24 - 2^12 and c00 of at least 0.0625
radius      lambda up to 65504 (radius up to 768)
colour      Distance from the camera from 2^-5 to 2^10
==========  ==================================================================

The rows hold for a covariance entry that is positive semi-definite, while
the Jacobian terms, their products with the covariance entry (each T_ai s_jk
and each entry of T S), c00, c01 and c11, and the partial sums of c00, c01
and c11 stay below 65504. The partial sums are T_a0 w_0 and
T_a0 w_0 + T_a1 w_1 with w = S T0', and s22 T12^2 and
s11 T11^2 + 2 s12 T11 T12 + s22 T12^2.

Within its range the conic's relative error comes from the FP16 rounding of
the program's operations, and grows with c00 c11 / det and with the
cancellation among the terms of c00, c01 and c11. The radius differs from
ceil(3 sqrt(lambda)) of the exact lambda by at most one pixel, through the
rounding of lambda.

The program holds 125 multiply-adds and seven SFU operations (six seed
lookups and one MAX0). The SH sums run in integer logic in ``lane_post``
because 45 more FP16 products would exceed the 128 slots of II = 16 at eight
units.

The constants of the program are below. The SH basis is the standard real
basis with the signs used in 3D Gaussian splatting, and multiples 3C and 5C
are folded in where the program uses the unit-sphere identities.

===================  =========  ===================================================
Constant             FP16       Use
===================  =========  ===================================================
0.3                  0x34CD     Added to the diagonal of the 2D covariance
0.1                  0x2E66     Floor of the eigenvalue term in RSQC
0.5, 1, 3            0x3800,    Halving, Newton steps, degree 3 terms
                     0x3C00,
                     0x4200
C1                   0x37D1     Degree 1
C2 (terms 0, 2)      0x3C5F,    Degree 2, with 3 C2[2] = 0x3B92
                     0x350C
C3 (terms 0 to 3)    0xB8B8,    Degree 3, with 5 C3[2] = 0xC092,
                     0x41C8,    3 C3[3] = 0x3C7A and 5 C3[3] = 0x3F77
                     0xB750
===================  =========  ===================================================

3.4 Static schedule
===================

The scheduler lays a Gaussian's program out as one modulo schedule for
``FMA_UNITS`` units, with an initiation interval (II) of ceil(128 /
``FMA_UNITS``) cycles, so the array has at least 128 slots for the program's
125 multiply-adds and the SFU at least 13 for its seven operations. The
accepted range and the rates that follow are listed below.

=============  ======  ======================  ===================
``FMA_UNITS``  II      Unit rate (per cycle)   Unit rate (M/s)
=============  ======  ======================  ===================
6              22      0.364                   388
7              19      0.421                   449
8              16      0.500                   533
9              15      0.533                   569
10             13      0.615                   656
=============  ======  ======================  ===================

The program overlaps two Gaussians. The next Gaussian's view transform and
frustum test sit in the first slots of the current program, so its lookups
are issued at least 13 cycles before its main part starts. Each beat is first
used at least 12 cycles after its lookup is issued. Without contention the
covariance word arrives 9 cycles after its issue (section 7) and the SH words
9 to 11 cycles after theirs. A lane has one pair outstanding, and its next
covariance request can follow in the cycle after the fourth beat is captured,
so a pair's round trip is 13 cycles. At full rate a pair can wait 2 cycles at
the owner (6 at ``FMA_UNITS`` 6) before the array stalls for its beats, and at
``FMA_UNITS`` 6 to 9 every pair can wait that long. At II 13 the round trip
fills the whole interval, so no cycle is left for queueing in steady state. A
cycle that one pair waits at the owner then delays every later pair of the
lane until the next gap in its work. The beats absorb 2 such cycles in all,
and each further cycle costs the lane one cycle. The scheduler places the SH
terms last, where the program has room. Culled Gaussians leave empty slots,
and empty slots are clock gated.

The schedule for each ``FMA_UNITS`` value is a generated SystemVerilog
package, committed with the scheduler that writes it. The array's waits for
beats are not visible at the ports, so the full-load bench run reports the
rate, and its shortfall from 8 / II bounds the time lost to waiting.

-----------------------------------------------------------------------------
4 Memories
-----------------------------------------------------------------------------

Each lane holds the twelve macros below, 96 in all. The figures of power are
the estimates used for IR analysis at full load.

=========================  ===================  ======  ============  ==========
Group                      Macro                Count   Size (um)     mW each
=========================  ===================  ======  ============  ==========
Covariance terms 0 to 3    fakeram_256x64       2       16.72 x 42    2.5
Covariance terms 4, 5      fakeram7_256x32      2       8.36 x 42     1.5
SH words 0 to 2            fakeram_256x128      6       16.72 x 84    4.0
Record FIFO                fakeregfile_64x64    2       8.36 x 28     2.0
=========================  ===================  ======  ============  ==========

Macro area is 11,002 um2 a lane (88,014 um2 in all), and SRAM power at full
load is 36 mW a lane (288 mW in all).

Entry ``i`` of either codebook is held by lane ``i[2:0]``, in bank
``i[11]`` at row ``i[10:3]``. A bank holds a covariance entry in one
256x64 and one 256x32 macro and an SH entry in three 256x128 macros, one
for each word. An SH lookup reads all three words of its bank in one cycle.

Every macro is reached through an ``sram_*`` wrapper that holds the
functional, codebook-write and BIST multiplexers and an assertion that the
enable is high only for a read or a write. The kit's behavioural models OR
simultaneous writes together and give the two-port macro the wrong ports, so
the project simulates with its own models of the four macros.

The kit ships SRAM Liberty at one typical corner only. SRAM arcs therefore
carry a 10% derate at the slow and fast corners, and every timing or power
figure that rests on these views is an estimate.

-----------------------------------------------------------------------------
5 Clocks and modes
-----------------------------------------------------------------------------

5.1 Clocks
==========

The three clocks below are mutually asynchronous. SDC clock names equal
their ports.

=========  ==========  ==========  ==========  ====================================
Clock      func        bist        shift       Domain
=========  ==========  ==========  ==========  ====================================
clk        937.5 ps    937.5 ps    10 ns       Core, lanes, link, BIST control
apb_clk    5 ns        5 ns        10 ns       APB registers
tck        40 ns       40 ns       40 ns       TAP
=========  ==========  ==========  ==========  ====================================

Timing is signed off at SS 0.63 V 100 C for setup and hold and at FF 0.77 V
0 C for hold. Clock uncertainty is 28 ps for setup and 10 ps for hold on
every clock. Cells and nets carry 5% OCV early and late, and SRAM arcs the
additional 10% derate of section 4.

5.2 Modes
=========

Each mode has its own constraints at both levels.

=========  ============  ==============  ============================================
Mode       ``scan_en``   ``test_mode``   Use
=========  ============  ==============  ============================================
func       0             0               Normal operation at 937.5 ps
shift      1             1               Scan shift on every chain at 100 MHz
bist       0             0               March at 937.5 ps, SRAM wrappers set to the
                                         BIST engine by case analysis
=========  ============  ==============  ============================================

5.3 Port budgets
================

Every top port is registered inside the block. An input reaches only flops
in its cycle and never a clock-gate enable, and every output is driven from a
flop beside its pin. External delays are counted from the mean clock arrival
at the port registers, so the insertion delay of the clock tree cancels and
the port registers stay on the balanced tree.

===================  ======  ===========================  ==================
Interface            Edge    Budget, in and out           Left in the block
===================  ======  ===========================  ==================
Record stream        west    420 ps                       489.5 ps
Link to binning      east    610 ps                       299.5 ps
APB                  south   half the apb_clk period
TAP                  south   half the tck period
Scan                 south   half the shift period
===================  ======  ===========================  ==================

The east budget leaves under a third of the period, so ``lk_credit`` is
registered at the port before the credit counter uses it and ``lk_valid``,
``lk_end`` and ``lk_data`` come straight from registers at the east edge.
``rs_ready`` and ``apb_pready`` are each a register ANDed with the output of
a copy of their domain's reset synchronizer, placed at their own pins
(section 6.1). The ``tdo`` output budget counts from the falling edge of
``tck``, on which it changes. Every lane port is driven and captured by a
register on both sides, and the lane's own budgets split the period with the
spine.

-----------------------------------------------------------------------------
6 Resets
-----------------------------------------------------------------------------

6.1 Domains
===========

``rst_n`` resets the core and ``apb_rst_n`` the APB registers. Each is
asserted asynchronously and released through a two-stage synchronizer of
asynchronous-reset flops, which are the only unscanned flops outside the TAP.
Each synchronizer has one copy at the pins of its domain's ready output. A
copy drives nothing but the gate of its ready, so the ready falls as soon as
the reset is asserted without a wire from the middle of the spine. With the
shared synchronizer, ``rs_ready`` missed its output budget by 128.5 ps at SS
in run R24. The copies are marked keep in the RTL, because synthesis would
otherwise merge each with the synchronizer that it repeats.

The synchronizers and their copies are listed below.

===========================  ===========  ============  =====================
Instance                     Clock        Place         Drives
===========================  ===========  ============  =====================
``u_reset.u_core_sync``      ``clk``      spine middle  Core reset pipeline
``u_dealer.u_ready_sync``    ``clk``      west pins     ``rs_ready``
``u_reset.u_apb_sync``       ``apb_clk``  spine middle  APB local reset
``u_regs.u_ready_sync``      ``apb_clk``  APB pins      ``apb_pready``
``u_tap.u_start_rst_sync``   ``tck``      TAP           MBIST start bit
===========================  ===========  ============  =====================

Behind a synchronizer every flop has a synchronous reset, because the ASAP7
scan flops have no asynchronous reset. The top pipelines the core reset
through two more stages to each lane's ``rst_n`` port, and the lane registers
it once more. Every clock-gate enable is forced on by a registered copy of the
local reset, so gated registers are clocked while reset is asserted. The TAP
has no reset pin and is reset by five ``tck`` cycles with ``tms`` high.
``rst_n`` reaches the TAP only through ``u_tap.u_start_rst_sync``, which
clears the MBIST start bit and the flag that a Capture-DR of the MBIST
register sets, so that no power-up state of the TAP can start a march. The
core's snapshot set and the MBIST fail bits have no reset. Each is loaded
before the qualifier that the other domain samples it by, and held while
that qualifier can still be seen.

In the spine, each unit's reset is one register in ``u_reset`` whose load
spans the die, and a gate's clock arrives about 200 ps ahead of its
registers' clock. A reset path from that register into a gate enable
therefore missed setup by up to 313.1 ps at SS (the merge's count gate, at
placement estimates on the globally routed top). Each gate, or each group of
gates in one place, has its own copy of its unit's reset, a register named
``*_rst_n`` that synthesis keeps apart. The copy forces the gate on, and the
registers behind the gate take their reset from it, so the group enters and
leaves reset together, one cycle after its unit. Where a gate's enable is a
single register, as for the merge's counters, that register takes the unit
reset at the same edge as the copy and carries the force. The copies are
listed below.

=============  ==================================  ===========================================================
Unit           Copy                                Gates and registers
=============  ==================================  ===========================================================
``rs_dealer``  ``west_rst_n``                      West entries
``rs_dealer``  ``deal_rst_n``                      Record and camera output banks
``rs_dealer``  ``g_station[k].station_rst_n``      Spine station of column k, record and camera buses
``rs_dealer``  ``count_rst_n``                     ``records_total``, ``frame_records``
``xbar_req``   ``g_station[k].station_rst_n``      Station input register of requester k
``xbar_req``   ``g_owner[k].owner_rst_n``          Queues, round-robin mask and port register of owner k
``xbar_rsp``   ``g_station[k].station_rst_n``      Station input register of owner k
``xbar_rsp``   ``g_requester[k].requester_rst_n``  Covariance hold and port register of requester k
``sv_merge``   ``g_lane[k].buffer_rst_n``          Survivor buffer of lane k
``sv_merge``   ``g_station[k].stage_rst_n``        Merge stage k
``sv_merge``   ``total_rst_n``                     ``survivors_total``
``sv_merge``   ``frame_rst_n``                     ``frames_total``, frame survivor count
``sv_merge``   ``east_rst_n``                      ``lk_data``
``apb_regs``   ``count_rst_n``                     Commit counter
=============  ==================================  ===========================================================

A gated register that leaves reset a cycle after its unit misses nothing,
because nothing in its unit can enable it in the first cycle after reset.
The dealer takes its first beat at edge 5 (section 6.3), the lanes leave
reset after the spine, and every counter's enable is a register that is
cleared with its unit. The APB domain's transfer and snapshot-copy gates keep
the APB local reset in their enables. They run at 200 MHz, and a copy would
make a transfer taken at edge 4 meet a transfer bank still in reset.

The level synchronizers (``pcu_sync``) that carry the MBIST start, the commit
request and the snapshot request into the core have no reset. The register
that holds each one's previous value follows it while the core is in reset,
so only a rise after reset acts.

6.2 Minimum lengths
===================

Each reset must last long enough to clear every stage behind it, with the
clocks of its domain running. Worst cases for ``rst_n``, in ``clk`` cycles,
are given below for each path that it must clear.

=====  ===========================================================  ========
Path   Step                                                         Cycles
=====  ===========================================================  ========
A      Reset synchronizer cleared by the asynchronous assertion     0
A      Two top pipeline stages to the lane ``rst_n`` ports          2
A      Lane reset register                                          1
A      Early enable register, where a forced enable passes one      1
A      First gated clock edge with reset seen                       1
A      **Sum**                                                      **5**
B      Start and request synchronizers refilled (two stages)        2
B      Previous-value registers updated                             1
B      **Sum**                                                      **3**
C      APB side sees an acknowledge raised just before the          16
       assertion and drops its request (3 apb_clk edges, 15 ns)
C      Fall crosses the core synchronizer and previous register     3
C      **Sum**                                                      **19**
D      Unit reset register in ``u_reset``                           1
D      Gate group's own copy of the unit reset                      1
D      First gated clock edge with reset seen                       1
D      **Sum**                                                      **3**
=====  ===========================================================  ========

Path C is the longest. It makes sure that the request seen by the core when
it leaves reset is the one held on the APB side, so a commit or snapshot in
flight ends in one defined way (section 6.3). The minimum is set at 32
``clk`` cycles, which leaves 13 cycles of margin and holds for an
``apb_clk`` of 110 MHz or faster (3 apb_clk periods plus 3 clk cycles within
32 clk cycles). Both ``clk`` and ``apb_clk`` must run while ``rst_n`` is low.

``apb_rst_n`` must clear the APB pipeline and the commit and snapshot
requests as the core sees them. The steps, in ``apb_clk`` cycles, are below.

=====================================================================  ========
Step                                                                   Cycles
=====================================================================  ========
Local reset register                                                   1
Request registers cleared, forced clock gates open                     1
Core synchronizer sees the fall and drops its acknowledge (3 clk       1
cycles, 2.8 ns)
Acknowledge fall enters the APB synchronizer                           1
**Sum**                                                                **4**
=====================================================================  ========

The minimum is 4 ``apb_clk`` cycles, with ``clk`` running. The second
synchronizer stage settles during release, which takes three more edges
(two synchronizer stages and the local reset register). The APB side
therefore leaves reset with no request and no acknowledge in flight, before
any write can reach the staging registers. Staging writes are also refused
while the synchronized acknowledge is high (Bosham-PCU Interface, section
10.2), so a late acknowledge cannot let a write overlap a copy.

The TAP needs five rising ``tck`` edges with ``tms`` high, from any state, to
reach Test-Logic-Reset. That clears the MBIST start bit and selects IDCODE.

6.3 Reset of one domain alone
=============================

No port accepts a transfer while the logic behind it is in reset.
``rs_ready`` and ``apb_pready`` are gated by the asynchronous output of their
synchronizer copies (section 6.1), so each falls in the cycle in which its
reset is asserted. The dealer's own reset follows a cycle or more later, and
a beat offered meanwhile is not taken. Counting the first rising edge of its
clock after ``rst_n`` or ``apb_rst_n`` rises as edge 1, a domain leaves reset
at edge 3, so ``rs_ready`` rises at edge 4, and an APB transfer whose setup
phase ended at edge 4 or earlier is taken at edge 4 and ends at edge 5. A lane in reset returns no FIFO
credits, so the dealer sends it nothing until it has returned all 64 after
its own reset.

A reset of one domain has the effects below on the state of the unit.

============  ============================================  ======================================
Reset         Cleared                                        Kept
============  ============================================  ======================================
rst_n         Dealer, crossbar, merge, lanes, link credit    Codebook contents (a word being
              counter (16), lane cameras, a copied set       written when reset is asserted is
              not yet applied, counters, frame number,       undefined), APB staging, snapshot
              BIST state, MBIST start bit, codebook words    copy, TAP state, the core's snapshot
              taken but not yet written                      set and fail bits (hidden until the
                                                             next snapshot or march)
apb_rst_n     Commit and snapshot requests, APB bus state,  Staging registers (no reset), the
              snapshot copy                                  core's committed set, a commit the
                                                             core has already copied
TAP reset     Instruction (IDCODE), MBIST start bit         Core and APB state, a march in
                                                             progress and its results
============  ============================================  ======================================

A march in progress when ``rst_n`` is asserted is abandoned, and the
codebooks must then be reloaded. A commit whose request is still high on the
APB side when the core leaves reset is copied after the reset. One that the
core copied before ``rst_n`` is never applied, so software commits again
after a core reset. After an APB reset alone, a commit that the
core had copied still takes effect, and one that it had not copied is
dropped.

-----------------------------------------------------------------------------
7 Lookup latency
-----------------------------------------------------------------------------

A lookup's first beat must reach the requester within 9 cycles without
contention, and the path below takes exactly 9. A request and a response beat
are each registered where they enter the spine and switched in the next
cycle, because a lane's output, a spine wire that can cross the die and the
switch do not fit into one period together. The first top placement without
those registers missed setup by 568 ps, and the second, with the request
register alone, by 306 ps on the response path.

=======  ========================================================================
Cycle    Register
=======  ========================================================================
0        Requester's ``lq_*`` port register
1        Spine station input register of the requester's column
2        Spine station of the owner's column, after arbitration
3        Owner's ``ls_*`` input register, which drives the SRAM address
4        SRAM read (218 ps access at the typical corner)
5        Owner's read-data register
6        Owner's ``rp_*`` port register
7        Spine station input register of the owner's column
8        Spine station of the requester's column, after selection
9        Requester's ``rr_*`` input register, first beat back
=======  ========================================================================

Queues at cycles 2, 3 and 8 are bypassed when empty. Each lane measures the
latency of every lookup and reports the largest on ``st_lat_max``.

-----------------------------------------------------------------------------
8 Floorplan and clocking
-----------------------------------------------------------------------------

8.1 Outline
===========

The die is a rectangle twice as wide as tall. Lanes 0 to 3 form the south
row (orientation R0, ports on the north edge) and lanes 4 to 7 the north row
(MX, ports on the south edge), on either side of a horizontal spine, so lanes
k and k+4 share column k. Channels between partitions in a row are at most
12 um wide and carry only wires, buffers and the route of the south pins.

Partition utilization is 53%, counted as standard cells and macros over the
core area. The routed lane of the first full pass (run R22) held 17,845 um2
of cells and macros on a 32,238 um2 core (55.4%), so at 53% the core needs
33,670 um2. For a partition of width W and height H, a spine of height S and
channels of width c, the die is (4W + 3c) by (2H + S), and the 2:1 outline
gives W = H + (2S - 3c) / 4. With S = 105.4 um (section 8.2) and
c = 10.6 um, W = H + 44.8 um, and W x H = 33,670 um2 gives a core of
207.2 x 162.5 um. The partition adds 0.54 um of margin on each side of its
core. The floorplan script snaps each size up to the site and row grid and
widens the channels until the outline is 2:1, which gives the outline below.

=====================  ===================  =====================
Item                   Size (um)            Area
=====================  ===================  =====================
Partition core         207.252 x 162.540    33,687 um2
Partition              208.332 x 163.620    34,087 um2
Channel                10.692               
Spine                  865.404 x 105.570    91,361 um2
Die                    865.404 x 432.810    374,555 um2
=====================  ===================  =====================

The die must stay within 380,000 um2, which holds a spine of up to 110 um
at the same partition utilization.

Inside a partition the SRAMs form a wall along the edge away from the spine.
The six SH macros stand in three pairs that face each other across a 12 um
pin channel (MY on the left, R0 on the right, since every pin is on the
macro's left edge on M4). The covariance macros make a fourth facing group,
the two 256x64 stacked on one side and the two 256x32 on the other. The wall
is 84 um deep and 173.4 um wide (3 x (2 x 16.72 + 12) + 16.72 + 12 + 8.36),
which leaves a 78.5 um strip for logic between the wall and the spine edge.
The FIFO macros sit near the record ports. Macros are never rotated by 90
degrees.

8.2 Spine
=========

The spine height follows from the nets that cross its busiest cut, just
west of the middle. The RTL's ports give the wires below, counted by
``scripts/wire_count.py``.

================================================  =================
Group                                             Wires at the cut
================================================  =================
Response buses, 8 x 134                           1,072
Request buses, 8 x 14                             112
Record bus to the lanes                           152
Survivor chain                                    197
Camera bus                                        39
BIST, status and scan                             88
Spine's own units                                 114
**Total**                                         **1,774**
================================================  =================

The routed top of the first full pass (run R24) was crossed by 2,163 nets at
its busiest cut (x = 460 um), since repeaters, scan and tree nets and logic
placed across the cut add to the ports' wires, so the larger count sizes
the spine. Only M2, M4 and M6 run east-west (M7 is vertical and M8 and M9
carry power), and M2 is kept for the local wiring of the switches. M4 gives
20.8 tracks a micron and M6, after its power straps, 13.4. At 60% use of
each, the two layers carry 20.5 wires a micron, so the spine needs
2,163 / 20.5 = 105.4 um (391 rows, 105.57 um).

That holds only if the nets are shared between the layers by their tracks,
about 1,315 on M4 and 850 on M6. The router takes the lowest free layer,
and R24 put 441,000 um of wire on M4 against 196,000 um on M6. Global
routing therefore keeps back 30% of M4's capacity. M4 runs east-west at the
top only in the spine and the channels, since the lanes take M1 to M6, so
this acts on the spine. ``scripts/cut_use.py`` reports the use of M2, M4
and M6 at every cut from the route guides, and detailed routing starts only
when M4 and M6 are each at most 60% at the busiest cut (run R27: 50.2% and
52.1%).

The spine holds a station for each column with the request arbiters of its
two owner lanes, the response arbiters of its two requester lanes and one
merge stage. The stations are placed by timing, towards the spine's middle,
and not under their columns. A request crosses the spine and runs its
owner's arbitration in cycle 2 of section 7, and with each station under
its column that cycle missed by 436.9 ps at placement (run R29). Under the
columns they would need a register stage across the spine, and the first
beat of a lookup already takes the 9 cycles allowed. The dealer and the west ports sit at its west end, the last
merge stage and the east ports at its east end. The APB registers, TAP, BIST
control and reset synchronizers sit at its middle, where the south pins come
up the channel between lanes 1 and 2. The copy of the core reset
synchronizer that gates ``rs_ready`` sits in the dealer at the west end.

The record and camera buses take one register stage between the dealer's
output registers and the lanes, because 600 um of spine from the west end to
the east column does not fit in one cycle once the top's tree is balanced to
the lanes (setup -230.2 ps at SS in run R10). Both buses are delayed alike, so
a camera still reaches every lane ahead of the records dealt after it, and
the FIFO credits cover the longer loop with no loss of rate. Each column has
its own copy of the stage (``u_dealer.g_station``), gated by the valids of
its two lanes, because a single copy drove all eight lanes and left the far
column's record inputs 128 ps short at SS (run R33, placement parasitics).
The copies are kept apart through synthesis.

The merge sends the frame-end beat from the east end, and the dealer at the
west end leaves its frame-end state when the beat has gone. Synthesis once
made the port's ``lk_end`` and that done into one flop, since they had one
next state, and the flop was placed between the ends (setup -200.4 ps at SS
at the dealer's ``frame_records``). ``lk_end`` now drives the port alone, and
the done crosses the spine as a pulse through its own registers. The
sequence is given below, counted from the cycle in which ``lk_end`` is high.

=====  ===========================  ================================================
Cycle  Register                     Event
=====  ===========================  ================================================
0      ``lk_end``, ``end_sent``     Frame-end beat on the link
1      ``end_station_q``            Done pulse in a station register, frame counters
                                    of the merge stepped
2      ``u_dealer.end_done_q``      Done seen by the dealer, which leaves its
                                    frame-end state at the next edge
3      Dealer state                 ``frame_end_req`` low
4      ``end_sent``                 Cleared
5      Dealer state                 Earliest next ``frame_end_req``
=====  ===========================  ================================================

``frame_end_req`` stays high through cycle 2, and ``end_sent`` keeps the
merge from sending a second frame-end beat for it meanwhile. The next request
must pass the dealer's drain state first, so it rises after ``end_sent`` has
cleared, and each frame end on the stream gives exactly one frame-end beat on
the link. A frame end takes two cycles more than with the shared flop.

The merge's empty flag is registered at each station. A station's quiet flag
is high when its merge stage is empty and the survivor buffers of its two
lanes hold nothing, owe no credit and see no ``sv_valid``. ``merge_empty`` is
the AND of the four quiet flags, registered again, so it shows the merge as
it was two cycles earlier. Computed from the lanes' ports across the spine in
one cycle, the flag missed setup by 213.4 ps at SS (from lane 4's
``sv_valid``).
The frame-end beat still follows every survivor of its frame, because the
drain needs ``merge_empty`` high for 16 cycles in a row (Bosham-PCU
Interface, section 9.1) and no survivor enters the merge once every lane is
idle.

8.3 Clocking
============

The top's clock tree is balanced to the lane's internal insertion delay, and
SRAM clock pins are on the register tree. Flat timing across both levels is
checked by the project's own script. Port registers on both levels stay on
the balanced tree.

8.4 Routing and power grid
==========================

Partitions route on M1 to M6 and the top on M1 to M7, with M7 alone over a
partition. M8 and M9 carry VDD and VSS from the bump array of the Bosham-PCU
Integration Notes, section 7. The top's grid steps down through M7 to each
partition's M6 straps and to the spine's M5 and M6 straps.

-----------------------------------------------------------------------------
9 Power and clock gating
-----------------------------------------------------------------------------

9.1 Workloads
=============

Power is judged on the three workloads below, each a bench run.

=============  ==================================================  =======================
Workload       Activity                                            Standard-cell power
=============  ==================================================  =======================
Full load      All lanes fed, both indices drawn at random over    reference
               all 4,096 entries, nothing culled
Idle           Clocks running, no records                          at most 15% of full load
Quarter load   Records at a quarter of the full rate, half of      at most 40% of full load
               them culled before lookup
=============  ==================================================  =======================

No SRAM enable is high without an access in any workload. The wrapper
assertion checks this in every bench run.

The figures below come from the sign-off power check of each workload on
the lane's routed netlist of run R40 and the top's routed netlist of run
R41 (``make power-runs`` in ``make signoff`` at commit e9473cc, tabled by
``make power-table``). The design counts eight lanes and the top.
Standard-cell power is the total less the SRAM macros, and the clock
network is part of it. Every figure is an estimate, since the SRAM views are
typical only. The SRAM figure does not fall with the load, because both its
parts (the Liberty view's clock-pin energy and the per-macro figure of
section 4) are counted in every cycle.

============  ======  ==========  ==========  =========  ==========  =================
Workload      Level   Cells (mW)  Clock (mW)  SRAM (mW)  Total (mW)  Cells / full load
============  ======  ==========  ==========  =========  ==========  =================
Full load     Lane    19.70       6.72        77.76      97.46
Full load     Top     16.98       6.79        0.00       16.98
Full load     Design  174.55      60.54       622.09     796.64
Idle          Lane    1.72        1.58        77.70      79.41       8.7%
Idle          Top     6.60        5.12        0.00       6.60        38.8%
Idle          Design  20.34       17.77       621.57     641.91      11.7%
Quarter load  Lane    7.52        3.76        77.71      85.23       38.2%
Quarter load  Top     8.28        5.36        0.00       8.28        48.8%
Quarter load  Design  68.45       35.43       621.65     690.10      39.2%
============  ======  ==========  ==========  =========  ==========  =================

Both ratios are within their limits, quarter load by 0.8% of full load
(39.21% against 40%) and idle by 3.3% (11.66% against 15%). What does not
scale with the load is the clock distribution ahead of the clock gates.
Each lane's registers are clocked about 506 ps after its clock pin at SS,
so the top delays its own registers to the lanes' arrival through delay
buffers at the roots of its register tree, and the lane balances its
registers to its SRAM clock pins the same way. These buffers run in every
cycle, whatever the load.

9.2 Clock gating
================

At least 92% of the flops at each level sit behind clock gates, gated at two
levels. Each group of units in a lane has a root gate, enabled from
registered valid and credit state a cycle ahead, and register banks have
fine gates. Internal enables are registered a cycle early because the gate's
clock arrives before its registers' clock and the enable logic is beside the
hardest paths. A wide capture bank at a lane port (records, camera,
requests, responses, survivors) is gated by its own incoming valid, which
comes straight from a register on the other side and is timed as a port path
into the gate. Only the valid and credit bits, the reset pipeline and the
synchronizers run free.

No top port reaches a gate enable, because a gate's clock arrives ahead of
its registers' clock and the west budget leaves too little for a port path
into a gate (setup -232.4 ps at SS from ``rs_valid`` to the dealer's west
gates in run R24). The port banks are gated from registered state as below.

=====================  =======  ==================================================
Bank                   Flops    Gate enable
=====================  =======  ==================================================
West entries           516      One registered bit an entry, set together with
                                ``rs_ready_q`` for the entry under the write
                                pointer
East link data         256      Last merge stage valid and no stall, or the
                                frame-end beat, all from registers
APB transfer           44       No transfer held (``taken_q`` low)
APB staging            1,024    A held write without error, decoded from the
                                transfer registers
=====================  =======  ==================================================

A west entry is clocked in every cycle in which ``rs_ready`` can be high,
whether a beat arrives or not, so one entry of 258 flops is also clocked in
every idle cycle. It is always free then, because ``rs_ready_q`` is high only
while at most one entry is full. A beat offered with ``rs_ready`` high is
therefore always captured, and nothing held is overwritten. The west entries
are 516 of the top's 12,690 flops (4%). Run free, they would leave the top at
91.3% against the 92% limit.

9.3 Power estimate and IR budget
================================

The planning estimate at full load is 288 mW of SRAM and about 200 mW of
standard cells, about 0.49 W on 0.30 mm2. Static IR drop must be at most 3%
of the supply on each rail at 1.25 times full-load power. Static drop scales
with current, so at full-load power the limit is 3% / 1.25 = 2.4%. The
levels' drops add and are shared as below.

=========================================  =====================
Level                                      Drop at full load
=========================================  =====================
Top (bumps to partition pins, spine)       1.6%
Lane (partition pins to cells and macros)  0.8%
**Total**                                  **2.4%**
=========================================  =====================

The power and IR runs count each SRAM twice over: the kit's Liberty view of
the macro gives its internal and leakage power, and the per-macro figure of
section 4 is added on top. In the lane's full-load run of R26 the twelve
macros draw 41.7 mW from their Liberty views and 36.0 mW from section 4,
77.7 mW in all, against 18.1 mW for the lane's standard cells (95.8 mW in
all). The IR figures of both levels are therefore conservative, and every
power and IR figure is an estimate, since the SRAM views are typical only.

The top's IR check draws a hardened lane's whole current at one node for
each supply pin shape, at the shape's centre. The lane's 30 M6 straps of
each rail then feed the top's grid in one column at the lane's centre, and
the placed top of the revised outline reads 5.02% on VDD where the same
metal, with the straps given to the run as 2.7 um pieces, reads 0.58%.
The top's share is therefore judged on the run with cut straps
(``make top-ir-split`` and ``make check-top-ir``), which keeps the metal and
the lanes' power and changes only where the current enters.

-----------------------------------------------------------------------------
10 Memory BIST
-----------------------------------------------------------------------------

10.1 March
==========

A start from the TAP makes ``mbist_ctl`` drain the unit and raise
``bist_run`` to every lane. Each lane's ``lane_mbist`` runs March C- on its
twelve macros one macro at a time, in the macro order of the Bosham-PCU
Interface, section 11, with solid data backgrounds and one operation a cycle.
A march takes 10 operations a word, so a 256-word macro takes 2,560 cycles
and a 64-word macro 640, 26,880 cycles (25.2 us) for a lane. The lanes
run in parallel and are in the same step at the same time. Codebook contents
are lost.

10.2 March power
================

One macro at a time bounds the SRAM current of a lane, but a march reads or
writes its macro every cycle while full load touches a codebook macro once
in 32 cycles. The energy of an access is therefore bounded by taking the
whole full-load figure as access energy. At full load a lane serves one
covariance and one SH lookup every 16 cycles, spread over two banks, and
writes and reads each FIFO macro once every 16 cycles.

==================  =================  ==================  =================
Macro               Full-load access   Energy per access   March power
                    interval           (bound)             (bound)
==================  =================  ==================  =================
fakeram_256x128     32 cycles          120 pJ              128 mW
fakeram_256x64      32 cycles          75 pJ               80 mW
fakeram7_256x32     32 cycles          45 pJ               48 mW
fakeregfile_64x64   8 cycles           15 pJ               16 mW
==================  =================  ==================  =================

The worst step is an SH macro, which the lanes march together. A lane then
draws at most 128 mW in that macro and 32 mW in its other eleven macros, taken
at their full-load figures, so 160 mW of SRAM against 36 mW at full load. The
unit draws up to 1.28 W of SRAM in that step, while the standard cells other
than the march engines are gated. The kit's typical Liberty gives every one of
the four macros the same clock-pin energy (1.345 pJ an edge) and leakage
(129 uW), whatever the access rate, so it cannot tighten the bound.

The full-load IR runs do not cover this current. The march needs its own
static IR run at both levels, with every lane in an SH step (128 mW on one
256x128 macro, the other macros at their full-load figures, standard cells at
idle power), held to the same 1.6% and 0.8% limits without the 1.25 factor,
since the bound already takes the whole full-load figure as access energy.

The sign-off IR check adds a macro's power to every instance of its master,
so the run gives the marched macro a run-time copy of its LEF and Liberty
under another master name (``make march-ir``). On the lane of R40, with
``u_sram_sh_b1_w0`` at 128 mW (203.41 mW for the lane), the drop is 2.29%
on VDD and 2.25% on VSS against 0.8%, at the marched macro's centre, where
the macro's current enters the lane's grid through the M5 straps over one
macro. The march therefore misses its IR limit in the lane. At the top (R41,
on the shared 50 um bump array, each lane at 203.41 mW) the run with the
lanes' straps cut into pieces (``make top-ir-split LANE_MW=203.41``) gives
1.74% on VDD against 1.6% and 1.24% on VSS, with the top's own cells at
full-load power, so the march misses the top's limit on VDD as well. The
sign-off check's own top run reads 13.42% at the lanes' single nodes, which
is how it attaches a block's current, so that figure does not describe the
top's grid. All these figures are estimates on the typical-only SRAM views
(``make march-ir`` and ``make top-ir-split`` at commit e9473cc).

-----------------------------------------------------------------------------
11 Test
-----------------------------------------------------------------------------

Every flop except those of the TAP and the reset synchronizers is a scan
flop. The chains are listed below.

==============  =================  ===========================================
Chain           Ports              Contents
==============  =================  ===========================================
Lane            ``scan_in[1:0]``   Two chains in each lane, stitched by
                                   placement
Core            ``scan_in[15:0]``  Sixteen chains, each one lane chain and a
                                   share of the top's clk flops
APB             ``scan_in[16]``    The apb_clk flops of the top
==============  =================  ===========================================

A lockup latch is placed where a chain leaves a partition. No chain ends on
the first stage of a synchronizer. The clock gates take ``scan_en`` on their
test enable. Chain lengths are fixed at scan insertion and recorded in the
runs table.

-----------------------------------------------------------------------------
12 Sign-off
-----------------------------------------------------------------------------

Both ``pcu_lane`` and ``bosham_pcu`` are judged by the sign-off command, each
at its own level. The lane is tested where it stands by the top's testbench,
with instance ``dut.u_lane0``. The bench runs that measure the
specification's figures are below.

====================  =============================================
Run                   Figure
====================  =============================================
``test=workload``     ``FIGURE fullload_rate_pct``, at least 90
``test=idle``         Idle activity for power
``test=quarter``      Quarter-load activity for power
``test=latency``      ``FIGURE lookup_latency_cycles``, at most 9
====================  =============================================

The project's own scripts cover flat timing across both levels, partition
utilization, the SLVT share (at most 32% of cells), the clock-gating share,
the idle and quarter-load power ratios, the scan shift simulation, the
four-state reset simulation and the march on the final netlist.
