Runs
====

The placed runs are timed at the slow corner (SS, 0.63 V, 100 C) with the
project's constraints in ``func`` mode, ideal clocks and placement
parasitics, so their hold is the ideal-clock figure and their overflow is
global placement's final density overflow. The routed runs (``route`` in the
name) give setup at SS and hold at FF on extracted parasitics, the overflow
of global routing and the detailed router's violation count. Area is the
standard-cell area without tap, end and fill cells. Runs are labelled by
level, revision and order, and name the commit they ran on where there was
one.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice-a-1
     - first drop
     - detailed placement
     - +1.0
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,668.7
   * - slice-b-1
     - first drop
     - detailed placement
     - -7.5
     - -16.0
     - -6.8
     - 0.10
     - not run
     - 3,319.1
   * - slice-a-2
     - second drop
     - detailed placement
     - -0.2
     - -0.2
     - -6.8
     - 0.10
     - not run
     - 2,715.7
   * - slice-b-2
     - second drop
     - detailed placement
     - +0.6
     - 0
     - -6.8
     - 0.10
     - not run
     - 3,322.7
   * - slice-a-3
     - second drop, outline sized
     - detailed placement
     - +2.2
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,715.2
   * - slice-b-3
     - second drop, outline sized
     - detailed placement
     - +1.0
     - 0
     - -6.8
     - 0.10
     - not run
     - 3,321.0
   * - slice-b-4
     - second drop, channel cap 60%
     - stopped in detailed placement
     - -82.4 before repair
     - -1,206.0
     - -6.8
     - 0.10
     - not run
     - 3,321.7
   * - slice-a-5
     - third drop
     - detailed placement
     - +0.9
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,841.3
   * - slice-b-5
     - third drop
     - detailed placement
     - +1.8
     - 0
     - -6.7
     - 0.10
     - not run
     - 3,355.5

   * - slice-a-6
     - third drop, outline at 3,293 um2
     - detailed placement
     - +1.6
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,846.5
   * - slice-b-6
     - third drop, outline at 3,293 um2
     - detailed placement
     - +0.4
     - 0
     - -9.6
     - 0.10
     - not run
     - 3,368.4
   * - top-a-1
     - third drop, slices as abstracts
     - synthesis (floorplan stopped at pin placement)
     - not timed
     - not timed
     - not timed
     -
     - not run
     - 2,679.8 (own cells)
   * - slice-a-7
     - fourth drop
     - detailed placement
     - +0.7
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,992.4
   * - slice-b-7
     - fourth drop
     - detailed placement
     - +0.5
     - 0
     - -6.8
     - 0.10
     - not run
     - 3,471.4
   * - top-a-2
     - fourth drop, slice-a-7 as abstract
     - detailed placement
     - -112.8
     - -6,531.9
     - -6.2
     - 0.10
     - not run
     - 3,493.5 (own cells)

   * - slice-a-8
     - CORDIC_ITERATIONS 16, commit 457c84d
     - detailed placement
     - +2.0
     - 0
     - -6.8
     - 0.10
     - not run
     - 2,983.8
   * - slice-b-8
     - CORDIC_ITERATIONS 16, commit 457c84d
     - detailed placement
     - +2.2
     - 0
     - -6.8
     - 0.10
     - not run
     - 3,470.7
   * - top-a-3
     - commit 457c84d, slice-a-8 as abstract
     - detailed placement
     - -91.0
     - -6,732.2
     - -6.1
     - 0.10
     - not run
     - 3,505.1 (own cells)
   * - top-a-4
     - commit f5db960, slice-a-8 as abstract
     - detailed placement
     - -17.2
     - -30.9
     - not read
     - not read
     - not run
     - not read
   * - top-a-5
     - commit e7234f1, slice-a-8 as abstract
     - detailed placement
     - -19.9
     - -19.9
     - not read
     - not read
     - not run
     - not read
   * - slice-a-route-1
     - commit e7234f1, first routed slice
     - detailed route (trial sign-off)
     - +60.7 (one corner annotated)
     - 0
     - -20.6 (one corner annotated)
     - 0
     - 0 in the router, 8,398 in sign-off (patches lost)
     - 3,261.6
   * - slice-a-route-2
     - commit 1dba5b2, scan enable buffered, patches kept
     - detailed route (trial sign-off)
     - +0.2
     - 0
     - +0.3
     - 0
     - 0
     - 3,254.9
   * - slice-a-route-3
     - commit fa07e9e, ECO on slice-a-route-2
     - GDS, full sign-off
     - +8.6
     - 0
     - -6.1
     - 0
     - 0
     - see ``signoff.csv``
   * - slice-a-route-4
     - commit 4a1b9d4, M5 offset, split leaves, SRAM input hold margin
     - GDS, full sign-off
     - +12.6
     - 0
     - +6.1
     - 0
     - 0
     - 3,320.4
   * - top-a-cts-2
     - commit 1dba5b2, slice views from slice-a-route-1
     - clock tree
     - -196.2 after repair
     - -5,724.2
     - -46.2
     - not read
     - not run
     - not read
   * - top-a-7
     - commit fa07e9e, slice views from slice-a-route-3
     - GDS without timing repair, full sign-off (FAIL, 20 passed)
     - -302.3
     - -18,864.4
     - -166.2
     - 0 at global route
     - 0 (router); the GDS placed both mirrored slices outside the die
     - 3,774.4
   * - top-a-8
     - commit fa07e9e, slice views from slice-a-route-3
     - clock tree, late gates and leaves fed from earlier
     - -618.3 (clock tree)
     - -144,029.8 (clock tree)
     - -265.9 (clock tree)
     - not reached
     - not reached
     - 3,792.3
   * - top-a-9
     - commit fa07e9e, registers kept apart, split clock gates, built on the slice-a-route-3 views, signed off with slice-a-route-4
     - GDS without the routed ECO, full sign-off (FAIL, 26 passed)
     - -365.0
     - -5,580
     - -196.3
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 3,767.3
   * - top-a-10
     - as top-a-9, late leaves fed through strings
     - clock tree -302.9, global route -482.2 before repair
     - -410.8 (global route, after setup repair)
     - -10,465.6 (global route, after setup repair)
     - -233.7 (clock tree)
     - 0 at global route
     - not reached
     - not read
   * - top-a-11
     - commit 1b4178f, clean checkout, ``make signoff``
     - GDS with the routed ECO, full sign-off (OPEN, 26 passed)
     - -320.8
     - see ``signoff.csv``
     - -53.8
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - see ``signoff.csv``
   * - top-a-12
     - commit 956dab1, leaf split at the top
     - GDS with the routed ECO, full sign-off (25 passed, levels and record not comparable)
     - -244.4
     - -5,584
     - -39.6
     - 0 at global route
     - 0 (router)
     - 4,074.2
   * - slice-b-route-1
     - commit 88dcee9, revision B, global route before the ECO
     - GDS, full sign-off (FAIL: port skew; structure passes after 147f1c4)
     - +6.4
     - 0
     - +1.6
     - 0
     - 0
     - 3,804.1
   * - top-a-13
     - commit 88dcee9, midway transport registers, balanced leaves, gates held off the tree
     - GDS with the routed ECO, full sign-off (see ``top-clock-gates.rst``)
     - -167.2 (routed -89.8)
     - -2,360.3
     - -8.8 (routed -68.7)
     - 0 at global route
     - 0 (router)
     - 4,289.5
   * - top-b-1
     - commit 88dcee9 to detailed route, routed ECO and GDS on commit 2e5c59d's flow, revision B on the slice-b-route-1 views
     - GDS with the routed ECO, full sign-off (24 passed; see ``top-routed-eco.rst``)
     - -142.6 (routed -57.7)
     - -3,294.5
     - +1.0 (routed -64.4)
     - 0 at global route
     - 0 (router)
     - 4,485.1
   * - top-a-14
     - top-a-13's routed database, routed ECO of commit 2edddc6 (working copy)
     - routed ECO only: 44 router violations left, not finished or signed off (see ``top-routed-eco.rst``)
     - -86.1 (routed -89.8)
     - -701.3
     - -25.6 (routed -68.7)
     - 0 at global route
     - 44 (router)
     - not read
   * - top-b-2
     - top-b-1's routed database, routed ECO of commit 14d6c8a (working copy)
     - GDS with the routed ECO, full sign-off (see ``top-routed-eco.rst``)
     - -119.8 (routed -57.7)
     - -3,082.9
     - -19.6 (routed -64.4)
     - 0 at global route
     - 0 (router)
     - 4,502.9
   * - top-a-15
     - commit 17e020d, clean checkout, ``make signoff`` (clone of 14d6c8a advanced during the top's detailed route)
     - GDS with the routed ECO, full sign-off (FAIL on a stale IR row; 24 passed; see ``top-routed-eco.rst``)
     - -142.2 (routed -89.8)
     - -2,756.8
     - -38.5 (routed -68.7)
     - 0 at global route
     - 0 (router)
     - 4,298.2
   * - top-a-16
     - top-a-13's routed database, routed ECO of commit 2f2aab2 (working copy)
     - GDS with the routed ECO, sign-off of slack, clocks, electrical and ir only
     - -81.9 (routed -89.8)
     - -1,375.5
     - -42.0 (routed -68.7)
     - 0 at global route
     - 0 (router)
     - see ``top-routed-eco.rst``
   * - top-b-3
     - top-b-1's routed database, routed ECO of commit 2f2aab2 (working copy)
     - GDS with the routed ECO, sign-off of slack, clocks and electrical only
     - -65.5 (routed -57.7)
     - -1,468.0
     - -14.2 (routed -64.4)
     - 0 at global route
     - 0 (router)
     - see ``top-routed-eco.rst``
   * - top-a-17
     - top-a-13's routed database, routed ECO of commit c14ab1c (working copy)
     - GDS with the routed ECO, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -153.6 after the reroute (routed -89.8)
     - -2,973.0
     - -63.2 after the reroute (routed -68.7)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,400.2
   * - top-a-18
     - top-a-13's routed database, routed ECO of commit be431e5 (working copy)
     - stopped before the ECO's detailed route (see ``top-routed-eco.rst``)
     - -72.8 at the ECO's global route
     - -205.8
     - -124.6 at the ECO's global route
     - congestion in the incremental global route
     - not reached
     - not read
   * - top-b-5
     - top-b-1's routed database, routed ECO of commit 8131413 (working copy)
     - GDS with the routed ECO, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -58.7 after the reroute (routed -57.7)
     - -1,238.9
     - -15.0 after the reroute (routed -64.4)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,505.3
   * - top-a-19
     - top-a-13's routed database, routed ECO of commit 8131413 (working copy)
     - GDS with the routed ECO, full sign-off (26 passed; see ``top-routed-eco.rst``)
     - -79.9 after the reroute (routed -89.8)
     - -1,421.5
     - -43.9 after the reroute (routed -68.7)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,300.5
   * - top-a-20
     - top-a-19's routed database, second ECO round of commit b8149e4 (working copy)
     - GDS with both ECO rounds, full sign-off (26 passed; see ``top-routed-eco.rst``)
     - -59.3 after the reroute (round 2 routed -77.5)
     - -688.5
     - -18.8 after the reroute (round 2 routed -49.9)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,366.9
   * - top-b-6
     - top-b-5's routed database, second ECO round of commit b8149e4 (working copy)
     - GDS with both ECO rounds, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -47.0 after the reroute (round 2 routed -51.3)
     - -731.5
     - -9.8 after the reroute (round 2 routed -15.0)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,541.0
   * - top-a-21
     - top-a-20's routed database, third ECO round of commit 795152f (working copy), reroute of the changed nets only
     - stopped in the ECO's detailed route (see ``top-routed-eco.rst``)
     - -27.0 on the repairs' estimates (round 3 routed -53.4)
     - not read
     - +2.3 on the repairs' estimates (round 3 routed -37.2)
     - 0 at global route
     - 1,327,776 at 90% of the router's first pass
     - not read
   * - top-a-22
     - top-a-20's routed database, third ECO round of commit d257c43 (working copy)
     - GDS with three ECO rounds, full sign-off (26 passed; see ``top-routed-eco.rst``)
     - -22.8 after the reroute (round 3 routed -53.4)
     - -297.0
     - -3.3 after the reroute (round 3 routed -37.2)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,394.0
   * - top-b-7
     - top-b-6's routed database, third ECO round of commit d257c43 (working copy)
     - GDS with three ECO rounds, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -55.1 after the reroute (round 3 routed -46.6)
     - -721.6
     - +0.7 after the reroute (round 3 routed -9.8)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,559.5
   * - top-a-23
     - top-a-19's routed database, second ECO round of commit 3349980 (working copy), counting from the sign-off's mean
     - routed database of round 2 (see ``top-routed-eco.rst``)
     - -73.6 after the reroute (round 2 routed -77.5)
     - -1,018.3
     - -19.5 after the reroute (round 2 routed -49.9)
     - 0 at global route
     - 0 (router)
     - 4,357.3
   * - top-a-24
     - top-a-23's routed database, third ECO round of commit 3349980 (working copy)
     - GDS with three ECO rounds, full sign-off (26 passed; see ``top-routed-eco.rst``)
     - -71.2 after the reroute (round 3 routed -73.6)
     - -1,017.5
     - -6.2 after the reroute (round 3 routed -19.5)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,362.3
   * - top-b-8
     - top-b-5's routed database, second ECO round of commit 3349980 (working copy), counting from the sign-off's mean
     - routed database of round 2 (see ``top-routed-eco.rst``)
     - -72.0 after the reroute (round 2 routed -51.3)
     - -1,271.9
     - -1.3 after the reroute (round 2 routed -15.0)
     - 0 at global route
     - 0 (router)
     - 4,533.9
   * - top-b-9
     - top-b-8's routed database, third ECO round of commit 3349980 (working copy)
     - GDS with three ECO rounds, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -71.5 after the reroute (round 3 routed -72.0)
     - -1,241.1
     - -1.1 after the reroute (round 3 routed -1.3)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,537.4
   * - top-a-25
     - top-a-23's routed database, third ECO round of commit 87d54a7 (working copy): long nets on M4 to M7, scan chain ends in the port count
     - GDS with three ECO rounds, full sign-off (26 passed; see ``top-routed-eco.rst``)
     - -43.4 after the reroute (round 3 routed -73.6)
     - -319.1
     - -7.7 after the reroute (round 3 routed -19.5)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,362.3
   * - top-b-10
     - top-b-8's routed database, third ECO round of commit 87d54a7 (working copy)
     - GDS with three ECO rounds, full sign-off (25 passed; see ``top-routed-eco.rst``)
     - -29.2 after the reroute (round 3 routed -72.0)
     - -311.7
     - -1.6 after the reroute (round 3 routed -1.3)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,538.5
   * - slice-b-route-2
     - slice-b-route-1's routed database, second ECO round (port leaves) of the working copy that became commit 68e6fa8
     - GDS, full sign-off: SIGNOFF PASS (27 passed)
     - +4.6 after the reroute (round 2 routed +6.4)
     - 0
     - +5.0 after the reroute (round 2 routed +1.6)
     - 0 at global route
     - 0 (router)
     - 3,823.7
   * - top-a-26
     - top-a-25's routed database, fourth ECO round (SDC on the extracted wires, slice alignment) of the working copy that became commit 68e6fa8
     - GDS with four ECO rounds in a working build, ``--only slack,clocks,electrical`` (see ``top-routed-eco.rst``)
     - -21.2 after the reroute (round 4 routed -24.1)
     - -103.5
     - -0.0 after the reroute (round 4 routed -20.5)
     - 0 at global route
     - 0 (router)
     - 4,380.4
   * - top-b-11
     - top-b-10's routed database, fourth ECO round of the working copy that became commit 68e6fa8 on the slice-b-route-1 views, finished and timed with the slice-b-route-2 views
     - GDS with four ECO rounds in a working build, ``--only slack,clocks,electrical``, own clock report (see ``top-routed-eco.rst``)
     - -85.1 after the reroute (round 4 routed -50.0)
     - -1,599.1
     - +0.5 after the reroute (round 4 routed -1.6)
     - 0 at global route
     - 0 (router)
     - 4,555.4
   * - top-a-27
     - top-a-26's routed database, fifth ECO round (kept wires, gate-clone moves) of the working copy that became commit 68e6fa8
     - GDS with five ECO rounds, full sign-off (see ``top-routed-eco.rst``)
     - -19.4 after the route (round 5 routed -21.2)
     - -97.1
     - +3.2 after the route (round 5 routed -0.0)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,385.4
   * - top-b-12
     - top-b-11's routed database, fifth ECO round of the working copy that became commit 68e6fa8, on the slice-b-route-2 views
     - GDS with five ECO rounds, full sign-off (see ``top-routed-eco.rst``)
     - -86.1 after the route (round 5 routed -85.1)
     - -1,621.8
     - +0.4 after the route (round 5 routed +0.5)
     - 0 at global route
     - 0 (router), sign-off drc and lvs pass
     - 4,558.6
   * - top-b-13 (trial)
     - top-b-10's routed database, fourth ECO round of the working copy that became commit 68e6fa8 with kept wires, on the slice-b-route-2 views
     - routed ECO only, not finished or signed off (see ``top-routed-eco.rst``)
     - -81.8 after the route (round 4 routed -50.0)
     - -1,506.4
     - -0.4 after the route (round 4 routed -1.6)
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-b-14 (trial)
     - top-b-10's routed database, fourth ECO round of the working copy that became commit 68e6fa8 with kept wires and no upper-layer guides, on the slice-b-route-2 views
     - finished and streamed by hand, ``--only slack,clocks,electrical``: setup -56.9 ps, hold and slew pass (see ``top-routed-eco.rst``)
     - -51.9 after the route (round 4 routed -50.0)
     - -815.7
     - +3.7 after the route (round 4 routed -1.6)
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-a-28
     - top-a-27's routed database, sixth ECO round (port ways, port leaves at FF, kept wires) of the working copy that became commit fd83ef7
     - GDS with six ECO rounds, finished again and signed off in full in the main build: setup, hold and port skew pass, signal slew on 2 pins (see ``top-routed-eco.rst``)
     - +0.2 after the route
     - 0.0
     - +3.2 after the route
     - 0 at global route
     - 0 (router)
     - 4,386.7
   * - top-b-15
     - top-b-12's routed database, sixth ECO round (port ways, kept wires) of the working copy that became commit fd83ef7, without the leaf splits and launch moves
     - GDS with six ECO rounds in a working build, ``--only slack,clocks,electrical``: setup -24.3 ps, hold and port skew pass (see ``top-routed-eco.rst``)
     - -24.3 after the route
     - -70.4
     - +9.9 after the route
     - 0 at global route
     - 0 (router)
     - 4,558.8
   * - top-b-16
     - top-b-12's routed database, sixth ECO round of the working copy that became commit fd83ef7, with the leaf splits and launch moves
     - GDS with six ECO rounds in a working build, ``--only slack,clocks,electrical``: setup -12.7 ps, hold -3.3 ps, clock slew and port skew pass (see ``top-routed-eco.rst``)
     - -12.7 after the route
     - -47.5
     - -3.3 after the route
     - 0 at global route
     - 0 (router)
     - 4,565.2
   * - top-a-29 (trial)
     - top-a-28's routed database, a seventh ECO round with a repeater midway in the clock string segment over the slew limit (working copy; not in the flow)
     - GDS in a working build, ``--only slack,clocks,electrical``: hold -1.4 ps at FF, port skew 54.1 and 56.6 ps at TT and FF, slew on 2 pins (see ``top-routed-eco.rst``)
     - +0.2 after the route
     - 0.0
     - +1.0 after the route
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-b-17
     - top-b-16's routed database, seventh ECO round (launch moves, repairs, kept wires) of the working copy that became commit fd83ef7
     - GDS with seven ECO rounds, full sign-off in the main build (see ``top-routed-eco.rst``)
     - -5.3 after the route
     - -16.8
     - +1.7 after the route
     - 0 at global route
     - 0 (router)
     - 4,568.4
   * - top-a-30
     - top-a-28's routed database, seventh ECO round (driver upsizing, a clock repeater along its way round a slice, kept wires) of the working copy that became commit 9029f4e
     - GDS with seven ECO rounds, finished again and signed off in full in the main build: SIGNOFF PASS, 29 passed (see ``top-routed-eco.rst``)
     - +0.2 after the route
     - 0.0
     - +3.3 after the route
     - 0 at global route
     - 0 (router)
     - 4,388.9
   * - top-b-18 (trial)
     - top-b-17's routed database, an eighth ECO round with a delay buffer for useful skew (working copy; not in the flow)
     - GDS in a working build, ``--only slack,clocks,electrical``: setup and slew pass, port skew 46.6 ps at SS (see ``top-routed-eco.rst``)
     - +6.0 after the route
     - 0.0
     - +2.9 after the route
     - 0 at global route
     - 0 (router)
     - 4,571.0
   * - top-b-19
     - top-b-17's routed database, eighth ECO round (launch move, useful skew by a later leaf, driver upsizing, kept wires) of the working copy that became commit 9029f4e
     - GDS with eight ECO rounds, finished again and signed off in full in the main build: SIGNOFF PASS, 29 passed (see ``top-routed-eco.rst``)
     - +6.3 after the route
     - 0.0
     - +2.1 after the route
     - 0 at global route
     - 0 (router)
     - 4,571.2
   * - top-a-30-v (trial)
     - top-a-30's layout timed through the slice views of commit 2136d4b (derated check arcs over the input's slew, a 320 ps slew limit at each input)
     - ``signoff run --only slack,electrical`` in a working build: setup misses into u_slice3/in_exp[3] on 3 endpoints, 25 slice pins over 320 ps at SS, 709.3 ps at worst (see ``top-routed-eco.rst``)
     - -11.6
     - -15.6
     - +3.3
     - n/a
     - n/a
     - 4,388.9
   * - top-b-19-v (trial)
     - top-b-19's layout timed through the slice views of commit 2136d4b
     - ``signoff run --only slack,electrical`` in a working build: setup misses into u_slice0/in_phase[5] on 6 endpoints, 21 slice pins over 320 ps at SS, 656.5 ps at worst
     - -42.0
     - -108.7
     - +2.1
     - n/a
     - n/a
     - 4,571.2
   * - top-a-31
     - top-a-30's routed database, the view round (eighth round of commit 2136d4b, kept wires) with the new slice views (working copy)
     - GDS in a working build, ``--only slack,clocks,electrical``: setup -5.2 ps on 2 endpoints (beat_valid_reg into u_slice1/in_valid), hold +3.0 ps, electrical and clocks pass
     - -5.2 after the route
     - -5.6
     - +2.4 after the route
     - 0 at global route
     - 0 (router)
     - 4,397.4
   * - top-a-32
     - top-a-31's routed database, ninth round (repairs on kept wires, upper-layer guides for the long nets of near-failing paths that run mostly on M2 and M3) of the working copy that became the commit after 2136d4b
     - GDS with nine ECO rounds, full sign-off in the main build: 28 passed, open on slack alone (setup -2.9 ps at SS into u_slice1/in_phase[3]; see ``top-routed-eco.rst``)
     - -2.9 after the route
     - -2.9
     - +2.5 after the route
     - 0 at global route
     - 0 (router)
     - 4,398.1
   * - top-a-33 (trial)
     - top-a-32's routed database, a tenth round repeating the ninth (working copy; not in the flow)
     - stopped in ``repair_timing`` (setup) with a segmentation fault, before its global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-b-20
     - top-b-19's routed database, the view round (ninth round of commit 2136d4b, with the eighth round's launch moves and useful skew, kept wires) with the new slice views (working copy)
     - GDS in a working build, ``--only slack,clocks,electrical``: setup -17.0 ps on 2 endpoints (u_input.west_tag_q[2]_reg into u_slice1/in_tag[2], 306.8 ps of slew at the pin), hold -2.2 ps at FF on 2, port skew 48.8 and 50.8 ps at TT and FF (u_input.west_lane_data[0][11]_reg), electrical passes
     - -17.0 after the route
     - -33.2
     - -2.2 after the route
     - 0 at global route
     - 0 (router)
     - 4,582.6
   * - top-b-21
     - top-b-20's routed database, tenth round (repairs on kept wires with the launch moves, upper-layer guides as top-a-32's) of the working copy that became the commit after 2136d4b
     - GDS with ten ECO rounds, full sign-off in the main build: 28 passed, open on slack alone (setup -19.7 ps at SS into u_slice0/in_phase[5], hold -0.2 ps at SS into beat_tag[0]_reg; see ``top-routed-eco.rst``)
     - -19.7 after the route
     - -19.7
     - +3.3 after the route
     - 0 at global route
     - 0 (router)
     - 4,585.0
   * - top-a-34 (trial)
     - commit c67f1d2 with the registered west lanes of commit d9848cb, from a clean build
     - placement; stopped (see ``top-random-phase.rst``)
     - -65.8
     - -846.4
     - +29.9 (ideal clocks)
     - -
     - -
     - -
   * - slice-a-route-5 (trial)
     - commit bec933c (``in_phase`` budget 700 ps), from a clean build
     - GDS and views; not signed off (see ``slice-phase-budget.rst``)
     - +11.5
     - 0
     - -8.1 at FF
     - -
     - -
     - 3,319.0
   * - slice-a-route-6 (trial)
     - commit 95010a7 (``in_phase`` budget 680 ps)
     - routed ECO; stopped
     - +4.4
     - 0
     - -5.6 at FF
     - -
     - -
     - -
   * - slice-a-route-7
     - commit 6b35d2e (``in_phase`` budget 680 ps, hold budget 10 ps); sign-off configuration of commit 036ede3
     - GDS and views, full sign-off: SIGNOFF PASS, 27 passed
     - +6.4
     - 0
     - +5.8 at FF
     - 0 at global route
     - 0 (router)
     - 3,319.8
   * - slice-b-route-3
     - the same commits as slice-a-route-7, revision B, two ECO rounds
     - GDS and views, full sign-off: SIGNOFF PASS, 27 passed
     - +3.6
     - 0
     - +4.4 at FF
     - 0 at global route
     - 0 (router)
     - 3,822.8
   * - top-a-35
     - the slice-a-route-7 views (ideal clock edge, commit 4589a94) and the flow of commit 036ede3, from a clean build; six routed ECO rounds (the seventh stops OpenROAD, commit 38c3df0; ``top-current-design.rst``)
     - GDS, full sign-off: SIGNOFF FAIL, 27 passed, failed on clocks (clock slew 289.4 ps at TT, port skew 70.4 ps at FF), open on setup (placement: +0.6 ps setup, 0 TNS)
     - -3.2 after the route
     - -3.2
     - +6.7 at FF after the route
     - 0 at global route
     - 0 (router)
     - 4,367.8
   * - top-b-22
     - the slice-b-route-3 views of commit 4589a94, the same flow as top-a-35
     - detailed route, clean; set aside for top-b-23 before its routed ECO
     - -104.3 at global route, repaired
     - -2,234.6
     - -103.8 at global route (not repaired there)
     - 0 at global route
     - 0 (router)
     - 4,497.7
   * - top-b-23
     - the slice-b-route-3 views of commit 75ce7fd (over the clock pin's slew), the flow of commit 75ce7fd
     - third routed ECO round (-78.3, -86.4 and -36.8 ps after rounds 1 to 3); the fourth stopped OpenROAD in its first setup repair (``top-current-design.rst``); set aside for top-b-24
     - -36.8 after the route
     - -146.4
     - -5.7 after the route
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-a-36
     - the slice-a-route-7 layout with the views of commit 75ce7fd, the flow of commit 796c70a
     - global route (placement +1.0 ps, clock tree repaired -74.0 ps with hold +4.6 ps); set aside for top-a-37 before its detailed route
     - -96.4 at global route, repaired
     - n/a
     - -58.4 at global route
     - 0 at global route
     - n/a
     - n/a
   * - top-a-37
     - the same views, the flow of commit 7ef0df4 (global route before the ECO repairs, no buffering in their first setup repair, a second design repair at placement)
     - third routed ECO round of nine (-148.7, -128.6 and -37.2 ps after rounds 1 to 3; the second ran again after commit 3678917); lost with its build folder in the fourth round
     - -37.2 after the route
     - -156.7
     - -6.5 after the route
     - 0 at global route
     - 0 (router)
     - 4,358.2
   * - top-b-24
     - the slice-b-route-3 views of commit 75ce7fd, the flow of commit 7ef0df4
     - global route (placement -18.5 ps at SS, clock tree repaired -91.6 ps with hold +10.0 ps); not routed; lost with its build folder
     - -202.3 at global route, repaired
     - n/a
     - -22.0 at global route
     - 0 at global route
     - n/a
     - n/a
   * - top-a-38
     - commit 799c5b8 from a clean build folder, slices included (SIGNOFF PASS, 27 passed, with the figures of slice-a-route-7), 8 threads; top-a-37 again
     - fourth routed ECO round of nine, with top-a-37's figures at every stage (``top-current-design.rst``); lost with the machine in its fifth
     - -20.2 after the route
     - -152.2
     - +0.4 after the route
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-b-25
     - commit 799c5b8 from a clean build folder, slices included (SIGNOFF PASS, 27 passed, with the figures of slice-b-route-3), 8 threads; top-b-24 again
     - global route, with top-b-24's figures; set aside for top-b-26
     - -202.3 at global route, repaired
     - -4,765.4
     - -22.0 at global route
     - 0 at global route
     - n/a
     - n/a
   * - top-b-26
     - commit e3b11eb (repeaters along the way round the slices at the end of the clock-tree stage), from synthesis, with the slice views of top-b-25
     - global route (clock tree repaired -91.6 ps with hold +10.0 ps, before the edits); the detailed route waits for the route lock
     - -70.2 at global route, repaired
     - -1,047.1
     - -17.6 at global route
     - 0 at global route
     - n/a
     - n/a
   * - top-a-39
     - commit 7d8dee7 from a clean build folder on a slower machine, 12 threads; top-a-38 again
     - first routed ECO round of nine, with top-a-38's figures at every stage; stopped in the second round for the kept-wire trial
     - -148.7 after the route
     - -566.5
     - -33.5 after the route
     - 0 at global route
     - 0 (router)
     - n/a
   * - top-a-39-r1
     - commit fe98e95, top-a-39's first-round database to GDS (``ECO_ROUNDS=1``)
     - GDS; partial sign-off: setup -148.7 ps at SS, hold -21.2 ps at FF and -36.0 ps at SS, 18 slew pins over (``top-current-design.rst``)
     - -148.7
     - -566.5
     - -33.5
     - 0 at global route
     - 0 (router)
     - 4,310.5

Runs 7 were the state before CORDIC_ITERATIONS was set to 16. The slice outline is 118.692 x 177.120 um, sized
for 3,293 um2, but the fourth RTL drop raised revision B to 3,405 um2, so it
now starts at 56.1% and ends placement at 57.1%. ``sizing_cell_area`` must
follow at RTL freeze (about 0.7 um more west strip). The SLVT share is 8.9%
(A) and 10.1% (B). Before repair, global placement read -54.6 ps (A) and
-35.5 ps (B). The top's worst paths start at ``west_tag[2]`` (370 ps input
delay) and run through 15 levels of logic into ``u_random.stepped``, because
``rtl/sfs_random_phase.sv`` decodes the tag straight from the port.

