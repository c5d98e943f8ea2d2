Gjovik-SRX plan
===============

Gjovik-SRX is the relay and sniff receiver of the secondary earbud. It follows
the phone's BR/EDR audio link, which the primary bud owns, from 8 Msps radio
samples to a stream of checked audio frames for the audio DSP. When both the
phone's copy of a payload and the primary's relayed copy fail their CRC, the
block adds the two copies soft bit by soft bit and checks the CRC again. Frames
that are still missing are requested from the primary over the side link.

The block is one flat level, ``gjovik_srx``, in IHP SG13G2, closed at 118 MHz
(8.474 ns) at the slow corner (1.08 V, 125 C). It holds 13 SRAM macros. The
ports and registers are in doc/interface.rst.

Data flow
---------

.. code-block:: text

   rf_i/q -> u_rx_cdc -> u_filter -> u_demod (phase, soft bits) -> u_packet -> u_slots (soft bits)
                                     |                              |          -> u_tracker frame store (hard bits)
                                     +-> u_sync (access code) ------+
   u_tracker -> u_combiner -> u_slots (two reads a cycle) -> u_combiner -> frame store, verdict
   u_tracker -> dsp_*, lc_msg_out_*;  lc_msg_in_* -> u_tracker
   lc_slot_* -> u_hop -> lc_hop_*;  reg_* -> u_regs -> register slices in each unit

Units
-----

==============  ==============================================================  =====================
instance        function                                                        memories
==============  ==============================================================  =====================
``u_clk_rst``   clock gates, reset synchronizers, test-mode bypass              none
``u_rx_cdc``    I/Q capture on ``rf_clk``, Gray-pointer FIFO of eight samples   none
``u_filter``    channel filter on I and Q, ``FILTER_TAPS`` taps, four           none
                shared multipliers
``u_demod``     CORDIC phase, symbol phase difference, soft bits                none
``u_sync``      access-code search in eight timing phases                       none
``u_packet``    header FEC, HEC, dewhitening, CRC-16, relay header, slot and    none
                frame-store writes
``u_slots``     eight slot banks, one write port, two read ports                8 x 512x64
``u_combiner``  merge pipeline                                                  none
``u_tracker``   entries, status table, requests, frame store, DSP stream        64x64, 4 x 512x32
``u_hop``       hop selection kernel and AFH remapping                          none
``u_regs``      register port, register bus, interrupt                          none
==============  ==============================================================  =====================

RTL conventions
---------------

- A one-bit signal per bank, lane or port is a packed vector
  (``logic [7:0] bank_men``), never a one-bit unpacked array
  (``logic bank_men [8]``). The sign-off command's RTL model stores element i
  of such an array as bit 7-i, so its registers would be compared with
  another element's (design review, finding L2; Tools, Notes, says how the
  front end reads them). Multi-bit unpacked arrays, such as ``bank_addr`` and
  ``bank_din``, are read with their indices and stay as they are.

Packet formats
--------------

All bits are listed in the order sent on air. Bytes are sent least significant
bit first. Checks are run over the bits in that order, and a CRC or HEC field is
sent most significant bit first, so that a check passes when its register is
zero after the last check bit.

A packet consists of:

============  ===========  ============================================================
symbols       modulation   content
============  ===========  ============================================================
-67 .. 0      GFSK         access code: preamble, 64-bit sync word (symbols -63 to 0), the
                           last sync bit at symbol 0
1 .. 4        GFSK         trailer, ignored
5 .. 58       GFSK         packet header, 18 bits, each sent three times (FEC 1/3)
59 .. 63      none         guard (EDR only), ignored
64 .. 74      DPSK         EDR sync sequence, ignored but for the phase of symbol 74
75 ..         DPSK         EDR payload, 2 bits a symbol (pi/4-DQPSK) or 3 (8DPSK)
59 ..         GFSK         basic-rate payload, 1 bit a symbol
============  ===========  ============================================================

