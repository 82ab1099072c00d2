Slice: power grid offset, stretched leaves and SRAM input hold
==============================================================

Run slice-a-route-3 ended sign-off with three misses on ``sfs_slice-a``:
static drop on VSS, clock slew at TT on one leaf, and hold at FF on one SRAM
input. Run slice-a-route-4 rebuilt the slice from synthesis with one change
for each.

Drop on VSS
-----------

The worst VSS drop sat at the west end of the rows in the east pin channel,
beside the macro column at x = 90.6 um::

   drop/VSS  1.1557 % (at most 1), 8.09 mV at clkbuf_1_1_0_clk_regs (93.258, 86.94)
   drop/VDD  0.65086 % (at most 1), 4.56 mV at clkbuf_2_2__f_clk_rotate (45.9, 147.69)

The channel's rows start at x = 92.671 um, and at the stock M5 offset of
0.3 um a VSS strap runs from 92.58 to 92.70 um, so it overlaps the rails by
29 nm. pdngen removed every via stack under it, which its log shows 95
times::

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (92.6820 um, 86.9400 um) for VSS

The VSS rails of the channel then hang from the next strap, 5.4 um east,
through 18 nm M1 and M2 rails, while VDD has a strap inside the rows at each
end. The sign-off drop script was run on the routed database with the grid
rebuilt at three settings:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - PDN-0195 warnings
     - VDD drop
     - VSS drop
   * - pitch 5.4 um, offset 0.3 um (stock)
     - 95
     - 0.65%
     - 1.16%
   * - pitch 5.4 um, offset 0.4 um
     - 0
     - 0.67%
     - 0.67%
   * - pitch 2.7 um, offset 0.3 um
     - not read
     - 0.27%
     - 0.60%

The offset of 0.4 um (``strap_offset_m5``) adds no strap and leaves M5's
routing tracks as they were, so it was taken. Halving the pitch would cost
twice the M5 tracks for a further 0.07% on VSS.

Stretched clock leaves
----------------------

``clknet_leaf_45_clk_vector`` drove 15 registers at y = 1 to 7 um and five
at y = 80 to 98 um from a buffer at y = 24 um, 97 um in all along the west
pin channel. The sinks were placed there before the tree was built, so the
tree builder formed that cluster in spite of its 40 um diameter. Seven more
leaves spanned over 60 um, two of them at 61 to 64 ps of slew on the flow's
extraction.

The clock tree stage now checks every clock net that clocks registers and
cuts each one whose loads span more than ``cts_leaf_max_span`` (60 um, half
perimeter) at its widest gap, with a copy of the leaf buffer on the same
input net for each new part. After repair and legalization it checks all
leaves again and stops with an error if one still spans more. On the clock
tree of slice-a-route-3 the check failed as it should::

   cts: clknet_leaf_45_clk_vector spans 101.5 um
   ...
   cts: 8 clock leaves span more than 60 um

In slice-a-route-4 the same eight leaves were split into two each, and the
check passed::

   cts: clknet_leaf_45_clk_vector spanned 102.6 um, split into 2 leaves
   cts: 8 leaf buffers added
   cts: every clock leaf spans at most 60 um

``repair_clock_nets`` after global routing is not used, since it stops with
a floating-point exception.

SRAM input hold
---------------

The ECO stage repairs slew and timing on the extracted wires and then
routes every net again. A net whose driver the repairs isolate from a long
branch keeps its old parasitics in that session, so the repairs see the
driver as slow as before. In slice-a-route-4 the first ECO put a hold buffer
on the scan branch of ``u_store.g_bank[7].u_ram.write_enable_reg``, whose
``QN`` then fell from 85.0 to 47.2 ps at FF. The session read +39.3 ps of
hold at ``we_in``, and the routed result read -6.4 ps.

The ECO now times the SRAM inputs on the new global route before the
detailed router runs, and puts up to four delay buffers in front of each
input that has less than ``sram_hold_margin`` (20 ps) of hold while its
setup slack stays above 100 ps. The buffer is ``BUFx2_ASAP7_75t_R``, the
hold repair's own, because the platform's HB delay cells are on the
dont-use list.

Results
-------

Run slice-a-route-4 rebuilt the slice from synthesis (the netlist was the
same) and passed the full sign-off (``build/so/slice-a-route-4``)::

   SIGNOFF PASS sfs_slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   slew/func/TT  43.089 ps (at most 60), u_control.valid[36]_reg/CLK; 0 of 3275 pins over
   drop/VDD      0.71514 % (at most 1), 5.01 mV at clkbuf_2_2__f_clk_rotate (45.9, 147.69)
   drop/VSS      0.67929 % (at most 1), 4.75 mV at clkbuf_2_2__f_clk_rotate (45.9, 147.42)
   hold/func/FF  0.006066 ns (at least 0), ... stage[5][13]_reg/QN to ... z_out[2]_reg/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-a-route-3
     - slice-a-route-4
   * - Setup and hold after clock tree repair (ps)
     - 0.0, +3.2
     - 0.0, -0.2
   * - Setup and hold after global route repair (ps)
     - not kept
     - 0.0, +10.0
   * - Setup and hold, routed before the ECO (ps)
     - +0.2, +0.3
     - +9.8, +1.8
   * - Setup at SS and hold at FF, sign-off (ps)
     - +8.6, -6.1
     - +12.6, +6.1
   * - Worst clock slew at TT, sign-off (ps)
     - 123.9
     - 43.1
   * - Drop VDD and VSS, sign-off
     - 0.65%, 1.16%
     - 0.72%, 0.68%
   * - Detailed router violations, signal nets open
     - 0, 0
     - 0, 0
   * - Cells, without fill
     - 22,640
     - 23,502
   * - Cell area (um2)
     - 3,256.7
     - 3,320.4

The cell count grew by 862, most of it the 638 delay buffers at the SRAM
inputs. Timed on the global route, 510 of the 1,104 SRAM inputs sat under
20 ps of hold (23 of them took four buffers), because each macro's clock buffer hangs from
``clknet_1_1_0_clk_regs``, a level-1 net 152 um across whose wire gives the
SRAM clock about 120 ps at FF. A margin of 10 ps, or feeding the SRAM clock
buffers from a shorter net, would need far fewer buffers, and neither was
tried. The first ECO of this run, which judged the SRAM inputs on the
extracted wires, added 37 delay buffers and ended at -6.4 ps on
``u_store.g_bank[7].u_ram.u_macro/we_in``. That database was kept in
``build/sfs_slice-a-eco1`` and was not signed off.
