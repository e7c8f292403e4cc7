Area options at 8 lanes
=======================

The die of run 19 is 7.452 mm2. With the outline rule (cells and SRAMs over 0.56, then
the margins), a 7 mm2 die at 1.6:1 has a core of 3326.5 x 2069.0 um, which places
3.854 mm2. Less the SRAMs' 1.651 mm2, that leaves 2.203 mm2 for the cells with scan
flops, against 2.453 mm2 now. About 0.25 mm2 of cells, a tenth, would have to go. This
record looks at the two remaining ways to take it out without lowering the function.
Nothing was placed or routed, and the RTL and the flow are unchanged.

Dump buffers in the accumulator memories
----------------------------------------

At 8 lanes each accumulator memory uses 256 of its 512 words, so the two dumps of each
dump buffer (2,016 total and 256 header flops per engine) could in principle be kept
there. They can't, for two reasons that the specification gives:

* A boundary at the last block of one turn and another at the first block of the next
  turn end two dumps of one engine two cycles apart. Writing a dump takes 16 memory
  cycles, so the first dump must still be in flops when the second arrives.
* At that moment the memory port is taken for 32 cycles by the channel switch between the
  two turns.

With ``dump_tready`` high no dump may be lost, so both dumps must be held in flops, as
they are now. The move saves nothing, and the earlier estimate of 0.29 mm2 for it was
wrong.

Clock gates in place of enable multiplexers
-------------------------------------------

The synthesis holds every register enable with a multiplexer. An analysis of the netlist
of commit 4f6f3db found 14,405 flops whose data input loops back from their own output,
among them the dump buffer totals (4,032), the shadow accumulator bank (2,048), the
active bank (1,715) and the loop queue (756). Clock-gate inference in the synthesis
replaces such multiplexers with gates. On the whole design it inferred no gate: it
reported the enables of 4,066 bits as late or untimed and left the rest as they were,
with the root gates or without them, and with the flow's constraints or a plain clock
definition.

To size the gain, one correlator engine was synthesized alone at a 12 ns clock, with and
without inference:

============================= ============ ============
Engine alone, 12 ns           No gates     Gates
============================= ============ ============
Cells                         56,263       46,534
Flops                         8,660        8,660
Clock gates                   0            1,091
Cell area (um2)               883,031      824,835
============================= ============ ============

The gates save 58,000 um2 of each engine, 6.6 %, or about 0.12 mm2 for the die with both
engines, and perhaps 0.13 mm2 with the loop processor. That is half of the 0.25 mm2
needed, so the die would still be about 7.2 mm2. It would also add some 2,200 gates to
the clock tree, each with its scan enable to connect. It was not taken into the flow.

Why the whole design gets no gates
----------------------------------

The engine alone kept its 1,091 gates at the 8 ns clock, and the whole design got none at 12
or 24 ns, so timing is not the cause. The difference is the reset. Alone, the engine's
registers are cleared by the reset input itself. In the whole design they are cleared by the
reset block, where ``scan_mode`` selects the reset input in place of the synchronizer's
release, so that the chains can shift with the resets held off. The synthesis keeps the enable
multiplexer of every register whose clear depends on an input other than a reset, and it
does so whether ``scan_mode`` is timed, cut by a false path or held by case analysis.

Copies of the RTL of commit 5da6485 with the reset block changed were synthesized with a constraint file that
defines the two clocks alone. They are experiments, and none of them is a design option as it
stands, because each one loses the direct control of the resets while the chains shift.

================================= ============ ============ ============
Clear of the core registers       Bypass       Release      Release AND
                                  (as built)   alone        reset input
================================= ============ ============ ============
Cells                             131,924      110,173      110,344
Clock gates inferred              0            2,474        2,476
Bits behind inferred gates        0            12,080       12,086
Area with the SRAMs (um2)         3,755,973    3,621,717    3,619,311
================================= ============ ============ ============

A clear of the form ``scan_mode ? 1 : release`` also got no gates. On the whole design the
gates would save about 0.134 mm2 of synthesized area, which confirms the estimate above. The
die would then be about 7.2 mm2, still over the limit, so the reset bypass stays as it is.

Result
------

The two options together save about 0.13 mm2, about half of what the limit needs. The die area
stays open in ``signoff/pending`` at 7.452 mm2, the figure of run 19.
