Run 16: release 1.2 with the extra benches
==========================================

Run 15 left one item open on both revisions: the mutation check's draw of all
logic caught 24 of 30 mutants against 85%. Two of its survivors needed runs
that the locked bench does not make: a read of ``RELAY_ACK`` after a core
reset (6), and a core reset taken in test mode while a frame read is in
flight (21), which run 15's record still read as unobservable. Commit 77559a9
adds the case ``reset_state`` and two extra benches that run it, the locked
bench as it is and the locked bench with each of the case's resets made a
test-mode pulse (Verification, Extra benches). It changes no RTL, flow or
constraint.

``make signoff JOBS=5 SIGNOFF_FLAGS=--record`` ran in a clean clone of
77559a9 with the locked limits and bench beside it, and, once both layouts
were built, ``signoff run signoff/NAME.toml --release -j 3`` ran on both
configurations in the same clone, each with its own output folder, beside
it.

make signoff
------------

It ran in 120 minutes and ended ``21 passed, 0 failed``:

.. code-block:: text

   passed  signoff-base (SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   passed  signoff-eco (SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record)

Every project check passed on both layouts. ``--record`` wrote the same
figures to runs/signoff.csv as run 15, so the file did not change.

The layouts are run 15's: synthesis, placement and routing rebuilt them from
the same inputs, and both revisions' DEF files are byte for byte equal to run
15's. Every physical figure is therefore run 15's (its record, Sign-off
figures): setup +0.556 / +0.746 ns, hold +0.133 / +0.096 ns, IR drop 0.066% /
0.068%, clock-pin slew 75 ps, worst core-net slew 0.974 / 0.772 ns, workload
power 10.819 / 10.824 mW against the goal of 25 mW, DRC and LVS clean, ECO
1,131 of 2,089 cells by the sign-off count. The figures that changed are the
function checks':

=====================================  ====================  ====================
figure                                 base revision         ECO revision
=====================================  ====================  ====================
mutants, all (bar 85%)                 26 of 30 (86.7%)      26 of 30 (86.7%)
mutants, all, locked bench alone       24 of 30 (80.0%)      24 of 30 (80.0%)
mutants, control (bar 70%)             17 of 20 (85.0%)      17 of 20 (85.0%)
coverage, lines / branches             99.4% / 98.0%         99.4% / 98.0%
bench runs (the twelve locked runs)    45 s                  49 s
mutation check time                    6,380 s               6,354 s
=====================================  ====================  ====================

Mutant 6 failed the run ``gjovik_srx_tb.test=reset_state`` and 21 the run
``gjovik_srx_test_reset_tb.test=reset_state``. The survivors are 15, 17 and
25, which no port shows, and 37, which the check's proof left undecided
(Verification, Mutation check). Coverage by the locked bench alone is the
same 99.4% and 98.0%. The bench and mutation times are longer than run 15's
because the two release runs ran beside this one (load about 18 on 15
cores).

signoff run --release
---------------------

Both release runs took about 110 minutes and ended ``SIGNOFF FAIL`` on the
mutation check alone:

.. code-block:: text

   SIGNOFF FAIL gjovik_srx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL gjovik_srx_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   fail all: 80 % (at least 85), 24 of 30 caught (6 others proved equivalent, 2 set aside)

A release counts the locked bench alone, which catches neither 6 nor 21.
Every other check passed at the release bars, lock, drc, lvs, gatesim, rtl,
equiv, goals (power 10.8 mW against 25) and record included, and the control
draw caught 17 of 20. Release 1.2 is therefore not signed off: it needs a core
reset with frame reads in flight and a read of ``RELAY_ACK`` after it among
the locked bench's runs.

The check's proof gave mutant 4 (``'miss_active & head_known'`` stuck at 1 in
``u_tracker.u_head``) three different verdicts on the same RTL: equivalent in
both ``make signoff`` runs, set aside in the base release run and a survivor
in the ECO release run. Its replacement, 37, is therefore drawn in three of the
four runs and not in the ECO release run. The count at the release is 24 of 30
either way.

CI
--

``.ci/run`` in a clean clone of 77559a9 with an empty HOME, beside this
run's layout and sign-off runs, ended ``14 passed, 0 failed`` in 1,270 s of
steps (21 min 16 s in all). Its function step's mutation check passed with
26 of 30 and 17 of 20 (990 s), and the new step ``reset-state-bad`` passed in
23 s.

Not run
-------

- DRC ran without density rules, as in earlier runs.
- Scan shift power was not simulated (plan, Power grid).
