.. ==================================================================
.. 018-fast-metal-eco.rst : clamp flags wired from the grade's spares
.. ==================================================================

========================================================
Run 018: clamp flags as a metal-only change of the grade
========================================================

The status record's bits 2:1 now carry the threshold step's clamp flags
in the 1.20 GHz grade (specification, sections 5.1 and 16.9). The change
is wired from spare cells of the release 1.2 layout on metal and via
layers alone, and signed off as the level ``sfd_fast_eco``.

Logic change
============

The RTL patch (``eco/fast_clamp_rtl.patch``) adds ``clamp_max`` and
``clamp_min`` to ``sfd_detector``, written when ``tile_end`` is high on
the ungated ``clk_core``, and puts them into the status record's
``next_data``. ``eco/find_nets.py`` evaluated the grade's final netlist
over 4,096 random register states and found each term as a net of its
own: ``!(H > HIT_HIGH)`` (``u_detector._1873_``), ``!(2 T > THR_MAX)``
(``_1903_``), ``H < HIT_LOW`` (``_1885_``), ``!((T >> 1) < THR_MIN)``
(``_1863_``), ``tile_end`` (``_1023_``) and the status record's select
(``_1111_``). No net carries a whole flag, so each is built from its
terms in spare gates (specification, section 16.9). The synthesized
patch holds the two registers as ``u_detector.clamp_max`` and
``clamp_min``, and sign-off's ``equiv`` check proved the layout equal to
it with the spare flops in their place.

The model and bench change (``eco/fast_clamp_bench.patch``) was written
and committed before the RTL patch. Against the locked bench it adds 189
lines and removes 7 in three files (model 20/4, bench package 23/1,
bench 146/2), and keeps the twelve runs, as the following table gives.

==========================  =========  ==============================================
File                        Lines      Change against the locked file
==========================  =========  ==============================================
``model/sfd_model_pkg.sv``  +20 / -4   both flags from the step's conditions, in the
                                       status word's bits 2:1
``tb/sfd_tb_pkg.sv``        +23 / -1   flags compared in full; a flagged status record
                                       that was dropped must be followed by one
                                       without that flag and with the drop count
``tb/sfd_tb.sv``            +146 / -2  directed tiles: ``limits`` rows 7 to 9 (each
                                       flag, both boundaries, ``HIT_LOW`` above
                                       ``HIT_HIGH``, a written threshold then clamped,
                                       holding thresholds, back-to-back tiles, empty
                                       periods), ``backpressure`` (flagged status
                                       records dropped with the queue full),
                                       ``core_reset`` part 4 (a core reset between
                                       the step and the status record)
==========================  =========  ==============================================

The whole run took 14.1 s of Verilator time. On the unpatched RTL the
``limits``, ``backpressure`` and ``core_reset`` runs failed on the flag
bits alone, for example:

.. code-block:: text

   ERROR: tile 35 (swath 0, row 7, column 0): status carries clamp_max 0 clamp_min 0, expected 1 0
   ERROR: tile 36 (swath 0, row 7, column 1): status carries clamp_max 0 clamp_min 0, expected 0 1

Spares, nets and masks
======================

The ECO script took three full clusters by query, 16 cells in all, and
left every other spare free. The table lists them.

=========  =======  ==================================================
Group      Cluster  Cells
=========  =======  ==================================================
clamp_max  f03      SDFHx1, NOR2x1, NOR3x1, AO21x1, INVx1, BUFx2
clamp_min  f52      SDFHx1, NAND2x1, NOR2x1, NOR3x1, AO21x1, INVx1,
                    BUFx2
push       f40      AO21x1, AND2x2, OR2x2
=========  =======  ==================================================

By master: SDFHx1, NOR2x1, NOR3x1, INVx1 and BUFx2 2 each, AO21x1 3,
NAND2x1, AND2x2 and OR2x2 1 each. Near the detector, 14 more full
clusters within 40 um (f07, f10, f11, f13, f16, f21, f27, f28, f33, f48,
f50, f53, f56, f58) are untouched, and f03, f52 and f40 keep 13 to 18
cells each, the RVT buffers and HB cells among them
(``build/sfd_fast_eco/spares_used.txt``). ``doc/spares_fast_eco.png``
marks the three clusters.

27 nets changed: the 14 new ``eco_*`` nets, the two flops' QN nets (which
keep their scan loads), the three clusters' tie nets, and the eight
netlist nets above. They were routed in a session in which 62,800 other
nets were held as special wiring (1,141,934 shapes), in 6 s, with no
router violation, and spliced into the patched layout. The changed
layout has no router DRC violation and no open.

The own mask check (``make fast-eco-check-masks``) found every base layer
identical and M1 identical in area. M2, V1, V2, M3, V3, M4, V4, M5, V5
and M6 changed, all within x 90 to 195 um and y 106 to 124 um:

