Top: registers aligned with the slices' registers
=================================================

The first clock tree of the top (run top-a-cts-1, built on slice views
written from a routed slice) left setup at -229.5 ps and TNS at
-21,245.5 ps after repair. Every worst path ran from a top register to a
slice input:

::

   -229.5   3   u_input.transport_exp[3]_reg/QN   u_slice3/in_exp[3]
   -193.2   7   u_random.load_q_reg/QN            u_slice1/in_phase[4]

The launching register was clocked at 1,075.8 ps and the slice clock pin at
386.9 ps. With the slice's own insertion delay (256 to 407 ps at SS in its
view), the slice registers sat near 770 ps, so the top's registers were about
300 ps late. The tree builder had padded the register branch with a chain of
13 delay buffers (``delaybuf_41_clk`` to ``delaybuf_53_clk``, about 26 ps
each) to meet the slice pins' insertion delay, but its estimate of the
register tree itself was short.

The clock-tree stage now takes buffers out of that chain, one at a time,
while the mean clock arrival of the top's ``clk`` registers stays more than
``cts_alignment_step`` (15 ps) later than the mean arrival of the slice
registers (slice clock pin plus the middle of the view's clock tree path).
In run top-a-cts-2 it removed 12 of the 13 buffers:

::

   cts: registers at 900.6 ps, slice registers at 772.9 ps, 12 delay buffers left
   cts: registers at 767.6 ps, slice registers at 772.9 ps, 1 delay buffers left

.. list-table::
   :header-rows: 1

   * - Run
     - Register branch
     - WNS after tree repair (ps)
     - TNS after tree repair (ps)
     - Worst endpoint
   * - top-a-cts-1
     - as built
     - -229.5
     - -21,245.5
     - ``u_slice3/in_exp[3]``
   * - top-a-cts-2
     - chain trimmed to the slices
     - -196.2
     - -5,724.2
     - ``scan_out[8]``

The worst paths of run top-a-cts-2 ran from the slices' chain ends to the
top's ``scan_out`` pins on the south edge, which kept 40% of the period in
``func``. The chains carry nothing that is sampled in ``func``, so that
budget is now 10% (see the constraints guide). The next paths were the
target loader's beat sum (-53.2 ps, 19 to 20 levels from
``u_loader.capture_data``) and the east outputs (-48.5 ps at
``east_data[45]``). Neither has been changed yet.

Run top-a-7 (slice views from slice-a-route-3) met setup after placement
(-0.4 ps) but missed by -286.4 ps and hold by -351.8 ps after the clock
tree, with the registers aligned to the slices as above (776.6 ps against
777.5 ps). The worst setup paths start at ``west_tag`` and end in the target
buffers and the stream input, and the worst hold path ends at
``u_loader.capture_data``, which points at skew across the top's own
registers rather than at the slices. Hold repair at that size did not end in
reasonable time, so the run went on with ``CTS_REPAIR=0 GR_REPAIR=0 ECO=0``
to reach the layout. Global routing had no overflow (9.2% of the capacity).
Detailed routing first stopped on four slice pins that no track reached
(DRT-0073, ``u_slice0/cfg_addr[0]`` among them), because the mirrored slices'
pins fell between the top's tracks; with every slice placed on the M4 and
M5 pitch it passed pin access and was still routing (9,639 violations after
the first pass) when the session ended. The top's clock tree, its register
skew and its timing repair are the next work.

Revision B: slices late on the extracted wires (run top-b-9)
------------------------------------------------------------

The clock report of revision B's own checks (run top-b-9) put the slices'
registers +71.2 to +80.0 ps after the top registers' mean at SS (+43.1 to
+50.1 ps at FF), against 30 ps; revision A's (run top-a-24) were within
-12.7 to +0.5 ps at SS. Read from the logs and reports of those runs:

