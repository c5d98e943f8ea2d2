Verification
============

Gjovik-SRX is verified at its ports by one self-checking testbench,
``tb/gjovik_srx_tb.sv``, against expected results from a reference model
written from the specification (Gjovik-SRX plan, Gjovik-SRX interface). The
bench never looks inside ``dut`` and never overrides a parameter. Each run
reads three files from tests/cases, all written by ``model/gen_cases.py``
(``make cases``):

===========================  ====================================================
file                         content
===========================  ====================================================
``RUN_cmd.hex``              watchdog, then the run's commands, 64 bits each
``RUN_samples.hex``          I and Q samples, 16 bits each; the first 1,024 are
                             the idle noise that fills the gaps between packets
``RUN_expect.hex``           expected DSP words, status events and side-link
                             messages, 96 bits each, with reset and end markers
===========================  ====================================================

A run is selected with ``+test=RUN``, and ``+period_ns=N`` sets the period of
``core_clk``. ``rf_clk`` runs at 31.25 ns with a sample in every fourth cycle,
except where a run asks for another spacing. The last line of a passing run is
``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the time, the
cycle, the port and the expected and seen values, and ends the run
(``+max_errors=N`` lets a run go on to see more).

Bench
-----

The bench is a small command interpreter with monitors beside it. The commands
drive the ports: register accesses, slot strobes, packets from the sample file,
side-link messages, ready patterns for the DSP and the side link, resets, and
radio and core reset pulses in test mode. A
command can also wait for an expected result, for example the n-th ``REQUEST``,
so that the primary can answer a request the way the link controller would.

Commands drive the ports at the falling edge of ``core_clk``, so every input is
sampled at the next rising edge in any simulator. Driven from the command
process at the rising edge, an input was sampled by the block at that same
edge under Verilator, one cycle early. The test-mode pulse raises ``test_mode``
for 34 cycles and pulls ``rf_rst_n`` low for 1.5 ns inside the low half of one
``core_clk`` cycle. It clears only the radio reset synchronizer, and no
``rf_clk`` edge falls within it, so the capture never stops and no gap counts.
The core test-mode pulse raises ``test_mode`` at a falling edge of
``core_clk`` and pulls ``core_rst_n`` low from 0.5 ns to 2.0 ns after it,
inside the low half of the cycle, so no ``core_clk`` edge samples it. In test
mode the core reset reaches the registers straight from the port, as scan
test applies it with the clocks stopped (``test_mode`` bypasses the reset
synchronizers: Gjovik-SRX plan, Clock gating), so every register must clear on
the pulse alone. ``test_mode`` stays
high for 16 cycles, longer than three ``rf_clk`` cycles, so both reset
synchronizers have taken the release when it falls. The monitors take the
pulse as a core reset: no word or message is held over it, the three edges
after it are judged as reset, and the status table's clear is timed from the
pulse.

The monitors check on every rising edge:

- each word taken by the DSP, against the expected stream, word by word;
- each status event, against the expected events of its group (below), code
  and the detail bits that the interface defines;
- each side-link message taken by the primary, against the expected
  ``REQUEST`` messages;
- each ``lc_hop_valid`` strobe, which must carry the model's channel and come
  at most 64 cycles after its slot strobe, and ``lc_hop_channel``, which must
  not move between strobes;
- ``reg_ack``, which must rise exactly at the fourth edge after the edge that
  took the request, and at no other time; ``reg_rdata`` is zero outside it;
  back-to-back accesses take six cycles;
- ``dsp_*`` and ``lc_msg_out_*``, which must hold valid and data until taken,
  and ``lc_msg_in_ready``, which must be high 200 cycles after the last message
  and low for the first 66 edges after a core reset is released (the status
  table clear), or the first 64 edges after a test-mode pulse, which skips the
  synchronizer's two edges, and high at the edge after those, since the input
  buffer is empty then;
- ``scan_out``, which must stay zero with ``scan_en`` low;
- the control outputs (``reg_ack``, ``reg_irq``, ``lc_msg_in_ready``,
  ``lc_msg_out_valid``, ``dsp_valid``, ``dsp_first``, ``dsp_last``,
  ``lc_hop_valid``, ``lc_status_valid``), which must never be unknown once the
  first reset has acted, and must be low while ``core_rst_n`` is low and at the
  three edges after its release.

The bench holds no random state of its own: its ready patterns come from fixed
LFSRs and every variable is set at time zero, so a gate-level run from a random
start behaves as the RTL run does. It also runs in the four-state simulator,
where the unknown-value checks have teeth.

Comparison rules
~~~~~~~~~~~~~~~~

The order of the outputs is compared only where the specification fixes it:

========================  =====================================================
group                     order compared
========================  =====================================================
DSP words                 the whole stream, in frame-number order
packet events             0x1 to 0x5, 0x9, and 0xD for a copy: one per packet
                          whose access code was found, in packet order
merge events              0x6, 0x7, 0x8, in merge order; the cycles from
                          ``MERGE_START`` to the verdict are measured
request events            0xA, in order, and the same list as the messages
delivery events           0xB and 0xC, in frame-number order
no-sync events            0xE, in order
side-link messages        ``REQUEST`` messages, type, frame and attempt
========================  =====================================================

The order between groups is left free, because merge events bypass the event
queue and requests, deliveries and packet verdicts come from independent
timers and ports. Bits that the interface leaves undefined are masked: detail
bits above the defined fields, message bits [27:12], the length field of a
lost-frame header, and register bits outside their fields. A result that the
interface allows but does not require is marked optional, and the bench passes
over it when the block does not give it. A core reset splits a run into parts.
Before the bench asserts it, every result expected before it must have come,
and results that were still in flight (the packet and the DSP frame that the
reset cuts) are not expected at all.

Runs
----

Times are those of the sign-off bench check, which runs the RTL under Verilator
with one thread a run and four runs at a time, and cycles are those of
``core_clk``.

