Kutno-EDG interface
===================

Kutno-EDG takes three dual-tap line-scan camera streams, corrects each pixel against its flat-field table, finds the shadow edges of the strands to 1/64 pixel, maps them to 0.1 um through a cubic calibration per camera, tracks up to ``STRANDS`` shadows per camera from line to line and sends one record per camera line on a 64-bit AXI4-Stream.
This document gives everything that can be seen at the ports and in the registers.
The reference model in ``model/`` implements the processing rules below and is the bit-exact reference for records.

``STRANDS`` is a parameter of the package ``edg_pkg``.
It is 2 in this release, and the values 2 to 6 are supported.
``EDGES_PER_LINE`` is ``4 * STRANDS``.
All numbers below that depend on it are given for ``STRANDS = 2`` in brackets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``camN_valid``
     - in
     - 1
     - ``clk``
     - camera N beat valid (N = 0, 1, 2)
   * - ``camN_data``
     - in
     - 24
     - ``clk``
     - ``[11:0]`` pixel 2j (tap 0), ``[23:12]`` pixel 2j+1 (tap 1)
   * - ``camN_last``
     - in
     - 1
     - ``clk``
     - marks beat 2047, the last of a line
   * - ``camN_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when ``camN_valid`` and ``camN_ready`` are both high
   * - ``rec_tvalid``
     - out
     - 1
     - ``clk``
     - record beat valid
   * - ``rec_tdata``
     - out
     - 64
     - ``clk``
     - record beat
   * - ``rec_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a record
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     - DMA ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends a transfer
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, bits [7:0] on ``clk`` and bit 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, bits [7:0] on ``clk`` and bit 8 on ``pclk``, low in the RTL

Every output is driven straight from a register.
In functional operation ``test_mode`` and ``scan_en`` are held low.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other.
Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.
Both clocks must run while a reset is held.
``pclk`` may stop between transfers, but not while a reset is held.
The minimum low time of ``rst_n`` is 200 ns (24 ``clk`` cycles), and of ``presetn`` 200 ns (10 ``pclk`` cycles).
The APB side sees the state of ``rst_n`` through its own two-stage synchronizer, so a pulse of ``rst_n`` at its minimum length is seen in both domains.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Core side
     - APB side
   * - ``rst_n`` alone
     - Every core register returns to its reset value: settings, apply requests, counters, line numbers, tracks, queues and the output buffer.
       ``camN_ready`` and ``rec_tvalid`` fall at once and stay low until two to three ``clk`` cycles after ``rst_n`` rises.
       A record cut by the reset has no ``rec_tlast``.
       The SRAM tables keep their contents.
     - A transfer whose acknowledge had reached the APB side's synchronizer when ``rst_n`` fell completes normally, with its read data.
       Any other transfer ends with ``apb_pslverr``, without waiting for the core, while ``rst_n`` is low and for two to three ``pclk`` cycles after it rises.
       A cut transfer never ends without an error and with wrong read data.
   * - ``presetn`` alone
     - The core keeps running with its settings.
       A write that the core has taken completes in the core.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low during the reset.
       After it, the first transfer is held with ``apb_pready`` low until the handshake of a cut transfer has finished.
   * - both
     - as ``rst_n`` alone
     - as ``presetn`` alone

No port accepts a transfer while the logic behind it is in reset.
``camN_ready`` is low while the core is in reset, and ``apb_pready`` is low while the APB side is.

With ``test_mode`` high the resets bypass their synchronizers and reach the registers directly.
``camN_ready`` then rises at the first ``clk`` edge after ``rst_n`` rises, and the APB side sees the core out of reset at once.
``test_mode`` changes only while both resets are low.

Camera input
------------

A line has 2,048 beats of two pixels.
Beat j carries pixel 2j in ``camN_data[11:0]`` and pixel 2j+1 in ``camN_data[23:12]``.
Out of reset ``camN_ready`` is high in every cycle, whether the lane is enabled or not, so a camera is never stalled.
Blanking between lines is any number of cycles, including none.