Packet header (18 bits): LT_ADDR (3), TYPE (4), FLOW, ARQN, SEQN, HEC (8). The
18 bits are whitened before FEC. The HEC covers the first 10 bits. Its register
starts at the link's UAP, and its polynomial is x^8+x^7+x^5+x^2+x+1:
``fb = h[7] ^ bit; h = (h << 1) ^ (fb ? 8'hA7 : 0)``. The header passes when
``h`` is zero after all 18 bits.

The FEC is decided per bit: a header bit is 1 when the sum of its three soft bits
is greater than zero.

Supported types (TYPE field), with the largest LENGTH that each carries:

======  ==========  ==========  ==============  ====================
TYPE    edr = 1     edr = 0     payload         maximum user bytes
======  ==========  ==========  ==============  ====================
0100    2-DH1       (none)      DQPSK           54
1010    2-DH3       (none)      DQPSK           367
1110    2-DH5       (none)      DQPSK           679
1000    3-DH1       (none)      8DPSK           83
1011    3-DH3       DH3         8DPSK / GFSK    552 / 183
1111    3-DH5       DH5         8DPSK / GFSK    1021 / 339
======  ==========  ==========  ==============  ====================

Any other type raises ``HEADER_FAIL`` with the unsupported flag, and its payload is
not received.

Whitening uses the register ``w[6:0]`` with ``w[6] = 1`` and ``w[5:0] = CLK[6:1]``
of the slot's clock (Core Specification, Vol 2, Part B, 7.2), before the first
header bit. Each bit is XORed with ``w[6]``,
and the register then steps: ``w = {w[5], w[4], w[3] ^ w[6], w[2], w[1], w[0], w[6]}``.
The header and the payload use one continuous sequence.

Payload: a two-byte payload header (LLID 2 bits, FLOW, LENGTH 10 bits, 3 bits
zero), LENGTH user bytes, then a CRC-16. The CRC covers the payload header and
the user bytes. Its register starts at ``{8'h00, UAP}`` and its polynomial is
x^16+x^12+x^5+1: ``fb = c[15] ^ bit; c = (c << 1) ^ (fb ? 16'h1021 : 0)``. The
payload passes when ``c`` is zero after the 16 CRC bits.

A phone packet's payload is exactly that. A relay packet's payload is a two-byte
payload header with LENGTH = L + 16 (``LENGTH_R``), a twelve-byte relay header,
and the phone's payload of L user bytes as the phone sent it (its payload header,
user bytes and CRC), with no CRC of its own:

======  ===================================================================
byte    relay header
======  ===================================================================
0       frame number F
1..4    phone clock CLK[27:0] of the relayed copy (clock B), bits 31:28 zero
5..6    acknowledgment state of the primary
7..8    L, the relayed payload's LENGTH, in bits 9:0; the SEQN of F's phone
        packets in bit 10; bits 15:11 zero
9..10   clock tag CLK[17:2] at which the primary accepted the phone copy of
        frame F - 1 (tag P)
11      CRC-8 over bytes 0 to 10: x^8+x^2+x+1, register starts at 0xFF
======  ===================================================================

The clock, bytes 7..8 and P are sent least significant byte first. When the
primary has not accepted frame F - 1 (after its start, or when that frame
never reached it), it sends P equal to B's tag. It does the same when F - 1
was accepted more than 32,768 tags (41 s) before B, so that P and B can always
be compared modulo 2^16.

The payload header has no check of its own, so the length that ends a relay
copy's payload is the checked L of the relay header, and no payload is
received past its type's maximum.

The relay header's HEC and whitening use the relay link's UAP and clock. The
relayed phone payload's CRC uses the phone's UAP, as the phone sent it.

Receive path
------------

Samples move from ``rf_clk`` to ``core_clk`` through ``u_rx_cdc``. Each sample
reaches the filter with a gap flag (17 bits: I, Q, gap).

Filter. ``u_filter`` is a symmetric FIR of ``FILTER_TAPS`` taps on I and on Q,
with 12-bit signed coefficients from ``srx_filter_coef_pkg`` (a Hamming-windowed
low-pass of 0.9 MHz cutoff at 8 Msps, written by model/filter_coef.py). Samples
that share a coefficient are added first, so a sample needs ``FILTER_TAPS``
products, made on four shared multipliers, one sample every 14 core cycles at
most. The output is the sum shifted right by 9, saturated to 10 bits signed.

Phase. ``u_demod`` turns each filtered sample into its phase ``p[n]`` by CORDIC,
10 bits to the turn (1,024 units), and forms the symbol phase difference
``d[n] = p[n] - p[n-8]`` modulo 1,024, read as signed (-512 to 511). For a GFSK
symbol this is the phase turned in one symbol time. For a DPSK symbol it is the
differential phase.

Access code. ``u_sync`` takes the hard bit ``d[n] > 0`` of each sample into the
window of its timing phase, ``n mod 8`` counted from the start of the search. It
compares each new window of 64 bits with the sync word of the slot's kind (the
first bit on air at bit 0) and counts the differing bits. When a phase comes
within ``SYNC_CFG`` distance, the search looks at the next seven samples as well.
A phase is compared only once its window holds 64 bits taken in the search.
Of the phases within distance in those eight samples, the middle one is chosen
(first plus half the span, rounded down). The sample of the chosen phase that
held the last sync bit is symbol 0.

Soft bits. Each later symbol k is read at the sample eight times k after symbol
0. Soft bits are 4-bit two's complement, -7 to +7, positive for a one, and -8
is never made. ``sat(x)`` clamps to -7..+7; shifts are arithmetic.

- GFSK (header and basic-rate payload): ``sat(d >>> 4)``.
- pi/4-DQPSK, first bit: one when ``d < 0``; second bit: one when ``|d| > 256``.
- 8DPSK, with ``e = d + 64`` modulo 1,024 read as signed: first bit one when
  ``e < 0``; second bit one when ``|d - 448|`` modulo 1,024 read as signed is less
  than 256; third bit one when ``128 < |e| < 384``.
- A DPSK soft bit's magnitude is ``min(7, m >> s)``, where ``m`` is the distance of
  the phase from the nearest boundary of the bit's region, with ``s = 4`` for DQPSK
  and ``s = 3`` for 8DPSK; its sign is that of the decided bit. A phase on a
  boundary gives zero.

Packet. ``u_packet`` decides and dewhitens the header, checks its HEC and type,
and tells the demodulator the payload's modulation and length in bits. It
dewhitens the payload on the fly, takes the hard bits (one when the soft bit is
greater than zero) through the CRC, and for a relay packet checks the relay
header's CRC-8 first. Where a payload ends:

- A phone copy is received from its payload header up to its type's maximum,
  2 + maximum + 2 bytes, whatever LENGTH was decoded. A multi-slot packet
  holds its slots whatever its length, so this reception ends before the next
  packet. The CRC is checked after 2 + LENGTH + 2 bytes. A LENGTH above the
  type's maximum fails the copy and is cut to the maximum.
- A relay copy whose relay header passes ends after its relay header and
  2 + L + 2 bytes of phone payload, where L is taken from the relay header, not
  from ``LENGTH_R`` or the relayed payload header. A ``LENGTH_R`` that is not
  L + 16 fails the copy, which is stored normally. An L + 16 above the relay
  type's maximum fails the copy, marks it unfit for merging and is cut to that
  maximum.
- A relay copy whose relay header fails ends right after the relay header. It
  is not kept and names no frame.

It writes:

- the soft bits as received (still whitened) of the phone payload, from its
  payload header to the end of its reception, into the entry's slot, 16 soft
  bits a 64-bit word, soft bit ``k`` at word ``k / 16``, lanes ``[4j+3:4j]`` for
  ``j = k mod 16``;
  with the whitening register's value at the first of those bits (the seed);
- the dewhitened hard bits of the user bytes into the entry's frame buffer, four
  bytes a word, least significant byte first.

For a relay packet, these are the bits of the relayed phone payload, so both
copies of a frame hold the same bits under different whitening. A phone copy
writes soft bits up to its type's maximum and user bytes up to its LENGTH. A
3-DH5 phone copy runs past the slot's 8,192 soft bits (a phone part of 1,024
bytes), so only those are stored, and a phone copy whose LENGTH is above 1,020
is marked as unfit for merging. A relay copy carries at most 1,005 user bytes
(1,021 - 16 in 3-DH5), so its phone part always fits.

