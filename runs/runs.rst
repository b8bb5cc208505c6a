.. ==================================================================
.. runs.rst : table of the runs that decided something
.. ==================================================================

====
Runs
====

The table lists every run that decided something, failed and stopped runs
included, with the stage it reached. WNS and TNS are setup slack at SS and
hold is the worst hold slack at FF, all in ps, from sign-off where the run
reached it and from the flow otherwise. Overflow is that of the global
route, DRC the router's and sign-off's violations, and area the standard
cell area. A dash marks a figure that the stage does not have, and "nk" a
figure that was not kept.

========  =====  ====================  ======  ====  ======  ========  ===  ========  ==========================================
Run       Rec.   Stage reached         WNS     TNS   Hold    Overflow  DRC  Area um2  Decision
========  =====  ====================  ======  ====  ======  ========  ===  ========  ==========================================
synth     001    synthesis             nk      nk    \-      \-        \-   nk        ``TRANSFORM_WIDTH`` 16, 44,365 cells
place0    002    placement             -260    nk    \-      \-        \-   nk        RVT free: failed setup; RVT barred
place1    002    placement             +2.8    0     \-      \-        \-   nk        placement met timing, 53.3% utilization
eq0       003    equivalence           \-      \-    \-      \-        \-   \-        undecided (exit 2); reset and scan held
eq1       003    equivalence           \-      \-    \-      \-        \-   \-        equivalent (exit 0), synthesis and placed
layout1   004    sign-off, no bench    +36.1   0     +3.0    nk        0    nk        IR drop 7.11% / 3.52% failed
ir0       004    sign-off, IR only     \-      \-    \-      \-        \-   \-        drop of ``layout1`` at the record queue
ir1       004    sign-off, IR only     +26.6   nk    nk      nk        nk   nk        M5 macro grid at 1.35 um: VDD 5.74%
eco0      005    sign-off of the ECO   +14.0   0     +3.0    nk        0    9,564     passed but the drop (7.11%); no bench
eco1      005    stopped               \-      \-    \-      \-        \-   \-        out of memory with two gate-level builds
lay2      005    sign-off, no bench    +37.7   0     +4.7    nk        nk   nk        M7 offset 8.0 and M5 macro grid: VDD 1.59%
sfd       005    complete sign-off     +35.0   0     +1.58   0         0    9,496     SIGNOFF PASS, 28 passed, record written
sfd_eco   005    complete sign-off     +16.7   0     +1.57   0         0    9,515     SIGNOFF PASS, 29 passed
release   005    release sign-off      +35.0   0     +1.58   0         0    9,496     SIGNOFF PASS, 29 passed, record within 2%
sfd-trm   006    complete sign-off     +35.0   0     +7.36   0         0    9,624     SIGNOFF PASS, 29 passed, hold trimmed
eco-trm   006    complete sign-off     +14.9   0     +7.43   0         0    9,644     SIGNOFF PASS, 30 passed, ECO on the trim
ms1       008    ``make signoff``      +35.0   0     +7.36   0         0    9,624     all 20 steps pass; record written
ms1 eco   008    ``make signoff``      +14.9   0     +7.44   0         0    9,644     SIGNOFF PASS sfd_eco, 28 passed
rel1      009    ``make signoff``      +35.0   0     +7.36   0         0    9,624     release 1.0, SIGNOFF PASS sfd, 29 passed
rel1 eco  009    ``make signoff``      +14.9   0     +7.43   0         0    9,644     release 1.0, SIGNOFF PASS sfd_eco, 30 passed
ci        009    ``.ci/run``           \-      \-    \-      \-        \-   \-        5 passed, 0 failed on commit 551579e
retimed   007    ``rtl`` check only    \-      \-    \-      \-        \-   \-        2,208 open points: no ``[[retimed]]``
========  =====  ====================  ======  ====  ======  ========  ===  ========  ==========================================

The runs of the 1.20 GHz grade are listed below in the same way. WNS and
hold come from sign-off or from ``make timing``, which equals it, and
carry an "f" where only the flow's own summary was kept.