The camera interface counts beats from the first beat after reset, which starts a line.

* ``camN_last`` on beat 2047 ends a good line, and the next beat starts a line.
* ``camN_last`` on beat j < 2047 ends the line early. The line has 2j + 2 pixels and is a line error. The next beat starts a line.
* Beat 2047 without ``camN_last`` ends the line as a line error. Every following beat up to and including the next one with ``camN_last`` is discarded, and the beat after that starts a line.

At the first beat of a line the lane decides whether the line is processed.

* If the lane's active enable is 0, the line is not processed and has no line number.
* If it is 1, the line gets the camera's next line number (16 bits, from 0 after reset, wrapping).
  It is processed unless two earlier lines of the same camera are still in flight, in which case it is dropped whole.
  A line is in flight from its first beat until its record has been queued or dropped at the record output.
  Only a processed line is in flight.
  A dropped line is counted in ``LINES_DROPPED`` and flagged in the record of the camera's next processed line, or in its next queued record when that one is dropped at the output.

A line's record is queued or dropped no earlier than 31 ``clk`` cycles after its last beat is accepted, so full lines are never dropped.
The limit only acts when a receiver sends many short lines, and it keeps such a camera from filling the shared queues.

Processing
----------

The rules below are applied to each processed line of L pixels, p[0] to p[L-1] (L = 4,096 for a full line and for a line that misses its last).

Flat-field correction
~~~~~~~~~~~~~~~~~~~~~

Each lane has two tables of 512 64-bit words, one per tap.
Pixel 2j (tap 0) and pixel 2j+1 (tap 1) use word j / 4 of their tap's table, field k = j mod 4 at bits [16k+15:16k].
A field holds the gain G (U1.9, bits [15:6]) and the dark offset D (U6, bits [5:0]).
The corrected pixel is

  c = clamp(((p - D) * G + 256) >> 9, 0, 4095)

with an arithmetic shift that rounds toward minus infinity.
For example p = 1000, D = 40 and G = 563 give (960 * 563 + 256) >> 9 = 1056.

Gradient
~~~~~~~~

For 2 <= n <= L - 3, g[n] = c[n+2] + 2 c[n+1] - 2 c[n-1] - c[n-2], a signed 16-bit value in the range -12,285 to 12,285.
No window spans two lines.

Edges
~~~~~

With the line's threshold T (15 bits), there is a rising edge at n if g[n] > 0, g[n] >= T, g[n] > g[n-1] and g[n] >= g[n+1], and a falling edge at n if the same holds for -g, for 3 <= n <= L - 4.
Edges are taken in pixel order.
The first ``EDGES_PER_LINE`` [8] edges of a line are kept, and the line's edge count counts all of them.

Sub-pixel fit
~~~~~~~~~~~~~

For a kept edge at n, h = g for a rising edge and h = -g for a falling one, and a = h[n-1], b = h[n], c = h[n+1].
With num = c - a and den = 2b - a - c (always at least 1),

  q = sign(num) * floor((64 |num| + den) / (2 den))

which is 32 num / den rounded to nearest with ties away from zero, so -32 <= q <= 32.
The position is x = 64 n + q, an unsigned 18-bit number in 1/64 pixel.
For example a = 0, b = 10, c = 10 gives q = 32, half a pixel after n, and a = 2, b = 10, c = 5 gives num = 3, den = 13, q = floor(205 / 26) = 7.

Calibration
~~~~~~~~~~~

Each camera has four signed 18-bit coefficients c0 to c3.
With u = x - 131072 (signed 18 bits, zero at pixel 2048) the position in 0.1 um is y = a0 from

  a3 = c3,
  a(k) = sat18(((a(k+1) * u + 65536) >>> 17) + c(k)) for k = 2, 1, 0,

