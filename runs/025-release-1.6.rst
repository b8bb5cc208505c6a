.. ==================================================================
.. 025-release-1.6.rst : release 1.6, the wide strip derivative
.. ==================================================================

======================
Run 025: release 1.6
======================

Release 1.6 is commit 7508b0f. It adds the wide strip derivative
``sfd_wide`` and its ECO revision ``sfd_wide_eco`` (run 024) to the
levels of release 1.5: the 1.06 GHz tapeout base and ECO, the square
derivative, the 1.20 GHz grade and its metal-only change, and release
1.0's base and ECO, whose base abstract gives the 2:1 outline. Every
released layout is rebuilt byte for byte. On that commit two runs were
made, each in a fresh clone with no ``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel16``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 112 steps in 3 h 35 min and ended:

.. code-block:: text

   make signoff: all 112 steps pass, every level SIGNOFF PASS (sfd, sfd_eco, sfd_sq, sfd_wide and sfd_wide_eco with '--release', sfd_fast and sfd_fast_eco with '--release')

Its seven sign-off runs were the release runs of the seven levels, the
square derivative's beside its own checks, and the others two at a
time, the wide derivative's own checks beside the first pair:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_wide_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-frozen`` passed all 18 files: release 1.0's base and ECO
layouts, the grade's layout of release 1.2, the tapeout layouts of
release 1.4, the square derivative's layout of release 1.5, the wide
derivative's layouts of runs ``wide3`` and ``wide3-eco``, and the
netlists of the tapeout base and the grade of release 1.5. Its bad case
failed as planted.

``.ci/run`` in a fresh clone of commit d307363, whose code and scripts
are the release commit's (the commits after it change documents and
records only), with a bare environment and an empty ``HOME`` (run
``ci16a``), ended ``28 passed, 0 failed`` in 19 min 17 s, run alone. In
a fresh clone of the release commit itself (run ``ci16b``) it ended
``28 passed, 0 failed`` in 21 min 54 s, beside the release run, whose
layouts and sign-off runs shared the machine, so that time is not the
CI's own.

The excerpts of the seven sign-off runs are in
``runs/excerpts/rel16-*.txt``.
