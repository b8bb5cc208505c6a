.. ==================================================================
.. 014-fast-signoff.rst : sign-off of the 1.20 GHz grade
.. ==================================================================

============================================
Run 014: sign-off of the 1.20 GHz grade
============================================

The layout of run ``fast2`` is that of ``fast1`` (run 013) with the scan
enable's flow-only setup exception split by capturing clock, 12 edges of
``clk_core`` and 8 of ``clk_pix``, which the review of the grade's plan
found (``doc/design_review.rst``, F4). ``make fast-finish`` rebuilt it
from synthesis. ``signoff run signoff/sfd_fast.toml --record`` on it
(run ``fast2``) ended:

.. code-block:: text

   SIGNOFF PASS sfd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=49990 cell_area_um2=10457 power_mw=185.87 period_ns=0.833
            setup_slack_ns=0.049529 hold_slack_ns=0.007713

and wrote the grade's rows of ``runs/signoff.csv``. The excerpt with the
five worst setup and hold paths is ``runs/excerpts/fast2-sfd_fast.txt``.

===========================  =============  =============
Figure                       ``fast1``      ``fast2``
===========================  =============  =============
Setup slack at SS, func      +60.75 ps      +49.53 ps
Setup slack at SS, shift     +577.0 ps      +577.3 ps
Hold slack at FF             +7.41 ps       +7.71 ps
Tracker update loop alone    +90.91 ps      +78.96 ps
Placed cells                 58,299         58,069
Cell area                    10,459 um2     10,457 um2
Hold buffers                 3,892          3,986
SLVT share (own check)       nk             0.73%
Power at SS, workload        185.8 mW       185.9 mW
Static IR drop, VDD / VSS    1.33% / 1.80%  1.29% / 1.80%
Clock skew at SS (sign-off)  43.4 ps        44.1 ps
Mutants, all / control       100% / 90%     100% / 90%
Line / branch coverage       100% / 100%    100% / 100%
===========================  =============  =============

The flow's final timing (``make fast-timing``) gave +49.53 ps and +7.71 ps
on the same layout, which sign-off's figures equal. The worst setup ends
are the twiddle partial products of both cores (``common_part_2``), then
the row core's rotator partial products; the worst hold ends are the
pixel inputs into ``u_pixel_in.stage_data``, where the hold repair's margin
of 9 ps on the flow's parasitics left 7.7 ps.

The project's own checks on the same layout, each with its bad case,
passed: floorplan (die, 685 signal pins and 48 supply straps equal to the
base's abstract, 54.95% starting utilization; the moved ``defect_valid``
failed it), scan (16 chains shift; chains 3 and 9 broken failed it),
four-state (the queue's ``out_full`` without reset failed it), skew
(49.2 ps and 23.7 ps at SS; a weakened leaf buffer failed it), Vt (SLVT
0.73%; a 30% copy failed it) and views (every port group within 1 ps of
the flat timing at SS, FF and TT, and every pin where the base has it;
the base's Liberty among the grade's views failed it).

Between the two layouts the whole-design slack moved from +60.75 to
+49.53 ps: the exception's change placed the scan enable's tree anew, and
the placement around it moved with it. Both meet 0.833 ns with more than
40 ps.

The same flow rebuilt the grade in a second folder (``build/fast_verify``)
after its SLVT step's ceiling was counted over logic cells alone, and
gave the same synthesized netlist, DEF and GDS, byte for byte.

The 1.06 GHz revisions
======================

The base layout that this commit's flow rebuilds, byte for byte that of
release 1.0, was signed off again (run ``sfd-r11``):

.. code-block:: text

   SIGNOFF PASS sfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.034998 hold_slack_ns=0.007363 power_mw=161.34

Its ``record`` check compared the figures with release 1.0's rows of
``runs/signoff.csv`` and found them within 2%.

The ECO revision's layout, byte for byte that of release 1.0 as well, was
signed off again on the same commit (run ``eco-r11``):

.. code-block:: text

   SIGNOFF PASS sfd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.014932 hold_slack_ns=0.007435 power_mw=161.77

Its ``frozen`` check held it to the rebuilt base, and its ``record`` check
found its figures within 2% of release 1.0's. The excerpts are
``runs/excerpts/sfd-r11.txt`` and ``runs/excerpts/eco-r11.txt``.
