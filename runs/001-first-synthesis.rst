.. ==================================================================
.. 001-first-synthesis.rst : first synthesis of the whole RTL
.. ==================================================================

=========================================
Run 001: first synthesis of the whole RTL
=========================================

The whole RTL was synthesized at SS with registers kept, once at each
allowed transform width, to set ``TRANSFORM_WIDTH`` and replace the plan's
size estimate (``make synth``, and the same script on a copy of
``sfd_pkg.sv`` for widths 14 and 15).

=====  =======  ==================
W      Cells    Engines (row and
                column)
=====  =======  ==================
14     41,600   17,821
15     43,143   19,076
16     44,365   19,992
=====  =======  ==================

The width stays 16, the nearest to the required 50,000 cells. The count is
11% below it and the engines are 45% of the cells, because the twiddle
multipliers and delay lines came out smaller than the plan's 900 cells a
multiplier. The specification's size section now gives the measured
figures by unit. No logic was added.

Synthesis also warned (SV-276) that the configuration unit read a slot array
of three entries with a two-bit index. The netlist could take any value for
the unused code, and the first equivalence run could not prove the unit.
The read was rewritten with an explicit empty slot for code 3.
