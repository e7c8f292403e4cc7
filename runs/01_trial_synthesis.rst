Run 01: trial synthesis and first placement
===========================================

The full-size RTL of commit f422cea (``LANES`` = 16, 64 channels) was synthesized at the
slow corner and placed on the planned floorplan with 8 threads (``make place``).

Synthesis inventory
-------------------

============================== ========= ============
Class                          Cells     Area (um2)
============================== ========= ============
Flops                          25,368    1,243,368
Clock gates                    50        1,542
Buffers and inverters          37,374    278,737
Other logic                    132,225   1,372,468
Total standard cells           195,028   2,897,319
SRAMs                          11        1,651,126
============================== ========= ============

The flops count 56,000 um2 more as scan flops (3.266 mm2 of cells in all). Synthesized
alone in area mode, one correlator engine took 1.18 mm2 (78,000 cells, 10,500 flops), of
which the datapath took 0.73 mm2 (6,660 flops: 2,016 in the two accumulator banks, about
2,270 in the dump buffer) and the control front 0.45 mm2 (3,800 flops, 1,024 of them in
the scheduler's table of next blocks). The loop processor took 0.15 mm2 and the control
and status registers 0.085 mm2.

Outline
-------

The placed area of cells and SRAMs is 4.917 mm2. At the 56 % starting utilization the
core is 8.78 mm2, so the 1.6:1 die is 3776.64 x 2362.50 um, 8.92 mm2. That misses the
7 mm2 limit by 27 %. It reaches 7 mm2 when cells and SRAMs place in 3.92 mm2, that is
with 2.27 mm2 of standard cells, 30 % less than now.

Placement
---------

=========================== =========
Figure                      Value
=========================== =========
Placed cells                216,943
Core utilization            57.3 %
Setup WNS, slow             -1.617 ns
Setup TNS, slow             -773.4 ns
Hold WNS, slow / fast       -0.648 / -0.268 ns
=========================== =========

The worst paths were:

* ``u_csr.half`` to the byte masks of all four code memories and the state memory, 320
  pins across the die behind a chain of small synthesis buffers (-1.62 ns). No timing
  repair runs before the clock tree yet.
* ``u_engine*.u_scheduler.block_table``, the oldest-block search over 32 channels
  (-1.64 ns).
* The state memory's read data through the capture enable's mux (-1.26 ns). Commit
  6663ffb captures it in every cycle instead.

Because the clock is missed, synthesis left out the clock gates of most enables, and
31,800 AND-OR cells hold those registers' values instead.

Decision
--------

Area is recovered in the control front first: the scheduler keeps only the low bits of
each channel's next block, and the front's replica and window logic is shared. The
datapath's two tree stages are merged where timing allows. ``LANES`` stays 16, because 8
halves the channels.
