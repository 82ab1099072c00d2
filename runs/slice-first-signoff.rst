Slice: first routed database against the sign-off command
=========================================================

The first routed ``sfs_slice-a`` (run slice-a-route-1) reached zero
violations in the detailed router, and a trial ``signoff run`` on it failed
five groups:

::

   FAIL  structure    fail unread_input: in_tag[6], in_tag[7], scan_mode
   FAIL  lvs          fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS
   FAIL  electrical   fail slew/func/SS: 3293 pins over; worst ...z_out[1]_reg/SE 73.11 ns
                      fail port_buffers: in_valid
   FAIL  slack        fail hold/func/FF: -0.010225 ns ... 43 of 7658 endpoints miss
   FAIL  routing      Min_Area/M2: 7408, Corner_Spacing/M3: 620 and others
   FAIL  clocks       fail slew/func/TT: 127.52 ps (at most 60)

The causes, and what followed:

* The router's patches were lost, because the finish stage extracted
  parasitics before it wrote the database and the DEF, and extraction drops
  them. The finish and ECO stages now write first and extract after.
* ``scan_en`` reached 3,281 scan-enable pins with no buffer, because the
  flow's SDC held it constant, and neither the placer nor the repair
  buffers a constant net. The flow now leaves the scan controls free (with
  their setup paths false, since they are constant in ``func``), buffers
  every port with ``buffer_ports``, and keeps the constant only in the
  global placement, whose timing-driven buffering failed on the free enable
  at the top (RSZ-2008).
* The colour bits of the tag are read only by revision B, and the slice has
  no reset synchronizer for ``scan_mode`` to bypass. Both are listed as
  allowed in the slice configuration with their reasons.
* The hold misses were SRAM inputs (``wd_in``, ``addr_in``) by up to 21 ps at
  FF. They are recorded in ``slice-clock-tree.rst``.

The ECO stage first rerouted only the nets that the repair touched. The
detailed router then reported ``checkConnectivity break`` on nets that were
not touched and stopped with a segmentation fault (exit 139). The stage now
drops every signal wire and routes again from a fresh global route, as the
closing notes of the sign-off command advise, and it copies the routed
database unchanged when setup and hold are met.
