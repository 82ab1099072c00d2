Top: clock gates, register branch and SRAM feeds
================================================

After the top's first routed run (top-a-7) the clock tree missed setup by
-286.4 ps and hold by -351.8 ps before repair. The spread came from the
clock gates rather than from the slices. The tree builder puts each gate's
clock pin on the register tree like a flip-flop and builds a tree of its own
behind the gate, so the gated registers landed 150 to 450 ps after the free
registers. Measured on the clock-tree database of top-a-7 (SS, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Gate clock (ps)
     - Gated registers, mean (ps)
   * - ``u_loader.u_assembly_gate``
     - 1,030
     - 616.9
     - 1,067.2
   * - ``u_output.u_line_gate``
     - 370
     - 790.2
     - 1,096.9
   * - ``u_loader.u_capture_gate``
     - 64
     - 965.7
     - 1,113.0
   * - ``u_target.g_slice[*].u_reader.u_word_gate``
     - 256 each
     - 821.0 to 919.9
     - 972.7 to 1,095.7

The free ``clk`` registers sat at 745 to 1,094 ps (1,904 registers, mean
824.2 ps).

Feeding the gates from earlier
------------------------------

Run top-a-8 fed each late gate, and each leaf more than 60 ps late, from an
earlier net of its own path through a string of repeaters. The registers then
spread from 603.8 to 849.2 ps, but setup fell to -618.3 ps. A gate fed early
enough to balance a 450 ps tree leaves its enable path that much less of the
cycle, and the assembly gate's enable runs 8 levels from the reset
synchronizer:

::

   -618.3   8   u_reset.sync_rst_n_reg/QN   u_loader.u_assembly_gate.u_icg/ENA
   -405.7   6   u_reset.sync_rst_n_reg/QN   u_output.u_line_gate.u_icg/ENA

Seven SRAM buffers hung on one trunk net (``clknet_1_0_2_clk_regs``, 105.6 fF,
142 ps slew) also moved every register below it about 100 ps later.

Split gates and a padded register branch
----------------------------------------

The clock-tree stage of the top now works as follows (``cts.tcl`` with the
``cts_*`` settings of ``flow/sfs_top.tcl``):

1. Each clock gate is split into ``ICGx4`` clones of at most 20 registers,
   grouped by location, so that each clone drives its registers directly.
   The clones share the gate's clock, enable and test enable. Then
   ``repair_design`` buffers the enable nets.
2. The tree is built from the clock ports only, so that no tree is built
   behind a gate.
3. The register branch is padded with ``BUFx16f`` buffers until the free
   registers' median meets the slices' registers (slice clock pin plus the
   middle of the view's clock tree path).
4. Each gate is hung on the free leaf nearest to it, and moves up to the
   leaf's parent net where its registers land more than 50 ps late.
5. Each SRAM clock pin is fed through repeaters from the deepest net of its
   path that clocks it 40 ps ahead of its input registers, and the padding
   is trimmed again for the load that this adds.

Run top-a-9, clock-tree log:

::

   cts: 14 delay buffers added, free registers at 941.6 ps (median), slice registers at 934.3 ps
   cts: 104 gates moved up one level, gated registers from -18.5 to 193.8 ps after the free registers
   cts: free registers at 928.3 ps (median), slice registers at 934.3 ps, port registers from 882.7 to 1035.8 ps, mean 975.3 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Setup WNS before repair (ps)
     - Hold WNS before repair (ps)
     - Worst endpoint
   * - top-a-7
     - as built, register branch trimmed to the slices
     - -286.4
     - -351.8
     - ``u_target.g_slice[0].u_reader.word[*]``
   * - top-a-8
     - late gates and leaves fed from earlier
     - -618.3
     - -265.9
     - ``u_loader.u_assembly_gate.u_icg/ENA``
   * - top-a-9
     - split gates, padded branch, SRAM strings
     - -290.8
     - -156.1
     - ``u_loader.u_assembly_gate.u_icg_clone_11/ENA``
   * - top-a-10
     - as top-a-9, late leaves fed through strings
     - -302.9
     - -233.7
     - ``u_loader.u_assembly_gate.u_icg_clone_*/ENA``

Two variants did not serve and were taken out. Moving every port-register
group up a level or delaying it, in rounds, did not converge, because each
move loads the trunk and shifts the median (port registers 916.7 to
1,098.9 ps after four rounds). Feeding the late leaves through strings
(top-a-10) ended setup repair at global route no better than top-a-9
(-410.8 ps against -400.8 ps).

Routed run top-a-9
------------------

Hold repair on the global routes of top-a-9 made no progress in 35 minutes
(1,623 endpoints), so the top now leaves hold to the routed ECO
(``gr_hold_repair 0``) and repairs setup only at global route: -506.7 ps
before, -400.8 ps after. Detailed routing ended with 0 violations in 31
minutes on 11 threads. The run went to GDS without the routed ECO (``ECO=0``)
for lack of time, so hold and slew are as routing left them.

The top was built on the slice views of slice-a-route-3, whose LEF equals that
of slice-a-route-4, and its GDS was then merged with the slice-a-route-4 GDS
and signed off against the route-4 views (clock tree path 255 to 439 ps
against 256 to 411 ps). A rebuild from the committed files builds the top on
the route-4 views.

The sign-off run of top-a-9 (``build/signoff/sfs_top-a``) against top-a-7:

.. list-table::
   :header-rows: 1

   * - Item
     - top-a-7
     - top-a-9
   * - Setup at SS
     - -302.3 ps, 151 endpoints, -18.86 ns in all
     - -365.0 ps, 77 endpoints, -5.58 ns in all
   * - Hold at FF
     - -166.2 ps, 906 endpoints
     - -196.3 ps, 944 endpoints
   * - Hold at SS
     - -251.9 ps, 1,290 endpoints
     - -250.0 ps, 421 endpoints
   * - Port skew at SS
     - 174.9 ps, 355 of 417 registers over
     - 175.7 ps, 108 of 424 registers over
   * - Clock slew at TT
     - pass
     - 216.2 ps, 251 of 4,904 pins over

The run passes 26 checks, among them drc, lvs, routing, grid, ir (0.99%),
equiv, rtl, crossings, gatesim, mutants and levels, and fails slack, clocks
and electrical. On the same netlists the project's own checks give:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains (1,530 flops on each ``clk`` chain, 306 on ``pclk``)
     - pass
   * - Four-state reset simulation
     - pass
   * - IR split
     - pass: slice 0.72%, top 0.99%, 1.70% together
   * - Flat timing at SS
     - setup -427.9 ps (``transport_exp[5]`` into ``u_slice3``), hold -262.6 ps
   * - Flat timing at FF
     - setup -59.8 ps, hold -181.9 ps
   * - Clock report, slices against the top's registers
     - -94.0 to +41.6 ps at SS, -34.3 to +67.8 ps at FF, against 30 ps
   * - Floorplan targets
     - one miss: 3.98 um between two spine macro rows, against 4.0 um

The row gap came from snapping each spine row to the 0.048 um grid on its
own; the floorplan script now snaps each row from the snapped row below it,
which has not been built yet.

The worst setup path runs from ``u_input.transport_exp[5]`` to
``u_slice3/in_exp[5]``, and the worst hold path from ``west_data[11]`` into
``u_input.west_lane_data[0][11]``, whose clock arrives 176 ps after the mean
of the port registers.

Rebuild from a clean checkout (top-a-11)
----------------------------------------

Run top-a-11 is ``make signoff THREADS=4 TOP_THREADS=8 SIGNOFF_THREADS=4``
in a fresh clone of commit 1b4178f with an empty build folder: the slice
from synthesis to its views, its full sign-off, the top on those views
through the routed ECO to GDS, the top's full sign-off and the own checks.
The rebuilt slice repeats slice-a-route-4 figure for figure (+12.6 ps setup,
+6.1 ps hold, 23,502 cells) and passes sign-off again. The first attempt of
this run, on commit be7a904, built the top on the slice's SDC, which the
top's sub-make inherited; 1b4178f fixed that.

The top's flow figures (SS setup, FF hold; placement and global-route
parasitics before routing, extracted after):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-a-11 setup (ps)
     - top-a-11 hold (ps)
     - top-a-12 setup (ps)
     - top-a-12 hold (ps)
   * - detailed placement
     - -13.9
     - +30.0 (ideal clocks)
     - -13.9
     - +30.0 (ideal clocks)
   * - clock tree, repaired
     - -98.1
     - -48.0
     - -80.0
     - -8.6
   * - global route, setup repaired
     - -413.4
     - -138.4
     - -370.2
     - -129.4
   * - routed
     - -300.4
     - -143.2
     - -262.2
     - -121.6
   * - routed ECO
     - -320.8
     - -49.4
     - -244.4
     - -49.3

The routed ECO of top-a-11 repaired 225 slew violations (113 buffers),
setup in part (RSZ-0062) and hold with 1,048 buffers, stopping short of the
margin (RSZ-0064), then routed the whole top again. Sign-off of top-a-11 against top-a-9:

.. list-table::
   :header-rows: 1

   * - Item
     - top-a-9
     - top-a-11
   * - Setup at SS
     - -365.0 ps, 77 endpoints
     - -320.8 ps, 79 endpoints
   * - Setup at FF
     - -34.9 ps
     - pass
   * - Hold at SS
     - -250.0 ps
     - pass
   * - Hold at FF
     - -196.3 ps, 944 endpoints
     - -53.8 ps, 94 endpoints
   * - Output setup at SS
     - -39.3 ps
     - -51.7 ps, 19 endpoints
   * - Port skew at SS
     - 175.7 ps
     - 204.3 ps, 157 of 424 registers over
   * - Clock slew at TT
     - 216.2 ps, 251 pins
     - 142.5 ps, 324 pins
   * - Signal slew at SS
     - 864.8 ps, 258 pins
     - 916.9 ps, 189 pins

top-a-11 passes 26 checks (drc, lvs, routing, grid, ir, equiv, gatesim, mutants among them) and is open on slack, clocks and electrical. Its own checks: scan shift through 16 chains and the four-state simulation pass; the floorplan targets pass at both levels (the spine row gap is fixed); the IR split passes (slice 0.715%, top 1.518%, 2.233% together); flat timing fails (setup -438.1 ps at SS and -72.9 ps at FF, hold -31.9 ps at SS and -60.6 ps at FF); the clock report fails the slices' alignment with the top's registers (-123.3 to +35.4 ps at SS, -55.3 to +67.0 ps at FF, against 30 ps).

Leaf split at the top (top-a-12)
--------------------------------

In top-a-11 a split gate's clone drove up to 20 registers chosen by count,
up to 170 um apart, with no tree below it, and hanging the gates on the
register branch left leaf nets far wider than the slice allows. Commit
956dab1 cuts each clone's group further where it spans more than 60 um
(``cts_leaf_max_span``, now set at the top too) and splits long leaves again
once the gates hang. On the same placed top (re-placed on the top's SDC in
the working build), the clock-tree log reads:

::

   cts: 27 leaf buffers added under the hung gates
   cts: 91 gates moved up one level, gated registers from -27.8 to 130.5 ps after the free registers
   cts: every clock leaf spans at most 60 um

against gated registers from -40.7 to +159.4 ps in top-a-11. Clock slew
estimated at TT on placement parasitics (an own script, not sign-off) fell
from 74 clock nets with a pin over 60 ps to 51; the rest are trunk nets onto
which late gates were moved, which the leaf check does not count. Run
top-a-12 went on through routing and the routed ECO (setup -244.4 ps, hold -49.3 ps after the ECO, against -320.8 ps and -49.4 ps in top-a-11) and has
no sign-off run.

Sign-off of top-a-12
--------------------

``signoff run signoff/sfs_top.toml -D rev=a -j 4`` on the top-a-12 database
(commit 273a67d, the slice views of slice-a-route-4), in a worktree of its
own, without ``--record``:

.. list-table::
   :header-rows: 1

   * - Item
     - top-a-11
     - top-a-12
   * - Setup at SS
     - -320.8 ps, 79 endpoints
     - -244.4 ps, 83 endpoints (``transport_exp[4]`` to ``u_slice3/in_exp[4]``)
   * - Setup at TT
     - -111.0 ps
     - -45.8 ps, 3 endpoints
   * - Output setup at SS
     - -51.7 ps, 19 endpoints
     - -32.9 ps, 7 endpoints
   * - Hold at FF
     - -53.8 ps, 94 endpoints
     - -39.6 ps, 19 endpoints
   * - Port skew at SS
     - 204.3 ps
     - 205.9 ps, 62 of 424 registers over (``west_lane_data`` at 988 ps, mean 782 ps)
   * - Clock slew at TT
     - 142.5 ps, 324 pins
     - 82.5 ps, 73 pins
   * - Signal slew at SS
     - 916.9 ps, 189 pins
     - 932.4 ps, 169 pins

It passes 25 checks; levels fails only because this run had no slice
sign-off beside it, and record because it was compared with top-a-11's
figures.

Reading the paths of top-a-12 showed three causes:

- ``u_input.transport_exp`` sat at the west edge (x = 36 um), 550 um of
  wire from the east slices' ``in_exp`` pins, while its source
  ``west_exp_q`` sits at the same edge: between two far points the wire
  length is the same wherever the register goes, and timing-driven
  placement left it at one end.
- The tree builder's wire repair (``-repair_clock_nets``) hung some leaves
  behind strings of two or three repeaters on a branch 370 um away
  (``clkbuf_leaf_122_clk_regs`` at the west edge from ``clkbuf_4_10_0`` at
  x = 400 um), which put their registers 200 ps late; the other port
  registers spread over 100 ps with the tree's clusters.
- Each input and output path pays the on-chip variation of the whole tree:
  the budget counts from the reference register's late arrival, and the
  capture register's early arrival is 5% shorter, about 90 ps at an
  insertion of 950 ps (SS, path ``west_data[78]`` to
  ``u_input.east_data_q[14]`` read on the global-route database of a
  clock-tree trial). The tree builder took the 148 gate clones for macros
  and built the slices' branch over them, and the register branch was
  padded to meet it.

Balanced leaves (top-a-13)
--------------------------

Commits 0b3eeb3 and 5b0c600 change the flow as follows:

1. ``place.tcl`` moves the registers that ``place_midway_registers`` names
   (``u_input.east_data_q*``, then ``u_input.transport_*``) to the midpoint
   of their data source and their loads before the placement repair.
2. The top's gates are held off the tree while it is built
   (``cts_hold_gates``), and the builder's delay chain on the register
   branch is found on a free register's clock path and trimmed to the
   slices.
3. The gates hang on the nearest register leaf and no longer move up onto
   trunk nets. Then, from the root down, one depth at a time and in two
   sweeps, each leaf driver whose registers land off the mean of all
   registers is fed again through a string of its own: within 15 ps for a
   leaf with port registers (``cts_port_tolerance``), shifted 20 ps later
   where they only capture from inputs and 20 ps earlier where they only
   launch to outputs (``cts_port_skew``), within 60 ps for other leaves
   and 50 ps for other gates. The strings follow an L-shaped path and keep
   their repeaters off the macros.
4. Each slice clock pin is fed through a string that lands the slice's
   registers at the top registers' mean, and the constraints are read
   again, so that repair sees the port budgets of the balanced tree.
5. Global route repairs slew and capacitance on its estimates before the
   setup repair (``gr_repair_design``).

The clock-tree trials on the same placed top (SS, placement parasitics, own
log lines ``cts:``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers (ps)
     - Registers' mean (ps)
     - Setup after repair (ps)
   * - 1
     - leaves balanced to the free median, four rounds
     - 830 to 956
     - 955 (median)
     - -176.8
   * - 2
     - eight rounds, the feed held after the first, goal the registers' mean
     - 897 to 1,031
     - 958
     - -132.1
   * - 3
     - one depth of the tree at a time
     - 907 to 978
     - 954
     - -105.2
   * - 4
     - gates held off the tree
     - 846 to 957
     - 939
     - -160.0 (the builder's chain left in)
   * - 5
     - builder's chain found and trimmed
     - 737 to 848
     - 830
     - -97.7
   * - 6
     - two sweeps, port skew of 20 ps
     - 807 to 876
     - 841
     - -116.4 (slices' registers 110 ps early)
   * - 7 (top-a-13)
     - slice pins fed to the mean
     - 807 to 876
     - 841
     - -63.6, hold +10.0

Trial 5 on a separate global route reached -130.5 ps after repair. A trial
that put ``east_data_q`` at a tenth of its hop from the port instead of
midway crowded the west strip and read -141.4 ps at detailed placement
(against -13.9 ps), and was stopped.

Run top-a-13 went from trial 7 on through routing, the routed ECO and GDS
(working build, stage by stage, on commit 88dcee9's flow; slice views of
slice-a-route-4, whose sign-off passed again beside it). The flow figures
(SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-a-12 setup (ps)
     - top-a-12 hold (ps)
     - top-a-13 setup (ps)
     - top-a-13 hold (ps)
   * - clock tree, repaired
     - -80.0
     - -8.6
     - -63.6
     - +10.0
   * - global route, repaired
     - -370.2
     - -129.4
     - -190.2
     - -104.7
   * - routed
     - -262.2
     - -121.6
     - -89.8
     - -68.7
   * - routed ECO
     - -244.4
     - -49.3
     - -167.2
     - -8.8

The routed ECO mended hold (216 buffers) but lost 77 ps of setup: it routes
the whole top again, and the new wires of the input paths from ``west_tag``
and ``west_data`` came out longer. Its worst paths run from ``west_tag[6]``
through 10 to 12 levels of the pass-start decision into
``u_buffers.complete`` and its neighbours (-167.2 ps), and from
``west_data`` into ``u_input.east_data_q``, which the midway placement put
183 um from the west pins (-128.0 ps). Both are input paths with a 370 ps
budget that also pay about a tenth of the 840 ps insertion delay in
on-chip variation.

The sign-off run of top-a-13 (``signoff run signoff/sfs_top.toml -D rev=a
--record -j 10``, beside a passing sign-off of the slice views it was built
on):

.. list-table::
   :header-rows: 1

   * - Item
     - top-a-12
     - top-a-13
   * - Setup at SS
     - -244.4 ps, 83 endpoints, 5.58 ns in all
     - -149.5 ps, 28 endpoints, 1.65 ns in all (``west_tag[6]`` to ``u_buffers.complete[0]``)
   * - Setup at TT
     - -45.8 ps, 3 endpoints
     - -16.1 ps, 3 endpoints
   * - Output setup at SS
     - -32.9 ps, 7 endpoints
     - -84.7 ps, 5 endpoints
   * - Hold at FF
     - -39.6 ps, 19 endpoints
     - -8.8 ps, 26 endpoints
   * - Port skew at SS
     - 205.9 ps, 62 of 424 over
     - 102.9 ps, 52 of 424 over (``west_lane_data`` at 835 ps, mean 732 ps)
   * - Clock slew at TT
     - 82.5 ps, 73 pins
     - 74.4 ps, 45 pins
   * - Signal slew at SS
     - 932.4 ps, 169 pins
     - 823.8 ps, 32 pins
   * - IR drop
     - pass
     - 2.197% VDD, 2.056% VSS against 2%, at ``clkbuf_rehang_155_0``

It passes 25 checks (drc, lvs, levels, routing, grid, gatesim, mutants among
them), is open on slack, clocks and electrical, and fails ir, which was
listed as pending only after the run.

The project's own checks on the same netlists (``make own-checks`` targets,
run one by one after the sign-off): scan shift through 16 chains, the
four-state reset simulation and the floorplan targets of both levels pass.
The clock report passes for the first time: the slices' registers land
-9.3 to -1.8 ps from the top registers' mean at SS and +1.9 to +2.7 ps at FF
(top-a-11: -123.3 to +67.0 ps). Flat timing fails with setup -185.7 ps at SS
(37 endpoints) and hold -11.3 ps at FF (47 endpoints), and the IR split
fails the top's own bar (slice 0.715%, top 2.197%; 2.913% together passes
the 3% sum).

Open
----

- The port registers were balanced within 35 ps of the mean on placement
  parasitics; on the routed wires the west lane registers land 103 ps after
  the mean. The balance has to be checked, and corrected, on the global
  routes or in the routed ECO, where the wires are known.
- Input and output paths pay about a tenth of the insertion delay (840 ps)
  in on-chip variation, since their budgets count from one register's late
  arrival. A shorter tree, which needs the slices' own insertion (about
  350 ps) to shrink, would give that back. The pass-start decision from
  ``west_tag`` and the ``east_data_q`` input registers need placement near
  the west pins; a trial with ``east_data_q`` at a tenth of its hop
  crowded the west strip.
- The routed ECO reroutes the whole top, and its new wires lost 77 ps of
  setup on the input paths; an incremental reroute of the touched nets
  would keep the rest.
- The strings' first repeaters stack at their feed buffers and make a local
  IR-drop peak; they need spreading along their first segment.
- Revision B of the top (top-b-1) is detailed-routed with no router
  violation and needs extraction, the routed ECO and sign-off.
