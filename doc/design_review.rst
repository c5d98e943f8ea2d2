Design review
=============

Findings R1 to R9 come from a review of the plan against the requirements
before design work. Findings C1 to C6 come from a second reading of the plan,
after the design was built; each was run as a directed test on the design as it
stood, and the design was changed only where the test failed. Findings L1 to
L3 come from the layout and sign-off runs after the freeze. Findings S1 to S4
come from a reading of the 133 MHz grade's plan (plan, 133 MHz grade) against
the constraints, the flow and the layouts of runs 15 and 19. Each finding was
worked through a concrete case. The last column names the bench run or flow run
that covers it (bench runs are listed in doc/verification.rst, runs in runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Depth-8 FIFO with both Gray pointers at 5 and ``rf_rst_n`` asserted
       alone: the write pointer goes to 0, the core sees 11 entries and reads
       stale samples. A short core reset alone leaves up to 8 old samples.
     - serious
     - Either reset clears both FIFO sides, asserted asynchronously and released
       through each side's own synchronizer (``srx_clk_rst``). Both reset paths
       are listed crossings.
     - bench runs ``reset_rf`` and ``reset_core``; crossing check
   * - R2
     - Frame n lost on both copies and requested while 2-DH5 frames arrive every
       3.75 ms: an 8 KiB store fills after 11 or 12 frames while the window still
       admits frame n+12.
     - serious
     - Eight 1 KiB entries, so at most eight frames hold data. The 64-entry table
       keeps numbering and state only. The deadline releases a missing frame as a
       lost-frame marker, and a copy with no free entry is checked, not kept, and
       reported.
     - bench run ``lost_frame``; message model
   * - R3
     - At 54% and a 160 um combiner channel the slot block is 1,729 um wide and
       its north-east corner falls inside a 150 um keep-out of the notch.
     - serious
     - 120 um combiner channel, slot block against the south and west core edges,
       100 um keep-out, 100 um corridor above the slot block; corridor wires
       counted in the plan.
     - floorplan check in CI; first global-route congestion map in runs/
   * - R4
     - A relay packet's frame number was covered only by the payload CRC, which
       has failed whenever a merge is needed; a bit error in it stores a correct
       merge under the wrong frame.
     - serious
     - The relay header has its own CRC-8; a merge runs only when it passes and
       its phone clock matches a held phone copy.
     - bench run ``relay_header``
   * - R5
     - Five-cycle read-modify-write on the single-port status table: a merge
       verdict for frame 17 at cycle t and an answer for frame 17 at t+1 both read
       the old entry, and the second write restores "merge running".
     - serious
     - One read-modify-write pipeline behind a fixed-priority arbiter; a matching
       frame number in flight stalls until its write completes; no read in a
       write cycle; no bypass.
     - pipeline model; bench run ``rmw_collision``
   * - R6
     - Macro inputs come from scan registers, so shift makes random SRAM reads and
       writes, about 10 mW in all.
     - minor
     - Wrappers hold ``A_MEN`` low while ``scan_en`` is high; the grid is sized
       from the larger of functional and shift power.
     - scan shift simulation
   * - R7
     - A core reset after word 50 of a 170-word DSP frame: the next frame ends with
       one ``dsp_last`` and the DSP sees 220 words.
     - minor
     - Each frame starts with a header word marked by ``dsp_first``; a frame cut
       short is dropped by the DSP.
     - bench run ``reset_core``
   * - R8
     - The merge figure was measured from the second copy's failure event and
       allowed 350 cycles, which can't be compared with 345 cycles plus a 6-cycle
       verdict.
     - minor
     - ``merge_cycles`` runs from the merge-start event (first slot read) to the
       merge-verdict event; with 342 reads the goal is at most 347.
     - bench run ``workload`` (``FIGURE merge_cycles``)
   * - R9
     - Four shared multipliers make a filter tap cost 35 to 60 cells, so 24 to 40
       taps move the count by only 1 to 3%.
     - minor
     - The plan states the range; a larger error is corrected in the documents; the
       filter response at the chosen length is in the reference model.
     - first synthesis's cell count in runs/; model/filter_coef.py
   * - C1
     - ``rf_rst_n`` alone cleared ``core_clk`` flops of the FIFO's read side
       (``smp_valid``, read pointer, write-pointer synchronizer)
       asynchronously while the filter kept running, so a core flop could see
       ``smp_valid`` change at its edge.
     - serious
     - The radio reset clears only its own synchronizer on ``rf_clk``; two more
       flops then stop the capture synchronously and set the drop flag. The
       core reset alone clears both FIFO sides, through a synchronizer on each
       clock. Samples already written are still read, and the next one carries
       the gap flag.
     - ``make check-resets`` on the synthesized netlist (bad case in
       ``make check-resets-bad``); bench run ``reset_rf``; ``make reset-xsim``
   * - C2
     - Registering ``dsp_ready`` and ``lc_msg_out_ready`` at the port, as the
       rule for every input asks, would repeat or lose words on both output
       streams.
     - minor
     - None needed: both act on their output registers in the cycle they
       arrive. The interface states the exception, and each keeps its
       interface's input delay.
     - bench runs ``frames`` and ``models`` (ready after valid, every other
       cycle, held high)
   * - C3
     - (a) Relay copy 10 is received (its frame had SEQN 0). A fade hides
       phone copies 11 and 12 and relay copies 11 to 13, and phone copy 13
       passes with SEQN 1, as frame 11 had. A tracker that numbers phone copies
       by SEQN delivers it as 11. (b) The secondary keeps frame 11's phone copy
       at clock A, the primary accepts only the repeat at clock B, which the
       secondary misses, and the relay header names B.
     - (a) none, (b) minor
     - (a) Handled already: a phone copy is numbered only when a relay header
       binds it, never by SEQN alone, so copy 13 waits until relay copy 13
       binds it. (b) Fixed after the freeze. Copy A was never bound, so
       frame 11 was requested, and lost if the relayed answer failed too,
       while A held an entry until its age limit. The relay header grows to
       twelve bytes (``LENGTH_R`` is L + 16) and adds frame 11's SEQN and the
       tag P at which the primary accepted frame 10. A relay copy also binds
       every held copy with that SEQN whose tag lies between P and B, and one
       that passed gives the frame. A repeat of frame 10 in that span carries
       the other SEQN and stays unbound. Its layout did not route at this
       floorplan (run 08), so it was left out of run 09. It is back in the
       RTL, laid out after the rework of the slot-block junction (L1),
       through sign-off in run 13 and signed off in run 14.
     - bench runs ``models`` (a) and ``deadline_race`` (b: copy A gives frame
       0x0B with no request, and a repeat of 0x0C between P and B is not
       bound to 0x0D). With binding by B alone ``deadline_race`` fails on an
       unexpected ``REQUEST`` 0x0B, and without the SEQN comparison on 0x0D
       delivered with the repeat's bytes; message model
   * - C4
     - After a core reset the status table's SRAM keeps stale or random rows,
       and ``lc_msg_in_ready`` rose three cycles after the release, while the
       64 rows were still being cleared.
     - minor
     - ``lc_msg_in_ready`` stays low until the last row is written (67th edge
       after the release); events already waited for the clear.
     - bench run ``reset_core`` (a frame held across the reset, relayed
       again); ``make reset-xsim`` (stale rows at power-up)
   * - C5
     - A 679-byte 2-DH5 phone copy whose LENGTH reads 167 (the 512 bit wrong)
       stopped after 171 bytes and stored 1,368 of its 5,464 soft bits, and
       its LENGTH then disagreed with the relay copy's, so no merge ran. Read
       as 935 (the 256 bit wrong), reception ran about 1 ms past the packet
       and missed the next one. The payload header has no check, and the
       relay header carried no length.
     - serious
     - The relay header grows to ten bytes and carries L under its CRC-8;
       ``LENGTH_R`` is L + 14 (twelve bytes and L + 16 since C3(b)). A phone copy is received and stored up to its
       type's maximum and checked at its LENGTH, a LENGTH above the maximum
       fails it, and a relay copy ends at its L. The merge runs over L when L
       is within the phone copy's type, and the frame is delivered with L.
     - bench runs ``workload`` (frames 0xFE and 0xFF) and ``relay_header``
   * - C6
     - ``DEADLINE`` (2,592 ticks, 22.5 ms) is about six 2-DH5 frame times. With
       one-slot packets and frame n missing, up to 18 frames arrive before it,
       against eight entries. Once n+1 to n+8 are held, every later good copy
       gets ``STORE_FULL``, and the requested relay copy of n finds no entry
       either, so n is lost and the stream stands until the deadline.
     - serious
     - While H is missing the last free entry is kept for a relay copy, so a
       phone copy that finds only that one gets ``STORE_FULL``. When H is
       missing and every entry holds a copy (none free, receiving or being
       merged), H is released at once as a lost-frame marker. ``DEADLINE`` is
       unchanged. Residue, after the freeze: (a) that release counted phone
       copies waiting for their number as held, so it dropped H while H's own
       good phone copy waited for the requested relay copy. A waiting copy
       that passed now holds the release back until a relay header has named
       H. (b) Open: the kept entry refuses the newest phone copy, which is lost
       with its frame's failed relay copy. Lending it would take the entry
       from the requested copy of H.
     - bench run ``lost_frame`` (one-slot phases; the third is (a), which
       failed on the earlier RTL with a lost-frame marker for frame 29);
       message model; (b) is the listed miss ``store_newest``
       (Verification, Listed misses)
   * - L1
     - The slot-block junction. With the SEQN binding, run 08's global route
       ended 602 tracks over at the upper junction of the combiner channel,
       and detailed routing left 1,395 violations at the mouths of the upper
       pin channels; the upper-left channel held 1,968 cells, 394 of them hold
       buffers and 189 slew buffers. Router settings and cell-free mouths
       made it worse.
     - serious
     - The SRAM clock pins get a branch of their own that leads the registers
       by about a nanosecond, so SRAM inputs need no delay cells; the read
       selection is split on kept wires and placed beside each junction; nets
       that reach a pin channel get a buffer in each channel and at each
       junction before the design repair; port buffers get bands of their own
       beside the west and DSP pins; the combiner channel is 160 um wide and
       the combiner stays in it (Plan, Slot block junction).
     - runs 12 and 13: global route 0 tracks over on every layer, detailed
       routing clean, with the SEQN binding; pin channel and hold-buffer
       counts before and after in run 10's record
   * - L2
     - The sign-off configuration listed the slot store's registers as retimed
       (``u_slots.*``), with a reason that stated only the symptom. Synthesis
       never moved them: each keeps its name. The rtl check's own model of the
       RTL names element i of a one-bit unpacked array that is assigned under an
       asynchronous reset in a generate loop as element 7-i (``bank_men[0]``
       is set by bank 7's hit), so it compares each bank's enable, capture
       and macro-enable logic with another bank's.
     - minor
     - The retimed entry is gone. The slot store declares its one-bit
       per-bank signals (``bank_men``, ``bank_wen``, ``bank_read``,
       ``capture_clk``) as packed vectors, which the check reads with their
       own indices, and the plan's RTL conventions make that the rule. The
       netlist did not change, and the rtl items left the pending list.
     - the rtl check of run 14's sign-off (7 of 7 items, both revisions;
       before, in run 13, 528 registers and 24 macro inputs differed);
       ``make equiv-netlist`` against release 1.0's netlist; ``make equiv``
       in CI
   * - L3
     - The workload drew 41.4 mW at the typical corner in run 14: 26.5 mW in
       register clock pins and 12.2 mW in the clock tree. Only the receive,
       combiner and hop gates and the eight slot capture gates existed, so
       most of the 6,656 registers were clocked in every cycle while they held
       their values.
     - serious
     - Every bank that holds in most cycles is behind a clock gate whose
       enable is the OR of its load conditions (plan, Clock gating): 34 gates
       for 6,154 registers. The function is unchanged, and the gates added
       are held open in reset. The workload draws 10.8 mW.
     - the power check of run 15's sign-off (both revisions, goal 25 mW);
       ``make equiv-netlist`` against release 1.1's netlist; bench; ``make
       scan-sim``
   * - S1
     - ``dsp_ready`` has no port register and drives the enable of the DSP
       stream's clock gate, whose clock arrives about 0.8 ns before the port
       registers. At 8.474 ns the enable had +0.809 ns (gate report, run 15), so
       at 7.5 ns it would miss by about 0.17 ns if the layout stayed as it
       is.
     - serious
     - The grade's own placement and repair at 7.5 ns, with no RTL change.
       The path report by class names this endpoint at every stage.
     - ``make path-classes-133``: +0.375 ns after the tree and +0.448 ns
       routed in the trial, +0.584 ns and +0.594 ns in the release layout
       (run 20); sign-off slack of the grade (runs 20 and 21)
   * - S2
     - The tracker's timers count ticks of 1,024 core cycles. At 7.5 ns the
       reset values give ``DEADLINE`` 19.9 ms and ``REQ_INTERVAL`` 1.11 ms,
       so a requested copy of a frame that arrives 21 ms after the frame went
       missing is delivered at 118 MHz but dropped at 133 MHz.
     - serious
     - The grade's values, 2,930 and 163 ticks (22.50 ms and 1.25 ms), are
       stated in the interface and integration notes, and the grade's bench
       runs at 7.5 ns with them.
     - bench run ``g133_lost_frame`` at 7.5 ns: a frame missing at 10.06 ms
       is released as lost at 32.56 ms, 2,930 ticks later, after three
       requests 163 ticks apart; ``g133_regs`` reads the values back
   * - S3
     - Closing the base revision itself at 7.5 ns would rebuild its clock tree
       and far more than 5% of its 41,795 cells, so the ECO revision would
       start from a base on which no sample is made.
     - serious
     - The base and ECO revisions stay release 1.2's. The grade is a layout
       of its own with its own configuration, and its locked limits carry
       the production stepping's margins (60 ps, 0.8 ns).
     - run 21: the base and ECO layouts of release 1.3 byte for byte those of
       a rebuild of run 19's commit (GDS date stamps aside); the grade signed
       off with its own configuration
   * - S4
     - The common constraints held the crossing bound as its own copy of the
       period (8.474 ns). With only the clock changed, the grade's FIFO pointer,
       FIFO word and reset bounds would stay at 8.474 ns, above the locked
       7.5 ns; tied to each mode's own period, shift would get 40 ns.
     - moderate
     - One variable, ``core_period``, clocks ``core_clk`` in ``func`` and sets
       the bounds in both modes (plan, 133 MHz grade).
     - sdc, constrained and exceptions checks of the grade in both modes
       (runs 20 and 21)
