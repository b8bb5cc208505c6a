.. ==================================================================
.. 008-make-signoff.rst : make signoff from a fresh clone
.. ==================================================================

=======================================
Run 008: make signoff from a fresh clone
=======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run once in a fresh
clone of commit 2894e37 with no ``build/`` folder (run ``ms1``). It rebuilt
the base revision from synthesis to GDS, the ECO on it, the final timing and
the views, ran the project's own checks with their bad cases, and then the
sign-off of both configurations one after the other, each on four cores.
It ended ``make signoff: all 20 steps pass, both levels SIGNOFF PASS`` after
1 h 08 min of wall time, with 8.9 GB of peak memory in any one process.

=================  =======  ======  ==================================
Step               Verdict  Time    Figure
=================  =======  ======  ==================================
base-layout        pass     139 s   55,148 placed cells
eco-layout         pass     57 s    262 cells added
final-timing       pass     174 s   equal to sign-off's worst slacks
views              pass     44 s    both revisions, SS, FF and TT
floorplan          pass     1 s     52.10% starting utilization
floorplan-bad      pass     1 s     planted macro in the north strip
scan               pass     69 s    16 chains shift
scan-bad           pass     69 s    chains 3 and 9 fail as planted
four-state         pass     1 s     no control output unknown
four-state-bad     pass     0 s     ``defect_valid`` unknown, as planted
skew               pass     4 s     40.6 / 16.0 ps
skew-bad           pass     5 s     clk_core 382.8 ps, as planted
vt                 pass     2 s     SLVT 6.87%
vt-bad             pass     2 s     SLVT 30.00%, as planted
eco                pass     61 s    0.47%, clock cells and pins kept
eco-bad            pass     62 s    moved clock buffer and pin found
views-check        pass     38 s    within 1.0 ps, all pins equal
views-check-bad    pass     21 s    base LEF judged as the ECO's
signoff-sfd        pass     1661 s  ``SIGNOFF PASS sfd: 27 passed``
signoff-sfd_eco    pass     1687 s  ``SIGNOFF PASS sfd_eco: 28 passed``
=================  =======  ======  ==================================

The clone's layouts were the same, byte for byte, as those of runs
``sfd-trm`` and ``eco-trm`` (``final.def`` of each revision), and so were
the figures. The ``lock`` check had nothing to compare in that clone,
because the locked files lie outside it, and ``record`` wrote the figures
to ``runs/signoff.csv`` instead of comparing them, so both read not
applicable there. The bench was that of commit 2894e37, before the
``THR_MAX`` case of the ``limits`` run, with branch coverage 99.77%.

==========================  ==============  ==============
Figure                      sfd             sfd_eco
==========================  ==============  ==============
Setup slack at SS           +34.998 ps      +14.932 ps
Hold slack at FF            +7.363 ps       +7.435 ps
Cell area                   9,624.4 um2     9,643.5 um2
Wire length                 341,223 um      357,379 um
Power at SS, workload       161.34 mW       161.77 mW
==========================  ==============  ==============

Excerpts with the five worst paths of each revision are in
``runs/excerpts/ms1-sfd.txt`` and ``runs/excerpts/ms1-sfd_eco.txt``. The base is
limited by the column engine's twiddle products (``u_column.u_fft.u_twiddle``,
19 to 24 cells from the factor and operand registers). The ECO is limited by
``defect_ready`` into the record queue's clock gates and occupancy count,
9 and 10 cells deep under the 470 ps budget, ahead of the same products.
Hold at FF is held by the capture inputs in both, two cells deep.
