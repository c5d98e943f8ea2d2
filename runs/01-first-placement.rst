Run 01: first placement of the whole design
===========================================

Commit 0e7a96a with the tracker's first draft (not committed as such),
FILTER_TAPS 32, ``make place``.

The first synthesis counted 29,870 cells (6,150 flops), of which the tracker
held 9,351. Synthesis estimated a worst slack of -1.88 ns, on two paths:
the hop kernel's modular reduction and the status event queue's enqueue.

Placement with scan flops, derates and uncertainty gave:

==============  =========
figure          value
==============  =========
WNS             -0.613 ns
TNS             -69.1 ns
utilization     55.9 %
cells           36,439
==============  =========

Every failing endpoint was in the event queue:

.. code-block:: text

   u_tracker.u_events.slot_info[97]$_DFFE_PP0P_/D    7.88    8.49   -0.61 (VIOLATED)
   u_tracker.u_events.slot_code[17]$_DFFE_PP0P_/D    7.89    8.49   -0.60 (VIOLATED)

Cause: the queue took up to five events a cycle, each placed after the ones
before it by a chain of 4-bit adds from the fill count, then decoded into
eight slots of 20 bits.

Fix: the raised events are registered before the queue, and the DSP and
request pulses that fed counters are registered, in the tracker as committed
(96c8178). The hop kernel's 13:1 selection of clock digits in front of two
chained reduction steps was replaced by a shift register (commit 3ceacb1).
