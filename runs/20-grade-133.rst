Run 20: the 133 MHz grade, trial and closure
=============================================

The 133 MHz grade, ``gjovik_srx_133``, was laid out at 7.5 ns from the RTL of
release 1.2 (commit ea65d9a), on the base revision's outline, pins, macro
places and power grid, with its own synthesis and flow settings
(``flow/gjovik_srx_133/setup.tcl``). The trial ran the base revision's flow
unchanged at 7.5 ns (commit 238e6f6, the class report of 1656538). Three
changes followed, each at the cause that the previous layout showed, in
commits be43cb3 and 8c4ec87. Every layout was rebuilt from its commit with
``make layout-133`` (``make layout GRADE=133`` before be43cb3), and ``make
path-classes-133 STAGE=place|cts|final`` gave the worst path of each class.
The RTL is unchanged.

Synthesis at 7.5 ns gives 31,421 cells (31,481 at 8.474 ns), with a WNS of
-1.839 ns on its own wire estimates and ideal clocks.

Trial
-----

Placement ended at -0.795 ns, TNS -12.883 ns, beyond the plan's -0.375 ns.
Every failing path but one is an SRAM read:

.. code-block:: text

   class                                 slack   ends failing  worst start -> end
   sram_read                            -0.795    657     66  u_tracker.u_frame0.u_macro/A_DOUT[10] -> u_tracker.u_frame_arb.capture[10]
   register_u_filter                    -0.046    821      1  u_filter.step_coef[17] -> u_filter.product[82]
   input_dsp                             0.146     55      0  dsp_ready -> u_tracker.u_dsp.dsp_data[17]
   register_u_tracker                    0.281   1915      0  u_tracker.u_regs.cfg_deadline[2] -> u_tracker.u_table.distance[7]
   gate_enable_from_dsp_ready            1.771      1      0  dsp_ready -> u_tracker.u_dsp.u_stream_gate.u_cell/GATE
   reset_recovery                        3.020   6662      0  u_clk_rst.u_core_rst.stage2 -> u_slots.g_bank[2].capture[29]/RESET_B

Placement times ideal clocks, so an SRAM's clock pin is clocked at the same
time as the capture registers. The clock stage builds the SRAM branch 1 ns
ahead (plan, SRAM clock), and after the tree the same class read +0.369 ns.
The placed figure was therefore an artifact of the ideal clock, but the
repair at placement still sized and buffered the read paths against it.

