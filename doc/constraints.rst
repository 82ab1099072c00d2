Timing constraints
==================

Each level has one SDC file, ``constraints/sfs_slice.sdc`` and
``constraints/sfs_top.sdc``. Both are written in the units of the ASAP7
libraries (ps and fF). The mode is taken from the Tcl variable
``SIGNOFF_MODE``, else from the environment variable of that name, and is
``func`` when neither is set. Any other value stops the read with an error.

You can read the same file in the flow and under the sign-off command. The
flow reads it at the floorplan and placement stages with ideal clocks, and
again after the clock tree with ``::clock_tree_built`` set to 1. The clocks are
then propagated, and the port budgets count from the mean clock arrival at the
registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Source the file
only once after the tree is built, because an input delay with a reference pin
can't be replaced in OpenSTA. When you write the Liberty views of the slice,
set ``::block_views`` to 1 so that no driving cell is folded into the arcs.
The views' input setup and hold arcs and their late and early
clock-to-output arcs are measured again with the 5% derates of this file,
over the clock pin's slew and the input's slew or the output's load, and
every input pin carries a 320 ps slew limit (``flow/scripts/view_checks.tcl``),
since ``write_timing_model`` applies no derates and times an ideal edge at
every input, the clock pin among them. The output arcs are divided by the
cell derate of their side (1.05 late, 0.95 early), which the top applies
again.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Levels
   * - ``clk``
     - 925.9 ps
     - 10 ns
     - slice, top
   * - ``pclk``
     - 10 ns
     - 10 ns
     - top

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the SRAM macros by 10%, because they
have a typical view only. ``scan_en`` and ``scan_mode`` are held at 0 in
``func`` and at 1 in ``shift``. The flow leaves both free instead (it sets
``::scan_controls_free`` before it reads the SDC), because the placer and the
timing repair skip constant nets: ``scan_en`` would get no buffer tree, and
the shift paths would get no hold repair. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output carries 10 fF. Minimum port delays are 0.

