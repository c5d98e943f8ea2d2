Run 08: relay header with SEQN and predecessor clock, not routable
==================================================================

Layout of commit 4af6098, which held every review fix of this round, the
binding of repeated phone copies (review C3(b)) included: a 12-byte relay
header with the frame's SEQN and the clock tag at which the primary accepted
the frame before it, and a scan of the eight entries before each relay
verdict. Synthesis counted 32,356 cells (6,654 flops), against 31,803 without
the binding. ``make layout`` ran at 10 threads; later attempts changed only
what the table says.

Placement was within the plan's bound (WNS -0.116 ns), and the clock tree
stage ended at -0.073 ns with hold at +0.100 ns, but detailed routing stopped
after 18 rounds with 1,395 violations, where the layouts before it had ended
at 0:

.. code-block:: text

   [WARNING DRT-9910] 1395 violations are left after 18 rounds; this call does not close the route.
   Violations left: 405 Short on Metal5, 253 Short on Metal2, 196 Short on Metal3, 162 Metal Spacing on Metal2, ...
     120 at ( 787.40 748.72 ) - ( 806.02 767.86 ): more nets than tracks
     71 at ( 806.30 748.76 ) - ( 825.50 768.03 ): more nets than tracks
   Cells under those on the low layers: 64 sg13g2_a22oi_1, 40 sg13g2_a221oi_1, 22 sg13g2_nand4_1, ...

The violations sit at the mouth of the upper-left slot pin channel into the
combiner junction (x 700 to 900 um, y 600 to 800 um) and over the banks
beside it. The global router's last overflow was 602 tracks, against 225 in
the layout without the binding. At the clock tree the upper-left channel held
1,968 cells (56.5% of its area; 394 hold and 189 slew buffers), against 1,816
(51.7%; 320 and 143) without it.

=========================================  ======================================
attempt                                    result
=========================================  ======================================
as committed                               1,395 routing violations left
routability-driven global placement        placement unchanged bit for bit
                                           (the fences bound it); stopped
global-route cuts 0.65, 0.5, 0.15, 0.15    15,848 tracks over at global route,
on Metal2 to Metal5                        23,000 violations at the first detailed
                                           rounds; stopped
20 um cell-free mouth at each pin channel  9,316 tracks over at global route, 647
                                           slew buffers in the upper-left channel;
                                           stopped
same, at 3 threads                         placement identical to the first
                                           (WNS -0.116 ns); stopped
=========================================  ======================================

The binding was therefore taken out (commit 84eac23), and review case C3(b)
stays open in the plan. The layout of the design without it was laid out
again from the same scripts and routed clean (run 09). None of the attempts'
settings were kept.
