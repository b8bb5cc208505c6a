.. ==================================================================
.. specification.rst : JIRD-SFD channel specification
.. ==================================================================

=====================================
JIRD-SFD channel specification
=====================================

1. Design
=========

JIRD-SFD is one detector channel of a dark-field wafer inspection processor.
It receives a 128-pixel swath of the sensor as a stream of lines, cuts it into
32 x 32 tiles that advance 24 pixels in each direction, and removes the
periodic pattern of the wafer in the spatial-frequency domain. Each tile is
transformed by rows and then by columns, every bin is multiplied by a learned
gain, and the tile is transformed back. The residual that remains holds the
defects. Residual pixels above a noise floor are clustered into defect
records, which leave on a stream.

The gains come from a peak tracker. It keeps a leaky average of the magnitude
of every bin over many tiles and notches the bins that stand above the floor
of their column, which are the diffraction orders of the periodic pattern.

The block also carries the top level's 256-bit capture bus from its south
edge to its north edge through exactly two register stages.

The channel is one flat level, ``sfd``, with the top module ``sfd_top``. It
is built in ASAP7 and runs at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. A
second speed grade, ``sfd_fast``, runs the same function at 1.20 GHz
(833 ps) in the same outline and on the same pins (section 16). The
ports, the stream protocols, the configuration registers and the record
formats are given in the interface specification (``interface.rst``).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are listed below.

========  =======  ======  ==============================================
Clock     Period   Source  Clocks
========  =======  ======  ==============================================
clk_core  943 ps   south   all logic but the write side of the pixel FIFO
clk_pix   1.25 ns  west    pixel port, FIFO write side, its synchronizers
========  =======  ======  ==============================================

In the 1.20 GHz grade ``clk_core`` has a period of 833 ps and every other
figure of this section stands. The clocks are asynchronous to each other.
Setup uncertainty is 30 ps on
clk_core and 35 ps on clk_pix, hold uncertainty 8 ps on both, with 5% OCV on
cells and nets.

2.2 Modes
---------

In ``func`` both clocks run at speed and ``scan_en`` is low. In ``shift``
both clocks run at 100 MHz (10 ns), ``scan_en`` is high and the resets are
held inactive. Every port then has a budget of 3.0 ns (30% of the period).

2.3 Resets
----------

``rst_core_n`` and ``rst_pix_n`` are asynchronous, active-low inputs. Each is
treated as an asynchronous request: it is synchronized by two plain flops
(``sfd_reset_sync``) into its own domain and into the other one, so that both
assertion and release act on clock edges. No flop of the design has an
asynchronous set or reset, because no ASAP7 scan flop has one. The reset
synchronizers are kept out of the scan chains.

A reset request closes the ports of its domain first and resets the logic
behind them one cycle later. ``pixel_ready`` and ``defect_valid`` come
straight from flops, so neither port changes between clock edges, and a
receiver outside the block never sees a reset edge on them.

================  =========================================================
Signal            Derivation
================  =========================================================
pix_req (pix)     ``rst_pix_n`` through two clk_pix flops
core_req (pix)    ``rst_core_n`` through two clk_pix flops
core_req (core)   ``rst_core_n`` through two clk_core flops
pix_req (core)    ``rst_pix_n`` through two clk_core flops
pixel_ready       flop, cleared at every edge where either pix-side request is high
FIFO write reset  either pix-side request, delayed by one flop
core reset        core_req (core), delayed by one flop
defect_valid      flop, forced low at every edge where core_req (core) is high
================  =========================================================

A beat that is accepted at the edge where ``pixel_ready`` falls is written
to the FIFO and then discarded by the reset. No beat is accepted while the
FIFO write side is in reset. The write pointer returns to 0 two clk_pix
edges after the request, and a flush window covering that step is
synchronized into clk_core, where the read side holds its pointer at 0 until
the window has closed. A reset of the read side, from either request, waits
for that window to arrive before it ends. Without this, a short reset whose
two domain resets do not overlap lets the read side see the old write
pointer, or read an old beat before the window arrives. Each
reset pulse must last at least two clk_pix periods (2.5 ns), so that both
domains see it.

2.4 Core reset alone
--------------------

A core reset clears the tile pipeline, the record queue, the drop count,
the stepped thresholds and the configuration, which returns to its reset
values. The pixel FIFO is emptied on both sides. After release the core runs
an initialization pass of 256 cycles that writes every tracker average to 0
and every mask gain to unity (32768). ``pixel_ready`` stays low until the pass
has finished and the request has reached the pixel domain.

The pixel side keeps a mid-line flag, which is set when a pixel beat without
``pixel_last`` is accepted and cleared by a pixel beat with ``pixel_last`` or
by a pixel reset. If the flag is set when ``pixel_ready`` rises after a core
reset, the pixel beats up to and including the next one with ``pixel_last``
are accepted and discarded, and the new swath starts at line 0 with the beat
after it. Configuration beats are kept during this discard. Without the flag
the first pixel beat after release is pixel 0 of line 0.

The capture pipe is not reset. ``cap_out_valid`` follows ``cap_in_valid`` two
cycles later at all times, during a core reset as well.

2.5 Pixel reset alone
---------------------

A pixel reset keeps the active configuration, the stepped thresholds, the
learned averages and the mask. It discards every beat in the FIFO and every
configuration write that is not yet active (section 7.3). It ends the
current swath at the end of the tile period in which the last tile of the row
in progress, whose first tile has started and whose last tile has not, is read
from the strip buffer. With no row in progress the swath ends at the end of
the current period, or at once during the initialization pass after a core
reset. A request whose pix_req (core) rises after the tile choice at cycle
2044 (section 9.1) counts as arriving in the next period. The line and
tile-row counts then return to 0, the next swath starts at line 0, and
``pixel_ready`` rises once the request has been released in both domains. The
tiles already in the pipeline are completed and reported as usual, ahead of
the new swath's records.
A tile row that has not started when the reset arrives is never processed.

2.6 First cycle after release
-----------------------------

In the first clk_pix cycle in which ``pixel_ready`` is high after either
reset, a beat offered with ``pixel_valid`` is accepted. It is a configuration
write or pixel 0 of line 0 (or a discarded beat, section 2.4). In the first
clk_core cycle after a core reset ends, ``defect_ready`` may be high;
``defect_valid`` is low until the first record of the new swath is queued.

3. Data flow and schedule
=========================

3.1 Tiles
---------

Lines are 128 pixels, sent as 32 beats of four pixels. Tile row ``r`` covers
lines ``24r`` to ``24r + 31``. Tile column ``c`` (0 to 4) covers pixels
``24c`` to ``24c + 31`` of those lines. Overlap-save keeps the central 24 x 24
pixels of each tile, its window, at tile coordinates 4 to 27 in each
direction. Columns 4 to 123 of the swath are inspected. Tiles are processed
in order, ``n = 5r + c``.

A tile is valid when its 32 lines are complete in the strip buffer four
cycles before the start of the tile period in which its row transforms
begin. Otherwise that
period runs empty, is marked invalid and the same tile is tried again in
the next period. An empty period changes no state: it gives no records, no
tracker update, no mask rewrite and no threshold step.

3.2 Tile period
---------------

A sequencer owns the tile period of 2,048 cycles, 64 slots of 32 cycles.
Nothing inside the tile pipeline waits on a handshake. In one period three
tiles are in flight, and the frames of each engine are listed below. Even
slots carry forward frames and odd slots inverse frames.

======  ===========================================  =============================================
Engine  Even slots (forward)                         Odd slots (inverse)
======  ===========================================  =============================================
Row     rows 0 to 31 of tile n+1, strip buffer to A  rows of tile n-1, B to the detector
Column  columns 0 to 31 of tile n, A to the          column c of tile n in slot 2c+3, reorder buffer
        reorder buffer, masked and tracked           to B (column 31 in slot 1 of the next period)
======  ===========================================  =============================================

Each engine is busy in every cycle. The settings of a tile are taken when
its row transforms begin and travel with it, so every unit applies the
settings of the tile that it is working on.

3.3 Transposes and in-place addressing
--------------------------------------

Each transpose memory holds exactly one tile, 1,024 complex words. The
writer of the next tile writes each word to the address that the reader of
the current tile has just read, a fixed number of cycles later (the lag).
Each lag must be at least 1 cycle, so that a word is read before it is
overwritten, and small enough that the next tile's first read of a word
comes after its write. The two lags add up to the row and column engine
latencies plus one slot pair and the memory latencies, and the engines'
frame offsets share them out. The offsets and lags are given in section 9
from the final pipeline depths and checked by assertions in the RTL in
every simulation.

3.4 Throughput
--------------

One tile per 2,048 cycles gives 576 inspected pixels, 0.281 pixels per
cycle. A tile row of five tiles needs 24 new lines, 3,072 pixels, in 10,240
cycles, so the input must supply 0.300 pixels per cycle. The strip buffer
holds 64 lines as a ring, so the input can run up to 8 lines ahead of the
next tile row. The throughput figure is the number of cycles per valid tile
in steady state, so an empty period counts against it. It must not exceed
2,048.

4. Arithmetic
=============

4.1 Number formats
------------------

``W`` is ``TRANSFORM_WIDTH``, the transform word in bits per component (14
to 16, set to 16). Transform samples are complex, with W-bit two's-complement
components. ``sat(v)`` clamps ``v`` to ``[-2^(W-1), 2^(W-1)-1]`` and ``>>>`` is
an arithmetic (floor) shift. The input sample of a pixel ``p`` (16-bit
unsigned) is ``p >> (18 - W)`` as the real part and 0 as the imaginary part,
which keeps every forward result within ``2^(W-2)`` in magnitude.

4.2 The 32-point transform
--------------------------

Both engines use one transform, defined by the steps below on a frame of 32
samples ``a[t]`` in natural order, ``t = 0..31``, where ``t_k`` is bit ``k`` of
``t``. A frame is forward or inverse.

- A butterfly ``bf(a, b)`` gives ``(sat((a+b+1) >>> 1), sat((a-b+1) >>> 1))``
  for a forward frame and ``(sat(a+b), sat(a-b))`` for an inverse one, per
  component. The forward clamp acts only for ``a - b = 2^W - 1``, which pixel
  input never reaches.
- A rotation ``rot(p)`` multiplies by ``-j`` in a forward frame,
  ``(re, im) -> (im, sat(-re))``, and by ``+j`` in an inverse one,
  ``(re, im) -> (sat(-im), re)``.
- A twiddle ``tw(p, e)`` uses ``c = round(16384 cos(2 pi e / 32))`` and
  ``s = -round(16384 sin(2 pi e / 32))``, with ``s`` negated in an inverse
  frame. Then ``re' = sat((re c - im s + 8192) >>> 14)`` and
  ``im' = sat((re s + im c + 8192) >>> 14)``.

The steps are:

1. Span 16. For ``t < 16``: ``(a[t], a[t+16]) <- bf(a[t], a[t+16])``.
2. Span 8. For ``t_3 = 0``: if ``t_4 = 1`` then ``a[t+8] <- rot(a[t+8])``; then
   ``(a[t], a[t+8]) <- bf(a[t], a[t+8])``.
3. Twiddle. Every ``a[t] <- tw(a[t], (t mod 8)(t_4 + 2 t_3))``.
4. Span 4. For ``t_2 = 0``: ``(a[t], a[t+4]) <- bf(a[t], a[t+4])``.
5. Span 2. For ``t_1 = 0``: if ``t_2 = 1`` then ``a[t+2] <- rot(a[t+2])``; then
   ``(a[t], a[t+2]) <- bf(a[t], a[t+2])``.
6. Twiddle. Every ``a[t] <- tw(a[t], 4 t_0 (t_2 + 2 t_1))``.
7. Span 1. For even ``t``: ``(a[t], a[t+1]) <- bf(a[t], a[t+1])``.

Position ``t`` then holds bin ``bitrev5(t)``, and frames leave in that order.
A forward frame gives the DFT divided by 32, and an inverse frame the
unscaled inverse DFT. The values of ``c`` for ``e = 0..8`` are 16384, 16069,
15137, 13623, 11585, 9102, 6270, 3196 and 0.

4.3 Two-dimensional spectrum
----------------------------

The row transform of tile row ``i`` gives ``R(i, kc)``. The column transform of
column ``kc`` over ``i = 0..31`` gives the spectrum ``S(kr, kc)``. The forward
column frames visit the bins column by column, ``kc = 0..31``, and within a
column in the order ``kr = bitrev5(t)``, ``t = 0..31``. Each visited bin is
multiplied by its gain ``G`` (section 4.4) to give
``Y = sat((S G + 16384) >>> 15)`` per component. A gain of 32768 passes the bin
unchanged. The inverse column frame takes ``Y(kr, kc)`` in natural order of
``kr`` and the inverse row frame takes the column results in natural order of
``kc``. The real part of the inverse row result at window pixel ``(y, x)`` is
the residual ``res(y, x)``, a W-bit signed value in units of the input sample.

4.4 Gains and the unique bins
-----------------------------

