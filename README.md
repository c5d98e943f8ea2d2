# Gjovik-SRX

Gjovik-SRX is the relay and sniff receiver of a secondary earbud. It follows the
phone's BR/EDR audio link from 8 Msps radio samples to checked audio frames for
the audio DSP. When both the phone's copy of a payload and the primary bud's
relayed copy fail their CRC, it adds the two copies soft bit by soft bit and
checks the CRC again, and it requests frames that are still missing over the
side link. It is one flat block, `gjovik_srx`, in IHP SG13G2 with 13 SRAM
macros, in two speed grades of one RTL: 118 MHz (8.474 ns at the slow corner)
and 133 MHz (7.5 ns), `gjovik_srx_133`.

![routed layout at 118 MHz, run 22, Metal3 red, Metal4 green, SRAM outlines](runs/layout.png)

![routed layout of the 133 MHz grade, run 22](runs/layout_133.png)

The specification is doc/plan.rst (units, packet formats, tracker rules,
floorplan, clocks, budgets) and doc/interface.rst (ports, registers, events,
messages). doc/integration.rst is for the chip team (the two revisions, the
133 MHz grade, views, outline, supplies, clocks, test). doc/design_review.rst keeps the review
findings and their tests, doc/models.rst the protocol models,
doc/verification.rst the testbench, doc/releases.rst the releases.

## Revisions and speed grades

At 118 MHz two revisions are delivered from one RTL. The base revision is built by
`make layout`; the ECO revision, for the production stepping, is a script on
the base revision's routed database (`make eco`) that holds 60 ps of hold
uncertainty instead of 40 and a core-net transition limit of 0.8 ns instead of
1.2, with the clock tree, macros, pins and power grid unchanged and at most 5%
of the standard cells changed. Their views are in `build/flow/views` and
`build/eco/views` (Gjovik-SRX integration notes).

The 133 MHz grade, `gjovik_srx_133`, is a layout of its own from the same RTL
(`make layout-133`, views in `build/flow_133/views`), a drop-in for the block:
the base revision's outline, pins, macro places and power grid, and the
production stepping's margins from the start (60 ps hold uncertainty, 0.8 ns
core-net transitions). One variable, the core period, sets its clock and every
crossing and reset bound in both modes (`constraints/gjovik_srx_grade.sdc`).
The tracker's timers count ticks of 1,024 core cycles, so on this grade
software writes `REQ_INTERVAL` 163 and `DEADLINE` 2,930 ticks (1.25 ms and
22.50 ms); the reset values, 144 and 2,592, give 1.11 ms and 19.9 ms at
7.5 ns (Gjovik-SRX interface, Register map).

## Targets and results

### 118 MHz grade

Figures from run 23: `signoff run --release` and `make signoff` from a clean
clone of commit 6bfd664 (release 1.4), with the locked limits, bench and cases
beside it and an empty build folder. The RTL is that of commit 7221fa6 and
the flow that of f4f68c6; the layouts and every figure equal run 22's, whose
record gives their causes. The sign-off command's whole run on each revision,
the flow's own reports and the project's checks; records in runs/.

