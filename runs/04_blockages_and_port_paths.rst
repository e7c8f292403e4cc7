Run 04 to 07: blockages and the register port's paths to the memories
=====================================================================

Run 04 was the placement of ``make ci`` on commit e421a8e, with the engine front of commit
a3e73cc (14 % smaller). Setup met at +0.241 ns, but the sign-off's placement check failed::

    FAIL  placement    2 of 3 items passed, 21 s
            fail legal: check_placement: placed in rows (3765): _159338_, _159339_ and 3763 more

Of the 3,765 cells, 2,886 lay in the channels and 835 in the feed-through gaps. The
legalizer had run with the density-limited blockages lifted, and the detailed placer's
check treats such a blockage as a full one. Run 05 made the channels and gaps full
blockages from the start, opened only over the read-capture regions. The placement was
legal, but setup fell to -3.345 ns: the register port's mask register ``u_csr.half``
drives 320 byte-mask pins on five memories across the die, and the buffers that repair
added could no longer sit in the channels.

That path holds still for the whole of an access, so commit c083d10 makes the core side
request a memory one cycle after it holds the access, with an assertion that checks the
order, and commit a2aa9f4 times the holding registers to the memory pins over two
cycles. In run 06 the exception had no effect: the scan swap replaces each flop by a new
instance, and the flow dropped every exception that named a swapped flop::

    set_multicycle_path -setup -from {...} is dropped: instance u_csr.write_data[9]$_DFFE_PP_ is gone

Run 07 reads the constraints again after the swap.

==================== ======= ======= ======= =======
Figure               Run 04  Run 05  Run 06  Run 07
==================== ======= ======= ======= =======
Legal placement      no      yes     yes     yes
Setup WNS, slow (ns) +0.241  -3.345  -1.180  -0.465
Setup TNS, slow (ns) 0       -112.6  -21.9   -8.2
Hold WNS, slow (ns)  -0.609  -0.635  -0.595  -0.637
Hold WNS, fast (ns)  -0.251  -0.262  -0.245  -0.263
Placed cells         196,062 195,815 196,914 196,936
==================== ======= ======= ======= =======

The worst path of run 07 runs from the port's memory request ``u_csr.st_req`` through
the state controller's arbitration and mask select to ``u_state``'s byte masks
(-0.47 ns), then the code memories' read capture (-0.36 ns). The target of about 5 % of
the period (-0.4 ns) is missed by 0.065 ns. The next fix is in the RTL: the state
controller should register the granted mask, or take the port's mask only from the held
register, so that no arbitration sits in front of the pins. Hold is not repaired before
the clock tree. The die is 8.39 mm2, still over the 7 mm2 limit.

Run 08
------

Commit 60afde4 registers the granted request at u_state's pins, so that the arbitration and
the select no longer sit in front of the macro's setup time. Read data and forwards
move one cycle later, and the testbench passes unchanged. The run used 6 threads.

============================ ========== ==========
Figure                       Run 07     Run 08
============================ ========== ==========
Setup WNS, slow (ns)         -0.465     -0.393
Setup TNS, slow (ns)         -8.2       -3.4
Hold WNS, slow (ns)          -0.637     -0.658
Hold WNS, fast (ns)          -0.263     -0.273
Placed cells                 196,936    196,314
Die (mm2)                    8.39       8.42
============================ ========== ==========

Placed setup is now within 5 % of the 8 ns period. The worst paths are the code
memories' read capture (-0.39 ns), each through the buffer that repair puts on every
SRAM output pin because the SRAM view's capacitance limit reads as zero.

CI ran the same flow on a clean checkout of commit 60afde4 at 8 threads and placed it to
the same figures (setup WNS -0.393 ns, TNS -3.390 ns), and its floorplan check found 16
clock gates and 23,289 scan flops.
