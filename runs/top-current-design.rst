The tops of the current design: runs top-a-35 to top-a-38, top-b-23 to top-b-26
================================================================================

Run top-a-35 is revision A's top on the slice-a-route-7 views (the views
with early output arcs and an ideal clock edge, commit 4589a94) and the
flow of commit 036ede3, built from a clean build folder. Its placement,
clock tree, global and detailed route are recorded in the table of runs.
This record holds its routed ECO rounds, its sign-off, run top-b-23 and its
first routed rounds, the start of runs top-a-37 and top-b-24, their rebuild
from a clean build folder as runs top-a-38 and top-b-25, the cause of
revision B's miss at its global route, a trial of path repeaters before
the global route, and run top-b-26, which takes them in the flow.

Routed ECO rounds of top-a-35
-----------------------------

Each round at 8 threads (``make handoff LEVEL=sfs_top REV=a THREADS=8``).
Setup at SS and hold at FF on the round's own extraction after its
detailed route:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Nets given new guides
     - Detailed route
   * - routed (before the ECO)
     - -56.4
     - -989.1
     - -108.9
     - -
     - -
   * - 1
     - -268.5
     - -1,062.0
     - -23.7
     - 1,978 (every signal net routed again)
     - 30 min, 22.8 GB
   * - 2
     - -72.2
     - -977.5
     - -2.5
     - 834 (every net again)
     - 26 min, 23.2 GB
   * - 3
     - -42.4
     - -244.6
     - -1.7
     - 250 (every net again)
     - 29 min, 23.4 GB
   * - 4
     - -48.4
     - -306.4
     - -0.2
     - 596 (every net again)
     - 29 min, 23.0 GB
   * - 5
     - -5.8
     - -15.8
     - +6.7
     - 140 (kept wires)
     - 24 min, 23.2 GB
   * - 6
     - -3.2
     - -3.2
     - +6.7
     - 256 (kept wires)
     - 25 min, 23.7 GB

The first round's -268.5 ps was ``u_random.load_q_reg`` into
``u_slice0/in_phase[4]``: the repair put a repeater (``wire16415``) at
x 210 um on the 293 um net from the lane mux at x 333 um to the pin on
slice 0's west edge at x 40.6 um, and the reroute left it 58.8 fF and
998.7 ps of slew at the pin (331.6 ps of wire). The second round took it
back to -66.1 ps, and from the fifth round on no ``in_phase`` path is among
the failing ones. After the fifth round the failing paths were ``west_tag[0]`` into
``front_reg`` (-5.8 ps) and two more registers, and ``beat_valid_reg`` into
``u_slice1/in_valid`` (-5.0 ps); after the sixth only the last remains
(-3.2 ps: an inverter and four 16f and 12f buffers).

The seventh round stops OpenROAD with a segmentation fault in its first
``repair_timing -setup`` pass, on the endpoint ``u_slice1/in_valid``:
``rsz::BufferMove::doMove`` through ``rsz::Rebuffer::rebufferPin`` and
``rsz::Resizer::makeBufferedNetGroute`` into
``grt::GlobalRouter::getPinGridPositions``. It did so at 8 threads and
again at 4 (logs kept as ``logs/5_9_eco.threads8-crash.log`` and
``logs/5_9_eco.threads4-crash.log`` in the build folder). Since every ECO
round's stamp holds every ECO script, a change to the seventh round's
repair redoes all six rounds before it, about three hours. The Makefile
therefore ends revision A's top after its sixth round (``ECO_ROUNDS``),
and ``flow/sfs_top.tcl`` still lists the settings of rounds 7 to 9, which
no build of revision A reaches until that round is mended. Commit 796c70a
restored the nine rounds with a repair that skipped buffering in rounds
that keep the routed wires, and commit 7ef0df4 replaced that rule (see
the rounds of top-b-23 below).

Sign-off of top-a-35
--------------------

