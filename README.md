# sovite-sfs: speckle-reducing subframe sequencer

The subframe sequencer sits between the forward and inverse Fresnel propagation
engines of a holographic head-up display processor. For every sample of the
256 x 256 replay field it measures magnitude and phase with a vectoring CORDIC,
replaces the amplitude by the gain-scaled square root of target plus
accumulated error, and rebuilds the sample with a rotating CORDIC, exactly 48
core cycles after it arrived. Each hologram takes 22 passes, and the measure
pass stores each pixel's new error and phase for the next subframe. The block
is built in ASAP7 for 1.08 GHz as four hardened slices (`sfs_slice`, eight
256x128 SRAMs each) and a top (`sfs_top`, sixteen 256x256 SRAMs for the
double-buffered target image), in revision A and in revision B, which adds the
noise-window mode.

<img src="doc/images/sfs_slice_a_final.png" alt="routed slice, revision A" width="240">

*The routed and filled revision A slice (119.9 x 177.1 um): eight store
macros in two rows of four with two pin channels, and the logic strip on the
west edge (run slice-a-route-7 in `runs/`, drawn by
`flow/scripts/layout_image.py`).*

<img src="doc/images/sfs_top_a_final.png" alt="routed top, revision A" width="480">

*The routed and filled revision A top (554.0 x 391.8 um): the four slices at
the west and east edges, mirrored in the south row, and the sixteen target
SRAMs in four spine columns between them (run top-a-35 after six routed ECO
rounds; the finish stage's `reports/final.png`, drawn by
`flow/scripts/layout_image.py`).*

**Both slices are laid out and signed off on the current design. Neither top
is signed off on it.** Both slices were built again from a clean build
folder at commit 7d8dee7 and sign off with the figures of slice-a-route-7
and slice-b-route-3. Revision A's top (run top-a-39, 12 threads) gave the
figures of runs top-a-37 and top-a-38 at every stage up to its first routed
ECO round (-148.7 ps of setup at SS). Run top-a-38 had reached -20.2 ps
after the fourth of its nine rounds (TNS -152.2 ps, hold +0.4 ps) before
its build folder was lost with its machine. The first-round database of
top-a-39 is laid out to GDS as run top-a-39-r1, and its partial sign-off
times the current design through the views of commit 75ce7fd. It misses
setup by 148.7 ps and hold by 36.0 ps at SS and 21.2 ps at FF, on paths
that the later rounds repair. Revision B's top (run top-b-26, commit
e3b11eb) is routed globally at -70.2 ps of setup at SS. On the machine of
these runs a first-to-fourth routed round takes about 66 minutes, since
each routes every signal net again, so a top takes about 10 hours from
synthesis to GDS, more than one working session (`runs/top-current-design.rst`).

The testbench has an eleventh run, `saturation`, which takes `SAT_COUNT`
past 2^21 and kills the mutant that no run reached before, and it judges
`STATE` bit 1 on every read (`tb/README.rst`). Both changes are in the
testbench only, and the slices' sign-offs above were made with the bench
before them.

The last top laid out to GDS is top-a-35 (SIGNOFF FAIL on its clock
slew and port skew, and 3.2 ps of setup open). This design differs from the
one of the last signed-off tops (runs top-a-32 and top-b-21) in seven ways:

- A pass of index 0 after a pass of index 31 now sets `STATUS.SEQ_ERR`
  (commit 4129d55, with the bench's new check in the `protocol` run,
  commit 6a71351).
- The channel between the slices of a pair is 11.976 um, against
  12.168 um before and a bar of 12 um (commit c67f1d2).
- The slices' views, and the top's hand-off views, carry a late and an
  early clock-to-output arc measured with the derates, and every arc is
  tabled over the clock pin's slew (commits 4589a94 and 75ce7fd,
  `flow/README.rst`). The views of commit 4589a94, through which run
  top-a-35 was laid out and signed off, started from an ideal clock edge:
  at the slew that the top delivers at the slices' clock pins, the slices'
  input holds stand up to 15.2 ps above those views at SS and 5.8 ps at FF
  (own check `views`, `runs/slice-view-margin.rst`). The views of commit
  75ce7fd agree with the slice's own timing at those loads and slews to
  0.05 ps.
