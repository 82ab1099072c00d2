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

.. list-table::
   :header-rows: 1

   * - Run
     - in_phase budget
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
