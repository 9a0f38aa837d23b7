Design review
=============

The plan was reviewed against the requirements before design work began.
Rows R1 to R11 are the faults that the review showed, each with a failing
case. Rows S1 to S5 are further faults of the plan, fixed in the
specification. Rows M1 to M3, P1 and P2 are the counterexamples that the
protocol models found while the specification was written, row A1 is a
fault that a bench run found in the RTL, row A2 one that gate-level
simulation found, and row A3 one that a crossing analysis of the RTL
found. Bench runs are those listed under
Verification in the specification, and checks are the project's own scripts
listed there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame whose payload ends in the first word of its last cell, or in
       the cell before it (a 100-byte frame), cannot be cut by holding one
       word per cell, because its length and CRC are in word 5.
     - high
     - The engine holds each end-of-frame cell until its trailer is checked
       and the last word of each other cell. The latency budget counts the
       wait (see Latency in the specification).
     - bench run ``lengths``, ``make check-latency``
   * - R2
     - A bank read in the cycle that the parser must write that bank either
       breaks the fixed read latency or, with writes waiting, starves the
       parser for 1,536 cycles and overflows the elastic buffer after about
       510.
     - high
     - Reads have priority. Commands to one lane are at least seven cycles
       apart, the seventh kept for a write or descriptor access, and the
       parser holds two finished words.
     - bench run ``backlog``
   * - R3
     - Two groups of different engines with their heads in one lane get
       commands one cycle apart, and the fixed-latency routing splits a cell
       across engines.
     - medium
     - Delivery keeps busy state for each lane's read bus and each engine's
       input, and sends a command, bypass included, only when both and the
       engine's buffer space are free.
     - bench run ``backlog``
   * - R4
     - A group that loses SIDs 21, 23 and 25 stalls 3.3 ms when the timer
       restarts on each delivery, and about 60 good cells are then discarded
       beyond the window.
     - high
     - The timer runs from a waiting cell, kept while it waits (S2), so a
       run of losses costs one timeout. The window word holds a 6-bit
       arrival time.
     - bench run ``order``, message model
   * - R5
     - After a 5 ms stream stall or a gap of 200 dropped SIDs, every arrival
       is beyond the window, nothing waits, and the group stays dead until
       its SIDs wrap.
     - high
     - A beyond-window arrival is discarded and counted but makes the group
       wait, and the group steps on past it (S1).
     - bench runs ``order`` and ``backpressure``, message model
   * - R6
     - A core reset held during an AHB read keeps ``hreadyout`` low for the
       whole reset and then answers OKAY with a reset value, and a fabric
       reset during a lane-register read lets the stale acknowledge complete
       the next write.
     - high
     - ERROR while the core domain is in reset. A fabric reset clears the
       core half of the bridge (S4), and a toggled tag on each request and
       acknowledge refuses a stale one.
     - bench run ``resets``
   * - R7
     - A group disabled with cells waiting and enabled again finds its old
       entries, so a new cell either leaks the old page or is taken for a
       duplicate while stale data enters a new frame.
     - high
     - Disabling scrubs the group's slots with a discard for each valid
       entry, clears its timer, closes the open frame with the lost flag
       and discards arrivals. The group reads enabled only after the scrub.
     - bench run ``disable``, message model
   * - R8
     - Stream 0 held not-ready lets its groups take all pages of the four
       lanes, and stream 1's groups lose all their cells.
     - medium
     - Each lane counts pages per engine and refuses pages above
       ``PAGE_LIMIT`` (default 128 of 256). The 1 ms guarantee is stated per
       engine and lane, 54 Mb/s at the default.
     - bench run ``backpressure``
   * - R9
     - Bank ``A_DOUT`` at 7.3 to 7.6 ns, captured in the boundary band across
       1.3 to 1.4 mm of wire and the bank select, leaves about 0.15 ns,
       which the allowed skew removes.
     - high
     - ``A_DOUT`` is registered beside each bank's pin edge and the bank
       select follows that register, one cycle of the latency budget. SRAM
       input hold of 0.85 ns is met by padding or an early bank clock.
     - ``signoff run`` slack at both levels and corners, ``make
       check-flat``
   * - R10
     - 13,000 cells with scan flops and growth take 320,000 to 375,000 um2,
       which beside 656,000 um2 of SRAM in 1,020 x 1,660 um gives 58 to 61%,
       not 56%.
     - medium
     - The floorplan script sizes the partition and the top's strip from
       their synthesized cells with scan flops and growth at 56%, and solves
       the outline for a 2:1 die (see Floorplan in the specification). The
       outline is fixed at RTL freeze.
     - floorplan check on the placed partition (``make flow-ci``) and on
       the routed levels (``make check-outline``)
   * - R11
     - The two-port buffer has the pins of both ports on one edge, so the
       lane tree cannot stay south of the macro with the core side across
       it.
     - low
     - The buffer's pin edge faces south, and the lane-domain logic, both
       Gray pointers and their synchronizers sit in one region at that edge.
       The lane tree stays within 2.7 ns and 0.5 ns of skew.
     - ``make check-clocks``, ``make check-gray``
   * - S1
     - After a gap of 128 SIDs or more the window moved only until it
       covered the beyond-window SID, so the cells that arrived during the
       timeout were beyond the window again and the group discarded every
       cell for good.
     - high
     - The group steps on until ``E(g)`` is one past the latest
       beyond-window SID, so it recovers within one timeout.
     - bench run ``order`` (gap of 210 SIDs), message model
   * - S2
     - With the timer started from the delivered cell's arrival, a group
       with one cell every 212 us and odd SIDs 1,000 us late had each odd
       SID declared lost 112 us before it arrived.
     - high
     - The timer runs from a waiting cell (the nearest stored cell after the
       head, else the beyond-window state), which was sent after the missing
       one.
     - bench run ``order`` (low-rate case)
   * - S3
     - Window entries survived a core reset while the lanes rebuilt their
       free lists, so a later delivery or scrub freed pages a second time.
     - high
     - Valid bits in flip-flops, cleared by the core reset, so a reset
       empties every window without discard commands. The SRAM word holds
       lane, page and a 6-bit arrival time in 64 us units.
     - bench run ``resets`` (the same SIDs sent again after a core reset,
       pages back to 256 per lane)
   * - S4
     - A fabric reset cleared the core half of the register bridge
       asynchronously, so a request could be seen with its address or data
       already cleared and a wrong lane register written in the running
       core domain.
     - high
     - The other domain's reset is synchronized on both edges and used as a
       synchronous clear of the bridge's control, and the held address and
       data registers have no reset.
     - bench run ``resets`` (fabric reset cutting a write), crossing check of
       ``signoff run``
   * - S5
     - OAM cells (``PTI[2]`` set) were reassembled into the group's frame as
       data, which broke its length and CRC.
     - medium
     - OAM cells keep their place in the sequence. The descriptor's spare
       bit marks them, ``rd_oam`` carries it, and the engine counts and
       removes them.
     - bench run ``lengths`` (OAM cell in a frame)
   * - M1
     - A bypassed cell's read is still on its way to the engine when a
       beyond-window arrival makes the group wait and the next SID times
       out. The lost mark reaches the engine first and marks the wrong
       frame.
     - high
     - A lost or close mark reaches the engine only after the last word of
       every read commanded before it for that engine.
     - bench run ``collisions``, message model
   * - M2
     - A duplicate of a stored head arrives on another lane while the
       head's lane is busy. The duplicate is bypassed and read, ``E(g)``
       moves on, and the stale slot is later read as a SID 128 further on.
     - high
     - A cell is bypassed only when its head slot is known to be empty, so
       the copy is discarded as a duplicate.
     - bench run ``collisions``, message model
   * - M3
     - A group is disabled while a bypassed cell's read is on its way. The
       close mark reaches the engine first, and the cell opens a new frame.
     - high
     - The close mark follows the same rule as a lost mark (M1).
     - bench run ``collisions``, message model
   * - P1
     - A head whose command waits for its lane has already moved ``E(g)``,
       so the group waits on the next SID, which times out, and its lost
       mark overtakes the head.
     - high
     - ``E(g)`` moves only after the head's command has left, and a mark
       waits for every earlier read (M1).
     - bench run ``collisions``, pipeline model
   * - P2
     - While a head waits for its lane with ``E(g)`` already moved, the next
       SID arrives on a free lane, is bypassed and reaches the engine first.
     - high
     - As P1, so the next SID is stored behind the head.
     - bench run ``collisions``, pipeline model
   * - A1
     - The fabric reset is released inside the block two fabric edges after
       its pin, and the slave showed ``hreadyout`` high meanwhile. A transfer
       sampled on those edges went unseen and ended with OKAY, so a read
       returned zero and a write was lost.
     - high
     - ``hreadyout`` was held low while the fabric domain was in reset,
       which R12 found against AHB-Lite. Replaced by the fix of R12 and R15.
     - bench run ``resets`` (an access on each of the first four edges after
       a fabric reset), bench run ``ahb_reset``

   * - A2
     - With ``core_rst_n`` held low from power-up, registers with an
       asynchronous reset behind a clock gate that stays closed in reset
       (the window's valid bits, ``E(g)``, delivery's command registers and
       the microsecond count) were never reset in simulation when the
       reset synchronizer powered up low, so ``GROUP_STATE`` read a random
       SID and frames were lost.
     - medium
     - Those clock gates open while their domain is in reset, as the
       partition's already did.
     - gate-level simulation of ``signoff run`` with random power-up values
   * - A3
     - A lane reset asserted close to a ``core_clk`` edge at which the parser
       accepts a byte cleared the read side's queue and head asynchronously
       under the parser's registers, which only the core reset clears. They
       could settle to a mix of old and new inputs, so a cell was announced
       with its sixth payload word unwritten, or completed with a wrong last
       byte.
     - high
     - The read side is reset through a two-stage synchronizer of
       ``lane_rst_n`` in ``core_clk``, on both edges, cleared at once by
       ``core_rst_n``. The parser takes the read side's live level as a
       ``core_clk`` register and acts on it as a synchronous clear. The write
       side resets at once, and the lane reset's 60 ns minimum keeps it in
       reset until the read side has entered it.
     - crossing check of ``signoff run`` (the partition's reset entry for
       ``lane_rst_n`` names a synchronizer input), bench run ``resets`` (a
       lane reset at every byte position of a cell)