Top-level budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``west_*``
     - ``clk``
     - 370 ps
     -
   * - ``east_*``
     - ``clk``
     -
     - 417 ps
   * - ``tgt_*``
     - ``clk``
     - 463 ps
     - 463 ps
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` 0 to 14, ``scan_en``, ``scan_mode``
     - ``clk``
     - 40% of the period in ``shift``, 10% in ``func``
     - 40% of the period in ``shift``, 10% in ``func``
   * - ``scan_in[15]``, ``scan_out[15]``, ``scan_en``, ``scan_mode``
     - ``pclk``
     - 40% of the period
     - 40% of the period

The scan budget is 4 ns in ``shift``. In ``func`` the ``clk`` scan ports
keep 10% of the period (93 ps), so that no endpoint is left unconstrained.
The chains carry nothing that is sampled in ``func``, and the 370 ps of the
first clock-tree run left the slices' chain ends no room to cross the die to
the south edge (run top-a-cts-2). The slice keeps 40% in both modes.
The functional ports keep their budgets in ``shift`` too.

Slice budgets
-------------

Every slice input is captured by a flip-flop with no logic in front of it,
and every output comes straight from a flip-flop. The top drives and captures
the slice pins the same way, so each crossing is one wire with repeaters, and
its budget follows from the wire length in the top floorplan. The exception
is ``in_phase`` of slices 0 and 1: the random-phase unit in the spine drives
it through its lane mux, whose select comes from ``load_q`` and
``advance_q``, because the port's pass-start decision drives these two flags
only (a registered copy of the lane phases would put the mux back behind the
port). Slices 2 and 3 take it from a spine transport register. The figures
below were measured in OpenSTA at the slow corner (RVT, M4 resistance and
capacitance of the platform, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Element
     - Delay
   * - ``SDFHx1`` clock to ``QN`` and its output inverter, driving 40 um
     - 115 ps
   * - each further 40 um with a ``BUFx4`` repeater
     - 65 ps
   * - the lane mux of the random-phase unit and its select's fan-out
     - 65 ps
   * - ``SDFHx1`` setup
     - 47 ps

An input budget is the top's flip-flop and wire up to the slice pin, plus 5%
derate and 30 ps of skew between the two clock branches. Every input may
change from the mean clock arrival on, except ``in_phase``, which the top
holds for 10 ps after it: the capture leaf of ``u_align.phase_s0`` stands
about 33 ps after the mean at FF and 64 ps before it at SS, so at a hold
budget of 0 the slice's hold repair at FF needs more delay in front of those
registers than their setup at the 680 ps budget leaves. An output budget is
the wire from the pin to the top flip-flop and its setup, plus the same
margins. The first 40 um after an output pin count inside the slice, since the
10 fF load stands for them.

.. list-table::
   :header-rows: 1

   * - Port group
     - Top-side source or sink
     - Wire
     - Estimate
     - Budget
   * - ``in_*`` but ``in_phase``
     - west input register or spine transport register
     - 20 to 40 um
     - 151 ps
     - 160 ps input
   * - ``in_phase``
     - random-phase lane mux in the spine (slices 0 and 1)
     - about 310 um, over the slice on M7
     - 680 ps
     - 680 ps input
   * - ``out_*``
     - spine transport register or east output register
     - 20 to 40 um
     - 79 ps
     - 100 ps output
   * - ``tgt_*``, ``cfg_*``, ``rst_n``, ``slice_index``
     - target reader, broadcast and reset registers in the spine pin channel
     - up to 120 um
     - 287 ps
     - 300 ps input
   * - ``sum_*``, ``stat_sat``
     - gain unit in the spine pin channel
     - up to 120 um
     - 216 ps
     - 240 ps output
   * - ``scan_*``
     - scan ports on the south edge
     - up to 120 um
     -
     - 40% of the period

Each budget is at least the estimate, so a slice that meets its own SDC
leaves the top the time that its wires need. The top times the slice pins
by the slice's Liberty views, which is where a longer wire would show: the
views' setup and hold at each input follow the slew that the top drives
into it, up to the 320 ps limit that they set there.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Reason
   * - case analysis on ``scan_en`` and ``scan_mode``
     - both
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
       ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top
     - both resets are asynchronous and enter through two-stage synchronizers
   * - the same between ``clk`` and ``pclk``, both ways
     - top
     - every path between the clocks ends on a synchronizer or on data held by
       a request and acknowledge handshake

No clock groups and no false paths for setup are used.

Floorplan and scan targets
--------------------------

``scripts/check_targets.tcl`` holds a placed database and the flow settings
to the floorplan and scan targets that the sign-off command does not judge.
Run it from the project root:

.. code-block:: sh

   LEVEL=sfs_slice REV=a DB=build/sfs_slice-a/3_place.odb \
     openroad -no_init -exit scripts/check_targets.tcl

It prints one line for each item and exits with 1 if any item fails, or if the
database, the settings or a section that it needs is missing.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - aspect ratio
     - height over width 1.0 to 2.0
     - width over height 1.38 to 1.42
   * - routing layers
     - ``max_route_layer`` M6, no pin or supply shape above it
     - M7
   * - macro halo
     - 2 um setting, no cell inside, at least 4 um between macros
     - same
   * - pin channel in front of the macro pins
     - at least 10 um
     - at least 40 um
   * - macro columns, west to east
     - MY, R0, MY, R0
     - MY, R0, MY, R0, slices R0 north and MX south
   * - utilization of the area left after macros and halos
     - 51% to 57% in revision B, at most 57% in revision A
     -
   * - pin edges
     - lane in west, lane out east, the rest south within the middle 60%
     - streams west and east in the south half, ``tgt_*``, APB and ``irq``
       north, ``clk`` and ``rst_n`` south within the middle 60%, scan south
   * - channel between the slices of a pair
     -
     - more than 0 and at most 12 um
   * - scan chains
     - 3, each from its ``scan_in`` to its ``scan_out``
     - 16
   * - each chain
     - one clock, no synchronizer stage, not ending on a first stage
     - same
   * - placement and supplies
     - ``check_placement`` clean, every supply pin on a net,
       ``check_power_grid`` clean on every supply net
     - same
