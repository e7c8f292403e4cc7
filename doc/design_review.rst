Ajuga-TRK design review
=======================

The plan was reviewed against the requirements alone, for faults in ordinary operation,
at limits, on errors and on mode changes, and against its budgets. Every finding below
was shown with a failing case, and the specification carries each fix. The last column
names the testbench run (``+test=NAME``) or the flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A channel's boundary falls early in a 256-block turn. The loop processor writes the
       next rates to the state memory, and the engine's write-back at the end of the turn
       overwrites them from its copy taken before the turn, so the rates are lost or the
       engine waits for ever.
     - high
     - Every state field has one writer, field writes use the memory's bit mask, next
       rates carry the integration they apply to, and the state controller forwards loop
       and port writes into a resident engine copy.
     - ``turns`` (256-block turns, 32 channels, three integrations each, dumps bit-exact),
       and the field-ownership assertion in the state controller, active in every run.
   * - R2
     - A single enabled channel, or one still in catch-up at the end of its turn, is chosen
       again and reloads sums and phases from before the turn.
     - high
     - A channel that follows itself continues its turn with no save or load.
     - ``single`` (one channel alone on engine 0, and a channel in catch-up) and
       ``staged`` (one channel alone on engine 1).
   * - R3
     - A port write of aiding lands one cycle before or after a loop update, so dumps
       depend on port timing.
     - high
     - The port changes a tracking channel only through word 7, whose values take effect
       at a stated integration. NCO words are writable only while a channel is parked.
     - ``staged`` with seeds 1 and 2, whose port timing differs; both bit-exact to the
       model. Each run then writes word 7 of its lone channel on engine 1 from the first
       beat of each dump, at delays swept over 40 core cycles, so that the writes meet
       the loop update's own state accesses (five and three meetings, served in both
       orders). Both halves of word 7 and the loop words are read back. Copies of the
       state controller that drop the port's or the loop processor's write at such a
       meeting fail both seeds.
   * - R4
     - 16 channels of one engine enabled together 900 blocks behind the write counter; the last one's
       first block is overwritten before its first turn.
     - high
     - A start more than 768 blocks old is refused and flagged, and the scheduler serves
       the oldest block first.
     - ``turns`` (all 32 channels started 768 blocks behind, no dropped block, and one
       start beyond the limit refused).
   * - R5
     - With ``dump_tready`` low, engines stall while samples are overwritten, and the drop
       count stays 0.
     - high
     - An engine waits on the dump stream at most 64 cycles at a boundary (row C1), then
       drops the whole dump, counts and flags it. The loop processor is fed ahead of the
       dump buffer, and every block read is checked against the write counter.
     - ``backpressure`` (300 us of ``dump_tready`` low, then random ready; counts,
       sequence gaps, flags, bit-exact dumps after recovery).
   * - R6
     - A channel's first turn loads random accumulator memory contents; a re-enabled
       channel adds stale sums.
     - high
     - The first turn loads zeros, and parking discards the partial integration.
     - ``park`` (park and re-enable in mid-integration) and the gate-level runs of the
       sign-off from random start states.
   * - R7
     - A root clock gate closes while a popped loop update or an accumulator save is still
       in flight; a rewrite after park is later overwritten by the frozen save.
     - high
     - Each gate closes only on its unit's own idle, and park completion is a status bit.
     - ``park`` (park of an engine's last channel in mid-turn, rewrite after ``ACTIVE``
       clears, re-enable). The run reports whether the loop processor was busy as the
       engine went idle but does not require it, and it does not arrange an idle exit with
       the loop processor busy.
   * - R8
     - A short port reset lets the acknowledge of an old read complete the host's next
       write.
     - high
     - A one-bit tag on request and acknowledge, the port reset synchronized into the
       core, and a minimum reset of 16 ``port_clk`` cycles.
     - ``resets`` and ``resets`` from a random start state (each reset alone in
       mid-traffic, at minimum length, together, swept over every cycle of a transfer,
       and an access in the first cycle after each).
   * - R9
     - No signal layer crosses the SRAM rows north to south except TopMetal1.
     - medium
     - A feed-through gap of at least 100 um in every row near the die center, and
       TopMetal1 tracks left free over the rows.
     - The floorplan check in CI, and the congestion view of the placed design in
       ``runs/``.
   * - R10
     - The cells may not fit a 56 % outline within 7 mm\ :sup:`2`.
     - medium
     - The outline is derived from the trial netlist, and area is recovered in the
       microarchitecture before ``LANES`` is lowered. Three rounds of recovery at 16 lanes
       left the die at 8.36 mm\ :sup:`2`, so ``LANES`` is 8.
     - The cell and area inventory of the first synthesis in ``runs/``, and run 17.
   * - P1
     - A port reset clears the crossing's address flops while the core takes a write, so
       the write lands at a wrong address.
     - high
     - The crossing's address, data, write, tag and read-data holding registers have no
       reset and change only for a new transfer.
     - ``resets`` (port reset swept over every cycle of a write, in each core cycle of
       the port cycle, then every memory word written so far read back). A copy of the
       design whose port reset clears the held address fails it.
   * - P2
     - A second staged aiding value overwrites the first before anyone makes the first
       current, so the old value comes back.
     - high
     - The loop processor owns the active aiding and the engine the active length, each
       copies the staged value at its integration.
     - ``staged`` (several staged changes per channel, bit-exact).
   * - P3
     - A staged length never reaches an engine that runs a single channel, because only
       loop writes were forwarded.
     - high
     - Port writes of word 7 are forwarded into every engine copy of the channel.
     - ``staged`` runs engine 1 with one channel alone through staged lengths,
       bit-exact. The channel stays resident, so each staged length reaches it only
       through the forward of the port write, and a copy of the design without that
       forward fails both seeds. The run counts the turns that span a forwarded word 7
       write and take its length.

