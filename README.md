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

<img src="doc/images/sfs_slice_b_place.png" alt="placed slice, revision B" width="240">

*The placed revision B slice (119.9 x 177.1 um): eight store macros in two rows
of four with two pin channels, and the logic strip on the west edge (run
slice-b-8 in `runs/`).*

**The design is not signed off.** It has been carried through synthesis, scan
stitching and placement at both levels. Clock trees, routing, GDS and the full
sign-off run have not been run yet; the figures below say what was measured
and by which run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Subframe of 22 passes | at most 375,000 cycles | 363,184 | bench `workload`, both revisions |
| West-to-east latency | 48 cycles for every sample | 48 to 48 | bench `workload`, both revisions |
| Testbench, ten runs | every run passes | pass, both revisions, both levels | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | at least 90% | pass at both levels (revision A and slice B) | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 26 and 17, top 27 and 18 | `signoff run --only mutants`, revision A |
| Slice setup at SS, 0.63 V, 100 C, after placement | WNS within 46 ps of 0 | +2.0 ps (A), +2.2 ps (B), ideal clocks | slice-a-8, slice-b-8 |
| Top setup at SS after placement | WNS within 46 ps of 0 | -91.0 ps, missed (`runs/top-random-phase.rst`) | top-a-3 |
| Hold at FF, 8 ps uncertainty | no violation | not run (no clock tree yet) | |
| SLVT share | at most 28% of cells | 8.9% (A slice), 9.5% (B slice) | slice-a-8, slice-b-8 |
| Slice starting utilization, revision B | 54% | 54.2% | slice-b-8 |
| Slice outline | rectangle, aspect 1:1 to 2:1 | 119.9 x 177.1 um, 1.48 | slice-b-8 |
| Top outline | rectangle, 1.4:1 east-west | 554.0 x 391.8 um, 1.41 | top-a-3 |
| Slice cells | about 22,000 (A), 24,000 (B) | 19,170 (A), 22,537 (B) after synthesis | slice-a-8, slice-b-8 |
| Top's own cells | about 14,000 | 19,854 after synthesis | top-a-3 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | not run | |
| Routing layers | M1 to M6 slice, M7 top | set in the flow, not routed yet | |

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

It runs `signoff run --only lock,design,bench` at both levels, the slice flow
through placement, `signoff run --early` on the placed slice and on the top's
netlist, and the project's floorplan and scan target check.

The flow, one stage at a time, with a checkpoint database per stage:

    make place LEVEL=sfs_slice REV=b THREADS=4
    make place LEVEL=sfs_top REV=a THREADS=8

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
