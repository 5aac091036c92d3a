.. =============================================================================
.. README.rst : table of flow runs
.. =============================================================================

=========
Flow Runs
=========

Each run that decided something has a record beside this table. Timing is at
SS in ``func`` unless a record says otherwise.

====  =======  ===============  ==========  ========  ========  ==========  =========  ==========  ====================
Run   Level    Stage reached    Commit      WNS (ps)  TNS (ps)  Hold (ps)   Overflow   DRC count   Area (um2)
====  =======  ===============  ==========  ========  ========  ==========  =========  ==========  ====================
R01   lane     synthesis        d2642d0     n/a       n/a       n/a         n/a        n/a         15,588 (with macros)
R02   lane     placement        08fb75b     +3.3      0         -11.2       n/a        n/a         16,784 (52%)
R03   top      placement        f3ec084     -568.0    -796,043  -8.4        n/a        n/a         268,081 (die)
====  =======  ===============  ==========  ========  ========  ==========  =========  ==========  ====================
