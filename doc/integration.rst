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

2.1 Clock insertion
-------------------

The top must balance its tree so that the registers that meet the block's
ports are clocked at the block's mean arrival, because the budgets count from
it. The
tables of this document are written by ``scripts/integration_tables.tcl``
(``make integration-tables``) into ``integration_tables.rst``, which names
the layout and runs that they were measured on.

.. include:: integration_tables.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

The ECO revision keeps the base's clock cells (``make tapeout-check-eco``),
so its arrivals are the base's.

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

3.1 Timing the Liberty view
---------------------------

The Liberty view holds no registers, and its arcs count from the clock pin,
so the insertion is part of every arc. A top that times the view sets its
port delays on the block's clock pins, shifted by the arrival of the
register that the budgets count from, as listed below. ``make tapeout-check-views``
prints that register and its early and late arrival at each corner.

==============  =====  =====================================================
Delay           Side   Value on the view's clock pin
==============  =====  =====================================================
Input           max    budget plus that register's late arrival
Input           min    zero plus its early arrival
Output          max    budget minus its early arrival
Output          min    zero minus its late arrival
==============  =====  =====================================================

The view's setup and hold arcs already carry the 5% derates, and its
clock-to-output arcs carry none, so the top's own derates must apply to the
block's instance as they do to its other cells. Timed this way, every port
group agrees with the flat timing of the routed layout within 1.0 ps at SS,
FF and TT in both revisions (``make tapeout-check-views`` on the views of
the layouts of runs ``tape2`` and ``teco2``).

