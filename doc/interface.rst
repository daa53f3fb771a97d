Interface
=========

Mazama-PDV checks one write channel's shot stream. It accepts shot records on the west edge, renders every shot into a 32 x 32 coverage tile of 1,024 nm pixels, compares each finished tile with a reference tile from the second west stream, and sends one result record per tile and one per field on the east edge. Registers are reached over APB4 in the ``pclk`` domain. Everything else runs on ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``shot_data``
     - in
     - 256
     - ``clk``
     - west
     - four shot records, record 0 in bits [63:0]
   * - ``shot_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``shot_ready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted when valid and ready are both high
   * - ``ref_data``
     - in
     - 128
     - ``clk``
     - west
     - eight reference pixels of 16 bits, pixel 0 in bits [15:0]
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - west
     - reference beat valid
   * - ``ref_ready``
     - out
     - 1
     - ``clk``
     - west
     - reference beat accepted when valid and ready are both high
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - result record
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - result record valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - result record taken when valid and ready are both high
   * - ``irq``
     - out
     - 1
     - ``clk``
     - east
     - interrupt, active high, level
   * - ``pclk``
     - in
     - 1
     -
     - east
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - east
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - east
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - east
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - east
     - byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - east
     - accepted and not used
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - east
     - read data, zero on an error
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - east
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - east
     - access failed
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - north
     - scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - north
     - scan chain outputs, low while ``scan_en`` is low

All three streams follow the usual valid/ready rules. A source must not lower ``valid`` or change the data while ``valid`` is high and ``ready`` is low. Every output except ``scan_out`` comes straight from a register clocked by its port clock.

Shot records
------------

A beat of ``shot_data`` carries four 64-bit records. Record 0 lies in bits [63:0] and is first in stream order, record 3 lies in bits [255:192].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [17:0]
     - ``x``
     - left edge in nm within the 262,144 nm field
   * - [35:18]
     - ``y``
     - bottom edge in nm within the field
   * - [45:36]
     - ``width``
     - 1 to 1,023 nm
   * - [55:46]
     - ``height``
     - 1 to 1,023 nm
   * - [61:56]
     - ``dose``
     - 0 to 63
   * - [63:62]
     - ``type``
     - 0 shot, 1 tile end, 2 field trailer, 3 reserved

The field is 8 x 8 tiles. A tile is 32 x 32 pixels of 1,024 nm. For a shot, ``x[17:15]`` and ``y[17:15]`` give the tile column and row, ``x[14:10]`` and ``y[14:10]`` the pixel column ``px`` and row ``py`` inside the tile, and ``x[9:0]`` and ``y[9:0]`` the offset inside the pixel.

A tile end carries its tile column in ``x[17:15]`` and its row in ``y[17:15]``. Its other bits are ignored. A field trailer carries the sum of the CRCs of the field's shots in bits [31:0] and their count in bits [59:32]. Bits [61:60] of a trailer are ignored.

A type-0 record with zero ``width`` or zero ``height`` is a null record. It fills a beat and has no effect at all. It is not accumulated, flagged or counted.

Coverage
--------

A shot covers at most 2 x 2 pixels. Along x it overlaps pixel column ``px`` by ``ax0 = min(width, 1024 - x[9:0])`` and column ``px + 1`` by ``ax1 = width - ax0``, and likewise along y with ``ay0`` and ``ay1``. Pixel (``px + i``, ``py + j``) receives

   ``floor(ax_i * ay_j * dose / 16384)``

which is at most 4,024. A contribution of zero has no effect. Each pixel holds a 16-bit unsigned accumulator that starts at zero for every tile and saturates at 65,535. Because every contribution is non-negative, the final value of a pixel is ``min(65535, sum of its contributions)`` whatever the order of the shots.

Flagged records
---------------

A record is flagged, and not accumulated, when any of the following holds:

