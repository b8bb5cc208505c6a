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
