.. ==================================================================
.. 022-square.rst : the square derivative's layout
.. ==================================================================

=====================================
Run 022: square derivative ``sfd_sq``
=====================================

The tapeout base's netlist was laid out anew in a square outline as the
derivative ``sfd_sq`` (specification, section 18), with its own
floorplan, pins, grid, clock tree, chains and spares and no ECO
revision. It passes sign-off with the locked goals of
``signoff/sfd_sq.limits.toml``.

Runs
====

=========  ====================================================================
Run        What was run
=========  ====================================================================
sq1        ``make square-place``, first floorplan and placement
sqcts      the clock tree stage of sq2's placement, 14 settings side by side
           at 4 threads each
sq2        ``make square-finish`` with the chosen tree settings, and every
           own check with its bad case
sq2r       ``signoff run signoff/sfd_sq.toml --record`` on sq2
sqearly    ``make square-early``, sign-off's early run on sq2's placed DEF
=========  ====================================================================

``make square-check-square-netlist`` synthesized the derivative's own
description and gave the tapeout base's netlist byte for byte
(``5c793dd42048``). Releases 1.0, 1.2 and 1.4 were laid out again with
the shared floorplan, grid and clock tree scripts changed, and ``make
check-frozen`` passed all 10 files.

Floorplan
=========

The die is sized at 52% of the core, 185.490 um a side (34,406.5 um2),
and the floorplan check reads 52.07%. The first placement (sq1) stopped
in the spare stage:

.. code-block:: text

   Error: place.tcl, 43 no cluster can stand within 19.4 um of the row point 166.00 36.85

The tracker pair stood 38 um above the south core edge, which left a
single row between its halo and transpose A's. A cluster takes four
rows, so no cluster could reach that row. At 37 um the two halos
overlap and the gap holds no row. The mask pair was moved the same way
under transpose B.

The picture at placement showed the strip stacks, the macro-free span
and the east columns as planned, with the pins by interface. At
placement the span is crossed by 3,819 free M4 and 2,457 free M6 tracks,
and four nets join pins on both of its sides, since the row engine and
the detector lie inside it. The global route of sq2 ended with no
overflow (``route: global route overflow 0``), so the layout was taken
to detailed routing without a congestion map being drawn.

Clock tree
==========

At the first clock tree the skew of ``clk_core`` at SS was 82.5 ps by
the flow's estimate. The late sinks were the transposes' memories and
the flops beside them (up to 344.7 ps against a median of 275 ps). The
four memory buffers of transpose A hung from one BUFx2 net, and each
clock gate stood where the placer had left it, 13.1 um on average from
the centre of its registers. The settings below were tried on the same
placement, each at the clock tree stage.

===================================================  ========  ========  =====
Setting (sqcts)                                      Skew SS   Skew FF   Hold
                                                     ps        ps        bufs
===================================================  ========  ========  =====
as the tapeout base                                  82.5      48.0      4,402
gates moved to the centre of their registers         73.9      51.3      4,634
gates moved, memory buffers on nets of their own     70.6      42.4      4,684
memory buffers on nets of their own alone            76.1      46.3      4,084
gates moved, buffers apart, -balance_levels          70.6      42.4      4,684
gates moved, buffers apart, clusters of 20 in 40 um  49.4      39.4      4,347
gates moved, buffers apart, clusters of 15 in 30 um  46.0      35.0      3,877
gates moved, buffers apart, clusters of 30 in 60 um  59.3      36.6      4,112
gates moved, buffers apart, clusters of 10 in 20 um  56.0      36.9      4,686
buffers apart, clusters of 20 in 40 um               49.8      36.1      3,509
buffers apart, clusters of 15 in 30 um               62.9      39.8      4,200
===================================================  ========  ========  =====

``-balance_levels`` gave the same tree to the cell with and without it,
so it was left out. The layout takes the gates moved, the memory
buffers apart and clusters of 15 sinks within 30 um.

Results
=======

The derivative's figures are set against the tapeout base's below. The
sign-off figures come from sq2r and tape2r, the rest from the project's
own checks on sq2 and tape2.

=================================  ==================  ==================
Figure                             Tapeout base        Square
=================================  ==================  ==================
Die                                263.52 x 131.76 um  185.49 x 185.49 um
Starting utilization of the core   51.67%              52.07%
Setup at SS, func                  +15.30 ps           +16.18 ps
Hold at FF, func                   +6.46 ps            +7.65 ps
Setup / hold in shift              +6323.2 / +6.46 ps  +6319.77 / +7.65 ps
Skew clk_core, own check           66.2 ps             49.5 ps
Skew clk_pix, own check            17.7 ps             21.5 ps
Skew at sign-off                   56.1 ps             42.5 ps
Insertion clk_core at SS, flow     230.5 to 294.3 ps   224.7 to 268.3 ps
Hold buffers                       5,391               5,058
Spare clusters, cells              57 + 18, 1,476      57 + 20, 1,488
Placed cells                       53,513              54,124
SLVT share                         1.55%               1.95%
Block power at SS                  156.27 mW           156.28 mW
Cells' power                       17.23 mW            17.23 mW
Static drop VDD / VSS              1.14 / 1.59%        1.36 / 1.09%
=================================  ==================  ==================

The worst setup slack at SS of each capturing unit (``make unit-slack``,
on sign-off's extraction) moved as follows.

===============  =========  =========
Unit             Tapeout    Square
                 ps         ps
===============  =========  =========
u_capture        +334.12    +293.12
u_column         +15.30     +17.45
u_config         +136.48    +92.44
u_detector       +32.41     +22.52
u_pixel_in       +20.90     +17.94
u_queue          +26.42     +19.59
u_row            +18.33     +16.18
u_sequencer      +113.64    +36.94
u_strip          +68.63     +87.58
u_tracker        +18.33     +20.34
u_transpose_a    +34.17     +200.55
u_transpose_b    +60.98     +121.79
===============  =========  =========

The transposes gained most, since they stand beside the column engine.
The sequencer lost 77 ps, because its controls now reach the strip
stacks in the west and the transposes in the east from the middle. The
defect stream's setup at SS is +24.6 ps against +98.6 ps in the tapeout
base (views check): ``defect_ready`` reaches the clock gate of queue
buffer 3, which the moved gates clock 94.8 ps before the mean arrival
that the budget counts from.

Sign-off
========

The first sign-off attempt failed its ``sdc`` check in shift: the
derivative's limits give the BUFx2 driver and the 10 fF load for func
alone, while the shift constraints set them on every port, as in the
tapeout base. The derivative's configuration now names them for shift
by interface within the 3 ns budgets, and the early run (sqearly) passed
``sdc``. The full run sq2r then ended as below, and wrote the
derivative's record to ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfd_sq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path at SS is the row engine's second butterfly stage
(``u_row.u_fft.u_stage2``), +16.18 ps, and its worst hold at FF the
pixel input ``pixel_data[41]`` into ``u_pixel_in.stage_data``,
+7.65 ps. The drop peaks at the record queue's memory on VDD (8.55 mV).
The cells' power is 17.23 mW against 18.48 mW (``make
square-check-cells-power``), and its bad case fails as planted. The
mutant survivors are the tapeout base's four (24, 94, 98 and 105).

What was not checked
====================

The derivative's function checks, four-state run and equivalence of
the placed netlist were not run again, since its RTL, bench and netlist
are the tapeout base's (run 020). Sign-off's ``equiv`` and gate-level
bench ran on the derivative itself.
