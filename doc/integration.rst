.. ==================================================================
.. integration.rst : notes for placing the SFD channel in the chip
.. ==================================================================

=====================================
JIRD-SFD integration notes
=====================================

1. Block
========

The channel is one flat hard block, ``sfd``, with the top module
``sfd_top``. The chip holds 32 copies, one per 128-pixel swath. Ports,
protocols, registers and record formats are in ``interface.rst``, and the
function, clocking and floorplan in ``specification.rst``.

2. Clocks and resets
====================

``clk_core`` (943 ps) enters on the south edge and ``clk_pix`` (1.25 ns) on
the west edge. Each has its own tree inside the block. The two clocks are
asynchronous, and every crossing inside the block is synchronized.

``rst_core_n`` and ``rst_pix_n`` are asynchronous requests. Each pulse must
last at least 2.5 ns, so that both domains see it. Both must be asserted at
power-up, since the pixel side's mid-line flag is cleared only by the pixel
reset. The capture pipe is not reset.

3. Port timing
==============

Budgets count from the mean clock arrival at the block's registers, so the
top's clock tree must be balanced to the block's latency, which the timing
view gives. The budgets of the two revisions are listed below.

=====================  =======  ========  ==========================
Interface              Edge     Clock     Budget, base then ECO
=====================  =======  ========  ==========================
Pixel stream           west     clk_pix   560 ps, 560 ps
Defect stream          east     clk_core  380 ps, 470 ps
Capture bus in         south    clk_core  380 ps, 470 ps
Capture bus out        north    clk_core  380 ps, 470 ps
Scan (shift mode)      east     both      3.0 ns of a 10 ns period
=====================  =======  ========  ==========================

The capture bus passes through exactly two register stages, so the top's
model of its latency is two ``clk_core`` cycles in every cycle, reset or not.

4. Revisions
============

Two revisions are delivered. The base revision has the north capture span at
the same x as the south span. The ECO revision moves the north span 60 um
east and tightens the defect stream and capture budgets to 470 ps. The west,
east and south pins, the clock trees and the die are the same in both.

5. Power
========

VDD and VSS are M7 vertical straps, which are the block's supply pins. The
static IR drop inside the block is held within 3% of the supply per rail, with
3 mW for each 256x64 memory and 2 mW for each other memory. The drops of the
block and the top add, so the top's share of the chip's budget is what the
block's measured drop leaves.

6. Hand-off views
=================

``make views`` writes the GDS, LEF, Liberty per corner, netlist, SPEF and SDC
of each revision into ``build/views/``. Each Liberty view is written in a
session with one corner loaded, from constraints without the port driver,
so that the fast view keeps the fast clock-to-output times.
