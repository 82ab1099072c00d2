Subframe sequencer specification
================================

The subframe sequencer sits between the forward and inverse Fresnel
propagation engines of the head-up display processor. It receives the replay
field from the forward engine as a valid-only stream of four 32-bit complex
samples a cycle, replaces the amplitude of every sample, and sends the result to
the inverse engine exactly 48 core cycles later. It is built in ASAP7 for a
core clock of 1.08 GHz as four identical hardened slices (``sfs_slice``) and a
top level (``sfs_top``) that holds the shared units and the target image.

Revision A is the first release. Revision B adds the noise-window mode and is
built from the same sources with one switch (the macro ``SFS_REV_B``). With
the mode off, revision B gives the same output as revision A, bit for bit.

This document is the reference for the RTL, the reference model
(``model/sfs_model.py``) and the testbench. The ports and registers are listed
in the interface description, which also gives the outcome wherever two
requests can meet.

Normal operation
----------------

A color field is shown as 16 subframes. The hologram of each subframe is
computed in 22 passes over the 256 x 256 replay field:

.. list-table::
   :header-rows: 1

   * - Pass index
     - Pass
     - Amplitude out
     - Phase out
     - Error and phase store
   * - 0
     - seed
     - gain x sqrt(target + error)
     - random in the first subframe, else stored
     - read
   * - 1 to 20
     - iteration
     - gain x sqrt(target + error)
     - measured
     - error read
   * - 21
     - measure
     - gain x sqrt(target + error)
     - measured
     - read, then new error and phase written

A pass is 65,536 samples in raster order, four a beat, so it takes 16,384
beats. Beat *n* of a pass carries row ``n / 64`` and columns ``4(n mod 64)`` to
``4(n mod 64) + 3``. Sample *k* of a beat goes to slice *k*, so slice *k* owns
every column *c* with ``c mod 4 = k``. Its slice column is ``sc = c / 4``
(0 to 63), and beat *n* is slice column ``n mod 64`` of row ``n / 64`` in every
slice.

In a field's first subframe the error is taken as zero and the stored phase is
not used, so no memory is ever cleared and no result depends on the power-up
contents of a macro. The measure pass writes, for every pixel, the new error
(old error plus target minus normalized measured intensity) and the top six
bits of the measured phase. The next subframe's seed pass starts from that
phase, and all its passes use that error.

Between two passes the west stream must stay idle for at least 128 cycles.
Inside a pass, gaps must be shorter than 128 cycles. The gain for each pass is
computed in the gap from the previous pass's intensity sum.

Stream format
-------------

Each beat has ``west_valid`` high and carries:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - sample *k*, I
     - ``west_data[32k+15:32k]``
     - signed 16-bit mantissa
   * - sample *k*, Q
     - ``west_data[32k+31:32k+16]``
     - signed 16-bit mantissa
   * - block exponent
     - ``west_exp[5:0]``
     - two's complement, -32 to 31, the same for all samples of a row
   * - pass index
     - ``west_tag[4:0]``
     - 0 seed, 1 to 20 iteration, 21 measure
   * - first subframe
     - ``west_tag[5]``
     - set on every beat of every pass of a field's first subframe
   * - color
     - ``west_tag[7:6]``
     - 0 red, 1 green, 2 blue; 3 has no target and no window

A sample's value is ``mantissa x 2^exponent``. The east stream uses the same
layout. ``east_tag`` is the beat's ``west_tag`` as received, and ``east_exp``
is the register field ``OUT_EXP``. While ``east_valid`` is low, ``east_data``,
``east_exp`` and ``east_tag`` are zero.

Pass starts
-----------

A beat starts a pass when any of these holds:

* at least 128 cycles with ``west_valid`` low precede it (counted from edge
  *k0* + 5 after a core reset, so the first beat after a reset needs 128 idle
  cycles too),
* its pass index differs from that of the previous beat received, or
* the previous pass has already had 16,384 beats.