- its type is 3 (reserved);
- it is a shot whose footprint reaches past pixel column 31 (``px = 31`` and ``ax1 > 0``) or past pixel row 31 (``py = 31`` and ``ay1 > 0``);
- it is a shot whose tile index (``x[17:15]``, ``y[17:15]``) differs from the index of the first shot of the current tile.

The first shot of a tile is the first type-0 record that is not a null record after the previous tile end or field trailer, or after a core reset. Clearing and setting ``enable`` does not restart the search. The first shot is never flagged for its index. Flagged shots still count in the checksum. A reserved record does not.

Checksum
--------

For every type-0 record that is not a null record, flagged or not, the block computes the CRC-32 of its eight bytes, least significant byte first, with the IEEE polynomial as zlib computes it (initial value and final inversion 0xFFFFFFFF, reflected). The CRCs are added mod 2^32 and the records counted mod 2^28. At a field trailer the sum is compared with the trailer's bits [31:0] and the count with its bits [59:32], and both start again from zero for the next field. A missing, extra or duplicated shot therefore shows as a count mismatch, and a changed one as a sum mismatch.

The CRC-32 of the eight bytes 00 01 02 03 04 05 06 07 (the record 0x0706050403020100) is 0x88AA689F.

Reference tiles
---------------

Each tile end is paired with one reference tile of 1,024 pixels of 16 bits. Reference tiles arrive on ``ref_data`` in the order of the tile ends, 128 beats a tile, with no marker between tiles. Beat ``j`` of a tile (0 to 127) carries eight pixels of row ``py = 2 * (j div 8) + (j mod 2)``, columns ``px = 8 * ((j div 2) mod 4)`` to ``px + 7``, with column ``px + n`` in bits [16n+15:16n]. This is the order in which the compare pass reads the coverage tile: word ``i = j div 2`` holds the 8 x 2 pixels of rows ``2 * (i div 4)`` and ``2 * (i div 4) + 1`` and columns ``8 * (i mod 4)`` to ``8 * (i mod 4) + 7``.

The block stores two reference tiles ahead. A third waits at the port with ``ref_ready`` low.

Compare
-------

Once a tile end has been accepted and every contribution ahead of it is written, the compare pass reads the tile and its reference, 16 pixels per cycle for 64 cycles, and clears the coverage tile behind it. For every pixel it forms ``d = |coverage - reference|``. The pixel fails when ``d`` is greater than the threshold (THRESHOLD register, sampled when the pass starts). A difference equal to the threshold passes.

The pass reports the number of failing pixels (0 to 1,024), the largest ``d`` over the tile (zero when the tile equals its reference) and the pixel where it occurs. Where several pixels share the largest ``d``, the first in read order is reported: lower word ``i`` first, and within a word, lower row first and then lower column.

Result records
--------------

Every tile end gives one tile record and every field trailer one field record, in stream order. A field record always follows the tile records of every tile end ahead of its trailer. Bits not listed are zero.

.. list-table:: Tile record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [10:0]
     - ``fail_count``
     - pixels whose difference exceeds the threshold
   * - [26:11]
     - ``worst_diff``
     - largest difference in the tile
   * - [31:27]
     - ``worst_px``
     - pixel column of ``worst_diff``
   * - [36:32]
     - ``worst_py``
     - pixel row of ``worst_diff``
   * - [39:37]
     - ``tile_column``
     - from the tile end
   * - [42:40]
     - ``tile_row``
     - from the tile end
   * - [50:43]
     - ``flag_count``
     - records flagged since the previous tile end, held at 255
   * - [51]
     - ``index_mismatch``
     - the tile end's index differs from the index of the tile's first shot
   * - [63:62]
     - ``kind``
     - 1

A tile with no shots has no first shot, so ``index_mismatch`` is 0. Nor has a tile whose only shots come before its last field trailer. Its coverage is all zero and it is compared as any other tile.

