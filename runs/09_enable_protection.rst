Run 20: protection of a channel during its enable load
======================================================

A comparison of the interface and the specification with the frozen RTL found that a
port write could reach the state words of a channel that was being enabled. The register
block refused writes of words 0 to 6 while the channel's enable request was pending, for
one cycle after the engine took it, and once the channel was active. The engine's load
reads word 3 and takes five cycles from the take to the active bit, so a write could land
in the three cycles between.

Test and fix
------------

The park run now enables the sixteen channels of engine 0 without samples, so that they
load one after another and then wait with no backlog, and writes word 0 of each channel in
turn at 0 to 6 port cycles behind the enable write, 112 writes in all. Each write must set
``ERROR.REFUSED_WRITE``. A port cycle is five core cycles and the loads follow each other
every seven, so writes at one fixed delay can miss every load, and the sweep of delays
meets some. On the frozen RTL two writes landed::

    BENCH FAIL at   360.667 us: ERROR after writing word 0 of channel 5 as it is enabled: read 00000000 at 2019, expected 00000001
    BENCH FAIL at   593.507 us: channel 5 parked: word 0 is 063e6cd579ae7bf9, expected 063e6cd586518406

Commit bfdb4a2 holds a taken enable in the register block until the load sets the channel
active or refuses it. All 11 testbench runs pass, and the mutant check leaves the same six
survivors as before. The check can only fail while some write meets a load, which rests
on the load times of this RTL. A design with shorter loads must still refuse every write,
but the sweep may then meet no load.

The same comparison corrected several statements of the documents (design review rows D1
to D3), and the two-cycle exception for the register port's accesses now names the four
code memories alone, since the state memory takes them through its pin registers.

Coverage claims
---------------

A second comparison held every "covered by" entry of the design review and every case of
the interface's table of requests that meet against the testbench. Two runs gained checks
(commits 228a2f3 and b9afa56), both seen to fail on a changed copy of the RTL:

* ``resets`` cut writes with a port reset 3 ns after a port clock edge only and read back
  the target address alone, so a copy whose port reset cleared the held address passed
  (review row P1). The reset now lands in each of the five core cycles of a port cycle,
  address 0 holds a known word, and all 278 memory words written so far are read back
  after the sweep. The copy now fails on address 0.
* ``park`` now parks the last of sixteen channels right behind their enable, while its
  load still waits for the others, and expects it to start and then park. A copy of the
  scheduler that serves parks ahead of enables fails.

The review rows R2, R3, R7 and P3 now say what their runs cover and what they don't.
These cases of the interface's table are created by no run:

* an enable written while a park of the channel is still in progress (review row D2),
* hardware setting a sticky bit in the cycle that software clears it,
* the engine reading a code word in the cycle that the port writes it,
* a word 7 write in the cycle of a loop access to the same channel (row R3),
* a turn that spans a forwarded word 7 write (row P3).

Run 20
------

The flow from synthesis on commit f56eebd gave 135,263 synthesized standard cells against
136,179 and a die of 3452.16 x 2158.38 um (7.451 mm2, aspect 1.599) at 56 % starting
utilization. The floorplan and scan check passed.

``make signoff`` in a clean checkout of commit f56eebd built run 20 from the RTL and ran
the whole sign-off and the project's own checks in 77 minutes::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  goals        3 of 5 items passed
    SIGNOFF OPEN ajuga_trk (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: sign-off command and own checks passed

The two open goals are those of ``signoff/pending``, the channel count and the die area.
The lock check found no lock folder in that checkout. ``runs/signoff.csv`` holds the
figures that this run recorded.

================================= ===================== =====================
Figure                            Run 19                Run 20
================================= ===================== =====================
Synthesized standard cells        136,179               135,263
Die                               7.452 mm2             7.451 mm2
Setup, slow corner                +0.225 ns             +0.333 ns
Hold, fast corner                 +0.040 ns             +0.066 ns
Setup, shift mode                 +1.164 ns             +0.821 ns
Clock pin slew, typical           58.4 ps               57.7 ps
Port register skew                0.135 ns              0.101 ns
Global route overflow (tracks)    2,025                 1,500
Router violations                 0                     0
Wire length                       11.40 m               11.24 m
Workload power, typical           105.4 mW              105.0 mW
Idle cells against workload       5.1 %                 5.6 %
Static drop, VDD                  0.17 %                0.21 %
Gated flops                       96.8 %                96.8 %
================================= ===================== =====================

The idle and workload runs are the same as for run 19, so the rise of the idle share from
5.1 to 5.6 % comes from the new netlist and layout. Its cause was not looked into, and it
stays well within the 15 % target.

After the new checks of commit b9afa56, ``signoff run --only
lock,design,bench,mutants,coverage`` passed with lines at 98.2 % and branches at 96.4 %
(98.1 % and 96.3 % before) and the same six surviving mutants, and ``--only gatesim`` on
run 20's synthesized and final netlists passed 22 of 22 runs.

``make signoff`` in a clean checkout of commit f375c4c, which holds both new checks and the
hand-off's resolved constraints, then rebuilt run 20's layout unchanged and gave SIGNOFF
OPEN with only the goals open, every own check passed and the same recorded figures, in 67
minutes.