==================  ========================================================  ================  =========  =====
run                 what it checks                                            covers            cycles     time
==================  ========================================================  ================  =========  =====
``regs``            reset value of every register; read-write fields, their   register map,        26,514  0.2 s
                    widths and patterns; read-only, write-one-to-clear and    filter, search
                    unmapped addresses ignore writes and read zero; a burst
                    of samples in every ``rf_clk`` cycle overflows the FIFO
                    (``SAMPLE_GAPS`` from 1 to the burst length, the ``gap``
                    flag, ``reg_irq`` with its enable, clearing by writing
                    one); unknown side-link types counted; searches that run
                    out (``NO_SYNC``); an all-zero relay sync word at
                    distance 0 over samples that filter to one exact value
                    (the code is found and the header of zeros fails)
``hop``             channels for six addresses and 90 clocks, with the        hop channel          10,090  0.1 s
                    adaptive map off and on (full map, random map, every
                    fourth channel, two channels, one channel); a strobe
                    during a computation restarts it; addresses and map are
                    sampled with the strobe; ``HOP_LAST``
``frames``          phone copy good; basic-rate (DH3) copy; HEC failure;      packet unit,        567,718  4.6 s
                    unsupported type; empty payload; a late relay copy as     tracker rules,
                    ``DUPLICATE``; a strobe during reception                  C2
                    (``SLOT_MISSED``) and during a search; a merge under
                    uneven sample spacing; DSP ready raised only in the
                    cycle after valid, then every other cycle
``controls``        ``CTRL.merge_en`` off (five requests up to the retry      register map        176,516  1.6 s
                    limit, attempts 1 to 5, then an ``ANSWER`` without a
                    copy gives ``LOST``); ``CTRL.request_en`` off (no
                    request, the deadline gives ``LOST``); ``CTRL.rx_en``
                    off (strobes give channels only)
``reset_core``      core reset in the middle of a phone packet and of a DSP   R1, R7, S7, C4,     524,514  4.2 s
                    frame (three of its words taken), with frame 3 held       reset state,
                    behind the missing frame 2; a register write in the       test mode
                    first cycle after the synchronized reset, a message
                    taken as soon as the status table is cleared, and a
                    slot strobe; frames after the reset start with a header
                    word and reuse the numbers delivered or held before it
                    (3 relayed again, then 2, each delivered once and in
                    order); ``SAMPLE_GAPS`` stays zero. Then the core reset
                    state (below): ``RELAY_ACK`` loaded, and four core
                    resets just after the DSP port stalls, two of them
                    test-mode pulses that no clock edge samples, each
                    followed by a read of every register before any write
                    and a frame through the DSP port whole
``reset_rf``        radio reset in the payload of a phone copy (the copy      R1, C1              174,873  1.8 s
                    fails, the relay copy serves); radio reset before a
                    packet whose first sample comes at the first ``rf_clk``
                    edge that the capture takes again; a third in an idle
                    gap; a pulse in test mode that no clock edge sees;
                    exactly one sample gap counted for each radio reset, and
                    the gap interrupt
``lost_frame``      frame 1 missing on both links while frames 2 to 11        R2, S5, C6        1,164,731  9.2 s
                    arrive and the DSP stalls: three requests, then the
                    deadline releases frame 1 before the store fills, so
                    its marker waits at the stalled port and H is no longer
                    missing; frame 5 merged from entries 3 and 4, frame 6's
                    phone copy bound in entry 4, the store full at eight
                    entries of good frames (``STATUS``); frame 9's phone
                    copy takes the last entry, and its relay copy finds no
                    entry and still binds it; ``STORE_FULL`` for relay and
                    phone copies of 10 and 11 and the store-full interrupt;
                    a ``FRAME_BASE`` write ignored with entries in use;
                    after the DSP resumes, the lost-frame marker and frames
                    2 to 9 in order, then 10 and 11 requested and relayed
                    again. Then one-slot frames with ``DEADLINE`` at 2,592
                    and the DSP ready: frame 12 missing while relay copies
                    of 13 to 20 fill the store, 12 released as lost at once
                    and 13 to 20 delivered; frame 21 missing while 22 to 28
                    fill seven entries, the phone copy that finds one free
                    entry gets ``STORE_FULL``, and the requested relay copy
                    of 21 takes it, so 21 to 28 are delivered; frame 29
                    passes at the phone and its relay copy is not heard,
                    relay copies of 30 to 36 fill the store around the
                    waiting copy (``STATUS``), H is not released at once,
                    and the requested relay copy of 29 finds no entry and
                    binds it, so 29 is delivered from its phone copy (C6)
``relay_header``    relay header CRC-8 failing over a failed payload while    R4, C5, tracker     465,327  3.8 s
                    the phone copy failed: ``HEADER_FAIL``, no merge, the     rules
                    frame requested once a later frame is named, then
                    delivered from a relayed copy; the same over a good
                    payload with a good phone copy held; ``LENGTH_R`` read
                    wrong over a good payload (the relay copy fails, its
                    phone copy gives the frame); a relay copy whose L does
                    not fit its type (fails, counted in ``PKT_FAIL``); a
                    60-byte payload in a 2-DH1 phone copy (fails, cut at
                    54 bytes) and a failed 3-DH1 relay copy of it: no
                    merge, since L is above the phone copy type's maximum,
                    the frame requested and delivered from a good relay
                    copy
``rmw_collision``   side-link answers from 8 and 0 cycles before two merge    R5, S10 to S13      447,126  3.2 s
                    verdicts of their own frames; answers around a relay
                    verdict and a delivery of their frame; a failed merge
                    whose request is answered twice back to back; a relay
                    copy received twice while its frame waits; a merge
                    verdict, answers for the waiting frame, for the merged
                    frame and for the frame 64 numbers behind it (same
                    status row), and the start of a delivery, all together
