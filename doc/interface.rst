Gjovik-SRX interface
====================

Gjovik-SRX sees the radio front end, the link controller, the audio DSP and the
register port of its host. This note gives what is seen at each port, fully
enough to verify the block from its pins. The packet formats and the algorithms
behind the ports are in the plan (doc/plan.rst). All core-side ports are sampled
and driven by registers on ``core_clk``; the radio port is sampled on ``rf_clk``.

Ports
-----

============================  =====  ======  ===========================================
port                          dir    width   use
============================  =====  ======  ===========================================
``core_clk``                  in     1       core clock, 118 MHz
``core_rst_n``                in     1       core reset, active low
``rf_clk``                    in     1       radio sample clock, 32 MHz
``rf_rst_n``                  in     1       radio reset, active low
``rf_i``                      in     8       I sample, two's complement
``rf_q``                      in     8       Q sample, two's complement
``rf_valid``                  in     1       a sample is on ``rf_i`` and ``rf_q``
``lc_slot_start``             in     1       one-cycle strobe: a receive slot starts
``lc_slot_kind``              in     1       0 phone slot, 1 relay slot
``lc_slot_clk``               in     28      clock CLK of the slot's link at its start
``lc_hop_valid``              out    1       one-cycle strobe: ``lc_hop_channel`` is new
``lc_hop_channel``            out    7       RF channel of the last strobed slot, 0 to 78
``lc_status_valid``           out    1       one-cycle strobe: a status event
``lc_status_code``            out    4       event code
``lc_status_info``            out    16      event detail
``lc_msg_in_data``            in     32      side-link message from the primary
``lc_msg_in_valid``           in     1       message valid
``lc_msg_in_ready``           out    1       block accepts a message
``lc_msg_out_data``           out    32      side-link message to the primary
``lc_msg_out_valid``          out    1       message valid
``lc_msg_out_ready``          in     1       primary accepts a message
``dsp_data``                  out    32      frame stream word
``dsp_valid``                 out    1       word valid
``dsp_ready``                 in     1       DSP accepts a word
``dsp_first``                 out    1       word is a frame header
``dsp_last``                  out    1       word ends a frame
``reg_req``                   in     1       register request
``reg_we``                    in     1       1 write, 0 read
``reg_addr``                  in     8       word address
``reg_wdata``                 in     32      write data
``reg_ack``                   out    1       one-cycle strobe: request done
``reg_rdata``                 out    32      read data, valid with ``reg_ack``
``reg_irq``                   out    1       interrupt, level
``test_mode``                 in     1       test mode: resets straight from the ports
``scan_en``                   in     1       scan shift enable
``scan_in``                   in     8       scan chain inputs
``scan_out``                  out    8       scan chain outputs, 0 unless ``scan_en``
============================  =====  ======  ===========================================

A transfer on a valid/ready pair takes place at a rising edge of ``core_clk``
where both are high. A sender keeps valid and data unchanged until the transfer.

Every input is registered at the port, except ``dsp_ready`` and
``lc_msg_out_ready``. Each of these acts on its output register (``dsp_*`` or
``lc_msg_out_*``) in the cycle it arrives, because a ready delayed by a register
would repeat or lose a word. Their input budget is that of their interface.

Resets
------

``core_rst_n`` and ``rf_rst_n`` are asserted asynchronously and released
through two-stage synchronizers. The core reset acts on the core logic and the
sample FIFO, and the radio reset on the radio capture alone. With ``test_mode``
high the synchronizers are bypassed.

- While ``core_rst_n`` is low, ``reg_ack``, ``lc_msg_in_ready``,
  ``lc_msg_out_valid``, ``dsp_valid``, ``lc_hop_valid`` and
  ``lc_status_valid`` are low, and every register holds its reset value.
  The core reset clears both sides of the sample FIFO, so the radio side drops
  every sample.
- ``rf_rst_n`` alone only stops the radio capture. Samples already in the FIFO
  are still read by the core, and the core logic keeps running. The missing
  samples act as a lost signal, so a packet in reception fails its check.
- The capture stops at the third rising edge of ``rf_clk`` after ``rf_rst_n``
  falls and takes samples again from the fifth rising edge after it rises. The
  first sample written after a radio reset carries the gap flag, so it counts
  in ``SAMPLE_GAPS`` and sets the interrupt flag ``gap``.
- No sample is taken while ``rf_rst_n`` is low, also in the cycles after a core
  reset is released.
