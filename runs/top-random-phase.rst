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

Pass-start decision split from its fan-out
------------------------------------------

Run top-a-4 placed the top with the pass-start decision reduced to a few
gates behind the port. Setup at SS after placement is -17.2 ps, inside the
46 ps limit, and no path from ``west_tag`` into the random-phase state or the
sequencer's registers fails any more.

The placed paths of top-a-3 showed about 250 ps of wire between the west edge
and the first gate, so little time was left for logic behind the port. A
first change that deferred only the 32-bit state moved the worst path to the
beat counter at -127.8 ps. Synthesis maps for a delay target with every input
arriving at time zero, and it had folded the port's index compare into the
counter's carry chain:

::

    -127.8   12     west_tag[1]      beat_number[13]_reg/D

The decision now combines its registered terms first (the idle, full and
running flags and the previous index), so the port passes the 5-bit index
compare and two gates. A beat that continues a running pass always carries the
index of the previous beat, so the last beat's flags (measure pass, store
valid, index of the finished pass) and the expected next index are taken from
the registered index. A seed pass starts without the compare, because for
index 0 the index changes exactly when the previous index is not 0.

The port now drives flags only: start and continue for the beat counter, load
and step for the random-phase state. The counter and the state take each update
one cycle later. The beat number and the lane phases are formed from these
flags and registers while the beat is in the west input register, in the same
cycle as before. The seed is held for that cycle, so a seed change next to a
pass start gives the same phases as before. The beat-number compare is a kept
net, so synthesis cannot fold the port compare into it again.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top-a-3
     - -91.0
     - -6,732.2
     - ``u_random.stepped``, ``pass_done_index``
   * - top-a-4
     - -17.2
     - -30.9
     - ``u_buffers.complete[1]``

Three endpoints still fail, all in the target buffers. They start at the
color bits and the index bits of ``west_tag``, and cross the color compare and
the swap decision in ``sfs_target_buffers``, which reads the field color
straight from the port:

::

    -17.2    12     west_tag[6]      u_buffers.complete[1]_reg/D
     -7.2    11     west_tag[6]      u_buffers.mismatch_count[1]_reg/D
     -6.5    10     west_tag[4]      u_buffers.mismatch_count[0]_reg/D
     -0.0    10     west_tag[3]      seq_err_reg/D

The divider paths of the gain unit (29 to 30 levels, register to register)
move between -21.3 ps and +3.4 ps from one placement to the next and sit close
to the limit as well. The slice 1 ``in_phase`` input keeps 121 ps of slack
with the lane select after the flops.

The testbench passes all ten runs in both revisions (363,184 cycles, latency
48 to 48). The three changed modules were also simulated against the
previous RTL outside the repository, cycle by cycle, on 18 million cycles of
random west traffic with resets, seed changes, full passes and index errors,
and every signal that they drive matched. Mutants of the top (revision A)
killed 26 of 30, and 18 of 20 in control. One survivor is in the sequencer
(``pass_running`` stuck at 1 in the out-of-order test), so no test notices a
``STATUS.SEQ_ERR`` raised by the first pass after a reset. The top was placed
in revision A only. Clock tree, routing and hold have not been run.

Target buffers and gain unit restructured
-----------------------------------------

Run top-a-5 placed the top with the swap decision of the target buffers and
the arithmetic of the gain unit restructured. No path into the target buffers
or out of ``west_tag`` is among the 20 worst any more, and the gain unit's
worst path keeps +5.9 ps. Setup at SS after placement is -19.9 ps on a single
endpoint, an output register of the east port, which lies outside both
changed modules:

::

    -19.9    3      east_data[36]_reg/QN     east_data[36]
      2.0    4      east_data[43]_reg/QN     east_data[43]
      5.9   26      u_gain.scale_remainder[32]_reg/QN   u_gain.scale_quotient[0]_reg/D
      7.0   25      u_gain.tsum_q[0]_reg/QN             u_gain.quotient_pair[0]_reg/D

