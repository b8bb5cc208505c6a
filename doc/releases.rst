.. ==================================================================
.. releases.rst : released revisions of the SFD channel
.. ==================================================================

=====================================
JIRD-SFD releases
=====================================

1. Releases
===========

This document lists the releases of the JIRD-SFD channel. A release is one
commit, named by its tag, on which ``make signoff SIGNOFF_FLAGS=--release``
and ``.ci/run`` both passed in a fresh clone. Tags ``v1.0`` to ``v1.6``
name the release commits, and each release stays buildable from its tag.
Every later release rebuilds the 1.06 GHz base and ECO layouts of release
1.0 byte for byte. From release 1.4 they are no longer the signed-off
levels ``sfd`` and ``sfd_eco``, and release 1.0's base gives the outline
and pins of the levels that replace it.

The releases are listed below with their levels, runs and records.

=======  ====  =======  ============================================  ========  =====  ==============================
Release  Tag   Commit   Levels                                        Sign-off  CI     Record
=======  ====  =======  ============================================  ========  =====  ==============================
1.0      v1.0  551579e  sfd, sfd_eco                                  rel1      ci     ``runs/009-release-1.0.rst``
1.1      v1.1  9cb29b8  sfd, sfd_eco, sfd_fast                        rel11     ci11   ``runs/015-release-1.1.rst``
1.2      v1.2  a0e32e5  sfd, sfd_eco, sfd_fast                        rel12     ci12   ``runs/017-release-1.2.rst``
1.3      v1.3  0285143  sfd, sfd_eco, sfd_fast, sfd_fast_eco          rel13     ci13b  ``runs/019-release-1.3.rst``
1.4      v1.4  911b935  sfd, sfd_eco, sfd_fast, sfd_fast_eco          rel14b    ci14b  ``runs/021-release-1.4.rst``
1.5      v1.5  b85a1d9  sfd, sfd_eco, sfd_fast, sfd_fast_eco, sfd_sq  rel15     ci15b  ``runs/023-release-1.5.rst``
1.6      v1.6  7508b0f  sfd, sfd_eco, sfd_fast, sfd_fast_eco,         rel16     ci16b  ``runs/025-release-1.6.rst``
                        sfd_sq, sfd_wide, sfd_wide_eco
=======  ====  =======  ============================================  ========  =====  ==============================

2. Release 1.0
==============

Release 1.0 holds the two 1.06 GHz revisions, the base ``sfd`` and its ECO
revision ``sfd_eco``, at commit 551579e. In a fresh clone,
``make signoff SIGNOFF_FLAGS=--release`` (run ``rel1``) passed all 20 steps
and ended ``SIGNOFF PASS sfd: 29 passed`` and
``SIGNOFF PASS sfd_eco: 30 passed``, and ``.ci/run`` (run ``ci``) ended
``5 passed, 0 failed``. The record is ``runs/009-release-1.0.rst``.

3. Release 1.1
==============

Release 1.1 adds the 1.20 GHz grade ``sfd_fast`` to the two revisions of
release 1.0, which it rebuilds byte for byte, at commit 9cb29b8. In a fresh
clone, ``make signoff SIGNOFF_FLAGS=--release`` (run ``rel11``) passed all
38 steps in 1 h 43 min with ``SIGNOFF PASS sfd: 29 passed``,
``SIGNOFF PASS sfd_eco: 30 passed`` and ``SIGNOFF PASS sfd_fast: 29 passed``,
every level with ``--release``. ``.ci/run`` (run ``ci11``), with a bare
environment and an empty home folder, ended ``10 passed, 0 failed``.
``signoff/pending`` was empty. The record is ``runs/015-release-1.1.rst``,
with the excerpts ``runs/excerpts/rel11-*.txt``.

The grade's layout in this release is that of run ``fast2``, on which
``signoff run signoff/sfd_fast.toml --record`` ended
``SIGNOFF PASS sfd_fast: 28 passed`` (record ``runs/014-fast-signoff.rst``,
excerpt ``runs/excerpts/fast2-sfd_fast.txt``). It lies in the base's die,
with every signal pin and supply strap where the base has them. The base
and ECO revisions rebuilt by the same commit's flow equal release 1.0's
byte for byte (``make check-frozen``). ``signoff run signoff/sfd.toml`` on
the rebuilt base (run ``sfd-r11``) ended ``SIGNOFF PASS sfd: 29 passed``,
and on the ECO revision (run ``eco-r11``)
``SIGNOFF PASS sfd_eco: 30 passed``, each with every recorded figure within
2% of release 1.0's (excerpts ``runs/excerpts/sfd-r11.txt`` and
``runs/excerpts/eco-r11.txt``).

