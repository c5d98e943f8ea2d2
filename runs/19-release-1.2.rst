Run 19: release 1.2 with the sign-off bench's core reset state
==============================================================

The locked copies of the bench and of ``reset_core``'s three case files are
now those of commit 3b0b6ad, the candidate that run 18 judged. Commit 11b1076
reverts 1387901, so the tree holds that bench and those cases again; the two
extra benches, the case ``reset_state`` and their configuration entries are
retired, and ``make reset-state-bad`` runs ``reset_core`` on its three bad
RTL copies. RTL, constraints and flow are unchanged: the RTL is that of
commit ea65d9a, as in release 1.2's earlier runs 15 to 18.

What was run
------------

All from clean clones of 11b1076, with the locked limits, bench and cases
beside them and empty build folders:

- ``signoff run signoff/NAME.toml --only lock,design,bench`` (base) and
  ``--only design,bench`` (ECO) at ``-j 4``, and the base again at ``-j 1``,
  with nothing else on the machine, to time the bench.
- ``make signoff JOBS=5 SIGNOFF_FLAGS=--record``: synthesis to GDS for both
  revisions, the sign-off command's whole run on each, and the project's own
  checks on both layouts.
- ``signoff run signoff/NAME.toml --release -j 3`` on both configurations in
  the same clone, each with its own output folder, started once both layouts
  were built and beside ``make signoff``.
- ``.ci/run`` in a second clone with an empty HOME, beside the start of
  ``make signoff``.

Layouts
-------

Synthesis, placement, routing, the post-route repair and the ECO script
rebuilt the layouts from the same inputs. All 53 netlists, DEF files,
databases, SPEF files and hand-off views (LEF, netlist, Liberty and SPEF of
each corner, SDC of each mode) of both revisions, from synthesis on, are
byte for byte equal to run 16's, kept from run 16's clone. Run 16's record states the same
of run 15's layouts, so the layout figures are run 15's. The GDS files (two
a revision, the merged layout and its copy among the views) differ only in
the date stamps of the library and of each cell, which the GDS writer takes
from the clock: record by record they are equal otherwise (6,955,263 records
base, 6,989,234 ECO). The layout picture is byte for byte the one in runs/.
The flow took about 7 minutes from synthesis to the base revision's views.

make signoff
------------

It ran in 122 minutes and ended ``21 passed, 0 failed``; every project check
passed on both layouts, each with its bad inputs failing:

