.. ==================================================================
.. 024-wide.rst : the wide strip derivative and its ECO revision
.. ==================================================================

=================================================================
Run 024: wide strip derivative ``sfd_wide`` and ``sfd_wide_eco``
=================================================================

The tapeout base was built again with its strip buffer in four 256x128
memories (specification, section 19), in release 1.0's outline and on
its pins, and its ECO revision was made by the released ECO script on
that layout. Both pass sign-off with the locked goals of
``signoff/sfd_wide.limits.toml``.

Runs
====

==========  ===================================================================
Run         What was run
==========  ===================================================================
wfn         ``signoff run signoff/sfd_wide.toml --only
            lock,design,bench,coverage,mutants`` on the derivative's RTL
wide1       ``make wide-finish``, first layout, stopped in the threshold stage
wcts        the clock tree stage of wide1's placement, seven settings side by
            side at 4 threads each
wide2       ``make wide-route`` with repairs to the ECO budgets, stopped at
            global route
walt        the alternative floorplan through placement, and its strip wire
wide3       ``make wide-finish`` with the read register's region, every own
            check with its bad case
wide3-eco   ``make wide-eco`` on wide3
wide3r      ``signoff run signoff/sfd_wide.toml --record`` on wide3
weco3r      ``signoff run signoff/sfd_wide_eco.toml --record`` on wide3-eco
ci16a       ``.ci/run`` in a fresh clone of commit d307363
==========  ===================================================================

Function
========

The locked bench passed its 12 runs on the derivative's RTL, with 2,048
cycles per tile (wfn: ``bench 16 of 16 items passed``), coverage 100% of
lines and branches, and 96.7% of mutants caught. The four survivors are
those of the tapeout base, numbered 24, 94, 98 and 104 in this draw (the
queue's ``accept`` is 105 in the base's): the mask wrapper's ``req_q``,
the tracker's ``g2_req``, the queue memory's read gate enable and the
queue's ``accept``. The draw placed three mutants in the strip buffer and its
wrappers. Two were caught and one, an address bit inverted at a
256x128's pins, was set aside as equivalent. No mutant of the new logic
survived, so none needed a unit bench case.

The strip buffer's unit bench (``make wide-check-strip``) passes its six
cases against a ring model: 8,185 reads checked, with swath and core
resets while an even beat is staged, 397 cycles of ``beat_ready`` low
with a half staged, 302 reads in a cycle where an odd write is due, and
a ring written 110 lines deep. A monitor of the four wrappers' requests
holds reads to one memory cycle in eight and writes to the odd beats
(1,410 memory writes for 2,820 beats in the basic case). Its bad cases
fail as planted: an odd request without its even partner fires the order
assertion, and a copy of the RTL whose odd reads request the memory
fails the monitor (``MISS  cycle 1041: memory 0 requested (we 0) with
the odd read of line 0 beat 1``). Before the monitor was added, that copy
passed the bench, since its data are correct.

Layout
======

The first layout (wide1) stopped in the threshold stage, which judges
slack on the ECO's constraints:

.. code-block:: text

   leakage: start setup WNS -20.4 ps at SS, hold WNS 9.1 ps at FF
   Check setup: fail, 2 end(s) miss setup on extracted wires; the worst slack is -20.4938 ps

The failing ends were ``defect_ready`` into the record queue's occupancy
count under 470 ps. The base's repairs had used the 380 ps budgets, on
which that path has about 90 ps to spare, so they never shortened it.
The tree stage now reports the ECO budgets too, and the settings were
compared there (wcts), on wide1's placement.

=====================================================  =======  =====  ========  =========
Setting (wcts)                                         Skew SS  Hold   Setup SS  defect in
                                                       ps       bufs   ps        ECO ps
=====================================================  =======  =====  ========  =========
square's: gates moved, buffers apart, 15 sinks, 30 um  42.7     4,230  +31.2     +0.4
tapeout base's                                         32.0     4,463  +35.3     -38.2
square's, with the queue's gates left in place         60.9     3,135  +26.1     -26.0
square's, no gate moved                                52.2     3,493  +29.3     -0.4
square's, repaired to the ECO budgets                  42.1     4,228  +30.5     +59.1
queue's gates in place, repaired to the ECO budgets    60.7     3,146  +21.6     +57.4
no gate moved, repaired to the ECO budgets             52.9     3,496  +29.2     +54.3
=====================================================  =======  =====  ========  =========

