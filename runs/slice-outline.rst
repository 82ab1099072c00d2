Slice outline from revision B's area
====================================

The slice outline is set by revision B, since it has the larger netlist and
revision A must keep the same outline, pins and macro placement. The height
is fixed by the two macro rows (2 x 84 um with 2 um halos), so only the west
logic strip changes with the area.

Cause
-----

The first placement used a west strip of 24.14 um, sized from revision B's
first scan netlist (3,229 um2 at the floorplan). The next RTL drop raised
revision B to 3,280 um2, which the floorplan reported as::

  free_area_um2 5988.9
  cell_area_um2 3279.6
  utilization_pct 54.8

Fix
---

The strip width is now derived in ``flow/scripts/macros_sfs_slice.tcl`` from
two settings, ``sizing_cell_area`` (revision B's measured scan netlist area)
and ``sizing_utilization`` (0.54), after the two pin channels are taken out
of the free area. You update ``sizing_cell_area`` when revision B's area
moves, and freeze it with the RTL.

.. list-table::
   :header-rows: 1

   * - Setting
     - West strip (um)
     - Die (um)
     - Free area (um2)
     - Revision B at floorplan
   * - Strip 24.14
     - 24.14
     - 118.206 x 177.120
     - 5,988.9
     - 54.8%
   * - ``sizing_cell_area`` 3280
     - 24.51
     - 118.530 x 177.120
     - 6,045.9
     - 54.2%
   * - ``sizing_cell_area`` 3293 (third drop)
     - 24.65
     - 118.692 x 177.120
     - 6,074.4
     - 54.2%

The free area counts the placement rows only, so it excludes the macros,
their 2 um halos and the 0.54 um core margin. Tap and end cells are left out
of the cell area. Note that the free area comes out about 28 um2 below the
target because the macro columns snap to the site grid.