.. code-block:: text

   info  20/0    M2             changed, 848,044 and 848,085 shapes, difference 150 polygons of 0.8188 um2
   info  40/0    M4             changed, 228,688 and 228,874 shapes, difference 88 polygons of 4.2160 um2
   info  60/0    M6             changed, 31,224 and 31,251 shapes, difference 18 polygons of 5.5640 um2
   pass  65/0    V6             unchanged, 36,528 and 36,528 shapes
   pass  70/0    M7             unchanged, 8,043 and 8,043 shapes
   mask check: every base layer identical, 10 metal and via layers changed (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

M4 to M6 change because the old wires of the loaded nets are removed
with the rest of each changed net, and five of those nets had reached M4
or above.

Splice slack
============

Before any wire, the ECO script reported the slack at SS on the grade's
parasitics and the cost from the placement estimate
(``build/sfd_fast_eco/splice_slack.txt``):

.. code-block:: text

   net                      slack_ps    cost_ps    left_ps  verdict
   u_detector._1873_           136.6       18.3      118.3  covered
   u_detector._1903_           111.4       19.4       91.9  covered
   u_detector._1885_           200.1       17.0      183.1  covered
   u_detector._1863_           106.4       11.4       95.1  covered
   u_detector._1023_           255.3       57.2      198.1  covered
   u_detector._1111_           189.8        2.3      187.5  covered
   u_detector._1196_           133.9       42.4       91.5  covered
   u_detector._1187_           168.4       23.3      145.1  covered

On the routed and extracted layout (``make fast-eco-timing``) the worst
path through a changed net is +90.23 ps setup at SS (``flushing`` to
``push_data[2]``, through the spliced AO21) and +15.56 ps hold at FF (the
spare flop of ``f52`` into the next flop of its chain). The new logic's
own worst hold is +42.81 ps (``tile_thr_min[15]`` into the ``f52`` flop).

Sign-off
========

``signoff run signoff/sfd_fast_eco.toml --record`` (run ``feco1r``)
ended ``SIGNOFF PASS sfd_fast_eco: 29 passed``, with ``frozen`` at
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=27`` and every kept item and held layer unchanged (ports,
pins, pin order, outline, clock tree, base layers, V6, M7, V7, M8, V8,
M9). Its mutants were 30 of 30 and 18 of 20 control, with the grade's two
known survivors (94 and 104). The excerpt is
``runs/excerpts/feco1r-sfd_fast_eco.txt``. The table compares it with the
grade's release 1.2 run ``fast4r``.

======================================  ==============  ==============
Figure                                  ``fast4r``      ``feco1r``
======================================  ==============  ==============
Setup slack at SS, func / shift         +50.39 /        +50.39 /
                                        +6188.1 ps      +6187.0 ps
Hold slack at FF, func / shift          +6.95 / +6.95   +6.12 / +6.12
                                        ps              ps
New paths, setup at SS / hold at FF     \-              +90.23 /
                                                        +15.56 ps
``scan_en`` in shift, setup / hold      +6188.07 /      +6187.00 /
                                        +29.47 ps       +28.64 ps
Power at SS, workload                   186.1 mW        186.1 mW
Leakage at SS                           3.40 mW         3.40 mW
Static IR drop, VDD / VSS               1.29% / 1.80%   1.29% / 1.80%
Skew, sign-off / own check clk_core     38.5 / 44.7 ps  38.5 / 44.7 ps
SLVT share (own check)                  0.68%           0.68%
Cells placed / added / moved            60,168          60,168 / 0 / 0
Nets rerouted                           \-              27
Cell area                               10,665 um2      10,665 um2
======================================  ==============  ==============

The five worst setup ends are the grade's own (the row core's twiddle
factor read, +50.39 ps). The five worst hold ends are still the capture
inputs, 0.83 ps closer than in ``fast4r``, the same on every bit, which
follows the budgets' reference register. ``scan_en`` in shift is from
``make fast-eco-timing``, the rest from sign-off.

Own checks
==========

On the changed layout: scan shift through all 16 chains with the two
flag flops in place, and its bad case; the four-state run on the patched
RTL; views against the layout (every port group within 0.4 ps of the flat
timing), the abstract equal to the grade's in every pin and obstruction
block, and both bad cases (the base's Liberty, a moved supply strap); the
mask check and its bad case (one cell moved a site, 15 base layers
missed); the grade's release 1.2 DEF and GDS rebuilt byte for byte
(``make check-frozen``). Skew (44.7 / 13.3 ps) and SLVT (0.68%) equal
the grade's.

Not done: the changed nets are routed whole, so M2 to M6 change where
only M2 and M3 might have. The flag bits are left untested by the two
random runs, which happen to reach no clamp.