``flock build/top-route.lock signoff run signoff/sfs_top.toml -D rev=a
--record --out build/signoff/sfs_top-a -j 8`` on the sixth round's
database, finished and filled (SIGNOFF FAIL, 27 passed; failed: clocks;
open: slack):

- slack: setup -3.2 ps at SS on 4 of 14,538 endpoints (``beat_valid_reg``
  into ``u_slice1/in_valid``), +99.8 ps at TT and +151.2 ps at FF; hold
  +5.9 ps at SS, +13.6 ps at TT, +6.7 ps at FF; output setup +27.8 ps at SS
  (``east_data[54]``), output hold +71.1 ps at FF (``apb_prdata[3]``);
- clocks: clock slew 289.4 ps at TT on
  ``u_input.west_lane_data[0][58]_reg/CLK`` (12 of 4,904 pins over 60 ps);
  port skew 50.5 ps at SS (7 of 424 port registers,
  ``u_input.west_tag_q[7]_reg``), 61.3 ps at TT and 70.4 ps at FF
  (``u_input.west_lane_data[0][58]_reg``), against 46.3 ps. The sixth
  round's log read 329.0 ps of clock slew at ``clkbuf_3_7_0_clk_regs``,
  which it upsized to its largest size, and 7 leaf drivers still over 70 ps
  at their largest size;
- passed: drc (1,728 s), lvs, routing, grid, IR drop (1.048% on VDD and
  0.988% on VSS at ``wire13838``), electrical (signal slew 316.8 ps at SS
  at ``clkbuf_rehang_89_2/A``, capacitance), mutants, equiv, gatesim,
  bench and the rest.

Own checks of top-a-35
----------------------

``make -k own-checks REV=a THREADS=2`` (scan, reset and targets) and
``make -k own-flat own-clocks own-ir own-views REV=a THREADS=3``, into
``build/checks-a``:

- pass: scan shift through 3 and 16 chains, four-state reset simulations of
  both levels, floorplan targets of both levels (channels 11.976 um, SLVT
  2.9% at the top and 7.2% over the block), clock report (slices' registers
  -2.8 to +9.6 ps from the top registers' mean at SS, +3.9 to +9.2 ps at
  FF), IR split (0.707% slice, 1.048% top, 1.755% together);
- flat timing: setup at SS -1.6 ps on 4 endpoints (``west_tag[3]`` into
  ``store_valid_reg`` -1.6, ``tgt_tvalid`` into
  ``u_loader.u_capture_gate.u_icg_clone_3`` -1.2, ``west_tag[0]`` into
  ``front_reg`` -1.1 and ``_33392_`` -0.4 ps); the sign-off's worst path
  into ``u_slice1/in_valid`` reads +3.4 ps flat. Hold +10.9 ps at SS and
  +5.8 ps at FF, setup at FF +145.1 ps;
- views: fails on 1,724 arcs, the figures of ``slice-view-margin.rst`` on
  the final database (input hold -15.2 ps at SS on ``cfg_data[0]``, -5.8 ps
  at FF on ``cfg_valid``).

Run top-b-23
------------

Revision B's top on the views of commit 75ce7fd (tables over the clock
pin's slew, measured late arcs, no output pin capacitance), written from the
slice-b-route-3 layout: the slice's abstract stage alone ran again. It was
started from the working tree of that commit, in the same build folder, and
ran from synthesis through global routing beside top-a-35's rounds:

- placement: -69.1 ps at SS, which misses the 46 ps target. The worst path
  is a top output, ``east_data[63]_reg`` (x 209.6 um, beside the spine) to
  the port ``east_data[63]`` on the east edge (x 554.0 um), where a BUFx6f
  drives 51.8 fF towards a wire repeater (281.9 ps through it); the next
  are ``east_data[36]`` (-27.0 ps) and two west inputs into
  ``u_input.east_data_q`` (-18.8 ps);