Entries and frame store
-----------------------

An entry is a slot (one 512x64 SRAM, 8,192 soft bits) and a frame buffer (256
words of the frame store) of the same index, 0 to 7. Buffers 2i and 2i+1 lie in
``u_frame`` i, at addresses 0 to 255 and 256 to 511. Each entry holds one copy.
The tracker gives the lowest free entry to the next packet whose header passes,
except that the last free entry is kept for a relay copy while the delivery
point is missing.

The deadline alone does not keep the store from filling behind a missing frame.
``DEADLINE`` at its reset value (2,592 ticks, 22.5 ms) is six 2-DH5 frame times
with one return slot, but with one-slot packets (two slots a frame, 1.25 ms) 18
frames arrive within it, against eight entries. A missing frame is therefore also
released as soon as every entry holds a copy (Tracker rules).

Each entry has a descriptor in registers: state (free, receiving, held, merging,
good), kind, clock tag CLK[17:2], SEQN, frame number and whether it is known,
CRC verdict, length, the type's maximum LENGTH, seed, and whether it is fit for
merging. The length is the decoded LENGTH of a phone copy, cut to the maximum,
and the L of a relay copy's relay header.

Tracker rules
-------------

These rules were checked in the protocol models before the tracker was written
(doc/models.rst gives the models, what they leave out and the cases that shaped
the rules).

Frame numbers are 8 bits. Seen from the delivery point H, a frame F is ahead
when (F - H) mod 256 is 0 to 63, far ahead when it is 64 to 191, and behind when
it is 192 to 255.

Phone copies are not numbered when they arrive. A relay copy whose relay header
passes names frame F, its clock B, F's SEQN s and the tag P of frame F - 1. It
binds every phone copy still waiting for its number that is a copy of F:

- the copy whose clock tag is B;
- every copy whose tag lies after P and before B, compared modulo 2^16, and
  whose packet header carried SEQN s.

