Top: random-phase step behind the west port
===========================================

Run top-a-2 missed setup at SS by 112.8 ps after placement. Every one of the
worst paths started at a ``west_tag`` bit, with its 370 ps input delay, and
ended on ``u_random.stepped``:

::

    -112.8   15     west_tag[2]      u_random.stepped[6]_reg/D
    -112.7   15     west_tag[2]      u_random.stepped[11]_reg/D

The generator chose between the seed and the running state from the port's
pass-start decision and then stepped the chosen value through three XOR
levels before the register. The step was moved in front of the choice: both
candidates (the seed stepped twice, and the running state stepped once) are
now formed from registers, and the port only selects between them.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top-a-2
     - -112.8
     - -6,531.9
     - ``u_random.stepped``
   * - top-a-3
     - -91.0
     - -6,732.2
     - ``u_random.stepped``, ``pass_done_index``

The change gained 22 ps but did not close the top. The remaining paths still
start at ``west_tag[4]`` and cross 14 to 16 levels: the input buffer, the
pass-start decision (index compare, idle and full flags), the enable of the
32-bit state and of the sequencer's registers, and their fan-out buffers. The
next change is to register the decision's inputs that do not depend on the
port and to split the pass-start decision from its fan-out, so that the port
drives a few flip-flops only. It has not been made yet.
