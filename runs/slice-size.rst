Slice cell count and CORDIC_ITERATIONS
======================================

The slice is planned at about 22,000 cells in revision A and 24,000 in
revision B, and ``CORDIC_ITERATIONS`` (accepted from 12 to 16) is the value
that moves the count most. The counts below are Yosys's standard cells after
mapping, with flops, clock gates and tie cells and without the eight macros.
Placement adds about 400 buffers and sizing cells on top.

.. list-table::
   :header-rows: 1

   * - RTL
     - CORDIC_ITERATIONS
     - Revision A cells
     - Revision B cells
     - Revision B scan area (um2)
   * - second drop
     - 14
     - 17,643
     - 21,694
     - 3,281
   * - second drop
     - 16
     - 18,349
     - 22,462
     - 3,392
   * - third drop
     - 14
     - 18,427
     - 21,746
     - 3,293
   * - fourth drop
     - 14
     - 19,276
     - 22,501
     - 3,405

The N = 16 row was synthesized from a scratch copy of the package with only
that constant changed. Each iteration adds about 353 cells in revision A and
384 in revision B (one stage in each CORDIC). With the fourth drop at 16
iterations, revision A would be near 20,000 cells, so no accepted value reaches 22,000, and 16 is the
nearest. At 16 iterations revision B's scan area grows by about 110 um2, so
``sizing_cell_area`` in ``flow/sfs_slice.tcl`` must follow and the west strip
widens by about 0.6 um.