``models``          the message model's scenarios at the ports: a relay       S1, S2, S4, S6,     865,640  6.3 s
                    copy again for a frame good and not delivered (S1); an    S8, S9, C3
                    ``ANSWER`` without a copy after the frame became good
                    (S2); SEQN after a phone slot with nothing heard (S8);
                    the primary relaying the phone's retransmission (S9); a
                    relay copy 70 frames ahead (S4); numbers round the
                    whole 256 after lost frames at each quarter, and frame
                    0x07 relayed again (S6), with DSP and side-link ready
                    raised only in the cycle after valid, then every other
                    cycle (C2); after a fade over 0x09 to
                    0x0B, phone copy 0x0B with the SEQN of 0x09 held
                    unnumbered while 0x09 and 0x0A are requested, answered
                    and relayed, then bound and delivered as 0x0B when a
                    failed relay copy names its clock (C3)
``deadline_race``   phone copy A of 0x0B passed while the primary took the    tracker             681,979  5.5 s
                    repeat that the secondary missed: the relay header names  deadline, C3
                    the repeat's clock, the SEQN of 0x0B and the clock at
                    which the primary took 0x0A, so A is bound and gives
                    0x0B with no request, although the relay copy fails;
                    then, between the clocks that 0x0D's relay header gives,
                    a repeat of 0x0C and two copies of 0x0D, one failed and
                    one passed: both copies of 0x0D are bound, the passed
                    one gives 0x0D and the failed one is freed, and the
                    repeat stays held (``STATUS``) until a lower
                    ``DEADLINE`` frees it; then eight phone copies stored
                    while the deadline sweep takes their entries' ages, each
                    into an entry whose stamp is older than ``DEADLINE``:
                    each stays held for ``DEADLINE`` ticks, two at a time
                    (the ``STATUS`` count of entries in use after each copy)
``workload``        sustained traffic at 8 Msps: frame 0xFE of 679 bytes,     R8, S3, C5,       1,040,159  7.3 s
                    whose 2-DH5 phone copy reads LENGTH 167 and whose 3-DH5   workload
                    relay copy fails elsewhere, and frame 0xFF of 60
                    bytes, whose 2-DH3 phone copy reads 572 (above the
                    type's maximum, with the relay copy right after the
                    packet's slots); both merged over the relay header's
                    L, 0xFE while it is missing and its deadline runs out
                    (S3); 2-DH1, 3-DH1 and 3-DH3 frames with a failing
                    copy, a relay copy that the primary missed and sends
                    again on request, and a short merge; frame numbers
                    wrapping from 0xFE; DSP and side-link ready patterns.
                    Prints ``FIGURE merge_cycles``
==================  ========================================================  ================  =========  =====

The twelve runs take 6.1 million cycles. With nothing else running on this
machine (15 cores), the sign-off bench check on commit 11b1076 (run 19) gave
their times together as 47.5 s four runs at a time (``--only lock,design,bench``,
the times in the table), 46.8 s for the ECO revision's configuration, and
35.5 s one run at a time. On the RTL of release 1.4 the check gave 34.4 s
for the base, 29.5 s for the ECO revision and 34.9 s for the 133 MHz grade,
beside layout runs (run 22, ``--only`` runs at three and four jobs), under
the 40 s after which the sign-off command warns that gatesim and mutants slow
down. In run 23's release runs (three jobs, six sign-off runs on the
machine) it gave 22.7 s for the base, 29.5 s for the ECO revision and 45.0 s
for the grade, which is over those 40 s, and in ``make signoff`` (four jobs)
22.6 s, 26.9 s and 37.1 s. On commit b6c04f2, the same
runs without the check from above, it gave 35.0 s four at a time and 32.4 s
one at a time. Before the core reset state joined ``reset_core``, its
250,376 cycles took 1.5 s and the twelve runs 36.8 s in run 15. Almost all of
it is packets on air. A relay copy takes at least about
1,300 samples (19,000 cycles) for its access code, header and EDR sync
sequence, and about 1,600 samples (24,000 cycles) with a short payload. A phone
copy is received up to its type's maximum, about 3,000 samples (45,000 cycles)
for a one-slot type and 23,000 for 2-DH5. The 112 relay copies take about 3.0
million cycles and the 47 one-slot phone copies about 2.0 million. The three
long phone copies (2-DH5 and 2-DH3 in ``workload``, DH3 in ``frames``) take 0.7
million, and idle gaps, settle times, searches that run out and register
accesses the rest. The 679-byte merge of ``workload`` alone takes 0.58 million
cycles for its 2-DH5 phone copy and 3-DH5 relay copy, and ``lost_frame`` fills
the store of eight entries four times.

To keep the bench well within its 40 s, a run takes a phone copy only where its
case needs one (a copy that fails, is held, merged, cut or dropped as a
duplicate), a frame that only has to be there comes as a relay copy alone, and a
multi-slot copy is used only where the case depends on the length or the type.
Every traffic run ends with the counters (``PKT_OK`` to ``MSG_ERRORS``),
``IRQ_STATUS``, ``reg_irq`` and ``STATUS`` read against the model.

The workload's merge of a 679-byte payload makes 342 reads, so the plan's
pipeline gives 341 + 6 = 347 cycles from ``MERGE_START`` to ``MERGE_PASS``, and
the RTL gives 347. The bench prints the measured figure and fails any merge
that takes longer than ``ceil(8 (L + 4) / 16) + 5`` cycles. The workload is
also the run whose activity gives the power figure: the receive path is busy
for the whole run, and the combiner, frame store and DSP port work at their
full rates.

Reference model
---------------

``model/srx_model.py`` holds the model and ``model/gen_cases.py`` the runs. The
model builds every packet from its bits, modulates it, runs its own receive
chain over the samples and holds the results to what the run expects before a
file is written. Its parts are exact to different degrees:

- Bit-exact: access code with preamble and trailer, packet header with HEC and
  FEC 1/3, whitening from the slot clock, payload header, CRC-16, relay header
  with CRC-8, merge decisions and the merged CRC, DSP words, event details,
  side-link messages, counters, the hop kernel and adaptive remapping, and the
  filter (coefficients from ``model/filter_coef.py``, shift and saturation).
