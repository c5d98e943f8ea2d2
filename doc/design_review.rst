Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was worked through a concrete case, and the plan was changed. The
last column names the bench run or flow run that covers it (bench runs are listed
in doc/verification.rst, runs in runs/).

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
   * - C3
     - (a) Relay copy 10 is received (its frame had SEQN 0). A fade hides
       phone copies 11 and 12 and relay copies 11 to 13, and phone copy 13
       passes with SEQN 1, as frame 11 had. A tracker that numbers phone copies
       by SEQN delivers it as 11. (b) The secondary keeps frame 11's phone copy
       at clock A, the primary accepts only the repeat at clock B, which the
       secondary misses, and the relay header names B.
     - (a) none, (b) minor
     - (a) Handled already: a phone copy is numbered only when a relay header
       names its clock tag, never by SEQN, so copy 13 waits until relay copy 13
       binds it. (b) Open: copy A is never bound, so frame 11 is requested and
       delivered from a relayed copy, and A holds an entry until its age limit.
       Nothing goes out under a wrong number. The closing rule (SEQN and the
       accepted clocks of the frame and its predecessor in the relay header and
       answers) changes the relay header format and is left open in the plan.
     - bench runs ``models`` (a) and ``deadline_race`` (b)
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
       unchanged.
     - bench run ``lost_frame`` (one-slot phases); message model
