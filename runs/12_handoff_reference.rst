Hand-off constraints and the reference register
===============================================

``11_models_and_mutants.rst`` left open why the layout tool reads the block's input
paths with more hold slack than sign-off (0.465 against 0.432 ns on the sample inputs at
the slow corner). Runs 27 and 28 rebuild the release layout from a clean checkout, and
the cause was read on run 27's database.

Cause
-----

The port budgets count from the mean clock arrival. The constraint sources resolve it, as
they are read, to the clock pin of the register whose arrival lies nearest the mean, and
the arrivals depend on the parasitics. Sign-off reads its SPEF before the constraints.
The hand-off read the constraints with no parasitics loaded, and the SPEF afterwards, so
its resolved constraints named another register.

============= ======================================================= =================================================
Reading       ``clk`` reference at slow                               ``port_clk`` reference at slow
============= ======================================================= =================================================
Sign-off      ``u_engine1.u_datapath.u_bank.active[917]``             ``u_port.u_ack_sync.sync_stage1[0]``
Hand-off 1.1  ``u_csr.g_overlay_length[2].length[10]``                ``u_port.cross_addr[10]``
Run 28        ``u_engine1.u_scheduler.block_table[8][2]``             ``u_port.port_rdata[18]``
============= ======================================================= =================================================

Run 28's registers still differ from sign-off's, because the two extractions differ, and
each stands nearest the mean arrival under its own parasitics.

Four layout tool sessions on run 27's database time the worst sample input
(``ant1_data[9]`` into ``u_sample1.g_partial[1].beat_data[9]``) with either SPEF and in
either order. Each session reads the functional constraints and the slow corner's views.

============================== ======================== ==========================
SPEF                           Constraints, then SPEF   SPEF, then constraints
============================== ======================== ==========================
The layout tool's extraction   0.465 ns                 0.447 ns
Sign-off's extraction          0.454 ns                 0.432 ns
============================== ======================== ==========================

Sign-off reads 0.432 ns. With sign-off's SPEF and order the layout tool agrees within
1 ps, so the timers agree, and the difference has two causes. The order costs 18 ps. The
rest is extraction: the layout tool's SPEF holds 1,585.6 pF over all nets at slow, and
sign-off's 1,514.0 pF (4.7 % less), from the same rules file. The sample input's net
reads 0.153 against 0.144 pF, and the clock root net 0.159 against 0.132 pF.

Fix
---

``make handoff`` now reads the corner's SPEF before the constraints, in each session
that resolves them. The functional constraints are resolved at each corner, as sign-off
resolves them, and each corner's model is timed against the block with its own corner's
file. The slow corner's file is still the one that the chip team receives.

The first ``make handoff`` with the change failed its model check at the slow corner, on
the output hold of ``port_rdata`` with ideal inputs. The block read 1.017 ns and the model
0.899 ns, 117.8 ps less, where the reference spread of 117.2 ps was allowed. The new
``port_clk`` reference register launches ``port_rdata[18]`` itself, so the block credits
that path the whole spread as clock reconvergence pessimism, and the 0.5 ps left over is
the interpolation of the model's tables. The check now allows 2 ps for it. The extraction
was left as it is, and the integration notes give its effect.

Results
-------

``make port-slacks`` before and after, on the same layout (slow corner, hold, ns):

=============== ========== ======================= =======================
Interface       Sign-off   Model, release 1.1      Model, run 28
=============== ========== ======================= =======================
Samples in      0.432      0.456                   0.438
Port in         0.403      0.426                   0.424
Scan in         0.376      0.366                   0.348
=============== ========== ======================= =======================

The largest excess of a model over sign-off falls from 24 to 21 ps, on the port inputs'
hold at slow. Of those 21 ps, 6 come from the extraction and 15 from the model, whose
driving cell sees the block's input wire as a lumped pin capacitance. The integration
notes keep the 30 ps of hold margin.

Runs
----

Run 27 is ``make signoff`` in a clean checkout of commit c6f4abb, release 1.1, on a
machine whose earlier build folders were lost. Its final DEF is identical to run 24's,
and it ended in SIGNOFF PASS with every own check passing, in 3,034 s. The release run of
the sign-off command on its database gave, in 2,499 s::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ajuga_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Run 28 is ``make signoff`` in a clean checkout of commit 5dce751, which holds the fix.
Its final DEF is again identical to run 24's, and the figures that sign-off recorded are
unchanged. It ended in SIGNOFF PASS with every own check passing, in 3,129 s::

    SIGNOFF PASS ajuga_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    handoff: PASS slow model within 0.020 ns above and the reference arrival's spread and 0.002 ns below the block's port slacks
    port slacks: the models read at most 0.021 ns more slack than sign-off
    port slacks: PASS every model within 0.030 ns above sign-off
    signoff: sign-off command and own checks passed

The release run of the sign-off command on run 28's database, release 1.2, gave the same
result in 2,453 s::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ajuga_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

CI (``.ci/run``, with an empty home folder) on a clean checkout of commit 2e0d335, which
adds these records to release 1.2, passed in 860 s, and its proof of the final netlist
ended ``Verdict: EQUIVALENT (exit 0)``.

The layout tool sessions of the table above were run by hand on run 27's database, and
their scripts are not kept.