| target | limit | base revision | ECO revision | source |
|---|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 8.474 ns | setup +1.002 ns (func, slow; `dsp_ready` to the DSP stream gate's enable), hold +0.157 ns (fast), every mode and corner met | setup +1.003 ns (func, slow), hold +0.092 ns at 60 ps (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 40 ps (ECO 60 ps) | in both modes' constraints | in both modes' constraints | sign-off sdc |
| on-chip variation | 5% early and late | on cells and nets | on cells and nets | sign-off sdc |
| core-net transition | 1.2 ns (ECO 0.8 ns) | 0 pins over, worst 1.143 ns | 0 pins over 0.8 ns | sign-off electrical |
| static IR drop | 3% a rail | 0.047% (0.56 mV), fed at the TopMetal1 block pins | 0.050% (0.61 mV) | sign-off ir |
| power | at most 25 mW (locked goal) | 10.7 mW at the typical corner, bench workload | 10.7 mW | sign-off power, goals; `make power-report` |
| clock gates | enables met at the slow corner, clock-pin slew 150 ps at typical | 34 gates for 6,259 registers, enable setup slack 0.938 ns or more, hold 0.862 ns or more (flow's timer); clock-pin slew 79 ps | 77 ps | `make gate-report`; sign-off clocks |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules in `make signoff`, main rules at the release, which leaves the extra rules out above 10,000 cells; density not checked), LVS clean | DRC clean, LVS clean | sign-off drc, lvs |
| equivalence | netlist equal to the RTL | equiv and rtl pass; `make equiv` proves it | equiv and rtl pass; `make equiv-eco` proves it | sign-off equiv, rtl; `make equiv`, `make equiv-eco` |
| ECO size | at most 5% of 43,151 cells (2,157) | | 1,206 by sign-off's count, 942 by the project's (289 added, 651 resized, 2 moved); clock tree, macros, pins, grid unchanged | sign-off goals, frozen; `make check-eco` |
| hold buffers | under 10% of cell area | 2.21% (16,506 um2) | 2.19% | `make check-layout`, `check-layout-eco` |
| starting utilization | 54% of the L-shaped core | 54.54% at the floorplan, 56.99% routed | 57.09% routed | flow, `make check-layout` |
| placed timing before the tree | WNS no worse than -0.42 ns | +0.867 ns | | flow |
| global route, detailed route | | 0 tracks over on every layer, 0 violations | 0 violations | flow |
| merge cycles, 679-byte payload | at most 347 | 347 | | bench, `FIGURE merge_cycles` |
| cell count | about 31,000 | 31,918 at synthesis (FILTER_TAPS 38), 43,151 routed | | synthesis count by unit |
| bench run time | under 40 s | 22.7 s in the release run (three jobs) and 22.6 s in `make signoff` (four jobs), with other sign-off runs beside them | 29.5 s in the release run, 26.9 s in `make signoff` | sign-off bench |
| coverage | 90% of lines and branches | 99.45% of lines (1,973 of 1,984), 98.15% of branches (851 of 867) | | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%) by the sign-off bench alone | the same | sign-off mutants |
| receive cases | pass, and fail with each mend undone | `uap_hold` and `search_fill` pass | | `make receive-cases`, `receive-cases-bad` |
| scan | about 8 chains, one clock each | 8 chains (7 core_clk, 1 rf_clk), shift passes with every gate open, no SRAM access in shift | shift passes | `make scan-sim`, `scan-sim-eco` |
| four-state reset | no unknown control output, no sample while `rf_rst_n` is low | passes | | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | | `make check-resets` |

### 133 MHz grade

Figures of `gjovik_srx_133` from run 23, from the same clean clone of commit
6bfd664 (release 1.4), with the locked limits beside it. Flow figures are the
flow's own timer at 7.5 ns.

| target | limit | 133 MHz grade | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 7.5 ns, every corner in func | setup +0.085 ns (func, slow; `u_tracker.u_frame_arb.read_out` to `capture[7]`), hold +0.120 ns (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 60 ps | in both modes' constraints | sign-off sdc |
| crossings and asynchronous inputs | within 7.5 ns in both modes | every bound 7.5 ns (`set_max_delay`) in func and in scan shift; 14 exceptions, each with its reason | sign-off constrained, exceptions |
| core-net transition | 0.8 ns | 0 pins over, worst 0.738 ns (`u_tracker.u_frame_arb.frame_din[24]` reset pin, slow) | sign-off electrical |
| static IR drop | 3% a rail | 0.066% (0.79 mV) on VDD, 0.039% on VSS, fed at the TopMetal1 block pins | sign-off ir |
| power | at most 25 mW (locked goal) | 11.7 mW at the typical corner, the grade's workload at 7.5 ns | sign-off power, goals |
| clock tree | port skew 0.5 ns, clock-pin slew 150 ps at typical | port skew 0.377 ns (slow), clock-pin slew 108 ps | sign-off clocks |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules in `make signoff`, main rules at the release; density not checked), LVS clean | sign-off drc, lvs |
| DSP stream gate enable from `dsp_ready` | met | +0.581 ns routed (flow's timer); worst SRAM read +0.196 ns | `make path-classes-133` |
| equivalence | netlist equal to the RTL | equiv and rtl pass (rtl: 52 of 23,595 compare points on its random cycles); `make equiv-133` proves the placed netlist | sign-off equiv, rtl; `make equiv-133` |
| hold buffers | under 10% of cell area | 1.44% (11,188 um2, 989 buffers) | `make check-layout-133` |
| starting utilization | 54% of the same outline | 54.68% at the floorplan, 57.64% routed | flow, `make check-layout-133` |
| placed timing before the tree | WNS no worse than -0.375 ns | +0.015 ns, with the SRAM clock lead | flow |
| global route, detailed route | | 31 tracks over in the global router's final report (26 on Metal4), 0 violations after detailed routing and after each post-route round | flow |
| die area, cells | the base's outline, at most 93,000 cells | 4.805 mm2; 29,829 cells by the size check (32,781 at synthesis), 45,040 routed | sign-off size, placement |
| merge cycles, 679-byte payload | at most 347 | 347 | bench at 7.5 ns, `FIGURE merge_cycles` |
| timers | `DEADLINE` 2,930, `REQ_INTERVAL` 163 ticks | a missing frame released as lost 2,930 ticks (22.50 ms) later, after three requests 163 ticks apart | bench run `g133_lost_frame` |
| bench run time | under 40 s | OVER in the release run: 45.0 s (three jobs, five other sign-off runs on 15 cores; the check warns and passes); 37.1 s in `make signoff` (four jobs) | sign-off bench |
| coverage | 90% of lines and branches | 99.45% of lines (1,973 of 1,984), 98.15% of branches (851 of 867) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%) by the sign-off bench alone at the release; survivors 15, 17, 25, 37 and 93, 99, 102 | sign-off mutants |
| gate-level simulation | every run on both netlists | 24 of 24 at the release, every run on the synthesized and the final netlist from four starts | sign-off gatesim |
| scan | every chain at 25 MHz, no SRAM access | 8 chains, shift passes with every gate open, no SRAM access in shift | `make scan-sim-133` |
| four-state reset | no unknown control output | the RTL is the base's, `make reset-xsim` passes | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | `make check-resets-133` |
| floorplan rules | as the base | pass | `make check-floorplan-133` |

## Status

Release 1.4 mends five faults of the RTL at the ports (whitening seed and
adapted hopping as the Core Specification gives them, UAPs held for their
slot, access-code windows filled before they are compared, no sample while
`rf_rst_n` is low after a core reset) and lays out all three configurations
again. Release 1.4 is signed off: the base and ECO revisions and the 133 MHz
grade end `SIGNOFF PASS` in `signoff run --release` and in `make signoff`,
and every project step of `make signoff` passed (Releases).

Run 23, from a clean clone of 6bfd664 with the locked limits, bench and cases
beside it and an empty build folder:

    signoff run --release -j 3, each beside the others and `make signoff`:
    SIGNOFF PASS gjovik_srx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gjovik_srx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gjovik_srx_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make signoff JOBS=4 SIGNOFF_FLAGS=--record: 30 passed, 0 failed
    SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gjovik_srx_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutation check catches 26 of 30 and 17 of 20 by the sign-off bench alone,
which is what a release counts. The power goal passes on all three (10.7,
10.7 and 11.7 mW against 25 mW).

`.ci/run` in a clean clone of 6bfd664 ended `22 passed, 0 failed` (run 23).
Later commits change only documents and run records.

Open points:

- The 133 MHz grade's bench took 45.0 s in run 23's release run, over the
  40 s after which the sign-off command warns that gatesim and mutants slow
  down (37.1 s in `make signoff`); both runs shared 15 cores with five other
  sign-off runs.
- The 133 MHz grade meets setup by 0.085 ns at sign-off, where the flow's
  timer reads 0.177 ns. The rest of the gap is sign-off's 12% more wire
  capacitance at the slow corner, which the flow covers only by its 0.3 ns
  aim in the last timing repair (run 22).
- The grade's first post-route round needs a second router call: the first
  stops with 46 shorts at the west mouth of the frame store's pin channel,
  where its repair buffers crowd in. The base grade routes it in one.
- Survivors of the mutation check: 15, 17, 25 and 37 of the draw of all
  logic and 93, 99 and 102 of the control draw, each shown unobservable at
  the ports by reasoning in the verification notes; the check's own proof
  left 37 undecided.
- The mutation check's proof gave one mutant (4) different verdicts on the
  same RTL in earlier runs (Verification, Mutation check). Replaced, its place
  goes to 37, a survivor; the count is the same either way.
- The rtl check leaves 53 of 23,595 compare points, all filter product bits,
  to its random cycles; `make equiv` and `make equiv-133` prove the placed
  netlists.
- Review case C6, residue (b): the entry kept for a relay copy refuses the
  newest phone copy, which is then lost with its frame's failed relay copy.
  The case `store_newest` fails on the design and stays as a listed miss
  (`make listed-misses`; Verification, Listed misses); lending the entry would take
  it from the requested relay copy of the missing frame.
- 133 MHz grade: `g133_lost_frame` must wait out the 22.50 ms deadline, so
  it simulates 33 ms; on the final netlist each gatesim start took 28 to 32
  minutes in run 23's release run, which sets the length of the grade's
  sign-off run.
- The receive path's gate is open in 99.4% of the workload, so the filter's
  multiply-accumulate pipeline is the largest register load.
- The base revision's worst core-net transition is 1.143 ns against its
  1.2 ns limit.
- The hop case's channels come from the reference model, which takes the
  rules of the Core Specification as the plan states them. The
  specification's own sample data (Vol 2, Part G) were not run here.
- The timing models leave out path exceptions with `-through` or `-to`, and
  each corner's parasitics file scales the one nominal extraction as the
  sign-off corners do (Gjovik-SRX integration notes).
- Scan shift power was not simulated; the plan (Power grid) bounds it.
- 133 MHz grade: the timers reset to the 118 MHz grade's values, so software
  writes `DEADLINE` 2,930 and `REQ_INTERVAL` 163 after reset (integration
  notes, 133 MHz grade). Before that write a request interval is 1.11 ms
  and a deadline 19.9 ms.
- 133 MHz grade: the post-route repairs keep registers in place, but nothing
  keeps a resized combinational cell near its old place (an inverter moved
  564 um in run 20). No check failed on the release layout for it.

The outline is frozen: core 2,662.56 x 1,776.60 um with a 931.68 x 710.64 um
north-east notch (4.068 mm2), die 2,681.76 x 1,791.72 um (4.143 mm2), die
polygon (0, 0) (2681.76, 0) (2681.76, 1081.08) (1750.08, 1081.08)
(1750.08, 1791.72) (0, 1791.72) um. RTL changes after the freeze at commit
da69bb5 answer review findings C1, C3(b), C4, C5, C6, L1, L2 and L3
(Design review); each has a test or a layout run that failed before it.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Test

    make ci

runs what CI runs: the sign-off command on the sources (lock, design, bench,
coverage, mutants), the radio-reset reach check on the synthesized netlist,
the flow through placement with its checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off run on the placed design,
the floorplan check, the ECO comparison's bad inputs, the four-state reset
simulation, the listed miss, the bench's `reset_core` on three RTL copies
with a reset or the synchronizers' test-mode bypass removed, the receive
cases `uap_hold` and `search_fill` on the RTL and on two copies with a mend
undone, and the power report's bad inputs, each check with its bad
inputs. Beside them it runs the same for the 133 MHz grade: the sign-off
command on the sources with the grade's design file, the radio-reset reach,
placement, equivalence, the early run and the floorplan check on the
grade's own layout. `.ci/run` installs what it needs and calls it.

Other targets: `make layout` (synthesis to GDS, the post-route repair, the
hand-off views and a picture), `make eco` (the ECO revision from the base
revision's routed database, with its views), `make layout-133` (the same for
the 133 MHz grade; any flow target with `-133`, or `GRADE=133`, runs on the
grade), `make path-classes STAGE=place|cts|final` (worst path by class of
path), `make signoff` (both revisions and the grade rebuilt, the whole
sign-off of each with its own configuration, and the project's own checks on
the three layouts; `SIGNOFF_FLAGS=--record` records the figures), `make equiv-netlist NETLIST=...` (the RTL proved equal to a given netlist, such
as an earlier release's), `make power-report` (power by unit and group from
sign-off power runs), `make gate-report` (each clock gate's tree and enable
slack on the routed base layout), `make model` (protocol models, outside CI),
`make cases` (test inputs from the reference model), `make reset-state` (the
bench's `reset_core` in the four-state simulator), `make receive-cases` (the
receive cases on the sign-off bench).

## Tools

The sign-off command `signoff` judges the block; only SIGNOFF PASS is signed
off. `make signoff` in a checkout with the locked limits and bench beside it
runs its lock check too. The flow needs a synthesis tool, a place-and-route tool, a simulator and
an equivalence checker, which `tools/README.rst` names with their versions and
the steps each runs, and OpenROAD, Verilator, KLayout, Python 3 with NumPy and,
for `make model`, Rumur. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`;
make and the scripts stop when `PDK_ROOT` is not set. Thread counts are fixed
for each stage in Makefile.flow, so that a clean checkout rebuilds the layout
as it was signed off.
