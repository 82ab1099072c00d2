Top: the routed ECO
===================

Runs top-a-13 and top-b-1 both lost setup in the routed ECO. Each was
extracted after detailed routing, repaired, and routed again in full:

.. list-table::
   :header-rows: 1

   * - Run
     - Routed setup at SS (ps)
     - After the ECO (ps)
     - Hold at FF after the ECO (ps)
   * - top-a-13
     - -89.8
     - -167.2
     - -8.8
   * - top-b-1
     - -57.7
     - -142.6
     - +1.0

Causes
------

The worst paths of top-a-13 before and after its ECO (``routed_paths.txt``
and ``final_paths.txt`` of the run's reports) differ in one cell: after
the ECO, every path from ``west_tag[6]`` and from ``west_data[92]`` starts
with a ``BUFx2_ASAP7_75t_L`` at the input port. In the sign-off report of
``west_tag[6]`` to ``u_buffers.complete[0]`` that buffer drives 39.4 fF
with a slew of 197 ps, and the next buffer takes 203 ps. These are hold
buffers. The ECO's repairs ran on the extracted wires with no parasitics
source for the nets they made (``EST-0027 no estimated parasitics. Using
wire load models`` in the log of top-b-1), so the hold repair timed its
buffers without wires and put them at the ports, and the full reroute then
gave them the 500 um wires to the loads. In the same logs the setup repair
found no move: ``RSZ-0075 makeBufferedNet failed`` for every driver it
tried, and it resized 11 cells.

The port registers drift between the clock tree and the routed wires. The
leaves of the core clock's port registers, measured on the clock-tree
database of top-a-13 (placement parasitics), on a global route of it
(own script, global-route parasitics) and on its final extraction (SS,
relative to the mean of the same registers):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean (ps)
     - Spread about the mean (ps)
   * - placement, after the tree
     - 849.0
     - -41.2 to +27.5
   * - global routes
     - 872.9
     - -44.3 to +160.8
   * - extracted, final
     - 798.1
     - -47.3 to +94.7

The routed wires moved single leaves by -21 to +83 ps against their
placement estimate. The latest, ``clkbuf_leaf_26_clk_regs`` (two
``west_lane_data`` registers), hangs behind a string whose 125 um segment
crosses the north-west slice: 113 ps on placement parasitics, 170 ps
routed. The global routes see some of this (the leaves of the east output
registers, +47 and +51 ps routed, read +47 and +46 ps) but not all
(``clkbuf_leaf_0``, ``_1`` and ``_3`` at the west edge, +32 ps routed, read
+8 ps), so the balance is corrected in the ECO, on the extracted wires.

The top's IR-drop peak of top-a-13 (2.197% at ``clkbuf_rehang_155_0``,
314.9, 267.0 um) is a stack of the clock strings' first repeaters: the
voltage file lists ten ``BUFx12f`` cells within 2 um of
``clkbuf_4_12_0_clk_regs``, since every string starts at its feed buffer.

Tried and dropped
-----------------

A reroute of only the nets that the ECO touches was tried on the routed
database of top-a-13 (working copy, not committed):

- With the global routes as the resizer's parasitics source and the
  extraction read over them, ``repair_design`` stopped on an untouched net
  (``RSZ-0074 Failed to build tree from global routes``).
- With an incremental global route open around the repairs,
  ``repair_timing`` stopped on ``GRT-0703`` (no segment connects to the pin
  position).
- With the repairs done first, a full global route for the guides, and only
  the touched nets' wires dropped (1,430 nets), the detailed router routed
  every net again from the guides over the kept wires (track assignment of
  all 140,846 vertical wires, 544,645 violations at 30% of the first
  pass), and was stopped.

Sign-off of top-b-1
-------------------

Run top-b-1 was extracted, repaired in the routed ECO and carried to GDS
on commit 2e5c59d's flow (working build, stage by stage; the ECO's script
was changed in the working tree while the run's last report was being
written, so its log ends in a Tcl error after the database, the extraction
and the summary of the routed ECO were written). ``signoff run
signoff/sfs_top.toml -D rev=b --record -j 4``:

.. list-table::
   :header-rows: 1

   * - Item
     - top-b-1
   * - Setup at SS
     - -160.8 ps, 61 of 15,258 endpoints, 4.333 ns in all
       (``west_data[65]`` to ``u_input.east_data_q[1]``); TT and FF pass
   * - Output setup, hold
     - pass at every corner
   * - Port skew
     - 72.9 ps at SS, 72.5 ps at TT, 68.5 ps at FF
       (``u_input.west_lane_data[0][11]``), 1 of 424 registers over at SS
   * - Clock slew at TT
     - 87.4 ps, 50 of 5,254 pins
   * - Signal slew at SS
     - 826.3 ps, 25 pins
   * - IR drop
     - pass

