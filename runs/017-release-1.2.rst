.. ==================================================================
.. 017-release-1.2.rst : release 1.2, the grade with spare cells
.. ==================================================================

======================
Run 017: release 1.2
======================

Release 1.2 is commit a0e32e5. It holds the two 1.06 GHz revisions of
release 1.0, rebuilt byte for byte, and the 1.20 GHz grade with its spare
clusters and its timed scan enable (run 016). On that commit two runs were
made, each in a fresh clone with no ``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel12``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 41 steps in 1 h 41 min (100:45) and ended:

.. code-block:: text

   make signoff: all 41 steps pass, every level SIGNOFF PASS (sfd and sfd_eco with '--release', sfd_fast with '--release')

Its three sign-off runs were the release runs of the three levels:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``frozen`` step found both 1.06 GHz revisions' DEF and GDS equal to
release 1.0's hashes. The grade's final DEF was byte for byte that of run
``fast4`` (``d2696e4a``), whose figures the grade's ``record`` check
compared. Every own check and its bad case passed on all three layouts,
the spare check on the grade's placed and final DEF among them.

``.ci/run`` in a fresh clone, with a bare environment and an empty home
folder, ended ``12 passed, 0 failed`` in 12 min 3 s: the base's function
(307 s), flow through placement (19 s), floorplan bad case (1 s),
equivalence (20 s) and early sign-off (108 s), then the grade's function
(run beside the base's steps), flow through placement (134 s), floorplan
bad case (2 s), spare check on the placed DEF (1 s) and its bad case
(1 s), equivalence (14 s) and early sign-off (114 s).

The excerpts of the three release sign-off runs are
``runs/excerpts/rel12-sfd.txt``, ``rel12-sfd_eco.txt`` and
``rel12-sfd_fast.txt``.
