Protocol models
===============

The sequence window and the page ownership between the lanes, the window and
the engines are checked with two Murphi models. The message model
(``models/window_messages.m``) was written from the plan before the window
RTL and treats every transfer between a lane, the window and an engine as
one atomic step, in any order. The pipeline model
(``models/window_pipeline.m``) steps the window as ``seq_window`` and
``delivery`` build it, one core cycle at a time. Both are checked by
``make model``, which installs the Debian package ``rumur`` when it is
missing, translates each model to C with rumur, compiles it with
``cc -O2 -mcx16`` and runs it for at most five minutes. A verifier that finds
an error, runs out of time or crashes fails the target.

Message model
-------------

A lane stores a cell in a free page and posts an arrival notice. The window
takes one notice at a time from either lane and applies the table of the
section Sequence window: bypass, store, duplicate, beyond the window, late,
or disabled. Delivery sends a read command for a stored head. A loss step is
allowed whenever the group waits, which stands for a timeout that has
expired on the reference cell. A lane serves one command at a time. A discard
returns its page to the free list at once, and a read puts the cell on the
lane's read bus, from which the engine takes it before the page is freed.
Software enables and disables the group, and a disable scrubs the window and
sends a close mark to the engine. A core reset returns every part of the
model to its start state.

Every step that a state does not expect is an error: a command for a page
that is not stored, a read command while the lane's read bus is busy, and a
cell, loss mark or close that reaches the engine out of turn.

Pipeline model
--------------

The pipeline model (``models/window_pipeline.m``) follows ``seq_window``
and ``delivery`` register by register for one group on one engine, with
the timer scan of ``timebase`` reduced to an input. One rule is one core
cycle. Its inputs are an arrival on one lane, a write of the enable bit,
an expiry found by the timer scan, whether the scan's word shows the group,
and whether the engine has credit. Every signal of the cycle is worked out
from the registers first, and the registers are then written in the RTL's
order of assignment, the later assignment winning. The model holds these
tables and stages.

.. list-table::
   :header-rows: 1

   * - Table or stage
     - Contents
   * - arrival capture and held registers
     - one notice per lane each, offered to the window round-robin, the
       held notice ahead of the captured one
   * - check stage
     - the arrival in its compare and update cycles, its registered outcome,
       the wait for its lane when it is discarded and the repeated compare
       after a step of its group
   * - shared slot word
     - the user of the word in each cycle: a compare, a head evaluation, a
       search or the timer scan
   * - slot valid bits and window RAM
     - one valid bit and one word (lane, page) per slot; a word is
       undefined while its bit is clear
   * - head cache
     - head state (empty, unknown, fetch, ready) and the cached lane and page
   * - reference and beyond registers
     - reference state, beyond-window flag and SID, reference slot, expiry
   * - search and scrub
     - the two search cycles with their found flags, and the scrub sequencer
       with its slot and discard
   * - window RAM port
     - the request flops, the read and its return two cycles later, with the
       kind and slot of each read
   * - step registers
     - the step granted in the previous cycle, its slot and whether it was a
       cell
   * - delivery
     - the lane spacing counters, the engine spacing counter and the
       registered cell and mark open flags

Commands and marks are checked when delivery issues them. A cell and a mark
reach the crossbar five cycles after their issue, so the issue order is the
order at the engine, and a mark or cell issued within the engine spacing of
an earlier cell is an error because its words would meet on the engine
input. A discard frees its page at issue. A read frees its page at issue
too, which lets the lane reuse a page earlier than the real lane can, so a
stale reference that the window keeps is caught even when it would only be
used later.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - lanes
     - 4
     - 2
     - 2
   * - pages per lane
     - 256
     - 2
     - 2, at most 3 cells stored in all
   * - groups, engines
     - 16, 2
     - 1, 1
     - 1, 1
   * - SID modulus
     - 4096
     - 8
     - 8
   * - window
     - 128
     - 2
     - 2
   * - late from offset
     - 2048
     - 4
     - 4
   * - SID offsets of an arrival
     - any
     - any
     - 0, 1, 2 and 7
   * - lane spacing, engine spacing (cycles)
     - 7, 6
     - one command or read per lane
     - 4, 3
   * - arrivals in one cycle
     - up to 4
     - one step
     - at most 1

Two lanes are the fewest in which two notices wait for the round-robin and a
bypass meets a stored head of the other lane. Two pages per lane let a lane
hold a cell in the window while it sends another. A modulus of 8 with a
window of 2 and a late limit of 4 keeps the design's order (window below the
late limit, late limit at half the modulus), gives the head and one further
slot, and gives SIDs that share a slot (s and s + 2). The window of 2 has one
16-slot block, so the block pick of the search is not exercised.

