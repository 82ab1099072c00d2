Slice views against the slice's own timing at the top's loads and clock slew
=============================================================================

The top times every path into and out of a slice through the slice's
Liberty views. This record measures how far the views' arcs stand from the
slice's own timing at the loads and clock slews that the top gives the
slices, and what the views written since commit 75ce7fd change.

Method
------

``make view-margin REV=a`` (own check ``views``) runs three steps at SS and
FF:

- ``scripts/slice_output_loads.tcl`` reads the top's database and extraction
  and writes the load on every slice output pin (OpenSTA's total, the
  view's output pin capacitance among it) and the slew at each slice's
  ``clk`` pin;
- ``scripts/view_output_arrivals.tcl`` times the signed-off slice netlist on
  the sign-off's parasitics, with the SDC's derates and no driving cell,
  with the top's largest clock slew on ``clk``: every output's late and
  early arrival at each load of the view's table, and every input's setup
  and hold at each slew of the view's tables;
- ``scripts/view_output_margin.py`` reads the view as the top's STA does (at
  the net's whole load, at the top's clock slew, with the top's derates of
  1.05 late and 0.95 early) and the slice's own figures at the load outside
  the output pin, and fails where the view is optimistic by more than
  0.05 ps.

All figures below are from the slice-a-route-7 layout and the database of
top-a-35's third ECO round (``5_5_eco.odb`` and its extraction, made with
the slice-a-route-7 views), run by hand with ``TOP_BUILD`` pointing at a
folder that links that database as ``6_final.odb``. The top delivers 41.2
to 46.3 ps at the slices' ``clk`` pins at SS and 25.8 to 31.4 ps at FF; the
largest load on a slice output pin is 32.5 fF.

The views of slice-a-route-7 (commit 4589a94)
----------------------------------------------

Written with an ideal edge on ``clk``, the check tables over the input's
slew alone, the model's late arc and the measured early arc over the load,
and the model's output pin capacitances (4.03 fF on ``out_data[19]``):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS, worst (view less the slice's own, ps)
     - FF, worst
   * - input hold
     - -15.2 (``cfg_addr[2]``, fall, 80 ps input slew)
     - -5.8 (``cfg_valid``, fall, 5 ps)
   * - input setup
     - +10.8 (``in_data[18]``)
     - +3.7 (``tgt_pixel[4]``)
   * - output, late
     - -0.8 (``u_slice3/scan_out[0]``, 32.2 fF)
     - -1.5 (``u_slice2/out_valid``, 27.6 fF)
   * - output, early (slice's own less the view)
     - +2.3 (``u_slice1/out_data[27]``)
     - -0.3 (``u_slice1/out_data[27]``, 5.7 fF)

The check fails on 1,724 arcs. Two causes add up. The clock's slew moves
every register's clock inside the slice later: timed at 46 ps on ``clk``
instead of an ideal edge, the slice's input holds rise by up to 15.2 ps and
its output arrivals by up to 15 ps at SS. And an STA adds a driver pin's
capacitance to its net's load, so the top reads each output arc about 4 fF
further along its table than the load that the slice drives: in an STA of
one slice instance at SS with 11.25 fF on ``out_data[19]``, the early arc
gave 507.9 ps with the pin's 4.03 fF and 502.5 ps with 0, where the slice's
own early arrival is 502.5 ps. At the top's loads the two causes partly
cancel on the outputs, and not on the inputs. With an ideal edge in the
measurement as well, the check passes and gives the view's tables back
(0.0 ps on every input and early arc), which shows that the measurement
repeats the view session's own.

On small made-up views the check passes a good one and fails each of ten bad
ones for its own reason (``tests/checks/view_output_margin_test.py``, in
CI): a late or early arrival beyond the view, a pin capacitance counted
twice, a hold or setup above the view, arrivals timed at another clock
slew, a net load below the pin capacitance, a missing derate and an
unreadable line.

The views of commit 75ce7fd
---------------------------

Every table over the clock's slew (5, 20, 35, 50 and 65 ps), the late arc
measured like the early one, and output pin capacitances of 0. Written by
hand from the same slice-a-route-7 layout at SS and FF (``abstract.tcl``
with ``ABSTRACT_SOURCE=final``, about 300 s a corner, 0.8 GB) and compared
at the same loads less the earlier views' pin capacitances: every arc within
0.05 ps at both corners (input setup and hold -0.0 ps, outputs -0.0 ps late
and -0.0 ps early at worst). In a trial with three clock slews (5, 30 and
60 ps), before the pin capacitance was set to 0, the worst arcs were 0.2 ps
optimistic between the table's points.

What it means for the tops
--------------------------

Every top laid out and signed off through the earlier views (up to top-a-35
and top-b-22) had its hold into the slices timed up to 15.2 ps optimistic at
SS and 5.8 ps at FF, and the setup out of them up to 1.5 ps optimistic. The
own check ``flat`` times both netlists flat with the real clock and is the
measure of those tops' margins. Layouts from commit 75ce7fd on read the
views of that commit.