The records that decided something are ``slice-outline.rst`` (runs 1 to 3),
``slice-channel-cap.rst`` (run 4) and ``slice-size.rst`` (the cell counts for
``CORDIC_ITERATIONS``) and ``top-first-floorplan.rst`` (top-a-1).

Runs 8 and top-a-3 are the current state. The slice outline is now
119.934 x 177.120 um, sized for revision B's 3,410 um2 at 16 iterations, which
starts at 54.2%. The top is 554.0 x 391.8 um. ``top-random-phase.rst`` records
the random-phase change between top-a-2 and top-a-3.

From the routed runs on, the records are ``slice-clock-tree.rst`` (how the
SRAM clock pins hang on the register tree), ``slice-first-signoff.rst`` (what
the first sign-off runs of the routed slice found, and the fixes) and
``top-clock-alignment.rst`` (the top's register branch against the slices'
insertion delay). ``slice-signoff-misses.rst`` records how run
slice-a-route-4 met the three items that slice-a-route-3 missed, and
``top-clock-gates.rst`` the top's clock gates, register branch and SRAM
feeds (runs top-a-7 to top-a-13).
``top-routed-eco.rst`` records the routed ECO of the top (runs top-a-13,
top-b-1, top-a-14, top-b-2, top-a-15, top-a-16, top-b-3, top-a-17,
top-a-18, top-b-5, top-a-19, top-a-20, top-b-6, top-a-21, top-a-22,
top-b-7, top-a-23, top-a-24, top-b-8, top-b-9, top-a-25, top-b-10,
top-a-26, top-b-11, top-a-27, top-b-12, top-b-13, top-b-14, top-a-28,
top-b-15, top-b-16, top-a-29, top-b-17, top-a-30, top-b-18,
top-b-19, top-a-30-v, top-b-19-v, top-a-31, top-a-32, top-a-33, top-b-20
and top-b-21).

