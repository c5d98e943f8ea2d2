Run 15: release 1.2, clock gating
=================================

Release 1.1 drew 41.4 mW in the bench's workload at the typical corner (run
14), 26.5 mW of it in register clock pins and 12.2 mW in the clock tree,
because only 11 clock gates existed and most of the 6,656 registers were
clocked in every cycle (design review, finding L3). The locked limits now hold
a goal of at most 25 mW. Commits 1f70015 to ea65d9a put every bank that holds
in most cycles behind a gate whose enable is the OR of its load conditions
(plan, Clock gating): 34 gates for 6,154 registers. Commit a30fe32 adds the
flow's own reset tree and a post-route buffer for slow drivers, and 3fadc94
renews the ECO bound and lists the open mutation item.

``make signoff JOBS=5 SIGNOFF_FLAGS=--record`` ran in a clean clone of
3fadc94 with the locked limits and bench beside it. It rebuilt both revisions
from synthesis, ran the sign-off command on each and ran the project's own
checks on both layouts.

It ran in 121 minutes and ended ``19 passed, 2 failed``. Every project check
passed on both layouts. The sign-off command ended:

.. code-block:: text

   SIGNOFF OPEN gjovik_srx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN gjovik_srx_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The power goal passed on both revisions (10.819 and 10.824 mW against 25 mW).
The one open item is the mutation check's draw of all logic, 24 of 30 caught
against 85% (below), which stands in ``signoff/pending``, so neither revision
is signed off. ``--record`` wrote the figures to runs/signoff.csv.

Same function
-------------

The bench and its cases are the locked ones and did not change. The
equivalence checker proves the clock-gated RTL equal to release 1.1's
synthesized netlist, with scan held off and the 13 SRAMs compared at their
pins, so no enable misses a cycle in which its bank loads:

.. code-block:: text

   make equiv-netlist NETLIST=<release 1.1>/build/flow/synth/gjovik_srx.v

It ended ``EQUIVALENT`` with exit 0 in under a minute (tools' log excerpts,
Tools, Files). No register's next state changed by design: every enable is
exact, so the plan names none. A draft that also held the receive, combiner,
hop and slot capture gates open in reset found no answer, so those gates stay
as release 1.1 had them.

Power
-----

``make power-report`` on the sign-off power checks (workload, typical corner),
in mW. Cells named by synthesis or the layout (clock tree, buffers, logic)
carry no unit.

Release 1.1, run 14, base revision:

.. code-block:: text

   unit           registers   registers  clock tree       gates       logic       SRAMs     total
   unnamed                0        0.00       12.13        0.00        1.86        0.00     13.99
   u_tracker           2161       10.26        0.00        0.00        0.00        0.46     10.72
   u_slots             1272        3.56        0.00        0.01        0.00        0.45      4.03
   u_filter             821        3.92        0.00        0.00        0.00        0.00      3.92
   u_sync               909        3.90        0.00        0.00        0.00        0.00      3.90
   u_packet             372        1.57        0.00        0.00        0.00        0.00      1.57
   u_hop                381        1.06        0.00        0.00        0.00        0.00      1.06
   u_demod              223        1.05        0.00        0.00        0.00        0.00      1.05
   u_regs               161        0.81        0.00        0.00        0.00        0.00      0.81
   u_rx_cdc             200        0.34        0.00        0.00        0.00        0.00      0.34
   u_clk_rst              8        0.02        0.00        0.02        0.00        0.00      0.03
   u_combiner           148        0.00        0.00        0.00        0.00        0.00      0.00
   total               6656       26.50       12.13        0.03        1.86        0.91     41.43

Run 15, base revision (the ECO revision reads the same but 3.60 mW of tree
and 10.82 mW in all):

.. code-block:: text

   unit           registers   registers  clock tree       gates       logic       SRAMs     total
   unnamed                0        0.00        3.59        0.00        1.69        0.00      5.28
   u_filter             821        1.77        0.00        0.00        0.00        0.00      1.78
   u_tracker           2161        1.01        0.00        0.02        0.00        0.46      1.49
   u_slots             1272        0.16        0.00        0.02        0.00        0.45      0.63
   u_demod              223        0.54        0.00        0.00        0.00        0.00      0.54
   u_sync               909        0.34        0.00        0.01        0.00        0.00      0.35
   u_rx_cdc             200        0.34        0.00        0.00        0.00        0.00      0.34
   u_regs               161        0.28        0.00        0.00        0.00        0.00      0.28
   u_packet             372        0.09        0.00        0.00        0.00        0.00      0.09
   u_clk_rst              8        0.02        0.00        0.01        0.00        0.00      0.03
   u_hop                381        0.01        0.00        0.00        0.00        0.00      0.01
   u_combiner           148        0.00        0.00        0.00        0.00        0.00      0.00
   total               6656        4.56        3.59        0.07        1.69        0.91     10.82

The receive gate is open in 99.4% of the workload's cycles, so the filter's
multiply-accumulate pipeline, which stays on the receive clock, is now the
largest register load (1.77 mW). The trial layout before the reset tree read
11.1 mW.

Clock tree and gates
--------------------

