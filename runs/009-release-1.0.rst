.. ==================================================================
.. 009-release-1.0.rst : release 1.0 of both revisions
.. ==================================================================

====================
Run 009: release 1.0
====================

Release 1.0 is commit 551579e. On that commit three runs were made, each in
a fresh clone with no ``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel1``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 20 steps in 1 h 08 min (1:07:48) and ended ``make signoff: all 20
steps pass, both levels SIGNOFF PASS``. Its two sign-off runs were the
release runs of both configurations:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check of each compared the run's 16 main figures with
``runs/signoff.csv`` of run ``ms1`` and found them within 2%. The layouts
were byte for byte those of ``ms1``. The bench now holds the ``THR_MAX``
case of the ``limits`` run, so branch coverage is 100% (433 of 433), against
99.77% in ``ms1``.

``.ci/run`` in a fresh clone, with a bare environment and an empty home
folder, ended ``5 passed, 0 failed`` in 7 min 40 s (function 307 s, flow
through placement 20 s, floorplan bad case 1 s, equivalence 20 s, early
sign-off 110 s).

==============================  ============  ============
Figure                          sfd           sfd_eco
==============================  ============  ============
Setup slack at SS               +35.00 ps     +14.93 ps
Hold slack at FF                +7.36 ps      +7.43 ps
Static IR drop, VDD / VSS       1.14% / 1.59% 1.14% / 1.59%
Power at SS, workload           161.3 mW      161.8 mW
Placed cells                    55,148        55,410
Line / branch coverage          100% / 100%   100% / 100%
Mutants, all / control          100% / 90%    100% / 90%
==============================  ============  ============

The excerpts, with the five worst setup and hold paths, are
``runs/excerpts/rel1-sfd.txt`` and ``runs/excerpts/rel1-sfd_eco.txt``.
The views check of ``rel1`` found every port group of both revisions within
1.0 ps of the flat timing at SS, FF and TT, all 687 pins equal to the final
DEF, the 257 north capture pins of the ECO 60.0 um east of the base's, and
the other 430 where the base has them.

What stays open is listed in the README: the two surviving control mutants,
the 357 compare points of the product registers that rest on random runs,
the output credit that flat timing gives and a top does not get, and the
memories' typical-only timing and assumed power.
