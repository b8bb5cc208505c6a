.. ==================================================================
.. design_review.rst : review findings against the channel plan
.. ==================================================================

=====================================
JIRD-SFD design review
=====================================

1. Findings
===========

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, budgets across boundaries and corners, the
clock and power plans and the design's own hazards. Each finding below gives
the failing case, its severity, the fix taken into the specification and the
test or run that covers it. R1 to R11 come from the first review of the plan,
S1 to S4 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In-place transposition with a window of 1 to 31 cycles: with engine
       latencies of about 40 cycles the two lags add up to about 148, so both
       cannot lie within 31.
     - high
     - Each lag is set from the pipeline depths, about half the sum, within
       1 cycle and the bound of the next tile's first read (specification
       3.3, 9.1).
     - Assertions on both lags in the transpose RTL, active in every bench
       run; the workload run compared word for word.
   * - R2
     - Tracker read-modify-write with a forwarding window of two cycles:
       conjugates in columns 0 and 16 come 1 to 15 cycles apart, and bin 28's
       write overwrites bin 4's update (average 1,000, both magnitudes 1,160,
       shift 4: 1,019 expected, 1,010 written).
     - high
     - Every read is compared with every update in flight up to its write
       edge and the youngest is forwarded; (0,16) and (16,0) get one update a
       tile (specification 4.5).
     - Tracker unit bench with gaps of 1 and 3 cycles; bench run
       ``conjugate`` through the mask and the residual.
   * - R3
     - A threshold write after line 60 takes effect at row 1, 2 or 3
       depending on the source's rate, and switching one register set at a
       row start changes tiles of the previous row still in flight.
     - high
     - Writes are tagged with a tile row, held in pending row slots and
       carried with each tile; a written threshold replaces the stepped one
       from its row on (specification 7).
     - Bench run ``config``.
   * - R4
     - ``pixel_ready`` from a flop with synchronous reset stays high for the
       edge after ``rst_pix_n`` falls, and the accepted write is lost.
     - high
     - Superseded by S2: the port closes from a flop at the first edge that
       sees the synchronized request, and the logic behind it is reset one
       cycle later, so a beat accepted at that edge is discarded by the reset
       as stated (specification 2.3).
     - Bench runs ``core_reset`` and ``pix_reset``.
   * - R5
     - Configuration registers behind a clock gate enabled by the write
       decode never see their synchronous reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Bench run ``core_reset`` (configuration checked after release); the
       four-state simulation from power-up.
   * - R6
     - The 46-bit queue has no room for the record kind and the tile, so the
       read side cannot tell which entry is a status record.
     - medium
     - A 32 x 18 header store in flops beside the queue macro.
     - Bench run ``backpressure``, headers checked on every word.
   * - R7
     - With the queue full in the third tile of a stall, the tile's status
       record and its drop count are lost.
     - medium
     - One place is kept for status records; the drop count is cumulative
       and a dropped status record passes its count on (specification 6).
     - Queue unit bench; bench run ``backpressure``, drop counts summed
       against the model.
   * - R8
     - With the capture pipe on the core reset, beats accepted during a
       20-cycle reset never reach ``cap_out``.
     - medium
     - The capture pipe is not reset.
     - Bench run ``capture`` with a core reset in mid-traffic.
   * - R9
     - The cell estimate lay below the required size, with the engines
       under two thirds.
     - medium
     - The estimate was rebuilt bottom-up and the first synthesis replaces
       it; ``TRANSFORM_WIDTH`` is set from it, and no logic is added to reach
       a size.
     - First synthesis, cell counts per unit in the specification and runs/.
   * - R10
     - Band 3 needs about 63% of its free area while bands 2 and 4 sit at
       42% and 16%.
     - medium
     - Band edges follow each band's area at one density; the column engine
       spreads east.
     - Floorplan check in CI (density per band, free tracks in the north
       strip).
   * - R11
     - At 0.281 pixels per cycle the ring's lead is used up after six tile
       rows and one period in sixteen runs empty, which a figure from the
       sequencer's period would not show.
     - medium
     - The input rate is 0.300 pixels per cycle and the figure counts cycles
       per valid tile.
     - Bench run ``workload`` (``FIGURE cycles_per_tile``).
   * - S1
     - Writes before line 0, after line 5 and after line 26 fill a queue of
       three rows before any row starts; if ``pixel_ready`` falls on a full
       queue, lines 27 to 31 never arrive and the channel hangs.
     - high
     - Three row slots with a written flag per register merge repeated
       writes; only a write for a fourth row waits, and the oldest pending
       row then has its lines (specification 7.2).
     - Configuration unit bench; bench run ``config_full``.
   * - S2
     - ``pixel_ready`` and ``defect_valid`` gated directly by an asynchronous
       reset can fall inside the setup window of a running neighbour.
     - high
     - Each reset request is synchronized into every domain; the port
       signals come from flops and close one cycle before the logic behind
       them is reset (specification 2.3).
     - Bench runs ``core_reset`` and ``pix_reset`` check that both signals
       change only after their clock edges.
   * - S3
     - After a core reset in mid-line the rest of the sensor line arrives
       and nothing restores line alignment.
     - high
     - A mid-line flag in clk_pix, cleared only by a pixel reset or
       ``pixel_last``; after a core reset the beats through ``pixel_last`` are
       discarded (specification 2.4).
     - Bench run ``core_reset`` (reset after 10 beats of a line).
   * - S4
     - A pixel reset leaves writes pending for rows of the ended swath, which
       may or may not apply to the new one.
     - medium
     - A pixel reset keeps the active settings and discards every write not
       yet active, in the FIFO and the pending slots (specification 2.5, 7.3).
     - Bench run ``pix_reset`` with a write pending.

