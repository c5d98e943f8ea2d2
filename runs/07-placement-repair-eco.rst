Run 07: placement repair, ECO stage and scan gate names
=======================================================

Layout of commit f6ecb4c, with the RTL still frozen at da69bb5, so that the
flow changes are judged on the netlist of run 06. ``make layout`` ran at 6
threads in 7 minutes from the floorplan on. Sign-off was run for the checks
that run 06 left open (``--only parasitics,electrical,slack,power,ir``), and
the ECO revision's configuration for ``frozen``.

Placement. In run 06 a single pass of the design repair at placement left
weak gates on the register-bus and frame-store nets, with slews of 1.7 to
2.2 ns, and the worst placed path ran from ``u_regs.bus_addr[2]`` through an
``inv_1`` and a ``nand2_1`` driving 0.16 to 0.20 pF each. The placement stage
now repairs the design twice and then repairs setup before legalizing. The
scan stitch's long net from ``scan_in[7]`` to the first radio flop, 2,150 um,
got a buffer in the same passes.

ECO. Run 06's eight slew misses were scan-data and buffer pins that the flow's
timer never judged, because the functional constraints hold the scan inputs
constant. A scripted ECO stage (``flow/gjovik_srx/eco.tcl``) now extracts the
routed wires, repairs slew and load with that case analysis lifted and the
limit lowered by 20%, and routes the changed nets again. Here it found no
violation and moved six nets, since the placement repair had already buffered
the long scan net.

Scan names. The output gates are named ``scan_out_gate_N`` instead of
``scan_out_gate[N]``, and the power and IR checks then read the extracted file.

=====================  ===============  ===============
stage                  run 06 WNS (ns)  run 07 WNS (ns)
=====================  ===============  ===============
placement              -3.307           +0.928
clock tree, repaired   +0.410           +0.811
routed                 +0.367           +0.701
=====================  ===============  ===============

Hold after routing was +0.103 ns, utilization 56.72% of the core (55.28% at
placement), and detailed routing and the antenna check ended with no
violation.

.. code-block:: text

   PASS  electrical   slew 0 pins over; worst output54626/A 1.146 ns (at most 1.2)
   PASS  parasitics   0 of 42913 loaded nets have no or partial parasitics
   PASS  power        40.05 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           drop/VSS 0.0787 % (at most 3), drop/VDD 0.0692 %
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.024486 ns, scan_in[0] to
                      u_tracker.u_events.event_code[11]$_DFFE_PP0P_/SCD; 1 of 12826 endpoints
   PASS  frozen       5 of 5 items (ECO stage against the routed database)

Setup slack at the slow corner was +0.718 ns in sign-off. The one hold miss is
the path from a scan input port to the first flop of its chain, which the
flow had no constraint for. Commit 2bf2315 gives the scan inputs the shift
mode's earliest arrival in every hold repair; the flow's timer then reads the
same path at -0.01 ns before repair.

The drop is that of a grid fed at every TopMetal1 block pin, which is how the
chip feeds the block; the figure says little about the chip's own grid.
