.. ==================================================================
.. 020-tapeout.rst : the 1.06 GHz tapeout revision
.. ==================================================================

=================================================
Run 020: tapeout revision of the 1.06 GHz channel
=================================================

The 1.06 GHz base and ECO revisions were rebuilt as the tapeout revision
of release 1.4 (specification, section 17): gated memory wrappers, spare
clusters, chains ordered by clock net with a second hold repair in
shift, a timed ``scan_en``, and a threshold stage for leakage, in
release 1.0's die and on its pins. Both revisions pass sign-off with the
locked goals of ``signoff/sfd.tapeout.limits.toml``.

Runs
====

=========  ====================================================================
Run        What was run
=========  ====================================================================
power10    ``signoff run signoff/sfd.toml --only power`` on release 1.0's base
           layout, the figures of section 17.1
fn         ``--only design,bench,coverage,mutants`` on the gated RTL
tape1      ``make tapeout-finish``, first layout, and its ECO
tape1r     full sign-off of tape1 under the development name ``sfd_tapeout``
tape2      tape1 with the threshold stage's floor at 15 ps, and its ECO
           (``teco2``), with every own check
tape2r     ``signoff run signoff/sfd.toml --record`` on tape2
teco2r     ``signoff run signoff/sfd_eco.toml --record`` on teco2
=========  ====================================================================

The gated RTL passed the bench 16 of 16, coverage and the mutant bars
(run ``fn``). Synthesis of the grade and of release 1.0's base with the
changed files gave netlists equal to the released ones byte for byte,
and ``make check-frozen`` passed after the grade was laid out again with
the shared spare settings.

First layout and its fix
========================

The first layout (tape1) passed every sign-off check but ``record``,
which had no row for the development name, with the cells' power at
17.20 mW. Its threshold stage took as floor the worst slack at its
start, 4.8 ps, which belongs to the ECO's ``defect_ready`` path under the
470 ps budget. Every other path could then move cells until it too came
down to 4.8 ps. The column engine's twiddle paths, at +40.8 ps after the
hold repairs, ended at +5.07 ps at SS, and the ECO script's own timing
read them at -8.1 ps.

The fix made the floor a fixed 15 ps, which a path that starts below it
keeps, since its cells lack the slack to move. The stage also takes back
the moved loads of a path's nets, whose input capacitance changes with
the threshold. In tape2 the stage moved 3,292 SLVT cells to LVT and
19,982 LVT cells to RVT, and took 2,408 back:

.. code-block:: text

   leakage: start setup WNS 4.8 ps at SS, hold WNS 9.0 ps at FF, cells SLVT 4123 LVT 43372 RVT 6018, floor 15.0 ps
   leakage: L to R round 1, 62 paths below 15.0 ps, 2281 cells back
   leakage: L to R, 19982 of 22387 cells kept, setup WNS 4.7 ps
   leakage: end setup WNS 4.7 ps at SS, hold WNS 8.8 ps at FF, cells SLVT 831 LVT 26682 RVT 26000

The base's worst setup slack at SS rose to +15.30 ps, and the ECO
revision's worst path is ``defect_ready`` at +8.70 ps.

The spare check failed once on tape1's final DEF: repair had put an
inverter pair between three spare flops and the next chain element.
The check now follows a chain through pairs of inverters. A spare
candidate on the core's first row failed the placement of its cluster,
whose four rows start one row below the centre, and the candidates now
need all four rows.

Sign-off
========

Both runs ended with ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS sfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check wrote the new figures of both levels to
``runs/signoff.csv``. Excerpts are in ``runs/excerpts/tape1r-sfd_tapeout.txt``,
``tape2r-sfd.txt`` and ``teco2r-sfd_eco.txt``. The cells' power check
(``make tapeout-check-cells-power``) and its bad case:

.. code-block:: text

   cells power: 17.23 mW, power_mw 156.27, macro_power_mw 139.04, target at most 18.48 mW
   pass  cells power 17.23 mW is at most 18.48 mW, 1.25 mW to spare
   cells power: 17.67 mW, power_mw 156.71, macro_power_mw 139.04, target at most 18.84 mW
   pass  cells power 17.67 mW is at most 18.84 mW, 1.17 mW to spare

