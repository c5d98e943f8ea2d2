Run 03: FILTER_TAPS set to 38
=============================

Commit 8ea6be6, ``make layout``.

The per-unit count of synthesis (the count run keeps units apart) at several
filter lengths:

=====  ==========  =========  =====
taps   u_filter    total      flops
=====  ==========  =========  =====
32     5,119       30,584     6,331
36     5,421       30,891     6,396
38     5,581       31,023     6,428
40     5,736       31,172     6,460
=====  ==========  =========  =====

A tap costs about 77 cells here, more than the plan's 35 to 60, and 38 taps
comes nearest the planned 31,000 cells, so FILTER_TAPS is 38. The largest
unit is the tracker (9,991 cells, of which the event queue and the entry
descriptors are most), then the filter (5,581) and the slot store (4,351).

======================  ========  ===========  =========
stage                   WNS (ns)  hold (ns)    util (%)
======================  ========  ===========  =========
placement               -0.641    -0.676       56.6
clock tree, repaired    +0.069    +0.009       (not kept)
final (extracted)       +0.323    +0.101       58.0
======================  ========  ===========  =========

Placement missed the plan's bound of -0.42 ns on the DSP port:

.. code-block:: text

   dsp_ready -> u_tracker.u_dsp.dsp_data[17]$_DFFE_PP0P_/D   slack -0.64

The DSP pins are at the south edge below the combiner channel, but the DSP
stream's output registers were placed with the tracker in the north-west, so
``dsp_ready`` crossed the die to their enables within its 4.2 ns budget. Fix
(run 04): the stream's registers get a fence of their own at the foot of the
combiner channel, next to the pins, so the stream is registered at both ends
(frame-store capture in the north-west, port registers in the south).

Routing ended with 0 router violations; the tightest global-route spot was
again the upper combiner junction (162%, 3.5% of the die above 100%). Hold
buffers: 2,357 of 32,324 um2, 4.4% of the standard-cell area.