.. list-table:: Field record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - ``crc_sum``
     - sum of the field's CRCs as computed
   * - [59:32]
     - ``shot_count``
     - count of the field's shots as computed
   * - [60]
     - ``sum_mismatch``
     - ``crc_sum`` differs from the trailer
   * - [61]
     - ``count_mismatch``
     - ``shot_count`` differs from the trailer
   * - [63:62]
     - ``kind``
     - 2

A tile fails when its ``fail_count`` or ``flag_count`` is nonzero or ``index_mismatch`` is set. A field fails when either mismatch bit is set.

Stream order and flow control
-----------------------------

The block accepts a tile end only when no earlier tile end is still being compared, its reference tile is complete, and the result queue has room for its record. It accepts a field trailer whenever the result queue has room for its record, also while a tile end ahead of it is being compared, and the field record then waits in the queue behind that tile's record. Shots after the last tile end of a field and before its trailer belong to the next tile. Nothing is ever dropped for lack of room.

The result queue holds 12 records, of which at most four are tile records or records of fields with shots. Records of empty fields (no shot since the previous trailer or core reset) can take all 12. A record is counted against the queue from the acceptance of its tile end or trailer until it leaves at the port, so the pipeline never has to stall for ``res_ready``.

The port takes a beat only while the queue has room for the record of every tile end and trailer that the block holds and for the most that one more beat can ask ahead of and with its first tile end, which is four records, three of them tile records or records of fields with shots. Otherwise it holds ``shot_ready`` low, and it takes the beat whenever it has that room and space in its skid buffer. A tile end or trailer is therefore taken at the port only when it and every one ahead of it will find room, and its latency counts from the cycle in which it is taken. Only a tile end or trailer behind two more tile ends of its own beat can still wait for room, and it waits for their compare passes in any case. The count is made before the intake knows whether each field has shots, so a trailer that is the first of its beat, or follows a record of kind 0 in it, is counted as the trailer of a field with shots, and a beat can be held while the queue would still have room for it. Behind a tile end that waits for the compare pass ahead or for its reference tile, the port takes up to two more beats and then holds ``shot_ready`` low until the tile end moves.

Performance
-----------

A beat is issued in one to four cycles. Its records are taken in order and a new cycle starts at the first record that would reach a coverage bank on another word than a record already in the same cycle. A shot reaches a bank when it overlaps one of that bank's pixels by a nonzero area and its dose is nonzero, even where the contribution rounds to zero. Null, flagged, tile-end and trailer records reach no bank. A beat whose four shots fit together is issued in one cycle, which is the peak rate of four shots per cycle. With three engines a cycle takes at most three shots that are neither null nor flagged. On the sustained workload, whose tiles are covered in raster order by abutting shots 300 to 1,000 nm wide and 400 to 1,000 nm high, the sustained rate is at least 2.5 shots per cycle, measured as shots accepted over the cycles from the first to the last shot beat of each streaming phase, with idle stretches left out.

The result record of a tile leaves within 96 cycles of the cycle in which the beat carrying its tile end is accepted at the port, with ``res_ready`` high. This bound holds when that tile end is accepted at least 80 cycles after the previous one and its reference tile is complete by then, that is, its last reference beat has been accepted no later than the tile end's beat. A closer tile end waits for the compare pass of the one ahead, and its record leaves within 96 cycles of the end of that wait. The wait ends at least 7 cycles before the record of the tile end ahead leaves (``res_ready`` high). A stream in steady state always meets the rule, because each reference tile takes 128 beats.

Registers
---------