- clock tree repaired: -91.6 ps, hold +10.0 ps;
- global route repaired: -106.8 ps; hold at global route -19.0 ps.

The placement miss comes from the order of the placement's repairs
(flow/scripts/place.tcl runs repair_design, then repair_timing, and no
design repair after it). Timed again on top-b-23's placed database at SS
with the placement estimate, the path reads:

.. code-block:: text

     2    2.7   56.9   91.9   91.9 ^ east_data[63]_reg/QN (SDFHx1_ASAP7_75t_R)
     1    1.7   18.4    8.0  100.1 v _19348_/Y (INVx3_ASAP7_75t_SL)
     1   51.8   40.8   34.7  135.0 v place10946/Y (BUFx6f_ASAP7_75t_SL)
               574.1  190.1  325.1 v wire11996/A (BUFx16f_ASAP7_75t_SL)
     1   26.4   50.8   91.8  416.9 v wire11996/Y (BUFx16f_ASAP7_75t_SL)
     1    1.1   20.6   43.3  511.0 v wire7030/Y (BUFx16f_ASAP7_75t_SL)
     1   10.1   29.0   38.4  549.5 v output11877/Y (BUFx4_ASAP7_75t_SL)
                             -69.1   slack (VIOLATED)

The design repair had split the register's long wire to the port with the
repeaters ``wire11996`` and ``wire7030``. The timing repair then put
``place10946`` (a buffering move) after the register's inverter, and the net
that it drives runs the whole first segment, 51.8 fF with a 574.1 ps slew at
the repeater's input against the libraries' 320 ps limit, which no later
repair at placement sees. The register stands at x 209.6 um, next to its
data cone: ``u_output.transport_data[63]_reg`` (x 164.5 um) and the valid
gating into ``_34782_`` (x 166.1 um). The first segment runs from
``place10946`` (x 211.7 um) to ``wire11996`` (x 452.2 um). The routed ECO
rounds repair slew and capacitance before timing, so the net is expected to
be mended there; a design repair after the timing repair at placement is not
in the flow of this run.

A trial on top-b-23's global placement (``flow/scripts/place.tcl`` with
``repair_design`` and ``detailed_placement`` once more after the timing
repair, run outside the build at 4 threads and not in the flow) reads, at
SS on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS
     - Worst endpoint
   * - top-b-23, as built
     - -69.1 ps
     - ``east_data[63]``
   * - trial, after the timing repair
     - -68.9 ps
     - ``east_data[63]``
   * - trial, after the second design repair
     - -18.5 ps
     - ``u_input.east_data_q[23]_reg`` from ``west_data[87]``

``east_data[63]`` reads -6.0 ps after the second design repair. Commit
7ef0df4 puts the step in the top's placement (``place_repair_after_timing``
in ``flow/sfs_top.tcl``); the slices do not set it.

