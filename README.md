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
messages). doc/design_review.rst keeps the review findings and their tests,
doc/models.rst the protocol models, doc/verification.rst the testbench.

## Targets and results

Figures from run 06 (layout of commit 6afee1d, RTL frozen at commit da69bb5;
records in runs/): the sign-off command's whole run on that layout, the flow's
own reports and the project's checks.

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 8.474 ns | setup slack +0.303 ns (func, slow), hold +0.095 ns (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 40 ps | in both modes' constraints | sign-off sdc |
| on-chip variation | 5% early and late | on cells and nets | sign-off sdc |
| core-net transition | 1.2 ns | 8 pins at up to 1.386 ns (slow corner) | sign-off electrical, open |
| static IR drop | 3% a rail | not judged: power and drop stopped on a parasitics naming fault (workload power 40.1 mW at the typical corner from the power check's instance table) | sign-off power, ir, open |
| hold buffers | under 10% of cell area | 4.12% (30,291 of 736,039 um2) | `make check-layout` |
| starting utilization | 54% of the L-shaped core | 54.0% at the floorplan, 56.7% routed | `make check-layout` |
| placed timing before the tree | WNS no worse than -0.42 ns | -3.307 ns (run 05: -0.470 ns) | flow, open |
| merge cycles, 679-byte payload | at most 347 | 347 | bench, `FIGURE merge_cycles` |
| cell count | about 31,000 | 31,023 at synthesis (FILTER_TAPS 38) | synthesis count by unit |
| coverage | 90% of lines and branches | passes in run 06; 99.3% of lines and 98.6% of branches in the run before the last RTL fix | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules), LVS clean | sign-off drc, lvs |
| scan | about 8 chains, one clock each | 8 chains (7 core_clk, 1 rf_clk), shift passes, no SRAM access in shift | `make scan-sim` |
| four-state reset | no unknown control output | passes | `make reset-xsim` |


## Status

The design is not signed off. Run 06's whole sign-off ended SIGNOFF FAIL, with 24 checks passed (DRC and LVS among them), rtl failed before the slot store was listed as retimed, and power, ir, parasitics and electrical failed; its figures are in runs/signoff.csv. The
open items are in signoff/pending, each with its figure:

- eight scan-data and buffer pins over the 1.2 ns slew limit at the slow corner;
- 24 nets that extraction leaves without full parasitics, though the routing
  check finds no open on them, and power and IR drop stopped by the same fault:
  the extracted file names a net after the scan output gates, whose instance
  names hold brackets;
- placed timing before the clock tree misses the plan's -0.42 ns bound on
  register-bus nets that the tree stage's repair then meets.

The register-by-register comparison with the RTL flagged the slot store,
which the placed netlist's equivalence proof against the RTL passes; it is
listed as retimed, and the comparison then passes (52 of 22,602 points on
random cycles rather than proof, all in the filter's multiplier).

RTL freeze is commit da69bb5; later RTL changes need a reason from a report, a
review finding or a failing test. The outline is frozen from the scan-inserted
area of that RTL at 54%: core 2,662.56 x 1,776.60 um with a 931.68 x 710.64 um
north-east notch (4.068 mm2), die 2,681.76 x 1,791.72 um (4.143 mm2), die
polygon (0, 0) (2681.76, 0) (2681.76, 1081.08) (1750.08, 1081.08)
(1750.08, 1791.72) (0, 1791.72) um.

The block is one flat level, so flat timing across a hierarchy does not apply.


## Test

    make ci

runs what CI runs: the sign-off command on the sources (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed design, and the floorplan check with its bad inputs.
`.ci/run` installs what it needs and calls it.

Other targets: `make layout` (synthesis to GDS and a picture), `make signoff`
(the whole sign-off and the project's own checks on the layout),
`make model` (protocol models, outside CI), `make cases` (test inputs from the
reference model).

## Tools

The sign-off command `signoff` judges the block; only SIGNOFF PASS is signed
off. The flow needs a synthesis tool, a place-and-route tool, a simulator and
an equivalence checker, which `tools/README.rst` names with their versions and
the steps each runs, and OpenROAD, Verilator, KLayout, Python 3 with NumPy and,
for `make model`, Rumur. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.
