Ajuga-TRK specification
=======================

Ajuga-TRK is the tracking array of the lunar navigation receiver. It correlates two
antenna sample streams against memory-held codes for 32 channels, closes each
channel's carrier and code loops, and streams correlation dumps to the navigation
processor. It is one flat hard block, ``ajuga_trk``, in IHP SG13G2, closed at 125 MHz
on the core clock ``clk``. A register port on its own clock ``port_clk`` loads codes,
overlays, symbols, channel state and configuration.

This document defines what the block computes, bit for bit, and how it is built. The
ports, registers and memory map are in the Ajuga-TRK interface. The reference model
(``model/``) follows this document, and every dump of the RTL must equal the model's.

Signal and rates
----------------

=========================== ================================ ==============================
Quantity                    Value                            Derivation
=========================== ================================ ==============================
Sample rate                 40.92 Msample/s per antenna      8 samples per chip
Chip rate                   5.115 Mchip/s                    primary code of 2,046 chips
Primary period              400 us, 16,368 samples           2,046 chips
Symbol                      2 ms, 5 primary periods          500 symbols/s
Overlay                     up to 1,500 bits                 one bit per primary period
Beat                        4 samples, 10.23 Mbeat/s         one beat per 12.2 cycles
Block                       8 samples (``LANES``)            one cycle of one engine
Blocks per channel          5.115 M/s                        40.92 M / 8
Engine load                 16 x 5.115 M / 125 M = 65.5 %    16 channels per engine
Sample buffer span          1,024 blocks = 8,192 samples     200.2 us
Integration                 1 to 50 primary periods          400 us to 20 ms
=========================== ================================ ==============================

``LANES`` is the sizing parameter, and the block is built with 8. The accepted range is 8
to 16 in steps of 8, because a block must be a whole number of 8-sample buffer words. The
channels per engine are twice ``LANES``, and every count of blocks in this document scales
with 16 / ``LANES``, so that the limits keep their times. The first synthesis at 16 lanes
gave 195,000 cells (run 01), and the die would have taken 8.4 mm\ :sup:`2` against the
7 mm\ :sup:`2` limit (run 14), because every register of this library has a reset and no
enable and the 576 tap terms of each engine need about 6,000 full adders. Three rounds of
area recovery at 16 lanes did not close the gap, so ``LANES`` is 8, which halves the
channels to 32. Register groups that load on an enable then got clock gates in the RTL,
and each engine's dump buffer one dump, so the frozen netlist has 105,270 cells (run 23).

Sample stream
-------------

Each antenna delivers 32-bit beats on a valid-only stream, one beat in each cycle in
which ``antN_valid`` is high. Sample ``k`` of a beat (``k`` = 0 first) is in bits
``8k+7:8k``, with I in the upper nibble and Q in the lower nibble, each a 4-bit two's
complement number.

Drive no beat at the first five rising edges of ``clk`` after ``rst_n`` rises. Sample 0
is the first sample of the first beat after them. Block ``n`` holds samples ``8n`` to
``8n+7``. The write counter ``W`` of an antenna is the number of whole blocks written
since the reset, modulo 2\ :sup:`32`. Block ``n`` is held by the sample buffer while
``0 < W - n <= 1024`` (modulo 2\ :sup:`32`). The buffer writes 16-sample lines, so ``W``
steps by two at each line.

Channel state
-------------

A channel ``c`` (0 to 31) is served by engine ``c / 16`` on antenna ``c / 16``. Its state
is held in eight 64-bit words of the channel state memory. Each field has at most one
writer while the channel is enabled: the engine (E), the loop processor (L), or the
register port (P). While a channel is parked, only the register port writes its words.

