Run 17: release 1.2 with the core reset runs in the sign-off bench
==================================================================

Run 16 left release 1.2 with one item failing at the release bars: the
mutation check caught 24 of 30 mutants by the sign-off bench alone, which is
all that a release counts, against 85%. The two runs that caught mutants 6
and 21 were in extra benches. Commit b6c04f2 gives the sign-off bench a core
reset pulse in test mode of its own (command ``0x13``) and puts the case
that the extra benches ran into the second part of ``reset_core``, with two
of its four resets given as test-mode pulses (Verification, Core reset
state). The extra benches are retired. It changes no RTL, constraint, flow
or layout setting.

What was run
------------

- In a clean clone of b6c04f2, with the locked limits and bench beside it
  and run 16's build folders copied in (``make layout eco`` then rebuilt only
  the ECO revision's GDS merge and views; both DEF files and both netlists
  are byte for byte run 16's): ``signoff run signoff/NAME.toml --only
  lock,design,bench,coverage,mutants,gatesim -j 7`` on both configurations
  side by side, each with its own output folder.
- In the working tree, with the same content as b6c04f2: the bench check
  (``--only design,bench``) with nothing else running on the machine, four
  times; ``make reset-state-bad``; and the bench check on release 1.1's RTL
  (below).
- ``.ci/run`` in another clean clone of b6c04f2, with an empty HOME and
  nothing else running: ``14 passed, 0 failed`` in 1,001 s of steps, the
  bench check's runs 41 s together. The locked files were not beside that
  clone, so its lock check was not applicable.
- Not run: ``make signoff`` and ``signoff run --release``. RTL and flow did
  not change, and the release runs wait for the locked copy of the bench to
  be renewed.

Function checks
---------------

Both configurations took 32 minutes side by side and ended on the lock
check alone:

.. code-block:: text

   SIGNOFF FAIL gjovik_srx (not signed off): 5 passed; failed: lock; not run: size, equiv, rtl, ...
   SIGNOFF FAIL gjovik_srx_eco (not signed off): 5 passed; failed: lock; not run: size, equiv, rtl, ...

=====================================  ====================  ====================
check, figure                          base revision         ECO revision
=====================================  ====================  ====================
design                                 14 of 14 items        14 of 14 items
bench (twelve runs)                    16 of 16 items        16 of 16 items
bench time, beside the other run       42.6 s                39.5 s
coverage, lines                        99.44% (1,953/1,964)  99.44% (1,953/1,964)
coverage, branches                     98.15% (847/863)      98.15% (847/863)
mutants, all (bar 85%)                 26 of 30 (86.7%)      26 of 30 (86.7%)
mutants, control (bar 70%)             17 of 20 (85.0%)      17 of 20 (85.0%)
gatesim (synthesized and final)        24 of 24 items        24 of 24 items
lock                                   fails on 4 files      fails on 4 files
=====================================  ====================  ====================

The configuration has no extra bench, so the mutation check counts the
sign-off bench alone, as a release does (``signoff run --release`` does not
take ``--only``, so the release bars were not applied to the check by
itself). Mutants 6 and 21 fail ``reset_core``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1932 s
   all: 86.667 % (at least 85), 26 of 30 caught (7 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
   note: survivor 15 (all): rtl/srx_packet.sv:217: bit 2 of a constant inverted in 'bit_count[6:0] <= 7'd40', ...
   note: survivor 17 (all): rtl/srx_slots.sv:62: 'write_hit | read_a_hit' stuck at 1, in the logic of u_slots.bank_men
   note: survivor 25 (all): rtl/srx_sync_ff.sv:13: u_rx_cdc.u_write_sync.q is never reset
   note: survivor 37 (all): rtl/srx_trk_head.sv:72: bit 9 of the value after 'miss_active <= 1'b0;' stuck at 0, ...
   note: survivor 93 (control): rtl/srx_trk_dsp.sv:137: 'start & ~active' stuck at 1 ...
   note: survivor 99 (control): rtl/srx_trk_table.sv:481: ... inverted ... in the logic of u_tracker.u_table.phone_seed
   note: survivor 102 (control): rtl/srx_packet.sv:241: 'slot_lane == 4'd0' stuck at 1, in the logic of u_packet.flush_done

Every survivor is shown unobservable at the ports in the verification notes
(Verification, Mutation check); 37's proof was left undecided by the check.
Mutant 4 was proved equivalent on both revisions here, so 37 was drawn in
its place. The same check in the working tree before the commit, with the
same content (``--only lock,design,bench,coverage,mutants -j 10``), gave the
same draw and verdicts.

The lock check
--------------

The lock check fails on four files on both configurations, as it must until
the locked copies are renewed:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 4 of 38 locked files are missing or changed: tb/gjovik_srx_tb.sv, tests/cases/reset_core_cmd.hex, tests/cases/reset_core_expect.hex, tests/cases/reset_core_samples.hex

These are the files whose locked copies are to be renewed from b6c04f2. The
sign-off command does not take the lock on the pending list: with a row
``gjovik_srx*:lock:files`` in signoff/pending, every run stops at once with

.. code-block:: text

   SIGNOFF ERROR: signoff/pending: gjovik_srx*:lock:files: the lock can't be left open

so signoff/pending stays empty, and the lock stands as a failed check, not
an open one, in every run that includes it (``make function`` and CI's
sign-off step among them) wherever the locked files are beside the checkout.

Bench time
----------

The twelve runs' time together, with nothing else running on the machine,
as the bench check gives it (Verilator, one thread a run):

==============================  ======
runs at a time                  time
==============================  ======
the command's own (two runs)    43.2 s, 34.8 s
four                            35.0 s
one                             32.4 s
==============================  ======

``reset_core`` now takes 524,514 cycles (250,376 before) and 2.8 to 5.0 s in
these runs. One of the four measurements is over the 40 s after which the
sign-off command warns that gatesim and mutants slow down; every check is
kept.

Release 1.1's RTL
-----------------

The extended bench and cases pass on release 1.1's RTL (commit f304701, no
clock gates) as well: a scratch folder with that commit's rtl/ and this
commit's bench, cases and configuration, ``signoff run --only design,bench
-j 4``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_merge_cycles=347

On the current RTL the same check passes in the function checks above.

Bad RTL copies
--------------

``make reset-state-bad`` (in CI) runs ``reset_core`` in the four-state
simulator on two copies of the RTL:

.. code-block:: text

   reset_core: BENCH PASS
   reset_core: BENCH FAIL at 2624415.7 ns, cycle 309702 (reset_core): register 1c read 00008ad9, expected 00000000 (mask 0000ffff)
   reset_core: BENCH FAIL at 2837583.5 ns, cycle 334857 (reset_core): DSP word 24: 6a187711 first 0 last 0, expected 7c569a90 first 0 last 0
   good: passes, as it should
   relay_ack_no_reset: reset_core fails, as it should (register 1c read)
   read_out_no_reset: reset_core fails, as it should (DSP word)
   3 passed, 0 failed
