Runs 09 to 16: clock tree, routing and the first whole sign-off
=============================================================

Runs 09 and 10 took run 08's placement (commit 60afde4's netlist) through the new clock
tree, routing, fill and GDS stages, to find what the routed layout needs. Runs 11 to 14
are the full flow from synthesis on the committed RTL with its clock gates.

Routing
-------

Run 09 built the tree from the root buffer at the die center (13 levels, 2.0 to 2.4 ns of
insertion delay, 395 ps of skew), routed globally with 2,174 tracks of overflow against the
adjusted capacity (all with free tracks) and routed in detail to 0 violations in about a
minute. Sign-off's slack and electrical checks on it failed::

    fail setup/func/slow_1p08V_125C: -1.2837 ns (at least 0), u_dcode.u_macro/A_DOUT[29] to u_code_mem.rdata[93]$_DFF_P_/D
    fail capacitance/func/slow_1p08V_125C: 63 pins over; worst u_pcode.u_macro/A_DOUT[35] 301.8 fF (at most 64)

The kit's SRAM views give the read data pins ``max_capacitance : "6.4e-14"`` in a library
whose unit is 1 pF, so the flow read a zero limit and put a buffer on every pin. With the
channels blocked, the buffer of ``A_DOUT[29]`` sat 300 um south, under the next SRAM row,
and the net ran out and back. Sign-off reads the limit as 64 fF, the end of the pins' load
tables. The flow now runs on copies of the views that state 0.064 pF (``flow/flow.mk``).

Run 10 placed run 08's floorplan again with those views. A nand4 then drove 0.45 pF with
an 8 ns slew after detailed routing, and setup at the slow corner was -3.09 ns on the
extracted layout, while it had met at global route. The detailed route step now ends with
a repair on extracted wires, which routes each round's changes again. On run 10 it took
setup to +0.24 ns and hold to +0.04 ns, with one SRAM input 9 % over its slew limit.

Clock gates, scan and extraction
--------------------------------

Run 11 is the full flow on commit ff1e767, whose RTL puts 96.5 % of the flops behind clock
gates. Placed setup met (+0.033 ns), and after the routed repair sign-off found::

    fail setup/func/slow_1p08V_125C: -0.004472 ns, u_engine0.u_replica.s1_below[0]$_DFFE_PP_/Q to u_engine0.u_replica.slot_pilot[16]$_DFFE_PP_/D
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer27551/Y 320.7 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 292.75 ps (at most 150), u_state_ctrl.rdata[27]$_DFF_P_/CLK; 3 of 23289 pins over

The three clock pins belong to SRAM read capture flops. Their regions were closed to every
other cell, so the tree put their leaf buffer beyond the next SRAM row, 290 um away. The
regions now open to the tree's buffers, and repair keeps a tenth of each electrical limit
in hand. Run 12 added the scan chains after global placement (31 chains of 748 or 749
flops on clk and one of 96 on port_clk). Sign-off then found::

    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[20], scan_in[22], ...
    fail setup/func/slow_1p08V_125C: -0.1651 ns, u_engine0.u_scheduler.block_table[0][4]$_DFF_P_/Q to u_engine0.u_scheduler.next_block[28]$_DFFE_PP_/D

where the flow's own extraction had read +0.063 ns. The platform's wire settings store a
tenth of the technology LEF's cut resistance (2 ohm for Via1, against 20), and sign-off
uses the LEF's. The routed repair and the final extraction now restore the LEF's values,
and the repair keeps 150 ps of setup in hand for sign-off's maximum RC. Each scan_in now
enters through a buffer at its pin.

Run 13 restored the cut resistance and kept the scan_in buffers. Its whole sign-off run,
with eight tools at a time, ran out of memory after the power check (the command's own
process held 20 GB). Slack had passed at every corner and mode by then, and one scan_in
had lost its buffer to repair, which the stitching now keeps with ``set_dont_touch``.
Whole runs now take four tools at a time.

Run 14: whole sign-off
----------------------

Run 14 is commit 36d030d, taken from synthesis to GDS. Its whole sign-off run took about
an hour with four tools at a time. The lines that failed::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dcode.u_macro/A_DIN[15] 0.6095 ns (at most 0.5952)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.007037 ns (at least 0), u_engine0.u_datapath.samples[32]$_DFF_P_/Q
                 to u_engine0.u_datapath.g_lane[4].u_lane.wiped_q[6]$_DFF_P_/D; 1 of 47715 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 202.24 ps (at most 150), u_code_mem.rdata[96]$_DFF_P_/CLK; 23 of 23289 pins over
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 8.358e+06 (at most 7e+06)
    SIGNOFF FAIL ajuga_trk (not signed off): 25 passed; failed: slack, clocks, electrical; open: goals

Every other check passed: lock, design, bench, size, structure, coverage (98.2 % of
lines, 96.8 % of branches), crossings, equivalence to the synthesized netlist and the RTL,
gate-level simulation, mutants, placement, macros, grid, routing (0 violations), antenna,
parasitics, corners, sdc, constrained, exceptions, power (112.5 mW on the workload), the
static drop (0.18 %, with ideal supplies at the TopMetal1 pins), DRC without the extra
rules, and LVS. Hold passed at +0.072 ns (fast corner), and the port registers lay within
0.395 ns of the mean arrival.

The slack and slew misses come from the gap between the flow's extraction and sign-off's.
The routed repair read +0.17 ns of setup and no limit broken at nominal RC, while
sign-off's slow corner takes 1.12 times the capacitance. Run 15 repeated run 14's routing
on a copy with 250 ps of setup and 15 % of each limit in hand, and sign-off's electrical
and slack checks passed on it. The clock slew miss is the read capture flops again: 78 of
their leaf buffers still stood beyond the next SRAM row, with about 1 mm of wire each,
although the regions were open to them. Run 16 (commit 5a9f7b2) moves each such buffer
to its sinks' middle inside the region before the repair behind the tree, and keeps the
new routed repair margins.

On run 16 sign-off's slack passed, and two misses remain, both listed in
``signoff/pending``::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_code_mem.rdata[57]$_DFF_P_/Q 309.8 fF (at most 300)
    PASS  slack        39 of 39 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 202.44 ps (at most 150), u_code_mem.rdata[29]$_DFF_P_/CLK; 6 of 23289 pins over

Moving the leaf buffers took the clock slew misses from 23 pins to 6, but the worst pin
is unchanged, so the six sit behind leaf buffers that serve flops outside one region too.
The capacitance miss is a read capture flop whose own repair reading stays inside its
limit. Both are the next work, as a round on the routed layout at sign-off's parasitics.

================================= ========== ========== ==========
Figure                            Run 14     Run 15     Run 16
================================= ========== ========== ==========
Routed repair, setup (flow, ns)   +0.174     +0.213     +0.287
Routed repair, hold (flow, ns)    +0.085     +0.063     +0.064
Sign-off setup, slow (ns)         -0.007     met met
Sign-off slew misses              2 pins     0          0
Sign-off capacitance misses       0          0          1 pin
Sign-off clock slew, typ (ps)     202        216  202
================================= ========== ========== ==========

Not run on runs 15 and 16: the whole sign-off (only grid, routing, slack, electrical and
clocks were run), and the project's own checks, whose figures in the README are run 14's.