2. The 1.20 GHz grade
=====================

The plan of the 1.20 GHz grade (specification, section 16) was reviewed
the same way, by reviewers who had only the requirements and the
specification. F1 to F3 come from the review of the grade's plan before
its work began, F4 to F16 from the review of the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Outline: with the die sized from the netlist's area at 52%, one added
       32-bit register moves the core from 480 to 481 rows and every pin
       with it, while the die-area goal alone would still pass.
     - high
     - The grade's floorplan takes the die and every pin from the base's
       abstract (specification 16.8).
     - ``make fast-check-floorplan`` compares the die, each signal pin and
       the supply straps with the abstract; its bad case moves
       ``defect_valid`` one pin pitch and fails.
   * - F2
     - Frozen revisions: rebuilding the 1.06 GHz base from the new RTL would
       rerun its clock tree and move every cell under the top's integrated
       base and its ECO.
     - high
     - The grade's RTL is a set of derivative files, and every grade option
       in a shared script defaults to the 1.0 behaviour (16.1).
     - ``make check-frozen`` in ``make signoff`` holds both revisions' DEF
       and GDS to release 1.0's hashes; its bad case adds one DEF line.
   * - F3
     - Release of a missed grade: under ``--release`` a pending row fails,
       and a period longer than the locked one is no sign-off result.
     - high
     - ``make signoff`` takes ``FAST_SIGNOFF_FLAGS`` for the grade apart
       from the others and names each level's flags in its summary line;
       the SDC's period stays the locked 833 ps.
     - ``scripts/signoff.sh``; the grade closed, so release 1.1 ran every
       level with ``--release``.
   * - F4
     - The scan enable's flow-only multicycle of 12 edges also reached the
       clk_pix flops, where 12 edges are 15 ns, beyond one 10 ns shift
       period.
     - medium
     - One multicycle for each capturing clock: 12 edges of ``clk_core``
       and 8 of ``clk_pix`` (16.5).
     - ``constraints/func_fast.sdc``; sign-off's ``exceptions`` check.
   * - F5
     - Supply pins: the plan took only the signal pins from the abstract,
       while the M7 straps, the block's supply pins, follow the grid and
       could move with the macro rows.
     - high
     - The floorplan check compares the supply straps with the abstract's
       supply pins as well (16.8).
     - ``make fast-check-floorplan``: 24 of 24 straps of each rail equal.
   * - F6
     - IR drop: the grade's memories draw 54.3 mW against the base's
       48.0 mW, and a top that takes its share from the base's drop can
       exceed 3% with the grade.
     - high
     - Where the top holds the grade, its share is what the grade's own
       drop leaves (16.8); the integration notes give that drop.
     - ``doc/integration.rst`` section 8; sign-off's ``ir`` check at 3%.
   * - F7
     - The plan did not say which top the grade serves: with the ECO's
       image store, the north pins move 60 um and the budgets are 470 ps.
     - medium
     - The grade serves the top that holds the base; no ECO of the grade
       is planned (16.1).
     - Stated only.
   * - F8
     - Vt ceiling: nothing said what happens when the query wants more
       than the 20% ceiling, and the 20 ps guard takes SLVT on paths that
       section 11 would leave in LVT.
     - medium
     - The rounds stop at the ceiling and the repair and sign-off judge
       the rest; the 20 ps guard counts as failing in LVT for this grade
       (16.5).
     - ``make fast-check-vt``; sign-off's ``slack`` check.
   * - F9
     - Scan chain order by clock net: "half stripe" was undefined, and no
       rule kept synchronizer stages out of the chains.
     - medium
     - The stripe halves are defined, and the synchronizers stay out of
       the chains as in the base (16.5, 14).
     - ``make fast-check-floorplan`` (chains whole, balanced);
       ``make fast-check-scan``; sign-off's ``crossings`` check.
   * - F10
     - Utilization: the grade has no target, and the bands' common density
       could need a core wider than the die.
     - medium
     - The bands share the base's core in proportion to their area, and
       the starting utilization is reported, not held to 52% (16.8).
     - ``make fast-check-floorplan`` prints it; run 013.
   * - F11
     - Mask rewrite timing: the plan's "one cycle later" did not match a
       count in period cycles, and 16 writes seemed to have 16 free cycles.
     - medium
     - The rewrite's cycles are given: reads 90 to 105, rule and writes
       from 93, the next gain read at 110 (``+ 64 F``); writes take only
       cycles without a gain read and may run on between them (16.3).
     - Tracker assertions on gain reads of rewritten words and on the
       floor limit, in every bench run.
   * - F12
     - Tracker latency stated two ways (6 stages against a write request
       five cycles after the read).
     - medium
     - The write request of a visit read in cycle ``v`` is in ``v + 5``
       (16.2, 16.3).
     - Tracker unit bench ``tests/unit/sfd_fast_peak_tracker_tb.sv``.
   * - F13
     - The cycle at which the tracker takes the next tile's settings was
       not given, and tile m's frame-31 updates and peak rule run into the
       next period.
     - medium
     - The settings load with the tile's first visit, in cycle 53, after
       the last update (25) and the rule (45) of the previous tile (16.3).
     - Tracker assertions on settings replaced while an update or the
       rule needs them, in every bench run; bench runs ``config`` and
       ``learn_hold``.
   * - F14
     - The unchanged transposes, row engine and sequencer must follow the
       new latency, and the plan did not say how.
     - medium
     - Every offset, lag and bound derives from ``sfd_pkg``'s latencies
       (16.1).
     - The transposes' lag assertions, in every bench run.
   * - F15
     - A whole-word write of the tracker would put back the other field's
       old value when both fields of a word are visited within five cycles
       (column 0, word 4, visits 57 to 60).
     - low
     - The plan now states the per-field write mask, which the RTL has
       had since 1.0 (16.2).
     - Tracker unit bench, whose column 0 revisits a word 1 to 5 cycles
       apart.
   * - F16
     - The output budget of 380 ps leaves 423 ps at 833 ps for insertion
       delay, clock-to-output and the pin buffer, with no cap on the
       tree's insertion delay.
     - low
     - None: sign-off times every output port against its budget, and the
       grade's outputs pass.
     - Sign-off's ``slack`` check, port paths of run ``sfd_fast``.