==== ======== ============ ===== ==========================================================
Word Bits     Field        Owner Meaning
==== ======== ============ ===== ==========================================================
0    31:0     ``theta``    E     carrier phase, unit 2\ :sup:`-32` cycle
0    63:32    ``omega``    E     carrier rate, unit 2\ :sup:`-32` cycle per sample, signed
1    31:0     ``frac``     E     code phase fraction, unit 2\ :sup:`-32` chip
1    63:32    ``rate``     E     code rate, unit 2\ :sup:`-32` chip per sample
2    10:0     ``chip``     E     code chip, 0 to 2045
2    21:11    ``ovl``      E     overlay index, 0 to overlay length - 1
2    32:22    ``sym``      E     symbol index, 0 to 2047
2    35:33    ``sper``     E     primary period within the symbol, 0 to 4
2    41:36    ``iper``     E     primary period within the integration, 0 to ``len`` - 1
2    47:42    ``len``      E     integration length in primary periods, 1 to 50
2    63:48    ``k``        E     integration number
3    31:0     ``block``    E     next block to correlate
3    63:32    (free)       none  not used by the block, written only while parked
4    31:0     ``nomega``   L     next carrier rate
4    63:32    ``nrate``    L     next code rate
5    15:0     ``pd``       L     last phase discriminator, unit 2\ :sup:`-16` cycle
5    31:16    ``tag``      L     integration to which ``nomega`` and ``nrate`` apply
5    63:32    ``aid``      L     active aiding rate, unit 2\ :sup:`-32` cycle per sample
6    31:0     ``i1``       L     rate integrator
6    63:32    ``i2``       L     acceleration integrator
7    31:0     ``said``     P     staged aiding rate
7    47:32    ``sfrom``    P     integration from which the staged fields apply
7    53:48    ``slen``     P     staged integration length, 0 for no change
7    57:54    ``sat``      P     satellite, 0 to 15, changed only while the channel is
                                 parked
7    63:58    (free)       P     not used by the block
==== ======== ============ ===== ==========================================================

The code rate must lie in [2\ :sup:`28`, 2\ :sup:`30`), that is 1/16 to 1/4 chip per sample.
The nominal value is 2\ :sup:`29`. Every state field wraps modulo its width, except
``chip``, ``ovl``, ``sym`` and ``sper``, which wrap at 2,046, the satellite's overlay
length, 2,048 and 5.

Software must enable a channel only with every field in the range that the table gives,
a code rate in its range and an overlay length of 1 to 1,500 for its satellite. The
block does not check them. Outside them the dumps and the loop updates are undefined,
and the reference model, which warns at such an enable, need not agree with the block.

Correlation of one block
------------------------

Let the state at the first sample ``s = 8n`` of block ``n`` be as in the table, and let
``L`` be the overlay length of satellite ``sat``. The code phase is the integer
``PHI = chip * 2^32 + frac`` with ``0 <= PHI < 2046 * 2^32``.

Replica positions
  The replica is evaluated at the 22 positions ``p = -7 .. 14`` relative to ``s``.
  Position ``p`` has the code phase ``PHI_p = PHI + p * rate``, computed exactly. Its epoch
  offset ``e_p`` is +1 if ``PHI_p >= 2046 * 2^32``, -1 if ``PHI_p < 0``, and 0 otherwise,
  and its chip is ``c_p = floor(PHI_p / 2^32) - 2046 * e_p``.

Replica bits
  The overlay bit of position ``p`` is bit ``(ovl + e_p) mod L`` of the satellite's
  overlay. With ``t = sper + e_p``, the symbol index of position ``p`` is ``sym + 1`` if
  ``t = 5``, ``sym - 1`` if ``t = -1`` and ``sym`` otherwise, modulo 2,048. The pilot
  replica bit is the pilot code chip ``c_p`` XOR the overlay bit. The data replica bit is
  the data code chip ``c_p`` XOR the predicted symbol bit.

Carrier wipe
  Lane ``l`` (0 to 7) takes sample ``s + l`` with components ``I`` and ``Q``. Its carrier
  index ``h`` is bits 31:28 of ``theta + l * omega`` (modulo 2\ :sup:`32`). With the tables
  below, the wiped sample is ``WI = I*C[h] + Q*S[h]`` and ``WQ = Q*C[h] - I*S[h]``, each
  within -112 to 112.

  ======= == == == == == == == == == == == == == == == ==
  ``h``   0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
  ``C``   7  6  4  1  -1 -4 -6 -7 -7 -6 -4 -1 1  4  6  7
  ``S``   1  4  6  7  7  6  4  1  -1 -4 -6 -7 -7 -6 -4 -1
  ======= == == == == == == == == == == == == == == == ==

  The tables are ``round(7 cos(2 pi (h + 0.5) / 16))`` and the sine alike.

Taps
  There are 36 sums: pilot taps with delay ``d = -7 .. 7`` and data early, prompt and
  late with ``d = -4``, 0 and +4, each in I and Q. Lane ``l`` meets a tap of delay ``d``
  with the replica bit ``b`` of position ``p = l - d``, as the factor ``1 - 2b``. A tap's
  block sum is the sum over the unmasked lanes of that factor times ``WI`` (or ``WQ``).
  Negative delays lead the prompt replica, so pilot delay -4 is the early tap and +4 the
  late one. Every sum is exact, within -896 to 896 (8 lanes of 112).

