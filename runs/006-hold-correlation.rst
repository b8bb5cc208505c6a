.. ==================================================================
.. 006-hold-correlation.rst : flow timing against sign-off timing
.. ==================================================================

==================================================
Run 006: flow timing against sign-off, hold margin
==================================================

Where the figures parted
========================

The layout of commit 21c6e5f was signed off with hold +1.6 ps at FF, while
the routed repair aims at +6 ps and the flow's last stage read +6.1 ps. The
five worst hold ends at FF and the five worst setup ends at SS of that
sign-off run were timed again in the flow's last stage (the router's timer
with both corners loaded and its own extraction), then with sign-off's SPEF
read into the same session, and then in OpenROAD with one corner loaded and
the SPEF of OpenRCX, as sign-off times them. Slack in ps:

==========================  ========  ===========  ==========  ===========
End                         Sign-off  Flow, own    Flow, with  OpenROAD,
                                      extraction   sign-off's  one corner
                                                   SPEF
==========================  ========  ===========  ==========  ===========
hold ``cap_in_data[93]``    1.58      6.17         3.39        1.58
hold ``cap_in_data[94]``    1.77      6.60         3.58        1.77
hold ``cap_in_data[95]``    1.92      6.60         3.73        1.92
hold ``cap_in_data[52]``    2.01      6.67         3.80        2.01
hold ``cap_in_data[98]``    2.01      6.82         3.83        2.01
setup ``re_product_2[30]``  35.00     23.47        34.74       35.00
setup ``re_product_2[29]``  36.02     24.59        35.76       36.02
setup ``re_product_2[27]``  38.84     27.39        38.63       38.84
setup ``re_product_2[26]``  39.09     26.89        38.88       39.09
setup ``re_product_2[25]``  40.38     29.57        40.21       40.38
==========================  ========  ===========  ==========  ===========

The setup ends are the column engine's twiddle products
(``u_column.u_fft.u_twiddle``), the hold ends the capture inputs into
``u_capture.stage1_data``. Two causes part the figures.

Parasitics. The router's extraction and OpenRCX, which sign-off runs with
the same rules file and cut resistances, differ: over all nets the router's
total capacitance is 16% higher at the median, but on the clock nets it is
5 to 8% lower (``clknet_1_0__f_clk_core`` 17.47 fF against 18.80 fF). The
capture register's clock then arrives 3.6 ps earlier in the flow, and
hold reads better by that. Setup reads 11.5 ps worse, from the signal nets.
The router's options for neighbours and context (``-cc_model``,
``-context_depth``) did not change its figures.

Reference register. The capture inputs' budgets count from the register
nearest the mean clock arrival (``-reference_pin``), which the SDC helper
picks when the constraints are read. With both corners loaded it picked
``u_queue.u_records.rd_addr_q[0]`` (early arrival 128.3 ps at FF), and
sign-off, one corner a session, ``u_transpose_a.g_bank[0].u_rf.rd_data_q[34]``
(126.5 ps). That is the remaining 1.8 ps.

Fix
===

``flow/extract.tcl`` runs OpenRCX in OpenROAD on the DEF, with the
platform's rules and cut resistances, as sign-off does. Its SPEF of the
repaired layout matches sign-off's file net for net. A new stage,
``flow/trim.tcl``, reads that file for both corners into the repaired
database and repairs hold with the clock tree held, at a margin of 9 ps:
the 6 ps of the routed repair, the 1.8 ps of the reference register, and
about 1 ps for the estimates of the new wires. It then routes the touched
nets. ``flow/timing.tcl`` is the flow's final timing: OpenROAD, one mode
and one corner a session, on the final DEF and its OpenRCX SPEF
(``make timing``, ``make eco-timing``). In shift mode it first read the
capture inputs' hold 2.4 ps better than sign-off: with ``scan_en`` held at
1, the clock gates' arcs, which the library conditions on the enables,
passed no edge, their registers dropped out of the mean arrival, and the
budgets took another reference register. The script now reads a run-time
copy of the libraries without that condition. Its eight worst slacks
(setup and hold, func and shift, SS and FF) then equal sign-off's to
0.01 ps.