- Not bit-exact: the phase is taken with ``atan2`` rounded to 1/1024 of a
  turn, not with the CORDIC, so a soft bit near a boundary can differ by one
  step. The model therefore reads every packet at the sample the search picks
  and at one sample either side: every bit must have its sign with a soft value
  of at least 2, every injected error must be wrong, and every merge must
  decide every bit with a sum at least 2 from zero.
- Estimated: time. The tracker rules run on a time line estimated from the
  sample count, and the bench waits on results, not on times. The model refuses
  a run in which a request interval or a deadline falls within three ticks of
  stimulus that acts on the same frame, so the outcome never hangs on latency.
  The estimates came within 1% of the cycles that the runs took.

Packets are modulated at eight samples a symbol with amplitude 100: GFSK with a
Gaussian filter of BT 0.5 and index 0.32 for the access code, header and
basic-rate payloads, then a guard, the EDR sync sequence and pi/4-DQPSK or
8DPSK symbols with a raised-cosine pulse of roll-off 1.0. That pulse is used in
place of the Core Specification's root-raised cosine because the receive filter
is not matched to it, and the root-raised cosine left the 8DPSK points within
one soft step of their boundaries. A copy starts with 8 noise samples and two
symbols of carrier ahead of the preamble, and ends 40 samples after its last
payload symbol. The next slot strobe comes 40 samples after the last symbol
that the copy's reception takes, which for a phone copy is the last symbol of
its type's maximum payload, read from the idle noise. This leaves the receive
path time to finish, as the slots of a real packet do.

A copy is made to fail with weak wrong symbols: a DPSK symbol turned just past
the nearest decision boundary (40 units of 1/1024 turn for DQPSK, 24 for
8DPSK), which flips one bit (Gray code) with a small soft value, while the
other copy holds that bit strongly. An 8DPSK error can read strong one sample
off, so the generator moves such an error a symbol on until the merge is clean
at every sample choice, and for a phone copy until every reading of the error
stays within 4 of zero. Phone and relay copies get their errors at different
bits, so their merge passes. A failing merge puts a strong error (the
neighbouring point) at the same bit in both copies. Errors stay out of the
payload header, but for the weak LENGTH errors of the phone copies of 0xFE
and 0xFF in ``workload`` and a weak ``LENGTH_R`` error in ``relay_header``. Runs
of odd seed give their phone slots clocks with CLK[17] set, so half of the runs
have clock tags with their top bit set.

One slot in ``regs`` carries no packet. Its I samples are 3 or 4 and its Q
samples -4 or -3, placed one at a time at random and taken back whenever a
later filter output could leave its step, so that from the 38th sample on the
filter gives exactly (12, -15) while its input keeps changing. The phase is
then steady, every hard bit and soft bit is zero, and an all-zero sync word at
distance 0 is found as soon as a hard-bit window holds 64 such bits. The header
reads as 18 zeros on air, which fails its HEC with the slot's clock. The sums
land anywhere on their step and often close to an edge, so a wrong product bit,
carry or rounding in the filter moves a filter output, and with it the phase,
and the search then runs out.

Where the specification was read
--------------------------------

The model follows the rules decided with the protocol models (D1 to D14 in
Protocol models, Rules decided). The ones that change expected results are: a
relay copy binds only a phone copy still waiting for its number (D1); an
``ANSWER`` without a copy changes nothing for a frame good or being merged (D2);
H is not released during its merge (D3); a relay copy without a free entry still
binds and names (D4); a relay copy of a frame far ahead releases every frame
before it (D8); H is missing once a relay header has named it or a later frame
(D9); while H is missing a phone copy does not take the last free entry, and H
is released once every entry holds a copy, after a relay header has named H
when a waiting phone copy passed (D14). The interface is also read as
follows:

- A copy with no free entry raises ``STORE_FULL`` in place of its CRC event,
  and a retransmission raises ``DUPLICATE`` (with the clock tag) in place of
  ``PHONE_OK``. Both are still counted in ``PKT_OK`` or ``PKT_FAIL``.
- When a relay copy far ahead names its frame, H is missing and released in
  the same step, and whether a ``REQUEST`` for H goes out first is free. That
  request is optional, and ``REQUESTS`` is read as a range.
- H moves on when a frame's header word is first offered to the DSP. The
  model's time line is not exact enough to place that step, so
  ``STATUS[15:8]`` is not compared while a frame waits at a stalled DSP port,
  and the runs that stall the DSP keep requests for the next frame far from
  any stimulus.
- The SEQN record and the clock tags follow the present rules (S8, S9): a
  phone slot with nothing heard leaves the previous SEQN in place, and a copy
  dropped as a retransmission lends its tag to nothing.
- A held phone copy's age is compared with ``DEADLINE`` as it stands, so a
  lower value written while copies are held frees the older ones at once, as
  tracker settings act from the next cycle.
- Relay copies carry P equal to B's tag, as from a primary that has not
  accepted the frame before, except in ``deadline_race``. The other runs
  therefore bind phone copies by clock tag alone, and their expected results
  did not change with the twelve-byte relay header.
- A missing H that is released because every entry holds a copy is marked lost
  in the model at once, while the block offers the marker when the DSP port is
  free, as at a deadline. The runs reach that point with the DSP port idle.
- The ``lost`` interrupt flag is compared only after the lost-frame marker has
  been taken, so it does not matter whether the flag rises at the deadline or
  at the marker.
- ``FRAME_BASE`` is read back only while no entry is in use, where the value
  written and H agree.

Two of the pipeline model's scenarios need a packet verdict within a few cycles
of a merge verdict (S11, S12). At the ports a packet verdict comes at least a
packet after the merge it could meet, so ``rmw_collision`` meets the merge
verdict with side-link answers instead, for another frame (S11) and for the
frame sharing its status row (S12). S3 lowers ``DEADLINE`` during the merge,
so it tests the rule only if the block compares the deadline while the merge
runs (every cycle, or at a tick inside its 347 cycles).

