Run 21: release 1.3, the 133 MHz grade beside release 1.2's revisions
======================================================================

Release 1.3 is commit 1021f74. It holds release 1.2's RTL (commit ea65d9a's),
its constraint values and its base and ECO flows, and adds the 133 MHz grade
``gjovik_srx_133`` of run 20, whose layout is that of commit 8c4ec87.

What was run
------------

All from a clean clone of 1021f74, with the locked limits, bench and cases
beside it and an empty build folder:

- ``make signoff JOBS=4 SIGNOFF_FLAGS=--record``: synthesis to GDS of both
  grades and the ECO revision, the sign-off command's whole run on each of
  the three configurations, and the project's own checks on the three
  layouts.
- ``signoff run signoff/NAME.toml --release -j 2`` on the three
  configurations in the same clone, each with its own output folder, started
  once the three layouts were built and beside ``make signoff``.

Before them, ``.ci/run`` ran in a clean clone of ad9041e with the locked
files beside it and an empty HOME, and ended ``20 passed, 0 failed`` in
24 minutes, the grade's steps beside the base's. Commit 1021f74 adds only
the grade's figures in runs/signoff.csv to it, which CI does not read. After
the release runs, ``.ci/run`` in a clean clone of 205c691 (the tool notes and
run 20's record on top of 1021f74) ended ``20 passed, 0 failed`` in 28
minutes. The mutation check of CI's two function steps caught 26 of 30 and
17 of 20 on each grade.

Layouts
-------

The base and ECO layouts were compared with a rebuild of commit 11b1076, the
commit of run 19 (``make layout`` and ``make eco`` in a clean clone), since
run 19's own build folders were not kept. Runs 16 and 19 showed that a clean
clone rebuilds these layouts byte for byte. All 74 netlists, DEF files,
databases, SPEF files and hand-off views of both revisions, from synthesis
on, are byte for byte equal. The four GDS files (the merged layout and its
copy among the views, for each revision) differ only in the date stamps of
the library and of each cell: record by record they are equal otherwise
(6,955,263 records base, 6,989,234 ECO, as in run 19). So the base and ECO
layouts are release 1.2's, and their figures are runs 15, 16 and 19's.

The grade's layout equals that of run 20's attempt 3 (43,860 cells, 752,016
um2, final WNS +0.397 ns and hold +0.110 ns by the flow's timer).

make signoff
------------

It ran in 205 minutes and ended ``26 passed, 2 failed``. Every project check
passed on the three layouts, each with its bad inputs failing, and the base
and grade sign-off runs ended ``SIGNOFF PASS``:

.. code-block:: text

   passed  grade-layout-checks
   passed  grade-path-classes
   passed  grade-scan-shift
   passed  grade-resets
   passed  grade-floorplan
   passed  grade-equivalence
   passed  signoff-base (SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   FAILED  signoff-eco (        note: not a full proof: 52 of 23274 compare points rest on 20000 random cycles ...)
   passed  signoff-133 (SIGNOFF PASS gjovik_srx_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   FAILED  power-by-unit
   26 passed, 2 failed

The ECO revision's sign-off run stopped 29 minutes in, when the kernel's
out-of-memory killer ended a Python process of 6 GB, with six sign-off runs
on the machine (the three of ``make signoff`` and the three release runs, on
47 GB). Its log ends after the rtl check without a verdict line, so the step
counts as failed, and ``make power-report`` then failed for want of its power folder. The same
command, ``signoff run signoff/gjovik_srx_eco.toml --out build/signoff/eco
-j 4 --record``, was run again in the same clone beside the three release
runs and the grade's run of ``make signoff``, all past their DRC by then (four
sign-off runs), and ``make power-report`` after it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 588 s
   PASS  drc          3 of 3 items passed, 4351 s
   PASS  gatesim      24 of 24 items passed, 5993 s
   PASS  mutants      2 of 2 items passed, 7094 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=10.824 period_ns=8.474 setup_slack_ns=0.74571 hold_slack_ns=0.096088 ...
   SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It took 118 minutes. ``make power-report`` on the three power folders then
passed: 10.82 mW on the base and ECO revisions and 11.63 mW on the grade,
whose registers (4.93 mW) and clock tree (3.84 mW) take most of the rise
with the clock. Counting the repeated step and the report, every step of
``make signoff`` passed, but not in one run of the target.

``--record`` wrote the same figures to runs/signoff.csv as the committed
ones, so the file did not change in the clone.

signoff run --release
---------------------

The three release runs, at ``-j 2`` beside ``make signoff``, passed every
check that applies, record included (16, 17 and 16 items, each figure within its
tolerance of runs/signoff.csv). Excerpts, base revision, ECO revision and
grade (every other check's line reads PASS):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3219 s
   PASS  drc          3 of 3 items passed, 3210 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 8019 s
   PASS  mutants      2 of 2 items passed, 10979 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=10.819 period_ns=8.474 setup_slack_ns=0.55622 hold_slack_ns=0.13343 ...
   SIGNOFF PASS gjovik_srx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 487 s
   PASS  bench        16 of 16 items passed, 3111 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3558 s
   PASS  gatesim      24 of 24 items passed, 7911 s
   PASS  mutants      2 of 2 items passed, 10643 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=10.824 period_ns=8.474 setup_slack_ns=0.74571 hold_slack_ns=0.096088 ... eco_changed_cells=1131
   SIGNOFF PASS gjovik_srx_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 2920 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3684 s
   PASS  gatesim      24 of 24 items passed, 11386 s
   PASS  mutants      2 of 2 items passed, 14680 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=11.63 period_ns=7.5 setup_slack_ns=0.49279 hold_slack_ns=0.12962 ... max_delays_ns=7.5
   SIGNOFF PASS gjovik_srx_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's release run took 245 minutes, 190 of them up to the end of
gatesim, whose four starts of ``g133_lost_frame`` on the final netlist took 21 to 24 minutes
each for 33 ms of simulated time.

The base and ECO runs took 183 and 178 minutes; their figures are run 19's,
to the last digit.

Grade's items
-------------

From the grade's sign-off runs (``make signoff`` and the release run give
the same figures):

.. code-block:: text

   slack        setup/func/slow_1p08V_125C  0.49279 ns, u_tracker.u_entries.sweep[1] to u_tracker.u_entries.age[15]
   slack        hold/func/fast_1p32V_m40C   0.12964 ns, u_tracker.u_entries.entry_stamp[86] to u_tracker.now[8]/SCD
   electrical   slew/func/slow_1p08V_125C   0 pins over; worst u_tracker.u_dsp.u_stream_gate.u_cell/SCE 0.6662 ns (at most 0.8)
   clocks       slew/func/typ_1p20V_25C     76.414 ps (at most 150); port skew 0.151 ns at slow (at most 0.5)
   ir           drop/VDD 0.058833 %, drop/VSS 0.058917 % (at most 3)
   power        11.63 mW on the run test=g133_workload, mode func, corner typ_1p20V_25C
   constrained  every crossing and asynchronous input bounded at 7.5 ns in func and shift (max_delays_ns=7.5)
   coverage     lines 99.44 % (1953 of 1964), branches 98.146 % (847 of 863)
   rtl          53 of 23274 compare points rest on 20000 random cycles (filter product bits)

The project's checks on the grade's layout in ``make signoff``: hold buffers
2.41% of the cell area (limit 10), utilization 57.08% routed (54.43% at the
floorplan), core clock insertion 0.569 to 2.848 ns with the SRAM branch at
0.569 to 1.039 ns (slow), scan shift through the eight chains at 25 MHz with
no SRAM access, two radio-reset flops both in their synchronizer, the
floorplan rules, and ``make equiv`` of the grade's placed netlist.

Mutation check
--------------

Every count is by the sign-off bench alone, the count that a release makes:

.. code-block:: text

   all: pass 86.667 % (at least 85), 26 of 30 caught (7 others proved equivalent, 1 set aside)
   control: pass 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)

The base and ECO release runs, the grade's release run and the base and
grade runs of ``make signoff`` gave these lines, with the survivors 15, 17,
25 and 37 of the draw of all logic and 93, 99 and 102 of the control draw;
mutant 4 was proved equivalent in each, so 37 was drawn in its place. The
ECO run of ``make signoff``, repeated, gave the same lines and survivors. In
CI's function steps of ad9041e the base gave the same, and the grade's proof
left 4 undecided, so 4 survived there and 37 was not drawn (26 of 30 either
way). In CI of 205c691 both grades gave run 21's survivors.

Not run or not checked
----------------------

- The kit's extra DRC rules were not run at the release, which leaves them
  out above 10,000 cells, and density was not checked (the drc check's
  notes, every configuration).
- The grade's timing models and per-corner SPEF files were written by the
  flow into its view folder; no chip-level timing run has read them.