The phone sends F only after the primary has accepted F - 1 at P, and it sends
the next frame only after the primary has accepted F at B. Between P and B it
therefore sends copies of F, which carry SEQN s, and repeats of F - 1 whose
acknowledgment it missed, which carry the other SEQN, so no copy of another
frame is bound. A copy is held for ``DEADLINE`` ticks at most (569 ms at the
register's largest value), far less than the 2^16 tags (82 s) over which the
comparison is exact. With P equal to B only the copy at B is bound.

Of the copies bound, one speaks for F: the copy at B if it passed, else the
earliest one that passed, else the copy at B. Every other copy bound is freed at
once. Then, for frame F:

- F is behind H, or already good, being merged, delivered or lost: the relay
  copy is a duplicate (``DUPLICATE``). It is dropped, and so are the phone
  copies that it binds.
- F is far ahead: the relay copy is dropped with the phone copies that it binds
  and raises ``DUPLICATE``. F counts as named, and H is released at once, frame
  after frame, until H = F: a good frame is delivered, a frame being merged
  waits for its verdict, and every other one is released as lost.
- The phone copy that speaks for F passed: F is good from it, and the relay
  entry is freed.
- Else the relay copy passed: F is good from the relay copy, and any phone copy
  is freed.
- Else both failed, the phone copy is the one at B (the relay copy carries the
  bits received at B), both are fit for merging, the relay copy's L is not above
  the phone copy type's maximum and ``CTRL.merge_en`` is set: F is merged over
  L, for both copies. The merge writes the decided user bytes into the phone
  copy's buffer and L into its descriptor. If it passes, F is good from the
  phone entry with length L. If it fails, both entries are freed and F is
  missing.
- Else F is missing, and the relay entry and the phone copy are freed.

A relay copy that found no free entry (``STORE_FULL``) still applies these rules,
as a copy that failed and cannot be merged: it binds its phone copies, which make
F good if one of them passed, and it names F.

The tracker checks the eight entries against B, P and s one a cycle after the
relay copy's verdict, so the verdict enters the status table about ten cycles
after the packet ends.

A phone copy with the same SEQN as the previous phone copy whose header passed,
when that one passed, is a retransmission: it is checked, not kept, and raises
``DUPLICATE``. SEQN alone never numbers a copy, because after a fade one bit
cannot tell frame n from frame n + 2. A phone copy that no relay header names
within ``DEADLINE`` ticks is freed.

Delivery. H starts at ``FRAME_BASE``. When H is good, its header word and user
bytes go to the DSP, and the entry is freed. Delivery of H, as data or as a
lost-frame marker, writes H's row as delivered and moves H on. H moves on when
the frame's header word is first offered to the DSP, and the entry is freed
when its last word is taken, which sets when the next frame becomes missing and
is requested. H is missing when
a relay header has named H or a later frame and H is neither good, being merged
nor lost; frames after the last one named wait until a later frame is named.
While H is missing and ``CTRL.request_en`` is set, a ``REQUEST`` for H is sent at
once and then every ``REQ_INTERVAL`` ticks, up to ``TRK_CFG.retry`` attempts. H
is released as a lost-frame marker when ``DEADLINE`` ticks have passed since it
became missing, when an ``ANSWER`` says that the primary holds no copy, or when
every entry holds a copy (below). H is not released while it is being merged;
if that merge fails and the deadline has passed, H is released at once. Whether
a frame released in the step that makes it missing gets one ``REQUEST``
(attempt 1) first is free.

Store held behind a missing H. While H is missing, the last free entry is kept
for a relay copy, which may be the requested copy of H: a phone copy whose header
passes while only one entry is free is checked, not kept, and raises
``STORE_FULL``, as with a full store. A relay copy takes that entry as usual.
When H is missing and every entry holds a copy, only delivery can free one, so H
is released at once as a lost-frame marker, as at its deadline, and the frames
held behind it are delivered. If the next H is missing as well and still no entry
is free, it goes the same way.

Every entry holds a copy when none is free, receiving or being merged. An entry
whose frame is being streamed to the DSP does not count as holding a copy. A phone
copy waiting for its number counts as held, because only a relay header or its
own age frees it. If one of those copies passed, it may be H's own, and the
release waits until a relay header has named H since H was reached. The
requested copy of H binds such a copy even with no free entry, which makes H
good. If H is still missing after that header, no copy it could bind was H's,
and H is released at once. The deadline still ends the wait if no copy of H
comes. An entry still receiving holds the release back until its verdict,
because that copy may be H's own, and so does a merge, whose verdict frees at
least the relay entry. A frame being merged is not missing, so the release never
cuts a merge short. The marker waits for the DSP port as any delivery does. A
relay copy of H that comes after the release is behind H, and is dropped as a
duplicate with the phone copies that it binds.

The reservation has a cost. A phone copy of a later frame that passes while
only the kept entry is free is not stored, so if its relay copy fails as well
the frame is requested, and lost if no relayed copy passes. Lending the entry to
such a copy would take it from the requested copy of H, so the rule stays.

An ``ANSWER`` with available 0 marks F lost when F is ahead of H and neither good
nor being merged; otherwise it changes nothing. ``FRAME_BASE`` is taken only
while no entry is in use (``STATUS[7:0]`` zero); a write sets H and clears the
status table. After a core reset the tracker clears the 64 rows of the status
table, one a cycle, before it takes the first event, because the SRAM keeps its
contents through a reset. ``lc_msg_in_ready`` stays low meanwhile.

Status table. The 64x64 SRAM holds, for frame numbers F mod 64: the frame number,
state (empty, merging, good, lost, delivered), the entry that holds it, and the
copies seen. Every event that reads or changes a frame's state passes one
fixed-priority arbiter and one read-modify-write pipeline:

=====  ==========================================
cycle  step
=====  ==========================================
0      arbiter grants an event, SRAM read issued
1      SRAM read
2      read data captured beside the macro
3      new state computed
4      SRAM write
=====  ==========================================

An event whose row (F mod 64) matches an event in cycles 1 to 4 stalls until
that write is done. No event is granted while another is in cycle 3, because its
write and the new read would enter the SRAM's input register at the same edge.
Every granted event writes its row back, changed or not. There is no bypass.

Merge pipeline
--------------

A merge reads both slots at the same word address, one word a cycle, from word
0 to word ``ceil(8 (L + 4) / 16) - 1``, with L from the relay header: 342 reads
for L = 679.

=====  ======================================================================
cycle  step
=====  ======================================================================
0      both slot SRAMs read; ``MERGE_START`` raised at the first read
1      read data captured beside each bank
2      8:1 selection of each read port, carried to the combiner
3      16-bit dewhitening of each copy with its own seed, 16 lane sums,
       decisions
4      CRC register updated with 16 or 8 bits
5      verdict register; ``MERGE_PASS`` or ``MERGE_FAIL`` raised
=====  ======================================================================

Dewhitening negates a soft bit whose whitening bit is one. The sum of two copies
is 5 bits, and the bit is one when the sum is positive. A zero sum takes the phone
copy's bit (one when its dewhitened soft bit is positive). The first decided word
is the payload header and is not written. Decided user bytes go to the phone
entry's buffer, two bytes a cycle. The verdict comes 6 cycles after the last read,
so ``merge_cycles`` for L = 679 is 341 + 6 = 347 at most. The merge checks the
CRC under the phone UAP sampled at the phone copy's slot.

Hop selection
-------------

``u_hop`` computes the channel of a connection-state slot with the basic hop
selection kernel and the adaptive remapping of the Bluetooth Core Specification
(Vol 2, Part B, 2.6), for 79 channels, from the address A[27:0] = {UAP[3:0], LAP}
and the slot's clock. The PERM5 butterfly's control word has P8 to P0 from D8
to D0 and P13 to P9 from C4 to C0 XOR Y1, and its stages run from P13 to P0.
With ``CTRL.afh_en`` clear, or when the kernel's channel is used, that channel
is given. Otherwise F' = 16 CLK[27:7] mod N replaces F, with N the number of
used channels, and the sum modulo N is an index into the used channels in the
order of the basic register bank (even channels ascending, then odd). With
``CTRL.afh_en`` set a slot with CLK1 = 1 takes the channel of the slot before it
(the same channel mechanism), so the kernel runs with Y1 = Y2 = 0. The
specification asks for at least 20 used channels. With fewer the same rule
applies, and with none the kernel's channel is given. The
unit answers 53 cycles after the strobe, working a few bits a cycle.

Clocks, resets and test
-----------------------

=============  =========  ==============  ===============  =========================================
clock          source     period (func)   period (shift)   sinks
=============  =========  ==============  ===============  =========================================
``core_clk``   west pin   8.474 ns        40 ns            all but the radio capture, all 13 SRAMs
``rf_clk``     notch pin  31.25 ns        40 ns            I/Q capture and FIFO write side
=============  =========  ==============  ===============  =========================================

The two clocks are asynchronous. The crossings are the sample FIFO (Gray pointers
through two-stage synchronizers, data qualified by them) and the reset
synchronizers. Each crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one core period, with
``set_false_path -hold``.

The core reset is released through one synchronizer on each clock: on
``core_clk`` for the core logic and the FIFO's read side, and on ``rf_clk`` for
the FIFO's write side, its read-pointer synchronizer and the capture registers.
Both sides of the FIFO are cleared together, so no pointer jumps while the other
side runs. The radio reset clears only a synchronizer of its own on ``rf_clk``.
Because its assertion is not aligned with the clock, its output passes two more
``rf_clk`` flops, and the result clears the capture synchronously and sets the
FIFO's drop flag. No ``core_clk`` flop sees ``rf_rst_n``, and samples already
written are still read.

The synchronized core reset drives 6,482 reset pins across the die. The layout
builds its buffer tree before the placement repair, eight loads a buffer, split
at the median of the longer side, and keeps the repair off it, because the
repair's own buffering ran in chains that missed recovery at placement. Its
recovery checks then hold 3.6 ns at placement and 4.5 ns at sign-off (run 15).

Clock gating
~~~~~~~~~~~~

A register that is clocked draws about 4.7 uW at its clock pin whether or not
its value changes, and most registers hold their value in most cycles. Release
1.1 drew 41.4 mW in the workload, 26.5 mW of it in registers and 12.2 mW in the
clock tree (run 14). Every bank that holds in most cycles therefore sits
behind a clock gate (``sg13g2_slgcp_1`` behind ``srx_clock_gate``). A gate's
enable is the OR of its bank's load conditions, so it is true in every cycle
that can change one of the bank's registers and a closed gate only stops
registers that would have held. A register that is written in every cycle,
such as an SRAM enable (``men <= hit``), is covered by its own set bits
(``hit | men``), so the cycle that returns it to 0 is clocked too. No
register takes a value where it held before, so the function is release 1.1's
at every register and port, and ``make equiv-netlist`` proves the RTL against
release 1.1's synthesized netlist.

The rules:

- Banks of one unit whose enables are rare share a gate. Each gated clock
  slows the register-level simulation, which the sign-off checks repeat many
  times: the bench's ``workload`` run took 4.9 s with release 1.1's 11 gates,
  12.9 s with one gate a bank (99) and 6.2 s with the 34 gates kept, for
  6,154 registers (single runs, with other jobs on the machine).
- ``scan_en`` drives every gate's test enable, so shift clocks every register.
- The wrapper holds the gate open while the reset is asserted. A simulation
  whose reset is low from the first instant sees no edge of it, and the
  registers behind a closed gate would then keep their start values. The
  receive, combiner, hop and slot capture gates, which release 1.1 had
  already, stay closed in reset as they were, because the equivalence
  checker found no proof against release 1.1 with those changed too.
- Enables are ORs of registers and short decodes, because a gate's clock
  arrives ahead of its registers' by the tree below it.

=====================  =====================================  ==================================  =========  =====
unit                   gate                                   enable                              registers  duty
=====================  =====================================  ==================================  =========  =====
clock and reset        ``u_rx_gate``                          slot searched or received           294        99.4%
clock and reset        ``u_comb_gate``                        merge running                       148        0.04%
clock and reset        ``u_hop_gate``                         hop kernel running                  168        0.05%
filter                 ``u_line_gate``                        sample taken                        608        6.7%
demodulator            ``u_sample_gate``                      phase, delta or symbol written      154        14%
access-code search     ``u_window_gate``                      hard bit from the demodulator       505        6.7%
access-code search     ``u_search_gate``                      window, half count or state step    79         27%
access-code search     ``u_slice_gate``                       register write or read, slot start  311        0.01%
packet                 ``u_decode_gate``                      header, symbol, bit or word step    364        2.5%
slot store             ``u_pair_gate`` (4)                    access to either bank of a pair     150 each   0.16%
slot store             ``u_capture_gate`` (8)                 read in the cycle before            64 each    0.04%
slot store             ``u_read_data_gate``                   port read data valid                128        0.04%
hop selection          ``u_control_gate``                     slot start, register access         212        0.06%
host registers         ``u_register_gate``                    register write or read              106        0.01%
tracker entries        ``u_descriptor_gate``                  verdict kept or merge length        496        0.00%
tracker table          ``u_table_gate``                       table event, scan or clear          291        0.03%
tracker events         ``u_queue_gate``                       event raised or queued              292        0.01%
tracker DSP port       ``u_stream_gate``                      frame streamed                      231        0.03%
tracker registers      ``u_register_gate``                    write, read or counted event        220        0.01%
frame store            ``u_macro_gate``                       frame SRAM access                   172        0.1%
frame store            ``u_capture_gate``                     frame SRAM read data                128        0.02%
missing-frame timers   ``u_timer_gate``                       tick or frame missing               37         26%
side link              ``u_link_gate``                        message in or request out           59         0.00%
merge port             ``u_command_gate``                     merge command                       39         0.00%
=====================  =====================================  ==================================  =========  =====

The duty is the share of core clock edges that pass the gate in the workload
(sign-off power check, run 15). The receive path's gate is open in nearly
every cycle of the workload, which receives throughout. Left on the free or
receive clock are the filter's multiply-accumulate pipeline (busy in 10 of 15
cycles), the phase iteration (12 of 15), valid pipelines, the free-running
tick and sweep counters, and the sample FIFO on ``rf_clk``.