where the product is exact, >>> is an arithmetic shift and sat18 clamps to -131,072 .. 131,071.
Each coefficient is its term's contribution at the end of the line.
For example c3 = 0, c2 = 0, c1 = 65536 and c0 = 1000 give y = 1000 + (65536 u + 65536) >>> 17 = 1000 + floor((u + 1) / 2), so x = 64 * 3000 gives u = 60928 and y = 31464.

Shadows
~~~~~~~

Edges are paired in pixel order.
A falling edge is held as pending, and a later falling edge replaces it.
A rising edge with a pending falling edge closes a shadow and clears the pending edge, and a rising edge with none pending is ignored.
For a shadow with calibrated edges yf (falling) and yr (rising), the width is w = yr - yf (signed 19 bits) and the centre is m = (yf + yr) >>> 1 (signed 18 bits).
The shadow count of a line counts every shadow closed in it.

Tracking
~~~~~~~~

Each camera has ``STRANDS`` [2] slots, each empty or holding a track with the centre of its last line.
For a line that is not a line error:

1. Shadows are taken in pixel order. Each is matched to the nearest track of the previous line that no earlier shadow of this line has claimed and whose centre lies within the gate, |m - centre| <= GATE (GATE unsigned, 18 bits). On equal distances the lowest slot wins. A matched shadow claims that track and keeps its slot.
2. At the line end every track that no shadow claimed is lost, and its slot is free at once.
3. The shadows that matched no track then take the free slots in pixel order, lowest slot first, as new tracks. Shadows left without a slot are counted in ``SHADOW_OVERFLOWS`` and set the shadow-overflow flag.
4. Each slot's beat in the record then reports continued (a claimed track, with the shadow's width and centre), new (a new track, with its shadow's width and centre), lost (a lost track whose slot took no new shadow, with width 0 and the lost track's centre) or empty (width 0, centre 0). The header's lost-slot mask has a bit for each track lost in this line, including one whose slot took a new shadow.

For a line error the tracks are left as they were, the header's shadow count and lost-slot mask are 0, and every slot beat reports empty with width 0 and centre 0.
While a camera's active enable is 0 and it has no line in flight, its slots are empty.

Example, with ``STRANDS`` = 4 and GATE = 500: tracks at 10000, 20000, 30000 and 40000 in slots 0 to 3, and shadows with centres 10000, 20000, 30000 and 45000.
The first three continue in slots 0 to 2, the track at 40000 is lost, and the shadow at 45000 takes slot 3 as new.
The header's lost-slot mask is 1000 (binary), and the beat of slot 3 says new.

Record stream
-------------

Every processed line that is not dropped at the input gives one record of 1 + ``STRANDS`` [3] beats: a header, then one beat for each slot, slot 0 first.
``rec_tlast`` marks the last beat.
Records of one camera leave in line order.
Records of different cameras can leave in either order when their lines end within a few cycles of each other.
A record is never interleaved with another.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - marker, 0xA5
   * - [55:54]
     - camera (0, 1, 2)
   * - [53:52]
     - 0
   * - [51:48]
     - ``STRANDS``, the number of slot beats that follow
   * - [47:32]
     - line number
   * - [31:20]
     - edge count, all edges of the line
   * - [19:16]
     - shadow count
   * - [15:8]
     - lost-slot mask, bit s for slot s
   * - [7:5]
     - 0
   * - [4]
     - lines dropped: a line of this camera was dropped at the input between the line of its previous queued record and this line
   * - [3]
     - record dropped: a record of this camera was dropped at the output since its previous queued record
   * - [2]
     - shadow overflow: a shadow of this line took no slot
   * - [1]
     - edge overflow: the edge count is over ``EDGES_PER_LINE``
   * - [0]
     - line error

.. list-table:: Slot beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - kind, 0x5
   * - [59:58]
     - camera
   * - [57:55]
     - slot
   * - [54:53]
     - state: 0 empty, 1 continued, 2 new, 3 lost
   * - [52:37]
     - 0
   * - [36:18]
     - width w, signed 19 bits
   * - [17:0]
     - centre m, signed 18 bits

The header marker 0xA5 never occurs in the top byte of a slot beat, so software can find the next record start after a cut record.

