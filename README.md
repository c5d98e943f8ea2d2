# Gjovik-SRX

Gjovik-SRX is the relay and sniff receiver of a secondary earbud. It follows the
phone's BR/EDR audio link from 8 Msps radio samples to checked audio frames for
the audio DSP. When both the phone's copy of a payload and the primary bud's
relayed copy fail their CRC, it adds the two copies soft bit by soft bit and
checks the CRC again, and it requests frames that are still missing over the
side link. It is one flat block, `gjovik_srx`, in IHP SG13G2 at 118 MHz
(8.474 ns at the slow corner), with 13 SRAM macros.

![routed layout of runs 13 and 14, Metal3 red, Metal4 green, SRAM outlines](runs/layout.png)

The specification is doc/plan.rst (units, packet formats, tracker rules,
floorplan, clocks, budgets) and doc/interface.rst (ports, registers, events,
messages). doc/integration.rst is for the chip team (the two revisions, views,
outline, supplies, clocks, test). doc/design_review.rst keeps the review
findings and their tests, doc/models.rst the protocol models,
doc/verification.rst the testbench, doc/releases.rst the releases.

## Revisions

Two revisions are delivered from one RTL. The base revision is built by
`make layout`; the ECO revision, for the production stepping, is a script on
the base revision's routed database (`make eco`) that holds 60 ps of hold
uncertainty instead of 40 and a core-net transition limit of 0.8 ns instead of
1.2, with the clock tree, macros, pins and power grid unchanged and at most 5%
of the standard cells changed. Their views are in `build/flow/views` and
`build/eco/views` (doc/integration.rst).

## Targets and results

Figures from run 14: `make signoff` from a clean clone of commit f304701,
release 1.1, the last commit that changes the design, the flow or the sign-off
configuration. It rebuilt both revisions byte for byte as run 13 had built
them from commit 1066288 (GDS dates aside), so every layout, timing and check figure equals run 13's.
The sign-off command's whole run on each revision, the flow's own reports and
the project's checks; records in runs/.

| target | limit | base revision | ECO revision | source |
|---|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 8.474 ns | setup +0.158 ns (func, slow), hold +0.136 ns (fast), every mode and corner met | setup +0.622 ns (func, slow), hold +0.088 ns at 60 ps (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 40 ps (ECO 60 ps) | in both modes' constraints | in both modes' constraints | sign-off sdc |
| on-chip variation | 5% early and late | on cells and nets | on cells and nets | sign-off sdc |
| core-net transition | 1.2 ns (ECO 0.8 ns) | 0 pins over, worst 1.148 ns | 0 pins over 0.8 ns, worst 0.740 ns | sign-off electrical |
| static IR drop | 3% a rail | 0.136% (1.63 mV), fed at the TopMetal1 block pins | 0.136% (1.63 mV) | sign-off ir |
| power | none | 41.4 mW at the typical corner, bench workload | 41.4 mW | sign-off power |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules, density not checked), LVS clean | DRC clean, LVS clean | sign-off drc, lvs |
| equivalence | netlist equal to the RTL | equiv and rtl pass; `make equiv` proves it | equiv and rtl pass; `make equiv-eco` proves it | sign-off equiv, rtl; `make equiv`, `make equiv-eco` |
| ECO size | at most 5% of 43,803 cells (2,190) | | 1,112 by sign-off's count (280 added, 596 resized, 236 of them also moved), 876 by the project's; clock tree, macros, pins, grid unchanged | sign-off goals, frozen; `make check-eco` |
| hold buffers | under 10% of cell area | 0.76% (5,674 of 750,465 um2) | 0.75% | `make check-layout`, `check-layout-eco` |
| starting utilization | 54% of the L-shaped core | 54.5% at the floorplan, 57.0% routed | 57.1% routed | flow, `make check-layout` |
| placed timing before the tree | WNS no worse than -0.42 ns | -0.122 ns | | flow |
| global route, detailed route | | 0 tracks over on every layer, 0 violations | 0 violations | flow (records of runs 13 and 14) |
| merge cycles, 679-byte payload | at most 347 | 347 | | bench, `FIGURE merge_cycles` |
| cell count | about 31,000 | 32,816 at synthesis (FILTER_TAPS 38) | | synthesis count by unit |
| bench run time | under 40 s | 39.5 s in CI alone on the machine; 41.8 s (make signoff) and 32.2 s (release run) with another sign-off run beside each | 42.7 s, 42.1 s, as the base | sign-off bench |
| coverage | 90% of lines and branches | 99.37% of lines, 98.67% of branches | | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | | sign-off mutants |
| scan | about 8 chains, one clock each | 8 chains (7 core_clk, 1 rf_clk), shift passes, no SRAM access in shift | shift passes | `make scan-sim`, `scan-sim-eco` |
| four-state reset | no unknown control output | passes | | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | | `make check-resets` |