The change to 8 lanes was reviewed in the same way. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At 8 lanes the flops of the dump buffers, accumulator banks, loop processor and
       registers stay, so the cells fall by about a sixth, not a third. With the die rule
       (placed area over 0.56), the die stays above 7 mm\ :sup:`2`.
     - high
     - Register groups that load on an enable get clock gates in the RTL in place of
       their multiplexers, and each engine's dump buffer holds one dump (rows C1 to C6
       below). The die falls to 6.78 mm\ :sup:`2`.
     - The outline reports of runs 17, 21 and 22, and ``runs/10_area_recovery.rst``.
   * - L2
     - The exit criteria and the idle target name a 64-channel workload, which does not
       exist at 8 lanes.
     - medium
     - The workload of this build is all 32 channels, and idle power is judged against
       it. The channel goal of the limits is 32.
     - ``workload`` (``FIGURE channels``), ``make check-power``.
   * - L3
     - The stated block-sum range was that of 16 lanes.
     - low
     - The range is 8 lanes of 112.
     - ``workload`` and every bit-exact run.
   * - L4
     - The memory table left the port-only half of the state memory undefined, against
       the interface's plain memory at channels 32 to 63.
     - low
     - The table names that half.
     - ``idle`` and ``turns`` (read-back of the state slots of channels 32, 53 and 63).

A comparison of the interface and the specification with the frozen RTL found three more
faults:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Sixteen channels of one engine are enabled at once, and software writes word 0 of
       one of them while its load is still running. The write lands, because the register
       block protected a channel only until one cycle after its enable was taken, and
       the channel then runs from the written word.
     - high
     - The register block holds a taken enable until the load sets the channel active or
       refuses it.
     - ``park`` (word 0 of each channel of engine 0 written at delays of 0 to 6 port
       cycles behind an enable of all sixteen, 112 writes; two of them landed before the
       fix).
   * - D2
     - An enable written while a park of the same channel is still in progress is
       dropped, where the interface promised the order written.
     - low
     - The interface states that such an enable is ignored and that software waits for
       ``ACTIVE`` to clear.
     - ``park`` (an enable of a resident channel, written at delays swept over the
       cycles around its park; seven of them reach the scheduler while the channel parks
       and are ignored). A copy of the scheduler that holds such an enable until the park
       ends fails it.
   * - D3
     - The two-cycle exception for the register port's holding registers named the state
       memory, which they reach only through the state controller's pin registers.
     - low
     - The exception names the four code memories alone.
     - Sign-off timing of run 20.

