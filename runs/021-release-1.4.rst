.. ==================================================================
.. 021-release-1.4.rst : release 1.4, the 1.06 GHz tapeout revision
.. ==================================================================

======================
Run 021: release 1.4
======================

Release 1.4 is commit 911b935. It holds the 1.06 GHz tapeout revision's
base and ECO (run 020), the 1.20 GHz grade of release 1.2 rebuilt byte
for byte, its metal-only change of release 1.3, and release 1.0's base
and ECO, rebuilt byte for byte, whose base abstract gives the outline.
On that commit two runs were made, each in a fresh clone with no
``build/`` folder.

A first release run (``rel14``, on commit 19a672a) was stopped after its
build and own-check steps, because two of them failed: the grade's two
view bad cases plant release 1.0's Liberty models, which that commit's
``make signoff`` no longer built. Commit 911b935 builds release 1.0's
views again and adds the tapeout layouts' hashes to ``make
check-frozen``. Its layouts were byte for byte those of ``rel14`` and of
runs ``tape2`` and ``teco2``.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel14b``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 62 steps in 2 h 1 min and ended:

.. code-block:: text

   make signoff: all 62 steps pass, every level SIGNOFF PASS (sfd and sfd_eco with '--release', sfd_fast and sfd_fast_eco with '--release')

Its four sign-off runs, two at a time, were the release runs of the four
levels:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` step found release 1.0's DEF and GDS of both revisions
equal to its hashes, the grade's equal to release 1.2's, and the tapeout
base's and ECO's equal to those of runs ``tape2`` and ``teco2``, whose
figures the levels' ``record`` checks compared. Every own check and its
bad case passed, the cells' power checks among them:

.. code-block:: text

   cells power: 17.23 mW, power_mw 156.27, macro_power_mw 139.04, target at most 18.48 mW
   pass  cells power 17.23 mW is at most 18.48 mW, 1.25 mW to spare
   cells power: 17.67 mW, power_mw 156.71, macro_power_mw 139.04, target at most 18.84 mW
   pass  cells power 17.67 mW is at most 18.84 mW, 1.17 mW to spare

``.ci/run`` in a fresh clone of the same commit, with a bare environment
and an empty home folder, ended ``16 passed, 0 failed`` in 19 min 33 s
(run ``ci14b``): the tapeout revision's function (457 s), flow through
placement, which builds release 1.0's base to its abstract first (211 s),
floorplan bad case (2 s), spare check on the placed DEF (1 s) and its bad
case (2 s), equivalence (31 s) and early sign-off (181 s), then the
grade's function (run beside the others), flow through placement (33 s),
floorplan bad case (2 s), spare check (2 s) and its bad case (3 s),
equivalence (22 s) and early sign-off (165 s), and the metal-only
change's function (run beside the others) and early sign-off (62 s).

The excerpts of the four release sign-off runs are
``runs/excerpts/rel14b-sfd.txt``, ``rel14b-sfd_eco.txt``,
``rel14b-sfd_fast.txt`` and ``rel14b-sfd_fast_eco.txt``.
