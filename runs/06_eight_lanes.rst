Run 17: eight lanes
===================

At 16 lanes the first synthesis gave 195,000 cells and the frozen RTL 174,415, over the
150,000 up to which ``LANES`` stays 16, and the die took 8.36 mm2 against 7 mm2 after three
rounds of area recovery (run 14). Commit 9247b52 derives every lane-count value of the RTL
from ``LANES`` and sets it to 8, and commit f1645c7 does the same for the model, the
testbench and the cases. Every block count scales by 16/``LANES``, so the scheduler and
the start limits keep their times. At 16 lanes the new RTL gives the same traces as the
old on the 16-lane testbench.

Size
----

============================== ============ ============
Figure                         16 lanes     8 lanes
============================== ============ ============
Synthesized standard cells     174,415      136,179
Flops                          23,289       21,315
Cell area with scan flops      2.95 mm2     2.45 mm2
SRAM area                      1.651 mm2    1.651 mm2
Die at 56 % starting           8.358 mm2    7.452 mm2
Channels                       64           32
============================== ============ ============

The cells fell by 22 %, not the third that the plan expected, because the flops of the
dump buffers, the double-banked accumulators, the loop processor and the registers do not
scale with the lanes. The outline is 3452.64 x 2158.38 um (aspect 1.600), 6.5 % over the
7 mm2 limit. The die area stays open in ``signoff/pending``. At 8 lanes each accumulator
memory uses only 256 of its 512 words, but the dump buffers (about 4,500 flops) cannot move
there, as ``08_area_options.rst`` shows.

Placement and routing
---------------------

The floorplan scripts placed the eleven SRAMs in the smaller core without a change. Placed
setup at the slow corner was +0.333 ns, with hold left to the clock tree step.

The full flow from synthesis took 22 minutes at 8 threads. Global routing left 5,176
tracks of overflow on 3,488 gcell edges, all with free tracks, and detailed routing ended
with 0 violations. Sign-off's routed checks (``make routed-layout``) gave::

    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.06552 ns (at least 0), u_engine0.u_replica.s1_above[5]$_DFFE_PP_/Q to u_engine0.u_nco.wrap_lane[1]$_DFFE_PP0P_/D; 1 of 43765 endpoints miss
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk: 0.6701 ns (at most 0.5), u_sample0.g_partial[2].beat_data[20]$_DFF_P_/CLK at 2.563, mean 1.893; 16 of 388 port registers over
          fail slew/func/typ_1p20V_25C: 252.81 ps (at most 150), u_code_mem.rdata[62]$_DFF_P_/CLK; 33 of 21315 pins over

The electrical misses of run 16 are gone. On the failing setup path one ``nand2_2`` drives
453 fF with a 2.2 ns slew, which the routed repair left; a buffer on that net is the next
fix. The port skew misses are the antenna partial-beat registers, which sit behind their
own clock gates at the west edge, deeper in the tree than the other port registers. The
slew misses are SRAM read capture flops, as at 16 lanes. All three stand in
``signoff/pending``. The early sign-off, the floorplan and scan check, the equivalence
proof and the scan shift (SCAN PASS, 32 chains of 96 to 685 flops) passed.
The whole sign-off, with DRC, LVS, power, IR drop and gate-level simulation, was not run at
8 lanes.

Bench, coverage and mutants
---------------------------

All 11 testbench runs pass at 8 lanes. The workload serves 32 channels with no dropped
block at 65.37 % busy. Coverage and mutants pass sign-off's bars (``signoff run --only
lock,design,bench,mutants,coverage``). Seven mutants survive::

    survivor 21: rtl/ajuga_sync.sv:15: u_reset.u_port_to_core_sync.sync_stage1 stuck at 1
    survivor 22: rtl/ajuga_engine.sv:488: '~run_valid' stuck at 1, in the logic of u_engine1.idle_now
    survivor 27: rtl/ajuga_trk.sv:184: '~loop_idle | loop_push[0]' stuck at 1, in the logic of u_loop_gate.enable
    survivor 30: rtl/ajuga_nco.sv:300: u_engine1.u_nco.last_discard inverted
    survivor 92: rtl/ajuga_scheduler.sv:272: 'start_entry == CHANNEL_W'(e)' inverted, in the logic of u_engine1.u_scheduler.block_table
    survivor 100: rtl/ajuga_nco.sv:284: 'do_step | (mode == MODE_BOUNDARY)' stuck at 1, in the logic of u_engine1.u_nco.code_update
    survivor 106: rtl/ajuga_cordic.sv:81: 'running && step[4]' inverted, in the logic of u_loop.u_cordic.phase

Survivors 21, 22, 27, 30 and 106 survived at 16 lanes too. Survivor 21 is equivalent under
the specified reset length, 22 and 106 are equivalent by argument with identical traces in
every run, 27 holds the loop processor's root gate open and costs only power (the sign-off
design check forbids a testbench that looks inside the design), and 30 changes cycle timing
only, which the specification does not bound. No test was added for them.
Survivor 92 is new: it inverts the match of the start entry in engine 1's table of next
blocks, and no run notices. No test has been added for it yet, and it is listed as a
weakness of the testbench. Survivor 100 updates the code phase register in more cycles
than needed; the traces of every run stay the same.