Accumulation
  Each of the 36 accumulators adds its block sums over an integration in 28 bits. The
  longest integration adds at most 112 x 818,400 < 2\ :sup:`27`, so no sum overflows.

Stepping the state
  A block moves ``theta`` by ``8 * omega`` and ``PHI`` by ``8 * rate``. Each time
  ``PHI`` reaches 2046 * 2\ :sup:`32` it is reduced by that amount, and one primary period
  ends: ``ovl`` steps modulo ``L``, ``sper`` steps modulo 5 (``sym`` steps when it wraps),
  and ``iper`` steps. When ``iper`` reaches ``len``, the integration ends at that sample.

Integration boundary
--------------------

The wrap lane ``w`` of a block is the least ``l`` in 1 to 8 with
``PHI + l * rate >= 2046 * 2^32``, if there is one. If ``iper + 1 = len`` at that wrap,
the block holds the boundary at sample ``b = s + w``, which ends integration ``k``.
``w = 8`` puts the boundary exactly at the next block's first sample.

Such a block is correlated in two cycles. The first uses the state above with lanes
``w`` to 7 masked. Its sums complete integration ``k``, whose 36 totals are dumped, and
the accumulators restart from zero. At the boundary the state becomes:

* ``theta_b = theta + w * omega`` and ``PHI_b = PHI + w * rate - 2046 * 2^32``, with the
  period counters stepped as above, ``iper = 0`` and ``k + 1``.
* The rates switch to ``nomega`` and ``nrate`` unless this is the channel's first
  boundary since it was enabled. The next rates must carry ``tag = k + 1``. If they do
  not yet, the engine waits for the loop processor.
* If ``slen`` is not 0 and ``sfrom = k + 1``, ``len`` becomes ``slen``.

The second cycle correlates lanes 0 to ``w - 1`` masked, from the virtual start state
``theta_v = theta_b - w * omega'`` and ``PHI_v = PHI_b - w * rate'``, where ``omega'`` and
``rate'`` are the rates after the switch. ``PHI_v`` may be negative, and its positions are
classified by the epoch offset rule above, with the period counters of the new epoch.
Every lane thus sees exactly the replica that a sample-by-sample NCO gives it. With
``w = 8`` the second cycle has no lane and may be left out.

The next block starts from ``theta_b + (8 - w) * omega'`` and ``PHI_b + (8 - w) * rate'``.

Dumps
-----

The dump of integration ``k`` holds, in this order, two header beats and 18 tap beats:

* The channel, the flags, the sequence number ``k`` (16 bits) and the sample index of
  the boundary ``b`` (low 32 bits).
* ``theta_b`` and the code phase fraction of ``PHI_b``. The chip at the boundary is 0.
* The pilot taps from delay -7 to +7, then the data early, prompt and late taps.

The dump format, with its flags, is in the Ajuga-TRK interface. The first dump after a channel
is enabled covers the samples from the start block to the first boundary.

Loop update
-----------

The loop processor takes the pilot prompt ``P``, early ``E`` (delay -4) and late ``Ly``
(delay +4) sums of integration ``k`` of channel ``c`` and writes the rates that apply to
integration ``t = k + 2``. All arithmetic is 32-bit two's complement and wraps, except
where a wider intermediate is stated. ``rnd(v / 2^n)`` is ``v / 2^n`` rounded to nearest
with ties away from zero.

Phase discriminator
  A CORDIC in vectoring mode gives the angle ``z`` of ``(P_I, P_Q)`` in units of
  2\ :sup:`-32` cycle. Start with ``x = P_I``, ``y = P_Q`` and ``z = 0``; if ``x < 0``, set
  ``x = -x``, ``y = -y`` and ``z = 2^31``. Then for ``i = 0 .. 15``: if ``y >= 0``,
  ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``; otherwise
  ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``. The shifts are arithmetic and
  ``x`` and ``y`` are 32 bits wide. ``A[i] = round(2^32 atan(2^-i) / (2 pi))``:

  536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
  2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861.

  The discriminator ``pd`` is ``rnd(z / 2^16)`` with ``z`` read as signed, taken modulo
  2\ :sup:`16`, in units of 2\ :sup:`-16` cycle.

