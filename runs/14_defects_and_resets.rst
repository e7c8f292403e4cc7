Six RTL defects, reset crossings and runs 31 to 35
==================================================

A comparison of release 1.3's RTL with the specification, the interface and the model
found six defects. Four show in simulation. The other two are reset crossings that a
zero-delay simulation cannot show: the assertion of ``rst_n`` reached flops of the port
clock and the pins of every SRAM between clock edges. The sign-off crossing entry for the
resets waived every crossing from both reset pins, though its reason covered only their
release. Each defect has a test that fails on release 1.3's RTL and passes on the mended
RTL, and the block was laid out once for all of the mends.

Defects and tests
-----------------

Each test was run on the RTL of release 1.3 (commit 4616de2) and on the mended RTL, with
the bench as committed. The tests joined the bench runs of their topic, since sign-off
takes at most 12 runs (run 31 below).

===================================== ======================== =====================================
Defect                                Test                     Release 1.3's RTL
===================================== ======================== =====================================
A gain written during a loop update   ``single``: each gain    13 of 140 updates of the gains took
mixed old and new digits in one       and base written at 20   neither value (K1, K2, K3, F1, F2
product                               delays behind dumps      once, KD and KCA 4 times)
A park of the channel just switched   ``park``: three cases of 18 of 67 parks changed the previous
to, before its first block, left the  a park at a turn switch  channel's sums (11 of 11 behind a
previous channel's sums unsaved                                held dump, 1 of 48 across the
                                                               switch, 6 of 8 behind a busy loop
                                                               processor), 71 failures
A loop update written after the       ``single``: park swept   6 of 21 parks with the loop
channel's ACTIVE bit cleared          around the dump, words   processor idle and 14 of 17 with it
                                      4 to 6 written at once   busy left a word overwritten
                                      and read back
A leaving channel more than 2,047     ``turns``: overloads     channel 2 parked 11,438 blocks
blocks behind wrapped its age in the  stopped after 20,000,    behind W while ``BUSY0`` stood still
turn table                            26,000 and 32,000 cycles (26,000), 14,438 (32,000)
``rst_n`` reached the port's          ``make check-resets``;   15 pins of the port clock reached;
handshake flops between port_clk      the crossing entries     the crossing check found 4 unlisted
edges                                 narrowed                 crossings
``rst_n`` reached the memories' pins  ``make check-resets``    249 pins of all eleven SRAMs reached
between clk edges
===================================== ======================== =====================================

The first failure of each run on release 1.3's RTL::

    BENCH FAIL at  1360.882 us: K1 written fff0edcb at delay 18 behind dump 47177: word 4 reads
    37fffbfc0639e492, the update gives 37ffff0406460538 with the old K1 000f1234 and
    37fffbf70639d0ca with the new
    BENCH FAIL at  3104.448 us: channel 1 dump 54956 differs from the model
    BENCH FAIL at  1539.795 us: stop after 26000 cycles: channel 2 parked at block 12470, 11438
    blocks behind W 23908, while BUSY0 stood still

On the mended RTL all twelve bench runs pass. ``reset_access`` drives ``rst_n`` across
every cycle of a port access and of a code memory grant and checks the outcome that the
interface states. It passes on both RTLs, since a zero-delay simulation does not show the
crossing. It failed at 16 points on a copy of release 1.3's RTL with two faults put in (the
acknowledge synchronizer outside the core reset, and code memory writes while ``rst_n``
is low), which shows that it reads the outcome.

Mends
-----

* The loop processor copies the seven gains and both bases as it takes an update from its
  queue, and every product of that update uses the copies (288 flops behind the entry
  clock gate).
* A parked channel that has issued no block since its turn began first issues one empty
  block. It carries the bank swap, so the previous channel's sums are saved in pipeline
  order whichever way the turn ends. The block reads line ``W - 1``, so it is never
  dropped.
* Each engine keeps an update-pending bit for each channel, set by the issue of a
  boundary block and cleared once the loop processor has written that update. A park
  completes only with the bit clear.
* A leaving channel whose backlog is above the cap enters ``W - BACKLOG_CAP`` in the turn
  table, as the scan already did.
* The core takes ``rst_n`` through a second two-flop synchronizer, so every core register
  is cleared at a clk edge and no memory pin changes within a cycle. Only the dump stream
  is cut at once. Each reset enters the other clock as a level from a register of its own
  clock, through a two-flop synchronizer. The register port watches the core reset for
  three port_clk cycles after each acknowledge and carries the access out once more after
  the reset if it saw one.

Reset crossings
---------------

The crossing entries for the resets now name, for each reset pin, the synchronizer that
releases it in its own clock, and the copies of each reset in the other clock have
synchroniser entries. With these entries the crossing check fails on release 1.3's
layout, rebuilt for the purpose with the same final DEF (md5 49142cb469ae)::

    FAIL  crossings    8 of 9 items passed, 76 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: port_rst_n (asynchronous)
            to u_reset.u_port_to_core_sync.sync_stage2 (clk), rst_n (asynchronous) to
            u_reset.u_core_to_port_sync.sync_stage2 (port_clk).

The crossing check does not follow a reset's assertion through the flops that it clears,
so it cannot see the paths into the port's handshake flops or the SRAM pins. ``make
check-resets`` does: it times the final layout through the flops' clear arcs with scan
off. On release 1.3's layout::

    resets: rst_n reaches 15 port_clk pins
    resets: rst_n reaches 249 SRAM pins
    resets: port_rst_n reaches 3 clk pins
    CHECK RESETS FAIL: 267 pins reached by a reset's assertion within the cycle

