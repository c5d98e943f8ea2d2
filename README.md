# Gjovik-SRX

Gjovik-SRX is the relay and sniff receiver of a secondary earbud. It follows the
phone's BR/EDR audio link from 8 Msps radio samples to checked audio frames for
the audio DSP. When both the phone's copy of a payload and the primary bud's
relayed copy fail their CRC, it adds the two copies soft bit by soft bit and
checks the CRC again, and it requests frames that are still missing over the
side link. It is one flat block, `gjovik_srx`, in IHP SG13G2 at 118 MHz
(8.474 ns at the slow corner), with 13 SRAM macros.

![routed layout, Metal3 red, Metal4 green, SRAM outlines](runs/layout.png)

The specification is doc/plan.rst (units, packet formats, tracker rules,
floorplan, clocks, budgets) and doc/interface.rst (ports, registers, events,
messages). doc/integration.rst is for the chip team (views, outline, supplies,
clocks, test). doc/design_review.rst keeps the review findings and their tests,
doc/models.rst the protocol models, doc/verification.rst the testbench.

## Targets and results

Figures from run 09 (layout of commit 84eac23; later commits change test
inputs, documents and one comment of the flow settings only; records in runs/): the sign-off command's whole run
on that layout, the flow's own reports and the project's checks.

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 8.474 ns | setup slack +0.404 ns (func, slow), hold +0.092 ns (func, fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 40 ps | in both modes' constraints | sign-off sdc |
| on-chip variation | 5% early and late | on cells and nets | sign-off sdc |
| core-net transition | 1.2 ns | 0 pins over, worst 1.128 ns (slow corner) | sign-off electrical |
| static IR drop | 3% a rail | 0.079% on VSS, 0.085% on VDD, fed at the TopMetal1 block pins | sign-off ir |
| power | none | 40.3 mW at the typical corner, bench workload | sign-off power |
| hold buffers | under 10% of cell area | 3.78% (28,294 of 748,440 um2) | `make check-layout` |
| starting utilization | 54% of the L-shaped core | 54.4% at the floorplan, 57.0% routed | flow, `make check-layout` |
| placed timing before the tree | WNS no worse than -0.42 ns | +0.876 ns | flow |
| merge cycles, 679-byte payload | at most 347 | 347 | bench, `FIGURE merge_cycles` |
| cell count | about 31,000 | 31,803 at synthesis (FILTER_TAPS 38) | synthesis count by unit |
| bench run time | under 40 s | 33.0 s of runs (commit df4a1c5), 41 s with the mutation check and DRC beside it | sign-off bench |
| coverage | 90% of lines and branches | 99.3% of lines, 98.6% of branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 (commit 7611a38; run 09: 27, 16) | sign-off mutants |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules), LVS clean | sign-off drc, lvs |
| scan | about 8 chains, one clock each | 8 chains (7 core_clk, 1 rf_clk), shift passes, no SRAM access in shift | `make scan-sim` |
| four-state reset | no unknown control output | passes, stale status rows at power-up cleared | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | `make check-resets` |


## Status

Run 09's whole sign-off ended **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge), and
`signoff/pending` is empty. Its figures are in runs/signoff.csv. The
project's own checks passed on the same layout, each also seen to fail on its
bad inputs, and `.ci/run` from a clean clone of commit 078ff25 with an empty
HOME ended `10 passed, 0 failed` in about 13 minutes of steps.

The ECO revision (60 ps hold uncertainty, 0.8 ns transition limit) has its own
configuration, `signoff/gjovik_srx_eco.toml`, which has not yet been run on an
ECO layout. `make eco-signoff-bad` runs it on the base layout built from
a34cc45, where electrical fails (worst slew 1.128 ns against 0.8 ns), and with
the hold uncertainty left at 40 ps, where sdc fails. It was run with the ECO
constraints of commit bad11e0.

After run 09, commit 7611a38 added a bench case (a relay copy whose length is
above the phone copy type's maximum) that catches one more mutant; bench,
coverage and mutants were run again on it (table above). The layout, whose
design and flow files are unchanged since 84eac23 but for that comment, was not
run again.

Open points, none of them a sign-off item:

- Review case C3(b): a good phone copy of a frame that the primary accepted
  only on a repeat the secondary missed is not bound to the frame, which is
  then requested and delivered from a relayed copy. The closing rule, with a
  12-byte relay header, passed the bench and the message model, but its layout
  did not route at this floorplan (run 08); the plan keeps it as an open point.
- The upper combiner junction and the mouths of the upper slot pin channels
  are the floorplan's tightest place: the global router ends at 103 tracks over
  there, and run 08 shows how little more logic it takes to break detailed
  routing.
- The early release of a missing frame (review C6) counts phone copies still
  waiting for their number as held, so it can drop a frame whose good phone
  copy is among them; the kept last entry can refuse the newest phone copy.
- Six mutants survive that no input at the ports can show
  (doc/verification.rst).
- The hop selection's PERM5 control and the AFH table order follow the core
  specification as written in the plan, and are not checked against published
  test vectors; the protocol model's points S8 and S9 are kept as the plan has
  them.

The outline is frozen: core 2,662.56 x 1,776.60 um with a 931.68 x 710.64 um
north-east notch (4.068 mm2), die 2,681.76 x 1,791.72 um (4.143 mm2), die
polygon (0, 0) (2681.76, 0) (2681.76, 1081.08) (1750.08, 1081.08)
(1750.08, 1791.72) (0, 1791.72) um. RTL changes after the freeze at commit
da69bb5 answer review findings C1, C4, C5 and C6 of doc/design_review.rst;
each has a test that failed before it.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Test

    make ci

runs what CI runs: the sign-off command on the sources (lock, design, bench,
coverage, mutants), the radio-reset reach check on the synthesized netlist,
the flow through placement with its checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off run on the placed design,
the floorplan check and the four-state reset simulation, each check with its
bad inputs, and the ECO comparison's bad inputs. `.ci/run` installs what it
needs and calls it.

Other targets: `make layout` (synthesis to GDS, the post-route repair, the hand-off
views and a picture), `make signoff` (both revisions rebuilt, the whole
sign-off of each with its own configuration, and the project's own checks on
both layouts), `make model` (protocol models, outside CI), `make cases` (test
inputs from the reference model).

## Tools

The sign-off command `signoff` judges the block; only SIGNOFF PASS is signed
off. The flow needs a synthesis tool, a place-and-route tool, a simulator and
an equivalence checker, which `tools/README.rst` names with their versions and
the steps each runs, and OpenROAD, Verilator, KLayout, Python 3 with NumPy and,
for `make model`, Rumur. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.
