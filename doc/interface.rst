Interface
=========

This page gives every port and register of the two levels, with the timing
and the outcome wherever two requests can meet. Arithmetic and pass behaviour
are in the specification.

Top-level ports
---------------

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
     - core clock, 1.08 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 rising ``clk`` edges
   * - ``west_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``west_data``
     - in
     - 128
     - clk
     - four complex samples, sample *k* in bits ``32k+31:32k`` (Q high, I low)
   * - ``west_exp``
     - in
     - 6
     - clk
     - row block exponent, two's complement
   * - ``west_tag``
     - in
     - 8
     - clk
     - pass index [4:0], first subframe [5], color [7:6]
   * - ``east_valid``
     - out
     - 1
     - clk
     - beat valid, 48 cycles after the west beat
   * - ``east_data``
     - out
     - 128
     - clk
     - four complex samples, zero while ``east_valid`` is low
   * - ``east_exp``
     - out
     - 6
     - clk
     - ``OUT_EXP``, zero while ``east_valid`` is low
   * - ``east_tag``
     - out
     - 8
     - clk
     - the beat's ``west_tag``, zero while ``east_valid`` is low
   * - ``tgt_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``tgt_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready, registered
   * - ``tgt_tdata``
     - in
     - 64
     - clk
     - eight target pixels, pixel *p* in bits ``8p+7:8p``
   * - ``tgt_tlast``
     - in
     - 1
     - clk
     - last beat of an image
   * - ``tgt_tuser``
     - in
     - 2
     - clk
     - color of the image, read on the last beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 ``pclk`` cycles with 8 ``clk``
       cycles in them
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte enables of a write
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's completing cycle
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - high in the second cycle of every access phase, low from the third
       ``pclk`` edge of a reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - unmapped address, or a write to a read-only register
   * - ``irq``
     - out
     - 1
     - pclk
     - ``|(STATUS & IRQ_ENABLE)``, from a register
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift
     - 0 in ``func`` mode, 1 in ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - shift
     - chains 0 to 11 in the slices (slice *k* has ``3k`` to ``3k+2``), 12 to 14
       on ``clk`` and 15 on ``pclk`` in the top

Every APB access takes one wait state: ``apb_pready`` is low in the first
cycle of the access phase and high in the second, in which the read data and
``apb_pslverr`` are valid and a write takes effect.

The register file leaves an APB reset two ``pclk`` edges after the first edge
that samples ``presetn`` high (edge *r0*). An access whose setup phase is
sampled at *r0* + 1 or later has one wait state. One whose setup phase is
sampled at *r0* completes with two.

Slice ports
-----------

Every slice input is captured by a flip-flop with no logic in front of it, and
every slice output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; synchronous reset from a top register
   * - ``slice_index``
     - in
     - 2
     - the slice's number, tied in the top; unread in revision A
   * - ``in_valid``, ``in_data``, ``in_exp``, ``in_tag``
     - in
     - 1, 32, 6, 8
     - the lane's sample, with ``in_tag[5]`` forced while the store is not valid
   * - ``in_phase``
     - in
     - 6
     - random phase of the beat (0 outside a first-subframe seed pass)
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - the lane's result, 45 cycles after ``in_valid``
   * - ``tgt_valid``, ``tgt_pixel``
     - in
     - 1, 8
     - the beat's target pixel, exactly 4 cycles after its ``in_valid``;
       with ``tgt_valid`` low the target is 0
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 16
     - parameter broadcast, one word a cycle
   * - ``sum_valid``, ``sum_data``
     - out
     - 1, 16
     - the pass's intensity sum, two cycles: bits 15:0, then bits 29:16
   * - ``stat_sat``
     - out
     - 1
     - high with ``out_valid`` of a beat marked saturated
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - scan; ``scan_out`` is driven once chains are stitched

The sum leaves after the pass's 16,384th beat has been accumulated. A pass
that ends early sends no sum.

Parameter broadcast
-------------------

A write on the broadcast bus takes effect in the slice's register two cycles
later. The top sends ``GAIN`` and ``SCALE`` after each pass and the
configuration words after each transfer from the APB side. When both are
ready in the same cycle, the gain words go first.

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - Parameter
     - Revision
   * - 0
     - ``INIT_GAIN``
     - A, B
   * - 1
     - ``GAIN``
     - A, B
   * - 2
     - ``SCALE``
     - A, B
   * - 3
     - ``CTRL`` bit 0, ``NW_ENABLE``
     - B
   * - 4
     - ``NW_FACTOR``
     - B
   * - 5
     - ``NW_BAND`` (bits 2:0)
     - B
   * - 6, 7
     - red window: ``{x1, x0}``, ``{y1, y0}``
     - B
   * - 8, 9
     - green window
     - B
   * - 10, 11
     - blue window
     - B

A configuration transfer sends address 0 in revision A, and addresses 0 and 3
to 11 in that order in revision B.