Frequency discriminator
  ``fd = pd - pd_last`` modulo 2\ :sup:`16`, read as signed, where ``pd_last`` is word 5's
  ``pd``. Both are sign-extended to 32 bits below.

Filter
  With ``mul(K, v) = rnd(K * v / 2^16)`` on the exact 64-bit product, taken modulo
  2\ :sup:`32`, and the gains of the Ajuga-TRK interface::

      i2'    = i2 + mul(K3, pd) + mul(F2, fd)
      i1'    = i1 + i2' + mul(K2, pd) + mul(F1, fd)
      aid'   = said if sfrom = t, else aid
      nomega = CARRIER_BASE + aid' + i1' + mul(K1, pd)

  This is a third-order phase loop (``K1``, ``K2``, ``K3``) assisted by a second-order
  frequency loop (``F1``, ``F2``), with rate aiding ``aid``.

Code loop
  For a sum ``(I, Q)``, ``mag = max(|I|, |Q|) + ((min(|I|, |Q|) + 1) >> 1)``. With
  ``mE`` and ``mL`` the magnitudes of ``E`` and ``Ly``, the discriminator is
  ``dll = rnd((mE - mL) * 2^16 / (mE + mL))`` on exact integers, or 0 when both are 0.
  The carrier-aided first-order code loop is::

      nrate = CODE_BASE + mul(KCA, nomega - CARRIER_BASE) + mul(KD, dll)

Write-back
  Word 4 gets ``nomega`` and ``nrate``. Word 5 gets ``pd``, ``tag = t`` and ``aid'``.
  Word 6 gets ``i1'`` and ``i2'``.

Every NCO change thus happens at a sample index that follows from the samples alone,
never from cycle timing, and the model reproduces every dump.

Staged fields
-------------

While a channel is enabled, the register port changes it only through word 7. The
staged fields take effect at integration ``sfrom``: the engine copies ``slen`` into
``len`` at the boundary that starts it, and the loop processor copies ``said`` into
``aid`` in the update that computes its rates. A staged value replaced before its
integration never takes effect. To be sure of the integration at which a change applies,
write the low half of word 7 first and the high half last, at least two integrations
before ``sfrom``. Writes of word 7 reach the engine's copy of a resident channel as well
as the memory.

Channel scheduler
-----------------

Each engine serves its enabled channels in turns. A channel's backlog is ``W - block``.
The channel of the next turn is chosen while a turn runs, once the leaving channel's words
are written back, and its state is prefetched. The turn goes to the channel with the
oldest next block among those that then have at least 64 blocks of backlog, the lower
channel number first on a tie, or else to the first channel to reach 64. A channel that
becomes eligible later waits for the turn after. A backlog of more than 1,536 blocks
counts as 1,536 in this order, because such a block has been overwritten anyway. A turn
ends after 256 blocks or when the backlog is empty. The running channel then continues
instead if it still has 64 blocks of backlog and is older than the chosen channel (or as
old, with a lower number), or if none is chosen. A channel that follows itself continues
its turn with no save or load.

The engine checks each block that it issues against the write counter. A block with a
backlog of more than 1,024 has been overwritten. It is dropped: the engine steps over it
as if every lane were masked, counts it, and sets bit 8 in the dump of each integration
that holds samples of it, so a dropped block that straddles a boundary flags the dumps on both
sides of it.

Enabling a channel is refused, and flagged, when its ``block`` has a backlog of more
than 768 blocks (150 us) or of less than -2,000 blocks (391 us ahead), read as a signed
32-bit number. The upper limit lets 16 channels of one engine, enabled together at the
oldest legal start, all begin before their first block is overwritten. The lower limit
keeps the scheduler's table of next blocks at 12 bits. A start block that is not yet
written simply waits. A start block below 0 (read as signed) is accepted within these
limits, but it reads buffer lines that no sample has written since the core reset, so its
dumps are undefined. Software must not start a channel there.

Enable, park and idle
---------------------

Software writes every word of a parked channel, sets ``tag`` to a value that cannot match
(``k + 0x8000`` serves), and then enables it. The engine loads the state, checks the start
block, and serves the channel. On its first turn the accumulators start from zero. Its
first boundary switches no rates. Each engine takes the enables of one write one channel
at a time, the lowest channel first, decides each within 30 core cycles of taking it, and
shows the outcome in ``ACTIVE`` or ``REFUSED``.