3. Spare cells and the scan enable in shift
===========================================

The plan of release 1.2 (specification, sections 16.6 and 16.7) was
reviewed before its work began. Its five cases were taken into the plan,
and the following table gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``scan_en`` free in shift and referenced to both asynchronous
       clocks falls under the 833 ps crossing bound with its 3.0 ns input
       delay, and misses it by more than 2.1 ns.
     - high
     - One clock family in shift: ``clk_pix`` generated from ``clk_core``,
       ``scan_en`` with the one reference of ``clk_core`` (16.6).
     - Sign-off's ``slack``, ``constrained`` and ``exceptions`` checks in
       ``shift``, run 016; the paths between the domains get the flow's
       shift hold repair.
   * - S2
     - A tied-off spare flop is a register clocked in no mode, and using
       it later adds a sink to the held clock tree.
     - high
     - Spare flops are clocked from their band's ungated clock before the
       tree, and scanned (16.7).
     - Sign-off's ``constrained`` and ``clocks`` checks, the scan shift
       simulation through every chain, and the spare check's flop items.
   * - S3
     - A port register at the core-edge end of a 42 um strip-buffer
       channel lies at least 42 um from any cluster, about 48 ps of wire
       and load against +49.5 ps of slack.
     - medium
     - The 20 um rule over every row, with partial clusters in the pin
       channels (16.7).
     - The spare check's distance items on the placed and the final DEF,
       and its bad case (a cluster removed).
   * - S4
     - Incremental global placement moves spares that drive nothing.
     - medium
     - Spares are placed FIRM before the incremental placement (16.7).
     - The spare check on the final DEF against the placed DEF, and its
       bad case (a cell moved).
   * - S5
     - An LVT-only mix needs three spare buffers for one 30 ps hold fix
       at FF.
     - medium
     - RVT buffers and HB delay cells in every full cluster, in the hold
       repair's ratio (16.7).
     - The spare check's count by master.

