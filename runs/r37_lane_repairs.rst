.. =============================================================================
.. r37_lane_repairs.rst : the lane on the repaired RTL
.. =============================================================================

================================
R37 Lane on the Repaired RTL
================================

1 Run
-----

``make signoff`` from a worktree at ``5bbd3d0``, with ``build/`` on an empty
cache, so that the lane ran from synthesis on its own flow of R28. The RTL
takes the determinant and eigenvalue program of ``c0322b5`` (125
multiply-adds and seven SFU operations, where R28 had 113 and four) and the
two ``FMA_UNITS`` 10 repairs of ``badfbf2``, which leave the hardened width
of six units unchanged in function.

2 Result
--------

Synthesis gives 36,027 cells against R28's 35,563. The larger program adds
five schedule registers at six units (80 flops). At each stage, against
R28 (setup at SS):

============  ==============================  ==============================
Stage         R28                             R37
============  ==============================  ==============================
Tree          setup -9.0 ps, hold at FF       setup +4.3 ps, hold +13.0 ps
              +8.8 ps                         at SS and +9.0 ps at FF
Global route  setup +2.0 ps, hold at FF       setup +14.7 ps, hold +16.0 ps
              +14.7 ps, 17,935 um2 (53%)      at SS and +10.8 ps at FF,
                                              18,103 um2 (54%)
============  ==============================  ==============================

The detailed router's passes, at eight threads on a machine that ran other
jobs beside it:

.. code-block:: text

   pass   faults   minutes
   1      18,614   30
   2       4,087   46
   3       3,477   41
   4         222   20
   5          33    9
   6          19   22
   7          10   12
   8           9   10
   9           8    9
   10          8   20
   11          7   12
   12          7   20

From the eighth pass on, the router worked on the same few faults, which
the log does not place, and the route was stopped in its thirteenth pass,
3 h 48 min after it began, when the session landed. The fault report is
written only at the end, so where the 7 faults lie is not known. R28 reached
no fault in five passes (17,230, 3,126, 2,470, 63 and 7, then 0).

3 Not done
----------

The detailed route did not finish. The final database,
the threshold-swap ECO, the hand-off views and the lane's sign-off run on
this RTL are not made yet, so R28 stays the signed-off lane, on the RTL
before these repairs. The passes took longer than R28's (99 minutes in
all), partly because other jobs shared the machine's cores.