Parking a channel discards its partial integration. The engine finishes the block in
flight, writes the channel's words 0 to 3 back, and then clears the channel's bit in
the active status. If the channel has issued no block since its turn began, the engine
first issues one empty block, which saves the previous channel's sums. The empty block's
sums are discarded with the channel's, it steps none of the channel's words, and a
channel parked before its first turn gets none. An update of the channel that is still
pending is written before the bit clears, or not at all. Software must not rewrite the
channel before the bit clears.

An engine is idle when it has no enabled channel and no pending enable or park, its
pipeline, dump buffer and saves are empty, the loop processor has taken all of the
engine's inputs, and no state or code request is outstanding. The loop processor is idle when
its queues are empty and no update is in progress. Each closes its own root clock gate
when idle, and an enable or a queued loop input opens it again within two cycles. A
channel enabled after idle starts at a programmed block that is still in the buffer, so
tracking resumes within one buffer span.

Idle power is judged against the sustained workload of this build: all 32 channels,
16 on each engine at 65.5 % busy, over 40,000 cycles with no dropped block. The idle
standard-cell power must stay within 15 % of that workload's.

Dump stream
-----------

Each engine has a dump buffer of one dump. A dump holds the buffer from the issue of its
boundary block to the streamer's take of its last beat, and the next dump may take it in
that same cycle. The engine issues the first cycle of a boundary block only when its
buffer is free, or once that block has waited 64 cycles for it (``DUMP_WAIT``). The wait
counts only the cycles in which the block could otherwise issue, and it starts again from
zero whenever the block is not waiting, for example after a park. A dump whose block issues
with the buffer still held is dropped and counted, and the channel's next dump that is
written flags the loss; its sequence number shows the gap. The loop processor gets its
inputs either way. The dump streamer sends whole dumps from the two buffers in turn.

With ``dump_tready`` held high no dump is lost. A dump leaves its buffer at most 55 cycles
after its boundary block issues: 12 cycles until its totals are written, or 13 when a
sample line write holds the block in the replica stage, 1 cycle to present it, up to 21
cycles behind the other engine's dump in the streamer, and its own 20 beats. The next
boundary of the same engine issues at least 2 cycles after the one before, so it waits
at most 54 cycles. A wait delays the engine by that much only when two boundaries of one
engine fall within one dump time, which costs no throughput at a load of 65.5 % against
98 % of cycles available.

A consumer that stalls makes an engine wait at most 64 cycles at each boundary. With 16
channels at the shortest integration (one primary period, 50,000 cycles), that is at most
1,024 cycles in 50,000, about 2 %. If all 16 boundaries fall together, each backlog grows
by about 42 blocks, against 1,024 blocks in the buffer, so no block is dropped.

Each engine has an input queue of two entries at the loop processor. The engine issues
a boundary block only when its queue has room. An update takes at most 100 cycles.

Resets and clocks
-----------------

``rst_n`` resets the core domain and ``port_rst_n`` the register port domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its own clock.
``port_rst_n`` clears the port domain's registers at once. ``rst_n`` cuts the dump stream
at once, but the rest of the core takes it through a second two-stage synchronizer, at
the second ``clk`` edge after it falls (the third if it meets an edge), so that no memory
pin changes within a cycle. The core is released at the fourth edge after ``rst_n``
rises (the fifth if it meets an edge). ``clk`` must therefore run while ``rst_n`` is low,
for the whole of the minimum length below. Each side
sees the other's reset as a level, through a two-stage synchronizer in its own clock.

A core reset alone parks every channel, clears the write counters, the sample numbering,
the loop queues, the dump buffers and the counters, and returns the configuration
registers to their reset values. A dump that is leaving the block is cut short, without
``dump_tlast``. The memories keep their contents. While the core is in reset, the
register port holds a request unanswered and carries it out after the core reset ends.

A port reset alone ends the register port's handshake. An access that the core has not
yet carried out is dropped; one that it has carried out stays done. The holding
registers of the crossing have no reset, so a transfer is never altered, only dropped or
completed. A one-bit tag travels with each request and its acknowledge, so that a stale
acknowledge never completes a new request.

After either reset, the register port holds a new request until both domains are out of
reset. Each reset must be asserted for at least 16 ``port_clk`` cycles (640 ns). That
covers the synchronizers of both clocks and the longest wait of a port access for the
channel state memory (40 core cycles).

Microarchitecture
-----------------

