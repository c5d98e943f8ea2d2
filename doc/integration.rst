Gjovik-SRX integration notes
============================

These notes are for the chip team that places Gjovik-SRX. The ports and their
behaviour are in doc/interface.rst, the floorplan, clocks and budgets in
doc/plan.rst.

Views
-----

``make layout`` builds the layout from the RTL and writes the hand-off views
into ``build/flow/views``:

==========================  ===================================================
file                        content
==========================  ===================================================
``gjovik_srx.gds``          layout, standard cells and SRAMs merged
``gjovik_srx.lef``          abstract: outline, pins, obstructions on the
                            layers in use
``gjovik_srx_slow.lib``     timing model at 1.08 V, 125 C
``gjovik_srx_fast.lib``     timing model at 1.32 V, -40 C
``gjovik_srx.v``            netlist of the final layout, with scan
``gjovik_srx.spef``         extracted parasitics of the final layout
``gjovik_srx_func.sdc``     functional constraints as the layout was timed
``gjovik_srx_shift.sdc``    scan shift constraints
==========================  ===================================================

Each timing model is written in a session with only its own corner loaded.
The models leave out path exceptions with ``-through`` or ``-to`` (the
crossings' ``set_max_delay`` and ``set_false_path -hold``), so they are
tighter than the block on those paths, and their input arcs count the
``sg13g2_buf_2`` drive that the constraints assume at every input.

Outline and supplies
--------------------

The die is an L: 2,681.76 x 1,791.72 um with a 931.68 x 710.64 um notch in
the north-east corner, polygon (0, 0) (2681.76, 0) (2681.76, 1081.08)
(1750.08, 1081.08) (1750.08, 1791.72) (0, 1791.72) um. Signals use Metal1 to
Metal5, and the supply grid Metal5 and TopMetal1. ``VDD`` and ``VSS`` are
block pins on the TopMetal1 straps (3.0 um wide, 60 um pitch), which the chip
joins from TopMetal2. TopMetal2 is free over the whole block.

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
must stay released. There are eight chains: ``scan_in[0]`` to ``scan_in[6]``
on ``core_clk`` and ``scan_in[7]`` on ``rf_clk``. Each ``scan_out`` is 0
unless ``scan_en`` is high. No SRAM is accessed during shift. The SRAMs'
built-in test ports are tied off inside their wrappers, so the block offers
no memory test of its own.
