Timing models against sign-off, and the surviving mutants
=========================================================

Release 1.0 (run 24) compared each timing model with the block as the layout tool times
it, and the integration notes still gave run 20's comparison with sign-off. Runs 25 and
26 repeat the whole sign-off of a clean checkout on the same layout, with a check of the
models against sign-off's own port slacks and with a new test in the park run.

Models against sign-off
-----------------------

``make port-slacks`` (``scripts/port_slacks.py``) takes the worst slack that sign-off's
timing tables list for each endpoint whose worst path starts or ends at a port, by
interface and corner, beside the slack that the corner's model reads with the budgets'
drivers and loads. On run 24's database the models read up to 24 ps more hold slack than
sign-off at the slow corner::

    Samples in      hold    0.432    0.456    0.220    0.223    0.112    0.108
    Port in         hold    0.403    0.426    0.218    0.236    0.112    0.126
    port slacks: the models read at most 0.024 ns more slack than sign-off

The layout tool itself reads those input paths with more hold slack than sign-off (0.465
against 0.432 ns on the sample inputs at slow), and the models follow the layout tool
within 15 ps, which the hand-off's own check holds them to. The cause of the difference
between the two timers was not traced. The integration notes asked the chip team for
20 ps of hold margin at the block's inputs, which 24 ps exceeds. They now ask for 30 ps,
and the check fails when a model reads more than 30 ps above sign-off. It runs with the
own checks of ``make signoff``. With a margin of 20 ps it fails on run 24's reports, on
the sample and port inputs' hold at slow.

The slew of 110.5 ps at one clock pin, whose cause ``10_area_recovery.rst`` now gives, was
read in the same way on run 24's database.

Wait counter after a park
-------------------------

Row C3 of the design review listed a gap: a wait counter for the dump buffer that only a
block issue clears was not caught. The park run now parks a channel late in its wait with
``dump_tready`` low, and lets the next channel's boundary wait before any block of the
engine issues. ``dump_tready`` rises 60 and 70 cycles after the first dump, where a fresh
wait keeps the dump and a count left over from the park would have lost it. Parks landed
at wait cycles 49 to 53, and the held dumps left at cycles 27 to 55 of the next wait. A
copy of ``rtl/ajuga_nco.sv`` that clears the count only when a block issues fails the run
24 times ("channel 10 has 0 dumps after 4000 cycles", "LOST0 ... read 00000001"), and the
RTL passes. The park run grows from 357,060 to 369,084 cycles.

Surviving mutants
-----------------

Sign-off's mutant check still catches 27 of 30 mutants of the whole design and 18 of 20 of
the control logic. No test at the ports was found for the five survivors. Each was read
against the RTL.

======== ========================================== ===================================================
Mutant   Change                                     Why no port sees it
======== ========================================== ===================================================
23       the core's copy of the port reset released The register port needs at least five
         after one ``clk`` edge instead of two      ``port_clk`` edges after its reset before a request
                                                    can cross, and the core side is out of reset after
                                                    three ``clk`` edges either way.
24       ``~run_valid`` stuck at 1 in engine 1's    A channel's ``active`` bit clears only when it is
         idle term                                  neither running nor next, so no active channel
                                                    means no block in the NCO's first stage.
27       the loop processor's root gate held open   Power only. Every register of the loop processor
                                                    is behind a gate of its own activity.
98       the overlay window's next-channel gate     The held satellite and index are read only while
         open in every cycle without a switch       the next copy is live, and their sources change
                                                    only before the window starts.
105      the code windows' update taken in every    A window advances only once its offset has passed
         cycle                                      the word, so the mutant moves the time of one code
                                                    fetch, which the specification leaves free.
======== ========================================== ===================================================

A proof for mutant 98 was tried. The NCO's half (a switch only with the next copy ready,
a release only with it free) was proved by k-induction, and the scheduler and window half
did not converge, so no proof is kept. Mutants 24 and 105 rest on the reading above, not
on a proof.

Runs
----

Run 25 is ``make signoff`` in a clean checkout of commit 56ba9b3, with ``make
port-slacks`` among the own checks. Its final DEF is identical to run 24's, and every
figure that sign-off recorded equals run 24's. It ended in SIGNOFF PASS, and every own
check passed, in 3,940 s::

    SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    port slacks: PASS every model within 0.030 ns above sign-off
    signoff: sign-off command and own checks passed

Run 26 is ``make signoff`` in a clean checkout of commit c6f4abb, which adds the park
test to run 25's commit and is release 1.1. Its final DEF is again identical to run 24's,
every recorded figure equals run 24's, coverage included (98.61 % of lines and 97.42 %
of branches), and the same five mutants survive. It ended in SIGNOFF PASS, and every own
check passed, in 3,394 s::

    PASS  mutants      2 of 2 items passed, 2757 s
    SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    port slacks: PASS every model within 0.030 ns above sign-off
    signoff: sign-off command and own checks passed

CI (``.ci/run``) on a clean checkout of the same commit passed in 1,075 s. A first attempt
of both runs stopped when the disk filled, and was started again from a clean checkout
after old build folders were removed.

============================== ===================== =====================
Figure                         Run 24                Run 26
============================== ===================== =====================
Setup, slow corner             +0.440 ns             +0.440 ns
Hold, fast corner              +0.063 ns             +0.063 ns
Clock pin slew, typical        110.5 ps              110.5 ps
Model above sign-off, hold     not measured          24 ps (limit 30 ps)
Mutants caught                 27 of 30, 18 of 20    27 of 30, 18 of 20
Park run, cycles               357,060               369,084
============================== ===================== =====================

``make model``, outside ``make signoff`` and CI, passed its 12 cases on commit c6f4abb.
The bench in the simulator in place of Verilator (``BENCH_SIMULATOR=sim``) was not run on
these commits.

The release run on run 26's database was started and did not finish, because the machine
stopped and its build folders were lost. ``12_handoff_reference.rst`` gives run 27, which
rebuilt the same commit, and its release run.
