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
database unchanged when the repairs change no cell.

The ECO stage also times the routed wires wrongly at first: one
``extract_parasitics`` annotates only one of the two corners that the
session loads, and the fast corner then read -20.6 ps of hold where the
sign-off command found none. Writing the SPEF and reading it back into each
corner gave +0.3 ps of hold and +0.2 ps of setup, as sign-off reports.

A second trial (run slice-a-route-2, ``build/so/slice-a-try2``) passed every
group but two: eight pins over the 320 ps slew limit at SS by up to 37 ps,
and 29 clock pins over the 60 ps clock-slew limit at TT (125.4 ps at
``u_vector_flags.g_registers.stage[0][4]_reg/CLK``), whose leaf net
``clknet_leaf_45_clk_vector`` spans 97 um from the south edge. The ECO stage
now runs ``repair_design`` on the extracted wires, which inserted 13 buffers
on 9 nets. ``repair_clock_nets`` after the global route stopped with a
floating-point exception (exit 136) at both levels, so it was taken out
again, and the stretched leaf is still open.
