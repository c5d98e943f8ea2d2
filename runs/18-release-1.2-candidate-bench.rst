Run 18: the candidate bench set aside, and judged
=================================================

Commit e024b66, with run 17's extended bench in the tree (commit b6c04f2),
failed the project's CI, whose checkout has the locked limits, bench and
cases beside it. CI's record:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 4 of 38 locked files are missing or changed: tb/gjovik_srx_tb.sv, tests/cases/reset_core_cmd.hex, tests/cases/reset_core_expect.hex, tests/cases/reset_core_samples.hex
   ...
   failed steps: function early
   12 passed, 2 failed

The early sign-off run always makes the lock check (it goes without
``--only``), and the sign-off command takes no pending row for the lock, in
``signoff/pending`` or in ``tb/pending``:

.. code-block:: text

   SIGNOFF ERROR: tb/pending: gjovik_srx*:lock:files: the lock can't be left open

So no commit whose bench or cases differ from their locked copies passes CI.
Commit 558cb70 put the locked bench, its cases, the extra benches and
``reset_state`` back (``model/gen_cases.py`` writes all 42 case files
byte-identical to them). Commit 3b0b6ad is the candidate for the renewal of
the locked copies: b6c04f2's bench and cases with the side-link input's rise
after a core reset checked from above as well (Verification, Candidate
bench). Commit 1387901 sets it aside again, so that the tree's sources equal
558cb70's and 77559a9's.

What was run
------------

- ``.ci/run`` in a clean clone of 558cb70, with the locked limits, bench and
  cases beside it and an empty HOME, with the function checks below beside
  it for most of its time.
- In a clean clone of 3b0b6ad, with the locked files beside it and run 16's
  build folders copied in (the same DEF files and netlists as run 17):
  ``signoff run signoff/NAME.toml --only
  lock,design,bench,coverage,mutants,gatesim -j 7`` on both configurations,
  each with its own output folder.
- In a worktree of the candidate: ``make reset-state-bad`` and ``make
  listed-misses``; and in a scratch folder with release 1.1's rtl/ (commit
  f304701) and the candidate's bench, cases and configuration, ``signoff run
  --only design,bench -j 1``.
- A probe RTL copy whose reset synchronizers ignore ``test_mode`` under both
  extra benches of 558cb70 (``make reset-state STATE_ROOT=...``).
- Not run: ``make signoff`` and ``signoff run --release``, which wait for the
  locked copies' renewal; RTL, constraints and flow did not change.

CI of 558cb70
-------------

``14 passed, 0 failed`` in 1,151 s of steps (19 min 15 s in all). Its lock
check passed, in the function step and in the early run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 70 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 861 s
   SIGNOFF PARTIAL gjovik_srx (not signed off): 5 passed; not run: gatesim, size, ...
   === function: passed in 863 s
   === early: passed in 63 s
   14 passed, 0 failed

The candidate's function checks
--------------------------------

Both configurations ran side by side, 32 and 31 minutes, and ended on the
lock check alone:

.. code-block:: text

   SIGNOFF FAIL gjovik_srx (not signed off): 5 passed; failed: lock; not run: size, equiv, rtl, ...
   SIGNOFF FAIL gjovik_srx_eco (not signed off): 5 passed; failed: lock; not run: size, equiv, rtl, ...

=====================================  ====================  ====================
check, figure                          base revision         ECO revision
=====================================  ====================  ====================
design                                 14 of 14 items        14 of 14 items
bench (twelve runs)                    16 of 16 items        16 of 16 items
bench time, beside the other run       42.9 s                33.8 s
coverage, lines                        99.44% (1,953/1,964)  99.44% (1,953/1,964)
coverage, branches                     98.15% (847/863)      98.15% (847/863)
mutants, all (bar 85%)                 26 of 30 (86.7%)      26 of 30 (86.7%)
mutants, control (bar 70%)             17 of 20 (85.0%)      17 of 20 (85.0%)
gatesim (synthesized and final)        24 of 24 items        24 of 24 items
lock                                   fails on 4 files      fails on 4 files
=====================================  ====================  ====================

The configuration has no extra bench, so the mutation check counts the bench
alone, as a release does. Mutants 6 and 21 fail ``reset_core``; the
survivors are run 17's, 15, 17, 25 and 37 of the draw of all logic and 93, 99
and 102 of the control draw, and mutant 4 was proved equivalent on both
revisions, so 37 was drawn in its place:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (7 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
   4,all,equivalent,,"rtl/srx_trk_head.sv:73: 'miss_active & head_known' stuck at 1, ..."
   6,all,caught,test=reset_core,rtl/srx_trk_regs.sv:89: u_tracker.u_regs.relay_ack is never reset
   21,all,caught,test=reset_core,rtl/srx_trk_frame_arb.sv:100: u_tracker.u_frame_arb.read_out is never reset

The lock check fails on the four files whose locked copies are to be renewed
from 3b0b6ad:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 4 of 38 locked files are missing or changed: tb/gjovik_srx_tb.sv, tests/cases/reset_core_cmd.hex, tests/cases/reset_core_expect.hex, tests/cases/reset_core_samples.hex

The locked bench without the check
----------------------------------

The probe copy passes both extra benches of 558cb70, as it passed b6c04f2's
``reset_core``:

.. code-block:: text

   gjovik_srx_tb: BENCH PASS
   gjovik_srx_test_reset_tb: BENCH PASS

Under the candidate's ``reset_core`` it fails at the first test-mode pulse:

.. code-block:: text

   BENCH FAIL at 2623767.5 ns, cycle 309625 (reset_core): lc_msg_in_ready still low 67 cycles after the core reset, after the status table is cleared

On the unchanged RTL every functional reset's side-link input takes a
waiting message at the 67th edge, as before (``a waiting side-link message
is taken 67 cycles after the core reset``).

Bad RTL copies and the listed miss
----------------------------------

``make reset-state-bad`` in the candidate:

.. code-block:: text

   good: passes, as it should
   relay_ack_no_reset: reset_core fails, as it should (register 1c read)
   read_out_no_reset: reset_core fails, as it should (DSP word)
   sync_no_bypass: reset_core fails, as it should (lc_msg_in_ready still low)
   4 passed, 0 failed

``make listed-misses``: ``store_newest`` fails as before (``status event
code 9 detail 0000, expected code 1 detail 8253``).

Release 1.1's RTL
-----------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 60 s
   figures: bench_merge_cycles=347

(one run at a time, beside the two function checks).
