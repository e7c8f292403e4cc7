Area recovery to the 7 mm2 die
==============================

Run 20's die was 7.451 mm\ :sup:`2`. With the outline rule (cells with their scan flops and
the SRAMs over 0.56, at 1.6:1, with the margins), a 7 mm\ :sup:`2` die holds 2.203 mm\ :sup:`2`
of cells, against 2.451 mm\ :sup:`2` in run 20. Three changes were made, each synthesized
and taken at least to placement. All three are kept.

The inventory below comes from ``make area-inventory`` (``scripts/area_inventory.py``) on
each run's synthesized netlist. Flops count at the size of their scan twin (63.5 um\ :sup:`2`).
An enable multiplexer is a cell that feeds a flop's own output back to its input, with the
inverter behind it.

============================ =========== =========== =========== ===========
Area (um2)                   Run 20      Run 21 (a)  Run 22 (c)  Run 23 (b)
============================ =========== =========== =========== ===========
Flops                        1,353,502   1,353,502   1,209,738   1,178,496
Enable multiplexers          200,828     22,307      22,408      24,656
Clock gates                  1,635       5,028       4,904       4,904
Buffers and inverters        140,807     113,846     112,164     110,265
Other logic                  752,963     743,170     726,620     709,397
Total, with scan flops       2,449,736   2,237,854   2,075,835   2,027,718
============================ =========== =========== =========== ===========

============================ =========== =========== =========== ===========
Outline figure               Run 20      Run 21 (a)  Run 22 (c)  Run 23 (b)
============================ =========== =========== =========== ===========
Synthesized cells            135,263     110,980     107,342     105,270
Flops                        21,315      21,315      19,051      18,559
Clock gates                  53          163         159         159
Cells with scan flops (um2)  2,451,153   2,238,912   2,076,797   2,028,802
Die (um)                     3452.16 x   3362.40 x   3292.32 x   3271.20 x
                             2158.38     2101.68     2060.10     2044.98
Die (mm2)                    7.451       7.067       6.783       6.690
============================ =========== =========== =========== ===========

Clock gates in place of enable multiplexers (run 21)
----------------------------------------------------

The synthesis infers no clock gate in this design (``runs/08_area_options.rst``), so every
register that held its value under an enable kept a multiplexer in front of its scan flop,
0.2 mm\ :sup:`2` in all. Commit 012e973 gives 110 register groups their own gate through the
clock gate wrapper, with ``scan_en`` as test enable and the group's load condition as enable.
The largest were the dump buffer slots (4,628 bits, 0.112 mm\ :sup:`2` saved with their
selects and buffers), the shadow accumulator banks, the code windows, the loop input queue
and the loop processor's registers. The same commit took out the reset terms of 33 older
gate enables (review row V1).

Run 21 placed the netlist in its derived outline of 7.067 mm\ :sup:`2`: 125,424 cells and
2.335 mm\ :sup:`2` after placement repair. The placement report gave -0.299 ns of setup at
the slow corner, on the reset recovery of five flops of the code loop behind a new gate,
which the clock tree step repairs. The die was still 1 % over the limit.

One dump in each engine's dump buffer (run 22)
----------------------------------------------

Each engine's dump buffer held two dumps, 2,272 flops in the two engines after the gates.
``runs/08_area_options.rst`` had found that the second dump could not move into the
accumulator memory. Commit 2f24dea keeps one dump per engine and lets a boundary block wait
for the buffer, at most 64 cycles, as the specification's dump stream section derives. The
change was reviewed against the requirements, and the review table's rows C1 to C6 hold its
findings and the runs that cover them.

Run 22 took the netlist through the whole flow in its derived outline of 6.783 mm\ :sup:`2`.
Placement gave +0.377 ns of setup, global routing ended with 75 tracks of overflow, and the
router left no violation. Sign-off's slack, electrical and clock checks passed on the routed
layout, with +0.408 ns of setup and +0.067 ns of hold.

Registers that hold no information (run 23)
-------------------------------------------

