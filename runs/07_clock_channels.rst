Runs 18 and 19: clock wires round the SRAM rows, and the park run at gate level
==============================================================================

Run 17 left three timing items open after routing: one setup miss of 0.066 ns, 33 SRAM
read capture flops over the 150 ps clock slew limit, and 16 sample port registers up to
0.670 ns after the mean clock arrival. The whole sign-off of run 17 then added a fourth,
the ``park`` run failing in the gate-level simulation.

Cause of the timing items
-------------------------

The three items had one cause. The read capture regions, which hold the capture flops in
the channels between the SRAM rows during placement, were still in place when the tree
was built. The legalizer keeps every cell that is not a member out of a region, of either
type, so the tree's buffers for the channels were legalized beyond the next SRAM row, and
the clock wires ran round the row. In run 17, 73 clock nets were longer than 600 um, and
the longest, which fed the sample line registers of antenna 0, was 2.3 mm long. The
placement estimate of the tree saw none of this, and the detours showed only after
routing:

* the capture flops' leaf buffers stood up to 300 um from their flops (slew up to 253 ps),
* the gated branches of the sample line and partial-beat registers, whose registers lie on
  both sides of the south SRAM row, crossed the row twice (port skew 0.670 ns),
* the setup miss passed two long data nets at 1.4 and 2.2 ns of slew, which the routed
  repair stopped short of, 0.09 ns under its margin.

Attempts
--------

Run 18 joined each capture flop's leaf buffer to the region's group after the tree was
built, so that the legalizer kept it beside its flops, and let the tree builder copy clock
gates. No gate was copied. The capture flops were clocked earlier, while the SRAM clock
pins stayed behind buffers beyond the next row (2.947 ns against 1.987 ns at the capture
flops), so the SRAM reads missed setup by 0.33 ns, and the port skew grew to 0.745 ns
(``scripts/port_clock.tcl``). Strengthening the clock cells of the late port registers
was tried on run 17's routed database alone: it moved the worst register by 0.1 ns and
the mean with it, and it was dropped.

Run 19 removes the capture regions once placement ends (``flow/cts_root.tcl``), before the
tree is built. A trial tree on run 18's placement showed 49 clock drivers more than 100 um
from their sinks' center, against 94 with the regions, and 23 clock nets crossing an SRAM
row, against 38. Run 19 also has repair hold slews to 1.5 ns at placement
(``SLEW_MARGIN`` of 40 %) and on the routed layout, where the repair now takes every gain
(``tools/route_repair.tcl``). The effects of these changes were not measured apart.

=================================== ============ ============ ============
Figure                              Run 17       Run 18       Run 19
=================================== ============ ============ ============
Setup after the first detailed      -0.098       -1.356       +0.130
route (flow, ns)
Setup after the routed repair       +0.163       -0.313       +0.34
(flow, ns)
Setup, sign-off, slow corner (ns)   -0.066       not run      +0.225
Hold, sign-off (ns)                 +0.029       not run      +0.040
Clock pin slew, typical (ps)        252.8        not run      58.4
Port register skew (ns)             0.670        0.745 (own)  0.135
Global route overflow (tracks)      5,176        not read     2,025
Router violations                   0            0            0
=================================== ============ ============ ============

Sign-off's routed checks on run 19 (``make routed-layout``) gave::

    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.2245 hold_slack_ns=0.039659
    fail pending/setup/*: nothing fails under the pending row ajuga_trk:slack:setup/*: remove the row
    fail pending/slew/*: nothing fails under the pending row ajuga_trk:clocks:slew/*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row ajuga_trk:clocks:port_skew/*: remove the row

The three rows were removed from ``signoff/pending``.

The park run at gate level
--------------------------

The whole sign-off of run 17 failed its gate-level simulation in one run, on both the
synthesized and the final netlist, for every start state::

    FAIL  gatesim      20 of 22 items passed
          fail synth/test=park: fails from seed1, seed2, seed3, ones: BENCH FAIL at 178.584 us:
          channel 2 dump 17013 differs from the model

The netlists were not at fault. At 8 lanes the park run restarted channel 2 at block -42,
600 blocks behind a write counter that stood at 558, so the channel read buffer lines that
had never been written. The RTL testbench starts its memories at zero, which is what the
model assumed, while the gate-level runs start them at random or all-ones values. A
four-state simulation of the RTL showed the first unknown in the antenna 0 memory's read
register at 176.628 us, at the address of block -42. The restart now waits until the
buffer holds the lines that it starts behind, the model stops on a start below block 0
(the old run fails there), and the specification states that such a start reads unwritten
lines. Started from random values, the RTL testbench also tripped a dump buffer assertion
on the first clock, because the core reset gave its synchronizer no edge at time zero. The
testbench now starts with both resets released and asserts them at power-up. Every test
name then passes from random start states.

Whole sign-off of run 19
------------------------

``make signoff`` on commit 3ba37da, which rebuilt run 19's layout unchanged from the
tree stage on, gave::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        3 of 5 items passed
    SIGNOFF OPEN ajuga_trk (not signed off): 27 passed; open: goals

Every check passed but the goals, whose two misses are listed in ``signoff/pending``: 32
channels against the 64 that the limits name, and the die area of 7.452 mm2. The lock
check was not applicable in that working copy. The project's own checks passed.

================================= ===================== =====================
Figure                            Run 17                Run 19
================================= ===================== =====================
Setup, slow corner                -0.066 ns             +0.225 ns
Hold, fast corner                 +0.029 ns             +0.040 ns
Setup, shift mode                 +0.003 ns             +1.164 ns
Clock pin slew, typical           252.8 ps              58.4 ps
Port register skew                0.670 ns              0.135 ns
Placed cells                      157,274               155,275
Cell area as placed               2.646 mm2             2.618 mm2
Wire length                       12.21 m               11.40 m
Workload power, sign-off          105.4 mW              105.4 mW
Static IR drop                    0.21 %                0.17 %
Idle cells against workload       5.7 %                 5.1 %
Flops behind clock gates          96.8 %                96.8 %
Gate-level simulation             park failed           pass
================================= ===================== =====================

Both DRC runs left out the kit's extra rules and density (``[decks] extra_rules = false``
in a design of over 10,000 cells), and both checked the SRAMs as black boxes in DRC and
LVS. The static drop takes every TopMetal1 supply pin as an ideal source. The mutation
check passed its bars in both runs with the same seven survivors, so the scheduler
survivor (the start match inverted for one entry of engine 1's table of next blocks) was
still not caught by the test that was added for it: its start could land while the
corrupted entry belonged to a channel that was not enabled, or to one whose next turn
wrote the entry again.

Commit 084db29 restarts every engine-1 channel in one enable, with the samples paused,
around the start far ahead of the samples. On commit 084db29, ``signoff run --only
bench,mutants,coverage`` caught that mutant, with 18 of 20 control mutants caught against
17 before and six survivors, and ``signoff run --only gatesim`` on run 19's layout passed
22 of 22. The rest of the whole sign-off does not read the testbench.