The budget read found these sound: the one-cycle CRC-32 step with its 8:1
group-context select (about 6 ns of 9.7), the pin counts on the partition
and top north edges, routing past the SRAMs in the side channels, and the
core insertion (about 4.3 ns to the farthest elastic-buffer clock pin).

The closure plan that followed the first full sign-off run had the same
review, in one read that hunted fixes that break another target in another
mode or corner. Rows R12 to R15 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The slave held ``ahb_hreadyout`` low in reset and for two fabric
       edges after ``fabric_rst_n`` rose. An AHB-Lite bus whose HREADY is
       shared stalls while the block's fabric reset is held, and on a bus
       whose master has its own HREADY an access on the first two edges
       after the release is lost.
     - high
     - The slave takes ``fabric_rst_n`` as HRESETn, released on a
       ``fabric_clk`` edge and timed as an input, drives ``ahb_hreadyout``
       high in reset and samples an address phase from the first edge after
       the release.
     - bench run ``ahb_reset`` (a master with its own HREADY,
       ``ahb_hreadyout`` high through a fabric reset, an access on each of
       the first three edges after the release)
   * - R13
     - The partitions sit on the core's south edge and the margin below has
       no rows, so the top's buffers of the lane ports were placed in the
       strip and each lane net ran about 3.3 mm (antenna ratio up to 1,868
       against 200).
     - high
     - A row of the floorplan under each partition, made after the halo
       cut and clear of the partition and the core ring, with its followpins
       joined to the grid; the lane ports' buffers are placed in it by
       region.
     - top sign-off antenna and electrical checks, the floorplan check's
       band row, the closure run record
   * - R14
     - With the core window at 3.2 to 3.9 ns, the mean of the top's port
       registers in ``shift`` is about 3.55 ns. A fabric tree at 2.2 ns with
       0.3 ns of skew puts its earliest port register 1.65 ns before the
       mean, over the 1.5 ns limit.
     - high
     - Every fabric port register at least M - 1.3 ns and at most 2.7 ns,
       M measured on the built core tree, with the delay ahead of the fabric
       tree sized from it, and the core's late edge at about 3.9 ns (see
       Clock trees in the specification).
     - top sign-off ``clocks`` in ``shift`` at every corner, ``check-clocks``
   * - R15
     - After the R12 change the bridge's core half leaves its synchronized
       reset up to about 50 ns after the fabric release, so a transfer on the
       first fabric edges meets a core half still in reset.
     - medium
     - A transfer taken before the core half runs waits in its data phase
       and then completes. The integration notes require HRESETn released
       on a ``fabric_clk`` edge within the AHB input budget.
     - bench run ``ahb_reset`` (an access on the first edge with the core
       edge just missing the release), top sign-off recovery and removal on
       ``fabric_rst_n``

