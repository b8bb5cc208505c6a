.. ==================================================================
.. 004-first-full-pass.rst : first routed layout through sign-off
.. ==================================================================

=========================================
Run 004: first routed layout and sign-off
=========================================

The layout was built with ``make finish`` on eight threads from synthesis to
GDS in 5 minutes (synthesis 14 s, placement 32 s, clock tree 50 s, routing
46 s, routed repair 39 s, finish 25 s, GDS merge 74 s). The sign-off command
then ran every check except lock, design, bench, coverage and mutants on
that layout (run ``layout1``), and those five in a run of their own.

Every layout check passed but the static IR drop. The report lines read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 710 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  drc          3 of 3 items passed, 2824 s
   FAIL  ir           0 of 2 items passed, 2040 s
           fail drop/VDD: 7.1081 % (at most 3), 44.8 mV at u_queue.u_records.u_macro (259.378, 122.4)
           fail drop/VSS: 3.5162 % (at most 3), 22.2 mV at u_queue.u_records.u_macro (259.378, 121.632)

The drop is local. Away from that memory no VDD pin drops more than 12.3 mV,
and the standard cells next to it drop 7 mV. The record queue's register
file stands in the north-east corner at x 256.3 to 262.4 um, east of the
last M7 VDD strap (x 252.6 um). Its M4 supply pins are reached through two
M5 straps of the macro grid and three M6 straps. A macro grid of M5 straps
at half the pitch (1.35 um) and 0.216 um wide was tried in a separate build
(the grid stage refuses 0.24 um, which is not a legal M5 width). The power
and IR checks alone on that layout read:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1171 s
           fail drop/VDD: 5.7352 % (at most 3), 36.1 mV at u_queue.u_records.u_macro (259.378, 122.4)

VSS came within the limit and VDD improved by a fifth. Setup slack at SS
after finish was +26.6 ps. The rest of the sign-off was not run on that
layout, so the setting is not yet in the flow, and the VDD drop is still
open. The drop sits at the memory's own node, which points at its M4 pins
and the cuts to M5 rather than at the straps above.

======================  ===========  ================================
Figure                  Limit        Run layout1
======================  ===========  ================================
Setup slack, SS         >= 0         +36.1 ps
Hold slack, FF          >= 0         +3.0 ps
IR drop VDD / VSS       <= 3%        7.11% / 3.52%
Power, SS               none         161.2 mW, memories 139.1 mW
Placed cells            none         54,055
Wire length             none         341,835 um
======================  ===========  ================================

The bench, run alone, passed with only the workload run listed in
``design.json``. Mutants then caught 24 of 30 and 12 of 20, under the 26 and
14 asked for, and every caught mutant was caught by the workload run. Once
all twelve runs were listed, the ``core_reset`` run failed with
``scenario not reached: a record offered and not taken at the core reset``:
the source was held at a line start after every queued record had been
taken. Coverage and mutants cannot run while any run fails.

The ECO on this layout added 285 cells (0.53% of 54,075), moved none,
kept all 1,079 clock cells and 1,081 clock nets, moved the 257 north capture
pins 60 um east, and held skew at 41.2 ps (clk_core) and 14.4 ps (clk_pix).
The ECO's sign-off configuration and the hand-off views were not run.
