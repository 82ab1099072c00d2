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
west edge (run slice-a-route-4 in `runs/`).*

<img src="doc/images/sfs_top_a_final.png" alt="routed top, revision A" width="480">

*The routed and filled revision A top (554.0 x 391.8 um): the four slices at
the west and east edges, mirrored in the south row, and the sixteen target
SRAMs in four spine columns between them (run top-a-32; the picture is the
finish stage's `reports/final.png`, drawn by `flow/scripts/layout_image.py`).*

**The slices pass the sign-off command; the tops are open on setup, and B
also on 0.2 ps of hold, since the slices' views were corrected.** The
slices pass a full `signoff run` (SIGNOFF PASS: run slice-a-route-4,
`runs/slice-signoff-misses.rst`, passed again in the clean rebuilds of
commits 2e5c59d and 17e020d; run slice-b-route-2, 27 passed). The tops had
passed (top-a-30 and top-b-19, SIGNOFF PASS) through slice views whose
input checks `write_timing_model` wrote without the derates and for an
ideal input edge, and which set no slew limit at the slices' pins. The
views now carry each input's setup and hold measured with the derates, as
tables over the input's slew, and a 320 ps limit at each input (commit
2136d4b, `flow/README.rst`). Through them, two more routed ECO rounds
(commits 2136d4b and f9a1959) brought revision A's top to 28 passed checks
and a miss of slack (run top-a-32: setup -2.9 ps at SS on 1 endpoint into a
slice pin) and revision B's to 28 passed checks and misses of slack (run
top-b-21: setup -19.7 ps on 1 endpoint into a slice pin, hold -0.2 ps at SS
on 1 input path); the misses are rows of `signoff/pending`. Both tops were
brought there by routed ECO rounds on working copies of the flow, each
round on the last one's routed database; no clean `make signoff` has run on
the flow that made them, so a rebuild from a fresh clone is not yet shown
to repeat these results.

`make signoff` from a fresh clone (run top-a-15, commit 17e020d, see
`runs/top-routed-eco.rst`) rebuilt both levels of revision A: the slice
passed again with the same netlist and views, byte for byte, and the top
went through the routed ECO to GDS and passed 24 checks. The top's routed
ECO has grown since into nine rounds for revision A and ten for B
(`flow/README.rst`, `runs/top-routed-eco.rst`). Commit 68e6fa8 made every
stage that times on parasitics read the SDC again once they are loaded,
aligned each slice's registers with the top's in a fourth round
(`runs/top-clock-alignment.rst`) and kept the routed wires of unchanged
nets in a fifth. Commit fd83ef7 added a sixth round that lays the west
ports' repeater strings along their shortest way round the slices, corrects
the port leaves at FF too, and fixes the ECO's timing of changed nets;
revision B's sixth round also splits clock leaves over the slew limit and
takes launch registers off port delay buffers, and its seventh repeats
that. Commit 9029f4e added a round that upsizes the drivers of signal nets
over 300 ps, gives a clock string segment that runs round the north-west
slice a repeater along its way, and, in B, moves the port registers that
miss setup to a later clock leaf nearby. Commit 2136d4b corrected the
slices' views and added the view round, which buffers the nets into the
slices' pins under their new slew limit and lays repeaters along the way
round a slice for nets with several loads too; the last round repairs on
the routed wires and gives upper-layer guides to the long nets of
near-failing paths that run mostly on M2 and M3.

Run top-a-32 (revision A's view and repair rounds on top-a-30's routed
database, finished and signed off in the main build) passes 28 checks and
fails slack alone: setup -2.9 ps at SS on 1 endpoint, u_random.advance_q_reg
into u_slice1/in_phase[3]. Hold +3.2, +3.1 and +4.2 ps at SS, TT and FF,
port skew 43.4, 43.5 and 45.6 ps, clock slew 57.5 ps, signal slew 286.7 ps
at worst with the slices' pins now checked (top-a-30 left them unchecked,
up to 709.3 ps), drc, lvs, IR (1.332% VDD, 1.626% VSS) and levels pass.

Run top-b-21 (revision B's view and repair rounds on top-b-19's routed
database and the slice-b-route-2 views) passes 28 checks and fails slack:
setup -19.7 ps at SS on 1 endpoint, u_random.advance_q_reg into
u_slice0/in_phase[5] (the path that flat timing of top-b-19 failed by
36.1 ps), and hold -0.2 ps at SS on 1 endpoint, west_tag[0] into
beat_tag[0]_reg; TT and FF pass both. Hold +17.5 and +3.3 ps at TT and FF,
port skew 40.1, 38.6 and 41.8 ps, clock slew 51.3 ps, signal slew
288.3 ps at worst, drc, lvs, IR (1.005% VDD, 0.900% VSS) and levels pass.
Both full runs read SIGNOFF FAIL because their pending rows were written
after they had started; `--only slack` with the rows reads the misses as
open.

