Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan added cases
R2-1 to R2-5. Each finding below was fixed in the plan and the specification
before the RTL was written, and each names the test or run that covers it.
Bench runs are those of the top-level testbench (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The top left reset two edges before the slices, so a west beat in the
       first cycle after release reached only the east lanes.
     - serious
     - The slices leave reset first. The west input register, loader and
       ``tgt_tready`` leave reset three cycles after the rest of the top.
     - bench ``reset_core_iteration`` (a west beat and an AXI beat in every
       cycle after release)
   * - DR-2
     - Gates opened only on traffic, so synchronous resets never reached idle
       sections, ``irq`` and ``tgt_tready`` stayed unknown.
     - serious
     - A gate is also enabled while its domain's reset is asserted. Its test
       enable is ``scan_en``.
     - bench runs from random start states; the four-state reset simulation
       and gate simulation are not run yet
   * - DR-3
     - The buffer swap ignored color, a second image overwrote a waiting one,
       and never-written macros were read.
     - serious
     - Color and complete flags per buffer, ``tgt_tready`` low while a
       complete image waits, swap only on a color match, else the front image
       if it matches, else target 0.
     - bench ``targets``
   * - DR-4
     - A core reset in mid measure pass wrote rows to the wrong addresses and
       left stale rows for the next seed pass.
     - serious
     - Beats are dropped after a core reset until a pass start. A store-valid
       flag makes every pass a first subframe until a measure pass completes.
     - bench ``reset_core_measure``, ``reset_core_iteration``
   * - DR-5
     - A core reset alone lost the configuration, and a dropped-beat counter
       in the core reset could not count.
     - moderate
     - The core asks for the configuration again after a reset. The counter
       runs on the APB reset synchronized into ``clk``.
     - bench ``reset_core_measure``
   * - DR-6
     - Slices 0 and 2 see the same beat count and parameters, so one netlist
       cannot place a window edge at column 10.
     - serious
     - Every slice has ``slice_index[1:0]``, tied in the top, in both
       revisions.
     - bench ``noise_window`` (revision B)
   * - DR-7
     - A gate enabled only by a held beat never captured the first beat after
       reset or after a pass gap.
     - serious
     - The enable includes the entering beat. Valid flags are not gated.
     - bench ``workload`` (first beat of every pass), ``protocol``, ``targets``
   * - DR-8
     - A field's first seed pass is marked only by its own first beat, too late
       for a parameter write.
     - moderate
     - The slices keep the initial gain and each color's window and choose them
       per beat from ``in_tag``.
     - bench ``colors``
   * - DR-9
     - Two CORDIC iterations in one stage need about 740 ps at SS.
     - serious
     - One iteration a stage. The path is 13 + 2N cycles and a fixed delay
       makes up the 48.
     - placed slice timing at SS; bench latency figures
   * - DR-10
     - The first slice outline reached 54% only with halos under 0.8 um.
     - moderate
     - 2 um halos and a slice of about 116 x 176 um.
     - the target check on the placed slice
   * - R2-1
     - The seed pass of a field's first subframe measures no real replay
       field, so a gain computed from its intensity sum is 0 or meaningless.
     - serious
     - No gain is computed after a seed pass. Iteration 1 runs with the gain
       of the seed pass (``INIT_GAIN`` in a first subframe).
     - bench ``workload``, ``colors``
   * - R2-2
     - After a core reset a pass start could not be told from mid-pass, so the
       sequencer either dropped a whole seed pass or took beat 5,000 as row 0.
     - serious
     - Gaps inside a pass are under 128 cycles. A pass starts after 128 idle
       cycles, on a pass index change, or after 16,384 beats. After a reset
       the first pass is taken only at such a start.
     - bench ``reset_core_iteration``, ``protocol``
   * - R2-3
     - A core reset in mid image load joined parts of two images, or marked a
       part-written image complete.
     - serious
     - An image is complete only if ``tgt_tlast`` comes with its 8,192nd
       beat. Otherwise it is discarded, ``IMAGE_ERR`` is set, and loading
       starts again after the next ``tgt_tlast``.
     - bench ``targets``, ``reset_core_measure``
   * - R2-4
     - A waiting image of a color that is no longer shown held ``tgt_tready``
       low for ever.
     - serious
     - A waiting image is discarded at its third mismatched field start in a
       row, ``IMAGE_DROPPED`` is set and ``tgt_tready`` rises.
     - bench ``targets``
   * - R2-5
     - The asynchronous assertion of a reset reached synchronous-reset flops
       and gate enables untimed.
     - serious
     - Both edges of each reset pass a two-stage synchronizer without
       asynchronous clear. All synchronous resets and gate enables come from
       the last stage, and the minimum reset lengths include those cycles.
     - bench ``reset_both``; the sign-off crossings check on the final
       netlist (not run yet, since the design is not routed)