A real tile has 514 unique bins, since ``S(kr, kc)`` is the conjugate of
``S(-kr, -kc)`` (indices mod 32). The DC bin (0,0) takes ``DC_GAIN`` and the
bin (16,16) takes ``NYQ_GAIN`` from the configuration. The other 512 have a
16-bit gain in the mask memory and a 32-bit average in the tracker memory,
at the same word address and half. A word holds two fields, ``hi`` (bits
63:32 of a tracker word, 31:16 of a mask word) and ``lo``. The map below is
chosen so that the two bins of the positions ``t = 2m`` and ``2m+1`` of any
column frame always share one word, and a mask read serves two cycles.

For ``kc`` in 17 to 31 the bin is first replaced by its conjugate,
``(kr, kc) -> ((32 - kr) mod 32, 32 - kc)``. Then, with ``p = kr mod 16`` and
``base = 0`` for ``kc = 0`` and ``base = 8`` for ``kc = 16``:

===============  ====================  ==================================
Column kc        Row kr                Address and half
===============  ====================  ==================================
1 to 15          any                   ``16 kc + p``, ``hi`` if ``kr >= 16``
0 or 16          1 to 7                ``base + kr``, ``lo``
0 or 16          17 to 23              ``base + kr - 16``, ``hi``
0 or 16          9 to 15               ``base + 16 - kr``, ``hi``
0 or 16          25 to 31              ``base + 32 - kr``, ``lo``
0 or 16          8 or 24               ``base``, ``hi``
0                16                    ``0``, ``lo``
16               0                     ``8``, ``lo``
===============  ====================  ==================================

The bins (0,16) and (16,0) are their own conjugates, so they are visited once
per tile. The others are visited twice: in columns ``kc`` and ``32 - kc``, or
twice within column 0 or 16.

4.5 Magnitude and leaky average
-------------------------------

The magnitude of a visited bin, before the mask, is
``mag = max(|re|, |im|) + (min(|re|, |im|) >> 1)``, with ``|-2^(W-1)| = 2^(W-1)``.
In a valid tile with ``LEARN`` set, every visit of a tracked bin updates its
average ``A`` (32 bits unsigned, magnitude times 4096) to
``A + ((4096 mag - A) >>> LEARN_SHIFT)``. The visits are applied one after the
other in visit order, so a second visit of the same field in one column sees
the first one's result. The tracker reads, updates and writes one field
every cycle and forwards the youngest update in flight to a read of the
same word, up to and including its write edge, instead of deepening the
loop.

4.6 Peak rule and mask rewrite
------------------------------

The column floor of forward frame ``F`` is ``Fl = (sum of A) >> 5`` over the
tracked visits of that frame, each with its value after the visit. After
frame ``F`` the words whose last visit of the tile was in that frame are
rewritten: addresses 0 to 7 after frame 0, 8 to 15 after frame 16, and
``16(32 - F)`` to ``16(32 - F) + 15`` after frame ``F`` for ``F`` in 17 to 31.
Each field of such a word gets::

    G = NOTCH_GAIN   if 4 A > Fl * PEAK_RATIO and (A >> 12) > PEAK_MIN
    G = 32768        otherwise

A rewrite comes after the last use of its word in the tile and before the
first use in the next, so every gain used in a tile was computed at the end
of the previous valid tile with ``LEARN`` set, or is the initial unity. The
mask memory has one port. Gain reads take it in forward frames, one read for
two cycles, and the rewrites use the free cycles of the following inverse
slot. Without ``LEARN`` neither the averages nor the mask change.

5. Detector
===========

5.1 Hits and thresholds
-----------------------

The detector takes the residual of each valid tile's window in raster
order. A pixel is a hit when ``|res| > T``, with ``T`` the threshold of the
tile. Each tile column has its own stepped threshold. A tile uses the
threshold written for its tile column in its own tile row if there is one
(section 7), and the stepped threshold otherwise. After the last pixel the
tile's hit count ``H`` steps the threshold of its column::

    T' = min(2 T, THR_MAX)     if H > HIT_HIGH
    T' = max(T >> 1, THR_MIN)  if H < HIT_LOW
    T' = T                     otherwise

The raise comes first, so with ``HIT_LOW`` above ``HIT_HIGH`` a count that
meets both conditions doubles the threshold. Stepping continues from a
written threshold. After a core reset every stepped threshold is the
reset value of ``THRESHOLD``.

In the grade's metal-only revision (section 16.9) the tile's status
record also tells a threshold that the step pinned at a limit from one
that settled there::

    clamp_max = 1  if H > HIT_HIGH and 2 T > THR_MAX
    clamp_min = 1  if H <= HIT_HIGH and H < HIT_LOW and (T >> 1) < THR_MIN

Both flags are 0 in every other case, so they stay 0 for ``2 T = THR_MAX``,
for ``(T >> 1) = THR_MIN`` and when the threshold holds. ``T`` is the
tile's own threshold, written or stepped. The flags travel only in the
tile's status record. A dropped status record loses them, while its drop
count carries to the next status record as before. In every other
revision both bits are 0.

5.2 Clustering
--------------

Hits are clustered 8-connected within the window, in raster order, with a
table of 16 labels that are not reused within a tile. For a hit at
``(y, x)`` the labelled hit neighbours ``(y, x-1)``, ``(y-1, x-1)``,
``(y-1, x)`` and ``(y-1, x+1)`` are looked up through their roots:

- with none, the hit takes the lowest free label, or, with all 16 in use,
  joins no cluster and sets the tile's overflow flag;
- with one or more, the hit joins the lowest root among them, and the other
  roots are merged into it (bounding box, pixel count and peak combined).

A hit that joined no cluster has no label and is not a labelled neighbour.
At the end of the tile each root gives one defect record, in increasing
label order, which is the raster order of each cluster's first pixel.
Clusters end at the window's edge, so a defect across two tiles gives one
record in each. The status record of the tile follows its defect records,
and every record of a tile is queued before any record of the next tile.

5.3 Residual readout
--------------------

With ``DIAG`` set and the tile's column selected in ``DIAG_SELECT``, the
window's residual is also sent as residual records, two pixels
``(y, x)`` and ``(y, x+1)`` for even ``x`` in each, in raster order, as the
pixels arrive and ahead of the tile's defect records.

6. Record queue
===============

The queue holds 32 records, counted from acceptance until the word is sent.
A defect or residual record is accepted only while at least two places are
free, so one place is kept for a status record, which is accepted while one
place is free. A record that is not accepted is dropped and counted. The
drop count is cumulative and saturates at 65,535. It is carried by the next
status record that is accepted and cleared in the same cycle. A dropped
status record adds one to the count. The pipeline never stalls on the
queue. Records leave in the order in which they were accepted.

7. Configuration
================

7.1 Writes in the stream
------------------------

A beat with ``pixel_cfg`` high is a write of a 32-bit value to a register
(``interface.rst``, section 4) and holds no pixels. A write is tagged with the
first tile row whose first line follows it: with ``L`` lines of the swath
begun before the write, the tag is ``ceil(L / 24)``. A write before line 0 is
tagged row 0.

7.2 Pending rows
----------------

The pending writes are held in three row slots, each with a value and a
written flag for every register. A write for a pending row replaces the
earlier value of that register in its slot. When tile row ``r`` begins (its
first tile starts as a valid tile), the slot of row ``r`` is applied to the
active settings and freed. A write for a fourth row waits at the head of the
stream until the oldest pending row ``r0`` begins. Such a write comes after
line ``24 r0 + 48`` has begun, so row ``r0`` already has its 32 lines and the
wait always ends. While the write waits, the FIFO fills and ``pixel_ready``
falls.

7.3 Active settings
-------------------

Each tile takes the active settings when its row transforms begin. A
written ``THRESHOLD[c]`` applies to the tiles of column ``c`` in its tag row and
replaces the stepped threshold, which then steps from it. A pixel reset
discards the pending slots. A core reset returns every register to its reset
value and discards the pending slots.

8. Memories
===========

The 20 macros are listed below. Each is used through a wrapper that
registers every macro input beside the macro and the read data once. A read
requested in cycle ``t`` returns its data in cycle ``t + 3``. A write requested
in cycle ``t`` is seen by reads requested in cycle ``t + 1`` or later. A
register-file read in the same cycle as a write to its word returns the old
word.

=====================  =====  ==================  ==================  ==================
Use                    Count  Macro               Wrapper             Ports
=====================  =====  ==================  ==================  ==================
Strip buffer           8      fakeram_256x64      sfd_sram_256x64     one read/write
Transpose A and B      8      fakeregfile_128x64  sfd_rf_128x64       one read, one write
Tracker averages       2      fakeregfile_128x64  sfd_rf_128x64       one read, one write
Spectral mask          1      fakeram7_256x32     sfd_sram_256x32     one read/write
Record queue           1      fakeregfile_32x46   sfd_rf_32x46        one read, one write
=====================  =====  ==================  ==================  ==================

Strip buffer line ``L`` lies in bank ``L mod 8`` at word ``32 ((L / 8) mod 8) + b``
for beat ``b``. Its single port is shared by line writes and tile reads. Reads
take priority and use at most one cycle in four. A line may be written only
when it does not overwrite a line of the tile row still to be read.

9. Units and pipeline
=====================

The units are listed below with their main hazard.

=====================  ==================================================  =========================================
Unit                   Function                                            Main hazard
=====================  ==================================================  =========================================
``sfd_pixel_in``       clk_pix port, 16 x 66 asynchronous FIFO, Gray       reset of one side only
                       pointers, mid-line discard
``sfd_config``         decodes writes, three pending row slots, active     writes for several rows pending at once
                       settings
``sfd_strip_buffer``   line writes into the ring, tile row reads           port conflict, ring overrun
``sfd_sequencer``      tile period, tile validity, swath end               every offset must hold in steady state
``sfd_fft32``          the transform of section 4.2, one sample a cycle    100% duty, scaling
``sfd_row_engine``     row frames, strip read, output reorder to raster    100% duty
``sfd_column_engine``  column frames, mask multiply, magnitude, reorder    100% duty
``sfd_transpose``      two instances, four register files each, in place   writer overtaking reader
``sfd_peak_tracker``   averages, floor, peak rule, mask rewrite            read-modify-write of a field twice
                                                                           within 1 to 15 cycles
``sfd_detector``       thresholds, stepping, clustering, residual readout  cluster table overflow
``sfd_record_queue``   record queue and the defect stream                  backpressure
``sfd_capture_pipe``   the capture bus's two register stages               fixed latency, placement
=====================  ==================================================  =========================================

The pipeline depths, frame offsets and in-place lags are set by the RTL and
listed in section 9.1 once the units are complete.

9.1 Depths and lags
-------------------

The depths below are those of the RTL. Cycles count from the cycle in which
the sequencer's period start is high, and a transpose access is timed at its
memory wrapper's request.

==================================================  =======
Depth                                               Cycles
==================================================  =======
Transform core, first input to first output (L)     42
Strip read request to core input                    6
Transpose read request to core input                5
Core output to transpose write request              2
Gain request to gain (``GAIN_LATENCY``)             5
==================================================  =======

Row frame ``f`` enters the row core at ``R + 32 f`` and column frame ``f`` the
column core at ``C + 32 f``, with ``R = 40`` and ``C = 8``. All strip reads of a
tile then fall between cycles 34 and 2046 of its period, so ``8 <= R <= 41``,
and the column engine's first read step must not precede the period start,
so ``C >= 8``. The lags follow from these offsets::

    lag A = (R + L + 2) - (C - 5)       = R - C + L + 7  = 81
    lag B = (C + 96 + L + 2) - (R + 27) = C - R + L + 71 = 81

Their sum, ``2 L + 64 + 14``, is fixed by the depths, and ``R - C = 32``
balances them. Step ``p = 32 p_hi + p_lo`` of a reader reads the word that
writer step ``{p_lo, bitrev5(p_hi)}`` wrote one period earlier, so a word is
written in time when ``lag < 2048 + 64 p_hi - 63 p_lo - bitrev5(p_hi)``. The
worst step is ``p_hi = 0, p_lo = 31`` (row 31 of column 0 in A, column 31 of
row 0 in B), which gives ``lag <= 94``. Both lags lie 13 cycles inside that
bound and stay legal for any ``L`` up to 55. The transposes assert both
bounds in every simulation.

Other fixed points of the period are listed below.

==========================================  ==================================
Event                                       Cycle of the period
==========================================  ==================================
Next tile chosen, lines counted             2044 of the previous period
Row begin applied to the settings           2045 of the previous period
Descriptors loaded, period start            0
Tracker visit of column ``c``, position t   ``51 + 64 c + t`` (column 31 ends
                                            at cycle 18 of the next period)
First residual pixel, last residual pixel   397, 1915
Residual pixel ``(y, x)``                   ``397 + 64 y + 2 x``
==========================================  ==================================

10. Size
========

The plan's estimate was built up from registers and arithmetic at a
transform word of 16 bits per component, taking a 16 x 16 multiplier as
about 900 cells and a register bit as one cell, and came to 42,350 cells.
The first synthesis of the whole RTL replaced it. Its cell counts at the
three allowed transform widths are listed below (synthesis at SS with
registers kept, before scan insertion, run ``synth`` of ``runs/runs.rst``).

=====  =======  ===================
W      Cells    Row and column
                engines
=====  =======  ===================
14     41,600   17,821
15     43,143   19,076
16     44,365   19,992
=====  =======  ===================