``make signoff THREADS=6 SIGNOFF_THREADS=6`` in a fresh clone of commit
2e5c59d (no build folder, no lock beside it) rebuilt revision A of both
levels and repeated run top-a-13 to the last figure: the top's flow
summaries read -63.6/+10.0 ps after the clock tree, -190.2 ps after global
route, -89.8/-68.7 ps routed and -167.2/-8.8 ps after the routed ECO, as in
top-a-13. The slice's sign-off passed (SIGNOFF PASS, 26 passed); the top's
passed 24 checks and is open on ir, slack, clocks and electrical under the
rows of ``signoff/pending``. Its own checks gave top-a-13's results: scan
shift through 16 chains, the four-state simulation, the floorplan targets
and the clock report pass; flat timing (setup -185.7 ps at SS, hold
-11.3 ps at FF) and the top's share of the IR split (2.197%) fail, so the
target ended with status 1, as it must while items are open.

Run top-a-15 is ``make signoff THREADS=6 SIGNOFF_THREADS=6`` in a fresh
clone of commit 14d6c8a, fast-forwarded to commit 17e020d during the top's
detailed route (17e020d changed only the ECO script): the slice passed
again with the same netlist and views, the top repeated top-a-13 to its
routed database, and its routed ECO and sign-off are recorded in
``top-routed-eco.rst``.
``signoff.csv`` holds the figures of each full sign-off run, written by
``signoff run --record``.

``slice-view-margin.rst`` measures the slice views against the slice's own
timing at the top's loads and clock slew, and ``top-current-design.rst``
records the routed ECO rounds and the sign-off of top-a-35, the rounds of
top-b-23, runs top-a-36 to top-a-39-r1 and top-b-24 to top-b-26, the trials
of repeaters before the global route (scripts in ``trials/``) and of a second round with kept wires.