Units
~~~~~

=================== ====== ===================================================================
Unit                Copies Function
=================== ====== ===================================================================
Sample buffer       2      Assembles 16-sample lines, writes each to its LO and HI banks at
                           the line's address modulo 512, keeps the write counter.
Correlator engine   2      Scheduler, channel context, NCO and replica, lane array, tap
                           reduction network, accumulator banks and dump buffer.
Code readers        2      Fetch pilot and data code, overlay and symbol words for the
                           running and the next channel.
State controller    1      Arbitrates the channel state memory between both engines, the loop
                           processor and the register port, and forwards writes.
Loop processor      1      Sequential 32-bit datapath for the loop update.
Dump streamer       1      Merges both engines' dumps onto the AXI4-Stream.
Register port       1      Four-phase handshake across ``port_clk`` and ``clk``, registers.
Clock and reset     1      Root clock gates, reset synchronizers.
=================== ====== ===================================================================

Block pipeline
~~~~~~~~~~~~~~

A block is read, wiped, reduced and accumulated in at most 8 cycles, so a channel switch
costs no more than the pipeline depth. The stages are: replica bits, sample memory read,
capture at the memory pins, carrier wipe, sums and differences of lane pairs, the
carry-save tree, final add, and accumulate. Every stage takes a new block each cycle.
Pipelining cannot thin the lane-to-tree wiring, so the floorplan keeps it short.

The accumulators are double banked. While a channel runs in the active bank, the shadow
bank writes the previous channel's 1,008 bits to the engine's accumulator memory (16
words) and loads the next channel's, or zeros on its first turn. A switch costs 32
memory cycles, and a turn lasts at least the 64 blocks of backlog that earn it, unless
the channel is parked. The next channel's state is prefetched in the same way, and a
channel that follows itself keeps both.

The sample buffer writes a line every 49 cycles on average, and the engine issues no
read in that cycle, so 98 % of cycles are open to a 65.5 % load.

Memories
~~~~~~~~

Every memory is a RM_IHPSG13_1P_512x64_c2_bm_bist behind one wrapper, which ties the
BIST pins to 0 and ``A_DLY`` to 1. The read takes 6.42 ns at the slow corner, so read
data go straight into flops at the memory pins.

============================ =========================================== ====================
Instance                     Contents                                    Access
============================ =========================================== ====================
``u_smp0_lo``, ``u_smp0_hi`` antenna 0, even and odd blocks              line write, engine 0
``u_smp1_lo``, ``u_smp1_hi`` antenna 1 likewise                          line write, engine 1
``u_acc0``, ``u_acc1``       saved accumulators, 16 channels x 16 words  shadow bank
``u_pcode``, ``u_dcode``     pilot and data codes, 16 satellites x 32    readers, port
``u_ovl``                    overlays, 16 satellites x 32 words          readers, port
``u_sym``                    predicted symbols, 16 satellites x 32 words readers, port
``u_state``                  channel state, 32 channels x 8 words, and   state controller
                             256 words that only the port uses
============================ =========================================== ====================

Clocking
~~~~~~~~

============ ================= ================= ==========
Clock        Source            ``func``          ``shift``
============ ================= ================= ==========
``clk``      port ``clk``      8 ns              40 ns
``port_clk`` port ``port_clk`` 40 ns, async      40 ns
============ ================= ================= ==========

``port_clk`` is asynchronous to ``clk`` in both modes.

The two sign-off modes are ``func`` and ``shift``. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns in both. Timing is closed at slow_1p08V_125C with maximum RC and
fast_1p32V_m40C with minimum RC, with 5 % on-chip variation early and late. The SRAM has
no fast view at -40 C, so the fast corner takes its view at 1.32 V and -55 C. Every path
between ``clk`` and ``port_clk`` passes a two-stage synchronizer or a holding register
that a synchronized level qualifies, and is bounded by a maximum delay of 8 ns, one core
period, so that a qualified word is stable before its qualifier arrives.

The core side of the register port holds the address, data and write flag of a memory
access one cycle before it requests the memory, and keeps them until the access ends.
These holding registers reach the pins of the four code memories across the die, so
they are timed to those pins over two cycles. The state memory takes them through the
state controller's pin registers in one cycle. An assertion in the RTL checks the order.