``TRANSFORM_WIDTH`` is set to 16, the width whose count comes nearest the
required 50,000. The count still lies 11% below it, and the planned size is
corrected to the measured 44,400 cells. The reason is the arithmetic: the
general twiddle uses three multipliers instead of four, the second twiddle is
a constant multiply by shifts and adds, and the delay lines hold alternate
words inverted, so that each scan flop drives the next without an inverter.
The engines are 45% of the cells, and 56% with the transposes, against the
two thirds that the requirement expects. No logic is added to reach a size.
The counts by unit at W = 16 are below.

=================  =======  =========
Unit               Cells    Registers
=================  =======  =========
Column engine      11,753   3,943
Row engine         8,239    2,317
Peak tracker       4,234    1,088
Detector           3,741    1,354
Strip buffer       3,241    1,274
Transpose B        2,402    941
Transpose A        2,378    941
Pixel input        2,001    1,224
Record queue       1,960    981
Configuration      1,758    933
Sequencer          1,458    685
Capture pipe       771      514
Top and resets     429      11
Total              44,365   16,206
=================  =======  =========

11. Timing
==========

A register-to-register path at clk_core has 943 ps, less 30 ps of
uncertainty, 5% derate and about 80 ps of clock-to-output and setup, so
about 790 ps of logic. Each 16 x 16 multiply takes two stages. Every macro
input comes from a register beside the macro and every macro output is
registered before any logic. A bus between units more than about 80 um apart
gets a register at each end. The capture bus has exactly its two stages and
nothing else in its path but buffers and one inverter ahead of each flop,
which the kit's scan flops need because they have only an inverted output. Logic is mapped to LVT. SLVT is used
only on paths that fail in LVT and stays at or below 25% of the cells. RVT
may be used for hold buffers and power recovery.

12. Floorplan
=============

The die is a 2:1 rectangle, long edges north and south, sized for 52%
utilization of the standard cells after scan insertion and the macros. Data
flows from west to east in four bands, whose edges are set from each band's
macro and cell area at one common density.

====  ============================================================
Band  Contents
====  ============================================================
1     pixel input and configuration by the west pins, strip buffer
      with four macros on the south edge and four on the north edge
2     capture stages (first by the south pins, second by the north
      pins), row engine and detector between them
3     transposes A (south) and B (north), column engine
4     mask and tracker macros, peak tracker, record queue and
      defect port by the east pins
====  ============================================================

Each macro stands upright (N, FN, S or FS). The kit's memories have all pins
on one vertical side, so macros are placed in facing pairs with a logic
channel between them, flush with the core edge where they meet it. The
capture pins span about 50 um from 36% of the width, on M5, at the same x on
both edges. No macro comes within 20 um of the north edge over the base
capture span and the span 60 um east of it, so that the ECO can move the
north pins there.

13. Power grid
==============

VDD and VSS run as M1 and M2 rails, M5 vertical and M6 horizontal straps, and
M7 vertical straps that are the block's supply pins. Each macro gets M5
straps over its M4 pins. Static IR drop is held within 3% per rail at SS,
with 3 mW for each 256x64 macro and 2 mW for each other macro. In the chip
the block's drop adds to the top level's, so the top's share of the budget
is what is left after this block's measured drop.

14. Clock tree and scan
=======================

Each domain has its own tree from its pin, with a skew of at most 80 ps.
Every register bank with a load enable has a clock gate (the kit's ICG
cell behind ``sfd_clock_gate``) whose enable includes the domain's reset, so
that a bank is clocked during reset, and whose test enable is ``scan_en``.
Synthesis adds no clock gate. A bank that the RTL leaves with a plain load
enable, such as a memory wrapper's read-data register in release 1.0, holds
its value through a feedback multiplexer. The tapeout revision gates the
wrappers' registers in the RTL (section 17.2).
Synchronizers are ``sfd_sync`` and ``sfd_reset_sync``. Scan flops replace
plain flops after the floorplan, and 16 chains are stitched by location
after global placement: 15 on clk_core and chain 15 on clk_pix, each
balanced within its domain. The reset synchronizers are left out.

15. Verification
================

The reference model (``model/``) computes every record word of the channel
from the input stream and the settings, and the self-checking testbench
(``tb/``) compares the defect stream word for word against it. Records that
the queue drops are matched against the drop counts of the status records.
The bench runs are listed in ``tb/README.rst``.

16. The 1.20 GHz grade
======================

16.1 Scope
----------

The grade ``sfd_fast`` runs ``clk_core`` at 833 ps at SS, 0.63 V, 100 C. Its
function, ports, pin places, die (263.52 x 131.76 um), port budgets in ps,
uncertainties, OCV, skew and Vt limits, routing layers and IR-drop limit
are those of the 1.06 GHz base. The top's share of the port paths is wire
and logic that does not get faster with the block's clock, so the
budgets stay 560, 380 and 380 ps. For the drop analysis the memories take
3.40 mW for each 256x64 and 2.26 mW for each other macro, the base's
figures scaled with the clock.

The base and the ECO revision are frozen: the top has integrated the base
with its insertion delays and views, and the ECO revision is an ECO of
that base. Their RTL, constraints and layout settings therefore stay as
released, and every option that the grade adds to a shared script
defaults to the 1.0 behaviour. ``make signoff`` rebuilds both revisions
and compares their DEF and GDS with the hashes of release 1.0
(``signoff/release-1.0.sha256``). The grade is a derivative of the base,
for the top's floorplan that holds the base: it has the base's pins and
budgets, and no ECO of the grade exists. Its own files are listed below.