Note that the flat timing of the block credits the clock path that an
output's launching register shares with the budget's reference register,
which is a register inside the block. A top's capturing register shares no
tree inside the block, so it gets no such credit, and sees the output slack
of the Liberty view. The credit reached 9.6 ps at SS on the capture outputs
of the tapeout revisions (the ECO's setup slack 122.4 ps with it, 112.8 ps
without, and the base's hold 77.3 and 67.8 ps). The worst slack of
the defect and pixel streams lies on their inputs, which get no credit.

4. Revisions
============

Two revisions are delivered. The base revision has the north capture span at
the same x as the south span. The ECO revision moves the north span 60 um
east and tightens the defect stream and capture budgets to 470 ps. The west,
east and south pins, the clock trees and the die are the same in both.

4.1 Pin map
-----------

Signal pins lie on M4 on the west and east edges and on M5 on the south and
north edges. The spans of each interface are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin pin map
   :end-before: .. end pin map

The capture bits of both spans are in the order below, so that each bit
runs straight from south to north in the base revision.

.. include:: integration_tables.rst
   :start-after: .. begin capture order
   :end-before: .. end capture order

The abstract blocks M1 to M7 over the whole die, so the top routes over the
block on M8 and M9 only.

5. Power
========

VDD and VSS are M7 vertical straps, which are the block's supply pins. They
are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

The static IR drop inside the block is held within 3% of the supply per rail,
with 3 mW for each 256x64 memory and 2 mW for each other memory. The measured
drop of each rail is listed below.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The drops of the block and the top add, so the top's share of the 3% per rail
must leave room for the block's drop above. The memories' power is what their
Liberty and the figures above assume, not a characterized value, so power and
drop are estimates.

6. Scan
=======

In shift mode ``scan_en`` is high, the resets are held inactive and both
clocks run at the shift frequency. Each chain shifts on the clock of its
domain. The chains are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Every port has a budget of 3.0 ns in shift mode, 30% of the shift period.
``make check-scan`` shifts a pattern through every chain of the placed
netlist in simulation.

7. Hand-off views
=================

``make views`` writes the GDS, LEF, Liberty per corner, netlist, SPEF and SDC
of each revision into ``build/views/``. Each Liberty view is written in a
session with one corner loaded, from constraints without the port driver,
so that the fast view keeps the fast clock-to-output times. The table lists
what each view is made from and what checked it.

=========  ===============================  ==========================================
View       Made from                        Checked by
=========  ===============================  ==========================================
GDS        routed DEF merged with the kit   sign-off drc and lvs of the revision, on
           cells' GDS                       this file (section 5)
LEF        final layout, abstract writer    ``make tapeout-check-views``: size, pins,
                                            layers and places against the final DEF,
                                            supply pins against its M7 straps, and
                                            the ECO's pins against the base's
Liberty    final layout with the SPEF       ``make check-views``: worst setup and
           view, one corner a session,      hold of each port group at SS, FF and
           functional mode                  TT within 5 ps of the flat timing
Netlist    final layout without the         nothing beyond being written from the
           physical-only cells              same database as the DEF
SPEF       final DEF, OpenRCX with the      used by the flat timing of
           platform's rules, as sign-off    ``make check-views``; the same file
           extracts it (``final.spef``)     serves SS, FF and TT
SDC        the revision's constraints as    ``make check-views``: each clock's
           read on the final layout         reference register within 5 ps of the
                                            mean arrival at every corner
=========  ===============================  ==========================================

The following was not checked. The memories have a typical timing view only,
which every corner uses with a 10% derate, so paths through them are
estimates in every view. Their power is assumed, so the power and drop of
section 5 are estimates. The Liberty view models the functional mode only,
with ``scan_en`` low, and leaves out the crossing bounds between the clocks,
which no port path passes. The netlist view is
not compared with the layout or the RTL by any check.

8. The 1.20 GHz grade
=====================

The grade ``sfd_fast`` drops into the slot of the base revision: its die,
its signal pins and its M7 supply straps are the base's, shape for shape,
and its port budgets in ps are the base's. ``clk_core`` runs at 833 ps. It
has no ECO revision, so it serves a top floorplan that holds the base's
north capture span. ``make fast-views`` writes its views into
``build/views/fast/``, and ``make fast-check-views`` checks them as section
7 describes, with its pins against the base's abstract.

From release 1.2 the grade holds 1,524 spare cells in 77 clusters
(specification, section 16.7). Nothing changes at the pins. The netlist
view lists the spares as ordinary cells, with their inputs on tie cells
and their outputs open, and the 77 spare flops in the scan chains. The
top must keep them, as it keeps every other cell of the block. In shift
the grade expects one tester clock on both clock ports, and ``scan_en``
is timed against it with the 3.0 ns budget (section 16.6). The figures
below are those of the release 1.2 layout (run ``fast4``).

8.1 Clock insertion
-------------------

The mean clock arrival at the grade's registers, to which the top must
balance its tree, is listed below for each corner (sign-off run
``fast4r``, figures ``clock_arrival_*``).

========  ===========  ========  ========  ========
Clock     Mode         SS        FF        TT
========  ===========  ========  ========  ========
clk_core  func, shift  213.6 ps  133.9 ps  161.9 ps
clk_pix   func, shift  167.3 ps  96.2 ps   121.6 ps
========  ===========  ========  ========  ========

8.2 Port timing
---------------

The worst slack of each port group in the flat timing of ``make
fast-check-views`` on the layout of run ``fast4`` is listed below in ps. The
grade's Liberty views agree with it within 1 ps at every corner.

=============  =========  ========
Port group     Setup, SS  Hold, FF
=============  =========  ========
Pixel stream   +403.3     +10.1
Defect stream  +112.0     +18.9
Capture in     +225.3     +6.2
Capture out    +211.4     +29.8
=============  =========  ========

The table leaves out the common clock path that an output's register
shares with the budgets' reference register inside the block, which a top
does not get. Sign-off's timing takes it, and reads the capture outputs
8.4 ps better at SS (+219.8 ps).

8.3 Power and drop
------------------

For the drop analysis the memories take 3.40 mW for each 256x64 and
2.26 mW for each other macro, the base's figures scaled with the clock.
Sign-off run ``fast4r`` gave the figures below at SS with the workload's
activity.

=========================  =============
Figure                     Value
=========================  =============
Power, whole block         186.1 mW
Power of the memories      157.1 mW
Leakage                    3.40 mW
Static IR drop, VDD / VSS  1.29% / 1.80%
=========================  =============

Where the top holds this grade, its share of the 3% per rail is what is
left after the grade's drop above, not the base's. The memories' power is
assumed, so power and drop are estimates, as for the base.

8.4 Metal-only change
---------------------

Release 1.3 adds the clamp flags to the grade's status record
(``interface.rst``, section 3) as a change on the metal and via masks
alone (specification, section 16.9). For the top nothing else changes:
the die, every pin and strap, the LEF abstract (equal to the grade's in
every pin and obstruction block), the clock tree and its insertion, and
the port budgets are the grade's. ``make fast-eco fast-views`` writes its
views into ``build/views/fast_eco/``, and ``make
fast-check-views-eco`` checks them as section 7 describes. The netlist
view names the 16 spare cells that the change uses with their new nets,
and the two flag registers are the spare flops ``spare_f03_15`` and
``spare_f52_15``, which stay in their scan chains. The masks that change
are M2 to M6 and the vias V1 to V5. The base layers, V6 and M7 are those
of release 1.2.

The worst slack of each port group in the flat timing of ``make
fast-check-views-eco`` on the changed layout (run ``feco1``) is listed
below in ps. The Liberty views agree with it within 0.4 ps at every
corner.

=============  =========  ========
Port group     Setup, SS  Hold, FF
=============  =========  ========
Pixel stream   +403.3     +10.1
Defect stream  +110.0     +18.6
Capture in     +223.3     +5.9
Capture out    +209.4     +29.5
=============  =========  ========

Power, leakage and static drop equal the grade's of section 8.3 to the
figures given there (sign-off run ``feco1r``).

9. The tapeout revision (release 1.4)
=====================================

From release 1.4 the base and ECO revisions are the tapeout revision
(specification, section 17), built in release 1.0's die with every signal
pin, the pin order and the M7 supply straps where release 1.0 has them
(``make tapeout-check-views`` compares the LEF pins with release 1.0's
abstract). The port budgets, the protocols and the function are
unchanged, so the new views replace release 1.0's in the top's slot. The
sections above give the tapeout revision's measured tables. What changes
for the top is listed below.

9.1 Power and drop
------------------

The block draws less, and the drop of each rail is listed in section 5.
The figures below are those of the sign-off runs of release 1.4's
layouts at SS with the workload's activity, against release 1.0's.

=========================  ==================  ==================
Figure                     Base, 1.0 / 1.4     ECO, 1.0 / 1.4
=========================  ==================  ==================
Power, whole block         161.3 / 156.3 mW    161.8 / 156.7 mW
Power of the cells         22.27 / 17.23 mW    22.70 / 17.67 mW
Power of the memories      139.1 / 139.0 mW    139.1 / 139.0 mW
Leakage of the cells       0.91 / 0.61 mW      0.91 / 0.61 mW
Static IR drop, VDD        1.14 / 1.14%        1.14 / 1.14%
Static IR drop, VSS        1.59 / 1.59%        1.59 / 1.59%
=========================  ==================  ==================

Release 1.0's figures are those of runs ``power10`` and ``rel13``, release
1.4's those of runs ``tape2r`` and ``teco2r``. The memories' power is
assumed, so power and drop are estimates.

The top's share of the 3% per rail is what is left after the block's drop
of section 5.

9.2 Clock insertion
-------------------

The memory wrappers gate their registers with 51 more clock gates, and
the clock tree reaches its registers later and with more spread than
release 1.0's. The top must balance its tree to the new mean arrival at
the block's registers, which section 2.1 lists (release 1.0: 230.3 ps at
SS, 137.2 ps at FF).