A synthesis without the keep policy, for analysis only, dropped 523 register bits of commit
2f24dea as constant or as copies of others. Commit 2d6616f stores only the bits that carry
information in five groups: the state controller's write masks (248 bits, now one bit for
each 32-bit half), the carry-save tree registers (144 bits), the replica's chip offsets
(40 bits), the pair sums (16 bits) and the code windows' fetch registers (44 bits). Each
assumption has an assertion in the RTL. The analysis synthesis still drops 68 bits, of which
40 are copies between the pilot and data windows and 22 are dump header fields.

Run 23 placed the netlist in 6.690 mm\ :sup:`2` with +0.372 ns of setup.

Run 24, release 1.0
-------------------

``make signoff`` in a clean checkout of commit 12f0f16 rebuilt the frozen RTL and the
layout of run 23, whose final DEF it matched byte for byte, and ran the whole sign-off and
the project's own checks in 64 minutes. The planned scan enable tree of review row V3 is
in this layout: 2,676 buffers, every sink five levels deep. Lines of the run::

    PASS  mutants      2 of 2 items passed, 3063 s
    PASS  slack        39 of 39 items passed, 797 s
    PASS  clocks       16 of 16 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  lvs          10 of 10 items passed, 1677 s
    SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    CHECK GATING PASS
    CHECK POWER PASS: idle cells at 7.6% of the workload's
    SCAN PASS
    signoff: sign-off command and own checks passed

``signoff run signoff/ajuga_trk.toml --release`` on the same database then gave
``SIGNOFF PASS ajuga_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
in 50 minutes, its record check finding all 24 figures as ``runs/signoff.csv`` holds them.
The lock check had nothing to judge in the clean checkout, which does not hold the locked
limits' source. The DRC ran without the kit's extra rules and density, and the SRAMs were
black boxes in DRC and LVS.

============================== ===================== =====================
Figure                         Run 20                Run 24
============================== ===================== =====================
Die                            7.451 mm2             6.690 mm2
Cells as placed                155,402               123,386
Setup, slow corner             +0.333 ns             +0.440 ns
Hold, fast corner              +0.066 ns             +0.063 ns
Clock pin slew, typical        57.7 ps               110.5 ps
Port register skew             0.101 ns              0.102 ns
Global route overflow          1,500 tracks          330 tracks
Gated flops                    96.8 %                96.7 %
Power, idle window             9.46 mW               8.21 mW
Power, workload window         177.8 mW              116.0 mW
Idle share of cell power       5.6 %                 7.6 %
Coverage, lines and branches   98.2 and 96.4 %       98.6 and 97.4 %
Mutants caught                 26 of 30, 18 of 20    27 of 30, 18 of 20
============================== ===================== =====================

The idle share rose from 5.6 to 7.6 % because the workload's cell power fell by 35 %
while idle's fell by 13 %. The per-unit report of the power check gives the cause. Under
load the accumulator banks (12.7 mW each), the datapaths and the schedulers lead, and
their registers now load only when their gates open. At idle the engines and the loop
processor draw almost nothing (3 uW or less each) behind their root gates, and what stays
is the clock tree of the free clock (3.6 of 8.1 mW), the code memories' read registers
(2.0 mW) and the state controller (1.2 mW), which serve the register port and are not
gated. The clock pins' slew rose from 57.7 to 110.5 ps with the 106 new gates, within the
150 ps limit. A timing session on run 24's database, with sign-off's typical parasitics,
read the slew at all 18,718 register, gate and SRAM clock pins. Every pin but one is
below 77 ps. The one at 110.5 ps is ``u_sample0.line_addr[4]``, behind the new gate of
the sample buffer's line registers (``u_sample0.u_line_gate``). That gate's 150 flops lie
in two groups, most of the line register at y = 113 to 230 um, and the line address and
34 line bits beside the sample buffer memories at y = 514 to 537 um. The tree builder put
this one address bit into a leaf cluster of the first group, so its leaf wire runs 290 um
from an ``sg13g2_buf_16`` that drives two flops next to it. The layout was not changed,
since the pin is within the limit.

Result
------

The die is 3271.20 x 2044.98 um, 6.690 mm\ :sup:`2`, within the 7 mm\ :sup:`2` limit. The
netlist of commit 2d6616f is the new RTL freeze, and run 24 gave SIGNOFF PASS on it. Every change kept 8 lanes and 32 channels,
and all 11 bench runs passed after each, with no dropped block and the workload's busy
share at 65.38 %.