- A core reset clears a pending gap flag. After power-up ``SAMPLE_GAPS`` reads 1
  only when ``rf_rst_n`` is released after ``core_rst_n``.
- After a core reset is released, the first sample written to the FIFO is the
  first one that the core reads. No stale sample is read.
- After a core reset the status table is cleared, one row a cycle, and
  ``lc_msg_in_ready`` stays low until the last row is written. It rises at the
  67th rising edge of ``core_clk`` after the release at the port, so a message
  waiting then is taken at the 68th.
- A frame cut short on the DSP port by a core reset is not completed. The DSP
  recognizes the next frame by ``dsp_first`` and drops the partial one.
- The first access after release is taken: a register request raised in the
  first cycle after the synchronized reset ends is acknowledged normally.

Radio front end
---------------

A sample is taken at each rising edge of ``rf_clk`` where ``rf_valid`` is high.
At 8 Msps on a 32 MHz clock, ``rf_valid`` is high in one cycle of four. The
core takes one sample every 14 core cycles at most (8.43 Msps), so the FIFO's
eight entries absorb bursts, and a steady rate above 8.43 Msps overflows it. A
sample that finds the FIFO full is dropped, and the next sample written carries
a gap flag to the core. The core counts gaps in ``SAMPLE_GAPS`` and sets the
interrupt flag ``gap``.

Link controller
---------------

Slot start
~~~~~~~~~~

``lc_slot_start`` with ``lc_slot_kind`` and ``lc_slot_clk`` starts a slot:

- The hop unit computes the slot's channel from the link's address (``PHONE_ADDR``
  for a phone slot, ``RELAY_ADDR`` for a relay slot), the clock and the channel
  map, and strobes ``lc_hop_valid`` with the channel at most 64 cycles later.
  A strobe that comes while the previous channel is still being computed
  restarts the computation, and only the last one is answered.
- If ``CTRL.rx_en`` is set and no packet is being received, the receive path
  searches the access code of the slot's kind for ``SYNC_CFG.window`` symbol
  times of samples. If a packet is being received, the strobe does not affect
  reception, and ``SLOT_MISSED`` counts it. A strobe during a search restarts the
  search with the new kind and clock. ``CTRL.rx_en`` is read at the strobe, and
  clearing it ends no search or reception under way.
- A phone packet is received up to its type's maximum payload, whatever its
  LENGTH says, which ends within the slots that the type occupies. A relay
  packet is received up to the end of the phone payload that its relay header
  gives.
- A relay header gives the frame, the clock B of the phone copy that the
  primary accepted, the frame's SEQN and the tag P at which the primary
  accepted the frame before (Gjovik-SRX plan, Packet formats). The primary
  sends P equal to B's tag when it has not accepted that frame. The relay copy
  numbers the held phone copy whose tag is B, and the held copies with that
  SEQN whose tags lie between P and B.
- The slot's clock is sampled with the strobe. It gives the whitening seed and,
  for a phone slot, the copy's clock tag, CLK[17:2].

Status events
~~~~~~~~~~~~~

Each event is one cycle of ``lc_status_valid`` with a code and detail. Events
wait in an eight-entry queue and leave one a cycle. Merge start and merge
verdict events bypass the queue, so they reach the port exactly one cycle after
they are raised. An event that finds the queue full is dropped, counted in
``EVENTS_DROPPED`` and sets the interrupt flag ``evt_ovf``.

====  ===============  ==========================================================
code  name             detail (``lc_status_info``)
====  ===============  ==========================================================
0x1   ``PHONE_OK``     clock tag; phone copy passed its CRC
0x2   ``PHONE_FAIL``   clock tag; phone copy failed its CRC
0x3   ``RELAY_OK``     [7:0] frame; relayed copy passed the phone CRC
0x4   ``RELAY_FAIL``   [7:0] frame; relayed copy failed the phone CRC
0x5   ``HEADER_FAIL``  [0] kind, [1] relay header, [2] unsupported type; HEC,
                       relay header CRC or packet type failed, no payload kept
0x6   ``MERGE_START``  [7:0] frame; raised in the cycle of the first slot read
0x7   ``MERGE_PASS``   [7:0] frame; merged copy passed the CRC
0x8   ``MERGE_FAIL``   [7:0] frame; merged copy failed the CRC
0x9   ``STORE_FULL``   [0] kind; no free entry, or for a phone copy only the
                       last one while the delivery point is missing; copy
                       checked but not kept, also when the copy is a
                       duplicate or far ahead; the tracker rules still apply
