Runs 10 to 12: the slot-block junction
======================================

The RTL of these runs has the SEQN and predecessor binding back (review case
C3(b)), the early-release rule of case C6 and, from commit a6da928, the read
selection split on kept wires. Run 08 had shown that this RTL did not route
at the old junction: the global router ended 602 tracks over and detailed
routing left 1,395 violations. Runs 10 to 12 and the trial runs between them
each started from synthesis or the floorplan of the commit named, through
detailed routing. The reference is the flow and RTL of run 09, rebuilt at
commit a34cc45 (without the binding).

Causes
------

The congestion map of the reference's first global route (one character is
50 um, ``#`` a macro, a digit the number of gcell edges short of tracks) puts
all of it at the upper junction of the 120 um combiner channel and at the
mouths of the upper pin channels:

.. code-block:: text

   ################..################....................
   ################2.################....................
   ################9.################....................
   ##5######22####7994###############....................
   ......................................................
   ################..################....................

Reading the paths and the cells around it gave four causes:

- Hold into the SRAMs. 1,662 hold buffers went in at the clock tree, 292 to
  304 in each slot pin channel, for the SRAM inputs' 0.85 to 1.05 ns hold.
- The read selection. All 512 capture bits climbed to one 8:1 selection above
  the upper junction. With that selection moved whole into the channel (a
  trial), 596 nets still crossed the channel 55 um below the upper junction,
  where a 160 um channel has about 700 vertical tracks.
- Trees across a bank. The design repair's reset and scan-enable trees were
  rooted in slot pin channels (in one trial 1,075 and 523 of their buffers lay
  in the channels), and its trees joined cells of a lower and an upper channel
  across a bank, whose top has no vertical track: that trial ended 4,026
  tracks over, most of them over the banks.
- Port buffers. Added after global placement, 27 of them lay in the
  upper-left pin channel in a trial of this series, 300 um and more from their
  pins.

Attempts
--------

Overflow is the final congestion report of the first global route (the
iteration lines before it can read a few tracks more); DRC is the detailed
router's count at the end.

=================================================  ==============  ======  =======
layout                                             commit          over    DRC
=================================================  ==============  ======  =======
reference (run 09's flow, no binding)              a34cc45         93      0
run 08: binding, old junction                      9455cb3         602     1,395
SRAM clock branch, 120 um channel                  trial           306     not run
and the read selection in the channel              trial           4,026   stopped
160 um channel, channel and junction fan-out       trial           0       0
and the read selection split                       trial           43      0
run 10: and the port band                          845aa3c         10      0
combiner out of the corridor                       trial           0       0
run 11: and 800 um wires cut at placement          e291819         46 (1)  0
run 12: wires cut from global route on             3aed416         0       0
port buffers beside their pins                     efa52e9         0       0
=================================================  ==============  ======  =======

(1) The last iteration line; run 11's final congestion report was not kept.

The trials show how much the overflow moves between placements that differ in
little (the split selection alone read 43, the next run 10); it was taken to
zero by the four changes together, not by one of them.

Pin channels before and after
-----------------------------

Cells in each SRAM pin channel at the clock tree, from
``scripts/channel_cells.py`` (hold: hold repair's delay cells; slew: the design
repair's slew buffers; fan-out: the pin channel and junction buffers):

==========================  =================  ==================
pin channel                 reference          run 12
                            hold / slew        hold / slew / fan
==========================  =================  ==================
slot, lower left            292 / 231          0 / 163 / 35
slot, lower right           294 / 212          1 / 177 / 30
slot, upper left            304 / 133          7 / 198 / 26
slot, upper right           291 / 176          2 / 180 / 29
frame store, left           92 / 111           7 / 135 / 32
frame store, right          149 / 139          0 / 143 / 35
==========================  =================  ==================

The hold buffers left the channels with the SRAM clock branch: at the clock
tree of run 12 the SRAM clock pins are reached at 0.55 to 1.03 ns and the
registers at 2.17 to 2.61 ns (slow corner, the flow's estimate), a lead of at
least 1.14 ns against the 1.03 ns derived in the plan. The slew buffers did
not go: they belong to the reset, scan-enable and write-data trees, which the
fan-out now keeps within each channel. The upper-left channel held 1,516
cells (45.2% of its area) against 1,748 (50.3%) in the reference and 1,968 in
run 08.

Sign-off findings on the way
----------------------------

- Run 10's sign-off failed electrical with 5 pins over the 1.2 ns slew limit,
  worst 1.309 ns, at the far end of a 2 mm net (an ``inv_16`` with 0.43 pF of
  wire) whose slew the flow read as 0.45 ns: the flow's timer leaves out the
  wire's own slowing of the edge. Nets over 800 um now get repeaters. Cut at
  placement (run 11), that made the reset tree a string of 55 buffers into the
  DSP port registers and global routing ended 46 over; cut from global route
  on (run 12), it cost nothing.
- Run 12's sign-off failed electrical with 2 pins at 1.222 ns, on
  ``scan_in[0]``'s port buffer, which the placement repair had left in the
  upper-left pin channel, 300 um from its pin. Port buffers farther than 60 um
  from their pins are now put beside them after the repair.

Not checked here: the trial runs went only through detailed routing, and
their sign-off was not run.
