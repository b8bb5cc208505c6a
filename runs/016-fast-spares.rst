.. ==================================================================
.. 016-fast-spares.rst : spare cells and scan enable timing of the grade
.. ==================================================================

==========================================================
Run 016: spare cells and a timed scan enable in the grade
==========================================================

From release 1.2 the 1.20 GHz grade's base layers are held, so its layout
takes spare clusters now (specification, section 16.7), and its shift mode
times ``scan_en`` (section 16.6).

Scan enable in shift
====================

The choice of constraints was first tried on the release 1.1 layout
(run ``fast2``). With ``clk_pix`` generated from ``clk_core`` and
``scan_en`` free, ``signoff run signoff/sfd_fast.toml --early`` passed
``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc``, and
``--only crossings`` passed 9 of 9 items. The flow's timer on the same
layout gave, in shift:

.. code-block:: text

   # SS shift_fast.sdc final.def
   worst setup 6157.52 ps  hold -27.59 ps
   # FF shift_fast.sdc final.def
   worst setup 6509.96 ps  hold -40.30 ps
   u_pixel_in                 u_pixel_in                     70    -40.30    -1667.13  write_gray -> stage
   u_pixel_in                 u_pixel_in.u_flush_sync         1    -36.31      -36.31  flush_window -> stage

A first try that referenced ``scan_en`` to both clocks also failed 215
hold ends from ``scan_en`` (-21.7 ps at ``u_column.gain_q``), because the
``clk_pix`` reference lies about 45 ps ahead of the ``clk_core``
registers at FF. ``scan_en`` now takes ``clk_core`` alone. The 71 ends
that are left are the pixel FIFO's paths from ``clk_pix`` into
``clk_core``, which are timed for hold once the two clocks form one
family. A second trim stage on the shift constraints repairs them
(``trim_shift``, 79 buffers in the final layout).

Spare clusters
==============

``flow/spares.tcl`` places the clusters after the first global placement.
A cover at 20 um with a margin of 1.5 um on a 2 um sample took 62 full
clusters, and 57 after redundant ones were dropped. With the check's own
sample of every row end, and the channels grown by the memory halos, the
final plan has 59 full and 18 partial clusters. The placed setup slack at
SS was +24.8 ps, against +25.3 ps in ``fast2``, with no global route
overflow. The first routed layout failed sign-off only where each tie net
had its tie cell's name, which the netlist reader takes as a clash (run
``fast3``: ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``power``, ``ir`` and ``parasitics`` could not read the netlist). The tie
nets now end in ``_low``.

``make fast-finish`` rebuilt the grade from synthesis (run ``fast4``,
final DEF ``d2696e4a``). Its synthesized netlist equals release 1.1's
byte for byte, and the layout of ``fast3`` had come out with the same
hash in two folders. ``signoff run signoff/sfd_fast.toml`` on it ended:

.. code-block:: text

   SIGNOFF FAIL sfd_fast (not signed off): 28 passed; failed: record
   fail cell_area_um2: 10665, recorded as 10457 (within 209)
   fail excepted_endpoints: 166, recorded as 320 (within 0.02)
   fail exceptions: 8, recorded as 9 (within 0.02)
   fail timed_endpoints: 93592, recorded as 75550 (within 1.51e+03)

The recorded figures moved as planned: the spares add cell area, shift
mode now times every path with ``scan_en`` free, and its case analysis
on ``scan_en`` and the crossing exceptions are gone from that mode.
``signoff run signoff/sfd_fast.toml --record`` on the same layout (run
``fast4r``) wrote the grade's rows of ``runs/signoff.csv``. The excerpt
with the five worst setup and hold paths is
``runs/excerpts/fast4r-sfd_fast.txt``.

======================================  ==============  ==============
Figure                                  ``fast2``       ``fast4``
======================================  ==============  ==============
Setup slack at SS, func                 +49.53 ps       +50.39 ps
Setup slack at SS, shift                +577.3 ps       +6188.1 ps
Hold slack at FF, func                  +7.71 ps        +6.95 ps
Hold slack at FF, shift                 +7.71 ps        +6.95 ps
``scan_en`` in shift, setup / hold      not timed       +6188.07 /
                                                        +29.47 ps
Tracker update loop alone               +78.96 ps       +80.8 ps (f)
Placed setup slack at SS                +25.3 ps (f)    +24.8 ps (f)
Placed cells                            58,069          60,168
Spare cells with ties                   none            1,524
Starting utilization, 1.0 outline       54.95%          54.95%, 56.70%
                                                        placed
Global route overflow                   0               0
Hold buffers                            3,986           3,924
SLVT share (own check)                  0.73%           0.68%
Skew at SS, clk_core / clk_pix (own)    49.2 / 23.7 ps  44.7 / 13.3 ps
Power at SS, workload                   185.9 mW        186.1 mW
Leakage at SS                           3.38 mW         3.40 mW
Static IR drop, VDD / VSS               1.29% / 1.80%   1.29% / 1.80%
Cell area                               10,457 um2      10,665 um2
======================================  ==============  ==============

Figures marked (f) are the flow's own reports, ``scan_en`` in shift is
``make fast-timing`` (OpenROAD, own extraction), the rest sign-off's.
The spares by master, in 59 full and 18 partial clusters: INVx1, BUFx2,
NAND2x1, NOR2x1, SDFHx1 and TIELOx1 77 each; NAND3x1, NOR3x1, AND2x2,
OR2x2, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AO21x1, OA21x2, FAx1, RVT
BUFx2, HB2 and HB4 59 each; HB1 and HB3 118 each. Their area is
172.6 um2. Of the 77 spare flops, 72 are on ``clk_core`` and 5 on
``clk_pix``. Chains 0 to 14 hold 1,100 or 1,101 flops and chain 15
holds 1,128.

The worst setup paths moved from the twiddle partial products to the row
core's twiddle factor read (``sine_0`` to ``factor_re_1``, +50.4 ps),
ahead of the column core's first butterfly stages. The worst hold ends are
the capture inputs into ``u_capture.stage1_data`` (+6.95 ps at FF).

The project's own checks on this layout passed: floorplan (die, pins and
straps equal to the base's), scan (16 chains shift, spare flops
included), skew, Vt, views (every port group within 1 ps of the flat
timing, netlist view with the spares), and the spare check on the placed
and the final DEF (77 clusters, 1,524 cells, every rule met, every spare
where placement put it). Its bad case, with ``spare_f19`` removed and
``spare_f00_0`` moved by 3 um, failed with 1,495 row points beyond 20 um
and the removed and moved cells listed. The base and ECO layouts rebuilt
by this flow equal release 1.0's byte for byte (``make check-frozen``).

Not done: the spare plan's count (2.5% of the placed cells) is above the
1% first planned, because a cover at 20 um over these rows needs 59 full
clusters. No later change was wired from the spares in this run, so the
metal-only path is tested only by the checks above.
