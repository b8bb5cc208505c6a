.. ==================================================================
.. 011-fast-first-layout.rst : the 1.20 GHz grade's first layout
.. ==================================================================

============================================
Run 011: first layout of the 1.20 GHz grade
============================================

The RTL of release 1.0, unchanged, was synthesized for 833 ps and laid out
by the grade's flow in the 1.0 outline and on the 1.0 pins (run
``fast0``, ``make fast-finish`` at commit 351a5a5). Synthesis still mapped
LVT and SLVT freely, as for 1.0. The run asked whether the misses of run
010 come from the RTL or from a mapping made for 943 ps.

Figures
=======

The worst setup path at placement was -12.7 ps (twiddle products of the
column core), within the 41.6 ps that the plan allows before the tree.
The routed layout then met 0.833 ns, and a complete sign-off run on it
(``fast0``) passed every check but ``record``, which needs a first
recorded run:

.. code-block:: text

   SIGNOFF FAIL sfd_fast (not signed off): 28 passed; failed: record
   figures: setup_slack_ns=0.027899 hold_slack_ns=0.008581 power_mw=183.03
            ir_drop_pct=1.80 cell_area_um2=9977.7 placed_cells=59578

===============================  ==============  ==============
Figure                           base at 943 ps  ``fast0``
===============================  ==============  ==============
Synthesized cells                44,407          45,235
Placed cells                     55,148          59,578
Setup slack at SS, func          +35.00 ps       +27.90 ps
Hold slack at FF                 +7.36 ps        +8.58 ps
SLVT cells in the netlist        6.87%           13.4%
Hold buffers                     7,360           8,726
Power at SS, workload            161.3 mW        183.0 mW
Static IR drop, worst rail       1.59%           1.80%
===============================  ==============  ==============

The SLVT share of ``fast0`` was counted from the cell names of its final
netlist (7,984 of 59,578 cells), not by ``check-vt``, whose run on it was
not kept. The worst setup paths are again the column core's twiddle products
(``factor_sum_1`` to ``common_2``), now at +27.9 ps. Mapping for the
shorter period took 8,000 cells to SLVT, and the hold buffers grew to
8,726, 15% of the cells.

Reading
=======

Most of run 010's shortfall was mapping: the 1.0 netlist was built for
943 ps and sized for area. At 833 ps synthesis builds faster adders and
multipliers, and the layout's repair does the rest. Two things were left
to plan: SLVT chosen by synthesis for every path it judged short, not by
the timing of the layout, and the hold buffers. Run 012 takes both, and
run 013 the RTL changes.
