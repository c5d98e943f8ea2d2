Protocol models
===============

The tracker keeps the frame stream in order while four kinds of requester
change its state: packet verdicts, merge verdicts, side-link answers and
delivery. Two pieces of that state are shared. The entries and the status table
are changed by packets and messages over milliseconds, and the status table
itself is changed by a five-cycle read-modify-write on a single-port SRAM. Both
were checked in Murphi before the tracker's RTL was written, each at the
smallest size at which its requests collide. The models are explicit-state
models checked with Rumur (Debian package ``rumur``, version 2025.02.02).

``make model`` runs ``murphi/run.sh build/murphi``, outside CI. For each model
the script runs

.. code-block:: sh

   rumur --threads 4 --deadlock-detection MODE --output build/murphi/NAME.c murphi/NAME.m
   cc -std=c11 -O2 -mcx16 -o build/murphi/NAME build/murphi/NAME.c -lpthread
   timeout 300 build/murphi/NAME > build/murphi/NAME.log

with ``MODE`` ``stuck`` for ``sidelink`` and ``stuttering`` for ``status_rmw``.
A model passes when its checker exits with 0, prints ``No error found`` and
reports its state count. A build failure, an error, an unreached ``cover`` or a
run past 300 s fails it, and the script ends with ``N passed, N failed``.

Message model
-------------

``murphi/sidelink.m`` holds the tracker's entries, the status rows, the
delivery point H, the missing-frame record (requests sent), the previous
phone copy's SEQN and verdict, and the two-entry side-link input buffer. The
phone, the primary and the DSP are around it. Each rule is one step of the
protocol:

- a phone copy: heard or not, kept or not (while H is missing only with two
  entries free), CRC passed or failed, received or missed by the primary, a new
  frame or its one repeat, which the phone sends when the primary missed the
  frame or when the primary's acknowledgment was lost (a primary that has the
  frame ignores the repeat);
