.. =============================================================================
.. README.rst : table of flow runs
.. =============================================================================

=========
Flow Runs
=========

Each run that decided something has a record beside this table. Timing is at
SS in ``func`` unless a record says otherwise. The commit is that of the RTL;
where the flow that ran was landed later, the record names its commit.

===  =====  =============  =======  ========  ========  ===========  ========  =========  ====================
Run  Level  Stage reached  Commit   WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC count  Area (um2)
===  =====  =============  =======  ========  ========  ===========  ========  =========  ====================
R01  lane   synthesis      d2642d0  n/a       n/a       n/a          n/a       n/a        15,588 (with macros)
R02  lane   placement      08fb75b  +3.3      0         -11.2        n/a       n/a        16,784 (52%)
R03  top    placement      f3ec084  -568.0    -796,043  -8.4         n/a       n/a        268,081 (die)
R04  top    placement      61c2a99  -276.0    -465,600  -8.5         n/a       n/a        332,417 (die)
R05  lane   routed, GDS    dd9c1e8  -5.0      -5.7      -4.7 (FF)    0         2          17,714 (55%)
R06  top    trial route    61c2a99  -642.8    -750,600  -60.4 (FF)   0         37,812     332,417 (die)
R07  top    placement      090f369  -212.2    -1,131    -8.4         n/a       n/a        332,417 (die)
R08  lane   routed, GDS    d02a7b4  -76.4     -1,619    -2.2 (FF)    0         0          17,702 (55%)
R09  top    placement      eaa66ac  +0.2      0         +18.5        n/a       n/a        332,417 (die)
R10  top    clock tree     eaa66ac  -230.2    -96,906   -72.5 (FF)   not done  n/a        332,417 (die)
R11  lane   ECO, GDS       d02a7b4  -38.6     -276      +0.3 (FF)    0         0          17,718 (55%)
R12  top    clock tree     1acba63  -289.6    -123,623  -46.6 (FF)   not done  n/a        272,627 (82%)
R13  lane   routed, GDS    a3bb50d  -23.9     -54       +0.4 (FF)    0         0          17,734 (55%)
R14  top    global route   a3bb50d  -606.5    -435,825  -96.4 (FF)   233,582   n/a        275,088 (83%)
R15  lane   ECO, GDS       a3bb50d  -12.0     -15       -8.1 (FF)    0         2,549      17,751 (55%)
R16  top    global route   a3bb50d  -268.5    -104,651  -70.6 (FF)   0         n/a        272,824 (82%)
R17  top    trial route    1acba63  n/a       n/a       n/a          0         38,713     272,627 (82%)
R18  top    routed, GDS    a3bb50d  -254.1    -147,999  -63.4 (FF)   0         10,232     272,824 (82%)
R19  top    global route   47ea4aa  -345.9    -132,406  -115.2 (FF)  0         n/a        272,831 (82%)
R20  top    global route   47ea4aa  -341.2    -15,177   -60.1 (FF)   0         n/a        273,113 (82%)
R21  top    tree           47ea4aa  -235.5    -21,273   -36.4 (FF)   not done  n/a        272,988 (82%)
R22  lane   routed, GDS    47ea4aa  -13.6     -46       -10.1 (FF)   0         0          17,845 (55%)
R23  top    global route   47ea4aa  -287.4    -41,553   -60.7 (FF)   0         n/a        273,125 (82%)
R24  top    routed, GDS    47ea4aa  -232.4    -51,830   -99.0 (FF)   0         7,274      273,125 (82%)
R25  lane   global route   9a3b033  +9.3      0         -8.1 (FF)    0         n/a        17,866 (53%)
R26  lane   routed, GDS    9a3b033  -7.0      -7        -3.9 (FF)    0         0          17,867 (53%)
R27  top    global route   8d5ee48  -183.1    -63,775   -16.7 (FF)   0         30,706     374,555 (die)
R28  lane   ECO, GDS       e828887  +5.7      0         +5.2 (FF)    0         0          17,935 (53%)
R29  top    placement      8d5ee48  -436.9    -596,087  n/a          n/a       n/a        374,555 (die)
R30  top    routed, GDS    8d5ee48  -316.1    -130,866  -39.7 (FF)   0         22         374,555 (die)
R31  top    route stopped  8d5ee48  -171.1    -79,384   -19.5 (FF)   0         3,141      374,555 (die)
R32  top    routed, GDS    d0f3ff7  -146.4    -55,170   -64.3 (FF)   0         4          374,555 (die)
R33  top    global route   572a963  -222.2    -39,059   -33.7 (FF)   0         n/a        374,555 (die)
R34  top    routed, GDS    572a963  -130.4    -18,582   -30.5 (FF)   0         0          374,555 (die)
R35  top    tree, stopped  03c0408  n/a       n/a       n/a          n/a       n/a        374,555 (die)
R36  top    global route   b825f3f  -192.6    -34,685   -68.5 (FF)   0         n/a        374,555 (die)
R37  lane   route stopped  badfbf2  +14.7     0         +10.8 (FF)   0         7          18,103 (54%)
R38  top    global route   badfbf2  -124.6    -59,200   -30.5 (FF)   0         n/a        374,555 (die)
R39  top    global route   badfbf2  -139.6    -28,936   -26.2 (FF)   0         n/a        374,555 (die)
R40  lane   ECO, GDS       badfbf2  +7.1      0         -6.3 (SS)    0         0          18,103 (54%)
R41  top    routed, GDS    badfbf2  -143.3    -20,403   -41.8 (FF)   0         0          374,555 (die)
R42  lane   ECO, GDS       4f87566  +12.7     0         +5.6 (FF)    0         0          17,925 (53%)
R43  top    global route   4f87566  -96.4     -16,597   -4.8 (FF)    0         n/a        374,555 (die)
R44  lane   ECO, GDS       4f87566  +12.7     0         +6.4 (FF)    0         0          17,907 (53%)
R45  top    routed, GDS    4f87566  -59.0     -1,923    -33.1 (SS)   0         0          374,555 (die)
===  =====  =============  =======  ========  ========  ===========  ========  =========  ====================