Ahead of the output is a record queue of four whole records, 4 * (1 + ``STRANDS``) [12] beats, and a two-entry output buffer.
When the tracking unit finishes a line, its record is queued if the record queue has room for the whole record, and is otherwise dropped whole, counted in ``RECORDS_DROPPED`` and flagged in that camera's next queued record.
With ``rec_tready`` held high no record is ever dropped, even when all three cameras end a line in the same cycle while one camera sends a short line in every cycle.
The queue holds four records because such a camera can have two records built within two cycles, just when the other two cameras end their lines.
When two or three cameras send short lines at once, records can be dropped, and each drop is counted and flagged.
``rec_tvalid``, ``rec_tdata`` and ``rec_tlast`` hold while ``rec_tvalid`` is high and ``rec_tready`` is low.

Latency
~~~~~~~

With ``rec_tready`` high, a line's header is valid on the stream at most 48 ``clk`` cycles after the cycle in which the line's last beat was accepted, as long as no other camera's edges are queued ahead of it.
This holds when all three cameras end a line in the same cycle, in which case the last of the three headers waits for two whole records.

Registers
---------

All registers are in the core domain and are reached over APB.
A transfer crosses to ``clk`` and back.
At the rated clocks it takes 6 to 8 ``pclk`` cycles, counted from its setup phase to the cycle in which ``apb_pready`` is high, both included, and an allowed ``TABLE_DATA_LO`` read 8 to 11 and an allowed ``TABLE_DATA_HI`` write 7 to 10.
The longer figures apply to a transfer that starts as soon as the previous one has ended.
Bits [1:0] of the address are ignored, and bits not listed read as 0 and are ignored on write.

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4B454447
     - [31:0] block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x000C0802
     - [3:0] ``STRANDS``, [15:8] ``EDGES_PER_LINE``, [23:16] record queue depth in beats
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000007
     - [2:0] lane idle (no line in flight), [6:4] active enable, [10:8] apply pending, one bit per camera
   * - 0x010
     - ``TABLE_SELECT``
     - RW
     - 0
     - [1:0] lane, [4] tap
   * - 0x014
     - ``TABLE_ADDR``
     - RW
     - 0
     - [8:0] word address
   * - 0x018
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - [31:0] bits [31:0] of the word
   * - 0x01C
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - [31:0] bits [63:32] of the word

Camera N has its registers at 0x100 + 0x40 N.

.. list-table:: Camera registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ENABLE``
     - RW, staged
     - 0
     - [0] lane enable
   * - 0x04
     - ``THRESHOLD``
     - RW, staged
     - 0
     - [14:0] T
   * - 0x08
     - ``GATE``
     - RW, staged
     - 0
     - [17:0] GATE
   * - 0x0C
     - ``C0``
     - RW, staged
     - 0
     - [17:0] c0, two's complement
   * - 0x10
     - ``C1``
     - RW, staged
     - 0
     - [17:0] c1
   * - 0x14
     - ``C2``
     - RW, staged
     - 0
     - [17:0] c2
   * - 0x18
     - ``C3``
     - RW, staged
     - 0
     - [17:0] c3
   * - 0x1C
     - ``APPLY``
     - RW
     - 0
     - write: [0] 1 requests an apply; read: [0] apply pending
   * - 0x20
     - ``LINE_NUMBER``
     - RO
     - 0
     - [15:0] the number the next processed line will get
   * - 0x24
     - ``LINE_ERRORS``
     - RO
     - 0
     - [15:0] line errors of processed lines, saturating
   * - 0x28
     - ``LINES_DROPPED``
     - RO
     - 0
     - [15:0] lines dropped at the input, saturating
   * - 0x2C
     - ``RECORDS_DROPPED``
     - RO
     - 0
     - [15:0] records dropped at the output, saturating
   * - 0x30
     - ``EDGE_OVERFLOWS``
     - RO
     - 0
     - [15:0] lines with an edge overflow, saturating
   * - 0x34
     - ``SHADOW_OVERFLOWS``
     - RO
     - 0
     - [15:0] shadows that took no slot, saturating