Power by unit in the workload at the typical corner, in mW, from the sign-off
power check (``make power-report``). Cells that synthesis or the layout named,
such as the clock tree, buffers and logic, carry no unit.

=======================  ============  ============
group                    run 14 (1.1)  run 15
=======================  ============  ============
registers: tracker       10.26         1.01
registers: filter        3.92          1.77
registers: sync          3.90          0.34
registers: slot store    3.56          0.16
registers: packet        1.57          0.09
registers: hop           1.06          0.01
registers: demodulator   1.05          0.54
registers: host regs     0.81          0.28
registers: sample FIFO   0.34          0.34
registers: others        0.02          0.02
clock tree               12.13         3.59
clock gates              0.03          0.07
logic                    1.86          1.69
SRAMs                    0.91          0.91
total                    41.43         10.82
=======================  ============  ============

Full scan uses about eight chains, each in one clock domain, with the ``rf_clk``
flops on a chain of their own, ordered by placement after the first global
placement. ``test_mode`` bypasses the reset synchronizers. In ``func``,
``scan_en`` and ``test_mode`` are 0 by case analysis, and each ``scan_out`` is
gated by ``scan_en`` and so constant. Each SRAM wrapper holds ``A_MEN`` low while
``scan_en`` is high, so shift makes no memory access.

Timing budgets
--------------

A core cycle is 8.474 ns, less 0.25 ns of setup uncertainty and a 5% derate on
every cell and net. Two paths bind:

- SRAM read. The 512-word macros' clock-to-output is 6.4 to 6.7 ns at the slow
  corner. Their clock pins are reached at least a nanosecond before the
  registers (SRAM clock, below), so with the 5% derate and the uncertainty about
  2 ns remain for the wire and setup of the capture register. Every read data
  bus is still registered in the macro's own pin channel, and the selection
  among the slot banks is made in the next cycle.