The project's own checks pass on both revisions but flat timing (scan
shift, four-state simulations, floorplan targets, the clock report and the
IR split: A 2.341%, B 1.860% together). Flat timing now agrees with the
sign-off into the slices' pins to within about 6 ps, on the safe side
(A: u_slice1 +2.5 ps flat against -2.9 ps; B: -13.9 ps flat against
-19.7 ps), where the earlier views read up to 53.5 ps better than flat.
It fails on setup at SS in A by 0.5 ps on a top path that only flat timing
fails (the port budgets count from the clock's mean, which is later with
the slices' registers in it), in B by 13.9 ps on 6 endpoints, and on hold
at FF in A by 2.0 ps from a slice output (`signoff/pending`). Figures below
name the run that gave them.

The RTL is frozen at commit fa07e9e (the last RTL change is e7234f1): later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Subframe of 22 passes | at most 375,000 cycles | 363,184 | bench `workload`, both revisions |
| West-to-east latency | 48 cycles for every sample | 48 to 48 | bench `workload`, both revisions |
| Testbench, ten runs | every run passes | pass, both revisions, both levels | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | at least 90% | pass at both levels | `signoff run --only coverage` (CI) |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 26 and 17, top 27 and 18 | `signoff run --only mutants`, revision A |
| Slice setup at SS after placement | WNS within 46 ps of 0 | +2.2 ps | slice-a-route-3, placement stage |
| Top setup at SS after placement | WNS within 46 ps of 0 | -13.9 ps | top-a-13, placement stage |
| Slice setup and hold, routed, every mode and corner | no violation | +12.6 ps setup at SS, +6.1 ps hold at FF | slice-a-route-4 |
| Slice clock slew at TT | at most 60 ps | 43.1 ps | slice-a-route-4 |
| Slice DRC, LVS, routing, grid, IR | pass | pass | slice-a-route-4 |
| Top setup and hold, routed, every mode and corner | no violation | -2.9 ps setup at SS on 1 endpoint (pending), +3.1 ps hold at TT; output setup and hold pass | top-a-32, sign-off |
| Top port skew, every corner | within 46 ps of the mean | 43.4 ps at SS, 43.5 at TT, 45.6 at FF | top-a-32, sign-off |
| Top clock slew at TT | at most 60 ps | 57.5 ps | top-a-32, sign-off |
| Top signal slew | at most 320 ps, the slices' pins included | 286.7 ps at SS, 272.6 at TT, 269.5 at FF | top-a-32, sign-off |
| Top static IR drop | 2.0% per rail | 1.332% VDD, 1.626% VSS | top-a-32, sign-off |
| Slice B setup and hold, routed | no violation | +4.6 ps setup at SS, +5.0 ps hold at FF; sign-off slack passes | slice-b-route-2 |
| Slice B port skew | within 46 ps of the mean | 44.8 ps at SS, 43.4 at TT, 41.3 at FF | slice-b-route-2, sign-off |
| Top B setup and hold, routed, every mode and corner | no violation | -19.7 ps setup at SS on 1 endpoint, -0.2 ps hold at SS on 1 endpoint (pending), +3.3 ps hold at FF; output setup and hold pass | top-b-21, sign-off |
| Top B port skew, every corner | within 46 ps of the mean | 40.1 ps at SS, 38.6 at TT, 41.8 at FF | top-b-21, sign-off |
| Top B clock slew at TT, signal slew | at most 60 ps; at most 320 ps, the slices' pins included | 51.3 ps; 288.3 ps at SS | top-b-21, sign-off |
| Top B static IR drop | 2.0% per rail | 1.005% VDD, 0.900% VSS | top-b-21, sign-off |
| SLVT share | at most 28% of cells | 8.5% (A slice, final) | slice-a-route-4 |
| Slice starting utilization, revision B | 54% | 54.2% | slice-b, floorplan |
| Slice outline | rectangle, aspect 1:1 to 2:1 | 119.934 x 177.120 um, 1.48 | floorplan |
| Top outline | rectangle, 1.4:1 east-west | 554.040 x 391.770 um, 1.41 | floorplan |
| Slice cells | about 22,000 (A), 24,000 (B) | 23,502 (A), 26,854 (B), final, without fill | slice-a-route-4, slice-b-route-2 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.72% VDD, 0.68% VSS | slice-a-route-4 |
| Routing layers | M1 to M6 slice, M7 top | slice routed on M2 to M6, top on M2 to M7 | slice-a-route-4, top-a-13 |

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
step ends. From a fresh clone with an empty `HOME`, CI took 16 minutes
(967 s) while other builds shared the machine.

The flow, one stage at a time, with a checkpoint database per stage, and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC):

    make place LEVEL=sfs_slice REV=b THREADS=4
    make gds LEVEL=sfs_slice REV=a THREADS=4
    make handoff LEVEL=sfs_slice REV=a

The full sign-off of both revisions, from a clean checkout to GDS at both
levels, then `signoff run` on each level and each revision's own checks
(scan shift through every chain, the four-state reset simulation, floorplan
targets of both levels, flat timing across the hierarchy at SS and FF, clock
insertion and skew across the hierarchy, and the IR-drop split), written to
`build/checks-a` and `build/checks-b`. It takes hours and runs outside CI:

    make signoff THREADS=4 SIGNOFF_THREADS=3

The two slices are built side by side, then the two tops. Each level's
sign-off starts as soon as the level is built, and a revision's own checks
follow both of its sign-offs. A top's detailed route, each of its ECO
rounds and its finish peak at 22 to 28 GB, against about 9 GB for a slice's
detailed route, so two tops must never route at once on the machine's
48 GB. Each of those sessions, and each top's sign-off, therefore takes one
lock (`build/top-route.lock`, through `flock` from util-linux). Since nearly
all of a top's five hours lies under the lock, you should expect about 14
hours in all (an estimate from the stage times of earlier runs, because this
target has not yet run end to end for two revisions).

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