========  ====  ==================  =======  =======  ======  ========  ===  ========  ======================================================
Run       Rec.  Stage reached       WNS      TNS      Hold    Overflow  DRC  Area um2  Decision
========  ====  ==================  =======  =======  ======  ========  ===  ========  ======================================================
base@833  010   final timing        -75.00   -11,482  \-      \-        \-   9,624     498 ends fail at 833 ps, the plan's basis
fast0     011   complete sign-off   +27.9    0        +8.58   0         0    9,978     1.0 RTL mapped for 833 ps passes; ``record`` unwritten
fast-h1   012   flow to GDS         +17.2 f  0        +8.1 f  0         nk   9,530     memories a level early: skew 86.9 ps, dropped
fast-h2   012   stopped after tree  +12.4 f  0        +2.1 f  \-        \-   10,064    repairs undid the SLVT of the query
fast-h3   012   ``make timing``     +35.80   0        +8.69   0         nk   9,806     kept: chains by clock net, SLVT by query
r1        013   global route        \-       \-       \-      1         \-   nk        transform and tracker at density 0.62
r2        013   ``make timing``     +40.31   0        +7.62   0         nk   10,354    transform derivatives alone
r3        013   global route        \-       \-       \-      2         \-   nk        all derivatives at density 0.62
r3a       013   ``make timing``     +45.13   0        +8.35   0         nk   10,664    all derivatives at density 0.56: kept
r3b       013   global route        \-       \-       \-      1         \-   nk        route adjustment 0.20 instead: overflow
r4        013   ``make timing``     +42.93   0        +8.98   0         nk   9,954     detector and queue derivatives alone
fast1     013   complete sign-off   +60.75   0        +7.41   0         0    10,459    SIGNOFF PASS, 28 passed; scan_en one exception
fast2     014   complete sign-off   +49.53   0        +7.71   0         0    10,457    SIGNOFF PASS, 28 passed, record written
sfd-r11   014   complete sign-off   +35.00   0        +7.36   0         0    9,624     rebuilt 1.0 base: SIGNOFF PASS, 29 passed
eco-r11   014   complete sign-off   +14.93   0        +7.44   0         0    9,644     rebuilt 1.0 ECO: SIGNOFF PASS, 30 passed
rel11     015   ``make signoff``    +49.53   0        +7.71   0         0    10,457    release 1.1: 38 steps pass, three levels SIGNOFF PASS
ci11      015   ``.ci/run``         \-       \-       \-      \-        \-   \-        10 passed, 0 failed on commit 9cb29b8
fast3     016   complete sign-off   +65.35   0        +4.80   0         0    10,687    spares: tie nets named as their ties, netlist unreadable
fast4     016   complete sign-off   +50.39   0        +6.95   0         0    10,665    spares and timed scan_en: 28 passed, ``record`` moved
fast4r    016   complete sign-off   +50.39   0        +6.95   0         0    10,665    the same with ``--record``: grade's rows rewritten
rel12     017   ``make signoff``    +50.39   0        +6.95   0         0    10,665    release 1.2: 41 steps pass, three levels SIGNOFF PASS
ci12      017   ``.ci/run``         \-       \-       \-      \-        \-   \-        12 passed, 0 failed on commit a0e32e5
feco1     018   metal-only ECO      +50.39   0        +6.12   0         0    10,665    clamp flags from 3 spare clusters, 27 nets, own checks pass
feco1r    018   complete sign-off   +50.39   0        +6.12   0         0    10,665    SIGNOFF PASS sfd_fast_eco, 29 passed, record written
rel13     019   ``make signoff``    +50.39   0        +6.12   0         0    10,665    release 1.3: 52 steps pass, four levels SIGNOFF PASS
ci13b     019   ``.ci/run``         \-       \-       \-      \-        \-   \-        14 passed, 0 failed on commit 0285143
ci13a     018   ``.ci/run``         \-       \-       \-      \-        \-   \-        14 passed, 0 failed on commit 7307b7c, before the documents
power10   020   power check only    \-       \-       \-      \-        \-   9,624     release 1.0's base: cells 22.27 mW, block 161.34 mW
fn        020   function only       \-       \-       \-      \-        \-   \-        bench 16/16, coverage, mutants with 2 new silent survivors
tape1     020   tapeout layout      +5.07    0        +6.46   0         0    9,637     floor of the threshold stage at the start's 4.8 ps
tape1r    020   complete sign-off   +5.07    0        +6.46   0         0    9,637     28 passed, ``record`` failed on the development name; 17.20 mW
tape2     020   tapeout layout      +15.30   0        +6.46   0         0    9,637     floor 15 ps; own checks and bad cases pass
tape2r    020   complete sign-off   +15.30   0        +6.46   0         0    9,637     SIGNOFF PASS sfd, 28 passed, record written; cells 17.23 mW
teco2r    020   complete sign-off   +8.70    0        +6.30   0         0    9,656     SIGNOFF PASS sfd_eco, 29 passed, record written; cells 17.67 mW
rel14     021   stopped             \-       \-       \-      \-        \-   \-        two view bad cases lacked release 1.0's Liberty; commit 19a672a
ci14      021   ``.ci/run``         \-       \-       \-      \-        \-   \-        16 passed, 0 failed on commit 19a672a
rel14b    021   ``make signoff``    +15.30   0        +6.46   0         0    9,637     release 1.4: 62 steps pass, four levels SIGNOFF PASS
ci14b     021   ``.ci/run``         \-       \-       \-      \-        \-   \-        16 passed, 0 failed on commit 911b935, 19 min 33 s
sq1       022   placement           \-       \-       \-      \-        \-   \-        square: spares stopped on one row between the tracker and A
sqcts     022   clock tree          +36.9    0        +4.2    \-        \-   9,566     gates moved, buffers apart, 15 sinks in 30 um: skew 46.0 ps
sq2       022   square layout       +16.18   0        +7.65   0         0    9,639     own checks and bad cases pass; skew 49.5 ps, 5,058 hold bufs
sq2r      022   complete sign-off   +16.18   0        +7.65   0         0    9,639     SIGNOFF PASS sfd_sq, 28 passed, record written; 17.23 mW
sqearly   022   early sign-off      \-       \-       \-      \-        \-   \-        sdc passes once the shift ports' driver and load are named
ci15      022   ``.ci/run``         \-       \-       \-      \-        \-   \-        17 passed, 4 failed: M7 pair verdict on the 2:1 mask memory
rel15     023   ``make signoff``    +16.18   0        +7.65   0         0    9,639     release 1.5: 82 steps pass, five levels SIGNOFF PASS
ci15b     023   ``.ci/run``         \-       \-       \-      \-        \-   \-        21 passed, 0 failed on commit b85a1d9, 15 min 41 s
wfn       024   function only       \-       \-       \-      \-        \-   \-        wide RTL: bench 16/16, 2,048 cycles, coverage, 4 base survivors
wide1     024   wide layout         -20.4    -33.0    +9.1    0         \-   \-        stopped in the threshold stage: defect_ready at 470 ps
wcts      024   clock tree          +30.5    0        +7.8    \-        \-   9,613     7 settings; repairs to the ECO budgets: defect_ready +59.1 ps
wide2     024   global route        \-       \-       \-      3         \-   \-        read data crossed to the channel of banks 0 and 1
walt      024   placement           -73.6    -911.0   \-      \-        \-   \-        alternative floorplan: strip wire 53,370 against 48,391 um
wide3     024   wide layout         +15.24   0        +8.67   0         0    9,532     own checks and bad cases pass; skew 50.3 ps, 4,293 hold bufs
wide3r    024   complete sign-off   +15.24   0        +8.67   0         0    9,532     SIGNOFF PASS sfd_wide, 28 passed, record written; 17.11 mW
weco3r    024   complete sign-off   +11.58   0        +8.40   0         0    9,551     SIGNOFF PASS sfd_wide_eco, 29 passed, record written; 17.55 mW
ci16a     024   ``.ci/run``         \-       \-       \-      \-        \-   \-        28 passed, 0 failed on commit d307363, 19 min 17 s
rel16     025   ``make signoff``    +15.24   0        +8.67   0         0    9,532     release 1.6: 112 steps pass, seven levels SIGNOFF PASS
ci16b     025   ``.ci/run``         \-       \-       \-      \-        \-   \-        28 passed, 0 failed on commit 7508b0f, beside rel16
========  ====  ==================  =======  =======  ======  ========  ===  ========  ======================================================

Each run's record is ``runs/NNN-*.rst`` with the number in the second
column. The excerpts of the complete runs are in ``runs/excerpts/``.