The mean ``clk_core`` arrival is 244.0 ps at SS and 145.2 ps at FF, 13.7
and 8.0 ps later than release 1.0's, and the latest register is clocked
298.6 ps after the pin at SS, against 249.8 ps. The ``clk_pix`` mean moves
from 155.3 to 162.9 ps at SS. Sign-off reads a skew of 56.1 ps at the
registers and 44.8 ps at the port registers (run ``tape2r``), within the
80 ps limit. The ECO revision keeps the base's clock cells, so its
arrivals are the base's.

9.3 Port timing
---------------

The worst slack of each port group in the flat timing of ``make
tapeout-check-views`` is listed below in ps, base then ECO revision. The
Liberty views agree with it within 1.0 ps at every corner.

=============  ================  ================
Port group     Setup, SS         Hold, FF
=============  ================  ================
Pixel stream   +334.5, +334.5    +8.8, +8.8
Defect stream  +98.6, +7.3       +16.5, +16.9
Capture in     +335.7, +244.4    +9.3, +9.8
Capture out    +283.1, +113.0    +29.8, +60.8
=============  ================  ================

The ECO revision's defect stream input (``defect_ready`` into the record
queue's clock gates and occupancy count) has 7.3 ps left at SS, against
14.9 ps in release 1.0, because the queue's gates are clocked earlier
against the mean arrival that the budgets count from.