The change to one dump in each engine's dump buffer, with a bounded wait at the boundary,
was reviewed against the requirements alone. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``dump_tready`` held low, every boundary now waits for the stream, against
       the rule that the engines never wait on a stalled consumer, and the sample buffer
       margin does not count the wait.
     - medium
     - The specification bounds the wait to 64 cycles a boundary and derives the margin:
       16 boundaries falling together grow each backlog by about 42 blocks of 1,024.
     - ``backpressure`` (300 us of ``dump_tready`` low in the workload: ``DROPPED0`` and
       ``DROPPED1`` read 0, and ``LOST0`` and ``LOST1`` equal the sequence gaps).
   * - C2
     - Two boundaries two cycles apart at a turn change. If the wait tested a filled
       buffer, the second dump would issue before the first is written, and be lost or
       overwrite it, with ``dump_tready`` high.
     - high
     - The engine counts the dumps that it has issued and the buffer has not released
       (last beat taken, or refused), and waits while that count is not 0. The buffer
       takes a dump only while it holds none, or in the cycle its last beat leaves.
     - ``park`` (after each park of row C3, a close pair of boundaries on channels 6 and
       7 of each engine with ``dump_tready`` high, the second issued about 4 cycles after
       the first and waiting for the buffer, all four dumps bit-exact and ``LOST0`` and
       ``LOST1`` at 0), and assertions on the count and on the fill in the RTL. The
       paired boundaries of ``backpressure`` issue 91 cycles apart and make no wait.
   * - C3
     - A park, or a turn end, during a wait leaves the wait counter running, and a later
       boundary loses its dump with ``dump_tready`` high.
     - medium
     - The counter runs only in a cycle in which the boundary block could otherwise
       issue, and is cleared in every other cycle.
     - ``park`` (close pairs of boundaries on channels 6 and 7 of each engine, the second
       channel parked at 15 delays swept over its wait, 17 parks landing in a wait at wait
       cycles 24 to 55). After each park a fresh close pair with ``dump_tready`` high gives
       all four dumps, bit-exact, with ``LOST0`` and ``LOST1`` at 0. A copy of the engine
       that keeps the wait count after a park, and clears it only when a block that waited
       issues, fails it. Then, on channels 8 to 10 of each engine, a park lands late in a
       wait with ``dump_tready`` low, and the next channel's boundary waits before any
       block of the engine issues. ``dump_tready`` rises 60 and 70 cycles after the first
       dump, where a fresh wait keeps the dump and a count left from the park would have
       lost it. Both dumps arrive bit-exact and ``LOST`` is unchanged. A copy of the NCO
       that clears the count only when a block issues fails it.
   * - C4
     - The stream takes the held dump's last beat in the cycle the wait ends, and the
       outcome depends on a combinational free flag.
     - low
     - The wait ends on the registered count alone. A dump whose block issues then is
       kept if the buffer has freed by the cycle it is taken, else lost, and either way
       the count, ``LOST`` and the flags agree.
     - ``backpressure`` (random ``dump_tready`` at 30 %, ``LOST`` against the gaps, then
       close pairs on channels 6 and 7 of each engine with ``dump_tready`` low, raised at
       33 delays so that the held dump's last beat leaves at wait cycles 40 to 92, 63, 64
       and 65 among them). The samples run on to each channel's next boundary. Every dump
       is bit-exact, ``LOST`` equals the sequence gaps and flags, and each waiting dump is
       delivered or lost, never both: kept up to a last beat at wait cycle 69, lost from
       70. A copy of the dump buffer that also counts as lost a dump taken in the cycle
       the held one leaves fails it.
   * - C5
     - Removing 2,272 gated flops lowers the share of gated flops.
     - medium
     - The share is measured on the layout.
     - ``make check-gating``.
   * - C6
     - The change quoted a buffer of 512 blocks and did not derive its 51-cycle bound,
       which leaves out the boundary block's wait for its header.
     - low
     - The specification derives the bound from the RTL, 55 cycles with the header wait,
       and gives the buffer as 1,024 blocks.
     - The specification's dump stream section.