- `in_phase` of slices 0 and 1 comes from the random-phase unit's lane mux
  in the spine, about 310 um from the pins, and now has the budget of that
  path in the slice constraints: 680 ps of setup and a 10 ps hold budget
  (constraints document, Slice budgets; `runs/slice-phase-budget.rst`).
  Registering those lanes instead put the mux behind the port's pass-start
  decision and missed the placement target by 19.8 ps (run top-a-34,
  reverted; `runs/top-random-phase.rst`).
- The top routes globally before the repairs of each routed ECO round and
  leaves buffering out of the first setup repair, since without a global
  route in the session that repair stopped OpenROAD (top-a-35's seventh
  round, top-b-23's fourth), and revision A's top runs its nine rounds
  again. The top's placement repairs slew and capacitance once more after
  the timing repair, which took revision B's placement from -69.1 to
  -18.5 ps (commit 7ef0df4, `runs/top-current-design.rst`).
- Revision B's top lays repeaters along the way round the slices at the
  end of its clock-tree stage, and its port strings are measured step by
  step along that way, in those edits and in its sixth routed round
  (commit e3b11eb, `flow/README.rst`).

Both slices and run top-a-35 were built from a clean build folder by `make`
stage by stage, from committed files. Revision A's slice passes the sign-off command
(run slice-a-route-7: SIGNOFF PASS, 27 passed), and so does revision B's
(run slice-b-route-3: SIGNOFF PASS, 27 passed). Run top-a-35 (revision A,
six ECO rounds) is laid out to GDS: `signoff run` gives SIGNOFF FAIL, 27
passed, failed on clocks (12 clock pins over 60 ps, 289.4 ps at worst, and
port skew 50.5, 61.3 and 70.4 ps at SS, TT and FF against 46.3 ps), open on
setup (-3.2 ps at SS on 4 endpoints, `beat_valid_reg` into
`u_slice1/in_valid`); hold passes through the views (+5.9 ps at SS, +6.7 ps
at FF). Its own checks (`make -k own-checks REV=a`) pass the scan shift, the
four-state simulations, the floorplan targets, the clock report and the IR
split. Flat timing of both netlists fails on setup at SS by 1.6 ps on 4 top
input paths, three of which the sign-off fails too, passes
`u_slice1/in_valid` (+3.4 ps), and passes hold (+10.9 ps at SS, +5.8 ps at
FF). The views check fails as said above. Run top-b-23 (revision B, the
views of commit 75ce7fd) reached -36.8 ps after three routed ECO rounds
before its fourth round stopped OpenROAD; it was set aside for top-b-24. The
earlier design's sign-off of revision B stands in the table below as
top-b-21.

`make signoff` now builds and signs off both revisions at both levels and
runs each revision's own checks, and CI runs the lock, design and bench
checks of revision B too and holds a placed revision B slice to its 54%
starting utilization (see Use). No run of `make signoff` has gone end to end
on this design.

The last RTL change is commit 4129d55 (the successor of the pass index in
six bits); commit 77cdef7 reverted the registered west lanes of commit
d9848cb. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Rows whose run is marked "earlier design" come from the last signed-off
tops, before the changes above.

| Target | Required | Measured | Run |
|---|---|---|---|
| Subframe of 22 passes | at most 375,000 cycles | 363,184 | bench `workload`, both revisions |
| West-to-east latency | 48 cycles for every sample | 48 to 48 | bench `workload`, both revisions |
| Testbench, eleven runs | every run passes | pass, both revisions, both levels | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | at least 90% | pass at both levels | `signoff run --only coverage` (CI) |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 26 and 17, top 27 and 18 | `signoff run --only mutants`, revision A |
| Slice setup at SS after placement | WNS within 46 ps of 0 | +2.2 ps | slice-a-route-7, placement stage |
| Top setup at SS after placement | WNS within 46 ps of 0 | +1.0 ps (A); -18.5 ps (B) | top-a-38, top-b-26, placement stage |
| Slice setup and hold, routed, every mode and corner | no violation | +6.4 ps setup at SS (`in_phase[4]`), +5.8 ps hold at FF | slice-a-route-7, sign-off |
| Slice clock slew at TT | at most 60 ps | 41.4 ps | slice-a-route-7, sign-off |
| Slice port skew | within 46 ps of the mean | 26.8 ps at SS, 28.5 at TT, 27.1 at FF | slice-a-route-7, sign-off |
| Slice DRC, LVS, routing, grid, IR | pass | pass | slice-a-route-7, sign-off |
| Top setup and hold, routed, every mode and corner | no violation | -3.2 ps setup at SS on 4 endpoints (pending), hold +5.9 ps at SS and +6.7 ps at FF through views up to 15.2 ps optimistic on slice inputs; output setup and hold pass | top-a-35, sign-off |
| Top port skew, every corner | within 46 ps of the mean | 50.5 ps at SS, 61.3 at TT, 70.4 at FF (fail) | top-a-35, sign-off |
| Top clock slew at TT | at most 60 ps | 289.4 ps, 12 of 4,904 clock pins over (fail) | top-a-35, sign-off |
| Top signal slew | at most 320 ps, the slices' pins included | 316.8 ps at SS, 310.6 at TT, 309.8 at FF | top-a-35, sign-off |
| Top static IR drop | 2.0% per rail | 1.048% VDD, 0.988% VSS | top-a-35, sign-off |
| Slice B setup and hold, routed | no violation | +3.6 ps setup at SS, +4.4 ps hold at FF | slice-b-route-3, sign-off |
| Slice B port skew | within 46 ps of the mean | 43.6 ps at SS, 42.4 at TT, 40.5 at FF | slice-b-route-3, sign-off |
| Slice B clock slew at TT, static IR drop | at most 60 ps; 1.0% per rail | 45.3 ps; 0.86% VDD, 0.69% VSS | slice-b-route-3, sign-off |
| Top B setup and hold, routed, every mode and corner | no violation | -19.7 ps setup at SS on 1 endpoint, -0.2 ps hold at SS on 1 endpoint (pending), +3.3 ps hold at FF; output setup and hold pass | top-b-21, sign-off, earlier design |
| Top B port skew, every corner | within 46 ps of the mean | 40.1 ps at SS, 38.6 at TT, 41.8 at FF | top-b-21, sign-off, earlier design |
| Top B clock slew at TT, signal slew | at most 60 ps; at most 320 ps, the slices' pins included | 51.3 ps; 288.3 ps at SS | top-b-21, sign-off, earlier design |
| Top B static IR drop | 2.0% per rail | 1.005% VDD, 0.900% VSS | top-b-21, sign-off, earlier design |
| SLVT share | at most 28% of cells | 8.6% (A slice, final) | slice-a-route-7 |
| Slice starting utilization, revision B | 54% | 54.2% | slice-b, floorplan |
| Slice outline | rectangle, aspect 1:1 to 2:1 | 119.934 x 177.120 um, 1.48 | floorplan |
| Top outline | rectangle, 1.4:1 east-west | 554.040 x 391.770 um, 1.41 | floorplan |
| Channel between the slices of a pair | at most 12 um | 11.976 um, both pairs | top-a-35, floorplan (`scripts/check_targets.tcl`) |
| Slice cells | about 22,000 (A), 24,000 (B) | 23,493 (A), 26,842 (B), final, without fill | slice-a-route-7, slice-b-route-3 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.71% VDD, 0.68% VSS | slice-a-route-7, sign-off |
| Routing layers | M1 to M6 slice, M7 top | slice routed on M2 to M6, top on M2 to M7 | slice-a-route-7, top-a-13 |

`CORDIC_ITERATIONS` is 16: the first synthesis gave 17,651 cells for a
revision A slice at 14 iterations and about 18,300 at 16, so 16 is the accepted
value nearest the planned 22,000 (record `runs/slice-size.rst`).

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Files of the kit are read
where they lie and never copied.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the check that every flow stage's stamp
holds the scripts that the stage sources and the switches that change it,
and `signoff run --only lock,design,bench` at both levels of both revisions.
On revision A it also runs coverage and mutants at both levels, and
`signoff run --early` on the placed slice and on the top's netlist. Each
revision's slice is placed and held to the floorplan and scan targets, among
them revision B's starting utilization. The steps run two at a time with two
threads each (`CI_THREADS=4`), and each step's output is printed when the
step ends. From a fresh clone of commit e3b11eb with an empty `HOME`, CI
took 30 minutes (1813 s) beside revision A's top's routed ECO round at 8
threads and revision B's top's build at 8.

The flow, one stage at a time, with a checkpoint database per stage, and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC):

    make place LEVEL=sfs_slice REV=b THREADS=4
    make gds LEVEL=sfs_slice REV=a THREADS=4
    make handoff LEVEL=sfs_slice REV=a