The mutant draw has two survivors that the gating makes silent, beside
the two known ones (94 and 105, README section 2). Mutant 24 holds the
mask SRAM wrapper's ``req_q`` at 1, and mutant 98 holds the record
queue's read address gate enable at 1. With the address and data held
by their gates, a request flop at 1 repeats the last access on the same
word and data, and an enable at 1 loads the value that the register
already holds, so no port shows either.

Before and after
================

The following table gives release 1.0's figures (runs ``power10`` and
``rel13``) against release 1.4's (``tape2r`` and ``teco2r``, and the own
checks of ``tape2``).

=================================  ====================  ====================
Figure                             Base, 1.0 / 1.4       ECO, 1.0 / 1.4
=================================  ====================  ====================
Block power at SS                  161.34 / 156.27 mW    161.77 / 156.71 mW
Cells' power (target)              22.27 / 17.23 mW      22.70 / 17.67 mW
                                   (18.48)               (18.84)
Clock tree buffers and gates       4.34 / 3.83 mW        4.34 / 3.83 mW
Flops                              12.74 / 9.41 mW       12.74 / 9.41 mW
Logic and other buffers            4.55 / 3.79 mW        4.98 / 4.23 mW
Hold buffers                       0.64 / 0.20 mW        0.64 / 0.20 mW
Leakage of the cells               0.91 / 0.61 mW        0.91 / 0.61 mW
Memories, views and assumed        139.07 / 139.04 mW    139.07 / 139.04 mW
Wrapper registers (3,267 flops)    4.16 / 0.74 mW        not split
Hold buffers, count                7,360 / 5,391         7,365 / 5,391
Spare cells                        none / 57 full and    none / the base's
                                   18 partial, 1,476
Synthesized cells                  44,407 / 42,544       the base's
Cell area                          9,624.4 / 9,637.2     9,643.5 / 9,655.9
                                   um2                   um2
Starting utilization with scan     52.10 / 51.67%        the base's
SLVT share of logic cells          6.87 / 1.55%          the base's
Setup at SS, func                  +35.00 / +15.30 ps    +14.93 / +8.70 ps
Hold at FF, func                   +7.36 / +6.46 ps      +7.43 / +6.30 ps
Setup at SS, shift                 +706.7 / +6323.2 ps   nk / +6324.8 ps
Hold at FF, shift                  +7.36 / +6.46 ps      nk / +6.30 ps
``scan_en`` in shift, setup/hold   not timed /           not timed /
                                   +6323.2 / +39.9 ps    +6324.8 / +39.7 ps
Skew, sign-off / own check         35.0 / 56.1 ps,       35.0 / 56.1 ps,
                                   40.6 / 66.2 ps        the base's
Static IR drop, VDD / VSS          1.14 / 1.59%, both    1.14 / 1.59%, both
ECO cells added, moved             \-                    262, 0 / 257, 0
                                                         (0.48%)
=================================  ====================  ====================

The wrapper registers by memory group, in mW of the gated flops, went as
follows on the workload (``scripts/power_table.py``).

============  =====  ======  ======
Group         Flops  1.0     1.4
============  =====  ======  ======
Strip buffer  1,032  1.15    0.07
Transpose A   824    1.07    0.23
Transpose B   824    1.05    0.22
Tracker       412    0.68    0.20
Mask          73     0.09    0.03
Record queue  102    0.11    0.00
============  =====  ======  ======

The cells' power by unit, in mW, is listed below for the base.

===================  =====  =====
Unit                 1.0    1.4
===================  =====  =====
Column engine        4.42   4.26
Clock tree buffers   4.26   3.73
Row engine           4.06   3.88
Peak tracker         1.69   1.06
Capture pipe         1.43   1.39
Transpose A          1.34   0.44
Transpose B          1.30   0.43
Strip buffer         1.25   0.16
Hold buffers         0.64   0.20
Timing repair cells  0.62   0.49
Port buffers         0.45   0.43
Record queue         0.20   0.08
Detector             0.20   0.18
Pixel input          0.14   0.14
Configuration        0.14   0.13
Spare cells          \-     0.09
Sequencer            0.09   0.08
===================  =====  =====