Counters are cleared only by ``rst_n``.
A counter shows a line's events at the latest two ``clk`` cycles after the line's record is queued or dropped, and a line dropped at the input three cycles after its first beat.
A staged register reads back its staged value, whether or not it has been applied.

Settings and apply
~~~~~~~~~~~~~~~~~~

The staged registers of a camera (``ENABLE`` to ``C3``) form one set.
Software writes the staged values and then 1 to ``APPLY``, and the pending bit reads 1 until the set has taken effect.
A write to a staged register while that camera's apply is pending ends with ``apb_pslverr`` and changes nothing.

An apply takes effect at the first of these events, and the whole set is then active:

* a cycle in which the camera has no line in flight,
* the first beat of the camera's next line, while fewer than two of its lines are in flight.

Every processed line uses one set throughout, the set that was active at its first beat: its threshold at the edge stage, its coefficients at every calibration step and its gate in the tracking unit.
A newly active enable of 1 therefore starts processing with the next line start, and a line already under way when the lane is enabled is not processed.
A newly active enable of 0 processes no further line, while the lines in flight finish with their records.
Since a lane with nothing in flight applies at once, a set applied to a disabled lane is in force for its first line, and a camera that stops between lines can still be disabled.

If the core takes the ``APPLY`` write in the same cycle as the first beat of a line, the set can take effect at that line or at the next line start (or at once when that line has left), and the line uses one set either way.

Table access
~~~~~~~~~~~~

``TABLE_SELECT`` picks a lane and tap, and ``TABLE_ADDR`` a word.

* A read of ``TABLE_DATA_LO`` reads the word at ``TABLE_ADDR``, returns its bits [31:0] and holds bits [63:32].
* A read of ``TABLE_DATA_HI`` returns the held bits and increments ``TABLE_ADDR`` (modulo 512).
* A write of ``TABLE_DATA_LO`` holds the value.
* A write of ``TABLE_DATA_HI`` writes the word {written value, held value} at ``TABLE_ADDR`` and increments ``TABLE_ADDR``.

Reads and writes keep separate held halves.

An access to ``TABLE_DATA_LO`` or ``TABLE_DATA_HI`` is allowed only while the selected lane's staged and active enables are both 0 and the lane has no line in flight.
Any other access to them, or one with lane 3 selected, ends with ``apb_pslverr`` and has no effect.
So a table is never read by the pipeline and by software in one cycle.
The tables are not cleared by reset.

Errors
~~~~~~

A transfer ends with ``apb_pslverr`` and has no effect when it

* reaches an unmapped address, or writes a read-only register,
* writes a staged register while that camera's apply is pending,
* reaches ``TABLE_DATA_LO`` or ``TABLE_DATA_HI`` against the rule above,
* meets the core in reset.

A ``TABLE_DATA_HI`` write that ends with ``apb_pslverr`` because ``rst_n`` fell during it may have written its word or not, and never writes another word or other data.

A write of ``APPLY`` with bit 0 low is accepted and has no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB table access and the pipeline on one SRAM
     - cannot happen: the access rule refuses the APB side
   * - ``APPLY`` write and a line start in the same cycle
     - either order, the line uses one set
   * - staged write and a pending apply
     - the write is refused with ``apb_pslverr``
   * - edges of three lanes at the shared calibration
     - one item per cycle in round-robin order, each lane's items in order
   * - records of three cameras at the record queue
     - queued in the order their tokens leave the tracking unit, each camera's in line order
   * - a record built in the cycle in which the queue's oldest record hands its last beat to the output buffer
     - the record finds that entry free and is queued
   * - ``rst_n`` and a transfer between the clocks
     - the transfer ends normally with its data if its acknowledge had reached the APB side, else with ``apb_pslverr``
   * - ``presetn`` and a transfer between the clocks
     - a write the core has taken completes in the core, and no new transfer starts until the cut handshake ends