Clock gating
------------

The bench and its cases did not change when the clock gates were added
(plan, Clock gating), and they pass as before, with ``FIGURE merge_cycles``
at 347. The enables are checked by proof rather than by new runs:
``make equiv-netlist NETLIST=...`` proves the RTL against release 1.1's
synthesized netlist, whose registers have no gates, so no enable can miss a
cycle in which its bank loads. An enable that is true too often changes no
function and shows only in power, which the sign-off power check measures
with each gate's duty. No extra bench was written for the enables.

Two hazards of gated registers are covered outside the bench:

- Shift must clock every register. ``scan_en`` drives each gate's test
  enable, and ``make scan-sim`` shifts patterns through every chain of the
  routed netlist.
- The bench holds ``core_rst_n`` low from its first instant, so the simulator
  sees no edge of the reset, and a register behind a closed gate would keep
  its start value. The first runs with gates that stayed closed in reset
  failed ``regs`` and six other runs on registers whose reset value is not
  zero. The gates added for clock gating are therefore held open while the
  reset is asserted. ``make reset-xsim`` runs the reset in four states.

Core reset state
----------------

The second part of ``reset_core`` checks the state that a core reset leaves
while the block is busy. It came with commit b6c04f2, and commit 3b0b6ad
added the check from above (hunk 5 below); the locked copies of the bench
and of ``reset_core``'s files are 3b0b6ad's, and the tree holds them again
since commit 11b1076. After the first part's counters and ``STATUS`` have
been read, a functional reset from idle starts it. It loads
``RELAY_ACK`` from a relay header and reads it, then four times: a 40-byte
frame of which the DSP takes 2, 3, 5 or 8 words and stalls, a core reset as
soon as those words have come (the command is reached 40 samples before the
copy ends and waits for them), a read of every mapped register at its reset
value before any write, and a short frame through the DSP port whole. The
resets after 2 and 5 words are test-mode pulses (command ``0x13``), and those
after 3 and 8 words functional resets four cycles long. The run ends with a
frame through the DSP port and a read of ``RELAY_ACK`` loaded again, then the
counters, ``IRQ_STATUS``, ``reg_irq`` and ``STATUS``. The first part's
commands and expected results and the first 16,288 radio samples are those of
the earlier twelve-run set byte for byte; only the watchdog in the header
word and the end command, which the second part takes the place of, differ.
``model/gen_cases.py`` writes both parts, and the other eleven runs'
files regenerate byte-identical.

The bench gained one command for it. Its diff, hunk by hunk:

1. ``next_epoch()``: what ``core_reset`` did at the assertion of the reset,
   moving each stream past its reset marker and dropping the merge and hop
   strobes that the monitors waited for, moved unchanged into a function, so
   that both kinds of reset use it.
2. ``core_reset``: calls it at the same point as before, after pulling
   ``core_rst_n`` low; a functional reset runs as it did.
3. ``core_pulse_test_mode(hold_cycles)``: waits for every result expected
   before the reset, as ``core_reset`` does; raises ``test_mode`` at a falling
   edge; pulls ``core_rst_n`` low for 1.5 ns from 0.5 ns after it; calls
   ``next_epoch()``; and arms the checks that a core reset arms: no DSP word
   or side-link message held over the pulse (``dsp_hold``, ``out_hold``), the
   three edges after it judged as reset (``quiet_edges``: control outputs low,
   the acknowledge and message-input checks waiting), and ``lc_msg_in_ready``
   low for 64 edges from the pulse (``table_check`` and ``table_released``:
   the functional reset's 66 edges from its release, less the two
   synchronizer edges that test mode skips). ``test_mode`` falls
   ``hold_cycles`` later, at a falling edge.
4. Command ``0x13`` calls it with the command's count.
5. The side-link input check after a core reset (commit 3b0b6ad) gains an
   ``else`` branch: ``lc_msg_in_ready`` still low later than the 66th edge
   after the release fails the run. It must therefore rise at the 67th edge,
   as the interface states (Gjovik-SRX interface, Resets), where before only a
   rise at or before the 66th failed. The input buffer is empty after a reset,
   so nothing else holds it low. After a test-mode pulse this holds the core
   to a release at the pulse itself, which the synchronizers' bypass gives.

No monitor, command or check was removed or loosened; every check that a
functional reset arms, the pulse arms too. The bench still has twelve runs,
overrides no parameter, writes no file and never looks inside ``dut``.

Before this, the same case ran as ``reset_state`` in two extra benches
(commit 77559a9): the sign-off bench with functional resets, and a wrapper
that turned each reset into a test-mode pulse by writing the bench's
variables from outside. A release counts the sign-off bench alone, so they
did not count there. Both are retired: the sign-off bench's ``reset_core``
makes both kinds of reset, and neither caught a mutant that it does not.

``make reset-state`` runs ``reset_core`` on the RTL in the four-state
simulator, and ``make reset-state-bad`` (in CI) on three copies of the RTL: with
the reset of ``relay_ack`` removed it fails (``register 1c read 00008ad9,
expected 00000000``), and with ``read_out`` of the frame store's read
pipeline taken out of the reset, still clocked, it fails at the 24th DSP word
(``6a187711``, expected ``7c569a90``), the first frame after the first
test-mode pulse; and with reset synchronizers that ignore ``test_mode``
(``rst_out_n`` always taken from the second stage) it fails only on the
check from above (``lc_msg_in_ready still low 67 cycles after the core
reset``), since the pulse still clears every register through the
synchronizers' asynchronous reset and only the release comes two edges later.
The unchanged RTL passes. A probe copy of the bench that
printed the frame store's read pipeline at each reset (run once, not
committed) saw ``read_out`` set at both test-mode pulses and at the
functional reset after 3 words, and clear at the other three resets.