The closure work found four more items:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - 33 clock gates were held open while the core is in reset. An asynchronous clear
       needs no clock, so they served only a two-state simulation.
     - low
     - The terms are taken out. The testbench lets the reset synchronizers settle before
       it asserts the resets, so that a two-state start gives every clear an edge.
     - ``resets`` with a random start state (every reset value read back), and every
       other run.
   * - V2
     - No script reported the SRAM clock pins' arrival against their flops, since the
       path query crashed the timer.
     - medium
     - ``make port-clock`` reads pin arrivals at each SRAM's clock pin and at the flops
       that capture its read data and launch its address and data, at both corners, and
       fails when one can't be read.
     - ``make port-clock`` in ``make signoff``.
   * - V3
     - The scan enable tree came from timing repair, up to 27 cells deep and uneven.
     - medium
     - A planned tree is built by placement from the south pin, eight sinks a buffer,
       every sink at one depth, and kept from repair.
     - The placement report (depth, cells, fanout, shift slack), which fails on an
       uneven tree.
   * - V4
     - A figure that moves between runs without a cause read from the reports, such as
       the idle share.
     - low
     - The power check reports each unit's power, and the run records give the cause of
       every figure that moved.
     - ``make check-power`` and ``runs/10_area_recovery.rst``.

The mends of six defects after release 1.3 (the loop processor's gains, the park at a turn
switch, the park and the loop update, the turn table's cap, and the core reset taken at a
``clk`` edge with the port's repeat of an access) were reviewed against the requirements
and the plan alone. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Software enables sixteen channels and parks the last one before its load ends. The
       park completes at once, so ``ACTIVE`` is set and cleared between two reads, and the
       stop procedure, which waited for ``ACTIVE`` or ``REFUSED`` to show the channel,
       waits for ever.
     - high
     - The integration notes ask software to wait for the enable's outcome before it sets
       the park bit, and say why.
     - ``park`` (a park written right behind an enable of sixteen channels parks the last
       one after it starts: ``ACTIVE`` settles without it and ``REFUSED`` reads 0).
   * - M2
     - A write of ``ENABLE_LO`` is acknowledged just after ``rst_n`` falls.
       The port carries the write out once more after the reset, the enable is refused
       against the cleared write counter, and a stale ``REFUSED`` bit then misleads the
       next start of that channel. A refusal from an earlier enable does the same.
     - high
     - Starting a channel clears its ``REFUSED`` bit first, and after a core reset software
       parks every channel and clears ``REFUSED`` before it sets channels up. The repeat
       stays: within the synchronizer's cycles the port cannot tell whether the reset came
       before or after the core carried the access out, and the interface states the
       outcome.
     - ``reset_access`` (``rst_n`` swept across every cycle of a port access, each outcome
       as the interface states it).
   * - M3
     - The bound of 12 port cycles from ``port_req`` to ``port_ack`` cannot hold with a
       state memory wait of 40 core cycles: the access alone takes up to 47 core cycles,
       and the synchronizers and a back-to-back start add up to 8 port cycles.
     - medium
     - The interface gives 20 port cycles, the limit that the testbench holds every access
       to.
     - Every bench run (the longest access without a reset takes 7 port cycles, and 16 in
       ``reset_access``).
   * - M4
     - The specification let ``clk`` stand still while ``rst_n`` is low. With the core
       taking the reset at ``clk`` edges, such a reset becomes a pulse of two edges once the
       clock starts, which the port domain may not see.
     - medium
     - ``clk`` must run for the whole minimum length, and the integration notes say that
       the core is not reset while ``clk`` stands still.
     - ``resets`` and ``reset_access`` (resets of the minimum length with both clocks
       running).
   * - M5
     - The enable decision of 30 core cycles has no start, and reads against the 40-cycle
       state memory wait.
     - low
     - The 30 cycles count from the engine's taking of each enable. The state memory
       arbiter serves four clients in turn, so the read waits at most three cycles.
     - The specification's derivation. No run measures it.
   * - M6
     - A dropped block whose boundary falls on its last sample holds samples of one
       integration only, so "both sides of its boundary" is wrong there.
     - low
     - The rule names a dropped block that straddles a boundary.
     - Wording only.
   * - M7
     - The integration notes did not carry the rule that no beat may be driven at the
       first five ``clk`` edges after ``rst_n`` rises.
     - low
     - The notes give the rule and the outcome of such a beat.
     - ``resets`` (beats resume well after the five edges, and every later dump is
       bit-exact). No run drives a beat within them.
   * - M8
     - A gain written while a channel tracks lands in an update chosen by cycle timing, so
       the model can't know which update takes it.
     - low
     - The interface states that the update uses the values from its start, and the model
       notes give the call that carries the block's loop words over.
     - ``single`` (gains written at swept delays after each dump, every update checked
       against the old and the new gain, every dump bit-exact).
