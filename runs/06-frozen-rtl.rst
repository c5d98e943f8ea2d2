Run 06: frozen RTL to GDS, whole sign-off
=========================================

Layout of commit 6afee1d (RTL frozen at da69bb5), ``make layout``, then
``signoff run signoff/gjovik_srx.toml --record`` on it in a checkout of that
commit. The run ended ``SIGNOFF FAIL``: 24 checks passed, DRC (main and
extra rules, 4,032 s) and LVS among them, and its figures are in
runs/signoff.csv. Power and IR drop stopped with an error:

.. code-block:: text

   ERROR power  error run: the parasitics do not fit the layout (net scan_out_gate\[1\] not found)
   ERROR ir     error run: the parasitics do not fit the layout (net scan_out_gate\[1\] not found)

The scan stitch names its output gates scan_out_gate[N], with brackets in the
instance name, and the extracted file then names a net after one of them. The
same fault is the likely cause of the 24 partly extracted nets (one of them
drives scan_out[0]'s buffer from scan_out_gate[0]). The fix, for the next run,
is a bracket-free name. The power check's instance table still sums to
40.1 mW at the typical corner.

The bench had found that the tracker freed a phone copy stored in the cycle in
which the deadline sweep took its entry's age (the new run ``deadline_race``
fails on the old RTL with ``STATUS`` reading 2 entries in use where 3 are
expected). The sweep now also requires the entry to have been held when its
age was taken.

=====================  ========  ===========  =========
stage                  WNS (ns)  hold (ns)    util (%)
=====================  ========  ===========  =========
placement              -3.307    -0.683       55.6
clock tree, repaired   +0.410    +0.100       56.5
final (extracted)      +0.367    +0.101       56.7
=====================  ========  ===========  =========

Placement missed the plan's -0.42 ns bound on the register bus: the
placement-stage repair left one-drive gates on long bus-address nets (slews of
1.7 to 2.0 ns), which the tree stage's repair then sized. The global router's
tightest spot was again the upper combiner junction (163%, 2.6% of the die
above 100%); detailed routing ended with 0 violations.

Sign-off, timing on extracted parasitics, 5% derates:

=====================  ====================  ====================
mode and corner        setup slack (ns)      hold slack (ns)
=====================  ====================  ====================
func, slow             +0.303                +0.215
func, fast             +2.703                +0.095
shift, slow            +6.806                +0.301
shift, fast            +7.850                +0.095
=====================  ====================  ====================

.. code-block:: text

   PASS  lock design size bench structure placement crossings antenna grid coverage
         slack corners macros equiv clocks constrained exceptions sdc routing gatesim
         mutants lvs drc goals
   FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst u_rx_cdc.write_gray[2]$_DFFE_PP0P_/SCD 1.386 ns (at most 1.2)
   FAIL  parasitics   24 of 42488 loaded nets have no or partial parasitics (unrouted or open?): net54625 ...
   FAIL  rtl          registers: 528 of 6429 registers' next states differ from the RTL: u_slots.bank_men[0] ...
   ERROR power, ir    the parasitics do not fit the layout (net scan_out_gate\[1\] not found)

The register comparison's 528 registers are all in the slot store (8 bank
enables, 8 write enables, 512 capture bits), and 24 SRAM control pins follow
from them. The equivalence proof of the placed netlist against the RTL (make
equiv) passes, and so does equiv (synthesis against final), so the slot store
is listed under ``[[retimed]]``, as the comparison's notes advise. Run again
alone with that entry, the check passed:

.. code-block:: text

   note: not a full proof: 52 of 22602 compare points rest on 20000 random cycles (u_filter.product[10] ...)
   SIGNOFF PARTIAL gjovik_srx (not signed off): 1 passed

Project checks on the same layout: hold buffers 30,291 um2, 4.12% of
736,039 um2; utilization 56.69% of the 4.068 mm2 L-shaped core (54.0% at the
floorplan); clock skew at the slow corner 0.393 ns over 6,274 core_clk sinks
(insertion 1.669 to 2.062 ns, SRAM clock pins 1.671 to 1.826 ns) and 0.050 ns
over 168 rf_clk sinks; scan shift through all eight chains passes (895, 895,
895, 895, 895, 895, 890 and 168 flops) with no SRAM enabled during shift; the
four-state reset check passes; each check fails on its bad inputs.