- SRAM inputs. Address and data hold times are 0.85 ns and 1.05 ns at the slow
  corner. Every macro input is launched from a register in the same pin
  channel, and the SRAM clock pins are reached ahead of those registers by more
  than the hold time less the register's clock-to-output, so these pins need no
  delay cells.

SRAM clock
~~~~~~~~~~

The hold need at an SRAM input is its hold time, plus the 40 ps hold
uncertainty and the flow's 0.1 ns hold margin, less the launching register's
clock-to-output (0.36 ns for ``sg13g2_sdfrbpq_1`` at the slow corner). The 5%
early and late derates take about 0.2 ns more off a clock path of 2 ns. The SRAM
clock pins must therefore lead the registers by

    1.05 + 0.04 + 0.10 - 0.36 + 0.2 = 1.03 ns (data), 0.83 ns (address).

The write side pays the lead. From its register to the SRAM pin a path has a
clock-to-output, a wire of less than 100 um and a setup time of at most 0.97 ns
(``A_MEN``), about 1.5 ns of the 8.2 ns period, so a lead of up to 6 ns would
still meet setup. The read side gains the lead. At the fast corner the lead
shrinks with the cell delays, and so do the hold times (at most 0.48 ns for
data and 0.64 ns for address, at the slowest input edge of the tables).

The clock tree balances the registers alone. The SRAM clock pins are taken off
the clock net before it is built and get a branch of their own from the clock
port: a root buffer beside the pin, runs with a repeater every 500 um (east
along the corridor and down the combiner channel for the slot block, north along
the west band for the frame store and status table), a junction buffer between
two pin channels at one height, and a leaf buffer for the two clock pins that
face each other across a channel. The branch's leaves are placed where the
plan puts them, not by the tree builder, so the lead does not depend on the
tree's depth.

Port budgets count from the mean clock arrival at the port registers: 3.8 ns on
the link-controller port, 4.2 ns on the DSP port and 4.7 ns on the register
port, input and output. The radio inputs are timed against ``rf_clk`` at its
pin with 12 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs carry 25 fF.

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must be within about 5% of the period (WNS no worse than -0.42 ns)
before routing starts.

133 MHz grade
~~~~~~~~~~~~~

The 133 MHz grade, ``gjovik_srx_133``, runs the same RTL with a 7.5 ns core
clock at the slow corner. It has a layout of its own on the base's outline,
pins and power grid, and it carries the production stepping's margins from
the start: 60 ps of hold uncertainty and a 0.8 ns core-net transition limit.
One variable, ``core_period`` (``gjovik_srx_grade.sdc``), clocks ``core_clk``
in ``func`` and bounds every crossing and asynchronous input in both modes, so
the grade's bounds are 7.5 ns in scan shift as well. Its constraints,
``gjovik_srx_133_func.sdc`` and ``gjovik_srx_133_shift.sdc``, set it to 7.5 ns,
read the mode's file and then the production stepping's values.

With 0.25 ns of setup uncertainty and the 5% derate, 7.5 ns leaves about
0.9 ns less than the base grade on every register-to-register path:

========================  ======================  ======================
budget                    118 MHz (8.474 ns)      133 MHz (7.5 ns)
========================  ======================  ======================
register to register      about 7.8 ns            about 6.9 ns
SRAM read, wire and       about 2 ns              about 1 ns
capture after the macro
SRAM write (about 1.5 ns  8.2 ns                  7.25 ns
used)
link-controller port      3.8 ns, 4.42 ns left    3.8 ns, 3.45 ns left
DSP port                  4.2 ns, 4.02 ns left    4.2 ns, 3.05 ns left
register port             4.7 ns, 3.52 ns left    4.7 ns, 2.55 ns left
crossings, asynchronous   8.474 ns                7.5 ns, both modes
inputs
placed WNS before         -0.42 ns                -0.375 ns
routing, at least
========================  ======================  ======================

A port's row gives its budget outside the block and what the period leaves
inside it, less the uncertainty and before the derate.

The SRAM read path gains from the SRAM clock branch's lead (SRAM clock), which
the clock stage builds. Placement times ideal clocks, so the grade's placement
times the SRAM clock pins 1 ns early, the lead that this plan asks for.
``dsp_ready`` has no port register and also feeds the enable of the DSP
stream's clock gate, whose clock arrives ahead of the port registers; the
layout records that endpoint's slack by name.

After the post-route slew repair the grade repairs setup and hold once more on
the extracted wires, aiming at 0.3 ns of setup slack by the flow's timer.
Sign-off's slow corner reads wires with 12% more capacitance than the flow's
extraction, which made the grade's late paths 0.23 to 0.25 ns slower there
(run 22). The base grade leaves that round out, since its sign-off setup slack
is above 0.5 ns.

Counts in cycles are the base grade's: the merge verdict 6 cycles after the
last slot read (``merge_cycles`` at most 347), the one-cycle CRC and
dewhitening updates, and 14 cycles a sample against 16.7 available at
7.5 ns. Times counted in cycles shrink. A tracker tick of 1,024 core cycles
is 7.68 us at 7.5 ns, so the reset values of ``DEADLINE`` (2,592) and
``REQ_INTERVAL`` (144) give 19.9 ms and 1.11 ms. The grade is run with 2,930
and 163 ticks (22.50 ms and 1.25 ms), as the interface and integration notes
state. Power scales with the clock to about 12 mW, against the 25 mW goal.

Floorplan
---------

Sizes
~~~~~

The first sizes come from the planned cell area and the macros:

==============================  ================================================
item                            value
==============================  ================================================
standard cells (planned)        5,000 scan flops x 63.5 um2 + 26,000 x 11.5 um2
                                = 0.62 mm2
slot banks                      8 x 784.48 x 191.34 um = 1.201 mm2
frame store                     4 x 416.64 x 191.34 um = 0.319 mm2
status table                    784.48 x 64.36 um = 0.050 mm2
macros                          1.570 mm2
core at 54% utilization         (0.62 + 1.57) / 0.54 = 4.06 mm2
==============================  ================================================

The core is an L: a W x H rectangle with W = 1.5 H, less a north-east notch of
0.35 W x 0.4 H that holds the radio front end. Its area is 0.86 W H = 1.29 H^2,
so H = sqrt(4.06 / 1.29) = 1.77 mm and W = 2.66 mm, and the notch is
0.93 x 0.71 mm. West of the notch the core is 0.65 W = 1.73 mm wide, and below
it 0.6 H = 1.06 mm tall.

