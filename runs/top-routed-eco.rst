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
  top-a-13 it ran from ``place10371`` (x 390.4 um) to ``wire15971`` at
  x 409 um in the channel north of the slice; setup repair took that buffer
  out, so ``place10371`` drives ``place10046`` (x 552.0 um) across the
  slice.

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

Run top-b-2: the ECO of commit 14d6c8a on top-b-1's routed database
--------------------------------------------------------------------

top-b-1's routed database (commit 88dcee9 to detailed route) went through
the ECO of commit 14d6c8a in a working copy (THREADS=6), then through the
finish and GDS stages of the same commit, and a full ``signoff run
signoff/sfs_top.toml -D rev=b --record -j 4``. Port leaves: 37 delay
buffers added and 8 string repeaters taken out (418 port registers from
622.7 to 731.1 ps about a mean of 667.1 ps; one late leaf not fully
corrected); 216 stacked string repeaters moved toward their loads. Repairs:
68 buffers for slew, setup repair 9 buffers taken out, 5 added, 49 cells
resized, hold repair 24 buffers. With the wires dropped first, the global
route had no overflow and the detailed route ended its seventh pass with no
violation, in 52 minutes (22.9 GB at its peak).

.. list-table::
   :header-rows: 1

   * - Stage (log summary)
     - setup at SS (ps)
     - hold at FF (ps)
   * - routed, extracted
     - -57.7
     - -64.4
   * - after the port leaves, new nets estimated
     - -61.1
     - -82.3
   * - repaired, before the reroute (estimates)
     - -30.5
     - +5.0
   * - routed again, extracted
     - -119.8 (TNS -3,082.9)
     - -19.6
   * - final (filled)
     - -102.9 (TNS -2,386.2)
     - -19.6

The reroute again cost setup, and the cause is in the setup repair: its
buffer removal timed on the placement estimate, which sees no slice. Of
the 16 cells of the routed netlist that the ECO removed, 8 were clock
string repeaters taken out by the port-leaf correction and 8 were data
buffers taken out by setup repair (its log counts 9 removals), among them ``wire16010`` on the net from the ``west_tag[3]`` port
buffer ``wire2654`` (x 1.9 um) to ``place11237`` (x 213.5 um), which the
north-west slice (x 40.6 to 160.5 um) stands between. The router had led
that net round the slice with ``wire16010`` at its corner; merged and
rerouted, the net read 55.5 fF against 6.1 fF, with a 423 ps slew at
``place11237`` and 140 ps of wire, and it starts the worst path
(``west_tag[3]`` to ``store_valid_reg``, -102.9 ps read on the ECO's
extraction at SS alone). In top-a-14 setup repair took out 7 data buffers
of the routed netlist, and one of them, ``wire15971``, made ``net10370``,
one of the two nets that crossed a slice. Commit 17e020d runs the ECO's
setup repair with ``-skip_buffer_removal`` where new nets are estimated (the
top); on top-b-1's routed database its setup repair then removed no
buffer and estimated -38.8 ps (against -30.5 ps with the removals).

Sign-off of top-b-2 (the slice-b-route-1 views beside it):

- setup: -133.4 ps at SS (64 of 15,258 endpoints, 3.721 ns in all),
  -6.8 ps at TT (4 endpoints); FF passes (-160.8 ps at SS in top-b-1);
- output setup: -22.5 ps at SS on ``east_data[44]`` (1 of 195);
- hold, in both modes: -19.6 ps at SS (5 endpoints), -13.3 ps at TT
  (8), -16.4 ps at FF (41, 0.191 ns in all), on scan shift paths between
  the SRAM wrappers' input registers and the east output registers (hold
  passed in top-b-1);
- port skew: 47.6 ps at SS against 46.3 ps, 2 of 424 port registers over
  (``u_target.g_slice[1].g_buffer[0].g_half[0].u_ram.wd_in[0]_reg`` 47.7 ps
  early); TT and FF pass (72.9 ps at SS in top-b-1);
- clock slew at TT: 87.7 ps, 68 of 5,254 pins over;
- signal slew: 906.6 ps at SS (31 pins), 909.9 ps at TT and 915.0 ps at FF
  (13 pins each);
- IR drop passes: 1.004% on VDD and 0.899% on VSS against 2%.
- drc, lvs, routing and the other checks pass (25 in all); the recorded
  verdict is FAIL, since the rows for hold and output setup were written
  after the run (a later ``signoff run --only slack`` with them read OPEN),
  and levels is open on the slice-b sign-off (port skew).

Run top-a-15: ``make signoff`` of commit 17e020d from a clean checkout
------------------------------------------------------------------------