Under every tree the clock gate of queue buffer 3 is clocked about
100 ps before the mean register arrival (161.4 against 269.8 ps with
the square's settings, 144.5 against 244.4 ps with the base's), since a
gate stands one level above its registers. Leaving the queue's gates in
place did not change that. What decides the ECO's slack is the data path
from the port, so the derivative repairs to the ECO's budgets from
placement on (``func_sdc`` in ``flow/wide.tcl``). These are the base's
budgets tightened on the defect stream and the capture bus, so the base
keeps its own. The square's tree settings gave the lowest skew and were
kept.

The next layout (wide2) stopped at global route with three overflowing
gcell edges at x 30.8 to 32.5 um, y 5.1 to 5.7 um, where the channel of
banks 0 and 1 meets bank 1's pins:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_strip._0355_ net:u_strip._0360_ net:u_strip._0375_ ...
           comment: capacity:8 usage:9 congestion:1

The placer had put the read multiplexer and its register at the foot of
that channel, so the read data of banks 2 and 3 crossed banks 1 and 2
to reach it. The register now has a region in the rows above the row
(x 48 to 94 um, y 87.2 to 100 um), towards the row engine, and each
memory's read data leave their channel northwards. Global route then
ended with no overflow, and wide3 ran to GDS.

The alternative floorplan (walt: banks 0 and 1 flush south as before,
banks 2 and 3 flush north beside them) was placed with the read register
below banks 2 and 3. Its spare stage stopped on a row point that no
cluster could reach (``no cluster can stand within 19.4 um of the row
point 50.27 43.34``), so it was placed again without spares to compare.

======================================  ===========  =============
Figure at placement                     First cut    Alternative
======================================  ===========  =============
Strip nets' half-perimeter length       48,391 um    53,370 um
Placement half-perimeter length         301,908 um   306,185 um
Worst setup at SS, ECO budgets          -81.4 ps     -73.6 ps
Total negative slack                    -811.4 ps    -911.0 ps
Spare plan                              75 clusters  stopped
Free M5 / M6 tracks over bank 0         206 / 1,121  206 / 1,121
======================================  ===========  =============

The first cut was kept, with 10% less strip wire and its spares placed.
At the floorplan the 72 west pins stand 2.754 um in front of bank 0
(``floorplan: every pin on the west edge clear of the memories by 2.0
um``), with 72 free M5 tracks between the west edge and it. The
congestion map of wide3's global route (``doc/congestion_wide.png``)
counts the guides that run through each gcell along a layer's direction
against that layer's tracks. It puts the demand over bank 0 at 14.3%
horizontal and 11.8% vertical at worst, and its hot spots lie in the
column engine and the tracker, not in band 1. The guides are coarser
than the router's own edges, so 79 gcells read above 100% where the
router found no overflow. The picture at placement and the final layout
picture show the four memories along the south edge, the pixel input
and configuration in the rows above them and the read register by the
capture span.

Results
=======

The derivative and its ECO revision are set against the tapeout base
and ECO below. Sign-off figures come from wide3r, weco3r, tape2r and
teco2r, the rest from the project's own checks on wide3, wide3-eco,
tape2 and teco2.

=================================  =======================  =======================
Figure                             Tapeout base / ECO       Wide base / ECO
=================================  =======================  =======================
Memories                           20, strip in two rows    16, strip in one row of
                                   of four (south, north)   four along the south edge