At RTL freeze the outline was recomputed from the frozen netlist: 624,693 um2
of standard cells after synthesis and the scan flop swap, and 1,570,188 um2 of
macros, at 54%, give a core of 4.068 mm2. The outline is fixed from then on:

==================  ==============================================================
item                value
==================  ==============================================================
core                2,662.56 x 1,776.60 um bounding box, notch 931.68 x 710.64 um,
                    4.068 mm2
die                 core plus 9.60 um (x) and 7.56 um (y) on each side:
                    2,681.76 x 1,791.72 um bounding box, 4.143 mm2
die polygon (um)    (0, 0) (2681.76, 0) (2681.76, 1081.08) (1750.08, 1081.08)
                    (1750.08, 1791.72) (0, 1791.72)
==================  ==============================================================

Die and core are given to the layout as these polygons; no notch blockage is
needed.

Regions
~~~~~~~

===============================  ==================================================
region                           contents
===============================  ==================================================
south band, west                 slot block against the south and west core edges
south band, east (below notch)   ``u_rx_cdc``, ``u_filter``, ``u_sync``,
                                 ``u_demod`` at the notch's inner corner;
                                 ``u_packet`` between them and the slot block
north-west                       frame store and status table, pins facing the
                                 tracker's rows; ``u_tracker``, ``u_regs``,
                                 ``u_hop`` near the west-edge pins
corridor above the slot block    the one way between south-east and north-west,
                                 kept free of logic
combiner channel                 lower read selection above the lower junction,
                                 upper read selection and read port registers
                                 up to the top of the upper junction, combiner
                                 above it
west edge                        link-controller, register, clock, reset and test pins
south edge                       DSP pins below the slot block's central channel
notch inner edges                radio pins
===============================  ==================================================

The slot block is two columns of four 512x64 banks. Each column holds two facing
pairs: the lower bank is mirrored (MX) and the upper one is not (R0), so their pin
edges face an 80 um pin channel. The pairs of a column sit back to back, where no
pins are, 10 um apart. The columns are 160 um apart, and the combiner channel
between them is where all four pin channels meet: at a lower and an upper
junction.

- Width: 2 x 784.48 + 160 = 1,729 um, the whole width west of the notch. The
  channel was 120 um wide until run 10; every signal that leaves a pin channel
  turns in it, and its vertical tracks were the floorplan's bottleneck (Slot
  block junction, below).
- Height: 2 x (2 x 191.34 + 80) + 10 = 935 um, against 1,064 um below the notch.
- The block's north-east corner is then 1.8 um west of the notch's west edge
  line and 126 um below its south edge, 126 um from the notch's inner corner,
  which keeps the 100 um keep-out.
- The corridor between the slot block and the north-west macros is about 100 um
  tall.

The frame store is two facing pairs of 512x32 banks (each pair 416.64 um wide and
463 um tall with its 80 um pin channel) side by side in the north-west, with the
64x64 status table beside them, pins down toward the tracker's rows.

Floorplan rules:

- Macros are placed R0 or MX only, on the placement grid, pin edges facing their
  logic.
- Facing pin edges are at least 80 um apart; back-to-back edges close to a halo.
- No macro lies within 100 um of the notch's inner edges.
- Signals use Metal1 to Metal5. Over macros only Metal5 is free, and it carries
  power straps, so no signal crosses a macro vertically.

Corridor wires
~~~~~~~~~~~~~~

The wires that must cross the corridor are counted from the unit ports:

=============================================  =======
group                                          wires
=============================================  =======
register bus to ``u_sync`` and its read data   74
slot strobe, kind and clock to ``u_sync``      30
UAPs and control bits to the receive path      18
entry offer and claim                          5
frame-store writes from ``u_packet``           45
packet verdict record                          103
receive status and kind                        4
merge command, writes and verdict (combiner)   112
total                                          391
=============================================  =======

The corridor's horizontal tracks are on Metal3 and Metal5 at a 0.42 um pitch,
238 a layer over 100 um, of which Metal5 loses part to straps. About 375 of some
430 free tracks are needed, so the corridor is kept free of other long wires and
its congestion is read at the first global route.

Slot block junction
~~~~~~~~~~~~~~~~~~~

Every signal of a slot bank leaves its pin channel through the combiner
channel, and there the first layouts ran out of vertical tracks. Run 08's
global route ended 602 tracks over at the upper junction, and its upper-left
pin channel held 1,968 cells, 394 of them hold buffers and 189 slew buffers.
The congestion maps and paths of runs 10 to 12 (their records in runs/)
gave four causes, each taken out at its source:

- Hold into the SRAMs. With the SRAM clock pins balanced with the registers,
  each of the 850 SRAM inputs needed up to 1 ns of delay cells, placed in the
  pin channels. The SRAM clock branch (SRAM clock, above) leads the registers
  instead, and the pin channels keep almost no hold buffer.
- The read selection. All 512 capture bits climbed to one selection above the
  upper junction. The lower banks are now selected beside the lower junction on
  kept wires of the RTL, so 128 bits cross the middle of the channel, and the
  upper selection with the read port registers sits just below and in the
  upper junction.
- Trees across a bank. The design repair clusters loads by distance, so its
  reset, scan-enable and write-data trees joined cells of a lower and an upper
  pin channel across a bank, whose top has no vertical track, and rooted whole
  trees in a channel. Before the repair, each net that reaches cells of a pin
  channel and other places gets a buffer for each such channel and one at the
  junction between the two channels of a row.
- Port buffers. Added after global placement, they were legalized hundreds of
  microns from their pins, into the slot pin channels. Soft blockages keep a
  15 um band along the west pins and above the DSP pins for them.

The channel is also 160 um wide instead of 120 um, as wide as the core west of
the notch allows, and the combiner stays in it, above the upper junction, and
out of the corridor.

Area use
~~~~~~~~

