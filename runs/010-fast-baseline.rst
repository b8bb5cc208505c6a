.. ==================================================================
.. 010-fast-baseline.rst : the 1.06 GHz layout timed at 0.833 ns
.. ==================================================================

==================================================
Run 010: the release 1.0 layout timed at 0.833 ns
==================================================

The routed base layout of release 1.0 (``build/sfd/final.def``, rebuilt
byte for byte by this commit's flow) was timed at SS in the ``func`` mode
with ``constraints/func_fast.sdc``: ``clk_core`` at 0.833 ns with the same
uncertainty, OCV derates and port budgets in ps as the 1.06 GHz grade, and
the parasitics of OpenRCX as sign-off extracts them (``make
timing-at-fast``, run ``base@833``). It is the basis of the 1.20 GHz
grade's plan.

.. code-block:: text

   # SS func_fast.sdc final.def
   worst setup -75.00 ps  hold 14.51 ps
   max   -75.00 ps  u_column.u_fft.u_twiddle.factor_re_1[10]$_DFF_P_/QN -> u_column.u_fft.u_twiddle.re_product_2[30]$_DFF_P_/D

Failing ends
============

498 ends fail, with a total negative slack of 11.48 ns. No path through a
memory is among them. Grouped by unit, with the worst launching and
capturing registers:

==========================  =====  ========  =========  ==============================================
Unit                        Ends   WNS ps    TNS ps     Worst path
==========================  =====  ========  =========  ==============================================
Column FFT                  256    -75.00    -5,488.5   twiddle ``factor_re_1`` to ``re_product_2``
Row FFT                     144    -66.79    -3,985.9   twiddle ``factor_sum_1`` to ``common_2``
Peak tracker                53     -59.50    -1,058.3   ``s2_abs_re`` to ``s3_magnitude``
Column engine around FFT    29     -61.12    -661.7     ``gain_q`` to ``re_low_q`` (mask multiply)
Detector                    10     -31.70    -274.9     ``in_y`` to the cluster's ``decide_a``
Row engine input            5      -3.95     -8.8       ``in_re_q`` to the first butterfly
Record queue                1      -4.27     -4.3       port ``defect_ready`` to its clock gate
==========================  =====  ========  =========  ==============================================

Inside the two FFT cores the ends fall into these groups (``SS`` table of
the run, worst path of each pair of launching and capturing stages):

==========================  ==========================  =====  ========  ==========================
Launching stage             Capturing stage             Ends   WNS ps    Worst path
==========================  ==========================  =====  ========  ==========================
column ``u_twiddle``        column ``u_twiddle``        56     -75.00    ``factor_re_1`` to ``re_product_2``
row ``u_twiddle``           row ``u_twiddle``           49     -66.79    ``factor_sum_1`` to ``common_2``
row ``u_rotator``           row ``u_rotator``           18     -61.46    ``operand_re_1`` to ``product_re_2``
column ``u_stage1``         column ``u_stage2``         38     -60.99    butterfly ``out_im`` to ``out_im``
row core control            row ``u_twiddle``           9      -57.29    ``twiddle_exponent`` to ``factor_im_1``
column ``u_rotator``        column ``u_rotator``        18     -56.92    ``operand_im_1`` to ``product_im_2``
column core control         column ``u_twiddle``        11     -54.61    ``twiddle_exponent`` to ``factor_im_1``
row ``u_twiddle``           row ``u_stage3``            25     -45.98    ``out_im`` to ``out_im``
column ``u_stage4``         column ``u_rotator``        6      -45.14    ``out_im`` to ``operand_im_1``
other butterfly pairs       (13 pairs)                  170    -38.91    to -0.51
==========================  ==========================  =====  ========  ==========================

In the peak tracker, besides the magnitude stage, the floor limit
(``floor_sum`` and ``peak_ratio`` to ``floor_limit``) and the
read-modify-write loop (``s4_forward`` and ``s4_field`` to ``u1_average``)
fail. At 0.943 ns they had +58.4 ps and +66.9 ps, so at 0.833 ns about
-52 ps and -43 ps.

Reading
=======

Three classes make up the misses. The multipliers (general twiddle,
rotator, mask multiply, floor limit) are single-cycle products of 16 to 32
bits by 8 to 16 bits and miss by 50 to 75 ps. The butterflies' sum,
saturation and select, and the tracker's magnitude, miss by 30 to 60 ps.
They were mapped for 943 ps with LVT cells (6.87% SLVT), so part of that
comes back from mapping at 833 ps. The control paths (detector, row input,
``defect_ready``) miss by less than 32 ps.

A first synthesis of the unchanged RTL at 833 ps placed in the 1.0
outline (run ``fast0`` of run 011) gave -12.7 ps before the clock tree,
so mapping alone recovers most of the butterflies' shortfall. The products,
the tracker's magnitude, floor limit and loop, the column engine's gain
stage and the detector are changed in the grade's RTL (run 011), so that
the routed layout keeps margin.

Hold at FF and the shift mode were not timed in this run, since the
clock period does not change them. Every path through a memory met
0.833 ns.
