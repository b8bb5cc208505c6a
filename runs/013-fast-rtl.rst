.. ==================================================================
.. 013-fast-rtl.rst : the RTL derivatives of the 1.20 GHz grade
.. ==================================================================

==============================================
Run 013: RTL derivatives of the 1.20 GHz grade
==============================================

Changes and their reasons
=========================

Nine modules of the grade's RTL are derivatives in ``rtl/fast/``
(specification, section 16.2). Each answers a path class of run 010, the
release 1.0 layout timed at 0.833 ns:

==================================  ===========  ==================================================
Path of run 010                     Slack        Change
==================================  ===========  ==================================================
twiddle ``factor_re_1`` to          -75.00 ps    factors in nibbles: partial products, their sum,
``re_product_2`` (both cores)                    final sum, a cycle each (4 cycles, was 3)
twiddle ``twiddle_exponent`` to     -57.29 ps    table read a cycle ahead into registers
``factor_im_1``
rotator ``operand_re_1`` to         -61.46 ps    11585 as three two-term parts, summed a cycle
``product_re_2``                                 later (4 cycles, was 3)
column ``gain_q`` to ``re_low_q``   -61.12 ps    mask multiply in nibbles over three stages
tracker ``s2_abs_re`` to            -59.50 ps    magnitude over stages 2 and 3
``s3_magnitude``
tracker ``floor_sum`` to            about -52    floor limit over three stages
``floor_limit``
tracker ``s4_forward`` to           about -43    loop holds one 2:1 select, one-hot shift,
``u1_average`` (update loop)                     borrow and one carry chain
detector ``in_y`` to ``decide_a``   -31.70 ps    edge masks in valid bits, roots in the line buffer
port ``defect_ready`` to the        -4.27 ps     counts step from registered flags, prefetch
queue's clock gate                               loads independent of ``defect_ready``
==================================  ===========  ==================================================

The butterflies (-61 to -6 ps) were left as they are: each one's feedback
loop fixes its latency, and synthesis estimates of each butterfly alone,
mapped for speed in LVT, gave 366 to 393 ps, so they close by mapping. ``FFT_LATENCY`` is 44. The bench
(twelve runs at 0.833 ns), coverage and the mutant draw were run on each
group of derivatives alone, and on all of them in the sign-off run of run
014.

Layouts
=======

Each layout below used the grade's flow of run 012 (LVT synthesis, SLVT by
query, chains by clock net). The figures are the worst setup slack at SS of
``make timing`` for each unit's capturing registers, in ps:

==============================  ==============  ===========  ===========
Unit                            1.0 RTL         all          all nine
                                (``fast-h3``)   derivatives  derivatives
                                                (``r3a``)    (``fast1``)
==============================  ==============  ===========  ===========
Row FFT twiddle                 +35.80          nk           +67.99
Column FFT twiddle              +36.87          nk           +67.16
Row FFT rotator                 +37.79          nk           +68.44
Column engine (gain stage)      +39.27          nk           +62.87
Peak tracker                    +48.33          nk           +80.29
Column FFT rotator              +50.49          nk           +60.75
Detector cluster                +74.93          nk           +113.10
Record queue                    +79.93          nk           +118.62
Whole design                    +35.80          +45.13       +60.75
Hold at FF, whole design        +8.69           +8.35        +7.41
Synthesized cells               46,502          50,010       50,010
Placed cells                    55,866          60,958       58,299
Starting utilization            52.75%          54.95%       54.95%
==============================  ==============  ===========  ===========

In ``fast1`` the worst unit is the column core's rotator at +60.8 ps,
ahead of the gain stage (+62.9) and the butterflies (+63.3 and up); the
tracker's update loop itself (``u1_average`` to ``u1_average``) has
+90.9 ps. The derivatives add 3,508 synthesized cells and 1,400
registers, which raise the starting utilization in the 1.0 outline from
52.75% to 54.95%.

Two runs on the way
===================

- ``r1`` and ``r3`` (transform and tracker derivatives, placement density
  0.62) overflowed the global route by one and two gcell edges: at
  (260.5, 80.4) um between the mask memory and the east edge, and at
  (248.0, 25.1) um in the tracker memories' pin channel. Band 4 was placed
  at a density of 0.460 against 0.419 with the 1.0 RTL. At a placement
  density of 0.56 (``r3a``) the route had no overflow; a global-route
  adjustment of 0.20 instead of 0.25 still overflowed one edge (``r3b``).
  ``flow/fast.tcl`` sets 0.56.
- ``r3a`` still spent 4,463 buffers on ``scan_en``: the flow times its
  paths to the SE pins at 833 ps, which sign-off never does, and its setup
  repair built a deep tree for them. ``func_fast.sdc`` moves that setup
  check to the shift period in the flow alone (specification 16.5). In
  ``fast1`` the tree has 771 buffers, and the whole-design slack rose from
  +45.1 to +60.8 ps.

"nk": the unit table of ``r3a`` was not kept.