0xA   ``REQUEST``      [7:0] frame, [11:8] attempt; a request was sent
0xB   ``DELIVERED``    [7:0] frame; last word of a frame taken by the DSP
0xC   ``LOST``         [7:0] frame; lost-frame marker taken by the DSP
0xD   ``DUPLICATE``    [7:0] frame, or clock tag for a phone copy; copy dropped
0xE   ``NO_SYNC``      [0] kind; search window ended without an access code
====  ===============  ==========================================================

Each packet whose access code was found gives exactly one of the packet events
(0x1 to 0x5, 0x9, 0xD), when its reception ends.

Side link
~~~~~~~~~

Messages are 32-bit words with the type in [31:28]. From the primary
(``lc_msg_in``):

====  ==========  =======================================================
type  name        fields
====  ==========  =======================================================
0x1   ``ANSWER``  [7:0] frame, [8] available (1 the frame will be
                  relayed again, 0 the primary holds no copy)
====  ==========  =======================================================

Other types are accepted and counted in ``MSG_ERRORS``. An ``ANSWER`` with
available 0 marks the frame lost when it is 0 to 63 frames ahead of the delivery
point and is neither good nor being merged; otherwise it changes nothing. An
``ANSWER`` with available 1 changes nothing, and the relayed copy is handled as
any other.
``lc_msg_in_ready`` is high whenever the two-entry input buffer has room, the
core is out of reset and the status table has been cleared after it.

To the primary (``lc_msg_out``):

====  ===========  =========================================
type  name         fields
====  ===========  =========================================
0x8   ``REQUEST``  [7:0] frame, [11:8] attempt (1 to 15)
====  ===========  =========================================

A message in and a message out in the same cycle are independent.

Audio DSP
---------

Frames leave in frame-number order, starting at ``FRAME_BASE``. Each frame
starts with a header word marked by ``dsp_first``, followed by the payload's
user bytes, four to a word, least significant byte first. Bytes past the
length in the last word are zero. ``dsp_last`` marks the last word, which is the
header itself for a lost frame or an empty payload.

A missing frame (Gjovik-SRX plan, Tracker rules) goes as a lost-frame marker
when ``DEADLINE`` ticks have passed, when an ``ANSWER`` says the primary holds no
copy, or at once when all eight entries hold copies and none of them is still
receiving or being merged. An entry whose frame is being streamed to the DSP
does not count as holding a copy. A held phone copy that passed delays that release
until a relay header has named the missing frame. A frame being merged is
never released before its verdict.

=======  ==================================================
bits     header word
=======  ==================================================
[7:0]    frame number
[17:8]   payload length in bytes, 0 to 1021
[30:18]  zero
[31]     lost: no payload follows
=======  ==================================================

The length is the phone copy's LENGTH for a frame from the phone copy, and the
L of the relay header for a frame from the relay copy or from a merge.

Register port
-------------

A request is taken at the first rising edge that samples ``reg_req`` high
while no request is in progress. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are
sampled at the same edge. ``reg_ack`` is high for one cycle, starting at the
fourth edge after the one that took the request, with read data on
``reg_rdata``. A write takes effect at the second edge after the take. The
requester lowers ``reg_req`` in the cycle after ``reg_ack``, unless it starts a
new request there with new fields. ``reg_req`` is ignored while a request is in
progress and during the ``reg_ack`` cycle, so back-to-back accesses take six
cycles each. ``reg_rdata`` is zero outside ``reg_ack``. An address with no
register reads zero and ignores writes, and still acknowledges.

Register map
~~~~~~~~~~~~

=======  ==================  ======  ======================================================
address  name                access  fields (reset value)
=======  ==================  ======  ======================================================
0x00     ``ID``              RO      0x4A535258
0x01     ``CTRL``            RW      [0] rx_en, [1] edr, [2] afh_en, [3] merge_en,
                                     [4] request_en (0x1F)
0x02     ``STATUS``          RO      [7:0] number of entries in use, [15:8] next frame
                                     to deliver, [16] receiving, [17] merging
0x03     ``IRQ_STATUS``      W1C     [0] lost, [1] store_full, [2] evt_ovf, [3] gap,
                                     [4] merge_fail (0)