The full sign-off of both revisions, from a clean checkout to GDS at both
levels, then `signoff run` on each level and each revision's own checks
(scan shift through every chain, the four-state reset simulation, floorplan
targets of both levels, flat timing across the hierarchy at SS and FF, clock
insertion and skew across the hierarchy, the IR-drop split, and the slice
views' arcs against the slice's own timing at the top's loads and clock
slew), written to
`build/checks-a` and `build/checks-b`. It takes hours and runs outside CI:

    make signoff THREADS=4 SIGNOFF_THREADS=3

The two slices are built side by side, then the two tops. Each level's
sign-off starts as soon as the level is built, and a revision's own checks
follow both of its sign-offs. A top's detailed route, each of its ECO
rounds and its finish peak at 22 to 28 GB, against about 9 GB for a slice's
detailed route, so two tops must never route at once on the machine's
48 GB. Each of those sessions, and each top's sign-off, therefore takes one
lock (`build/top-route.lock`, through `flock` from util-linux). Nearly all
of a top's time lies under that lock. On the machine of run top-a-38 a
routed round took 42 to 54 minutes, so you should expect about 20 hours in
all. That figure is an estimate from top-a-38's stage times, because this
target has not yet run end to end for two revisions. The views over the
clock's slew add to it: the top's view session took 1,334 s at SS on
top-a-35's final layout, against about 300 s for a slice's.

