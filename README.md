# Gjovik-SRX

Gjovik-SRX is the relay and sniff receiver of a secondary earbud. It follows the
phone's BR/EDR audio link from 8 Msps radio samples to checked audio frames for
the audio DSP. When both the phone's copy of a payload and the primary bud's
relayed copy fail their CRC, it adds the two copies soft bit by soft bit and
checks the CRC again, and it requests frames that are still missing over the
side link. It is one flat block, `gjovik_srx`, in IHP SG13G2 with 13 SRAM
macros, in two speed grades of one RTL: 118 MHz (8.474 ns at the slow corner)
and 133 MHz (7.5 ns), `gjovik_srx_133`.

![routed layout at 118 MHz, runs 15, 16, 19 and 21, Metal3 red, Metal4 green, SRAM outlines](runs/layout.png)

![routed layout of the 133 MHz grade, runs 20 and 21](runs/layout_133.png)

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

Figures from run 19: `make signoff` and `signoff run --release` from a clean
clone of commit 11b1076, release 1.2, the last commit that changes the
design, the flow, the bench or the sign-off configuration, with the locked
limits, bench and cases beside it and an empty build folder. The RTL is that
of commit ea65d9a, unchanged since. The sign-off command's whole run on each
revision, the flow's own reports and the project's checks; records in runs/.
Run 19 rebuilt the layouts of runs 15 and 16 byte for byte (DEF, netlists,
SPEF, views; the GDS files differ only in their date stamps), so the layout
figures are theirs as well; run 15's record gives the gate report. Run 21
(release 1.3, commit 1021f74) rebuilt them byte for byte once more and signed
both revisions off again (`SIGNOFF PASS` on both in `make signoff`, the ECO run repeated after the out-of-memory killer stopped it, and in `signoff run --release`).

