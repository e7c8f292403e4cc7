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