The trial was routed as it stood: +0.123 ns after the post-route repair
(flow's timer), hold +0.094 ns, 44,287 cells. The sign-off command then gave
setup +0.212 ns (func, slow) and hold +0.126 ns (fast), and failed ``clocks``:

.. code-block:: text

   FAIL  clocks       clock-pin slew u_tracker.u_table.packet_pending_span[14]/CLK 173.71 ps at typical (at most 150)

The post-route repair had sized that register from ``sdfrbpq_1`` to
``sdfrbpq_2``, and legalization placed it 488 um from its leaf buffer
``clkbuf_leaf_79__00810_``, which the clock tree does not follow.

Attempt 1: the SRAM clock lead at placement
-------------------------------------------

The grade's placement sets the SRAM clock pins 1 ns early with
``set_clock_latency`` (``placed_sram_lead``), which is the lead the clock
stage builds, and removes it before the tree. Placement closed at +0.429 ns
with 494 fewer cells than the trial (39,477 against 39,971) and 5,641 um2
less area (711,475 against 717,116), and the tree stage read +0.398 ns. The
routed layout met timing (+0.409 ns), but a comparison of the routed and
placed positions showed three cells moved 440 to 564 um by the post-route
repair: two tracker table registers and the inverter ``_44332_``.

Attempt 2: registers kept in place after routing
------------------------------------------------

The grade's post-route repair holds every register with ``set_dont_touch``
while it repairs slew and load (``postroute_keep_registers``), and releases
them afterwards. The clocks check then passed, 16 of 16, on a full sign-off
run, but ``electrical`` failed on two pins of buffers that the repair itself
had added:

.. code-block:: text

   FAIL  electrical   slew max_length79468/A 0.8141 ns, load_slew70298/X 0.8088 ns (at most 0.8)

The flow's timer read 0.724 ns on the worse of them, since it takes the
repair's own estimate of the new wires. A buffer of drive 1 on an 800 um net
was left near the limit.

Attempt 3: a second post-route round
------------------------------------

After the first round is extracted, the grade's post-route stage buffers
every driver that is still over 0.6 ns (``postroute_driver_slew``), routes
those nets again and extracts once more (``postroute_rounds 2``). The second
round buffered both drivers. Global routing ended with no overflow (14,422
tracks over in the first routes, 0 in the final report on every layer) and
detailed routing with 0 violations; the routed DEF is the same as attempt
2's. The layout picture (``runs/layout_133.png``) shows the base revision's
arrangement, with no new congestion.

=========================  ===========  ===========  ===========  ===========
figure                     trial        attempt 1    attempt 2    attempt 3
=========================  ===========  ===========  ===========  ===========
placed WNS (ns)            -0.795       +0.429       +0.429       +0.429
placed TNS (ns)            -12.883      0            0            0
placed cells               39,971       39,477       39,477       39,477
after the tree (ns)        +0.186       +0.398       +0.398       +0.398
final WNS, flow (ns)       +0.123       +0.409       not kept     +0.397
final hold, flow (ns)      +0.094       not kept     not kept     +0.110
final cells                44,287       not kept     not kept     43,860
sign-off clocks            fail         not run      pass         pass
sign-off electrical        not run      not run      fail (2)     pass
=========================  ===========  ===========  ===========  ===========

Attempt 3's layout, the one of commit 8c4ec87, is the grade's release
layout: 752,016 um2 of cells, 57.08% of the core, 2,014 hold buffers
(18,159 um2, 2.41% of the cell area), 1,775 clock buffers.

Worst path by class
-------------------

Flow's timer at the slow corner, func mode, with derates and uncertainty.
Placement is with ideal clocks (and the lead, from attempt 1 on), the tree
with propagated clocks, final with the extracted parasitics:

==========================  =======  =======  =======  =======  =======  =======
class                       trial    trial    trial    final    final    final
                            placed   tree     routed   placed   tree     routed
==========================  =======  =======  =======  =======  =======  =======
sram_read                   -0.795   +0.369   +0.123   +0.429   +0.502   +0.573
sram_write                  +5.412   +3.608   +2.993   +4.369   +3.406   +3.237
input_dsp                   +0.146   +0.186   +0.455   +0.537   +0.539   +0.536
gate_enable_from_dsp_ready  +1.771   +0.375   +0.448   +1.262   +0.584   +0.594
gate_enable                 +1.453   +0.222   +0.324   +2.063   +1.012   +0.893
input_link                  +0.802   +0.644   +0.284   +1.529   +0.817   +0.617
input_register_port         +0.934   +0.582   +0.696   +0.914   +0.737   +0.789
output_dsp                  +1.347   +1.157   +1.158   +1.285   +0.978   +1.024
output_register_port        +1.274   +0.972   +0.694   +1.667   +0.992   +0.982
output_link                 +2.253   +2.010   +1.831   +2.493   +1.852   +1.866
reset_recovery              +3.020   +3.138   +3.974   +3.328   +2.704   +4.203
register_u_tracker          +0.281   +0.784   +0.324   +0.491   +0.623   +0.398
register_u_demod            +0.313   +0.805   +0.711   +0.569   +0.437   +0.450
register_u_filter           -0.046   +0.541   +0.656   +0.560   +0.521   +0.753
register_u_hop              +0.536   +1.274   +0.776   +1.231   +1.063   +0.906
register_u_sync             +1.451   +1.679   +0.964   +1.467   +1.455   +1.485
register_u_slots            +1.865   +1.474   +0.998   +1.502   +1.706   +1.714
register_u_packet           +1.389   +1.636   +1.337   +1.598   +1.663   +1.808
register_u_combiner         +2.613   +2.504   +2.494   +2.349   +2.086   +1.901
==========================  =======  =======  =======  =======  =======  =======

The SRAM reads are the class that the plan's budget leaves least to (about
1 ns after the macro). With the lead in place they end at +0.57 ns, behind
the tracker's entry sweep, the CORDIC and the ``dsp_ready`` port. The ``dsp_ready`` enable of the DSP
stream's gate, which has no port register, stays above +0.37 ns at every
stage with the tree built. The tracker's worst path, from the entry sweep to
the age registers, is register to register inside the unit, with 0.4 ns to
spare; no RTL change was needed.

Sign-off figures of attempt 3 (``signoff run signoff/gjovik_srx_133.toml
--only bench,size,placement,routing,exceptions,constrained,slack,power,sdc,clocks,electrical
--record``, commit 1021f74):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 295 s
   PASS  power        4 of 4 items passed, 551 s
   figures: ... power_mw=11.63 period_ns=7.5 setup_slack_ns=0.49279 hold_slack_ns=0.12962 ... max_delays_ns=7.5

The whole sign-off of this layout is run 21's.

Not checked here
----------------

- Attempt 1 had no sign-off run; its clock-pin problem was found by comparing
  cell positions, not by the clocks check.
- Attempts 1 and 2 were built in working folders that were not kept, so the
  table's "not kept" figures are not available. Their placed figures are
  attempt 3's, since the changes after attempt 1 act after routing.
- The inverter ``_44332_`` that attempt 1 moved 564 um is not a register, so
  attempt 2's hold does not cover it; no check failed on it in attempt 3, but
  nothing stops a post-route repair from moving a combinational cell far.