The grade was reached in four steps. Run 010 timed the release 1.0 layout
at 0.833 ns and found 498 failing ends, the worst at -75.0 ps in the
twiddle products. Mapping for 833 ps alone closed it (run 011). SLVT chosen
by query and scan chains ordered by clock net then took the SLVT share from
13% to 4.6% and the hold buffers from 8,726 to 4,116 (run 012). The RTL
derivatives raised the failing units by 10 to 39 ps each, to +60.8 ps for
the whole design in run ``fast1`` (run 013). The grade's layout of this
release is superseded by that of release 1.2.

4. Release 1.2
==============

Release 1.2 holds the two revisions of release 1.0, rebuilt byte for byte,
and the 1.20 GHz grade with its spare clusters and timed scan enable, at
commit a0e32e5. In a fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
(run ``rel12``) passed all 41 steps in 1 h 41 min with
``SIGNOFF PASS sfd: 29 passed``, ``SIGNOFF PASS sfd_eco: 30 passed`` and
``SIGNOFF PASS sfd_fast: 29 passed``, every level with ``--release``.
``.ci/run`` (run ``ci12``), with a bare environment and an empty home
folder, ended ``12 passed, 0 failed``. ``signoff/pending`` was empty. The
record is ``runs/017-release-1.2.rst``, with the excerpts
``runs/excerpts/rel12-*.txt``.

The grade's layout (run ``fast4``, ``doc/layout_fast.png``) holds 59 full
and 18 partial spare clusters for later metal-only changes. Their 1,524
cells are placed FIRM, so that every row point lies within 20 um of wire of
a full cluster, or of a partial one in a memory pin channel
(``doc/spares_fast.png``, specification section 16.7). The shift mode times
``scan_en`` under one test clock, at +6188.07 ps setup at SS and +29.47 ps
hold at FF (``make fast-timing``), and the paths between the domains get a
second hold repair on the shift constraints.
``signoff run signoff/sfd_fast.toml --record`` on this layout (run
``fast4r``) ended ``SIGNOFF PASS sfd_fast`` with +50.39 ps setup and
+6.95 ps hold (record ``runs/016-fast-spares.rst``, excerpt
``runs/excerpts/fast4r-sfd_fast.txt``).

5. Release 1.3
==============

Release 1.3 holds the two revisions of release 1.0 and the grade of release
1.2, each rebuilt byte for byte, and the grade's metal-only change
``sfd_fast_eco``, at commit 0285143. In a fresh clone,
``make signoff SIGNOFF_FLAGS=--release`` (run ``rel13``) passed all 52
steps in 2 h 59 min with ``SIGNOFF PASS sfd: 29 passed``,
``SIGNOFF PASS sfd_eco: 30 passed``, ``SIGNOFF PASS sfd_fast: 29 passed``
and ``SIGNOFF PASS sfd_fast_eco: 30 passed``, every level with
``--release``. ``.ci/run`` (run ``ci13b``), with a bare environment and an
empty home folder, ended ``14 passed, 0 failed``. ``signoff/pending`` was
empty. The record is ``runs/019-release-1.3.rst``, with the excerpts
``runs/excerpts/rel13-*.txt``.

The change puts the threshold step's clamp flags, ``clamp_max`` and
``clamp_min``, into bits 2:1 of the status record (interface specification,
section 3, and specification, sections 5.1 and 16.9). Its RTL, model and
bench changes are patches in ``eco/``, applied to a copy. The ECO script
wires 16 spare cells of clusters f03, f52 and f40 on the grade's release
1.2 layout and routes the 27 changed nets with every other wire held
(``doc/spares_fast_eco.png``). No cell is added, removed, resized or moved.
The masks M2 to M6 and V1 to V5 change, while every base layer, V6 and M7
equal release 1.2's (``make fast-eco-check-masks``).
``signoff run signoff/sfd_fast_eco.toml --record`` (run ``feco1r``) ended
``SIGNOFF PASS sfd_fast_eco: 29 passed`` with +50.39 ps setup at SS and
+6.12 ps hold at FF, and +90.23 ps and +15.56 ps on the new paths (record
``runs/018-fast-metal-eco.rst``, excerpt
``runs/excerpts/feco1r-sfd_fast_eco.txt``).

6. Release 1.4
==============

