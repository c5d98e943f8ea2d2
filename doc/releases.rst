Releases
========

Each release is named by its commit on main; a tag, where there is one, only
points at that commit. A release is signed off only when the sign-off
command ends ``SIGNOFF PASS`` on every configuration (both revisions, and
from release 1.3 on the 133 MHz grade too), in ``make signoff`` and in
``signoff run --release``, from a clean checkout of its commit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 40 28

   * - release
     - commit
     - state
     - what it holds
     - sign-off run
   * - 1.0
     - 16d5102
     - not signed off
     - The frozen outline, the slot-block junction flow, the SEQN binding, the
       C6 early-release rule and the ECO revision. Both revisions ended
       ``SIGNOFF OPEN`` in ``make signoff`` and ``SIGNOFF FAIL`` in
       ``signoff run --release`` on one check, rtl (items ``registers``,
       528 of 6,656, and ``macros``, 24 of 3,174, all in the slot store).
       The check's model of the RTL stores element i of the slot store's
       one-bit unpacked arrays as element 7-i, so it compared each bank's
       registers with another bank's; those items stood in the pending list
       with a 'tool:' reason (design review, finding L2).
     - run 13 (its record in runs/), clean clone of 1066288, layout of
       efa52e9
   * - 1.1
     - f304701
     - signed off
     - Release 1.0 with the slot store's one-bit per-bank signals
       (``bank_men``, ``bank_wen``, ``bank_read``, ``capture_clk``) declared
       as packed vectors, a coding rule in the plan (RTL conventions), and
       the rtl items taken out of the pending list. No change of function:
       the equivalence checker proves the new RTL equal to release 1.0's
       synthesized netlist, and synthesis gives a netlist byte for byte
       equal to release 1.0's, so both revisions' layouts are release 1.0's.
     - run 14 (its record in runs/), clean clone of f304701:
       ``make signoff`` 19 passed, 0 failed, and ``signoff run --release``
       ``SIGNOFF PASS`` on both revisions
   * - 1.2
     - 11b1076
     - signed off
     - Release 1.1 with clock gating: 34 gates for 6,154 registers, each
       enable the OR of its bank's load conditions (plan, Clock gating), so
       the workload draws 10.8 mW instead of 41.4 mW. No change of function:
       the equivalence checker proves the RTL (commit ea65d9a's, unchanged
       since) equal to release 1.1's synthesized netlist. The flow builds the
       core reset's tree itself and buffers slow drivers after routing, and
       the ECO bound is renewed. The sign-off bench's ``reset_core`` makes
       core resets with frame reads in flight, two of them test-mode pulses,
       and checks the side-link input's return after a core reset from above
       (Verification, Core reset state); its locked copies are this bench's.
       Both revisions end ``SIGNOFF PASS`` in ``make signoff`` and in
       ``signoff run --release``, the power goal of 25 mW included, with the
       mutation check at 26 of 30 and 17 of 20 by the sign-off bench alone.
     - run 19 (its record in runs/), clean clone of 11b1076:
       ``make signoff`` 21 passed, 0 failed, and ``signoff run --release``
       ``SIGNOFF PASS`` on both revisions; DEF files, netlists, SPEF and
       views byte for byte those of runs 15 and 16. Earlier runs of the same RTL: run 15 (3fadc94,
       ``SIGNOFF OPEN`` on the mutation item), run 16 (77559a9, extra
       benches: ``SIGNOFF PASS`` in ``make signoff``, ``SIGNOFF FAIL`` on the
       mutation item at the release, 24 of 30 by the bench then locked), and
       runs 17 and 18 (candidate benches, failing only the lock check until
       the locked copies were renewed).
   * - 1.3
     - 1021f74
     - signed off
     - Release 1.2's RTL (commit ea65d9a's) and its base and ECO revisions,
       whose layouts are rebuilt byte for byte, and the 133 MHz grade
       ``gjovik_srx_133``: its own layout at 7.5 ns on the base revision's
       outline, pins, macro places and power grid, with the production
       stepping's margins (60 ps hold uncertainty, 0.8 ns core-net
       transitions). One core period sets the clock and every crossing and
       reset bound in both modes. The grade's placement times the SRAM clock
       pins with the branch's 1 ns lead, and its post-route repair keeps
       registers in place and runs a second round on slow drivers (run 20).
       Software writes the grade's timer values, ``DEADLINE`` 2,930 and
       ``REQ_INTERVAL`` 163 ticks. The grade's bench runs the locked bench at
       7.5 ns with eleven cases from the reference model and ``hop``.
     - run 21 (its record in runs/), clean clone of 1021f74: ``make signoff`` with ``SIGNOFF PASS``
       on the base revision and the grade, and on the ECO revision when its
       run, stopped by the out-of-memory killer, was repeated; and
       ``signoff run --release`` ``SIGNOFF PASS`` on all three. Base and ECO
       layouts byte for byte those of a rebuild of release 1.2 (GDS date
       stamps aside)

   * - 1.4
     - 6bfd664
     - signed off
     - The receive path and hop mends, on all three configurations: the
       whitening register loaded with w[6] = 1 and w[5:0] = CLK[6:1], the
       adapted hop selection over the used channels in the register bank's
       order with Y1 = Y2 = 0, both UAPs sampled at an accepted slot strobe
       and the phone copy's kept for its merge, a timing phase compared only
       once its window holds 64 bits of the search, and the radio capture
       waiting after a core reset until it sees a held ``rf_rst_n``. The
       locked cases are the renewed ones. The flow extracts with the
       technology LEF's cut resistance, calls the router again while
       violations are left after a post-route repair, and on the 133 MHz
       grade repairs setup once more on the extracted wires (run 22). All
       three layouts are new, and the ECO revision is rebuilt by its script
       on the new base.
     - run 23 (its record in runs/), clean clone of 6bfd664: ``make signoff``
       ended 30 passed, 0 failed, with ``SIGNOFF PASS`` on all three
       configurations, and ``signoff run --release`` ``SIGNOFF PASS`` on all
       three. The layouts are run 22's

Release 1.4 is the signed-off release. Release 1.1 builds from its own
commit, f304701, as run 14 did, and is judged by the limits of that commit;
the locked limits now also hold the power goal of 25 mW, which release 1.1's
41.4 mW misses.
