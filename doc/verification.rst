Verification plan
=================

The top-level testbench (``tb/``) drives the ports of ``sfs_top`` and checks
every east beat against a reference model that it carries. The reference model
in ``model/`` implements the same specification in Python. The two are kept in
step by the sustained workload, whose stimulus is fully defined below: the
Python model writes the expected CRC of every pass of the workload into
``tests/cases/workload_crc.hex`` and the testbench checks its own CRCs against
that file as well as checking every beat against its own model.

Sustained workload
------------------

The workload uses no ``$urandom``, so that it is the same in every simulator
and from every start state.

Configuration
  ``INIT_GAIN`` 0x0100, ``OUT_EXP`` 3, ``RNG_SEED`` 0x01234567, all other
  registers at reset values.

Target image
  Color 0 (red). Pixel at row *r*, column *c*:
  ``(7r + 3c + ((r xor c) and 31)) and 255``. Loaded once over AXI4-Stream
  before the first west beat, eight pixels a beat with no gaps.

West samples
  One 32-bit xorshift generator ``w`` (``w ^= w << 13; w ^= w >> 17;
  w ^= w << 5``) starts at 0x2545F491 before the first beat of the workload
  and is never reloaded. For every beat, lanes 0 to 3 in order, ``w`` steps
  once and the sample is ``I = w[15:0] >>> 1`` and ``Q = w[31:16] >>> 1``
  (each taken as signed 16-bit, then shifted arithmetically). The exponent of
  row *r* is ``(r mod 5) - 2``.

Schedule
  Two subframes of one red field: passes 0 to 21 with the first-subframe bit
  set, then passes 0 to 21 without it. Beats of a pass are sent back to back,
  and passes are separated by exactly 128 idle cycles. The first beat is sent
  at least 200 cycles after both resets have ended and the configuration has
  been taken (``STATE.CFG_PENDING`` low).

Expected CRC
  For each pass, CRC-32 (the IEEE 802.3 polynomial, as Python's
  ``zlib.crc32``) over the 16 bytes of ``east_data`` of every beat in order,
  least significant byte first. ``tests/cases/workload_crc.hex`` has one line
  per pass, 44 lines of eight hexadecimal digits.

Figures
  ``FIGURE subframe_cycles N`` counts the cycles from the first west beat of
  the second subframe's seed pass to the last east beat of its measure pass.
  ``FIGURE latency_min_cycles`` and ``FIGURE latency_max_cycles`` give the
  smallest and largest west-to-east latency over every beat of the workload.