| target | limit | base revision | ECO revision | source |
|---|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 8.474 ns | setup +0.556 ns (func, slow), hold +0.133 ns (fast), every mode and corner met | setup +0.746 ns (func, slow), hold +0.096 ns at 60 ps (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 40 ps (ECO 60 ps) | in both modes' constraints | in both modes' constraints | sign-off sdc |
| on-chip variation | 5% early and late | on cells and nets | on cells and nets | sign-off sdc |
| core-net transition | 1.2 ns (ECO 0.8 ns) | 0 pins over, worst 0.974 ns | 0 pins over 0.8 ns, worst 0.772 ns | sign-off electrical |
| static IR drop | 3% a rail | 0.066% (0.79 mV), fed at the TopMetal1 block pins | 0.068% (0.82 mV) | sign-off ir |
| power | at most 25 mW (locked goal) | 10.8 mW at the typical corner, bench workload (41.4 mW in release 1.1) | 10.8 mW | sign-off power, goals; `make power-report` |
| clock gates | enables met at the slow corner, clock-pin slew 150 ps at typical | 34 gates, enable setup slack 0.809 ns or more, hold 0.874 ns or more (flow's timer); clock-pin slew 75 ps | 75 ps | `make gate-report`; sign-off clocks |
| DRC, LVS | no marker, no difference | DRC clean (main and extra rules in `make signoff`, main rules at the release, which leaves the extra rules out above 10,000 cells; density not checked), LVS clean | DRC clean, LVS clean | sign-off drc, lvs |
| equivalence | netlist equal to the RTL | equiv and rtl pass; `make equiv` proves it | equiv and rtl pass; `make equiv-eco` proves it | sign-off equiv, rtl; `make equiv`, `make equiv-eco` |
| same function as release 1.1 | RTL equal to release 1.1's netlist | proved | | `make equiv-netlist NETLIST=...` |
| ECO size | at most 5% of 41,795 cells (2,089) | | 1,131 by sign-off's count, 929 by the project's (281 added, 648 resized); clock tree, macros, pins, grid unchanged | sign-off goals, frozen; `make check-eco` |
| hold buffers | under 10% of cell area | 1.34% (9,798 um2) | 1.34% | `make check-layout`, `check-layout-eco` |
| starting utilization | 54% of the L-shaped core | 54.3% at the floorplan, 56.5% routed | 56.6% routed | flow, `make check-layout` |
| placed timing before the tree | WNS no worse than -0.42 ns | +0.377 ns | | flow |
| global route, detailed route | | 0 tracks over on every layer, 0 violations | 0 violations | flow (run 15's record) |
| merge cycles, 679-byte payload | at most 347 | 347 | | bench, `FIGURE merge_cycles` |
| cell count | about 31,000 | 31,481 at synthesis (FILTER_TAPS 38) | | synthesis count by unit |
| bench run time | under 40 s | 47.5 s for the twelve runs four at a time with nothing beside them, 35.5 s one at a time; 49 s in `make signoff` and 43 s in the release run, with other runs beside them; 50 s in CI | 46.8 s alone; 37 s and 47 s | sign-off bench |
| coverage | 90% of lines and branches | 99.44% of lines (1,953 of 1,964), 98.15% of branches (847 of 863) | | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%) by the sign-off bench alone, at the release too | the same | sign-off mutants |
| scan | about 8 chains, one clock each | 8 chains (7 core_clk, 1 rf_clk), shift passes with every gate open, no SRAM access in shift | shift passes | `make scan-sim`, `scan-sim-eco` |
| four-state reset | no unknown control output | passes | | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | | `make check-resets` |

### 133 MHz grade

Figures of `gjovik_srx_133` from run 21: `make signoff` and `signoff run
--release` from a clean clone of commit 1021f74 (release 1.3), whose layout is
that of commit 8c4ec87 (run 20's attempt 3, rebuilt byte for byte), with the
locked limits beside it. Flow figures are the flow's own timer at 7.5 ns.

| target | limit | 133 MHz grade | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 7.5 ns, every corner in func | setup +0.493 ns (func, slow; `u_tracker.u_entries.sweep[1]` to `age[15]`), hold +0.130 ns (fast), every mode and corner met | sign-off slack |
| setup / hold uncertainty | 0.25 ns / 60 ps | in both modes' constraints | sign-off sdc |
| crossings and asynchronous inputs | within 7.5 ns in both modes | every bound 7.5 ns (`set_max_delay`) in func and in scan shift; 14 exceptions, each with its reason | sign-off constrained, exceptions |
| core-net transition | 0.8 ns | 0 pins over, worst 0.666 ns (`u_tracker.u_dsp.u_stream_gate.u_cell/SCE`, slow) | sign-off electrical |
| static IR drop | 3% a rail | 0.059% (0.71 mV) on VDD and on VSS, fed at the TopMetal1 block pins | sign-off ir |
| power | at most 25 mW (locked goal) | 11.6 mW at the typical corner, the grade's workload at 7.5 ns | sign-off power, goals |
| DSP stream gate enable from `dsp_ready` | met | +0.594 ns routed (flow's timer), +1.262 ns placed | `make path-classes-133` |
| clock tree | port skew 0.5 ns, clock-pin slew 150 ps at typical | port skew 0.151 ns (slow), clock-pin slew 76 ps; insertion 0.569 to 2.848 ns, SRAM branch 0.569 to 1.039 ns (slow) | sign-off clocks; `make check-layout-133` |
| DRC, LVS | no marker, no difference | DRC clean (862 rules in `make signoff`, the 590 main rules at the release, which leaves the extra rules out above 10,000 cells; density not checked), LVS clean | sign-off drc, lvs |
| equivalence | netlist equal to the RTL | equiv and rtl pass; `make equiv-133` proves the placed netlist | sign-off equiv, rtl; `make equiv-133` |
| hold buffers | under 10% of cell area | 2.41% (18,159 um2, 2,014 buffers) | `make check-layout-133` |
| starting utilization | 54% of the same outline | 54.43% at the floorplan, 57.08% routed | flow, `make check-layout-133` |
| placed timing before the tree | WNS no worse than -0.375 ns | +0.429 ns (-0.795 ns in the trial, before the SRAM clock lead) | flow, run 20 |
| global route, detailed route | | 0 tracks over on every layer, 0 violations | flow |
| die area, cells | the base's outline, at most 93,000 cells | 4.805 mm2; 29,325 cells by the size check (31,421 at synthesis), 43,860 routed | sign-off size, placement |
| merge cycles, 679-byte payload | at most 347 | 347 | bench at 7.5 ns, `FIGURE merge_cycles` |
| timers | `DEADLINE` 2,930, `REQ_INTERVAL` 163 ticks | a missing frame released as lost 2,930 ticks (22.50 ms) later, after three requests 163 ticks apart | bench run `g133_lost_frame` |
| bench run time | under 40 s | 43 s with layout runs beside it, 66 s in `make signoff` and in the release run, 56 s and 77 s in CI, four or seven at a time | sign-off bench |
| coverage | 90% of lines and branches | 99.44% of lines (1,953 of 1,964), 98.15% of branches (847 of 863) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%) by the sign-off bench alone, in `make signoff` and at the release; survivors 15, 17, 25, 37 and 93, 99, 102 | sign-off mutants |
| gate-level simulation | every run on both netlists | 24 of 24, every run on the synthesized and the final netlist from four starts | sign-off gatesim |
| scan | every chain at 25 MHz, no SRAM access | 8 chains, shift passes with every gate open | `make scan-sim-133` |
| four-state reset | no unknown control output | the RTL is the base's, `make reset-xsim` passes | `make reset-xsim` |
| radio reset reach | only its own synchronizer | 2 flops, both in it | `make check-resets-133` |
| floorplan rules | as the base | pass | `make check-floorplan-133` |

## Status

Release 1.3, the 133 MHz grade beside release 1.2's revisions, is
**signed off** at commit 1021f74 (Releases lists every release). Run 21, from a
clean clone of 1021f74 with the locked limits, bench and cases beside it and
an empty build folder:

    make signoff JOBS=4 SIGNOFF_FLAGS=--record   26 passed, 2 failed, in 205 minutes
    SIGNOFF PASS gjovik_srx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gjovik_srx_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two failed steps are the ECO revision's sign-off run, which the kernel's
out-of-memory killer stopped 29 minutes in, with the three release runs
beside `make signoff` (six sign-off runs on 47 GB), and the power report
that needed its folder. The same command, run again in the same clone with
four sign-off runs on the machine, and the power report after it gave

    SIGNOFF PASS gjovik_srx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and `signoff run --release` on the three configurations, beside `make
signoff`,

    SIGNOFF PASS gjovik_srx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gjovik_srx_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gjovik_srx_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutation check catches 26 of 30 and 17 of 20 by the sign-off bench alone
on every configuration, which is what a release counts. The power goal
passes on all three (10.8, 10.8 and 11.6 mW against 25 mW).

The base and ECO layouts are byte for byte those of a rebuild of run 19's
commit (release 1.2), the GDS files but for their date stamps, so release
1.2's figures above hold for them. The grade's layout is that of run 20's last attempt, at +0.493 ns setup
and +0.130 ns hold at sign-off, 11.6 mW and a worst core-net transition of
0.666 ns.

`.ci/run` from a clean clone of ad9041e (the tree of 1021f74 but for the
grade's figures in runs/signoff.csv, which CI does not read), with the
locked files beside it and an empty HOME, ended `20 passed, 0 failed` in
24 min, with release 1.3's `make signoff` beside it; the grade's steps ran
beside the base's. `.ci/run` from a clean clone of 205c691 (release 1.3 with
the tool notes and run 20's record) ended `20 passed, 0 failed` in 28 min,
beside the repeated ECO sign-off run.

Open points:

- Release 1.3's `make signoff` did not pass in one run: its ECO sign-off run
  was stopped by the out-of-memory killer with six sign-off runs on the
  machine, and passed when repeated with the same command beside four
  (run 21).
  On this 47 GB machine the release runs are best started after `make
  signoff`, or fewer at a time beside it.
- Survivors of the mutation check: 15, 17, 25 and 37 of the draw of all
  logic and 93, 99 and 102 of the control draw, each shown unobservable at
  the ports by reasoning in the verification notes; the check's own proof
  left 37 undecided.
- The mutation check's proof gave one mutant (4) different verdicts on the
  same RTL: equivalent in run 16's `make signoff`, in runs 17 and 18 and in
  all four sign-off runs of run 19, set aside and survived in run 16's two
  release runs. Replaced, its place goes to 37, a survivor; the count is the
  same either way.
- The rtl check proves 6,604 of 6,656 registers; the next states of 52
  filter product registers rest on its random runs. `make equiv` proves the
  whole placed netlist.
- Review case C6, residue (b): the entry kept for a relay copy refuses the
  newest phone copy, which is then lost with its frame's failed relay copy.
  The case `store_newest` fails on the design and stays as a listed miss
  (`make listed-misses`; Verification, Listed misses); lending the entry would take
  it from the requested relay copy of the missing frame.
- The bench is over the 40 s after which the sign-off command warns that
  gatesim and mutants slow down: its twelve runs took 47.5 s four at a time
  with nothing else on the machine (35.5 s one at a time), and 37 s to 50 s
  in run 19's sign-off runs and CI with other runs beside them (36.8 s in run
  15, before the core reset state). No check was dropped
  for it.
- The receive path's gate is open in 99.4% of the workload, so the filter's
  multiply-accumulate pipeline (1.8 mW) is now the largest register load.
- The global router's iteration lines read up to 10 tracks over before its
  final report of 0 on every layer; the incremental route after the repair
  at global route prints an overflow before its rerouting passes; detailed
  routing is clean.
- The hop selection's PERM5 control and the AFH table order follow the core
  specification as written in the plan, and are not checked against published
  test vectors; the protocol model's points S8 and S9 are kept as the plan has
  them.
- The timing models leave out path exceptions with `-through` or `-to`, and
  each corner's parasitics file scales the one nominal extraction as the
  sign-off corners do (Gjovik-SRX integration notes).
- Scan shift power was not simulated; the plan (Power grid) bounds it.
- 133 MHz grade: the mutation check's survivors are those of the base, 15,
  17, 25 and 37 of the draw of all logic and 93, 99 and 102 of the control
  draw, in both of run 21's runs. In CI of ad9041e the proof did not decide
  mutant 4 in its time, so 4 survived and 37 was not drawn; the count is the
  same either way (Verification, Mutation check).
- 133 MHz grade: its bench took 43 s to 77 s for the twelve runs with other
  runs beside it, over the 40 s warning. `g133_lost_frame` must wait out the
  22.50 ms deadline, so it simulates 33 ms: 18 s at RTL, and 21 to 24 min a
  start on the final netlist in gatesim (run 21), which sets the length of
  the grade's sign-off run.
- 133 MHz grade: the timers reset to the 118 MHz grade's values, so software
  writes `DEADLINE` 2,930 and `REQ_INTERVAL` 163 after reset (integration
  notes, 133 MHz grade). Before that write a request interval is 1.11 ms
  and a deadline 19.9 ms.
- 133 MHz grade: the post-route repair keeps registers in place, but nothing
  keeps a resized combinational cell near its old place; attempt 1 moved an
  inverter 564 um (run 20). No check failed on the release layout for it.
- 133 MHz grade: the rtl check leaves 53 of 23,274 compare points, all filter
  product bits, to its random cycles; `make equiv-133` proves the placed
  netlist.
- The post-route stage repeats its buffering block for the grade's second
  round (`flow/gjovik_srx/postroute.tcl`). Folding it into one procedure
  changes a flow input of every layout, so it waits for the next flow
  change that rebuilds them.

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
with a reset or the synchronizers' test-mode bypass removed, and the power
report's bad inputs, each check with its bad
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
bench's `reset_core` in the four-state simulator).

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
