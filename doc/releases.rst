Releases
========

Each release is named by its commit on main; a tag, where there is one, only
points at that commit. A release is signed off only when the sign-off
command ends ``SIGNOFF PASS`` on both revisions, in ``make signoff`` and in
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
