.. ==================================================================
.. 019-release-1.3.rst : release 1.3, the grade's metal-only change
.. ==================================================================

======================
Run 019: release 1.3
======================

Release 1.3 is commit 0285143. It holds the two 1.06 GHz revisions of
release 1.0 and the 1.20 GHz grade of release 1.2, each rebuilt byte for
byte, and the grade's metal-only change with the clamp flags (run 018).
On that commit two runs were made, each in a fresh clone with no
``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel13``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 52 steps in 2 h 59 min and ended:

.. code-block:: text

   make signoff: all 52 steps pass, every level SIGNOFF PASS (sfd and sfd_eco with '--release', sfd_fast and sfd_fast_eco with '--release')

Its four sign-off runs were the release runs of the four levels:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` step found both 1.06 GHz revisions' DEF and GDS equal to
release 1.0's hashes, and the grade's DEF and GDS equal to release 1.2's.
The changed grade's final DEF was byte for byte that of run ``feco1``
(``eb6c4883``), whose figures the level's ``record`` check compared.
Every own check and its bad case passed on all four layouts, the mask
comparison and the change's views, scan shift and four-state runs among
them.

``.ci/run`` in a fresh clone of the same commit, with a bare environment
and an empty home folder, ended ``14 passed, 0 failed`` in 16 min 34 s
(run ``ci13b``): the base's function (408 s), flow through placement
(20 s), floorplan bad case (1 s), equivalence (23 s) and early sign-off
(132 s), then the grade's function (run beside the base's steps), flow
through placement (167 s), floorplan bad case (3 s), spare check on the
placed DEF (1 s) and its bad case (2 s), equivalence (20 s) and early
sign-off (154 s), and the metal-only change's function on its patched
sources (run beside the others) and early sign-off on the synthesized
patch (61 s).

The excerpts of the four release sign-off runs are
``runs/excerpts/rel13-sfd.txt``, ``rel13-sfd_eco.txt``,
``rel13-sfd_fast.txt`` and ``rel13-sfd_fast_eco.txt``.
