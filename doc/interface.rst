.. ==================================================================
.. interface.rst : ports, registers and records of the SFD channel
.. ==================================================================

=====================================
JIRD-SFD interface specification
=====================================

1. Ports
========

The ports of ``sfd_top`` are listed below, grouped by interface. Budgets
count from the mean clock arrival at the registers, with a minimum delay of
zero. Drivers are BUFx2_ASAP7_75t_R and loads 10 fF.

=================  =====  =====  =====  ========  ===========================
Port               Dir    Bits   Edge   Clock     Budget (base, ECO)
=================  =====  =====  =====  ========  ===========================
clk_core           in     1      south
rst_core_n         in     1      south            asynchronous
clk_pix            in     1      west
rst_pix_n          in     1      west             asynchronous
pixel_data         in     64     west   clk_pix   input 560 ps, 560 ps
pixel_cfg          in     1      west   clk_pix   input 560 ps, 560 ps
pixel_last         in     1      west   clk_pix   input 560 ps, 560 ps
pixel_valid        in     1      west   clk_pix   input 560 ps, 560 ps
pixel_ready        out    1      west   clk_pix   output 560 ps, 560 ps
defect_data        out    64     east   clk_core  output 380 ps, 470 ps
defect_valid       out    1      east   clk_core  output 380 ps, 470 ps
defect_ready       in     1      east   clk_core  input 380 ps, 470 ps
cap_in_data        in     256    south  clk_core  input 380 ps, 470 ps
cap_in_valid       in     1      south  clk_core  input 380 ps, 470 ps
cap_out_data       out    256    north  clk_core  output 380 ps, 470 ps
cap_out_valid      out    1      north  clk_core  output 380 ps, 470 ps
scan_en            in     1      east   both      shift: 3.0 ns
scan_in            in     16     east   both      shift: 3.0 ns
scan_out           out    16     east   both      shift: 3.0 ns
=================  =====  =====  =====  ========  ===========================

Bit 15 of ``scan_in`` and ``scan_out`` is the clk_pix chain and lies on the
west edge. In the ECO revision the north span of ``cap_out_*`` moves 60 um
east. All other pins stay where they are.

2. Streams
==========

2.1 Pixel and configuration stream
----------------------------------

A beat is transferred at a rising edge of clk_pix where ``pixel_valid`` and
``pixel_ready`` are both high. Only the values at the transfer edge count,
so the source may also lower ``pixel_valid`` or change the beat before the
transfer. A pixel beat (``pixel_cfg`` low) carries four 16-bit unsigned
pixels, the leftmost in bits 15:0. ``pixel_last`` marks the 32nd and last
beat of a line. A configuration beat (``pixel_cfg`` high)
carries a write, with the register address in bits 7:0 and the value in bits
63:32. Bits 31:8 and ``pixel_last`` are ignored. A configuration beat may come
between any two pixel beats.

``pixel_ready`` is low while either domain is in reset (section 6), during the
core's initialization pass, while the end of a swath is being processed
after a pixel reset, while the FIFO is full, and while a write for a fourth
pending tile row waits. The sustained input rate is 0.300 pixels per clk_core
cycle.

2.2 Defect stream
-----------------

A word is transferred at a rising edge of clk_core where ``defect_valid`` and
``defect_ready`` are both high. ``defect_data`` and ``defect_valid`` come from
flops. Once ``defect_valid`` is high it stays high and ``defect_data`` stays
stable until the transfer, except that a core reset withdraws the word
(section 6). The receiver may hold ``defect_ready`` low for any time. The
channel never stalls on it: records beyond the queue's capacity are dropped
and counted.

2.3 Capture bus
---------------

``cap_out_data`` and ``cap_out_valid`` equal ``cap_in_data`` and ``cap_in_valid``
of two clk_core edges before, in every cycle, reset or not. There is no
handshake.

3. Record word
==============

Every word of the defect stream is a record with a header, as below.

=======  =====  =============================================================
Bits     Name   Meaning
=======  =====  =============================================================
63:62    kind   0 defect, 1 status, 2 residual (3 is never sent)
61:59    col    tile column, 0 to 4
58:46    row    tile-row count in the swath, from 0 (wraps at 8,192)
45:0     body   record body, by kind
=======  =====  =============================================================

The defect record body gives the cluster within the window, whose
coordinates run 0 to 23 (swath pixel ``24 col + 4 + x``, line
``24 row + 4 + y``).

=======  ======  ===================================================
Bits     Name    Meaning
=======  ======  ===================================================
45:41    x_min   leftmost column
40:36    x_max   rightmost column
35:31    y_min   top line
30:26    y_max   bottom line
25:16    count   pixels in the cluster, 1 to 576
15:0     peak    largest ``|res|`` in the cluster
=======  ======  ===================================================

The status record body follows every valid tile's defect records.

=======  =========  =====================================================
Bits     Name       Meaning
=======  =========  =====================================================
45:36    hits       hit count of the tile, 0 to 576
35:20    threshold  the threshold that the tile's own step gives (section
                    5.1 of the specification), also where a written
                    threshold replaces that step for the next tile