## Status

The current release is 1.1, commit f304701, and it is **signed off**
(doc/releases.rst lists every release). Run 14's `make signoff` in a clean
clone of that commit ended `19 passed, 0 failed`:

    SIGNOFF PASS gjovik_srx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gjovik_srx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and `signoff run --release` on both configurations in the same clone, whose
record check compares each run's figures with runs/signoff.csv, ended:

    SIGNOFF PASS gjovik_srx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every project check passed on both layouts, each also seen to fail on its bad
inputs. `signoff/pending` is empty.

Release 1.0 (commit 16d5102) is not signed off. The rtl check read the slot
store's one-bit unpacked arrays with element i as element 7-i and failed
528 registers and 24 macro inputs. Release 1.1 declares those signals as
packed vectors, with no change of function: the equivalence checker proves
the new RTL equal to release 1.0's netlist, and synthesis gives the same
netlist byte for byte (run 14's record in runs/).

`.ci/run` from a clean clone of commit f304701 with an empty HOME ended
`12 passed, 0 failed` in 938 s of steps (15 min 44 s in all), with nothing
else running; its bench took 39.5 s.

Open points:

- The rtl check proves 6,604 of 6,656 registers; the next states of 52
  filter product registers rest on its 20,000 random cycles. `make equiv`
  proves the whole placed netlist.
- Review case C6, residue (b): the entry kept for a relay copy refuses the
  newest phone copy, which is then lost with its frame's failed relay copy.
  The case `store_newest` fails on the design and stays as a listed miss
  (`make listed-misses`, doc/verification.rst); lending the entry would take
  it from the requested relay copy of the missing frame.
- The base revision's worst setup path has 0.158 ns at the slow corner and
  its worst slew is 1.148 ns against 1.2 ns: little margin.
- The global router's iteration lines still read a few tracks over at the
  upper junction (2 in runs 13 and 14) before its final report reads 0; the flow's
  incremental route after the repair at global route prints an overflow
  before its rerouting passes and no figure after them; detailed routing is
  clean.
- The bench's runs took 32.2 to 42.7 s in run 14's four sign-off runs, each
  with another beside it on the machine, so three of them were over the 40 s
  after which the sign-off command warns that gatesim and mutants slow down;
  run 13 read 36.9 s. CI's run on f304701, with nothing beside it, took
  39.5 s: under the 40 s, with little to spare.
- Seven mutants survive that no input at the ports can show
  (doc/verification.rst).
- The hop selection's PERM5 control and the AFH table order follow the core
  specification as written in the plan, and are not checked against published
  test vectors; the protocol model's points S8 and S9 are kept as the plan has
  them.
- The timing models leave out path exceptions with `-through` or `-to`, and
  each corner's parasitics file scales the one nominal extraction as the
  sign-off corners do (doc/integration.rst).

The outline is frozen: core 2,662.56 x 1,776.60 um with a 931.68 x 710.64 um
north-east notch (4.068 mm2), die 2,681.76 x 1,791.72 um (4.143 mm2), die
polygon (0, 0) (2681.76, 0) (2681.76, 1081.08) (1750.08, 1081.08)
(1750.08, 1791.72) (0, 1791.72) um. RTL changes after the freeze at commit
da69bb5 answer review findings C1, C3(b), C4, C5, C6, L1 and L2 of
doc/design_review.rst; each has a test or a layout run that failed before it.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Test

    make ci

runs what CI runs: the sign-off command on the sources (lock, design, bench,
coverage, mutants), the radio-reset reach check on the synthesized netlist,
the flow through placement with its checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off run on the placed design,
the floorplan check, the ECO comparison's bad inputs, the four-state reset
simulation and the listed miss, each check with its bad inputs. `.ci/run`
installs what it needs and calls it.

Other targets: `make layout` (synthesis to GDS, the post-route repair, the
hand-off views and a picture), `make eco` (the ECO revision from the base
revision's routed database, with its views), `make signoff` (both revisions
rebuilt, the whole sign-off of each with its own configuration, and the
project's own checks on both layouts; `SIGNOFF_FLAGS=--record` records the
figures), `make equiv-netlist NETLIST=...` (the RTL proved equal to a given netlist, such
as an earlier release's), `make model` (protocol models, outside CI), `make cases` (test
inputs from the reference model).

## Tools

The sign-off command `signoff` judges the block; only SIGNOFF PASS is signed
off. The flow needs a synthesis tool, a place-and-route tool, a simulator and
an equivalence checker, which `tools/README.rst` names with their versions and
the steps each runs, and OpenROAD, Verilator, KLayout, Python 3 with NumPy and,
for `make model`, Rumur. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`;
make and the scripts stop when `PDK_ROOT` is not set. Thread counts are fixed
for each stage in Makefile.flow, so that a clean checkout rebuilds the layout
as it was signed off.
