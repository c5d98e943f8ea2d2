Runs
====

One row a run that decided something. Timing is at the slow corner
(setup, with 5% derates and 0.25 ns uncertainty) and, for hold, the worse of
the slow and fast corners, as the flow's own timer reports it at the stage
reached. Overflow is the global router's, DRC the router's own check after
detailed routing. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 10 10 10 8 10 10

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 0e7a96a and a draft of the tracker
     - placement
     - -0.613
     - -69.1
     - -0.675
     - not run
     - not run
     - 656,238
     - 01-first-placement.rst
   * - 02
     - 3ceacb1
     - final
     - +0.763
     - 0
     - +0.100
     - 0 at the end
     - 0
     - 735,398
     - 02-first-route.rst
   * - 03
     - 8ea6be6
     - final
     - +0.323
     - 0
     - +0.101
     - 0 at the end
     - 0
     - 738,833
     - 03-filter-taps.rst
   * - 04
     - eeba3ff, old outline
     - final
     - +0.834
     - 0
     - +0.101
     - 0 at the end
     - 0
     - 743,779
     - 04-first-signoff.rst
   * - 05
     - eeba3ff
     - final
     - +0.758
     - 0
     - +0.100
     - 0 at the end
     - 0
     - 741,447
     - 05-frozen-outline.rst
   * - 06
     - 6afee1d (RTL da69bb5)
     - final, sign-off
     - +0.367 (sign-off +0.303)
     - 0
     - +0.101 (sign-off +0.095)
     - 0 at the end
     - 0
     - 736,039
     - 06-frozen-rtl.rst
   * - 07
     - f6ecb4c (RTL da69bb5)
     - final, sign-off in part
     - +0.701 (sign-off +0.718)
     - 0
     - +0.103 (sign-off -0.024, shift)
     - 0 at the end
     - 0
     - 737,109
     - 07-placement-repair-eco.rst
   * - 08
     - 4af6098
     - detailed route, stopped
     - -0.833 (global route)
     - -3.1
     - +0.038
     - 602
     - 1,395
     - 761,564
     - 08-seqn-binding-unroutable.rst
   * - 09
     - 84eac23
     - final, sign-off
     - +0.634 (sign-off +0.404)
     - 0
     - +0.102 (sign-off +0.092)
     - 103
     - 0
     - 748,440
     - 09-review-fixes.rst
   * - 10
     - 845aa3c
     - final, sign-off
     - +0.525
     - 0
     - +0.146
     - 10
     - 0
     - 747,914
     - 10-slot-junction.rst
   * - 11
     - e291819
     - final
     - +0.049
     - 0
     - +0.101
     - 46 (last iteration)
     - 0
     - not kept
     - 10-slot-junction.rst
   * - 12
     - 3aed416
     - final, sign-off
     - +0.083
     - 0
     - +0.137
     - 0
     - 0
     - 752,755
     - 10-slot-junction.rst
   * - 13
     - efa52e9, make signoff at 1066288
     - final, sign-off of both revisions
     - +0.215 (sign-off +0.158)
     - 0
     - +0.126 (sign-off +0.136)
     - 0
     - 0
     - 750,465
     - 13-release.rst
   * - 14
     - f304701 (release 1.1), make signoff there
     - final, sign-off of both revisions
     - +0.215 (sign-off +0.158)
     - 0
     - +0.126 (sign-off +0.136)
     - 0
     - 0
     - 750,465
     - 14-release-1.1.rst
   * - 15
     - 3fadc94 (release 1.2, clock gating), make signoff there
     - final, sign-off of both revisions (mutation item open)
     - +0.732 (sign-off +0.556)
     - 0
     - +0.136 (sign-off +0.133)
     - 0
     - 0
     - 729,601
     - 15-release-1.2.rst
   * - 16
     - 77559a9 (release 1.2, extra benches), make signoff and signoff run --release there
     - final, sign-off of both revisions
     - +0.732 (sign-off +0.556)
     - 0
     - +0.136 (sign-off +0.133)
     - 0
     - 0
     - 729,601
     - 16-release-1.2-extra-benches.rst
   * - 17
     - b6c04f2 (release 1.2 candidate, core reset runs in the sign-off bench), function checks there
     - function checks of both revisions on run 16's layouts
     - as run 16 (same layout)
     - 0
     - as run 16
     - not run
     - not run
     - 729,601
     - 17-release-1.2-bench.rst
   * - 18
     - 558cb70 and 1387901 (locked bench back), 3b0b6ad (candidate bench), function checks there
     - CI of 558cb70; function checks of 3b0b6ad on both revisions on run 16's layouts
     - as run 16 (same layout)
     - 0
     - as run 16
     - not run
     - not run
     - 729,601
     - 18-release-1.2-candidate-bench.rst
   * - 19
     - 11b1076 (release 1.2, renewed sign-off bench), make signoff and signoff run --release there
     - final, sign-off of both revisions, release runs
     - +0.732 (sign-off +0.556)
     - 0
     - +0.136 (sign-off +0.133)
     - 0
     - 0
     - 729,601
     - 19-release-1.2.rst
   * - 20
     - 238e6f6 (trial), be43cb3 and 8c4ec87 (133 MHz grade, at 7.5 ns)
     - final for the trial and each attempt; sign-off checks of the trial and of attempts 2 and 3
     - trial +0.123 (sign-off +0.212); attempt 3 +0.397 (sign-off +0.493)
     - 0
     - trial +0.094; attempt 3 +0.110 (sign-off +0.130)
     - 0
     - 0
     - trial 756,409; attempt 3 752,016
     - 20-grade-133.rst
   * - 21
     - 1021f74 (release 1.3), make signoff and signoff run --release there
     - final, sign-off of the base and ECO revisions and of the 133 MHz grade, release runs
     - base and ECO as run 19; grade +0.397 (sign-off +0.493)
     - 0
     - grade +0.110 (sign-off +0.130)
     - 0
     - 0
     - base 729,601; grade 752,016
     - 21-release-1.3.rst
   * - 22
     - 7221fa6 (RTL), f4f68c6 (flow), eea52e0 (release 1.4), make signoff and signoff run --release there
     - final, all three configurations laid out again; the grade's first layout missed setup at sign-off (-0.49 ns)
     - base +1.049 (sign-off +1.002); grade +0.177 (sign-off +0.085)
     - 0
     - base +0.106 (sign-off +0.157); grade +0.099 (sign-off +0.120)
     - base 0; grade 31
     - 0
     - base 748,251; grade 774,852
     - 22-release-1.4.rst
   * - 23
     - 6bfd664 (release 1.4), make signoff and signoff run --release there
     - final, all three configurations rebuilt from an empty build folder; figures equal to run 22's
     - base +1.049 (sign-off +1.002); grade +0.177 (sign-off +0.085)
     - 0
     - base +0.106 (sign-off +0.157); grade +0.099 (sign-off +0.120)
     - base 0; grade 31
     - 0
     - base 748,251; grade 774,852
     - 23-release-1.4-signoff.rst