.. code-block:: text

   passed  signoff-base (SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   passed  signoff-eco (SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record)
   21 passed, 0 failed

``--record`` wrote the same figures to runs/signoff.csv as runs 15 and 16,
so the file did not change: setup +0.556 / +0.746 ns, hold +0.133 / +0.096
ns, power 10.8 mW on both revisions against the goal of 25 mW. Coverage is
99.44% of lines (1,953 of 1,964) and 98.15% of branches (847 of 863) on both.

signoff run --release
---------------------

Both release runs passed every check that applies, record included (16 and
17 figures within their tolerance of runs/signoff.csv), in 126 and 124
minutes beside ``make signoff``. Excerpts, base revision then ECO revision
(every other check's line reads PASS):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2330 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 2974 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 5731 s
   PASS  mutants      2 of 2 items passed, 7569 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=10.819 period_ns=8.474 setup_slack_ns=0.55622 hold_slack_ns=0.13343 ...
   SIGNOFF PASS gjovik_srx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 977 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       6 of 6 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 3151 s
   PASS  gatesim      24 of 24 items passed, 5712 s
   PASS  mutants      2 of 2 items passed, 7448 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=10.824 period_ns=8.474 setup_slack_ns=0.74571 hold_slack_ns=0.096088 ... eco_changed_cells=1131
   SIGNOFF PASS gjovik_srx_eco: 31 passed; not applicable: rebuilt, levels, faults

So release 1.2 is signed off: ``SIGNOFF PASS`` on both revisions in
``make signoff`` and in ``signoff run --release``, from clean clones of
11b1076. Its RTL is commit ea65d9a's.

Mutation check
--------------

Every count here is by the sign-off bench alone, since no extra bench is
configured any more, so it is the count that a release makes:

.. code-block:: text

   all: pass 86.667 % (at least 85), 26 of 30 caught (7 others proved equivalent, 1 set aside)
   control: pass 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)

All four runs of the sign-off command (``make signoff`` and the release run,
on both revisions) gave these same lines, and CI's function step the same
counts. Mutants 6 (``relay_ack`` never reset) and 21 (``read_out`` never
reset) are caught by ``reset_core``. The survivors are 15, 17, 25 and 37 of
the draw of all logic and 93, 99 and 102 of the control draw, each shown
unobservable at the ports by reasoning in the verification notes (Mutation
check); the check's own proof left 37 undecided. Mutant 4 was proved
equivalent in all four runs, so 37 was drawn in its place each time. Its
verdicts by run are now: equivalent in run 16's ``make signoff``, set aside
and survived in run 16's two release runs, equivalent in runs 17, 18 and 19
(both revisions in each), and in CI's function step of run 19; the count is
the same either way.

Bench time
----------

With nothing else on the machine, the twelve runs took 47.5 s together four
at a time (base configuration) and 46.8 s (ECO configuration), and 35.5 s one
at a time. Four at a time, as the sign-off runs make them, the bench is over
the 40 s after which the sign-off command warns that gatesim and mutants slow
down. In the runs above, with other work beside them, it took 49 s and 37 s
in ``make signoff`` and 43 s and 47 s in the release runs, and 50 s in CI.

CI
--

``.ci/run`` ended ``14 passed, 0 failed`` in 1,247 s of steps (20 min 52 s in
all). Its lock check passed against the renewed copies, in the function step
and in the early run; its mutation check caught 26 of 30 and 17 of 20 with
the same survivors; ``reset-state-bad`` passed in 39 s:

.. code-block:: text

   reset_core: BENCH PASS
   reset_core: BENCH FAIL at 2624415.7 ns, cycle 309702 (reset_core): register 1c read 00008ad9, expected 00000000 (mask 0000ffff)
   reset_core: BENCH FAIL at 2837583.5 ns, cycle 334857 (reset_core): DSP word 24: 6a187711 first 0 last 0, expected 7c569a90 first 0 last 0
   reset_core: BENCH FAIL at 2623767.5 ns, cycle 309625 (reset_core): lc_msg_in_ready still low 67 cycles after the core reset, after the status table is cleared

After the record's first commits, ``.ci/run`` in a clean clone of 5d57038
(documents, ignore rules and no compiled Python caches changed since
11b1076), with the locked files beside it, an empty HOME and nothing else on
the machine, ended ``14 passed, 0 failed`` in 1,178 s of steps (19 min 45 s
in all); its bench's runs took 52 s in all, eight at a time.

Not run or not judged
---------------------

- DRC ran without the density rules, as in every run, and at the release
  without the kit's extra rules, which the sign-off command leaves out of a
  release of over 10,000 cells; ``make signoff``'s runs made them.
- frozen (base), rebuilt, levels and faults have nothing to judge in these
  configurations; in ``make signoff`` record only wrote its figures.
- The rtl check proved 6,604 of 6,656 registers; the next states of 52
  filter product registers rest on its random runs. The equivalence
  checker's proofs of each placed netlist (``make equiv``, ``make equiv-eco``)
  cover them.
- The listed miss ``store_newest`` still fails as listed (CI's
  ``listed-misses`` step).
- The gate report (``make gate-report``) was not run again: the layouts are
  run 15's byte for byte, and run 15's record gives it. The power report by
  unit, which ``make signoff`` runs, reads as run 15's (10.82 mW in all on the
  base revision).
