Run 09: review fixes to GDS, whole sign-off
===========================================

Layout of commit 84eac23: the RTL with review fixes C1 (radio reset), C4
(status-table clear), C5 (checked relay length, reception to the type's
maximum) and C6 (store kept for a missing frame), and the flow of runs 07 and
08 (second placement repair, ECO stage at a 30% slew margin, hold repair of
the scan inputs, hand-off views). ``make layout`` ran at 3 threads up to
detailed routing and at 6 after it, then ``signoff run
signoff/gjovik_srx.toml --record`` and the project's own checks. Synthesis
counted 31,803 cells (6,544 flops, FILTER_TAPS 38).

========================  ========  ===========  =========
stage                     WNS (ns)  hold (ns)    util (%)
========================  ========  ===========  =========
placement                 +0.876    -0.674       55.7
clock tree, repaired      +0.843    +0.100       56.8
global route, repaired    +0.696    +0.059       57.0
routed (extracted)        +0.635    +0.101       57.0
ECO, final                +0.634    +0.102       57.0
========================  ========  ===========  =========

Detailed routing ended with no violation; the global router's last overflow
was 103 tracks, at the upper combiner junction. The ECO stage found no slew or
load violation on its own extraction at the 30% margin, resized 39 cells,
added 15 buffers and routed 119 nets again; the ECO revision's frozen check
passed (logic only by sizes and buffers, ports, pins, pin order and outline
unchanged).

The whole sign-off ended ``SIGNOFF PASS`` (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge), and its figures are
in runs/signoff.csv:

.. code-block:: text

   PASS  lock design size bench placement structure grid antenna crossings equiv
         coverage parasitics electrical slack corners macros exceptions clocks
         constrained sdc routing power gatesim rtl ir mutants lvs drc goals
   SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ====================  ====================
mode and corner        worst setup (ns)      worst hold (ns)
=====================  ====================  ====================
func, slow             +0.404                +0.174
func, fast                                   +0.092
shift, fast                                  +0.112
=====================  ====================  ====================

The worst setup path runs from ``dsp_ready`` into the DSP stream's output
registers, the exemption that review case C2 documents. The worst slew is
1.128 ns at the slow corner (limit 1.2 ns). Power on the bench workload is
40.3 mW at the typical corner, and the static drop 0.085% on VDD and 0.079%
on VSS. DRC ran the kit's 862 rules with the extra rules (4,255 s) and found
no marker; the check notes that density was not checked. LVS compared 175,391
instances and 43,579 nets with no difference. The register comparison with
the RTL proved 6,496 of 6,547 registers and left 51 compare points of the
filter's multiplier to 64 random runs, which found no difference. Mutants: 27
of 30 and 16 of 20 in control logic caught; on commit 7611a38, with the
relay_header case that the seventh survivor called for, 27 of 30 and 17 of 20.
The bench took 43 s of runs beside the other checks, and 33 s on commit
df4a1c5 with only DRC beside it.

Project checks on the same layout: hold buffers 28,294 um2, 3.78% of
748,440 um2; utilization 56.99% of the 4.068 mm2 L-shaped core; clock skew at
the slow corner 0.433 ns over 6,385 core_clk sinks (insertion 1.529 to
1.962 ns, SRAM clock pins 1.636 to 1.741 ns) and 0.103 ns over 172 rf_clk
sinks; scan shift through all eight chains passes (911 flops in six chains,
906 and 172) with no SRAM enabled during shift; the four-state reset check and
the radio-reset reach check pass (rf_rst_n reaches only the two flops of its
synchronizer); each check fails on its bad inputs. ``.ci/run`` from a clean
clone of commit 9455cb3, with an empty HOME, ended ``10 passed, 0 failed`` in
about 16 minutes of steps.
