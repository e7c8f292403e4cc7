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
Five cases of the interface's table were left to no run. Each now has a directed check,
described under Requests that meet below, so every case of the table is created by some
run.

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

Requests that meet
------------------

Each of the five cases now has a check that creates the meeting from the ports and judges
the outcome that the interface states. The testbench can move the port clock by whole core
cycles, by stretching one low phase, so a request can be swept over the five core cycles of
a port cycle as well as over whole port cycles. A delay below counts the core cycles added
to the shortest spacing of two port writes (40 core cycles), or to the earliest write after
an event that the testbench sees. Each check also counts the cycles in which the two
requests really met, and fails if there were none. The counts look inside the design,
which the sign-off's rules for the bench and its netlist runs do not allow, so only
``make bench`` builds them in (``RTL_PROBES``). The sign-off's build runs the same
checks and judges their outcomes at the ports, but counts nothing.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 8 26

   * - Case
     - Run
     - Meeting and outcome
     - Meetings
     - Changed copy of the RTL, first failing line
   * - Enable while a park is in progress (D2)
     - ``park``
     - Channel 31 runs alone on engine 1. Its park waits behind twelve refused loads, and
       the enable follows the park at delays of 12 to 24. A read of ``ACTIVE`` one cycle
       later, in a trial of its own, says whether the channel still counted as enabled.
       Such an enable must be ignored, and one written after ``ACTIVE`` read 0 must start
       the channel.
     - 7
     - Scheduler holds the enable until the park ends: ``channel 31 started again by an
       enable at delay 15 behind its park, while ACTIVE still showed it``
   * - Sticky bit set as software clears it
     - ``park``
     - The last of eight refused loads on engine 1 sets ``REFUSED``, and a clear of its bit
       follows the enable at delays of 14 to 28. A read at the same delay says whether the
       refusal came first. A clear at or before the refusal must leave the bit set, and
       a later one must clear it.
     - 1
     - Clear wins: ``REFUSED bit 23 is 0 after a clear at delay 21 behind the enable, and a
       read at that delay gave 0``
   * - Engine reads a code word as the port writes it
     - ``turns``
     - While all 32 channels catch up, the port rewrites the upper half of overlay word 0
       of satellite 12 (697 writes), which its 20-bit overlay leaves unused. The dumps must
       stay bit-exact, and the word must read back.
     - 9
     - Engine served at once with the unmasked write data: ``channel 10 dump 32391 differs
       from the model``
   * - Word 7 write in a loop access (R3)
     - ``staged``
     - Two word 7 writes follow the first beat of each dump of channel 16, alone on
       engine 1, at delays of 0 to 39 added behind that beat. Both halves of word 7 and
       words 4 to 6 are read back.
     - 5 and 3
     - Port write dropped when the loop processor is served first: ``upper half of word 7
       written during a loop update: read c4416143 at 110f, expected 40416143``. Loop write
       dropped when the port is served first: ``channel 16: loop word 5 is
       ffffc62061461e28, expected ffffc62061475ca9``
   * - Turn spanning a forwarded word 7 write (P3)
     - ``staged``
     - A length of 2 is staged for channel 16 three integrations ahead and reaches only its
       running copy. The dumps must stay bit-exact.
     - 1 and 1
     - No forward of port writes: ``channel 16 dump 24887 came before the model has its
       samples``

Every changed copy failed in both builds, on both seeds where the run has two. In the
probe build the scheduler copy also failed its count, since no enable then reaches the
scheduler while the channel parks.

Two findings changed the documents. An enable written in the cycle that ``ACTIVE`` clears
starts the channel again (delay 22 in the park run), so the interface now says that such an
enable may start it. The staged run already created the case of row P3 before this change.
Its lone channel on engine 1 stays resident and never reads word 7 again, so a copy without
the forward of port writes fails both seeds at the line above, in the older stagings. The
review row had said that such a copy passes. On that copy the run stalls on the missing
dumps and never reaches the new staging.

The first version of the word 7 check wrote the lower half three times in a train, and the
copy that drops the port's write passed, because a later write of the train hid the lost
one. Each write of a train now goes to its own half.

``make bench`` before and after the change. Other jobs were loading the machine, so the
times of the same run vary by up to a factor of two between repeats, while the cycle counts
do not.

================================ ========= ========= ======== ========
Run                              Cycles    Cycles    Time     Time
                                 before    after     before   after
================================ ========= ========= ======== ========
``workload``                     78,493    78,493    0.62 s   0.77 s
``idle``                         45,328    45,328    0.19 s   0.39 s
``turns``                        76,543    76,634    0.57 s   1.14 s
``single``                       129,648   129,648   1.32 s   2.13 s
``staged`` seed 1                92,828    205,298   0.99 s   2.41 s
``staged`` seed 2                104,676   205,006   1.07 s   2.34 s
``backpressure``                 118,848   118,848   1.24 s   1.15 s
``park``                         124,693   157,979   0.88 s   0.94 s
``long``                         441,093   441,093   3.30 s   3.22 s
``resets``                       184,753   184,753   1.72 s   1.86 s
``resets`` seed 3, random start  176,877   176,877   1.64 s   1.97 s
All runs                         1,573,780 1,819,957 13.5 s   18.3 s
================================ ========= ========= ======== ========

``signoff run --only design,bench``, which builds the bench without the probes, passed::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 34 s

Its runs took 22.5 s in all on the loaded machine. The sign-off's gate-level runs and
mutants, and the bench in the four-state simulator, were not run on this change.
