Integration notes
=================

The subframe sequencer is delivered as one hardened block, ``sfs_top``, which
contains four placed copies of the hardened slice ``sfs_slice`` and 48 SRAM
macros. You integrate ``sfs_top`` as a macro with its hand-off views for each
revision: GDS, LEF, Liberty for each corner, the netlist, SPEF and the SDC of
each mode, which ``make handoff LEVEL=sfs_top REV=a`` writes to
``build/handoff``. The top's views are not signed off yet (see the pending
list in ``signoff/``). The GDS merge places each slice from its LEF outline,
mirrored in the south row, and stops on a LEF file that it cannot read or on
any instance that reaches outside the die.

Connections
-----------

The west stream comes from the forward propagation engine and the east stream
goes to the inverse engine. Both are valid-only: there is no back-pressure, so
the inverse engine must accept a beat in every cycle in which ``east_valid``
is high. The target image source is an AXI4-Stream master with the usual
``tvalid``/``tready`` handshake. The register file is an APB slave with one
wait state on every access.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Budget at the block's ports
   * - ``west_*``
     - west, south half
     - ``clk``
     - input delay 370 ps
   * - ``east_*``
     - east, south half
     - ``clk``
     - output delay 417 ps
   * - ``tgt_*``
     - north
     - ``clk``
     - 463 ps each way
   * - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - north
     - ``pclk``
     - 4 ns each way
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - ``clk``, shift clock
     - scan ports 4 ns each way in ``shift``

Port budgets count from the mean clock arrival at the block's own port
registers, so drive ``clk`` with a balanced tree to the block's clock pin and
time the block with its Liberty view.

Each output of the Liberty view has two clock-to-output arcs, tabled over
the slew at the ``clk`` pin (5 to 65 ps) and the load. The one under
``when : "clk"`` is the late path, measured with the block's 5% derates and
divided by 1.05; the one under ``when : "!clk"`` is the early path, divided
by 0.95. Apply cell derates of 1.05 late and 0.95 early to the block, as its
own SDC does, and the arcs then give the block's derated paths for the setup
and hold of ``east_*``, ``tgt_tready``, ``apb_*`` and ``irq``. Leave the
clock pin free of case analysis, so that your STA keeps both arcs and takes
the early one for hold and the later one for setup. The output pins'
capacitance is 0, since the tables hold the block's own output nets. The
setup and hold of each input are measured with the derates and tabled over
the clock pin's slew and the input's slew, and each input carries a 320 ps
slew limit.

In the sign-off of run top-a-35 (revision A), the block's outputs keep
their hold budgets with 71.1 ps to spare at FF, 100.8 ps at TT and
152.4 ps at SS (``apb_prdata[3]`` at each), and their setup budgets with
27.8 ps at SS (``east_data[54]``). That run's hold into the slices was
timed through views that started from an ideal clock edge, up to 15.2 ps
optimistic at SS; flat timing of both netlists reads its hold at +10.9 ps
at SS and +5.8 ps at FF.

Clocks and resets
-----------------

``clk`` (1.08 GHz) and ``pclk`` (100 MHz) are asynchronous. Every crossing
inside the block goes through its own synchronizers. ``rst_n`` and
``presetn`` may be asserted and released asynchronously. At power-up, start
both clocks before you release either reset. Either clock may be stopped at
other times. Hold ``rst_n`` low for at least 8 rising ``clk`` edges, and
``presetn`` for at least 4 ``pclk`` cycles in which ``clk`` runs for at least 8
cycles. After a core reset, send the first west beat of a pass no earlier than
133 cycles after the first rising ``clk`` edge that samples ``rst_n`` high,
because the sequencer takes a pass after a reset only at a pass start.

In scan shift mode, hold ``scan_mode`` and ``scan_en`` high and clock ``clk``
and ``pclk`` at up to 100 MHz. The 16 chains are listed in the interface
description.

Software sequence
-----------------

#. Program ``INIT_GAIN``, ``OUT_EXP``, ``RNG_SEED`` (and in revision B the
   noise-window registers), then poll ``STATE`` until bit 1 (configuration
   pending) is low.
#. Load the first field's target image over AXI4-Stream.
#. Start the fields. Load each next image while the current field runs.
   Change the configuration between fields only.
#. Watch ``STATUS`` (or enable ``irq``) for protocol errors, missing targets
   and discarded images.

Power
-----

The block has one supply pair, VDD and VSS, on M7 straps over the whole die.
The static drop inside the block is held to 2.0% in the top and 1.0% in each
slice, so the chip's grid must keep its own drop at the M7 straps within the
remaining budget of the 3% that the requirements allow.
