.. ==================================================================
.. 005-grid-and-freeze.rst : power grid, last RTL change, RTL freeze
.. ==================================================================

=====================================================
Run 005: power grid, last RTL change and RTL freeze
=====================================================

Power grid
==========

The static drop of run ``layout1`` (7.11% on VDD, 3.52% on VSS) sat at the
record queue's register file, ``u_queue.u_records.u_macro``, 6.08 um wide,
in the north-east corner. The sign-off run's drop script put 7.8 mW on that
memory, about 12 mA. Its supply reached it over two 0.12 um M5 straps of
the macro grid, six V5 vias and three M6 straps that ran 5 to 8 um east
from the last M7 pair (x 252.6 um). The standard cells next to it dropped
2 to 7 mV; the drop was in that path, not in the grid at large.

A static solve in a scratch layout session, with only that memory's current
and the M7 pins as ideal sources, gave the memory's node (it reads about a
third higher than sign-off, and served only to compare grids):

======================================================  =========
Grid                                                    Drop, VDD
======================================================  =========
as in ``layout1``                                       60.0 mV
M7 pairs 6 um further east (offset 8.0 for 2.0)         29.2 mV
and M5 macro straps 0.216 um at 1.35 um pitch           10.3 mV
======================================================  =========

With the offset of 8.0 um an M7 pair stands over every memory narrower than
the pitch: the record queue, both tracker averages, the mask and the four
transpose banks. Both changes went into ``flow/settings.tcl`` (commit
2d8a1ee). The layout checks of the sign-off command on that layout (run
``lay2``: the logic, layout and timing checks, without the function checks)
then
gave VDD 1.59% (10.0 mV), setup +37.7 ps at SS and hold +4.7 ps at FF, with
the IR rows of ``signoff/pending`` reported as having nothing under them.

The same run of the ECO's configuration on the earlier layout (run
``eco0``) had passed every check it ran but the drop, and ``goals``, since
the bench was not in the run. A second such run, ``eco1``, was stopped:
two gate-level bench builds at once took 16 and 26 GB, and the machine's
47 GB ran out. Complete runs are made one at a time on four cores.

Skew check's bad case
=====================

On the new layout the weak leaf buffer of ``tests/cases/bad_skew.tcl`` no
longer met its routed wires, so extraction stopped (RCX-0570) before the
skew check ran, and ``make checks-fail`` said so. The case now writes the
parasitics of the routed layout before the swap, and the check reads them:
it misses clk_core at 382.8 ps on the final layout, as planted.

Bench and mutants
=================

The ``limits`` run now saturates the span-2 butterfly of the inverse and
rounds a gain of 65535 differently from 65533, and the ``core_reset`` run
adds a short core reset against a full pixel FIFO, released just ahead of a
clk_core edge. Mutants 1, 20 and 96 are caught; 95 and 106 survive. By
reading the RTL and by probes that compared the mutated signals with the
original over every bench run, no legal input reaches either: it is not
proved, and the README lists both.

Last RTL change
===============

At the specification's shortest reset pulse, 2.5 ns, the new core reset
failed: ``sfd_config: pixel_last off the 32nd beat``, and with assertions
off, a record mismatch in tile 18. The core side's request ended before the
pixel side's flush window reached clk_core, and for one clk_core cycle the
read side of the FIFO was neither reset nor held. It read entry 0 of the old
swath, and the configuration unit took it as beat 0 of line 0. The RTL from
before the change fails from 2.5 to 2.65 ns and passes from 2.7 ns.

Commit 21c6e5f holds the read side from its own reset until the
synchronized flush window has arrived (``flush_awaited`` in
``rtl/sfd_pixel_in.sv``), as section 2.3 of the specification asks. The run
then passed at 2.5 to 2.9 ns, and the run's default became 2.5 ns (commit
a260400). The mutant that holds the FIFO read-side reset low is still
caught by it.

Complete sign-off
=================

The layout was built with ``make finish`` on eight threads from commit
21c6e5f. ``signoff run signoff/sfd.toml --record`` on four cores, at commit
a260400, ended ``SIGNOFF PASS sfd: 28 passed`` in 27 minutes (excerpt:
``runs/excerpts/sfd.txt``), and wrote ``runs/signoff.csv``.

======================  ===========  ==============================
Figure                  Limit        Complete run, commit a260400
======================  ===========  ==============================
Setup slack, SS         >= 0         +35.0 ps (func), +706 ps (shift)
Hold slack, FF          >= 0         +1.6 ps (func and shift)
IR drop VDD / VSS       <= 3%        1.14% (7.2 mV) / 1.59% (10.0 mV)
Clock skew              <= 80 ps     35.0 ps
Power, SS               none         161.3 mW, memories 139.1 mW
Synthesized cells       none         44,407
Placed cells            none         52,946
Wire length             none         339,812 um
Line / branch coverage  >= 90%       100% / 99.77%
Mutants, all / control  85% / 70%    30 of 30 / 18 of 20
======================  ===========  ==============================

The only uncovered branch is the then arm of ``sfd_detector.sv:206``.

``signoff run signoff/sfd_eco.toml --record`` on the ECO of that layout,
made next on four cores, ended ``SIGNOFF PASS sfd_eco: 29 passed`` in 28
minutes (excerpt: ``runs/excerpts/sfd_eco.txt``): setup +16.7 ps at SS with
the 470 ps budgets on the defect stream and the capture ports, hold +1.6 ps,
drop 1.14% / 1.59%, 265 cells added and none moved, and the frozen clock
tree, placement and pins kept but for the moved capture pins.

The project's own checks on that layout (``make checks checks-fail
check-floorplan-fails``) passed, and each failed its bad case on what was
planted: 16 chains shifted, no control output unknown after reset, skew
40.5 ps (clk_core) and 15.9 ps (clk_pix), SLVT 7.15% of the logic cells.
The ECO on it (``make eco check-eco``) added 265 cells (0.50% of 52,966),
moved none, changed no clock net or cell, moved the 257 north capture pins
60 um east, and kept skew at 40.3 and 15.9 ps. ``make views`` wrote both
revisions' views, each corner's Liberty and SPEF in a session of its own.

A release run of ``signoff/sfd.toml`` (``--release``, on four cores, at
commit 9e23b14, after the record was committed) ended ``SIGNOFF PASS sfd: 29
passed``, with all 16 recorded figures within 2% (excerpt:
``runs/excerpts/sfd_release.txt``). CI (``.ci/run``) passed in a fresh
clone of commit 6e522bb, with a bare environment and an empty home folder:
5 passed, 0 failed.

RTL freeze
==========

The RTL is frozen at commit 21c6e5f (``rtl/`` and ``macros/``). From here
on an RTL change needs a reason from a report, a review or a failing test,
recorded in ``runs/``.