In top-a-4 the target buffers compared both buffer colors with the field
color from the port and then formed the swap, the complete flags and the
mismatch count behind that compare, so the port passed 10 to 12 levels. The
buffers now form, from registers only, a swap flag and a use flag for each of
the three colors, and the next complete flags and mismatch count for each
outcome (no field start, swap, no swap). These terms are kept nets. The field
color selects one swap flag and one use flag, and the field start and the
swap flag then select among the precomputed values.

The gain unit had three long carry chains with a select behind each. The
four slice sums are now compressed in carry-save form in the IDLE cycle,
which also adds the low halves, and ADD adds the high halves. Both dividers
are non-restoring, so the sign of the previous remainder picks add or
subtract ahead of the chain and the new remainder goes straight to its
register. The scale needs 16 steps in the 32 cycles of the run, so each step
takes two cycles, the low 17 bits in the even cycle and the high 17 bits in
the odd one. The root subtracts the root from its remainder for either borrow
in the odd cycle before each step, and the step picks one by its two new
quotient bits. ``GAIN``, ``SCALE`` and ``ISUM`` keep their values and the
cycles in which they are written.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
     - WNS before repair (ps)
   * - top-a-4
     - -17.2
     - -30.9
     - ``u_buffers.complete[1]``
     - -233.4
   * - top-a-5
     - -19.9
     - -19.9
     - ``east_data[36]``
     - -204.7

The WNS did not improve, because the east output registers took the worst
slack in this placement (+0.7 ps in top-a-4). Their paths have three to five
buffers between the register and the pin against the 417 ps output delay.
The gain unit's chains still map to 25 and 26 levels. Synthesis maps every
cone to the 700 ps delay target and placement repairs setup to a margin of 0,
so a shorter cone is rippled out to the target again and most repaired paths
end a few picoseconds above 0.

The testbench passes all ten runs in both revisions (363,184 cycles, latency
48 to 48). The two changed modules were also simulated against the previous
RTL outside the repository, cycle by cycle, on 62 million cycles of random
inputs with resets. Every output matched, except ``tsum_in_use`` in the first
cycles after power-up of one run, while it read a pixel-sum register that had
never been written and that has no reset in either version. Mutants of the
top (revision A) killed 27 of 30, and 18 of 20 in control, and no survivor
lies in the two changed modules. The top was placed in revision A only, with
the slice views as they stood. Clock tree, routing and hold have not been
run.

West lanes registered, and reverted
-----------------------------------

``in_phase`` of slices 0 and 1 came straight from the lane mux, whose select
is ``load_q`` and ``advance_q``, while the slice budgets assumed a top
register over 20 to 40 um. The two tops' only setup misses of sign-off were
on these pins (top-a-32: -2.9 ps into ``u_slice1/in_phase[3]``, top-b-21:
-19.7 ps into ``u_slice0/in_phase[5]``, both from ``u_random.advance_q_reg``).
Commit d9848cb formed lanes 0 and 1 a cycle ahead, from the port's flags and
the state, and registered them, with the values unchanged cycle for cycle (a
yosys ``equiv_make``/``equiv_simple``/``equiv_induct`` proof of
``beat_phase`` between the two versions passed, and failed with
``seed_first_q`` put in place of ``seed_first``).

Run top-a-34 placed revision A with it. Setup at SS after placement read
-65.8 ps, past the 46 ps target, on the port path into the new registers:

::

    -65.8    8      west_tag[2]      u_random.west_phase_q[6]_reg/D
    -36.5    8      west_tag[2]      u_random.advance_q_reg/D
    -31.0    8      west_tag[2]      u_random.load_q_reg/D

The port's pass-start decision now drove twelve more registers through a
mux and a ``BUFx10``, and the placer put them beside ``u_random`` at
x = 330 um, about 100 um east of the decision's gates, because 24 of their 25
input nets come from there. This is the fan-out that the decision was split
from above, so commit 77cdef7 reverted the change, and commit bec933c gives
``in_phase`` the budget of the path it has instead: 700 ps from the mean
clock arrival, against an estimate of 680 ps for the mux and about 310 um of
wire (constraints document, Slice budgets). The placement was not carried
further.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top-a-34
     - -65.8
     - -846.4
     - ``u_random.west_phase_q[6]``