133 MHz grade
-------------

The 133 MHz grade runs the same bench, unchanged, from its own design file,
``design_133.json``, whose ``core_clk`` is 7.5 ns; the sign-off command adds
``+period_ns=7.5`` to each run. The locked cases count core cycles at
8.474 ns, 14.75 cycles to a 125 ns sample. At 7.5 ns a sample is 16.67
cycles, so every wait that the model computed from samples ends 11.5% early in
real time. The waits that matter follow a phone copy, whose reception runs to
its type's maximum length past its samples, and the search windows. The next
slot strobe then falls inside a reception that is still running (counted as
``SLOT_MISSED`` and ignored) or restarts a search that has not run out, so
the copy behind it is never received. Only ``hop``, which counts nothing but
core cycles, passes at 7.5 ns:

- ``regs``: watchdog. The 2,560-cycle search wait is 19.2 us, shorter than
  the 20 us window, so the phone ``NO_SYNC`` never comes.
- ``frames``: ``HEADER_FAIL`` where ``RELAY_OK`` of frame 1 is expected. The
  DH3 phone copy's wait of 169,910 cycles needs 191,977.
- ``controls``, ``rmw_collision``, ``models``, ``deadline_race`` and
  ``workload``: watchdog. The first phone copy's wait (23,698, 21,810, 24,878,
  24,878 and 145,011 cycles) ends inside its reception, and the result that
  the case waits for never comes. The bench names no pending result at a
  watchdog, so which one is inferred from the wait counts.
- ``reset_core``: a request for frame 0 where one for frame 2 is expected,
  because the relay copy of frame 0 is lost behind a short wait.
- ``reset_rf``, ``lost_frame`` and ``relay_header``: ``PHONE_OK`` where a
  relay event is expected, because the relay copy falls behind the phone
  copy's short wait.

The grade's runs are ``hop`` and eleven cases from the reference model at
7.5 ns, ``python3 model/gen_cases.py --grade 133``, which writes
``tests/cases/g133_*.hex``. They keep the base cases' seeds, packets and
commands. The waits computed from samples and the watchdog differ, and in ten
of them the radio samples and the expected DSP words, events and messages are
the base case's word for word (all but the comment line that names the
case, compared with ``cmp``). Timer values that the base cases choose to
keep runs short (for example ``REQ_INTERVAL`` 50 and ``DEADLINE`` 160 ticks)
are kept in ticks. The grade's own values appear where the base case uses the
design's:

- ``g133_regs`` reads the reset values 2,592 and 144, as the RTL resets
  them, and leaves and reads back 2,930 and 163. The FIFO overflow's
  ``SAMPLE_GAPS`` bound is 1 to 97 (1 to 109 at 8.474 ns).
- ``g133_lost_frame`` writes ``DEADLINE`` 2,930 in its one-slot section, and
  has a last section of its own with ``REQ_INTERVAL`` 163: frame 0x25 is lost
  on both links, made missing by the relay copy of 0x26 at 10.06 ms,
  requested three times 1.25 ms apart with no answer, and released as lost at
  32.56 ms, 22.50 ms later. The lost marker and frame 0x26 then reach the DSP.
  The run ends at cycle 4,342,025, about 33 ms.

``python3 model/gen_cases.py`` without ``--grade`` still writes the locked
files byte for byte. The grade's twelve runs took 43 s in all, four at a
time with layout runs beside them (commit 98859dd), 50 s in run 20's sign-off
subset and 56 s in CI's function step beside the base's (commit ad9041e), so
the grade's bench is over the 40 s after which the sign-off command warns, as
the base's is. ``g133_lost_frame`` takes 18.4 s of the 43 s, for 33 ms of
simulated time, most of it the 22.5 ms deadline that the grade's value sets.

The grade's mutation check catches 26 of 30 and 17 of 20, as the base's
does, with the same RTL and draw. In run 21's ``make signoff`` and release
run its survivors are the base's, 15, 17, 25 and 37 of the draw of all logic
and 93, 99 and 102 of the control draw, with mutant 4 proved equivalent. In
CI's function step of commit ad9041e the grade's proof did not decide 4 in
its time, so 4 survived and 37 was not drawn, while the base configuration's
run beside it proved 4 equivalent. The table below gives the reason for each
survivor.

Mutation check
--------------

The sign-off mutation check runs every run against each mutant. In run 09 it
passed, and seven mutants of its default draw survived (numbers as the check
prints them). Six of them no input that the specification defines can show at
the ports. The seventh (96) needed a case that the bench lacked, and
``relay_header`` has it now: on commit 7611a38 the check caught 27 of 30
mutants and 17 of 20 in control logic, and only the other six survived.

With the twelve-byte relay header and the store rule of C6's residue (commit
634a582, sign-off check ``--only lock,design,bench,coverage,mutants``) the
check caught 26 of 30 mutants and 17 of 20 in control logic. The same six
survived, and one more (12) came with the relay header's new field positions,
whose text the draw reads. No input at the ports shows it either. In the same
run coverage reached 99.37% of lines (1,894 of 1,906) and 98.67% of branches
(816 of 827).

With the clock gates (commit ea65d9a, ``make function``, and run 15 on
both revisions) the check caught 24
of 30 mutants, under its bar of 85%, and 17 of 20 in control logic. The gates'
test pins moved the draw, so it set aside 27 mutants that show only in scan
mode or at idle RAM pins, against 3 before. Six of the draw survived: the
three that no port shows from before (15, 17 and 25, listed as 12, 15 and 25
in the second table), and three new ones (6, 21 and 37, in the table below).
The control draw lost the same three as before (93, 99 and 102, listed as 93,
98 and 100). The bench and its cases are locked, so that item stood open in
``signoff/pending``.

With the extra benches (commit 77559a9; ``make function``, and run 16 on both
revisions) the check caught 26 of 30 mutants and 17 of 20 in control logic,
but by the sign-off bench alone, which is what a release counts, 24 of 30
(80%), and ``signoff run --release`` failed the item.