- The clock-tree stage of top-b-9 hung each slice clock pin from a string
  that landed it at 460.4 to 465.6 ps, against a goal of 459.7 ps: the
  registers' mean on the placement estimate (732.5 ps) less the slice's
  insertion delay taken as the midpoint of its view's shortest and longest
  clock-tree paths (203.4 and 342.3 ps, midpoint 272.8 ps).
- On the extracted wires (flat report at SS) the top registers' mean is
  620.6 ps, 111.9 ps under the estimate, and the slices' registers stand
  296.9 to 297.6 ps behind their clock pins, so the pins are reached at
  about 395 to 403 ps, some 62 to 70 ps under the estimate. The placement
  estimate thus overstates the register tree, whose wire is longer, by
  about 45 ps more than the slice strings.
- The midpoint is 24.8 ps under the slice's real insertion. The mean over
  the slice's register sinks, counted as the sign-off counts a clock's mean
  in a session of the slice's final layout without the driving cell, is
  293.9 ps for revision B and 301.3 ps for revision A. The flat report
  puts them 296.9 to 297.6 ps and 303.8 to 304.3 ps behind the slice pins.
- Revision A's errors cancel. Its clock-tree stage (log of the clean
  rebuild of commit 17e020d, which top-a-24's databases repeat) landed the
  slice pins at 481.2 to 486.8 ps against a goal of 494.6 ps, the
  registers' mean of 841.4 ps less A's midpoint of 346.9 ps, which is
  43 ps over A's real insertion; the extracted wires then took 104.7 ps
  from the registers' mean (736.7 ps) and about 58 ps from the slice pins.
  In revision B the midpoint is under the insertion, so the two errors
  add.

Trial, not committed: the slice views record that mean (a one-line file
written with each corner's view, 293.9 ps for slice-b at SS) and the
clock-tree stage meets it instead of the midpoint. On top-b-9's placed
database (own session, the clock-tree stage alone, 4 threads) the stage
kept one more delay buffer in the register branch: the registers' mean
read 757.7 ps against 732.5 ps, and the slice pins 459.6 to 464.8 ps as
before. That takes out the midpoint's 25 ps and leaves the estimate's
drift of about 45 ps, so the alignment also needs timing on the clock
wires' own resistance or a correction on the extracted wires. Each means
a rebuild of the top from its clock tree.

The routed ECO aligns the slices (runs top-b-11 and top-b-12)
--------------------------------------------------------------

Commit 68e6fa8 keeps the clock-tree stage as it was and corrects the
alignment on the routed database: the slice views record their mean
register latency at each corner (``sfs_slice_<corner>.latency``, 293.9 ps
for slice-b-route-1 and 294.3 ps for slice-b-route-2 at SS, 301.3 ps for
revision A), and the top's fourth ECO round counts each slice's registers
at the clock's midway arrival at the slice pin plus that latency, against
the mean of the top's register sinks, on the extracted wires
(``flow/scripts/eco_blocks.tcl``). A slice over 15 ps late loses string
repeaters, one for each 20 ps, never two neighbours and never the first;
an early one gets delay buffers in front of its pin.

On top-b-10's routed database the round read the slices at +63.4 to
+69.1 ps and took 3 of the 8 repeaters out of each string; on top-a-25's it
read u_slice2 and u_slice3 at -20.2 and -20.3 ps and gave each one delay
buffer. The flat clock report of the own checks on top-b-11 (the fourth
round, rerouted and extracted by the sign-off) put the slices' registers
+14.6 to +23.1 ps from the top registers' mean at SS and +14.4 to +18.7 ps
at FF, within the 30 ps bar. The fifth round read them at +7.3 to +16.3 ps
and took one more repeater from u_slice0's string (run top-b-12).

The own checks on the final databases: top-b-12's clock report puts the
slices' registers +4.6 to +17.0 ps from the top registers' mean at SS and
+10.3 to +14.4 ps at FF; top-a-27's, -3.7 to +5.7 ps at SS and +0.9 to
+3.4 ps at FF. Both pass the 30 ps bar.
