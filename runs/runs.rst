.. ==================================================================
.. runs.rst : table of the runs that decided something
.. ==================================================================

====
Runs
====

The table lists each run that decided something, with its record.

======  ==========================================  =====================================
Run     Record                                      Decision
======  ==========================================  =====================================
001     ``001-first-synthesis.rst``                 ``TRANSFORM_WIDTH`` 16, 44,365 cells
002     ``002-placement-vt.rst``                    RVT barred in synthesis and placement
003     ``003-equivalence.rst``                     reset and scan held for the proof
004     ``004-first-full-pass.rst``                 IR drop at the corner memory open
005     ``005-grid-and-freeze.rst``                 M7 over narrow memories; RTL freeze
======  ==========================================  =====================================
