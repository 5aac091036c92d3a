.. =============================================================================
.. r17_top_trial_route.rst : detailed route trial on the R12 tree database
.. =============================================================================

=====================================
R17 Top Detailed Route Trial
=====================================

1 Run
-----

The tree database of R12 (top RTL of commit ``1acba63``, lane views of R08)
was routed globally with the adjustments of commit ``4be7e77`` (10%, M2
35%), without its constraints, and then given to ``detailed_route`` with
four threads on four pinned cores and at most 12 iterations, the settings of
``flow/top/route.tcl``. Both steps ran from small scripts outside the flow,
to learn whether M2 at 35% routes and how long the top's detailed route
takes, while R16 was being built. No figure of this run is a result of the
design.

2 Results
---------

Global route converged after two extra iterations, with no overflow, in 85
seconds. The first detailed iteration took 79 minutes and ended with 38,713
faults, a third of them end-of-line keep-out on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38713.
   Viol/Layer       M2     V2     M3     V3     M4     V4
   CutSpcTbl         0      0      0    734      0    583
   EOL            2010      0    583      0    457      0
   Metal Spacing   913      0   2745      0   1981      0
   Recheck        2743      0   1793      0    787      0
   Short          3088    155   1156     13   2160     40
   eolKeepOut    10377      0   1857      0   2477      0
   [INFO DRT-0267] cpu time = 05:07:57, elapsed time = 01:19:22

The first iteration of R06, with a quarter of M2 held back, ended with
37,812 faults in 68 minutes on its own database, 12,078 of them M2
end-of-line keep-out. Holding back 35% of M2 has therefore not changed the
first iteration much. Whether the later iterations converge was not learned
before the run was stopped.
