Run 05: the outline frozen
==========================

Commit eeba3ff, ``make layout``.

The outline was recomputed from the scan-inserted cell area at the floorplan
stage of run 04 (624,693 um2) and the macros (1,570,188 um2) at 54%, with the
core, not the die, sized for it: core 2,662.56 x 1,776.60 um with a
931.68 x 710.64 um notch, 4.068 mm2; die 2,681.76 x 1,791.72 um, 4.143 mm2.

=====================  ========  ===========  =========
stage                  WNS (ns)  hold (ns)    util (%)
=====================  ========  ===========  =========
placement              -0.470    -0.685       55.6
clock tree, repaired   +0.547    +0.097       56.6
final (extracted)      +0.758    +0.100       56.8
=====================  ========  ===========  =========

Sign-off on it (worktree of eeba3ff) passed structure and placement, and
showed what was left:

.. code-block:: text

   FAIL  crossings    other/core_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  parasitics   24 of 43361 loaded nets have no or partial parasitics: scan_out[0] ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 90 pins over; worst rebuffer53675/A 1.693 ns
                      port_buffers: 10 ports meet logic with no buffer: scan_in[0] ... scan_out[0] ...
   FAIL  slack        hold/shift/slow_1p08V_125C: -0.086 ns, scan_in[1] to u_tracker.u_regs.u_merge_pass.count[2]/SCD

The run was stopped there, because the bench then found an RTL fault
(run 06). Fixes: the shift-mode reset crossing entry was dropped (shift holds
the resets), the scan ports are buffered with their case analysis lifted, and
a design repair follows the timing repair on global routes.