Each engine and the loop processor has a root clock gate next to the clock root at the
die center. Besides them, the register groups that load only on an enable have clock
gates of their own in the RTL, so they need no hold multiplexer. Every gate is an
``sg13g2_slgcp_1`` behind the ``ajuga_clock_gate`` wrapper. It samples its enable while
the clock is low, so the enable has a setup time to the rising edge like a register input
and must come from flops through short logic. ``scan_en`` opens every gate through its
test enable.

================================================ ========== ================================= ======================================
Gate                                             Clock      Registers                         Enable
================================================ ========== ================================= ======================================
``u_engine0_gate``, ``u_engine1_gate``           ``clk``    the engine                        engine not idle, or an enable or park
                                                                                              request for one of its channels
``u_loop_gate``                                  ``clk``    the loop processor                not idle, or an engine pushes an input
``u_csr.u_access_gate``                          ``clk``    held memory access                a port transfer is served
``u_csr.u_rdata_gate``                           ``clk``    ``cross_rdata``                   register answer, or memory read data
``u_csr.g_gain[i].u_gate``                       ``clk``    one gain, ``K1`` to ``CODE_BASE`` port write of that register
``u_csr.g_overlay_length[s].u_gate``             ``clk``    one overlay length                port write of that register
``u_csr.g_counter[e]``, three gates              ``clk``    ``DROPPED``, ``LOST``, ``BUSY``   the engine's count event
``u_state_ctrl.u_forward_gate1`` to ``3``        ``clk``    one forward stage each            a forwarded write enters the stage
``u_sampleN.g_partial[k].u_gate``                ``clk``    beat ``k`` of the line (0 to 2)   beat ``k`` arrives
``u_sampleN.u_line_gate``                        ``clk``    line and its address              the fourth beat arrives
``u_sampleN.u_count_gate``                       ``clk``    write counter                     the line write is announced
``u_dump.u_out_gate``                            ``clk``    ``dump_tdata``, ``dump_tlast``    output free and a beat to load
``u_dump.u_spare_gate``                          ``clk``    spare beat                        a beat taken while the output stalls
``u_port.u_hold_gate``                           port_clk   ``cross_*`` holding registers     a transfer starts
``u_port.u_rdata_gate``                          port_clk   ``port_rdata``                    the matching acknowledge is seen
``u_dump_buffer``, header and total gates        engine     the held dump's header, totals    the dump takes the buffer, or its
                                                                                              totals are written
``u_dump_buffer.g_queue[i].u_gate``              engine     one loop credit entry             written or moved up
``u_bank.u_shadow_gate``                         engine     shadow accumulator bank           swap, save or load of a word
``u_pilot_window``, ``u_data_window``            engine     run and next code words, fetch    the word or fetch is loaded
``u_overlay_window``, ``u_symbol_window``        engine     fetch and next start registers    fetch or next start
``u_scheduler``, 8 gates                         engine     next channel's words, write-back  that word is read or forwarded, or
                                                            data                              written back
``u_nco``, 10 gates                              engine     lane multiples, phases, block,    the step, boundary, switch or forward
                                                            period counters, rates, header    that loads the group
``u_replica.u_s1_gate``, ``u_slot_gate``         engine     stage and slot registers          a block issues or moves on
``u_loop``, 20 gates                             loop       queue slots, filter registers,    the push or the step of the update
                                                            multiplier, CORDIC, code loop     that loads the group
================================================ ========== ================================= ======================================

The engine and loop gates sit behind their unit's root gate, so a gated register's clock
passes two gates. The clock tree builder treats each gate's output as a sub-tree of its
own: the gate stands near its registers and its output is buffered to them, and the skew
bound holds across gated and free branches alike. A gate samples its enable in the cycle
before the load, so the enable path has the period less the gate's setup time and the
gate's earlier clock.

The synchronizers, state machines, valid and request bits, sticky status bits, the
memory pin registers and the read data captured in every cycle have no gate of their own.
Neither do the datapath's pipeline registers and active accumulators, which load in every
cycle, nor a few control fields of a few bits each, such as the running channel's
satellite and integration length. The target is at least 92 % of the flops behind a gate,
and ``make check-gating`` measures it on the layout. Never gate a synchronizer flop, and
keep each crossing's holding register loading on exactly the condition that the handshake
qualifies.

Port budgets
~~~~~~~~~~~~