Starting utilization of the core   51.67%                   51.59%
Setup at SS, func                  +15.30 / +8.70 ps        +15.24 / +11.58 ps
Hold at FF, func                   +6.46 / +6.30 ps         +8.67 / +8.40 ps
Setup at SS / hold at FF, shift    +6323.2 / +6.46 ps       +6245.8 / +8.67 ps
``scan_en`` in shift, setup/hold   +6323.2 / +39.9 ps       +6245.8 / +19.8 ps
Skew at sign-off, registers        56.1 ps                  41.5 ps
Skew clk_core / clk_pix, own       66.2 / 17.7 ps           50.3 / 12.7 ps
clk_core insertion at SS, flow     230.5 to 294.3 ps        210.8 to 257.3 ps
clk_pix insertion at SS, flow      150.6 to 164.8 ps        147.8 to 158.1 ps
Hold buffers                       5,391                    4,293
Spare clusters, cells              57 + 18, 1,476           60 + 15, 1,530
SLVT share of logic cells          1.55%                    4.52%
Placed cells, cell area            53,513, 9,637.2 um2      52,888, 9,531.6 um2
Synthesized cells                  42,544                   42,144
Routed wire length                 354,084 / 370,439 um     354,391 / 371,054 um
Static drop VDD / VSS              1.14 / 1.59%             1.17 / 1.40%
Block power at SS, workload        156.27 / 156.71 mW       144.23 / 144.67 mW
Memories' views                    91.04 mW                 79.12 mW
Memories, assumed                  48.00 mW                 48.00 mW
Cells' power, target               17.23 / 17.67 mW         17.11 / 17.55 mW
ECO cells added and moved          257 and 0                259 and 0 of 52,904
=================================  =======================  =======================

The specification predicted 144.4 mW for the block, 11.92 mW of view
power for the strip and 17.2 mW for the cells (section 19.4). The views
came out at 79.12 mW against 91.04 mW, 11.92 mW less, and the cells at
17.11 mW. The strip has 44 fewer wrapper flops that load with a request
and 64 staging flops that load once in two beats, and seven fewer clock
gates (300 against 307). The drop peaks at the
record queue's memory on VSS (8.81 mV).

The five capturing units with the least setup slack at SS on the base's
constraints (``make unit-slack``) are listed below, with the strip's read
and the pixel input.

=====================  ===================  ===================
End                    Tapeout base         Wide base
=====================  ===================  ===================
u_column               +15.30 ps            +15.24 ps
u_tracker              +18.33 ps            +15.82 ps
u_row                  +18.33 ps            +18.33 ps
u_detector             +32.41 ps            +20.66 ps
u_pixel_in             +20.90 ps            +79.23 ps
u_queue                +26.42 ps            +99.06 ps
u_strip                +68.63 ps            +54.37 ps
Strip read data        +418.89 ps           +313.76 ps
Strip to row engine    +707.56 ps           +662.38 ps
Pixel ports in         +335.04 ps           +305.20 ps
=====================  ===================  ===================

The queue gained 73 ps from the repairs to the ECO budgets. The pixel
input gained 58 ps, as it now has the rows above the strip row to
itself. The strip's read data lost 105 ps over the longer way from the
channels to the register above the row and stays far from failing. In
the ECO revision the worst paths are the detector's record assembly
(``u_detector.push_data``, +11.58 ps) and ``defect_ready`` has +33.1 ps
under 470 ps, against +8.70 ps in the tapeout ECO.

Sign-off
========

Both runs wrote their records to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sfd_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfd_wide_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their excerpts are ``runs/excerpts/wide3r-sfd_wide.txt`` and
``weco3r-sfd_wide_eco.txt``. The cells' power checks pass with 1.37 and
1.29 mW to spare, and their bad cases fail as planted. The floorplan,
scan, four-state, skew, Vt, ECO, views and spare checks pass on wide3
and wide3-eco, and each fails its bad case. The project's equivalence of
the placed netlist passed. Releases 1.0 to 1.5 were laid out again at 8
threads after the shared floorplan, grid, clock tree and route scripts
changed, and ``make check-frozen`` passed all 14 files, the netlists of
the tapeout base and the grade among them.

CI
==

``.ci/run`` in a fresh clone of commit d307363 with a bare environment
and an empty HOME (ci16a) ended ``28 passed, 0 failed`` in 19 min 17 s,
against 15 min 41 s in release 1.5. The derivative's function checks and
unit bench start first in the background, and its flow, floorplan bad
case, equivalence and early run follow in the background once the
tapeout flow has built release 1.0's abstract. All seven reported as they
were collected at the end. The time goes to the foreground steps as
before: the tapeout base's function checks (452 s), its flow with release
1.0's abstract (205 s) and the early runs of the tapeout base and the
grade (163 and 156 s), each slower with the derivative's chains beside
them.

What was not checked
====================

The alternative floorplan was judged at placement without spares, since
its spare stage stopped. Its tree, routes and timing after placement
were not run. The congestion map rests on the guides, not on the
router's edge usage, which the router does not report.
