First top floorplan
===================

The top was synthesized with the four slices as black boxes, read from the
placed slice's slow timing view (``build/sfs_slice-a/sfs_slice_SS.lib``), and
with ``rtl/sfs_slice.sv`` left out of the file list. Yosys-slang otherwise
flattens the slices into the top, which the first attempt did (93,402 cells
with 32 store macros).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Own standard cells
     - 19,854 (plan 14,000)
   * - Own cell area
     - 2,679.8 um2
   * - Own flops
     - 4,621, 8 of them synchronizer stages
   * - Die
     - 551.556 x 391.770 um (1.41:1)

The macro placement came out as planned: slices at x 40.554 and 392.310,
north ones R0 at y 201.960 and south ones MX at y 12.690, and the sixteen
target macros in four columns (MY, R0, MY, R0) at x 167.292, 240.570, 277.830
and 351.108, each quadrant beside its slice.

Pin placement then failed on the north edge::

  [WARNING PPL-0092] Pin apb_paddr[4] is not placed in its constraint edge.
  [ERROR PPL-0107] Invalid pin placement.

Only the first failure is the cause. ``apb_paddr[1:0]`` drive nothing, and the
pin placer puts ports without a sink into whatever slots are left, outside
their group's region. The floorplan now places such ports by hand at the
start of their group's span and constrains the rest after them. The next run
(top-a-2) then went through the power grid, whose supply nets both passed
``check_power_grid``, and through placement.