It passes 24 checks (drc, lvs, routing, grid, gatesim, mutants among
them). Slack and ir fail on two rows of ``signoff/pending`` that were
written for revision A and that nothing failed under in revision B; the
pending rows are now kept per revision. levels fails because the slice-b
sign-off beside it dated from before commit 147f1c4, whose report read
FAIL on structure.

Run top-a-14: the new ECO on top-a-13's routed database
-------------------------------------------------------

The routed database of top-a-13 went through the ECO of commit 2edddc6
(working copy, THREADS=6; the copy waited before its detailed route for
memory, which changes no result). Port leaves: 26 delay buffers added and
8 string repeaters taken out on the extracted wires (418 port registers
from 751.5 to 893.4 ps about a mean of 797.4 ps; two late east leaves could
not be fully corrected); 405 stacked string repeaters moved toward their
loads. The summaries of its log (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-a-13 setup (ps)
     - top-a-13 hold (ps)
     - top-a-14 setup (ps)
     - top-a-14 hold (ps)
   * - routed, extracted
     - -89.8
     - -68.7
     - -89.8
     - -68.7
   * - after the port leaves, new nets estimated
     - not run
     - not run
     - -72.3
     - -26.4
   * - repaired, before the reroute
     - no buffering move
     - 216 hold buffers
     - -45.9 (estimates)
     - +5.0, 150 hold buffers
   * - routed again, extracted
     - -167.2 (TNS -2,360.3)
     - -8.8
     - -86.1 (TNS -701.3)
     - -25.6

The setup that the old ECO lost in the reroute stays: -86.1 ps against
-167.2 ps. But the detailed router of the ECO did not converge: it ended its
64 passes with 44 violations (shorts on M6 and cut spacing on V6, counted
in its last passes), where top-a-13's ECO ended with none, and hold at FF
reads -25.6 ps. Run top-a-14 was therefore not finished, carried to GDS or
signed off, and top-a-13 stays the recorded revision A top.

Cause of the 44 violations
--------------------------

Read from the router's report and from the database that top-a-14 wrote
after its detailed route. Every violation lies on one of two nets, each
routed straight through a slice on M6, which the slice's abstract blocks
from M1 to M6:

- ``clknet_rehang_112_1`` (26 violations: 24 shorts and two cut-spacing
  misses on V6, at y 284 to 290 um inside the north-west slice). The
  port-leaf correction took the four stacked repeaters out ahead of
  ``clkbuf_leaf_26_clk_regs``, so ``clkbuf_rehang_112_1`` (x 162.6 um) now
  drives ``clkbuf_rehang_112_3`` (x 37.5 um) on the far side of the slice,
  as the repeater it replaced did in top-a-13, whose global route took that
  net round the slice's south edge.
- ``net10370`` (18 shorts at y 156 um inside the south-east slice). In
  top-a-13 it ran from ``place10371`` (x 390.4 um) to a load at x 409 um;
  after the ECO's repairs (setup repair took out 8 buffers) it drives
  ``place10046`` (x 552.0 um) across the slice.

The ECO's global route ran before the wires were dropped, and the global
router counts a net that has wires as routed: a global route of top-a-14's
final database with its wires in place routed 0 nets and wrote every net's
guides from its wires. In the ECO, ``clknet_rehang_112_1`` still had its
top-a-13 wire, a few microns from ``clkbuf_rehang_112_1`` to the stacked
repeater beside it (the correction takes out only repeaters within 10 um of
their driver). So each net whose pins the ECO changed was routed from
guides of its old wire, which missed its new pins, and the detailed router,
finding no path within them, cut across the slice, which also kept it in
stubborn passes for two hours. With every signal wire dropped first, the
global route of the same netlist routed all 33,613 nets without overflow and
took both nets round their slices (``clknet_rehang_112_1`` along the channel
at y 200.6 to 201.8 um, ``net10370`` along y 198.9 to 199.5 um). Commit
14d6c8a drops the wires ahead of the ECO's global route at the top
(``eco_drop_wires_first``). The slices keep the older order: their routed
ECOs (SRAM input delay buffers, routed by an incremental global route) ended
without a router violation, but their nets whose pins the repairs changed
are routed from guides of their old wires too.

Hold at FF in top-a-14, read with its extraction at FF alone: the misses
are input-port paths (``tgt_tlast`` to ``image_err_reg``, -31.2 ps; the
``west_lane_data[0]`` registers, about -22 ps) and scan shift paths into
the SRAM wrappers' input registers (-28.7 ps), which the hold repair had
met by +5.0 ps on the placement estimates before the reroute.