The top and each slice apply the same rule, each to the beats that it
receives, and count beats from zero at each pass start. After a reset there is
no previous beat: the top's first beat starts a pass only by the idle rule,
and its pass index becomes the one that later beats are compared with. A slice
receives nothing before a pass start, so the first beat that a slice receives
after its reset always starts a pass. A pass start before the
previous pass had 16,384 beats sets ``STATUS.PROTO_ERR``. A pass start after
fewer than 128 idle cycles sets ``STATUS.GAP_ERR``; the following pass is then
processed, but its gain and scale may still change while it is in the
pipeline, so its output is not specified. A pass index that is not the
previous index plus one (or 0 after 21), or above 21, sets ``STATUS.SEQ_ERR``;
indices 22 to 31 are processed as iterations. The first pass after a core reset
has no previous pass. It sets neither ``PROTO_ERR`` nor ``SEQ_ERR`` for its
order (an index above 21 still sets ``SEQ_ERR``).

Arithmetic
----------

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity), ``sat_n`` clamps to the signed *n*-bit
range, ``min`` and ``max`` clamp unsigned values. N is
``CORDIC_ITERATIONS`` (16). ``T[i] = round(65536 x atan(2^-i) / 2pi)`` is the
arctangent table in sixteenths of a turn's 16-bit fraction (8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0). Four clamps mark the
beat saturated: the alignment clamp, the clamp of A, the output's ``sat16``
and the new error's ``sat10``. No other clamp does.

Alignment and quadrant fold
  For each of I and Q: ``v = m << e`` for ``e >= 0`` and ``v = m >>> -e`` for
  ``e < 0``, then clamped to -131071 to 131071 (the symmetric 18-bit range).
  If ``vI < 0`` then ``x0 = -vI``, ``y0 = -vQ``, ``z0 = 0x8000``; otherwise
  ``x0 = vI``, ``y0 = vQ``, ``z0 = 0``. x and y are 20-bit signed, z is 16-bit
  modulo 2^16.

Vectoring CORDIC
  For i = 0 to N-1: if ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``,
  ``z += T[i]``; otherwise ``x -= y >>> i``, ``y += x >>> i``,
  ``z -= T[i]`` (both updates use the old x and y). The magnitude is
  ``mag = x`` (19-bit unsigned) and the measured phase ``phase_m = z``.

Intensity
  ``m16 = min(mag >> 3, 65535)`` and ``int = (m16 x m16) >> 16`` (16 bits).

Target plus error and square root
  ``t`` is the target pixel (0 when none is valid). ``err`` is the stored
  10-bit signed error, or 0 in a first subframe. ``a = max(t + err, 0)``
  (0 to 766) and ``r = floor(sqrt(256 a))`` (9 bits, 4 fraction bits).

Gain multiply
  ``g`` is ``INIT_GAIN`` for passes 0 and 1 of a first subframe and the
  computed ``GAIN`` otherwise (16 bits, 8 fraction bits).
  ``A = min((r x g) >> 8, 65535)``.

Amplitude select
  In revision A, and in revision B with ``CTRL.NW_ENABLE`` clear or color 3,
  ``Aout = A``. Otherwise, with the window ``[x0, x1] x [y0, y1]`` of the
  beat's color, global column ``c = 4 sc + slice_index`` and the beat's row,
  ``d = max(x0 - c, c - x1, y0 - row, row - y1, 0)`` is the distance outside
  the window (0 inside it). ``Ms = min((m16 x NW_FACTOR) >> 8, 65535)``. With
  ``b = NW_BAND``: ``Aout = A`` for ``d = 0``, ``Aout = Ms`` for
  ``d >= 2^b``, and ``Aout = A + (((Ms - A) x d) >>> b)`` in between.

Rotation phase
  The seed pass uses ``p6 << 10``, where ``p6`` is the beat's random phase
  (``in_phase``) in a first subframe and the stored phase otherwise. Every
  other pass uses ``phase_m``.

Rotating CORDIC
  If the phase's top two bits are 01 or 10, ``flip = 1`` and
  ``z = phase - 0x8000``; otherwise ``flip = 0`` and ``z = phase``. z is
  taken as signed 16-bit. ``x = Aout``, ``y = 0`` (19-bit signed). For i = 0 to
  N-1: if ``z >= 0`` then ``x -= y >>> i``, ``y += x >>> i``, ``z -= T[i]``;
  otherwise ``x += y >>> i``, ``y -= x >>> i``, ``z += T[i]``.

Output
  If ``flip``, x and y are negated. ``I = sat16((x + 1) >>> 1)`` and
  ``Q = sat16((y + 1) >>> 1)``.