With the core reset state in ``reset_core`` and no extra bench (commit
b6c04f2 in run 17, 3b0b6ad in run 18, and 11b1076 in run 19, each on both
revisions from a clean clone), the sign-off bench alone catches 26 of 30
mutants (86.7%) and 17 of 20 in control logic (85%): mutant 6 and mutant 21
both fail ``reset_core``. Run 19's ``signoff run --release`` counted the
same on both revisions, so the item passes at a release. The survivors of
the draw of all logic are 15, 17, 25 and 37, and of the control draw 93, 99
and 102, each shown unobservable at the ports below or in the second table.

With the receive path and hop mends (RTL of commit 7221fa6; ``make
function`` on it, and run 22) the draw and its survivors are the same: 26 of
30 and 17 of 20 by the sign-off bench alone. Mutant 99's condition now loads
the phone copy's UAP for the merge beside its seed, and the reason in the
second table holds for both.

==========================================  ===================================================
mutant                                      status
==========================================  ===================================================
``u_tracker.u_regs.relay_ack`` never        After a core reset in operation the register keeps
reset (6)                                   the last relay acknowledgment, where the design
                                            reads 0, until the next relay copy loads it. Only
                                            a read of ``RELAY_ACK`` in that time shows it.
                                            Caught by ``reset_core`` since commit b6c04f2.
``u_tracker.u_frame_arb.read_out`` never    The register takes ``read_issued``, which the reset
reset (21)                                  holds at 0, at every core clock edge, so a reset
                                            that spans a clock edge clears it; it was first read
                                            as unobservable. A test-mode reset pulse, which
                                            no edge samples, leaves it set when a frame read
                                            is in flight, and the DSP port's buffer then takes
                                            a stale word. Caught by ``reset_core`` since commit
                                            b6c04f2.
``u_tracker.u_head.request_age`` bit 9      Survives; unobservable. ``request_age`` is read
cleared when the wait for H ends (37)       only through ``request_load``, which needs
                                            ``miss_active``. The mutated branch is the one that
                                            clears ``miss_active``, and ``miss_active`` rises
                                            again only in the branch that clears
                                            ``request_age``, so the changed bit is overwritten
                                            before anything reads it. The clock gate's enable
                                            does not read it either. The check's proof did not
                                            decide it in its time.
``u_tracker.u_head.attempts``: the          Equivalent, so replaced in the draw when its proof
condition ``miss_active & head_known``      ends. The mutant takes the branch that only clears
stuck at 1 (4)                              ``miss_active`` whenever H's row is good. With
                                            ``miss_active`` or ``head_known`` low there, the
                                            design takes the last branch instead, where
                                            ``attempts`` moves only with ``request_load``,
                                            which needs ``miss_active`` and H missing (known,
                                            row empty), so ``attempts`` holds in both. Its
                                            verdict has varied on the same RTL (below).
==========================================  ===================================================