Registers are 32 bits wide at word addresses. A write sets only the bytes whose strobe is high. Bits not listed read 0, and writes to them have no effect. An access to an address not listed completes with ``apb_pslverr`` high, writes nothing and reads zero. A write to a read-only register completes without error and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - [0] ``enable``
     - RW
     - 0
     - ports accept beats only while set
   * - 0x004
     - THRESHOLD
     - [15:0]
     - RW
     - 0
     - compare threshold
   * - 0x008
     - STATUS
     - [0] ``tile_fail``, [1] ``field_fail``, [2] ``field_done``, [8] ``ready``
     - W1C, RO for [8]
     - 0
     - [0] to [2] are set when a failing tile record, a failing field record or any field record is queued, and cleared by writing 1. [8] is set while the core is out of reset and its clearing pass is done
   * - 0x00C
     - IRQ_ENABLE
     - [2:0]
     - RW
     - 0
     - ``irq`` is high while any STATUS bit [2:0] and its enable are both set. ``irq`` follows them one ``clk`` cycle later
   * - 0x010
     - TILE_COUNT
     - [31:0]
     - RO
     - 0
     - tile records queued, wrapping
   * - 0x014
     - TILE_FAIL_COUNT
     - [31:0]
     - RO
     - 0
     - failing tile records queued, wrapping
   * - 0x018
     - FIELD_COUNT
     - [31:0]
     - RO
     - 0
     - field records queued, wrapping
   * - 0x01C
     - FLAG_COUNT
     - [31:0]
     - RO
     - 0
     - flagged records, wrapping
   * - 0x020
     - ID
     - [31:0]
     - RO
     - 0x50445601 (revision 1), 0x50445602 (revision 2), 0x50445603 (revision 3), 0x50445604 (revision 4)
     - block identifier and revision
   * - 0x024
     - FIRST_FAIL
     - [2:0] ``tile_column``, [5:3] ``tile_row``, [6] ``fail``, [7] ``flagged``, [8] ``index_mismatch``, [23:16] ``field``, [31] ``valid``
     - RO, revisions 2 to 4
     - 0
     - the first failing tile record queued since FIRST_FAIL was last cleared, see below

This document describes revision 4 of the block. Revision 1 (releases 1.0 to 1.3) has the registers from 0x000 to 0x020, and an access to 0x024 completes with ``apb_pslverr`` high. Revision 2 (release 1.4) adds FIRST_FAIL at 0x024 and reads 0x50445602 from ID. Revision 3 (release 1.5) reads 0x50445603 from ID, and revision 4 reads 0x50445604. They differ from revision 2 in stream handling only:

- In revisions 1 and 2, setting ``enable`` restarts the search for the first shot in the cycle after the write when no beat moves in that cycle, so a beat taken before the write and still held in the block can start a new tile.
- In revisions 1 and 2, the result queue holds four records of any kind, and a field trailer is accepted only once every tile end ahead of it has finished its compare pass, with one trailer every five cycles at most. Behind a run of field trailers a tile record can therefore leave up to 141 cycles after its tile end's beat.
- In revision 3, the port takes a beat whenever the skid buffer has room, also when the result queue has no room for the tile ends and trailers in it. A tile end taken behind trailers that wait for room can have its record leave up to 114 cycles after its beat.

Ports, record formats, the other registers and the throughput are the same in all four revisions. In each, an access at 0x028 and above completes with ``apb_pslverr`` high.

FIRST_FAIL (revisions 2 to 4) keeps the first failing tile record, that is the first tile record that sets STATUS ``tile_fail``, queued while its ``valid`` bit [31] is 0. It captures the record's ``tile_column`` in [2:0] and ``tile_row`` in [5:3]; [6] is set when the record's ``fail_count`` is nonzero, [7] when its ``flag_count`` is nonzero, and [8] when its ``index_mismatch`` is set. [23:16] is the field index, FIELD_COUNT[7:0] as it reads when the record is queued: the number of field records queued before it since the core reset, modulo 256. [31] ``valid`` is set by the capture. Other bits read 0. While ``valid`` is 1 the register holds, whatever later tiles or fields fail. A write of 1 to STATUS bit [0], the write that clears ``tile_fail``, clears every bit of FIRST_FAIL. A core reset clears it; an APB reset alone leaves it.

``enable`` takes effect at the next beat. Clearing it stops both input ports at a beat boundary. Records and reference words already inside finish normally. THRESHOLD can be written at any time, and a pass already running keeps the value it sampled.

Where a hardware event and a register write meet in one cycle, the event wins: a STATUS bit set in the same cycle as a write of 1 to it stays set, and a counter incremented in that cycle reads the new value on the next access.

