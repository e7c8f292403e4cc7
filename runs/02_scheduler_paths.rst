Run 02: SRAM capture and scheduler paths
========================================

Run 01 missed setup by 1.6 ns, with 773 ns of total negative slack. Two RTL changes
followed. The state controller and the code memory arbiter capture the macro output in
every cycle, without the enable mux that the 6.42 ns read had no room for (commit
6663ffb). The engine's scheduler no longer writes its table of next blocks from the
result of the oldest-block search in the same cycle (commit 237e3f6). The run is the
placement of ``make ci`` on commit 237e3f6, with 8 threads.

========================== =============== ===============
Figure                     Run 01          Run 02
========================== =============== ===============
Synthesized cells          195,028         185,414
Flops                      25,368          24,812
Placed cells               216,943         206,996
Cell area (mm2)            3.381           3.261
Setup WNS, slow (ns)       -1.617          -1.171
Setup TNS, slow (ns)       -773.4          -27.3
Hold WNS, slow / fast (ns) -0.648 / -0.268 -0.642 / -0.265
========================== =============== ===============

The worst paths now are::

    u_engine0.u_scheduler.next_block[1] -> u_engine0.u_scheduler.scan_wcount[0]   -1.17
    u_state_ctrl.rdata[14] from u_state                                             -0.76
    u_engine1.u_nco.chip[4]                                                         -0.51

The scheduler path ends in an inverter of the smallest size driving 0.15 pF at a
1 ns slew, so it is partly an electrical repair fault. The state memory's capture flops
are placed far from the macro's pins. The floorplan check, the early sign-off of the
constraints and the mutant check pass. Hold is not repaired before the clock tree.