New error (measure pass)
  ``Inorm = min((int x SCALE) >> 12, 4095)`` and
  ``err_new = sat10(err + t - Inorm)``.
  The pixel's store entry is ``{err_new, phase_m[15:10]}``.

Intensity sum
  Each slice adds ``int`` over the 16,384 beats of a pass (30 bits) and sends
  the total after the pass's last beat.

Gain and scale
  After every complete pass the top adds the four partial sums (``Isum``,
  32 bits). After a pass with index 1 or more it also takes ``Tsum``, the sum
  of the target image in use (0 when none). If either is 0, ``GAIN`` and
  ``SCALE`` are kept and ``STATUS.GAIN_HOLD`` is set. Otherwise
  ``GAIN = floor(sqrt(min(floor(Isum x 2^16 / Tsum), 2^32 - 1)))`` and
  ``SCALE = min(floor(Tsum x 2^12 / Isum), 65535)``. After a seed pass no gain
  is computed, so iteration 1 runs with the gain that the seed pass used.
  ``GAIN`` and ``SCALE`` are 0 after a core reset.

Random phase
  A 32-bit xorshift generator (``s ^= s << 13; s ^= s >> 17; s ^= s << 5``)
  is loaded with ``RNG_SEED`` (1 if the seed is 0) at the start of every seed
  pass that runs as a first subframe, and steps once before every beat of such
  a pass. Lane *k* takes ``s[8k+5:8k]`` after the step. On all other beats
  ``in_phase`` is 0.

Latency schedule
----------------

A beat sampled on the west port at rising edge *k* is driven on the east port
after edge *k* + 47, so the receiver samples it at edge *k* + 48. Each slice
holds 45 register stages from its input to its output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
   * - West input register
     - top
     - 1
   * - Transport register (slices 2 and 3 on input, 0 and 1 on output)
     - top
     - 1
   * - Slice input register (S0)
     - slice
     - 1
   * - Alignment and quadrant fold (S1)
     - slice
     - 1
   * - Vectoring CORDIC (S2 to S17)
     - slice
     - N
   * - Target plus error, clamp, square root (S18, S19)
     - slice
     - 2
   * - Fixed delay (S20 to S22)
     - slice
     - 35 - 2N
   * - Gain multiply (S23, S24)
     - slice
     - 2
   * - Amplitude select, the revision B blend (S25 to S27)
     - slice
     - 3
   * - Rotating CORDIC (S28 to S43)
     - slice
     - N
   * - Quadrant unfold, round, saturate, output register (S44)
     - slice
     - 1
   * - East output register
     - top
     - 1
   * - Total
     -
     - 48

The stage numbers are those of N = 16, the value in use. The first synthesis
gave a revision A slice of 17,651 cells at N = 14 and 18,335 at N = 16 (generic
cells), so N = 16 is the accepted value nearest the planned 22,000. The fixed delay sits after the square
root, where the word (root, phase and flags) is narrowest.

Memories
--------

Error and phase store
  Each slice has eight ``fakeram_256x128`` macros. Macro *m* holds slice
  columns ``8m`` to ``8m+7`` at the address of the row. Pixel *p* of a word
  (slice column ``8m+p``) is bits ``16p+15:16p``: error in the upper ten bits,
  phase in the lower six. The slice reads macro *m* when the beat of slice
  column ``8m`` is in S0, unless the pass runs as a first subframe. A measure
  pass writes the whole word once its eighth pixel is known, about 24 cycles
  later. When a measure pass ends early, the word of its last incomplete eight
  beats is free. The next read of the same macro is at least 56 beats later, so
  a read and a write never meet on one macro.

Target image
  The top has sixteen ``fakeram7_256x256`` macros: for each slice two buffers,
  and for each buffer one macro for rows 0 to 127 and one for rows 128 to 255.
  A word holds 32 pixels of one slice: the word at address ``2(row mod 128) +
  h`` holds slice columns ``32h`` to ``32h+31``, pixel ``sc mod 32`` in bits
  ``8i+7:8i``.

Target loading and buffers
--------------------------