==================  ==============================  =====================================
Item                1.06 GHz revisions              1.20 GHz grade
==================  ==============================  =====================================
Design description  ``design.json``                 ``design_fast.json``
RTL                 ``rtl/*.sv``                    ``rtl/*.sv``, eight modules and the
                                                    package from ``rtl/fast/``
Constraints         ``func.sdc``, ``shift.sdc``     ``func_fast.sdc``, ``shift_fast.sdc``
Layout settings     ``flow/settings.tcl``           the same, then ``flow/fast.tcl``
Die and pins        sized at 52% utilization        the base's abstract
Build folder        ``build/sfd``, ``build/eco``    ``build/sfd_fast``
Sign-off            ``sfd.toml``, ``sfd_eco.toml``  ``sfd_fast.toml``
==================  ==============================  =====================================

Every depth, offset, lag, assertion bound and fixed point of the engines,
transposes and sequencer is derived from the latencies in ``sfd_pkg``, so
the unchanged modules follow ``FFT_LATENCY`` of the grade's package. A
file in ``rtl/fast/`` keeps the name, module name and ports of the 1.0
file that it replaces and differs from it only where the clock needs it,
so that comparing the two shows each change. Both constraint sets source
the same mode bodies (``func_mode.sdc``, ``shift_mode.sdc``) and differ in
the periods and the crossing bound, which is one ``clk_core`` period.

16.2 Changes in the RTL
-----------------------

Each change answers a path class that failed when the 1.0 layout was timed
at 833 ps (run 010 of ``runs/``). The function is unchanged, bit for bit,
and throughput stays one tile per 2,048 cycles.

========================  ============================================================  =========
Module                    Change                                                        Latency
========================  ============================================================  =========
``sfd_fft_twiddle``       The table is read a cycle ahead into registers, the           4 (3)
                          pre-addition follows. Each 16-bit factor is split into four
                          nibbles, whose products take one cycle and their sum the
                          next, ahead of the final sum and rounding.
``sfd_fft_rotator``       11585 is taken as three two-term parts with one product       4 (3)
                          each, summed in the next cycle.
``sfd_fft32``             Offsets follow the new stage latencies, and the twiddle's     44 (42)
                          exponent leaves a cycle earlier.
``sfd_pkg``               ``FFT_LATENCY`` is 44.
``sfd_column_engine``     The mask multiply takes the gain in nibbles: partial          3 (2)
                          products, their sum with rounding and saturation, then
                          the reorder buffer write.
``sfd_peak_tracker``      The magnitude spans stages 2 and 3. Stage 4 registers the     6 (5)
                          youngest of the stored and forwarded averages for all but
                          the previous visit, with its shift and borrow, and the loop
                          is stage 5. The floor limit takes three stages.
``sfd_detector_cluster``  The window's edge masks go into the line buffer's valid       2 (2)
                          bits as each pixel is decided, and the line buffer holds
                          each pixel's current root, rewritten on every merge, so the
                          lookup reads no alias table.
``sfd_detector``          The record readout starts from registered indices, and the    0 (0)
                          hit count is taken one cycle later, still final when the
                          tile's last pixel has been decided.
``sfd_record_queue``      Every count holds its value plus a registered step flag, and  0 (0)
                          the prefetch entries load with an enable that does not
                          depend on ``defect_ready``, which then reaches only the
                          output register's clock gate and six one-bit registers.
========================  ============================================================  =========

The latencies are in cycles, those of 1.0 in parentheses; the tracker's is
that of a visit from its input register to its write request, so a visit
whose read request is in cycle ``v`` requests its write in ``v + 5`` (1.0:
``v + 4``). The write takes one field of the word by the wrapper's 64-bit
write mask, so the other field of the word is never written back.

16.3 Depths and fixed points
----------------------------

With ``L = 44`` the lags of section 9.1 are ``lag A = R - C + L + 7 = 83`` and
``lag B = C - R + L + 71 = 83`` with ``R = 40`` and ``C = 8``, 11 cycles inside
their bound of 94. The fixed points that move are listed below; the others
of section 9.1 stand.

==========================================  ====================  ====================
Event                                       1.06 GHz              1.20 GHz
==========================================  ====================  ====================
First gain request                          44                    46
Tracker visit of column ``c``, position t   ``51 + 64 c + t``     ``53 + 64 c + t``
Last tracker visit (column 31)              18 of the next        20 of the next
Tracker write request, visit read in ``v``  ``v + 4``             ``v + 5``
First residual pixel, last residual pixel   397, 1915             399, 1917
Residual pixel ``(y, x)``                   ``397 + 64 y + 2 x``  ``399 + 64 y + 2 x``
==========================================  ====================  ====================

Column ``c`` lies in the reorder buffer from cycle ``55 + 64 c`` to
``86 + 64 c`` and is read from ``103 + 64 c`` to ``134 + 64 c``, and column
``c + 2`` overwrites it from ``183 + 64 c``.

The mask rewrite of frame ``F`` starts at its last update's write request,
three cycles later in the period than in 1.0 (two from the visits, one
from the tracker's extra stage), while the gain reads move two. With the
frame's last write request in cycle ``89 + 64 F``, the words are read again
in cycles ``90`` to ``105 + 64 F`` (8 words for frames 0 and 16), the floor
limit is final at ``93 + 64 F``, and the peak rule and the mask writes run
from ``93 + 64 F``. The first gain read of frame ``F + 1`` is at
``110 + 64 F``. A write takes only a cycle without a gain read, since the
mask port serves gain reads first, so the writes may run on into the next
frame between its gain reads, as in 1.0. No gain read touches a word
before its rewrite, which an assertion in the tracker checks at every
read, and a second one checks that the floor limit is final at every
peak rule.

The tracker loads a tile's settings with the tile's first visit, in cycle
53. The previous tile's last updates (to cycle 25 of the period) and its
peak rule (to cycle 45) end before then, and two assertions check that no
update or rule is still in flight when the settings change.

16.4 The tracker's update loop
------------------------------

A field can be visited in consecutive cycles (the bins 8 and 24 of column
0 share one), so the update of one visit feeds the next in the following
cycle and the loop stays one cycle long. What it holds at 833 ps:

- the select of the previous visit's result ``u1_average`` against the
  stage-4 register ``s5_base``, which is zero when that select is taken;
- the shift of ``u1_average`` by ``LEARN_SHIFT``, as a one-hot AND-OR whose
  select is registered at the tile's settings load and gated in stage 4;
- the borrow, a 15-bit compare of the fractions;
- ``A + ~(A >> s) + (T >> s) + ~borrow`` with one carry chain, into
  ``u1_average``.

The write data is ``u1_average`` itself, so the write is outside the loop.
Out of it are the field compares with the five visits in flight (stage 2),
the select of the stored word or the updates of the visits two to five
back, with their shift and borrow (stage 4), and the target's shift and
fraction (stage 4). A read is served by the memory only if the visit's
write request came before it, so the visits one to five back are
forwarded:

=======  ==================  =====================  ==================
Visit    Compared with       Forwarded from         Selected in stage
=======  ==================  =====================  ==================
V-1      ``s3_field``        ``u1_average``         5
V-2      ``s4_field``        ``u1_average``         4
V-3      ``s5_field``        ``u2_average``         4
V-4      ``u1_field``        ``u3_average``         4
V-5      ``u2_field``        ``u4_average``         4
=======  ==================  =====================  ==================

The two tracker memories stand at the south-east corner and face each
other across their 14 um pin channel, where the wrappers' registers sit.
The timing-driven placer puts the loop's registers and logic north of the
west memory, by the channel's mouth, so that the read data, the write data
and the loop stay within about 30 um of each other. Each run reports the
loop's own slack (``tracker update loop`` in the stage summaries and in
``make timing``).

16.5 Timing, threshold voltages and hold
----------------------------------------

A register path has 833 ps, less 30 ps of uncertainty, 5% derate and about
80 ps of clock-to-output and setup, so about 680 ps of logic. Synthesis maps
LVT alone. SLVT is then chosen by query from the layout's timing: after
placement, behind the clock tree and on the global routes, every LVT logic
cell on a setup path with less than 20 ps of slack at SS takes its SLVT
twin, which has the same footprint and pins, in rounds until no path is
left below 20 ps or a 20% ceiling is reached (``flow/vt.tcl``). The 20 ps
cover what the later stages lose, so in this grade a path that misses
by less than that in LVT also counts as failing in LVT (section 11). No
repair picks SLVT on its own. Flops and clock gates keep their threshold.
At the ceiling the rounds stop, and the setup repair and sign-off's
setup check judge what is left; sign-off's limit stays 25%.

Where the layout flow leaves ``scan_en`` open in functional mode, its
paths to the SE and test-enable pins are timed only for their hold repair.
``func_fast.sdc`` moves their setup check, under the flow's ``scan_free``
switch alone, to the edge that ends one 10 ns shift period of each clock
(the twelfth of ``clk_core``, the eighth of ``clk_pix``), and keeps the hold
check at the launch edge. The exception cannot hide a sign-off path,
because sign-off never sets ``scan_free``, and it asks the flow for no
more than the shift rate of section 2.2 asks of these paths. Its sign-off
counterpart is the grade's shift mode below.

16.6 Scan enable in shift
-------------------------

In shift the tester drives one 10 ns clock onto both clock ports. The
grade's shift mode therefore treats the two domains as one clock family:
``clk_pix`` is a clock generated from ``clk_core`` with a ratio of one, on
its own port, and the crossing bounds of functional mode are not set.
``scan_en`` is an input of that family with the shift budget of 3.0 ns,
counted from the mean arrival of the ``clk_core`` registers, and is no
longer held at 1. Its transitions are timed for setup at SS and hold at FF
at every scan flop's SE pin and every clock gate's test enable, and the
slow capture cycle between two shift cycles is timed with it. The base's
shift mode is unchanged and holds ``scan_en`` at 1.

Referenced to two asynchronous clocks, ``scan_en`` would fall under the
833 ps crossing bound on every path into the other domain and miss it by
more than 2.1 ns, since its input delay alone is 3.0 ns. Under one family
the paths between the domains are timed as synchronous paths instead, so
the pixel FIFO's pointer and word paths from ``clk_pix`` into ``clk_core``
get hold checks at FF, where the ``clk_pix`` tree arrives about 40 ps
ahead of the ``clk_core`` tree. The layout flow repairs them in a second
hold repair on the shift constraints after the functional one.

16.7 Spare cells
----------------

From release 1.2 the grade's base layers are held, so that any later
change is a metal-only change wired from spare cells already in the
layout. The spares are the only cells that serve no present function.
They are grouped in clusters and placed by rule after the first global
placement (``flow/spares.tcl``), before any change is known.

A full cluster holds 23 gates and a tie cell. The kinds follow the
grade's netlist, where inverters, buffers, the two-level AND-OR families
(AO and OA, about a quarter of the logic), full adders (2,439, against 205
majority gates) and SDFHx1 flops (17,428 of 17,555 flops) lead. The
RVT delay cells follow the hold repair's own choice, which placed 1,385
HB1, 1,138 HB3, 838 HB4 and 559 HB2 cells and no RVT buffer. A cluster
holds a 2x RVT buffer all the same, because an HB cell is too weak to
drive a longer wire in a later fix. Once the base layers are held, no
master or threshold can change, so a later hold fix needs these RVT cells
in place: with LVT buffers alone, a 30 ps fix at FF would take three
spare buffers.

The following table gives one full cluster. All cells are LVT unless
marked RVT.

====================  =====  ==========================================
Cell                  Count  Purpose
====================  =====  ==========================================
INVx1, BUFx2          1, 1   inversion, repowering
NAND2x1, NAND3x1      1, 1   two- and three-input NAND
NOR2x1, NOR3x1        1, 1   two- and three-input NOR
AND2x2, OR2x2         1, 1   AND and OR
XOR2x1, XNOR2x1       1, 1   parity, compare
AOI21x1, OAI21x1      1, 1   inverting AND-OR and OR-AND
AO21x1, OA21x2        1, 1   the netlist's AND-OR and OR-AND families
FAx1                  1      adder bit, majority
SDFHx1                1      register, the scan flop that scan uses
BUFx2 (RVT)           1      hold fix on a longer wire
HB1, HB2, HB3, HB4    2, 1,  hold delay, in the hold repair's ratio
(RVT)                 2, 1
TIELOx1               1      the tie of every input
====================  =====  ==========================================

A partial cluster holds an INVx1, a BUFx2, a NAND2x1, a NOR2x1, an
SDFHx1 and its tie. No cluster holds a clock gate.

Every point of the rows must lie within 20 um of wire (the sum of its x
and y distances) from a full cluster's centre, the mean of its cells'
centres. A spare at distance d adds about 2d of wire to a path, out to
the spare and back, at 0.173 fF/um on the signal layers. A 2x LVT drive
at SS (about 2.3 ps/fF) turns that into 0.8 ps/um and a 1x drive (about
4.5 ps/fF) into 1.6 ps/um, with under 3 ps of wire RC at 20 um. So a spare
at 20 um costs 16 ps behind a 2x drive, within a 20 ps allowance of the
grade's worst setup slack of about 50 ps. Behind a 1x driver it costs up
to 31 ps, and the cluster's buffers can then repower the net.

The memories' pin channels are 11 to 14 um wide and up to 42 um deep,
so a point at a channel's closed end lies beyond the reach of any full
cluster outside it. In a channel (the gap between two memories whose pins
face each other, over their common height and the halos at its ends) a
point may count a partial cluster instead. Partial clusters stand on the
channel's centre line, as far towards the mouth as still reaches the
closed end, which puts them near a third of the depth, and a second one
where the first leaves points uncovered.

No spare stands in a memory's 2.0 um halo or in a capture region, whose
rows hold the capture registers alone. Spares may stand in the north
strip, which reserves M4 and M6 tracks for the capture bus move and no
sites. Over the transpose memories no cluster could reach the strip's
upper rows from outside it.

The clusters come from a greedy cover of the rows. Each step takes the
candidate centre that reaches the most uncovered points, each point
weighted by the placed cell area around it, so that the clusters follow
the logic. Centres that another centre makes redundant are then dropped.
The cover is planned on a coarse sample with a margin and then confirmed
on the check's own sample (every 1 um on every row) with the clusters'
real centres, adding clusters where a point is still beyond the rule.

The gates' inputs are tied to their cluster's tie cell, and their outputs
are left open. Gates, ties and tie nets are ``dont_touch``. Every spare is
placed FIRM (FIXED in the DEF), so that incremental global placement,
detailed placement, the SLVT step, the repairs and the trim stages leave
it where the rule put it. A tied-off flop would be clocked in no mode, and
using it later would add a sink to the held clock tree. So each spare flop
takes the ungated clock that most flops within 20 um have (``clk_core``,
or ``clk_pix`` by the pixel input) before the tree is built. It stays free
of ``dont_touch`` so that the tree builder balances it, and the chains
take it like any other scan flop. Its D is tied and its SE is on
``scan_en``.

The next table gives the plan as placed in the release 1.2 layout (run
``fast4``).

==============================  ==============================
Figure                          Value
==============================  ==============================
Full clusters                   59 (band 1 16, band 2 15,
                                band 3 19, band 4 9)
Partial clusters                18 in the 10 pin channels
Spare cells with their ties     1,524 (2.5% of the 60,168
                                placed cells)
Spare cell area                 172.6 um2 (1.6% of the cell
                                area)
Spare flops                     77 (72 on clk_core, 5 on
                                clk_pix)
Chain lengths                   1,100 or 1,101 (chains 0 to
                                14), 1,128 (chain 15)
==============================  ==============================

About 1% of the cells would give some 25 full clusters, which keep the
rows within about 30 um only. The rows are cut by 20 memories into
channels and strips, and a cover at 20 um needs 59. The spare check
(``scripts/check_spares.tcl``) holds the placed and the final DEF to these
rules. It counts the cells by master and cluster, and measures the
distance over every row. It checks the zones, the tied inputs and open
outputs, and the flops' clocks, enables and chains. It also checks that
every spare is FIXED and unmoved from placement to the final DEF.

Each clk_core chain takes a horizontal stripe of rows and runs out along
the lower half of the stripe and back along the upper half (section 14).
In this grade the flops of one clock net (the port's or one clock gate's)
follow each other within each half, the groups in the order of their mean
x, so that a chain crosses between gated branches of the tree once a
group. The chains keep their members and take the spare flops of section 16.7,
and the synchronizers stay out of them. The capture stages and the memories are clocked as in
the base.

16.8 Floorplan
--------------

The floorplan takes the die and every signal pin from the base's abstract
(``build/views/base/sfd_top.lef``), so each pin has the base's layer and
rectangle. The bands share the base's core in proportion to their cell and
macro area, and the macro rows, grid, capture stages and keep-outs follow
by the base's rules. The requirement's 52% sizes the base's die, so the
grade has no utilization target: its starting utilization is what its
netlist gives in the base's core, and it is reported. The floorplan check
compares the die, every signal pin and the supply pins (the M7 straps)
with the abstract. The placer's target density is 0.56, against 0.62 in
the base, because the grade's netlist at 0.62 overflowed the global route
by one or two gcell edges in the east band.

The block's static IR drop adds to the top's. Where the top holds this
grade, the top's share of the 3% is what is left after the grade's own
measured drop, which the integration notes give.

16.9 Metal-only change: clamp flags
-----------------------------------

Release 1.3 changes the grade's function on the metal and via masks
alone, with gates taken from the spare clusters of section 16.7. The
status record's bits 2:1 carry the clamp flags of section 5.1. No port,
record format, latency or throughput changes.

The flags are registered at the step, in the cycle in which the stepped
threshold is written, and the status record reads them as it reads the
stepped threshold. A tile's readout ends before the next tile's last
pixel, so the flags of a status record are always those of its own tile.
A core reset between the step and the status record clears the tile
pipeline, and that status record is not sent (``interface.rst``, section
6). An empty tile period gives no step and no status record.

The RTL, reference model and testbench of this revision are the grade's
with the patches in ``eco/`` applied to a copy, which make writes into the
revision's build folder. The revision is signed off as the level
``sfd_fast_eco``, whose layout starts from the grade's release 1.2 layout
and keeps its cells, places, clock tree and base layers.

The RTL patch adds two registers to ``sfd_detector`` on the ungated
``clk_core``, written when ``tile_end`` is high, and puts them into bits
2:1 of the status record's ``next_data``. The spares hold no clock gate
and the tree is held, so no register of the change may sit behind a
gate.

The terms of the new function already exist as nets of the grade's
netlist, because the step selects its result with them. They were found
by ``eco/find_nets.py``, which evaluates the netlist over 4,096 random
register states and matches every net against the RTL's expressions, and
are named in ``eco/fast_eco.tcl``. The equivalence check against the
synthesized patch proves them. The following table gives them.

=======================  ==========================================
Net                      Function
=======================  ==========================================
``u_detector._1873_``    ``!(H > HIT_HIGH)``
``u_detector._1903_``    ``!(2 T > THR_MAX)``
``u_detector._1885_``    ``H < HIT_LOW``
``u_detector._1863_``    ``!((T >> 1) < THR_MIN)``
``u_detector._1023_``    ``tile_end``
``u_detector._1111_``    neither a residual nor a defect record is
                         pushed (the status record's select)
``u_detector._1196_``    bit 2 of ``next_data`` before the change
``u_detector._1187_``    bit 1 of ``next_data`` before the change
=======================  ==========================================

Each flag is held in the SDFHx1 of a full cluster near the step's
compares, with the flag's own polarity. Its QN keeps its scan chain load.
The gates below form the flag's next value, and the flag goes to the push
through the cluster's inverter and 2x buffer, since the push register
lies about 60 um away. A third cluster next to the push register adds
each flag to its ``next_data`` bit, so that the push path gains one gate.

==========  ======================================================
Flag        Gates
==========  ======================================================
clamp_max   ``set = NOR2(!raising, !over_max)``,
            ``hold = NOR3(tile_end, QN, 0)``,
            ``D = AO21(tile_end, set, hold)``
clamp_min   ``lowering_n = NAND2(!raising, below_low)``,
            ``set = NOR2(lowering_n, !under_min)``,
            ``hold = NOR3(tile_end, QN, 0)``,
            ``D = AO21(tile_end, set, hold)``
bit 2       ``D = AO21(status_select, clamp_max, old)``
bit 1       ``D = OR2(old, AND2(status_select, clamp_min))``
==========  ======================================================

The ECO script takes the spares by query. Each group gets the nearest
full cluster, measured from the drivers and flops that it joins, that
still holds all its masters free. Before any wire is laid, the script
reports the slack at SS of every net that it splices or loads, on the
grade's extracted parasitics, and the cost of the change from the
placement estimate. It stops where less than 10 ps would be left.

The changed nets are routed in a session of their own, in which every
other net is turned into a special net with its wires and vias as
special shapes. The router then routes the changed nets around them and
moves nothing else. Their wiring is spliced into the patched layout,
which is checked for opens and router DRC. Every cell keeps its place,
master and orientation.


17. Tapeout revision of the 1.06 GHz channel
============================================

Release 1.4 rebuilds the 1.06 GHz base and its ECO revision for tapeout.
Both gain spare cells by the rule of section 16.7 and a scan enable that
is timed in shift as in section 16.6, and their power is recovered.
Function, throughput, die, pins, pin order, supply straps and port
budgets stay as in release 1.0, so the new views replace release 1.0's
in the top without any other change.

17.1 Power of release 1.0
-------------------------

Sign-off's power check measured release 1.0's base layout (run
``power10``) at SS, 0.63 V, 100 C, with extracted parasitics and the
activity of the sustained workload simulated on the final netlist
without cell delays, so glitches are not counted. The workload runs
61,599 cycles of clk_core at 943 ps, and the power window is the whole
run. The block draws 161.34 mW, of which the memories take
139.07 mW (``macro_power_mw``). Their views give 91.07 mW, and
``power.macro_mw`` adds 48.00 mW, which is 3 mW for each 256x64 macro and
2 mW for each other macro as in section 13.

The memory views are typical-only models. Each charges 1.345 pJ for every
edge on each of its clock pins, whatever the enable, and 0.013 pJ for
every toggle of an address, data, mask or enable pin. A real macro draws
a small part of that while its enable is low, so the recovery is judged
on the cells alone, and every figure that includes the memories is an
estimate.

The per-instance report (``power/instances.tsv`` of the run) lists each
memory at its view's power alone, without ``power.macro_mw``. The cells'
power is therefore the sum of the report's other rows, 22.27 mW, which
equals ``power_mw`` less ``macro_power_mw``. The block's power less the
report's memory rows would give 70.27 mW and is not used.
``scripts/cells_power.py`` sums the rows of a run, fails when the sum and
the two figures disagree by more than 0.01 mW, and holds the sum to a
target (``make check-cells-power POWER_RUN=build/signoff/NAME
POWER_TARGET=18.48``). The targets of release 1.4 are listed below.

=====================================  ==========  ============
Figure                                 Base        ECO revision
=====================================  ==========  ============
Cells' power in release 1.0            22.27 mW    22.70 mW
Cells' power, at most (17% less)       18.48 mW    18.84 mW
Saving needed                          3.79 mW     3.86 mW
Block power (``power_mw``), at most    158.0 mW    158.0 mW
=====================================  ==========  ============

The other tables of this section are generated by
``scripts/power_table.py`` from run ``power10``
(``python3 scripts/power_table.py build/signoff/power10``), with
``power.macro_mw`` read from ``signoff/sfd.limits.toml``. The power by
group is given first. Sign-off's power check counts an instance in the
clock group when its outputs carry a clock, so the group holds the
tree's buffers and every clock gate. It counts every register among the
flops. The hold buffers (the flow's ``hold*`` instances) and the fill,
tap and end-cap cells are split from the other logic.

.. Generated by scripts/power_table.py build/signoff/power10

============================  =========  ========  =========  =======  ======
Group                         Instances  Internal  Switching  Leakage  Total
                                         mW        mW         mW       mW
============================  =========  ========  =========  =======  ======
Clock tree buffers and gates  941        1.28      3.03       0.03     4.34
Flops                         16,187     11.33     1.01       0.41     12.74
Logic and other buffers       30,660     1.66      2.42       0.47     4.55
Hold buffers                  7,360      0.15      0.49       0.00     0.64
Fill, tap and end-cap cells   438,772    0.00      0.00       0.00     0.00
Cells                         493,920    14.42     6.94       0.91     22.27
Memories, views (estimate)    20         88.48     0.01       2.58     91.07
Memories, assumed (estimate)                                           48.00
Block (estimate)                                                       161.34
============================  =========  ========  =========  =======  ======

The clock group and the flops equal sign-off's ``clock_power_mw`` and
``sequential_power_mw``. The other logic, the hold buffers and the fill
together (5.19 mW) equal ``combinational_power_mw``. The script fails
when any of them does not.

The cells' power by unit follows, by the first level of the instance
name. The cells that the flow adds at the top level are listed by kind.

.. Generated by scripts/power_table.py build/signoff/power10

===========================  =================================  =======  ======  =======  =====  =====
Unit                         Instance                           Cells    Flops   Leakage  Power  Share
                                                                                 mW       mW     %
===========================  =================================  =======  ======  =======  =====  =====
Column engine                ``u_column``                       11,559   3,943   0.22     4.42   19.9
Row engine                   ``u_row``                          8,071    2,317   0.14     4.06   18.2
Peak tracker                 ``u_tracker``                      4,175    1,085   0.06     1.69   7.6
Capture pipe                 ``u_capture``                      771      514     0.02     1.43   6.4
Transpose A                  ``u_transpose_a``                  2,371    937     0.03     1.34   6.0
Transpose B                  ``u_transpose_b``                  2,387    937     0.03     1.30   5.8
Strip buffer                 ``u_strip``                        3,181    1,266   0.04     1.25   5.6
Record queue                 ``u_queue``                        2,002    980     0.04     0.20   0.9
Detector                     ``u_detector``                     3,721    1,354   0.07     0.20   0.9
Pixel input                  ``u_pixel_in``                     1,988    1,225   0.04     0.14   0.6
Configuration                ``u_config``                       1,750    933     0.03     0.14   0.6
Sequencer                    ``u_sequencer``                    1,450    685     0.02     0.09   0.4
Resets                       ``u_reset``                        14       11      0.00     0.01   0.1
Clock tree buffers           ``clkbuf_*``                       685      0       0.03     4.26   19.1
Hold buffers                 ``hold*``                          7,360    0       0.00     0.64   2.9
Port buffers                 ``input*, output*``                683      0       0.01     0.45   2.0
Timing repair cells          ``load_slew*, rebuffer*, remap*``  2,593    0       0.13     0.62   2.8
Top module logic             ``_N_``                            387      0       0.00     0.05   0.2
Fill, tap and end-cap cells                                     438,772  0       0.00     0.00   0.0
Cells                                                           493,920  16,187  0.91     22.27  100.0
===========================  =================================  =======  ======  =======  =====  =====

The next table gives each memory's power and its access duty on the
workload. The duty of an enable pin is the share of the power window in
which the pin is high, read from the activity that the run annotated
(``activity/activity.tcl`` of the run). Every enable comes from a
register on clk_core, so the share of time equals the share of cycles.
An SRAM has one clock pin, enabled by ``ce_in``. A register file has two,
``rclk`` enabled by ``ren_in`` and ``wclk`` enabled by ``wen_in``.

.. Generated by scripts/power_table.py build/signoff/power10

===================================  ============  ==================  ==============  ============  ==========  ==========
Wrapper                              Group         Macro               Enables         Duty          View mW     Assumed mW
                                                                                       %             (estimate)  (estimate)
===================================  ============  ==================  ==============  ============  ==========  ==========
``u_strip.g_bank[0].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[1].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[2].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[3].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[4].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[5].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[6].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_strip.g_bank[7].u_sram``         Strip buffer  fakeram_256x64      ce_in           1.71          2.98        3.00
``u_transpose_a.g_bank[0].u_rf``     Transpose A   fakeregfile_128x64  ren_in, wen_in  12.47, 12.47  5.84        2.00
``u_transpose_a.g_bank[1].u_rf``     Transpose A   fakeregfile_128x64  ren_in, wen_in  12.43, 12.42  5.84        2.00
``u_transpose_a.g_bank[2].u_rf``     Transpose A   fakeregfile_128x64  ren_in, wen_in  12.47, 12.42  5.84        2.00
``u_transpose_a.g_bank[3].u_rf``     Transpose A   fakeregfile_128x64  ren_in, wen_in  12.42, 12.42  5.84        2.00
``u_transpose_b.g_bank[0].u_rf``     Transpose B   fakeregfile_128x64  ren_in, wen_in  12.47, 12.42  5.84        2.00
``u_transpose_b.g_bank[1].u_rf``     Transpose B   fakeregfile_128x64  ren_in, wen_in  12.42, 12.42  5.84        2.00
``u_transpose_b.g_bank[2].u_rf``     Transpose B   fakeregfile_128x64  ren_in, wen_in  12.43, 12.42  5.84        2.00
``u_transpose_b.g_bank[3].u_rf``     Transpose B   fakeregfile_128x64  ren_in, wen_in  12.42, 12.42  5.84        2.00
``u_tracker.g_average[0].u_memory``  Tracker       fakeregfile_128x64  ren_in, wen_in  20.71, 16.77  5.84        2.00
``u_tracker.g_average[1].u_memory``  Tracker       fakeregfile_128x64  ren_in, wen_in  20.78, 16.83  5.84        2.00
``u_tracker.u_mask``                 Mask          fakeram7_256x32     ce_in           33.22         3.00        2.00
``u_queue.u_records``                Record queue  fakeregfile_32x46   ren_in, wen_in  0.08, 0.08    5.83        2.00
Memories                                                                                             91.07       48.00
===================================  ============  ==================  ==============  ============  ==========  ==========

The duty on the workload is lower than in steady state, where every
period carries a valid tile. The window holds 30 tile periods but 20
valid tiles, and an empty period reads no tile from the strip buffer and
updates no average (section 3.1). The transposes and the mask's gain
reads work in every period. The next table derives both figures from the
accesses of each memory.

============  ==========================================  ============  ==============
Memory        Accesses per macro                          Steady state  Workload
                                                          %             %
============  ==========================================  ============  ==============
Strip buffer  32 reads a valid tile, one write a beat of  2.44          1.71
              a new line (18 a tile, 104 lines in all)
Transposes    256 reads and 256 writes every period       12.50         12.42 to 12.47
Tracker       639 reads and 511 writes a valid tile (the  31.20, 24.95  20.75, 16.80
              mask rewrite reads 128 words again), 128
              writes after reset
Mask          512 gain reads every period, 256 writes a   37.50         33.22
              valid tile and 256 after reset
Record queue  one write and one read a record, 52         0.05 for      0.08
              records in the workload                     each record
============  ==========================================  ============  ==============

The tracker's figures give reads, then writes. The queue's duty
follows the defects in the image, 0.05% for each record of a tile, so it
is a property of the workload. The savings below use the measured
duty, since they are judged on the same workload.

Each wrapper registers every macro input and the read data. In release
1.0 all these registers are clocked in every cycle, and a read-data
register holds its word through a feedback multiplexer. The tapeout
revision puts the address, write-enable, data, mask and read-data
registers behind clock gates, so that each loads only when the table
below says. The one-bit request and ``read_q`` flops stay on the free
clock, so that each returns to 0 in the cycle after its request.

=====================================================  =============  ====================
Registers                                              Wrapper        Loaded when
=====================================================  =============  ====================
``addr_q``, ``we_q``, ``wdata_q``                      SRAM           ``ce_in`` is 1
``rd_addr_q``                                          register file  ``ren_in`` is 1
``wr_addr_q``, ``wr_data_q``, ``wr_mask_q``            register file  ``wen_in`` is 1
``rdata_q``, ``rd_data_q``                             both           ``read_q`` is 1
``req_q``, ``rd_req_q``, ``wr_req_q``, ``read_q``      both           every cycle
=====================================================  =============  ====================

The wrapper registers by memory group are listed next. They are the
flops of the wrapper instances (``*.u_sram.*``, ``*.u_rf.*``,
``*.u_memory.*``, ``*.u_mask.*`` and ``*.u_records.*``). The gated ones
are 3,267 flops drawing 4.16 mW, and the 51 kept flops draw 0.06 mW. The
flop saving is each gated flop's power less its leakage, times the share
of cycles in which it would not load. The leaf clock saving is the
switching that each gated flop's clock pin adds to its leaf clock net
(the leaf nets' switching over their sinks, 0.150 uW a sink), times the
same share.

.. Generated by scripts/power_table.py build/signoff/power10

============  ======  =====  =====  =====  ====  ===========  ==========
Group         Macros  Gated  Gated  Kept   Kept  Flop saving  Leaf clock
                      flops  mW     flops  mW    mW           saving mW
============  ======  =====  =====  =====  ====  ===========  ==========
Strip buffer  8       1,032  1.15   16     0.02  1.10         0.15
Transpose A   4       824    1.07   12     0.01  0.92         0.11
Transpose B   4       824    1.05   12     0.02  0.90         0.11
Tracker       2       412    0.68   6      0.01  0.56         0.05
Mask          1       73     0.09   2      0.00  0.06         0.01
Record queue  1       102    0.11   3      0.00  0.11         0.02
Total         20      3,267  4.16   51     0.06  3.66         0.44
============  ======  =====  =====  =====  ====  ===========  ==========

The cells' leakage by threshold voltage follows. A movable cell is a
logic cell or flop outside the clock network, other than a tie cell. Its
saving one step up (SLVT to LVT, or LVT to RVT) is its leakage less that
of its twin, scaled by the two masters' mean leakage in the kit's SS
Liberty. A step divides the leakage by about 6.4 to 6.8.

.. Generated by scripts/power_table.py build/signoff/power10

=========  ======  =======  =======  ==========
Threshold  Cells   Movable  Leakage  Saving one
                   cells    mW       step up mW
=========  ======  =======  =======  ==========
SLVT       3,787   3,771    0.25     0.21
LVT        43,780  43,049   0.65     0.53
RVT        7,581   0        0.00     0.00
Cells      55,148  46,820   0.91     0.75
=========  ======  =======  =======  ==========

The planned recoveries and their estimated savings are listed next, to
be set against the 3.79 mW needed in the base and 3.86 mW in the ECO
revision. The ECO revision has the same wrappers, so the same saving is
assumed there. Each added clock gate is priced at the mean power of the
layout's own gates (``ICGx1``, free-running clock, 0.32 uW) and one leaf
clock sink. There is one gate for each enable of a wrapper in the
register table above, three in a register file and two in an SRAM.

.. Generated by scripts/power_table.py build/signoff/power10

==============================  =====================================================  ======
Recovery                        Estimate                                               Saving
                                                                                       mW
==============================  =====================================================  ======
Gated wrapper registers         3,267 flops, power less leakage times (1 - load duty)  3.66
Leaf clock nets of those flops  0.150 uW a leaf clock sink times (1 - load duty)       0.44
Added clock gates               51 gates at 0.47 uW each                               -0.02
Fewer hold buffers              at most, the 4,450 that end on scan inputs alone       0.03
Total without leakage                                                                  4.10
Higher threshold voltage        at most, every movable cell one step up                0.75
Total with all leakage                                                                 4.85
Memory views (estimate)         address and data pin toggles at 0.013 pJ               4.65
==============================  =====================================================  ======

Without leakage the recoveries save 4.10 mW, which leaves 0.31 mW of
margin in the base and 0.24 mW in the ECO revision. The leakage figure is a
bound that moves every movable cell one step. How many cells may move
depends on the setup slack after closure, judged against the worse of
the two revisions' constraints, and the SLVT cells stand on paths that
failed in LVT, so most of them will stay.

The rebuilt layout is expected to need about as many hold buffers as the
grade, 3,924 against 7,360. The 4,450 hold buffers of release 1.0 whose
chains end on scan inputs alone draw 0.03 mW in all, while the 2,857 on
functional paths draw 0.61 mW. Fewer hold buffers therefore save cells
and area rather than power.

With the gated registers, the macros' address, data and mask pins stay
still between accesses. On the views' 0.013 pJ a toggle this takes about
4.65 mW off the memories' figure. The estimate scales each pin's toggles
by the share of cycles without an access and rests on the views, so it
counts toward neither the cells' target nor the margin. The block's goal
of 158.0 mW needs 3.34 mW off the base and 3.77 mW off the ECO revision
(161.77 mW in release 1.0), which the cells' targets alone give.

17.2 Memory wrappers
--------------------

The tapeout revision's design description (``design.json``) sets the
define ``SFD_GATED_WRAPPERS``, which the grade's description and release
1.0's (``design_release10.json``) do not. The Makefile passes a
description's defines to synthesis, the equivalence reference and the
four-state simulation, and the description is part of the synthesis
stamp, so every consumer of the RTL sees the same variant. Under the
define each wrapper has a ``rst`` and a ``test_en`` port, and its
registers load as the register table of section 17.1 gives. Each gate is
an ``sfd_clock_gate`` with ``scan_en`` as test enable and the core reset
in its enable, as section 14 requires of every gate: one for an SRAM's
inputs, one for a register file's read address, one for its write
address, data and mask, and one for the read data of either. The 51 new
gates take the count of clock gates from 256 to 307.

A gate's enable is the wrapper's request before its register, so a
request's address and data reach the macro in the same cycle as in
release 1.0 and the schedule, the throughput and the locked bench are
unchanged. The request flops (``req_q``, ``rd_req_q``, ``wr_req_q``) and
``read_q`` stay on the free clock. Gated, a request flop would keep its
1 after a request that went to another bank, and the macro would repeat
its last access in every cycle.

Without the define the wrappers are those of release 1.0, so the
grade's and release 1.0's netlists are unchanged byte for byte.

17.3 Outline, spares and scan
-----------------------------

The floorplan takes release 1.0's die (263.52 x 131.76 um), pins, pin
order and supply straps from release 1.0's abstract, as the grade does
(section 16.8). Synthesis gives 42,564 cells with 16,123 um2 of area,
against release 1.0's 44,427 and 16,269 um2, since the read-data
registers lose their feedback multiplexers. The starting utilization
with scan is therefore 51.67%, within the floorplan check's 52 +/- 0.5%.

Spare clusters follow section 16.7, with the grade's mix and rule. The
ECO revision places the buffers of the moved capture pins in the top
rows of the north keep-out (section 12): release 1.0's ECO placed 256 of
its 262 cells within 1.8 um of the north edge. No cluster stands in the
top 5 um of the keep-out (``spare_north_depth``), and every row point
there is still reached from the clusters below within 20 um. The layout
holds 57 full and 18 partial clusters, 1,476 cells with their ties
(167.2 um2), 3.15% of the placed cells with signal pins. Repair may put
an inverter pair between a spare flop and the next chain element, which
the spare check accepts as a buffer.

The chains keep each clock net's flops together, and the layout takes a
second hold repair on the shift constraints, as in the grade (section
16.5). Shift mode times ``scan_en`` under one test clock, as section
16.6 gives for the grade, with the 943 ps crossing bound
(``constraints/shift_tapeout.sdc``).

17.4 Leakage
------------

After both hold repairs, a stage of its own (``flow/leakage.tcl``) moves
logic cells up one threshold, SLVT to LVT and then LVT to RVT. Slack is
judged on the ECO revision's constraints, which are the base's with the
defect and capture budgets raised from 380 to 470 ps, so every path has
its lower slack there. A cell moves when the worst setup slack through
its outputs at SS is at least 40 ps (a floor of 15 ps and a guard of
25 ps). Paths that then fall below the floor take back the moved cells on
them and on the loads of their nets, which see a new input capacitance,
until none is left below it. A path that starts below the floor holds no
moved cell. Hold paths at FF that fall below 6 ps would take back their
cells the same way. Spares, ties, flops, clock gates, latches, fixed,
firm and ``dont_touch`` cells and every cell on a clock net keep their
threshold. A twin has the same footprint and pins, so no placement or
wiring changes.

17.5 ECO revision
-----------------

The ECO revision is derived from the tapeout base by the released ECO
script (``eco/eco.tcl``), unchanged. It moves the 257 north capture pins
60 um east, sets the 470 ps budgets and rebuffers the moved pins, with
the clock tree held. The spares count among the base's instances.

17.6 Results
------------

The tapeout revision meets every target of the base and the ECO, and the
locked goals of release 1.4. The following table sets its figures against
release 1.0's, from the sign-off runs ``tape2r`` and ``teco2r`` and the
project's own checks on the same layouts (run ``tape2``), and from runs
``power10`` and ``rel13`` for release 1.0.

=================================  ====================  ====================
Figure                             Base, 1.0 / 1.4       ECO, 1.0 / 1.4
=================================  ====================  ====================
Block power at SS (``power_mw``)   161.34 / 156.27 mW    161.77 / 156.71 mW
Cells' power, target               22.27 / 17.23 mW,     22.70 / 17.67 mW,
                                   at most 18.48         at most 18.84
Clock tree buffers and gates       4.34 / 3.83 mW        4.34 / 3.83 mW
Flops                              12.74 / 9.41 mW       12.74 / 9.41 mW
Logic and other buffers            4.55 / 3.79 mW        4.98 / 4.23 mW
Hold buffers                       0.64 / 0.20 mW        0.64 / 0.20 mW
Leakage of the cells               0.91 / 0.61 mW        0.91 / 0.61 mW
Hold buffers, count                7,360 / 5,391         7,365 / 5,391
Spare cells                        none / 1,476 in 75    none / the base's
                                   clusters
Synthesized cells                  44,407 / 42,544       the base's
Cell area                          9,624.4 / 9,637.2     9,643.5 / 9,655.9
                                   um2                   um2
Starting utilization with scan     52.10 / 51.67%        the base's
SLVT share of logic cells          6.87 / 1.55%          the base's
Setup slack at SS, func            +35.00 / +15.30 ps    +14.93 / +8.70 ps
Hold slack at FF, func             +7.36 / +6.46 ps      +7.43 / +6.30 ps
``scan_en`` in shift, setup /      not timed /           not timed /
hold                               +6323.2 / +39.9 ps    +6324.8 / +39.7 ps
Skew at the registers (sign-off)   35.0 / 56.1 ps        35.0 / 56.1 ps
Static IR drop, VDD / VSS          1.14 / 1.59%, both    1.14 / 1.59%, both
ECO cells added and moved          \-                    262 and 0 / 257 and 0
=================================  ====================  ====================

The memory wrappers save most of the cells' power: the flops draw 3.33 mW
less and the clock tree 0.51 mW less, and the threshold stage takes the
logic's leakage from 0.47 to 0.16 mW. The memories' figure hardly moves (139.07 to
139.04 mW), since the views charge every clock edge whatever the enable.
The worst setup paths are the column engine's twiddle stage in the base
and ``defect_ready`` into the record queue's occupancy count in the ECO,
under the 470 ps budget, where the queue's gates are clocked earlier than
in release 1.0.

18. Square derivative
=====================

The derivative ``sfd_sq`` is the tapeout revision's 1.06 GHz base
(section 17) laid out in a square outline, for a second inspection ASIC
that places its detector channels in square slots. Its function and
netlist are the base's. Its floorplan, pins, power grid, clock tree,
scan chains and spares are designed anew for the square.

18.1 Scope
----------

The following table sets the derivative's inputs against the tapeout
base's.

===============  =====================================  ================================================
Item             Tapeout base (``sfd``)                 Square derivative (``sfd_sq``)
===============  =====================================  ================================================
RTL              ``rtl/``                               the same files, unchanged
Description      ``design.json``, define                the same
                 ``SFD_GATED_WRAPPERS``
Constraints      ``func.sdc``, ``shift_tapeout.sdc``    the same
Layout settings  ``flow/tapeout.tcl``                   ``flow/square.tcl``, over ``flow/tapeout.tcl``
Outline, pins    release 1.0's die (263.52 x 131.76     a square sized at 52%, pins by interface
                 um) and pins, from its abstract
Sign-off         ``signoff/sfd.toml``                   ``signoff/sfd_sq.toml``
ECO revision     ``sfd_eco``                            none
===============  =====================================  ================================================

Ports, clocks, modes, port budgets, the testbench and the targets are
the base's. A second synthesis of the derivative's description must give
the base's netlist byte for byte (``make square-check-square-netlist``).
Chains, hold repair and ``scan_en`` follow section 17.3, and spares the
rule of section 16.7 with the count that the square gives. The capture span move belongs to the first chip's
top, so there is no ECO revision or provision. The ECO shift and the
north keep-out are zero, the spare rule has no north-band exclusion, and
the threshold stage judges slack on ``constraints/func.sdc``.

The targets are listed below. Skew, SLVT share, outline and the cells'
power (``scripts/cells_power.py``) are measured by the project's own
checks. The die, the throughput and the block power are locked goals.

=========================================  ===========================================================
Target                                     Required
=========================================  ===========================================================
Setup at SS with OCV, func and shift       at least 0 at 943 ps, uncertainty 30 ps (clk_core), 35 ps
                                           (clk_pix)
Hold at FF, both modes                     at least 0, uncertainty 8 ps
Port budgets                               pixel 560 ps, defect and capture 380 ps, 3 ns in shift
Skew per domain                            at most 80 ps
SLVT share                                 at most 25% of the cells
Outline                                    square, starting utilization 52 +/- 0.5% of the core
Die (locked goal)                          33,850 to 35,180 um2
Routing, DRC, LVS, antennas                M1 to M7, no violation
Static IR drop                             at most 3% per rail, 3 mW per 256x64, 2 mW per other memory
``scan_en`` in shift                       timed, slack at least 0
Throughput (locked goal)                   at most 2,048 cycles per tile
Block power at SS, workload (locked goal)  at most 158.0 mW
Cells' power                               at most 18.48 mW
=========================================  ===========================================================

18.2 Outline
------------

The die is sized from the count that the floorplan check divides by the
core area: the standard cells, each plain flop at the area of the scan
flop that replaces it, and the memories. The derivation follows, with
the figures of the floorplan's log.

====================  ===============================  ===============================
Step                  Derivation                       Value
====================  ===============================  ===============================
Cells with scan       flops at their scan flop's area  8,621.2 um2
Memories              20 macros                        8,880.1 um2
Count                 sum                              17,501.4 um2
Core needed           17,501.4 / 0.52                  33,656.5 um2
Square core side      sqrt(33,656.5)                   183.457 um
Core height           679 rows of 0.270 um             183.330 um
Core width            3,395 sites of 0.054 um          183.330 um
Die                   core plus 1.080 um on each side  185.490 x 185.490 um, 34,406.5 um2
Starting utilization  17,501.4 / 33,609.9              52.07% of the core
====================  ===============================  ===============================

The core side is rounded to the nearest whole row. The flow's die
formula for 2:1, H = (6m + sqrt(4m^2 + 8A)) / 4 with core area A and
margin m, takes the square case H = sqrt(A) + 2m at an aspect ratio of
1.0, which no released level sets. The die goal's bounds of 33,850 and
35,180 um2 correspond to about 52.9% and 50.9% of their cores. The
floorplan check holds die and core to a square within one row pitch.

18.3 Floorplan by region
------------------------

Data flows from west to east in three bands, whose widths are set from
each unit's measured area at one common density of 52%. The areas come
from the tapeout base's netlist, with every plain flop at the area of
its scan flop. The tracker and the record queue, band 4 of the 2:1
floorplan, join band 3.

====  ===================  ============  ========  =========  ===============
Band  Unit                 Cells with    Memories  Width at   Span
                           scan um2      um2       52% um     x um
====  ===================  ============  ========  =========  ===============
1     ``u_pixel_in``       539.6
      ``u_config``         431.1
      ``u_reset``          4.2
      ``u_strip``          549.0         5,617.9
      Band 1               1,523.9       5,617.9   74.92      1.08 to 75.97
2     ``u_capture``        198.6
      ``u_row``            1,514.7
      ``u_detector``       748.5
      ``u_sequencer``      290.5
      Band 2               2,752.4       0.0       28.87      75.97 to 104.84
3     ``u_transpose_a``    406.7         1,123.6
      ``u_transpose_b``    407.1         1,123.6
      ``u_column``         2,371.3
      ``u_tracker``        679.3         912.9
      ``u_queue``          461.2         102.1
      Band 3               4,325.5       3,262.2   79.59      104.84 to 184.41
\-    top module           19.4
====  ===================  ============  ========  =========  ===============

A band's width at 52% is its area divided by 0.52 and by the core height
of 183.330 um. The bands share the core width in proportion to their
areas, which puts each span within 0.05 um of that width, and the top
module's cells belong to no band. The pixel input and configuration
logic keep a strip of rows by the west pins, and the column engine lies
between the transposes.

The capture span starts at 0.345 of the die width and runs from x 63.99
to 113.99 um (50 um), free of memories and their halos over the full
height. Its first stage is placed in the 5 um of rows by the south edge
and its second in the 5 um by the north edge, with the row engine and
the detector in the rows between. Placement is not fenced by band, so
the span overlaps bands 1 to 3.

18.4 Macros and pin channels
----------------------------

Every memory stands upright in a facing pair, with its pins towards the
logic channel that it shares with its partner, and keeps a 2.0 um halo.
The memories measure 16.72 x 42.0 um (fakeram_256x64), 8.36 x 33.6 um
(fakeregfile_128x64), 8.36 x 42.0 um (fakeram7_256x32) and 6.08 x 16.8 um
(fakeregfile_32x46). In rows along the south and north edges, as in the
2:1 die, the strip pairs, the capture span and the transpose pairs would
need about 209 um of each edge against 183.3 um, so the square uses its
height:

- The strip buffer is two stacks of two facing pairs, 15.0 um in from
  the west core edge by the south-west and north-west corners.
- Transposes A (south) and B (north) are two facing pairs each, side by
  side and flush with the east core edge.
- The tracker pair stands 37.0 um above the south core edge and the mask
  and queue pair 37.0 um below the north core edge, both flush east, so
  that the 3.4 um gaps to the transposes lie within the halos. A single
  row there could not hold a spare cluster. The 33.7 um of rows between
  the tracker and the mask hold the record queue's logic.

The placement, read from the floorplan's log, is listed below by pair.
The first macro of a pair is MY and the second R0, x and y give the
lower-left corners, and a channel runs over the common height of its
pair.

=========================  ==================  ======  ======  =======  ================  =====
Pair                       Master              MY x    R0 x    y        Channel x         Width
                                               um      um      um       um                um
=========================  ==================  ======  ======  =======  ================  =====
Strip banks 0 and 1        fakeram_256x64      16.09   43.85   1.10     32.81 to 43.85    11.0
Strip banks 2 and 3        fakeram_256x64      16.09   43.85   43.25    32.81 to 43.85    11.0
Strip banks 6 and 7        fakeram_256x64      16.09   43.85   100.22   32.81 to 43.85    11.0
Strip banks 4 and 5        fakeram_256x64      16.09   43.85   142.37   32.81 to 43.85    11.0
Transpose A, banks 0, 1    fakeregfile_128x64  122.85  145.21  1.10     131.21 to 145.21  14.0
Transpose A, banks 2, 3    fakeregfile_128x64  153.63  175.99  1.10     161.99 to 175.99  14.0
Transpose B, banks 0, 1    fakeregfile_128x64  122.85  145.21  150.77   131.21 to 145.21  14.0
Transpose B, banks 2, 3    fakeregfile_128x64  153.63  175.99  150.77   161.99 to 175.99  14.0
Tracker averages 0 and 1   fakeregfile_128x64  153.68  176.04  38.11    162.04 to 176.04  14.0
Mask and record queue      fakeram7_256x32,    157.95  178.31  105.41,  166.31 to 178.31  12.0
                           fakeregfile_32x46                   130.61
=========================  ==================  ======  ======  =======  ================  =====

18.5 Pins
---------

Pins stand on every fourth track of their edge's layer, 0.192 um apart.
No pin stands in front of a memory that lies within 2.0 um of the edge,
nor within 2.0 um beyond its ends. Each group takes the run of free
slots nearest its centre, given as a share of the edge. The positions below are pin centres along the edge, read
from the floorplan's DEF.

==========================================  =====  =====  ====  =====================  ==========
Interface                                   Edge   Layer  Pins  Span um                Centre
==========================================  =====  =====  ====  =====================  ==========
Pixel stream, clk_pix, rst_pix_n, chain 15  west   M4     72    y 85.836 to 99.468     0.50
Defect stream, ``scan_en``                  east   M4     67    y 82.572 to 95.628     0.48
Scan chains 0 to 14                         east   M4     30    y 73.740 to 128.460    by chain
clk_core, rst_core_n                        south  M5     2     x 114.060, 114.252     0.615
Capture in (``cap_in_*``)                   south  M5     257   x 64.140 to 113.292    from 0.345
Capture out (``cap_out_*``)                 north  M5     257   x 64.140 to 113.292    from 0.345
==========================================  =====  =====  ====  =====================  ==========

The east edge is free of memories only between y 73.7 and 128.6 um. The
chains are placed first, each in the free slots nearest the middle of
its stripe of rows, so chains 0 to 5 and 10 to 14 crowd the ends of that
range. The defect group is centred at 89.04 um, between the tracker pair
(top at 71.71 um) and the mask pair (bottom at 105.41 um), and chain 7's
pins (y 92.556 and 92.748 um) stand among its pins. Bit i of the capture
bus has the same x on both edges, the data bits from 64.140 to
113.100 um and the valid bits at 113.292 um. clk_core and rst_core_n
stand between the capture span and transpose A (x 122.85 um). The supply
pins are the M7 straps.

18.6 Distances
--------------

The capture bus crosses the die's height between its two stages, 185.49
um in the square against 131.76 um in the 2:1 die. The west-to-east
paths are shorter, since the die width falls from 263.52 to 185.49 um,
by about 30%. The RTL is unchanged, so the unit boundaries are the
base's. The buses below run between bands and can span 80 um or more in
the square. As read from the RTL, each leaves a register at one end and
reaches a register at the other, as section 11 requires.

=================================  ===================  ==============================================
Bus                                Launched in          Captured in, through
=================================  ===================  ==============================================
Strip read request                 row engine           strip wrappers' registers, the bank select
Strip read data                    strip buffer         row engine's ``beat_q``, its shift select
Transpose requests and write data  row, column engines  transposes' port registers
Transpose read data (``rd_data``)  transposes           engines' ``in_re_q``, ``in_im_q``, input select
Residuals (``res_*``)              row engine           detector's input registers
Records (``push_*``)               detector             record queue's registers, the acceptance test
=================================  ===================  ==============================================

At the record queue ``push_valid`` passes the acceptance test against
the occupancy count before it reaches the gates' enables, so that path
carries the test over the distance from the detector to the east edge.
The capture bus keeps exactly its two stages, one by each edge.

18.7 Power grid
---------------

The grid is the tapeout base's (``flow/settings.tcl``). VDD and VSS run
as M1 and M2 rails 0.018 um wide along the rows and as the straps below,
of which the M7 straps are the block's supply pins.

====================  ==========  =====  =======  =====  ======
Straps                Direction   Width  Spacing  Pitch  Offset
                                  um     um       um     um
====================  ==========  =====  =======  =====  ======
M5                    vertical    0.120  0.072    5.4    0.300
M6                    horizontal  0.288  0.096    5.4    0.513
M7, supply pins       vertical    0.544  0.544    10.8   8.0
M5 over each memory   vertical    0.216  0.072    1.35   0.6
====================  ==========  =====  =======  =====  ======

A VDD and a VSS strap of M7 must stand wholly over every memory, the
ones narrower than the 10.8 um pitch included, so that its current
reaches the supply pins without running along M6. In run 005 the record
queue's register file, with no M7 pair above it, drew a drop of 7.11% on
VDD. The floorplan check holds every memory to this rule. The static
drop must stay within 3% per rail at SS, with the memory power of
section 13.

18.8 Clock tree
---------------

Each domain has one tree from its pin, with a skew of at most 80 ps at
the registers. In the tapeout base the 51 wrapper gates of section 17.2
raised the skew at sign-off from 35.0 to 56.1 ps (section 17.6). The
derivative builds its trees in four steps:

1. The 31 clock pins of the 20 memories are taken off the clock nets.
2. Each of the 307 clock gates (ICG cells, 51 of them the memory
   wrappers') is moved to the centre of the clock pins that it drives,
   and the placement is legalized, so that its branch starts by its
   registers.
3. The builder makes one tree per domain with the base's skew and slew
   targets, and clusters at most 15 sinks within 30 um.
4. Each memory's clock pins rejoin the tree through a BUFx12f buffer of
   their own, fed from the input of the nearest leaf driver. Each such
   buffer hangs from a tree net that feeds no other memory's buffer.

Skew, insertion delay and hold buffers are set against the tapeout
base's in section 18.9.

18.9 Results
------------

The derivative's figures, set against the tapeout base's, are taken from
its sign-off run and from the project's own checks on the same layout.
The figures below come from the sign-off runs ``sq2r`` and ``tape2r``
and from the project's own checks on the layouts ``sq2`` and ``tape2``
(run 022).

==================================  ====================  ====================
Figure                              Tapeout base          Square derivative
==================================  ====================  ====================
Die                                 263.52 x 131.76 um    185.49 x 185.49 um
Starting utilization of the core    51.67%                52.07%
Setup at SS, func                   +15.30 ps             +16.18 ps
Hold at FF, func                    +6.46 ps              +7.65 ps
Skew at sign-off, registers         56.1 ps               42.5 ps
Skew clk_core / clk_pix, own check  66.2 / 17.7 ps        49.5 / 21.5 ps
Mean clk_core insertion at SS       244.0 ps              244.4 ps
Hold buffers                        5,391                 5,058
Spare clusters and cells            57 + 18, 1,476        57 + 20, 1,488
SLVT share                          1.55%                 1.95%
Block power at SS, workload         156.27 mW             156.28 mW
Cells' power                        17.23 mW              17.23 mW
Static drop VDD / VSS               1.14 / 1.59%          1.36 / 1.09%
==================================  ====================  ====================

The derivative passes every target of section 18.1. The defect stream
has +24.6 ps of setup at SS against +98.6 ps in the tapeout base, since
the moved gates clock the record queue's buffers 94.8 ps before the mean
arrival from which the budget counts.

19. Wide strip memory derivative
================================

The derivative ``sfd_wide`` is the tapeout revision's 1.06 GHz base
(section 17) with its strip buffer held in four 256x128 macros
(fakeram_256x128, 16.72 x 84.0 um) instead of eight 256x64. A 256x128
holds the bits of two 256x64 in the same area, with the same read timing
(218 ps from the clock) and the same leakage, so the channel holds 16
memories instead of 20. It drops into the tapeout base's slot in the same
top, and the top's capture move is still open, so it has an ECO revision,
``sfd_wide_eco``, made by the released ECO script as ``sfd_eco`` is made
from the tapeout base.

19.1 Scope
----------

The following table sets the derivative's inputs against the tapeout
base's.

===============  =====================================  ================================================
Item             Tapeout base (``sfd``, ``sfd_eco``)    Wide derivative (``sfd_wide``, ``sfd_wide_eco``)
===============  =====================================  ================================================
RTL              ``rtl/``, 20 memories                  the same files, with the branch
                                                        ``SFD_WIDE_STRIP`` of the strip buffer and the
                                                        wrapper ``sfd_sram_256x128``
Description      ``design.json``, define                ``design_wide.json``, defines
                 ``SFD_GATED_WRAPPERS``                 ``SFD_GATED_WRAPPERS`` and ``SFD_WIDE_STRIP``
Constraints      ``func.sdc``, ``shift_tapeout.sdc``,   the same
                 ``eco/func.sdc``
Layout settings  ``flow/tapeout.tcl``                   ``flow/wide.tcl``, over ``flow/tapeout.tcl``
Outline, pins    release 1.0's die (263.52 x 131.76     the same, from release 1.0's abstract
                 um), pins and straps
Sign-off         ``signoff/sfd.toml``,                  ``signoff/sfd_wide.toml``,
                 ``signoff/sfd_eco.toml``               ``signoff/sfd_wide_eco.toml``
===============  =====================================  ================================================

The requirements list 20 memories with eight 256x64 in the strip buffer.
The derivative departs from that list by design: the channel ``sfd`` and
its ECO keep it and stay as released, and the derivative's own list is
given in section 19.2. For the drop analysis each 256x128 is taken at
6 mW, the 3 mW of each 256x64 that it replaces, which is stricter than
the 2 mW that the requirements give any memory other than a 256x64. The
project's checks that count memories take the count of each level.

Ports, clocks, modes, port budgets, the testbench, the throughput and the
targets are the tapeout base's. The define ``SFD_WIDE_STRIP`` is set only
by ``design_wide.json`` and reaches synthesis, the equivalence reference,
the four-state and scan simulations and the stage stamps. The tapeout
base's and the grade's netlists do not change. The targets are listed
below. Skew, SLVT share, outline, ECO limits and the cells' power are
measured by the project's own checks, and the die, the throughput and the
block power are locked goals.

=========================================  ====================================  ====================
Target                                     Base                                  ECO revision
=========================================  ====================================  ====================
Setup at SS with OCV, func and shift       at least 0 at 943 ps, uncertainty     the same
                                           30 ps (clk_core), 35 ps (clk_pix)
Hold at FF, both modes                     at least 0, uncertainty 8 ps          the same
Port budgets                               pixel 560 ps, defect and capture      defect and capture
                                           380 ps, 3 ns in shift                 470 ps
Skew per domain                            at most 80 ps                         the same, clock cells
                                                                                 as in the base
SLVT share                                 at most 25% of the cells              the same
Outline                                    release 1.0's die, starting           the same
                                           utilization 52 +/- 0.5% of the core
Routing, DRC, LVS, antennas                M1 to M7, no violation                the same
Static IR drop                             at most 3% per rail, 6 mW per         the same
                                           256x128, 2 mW per other memory
``scan_en`` in shift                       timed, slack at least 0               the same
ECO limits                                 \-                                    at most 2% of
                                                                                 instances added or
                                                                                 moved
Throughput (locked goal)                   at most 2,048 cycles per tile         the same
Block power at SS, workload (locked goal)  at most 150.0 mW                      at most 150.0 mW
Cells' power                               at most 18.48 mW                      at most 18.84 mW
=========================================  ====================================  ====================

19.2 Memories and strip map
---------------------------

The derivative's 16 memories are listed below.

=====================  =====  ==================  ==================  ==================
Use                    Count  Macro               Wrapper             Ports
=====================  =====  ==================  ==================  ==================
Strip buffer           4      fakeram_256x128     sfd_sram_256x128    one read/write
Transpose A and B      8      fakeregfile_128x64  sfd_rf_128x64       one read, one write
Tracker averages       2      fakeregfile_128x64  sfd_rf_128x64       one read, one write
Spectral mask          1      fakeram7_256x32     sfd_sram_256x32     one read/write
Record queue           1      fakeregfile_32x46   sfd_rf_32x46        one read, one write
=====================  =====  ==================  ==================  ==================

``sfd_sram_256x128`` is ``sfd_sram_256x64`` at 128 bits: request, write
enable and ``read_q`` on the free clock, the address and write data
registers behind one gate that opens with a request, and the read-data
register behind one that opens with ``read_q``. A read requested in cycle
``t`` returns its word in cycle ``t + 3`` and holds it until the next read
of that macro returns.

Strip line ``L`` lies in bank ``L mod 4`` at word ``16 ((L / 4) mod 16) + b / 2``
for beat ``b``. A word holds the eight pixels of beats ``2k`` (bits 63:0)
and ``2k + 1`` (bits 127:64) of one line. A line is 32 beats, so a word
never spans two lines.

The macro has no write mask, so a word is written whole. A beat leaves
the two-entry beat buffer in exactly the cycles in which the base writes
it: when the buffer holds a beat, no read is requested, the ring is not
full and no swath reset is asserted. An even beat is then staged in a
64-bit register and takes no macro cycle. An odd beat is written with the
staged beat as one word. The derivative therefore accepts beats in the
same cycles as the base, and ``lines_ahead`` counts a line when its last
word is written, as before. That count holds the complete lines beyond
the first line of the oldest tile row still to be read. It falls by 24
when the row engine releases a tile row, returns to 0 on either reset,
and holds the writes while it is 64. The cases at the edges are listed
below.

========================================  ==================================================
Case                                      Outcome
========================================  ==================================================
Swath reset with an even beat staged      the staged beat is discarded and the beat buffer
                                          is emptied. The write position returns to beat 0
                                          of line 0, so the next beat taken is staged over
                                          it. The part line was never counted, so no read
                                          reaches it. Reads of the tile row in progress go
                                          on.
Core reset with an even beat staged       the same, and the read pipeline is cleared
Back-pressure with the beat buffer full   the staged beat waits, for as many cycles as
                                          reads or a full ring hold the writes. The odd beat
                                          at the buffer's head is written with it at the
                                          next write cycle.
Read requested when the odd beat is due   the read takes the cycle and the word is written
                                          at the next cycle without a read
Ring wrap                                 line 63 is followed by line 0 in bank 0 at word 0
========================================  ==================================================

19.3 Read return
----------------

The row engine's read interface (``strip_rd_req``, ``strip_rd_slot``,
``strip_rd_beat``, ``strip_rd_data``) and its latency of four cycles do
not change, so the row engine, the sequencer's offsets (section 9.1) and
the schedule are the base's. The row engine requests the eight beats of
a tile row in order, one every four cycles, and a tile column starts at a
multiple of six beats, so each row's requests start at an even beat.

The buffer relies on that order. An even request reads the macro word.
Its lower half is selected into ``strip_rd_data`` four cycles later. The
odd request that follows takes no macro cycle, and its data is the upper
half of the same word, selected four cycles later from the wrapper's
read-data register, which holds the word because no other read of that
macro returns in between. Reads therefore use a macro in at most one
cycle in eight.

Rule: every odd request comes exactly four cycles after an even request
of the same line and the beat below it, with no request between them. An
assertion in ``sfd_strip_buffer`` checks the rule in every simulation of
the RTL, and a planted out-of-order request in the strip buffer's unit
bench shows it firing.

19.4 Power by group
-------------------

The table below predicts the block's power at SS on the workload before
the layout, from the tapeout base's figures (section 17.6). Each view of
a 256x64 or a 256x128 charges 1.345 pJ at every clock edge whatever the
width, and leaks 0.129 mW, so a strip macro's view draws about 2.98 mW on
the workload (section 17.1) in either width. The saving of 11.9 mW is a
figure of the views, not of a compiled macro.

==============================  ===============  ================  ==========================================
Group                           Tapeout base mW  Derivative mW     Derivation
==============================  ===============  ================  ==========================================
Memory views, strip buffer      23.84            11.92             8 x 2.98 and 4 x 2.98, estimate of the
                                                                   views
Memory views, other memories    67.23            67.23             unchanged
Memories, assumed               48.00            48.00             4 x 6 mW replaces 8 x 3 mW
Cells                           17.23            17.2              as many data and read-data flops (512
                                                                   each), half the address flops, 64
                                                                   staging flops loaded once in two beats
Block                           156.27           144.4             against the goal of at most 150.0 mW
==============================  ===============  ================  ==========================================

19.5 Floorplan of band 1
------------------------

Bands 2 to 4, the capture span (x 94.87 to 144.87 um), the north
keep-out, the pins, the die and the M7 straps are the tapeout base's. An
84 um memory with its halos takes 88 of the core's 129.6 um, so band 1
holds the four memories as two facing pairs back to back in one row
along the south edge, where the base's south strip row stands. Flush
with the core edge, the westmost memory's M1 to M4 obstruction would
stand 1.08 um from the die edge in front of the 72 west pins
(y 59.15 to 72.78 um), against the 2.0 um of section 18.5. The row
therefore starts 51 sites (2.754 um) in from the core's west edge, as
far as the capture span allows. The regions of band 1 are listed below,
with x and y of the lower-left and upper-right corners.

==========================================  =======================  ============================================
Region                                      x, y um                  Contents
==========================================  =======================  ============================================
Banks 0 (MY) and 1 (R0)                     3.83 to 48.27,           pins facing into the channel between them
                                            1.10 to 85.10
Channel of banks 0 and 1                    20.55 to 31.55,          wrapper registers of banks 0 and 1
                                            1.10 to 85.10
Banks 2 (MY) and 3 (R0)                     48.38 to 92.82,          pins facing into the channel between them
                                            1.10 to 85.10
Channel of banks 2 and 3                    65.10 to 76.10,          wrapper registers of banks 2 and 3
                                            1.10 to 85.10
Rows above the row                          1.08 to 94.87,           pixel input, configuration, staging,
                                            87.10 to 130.68          read multiplexer, write control
West strip beside the row                   1.08 to 3.83,            blocked, no cells
                                            1.08 to 87.10
==========================================  =======================  ============================================

The west pins leave on M4 with 3.83 um before the westmost memory's
obstruction, 79 tracks of M5 (72 free of the grid's straps, run 024),
and reach the rows above the row on M5 and M6 across that memory, which
obstructs M1 to M4 only. The floorplan check holds every west pin clear
of memory obstructions by 2.0 um in front of it, before placement. At placement the free M5 and M6 tracks over the
westmost memory are counted, and global route's congestion map and the
layout picture are read before detailed routing. The alternative, one
pair flush with the south edge and the other flush with the north edge
beside it, is judged at placement by the same figures and the strip's
wire length, and both are kept in the run record.

The row engine stands in the capture span's rows, so read data travels
up to about 120 um from a strip memory. Each memory's read data is
registered in its pin channel and the read multiplexer's register is
placed by the rows above the row, as section 11 requires.

Grid: release 1.0's rails, straps and M7 supply pins. Each 256x128 is
wider than the 10.8 um M7 pitch, so a VDD and a VSS strap stand wholly
over it wherever it lies. The mask memory, which stands under a VDD strap
alone in the tapeout base, moves west with the queue memory until a pair
stands over it. The floorplan check holds the derivative to 16 memories,
52 +/- 0.5% of the core, the west pins clear of memories and an M7 pair over
every memory, and the released levels' checks keep their verdicts.

Clock tree: one tree per domain. The settings start from the square
derivative's (gates at the centre of their registers, memory buffers on
nets of their own, clusters of 15 sinks within 30 um) and are judged at
the tree stage on the ECO revision's constraints too, since the ECO
revision freezes this tree. The record queue's gates must not run early
of the mean register arrival, since the tapeout ECO's worst path
(``defect_ready`` into the queue at 470 ps) has +8.70 ps.

ECO provision: the north keep-out over the base and moved capture spans,
the second stage by the north pins and the spare rule's north-band
exclusion are the tapeout base's, so the released ECO script applies
unchanged.

19.6 Results
------------

Both revisions meet every target of section 19.1. The figures below come
from the sign-off runs ``wide3r`` and ``weco3r`` and the project's own
checks on the layouts ``wide3`` and ``wide3-eco`` (run 024), set against
the tapeout revision's runs ``tape2r`` and ``teco2r``.

==================================  =======================  =======================
Figure                              Tapeout base / ECO       Wide base / ECO
==================================  =======================  =======================
Memories                            20                       16
Starting utilization of the core    51.67%                   51.59%
Setup at SS, func                   +15.30 / +8.70 ps        +15.24 / +11.58 ps
Hold at FF, func                    +6.46 / +6.30 ps         +8.67 / +8.40 ps
``scan_en`` in shift, setup / hold  +6323.2 / +39.9 ps       +6245.8 / +19.8 ps
Skew at sign-off, registers         56.1 ps                  41.5 ps
Skew clk_core / clk_pix, own check  66.2 / 17.7 ps           50.3 / 12.7 ps
Hold buffers                        5,391                    4,293
Spare clusters and cells            57 + 18, 1,476           60 + 15, 1,530
SLVT share                          1.55%                    4.52%
Static drop VDD / VSS               1.14 / 1.59%             1.17 / 1.40%
Memories' views (estimate)          91.04 mW                 79.12 mW
Block power at SS, workload         156.27 / 156.71 mW       144.23 / 144.67 mW
Cells' power                        17.23 / 17.67 mW         17.11 / 17.55 mW
ECO cells added and moved           257 and 0                259 and 0
==================================  =======================  =======================

The memories' views came out 11.92 mW below the tapeout base's, as
section 19.4 predicted, and the block draws 144.23 mW against the
predicted 144.4 mW. The layout repairs to the ECO revision's budgets,
which leaves ``defect_ready`` into the record queue at +33.1 ps under
470 ps in the ECO revision, against +8.70 ps in the tapeout ECO. The read
register of the strip stands in the rows above the memory row, since
with it in a pin channel the read data of the far banks crossed the near
ones and the global route overflowed.
