Window pipeline model against the RTL
=====================================

The pipeline model of the sequence window described a read stage in which a
delivery read the head's word after ``E(g)`` had moved and then waited for
its lane. ``seq_window`` has no such stage. It keeps a head cache that is
filled before the step, a two-cycle check stage that compares again after a
step of its group, a two-cycle search for the reference, and a scrub
sequencer, and ``delivery`` grants steps, bypasses and scrub steps against
its lane and engine counters. The model was rewritten from these two
modules, register by register, for one group on one engine with two lanes
of two pages. ``make model`` also claimed to install rumur but did not, and
it ran the verifiers with deadlock detection off. The Makefile now installs
the Debian package when ``rumur`` is missing and runs both verifiers with
the stuttering check, and each model has a rule for its drained state.

The run was ``make model BUILD=/var/cache/brx-h-model`` on 4 threads, on
the working tree of commit 974a301 with the new models. It took 4 min 53 s
in all, and both verifiers ended with their own lines::

    window_messages:  No error found.
                      2292785 states, 14384986 rules fired in 82s.
    window_pipeline:  No error found.
                      3204568 states, 35121603 rules fired in 194s.

.. list-table::
   :header-rows: 1

   * - Model
     - Before: states, time
     - After: states, time
   * - window_messages
     - 2,292,774, 69 s, deadlock detection off
     - 2,292,785, 82 s, stuttering check and liveness
   * - window_pipeline (read stage of the plan)
     - 1,358,388, 172 s, deadlock detection off
     - replaced
   * - window_pipeline (RTL)
     - first version, design spacings: past 6.8 million states at 300 s,
       cut off
     - 3,204,568, 194 s, stuttering check

The first version of the RTL model, at the design's spacings of 7 and 6
cycles with every arrival offset, had not finished after 300 s. It was cut
down to spacings of 4 and 3 cycles, arrival offsets 0, 1, 2 and 7, at most
three stored cells and two credit levels. Its liveness property was
replaced by the stuttering check with one fixed input after traffic stops,
because rumur had 3.2 million liveness constraints left after the search
and proves them on one thread.

The model found no counterexample in the RTL, so no new testbench case
follows from this run. Three faults put into copies of the model were
found: a check stage that discards only beyond-window cells (deadlock after
61,845 states), no repeated compare after a step (slot invariant), and a
bypass that ignores the head state (slot invariant). The ownership check,
the order checks at the engine, the beyond and idle-group invariants and
the message model's new deadlock check have not been seen to fail. Still
unchecked: a second group, the design's spacings, arrival offsets 3 to 6,
two arrivals in one cycle, the core reset, livelock during the drain, and
the timer, credit and frame detail listed under Left out in the Protocol
models chapter.
