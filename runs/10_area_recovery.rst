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

Result
------

The die is 3271.20 x 2044.98 um, 6.690 mm\ :sup:`2`, within the 7 mm\ :sup:`2` limit. The
netlist of commit 2d6616f is the new RTL freeze. Every change kept 8 lanes and 32 channels,
and all 11 bench runs passed after each, with no dropped block and the workload's busy
share at 65.38 %.