R14 stopped in its global route: its timing is that after the tree, and its
overflow that before the router's extra iterations. R16's timing is that of
the global route after its repair. R17 is a detailed route of R12's tree
database after a global route with the R16 adjustments, run outside the
flow, whose fault count is that after its first iteration. R18's DRC count
is the router's, after three iterations. R19 ran at three threads. R20's
flow is that of 4abb463 from the tree on. R21's timing is that after the tree, since its global route did not
converge at the lane's capacities. R22 is the lane of ``make signoff``
from a clean checkout of 9b6fcaa, and its figures are the sign-off run's. R25
was stopped in its detailed route, and its figures are those of its global
route. R26's figures are its sign-off run's. R27 ran on early lane views
written from R25's global-route database, and its DRC count is that of a
trial first pass of the detailed router. R28's figures are its sign-off
run's, on the database after its threshold-swap ECO (``6_1_eco``), at
2f03376. R29 ran to placement on R27's early lane views. R30 ran on them up
to placement and on R28's final views from the tree on. Its detailed route
of 20 passes ran outside the flow, and its timing is that of its final
database in ``func`` (hold at FF), its DRC count the router's. R31 is the
flow of 56a53aa on the same views. Its timing is that of its global route,
and its DRC count that of its third detailed-route pass, after which the
route was killed for lack of memory. R32 is the floorplan of fc61172 with
the tree of 132b0e0 on R28's views; its timing is that of its final
database, its DRC count the router's after 15 passes. R33 is the RTL of
572a963 on the flow of 132b0e0, and its timing is that of its global route.
R34 is R33's tree database with the south pins moved by the floorplan of
656e97f; its timing is that of its final database, its DRC count the
router's after six passes. R35 was stopped in its tree stage when R36's RTL
landed. R36 is the RTL of b825f3f on the flow of 6ae82f0, and its timing is
that of its global route. R37 and R38 are the lane and the top of ``make
signoff`` from an empty build folder at 5bbd3d0, whose RTL is that of
badfbf2. R37's timing is that of its global route, and its DRC count that
of its twelfth detailed-route pass, after which the route was stopped. R38 ran on R37's early views, its timing is that of its global
route, and its spine check stopped it before detailed routing. R39 is a
global route of R38's tree database outside the flow, with M4 holding back
25% of its tracks where R38 held back 30%, which the flow takes from
ddb0c94 on. R40 and R41 are the lane and the top of ``make signoff`` at
e9473cc in the same build folder, which kept R37's lane and R38's top up
to global route and R39's database as the top's global route. R40's
figures are its sign-off run's, on the database after its threshold-swap
ECO, with hold at SS. R41's timing is that of its final database, and its
DRC count the router's after eight passes. R42 is the lane of the RTL of
4f87566 from synthesis, with the settings of ``make signoff`` and the flow
of 66235b7, and its figures are its sign-off run's, with hold at FF. R43
is the top of 4f87566 to global route, and its figures are those of its
first global route, on R42's early views. R44 is R42's placed lane with a
new tree and route, at 0be42ec, and its figures are its sign-off run's,
with hold at FF. R45 is the top of 4f87566 from R43's placement on R44's
views, with the flow of 81cf980 from its global route on, and its figures
are its sign-off run's, with the worst hold at SS; its DRC count is the
router's after seven passes.
R23 is the top on R22's views in the same build folder, at 6802015. R24
routes R23's global route at a121aa6; its timing is the sign-off run's, and
its DRC count the router's after three passes.