An image is 8,192 beats of ``tgt_tdata`` in raster order, eight pixels a beat
(pixel *p* in bits ``8p+7:8p``, column ``8(b mod 32) + p`` of row ``b / 32``).
Bytes *k* and *k* + 4 of a beat go to slice *k*. Every 16 beats the loader
writes one 256-bit word into each slice's back buffer. The image is complete
when ``tgt_tlast`` comes with its 8,192nd beat, and its color is ``tgt_tuser``
of that beat. A ``tgt_tlast`` on an earlier beat discards the image, and the
next beat is beat 0. An 8,192nd beat without it discards the image, and loading
starts again at beat 0 after the next ``tgt_tlast``. Both set
``STATUS.IMAGE_ERR``. The loader also sums the image's pixels (``Tsum``, 24
bits) and keeps the sum with the buffer.

``tgt_tready`` is low while a complete image waits in the back buffer and while
the loader is held in reset (see Core reset).

A field starts at the first beat of a pass with index 0 and ``west_tag[5]``
set (as received). At a field start of color C, decided on the flags as they
stand when that beat enters the west input register:

#. If the back image is complete and its color is C, the buffers swap and the
   new front image is used for the whole field.
#. Otherwise, if the front image is valid and its color is C, it is used.
#. Otherwise target 0 is used for the whole field and ``STATUS.NO_TARGET`` is
   set.

Color 3 never matches, so a field of color 3 runs on target 0 and an image
loaded with color 3 is never shown. A complete back image whose color differs
from C counts a mismatch. At the
third field start in a row that does not take it, the image is discarded,
``STATUS.IMAGE_DROPPED`` is set and ``tgt_tready`` rises. A late image in the
normal red, green, blue order therefore waits through two mismatches and is
taken at the third field start. A buffer that has never been completed is never
read. A core reset marks both buffers empty.

Sequencer, store-valid flag and resets
--------------------------------------

The store-valid flag is cleared by a core reset and set when a measure pass
receives its 16,384th beat. While it is clear, the top sets bit 5 of
``in_tag`` on every beat it sends to the slices, so every pass runs as a first
subframe (error 0, random phase in the seed pass, ``INIT_GAIN`` in passes 0
and 1). ``STATUS.STORE_INVALID`` is set at the start of every pass whose bit 5
had to be forced, that is, a pass with ``west_tag[5]`` clear while the flag is
clear.

Core reset (``rst_n``)
  Asserted asynchronously in the outside world, sampled by a two-stage
  synchronizer in the top on both edges. The top's logic is reset from the
  second stage, each slice one register later and its logic one register after
  that. The west input register, the loader and ``tgt_tready`` are held in
  reset for three more cycles, so the first beat after release reaches all four
  lanes. If the first rising edge that samples ``rst_n`` high is edge *k0*, the
  first west beat that can be accepted is the one sampled at edge *k0* + 5, and
  ``tgt_tready`` is first high after edge *k0* + 5. The sequencer then drops
  beats until a pass start. Minimum length: 8 rising ``clk`` edges.

  ``rst_n`` acts on the third rising ``clk`` edge after it falls. Until then
  the top runs on, and at power-up its outputs are undefined, so keep the AXI
  source idle and ignore ``east_valid``. From then until that pass start, west
  beats are dropped and counted in ``DROP_COUNT`` and ``east_valid`` is low.
  The target buffers become empty, ``GAIN``, ``SCALE`` and ``ISUM`` return to 0
  and the store-valid flag clears. The read-write registers keep their values.
  After the reset the core asks for the configuration again, and the APB side
  resends it. The core takes it in the first window of 48 idle cycles, which
  comes before the first accepted pass when that pass follows the 128 idle
  cycles that a pass start after a reset normally needs. A pass accepted
  earlier (by a pass index change) runs on the reset values.

APB reset (``presetn``)
  Resets the register file to its reset values and sends that configuration to
  the core, as a configuration write does. It also clears ``DROP_COUNT`` and
  ``SAT_COUNT``, which run in the core clock on a synchronized copy of
  ``presetn``. ``presetn`` acts on the third rising ``pclk`` edge after it
  falls, and on ``DROP_COUNT`` and ``SAT_COUNT`` on the third rising ``clk``
  edge. Until then an access in progress can still complete, and at power-up
  ``apb_pready``, ``apb_prdata`` and ``irq`` are undefined. Minimum length: 4
  ``pclk`` cycles, in which ``clk`` runs for at least 8 cycles.