The gate report (``make gate-report``, committed after 3fadc94 and run on
run 15's base layout in its clone) reads each gate with the flow's timer at
the slow corner, with the derates and uncertainty of the
functional constraints. The gates' clock pins are reached at 1.05 to 1.90 ns
and their registers at 2.31 to 2.72 ns, so an enable has that much less of
the cycle. The worst enable setup slack is 0.809 ns (``u_tracker.u_dsp``'s
stream gate), the worst hold 0.874 ns. Every leaf drives at most eight
registers. The tree has 1,827 buffers (19,850 um2) and draws 3.59 mW, the 34
gates 0.07 mW, against 12.13 mW for release 1.1's tree. The clock pins' slew
is at most 75 ps at the typical corner (sign-off clocks check, limit 150 ps).
The SRAM clock pins are reached at 0.63 to 1.11 ns, so the SRAM branch still
leads the registers by more than 1.2 ns.

Some lines of the report (slack in ns; gates counts the gates below a gate):

.. code-block:: text

   gate                                                 buffers registers gates  leaf  CLK (ns)    registers (ns)    setup     hold
   u_clk_rst.u_rx_gate.u_cell                               110       294     5     5     1.057    2.319 to  2.451    5.386    2.328
   u_filter.u_line_gate.u_cell                              151       608     0     8     1.440    2.316 to  2.403    4.051    1.836
   u_slots.g_bank[0].u_capture_gate.u_cell                   21        64     0     8     1.774    2.505 to  2.542    7.090    0.874
   u_sync.u_window_gate.u_cell                              113       505     0     8     1.440    2.381 to  2.488    3.582    2.227
   u_tracker.u_dsp.u_stream_gate.u_cell                      55       231     0     8     1.622    2.379 to  2.477    0.809    1.270
   u_tracker.u_entries.u_descriptor_gate.u_cell              86       496     0     8     1.603    2.448 to  2.477    2.832    2.015

Layout
------

The first layouts of the gated netlist showed two faults, each traced to its
path:

- The core reset, with 6,482 reset pins, was buffered by the placement repair
  in chains up to 45 buffers deep, and recovery missed by 0.89 ns at
  placement (run 14 had 0.05 ns to spare on the same chains). The flow now
  builds that net's tree before the repair, eight loads a buffer, and keeps
  the repair off it: placed WNS went from -0.893 to +0.377 ns, and reset
  recovery holds 3.6 ns at placement.
- Two long nets of one-drive gates read 1.13 ns of slew in the flow's
  extraction and 1.24 ns at sign-off. The post-route repair now buffers each
  driver whose extracted slew is over 0.9 ns (48 drivers here).

==============================  ===================  ===================
figure                          run 14 (1.1)         run 15
==============================  ===================  ===================
cells at synthesis (count)      32,816               31,481
placed WNS                      -0.122 ns            +0.377 ns
global route overflow           0                    0
detailed route violations       0                    0
routed cells                    43,803               41,795
hold buffers                    5,674 um2 (0.76%)    9,798 um2 (1.34%)
utilization, routed             57.0%                56.5%
ECO cells changed (project)     876 of 2,190         929 of 2,089
==============================  ===================  ===================

The router's iteration lines read up to 10 tracks over before its final
congestion report of 0 on every layer, and the incremental route after the
repair at global route again prints an overflow (145) before its rerouting
passes. Detailed routing ended with 0 violations.

Sign-off figures
----------------

=====================================  ====================  ====================
figure                                 base revision         ECO revision
=====================================  ====================  ====================
setup, func, slow corner               +0.556 ns             +0.746 ns
hold, worst mode (fast corner)         +0.133 ns             +0.096 ns (60 ps)
reset recovery, func, slow             +4.474 ns
worst core-net slew (limit)            0.974 ns (1.2)        0.772 ns (0.8)
clock-pin slew at typical              75 ps                 75 ps
static IR drop                         0.066% (0.79 mV)      0.068% (0.82 mV)
workload power, typical                10.819 mW             10.824 mW
DRC, LVS                               clean, clean          clean, clean
equiv, rtl                             pass, pass            pass, pass
ECO size (sign-off count)                                    1,131 of 2,089
bench runs                             36.8 s                47.4 s
coverage, lines / branches             99.39% / 98.03%
mutants, all / control                 24 of 30 / 17 of 20   24 of 30 / 17 of 20
=====================================  ====================  ====================

DRC ran without density rules. The rtl check proves 6,604 of 6,656 registers;
52 filter product registers rest on its random runs, as in run 14. The ECO's
1,131 changed cells by the sign-off command's count are 929 by the project's
(281 added, 648 resized); the clock tree, macros, pins and grid are unchanged
(frozen check).

The mutation check's draw moved with the gates' test pins and the new text
(27 mutants set aside, against 3 in run 14). Of its survivors, 15, 17 and 25
are release 1.1's survivors that no port shows, and 6, 21 and 37 are new: a
read of ``RELAY_ACK`` after a core reset in operation, which no run of the
locked bench makes, and two read as unobservable but whose proof the
check left undecided (Verification, Mutation check). The control draw lost
the same three as in run 14.

The bench's runs took 36.8 s in the base run and 47.4 s in the ECO run, each
with the other run beside it; the register-level simulation is slower with
the gates (plan, Clock gating).

CI
--

``.ci/run`` in a clean clone of 8fc7439 with an empty HOME, while run 15 ran
beside it, ended ``13 passed, 0 failed`` in 1,322 s of steps (22 min 9 s in
all). Its mutation check, in the function step, is open as above and so does
not fail the step; its bench runs took 51 s.

Not run
-------

- ``signoff run --release`` was not run: the release bars allow nothing
  open, and the mutation item is open.
- DRC ran without density rules, as in earlier runs.
- Scan shift power was not simulated (plan, Power grid).