The pipeline model keeps the latencies of the window's own pipeline (the
compare and update cycles, the step's clear in the next cycle, and the
window RAM's request, read and return over three cycles) and scales the
lane and engine spacings down to 4 and 3 cycles. At the design's 7 and 6
cycles, with every arrival offset and the third credit level, the search had
passed 6.8 million states after 300 s without finishing. With the spacings
scaled the search covers 3.2 million states in 194 s. The spacings set how
long a command waits for its lane or engine. Scaled, a wait is still as long
as the window's own three-cycle read, so a head fetch, a search or a scrub
read can still fall inside it, but an interleaving that needs a longer wait
is not checked.

Lanes and pages are declared symmetric. The message model shifts every SID
of the group after each step so that ``E(g)`` is zero. The pipeline model
shifts by multiples of the window only, so that no slot index changes, which
leaves ``E(g)`` at 0 or 1. Both flip the epochs so that the engine's is
zero. These are symmetries of the protocol and change no result.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - page ownership
     - a stored page is referred to by exactly one of: capture or held
       register (or the message model's notice), check stage, valid slot
       (leaving out a slot whose clear is written in this cycle), command or
       read in flight, and a free page by none; a command for a free page is
       an error; the cached head and the scrub's discard name a stored page
   * - data
     - the page that a read command names holds the SID that the window
       delivers; the cached head is the word of the head slot; a head read or
       scrub that returns a slot without a cell is an error; a valid slot
       holds a SID that maps to it and lies within the window
   * - order
     - the cells and loss marks of the group leave in SID order with no gap,
       no cell of a closed frame leaves after its close, and no cell or mark
       meets an earlier cell on the engine input
   * - window state
     - the beyond SID is never passed; a disabled group that has finished
       its scrub holds no cell; ``E(g)`` is never stepped and loaded in one
       cycle; a held notice is never overwritten
   * - deadlock freedom
     - the verifier's stuttering check: once traffic stops, every state that
       is not drained has a step that changes it; the message model also
       proves that a drained state is reachable from every state
       (``liveness``)

Traffic stops through a rule that ends new cells, disables and resets for the
rest of the run. A drained state (every page free, no scrub, no pending mark,
and in the pipeline model no arrival or check in progress) has its own rule,
which toggles a bit that nothing reads, so the stuttering check does not
report it. In the pipeline model every input after the stop is fixed to
the one that lets the pipeline drain: the engine has credit, the scan shows
the group and a reference expires at once. Each state then has one
successor, and a pipeline that waits forever maps onto itself and is
reported as a deadlock. A livelock, in which the drain goes round a loop of
different states, is not caught by this check. The liveness property was
dropped from the pipeline model because rumur proves it on one thread and
had 3.2 million constraints left after the search.

Results
-------

From ``make model BUILD=/var/cache/brx-h-model`` (4 threads) on the working
tree of commit 974a301 with the present models, both passing:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Time
   * - window_messages
     - 2,292,785
     - 14,384,986
     - 141 bits
     - 82 s
   * - window_pipeline
     - 3,204,568
     - 35,121,603
     - 226 bits
     - 194 s

The pipeline model found no counterexample in the RTL's window. Three
copies of it with a fault put in fail as they should: a check stage that
discards only beyond-window cells fails the deadlock check after 61,845
states, a compare that is not done again after a step of its group fails the
slot check, and a bypass that does not wait for the head to be seen empty
fails the slot check. The ownership check, the order checks at the engine
and the beyond and idle-group invariants of the pipeline model have not yet
been seen to fail. The message model's own new deadlock check has not been
seen to fail either.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Failing trace
     - Fix
   * - M1
     - messages
     - ``E`` = 0, SID 0 on lane 0 is bypassed and its read command is
       queued. SID 3 arrives beyond the window, so the group waits. The loss
       step for SID 1 sends its mark, which reaches the engine before cell 0.
     - A loss step waits until no read for the group's engine is queued or
       in flight.
   * - M2
     - messages
     - The head SID 0 is stored from lane 0 while lane 0 serves a discard.
       A duplicate SID 0 arrives on lane 1 with lane 1 and the engine free.
       The group does not wait, because its head is present, so the bypass
       row applies and the duplicate is read. ``E`` moves to 1 and slot 0
       still holds SID 0, which would later be read as SID 2.
     - The bypass needs the group to have no backlog: no stored cell (the
       head included), no beyond-window wait and no delivery in the read
       stage.
   * - M3
     - messages
     - SID 2 is bypassed and its read is queued at lane 0. The group is
       disabled, the scrub finds no stored cell and the close mark reaches
       the engine before cell 2, which then opens a new frame.
     - The close waits until no read for the engine is queued or in flight.

P1 and P2 were found by an earlier pipeline model of the plan, in which a
delivery read the head's word after ``E(g)`` had moved and waited with it
in a read stage. The RTL has no such stage. It reads the head's word into
the head cache before the step, holds a group's steps back while its check
stage updates it, and gives a bypass only to a head that has been seen
empty. The present model, which steps that pipeline, finds neither case
and no other.

Each case is a testbench run that forces the collision and checks the stream
and the counters:

- M1: a frame ends with SID 10, SID 11 is dropped at the lane (HEC error) and
  SID 12 waits; SID 10 arrives in the cycles around the timeout of SID 12,
  swept over ±16 cycles. The frame ending with SID 10 leaves without the lost
  flag, the next frame carries it, ``GROUP_LOST`` counts one.
- M2: lane 0 gets a command for another group's cell while the head SID n of
  group g is stored from lane 0, and a copy of SID n arrives on lane 1 in the
  next cycles. SID n leaves once, ``GROUP_DUPLICATES`` counts one, the
  following SIDs leave with their own data and ``LANE_PAGES`` returns to 256.
- M3: ``GROUP_ENABLE`` bit g is cleared in each of the 12 cycles after a read
  command for group g. The delivered cell leaves inside the frame that is
  closed with ``tuser`` = 3'b100, never in a new frame after re-enabling.

The bench cases for P1 and P2 (a head that waits for its lane behind a
duplicate's discard, and an arrival of SID n + 1 on the other lane in the
cycles after) stay in the ``collisions`` run, because the RTL's cached head
and held-back rule are what they test.

Decisions
---------

Writing the models forced these choices, and the pipeline model checks them
as the RTL builds them.

- The arrival path offers one notice per cycle, round-robin over the lanes,
  a held notice ahead of a new one.
- A bypass is given only to an arrival with ``d = 0`` whose head has been
  evaluated empty, or to the first arrival after an enable, and only while
  the check stage is empty. It yields to every step that could be granted
  with it on its lane or engine, and to a scrub step.
- The compare and the update of an arrival take two cycles. A compare that
  sees a step of its group in the second cycle is done again, and the
  group's steps are held back while its update is pending.
- A store waits for a cycle in which no slot clear is written and the word
  is not used for a head evaluation, so the one slot write of a cycle is
  never lost.
- A stored arrival sets its valid bit in its update cycle and writes its
  window RAM word in the next, and a read of that slot can reach the RAM
  only after the write.
- The head's word is read into the head cache before the step. A step
  clears its slot in the next cycle, while the group's head is unknown.
- A discard keeps its lane free of every other command until it is sent.
- A loss step needs an expired reference and a head seen empty, and a loss
  or close mark is sent only when the engine's input is clear of the last
  cell, six cycles after it.
- The beyond-window register keeps the furthest SID, by offset from
  ``E(g)``, and is cleared when ``E(g)`` passes it by delivery, by loss or by
  a bypass of it.
- A write of 1 to the enable bit during a scrub has no effect, and the scrub
  sends its close mark before its first discard.
- A discard command frees its page at once, and a read frees it after the
  last word.

Left out
--------

- A second group. The cases left unchecked are two groups sharing an engine,
  a lane's command port or the shared slot word, a disable of one group
  while another delivers, the step and evaluation round-robins, and the page
  limit of each engine.
- Time. The reference cell, its coarse arrival time, the timer scan's
  one group per cycle and ``TIMEOUT`` are replaced by an expiry that may be
  found in any cycle while the reference is valid, so the choice of
  reference time, the 2,048 us wrap of the stored time and the length of a
  wait are not checked.
- Credit. The engine's 19 credits are replaced by an input that either
  allows the next cell and mark or allows neither, so a cell held back while
  a mark still has credit is not checked.
- Frames. The engine checks order only, so the frame that a loss mark falls
  on, the end-of-frame hold, the engine buffer space and stream back-pressure
  are not modelled.
- The lane's side. Parsing, the elastic buffer, the lane's read latency and
  lane resets are absent. Each lane posts a notice only when its capture and
  held registers are empty, which the rate of one cell per 106 core cycles
  gives, and at most one lane posts in a cycle, so an overrun of the held
  register and two notices captured in one cycle are not checked.
- In the pipeline model, the design's lane and engine spacings (scaled to 4
  and 3 cycles), arrivals at offsets 3 to 6 (offset 3 is beyond the window
  as 2 is, and 4 to 6 are late as 7 is), more than three stored cells, the
  core reset, livelock during the drain, and a drain under any input other
  than the favourable one.
- Fairness. Neither model asks that every path drains, so a discard that
  waits behind a long run of reads to its lane is not caught.