The south-east corner below the receive path and the rows east of the frame
store stay nearly empty. Nothing that could move there needs to: the receive
path sits at the notch's inner corner beside the radio pins and talks only to
``u_packet``, the control logic sits beside the frame store and the west pins,
and the combiner in its channel. Logic moved into either area would add wires
to the corridor, which is the floorplan's one way between south-east and
north-west, and lengthen the paths it carries. With the combiner in its
channel, the routed corridor holds 359 cells in run 13 against 1,586 with run 09's
flow: buffers of the clock tree, the repairs and the ports, and the reset
synchronizers.

Power grid
~~~~~~~~~~

Metal1 follow-pin rails feed the rows. Metal5 horizontal straps and TopMetal1
vertical straps form the mesh, and the block's supply pins are on TopMetal1. Each
SRAM's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 and
are joined by Metal5 straps of a macro grid.

The grid as built: TopMetal1 straps 3.0 um wide at a 60 um pitch carry the
block pins; Metal5 straps 2.0 um wide at a 60.48 um pitch run halfway between
rails, because a Metal5 shape over a rail blocks the rail's via stack to
TopMetal1; each SRAM has Metal5 straps 2.0 um wide at a 20 um pitch over its
Metal4 supply pins, joined to TopMetal1.

The straps were sized from the larger of the workload's power and the scan
shift power, when the workload drew 41.4 mW at the typical corner (run 13),
35 mA a rail at 1.2 V, and the grid is kept as built. With clock gating the
workload draws 10.8 mW (run 15). Scan shift, which was not simulated for power,
opens every gate but clocks at 25 MHz instead of 118 MHz with no SRAM access:
the registers and tree of release 1.1 scaled to 25 MHz draw about 8.2 mW, and
even with every flop toggling each shift cycle (6,428 flops, about 20 fJ each)
the data power is about 1.6 mW. Both stay well under the 41.4 mW that set the
straps. A core-wide current of 35 mA spread over 44 TopMetal1 straps a net
(2.66 mm / 60 um) is under 1 mA a strap, and the drop is judged by the
sign-off command's static analysis against the 3% limit.

Hold buffers
~~~~~~~~~~~~

The limit is 10% of the standard-cell area (about 62,000 um2 at the planned
size). With the SRAM clock pins balanced with the registers, about 850 macro
input pins needed hold delay after the tree (address and data hold of 0.85 and
1.05 ns at the slow corner): at one or two delay cells a pin of about 15 um2,
13,000 to 26,000 um2, and run 09 had 28,294 um2. With the SRAM clock branch
these pins need none, and what is left pads register-to-register paths to the
flow's 0.1 ns margin: 5,674 um2 (0.76%) in run 13, and 9,798 um2 (1.34%) in
run 15, with the clock gates and the reset tree.

ECO revision
------------

The production stepping raises the hold uncertainty from 40 to 60 ps and
lowers the core-net transition limit from 1.2 to 0.8 ns, in both modes. The
change is electrical: RTL, bench and test inputs are those of the base
revision, so no patch is kept in ``eco/``. Its constraints,
``gjovik_srx_eco_func.sdc`` and ``gjovik_srx_eco_shift.sdc``, read the base
mode's file and then ``gjovik_srx_eco_stepping.sdc`` with the two new values.

The revision is a script (``flow/gjovik_srx/eco.tcl``, ``make eco``) on the
base revision's routed database, and it must stay equivalent to the base RTL
(``make equiv-eco``). The clock tree, macros, pins and power grid are kept:

- every clock net and every cell with a pin on one (clock buffers, inverters,
  gates, registers and SRAMs) is set dont_touch;
- the base's hold delay cells are set dont_touch too, because the slew repair
  would otherwise swap them for buffers and undo their delay;
- cells that a round leaves unchanged are locked while the new and resized
  cells are legalized, so no other cell moves.

Each round repairs slew, load and hold on the extracted wires, legalizes,
routes the changed nets and extracts again. A further round follows while a
pin is over 0.8 ns, a load over its limit or hold negative, up to three.

Change count
~~~~~~~~~~~~

Every standard cell of the base routed database but fill, tap and decap cells
is recorded by name, with its master, place and orientation. After the ECO a
cell counts once, as added (a new name), removed (a name gone), resized (another
master) or moved (same master, another place or orientation). Their sum may
be at most 5% of the recorded cells, rounded down. The script checks it after
each round's legalization and again after fill, and stops with an error
above it.

Margins
~~~~~~~

================  ===============  ==================================================
repair            aim              reason
================  ===============  ==================================================
slew              0.56 ns (30%     sign-off extracts the wires on its own and has
                  below 0.8 ns)    read up to 30% more slew than the flow; on nets
                                   over 800 um up to three times as much, so the base
                                   flow gives those repeaters (run 10's record)
load              10% below the    as in the base flow
                  cells' limits
hold              +0.05 ns         sign-off read hold within 10 ps of the flow in
                                   run 09 (+0.092 ns against the flow's 0.1 ns), and
                                   only ends below the aim are repaired
setup             none of its own  the ECO only adds and sizes cells off the clock
                                   tree; its summary gives setup in every mode and
                                   corner before and after, and sign-off judges it
================  ===============  ==================================================

On the base layout of run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` on run 15's base layout (commit a30fe32) needed two rounds. The
flow's own figures (``build/eco/summary.txt``):

==============================  ==========  ==========
figure                          base        ECO
==============================  ==========  ==========
setup WNS, func, slow / fast    0.732 ns    0.748 ns
                                2.607 ns    2.612 ns
setup WNS, shift, slow / fast   6.680 ns    6.680 ns
                                7.764 ns    7.764 ns
setup TNS, every mode, corner   0           0
hold WNS, func, fast            0.116 ns    0.085 ns
hold WNS, shift, fast           0.116 ns    0.085 ns
worst slew                      0.917 ns    0.567 ns
pins over 0.8 ns / 1.2 ns       124 / 0     0 / 0
==============================  ==========  ==========

Of 41,795 recorded cells (limit 2,089), 929 changed (2.2%): 281 added, 648
resized, none moved or removed. On run 13's base layout 876 of 43,803 had
changed. The sign-off figures of both revisions are in run 15's record.
