Run 14: release 1.1, both revisions signed off
==============================================

Release 1.0 ended ``SIGNOFF OPEN`` on both revisions because of one check, rtl.
Its model of the RTL stores element i of a one-bit unpacked array as bit 7-i,
and the slot store declared four per-bank signals that way (``bank_men``,
``bank_wen``, ``bank_read``, ``capture_clk``). The check therefore compared
each bank's enable and capture registers and macro enables with another
bank's (design review, finding L2). Commit f304701 declares the four signals
as packed vectors and changes nothing else in the RTL. The plan's RTL
conventions now state the rule, and the two rtl rows left the pending list.

``make signoff JOBS=5 SIGNOFF_FLAGS=--record`` ran in a clean clone of
f304701. It rebuilt both revisions from synthesis, ran the sign-off command on
each and ran the project's own checks on both layouts, in 120 minutes. After
it, ``signoff run --release`` ran on both configurations in the same clone.

Same function and same netlist
------------------------------

The equivalence checker proves the changed RTL equal to release 1.0's
synthesized netlist (from run 13's clone of 1066288), with scan held off and
the 13 SRAMs compared at their pins:

.. code-block:: text

   make equiv-netlist NETLIST=<release 1.0>/build/flow/synth/gjovik_srx.v

The proof took 19 s and ended with exit 0 and no difference. The same target
failed on a copy of that netlist in which slot banks 0 and 1 take each other's
write enable:

.. code-block:: text

   sed -f tests/cases/equiv_bad/bank_wen_swapped.sed <release 1.0 netlist> > swapped.v
   make equiv-netlist NETLIST=swapped.v EQUIV_NETLIST_DIR=build/equiv_netlist_bad
   make: *** [Makefile.flow:270: equiv-netlist] Error 2

After 12 minutes the checker named the two macros' write-enable pins as the
points that differ, found that difference only from a free power-up state and
not after a reset, and ended undecided (exit 2), so make stopped. The verdict
lines of both runs are in the tools' log excerpts (Tools, Files).

Synthesis of the new RTL gave a netlist byte for byte equal to release 1.0's
(SHA-256 9e92c077...591c2e for both), so instances, masters, names and
connections are all unchanged. The rebuilt layouts equal run 13's as well:

==========================================  ===========================
file                                        against run 13
==========================================  ===========================
synthesized netlist                         identical
placed DEF                                  identical
final DEF (base)                            identical
GDS (base)                                  identical but for the dates
                                            in its 283 library and
                                            structure headers
ECO DEF and netlist                         identical
GDS (ECO)                                   identical but for the dates
==========================================  ===========================

Run 13's base layout, ECO revision and ECO size bound (2,190 cells, 5% of
43,803) therefore stand, and ``--record`` wrote runs/signoff.csv with the
same figures: the committed file did not change.

rtl, before and after
---------------------

.. code-block:: text

   run 13 (release 1.0):
   OPEN  rtl          4 of 6 items passed, 1377 s
     fail registers: 528 of 6656 registers' next states differ from the RTL:
       u_slots.bank_men[0], u_slots.bank_men[1], ... and 523 more [open: tool: ...]
     fail macros: 24 of 3174 macro inputs differ from the RTL:
       u_slots.u_bank7.u_macro/A_MEN, ... and 19 more [open: tool: ...]

   run 14 (f304701):
   PASS  rtl          7 of 7 items passed, 2622 s
     registers 6604 of 6656 registers' next states proved equal to the RTL
     macros 3174 of 3174 macro inputs proved equal to the RTL
     random 0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 52 of 23274 compare points rest on 20000 random
       cycles (u_filter.product[10], u_filter.product[11], ... and 49 more)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gjovik_srx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gjovik_srx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   19 passed, 0 failed

Every figure equals run 13's:

===========================  ===================  ===================
figure                       base                 ECO
===========================  ===================  ===================
setup, func slow / fast      +0.158 / +2.617 ns   +0.622 / +2.663 ns
setup, shift slow / fast     +6.447 / +7.739 ns   +6.467 / +7.765 ns
hold, func and shift fast    +0.136 ns (40 ps)    +0.088 ns (60 ps)
worst slew, slow corner      1.148 ns (limit 1.2) 0.740 ns (limit 0.8)
static IR drop               0.136% (1.63 mV)     0.136% (1.63 mV)
power, typical, workload     41.43 mW             41.45 mW
DRC markers, LVS             0, match             0, match
mutants, all / control       26 of 30, 17 of 20   26 of 30, 17 of 20
coverage, lines / branches   99.37 / 98.67%       99.37 / 98.67%
cells changed (sign-off)                          1,112 of 2,190
[frozen]                                          0 changes in 6 items
===========================  ===================  ===================

The project's own checks passed on both layouts, each with its bad inputs
failing: layout checks, scan shift, radio reset reach, four-state reset,
floorplan rules, the ECO build and its equivalence proof, the ECO
configuration's bad inputs, the ECO comparison and the ECO layout's scan
shift.

Release runs
------------

``signoff run --release`` on both configurations, in the same clone after the
run, passed every check, record included (16 and 17 figures within their
tolerance of runs/signoff.csv):

.. code-block:: text

   SIGNOFF PASS gjovik_srx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.1 is commit f304701.

Not run or not judged
---------------------

- lock had no locked limits beside the clone to compare; frozen (base),
  rebuilt, levels and faults have nothing to judge in these configurations;
  record only wrote its figures.
- DRC ran without the density rules, as in every run.
- The equivalence job names no reset, so a netlist that differs, such as the
  bad copy above, ends undecided with the differing points named, not with a
  trace after reset.
- The rtl check proved 6,604 of 6,656 registers; the next states of 52 filter
  product registers (53 in the ECO run) rest on 20,000 random cycles. The
  equivalence checker's proof of each placed netlist (``make equiv``,
  ``make equiv-eco``) covers them.
- The bench's runs took 41.8 s (base) and 42.7 s (ECO) in make signoff, and
  32.2 s and 42.1 s in the release runs, against the 40 s after which the
  command warns that gatesim and mutants slow down. Two sign-off runs were
  on the machine each time, with the own checks beside the first two; run
  13 measured 36.9 s.
- ``.ci/run`` in a clean clone of f304701 with an empty HOME, after the
  release runs and with nothing else on the machine: ``12 passed, 0 failed``
  in 938 s of steps; its bench took 39.5 s.