Each step writes its log to `build/signoff/STEP.log` (for instance
`top-b.log` or `slice-a-signoff.log`). A step whose build failed is not run,
the others go on, and the target fails at the end with the list of what
failed, which is also kept in `build/signoff/failed.txt`. `THREADS` sets the
slices' OpenROAD sessions, `TOP_THREADS` the tops' (by default `THREADS`)
and `SIGNOFF_THREADS` each sign-off run, so that two tops and two slice
sign-offs together stay within the machine's 15 cores.

One level of one revision, for instance revision B's slice, or revision B's
top after its slice, followed by revision B's own checks:

    make signoff-slice REV=b THREADS=4 SIGNOFF_THREADS=4
    make signoff-top REV=b THREADS=4 SIGNOFF_THREADS=4

The earlier form of this target, which signed off revision A alone, ran end
to end from a clean checkout of commit 1b4178f (run top-a-11), of commit
2e5c59d (which repeated run top-a-13) and of commit 17e020d (run top-a-15,
the clone advanced from 14d6c8a during the top's detailed route, as
`runs/top-routed-eco.rst` records). It has not run from a clean checkout of
commit 2f2aab2 or later, whose routed ECO gives new guides only to the nets
it changes (run top-a-16, a stage-by-stage build). Other runs in the tables
above come from stage-by-stage builds, recorded in `runs/`.

The reference model and its tests:

    python3 -m pytest model
    python3 tests/cases/gen_workload_crc.py

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model |
| `tests/cases/` | test inputs written by the project, with their generator |
| `constraints/` | SDC of each level, `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, verification plan, constraints, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