Registers
---------

All registers are 32 bits wide at word addresses. Fields not listed read 0.
Writes honour ``apb_pstrb``. An access to an address not in the table returns
``apb_pslverr`` and read data 0. Revision B's registers and fields exist in
revision A's map, read 0 and ignore writes there.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53465341 (A), 0x53465342 (B)
     - revision code
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``NW_ENABLE`` (B)
   * - 0x008
     - ``STATUS``
     - W1C
     - 0
     - sticky events, see below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``STATUS`` bit
   * - 0x010
     - ``INIT_GAIN``
     - RW
     - 0x0100
     - [15:0] gain of passes 0 and 1 of a first subframe, 8 fraction bits
   * - 0x014
     - ``OUT_EXP``
     - RW
     - 0
     - [5:0] exponent sent with every east beat
   * - 0x018
     - ``RNG_SEED``
     - RW
     - 1
     - [31:0] random phase seed
   * - 0x01C
     - ``STATE``
     - RO
     - see fields
     - [0] core in reset, [1] configuration pending (not part of the
       snapshot: reads 1 from the access after a configuration write until the
       core has taken the values), [2] store valid, [3] front image valid,
       [5:4] front color, [6] back image complete, [8:7] back color
   * - 0x020
     - ``DROP_COUNT``
     - RO
     - 0
     - west beats dropped during and after a core reset, saturating
   * - 0x024
     - ``SAT_COUNT``
     - RO
     - 0
     - saturated samples, saturating. Beats in the pipeline when a core
       reset acts may or may not be counted.
   * - 0x028
     - ``GAIN``
     - RO
     - 0
     - [15:0] gain in use
   * - 0x02C
     - ``SCALE``
     - RO
     - 0
     - [15:0] intensity scale in use
   * - 0x030
     - ``ISUM``
     - RO
     - 0
     - intensity sum of the last complete pass, a seed pass included
   * - 0x040
     - ``NW_FACTOR``
     - RW (B)
     - 0x0100
     - [15:0] noise factor, 8 fraction bits
   * - 0x044
     - ``NW_BAND``
     - RW (B)
     - 0
     - [2:0] border band, 2^b pixels
   * - 0x048
     - ``NW_WIN_RED``
     - RW (B)
     - 0xFF00FF00
     - [7:0] x0, [15:8] x1, [23:16] y0, [31:24] y1
   * - 0x04C
     - ``NW_WIN_GREEN``
     - RW (B)
     - 0xFF00FF00
     - as red
   * - 0x050
     - ``NW_WIN_BLUE``
     - RW (B)
     - 0xFF00FF00
     - as red

``STATUS`` bits, each set by an event in the core and cleared by writing 1:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Event
   * - 0
     - ``PROTO_ERR``
     - a pass started before the previous one had 16,384 beats
   * - 1
     - ``GAP_ERR``
     - a pass started fewer than 128 idle cycles after the previous one
   * - 2
     - ``SEQ_ERR``
     - a pass index out of order, or above 21
   * - 3
     - ``NO_TARGET``
     - a field started with no matching image
   * - 4
     - ``STORE_INVALID``
     - a pass ran as a first subframe because the store was not valid
   * - 5
     - ``GAIN_HOLD``
     - a gain update was skipped because a sum was 0
   * - 6
     - ``IMAGE_ERR``
     - an image had ``tgt_tlast`` in the wrong place and was discarded
   * - 7
     - ``IMAGE_DROPPED``
     - a waiting image was discarded after three mismatched field starts
   * - 8
     - ``SUBFRAME_DONE``
     - a measure pass received its last beat
   * - 9
     - ``CORE_RESET``
     - the core was reset (free after power-up with both resets)

The read-only values (``STATE`` apart from bit 1, counters, ``GAIN``,
``SCALE``, ``ISUM``) and the status events reach the APB side by a snapshot
that repeats every few ``pclk`` cycles, so a read returns a value at most 12
``pclk`` cycles old.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A status event and a write of 1 to its bit in the same ``pclk`` cycle
     - the bit stays set
   * - A configuration write while a transfer is in flight
     - the transfer completes with the old values, and a second transfer
       follows with all registers
   * - A configuration transfer and a gain update for the broadcast bus
     - the gain words go first
   * - An image completing in the cycle a field starts
     - the field start does not see it; it waits for the next field start
   * - An APB access when ``presetn`` falls
     - it may still complete on the first two ``pclk`` edges
   * - A west beat in the cycle after the core reset ends
     - dropped and counted; the first acceptable beat is at edge *k0* + 5
   * - An AXI beat with ``tgt_tready`` low
     - not transferred
   * - Store read and store write of one macro
     - cannot meet (the write is at most 30 cycles after the word's last beat,
       the next read at least 56 beats later)
   * - A loader write and a reader read of one target macro
     - cannot meet: the loader writes only the back buffer and readers read
       only the front buffer, and swaps happen only at a field start
