.. =============================================================================
.. r47_lane_route.rst : the lane of the c11 repair with the tree kept balanced
.. =============================================================================

=========================================
R47 Lane Route with the Tree Kept Balanced
=========================================

1 Run
-----

R46's lane (RTL of ``5ab0b13``) laid out again from the tree, with the
settings of ``make signoff`` (``THREADS=4 LANE_THREADS=8``, cores 0 to 7).
Synthesis and placement ran again at eight threads on the same inputs. The
tree is that of ``46f5806``, which keeps the tree's buffers and delay
cells from the resizer once the tree is balanced, and the ECO that of
``34fb093``, which gives the driver of a pin over 310 ps of slew its next
faster flavour (``584dc75``), keeps hold swaps where setup already misses
its margin elsewhere (``4f2e76f``), and lifts a kept buffer's mark for a
clock swap. The sign-off run, ``signoff run signoff/pcu_lane.toml -j 4
--record`` on cores 0 to 11, ran at ``34fb093``.

2 Tree
------

At SS on estimated wires, the flops' clock arrivals after the tree and its
repair:

==============  ==========  ==========
Figure          R46         R47
==============  ==========  ==========
Flop spread     76.8 ps     55.6 ps
Port registers  49.9 ps     30.9 ps
  from mean
Setup           -1.4 ps     0.0 ps
==============  ==========  ==========

The repair after the tree kept 1,637 clock buffers and inverters from the
resizer, resized 130 other cells (101 of them threshold swaps) and
inserted 8,481 hold buffers.

3 Route and ECO
---------------

At SS in ``func``, from the stage logs and reports:

==============  =============  ============
Stage           Setup (ps)     Hold (ps)
==============  =============  ============
Global route    +19.9          +11.8 (FF)
Final           -29.2          -5.3 (FF)
ECO             +6.0           +4.9 (FF)
==============  =============  ============

The global route had no overflow. The detailed route converged to no fault
in eight passes (18,123, 3,586, 2,796, 148, 56, 22, 22, 0) in 1 h 45 min at
eight threads, 20.7 GB at its peak, with 546,507 um of wire and no antenna
violation. The final stage's worst setup paths run inside the multiply-add
array (``u_core.u_array``), 18 endpoints under zero. The ECO gave
``clksplit_6`` and ``clksplit_37`` their SLVT flavour for 64.5 and 59.7 ps
of clock slew at TT, made 30 threshold swaps for setup and hold (hold in
four rounds: 18, 9, 3 and 0 swaps) and found no input pin over 310 ps of
slew (worst 278.5 ps). At the final stage the port registers lay within
29.1 ps of the mean at SS (R46: 57.5 ps).

The first run of the ECO stopped at the clock swap of ``clksplit_6``,
since the database refuses a new master for a kept cell; from ``34fb093``
the swap lifts the mark for the swap.

4 Sign-off
----------

SIGNOFF FAIL, 22 checks passed, among them ``drc``, ``lvs``, ``routing``,
``rtl``, ``macros``, ``power`` (97.17 mW), ``gatesim``, ``bench`` and
``mutants``. The run took 1,483 s and rewrote the lane's row of
``runs/signoff.csv``. Against R46:

======================  ==========  ==========
Figure                  R46         R47
======================  ==========  ==========
Setup, SS               +6.4 ps     +6.0 ps
Hold, SS                +23.6 ps    +16.9 ps
Hold, TT                +14.5 ps    +9.6 ps
Hold, FF                -9.2 ps     +4.9 ps
Worst slew, SS          328.9 ps    under 320 ps
Port skew, SS           53.5 ps     29.5 ps
Clock slew, TT          66.1 ps     61.0 ps
Utilization             54.0%       53.6%
Wire                    553,226 um  546,507 um
======================  ==========  ==========

``slack`` and ``electrical`` fail only on their pending rows from R46, under
which nothing fails any more, and the rows were removed. Three checks miss:

.. code-block:: text

   clocks  clock slew 61.0 ps at TT against 60 ps at u_cb.data_word1[121],
           7 of 7,428 clock pins over, behind a split buffer that the ECO
           had already made SLVT
   grid    528 supply pins on no net, the VDD and VSS pins of the tree's
           264 delay cells
   ir      not run: the current of those 264 cells cannot be counted

``global_connect`` passes over cells that the resizer is kept from, so the
delay cells that the tree inserts after its own supply connection, kept
since ``46f5806``, lost their supply nets. From ``862aaa7`` the ECO lifts
the marks while it connects the supplies, which on R47's final database
leaves no supply pin unconnected; the ECO, the views and the sign-off run
were not run again on R47.

5 Not done
----------

The ECO of ``862aaa7`` and a new sign-off run; the clock slew at TT, which
needs a split buffer sized to its cluster and its input at the tree; the
top on R47's views.
