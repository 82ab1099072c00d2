Density cap in the slice pin channels
=====================================

Cause
-----

The placed slices of both revisions show the two 6 um pin channels (10 um
between macro edges less both halos) filled edge to edge, while the west
strip is at about 50%. The channels carry 2 x 267 macro pins per row, so a
full channel is a routing risk at the macro pins, which global routing has
not yet judged.

Experiment
----------

A partial placement blockage at 60% density was put over each channel
(``channel_density 60``, an ``odb::dbBlockage`` with ``setMaxDensity``).
Global placement honoured it but moved memory-interface logic away from the
pins, and the slack before repair fell::

  summary: stage        global placement
  summary: wns_ps       -82.4
  summary: tns_ps       -1206.0

Both runs then sat in the first ``detailed_placement`` after
``repair_design`` for more than six minutes at one core, where the uncapped
run takes seconds, so they were stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel cap
     - Revision B WNS before repair (ps)
     - Revision B after detailed placement
   * - slice-b-3
     - none
     - -11.6
     - +1.0 ps, TNS 0
   * - slice-b-4
     - 60%
     - -82.4
     - stopped in detailed placement

Outcome
-------

The cap is off (``channel_density 100``) and the floorplan script keeps the
code path for it. Whether the channels route is left to global routing, where
a cap, a wider channel or keep-outs over the macro pin rows can be judged on
congestion rather than on density alone.
