Gjovik-SRX integration notes
============================

These notes are for the chip team that places Gjovik-SRX. The ports and their
behaviour are in doc/interface.rst, the floorplan, clocks and budgets in
doc/plan.rst.

Revisions
---------

Two revisions of the block are delivered at 118 MHz, and a 133 MHz grade
(below). The two revisions have the same RTL, ports, pins, outline, clock
tree, macros and power grid.

=============  ===========================  ======================================
item           base revision                ECO revision (production stepping)
=============  ===========================  ======================================
built by       ``make layout``              ``make eco``, a script on the base
                                            revision's routed database
hold           40 ps uncertainty            60 ps uncertainty
transition     1.2 ns on core nets          0.8 ns on core nets
constraints    ``gjovik_srx_func.sdc``,     ``gjovik_srx_eco_func.sdc``,
               ``gjovik_srx_shift.sdc``     ``gjovik_srx_eco_shift.sdc``
cells          as routed                    buffers added and cells resized for
                                            slew, load and hold, at most 5% of the
                                            standard cells changed
views          ``build/flow/views``         ``build/eco/views``
=============  ===========================  ======================================

The ECO revision's own netlist is proven equal to the RTL by ``make
equiv-eco``, as the base's placed netlist is by ``make equiv``. The plan's
section "ECO revision" gives its limits and margins.

Release 1.4 changes the function at the ports of all three layouts: whitening
and the adapted hop selection follow the Core Specification (Vol 2, Part B,
7.2 and 2.6), each slot keeps the UAPs sampled at its strobe, a search
compares only windows filled during it, and no sample is taken while
``rf_rst_n`` is low after a core reset (Gjovik-SRX releases). Views and
netlists of earlier releases do not match it.

133 MHz grade
-------------

``gjovik_srx_133`` is a faster speed grade of the same RTL for a new tape-out:
7.5 ns at the slow corner, with the production stepping's margins (60 ps hold
uncertainty, 0.8 ns on core nets). It is a drop-in for the block: the outline,
the pin names and places, the TopMetal1 supply pins and the power grid are the
base revision's, and so are the port budgets in nanoseconds. Its own
synthesis, placement, clock tree and routing are built by ``make layout-133``
into ``build/flow_133``, and its views are in ``build/flow_133/views`` with the
file names listed below. The constraints are ``gjovik_srx_133_func.sdc`` and
``gjovik_srx_133_shift.sdc``. The clock port is ``core_clk`` at 133 MHz, and
every crossing and asynchronous input is bounded to 7.5 ns in both modes.

The tracker's timers count ticks of 1,024 core cycles, 7.68 us at 7.5 ns.
Their reset values are the 118 MHz grade's, so software writes the grade's
values after reset: ``REQ_INTERVAL`` 163 ticks (1.25 ms) and ``DEADLINE``
2,930 ticks (22.50 ms) (Gjovik-SRX interface, Register map).

Views
-----

Every view folder holds the same files, each of its own layout:

==========================  ===================================================
file                        content
==========================  ===================================================
``gjovik_srx.gds``          layout, standard cells and SRAMs merged
``gjovik_srx.lef``          abstract: outline, pins, obstructions on the
                            layers in use
``gjovik_srx_slow.lib``     timing model at 1.08 V, 125 C
``gjovik_srx_typ.lib``      timing model at 1.20 V, 25 C
``gjovik_srx_fast.lib``     timing model at 1.32 V, -40 C
``gjovik_srx.v``            netlist of the final layout, with scan
``gjovik_srx_slow.spef``    extracted parasitics, slow corner
``gjovik_srx_typ.spef``     extracted parasitics, typical corner
``gjovik_srx_fast.spef``    extracted parasitics, fast corner
``gjovik_srx_func.sdc``     functional constraints as the layout was timed
``gjovik_srx_shift.sdc``    scan shift constraints
==========================  ===================================================

Each timing model is written in a session with only its own corner loaded,
in the functional mode. The models leave out path exceptions with
``-through`` or ``-to`` (the crossings' ``set_max_delay`` and
``set_false_path -hold``), so they are tighter than the block on those paths.

The models and the two constraint files are written without the input drive
of the block's constraints (``sg13g2_buf_2`` of the slow library), so their
input arcs start at the pin and the chip's own drivers apply at every
corner.

The extraction rules (the platform's ``IHP_rcx_patterns.rules``) hold a single
RC model, nominal in resistance and capacitance. Vias take the resistance that
the technology LEF gives each cut layer (20 ohms from Via1 to Via4), as in
sign-off, not the tenth of it that the platform's RC settings give. Each corner's parasitics file
is that extraction with every capacitance scaled as the sign-off corners scale
it: by 1.12 at the slow corner, 1.00 at the typical and 0.88 at the fast, with
the resistances kept. Each timing model is written with its own corner's file.

Outline and supplies
--------------------

The die is an L: 2,681.76 x 1,791.72 um with a 931.68 x 710.64 um notch in
the north-east corner, polygon (0, 0) (2681.76, 0) (2681.76, 1081.08)
(1750.08, 1081.08) (1750.08, 1791.72) (0, 1791.72) um. Signals use Metal1 to
Metal5, and the supply grid Metal5 and TopMetal1. ``VDD`` and ``VSS`` are
block pins on the TopMetal1 straps (3.0 um wide, 60 um pitch), which the chip
joins from TopMetal2. TopMetal2 is free over the whole block.

The workload of the bench draws 10.8 mW at the typical corner (run 15), about
9 mA at 1.2 V, with 34 clock gates closed in most cycles. The static drop on
each rail is judged at the TopMetal1 block pins against 3%.

Pins lie on the edge of their interface: link controller, register port,
clocks, resets and test on the west edge, the DSP port on the south edge, and
the radio port on the notch's inner edges.

Clocks and resets
-----------------

``core_clk`` (118 MHz) and ``rf_clk`` (32 MHz) are asynchronous to each other.
Both resets are asynchronous, active low, and released inside the block
through a two-stage synchronizer. ``core_rst_n`` resets the whole block,
``rf_rst_n`` only stops the radio capture. Port budgets count from the mean
clock arrival at the port registers, so the chip's clock tree should bring
``core_clk`` to the block pin with the latency that its own port registers
see. The block's insertion delay is in the run records (runs/).

Two inputs are not registered at the port: ``dsp_ready`` and
``lc_msg_out_ready`` act on their streams' output registers in the cycle they
arrive, within the interface's input budget.

Test
----

Scan shift runs at up to 25 MHz on both clocks with ``scan_en`` and
``test_mode`` high; the resets are then taken straight from the ports and
must stay released. With ``test_mode`` high, a pulse on ``core_rst_n`` that
no clock edge samples resets the core: the bench's run ``reset_core`` gives
two 1.5 ns pulses with frame reads in flight, then reads the register map at
its reset values and checks the next frame's DSP words (Verification, Core
reset state). There are eight chains:
``scan_in[0]`` to ``scan_in[6]`` on ``core_clk`` and ``scan_in[7]`` on
``rf_clk``. Each ``scan_out`` is 0 unless ``scan_en`` is high, and
``scan_en`` opens every clock gate, so shift clocks all registers. No SRAM is
accessed during shift. The SRAMs' built-in test ports are tied off inside
their wrappers, so the block offers no memory test of its own.
