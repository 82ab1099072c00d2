Slice: the budget of in_phase
=============================

The slice budgets counted every lane input from a top register 20 to 40 um
away (160 ps). ``in_phase`` of slices 0 and 1 comes from the random-phase
lane mux in the spine, about 310 um from their pins, and the constraints
document's method gives that path 680 ps. Commit bec933c set 700 ps.

Run slice-a-route-5 built revision A's slice from a clean build with it, to
its final layout. The routed ECO closed setup (WNS +11.5 ps) but left hold at
FF at -8.1 ps on the phase pins:

::

    u_align.phase_s0[0]_reg/D   required 217.01   arrival 208.59   slack -8.41 (FF)
    u_align.phase_s0[5]_reg/D   required 1186.68  arrival 1175.55  slack 11.12 (SS, setup)

At SS the capture leaf of ``phase_s0`` (``u_gate_input``, behind the port
leaves' delay buffers ``delaybuf_1`` to ``delaybuf_3``) stands 64 ps before
the mean clock arrival from which the budget counts, and at FF 29 ps after
it. Two hold buffers (``BUFx2``, 59 ps at SS) already stood on the path, and
setup had 11 ps left, so the hold repair could not add the 8.4 ps that FF
needed. The earlier budget of 160 ps left those paths 550 ps more setup.

Commit 95010a7 sets the budget to the estimate, 680 ps, which leaves about
31 ps of setup for the hold repair. Run slice-a-route-5 was not signed off.

Run slice-a-route-6, at 680 ps, was stopped after its routed ECO, which read
setup +4.4 ps and hold -5.6 ps, again on the phase pins at FF:

::

    u_align.phase_s0[4]_reg/D   required 225.80   arrival 219.75   slack -6.06 (FF)
    u_align.phase_s0[3]_reg/D   required 221.94   arrival 219.75   slack -2.18 (FF)

The capture clock arrives 210.5 ps against the mean's 177.0 ps, so the leaf
stands 33.5 ps late at FF whatever the setup budget, and the repair stops at
the setup margin. Commit 6b35d2e gives ``in_phase`` a hold budget of 10 ps:
the top holds the pins for 10 ps after the mean clock arrival, which its own
hold repair delivers through the slice views' hold arcs, since those carry
the slice's requirement and not the budget.

.. list-table::
   :header-rows: 1

   * - Run
     - in_phase budget, setup
     - Setup WNS, routed (ps)
     - Hold WNS at FF, routed (ps)
   * - slice-a-route-4
     - 160 ps
     - +12.6
     - +6.1
   * - slice-a-route-5
     - 700 ps
     - +11.5
     - -8.4
   * - slice-a-route-6
     - 680 ps
     - +4.4
     - -6.1