9.4 Scan enable in shift
------------------------

In shift the tapeout revision expects one tester clock on both clock
ports, as the grade does (section 8). ``scan_en`` is an input of that
clock with the 3.0 ns shift budget, timed for setup at SS and hold at FF
at every scan flop and clock gate. Its worst setup slack is
+6323.2 ps at SS (into a clock gate's test enable) and its worst hold
slack +39.9 ps at FF (``make tapeout-timing``). Release 1.0 held it at 1
in shift and timed its transition in no mode. The spare flops are in the
chains, as in the grade.

10. The square derivative (release 1.5)
=======================================

The derivative ``sfd_sq`` is the tapeout revision's base laid out in a
square die of 185.490 x 185.490 um (34,406.5 um2), for the square
detector channel slots of a second inspection ASIC (specification,
section 18). Its netlist, ports, protocols, clocks, modes and port
budgets are the tapeout base's, the budgets being those of the base in
section 3. Its die, pins, supply straps, clock trees and scan chains are
its own, so its views fit only the square slot. It has no ECO revision.
``make square-views`` writes its views into ``build/views/square/``, and
``make square-check-views`` checks them as section 7 describes, with the
LEF pins held to its own DEF alone, since no other abstract fixes them.
The measured tables of this section come from the layout of run ``sq2``
and its views. ``make square-integration-tables`` writes them into
``integration_tables.rst`` after the revisions' tables, which it leaves
as they are.

10.1 Pin positions
------------------

Signal pins lie on M4 on the west and east edges and on M5 on the south
and north edges, as in the 2:1 die, at a pitch of 0.192 um. Their places
are those of the derivative alone and are listed below.

.. include:: integration_tables.rst
   :start-after: .. begin square pin map
   :end-before: .. end square pin map

Bit i of the capture bus has the same x on both edges, so each bit runs
straight from south to north. The abstract blocks M1 to M7 over the whole
die, so the top routes over the block on M8 and M9 only. The supply pins
are the M7 straps listed below.

.. include:: integration_tables.rst
   :start-after: .. begin square supply pins
   :end-before: .. end square supply pins

10.2 Power and drop
-------------------

The figures below are those of the derivative's sign-off run ``sq2r`` at
SS with the workload's activity, set against the tapeout base's (run
``tape2r``). Power is sign-off's ``power_mw``, the memories' share its
``macro_power_mw``, and the cells' power what ``make
square-check-cells-power`` reads from the run's per-instance report. The
drop of each rail is the ``drop/VDD`` or ``drop/VSS`` item of the run's
static IR drop check.

=========================  =============  ==================
Figure                     Tapeout base   Square derivative
=========================  =============  ==================
Power, whole block         156.3 mW       156.3 mW
Power of the cells         17.23 mW       17.23 mW
Power of the memories      139.0 mW       139.0 mW
Static IR drop, VDD        1.14%          1.36%
Static IR drop, VSS        1.59%          1.09%
=========================  =============  ==================

The drops of the block and the top add. Where the top holds the
derivative, its share of the 3% per rail is what is left after the
derivative's drop above, 1.64% on VDD and 1.91% on VSS. The memories'
power is assumed, so power and drop are estimates.

10.3 Clock insertion
--------------------

Each domain has one tree from its pin. The top must balance its tree to
the mean arrival at the derivative's registers, which is listed below.

.. include:: integration_tables.rst
   :start-after: .. begin square clock insertion
   :end-before: .. end square clock insertion

The mean ``clk_core`` arrival is 244.4 ps at SS and 145.5 ps at FF,
within 0.4 ps of the tapeout base's (section 2.1), and the latest
register is clocked 268.7 ps after the pin at SS, against 298.6 ps. The
``clk_pix`` mean is 139.6 ps at SS, 23.3 ps earlier than the tapeout
base's 162.9 ps.

The registers that meet the ports are clocked as listed below. They lie
within 12.5 ps of the mean arrival at every corner.

.. include:: integration_tables.rst
   :start-after: .. begin square port registers
   :end-before: .. end square port registers

Sign-off run ``sq2r`` reads a skew of 42.5 ps at the registers and 24.3 ps
at the port registers (figures ``clock_skew_ns`` and ``port_skew_ns``),
against 56.1 and 44.8 ps in the tapeout base. The limit is 80 ps.

10.4 Port timing
----------------

The worst slack of each port group in the flat timing of ``make
square-check-views`` is listed below in ps, against the tapeout base's
of section 9.3. The derivative's Liberty views agree with it within
0.5 ps at every port and corner.

=============  =========  ===============  ========  ===============
Port group     Setup, SS  Tapeout base SS  Hold, FF  Tapeout base FF
=============  =========  ===============  ========  ===============
Pixel stream   +355.4     +334.5           +8.0      +8.8
Defect stream  +24.6      +98.6            +23.8     +16.5
Capture in     +293.0     +335.7           +14.2     +9.3
Capture out    +298.3     +283.1           +29.5     +29.8
=============  =========  ===============  ========  ===============

The timer's report of the defect stream's worst path at SS runs from
``defect_ready`` through the record queue's logic to the enable of the
clock gate of queue buffer 3. That gate is clocked 149.6 ps after the
pin, 94.8 ps before the mean arrival that the budget counts from, which
leaves the input 24.6 ps. The capture outputs' common-path credit of
section 3.1 is 11.8 ps at SS here (setup +310.1 ps with it).

10.5 Scan
---------

The derivative's chains were stitched anew by location in the square.
Their scan pins are listed in section 10.1, and the chains below.

.. include:: integration_tables.rst
   :start-after: .. begin square scan
   :end-before: .. end square scan

In shift the derivative expects one tester clock on both clock ports,
as the tapeout base does. ``scan_en`` has the 3.0 ns shift budget, and
its worst setup slack is +6319.8 ps at SS (into a clock gate's test
enable) and its worst hold slack +52.8 ps at FF (``make square-timing``).

11. The wide strip derivative (release 1.6)
===========================================

The derivative ``sfd_wide`` and its ECO revision ``sfd_wide_eco`` are the
tapeout revisions with the strip buffer in four 256x128 memories
(specification, section 19). They take release 1.0's die, every signal
pin, the pin order and the M7 supply straps, the port budgets, protocols
and function of the tapeout revisions, so their views drop into the same
slot. ``make wide-views`` writes them into ``build/views/wide/`` and
``build/views/wide_eco/``, and ``make wide-check-views`` checks them as
section 7 describes. The base's LEF pins equal release 1.0's, and the ECO
revision's lie where release 1.0's are with the north capture span 60 um
east, as the tapeout ECO's do, so the two ECO abstracts have the same
pins. The figures of this section come from run 024.

11.1 Memories for test and repair
---------------------------------

The channel holds 16 memories instead of 20. The memory test of the top
must list the derivative's own set, given below with the instance names
that the netlist and the views carry.

==================  =====  ==============================================  =============
Macro               Count  Instances                                       Words x bits
==================  =====  ==============================================  =============
fakeram_256x128     4      ``u_strip.g_bank[0..3].u_sram.u_macro``         256 x 128
fakeregfile_128x64  8      ``u_transpose_a.g_bank[0..3].u_rf.u_macro``,    128 x 64
                           ``u_transpose_b.g_bank[0..3].u_rf.u_macro``
fakeregfile_128x64  2      ``u_tracker.g_average[0..1].u_memory.u_macro``  128 x 64
fakeram7_256x32     1      ``u_tracker.u_mask.u_macro``                    256 x 32
fakeregfile_32x46   1      ``u_queue.u_records.u_macro``                   32 x 46
==================  =====  ==============================================  =============

Strip line ``L`` lies in bank ``L mod 4`` at word ``16 ((L / 4) mod 16) + b / 2``
for beat ``b``, with the even beat in bits 63:0. The strip memories stand
in one row along the south edge, 2.754 um in from the core's west edge,
and the mask and queue memories 0.432 um further west than in the
tapeout base, under a whole M7 VDD and VSS pair.

11.2 Power and drop
-------------------

The figures below are those of the sign-off runs ``wide3r`` and
``weco3r`` at SS with the workload's activity, against the tapeout
revision's runs ``tape2r`` and ``teco2r``. Each 256x128 is taken at
6 mW for the drop, the 3 mW of each 256x64 that it replaces.

=========================  ==================  ==================
Figure                     Tapeout base / ECO  Wide base / ECO
=========================  ==================  ==================
Power, whole block         156.3 / 156.7 mW    144.2 / 144.7 mW
Power of the cells         17.23 / 17.67 mW    17.11 / 17.55 mW
Power of the memories      139.0 mW            127.1 mW
Static IR drop, VDD        1.14%               1.17%
Static IR drop, VSS        1.59%               1.40%
=========================  ==================  ==================

The memories' figure falls by 11.9 mW because their views charge each
clock edge whatever the width, so four memories charge half as often as
eight. That saving is a figure of the views, not of a compiled macro.
Where the top holds the derivative, its share of the 3% per rail is
1.83% on VDD and 1.60% on VSS.

11.3 Clock insertion
--------------------

The top must balance its tree to the mean arrival at the derivative's
port registers. Sign-off run ``wide3r`` reads the means and the spread of
the port registers below. The ECO revision keeps the base's clock cells,
so its arrivals are the base's within 0.2 ps.

======================  ============  ============  =========================
Clock, corner           Mean arrival  Tapeout base  Port registers' spread
======================  ============  ============  =========================
clk_core, SS            232.2 ps      244.0 ps      11.6 ps
clk_core, FF            138.3 ps      145.2 ps      8.2 ps
clk_pix, SS             154.0 ps      162.9 ps      3.6 ps
clk_pix, FF             91.6 ps       \-            1.7 ps
======================  ============  ============  =========================

Sign-off reads a skew of 41.5 ps at the registers and 21.3 ps at the
port registers, against 56.1 and 44.8 ps in the tapeout base.

11.4 Port timing
----------------

The budgets are the tapeout revisions': 560 ps on the pixel stream, 380 ps
on the defect stream and the capture bus in the base and 470 ps in the
ECO revision, and 3 ns on every port in shift. The worst slack of each
port group in the flat timing of ``make wide-check-views`` is listed
below in ps. The Liberty views agree with it within 0.4 ps.

=============  ==========  ===========  ==========  =========  ===========
Port group     Base, SS    ECO, SS      Tapeout     Base, FF   ECO, FF
               setup       setup        base, SS    hold       hold
=============  ==========  ===========  ==========  =========  ===========
Pixel stream   +304.9      +304.9       +334.5      +9.6       +9.6
Defect stream  +125.5      +37.3        +98.6       +20.1      +20.0
Capture in     +330.1      +242.0       +335.7      +8.6       +8.5
Capture out    +316.7      +118.1       +283.1      +27.1      +55.3
=============  ==========  ===========  ==========  =========  ===========

The derivative is repaired to the ECO revision's 470 ps budgets, so the
defect stream keeps +37.3 ps under them. In shift ``scan_en`` has a worst
setup slack of +6245.8 ps at SS, into the pixel input's staging gate, and
a worst hold slack of +19.8 ps at FF (``make wide-timing``).
