Run 13: both revisions through make signoff from a clean clone
==============================================================

``make signoff JOBS=5 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
1066288. Its layout stages had run at commit 1089e19 in the same clone, and no
file that they read changed between the two. It built the base revision from
synthesis to GDS (the layout of commit efa52e9: the SEQN binding, the C6
early-release rule, the split read selection and the junction flow of run
10's record), built the ECO revision from its routed database, ran the
sign-off command on both with ``--record``, and ran the project's own checks
on both layouts. The base's views were built again after the parasitics rule
of commit 1066288; the layout files did not change.

Layout
------

=========================  ========  ========  =========  ========
stage (base revision)      WNS (ns)  TNS (ns)  hold (ns)  util (%)
=========================  ========  ========  =========  ========
floorplan                                                 54.53
placement                  -0.122    -0.122    -0.680     56.18
clock tree, repaired       +0.386    0         +0.100     56.76
global route, repaired     -0.259    -0.429    +0.100     56.98
routed (extracted)         +0.219    0         +0.126     57.03
final                      +0.215    0         +0.126     57.04
=========================  ========  ========  =========  ========

The global router's final congestion report reads 0 on every layer (its last
iteration line, 2 tracks on 2 gcell edges), and detailed routing ended with no
violation. The post-route repair found no slew or load violation and routed
285 nets again. At the slow corner the SRAM clock pins are reached at 0.546 to
1.029 ns and the core registers at 2.155 to 2.597 ns (spread 0.442 ns); rf_clk
spreads over 0.102 ns.

The ECO revision took one round: 280 cells added and 596 resized of 43,803
(876, 2.0%, against 2,190), 1,676 nets routed again, no pin over 0.8 ns in the
flow's timer (worst 0.670 ns against 1.025 ns before), hold at the fast corner
+0.103 ns against +0.106 ns, setup +0.663 ns at the slow corner.

Sign-off
--------

Both runs ended ``SIGNOFF OPEN``, and what is open in each is the rtl check's
two items ``registers`` and ``macros``, which stand in signoff/pending with a
reason starting 'tool:' (review finding L2):

.. code-block:: text

   SIGNOFF OPEN gjovik_srx (not signed off): 27 passed; open: rtl; not applicable:
     lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN gjovik_srx_eco (not signed off): 28 passed; open: rtl; not applicable:
     lock, rebuilt, levels, faults, record
   OPEN  rtl  4 of 6 items passed
     fail registers: 528 of 6656 registers' next states differ from the RTL:
       u_slots.bank_men[0], u_slots.bank_men[1], ... [open: tool: ...]
     fail macros: 24 of 3174 macro inputs differ from the RTL:
       u_slots.u_bank7.u_macro/A_MEN, ... [open: tool: ...]

The lock check had no locked files beside the clone to compare and says so;
record had nothing to judge with ``--record``, which wrote runs/signoff.csv.
Every other check passed on both revisions:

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
cells changed (sign-off)                          280 added, 596
                                                  resized, 236 moved,
                                                  1,112 of 2,190
===========================  ===================  ===================

The worst setup path of the base at the slow corner has 0.158 ns. The ECO
revision's resizing gained setup (+0.622 ns): the ECO counts as moved 236 of
the resized cells, which the project's own comparison counts once, as
resized. Bench 36.9 s of runs; coverage 99.37% of lines and 98.67% of
branches; mutants 26 of 30 (86.7%) and 17 of 20 in control logic (85%);
gatesim passed on the synthesized and final netlists of both revisions; DRC
took 4,090 s (base) and 4,168 s (ECO), without the density rules.

The ECO configuration's bad inputs, run in the same make signoff: on the base
layout it fails electrical (303 pins over 0.8 ns, worst ``_38616_/A``
1.148 ns), and with its constraints at 40 ps hold uncertainty it fails sdc;
its real constraints pass sdc.

ECO revision before and after
-----------------------------

The ECO configuration (60 ps hold uncertainty, 0.8 ns transition limit) on the
base layout (before: ``--only slack,electrical,corners,parasitics``, run after
run 13 in its clone) and on the ECO layout (after: run 13). Every slack was
positive, so every TNS is 0. IR drop was not run on the base layout under the
ECO configuration; its grid and workload are the base's, whose own run read
0.136%.

=============================  ===============  ===============
figure                         before (base)    after (ECO)
=============================  ===============  ===============
setup WNS, func, slow / fast   +0.158 / +2.617  +0.622 / +2.663
setup WNS, shift, slow / fast  +6.447 / +7.739  +6.467 / +7.765
setup TNS, every mode, corner  0                0
hold WNS at 60 ps (fast)       +0.116 ns        +0.088 ns
worst slew (slow)              1.148 ns         0.740 ns
pins over 0.8 ns / 1.2 ns      303 / 0          0 / 0
cells added / removed          0 / 0            280 / 0
cells resized / moved          0 / 0            596 / 236
hold buffers, share of area    0.76%            0.75%
static IR drop                 0.136% (base)    0.136%
=============================  ===============  ===============

The base's worst setup end is the output budget of ``dsp_data[27]`` (+0.158 ns);
the ECO's resizing raised it to +0.622 ns. Hold at the fast corner falls from
+0.136 ns (base, 40 ps) to +0.116 ns with the 20 ps more uncertainty, and to
+0.088 ns with the ECO's faster edges.

Own checks
----------

``make signoff`` ended ``17 passed, 2 failed``: the two failed steps are the
two sign-off runs, which count as passed only at ``SIGNOFF PASS``. Of the
project's own checks, each passed, and each with bad inputs failed on them:

- layout checks: hold buffers 0.76% of the cell area (5,674 of 750,465 um2;
  ECO 0.75%), utilization 57.04% (ECO 57.13%) of the L-shaped core;
- clock report: core_clk registers at 2.155 to 2.597 ns and SRAM clock pins at
  0.546 to 1.029 ns at the slow corner (the SRAM branch's lead), rf_clk
  spread 0.103 ns;
- scan shift through 8 chains (six of 927 flops, 922 and 172) on both layouts,
  no SRAM enabled during shift;
- radio reset reach, four-state reset, floorplan rules;
- ECO comparison: 13 macros in place and orientation, 83,182 power-grid
  shapes unchanged, 876 of 43,803 cells changed (2.00%, limit 2,190);
- ``make equiv-eco``: the ECO netlist proved equal to the RTL.

``signoff run --release`` on both configurations, in the same clone after the
run, ended on the rtl check alone, which the release bar does not excuse:

.. code-block:: text

   SIGNOFF FAIL gjovik_srx (not signed off): 28 passed; failed: rtl; not applicable:
     lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL gjovik_srx_eco (not signed off): 29 passed; failed: rtl; not applicable:
     lock, rebuilt, levels, faults

Release 1.0, commit 16d5102, goes on from these routed databases and is not
signed off.
