Run 23: release 1.4 signed off
==============================

Release 1.4 is commit 6bfd664. Its RTL, constraints and flow are those of
run 22 (RTL of commit 7221fa6, flow of f4f68c6); it adds the ECO bound of
63b7be5, the figures recorded in run 22 and the scan shift check's bad inputs
written again from run 22's chain report. Run 22's ``make signoff`` had not
ended when its machine stopped, and its build folders were lost, so the
release was built and signed off again from scratch.

What was run
------------

All from a clean clone of 6bfd664, with the locked limits, bench and cases
beside it and an empty build folder, on a machine with 15 cores, 47 GB and a
16 GB swap file:

- ``make layout`` and ``make layout-133`` side by side, then ``make eco``.
- ``signoff run signoff/NAME.toml --release -j 3`` on the three
  configurations, each with its own output folder: the base revision's from
  the end of its layout, the ECO revision's and the grade's once all three
  layouts were built.
- ``make signoff JOBS=4 SIGNOFF_FLAGS=--record``, started beside the release
  runs (six sign-off runs at once; load average about 21).
- Once the base and ECO runs had ended, ``.ci/run`` in another clean clone of
  6bfd664 with the locked files beside it and ``HOME`` unset.

Layouts
-------

The flow's own final figures are run 22's to the last digit (base setup
+1.049 ns and hold +0.106 ns, grade +0.177 ns and +0.099 ns), both layout
pictures are byte for byte those committed from run 22, and every sign-off
figure of the three configurations equals the one recorded from run 22:
``--record`` left runs/signoff.csv unchanged, and the release runs' record
check passed on all three. So run 22's record gives the layouts, their
causes and their figures.

make signoff
------------

It ran for 142 minutes after the layouts (started 11:53, ended 14:15) and
ended ``30 passed, 0 failed``:

.. code-block:: text

   passed  layout-checks
   passed  layout-checks-bad
   passed  scan-shift
   passed  scan-shift-bad
   passed  resets
   passed  resets-bad
   passed  reset-xsim
   passed  reset-xsim-bad
   passed  receive-cases
   passed  receive-cases-bad
   passed  floorplan
   passed  floorplan-bad
   passed  eco-build
   passed  eco-equivalence
   passed  eco-signoff-bad
   passed  eco-compare
   passed  eco-compare-bad
   passed  eco-layout-checks
   passed  eco-scan-shift
   passed  grade-layout-checks
   passed  grade-path-classes
   passed  grade-scan-shift
   passed  grade-resets
   passed  grade-floorplan
   passed  grade-equivalence
   passed  signoff-base (SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   passed  signoff-eco (SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record)
   passed  signoff-133 (SIGNOFF PASS gjovik_srx_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
   passed  power-by-unit
   passed  power-by-unit-bad
   30 passed, 0 failed

The grade's run took 123 minutes (gatesim ended at 6,406 s, mutants at
7,395 s); each of the four starts of ``g133_lost_frame`` on the final netlist
took 30 to 32 minutes.

Power by unit (``make power-report`` on the three power folders, mW):

.. code-block:: text

   unit         base    ECO     grade
   registers    4.58    4.58    4.94
   clock tree   3.39    3.39    3.96
   gates        0.07    0.07    0.08
   logic        1.75    1.75    1.72
   SRAMs        0.91    0.91    1.03
   total       10.70   10.70   11.72

signoff run --release
---------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 488 s
   PASS  drc          3 of 3 items passed, 1098 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 5580 s
   PASS  mutants      2 of 2 items passed, 6740 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=10.697 period_ns=8.474 setup_slack_ns=1.0022 hold_slack_ns=0.15738 ...
   SIGNOFF PASS gjovik_srx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 735 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  gatesim      24 of 24 items passed, 5983 s
   PASS  mutants      2 of 2 items passed, 6838 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=10.704 period_ns=8.474 setup_slack_ns=1.0028 hold_slack_ns=0.092188 ... eco_changed_cells=1206
   SIGNOFF PASS gjovik_srx_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 1383 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  gatesim      24 of 24 items passed, 7461 s
   PASS  mutants      2 of 2 items passed, 8550 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=11.719 period_ns=7.5 setup_slack_ns=0.085447 hold_slack_ns=0.12045 ... max_delays_ns=7.5
   SIGNOFF PASS gjovik_srx_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check's line reads PASS. The runs took 113, 114 and 142 minutes;
each of the grade's four ``g133_lost_frame`` starts on the final netlist
took 28 to 32 minutes.

Bench time, the bench check's total of its twelve runs (``rtl_simulation_s``
in each report):

=============  ===========  ===========
configuration  release run  make signoff
=============  ===========  ===========
base           22.7 s       22.6 s
ECO            29.5 s       26.9 s
133 MHz grade  45.0 s       37.1 s
=============  ===========  ===========

The grade's release run is over the 40 s after which the sign-off command
warns that gatesim and mutants slow down. It ran with five other sign-off
runs on 15 cores; the check passed, and no check was dropped for it.

Mutation check
--------------

All six runs gave the same counts by the sign-off bench alone:

.. code-block:: text

   all: 26 of 30 caught (7 others proved equivalent, 1 set aside: 27)
   control: 17 of 20 caught (4 others proved equivalent, 1 set aside: 113)

The survivors are 15, 17, 25 and 37 of the draw of all logic and 93, 99 and
102 of the control draw in each; mutant 4 was proved equivalent in each, so
37 was drawn in its place.

The rtl check left 53 of 23,595 compare points (all filter product bits) to
its random cycles on the base and ECO revisions and 52 on the grade.

CI
--

``.ci/run`` in a clean clone of 6bfd664 ended ``22 passed, 0 failed`` in
15 minutes 20 seconds, with the grade's steps beside the base's.

Not run or not checked
----------------------

- The kit's extra DRC rules were not run at the release, which leaves them
  out above 10,000 cells; ``make signoff``'s runs ran them. Density was not
  checked in any run.
- No chip-level timing run has read the hand-off views.
- Commits after 6bfd664 change only documents and run records, and were not
  run through CI here.