The trim stage added 2,202 hold buffers (55,148 cells), resized and moved
none, and routed clean. The hand-off views now take the same SPEF, and the
SDC view is written with all three corners loaded after the parasitics, so
that its reference register lies within 0.3 ps of the mean arrival at
every corner.

Result
======

=====================================  ============  =============
Figure                                 Before        After
=====================================  ============  =============
Hold at FF, flow's final timing        +6.1 ps       +7.36 ps
Hold at FF, sign-off                   +1.58 ps      +7.36 ps
Setup at SS, flow's final timing       +23.5 ps      +35.00 ps
Setup at SS, sign-off                  +35.00 ps     +35.00 ps
Hold at FF, shift mode, sign-off       +1.59 ps      +7.36 ps
Placed cells                           52,946        55,148
Cell area                              9,496 um2     9,624 um2
Power at SS                            161.3 mW      161.3 mW
ECO setup / hold, sign-off             +16.7 / +1.57  +14.93 / +7.43 ps
=====================================  ============  =============

The run ``sfd-trim`` (``signoff run signoff/sfd.toml`` on the trimmed
layout, commit 95b543c) ended ``SIGNOFF PASS sfd: 29 passed``, with its 16
recorded figures within 2% of run 005's record. Its five worst paths:

.. code-block:: text

   # worst setup at SS, func: slack ps, depth, unit, start -> end
      35.00   20  u_column     u_column.u_fft.u_twiddle.factor_re_1[10]$_DFF_P_ -> u_column.u_fft.u_twiddle.re_product_2[30]$_DFF_P_
      36.02   19  u_column     u_column.u_fft.u_twiddle.factor_re_1[10]$_DFF_P_ -> u_column.u_fft.u_twiddle.re_product_2[29]$_DFF_P_
      38.84   19  u_column     u_column.u_fft.u_twiddle.factor_re_1[10]$_DFF_P_ -> u_column.u_fft.u_twiddle.re_product_2[27]$_DFF_P_
      39.09   20  u_column     u_column.u_fft.u_twiddle.factor_re_1[10]$_DFF_P_ -> u_column.u_fft.u_twiddle.re_product_2[26]$_DFF_P_
      40.38   24  u_column     u_column.u_fft.u_twiddle.re_1[2]$_DFF_P_ -> u_column.u_fft.u_twiddle.re_product_2[25]$_DFF_P_
   # worst hold at FF, func: slack ps, depth, unit, start -> end
       7.36    2  u_capture    cap_in_data[244] -> u_capture.stage1_data[244]$_DFF_P_
       7.38    2  u_capture    cap_in_data[211] -> u_capture.stage1_data[211]$_DFF_P_
       7.39    2  u_capture    cap_in_data[234] -> u_capture.stage1_data[234]$_DFF_P_
       7.42    2  u_capture    cap_in_data[212] -> u_capture.stage1_data[212]$_DFF_P_
       7.47    2  u_capture    cap_in_data[254] -> u_capture.stage1_data[254]$_DFF_P_

The run ``eco-trm`` (``signoff run signoff/sfd_eco.toml`` on the ECO of
that layout) ended ``SIGNOFF PASS sfd_eco: 30 passed``: 262 cells added and
none moved, setup +14.93 ps at SS and hold +7.43 ps at FF. Its worst setup
paths are the defect stream's ``defect_ready`` into the record queue's clock
gates and occupancy count (9 and 10 cells deep), under the ECO's 470 ps
budget, ahead of the twiddle products at +35.00 ps.

The flow's final timing now equals sign-off's on these ends. The clock is
limited by the twiddle products of the column engine, a 16 x 16 multiply
in radix-4 digits of about 20 cells, launched from the factor and operand
registers. The router's own figures (``final_summary.txt``) still come from
its extraction and are not the flow's final timing.