The check's verdict on mutant 4 was not the same in every run on one RTL
(commit ea65d9a's, the RTL of runs 15 to 19): equivalent in run 16's
``make signoff`` on both revisions, set aside in run 16's release run of the
base revision and survived in its release run of the ECO revision, and
equivalent in runs 17 and 18 on both revisions and in all four sign-off runs
of run 19 (``make signoff`` and ``signoff run --release``, both revisions)
and its CI. In run 21 (release 1.3) it was equivalent in the base and grade
runs of ``make signoff`` and in the three release runs, and it survived in
CI's grade function step of ad9041e. When it is replaced, the draw takes
mutant 37 in its place, a survivor; when it survives, 37 is not drawn. The count is the same either
way (26 of 30 by the sign-off bench since commit b6c04f2, 24 of 30 by the
earlier locked bench).

The second table is from the runs before clock gating.

==========================================  ===================================================
mutant                                      why it survived
==========================================  ===================================================
``u_packet.relay_l_window`` upper bound     L is shifted into a ten-bit register, so the four
44, not 40 (12)                             acknowledgment bits shifted in first are shifted
                                            out again before the window ends. Nothing reads the
                                            register inside the relay header, so L is the same
                                            wherever it is used.
``u_slots.bank_men``: the hit OR stuck      A bank that is neither written nor read repeats its
at 1 (15)                                   last access: a write stores the same word at the
                                            same address again, and a read fetches the word
                                            that the capture register already holds, which a
                                            read port takes only after a real read.
``u_rx_cdc.u_write_sync.q`` never reset     The synchronizer samples the write pointer, which
(25)                                        the same core reset holds at 0, at every
                                            ``core_clk`` edge of the reset, so it holds 0 two
                                            edges before the read side leaves reset. Only a
                                            core clock stopped through the reset would show
                                            it, which the interface does not allow.
``u_clk_rst.u_rx_gate`` enable stuck at 1   The receive path runs between slots, so its
(20)                                        filter line, phase history and hard-bit windows
                                            follow the idle samples. A search meets them only
                                            in its first 45 samples and in windows that still
                                            hold bits from before it, which it does not
                                            compare.
``u_tracker.u_dsp.length`` taken in every   Only the last-word mask reads ``length`` after the
cycle (93)                                  header word has gone out, and the packet unit and
                                            the combiner both write zeros past the length, so
                                            the mask never changes a word.
``u_tracker.u_table.phone_seed`` taken      The seed then comes from the entry that the
outside the packet step (98)                binding scan chose, in an earlier cycle. That
                                            choice holds from the end of the scan to the next
                                            relay verdict, and a held copy's seed and UAP
                                            never change.
``u_tracker.u_entries.entry_max_length``     The entry then holds the type maximum of whichever
update condition inverted (96)              packet came last, which matters only when a relay
                                            header's L is above the phone copy type's maximum.
                                            ``relay_header`` now fails on it: its 2-DH1 phone
                                            copy of a 60-byte payload takes the 3-DH1 maximum
                                            of its relay copy, and the unexpected
                                            ``MERGE_START`` ends the run.
``u_packet.flush_done`` without the slot    The slot's last word would go unwritten only if the
lane check (100)                            frame-buffer flush ended first. That needs a phone
                                            copy on a type of odd maximum whose ``LENGTH`` is a
                                            multiple of four. The word then holds the last byte
                                            of the type's maximum, which a merge reads only
                                            when L equals that maximum and the phone copy's
                                            ``LENGTH`` was read wrong.
==========================================  ===================================================

Receive cases
-------------

Two more cases from the reference model check rules of the receive path that
the twelve runs do not reach, since the sign-off bench check takes no more
runs. ``make receive-cases`` (in CI and ``make signoff``) runs them on the
sign-off bench, and ``make receive-cases-bad`` runs each on a copy of the RTL
with its rule undone, where it must fail with the failure given below.

===============  ======================================================  ==========================================
run              what it checks                                          copy it fails on, and how
===============  ======================================================  ==========================================
``uap_hold``     ``PHONE_ADDR`` written with its UAP changed 20 cycles   UAPs taken from the registers: the first
                 after a phone strobe and in the middle of a phone       copy gives ``HEADER_FAIL`` where
                 copy's header, ``RELAY_ADDR`` likewise during a 2-DH5   ``PHONE_OK`` is expected, the second
                 relay copy, and ``PHONE_ADDR`` between a failed phone   ``PHONE_FAIL``
                 copy and the relay copy that it is merged with; every
                 copy passes under the UAP of its strobe, and the merge
                 under the phone copy's
``search_fill``  24 searches of 300 symbols over a steady signal whose   windows compared from the first sample of
                 hard bits are zero, with a sync word seven bits from    the search: each search finds a code 1 to
                 zeros, then a core reset and a search on noise with     2 us after its strobe, and ``HEADER_FAIL``
                 the reset values; each ends ``NO_SYNC``                 follows
===============  ======================================================  ==========================================

The second copy of ``uap_hold`` fails only on a block that loads the CRC
register from the register as it stands. A write after the header would not
show that fault, because the CRC register is loaded as the header ends.

Listed misses
-------------

A case that fails on the design and whose fix does not fit stays in
tests/cases with its failure written here. It is not among the bench's twelve
runs, which the sign-off bench check caps at twelve and which must all pass for
the mutation check. ``make listed-misses`` (in CI) runs it on the RTL with the
simulator and passes only while it still fails with the failure written here;
run on the passing case ``regs`` in its place, it fails.

``store_newest`` (design review C6, residue (b)). Frame 0 is lost on both
links, relay copies of 1 to 7 take seven entries, and the phone copy of 8
passes while one entry is free. Its expected results come from the reference
model with the reservation of the last entry turned off, so the copy is kept,
the failed relay copy of 8 binds it with no free entry, 8 is good from it, and
the full store releases 0 at once. The design keeps that entry for a relay
copy, and the run stops at the phone copy's event:

.. code-block:: text

   BENCH FAIL at 1792968.1 ns, cycle 211584 (store_newest): status event code 9 detail 0000,
   expected code 1 detail 8253 (mask ffff) on packet events

Under the present rule the failed relay copy of 8 takes the kept entry, so 8
is missing although a copy of it passed, and comes only from a relayed copy
after a request. The fix was not taken: lending the entry to the phone copy
takes it from the requested relay copy of H. With the entry lent, the
reference model gives frame 21 of ``lost_frame`` (second one-slot phase) as a
lost-frame marker where the design delivers it. Giving the entry back to a relay copy would need
the relay copy's claim moved from its packet header to its relay header, a
change of the packet unit at the slot-block junction.

Not covered
-----------

- A full event queue (``EVENTS_DROPPED``, ``evt_ovf``) and counter saturation.
- An interrupt flag set in the same cycle as the write that clears it.
- A payload too long for a slot (unfit for merging), and a 3-DH5 phone copy,
  whose reception runs past the slot's 8,192 soft bits.
- A relay copy whose L does not fit its own type while a merge is wanted, and
  a relay copy failed by its ``LENGTH_R`` alone and then merged.
- The binding between P and B beyond the cases of ``deadline_race``: two
  copies in the span that passed (the earliest gives the frame), a failed copy
  at B beside a passed one in the span, a relay copy with ``STORE_FULL`` that
  binds in the span, and P and B on either side of the wrap of the 16-bit
  tags.
- A store held behind a missing H while the DSP port is still busy with a
  frame, where the release waits for the port. A store held by phone copies
  still waiting for their numbers is covered only with H's own copy among them
  (``lost_frame``), not with a passed copy of another frame, where the release
  comes after the requested relay copy of H, nor with failed copies alone.
- Scan shift, which the project's scan simulation covers, and test mode beyond
  the radio reset pulse in ``reset_rf`` and the two core reset pulses in
  ``reset_core``.
- A status table holding random rows at power-up, which the bench cannot set
  from the ports. The four-state reset simulation (``make reset-xsim``) fills
  the SRAM model with rows that mark frames 0 to 3 delivered, good, merging and
  lost, and checks that no message is taken before every row is cleared and
  that two ``ANSWER`` messages waiting from the release give the lost-frame
  markers of frames 0 and 1, in order. It also holds ``rf_rst_n`` low alone
  while the core answers a register read. Then, at each of the four phases of
  ``rf_valid`` high one ``rf_clk`` cycle in four, it holds ``rf_rst_n`` low
  across a core reset and fails on any FIFO write or sample read before
  ``rf_rst_n`` rises; the first sample after it must carry the gap flag, and
  the first after a core reset alone must not. On a copy of the RTL whose
  capture does not wait after the core reset it fails at two of the phases.
- The radio reset's timing inside the block. Which flops ``rf_rst_n`` reaches is
  checked on the synthesized netlist instead (``make check-resets``, with its
  bad case in ``make check-resets-bad``).
