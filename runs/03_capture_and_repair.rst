Run 03: read capture at the pins and setup repair at placement
==============================================================

Run 02 left three kinds of setup misses at placement: the scheduler's backlog compare
(-1.17 ns), the state memory's read data (-0.76 ns, its capture flop placed 1.7 mm from
the macro pin), and paths from the ``scan_mode`` input through the reset bypass to
recovery checks (-0.54 ns). The runs below used the RTL of commit 533f136 and 8 threads.

Diagnosis
---------

* The electrical repair runs with no slew or capacitance margin against limits of
  2.5 ns and 0.3 pF, so an inverter of the smallest size driving 0.15 pF at a 1 ns
  slew is legal and stays. No setup repair ran before the clock tree.
* The placer pulls each read-data capture flop toward its loads. With a 6.42 ns read,
  the flop must sit at the pin.
* ``scan_mode`` is static in both sign-off modes, which fix it by case analysis, but the
  flow's constraints left it free.
* The legalizer treats the 40 % blockages over the channels strictly, while placement
  and repair fill them slightly over, so it pushed cells up to 2.1 mm away.

Fixes
-----

``flow/read_capture.tcl`` traces every SRAM output pin through single-load nets to the
flop that captures it (704 flops: state, code, sample and accumulator reads) and keeps
those flops in a region along the macro's pin edge, and ``flow/read_capture_place.tcl``
moves each over its own pin after global placement. ``flow/place_repair.tcl`` repairs
setup after the electrical repair. ``flow/legalize.tcl`` and
``flow/restore_blockages.tcl`` lift the channel blockages for the legalizer and put
them back. The flow's constraints no longer start paths at ``scan_mode``.

====================================== ============ ========== ============
Run                                    WNS (ns)     TNS (ns)   Hold slow/fast
====================================== ============ ========== ============
Run 02 flow                            -1.171       -27.3      -0.642/-0.265
Capture regions, no setup repair       -3.452       -5071      -0.595/-0.246
Setup repair, no capture regions       -0.602       -5.5       -0.641/-0.265
Both, and the legalizer fix            +0.179       0          -0.601/-0.248
====================================== ============ ========== ============

Two earlier attempts failed in legalization: the capture regions lay in the channels
under the 40 % blockages, and then partly over rows. Each capture flop now sits within
55 um of its pin, against up to 1,697 um before, and the largest legalization move fell
from 2.1 mm to 132 um. The worst paths left are the accumulator shadow loads at
+0.18 ns.

Open
----

* The SRAM Liberty gives the read-data pins a maximum capacitance of 6.4e-14 in a
  library whose unit is pF, so every pin gets a buffer, about 0.1 ns on each capture
  path. The sign-off needs a ``[[timing.macro_pin]]`` entry or a corrected view.
* Hold at the SRAM inputs (-0.60 ns at the slow corner) is left for the repair after
  the clock tree.
* The clock tree's legalization will meet the same blockages and capture regions.
