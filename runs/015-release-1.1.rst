.. ==================================================================
.. 015-release-1.1.rst : release 1.1, with the 1.20 GHz grade
.. ==================================================================

======================
Run 015: release 1.1
======================

Release 1.1 is commit 9cb29b8. It holds the two 1.06 GHz revisions of
release 1.0, rebuilt byte for byte, and the 1.20 GHz grade ``sfd_fast``.
On that commit two runs were made, each in a fresh clone with no
``build/`` folder.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run ``rel11``), in a
clone beside the lock folder so that the lock check compared the locked
limits, passed all 38 steps in 1 h 43 min (103:04) and ended:

.. code-block:: text

   make signoff: all 38 steps pass, every level SIGNOFF PASS (sfd and sfd_eco with '--release', sfd_fast with '--release')

Its three sign-off runs were the release runs of the three levels:

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sfd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``frozen`` step found both revisions' DEF and GDS equal to release
1.0's hashes, and the grade's layout was byte for byte that of run
``fast2`` (run 014), whose figures the grade's ``record`` check compared.
Every own check and its bad case passed on all three layouts.

``.ci/run`` in a fresh clone, with a bare environment and an empty home
folder, ended ``10 passed, 0 failed`` in 11 min 56 s: the base's function
(305 s), flow through placement (19 s), floorplan bad case (1 s),
equivalence (20 s) and early sign-off (109 s), then the grade's function
(run beside the base's steps), flow through placement with the base built
to its abstract (131 s), floorplan bad case (2 s), equivalence (15 s) and
early sign-off (112 s).

The release runs' main figures are below.

==========================  ===========  ===========  ===========
Figure                      sfd          sfd_eco      sfd_fast
==========================  ===========  ===========  ===========
Clock ``clk_core``          943 ps       943 ps       833 ps
Setup slack at SS           +35.00 ps    +14.93 ps    +49.53 ps
Hold slack at FF            +7.36 ps     +7.44 ps     +7.71 ps
Static IR drop, worst rail  1.59%        1.59%        1.80%
Power at SS, workload       161.3 mW     161.8 mW     185.9 mW
Synthesized cells           44,407       44,407       49,990
Mutants, all / control      100% / 90%   100% / 90%   100% / 90%
Line / branch coverage      100% / 100%  100% / 100%  100% / 100%
==========================  ===========  ===========  ===========

The excerpts with the five worst setup and hold paths are
``runs/excerpts/rel11-sfd.txt``, ``rel11-sfd_eco.txt`` and
``rel11-sfd_fast.txt``. What stays open is listed in section 2 of the
README.