A fresh clone of commit 14d6c8a (no build folder, no lock beside it, THREADS=6,
SIGNOFF_THREADS=6) built the slice to its hand-off views and the top to
global route, then waited for top-b-2's detailed route (memory) and ran
``make signoff``. During the top's detailed route the clone was
fast-forwarded to commit 17e020d, which changed only the ECO script and a
record, so every stage of the top ran from 17e020d's inputs. The top's
hand-off then remade the slice's GDS, whose ECO stage had changed with the
script: the slice's ECO, finish and views ran again and came out with the
same netlist and the same Liberty and LEF views, byte for byte, as the first
build and as slice-a-route-4. The slice's sign-off (run on the first build)
passed: SIGNOFF PASS, 26 passed.

The top repeated top-a-13 to the routed database (-89.8 ps setup,
-68.7 ps hold routed). Its ECO (new guides for every net): port leaves as
in top-a-14, repairs with no buffer removed (47 slew buffers, 13 setup
buffers, 42 cells resized, 150 hold buffers; -59.3 ps setup and +5.0 ps
hold estimated before the reroute), global route without overflow,
detailed route clean after seven passes in 46 minutes (22.2 GB at its
peak). Then setup read -142.2 ps (TNS -2,756.8 ps) and hold -38.5 ps
after the ECO, and -124.8 ps (TNS -2,410.7 ps) in the final database: the
full reroute with new guides moved the whole design.

Its sign-off (``signoff run`` within ``make signoff``, no lock beside the
clone) passed 24 checks, drc, lvs, routing, gatesim, mutants and levels
among them, and read:

- setup: -120.9 ps at SS (33 of 14,543 endpoints, 1.940 ns in all,
  ``west_tag[3]`` to ``_33418_/D``); TT and FF pass (-149.5 ps at SS in
  top-a-13);
- output setup: -93.6 ps at SS on ``east_data[63]`` (16 of 195);
- hold, in both modes: -38.5 ps at FF (56 endpoints, 0.970 ns in all,
  ``u_slice2/out_data[25]`` to ``east_data[89]_reg/D``), -6.0 ps at SS,
  -2.6 ps at TT (-8.8 ps at FF in top-a-13);
- port skew: 67.8 ps at SS, 82.1 ps at TT, 91.2 ps at FF, 27 or 28 of 424
  port registers over (102.9 ps at SS in top-a-13);
- clock slew at TT: 77.1 ps, 45 of 4,904 pins over;
- signal slew: 882.3 ps at SS (44 pins), 20 pins at TT, 21 at FF;
- IR drop passes: 1.341% on VDD and 1.617% on VSS against 2% (2.197% in
  top-a-13), the peaks still at the string repeaters beside
  ``clkbuf_4_12_0_clk_regs`` (314.9, 267.6 um), which the stack spreading
  moved apart;
- the verdict is FAIL because the clone's pending row for IR drop had
  nothing left under it; the row has been removed.

Run top-a-16: new guides only for the nets the ECO changed
------------------------------------------------------------

The same ECO on top-a-13's routed database (working copy, THREADS=6), with
``eco_drop_wires_first changed`` (commit 2f2aab2): 1,687 nets changed
(1,439 of them had wires to drop; the rest were new), the global route
routed those 1,687, every other net kept the guides of its routed wires,
and the detailed route of all nets ended clean after four passes in 40
minutes (22.0 GB at its peak). The repairs before the reroute are those of
top-a-15.

.. list-table::
   :header-rows: 1

   * - After the ECO (log summary)
     - setup at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - router violations
   * - top-a-13, ECO of 88dcee9
     - -167.2
     - -2,360.3
     - -8.8
     - 0
   * - top-a-14, old guides for every net
     - -86.1
     - -701.3
     - -25.6
     - 44
   * - top-a-15, new guides for every net
     - -142.2
     - -2,756.8
     - -38.5
     - 0
   * - top-a-16, new guides for the changed nets
     - -81.9
     - -1,375.5
     - -42.0
     - 0

Keeping the routed paths of the nets that the ECO did not change keeps the
setup that the repairs won, and the changed nets' new guides route clean.
Hold is worse than after the old ECO. The paths of top-a-16's hold misses
have not been read yet; a likely cause is that the nets around the 26
added, 8 removed and 405 moved clock buffers are routed again from new
guides after the hold repair has timed them on their old extracted wires
or on the placement estimate.