============================ ========== ======== =========================================
Interface                    Clock      Budget   Remaining for the block
============================ ========== ======== =========================================
Samples in (west)            ``clk``    3.2 ns   4.55 ns to the first flop
``dump_tready`` in (east)    ``clk``    4.0 ns   3.75 ns
Dumps out (east)             ``clk``    4.4 ns   3.35 ns from the last flop
Register port (north)        port_clk   18 ns    21.75 ns in and out
Scan (south)                 both       25 %     of the period of the chain's clock
============================ ========== ======== =========================================

The clock tree of ``clk`` is rooted in one buffer at the die center, next to the three
root gates, which the south pin reaches over one buffered trunk. Its leaves drive at most
eight sinks, the library's fanout limit, and the SRAM clock pins hang on the same tree as
their capture flops. The tree is built to a skew bound of 0.25 ns, so that skew is not
spent on data paths, and to register clock pins near 150 ps of slew at the typical
corner. The SRAM read capture flops are placed in regions along the pin edges, and the
regions are removed once placement ends, so that the tree's buffers can stand in the
channels between SRAM rows. A region keeps every other cell out, and with the regions in
place the channels' clock wires ran round the next SRAM row. ``port_clk`` has a small tree of its own near the north edge.
Behind the tree the constraints are read again, so that port budgets count from the
tree's mean arrival, and setup and hold are repaired at the slow, fast and typical
corners.

The remaining time is the period less the budget and the setup uncertainty. The budgets
count from the mean clock arrival at the registers. Every output leaves from a flop, and
every input is taken into a flop near its pin, except that ``ant0_valid``, ``ant1_valid``,
``dump_tready`` and ``port_req`` also drive clock gate enables, and ``dump_tready`` the
dump streamer's load decision, through a few gates.

Scan
~~~~

The block has full scan. Every flop is replaced by a scan flop after the floorplan, and
the chains are stitched after global placement, with at most about 1,000 flops each and
their ends at the south edge. Chains 0 to 30 hold ``clk`` flops, cut into strips of equal
count and snaked from the south edge and back, and chain 31 holds the ``port_clk`` flops.
Each ``scan_in`` enters through a buffer at its pin, and each chain's last flop drives its
``scan_out`` through a buffer beside it, so that the wire to the pin does not load the
flop's functional net. No chain ends on the first stage of a synchronizer. ``scan_mode`` bypasses the
reset synchronizers so that the resets are controllable in test.

Floorplan
~~~~~~~~~

The die is a 1.6:1 landscape rectangle whose area is the placed area of the frozen
netlist's cells, with their scan flops, and SRAMs divided by 0.56, the starting
utilization, with margins of 10.08 um at the sides and 11.34 um at the top and bottom.
It is 3271.20 x 2044.98 um (6.690 mm\ :sup:`2`), within the 7 mm\ :sup:`2` limit, and is
fixed from the RTL freeze on. The SRAMs are not rotated and stand in four rows with their pins,
which lie on one long edge, facing the center band.

=============== =========== ====================================
Row             Orientation SRAMs, west to east
=============== =========== ====================================
North edge      R0          ``u_pcode``, ``u_dcode``, ``u_state``
North inner     R0          ``u_smp1_lo``, ``u_smp1_hi``, ``u_acc1``
Center band                 engine 1 over engine 0
South inner     MX          ``u_smp0_lo``, ``u_smp0_hi``, ``u_acc0``
South edge      MX          ``u_ovl``, ``u_sym``
=============== =========== ====================================

Samples enter on the west edge and dumps leave on the east edge, so each engine runs
from west to east: sample writers at the west ends of the inner rows, lanes under the
sample banks, the reduction networks at the center, the accumulator banks next to
``u_acc0`` and ``u_acc1``. The dump streamer and the loop processor sit at the east end
of the center band. A channel of about 80 um separates each edge row from its inner row,
for the code readers and the port's write paths. Metal5 runs horizontally in this kit,
so it never crosses a row. Each row leaves a gap of at least 100 um near the die center,
where the clock trunk, the state bus, code words and port writes pass north and south on
Metal2 and Metal4 with buffers. Elsewhere only TopMetal1 crosses a row, and the supply
straps over the rows leave part of its tracks free.

The power grid has Metal1 rails, Metal5 straps across the SRAMs that meet their Metal4
supply pins, and TopMetal1 straps that are the block's supply pins. Over the cell rows the
rails join the TopMetal1 straps directly. TopMetal2 is left to the chip. The static drop
must stay within 2 % on each rail. Signals route on Metal2 to TopMetal1, and Metal1
carries the cells' own pins and the rails.