and on run 31's layout every count is 0.

Runs
----

A flow build of release 1.3's commit, made for the crossing check above, gave run 24's
final DEF again (md5 49142cb469ae). Runs 31 to 35 are ``make signoff`` in clean checkouts.
Runs 31, 32 and 35 built the same final DEF (md5 82396557a048), as did a flow build of
the merged RTL before them, because no change after run 31 touched the RTL, the
constraints or the layout scripts.

* Run 31 (commit 6240ab4) failed sign-off's design check, which allows 12 bench runs::

      FAIL  design       13 of 14 items passed, 2 s
              fail bench/runs: 15 runs (at most 12)

  The four new runs had been added beside the eleven. Three of them joined the run of their
  topic (``park``, ``turns`` and ``single``), and ``reset_access`` stayed a run of its own.
  The run was stopped once the checks then under way had passed.
* Run 32 (commit 946c1b9) ended in SIGNOFF FAIL on one check::

      FAIL  gatesim      22 of 24 items passed, 2451 s
              fail final/test=reset_access: fails from seed1, seed2, seed3, ones: BENCH FAIL at
              777.227 us: code memory read at 014b with rst_n at cycle 0 returned aeb6a4c2,
              expected 00000000

  The reset sweep around code memory grants read words that the run had not written and
  expected 0, which only a simulator that starts the memories at 0 gives. A word that a
  trial reads is now written first. With Verilator's random start state the run failed in
  the same way before that change and passes after it. Of the own checks, ``make
  port-slacks`` failed: the slow model reads the port inputs' hold 36 ps above sign-off,
  where the integration notes asked for 30 ps of margin. Of those 36 ps, 17 come from the
  hand-off's extraction (the block reads 0.438 ns with it, sign-off 0.421 ns on
  ``port_wdata[20]``) and 19 from the model's lumped input wire. The integration notes now
  ask for 40 ps, and the check holds the models to that. Sign-off's mutant check passed
  with 26 of 30 and 17 of 20 caught. Survivor 90, the port's repeat of an access with its
  IDLE condition stuck at 1, is visible at the ports when the host holds ``port_req`` high
  through a reset. ``reset_access`` now sweeps the K1 writes once more with the host
  holding ``port_req`` for 24 port cycles past ``port_ack``. On a copy of the RTL with
  that mutation it fails at three delays (``K1 reads 00000000 after the reset, written
  ec1e42fa, in flight as rst_n fell``).
* Runs 33 (commit 50dddc4) and 34 (commit 8977b48) were stopped early, in synthesis and in
  sign-off, when the test for survivor 90 and then the port slack margin were changed.
* Run 35 (commit b9c3ca4, release 1.4) ended in SIGNOFF PASS, and every own check passed,
  in 3,787 s::

      PASS  mutants      2 of 2 items passed, 2911 s
      SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      CHECK UTILIZATION PASS: starting 56.29%, layout 59.0%
      CHECK POWER PASS: idle cells at 7.6% of the workload's
      CHECK RESETS PASS
      port slacks: PASS every model within 0.040 ns above sign-off
      signoff: sign-off command and own checks passed

  The mutant check caught 27 of 30 mutants and 18 of 20 of the control logic, and set
  aside one that changes only a RAM's idle pins. Four of its five survivors are those of
  release 1.3 under new numbers, each read against the RTL in
  ``runs/11_models_and_mutants.rst``: 24, 27, 99 (there 98) and 106 (there 105). The
  fifth, 8, gives the core the port reset pin in place of the port domain's released
  reset, so the core sees the port out of reset two ``port_clk`` edges early. No port
  sees it, because the port itself raises no request until its own synchronizer releases
  it at those edges. It takes the place of release 1.3's mutant 23, the same copy released
  one ``clk`` edge early.

======================================= ======================= =======================
Figure                                  Run 30 (release 1.3)    Run 35 (release 1.4)
======================================= ======================= =======================
Synthesized cells                       105,270                 105,782
Cells as placed                         123,386                 125,018
Cell area as placed                     2.205 mm2               2.229 mm2
Setup, slow corner                      +0.440 ns               +0.244 ns
Hold, fast corner                       +0.063 ns               +0.082 ns
Setup at slow with the delivered SPEF   +0.340 ns               +0.081 ns
Clock pin slew, typical                 110.5 ps                54.8 ps
Port register skew                      0.102 ns                0.110 ns
Global route overflow                   330 tracks              721 tracks
Gated flops                             96.7 %                  96.7 %
Power, whole workload run               68.5 mW                 68.1 mW
Static drop, ``VDD``                    0.20 %                  0.11 %
Coverage, lines and branches            98.6 %, 97.4 %          99.0 %, 98.0 %
Mutants caught, all and control         27 of 30, 18 of 20      27 of 30, 18 of 20
======================================= ======================= =======================

The setup slack fell by 0.196 ns. The worst path at slow now runs from engine 1's NCO
(``u_nco.chip[1]``) into the symbol and overlay windows' run bits, 0.244 ns, and with the
hand-off's SPEF, which counts the metal fill, the block's worst setup slack is 0.081 ns.
Every overflow of the global route lies on a gcell edge with free tracks, and detailed
routing ended with no violation.

``signoff run signoff/ajuga_trk.toml --release`` on run 35's database gave, in 3,083 s::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ajuga_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of commit b9c3ca4 in
1,149 s. Its equivalence proof of the final netlist ended EQUIVALENT, and ``make
check-resets`` passed there too. The pictures in ``runs/`` are of this layout.