Registers live in the core domain, so every access crosses to ``clk`` and back and holds ``apb_pready`` low for several ``pclk`` cycles. Every outcome is decided in the core domain. ``pclk`` may stop between accesses, and an access waits while ``clk`` is stopped.

Resets
------

``rst_n`` and ``presetn`` are independent. Each is synchronized to its own clock, so its clock must run for it to take effect and for it to end. Outputs are low while their domain is in reset.

Core reset alone
   Every register, counter, tile, field and reference in progress is discarded and the registers return to their reset values. From the fourth rising edge of ``clk`` after ``rst_n`` falls until the clearing pass after it ends, ``shot_ready``, ``ref_ready``, ``res_valid`` and ``irq`` are low and STATUS ``ready`` reads 0. The ports then stay not ready until ``enable`` is written to 1. The parent must restart both streams at the start of a field before it sets ``enable``, because reference beats carry no tile boundary.

APB reset alone
   The APB slave and its half of the handshake return to idle. The core keeps running, with its registers unchanged. An access in flight is abandoned without a response. It has been performed once or not at all, never twice. The first access after ``presetn`` rises completes normally.

APB access at a core reset
   While the core is in reset or its clearing pass runs, an access completes with ``apb_pslverr`` high, reads zero and is not performed. An access that meets the start of a core reset also completes with an error. A write that completes with an error may have been performed before the reset, in which case the reset has wiped it. An access that completes without error was performed by the core. Its write is kept unless a core reset starts within the last three ``pclk`` cycles and five ``clk`` cycles before the completion, or later. No synchronizer can report such a reset in time, and a reset pulse shorter than a ``pclk`` cycle reaches the ``pclk`` side only through the core-ready level, which takes the five ``clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two shots on one pixel, in one beat or in any two beats of a tile
     - both are added, the order is free, the sum saturates at 65,535
   * - two shots of one beat on different words of one coverage bank
     - issued in separate cycles, in record order
   * - compare read and clear of a coverage word, shots of the next tile
     - the next tile uses the other coverage buffer. A tile end is accepted only when the buffer that its successor will use has been cleared
   * - reference write and compare read
     - a reference buffer is read only once complete and written only after its compare pass has read it
   * - two tile ends in one beat, or a tile end behind another
     - the second waits at the intake for the first's compare pass, see Stream order and flow control
   * - a tile end or field trailer with the result queue full
     - the port holds its beat until records have left and the queue has room, see Stream order and flow control
   * - a STATUS bit set and cleared by APB in one cycle
     - stays set
   * - a failing tile record queued in the cycle of a write of 1 to STATUS bit [0] (revisions 2 to 4)
     - FIRST_FAIL is cleared and captures that record in the same cycle: it reads the record with ``valid`` 1, as the event wins for STATUS ``tile_fail``
   * - a read of FIRST_FAIL performed in the cycle in which a failing tile record is queued (revisions 2 to 4)
     - reads the value from before the capture; the capture shows from the next access
   * - THRESHOLD written during a compare pass
     - applies from the next pass
   * - CTRL ``enable`` cleared during a beat
     - the beat in flight is accepted, the next one waits
   * - CTRL ``enable`` cleared and set while beats are held in the block
     - the held beats are issued as if no write had been made, and the search for the first shot goes on
   * - a field record ready while a tile end ahead of its trailer is being compared
     - it waits in the result queue and leaves after that tile's record
   * - an APB access and a core reset
     - error, see Resets
   * - an APB access and an APB reset
     - abandoned, performed at most once

Scan
----

``scan_en`` high selects scan shift on 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``, both at 200 MHz from the tester. Every chain inverts, so ``scan_out`` shows the inverse of a bit shifted in from ``scan_in`` when the chain length is odd. Chain lengths follow the scan stitching of the layout flow and are listed in its report. ``scan_out`` is held low while ``scan_en`` is low.
