.. ==================================================================
.. 012-fast-hold-vt.rst : hold buffers and SLVT of the 1.20 GHz grade
.. ==================================================================

=====================================================
Run 012: hold plan and SLVT by query, 1.20 GHz grade
=====================================================

Hold buffers
============

``scripts/hold_report.tcl`` follows every chain of hold buffers (cells named
``hold*``) from its driver to the pins that it feeds and counts it under
those pins' class. On the release 1.0 base layout the trim stage added
2,202 of its 7,360 hold buffers, and the layout as a whole holds these:

======================  ========  =========  ===========
Ends served             1.0 base  ``fast0``  ``fast-h3``
======================  ========  =========  ===========
Scan inputs (SI)        4,465     5,367      824
Memory inputs           2,202     2,492      2,391
Capture stage 1 inputs  287       260        418
Register data inputs    330       564        400
Other                   76        41         84
Total                   7,360     8,726      4,116
======================  ========  =========  ===========

Of the 2,202 buffers that the trim stage added in 1.0, 1,984 (90%) serve
scan inputs and 58 the capture inputs. The scan inputs are the largest
group overall. The chains were stitched by position alone, so neighbours
in a chain often sit on different clock gates, whose branches the tree
balances only within about 30 ps at SS. The hold check of SI at FF then
fails by the skew between the two branches.

The plan tried three clock-latency measures:

- Capture stage 1. At FF its registers are already clocked 7 to 13 ps
  ahead of the mean arrival that the port budgets count from (118.4 to
  123.8 ps against 131.2 ps in ``fast-h3``), and their inputs then need
  about one buffer each. Clocking them a further 15 ps earlier would clear
  these, but would leave the registers close to the 30 ps from the mean
  that sign-off allows port registers. Not done.
- Memories one tree level earlier (``fast-h1``). The memories' inputs need
  50 ps of hold. Feeding each memory's clock buffer one level further up
  the tree cut the hold buffers after the tree from 3,980 to 1,463 with
  the chain order below, but the own skew check, which counts the memory
  clock pins as sinks, read 86.9 ps at SS against the 80 ps limit. Not
  kept.
- Chain order by clock net. Within each half stripe the flops on one
  clock net (the port's or one clock gate's) now follow each other, the
  groups in order of their mean x (``scan_order_by_clock`` in
  ``flow/fast.tcl``). The chains keep their members and lengths. This is
  kept: the scan inputs' buffers fell from 5,367 to 824.

The 1.06 GHz revisions keep their chain order, since their layouts are
frozen.

SLVT by query
=============

In ``fast0`` synthesis chose SLVT for every path that it judged short, 13%
of the cells. The grade now maps LVT alone (``SYNTH_BARRED``) and SLVT is
barred to every repair. ``flow/vt.tcl`` queries the setup paths with less
than 20 ps of slack at SS after placement, behind the clock tree and on
the global routes, and swaps each LVT logic cell on them for its SLVT twin,
which has the same footprint and pins, in rounds until no path is below
20 ps. Flops, clock gates and latches are not swapped. Run ``fast-h3``:

.. code-block:: text

   vt: round 1, 2541 paths under 20.0 ps, 1198 cells to SLVT, share 2.33%
   vt: round 2, 5 paths under 20.0 ps, 64 cells to SLVT, share 2.45%
   vt: round 1, 5225 paths under 20.0 ps, 2424 cells to SLVT, share 7.03%
   vt: round 1, 20 paths under 20.0 ps, 142 cells to SLVT, share 4.65%

The setup repair after each step may size a swapped cell into an LVT one:
behind the tree the share was 7.19% after the step and 4.4% after that
stage's repair. The first try barred SLVT to the
repairs without the step behind the tree, and the repairs then turned the
placement's SLVT cells back to LVT and added 3,500 cells instead
(``fast-h2``, stopped after the tree).

================================  =========  ===========
Figure                            ``fast0``  ``fast-h3``
================================  =========  ===========
Setup slack at SS (final timing)  +27.9 ps   +35.8 ps
Hold slack at FF (final timing)   +8.58 ps   +8.69 ps
SLVT share (own check)            about 13%  4.57%
Hold buffers                      8,726      4,116
Placed cells                      59,578     55,866
Clock skew at SS, flow            29.6 ps    39.8 ps
================================  =========  ===========

Both runs hold the 1.0 RTL. The setup and hold figures are those of ``make
timing`` (OpenRCX parasitics, one corner a session), which equalled
sign-off's in run 006; the skew is the flow's own estimate.