4. Metal-only change of the grade
=================================

The plan of release 1.3 (specification, section 16.9) was reviewed before
its work began. Its two cases were taken into the plan, and the following
table gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare x1 gate spliced in series at 20 um costs its own delay and
       both wire legs, about 47 to 59 ps at SS, not the 16 ps that the
       placement rule counts, against +50.39 ps of worst slack.
     - high
     - The flags are registered in spare flops at the step, so the status
       push gains one gate. Before wiring, the ECO script reports the SS
       slack of every net that it splices or loads with the change's cost,
       and stops where 10 ps of margin are not left. The long legs to the
       push are driven by a spare BUFx2 (16.9).
     - The splice slack report, the worst path through each changed net
       at SS and FF, and sign-off's ``slack`` check on the changed layout,
       run 018.
   * - M2
     - A bench and model patched by the RTL's authors would judge the new
       function outside the lock.
     - high
     - The model and bench change was written first, from the
       specification's text, and committed apart from the RTL patch. It
       keeps every check of the locked bench (16.9).
     - Sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants``
       checks on the patched RTL, its synthesis and the final netlist,
       run 018.

5. Tapeout revision of the 1.06 GHz channel
===========================================

The plan of release 1.4 (specification, section 17) was reviewed before
its work began. Its six cases were taken into the plan, and the following
table gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The base's floorplan sizes the die from its cell area and rounds to
       whole rows. Release 1.0 needs 480.46 rows, so 40 more clock gates
       (+10.5 um2) give 481 rows and a larger die, and the read-data
       multiplexers removed (about -128 um2) give 479. Every pin moves
       with the width, and the grade, which takes its outline from the
       base's abstract, would move too.
     - high
     - The rebuilt base takes release 1.0's die, pins, pin order and
       supply straps from release 1.0's abstract, as the grade does, and
       the grade keeps taking release 1.0's abstract. A locked goal holds
       the die to 34,721 to 34,722 um2.
     - The die goal in both sign-off runs, the floorplan check (pins,
       straps and starting utilization against release 1.0's abstract),
       the views check of the LEF pins and the grade's byte-for-byte
       rebuild (``make check-frozen``), run 020.
   * - T2
     - A request register that loads only with a request keeps its 1
       when the next request goes to another bank, so the macro repeats
       its last access every cycle and the read-data gate never closes
       (about 1.1 mW lost). No bench sees it, since the repeated accesses
       change nothing.
     - high
     - The request, write-enable-valid and ``read_q`` flops stay on the
       free clock. Only the address, write-enable, data, mask and
       read-data registers are gated, with the core reset in each
       gate's enable (17.2).
     - The wrapper registers' power against each memory's duty in run
       020, and the locked bench on the RTL, the synthesized and the
       final netlist.
   * - T3
     - A define set in the design description alone reaches sign-off,
       but not the synthesis script, the equivalence reference or the
       four-state run. The base would be synthesized ungated, CI's
       equivalence would pass on two ungated sides, and sign-off's would
       fail.
     - high
     - The Makefile reads the description's defines and passes them to
       synthesis, the equivalence reference and the RTL simulations.
       The description's content is part of the synthesis stamp.
     - Sign-off's ``rtl`` and ``equiv`` checks on the gated RTL, the
       project's own equivalence run on the placed netlist, and the
       grade's netlist rebuilt byte for byte, run 020.
   * - T4
     - A threshold swap judged on the base's 380 ps budgets spends the
       90 ps that the ECO's 470 ps budgets take from ``defect_ready``
       into the record queue's gates, which the ECO cannot give back.
       Spares and ties lie on no path and would be swapped.
     - high
     - The swap is judged on the ECO's constraints, which are the base's
       with the budgets raised, so each path has its lower slack there.
       Spares, ties, flops, clock gates, fixed, firm and ``dont_touch``
       cells and cells on clock nets keep their threshold (17.5).
     - Sign-off's ``slack`` check on both revisions and the spare check
       on the final DEF, run 020.
   * - T5
     - The per-instance report lists the memories without the 48 mW that
       ``power.macro_mw`` adds, so the block's power less the report's
       memory rows gives 70.27 mW, not 22.27 mW.
     - medium
     - The cells' power is the sum of the report's non-memory rows,
       which the check holds equal to ``power_mw`` less
       ``macro_power_mw`` (17.1).
     - ``make check-cells-power`` and its bad case on each revision's
       sign-off run, run 020.
   * - T6
     - The gateable pool counted by name (3,386 flops, 4.32 mW) holds the
       transposes' own port registers, which load every cycle, and the
       51 request flops that T2 keeps on the free clock.
     - low
     - The plan and the specification quote 3,267 flops and 4.16 mW.
     - The wrapper register table of section 17.1 and the saving per
       memory in run 020.

6. Square derivative
====================

The plan of the square derivative (specification, section 18) was
reviewed before its layout. Its three cases were taken into the plan, and
the following table gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The core at 52% is 183.3 um a side. Strip pairs side by side on
       an edge with their 11.0 um channel and halos need 93.0 um, the
       capture span 50 um and the transpose pairs 65.5 um, so the south
       and north edges each need 208.5 um (243 um with the tracker and
       mask pairs). The bands then go negative and the floorplan stops
       on an illegal macro placement. The released span start of 0.36
       would put the span inside the strip row, and the ECO keep-out
       60 um east of the span would push transpose B and the mask pair
       off the north edge.
     - high
     - The strip pairs stand in stacked columns by the south-west and
       north-west corners, 15 um in from the west edge. The span runs
       from x 64.0 to 114.0 um, free of memories over the full height.
       Transposes A and B stand side by side on the south and north
       edges of the east band, with the tracker and mask pairs stacked
       on the east edge between them. Stacked columns come from a
       setting that the released levels leave empty. There is no ECO
       shift or north keep-out, and an M7 pair stands over every memory.
     - The floorplan check on the derivative (square, 52 +/- 0.5%, macros
       legal and clear of the span, an M7 pair over every memory, tracks
       across the span) with its bad case, ``make check-frozen`` on the
       released layouts and sign-off's drop check, run 022.
   * - D2
     - CI took 19 min 33 s in release 1.4. The derivative's flow through
       placement, its floorplan and spare checks with their bad cases,
       equivalence and early sign-off add at least 227 s by the grade's
       measured steps, about 23 min 20 s in all.
     - medium
     - The derivative's function checks and equivalence are not run
       again, since its RTL, bench and netlist are the tapeout base's.
       Its placement, checks and early sign-off run in the background
       beside the tapeout's steps, and the record gives the measured CI
       time.
     - The CI run of the release, with its time in the record.
   * - D3
     - The plan quoted 17,940 um2, which is 51.67% of the die's
       34,721 um2, but the floorplan check divides by the core area, so
       the count is 17,502 um2. The die goal's bounds of 33,850 and
       35,180 um2 are then 52.9% and 50.9% of the core, not 53% and 51%.
     - low
     - The plan and the specification give the core count and the
       bounds as about 53% and 51% of the core.
     - The floorplan check's utilization over the core (17,501.4 um2
       over 33,609.9 um2, 52.07%) and the die goal, run 022.