Placed timing (before the clock tree) was -1.376, -0.641, -0.570, -0.470,
-3.307, +0.928, -0.116 and +0.876 ns in runs 02 to 09 and +0.597, -0.076,
-0.122, -0.122 and -0.122 ns in runs 10 to 14, +0.377 ns in runs 15, 16, 19 and 21 (the same layout) and +0.867 ns in run 22; the records give the paths. The 133 MHz grade's
layouts (runs 20 and 21) are timed at 7.5 ns: placed -0.795 ns in the trial and
+0.429 ns with the SRAM clock lead, and +0.015 ns in run 22. Overflow is that
at the end of global routing, in tracks from run 08 on: runs 08 and 09 quote
the router's last iteration line, runs 10, 12, 13, 14, 15, 16, 19, 20, 21 and 22 its final congestion report
(run 09 rebuilt read 93 there); up to run 09 the router reported the upper
combiner junction at about 160% of what detailed routing fills, which detailed
routing cleared in every run but run 08. Run 08 placed the same at 10 and at 3 threads; run 09 ran 3 threads
up to detailed routing and 6 after it, and its routed database repeated that of
an earlier run of the same inputs at the same thread counts bit for bit.
The records of runs 07 to 09 call the post-route repair stage the ECO stage;
from run 10 on, ECO names only the ECO revision. Runs before 01 brought the flow up with a placeholder for the tracker, which
was not yet written; they set the power grid's strap placement, the fences and
the global-route settings, and are not listed.
