Run 02: first route to GDS
==========================

Commit 3ceacb1, FILTER_TAPS 32, ``make layout``.

=====================  ========  ===========  =========
stage                  WNS (ns)  hold (ns)    util (%)
=====================  ========  ===========  =========
placement              -1.376    -0.698       56.4
clock tree, repaired   +0.709    +0.100       57.7
global route           +0.698    -0.023       57.7
final (extracted)      +0.763    +0.100       57.9
=====================  ========  ===========  =========

Placement. The worst paths ran from the register bus address in ``u_regs`` to
the read data register of ``u_hop``:

.. code-block:: text

   u_regs.bus_addr[7]  ->  _30533_/Y (sg13g2_nand4_1)  slew 3.24 ns  delay 2.65 ns
   u_hop.bus_rdata[3]$_DFF_PP0_/D                                      slack -1.38

A one-drive NAND4 was left driving a long decode net after placement repair;
the tree stage's repair sized it, and the path met by +0.7 ns from then on.
It is a placement figure only, so no RTL change followed.

Routing. The global router reported its tightest spot at (806, 743) um, the
upper junction of the combiner channel with the slot pin channels, at 168% of
what detailed routing can fill, and 3% of the die above 100%. Detailed routing
still ended with 0 violations, 0 antenna violations and 0 wiring faults. The
router's check: ``[INFO DRT-0199] Number of violations = 0``.

Clock tree: 1,487 clock buffers; hold repair added 2,233 buffers of
30,373 um2 (4.1% of the standard-cell area, against the 10% limit).