7. Wide strip memory derivative
===============================

The plan of the wide strip memory derivative (specification, section 19)
was reviewed before its RTL. Its four cases were taken into the plan, and
the following table gives each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The derivative for the same top had no ECO revision. If the
       top's capture move is taken, the 257 north capture pins stand
       60 um from the top's and the 470 ps budgets are never signed off.
       With the square's tree settings the record queue's gates ran
       early and cut the defect stream's setup by 74 ps, and the
       tapeout ECO's worst path (``defect_ready`` into the queue at
       470 ps) has +8.70 ps, so about -65 ps under a tree that the ECO
       freezes.
     - high
     - ``sfd_wide_eco`` is made by the released ECO script and signed
       off beside the base. The tree settings are judged on the ECO
       constraints at the tree stage, and the queue's gates are kept
       from running early.
     - Sign-off of ``sfd_wide_eco``, the ECO limits check and the tree
       stage's report on the ECO constraints.
   * - W2
     - CI ran only a unit bench, placement, the floorplan check and the
       early run for the derivative, whose RTL differs from the base's.
       A landing that breaks only the ``SFD_WIDE_STRIP`` branch would
       pass CI.
     - high
     - CI gives the derivative ``--only lock,design,bench`` with mutants
       and coverage, its synthesis, placement, floorplan check,
       equivalence and early run, as a background chain that starts
       first.
     - The CI run of the release, with its time in the record.
   * - W3
     - The requirements give 20 memories, eight 256x64 in the strip, and
       2 mW for any memory other than a 256x64. The derivative has 16
       memories and takes 6 mW per 256x128, and the floorplan check
       holds a count of 20, so it would fail with 16.
     - medium
     - Section 19.1 states the departure. The channel and its ECO keep
       the requirements' list, and the floorplan check takes the memory
       count of each level.
     - The floorplan check on every level, and its bad case.
   * - W4
     - A strip row flush with the core edge starts its M1 to M4
       obstruction 1.08 um from the die edge, in front of 72 west pins
       at a 0.192 um pitch (y 59.15 to 72.78 um), where section 18.5
       asks for 2.0 um.
     - medium
     - The row stands 51 sites (2.754 um) in from the core's west edge,
       its east halo west of the capture span (94.82 against 94.87 um).
       The short rows west of it are blocked, and pin access is checked
       on the floorplan before placement.
     - The floorplan check (pins clear of memories), global route's
       congestion map over the westmost memory, and the router's DRC.