Its detailed route took the shared lock ahead of top-a-35's seventh round,
so it was stopped after 34 seconds. It ran again once top-a-35's sign-off
had ended (``make handoff LEVEL=sfs_top REV=b THREADS=8``; the slice's
abstract stage ran again for the view procedures of commit 210a1ff and gave
the same views, so the top's stamps stood): clean in 30 minutes and four
passes (21.8 GB at its peak; 10,172, 1,286, 767 and 12 violations after the
passes, 0 at the end). Its first routed ECO round was stopped at its start,
so the next build of revision B's top starts at that round.

Routed ECO rounds of top-b-23
-----------------------------

Each round at 8 threads, with the slice views as they stood
(``make handoff LEVEL=sfs_top REV=b THREADS=8 BLOCK_VIEWS_FIXED=1``; the
slice's ECO stamps had changed with ``flow/scripts/eco.tcl``, and a rerun
of both slice rounds at 3 threads in a copy of the build folder gave
byte-identical databases). Setup at SS and hold at FF on the round's own
extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Nets given new guides
     - Detailed route
   * - routed (before the ECO)
     - -46.0
     - -
     - -19.5
     - -
     - -
   * - 1
     - -78.3
     - -1,642.4
     - -9.3
     - 1,708 (every signal net routed again)
     - 32 min, 22.5 GB
   * - 2
     - -86.4
     - -1,757.1
     - +1.0
     - 356 (every signal net again)
     - 42 min, 23.2 GB
   * - 3
     - -36.8
     - -146.4
     - -5.7
     - 182 (every signal net again)
     - 46 min, 23.0 GB

After the second round the worst paths ran from ``west_tag[2]`` and
``west_tag[3]`` through 9 to 11 cells into the pass control registers
(``_35496_``, ``no_target_reg``, ``proto_err_reg``), and from the east
output registers to their ports (``east_data[7]``, -70.7 ps).

The fourth round stopped OpenROAD in its first setup repair, at its first
endpoint (``u_buffers.complete[0]_reg/D``), with the stack of top-a-35's
seventh round: ``rsz::BufferMove::doMove``, ``rsz::Rebuffer::rebufferPin``,
``rsz::Resizer::makeBufferedNetGroute`` and
``grt::GlobalRouter::getPinGridPositions``. That round extracts its own
wires, so the rule of commit 796c70a (no buffering and no last-gasp phase
in rounds that keep the routed wires) did not cover it. On a routed
database the resizer takes the routed wires as its parasitics and times a
net that it changes on the global route, which the round's session did not
have. Two trials on the third round's database, each stopped before the
detailed route:

.. list-table::
   :header-rows: 1

   * - Trial
     - First setup repair
   * - global route first, every move
     - stopped on ``RSZ-0074``: the route of ``net11562`` (driver
       ``place11562``) reached 1 of its 2 pins
   * - global route first, no buffering moves
     - sized 24 cells, estimate from -36.8 to -24.6 ps; the hold repair,
       the edits and the global route ran through

On top-a-35's sixth-round database, the same first trial had stopped on
``RSZ-0074`` for net ``beat_valid``, and without a global route the repair
without buffering had stopped in its last-gasp phase
(``GlobalRouter::addDirtyNet`` from a size-up's master swap). Commit
7ef0df4 gives the top both switches of the second trial
(``eco_global_route_first`` and ``eco_setup_buffering 0``) for every round,
and the placement repair above. Since every stage of the top depends on
its settings, both tops were started again from synthesis, as runs
top-a-37 and top-b-24. Run top-a-36 (revision A on the new views, the flow
of commit 796c70a) had reached its global route: placement +1.0 ps,
clock tree repaired -74.0 ps with hold +4.6 ps, global route repaired
-96.4 ps with hold -58.4 ps. It was not routed.

Run top-a-37
------------

Revision A's top on the slice-a-route-7 layout with the views of commit
75ce7fd and the flow of commit 7ef0df4, from synthesis
(``make handoff LEVEL=sfs_top REV=a THREADS=8 BLOCK_VIEWS_FIXED=1``; the
slice's place and ECO stamps had changed with the two scripts, and a rerun
of both stages at 3 threads in a copy of the build folder gave
byte-identical databases, as it did for revision B's slice):

- placement +1.0 ps at SS, hold +30.0 ps;
- clock tree repaired -74.0 ps, hold +4.6 ps;
- global route repaired -118.5 ps (``west_data[64]`` into
  ``u_input.east_data_q[0]_reg``), hold -56.4 ps;
- detailed route clean in 32 minutes at 8 threads (21.9 GB at its peak),
  -93.2 ps of setup and -46.5 ps of hold on its extraction.

The first routed round read -104.2 ps on its estimate, sized 112 cells
in its setup repair and inserted 81 hold buffers, and read -148.7 ps of
setup (TNS -566.5 ps) and -33.5 ps of hold after its reroute of every
signal net (1,490 nets given new guides). The second round stopped on
``GRT-0116`` in the global route ahead of its repairs, after its path edits
had laid 102 repeaters on 58 nets round the slices. That route serves the
resizer only, so commit 3678917 allows congestion in it. The first round's
route had ended without overflow, so its result stands under that commit:
its stamp was written again and the round was not rerun. The ECO rounds
of both slices, run again under the same commit, gave the same databases. The
rounds from the second on run under commit 3678917.

.. list-table::
   :header-rows: 1

   * - Round of top-a-37
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Nets given new guides
     - Detailed route
   * - routed (before the ECO)
     - -93.2
     - -808.8
     - -46.5
     - -
     - 32 min, 21.9 GB
   * - 1
     - -148.7
     - -566.5
     - -33.5
     - 1,490 (every signal net routed again)
     - 27 min, 23.3 GB
   * - 2
     - -128.6
     - -1,616.8
     - -1.6
     - 851 (every signal net again)
     - 30 min, 23.2 GB
   * - 3
     - -37.2
     - -156.7
     - -6.5
     - 236 (every signal net again)
     - 31 min, 23.0 GB

Against top-a-35's rounds (-268.5, -72.2 and -42.4 ps), the second round
trails and the third is ahead. Run top-a-37 was lost with its build folder
during its fourth round, and run top-a-38 repeats it.

Rebuild from a clean build folder: runs top-a-38 and top-b-25
--------------------------------------------------------------

The build folder was lost with the machine that held it, so both levels
were built again from a clean build folder at commit 799c5b8, whose flow is
that of commit 3678917, on a machine of the same kind:

- The slices: ``make handoff LEVEL=sfs_slice REV=a THREADS=7`` and the same
  for revision B, side by side. To the hand-off views they took 47 minutes
  (A) and 69 minutes (B). ``signoff run signoff/sfs_slice.toml -D rev=a
  --record -j 3`` gives SIGNOFF PASS, 27 passed, with the figures of
  slice-a-route-7 (setup +6.376 ps, hold +5.804 ps, 3,319.8 um2 of cells).
  Revision B gives SIGNOFF PASS, 27 passed, with the figures of
  slice-b-route-3 (+3.622 ps, +4.417 ps, 3,822.8 um2). The ``--record``
  runs left ``runs/signoff.csv`` unchanged. ``make own-scan-slice
  own-reset-slice own-targets-slice`` passes for both revisions.
- Run top-a-38: ``make handoff LEVEL=sfs_top REV=a THREADS=8``, with the
  slice's make run first (nothing left to do). Every stage so far gives
  top-a-37's figures: placement +1.0 ps (hold +30.0), clock tree -74.0 ps
  (hold +4.6), global route -362.0 ps before repair and -118.5 ps after it
  (TNS -1,709.4 ps, hold -56.4), detailed route -93.2 ps (TNS -808.8,
  hold -46.5), first round -148.7 ps (TNS -566.5, hold -33.5), second
  round -128.6 ps (TNS -1,616.8, hold -1.6), third round -37.2 ps
  (TNS -156.7, hold -6.5).
- Run top-b-25: ``make global_route LEVEL=sfs_top REV=b THREADS=8``, with
  top-b-24's figures: placement -18.5 ps (TNS -26.0, hold +30.0), clock
  tree -91.6 ps (hold +10.0), global route -354.6 ps before repair
  (TNS -11,800.9) and -202.3 ps after it (TNS -4,765.4, hold -22.0). Its
  detailed route waits for the route lock, which top-a-38's rounds hold.

The flow thus gives the same databases at the same thread count on another
machine of this kind. It runs slower on this one:

.. list-table::
   :header-rows: 1

   * - Stage of the top, 8 threads
     - top-a-37
     - top-a-38
   * - synthesis to the start of the detailed route
     - -
     - 27 min
   * - detailed route
     - 32 min
     - 40 min
   * - first routed round (its detailed route)
     - not recorded (27 min)
     - 54 min (50)
   * - second routed round (its detailed route)
     - not recorded (30 min)
     - 54 min (47)
   * - third routed round (its detailed route)
     - not recorded (31 min)
     - 42 min (38)

The first round's detailed route took 17 minutes for its 0th pass (11,242
violations left), 25 for the 1st (1,152), 5 for the 2nd (631), 2 for the
3rd (9) and under a minute for the 4th (0). The slice sign-offs and the
trials below ran beside the first two rounds on up to 7 more threads, and
little ran beside the third. At about 50 minutes a round, a top
takes about 10 hours from synthesis to GDS, and the two tops' routes,
rounds and sign-offs about 21 hours under the route lock.

Cause of revision B's miss at the global route
----------------------------------------------

A session outside the flow routed top-b-25's clock-tree database globally
as the flow's stage does, and listed the worst paths with the places of
their cells and the guides of their nets. Before any repair:

- ``u_slice0/in_phase[2]``, -353.6 ps: from ``u_random.load_q_reg`` at
  (233.2, 277.7) um through the lane mux at x 335 um and back west, the
  last buffer, ``place7956`` (BUFx3, at 219.8, 295.5 um), drives 350.0 um of
  guides to the pin on the north-west slice's west edge at (40.6, 297.0)
  um. The pin sees 1,097 ps of slew, and that wire takes 357 ps.
- ``west_tag[3]`` into ``_35496_`` and 22 other pass control registers,
  -344.9 ps at worst: the port's first repeater, ``wire2702``, stands at
  (1.9, 258.8) um, 98 um north of the pin at (0.0, 160.3). It drives
  ``net2702``, 333.4 um of guides round the north-west slice to
  ``place11550`` (206.5, 263.4 um) in the spine. The load sees 933 ps of
  slew, and that wire takes 309 ps.

The slices hold M1 to M6, and M7 runs north to south, so an east-west wire
goes round a slice column through the channel between the two slices of a
pair or along the die's north or south band. Placement and its repair take
the straight line through the slice, so their buffers stand at the slice's
edge and leave 200 to 350 um of wire without a repeater. Both misses are
of the kind that the routed ECO rounds mend with repeaters along the way
round a slice (from the second round, ``flow/scripts/eco_paths.tcl``) and
with new strings for the west input ports (sixth round,
``flow/scripts/eco_port_ways.tcl``).

The port strings' measure misses this case. It sums the distance between
a string's repeaters in a straight line, so a segment that must go round a
slice counts as straight. ``west_tag[3]``'s string reads 310 um against a
way of 330 um, and is left as it stands. Measured segment by segment along
the way round the slices, it reads 456 um. This is a weakness of the
routed ECO's sixth round. The flow now measures step by step where
``eco_port_way_by_segment`` is set: revision B's sixth round and the edits
before its global route. Revision A's sixth round still measures straight,
because run top-a-38 is in its rounds on the flow of commit 799c5b8
(``runs/trials/port-ways-by-segment.patch`` is the trial's form of the
change).

Trial: path repeaters before the global route
---------------------------------------------

``runs/trials/gr-path-repeaters.sh`` (outside the build and CI, at the
commit that adds it) takes a top's clock-tree database. It lays the west
input strings along their way, measured as the flow measures them or, with
``segment``, segment by segment. It then routes globally, and puts
repeaters along the way round a slice on each one-load net whose load sees
over 150 ps, with the routed ECO's settings. The flow's global-route stage
(``flow/scripts/global_route.tcl``, SS and FF loaded, repairs included)
then runs on the result. Setup at SS, hold as the stage reports it:

.. list-table::
   :header-rows: 1

   * - Database
     - Edits
     - Global route, unrepaired (WNS, TNS, ps)
     - Repaired (WNS, TNS, hold, ps)
   * - top-b-25 (the flow)
     - none
     - -354.6, -11,800.9
     - -202.3, -4,765.4, -22.0
   * - top-b-25
     - no string laid; 222 repeaters on 103 nets
     - -181.7, -6,020.1
     - -154.2, -3,628.7, -19.0
   * - top-b-25, ``segment``
     - 5 strings laid (``west_tag[2]``, ``[3]``, ``[5]``, ``[6]``,
       ``[7]``); 210 repeaters on 97 nets
     - -186.8, -3,905.0
     - -69.7, -1,085.2, -19.0
   * - top-a-38 (the flow)
     - none
     - -362.0, -10,377.3
     - -118.5, -1,709.4, -56.4
   * - top-a-38, ``segment``
     - 2 strings laid; 407 repeaters on 189 nets
     - -230.8, -11,367.7
     - -95.8, -1,949.0, -117.3

The ``segment`` trial of revision B ran twice, once from a working copy of
the scripts and once from the committed script, with the same figures.
For revision B the edits take the repaired global route from -202.3 to
-69.7 ps, and its TNS by 77%. Revision A gains 22.7 ps of WNS but loses
TNS. Its hold at FF falls from -56.4 to -117.3 ps, on the same endpoints
(``east_data[93]_reg`` from ``u_slice2/out_data[29]``): the east output
registers' clock arrives at 625.8 ps against 568.4 ps, while the slice's
stays at 270.7 against 273.6 ps. That clock shift was not traced further.

The flow takes the edits for revision B's top at the end of its clock-tree
stage (``route_edit_path_slew`` and the settings beside it,
``flow/scripts/route_edits.tcl``). Revision A's top does not take them,
because of its hold loss in the trial. Run top-a-38 is in its routed rounds
on commit 3907704, whose flow is that of commit 799c5b8. Under the later
commits, its stages' stamps change but its settings do not.

Run top-b-26
------------

Revision B's top on the flow of commit e3b11eb, from synthesis, with the
slice views of top-b-25 (``make global_route LEVEL=sfs_top REV=b THREADS=8
BLOCK_VIEWS_FIXED=1``). The clock-tree stage gave top-b-25's figures up to
its repair (-91.6 ps, hold +10.0). Its edits then laid 5 west input
strings and put 203 repeaters on 93 nets; the trial, with SS alone
loaded, had put 210 on 97. At the global route it read -186.6 ps before
repair (TNS -3,821.3) and -70.2 ps after it (TNS -1,047.1, hold -17.6,
cell area 4,506.1 um2), against the trial's -69.7 ps. The worst paths
now run from ``tgt_tvalid`` into the target loader's capture clock gates
(-70.2 ps) and from ``west_tag[2]`` and ``west_tag[7]`` into the pass
control registers (-61.3 and -55.7 ps). The detailed route waits for the
route lock.

Rebuild on a slower machine: runs top-a-39 and top-a-39-r1
------------------------------------------------------------

The build folder was lost with the machine again. Its successor (Intel
Xeon at 2.0 GHz, 15 cores) runs the flow about 1.6 to 1.9 times slower:

- The slices, ``make handoff LEVEL=sfs_slice REV=a THREADS=7`` and the same
  for revision B side by side at commit 7d8dee7, took 87 minutes (A) and
  132 minutes (B) to their hand-off views, against 47 and 69. ``signoff
  run signoff/sfs_slice.toml --record`` gives SIGNOFF PASS for both, with
  the figures of slice-a-route-7 (+6.376 ps, +5.804 ps, 3,319.8 um2) and
  slice-b-route-3 (+3.622 ps, +4.417 ps, 3,822.8 um2). These two runs
  were made from a working tree without the locked limits beside it, so
  their lock check reads N/A (26 passed). ``runs/signoff.csv`` did not
  change.
- Run top-a-39 is ``make handoff LEVEL=sfs_top REV=a THREADS=12`` at
  commit 7d8dee7. At 12 threads every stage gives the figures that
  top-a-37 and top-a-38 gave at 8: placement +1.0 ps (hold +30.0), clock
  tree repaired -74.0 ps (TNS -1,593.5, hold +4.6), global route -362.0 ps
  before repair and -118.5 ps after it (TNS -1,709.4, hold -56.4), routed
  -93.2 ps (TNS -808.8, hold -46.5), first round -148.7 ps (TNS -566.5,
  hold -33.5).

.. list-table::
   :header-rows: 1

   * - Stage of top-a-39, 12 threads
     - Time
   * - synthesis to the end of the global route
     - 35 min
   * - detailed route
     - 61 min
   * - first routed round (its detailed route)
     - 66 min (58)

The first round's detailed route spent 21 minutes in its 0th pass (7,074
violations left) and 28 in its 1st (966), at 3.9 and 5.0 hours of CPU
time. The first four rounds route every signal net again from its guides,
so each costs a full detailed route, about 10 hours of CPU time. At this
pace revision A's nine rounds take about 8 hours and the top about 10 from
synthesis, more than a working session.

Run top-a-39-r1 takes top-a-39's first-round database to GDS, at commit
fe98e95 in a copy of the build folder (``make handoff LEVEL=sfs_top REV=a
THREADS=4 ECO_ROUNDS=1 BLOCK_VIEWS_FIXED=1``), so that the current design
is timed through the views of commit 75ce7fd at sign-off. Finish: -148.7 ps
(TNS -566.5, hold -33.5), 29,243 cells, 4,310.5 um2. ``signoff run
signoff/sfs_top.toml -D rev=a --only`` all groups but drc, gatesim,
mutants, coverage, rtl and bench (``-j 2``), as far as it had run at this
writing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, placement, crossings, grid, equiv, lvs,
       parasitics, corners, power, macros
     - pass
   * - slack, setup
     - -148.7 ps at SS in func, 17 of 14,537 endpoints (``beat_valid_reg``
       into ``u_slice1/in_valid``)
   * - slack, output setup
     - -17.9 ps at SS, 4 of 195 (``east_data[55]``)
   * - slack, hold
     - -36.0 ps at SS (17 endpoints), -28.3 at TT (21), -21.2 at FF (98),
       in func and shift, worst ``tgt_tvalid`` into
       ``u_loader.beat_count[6]_reg``
   * - electrical, slew
     - 18 pins over 320 ps at SS, 632.8 ps at ``wire12897/A``

This is the top after one of its nine rounds, not a candidate for
sign-off. It shows that the views of commit 75ce7fd time the top's hold
through the slices without error. The hold misses are on top input paths
that the later rounds repair (top-a-38: hold -1.6 ps after the second
round, +0.4 ps after the fourth). The sdc, constrained, exceptions, ir,
routing and levels checks pass, and so do the clock slew and port skew
items: the clocks check fails only because the pending rows of top-a-35's
clock slew and port skew find nothing under them. The verdict is SIGNOFF
FAIL (18 passed, failed slack, clocks and electrical). The own checks
were not run.

Trial: the second round with kept wires
---------------------------------------

top-a-39 was stopped in its second round. The same round ran on the first
round's database in a copy of the build folder with ``eco_keep_routed_wires
1`` added to the second round's settings in a working copy (12 threads).
It changed 851 nets and dropped the wires of 551, and every other net kept
its wires. Its detailed route's 0th pass took 30 minutes at 12 threads
(4,364 violations left), longer than the full reroute's 21 minutes, so
keeping the wires does not shorten the router's first pass on this
design. The route was clean in 61 minutes and the round took 70. Routed:
-115.5 ps of setup at SS (TNS -1,598.5), hold -2.7 ps, against -128.6 ps
(TNS -1,616.8, hold -1.6) for top-a-38's second round with the full
reroute. The kept wires give 13.1 ps of setup and no time.