Configuration transfer
  Every write to ``CTRL``, ``INIT_GAIN``, ``OUT_EXP`` or ``RNG_SEED``, and in
  revision B to ``NW_FACTOR``, ``NW_BAND`` or a window register, whatever its
  strobes and value, makes the APB side send all configuration registers to
  the core by a four-phase request and acknowledge. The core takes them when
  the west stream has been idle for 48 cycles, and sends them to the slices
  over ``cfg_valid``, ``cfg_addr`` and ``cfg_data``, one word a cycle (address
  0 in revision A, addresses 0 and 3 to 11 in revision B), starting three
  cycles after it takes them. Every beat that enters the west port from the
  first word on uses the new values, and so does a beat between the take and
  the first word, except that a seed pass starting on the edge of the take or
  on either of the next two edges loads the previous ``RNG_SEED``.
  ``STATE.CFG_PENDING`` is high until the
  core has taken them. Change the configuration between fields.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 925.9 ps (1.08 GHz)
     - ``func``
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - ``func``
   * - both
     - same ports
     - 10 ns scan shift
     - ``shift``

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0, in ``shift`` mode both
are 1. Scan chains never mix clocks: three in each slice, three on ``clk`` and
one on ``pclk`` in the top, 16 in all. Synchronizer stages are not scanned,
and ``scan_mode`` bypasses the reset synchronizers.

Each slice section (input and alignment, vectoring, amplitude, rotating,
memory interface) and the top's loader and register file have a clock gate.
A gate is enabled while a valid beat enters or is held in its section, a write
is pending, or its domain's reset is asserted. Valid flags are never gated.
Each gate's test enable is ``scan_en``.

Floorplan
---------

The top is a rectangle of about 543 x 388 um, 1.4:1 east-west. A spine of the
16 target macros runs north-south through the middle, with two slices west of
it and two east, stacked in pairs with a 12 um channel between the two slices
of a pair. The stream registers stand in edge strips on the west and east.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Slice
     - 116 x 176 (north R0, south MX)
     - 8 store macros and the slice logic
   * - Inter-slice channel
     - 116 x 12
     - lanes to the east slices or from the west slices, the pair's target,
       parameter and scan wires, its clock branch
   * - Spine
     - 215 x 342
     - 4 columns x 4 rows of target macros, columns MY, R0, MY, R0
   * - Spine pin channels
     - 40 x 342 each
     - readers, loader, sequencer, gain unit, transport registers
   * - Edge strips
     - about 40 wide
     - west input and east output registers
   * - North and south bands
     - 12 tall
     - APB, AXI front end, interrupt; scan and clock entry

Each quadrant of the spine belongs to the slice beside it (north-west to
``u_slice0``, south-west to ``u_slice1``, north-east to ``u_slice2``,
south-east to ``u_slice3``), and its reader sits in the pin channel next to
it. Top wires cross a slice only north-south on M7, because the slices use M1
to M6. East-west they cross the spine on M6 over the macros, which block M1 to
M4, and the slice pairs through their 12 um channels.

The slice is portrait. Its eight macros (16.72 x 84 um, pins on the west edge
on M4) form 2 rows of 4 columns, placed MY, R0, MY, R0, so that the pins of
each pair face a 10 um pin channel that holds the memory interface. A logic
strip about 25 um wide runs along the west edge, where the lane enters. Every
macro has a 2 um halo. The output crosses the cluster on M5 and M6 to the east
edge, and the south edge carries the target, parameter, sum, clock, reset and
scan pins near its middle, so that the south slices, placed MX, present them
to the channel too. Utilization is standard-cell area over the core area left
after macros and their halos. The outline is set so that revision B starts at
54%, and revision A keeps that outline, its pins and its macro placement.

Clock tree and power grid
-------------------------

``clk`` enters at the middle of the south edge and a trunk runs up the spine.
Each inter-slice channel carries one branch to the two slice clock pins that
face each other across it. A slice clock pin is a sink whose delay is the
slice's own insertion delay, so that the slice's registers line up with the
top's. Macro clock pins hang on the register tree, on a branch that may arrive
early by the macros' input hold (about 50 ps). Clock nets use M5 and M6, with
double width and spacing at the trunk.

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. Macros are joined by M5 straps over their M4 rails. The top
adds M5 and M6 in its own areas and M7 straps over the whole die, which are its
supply pins. The static drop limit of 3% per rail is shared as 1.0% for a
slice and 2.0% for the top, because the two add, with 1.5 mW for each
256x128 macro and 3.0 mW for each 256x256 macro.