- a relay copy: heard with its relay header passing or not, kept or not, CRC
  passed or failed, fit for merging (both fit, the relay header's L within the
  phone copy's type) or not. Its header gives the clock B of the copy that the
  primary took and the clock P at which it took the frame before (B when it
  has not), and it binds as the plan's Tracker rules say;
- a merge verdict, a phone copy's deadline, a request with the primary's
  answer (available or not), an answer taken from the input buffer, delivery
  of H as data or as a lost-frame marker;
- ``quiet``: phone and primary send nothing more.

Ghost fields carry the truth that the tracker cannot see: the frame whose bits
an entry holds, whether those bits passed a CRC, the frame of each status row,
and the next frame the DSP expects.

==============================================  ==============  ============
size                                            model           design
==============================================  ==============  ============
entries (slot and frame buffer)                 2               8
frame numbers                                   modulo 4        modulo 256
status rows, window ahead of H                  2               64
numbers behind H taken as duplicates            1               64
numbers far ahead of H                          1               128
frames the phone sends in a run                 3               no limit
``FRAME_BASE``                                  2               any
transmissions of one frame by the phone         2               no limit
request attempts (``TRK_CFG.retry``)            2               3
relay copies of one frame                       2               no limit
side-link input buffer                          2               2
==============================================  ==============  ============

With ``FRAME_BASE`` at 2 the third frame gets number 0 again, so the run
crosses a wrap of the frame numbers. The start state holds the rows of the two
frames delivered before it.

What the model leaves out:

- Time. Deadlines and request intervals are not counted, so a deadline may run
  out and a request may go at any moment after H becomes missing. Every order
  of these events is covered, but ``DEADLINE``, ``REQ_INTERVAL`` and "at once"
  are not checked. The one exception is the release of a missing H while every
  entry holds a copy: it takes some cycles and a packet takes a slot, so no
  packet rule is enabled in that state, and the release (the lost-marker rule,
  which a missing H enables at any time) goes first.
- The steps within a packet. A copy is one step at its verdict, and it may be
  not kept even when an entry is free then (the entry may have been freed after
  its header). The primary's answer is written into the input buffer with the
  request.
- The phone runs at most three frames ahead of H and sends each frame at most
  twice. Copy r of frame f has clock tag 2f + r, so tags never wrap within a
  run, and P and B are compared as plain numbers. A relay copy of a frame comes
  before the phone's next frame but one, and relay copies and answers name
  frames at most one number behind H (64 in the design).
- ``CTRL.merge_en`` and ``CTRL.request_en`` as bits. Their clear settings are
  covered, because a merge may be found unfit and a request need not be sent.
- At most one merge runs, because two entries hold one pair.
- ``FRAME_BASE`` writes, resets, status events, counters, interrupts and the
  DSP word stream (a delivery is one step).
- States in which an answer still waits while H has moved more than one frame
  past the frame it names are discarded (a Murphi ``assume``). With 256 numbers
  that takes 64 frames.
- The status table's pipeline. Each table event is one step here, and the
  pipeline model shows that the pipeline gives that result.

Properties:

- Ownership: an entry is free, a phone copy waiting for its number, or held by
  exactly one status row (the copy to deliver of a good row, or either copy of
  a merging row). None stays receiving between steps.
- Data: a delivered entry is good, holds the bits of the frame the DSP expects,
  and passed a CRC (phone, relay or merge). A good row's entry holds its frame,
  and so does the phone entry of a merging row, so no copy is delivered or
  merged under another frame's number. A row found for a frame in the window
  belongs to that frame.
- Order: H is always the number of the frame the DSP expects next, which moves
  by one at each delivery, as data or as a lost marker, so frames reach the DSP
  in order and once. A lost marker is given only for a frame that was sent.
- Unexpected messages: a relay copy or an answer for a frame in a state that
  the rules do not handle stops the check with an error.
- Store: no copy arrives while the store is blocked (an assertion in the copy
  rules), so the requested copy of H and later frames are never turned away by
  a store that only the release of H can empty. The store is blocked when H is
  missing, every entry holds a copy, and either no waiting phone copy passed or
  a relay header has named H since H was reached. The release at once never
  comes while a phone copy of H that passed waits and no relay header has
  named H (an invariant).
- Progress: after ``quiet`` every rule frees an entry, takes an answer, sends
  one of at most ``RETRY`` requests or moves H, so every run ends. It must end
  in the ``settled`` rule (every frame named by a relay header delivered or
  lost, every entry free). A state with no rule enabled is reported as stuck.
- Twelve ``cover`` statements must each be reached: a relay copy behind H, far
  ahead of H, and of a frame already good, lost or merging; a phone copy taken
  as a retransmission; a merge that passes; an answer without a copy for a
  frame good or merging; a relay copy of a wrapped number taken; the requested
  copy of H taking the last free entry; the requested copy of H binding its
  passed phone copy in a full store; all entries in use; a repeat of the frame
  before held between P and B; a copy bound between P and B giving the frame.

Pipeline model
--------------

``murphi/status_rmw.m`` follows the status table cycle by cycle: the four event
sources with their holding registers, the fixed-priority arbiter (merge verdict,
packet verdict, answer, delivery), the event registers of cycles 1 to 4, the
SRAM's input register (read or write, row, data), the SRAM output and the
64x64 table itself. Cycle 0 grants and loads the read into the input register,
the SRAM reads at the end of cycle 1, cycle 2 captures the output, cycle 3
computes and loads the write into the input register, and the SRAM writes at
the end of cycle 4. An event stalls while an event in cycles 1 to 4 has its row
(F mod 64). There is no bypass.

The events change a row as the tracker rules do: a merge verdict turns a
merging row good or empty, a packet verdict writes good, merging or failed into
an empty or older row, an answer without a copy marks an empty or older row
lost, an answer with a copy changes nothing, and a delivery writes the row as
delivered. Every granted event writes its row back, changed or not. A ghost
copy of the table takes each event whole, in grant order.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - size
     - model
     - design
   * - frame numbers
     - 0, 1 and 2 (0 and 2 share row 0)
     - 256
   * - rows
     - 2
     - 64
   * - events each source raises in a run
     - 1, at any cycle, for any frame and verdict
     - no limit
   * - runs
     - without end, each from the table the last one left
     -

The model leaves out two events of one source within a run, the event queue
of the status port, the entry descriptors (changed in cycle 3 with the row) and
the spacing of the sources' events.

Properties:

- No read during a write: a grant and a write never load the SRAM's input
  register at the same edge.
- No lost update: each write equals the ghost row, unless a later event for that
  row is already in flight (never, with the stall). The table equals the ghost
  table whenever the pipeline is idle.
- A merge verdict is granted within 5 cycles of reaching the arbiter. Merge
  verdicts are one-cycle pulses without back-pressure, and there is at most one
  for each relay packet, so one holding register is enough.
- No deadlock or starvation: the run ends once every event is written, and the
  next run starts only then. A state whose every rule leads back to itself (an
  event never granted) is reported.
- A ``cover`` must be reached in which an answer waits behind a merge verdict for
  its frame.

Results
-------

Both committed models pass. Times are for the checker on three threads (the
script's steps run with ``--threads 3``), without the 10 s that each build
takes, and the two together took 4 min 8 s. Memory was measured in the earlier
four-thread run, before the store rule of D14's residue, and not again.

==============  ==========  ===========  ======  =======  =====================
model           states      rules fired  time    memory   result
==============  ==========  ===========  ======  =======  =====================
``sidelink``    5,108,287   49,021,400   196 s   n/a      no error, covers hit
``status_rmw``  6,963,856   17,855,538   39 s    364 MB   no error, cover hit
==============  ==========  ===========  ======  =======  =====================

Before the store rules of D14 the message model had 2,044,951 states and
17,444,394 rules fired, and after them 1,735,447 and 13,407,954, because a phone
copy no longer takes the last entry while H is missing and no packet comes while
the store is blocked. The repeat of a frame that the primary already took
(D15) more than doubled it, to 3,787,784 states (103 s on four threads). On
two threads that took 194 s, too close to the 300 s limit, so the script runs
four. The wait for a passed copy of H (D14's residue) lets packets arrive in a
full store and brought the count to 5,108,287.

The first versions were larger. The message model with counted timers, a
separate receive step for each copy and a free relay order passed five
minutes at three frames, so timers became free choices and each copy one step.
The pipeline model with four wait counters and two events a source passed five
minutes as well. It now counts only the merge verdict's wait and raises one
event a source in each run.

Rules decided
-------------

Where the plan (sections Entries and frame store, Tracker rules, Status table)
and the interface (sections Side link, Status events, Where requests meet) are
silent or fail a property, the models decide as below. The committed models follow
these rules. Each is written as a proposed wording for the specification, with
the bench scenario that shows it.

D1. Binding. A relay copy that names a phone copy already good (or being
merged) for its frame was a duplicate, and "so is the phone copy that it names"
freed the entry that held the frame, while the row still pointed at it
(scenario S1). Proposed wording: "A relay copy whose relay header passes binds
the phone copy with that clock tag that is still waiting for its number, if
any. A duplicate relay copy is dropped, and so is the phone copy that it binds."

D2. Answers without a copy. "An ANSWER with available 0 for a frame that is
still undelivered marks it lost" leaked the entry of a frame that had become
good from a late relay copy (S2). Proposed wording: "An ANSWER with available 0
marks the frame lost when it is 0 to 63 frames ahead of H and is neither good
nor being merged. Otherwise it changes nothing."

D3. Deadline during a merge. Releasing H at its deadline while H was merged
left both merge entries held by no row (S3). Proposed wording: "H is not
released while it is being merged. If the merge fails, H is missing again and
is released at once when its deadline has passed."

D4. Relay copy without a free entry. The rules said nothing of a relay copy
that raised ``STORE_FULL``. Ignoring it leaves a passed phone copy unbound, and
its frame is lost (S5). Proposed wording: "A relay copy that found no free
entry still applies the rules, as a copy that failed and cannot be merged: it
binds its phone copy, which makes F good if that copy passed, and it names F."

D5. Relay copy of a frame being merged. The rules listed no case for it, and
the model stopped on it (relay copy of a frame in an unexpected state). It is taken
as a duplicate, covered by D1's wording with "being merged" added to "already
good, delivered or lost". At the block's timing it cannot happen, because a
merge lasts at most 518 cycles (4.4 us) and a relay packet far longer.

D6. A failed merge. Proposed wording: "If the merge fails, both entries are
freed and F is missing."

D7. Rows of lost frames. A lost marker that left H's row as it was let a row
keep an old frame with the number of a new one after the numbers wrapped, and
the new frame was taken as delivered (S6). Proposed wording: "Delivery of H, as
data or as a lost-frame marker, writes H's row as delivered."

D8. Window. The plan does not say what "behind the delivery point" is for
8-bit numbers. After a relay outage longer than the table, every relay copy is
more than 63 frames ahead of H, was taken as behind it, and the stream stopped
for good (S4). Proposed wording: "A frame F is ahead of H when (F - H) mod 256
is 0 to 63, far ahead when it is 64 to 191, and behind when it is 192 to 255. A
relay copy of a frame behind H is a duplicate. A relay copy of a frame far
ahead is dropped with the phone copy it binds and raises ``DUPLICATE``. F counts
as named, and H is released at once, frame after frame, until H = F: a good
frame is delivered, a frame being merged waits for its verdict, and every other
one is released as lost. An answer for a frame that is not ahead changes
nothing." The model checks that the release at once is safe. That it keeps up
with the live stream (a deadline for each of 64 frames would not) rests on
timing and is not checked.

D9. Missing. "H is missing when it failed twice or a later frame has been seen"
depends on copies that carry no frame number. Proposed wording: "H is missing
when a relay header has named H or a later frame, and H is neither good, being
merged nor lost. Frames after the last one named wait until a later frame is
named."

D10. The status table after reset. The SRAM keeps its contents through a core
reset, so an old row can say that the first new frame was delivered (S7).
Proposed wording: "After reset the tracker clears the 64 rows, one a cycle,
before it grants the first event."

D11. No read in a write cycle. The read of an event granted while another event
is in cycle 3 and that event's write both enter the SRAM's input register at
the same edge. Read as "no grant while an event is in cycle 4", the plan allows
exactly that (S11). Proposed wording for the Status table section: "An event
whose row (F mod 64) matches an event in cycles 1 to 4 stalls until that write
is done. No event is granted while another is in cycle 3, because its write and
the new read would enter the SRAM's input register at the same edge. There is no
bypass." At most three events are then granted in six cycles.

D12. The stall compares rows. Frames 64 apart share a row. Comparing 8-bit
frame numbers lets an event of one restore a row that an event of the other has
just changed (S12). This is in D11's wording ("row (F mod 64)").

D13. The model takes every granted event to write its row, changed or not. An
answer with a copy, as in the design review's case R5, then needs the stall
like any other event.

D14. Store held behind a missing H (design review C6). With two entries the
model reached a state in which H was missing and both entries held copies, one
of them a phone copy still waiting for its number, and the next copy found no
entry. In the design this is the blockage of one-slot frames, which the
deadline ends only after up to 18 frames. Wording, now in Tracker rules: "While
H is missing, the last free entry is kept for a relay copy", and "When H is
missing and every entry holds a copy, H is released at once as a lost-frame
marker." Every entry holds a copy when none is free, receiving or being merged.
A phone copy waiting for its number counts as held. Bench: ``lost_frame``, the
first two one-slot phases. The reservation gives the requested copy of H its
chance before H is released. No property of the model tells it apart, because
the release alone keeps the store property, so the second one-slot phase of
the bench shows it.

D14 first let the release go while a waiting phone copy that passed might be
H's own, whose requested relay copy would have bound it (design review C6,
residue (a)). Wording, now in Tracker rules: such a copy holds the release back
until a relay header has named H since H was reached. The requested copy binds
it with or without a free entry, and if H is still missing after that header,
the release goes ahead. The model tracks that naming in one flag, cleared when
H moves. Bench: ``lost_frame``, third one-slot phase. The reservation's own
cost, a passed phone copy of a later frame turned away while only the kept
entry is free (residue (b)), is kept, and the bench lists it as a miss.

D15. Binding between P and B (design review C3). The secondary kept the phone's
first copy of a frame at clock A, the primary took only the repeat at B, which
the secondary missed, and the relay header named B. Copy A was never bound,
so the frame was requested and A held its entry until its deadline. The relay
header now carries the frame's SEQN and the clock P at which the primary took
the frame before. Wording, now in Tracker rules: a relay copy binds the copy at
B and every waiting copy with its SEQN whose tag lies after P and before B; the
copy at B speaks for the frame if it passed, else the earliest bound copy that
passed, else the copy at B, and every other bound copy is freed. To reach the
case where the SEQN matters, the phone now also repeats a frame that the
primary took, when the acknowledgment was lost. That repeat lies after P, and
only its SEQN tells it from a copy of the next frame. Bench:
``deadline_race``, its first two phases.

Points left open
----------------

These need a change beyond a rule's wording, so the models stay as the plan
has them.

- SEQN after a missed phone copy. A phone copy is taken as a retransmission when
  its SEQN equals that of the previous phone copy whose header passed. If the
  copy between them was not heard, a new frame is dropped (S8). The proposal is that
  a phone slot ending in ``NO_SYNC`` or a failed header clears the previous-SEQN
  record. The tracker already receives ``no_sync`` and ``rx_kind``.
- Retransmissions and clock tags, when the primary has not taken the frame
  before. The primary then sends P equal to B, and the secondary's earlier copy
  of the same payload, even one that passed, is not bound (S9). D15 closes S9
  whenever the primary took the frame before.
- ``FRAME_BASE`` during traffic (not modeled). The interface says that frames
  behind a new ``FRAME_BASE`` are freed "as they are next seen". A good frame
  that is never relayed again keeps its entry for good, and rows of the old
  numbers stay as they are. The proposal is that ``FRAME_BASE`` is written only while
  ``STATUS[7:0]`` is zero, and that the write clears the status table as after
  reset (D10).

Bench scenarios
---------------

Each counterexample the models printed is written here as a sequence of
packets and messages for the testbench, with the outcome under the decided
rules. All start with ``FRAME_BASE`` 0x02, ``CTRL`` at its reset value and the
DSP ready unless said. The model numbers 2, 3, 0 are frames 0x02, 0x03, 0x04
here, and t0, t1 and t2 are the clocks of successive phone slots. S1 to S9 and
S14 come from the message model, S10 to S13 from the pipeline model.

S1 (D1), a re-relayed copy of a frame that is good and not yet delivered:

#. DSP ready low.
#. Phone slot t0: frame 0x02 passes (``PHONE_OK`` t0) and is kept. The primary
   also receives it.
#. Phone slot t1: frame 0x03, no access code found (``NO_SYNC``).
#. Relay copy of 0x03 naming t1, CRC fails: ``RELAY_FAIL`` 0x03, ``REQUEST``
   0x02 attempt 1.
#. ``ANSWER`` 0x02 available 1.
#. Relay copy of 0x02 naming t0, CRC fails: 0x02 is good from the phone copy.
#. Relay copy of 0x02 naming t0 again: ``DUPLICATE`` 0x02, no entry freed.
#. Phone slot t2: frame 0x04 passes and is kept in another entry.
#. DSP ready high. Expected: 0x02 with the bytes of the t0 copy, then 0x03 as
   a lost marker at its deadline (or data if relayed again), then 0x04.

Under the old wording step 7 freed the entry of 0x02, step 8 wrote 0x04 into
it, and 0x02 was delivered with 0x04's bytes. The model's shortest trace was
the same with the first relay copy of 0x02 merged (step 6 failing and fit), and
step 7 arriving during the merge, which the block's timing rules out.

S2 (D2), an answer without a copy after the frame became good:

#. Phone slots t0 and t1: frames 0x02 and 0x03 not heard (``NO_SYNC``), both
   received by the primary.
#. Relay copy of 0x03 naming t1, CRC fails: ``REQUEST`` 0x02.
#. Relay copy of 0x02 naming t0, CRC passes (``RELAY_OK`` 0x02).
#. ``ANSWER`` 0x02 available 0, offered after step 3's packet has ended.
#. Expected: the answer changes nothing. 0x02 is delivered (``DELIVERED``), and
   ``STATUS[7:0]`` returns to 0.

Under the old wording 0x02 gave ``LOST`` and its entry was never freed.

S3 (D3), the deadline during a merge:

#. Phone slot t0: frame 0x02 of 1,021 bytes fails and is kept.
#. Phone slot t1: frame 0x03 not heard.
#. Relay copy of 0x03 naming t1 fails: ``REQUEST`` 0x02. H is missing from here.
#. Relay copy of 0x02 naming t0 fails, fit: ``MERGE_START`` 0x02. The merge
   makes 513 reads and lasts 518 cycles.
#. ``DEADLINE`` set so that it runs out between ``MERGE_START`` and the verdict
   (the bench sweeps it by one tick).
#. Expected: no ``LOST`` 0x02 before the verdict. ``MERGE_PASS`` gives
   ``DELIVERED`` 0x02 with the merged bytes, ``MERGE_FAIL`` gives ``LOST`` 0x02
   right after it.

S4 (D8), a relay outage longer than the table:

#. Phone copies of 0x02 to 0x47 arrive, and no relay copy is heard for them.
#. Relay copy of 0x48 passes its relay header. (0x48 - 0x02) = 70, far ahead.
#. Expected: ``DUPLICATE`` 0x48, lost markers for 0x02 to 0x47 at once,
   ``REQUEST`` 0x48. Relay copies from 0x49 on are taken as usual, and 0x48 is
   delivered from a relayed copy or lost at its deadline.

Under the old wording every later relay copy was dropped as behind H and the
DSP received nothing more.

S5 (D4), a relay copy that finds no free entry:

#. DSP ready low. Frames 0x02 to 0x08: phone and relay copies pass. Seven
   entries hold good frames.
#. Phone slot: frame 0x09 passes and is kept in the eighth entry.
#. Relay copy of 0x09 naming that slot's clock: ``STORE_FULL`` (relay).
#. DSP ready high. Expected: 0x02 to 0x09 delivered in order, 0x09 from its
   phone copy, with no ``REQUEST``.

S6 (D7), a row left by a lost frame (for the tracker's unit bench, because it
needs 257 frames):

#. Frame n is delivered, so row n mod 64 holds n.
#. Frames n+64, n+128 and n+192 are never named by a relay header. Later frames
   are, so each of them is released as lost at its deadline.
#. Relay copy of frame n+256 (number n) passes.
#. Expected: n+256 delivered. Under the old wording it was a ``DUPLICATE``.

S7 (D10), a core reset with old rows:

#. Frames 0x02 to 0x05 delivered.
#. ``core_rst_n`` asserted and released. The status SRAM keeps its contents.
#. Registers written again, ``FRAME_BASE`` 0x02.
#. Phone and relay copies of 0x02 pass.
#. Expected: ``DELIVERED`` 0x02. An uncleared table gives ``DUPLICATE`` 0x02.

S8 (open point), SEQN after a missed phone copy:

#. Phone slot t0: frame 0x02, SEQN 0, passes.
#. Phone slot t1: frame 0x03, SEQN 1, not heard.
#. Phone slot t2: frame 0x04, SEQN 0, header passes.
#. Expected under the present rules: ``DUPLICATE`` with clock tag t2, not kept.
   0x04 is delivered only if its relay copy passes. With the proposed change it
   is kept.

S9 (open point), a relay copy naming the phone's retransmission:

#. Phone slot t0: frame 0x02 passes at the secondary (kept). The primary fails
   it.
#. Phone slot t1: the phone sends 0x02 again with the same SEQN. The secondary
   drops it (``DUPLICATE`` t1) or does not hear it. The primary receives it.
#. Relay copy of 0x02 naming t1, CRC fails.
#. Expected with P equal to t1 (the primary has not taken 0x01): ``REQUEST``
   0x02, and ``LOST`` 0x02 unless a relayed copy passes, although the t0 copy
   passed. With P before t0 (D15) 0x02 is good from the t0 copy. The bench's
   ``models`` run sends P equal to t1.

S10 (the stall, design review R5), a merge verdict and an answer for one
frame in successive cycles:

#. ``FRAME_BASE`` 0x11. Frame 0x11 merges (phone and relay copies fail, fit).
#. ``ANSWER`` 0x11 available 1, timed to reach the arbiter one cycle after the
   merge verdict. The bench sweeps it from 4 cycles before to 4 cycles after
   ``MERGE_PASS``.
#. Expected: 0x11 delivered once with the merged bytes, and no ``REQUEST``
   0x11 after ``MERGE_PASS``.

Without the stall the answer read the row before the merge verdict's write and
wrote "merging" back after it. The model printed ``write differs from the
events applied one at a time``. Its first trace of the same fault was a failed
merge verdict and a packet verdict for one frame in one cycle.

S11 (D11), a write and a read at one edge: a merge verdict for frame 0x02,
then 3 cycles later a packet verdict for another frame (a relay copy whose
packet ends then). The bench sweeps the offset from 0 to 6 cycles. Expected:
both frames' rows right, both frames delivered. With grants blocked in cycle 4
instead of cycle 3, the model printed ``read and write meet at the SRAM input
register``.

S12 (D12), events for frames 64 apart, for the tracker's unit bench: with H at
0x40, the delivery of 0x40 and, in the same cycle, the packet verdict of a late
relay copy of 0x00 (64 behind H, a duplicate), both on row 0. Expected: row 0
holds 0x40 as delivered afterwards. The model's trace was a merge verdict and
an answer for two frames of one row. With the stall on 8-bit numbers it printed
``write differs from the events applied one at a time``.

S13, all four sources in one cycle: the merge verdict of 0x04, the packet
verdict of a duplicate relay copy of 0x03, an ``ANSWER`` 0x03 and the delivery
of 0x03 (good, H = 0x03) reach the arbiter together. Expected: all four are
granted, 0x03 is delivered once and then 0x04. When an event also stalled on
other waiting events for its frame, the three events for 0x03 waited for each
other for good, and the model printed ``deadlock``.

S14 (D15), a repeat of the frame before between P and B, with H at 0x0C:

#. The primary takes 0x0C at t0, which the secondary does not hear. Its relay
   copy names t0 and passes.
#. Phone slot t1: the phone repeats 0x0C, because the acknowledgment was lost.
   The secondary keeps it (passed, SEQN of 0x0C).
#. Phone slot t2: 0x0D passes at the secondary and is kept. The primary misses
   it.
#. Phone slot t3: the phone repeats 0x0D, and only the primary receives it.
#. Relay copy of 0x0D naming t3, with P = t0 and the SEQN of 0x0D, fails.
#. Expected: 0x0D good from the t2 copy and delivered with its bytes, with no
   ``REQUEST``. The t1 copy is not bound and is freed by its age. Without the
   SEQN comparison the t1 copy, the earliest that passed, gives 0x0D the bytes
   of 0x0C.

Checks seen failing
-------------------

Each check was seen to fail on a rule broken on purpose, in a scratch copy of
the model (the committed models are unchanged). Each copy was checked on one
thread, so that the trace printed is a shortest one.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - change to the model
     - printed
     - states
   * - message model: no lost marker for a missing H
     - ``deadlock`` (after a failed relay copy of 0x02, two answers with a copy and ``quiet``)
     - 182,887
   * - D1 undone
     - ``invariant "every entry has one owner" failed``
     - 45,548
   * - D2 undone
     - ``invariant "every entry has one owner" failed``
     - 30,415
   * - D3 undone
     - ``invariant "every entry has one owner" failed``
     - 15,220
   * - D4 undone
     - ``passed phone copy left unbound because its relay copy found no entry``
     - 116
   * - D5 undone
     - ``relay copy of a frame in an unexpected state``
     - 45,548
   * - D7 undone
     - ``status row of an older frame with the same number``
     - 18,603
   * - D8 undone (far ahead taken as behind)
     - ``relay copy of a frame ahead of H dropped as a duplicate``
     - 932
   * - D10 undone (row 0 holds number 2 at the start)
     - ``status row of an older frame with the same number``
     - 42
   * - SEQN record kept (S8)
     - ``phone copy of a new frame dropped as a retransmission``
     - 448
   * - single clock tag (S9)
     - ``frame lost while a passed phone copy of it is held``
     - 3,822
   * - D15 without the SEQN comparison
     - ``invariant "good rows hold their own frame" failed`` (frame 0 taken by the primary at tag 0
       and unheard, its repeat at tag 1 kept and passed, frame 1 taken at tag 2, and a relay copy of 1
       with P = 0 binding the repeat)
     - 3,296
   * - message model: no early release (packets enabled while the store is blocked)
     - ``copy arrives while H is missing and the store is blocked`` (after a failed phone copy of 2
       kept, 3 unheard, and 3's relay copy kept and passed)
     - 3,735
   * - message model: release at once with a passed copy waiting and H not named (D14's residue
       undone)
     - ``invariant "store blocked while a passed copy of H waits unnamed" failed`` (after a passed
       phone copy of 2 kept that the primary missed, 3 unheard, and 3's relay copy kept and passed)
     - 719
   * - pipeline model: no stall
     - ``write differs from the events applied one at a time``
     - 121,393
   * - no stall, merge verdicts and answers only
     - the same, the case of S10
     - 250
   * - grants blocked in cycle 4 instead of 3
     - ``read and write meet at the SRAM input register``
     - 15,965
   * - stall on 8-bit frame numbers
     - ``write differs from the events applied one at a time``
     - 93,316
   * - stall also against other waiting events
     - ``deadlock`` (the three events for one frame of S13 wait for each other)
     - 203,641

For D4, D8, S8 and S9 the copy also carried an assertion that names the harm,
because the harm there is a lost frame, which the properties allow. The S8 row
shows a weakness that the committed rules keep. The S9 row was checked before
D15, which closes S9 when the primary took the frame before. Two errors in the first
versions of the models were errors of the models themselves (the pipeline model captured the output of
the next read instead of its own, and a ghost frame number fell out of its
range). They were fixed in the models and are not part of the protocol.