The memories' figure hardly moved, because their views charge every
clock edge at 1.345 pJ whatever the enable. No clock gate was put on a
macro's clock pin.

Worst paths
===========

The five worst setup paths at SS and hold paths at FF of each revision,
from the excerpts:

.. code-block:: text

   base, setup at SS
      15.30   21  u_column     u_column.u_fft.u_twiddle.out_inverse$_DFF_P_ -> u_column.u_fft.u_stage3.out_im[3]$_DFF_P_
      16.23   10  u_column     u_column.cycle[2]$_DFF_P_ -> u_column.in_re_q[15]$_DFF_P_
      16.29   21  u_column     u_column.u_fft.u_twiddle.out_inverse$_DFF_P_ -> u_column.u_fft.u_stage3.out_im[0]$_DFF_P_
      18.33   22  u_row        u_row.in_im_q[0]$_DFF_P_ -> u_row.u_fft.u_stage1.out_im[14]$_DFF_P_
      18.33   16  u_tracker    u_tracker.peak_ratio[1]$_DFF_P_ -> u_tracker.floor_limit[24]$_DFF_P_
   base, hold at FF
       6.46    1  u_tracker    scan_in[1] -> u_tracker.g_average[1].u_memory.wr_data_q[50]$_DFF_P_
       8.76    1  u_pixel_in   pixel_data[3] -> u_pixel_in.stage_data[3]$_DFF_P_
       8.83    0  u_strip      u_pixel_in.head_data[6]$_DFF_P_ -> u_strip.g_buffer[1].value[4]$_DFF_P_
       8.85    0  u_row        u_row.u_fft.u_stage5.feedback[11]$_DFF_P_ -> u_row.u_fft.u_stage5.feedback[4]$_DFF_P_
       8.88    0  u_tracker    u_tracker.s3_end$_DFF_P_ -> u_tracker.s2_kc[0]$_DFF_P_
   ECO, setup at SS
       8.70   10  u_queue      defect_ready -> u_queue.occupancy[5]$_DFF_P_
      15.30   21  u_column     u_column.u_fft.u_twiddle.out_inverse$_DFF_P_ -> u_column.u_fft.u_stage3.out_im[3]$_DFF_P_
      16.23   10  u_column     u_column.cycle[2]$_DFF_P_ -> u_column.in_re_q[15]$_DFF_P_
      16.29   21  u_column     u_column.u_fft.u_twiddle.out_inverse$_DFF_P_ -> u_column.u_fft.u_stage3.out_im[0]$_DFF_P_
      18.33   16  u_tracker    u_tracker.peak_ratio[1]$_DFF_P_ -> u_tracker.floor_limit[24]$_DFF_P_
   ECO, hold at FF
       6.30    1  u_tracker    scan_in[1] -> u_tracker.g_average[1].u_memory.wr_data_q[50]$_DFF_P_
       8.76    1  u_pixel_in   pixel_data[3] -> u_pixel_in.stage_data[3]$_DFF_P_
       8.78    2  u_capture    cap_in_data[169] -> u_capture.stage1_data[169]$_DFF_P_
       8.83    0  u_strip      u_pixel_in.head_data[6]$_DFF_P_ -> u_strip.g_buffer[1].value[4]$_DFF_P_
       8.85    0  u_row        u_row.u_fft.u_stage5.feedback[11]$_DFF_P_ -> u_row.u_fft.u_stage5.feedback[4]$_DFF_P_

What was not done
=================

The clock tree was built as in release 1.0. The 51 new gates raised the
skew at the registers from 35.0 to 56.1 ps in sign-off and the own
check's from 40.6 to 66.2 ps, within the 80 ps limit. The queue's gates
are clocked earlier against the mean arrival, which is the likely cause
of the ECO's ``defect_ready`` path ending 6.2 ps below release 1.0's.
Balancing the gated branches was not tried. The hold buffers fell to 5,391, not to the
grade's 3,924. No clock gate was put on a macro's clock pin, so the
memories' views keep their figure. The shift constraints that time
``scan_en`` were tried with an early sign-off run (``make tapeout-early``:
lock, placement, exceptions, constrained and sdc passed) only after the
layout had been rebuilt with them, not before.