0x04     ``IRQ_ENABLE``      RW      same bits (0)
0x08     ``SYNC_PHONE_LO``   RW      phone sync word, bits 31:0 (0)
0x09     ``SYNC_PHONE_HI``   RW      phone sync word, bits 63:32 (0)
0x0A     ``SYNC_RELAY_LO``   RW      relay sync word, bits 31:0 (0)
0x0B     ``SYNC_RELAY_HI``   RW      relay sync word, bits 63:32 (0)
0x0C     ``SYNC_CFG``        RW      [5:0] largest Hamming distance (6),
                                     [27:16] search window in symbols (1250)
0x10     ``PHONE_ADDR``      RW      [23:0] LAP, [31:24] UAP (0)
0x11     ``RELAY_ADDR``      RW      [23:0] LAP, [31:24] UAP (0)
0x12     ``AFH_MAP0``        RW      channel map bits 31:0 (all ones)
0x13     ``AFH_MAP1``        RW      channel map bits 63:32 (all ones)
0x14     ``AFH_MAP2``        RW      [14:0] channel map bits 78:64 (0x7FFF)
0x15     ``HOP_LAST``        RO      [6:0] last channel computed
0x18     ``TRK_CFG``         RW      [3:0] retry limit (3)
0x19     ``REQ_INTERVAL``    RW      [15:0] ticks between requests for one frame (144)
0x1A     ``DEADLINE``        RW      [15:0] ticks from missing to lost (2592)
0x1B     ``FRAME_BASE``      RW      [7:0] next frame to deliver (0); taken only with
                                     no entry in use
0x1C     ``RELAY_ACK``       RO      [15:0] acknowledgment state of the last relay header
0x20     ``PKT_OK``          RO      copies that passed their CRC
0x21     ``PKT_FAIL``        RO      copies that failed their CRC or header
0x22     ``MERGE_PASS``      RO      merges that passed
0x23     ``MERGE_FAIL``      RO      merges that failed
0x24     ``FRAMES_LOST``     RO      lost-frame markers sent
0x25     ``REQUESTS``        RO      requests sent
0x26     ``EVENTS_DROPPED``  RO      status events dropped
0x27     ``SAMPLE_GAPS``     RO      sample gaps seen
0x28     ``SLOT_MISSED``     RO      slot strobes ignored during reception
0x29     ``MSG_ERRORS``      RO      side-link messages of unknown type
=======  ==================  ======  ======================================================

Counters are 16 bits, saturate at 0xFFFF and clear on core reset. A tick is
1,024 core cycles (8.68 us). ``reg_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero.

The timers count ticks, so their time follows the core clock. The reset values
are those of the 118 MHz grade. On the 133 MHz grade a tick is 7.68 us, and
software writes the grade's values for the same times:

==================  =======================  =======================
register            118 MHz (8.474 ns)       133 MHz (7.5 ns)
==================  =======================  =======================
``REQ_INTERVAL``    144 ticks, 1.25 ms       163 ticks, 1.25 ms
                    (reset value)            (reset value: 1.11 ms)
``DEADLINE``        2,592 ticks, 22.5 ms     2,930 ticks, 22.50 ms
                    (reset value)            (reset value: 19.9 ms)
==================  =======================  =======================

Where requests meet
-------------------

- Status-table events on one frame number: packet verdicts, merge verdicts,
  side-link answers and delivery steps reach the status table through one
  fixed-priority arbiter (merge verdict, packet verdict, answer, delivery). An
  event whose frame number matches an update in flight waits until that update
  is written, so each sees the state that the one before it left. The outcome
  is that of the events applied one at a time in arbiter order.
- A slot written while another is merged: the write and the merge use different
  slots, because an entry being merged is never given to a new packet. The order
  is free.
- Frame buffer allocation: the lowest free entry is given to the next packet
  whose header passes. While the delivery point is missing, the last free entry
  is given only to a relay copy. A copy that finds no entry is checked, not
  kept, and raises ``STORE_FULL``.
- Frame store access: combiner writes, packet writes and DSP reads share each
  frame-store SRAM, in that priority. A merge always completes at its full rate;
  the DSP stream may pause.
- Register writes during traffic: slot settings (sync words, ``SYNC_CFG``,
  addresses, channel map, ``CTRL.edr``) are sampled at ``lc_slot_start`` and hold
  for that slot. Tracker settings act from the next cycle. A ``FRAME_BASE``
  write is taken only while no entry is in use, and is otherwise ignored.
- An interrupt flag set by an event in the same cycle as a write that clears
  it stays set.
- Side-link messages in and out in one cycle are independent.
- A ``REQUEST`` for a frame may still be sent until an ``ANSWER`` for it has
  reached the status table. Their order is free.