top-a-16 went on through finish and GDS (stage by stage, on commit
2f2aab2's flow; final database -72.8 ps setup, -60.6 ps hold at FF in the
flow's summary) and ``signoff run --only slack,clocks,electrical,ir``
(a partial run, so PARTIAL at best; its verdict reads FAIL on the IR row
that the pending list still held when it started):

- setup: -67.3 ps at SS (29 of 14,543 endpoints, 0.860 ns in all,
  ``west_tag[0]`` to ``_33418_/D``); TT and FF pass;
- output setup: -64.1 ps at SS on ``east_data[63]`` (9 of 195);
- hold, in both modes: -50.9 ps at FF (49 endpoints, 0.166 ns in all),
  -34.8 ps at TT (3), -7.4 ps at SS (1): ``west_data[12]`` into
  ``u_input.west_lane_data[0][12]_reg``, whose leaf lands late;
- port skew: 48.4 ps at SS, 58.0 ps at TT, 60.5 ps at FF (2, 2 and 58 of
  424 port registers over; ``u_input.west_lane_data[0][12]_reg`` late);
- clock slew at TT: 75.4 ps, 44 of 4,904 pins over;
- signal slew: 814.2 ps at SS (27 pins), 19 pins at TT and at FF;
- IR drop passes: 1.387% on VDD and 1.677% on VSS.

Against top-a-15 this is 54 ps better setup at SS, 30 ps better output
setup and 19 to 31 ps better port skew, and 12 ps worse hold at FF. The
hold misses are input paths into the west lane registers, whose leaf lands
late on the rerouted wires; the paths have not been read against the
port-leaf correction yet. drc, lvs and the other checks were not run on
top-a-16.

The own checks of top-a-15 (``make signoff``): scan shift through 3 and
16 chains, the four-state reset simulations of both levels, the floorplan
targets of both levels and the clock report (slice registers -13.2 to
+3.4 ps from the top registers' mean, against 30 ps) pass, and so does the
IR-drop split now (slice 0.715%, top 1.617%, 2.332% together, against
1.0%, 2.0% and 3%). Flat timing fails: setup -264.3 ps at SS on 60
endpoints (sign-off, with the slice views, reads -120.9 ps on 33), hold
-6.0 ps at SS and -58.8 ps at FF on 61 endpoints. The flat setup figure
has not been read path by path.

Run top-b-3: the ECO of commit 2f2aab2 on top-b-1's routed database
--------------------------------------------------------------------

Working copy, THREADS=6 (a run of 17e020d's ECO on the same database was
stopped before its detailed route once top-a-15 had shown what new guides
for every net cost). Port leaves and stack spreading as in top-b-2;
repairs with no buffer removed (68 slew buffers, setup repair 6 buffers
and 65 cells resized, -38.8 ps estimated; 24 hold buffers, +5.0 ps);
2,099 nets changed (1,617 of them had wires to drop) and got new guides;
detailed route clean after seven passes in 44 minutes (22.1 GB at its
peak).

.. list-table::
   :header-rows: 1

   * - After the ECO (log summary)
     - setup at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
   * - top-b-1, ECO of 2e5c59d
     - -142.6
     - -3,294.5
     - +1.0
   * - top-b-2, ECO of 14d6c8a (new guides for every net, buffers removed)
     - -119.8
     - -3,082.9
     - -19.6
   * - top-b-3, ECO of 2f2aab2 (new guides for the changed nets, buffers kept)
     - -65.5
     - -1,468.0
     - -14.2

Finish and GDS followed on 2f2aab2's flow (final database -52.1 ps setup,
-14.2 ps hold at FF in the flow's summary), then ``signoff run --only
slack,clocks,electrical`` (PARTIAL, all three open under the revision B
rows):

- setup: -75.1 ps at SS (57 of 15,258 endpoints, 1.92 ns in all,
  ``west_data[78]`` to ``u_input.east_data_q[14]_reg/D``); TT and FF pass
  (-133.4 ps in top-b-2);
- output setup: -2.3 ps at SS on ``east_data[42]`` (1 of 195);
- hold, in both modes: -14.2 ps at FF (31 endpoints, 0.120 ns in all),
  -3.8 ps at TT (3), -5.3 ps at SS (2), on scan shift and tag-line paths;
- port skew: 76.3 ps at SS (22 of 424 port registers over,
  ``east_data[120]_reg`` early; 47.6 ps in top-b-2); TT and FF pass;
- clock slew at TT: 86.5 ps, 67 of 5,254 pins over;
- signal slew: 825.0 ps at SS (23 pins), 10 pins at TT and at FF.

IR drop, drc, lvs and the other checks were not run on top-b-3, so top-b-2
stays revision B's full sign-off.

Runs top-a-17 and top-a-18: estimates for the changed nets, a hold repair on the global route
---------------------------------------------------------------------------------------------

Top-a-16 left -60.6 ps of hold at FF on ``west_data[12]`` into
``u_input.west_lane_data[0][12]_reg``. Its capture leaf,
``clkbuf_leaf_26_clk_regs`` at (35.3, 256.0) um, hangs from a string whose
first repeaters stand at (164, 286) on the other side of the north-west
slice: the reroute takes ``clknet_rehang_112_1`` round the slice through
the channel at y = 202 um, 53 fF and 172 ps at FF. The port-leaf correction
took out the string's four stacked repeaters (+75.6 ps late on the
extracted wires), and the repairs then timed the merged net on its old
5 um extracted wire, read whole from the SPEF of the routed database: the
hold repair saw the leaf about 100 ps early.

Commit a57fae6, with c14ab1c (working copy, THREADS=8, on top-a-13's
routed database; run top-a-17):

- the extraction is read without the nets that the clock edits changed,
  which keep the placement estimate (hold on the estimates: -51.1 ps,
  against -26.4 ps read whole);
- ``repair_tie_fanout`` gives the 22 loads of the top's TIELO net and the
  4 of its TIEHI net a cell each (the TIELO net had 84 fF of wire and an
  0.82 ns slew);
- 26 leaf drivers whose registers saw more than 70 ps of clock slew at SS
  were upsized (ICGx4 to ICGx5, BUFx8 to BUFx12f or BUFx16f); 3 stay over;
- ``set_max_transition 320`` made repair_design buffer 120 more nets,
  the nets into the slices' pins among them;
- after the ECO's global route, the changed nets were timed on their new
  guides and hold was repaired again to +10 ps (16 buffers), the global
  route reading -20.7 ps setup.

The detailed route was clean after four passes in 39 minutes (23.0 GB at
its peak), and the routed database read -153.6 ps setup at SS and -63.2 ps
hold. Finish, GDS and a full ``signoff run`` followed: 25 checks pass,
drc, lvs, routing and IR drop among them (1.332% on VDD, 1.620% on VSS);
``levels`` fails because no sign-off run of the slice had judged the
slice's GDS in that build folder; slack, clocks and electrical are open:

- setup -153.6 ps at SS on ``u_slice0/in_phase[2]`` (54 endpoints), output
  setup -96.2 ps on ``east_data[63]`` (13), hold -73.4 ps at FF on
  ``west_lane_data[0][12]`` (60);
- port skew 74.4, 81.8 and 81.3 ps at SS, TT and FF, the west-lane
  register ``west_lane_data[0][12]_reg`` late each time;
- clock slew at TT 62.3 ps on 8 pins (top-a-16: 75.4 ps on 44): the leaf
  upsizing worked where a larger cell exists;
- signal slew 504 ps at SS on 23 pins, worst ``place10943/A``; the TIELO
  net, 814 ps in top-a-16, is gone from the list.

Two causes, each read on the extracted wires:

- Slew buffers next to the drivers. The inputs of the west slices
  (``in_data``, ``in_phase``, ``in_exp``, ``in_tag``) are on the slices'
  west edges, facing the die's edge, so their nets from the spine run
  round the slice. repair_design buffers along the placement estimate's
  straight line: ``wire16339`` went in at (204.8, 288.2) um, 164 um from
  ``u_slice0/in_phase[2]``, and still drove 69 fF round the slice (968 ps
  slew, 322 ps of wire). The path went from -11.7 ps (top-a-16) to
  -153.6 ps. ``east_data[63]`` went from -64.1 ps to -96.2 ps the same way
  round the south-east slice (``wire16366``). Commit be431e5 leaves
  ``eco_max_slew`` unset.
- A SPEF drops estimates. Read after ``estimate_parasitics
  -global_routing``, a SPEF drops the estimate of every net that it does
  not name (shown on the slice's routed database: a rerouted net read
  0.41 fF from its guides and 0.00 fF after the SPEF of the other nets), so
  the hold repair on the global route timed ``clknet_rehang_112_1`` at
  0.0 fF, not 53.4 fF; the west-lane path ended at -83.5 ps at FF. Commit
  be431e5 writes the estimate to SPEF and reads the changed nets back from
  it after the extraction.

Run top-a-18 (commit be431e5, working copy) was stopped before its
detailed route. With the changed nets read back from the placement
estimate, the 387 clock nets that the clock edits changed (405 string
repeaters moved by up to 20 um, estimated with the clock wire's
resistance) moved the estimate from -78.3 ps setup and -51.1 ps hold to
+41.1 ps and -125.3 ps; on the global route it read -72.8 ps and
-124.6 ps, and the hold repair there inserted no buffer (-122.9 ps left at
``west_lane_data[0][12]``). The incremental global route after it ended
with congestion, as in revision B's first trial. Commit 8131413 turns both
settings off at the top.

Run top-b-4 took the same ECO to top-b-1's routed database. On a57fae6 its
incremental global route after the second hold repair ended with
congestion (GRT-0116) and the run stopped; on c14ab1c the nets that repair
changed were routed globally again, and the run was stopped in its
detailed route once top-a-17 had shown what the slew buffers cost.

Runs top-b-5 and top-a-19: the ECO of commit 8131413
----------------------------------------------------

Commit 8131413 keeps, of the trials above, the tie cell per load and the
leaf-driver upsizing (a57fae6), with the guides and repairs of 2f2aab2.
Both runs are working copies on the routed databases of top-b-1 and
top-a-13 (THREADS=6 and 8), each detailed route held until the other had
ended. Each was finished, given its GDS and a full ``signoff run`` in the
main build folder.

Top-b-5: 37 delay buffers and 8 repeaters out at the port leaves, 216
string repeaters moved, 26 leaf drivers upsized (2 stay over 70 ps at
SS), 14 TIELO and 4 TIEHI cells; repair_design 68 buffers; setup repair
6 buffers and 33 cells resized (-38.8 ps estimated), hold repair 143
buffers (+5.0 ps); 2,155 nets changed (1,660 had wires to drop); the
detailed route was clean after seven passes in 52 minutes (22.7 GB at its
peak). The routed database read -58.7 ps setup and -15.0 ps hold. The
pictures in ``doc/images`` showed top-b-5 and top-a-19 until runs top-a-22
and top-b-7 replaced them.

``signoff run`` on top-b-5: 25 checks pass, drc, lvs, routing and IR drop
among them (1.004% on VDD, 0.899% on VSS); slack FAIL only on the
``output_setup`` row of ``signoff/pending``, which had nothing left under
it (the row is gone: a run of ``--only slack,clocks,electrical`` with the
new rows reads all three OPEN); clocks, electrical and levels (the slice's
own port-skew row) are open:

- setup -62.6 ps at SS (51 endpoints, ``west_data[78]`` into
  ``u_input.east_data_q[14]_reg``), TT +37.2 ps and FF +104.7 ps pass;
  top-b-3 read -75.1 ps, top-b-2 -133.4 ps;
- output setup passes (top-b-3: -2.3 ps);
- hold -15.0 ps at FF on 28 scan shift endpoints (top-b-3: -14.2 ps);
- port skew 71.2 ps at SS, ``east_data[120]_reg`` early (top-b-3:
  76.3 ps); TT and FF pass;
- clock slew at TT 65.5 ps on 7 pins (top-b-3: 86.5 ps on 67);
- signal slew 469.1 ps at SS on 19 pins (top-b-3: 825.0 ps on 23):
  ``place11173/A`` at the end of 224 um of wire that runs round the
  south-west slice from the west pins to the spine.

Top-a-19: 26 delay buffers and 8 repeaters out at the port leaves (2 late
leaves not fully corrected, ``clkbuf_leaf_26_clk_regs`` among them), 405
string repeaters moved, 26 leaf drivers upsized (3 stay over 70 ps at
SS), 22 TIELO and 4 TIEHI cells; repair_design 47 buffers; setup repair
13 buffers and 43 cells resized (-59.3 ps estimated), hold repair 153
buffers (+5.2 ps); 1,806 nets changed (1,525 had wires to drop); the
detailed route was clean in 45 minutes (22.9 GB at its peak). The routed
database read -79.9 ps setup and -43.9 ps hold (top-a-16: -72.8 ps and
-60.6 ps in the flow's summary).

``signoff run`` on top-a-19 (in ``build/signoff/sfs_top-a``, beside a
sign-off run of the slice's unchanged GDS, SIGNOFF PASS with 28 passed):
26 checks pass, drc, lvs, levels, routing, clock slew (58.0 ps at TT;
top-a-15: 77.1 ps on 45 pins) and IR drop (1.331% on VDD, 1.622% on VSS)
among them. Clocks FAIL only on the clock-slew row of ``signoff/pending``,
which had nothing left under it (the row is gone: a run of ``--only
slack,clocks,electrical`` with the new rows reads all three OPEN); slack
and electrical are open:

- setup -66.5 ps at SS (31 endpoints, ``west_tag[0]`` into ``_33418_``),
  TT and FF pass; output setup -61.6 ps on ``east_data[53]`` (13); top-a-15
  read -120.9 ps and -93.6 ps;
- hold -51.7 ps at FF (60 endpoints), -35.0 ps at TT and -11.1 ps at SS,
  ``west_data[12]`` into ``west_lane_data[0][12]``: the leaf
  ``clkbuf_leaf_26_clk_regs`` lands 61.4 ps after the port registers' mean
  at FF behind ``clknet_rehang_112_1``, which the hold repair timed on its
  old 5 um wire (top-a-15: -38.5 ps at FF);
- port skew 54.2, 59.6 and 61.4 ps at SS, TT and FF (top-a-15: 67.8, 82.1
  and 91.2 ps);
- signal slew 508.8 ps at SS on 29 pins (top-a-15: 882.3 ps on 44), on
  nets that cross a slice column and run round the slice, such as
  ``net16378`` from ``wire16381`` at (38.1, 140.5) um, west of the
  south-west slice, to ``place10862`` at (203.9, 115.4) um.

What is left at the top comes from the floorplan's slice columns more
than from the ECO: the west slices' inputs face the die's edge, nets
between the west pins or the spine and the far side of a slice run round
it (in top-a-17 mostly on M2 to M4), and the clock strings that cross a slice have no
repeater between its two sides. The next steps are repeaters for such
strings in the channels at the clock tree, and layer or buffer planning
for the nets that run round a slice, ahead of the routed ECO.

Runs top-a-20, top-b-6 and top-a-21: a second and a third round
---------------------------------------------------------------

What top-a-19 and top-b-5 left came mostly from the slice columns: nets
and clock strings whose driver and load stand on either side of a slice
column run round it (the slices own M1 to M6 and M7 runs north-south, so
east-west wires pass only through the channel between a pair or along a
band), and the placement estimate and ``repair_design`` buffer them along
the straight line through the slice. The worst signal slew of top-a-19,
``net16378``, had its driver ``wire16381`` 2.4 um west of the south-west
slice and ran about 300 um round it to the spine. The hold misses on the
west-lane registers came from the port-leaf edit itself: all four
repeaters of the string to ``clkbuf_leaf_26_clk_regs`` came out, and the
string's 50 fF round the north-west slice then hung on
``clkbuf_3_2_0_clk_regs``'s net of five loads. Read with the sign-off's
parasitics in OpenROAD, top-a-19's worst setup endpoints were the
sequencer's state registers near (230, 270) um behind ``west_tag`` (to
-77.5 ps), each with 300 to 650 ps of slack after it.

Commit b8149e4 runs the ECO a second time on the first round's routed
database and its own extraction (stage ``eco2``, settings
``eco_round2_settings`` in ``flow/sfs_top.tcl``): the port leaves again,
keeping each string's first repeater; useful skew, a port register that
misses setup being clocked later by delay buffers while within 30 ps of
the port registers' mean and while its outputs keep 30 ps; and repeaters
every 100 um along the way round a slice on one-load nets whose load sees
over 150 ps (``flow/scripts/eco_paths.tcl``). The first round is
unchanged. Both runs are working copies of b8149e4 before its last
refactor of ``eco_ports.tcl`` (one procedure for the single-load test; the
same edits), THREADS=8, the detailed route of top-b-6 held until
top-a-20's had ended; each was finished, given its GDS and views in the
main build folder, and given a full ``signoff run``.

Top-a-20, on top-a-19's routed database: 24 delay buffers at the port
leaves, none taken out (1 late leaf not fully corrected), 5 leaf drivers
upsized, useful skew for 5 groups of port registers (one delay buffer
each, 20 to 39 ps of room), 151 repeaters on 78 of the 83 nets that run
round a slice; repair_design 17 buffers, setup repair 11 buffers and 65
cells resized (-47.2 ps estimated, against -77.5 ps before the round),
hold repair 58 buffers (+5.0 ps); 1,323 nets changed (929 had wires to
drop); the detailed route was clean in 36 minutes (23.9 GB at its peak).
The routed database read -59.3 ps setup and -18.8 ps hold.

``signoff run`` on top-a-20 (in ``build/signoff/sfs_top-a``): SIGNOFF OPEN,
26 checks pass, drc, lvs, levels, routing, IR drop (1.332% on VDD, 1.614%
on VSS) and clock slew (57.4 ps at TT) among them; open:

- setup -50.4 ps at SS (20 endpoints, ``west_tag[6]`` into
  ``u_buffers.mismatch_count[1]_reg``; top-a-19: -66.5 ps, 31);
- output setup -41.4 ps (21 endpoints, ``east_data[53]``; top-a-19:
  -61.6 ps, 13). The east output registers stand next to the spine, and
  their outputs run round the east slices to the east pins;
- hold -30.9 ps at SS, -16.8 ps at TT and -20.2 ps at FF (11, 6 and 8
  endpoints; ``tgt_tvalid`` into ``u_loader.beat_count[3]_reg`` and
  ``west_data[12]`` into ``west_lane_data[0][12]``; top-a-19: -51.7 ps at
  FF, 60). The hold repair met +5.0 ps on its estimates, and the full
  reroute moved it;
- port skew 57.0 ps at SS (12 registers over; ``store_valid_reg``, which
  the useful skew clocked later, 57 ps after the mean) and 50.9 ps at FF
  (53, the west-lane registers); TT passes (44.4 ps). The useful skew
  counts 30 ps of room on the ECO's arrivals; the sign-off measured 57 ps
  on its own extraction;
- signal slew: 2 pins over at every corner, worst 345.9 ps at SS at
  ``u_input.east_data_q[22]_reg/D`` (top-a-19: 508.8 ps on 29 pins).

Top-b-6, on top-b-5's routed database: 10 delay buffers at the port
leaves, useful skew for 6 groups, 72 repeaters on 34 of the 39 nets that
run round a slice; repair_design 9 buffers, setup repair 10 buffers and 26
cells resized (-24.2 ps estimated), hold repair 113 buffers (+5.0 ps); 875
nets changed (597 had wires to drop); the detailed route was clean in 39
minutes (23.0 GB at its peak). The routed database read -47.0 ps setup and
-9.8 ps hold (top-b-5: -58.7 ps and -15.0 ps).

Top-a-21 tried a third round on top-a-20's routed database (commit
795152f, reverted by 7a5cf42) that routed again only the nets it changed,
every other net keeping its wires: 14 delay buffers at the port leaves,
setup repair to -27.0 ps and hold repair to +2.3 ps on their estimates
(139 hold buffers), 1,449 nets changed. The detailed router's first pass
was still at 90% after 14 minutes with 1,327,776 violations (23.9 GB),
against about 10,900 in the first pass of a full reroute, and the run was
stopped, with revision B's third round before its detailed route. As in
the trial on top-a-13's database, the detailed router does not reroute
only the touched nets of a database read from disk.

``signoff run`` on top-b-6 (in ``build/signoff/sfs_top-b``): SIGNOFF OPEN,
25 checks pass, output setup, drc, lvs, routing and IR drop (1.004% on VDD,
0.899% on VSS) among them; open, against top-b-5:

- setup -70.9 ps at SS (31 endpoints, ``west_tag[3]`` into
  ``store_valid_reg``; top-b-5: -62.6 ps, 51);
- hold -9.8 ps at FF on one endpoint, ``u_slice2/out_valid`` into
  ``east_data[77]_reg`` (top-b-5: -15.0 ps, 28);
- port skew 95.2, 83.1 and 73.6 ps at SS, TT and FF (top-b-5: 71.2 ps at
  SS alone): ``east_data[77]_reg`` late on ``clkbuf_leaf_88_clk_regs``. The
  second round put three repeaters (``eco2_path_48`` to ``50``) on the
  328 um clock string to that leaf round the east slice, and they add more
  insertion delay than the wire loses (about 115 ps of repeaters at FF);
  repeaters round a slice belong on signal nets, and clock strings should
  stay with the tree and the port-leaf edits;
- clock slew 65.0 ps at TT on 4 pins (top-b-5: 65.5 ps on 7);
- signal slew 328.7 ps at SS on 1 pin, ``place11100/Y``; TT and FF pass
  (top-b-5: 469.1 ps on 19);
- levels: the slice's own port-skew row, as before.

Runs top-a-22 and top-b-7: a third round with a full reroute
-------------------------------------------------------------

Commit d257c43 generalises the rounds (``ECO_ROUND`` N reads ``5_(N+1)_eco``
and writes ``5_(N+2)_eco``) and gives the top a third round with the
second round's settings, routing every signal net again as the second
round does. Both runs are working copies of d257c43 (the same settings;
the comments differ) on the second round's routed databases of top-a-20
and top-b-6, THREADS=8, one detailed route at a time; each was finished
and given its GDS and views in the main build folder and a full
``signoff run`` with ``--record``.

Top-a-22, on top-a-20's routed database: 14 delay buffers at the port
leaves (3 late leaves not fully corrected), no useful skew (no room left),
1 repeater on 1 of the 5 nets that still run round a slice with over
150 ps; repair_design 3 buffers, setup repair 25 buffers and 218 cells
resized, 126 of them to a faster Vt (-27.0 ps estimated, against -53.4 ps
before the round), hold repair 139 buffers (+2.3 ps); 1,449 nets changed
(1,169 had wires to drop); the detailed route was clean in 39 minutes
(23.5 GB at its peak). The routed database read -22.8 ps setup and -3.3 ps
hold (top-a-20: -59.3 ps and -18.8 ps).

``signoff run`` on top-a-22 (in ``build/signoff/sfs_top-a``, ``--record``):
SIGNOFF OPEN, 26 checks pass, drc, lvs, levels, routing, IR drop (1.332%
on VDD, 1.618% on VSS) and clock slew (56.5 ps at TT) among them; open,
against top-a-20:

- setup -31.1 ps at SS (40 endpoints, 0.496 ns in all; top-a-20: -50.4 ps,
  20): ``tgt_tvalid`` into the enables of the loader's capture-gate clones
  (``u_icg_clone_1/ENA``, a clock-gating check at a gate that stands ahead
  of its registers on the tree) and ``west_tag`` into the sequencer's
  state; TT (+75.2 ps) and FF pass;
- output setup -3.2 ps on 2 endpoints (``east_data[7]``; top-a-20:
  -41.4 ps, 21);
- hold -3.3 ps at FF on 3 scan-shift endpoints, SS and TT pass (top-a-20:
  -30.9 ps at SS, -20.2 ps at FF);
- port skew 69.7, 47.5 and 46.6 ps at SS, TT and FF against 46.3 ps
  (top-a-20: 57.0, 44.4 and 50.9 ps): at SS and TT
  ``u_buffers.complete[0]_reg`` and its neighbours, which the second
  round's useful skew clocked later with 30 ps of room on the ECO's own
  arrivals; the sign-off's extraction puts them 70 ps after the mean at SS,
  so that room wants a wider margin or the sign-off's own figure;
- signal slew 344.6 ps at SS on 2 pins and 1 pin at TT and FF
  (``u_input.east_data_q[22]_reg/D``, a straight 140 um run along the
  channel between the west slices, which the repeaters round the slices
  leave alone).

The finish stage's layout picture of top-a-22 is
``doc/images/sfs_top_a_final.png``, that of top-b-7
``doc/images/sfs_top_b_final.png``.

Top-b-7, on top-b-6's routed database: 18 delay buffers at the port
leaves (6 late leaves not fully corrected, among them the leaf behind the
clock string that the second round gave three repeaters), useful skew for
2 groups, 1 repeater on 1 of the 5 nets that still run round a slice;
repair_design 8 buffers, setup repair 5 buffers and 34 cells resized
(-58.6 ps estimated, against -46.6 ps before the round), hold repair 23
buffers (+5.0 ps); 782 nets changed (600 had wires to drop); the detailed
route was clean in 40 minutes (23.5 GB at its peak). The routed database
read -55.1 ps setup and +0.7 ps hold (top-b-6: -47.0 ps and -9.8 ps).

``signoff run`` on top-b-7 (in ``build/signoff/sfs_top-b``, ``--record``):
25 checks pass, output setup, hold (+0.7 ps at FF), signal slew, drc, lvs,
routing and IR drop (1.004% on VDD, 0.899% on VSS) among them. The verdict
reads FAIL only on the rows of ``signoff/pending`` for hold and signal
slew, which had nothing left under them; the rows are gone, and a run of
``--only slack,clocks,electrical`` with the new rows
(``build/signoff/sfs_top-b-7-rows``) reads slack and clocks OPEN and
electrical PASS. Open, against top-b-6:

- setup -72.6 ps at SS (39 endpoints, ``west_tag[3]`` into
  ``store_valid_reg``; top-b-6: -70.9 ps, top-b-5: -62.6 ps); TT (+62.5 ps)
  and FF pass;
- port skew 91.9, 80.6 and 71.6 ps at SS, TT and FF (top-b-6: 95.2, 83.1
  and 73.6 ps): ``east_data[77]_reg`` late behind the clock string with the
  second round's three repeaters, which the port-leaf edits cannot take
  out;
- clock slew 67.2 ps at TT on 7 pins (top-b-6: 65.0 ps on 4);
- levels: the slice's own port-skew row.

So the later rounds closed revision A's output setup and hold to a few ps
and its signal slew to two pins, and halved its setup miss, while
revision B gained hold and signal slew but lost setup and port skew. Two
faults of the rounds themselves stand out: the repeaters round a slice on
clock strings (they should stay on signal nets), and the useful skew's
room, counted on the ECO's own arrivals, which the sign-off's extraction
reads some 40 ps later at SS. What remains beyond the ECO: the east output
registers, which the architecture puts in the east edge strip and the
placement leaves next to the spine; the input paths from the west pins
and ``tgt_tvalid``; and the slices' views, which carry no slew limit at
their pins.
