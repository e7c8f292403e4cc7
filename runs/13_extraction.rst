Extraction of the delivered parasitics
======================================

The SPEF in the hand-off is written by the layout tool's extraction, and sign-off extracts
the layout again with its own. Run 28 found 4.7 % more capacitance in the first
(``runs/12_handoff_reference.rst``). To find the cause, both extractions were run on run
28's final layout, with the kit's one rules file and the same three commands (process
corner, extraction, SPEF), once from the final DEF as it stands and once from a copy
without its ``FILLS`` section.

Capacitance over all 124,231 nets, typical corner:

=============================== =============== ====================
Extraction                      Final DEF       DEF without fill
=============================== =============== ====================
The layout tool's               1,415.7 pF      1,382.2 pF
Sign-off's                      1,351.7 pF      1,351.7 pF
=============================== =============== ====================

Cause
-----

Sign-off's extraction leaves the metal fill out, and the layout tool's counts it, which adds
33.5 pF (2.4 %). On the same wires without fill the layout tool still reads 30.5 pF
(2.3 %) more, so the two extractors differ by that much with the same rules. The layout
tool's extraction from its own database gives the same 1,415.7 pF as from the DEF, so the
DEF loses nothing.

The layout tool's timer then timed the whole block on run 28's database with each SPEF,
the committed constraints of each mode and the slow and fast corners (capacitance times
1.12 and 0.88). With sign-off's SPEF it reads sign-off's own figures.

===================== ============== ====================== ==================
Worst slack (ns)      Sign-off's     Layout tool's, no fill Delivered SPEF
===================== ============== ====================== ==================
func setup, slow      0.440          0.35                   0.340
func hold, slow       0.16           not timed              0.159
func hold, fast       0.06           not timed              0.081
shift setup, slow     1.127          not timed              1.09
shift hold, fast      0.064          not timed              0.08
===================== ============== ====================== ==================

The fill costs 0.01 ns of setup at slow and the extractors' own difference 0.09 ns. With
sign-off's SPEF the worst setup path is the code memory's read capture
(``u_code_mem.rdata[187]``), and with the delivered one the scheduler's next block
(``u_engine1.u_scheduler.next_block[12]``). Hold does not fall with the delivered SPEF.
The block meets its timing with either extraction.

Fix
---

``make handoff`` now times every path of the block with the delivered SPEF, in the
session that writes each corner's model, writes the worst setup and hold slack at the head
of ``ajuga_trk_<corner>.ports.rpt``, and fails on a negative slack. Shift mode is not part
of that check. On run 28's database it reads::

    handoff: PASS block at the slow corner, func mode, with the delivered SPEF: worst setup 0.340 ns, hold 0.159 ns
    handoff: PASS block at the fast corner, func mode, with the delivered SPEF: worst setup 2.747 ns, hold 0.081 ns

and fails on a copy of the SPEF whose capacitance unit was set to 3 pF::

    handoff: FAIL block at the slow corner, func mode, with the delivered SPEF: worst setup -8.811 ns, hold 0.006 ns

The extraction sessions and the timing sessions of the tables were run by hand, and their
scripts are not kept.

The kit's extra DRC rules
-------------------------

Sign-off's DRC runs the kit's main rules. Its release run leaves the extra rules out
above 10,000 cells, and the configuration does the same in every run. To see whether
``make signoff`` could run them, sign-off's DRC check alone ran with the extra rules on
run 28's layout, whose final DEF every later run has rebuilt. The extra rules run in six
parts, one core each:

=============================================== ============= ===========
Rules                                           Time          Markers
=============================================== ============= ===========
Metal1 to Metal5, vias, fill and slits          684 s         0
Latch-up LU.a                                   1,001 s       0
Latch-up LU.d                                   1,349 s       0
Latch-up LU.d1                                  1,290 s       0
Latch-up LU.c and LU.c1                         over 180 min  not known
Front end (wells, Activ, gate, implants, fill)  over 180 min  not known
=============================================== ============= ===========

Sign-off stopped the last two parts at its time-out, and the check failed for that
reason::

    ERROR drc          2 of 3 items passed, 11164 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

A ``make signoff`` with the extra rules would not end within a working session, so the
configuration still leaves them out, and those two parts are open.

Run 29 failed
-------------

Run 29 was ``make signoff`` in a clean checkout of a commit that also ran the extra rules.
Every check that ended passed, among them 25 of sign-off's groups and the hand-off, whose
new check read the block's worst slack with the delivered SPEF at all three corners::

    handoff: PASS block at the slow corner, func mode, with the delivered SPEF: worst setup 0.340 ns, hold 0.159 ns
    handoff: PASS block at the fast corner, func mode, with the delivered SPEF: worst setup 2.747 ns, hold 0.081 ns
    handoff: PASS block at the typ corner, func mode, with the delivered SPEF: worst setup 2.348 ns, hold 0.130 ns

After 102 minutes the kernel ended the sign-off process for want of memory (14 GB), while
the two long DRC parts ran beside it twice, once for the run and once for the separate DRC
run above, and a release run had been started beside it as well. The run is void, and the
commit is not kept. Runs now go one at a time, beside no more than one DRC run.

Run 30
------

Run 30 is ``make signoff`` in a clean checkout of commit 47a58bd, release 1.3, which holds
the hand-off's new check and leaves the extra rules out. Its final DEF is identical to run
24's, every figure that sign-off recorded is unchanged, and the same five mutants survive.
It ended in SIGNOFF PASS, and every own check passed, in 3,358 s::

    SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    handoff: PASS block at the slow corner, func mode, with the delivered SPEF: worst setup 0.340 ns, hold 0.159 ns
    handoff: PASS block at the fast corner, func mode, with the delivered SPEF: worst setup 2.747 ns, hold 0.081 ns
    handoff: PASS block at the typ corner, func mode, with the delivered SPEF: worst setup 2.348 ns, hold 0.130 ns
    port slacks: PASS every model within 0.030 ns above sign-off
    signoff: sign-off command and own checks passed

The release run of the sign-off command on run 30's database, release 1.3, gave in
2,441 s::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ajuga_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

CI (``.ci/run``, with an empty home folder) on a clean checkout of commit 315728e, which
adds these records up to run 30, passed in 954 s, and its proof of the final netlist ended
``Verdict: EQUIVALENT (exit 0)``.
