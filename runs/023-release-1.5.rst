.. ==================================================================
.. 023-release-1.5.rst : release 1.5, the square derivative
.. ==================================================================

======================
Run 023: release 1.5
======================

Release 1.5 is commit b85a1d9. It adds the square derivative ``sfd_sq``
(run 022) to the levels of release 1.4: the 1.06 GHz tapeout base and
ECO, the 1.20 GHz grade and its metal-only change, and release 1.0's
base and ECO, whose base abstract gives the 2:1 outline. Every released
layout is rebuilt byte for byte. On that commit two runs were made, each
in a fresh clone with no ``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel15``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 82 steps in 2 h 30 min and ended:

.. code-block:: text

   make signoff: all 82 steps pass, every level SIGNOFF PASS (sfd, sfd_eco and sfd_sq with '--release', sfd_fast and sfd_fast_eco with '--release')

Its five sign-off runs were the release runs of the five levels, the
derivative's beside its own checks and the grade's steps, and the others
two at a time:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-frozen`` passed all 12 files: release 1.0's base and ECO
layouts, the grade's layout of release 1.2, the tapeout layouts of
release 1.4 and the derivative's layout of run ``sq2``. The derivative's
description synthesized to the tapeout base's netlist byte for byte.

``.ci/run`` in a fresh clone of the same commit, with a bare environment
and an empty ``HOME`` (run ``ci15b``), ended ``21 passed, 0 failed`` in
15 min 41 s, against 19 min 33 s in release 1.4 (run ``ci14b``). The
derivative's five steps ran in the background beside the tapeout's and
the grade's steps. The CI run of the commit before (``ci15``, on
cc65d46) ended ``17 passed, 4 failed``: the floorplan check's new
verdict on an M7 pair over every memory failed the tapeout base and the
grade, whose mask memory has a VDD strap alone, and their floorplan bad
cases then found two misses instead of one. The verdict now holds the
derivative alone and lists such memories for the others.

The excerpts of the five sign-off runs are in
``runs/excerpts/rel15-*.txt``.
