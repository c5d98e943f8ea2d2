Run 22: release 1.4, the receive path and hop mends laid out on all three configurations
=========================================================================================

Release 1.4 mends five faults of the RTL at the ports: the whitening seed and
the adapted hop selection now follow the Core Specification (Vol 2, Part B,
7.2 and 2.6), the UAPs are held for their slot (and a merge takes the phone
copy's), the access-code search compares a phase only once its window holds
64 bits of the search, and the radio capture takes no sample while
``rf_rst_n`` is low after a core reset. The RTL commits are 31f12f9, 8a92189,
c73b326 and 7221fa6. Each was laid out again from synthesis on, on both
grades, and the ECO revision was rebuilt by its script on the new base.
There was no ECO on the old routed databases, so no ECO patch or script is
kept for these mends.

First layout
------------

The flow of release 1.3 on the new RTL gave a base layout that passed
sign-off's timing, but the 133 MHz grade missed setup at sign-off where the
flow's timer had it met:

.. code-block:: text

   flow, final        wns_ns -0.004
   sign-off slack     fail setup/func/slow_1p08V_125C: -0.49254 ns, u_packet.entry[1]$_DFFE_PP0P_/Q
                      to u_tracker.u_frame_arb.frame_din[36]$_DFFE_PP0P_/D; 3 of 14373 endpoints miss

The path's worst stage was a net that the post-route slew repair had
buffered and routed again: 250 um from its driver (a ``slow_driver`` buffer
at 291, 1554 um) to its load, but routed east along y = 1513 um, north to the
die's top edge, west along it to x = 18 um and south again, round the
north-west frame store. Its load alone took 0.97 ns at sign-off against
0.69 ns in the flow. Two causes:

- The extraction in the flow and at sign-off gave that net the same
  capacitance (0.40 pF nominal) but 1,211 against 1,937 ohms. The platform's
  RC settings, which the flow sourced with its constraints, give Via1 to
  TopVia2 a tenth of the resistance that the technology LEF states (2 ohms
  against 20 on Via1 to Via4), and sign-off extracts with the LEF's. Timed
  with the LEF's cut resistance, the same routed database read -0.25 ns in
  the flow.
- Sign-off's slow corner scales every capacitance by 1.12, which made the
  three late paths another 0.23 to 0.25 ns slower.

Changes
-------

- Every stage of the flow now sets each cut layer's resistance from the
  technology LEF after the platform's RC settings (``flow/lib/common.tcl``).
  This applies to both grades.
- The 133 MHz grade repairs setup and hold once more on the extracted wires
  after its post-route buffering, aiming at 0.3 ns by the flow's timer, with
  the registers kept in place (``flow/gjovik_srx/postroute.tcl``,
  ``postroute_setup_margin`` in the grade's setup).
- The repair's reroute at first stopped with 46 shorts at the west mouth of
  the pin channel between the frame store's two western banks (x = 160 um),
  where the router reported that the count no longer fell, and extraction then
  refused the layout. The post-route stage now calls the router again while
  violations are left, up to three calls; the second call closed the route.
- That timing repair holds slew only to the limit itself. Two reset pins of
  the frame store's read capture, fed round the western bank, read 0.80 ns in
  the flow and 0.898 ns at sign-off. A last round buffers slow drivers and
  repairs slew and load with the 30% margin again.
- The post-route buffering rounds are one procedure now, so the stage no
  longer repeats its block.

Attempts on the grade, each from the post-route stage on (the base layout is
the same from attempt 2 on, byte for byte):

=======  =================================================  ===========  ======================  ==========================
attempt  flow                                               flow WNS     sign-off setup          sign-off slew (0.8 ns)
=======  =================================================  ===========  ======================  ==========================
1        release 1.3's                                      -0.004 ns    -0.493 ns, 3 ends       pass
2        LEF cut resistance, timing round at 0.3 ns         stopped      not signed off          46 shorts left, extraction refused the layout
3        router called again while violations are left      +0.197 ns    met                     2 reset pins at 0.898 ns
4        last round buffers slow drivers                    +0.193 ns    met                     the same 2 pins
5        last round repairs with the whole reset tree free  stopped      not signed off          204 buffers in 91 nets, three router calls, 3 pins up to 1.88 ns
6        last round frees only the leaves over 0.6 ns       +0.177 ns    +0.085 ns               pass, worst 0.738 ns
=======  =================================================  ===========  ======================  ==========================

Attempt 6 is the layout of release 1.4. Its last round freed three leaves of
the reset tree and put 26 buffers on 11 nets, and the route closed in one
call (625 violations at its first pass, none at its end). The place-and-route
process of attempt 5, which the stop of that attempt had not ended, finished
while attempt 6 ran and wrote into the same post-route folder; the clean
clone's rebuild of attempt 6 gave the same DEF and netlist byte for byte, so
the figures above stand.

Base revision after the flow change (sign-off, ``--only`` the checks that give
the recorded figures): setup +1.002 ns (was +0.556 ns in release 1.3), hold
+0.157 ns, worst core-net transition 1.143 ns of 1.2, 10.70 mW. With the
LEF's cut resistance the repairs at global route and on the extracted wires
see the real via resistance, and the flow's own setup figure rose from
+0.666 to +1.049 ns. Hold buffers grew from 1,156 to 1,750 (2.21% of the
cell area).

Sign-off of eea52e0
-------------------

In a clean clone of eea52e0 with the locked limits beside it,
``signoff run --release -j 3`` ended ``SIGNOFF PASS`` on all three
configurations (30, 31 and 30 passed; mutation counts 26 of 30 and 17 of 20
on each, survivors 15, 17, 25, 37 and 93, 99, 102). ``make signoff JOBS=4
SIGNOFF_FLAGS=--record`` in the same clone passed the base and ECO runs; its
step ``scan-shift-bad`` failed, because the scan shift check's bad inputs had
been written from release 1.3's chain report (commit 6bfd664 writes them
again from this run's), and the grade's run and the power report by unit had
not ended when the machine stopped. The build folders were lost with it.
Run 23 built and signed off the release again, at 6bfd664.