Release 1.4 replaces the 1.06 GHz base and ECO revisions with the tapeout
revision (specification, section 17), at commit 911b935. Its memory
wrappers gate their registers, 75 spare clusters stand by the grade's
rule, the chains are ordered by clock net, ``scan_en`` is timed in shift,
and logic with setup slack to spare moves up one threshold, in release
1.0's die and on its pins. The cells' power fell from 22.27 to 17.23 mW
in the base and from 22.70 to 17.67 mW in the ECO revision, and the
block's from 161.34 and 161.77 mW to 156.27 and 156.71 mW (run 020). In a
fresh clone, ``make signoff SIGNOFF_FLAGS=--release`` (run ``rel14b``)
passed all 62 steps in 2 h 1 min with ``SIGNOFF PASS sfd: 29 passed``,
``SIGNOFF PASS sfd_eco: 30 passed``, ``SIGNOFF PASS sfd_fast: 29 passed``
and ``SIGNOFF PASS sfd_fast_eco: 30 passed``, every level with
``--release``, and ``.ci/run`` (run ``ci14b``) ended ``16 passed, 0
failed``. ``signoff/pending`` was empty. The record is
``runs/021-release-1.4.rst``, with the excerpts
``runs/excerpts/rel14b-*.txt``.

7. Release 1.5
==============

Release 1.5 adds the square derivative ``sfd_sq`` (specification,
section 18), the tapeout base's netlist laid out in a square die of
185.49 um a side for a second chip's square slot, at commit b85a1d9. Its
strip memories stand in stacked columns by the west corners, the
capture span is free of memories over the full height, and its clock
gates stand at the centre of their registers, which took the skew at
sign-off to 42.5 ps against the tapeout base's 56.1 ps (run 022). In a
fresh clone, ``make signoff SIGNOFF_FLAGS=--release`` (run ``rel15``)
passed all 82 steps in 2 h 30 min with every level SIGNOFF PASS and
``--release``, and ``.ci/run`` (run ``ci15b``) ended ``21 passed, 0
failed``. The released layouts of 1.0, 1.2 and 1.4 rebuilt byte for
byte. ``signoff/pending`` was empty. The record is
``runs/023-release-1.5.rst``, with the excerpts
``runs/excerpts/rel15-*.txt``.

8. Release 1.6
==============

Release 1.6 adds the wide strip derivative ``sfd_wide`` and its ECO
revision ``sfd_wide_eco`` (specification, section 19): the tapeout base
with its strip buffer in four 256x128 memories, 16 memories in all, in
release 1.0's die and on its pins. The four memories stand in one row
along the south edge, 51 sites in from the west edge, the strip's read
register stands in the rows above them, and the layout repairs to the
ECO revision's 470 ps budgets, whose tree it freezes. Both revisions were
signed off by runs ``wide3r`` and ``weco3r`` at 144.23 and 144.67 mW
against the goal of 150.0 mW (run 024). The released layouts of 1.0,
1.2, 1.4 and 1.5 and the netlists of the tapeout base and the grade
rebuilt byte for byte after the shared scripts changed. In a fresh clone
of commit 7508b0f, ``make signoff SIGNOFF_FLAGS=--release`` (run
``rel16``) passed all 112 steps in 3 h 35 min with every level SIGNOFF
PASS and ``--release``, and ``.ci/run`` ended ``28 passed, 0 failed``
(run ``ci16b``, beside the release run; alone, on the same code, run
``ci16a`` took 19 min 17 s). ``signoff/pending`` was empty. The record is
``runs/025-release-1.6.rst``, with the excerpts
``runs/excerpts/rel16-*.txt``.

9. Limiting paths
=================

The worst setup path of each layout that release 1.3 holds from the
earlier releases, and those of the derivatives of releases 1.5 and 1.6, is given
below with its depth in cells, from the sign-off excerpt of the named
run.

============  ===============================================================  ========  =========  ========
Level         Path                                                             Depth     Slack      Run
============  ===============================================================  ========  =========  ========
sfd           column engine's twiddle products                                 about 20  +35.0 ps   rel1
              (``u_column.u_fft.u_twiddle.re_product_2``)
sfd_eco       ``defect_ready`` into the record queue's clock gates and         9 and 10  +14.9 ps   rel1 eco
              occupancy count, under the 470 ps budget
sfd_fast      row core's twiddle factor read                                   19        +50.39 ps  fast4r
              (``u_row.u_fft.u_twiddle.sine_0`` to ``factor_re_1``)
sfd_sq        row engine's second butterfly stage                              19        +16.18 ps  sq2r
              (``u_row.u_fft.u_stage2.g_line`` to ``feedback``)
sfd_wide      column engine's first butterfly stage                            20        +15.24 ps  wide3r
              (``u_column.u_fft.u_stage1.g_line`` to ``out_re``)
sfd_wide_eco  detector's record assembly                                       14        +11.58 ps  weco3r
              (``u_detector.u_cluster.line`` to ``push_data``)
============  ===============================================================  ========  =========  ========

In the grade the column core's first butterfly stages follow at +59.8 ps.
The grade's hold is limited by the capture inputs into
``u_capture.stage1_data``, at +6.95 ps.