The same read found these sound: lane-input hold at the 2.7 ns lane cap with
short wires from the band (about 0.2 ns plus the pin-to-D delay), the Gray
buses under tree shifts, SRAM input hold with 0.35 ns of partition skew,
lengthening the fabric tree, since the AHB budgets count from its mean and
the bridge's paths are latency-free, and padding the shift outputs, which
keep over 8 ns of setup in ``func``.

The corrected core tree budget after release 1.2 (Clock trees in the
specification) had the same review, in one read against the requirements,
the plan and the release 1.2 figures that hunted fixes that break another
target in another mode or corner, budgets that do not add up, and steps that
cannot work on a routed database. Rows R16 to R21 are its findings. No
requirement was eased and the clock check's definition is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The clock check counts skew from the earliest early arrival to the
       latest late one with 5% derates, which is the nominal spread plus
       0.05 (N_max + N_min). The earlier flat window of 0.6 ns at a 3.5 to
       3.9 ns late edge reads about 0.95 ns, so a tree built to it could not
       meet 0.8 ns (release 1.2: 0.709 + 0.353 = 1.062 ns).
     - high
     - Every sink within [N_max - 0.40, N_max] nominal with N_max at most
       3.7 ns (figure at most 0.75 ns), the partition alone at most
       0.25 ns, the top's own sinks at most 0.30 ns.
     - ``make check-clocks`` flat at both corners on the release run; the
       tree stage's nominal edges in ``4_cts_balance.txt``
   * - R17
     - A late cloned gate driven by ``sg13g2_buf_8`` has no other buffer of
       its footprint, and the only swaps from ``sg13g2_buf_4`` add 0.12 or
       0.20 ns, so a swap on the routed top cannot pull a gate in.
     - high
     - The copies' tap and driver (``CLOCK_CLONE_DRIVER``) are set in the
       tree stage, before any routing, and judged again at global route.
     - the tree stage's log (gates copied) and ``5_1_grt_clock.txt``; flat
       check on the routed top
   * - R18
     - A partition's register mean lies 0.20 ns ahead after extraction, one
       like-pin swap moves 0.08 ns, and a stopping rule of 0.05 ns is never
       met, so a trim loop on the routed top reroutes 86,000 cells each
       round without end.
     - high
     - The trim is made at global route, with routing after it. A trim on
       the routed top is to be a check with a bounded number of rounds that
       fails and records its best figure. It is not in the flow, and the
       parser mend rebuild met the flat skew without it (0.753 ns).
     - the global-route stage's log and ``5_1_grt_clock.txt``; the trial
       record
   * - R19
     - A trim moves a partition's clock one step later (0.045 ns at fast
       with derate), and a top-to-partition path at the top's worst hold,
       +0.037 ns, goes to -0.008 ns. A stage after the last hold repair
       that reads only slow arrivals first shows it at sign-off.
     - high
     - Every trim comes before a hold repair at both corners and an
       incremental route: the global-route trim ahead of that stage's
       repairs, the partition's routed trim ahead of its ECO repair and
       reroute.
     - ``make check-flat`` in both modes at both corners; sign-off
       ``timing`` at both levels
   * - R20
     - A top at 3.25 to 3.55 ns and a partition at 3.42 to 3.67 ns nominal
       meet the spread rows and have equal means, yet read
       0.421 + 0.05 x 6.925 = 0.767 ns. Aligning means does not bound the
       edges, and the top's own early edge already missed its row.
     - medium
     - Budget by window edges. Each partition pin is set from the
       partition's earliest and latest latency (``views/brx_lane_latency.tcl``)
       so that its latest sink ends at the window's late edge, and the
       top's early sinks are raised as well as its tail lowered.
     - ``make check-clocks`` flat; the per-tree edges in the trial record
   * - R21
     - ``sg13g2_slgcp_1`` comes in one size, and its output reaches 150 ps
       at typical with 34.6 fF. Eight flops in a row with the gate in the
       middle take 23.5 fF of pins and about 18.6 fF of wire, 0.178 ns of
       slew, over sign-off's 150 ps clock-pin limit.
     - medium
     - Copies sized by load: at most ``CLOCK_CLONE_SINKS`` (6) flops and
       ``CLOCK_CLONE_LOAD`` with their wire each. At 30 fF, copies with
       three flops reached 172 ps at typical on their routed wires in the
       parser mend run, because the tree stage's slew rounds run before the
       copies are made. The top's copies now take 20 fF.
     - sign-off ``clocks`` (clock slew at typical) at the top

The same read found these sound: the check's arithmetic (1.062, 0.95 and
0.75 ns), the shift port skew and fabric alignment under a trim (one step
moves M by about 0.01 ns against 0.147 ns of margin), the clock-gate enable
setup with cloned gates (about 1.3 ns before derates), equivalence with
cloned gates, partition SRAM hold (repaired after the partition's own tree),
the Gray crossings (latency-free), strip area and insertion.
