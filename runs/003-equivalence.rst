.. ==================================================================
.. 003-equivalence.rst : first equivalence runs
.. ==================================================================

=========================================
Run 003: equivalence of netlist and RTL
=========================================

The first proof of the synthesized netlist against the RTL ran for eight
minutes and ended undecided (exit 2). The checker reported 654 registers
without a partner and named the configuration unit's slot read as suspect,
and it asked for the reset: without one, the netlist may start in states
that the RTL cannot reach.

Two changes followed. The configuration unit's out-of-range read was fixed
(run 001), and the job now starts both designs from a reset of both domains
(``rst_core_n`` and ``rst_pix_n`` low for eight cycles) with ``scan_en`` held
low and the scan outputs taken off both designs.

=========================  ===================  ===================
Figure                     Before               After
=========================  ===================  ===================
Verdict, synthesis netlist undecided (exit 2)   equivalent (exit 0)
Run time                   8 min                about 3 min
Verdict, placed netlist    not run              equivalent (exit 0)
Run time                   not run              29 s
=========================  ===================  ===================

The proof leaves out glitches on clocks and resets, since the two clocks
need the checker's control rule off, and it does not cover scan shift,
which the project's scan simulation checks.