19:4     drops      records dropped since the previous status record was
                    accepted into the queue, saturating at 65,535
3        overflow   a hit of the tile found no free cluster label
2        clamp_max  the step was limited by ``THR_MAX`` (section 5.1 of
                    the specification)
1        clamp_min  the step was limited by ``THR_MIN``
0        0
=======  =========  =====================================================

The clamp flags are carried by the 1.20 GHz grade's metal-only revision
alone (release 1.3). The 1.06 GHz base and its ECO revision, and the
1.20 GHz grade as released in 1.2, send bits 2:1 as 0.

The residual record body carries two window pixels in diagnostic mode.

=======  ======  ===================================================
Bits     Name    Meaning
=======  ======  ===================================================
45:41    y       window line
40:36    x       window column of the first pixel, even
35:20    res0    ``res(y, x)``, sign-extended to 16 bits
19:4     res1    ``res(y, x+1)``, sign-extended to 16 bits
3:0      0
=======  ======  ===================================================

4. Configuration registers
==========================

The registers are written by configuration beats and cannot be read. A
write to an address not listed is ignored. Each write takes effect for the
tiles of the tile row it is tagged with, and all later ones (section 7 of the
specification). Bits above a register's width are ignored.

=======  ===============  =====  ========  ==================================================
Address  Name             Bits   Reset     Meaning
=======  ===============  =====  ========  ==================================================
0x00     CONTROL          2      0x1       bit 0 ``LEARN`` (1 learn, 0 hold), bit 1 ``DIAG``
0x01     LEARN_SHIFT      4      4         leaky average shift, 0 to 15
0x02     PEAK_RATIO       8      16        peak factor over the column floor, in quarters
0x03     PEAK_MIN         16     4         least peak average, in magnitude units
0x04     NOTCH_GAIN       16     0         gain of a peak bin, 32768 = 1
0x05     DC_GAIN          16     0         gain of bin (0,0)
0x06     NYQ_GAIN         16     32768     gain of bin (16,16)
0x07     HIT_LOW          10     0         threshold halves when hits are below
0x08     HIT_HIGH         10     64        threshold doubles when hits are above
0x09     THR_MIN          16     16        lower limit of stepping
0x0A     THR_MAX          16     16384     upper limit of stepping
0x0B     DIAG_SELECT      5      0         bit ``c`` selects tile column ``c`` for readout
0x10+c   THRESHOLD[c]     16     256       written threshold of tile column ``c``, c = 0..4
=======  ===============  =====  ========  ==================================================

5. Requests that meet
=====================

Wherever two requests can meet on one address or resource, the outcome is
fixed as below.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
Strip buffer: tile read and line write in    The read is served. The write waits, and the
one cycle                                    stream behind it waits.
Strip buffer: line write into a line of the  The write waits until the row has been read.
tile row still to be read
Mask word: gain read and rewrite in one      The read is served. The rewrite takes a later
cycle                                        free cycle of the same inverse slot.
Tracker field visited again while its        The later visit reads the youngest update in
update is in flight (1 to 15 cycles)         flight, so updates apply in visit order.
Tracker word: the two fields of one word in  Both updates apply; each sees the other.
adjacent cycles
Transpose word: read of the current tile     The read comes first, by at least one cycle.
and write of the next tile
Two writes to one register for one pending   The later value stands.
tile row
Written threshold and a threshold step on    The written value is used by the tiles of its
one tile column in one tile row              row. The step of the earlier tile is replaced,
                                             and stepping continues from the written value.
Write for a fourth pending tile row          It waits at the head of the stream; the oldest
                                             pending row then has its lines and begins.
Queue with one free place and a defect or    The record is dropped and counted.
residual record
Queue full and a status record               The status record is dropped, and its count
                                             carries to the next status record.
Cluster table full and a new cluster         The hit joins no cluster and sets the overflow
                                             flag. It still counts as a hit.
Core reset with a word offered on the        The word is withdrawn; ``defect_valid`` falls at
defect stream                                the first edge that sees the request.
Reset with a beat offered on the pixel       The beat is accepted if ``pixel_ready`` was still
stream                                       high at that edge, then discarded by the reset.
===========================================  ==================================================

6. Resets
=========

Both resets are asynchronous requests, synchronized in both domains by two
flops. Their effects are listed below; section 2 of the specification
gives the sequence.

======================  ==================================  ==================================
Effect                  ``rst_core_n`` alone                ``rst_pix_n`` alone
======================  ==================================  ==================================
``pixel_ready``         low until initialization ends       low until the swath has ended
Pixel FIFO              emptied                             emptied
Configuration           reset values                        kept, pending writes discarded
Stepped thresholds      reset values                        kept
Averages and mask       initialized (256 cycles)            kept
Tile pipeline           cleared                             completes the row in progress
Record queue, drops     emptied, cleared                    kept, records continue
Line and row counts     0                                   0 once the swath has ended
Mid-line input          discarded through ``pixel_last``    the sensor restarts its line
Capture pipe            not reset                           not reset
======================  ==================================  ==================================
