Slice: SRAM clock pins on the register tree
===========================================

The first clock tree of ``sfs_slice-a`` (run slice-a-cts-1) used the tree
builder's defaults for the eight store macros. It put them on a macro branch
of their own, clocked far ahead of the flip-flops that drive their inputs:

::

   84.8          network latency u_store.g_bank[0].u_ram.u_macro/clk
          520.8  network latency u_store.g_bank[3].address[1]_reg/CLK
   436.0  skew

After repair, setup missed by -45.4 ps and hold by -49.8 ps at the slow and
fast corners, on paths between the store registers and the macros.

The clock pins were then taken off the net before the tree was built and
hung on the nearest flip-flop leaf afterwards (run slice-a-cts-2). Four
macros landed on one leaf, whose net then carried 110.7 fF with a slew of
95 ps at FF. The macros' clock arrived about 50 ps after the store registers
that drive their address and write data, and the routed database missed
hold by -68.6 ps at FF. Of the 78 failing endpoints, 63 were macro inputs
(``addr_in``, ``wd_in``, ``we_in``, ``ce_in``).

In run slice-a-cts-3 each macro gets a clock buffer of its own
(``clkbuf_sram_<n>``, BUFx8) fed from the input net of the nearest flip-flop
leaf, so it is clocked at the leaf's level with a light load. The repaired
tree then met both setup and hold on the placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - WNS after tree repair (ps)
     - Hold after tree repair (ps)
     - Cells after repair
   * - slice-a-cts-1
     - macro branch of the tree builder
     - -45.4
     - -49.8
     - 22,770
   * - slice-a-cts-2
     - on the nearest flip-flop leaf
     - -13.0
     - -46.5
     - 22,356
   * - slice-a-cts-3
     - own buffer beside the nearest leaf
     - 0.0
     - +3.2
     - 22,181

The gated branches still spread from about 360 to 500 ps at SS, since each
of the five clock gates drives a tree of its own and the store branch covers
the whole macro cluster. Hold repair inserted about 2,300 buffers at the
first tree, most of them on scan inputs between branches, because the chains
are stitched by location and not by branch.
