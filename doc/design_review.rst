.. ============================================================================
.. design_review.rst    Findings of the plan reviews and their fixes
.. ============================================================================

#############################
Elberton-TDC Design Review
#############################

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through the plan, and only faults that could be
shown with a failing case were reported. A second review of the revised plan
worked the frame-end, stall and BIST cases again. A third review worked the
changes that the specification made to the reviewed plan, and read the RTL
only to confirm a case. A fourth review worked the top's 5:2 outline, and a
fifth the change to frame counting, both after RTL freeze. A sixth review
worked the full-frame count of release 1.2 from the requirements, the
specification and the change order alone, before its design began. Every
finding of those reviews held. Sections 7 to 10 list the faults found in
releases 1.2 to 1.5 after each was signed off, and the fixes that the top's
next layout carries. The
specification and the interface specification carry the fix of each. Runs of
the testbench are named by their ``+test=NAME`` argument.

================
1  Plan Review
================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames of 700 cycles with a burst of six events a cycle into
       ``u_part0``. Its single trailer buffer was still full at the next
       start, so the start was absorbed and two frames merged with no event
       dropped.
     - high
     - Every start within the frame limits is accepted. Events carry their
       frame number, intensity records are written at each frame end, and
       frame-end records travel in the queues. Frames are 256 to 65,536
       windows.
     - ``+test=burst``, ``+test=saturation``
   * - R2
     - A ring or core reset alone left the ends of a toggle handshake
       unequal, so the core loaded defaults in mid-traffic, or a BIST start
       ran or vanished by parity.
     - high
     - Both ends of each handshake are reset by the same reset. A ring reset
       alone restores the defaults, a core reset alone keeps them, and a BIST
       start during a core reset is ignored and flagged.
     - ``+test=resets``, ``+test=tap_mbist``
   * - R3
     - With split 0 every phase came from word n+1, so the filter at phase 31
       needed word n+2, and a bubble there gave two events.
     - medium
     - The split is the first late phase, and 0 means none. Phase 0 is never
       late.
     - ``+test=deskew``
   * - R4
     - The test clock mux switched on ``scan_en`` while ``core_clk`` ran
       freely, giving a runt pulse and five or six capture edges.
     - high
     - The chip's clock controller holds the functional clocks low except for
       the launch and capture pulses and stops ``tck`` while ``scan_en`` is
       low, so the mux switches only with both inputs low.
     - scan shift simulation with a launch and capture pair, capture mode in
       sign-off timing
   * - R5
     - BIST started in mid-traffic with ``A_MEN`` high in the cycle before
       ``A_BIST_EN`` rose, and the March data left as events.
     - medium
     - A run holds the data paths in reset, keeps the macros idle around each
       ``A_BIST_EN`` change and leaves the queues and FIFO empty.
     - ``+test=tap_mbist``
   * - R6
     - A lone event was read before its partner was written, and the last
       event of one frame shared a word with the first of the next.
     - high
     - The reader takes a word only when both halves are written or it is the
       last word of a frame, and the write pointer is rounded up at each frame
       end.
     - ``+test=frames``, ``+test=sparse``
   * - R7
     - Sparse traffic (0.5 events a cycle per partition) left one event per
       word, so the readout carried one event a cycle and the queues dropped
       half.
     - high
     - As R6, so sparse traffic leaves in full words.
     - ``+test=sparse``
   * - R8
     - Banks 1 and 2 shared one 50 um channel whose 238 tracks had to carry
       about 246 nets.
     - high
     - Each bank faces its own channel of about 60 um, with its nets under 60%
       of the mouth's tracks. The write mask and the BIST data and mask cross
       the mouth as single nets and are widened inside the channel.
     - partition global route with no overflow, congestion map in the run
       record
   * - R9
     - An extra register on ``u_part3``'s route gave window 100 coarse 100 on
       channel 0 and 99 on channel 24, and put its counts in the next frame.
     - high
     - ``frm_start`` and ``pht_count`` pass the same number of registers on
       all four routes.
     - ``+test=frames``
   * - R10
     - Framing words counted against the readout figure, so 1,400-cycle frames
       could not exceed 1.986 events a cycle.
     - medium
     - The figure leaves out the cycles that carry framing words, and the
       specification states 22 framing words a frame.
     - ``+test=workload``
   * - R11
     - An empty keep-out left about 17% Activ in its 800 um window and the die
       below the 35% global minimum.
     - high
     - Fill covers the keep-out, and the TSV field's layout replaces it at
       chip integration.
     - density rules on the filled top GDS
   * - R12
     - An IR window in the full-queue state missed about 75 mW of bank power.
     - high
     - The power window is the queue-fill phase of the workload.
     - sign-off power and IR, with the window printed by ``+test=workload``
   * - R13
     - The 165 um north strip put the top at 60 to 66% utilization.
     - medium
     - The strip height comes from the top's synthesized area at 52%. It was
       planned at 195 um and is 370 um for the first synthesis of the top.
     - floorplan check at the top's first placement
   * - R14
     - The SRAM data, mask and address pins need about 1 ns of hold, and some
       200 pins a macro missed it by about 0.8 ns.
     - medium
     - Every macro input is launched from a falling-edge register beside the
       pins, first on its chain.
     - hold at the slow and fast corners in sign-off timing
   * - R15
     - Partition chains 4k to 4k+3 collided with the top's chains 0 to 3.
     - medium
     - ``u_partk`` has chains 4k+4 to 4k+7.
     - scan shift simulation through all 20 chains

==================
2  Second Review
==================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A long readout stall filled the 16-entry mark FIFO after 4,096 cycles
       of 256-window frames, and the frame numbers stayed wrong afterwards.
     - high
     - Frame ends merge into one pending record with a frames-closed count,
       events are dropped and counted meanwhile, and the top advances frame
       numbers and trailers by the count. The mark FIFO has 32 entries, so
       at full readout rate records merge only in a stall. At a readout below
       full rate the queue holds more frames, and frame ends also merge
       without a stall (see C5). No event is lost uncounted.
     - ``+test=backpressure``
   * - S2
     - The top left BIST after 5,120 cycles and the partitions after 10,240,
       losing frame starts or credits in between.
     - high
     - All five data paths stay in reset and ``frm_start`` is ignored until
       the top has seen every controller finish or abort. One signal from the
       top releases them together.
     - ``+test=tap_mbist``
   * - S3
     - At a frame end the queue needed five word writes in one cycle with four
       banks.
     - high
     - The odd event of a frame's last window is written at once, and the
       record goes with the next window's words. The reader gets no bank in
       those two cycles.
     - ``+test=frames``, RTL assertions on the bank writes and the write
       pointer
   * - S4
     - A partly written intensity record was changed when the next frame's
       counts were added.
     - medium
     - A record starts only when the FIFO has room for all of it, and that room
       is reserved. Later counts go only into a record that has not started.
     - ``+test=backpressure``
   * - S5
     - A dark partition ran about 12 frames ahead, and the top had no place
       for its frame-end counts.
     - high
     - A record FIFO of 16 entries per partition at the top, sized for the
       largest lead at the shortest frame. When it is full, the merge holds
       that partition's next record.
     - ``+test=saturation``
   * - S6
     - One read-ahead word per bank delivered 20 words in 28 cycles while the
       queue filled (1.43 events a cycle).
     - medium
     - Two read-ahead words per bank, counting reads in flight. A workload
       with one saturated partition checks two events a cycle during the
       fill.
     - ``+test=burst``

==========================================
3  Review of the Specification's Changes
==========================================

The findings of the review of the specification's changes to the plan are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The readout has a ready latency of one cycle, while section 1 of the
       specification called it a valid/ready port without the latency. A
       receiver built to
       plain valid/ready that dropped ``rdo_ready`` in the cycle of a word did
       not take it, and the block counted the word as sent. One word was lost
       at each drop of ready.
     - medium
     - The documents were corrected. Section 1 and section 4.7 of the
       specification and section 4.6 of the interface specification state
       that the readout is a valid/ready port with a ready latency of one
       cycle. A receiver must accept any word presented with ``rdo_valid``
       high in the cycle after a cycle in which it held ``rdo_ready`` high.
     - readout check of the testbench, in every run
   * - C2
     - A core reset about 1,000 cycles into a BIST run ended the run with
       busy, done and aborted all 0. A host that polled for busy 0 and done 1
       waited forever, and no flag told why.
     - medium
     - Fixed. Bit 22 of the MBIST data register, reset ended, is set when a
       core reset arrives between the start of a run and the setting of done,
       and since J1 also when one clears the run's result. It is held on the
       TAP reset and cleared by the next request or a TAP reset. Sections 6.3 and 6.4 of the interface specification give the
       bit and a poll that ends when busy is 0 and done, aborted or reset
       ended is 1.
     - ``+test=tap_mbist``, with two runs ended by a core reset about 1,000
       cycles in, a TAP reset and a complete run that clear the bit, and
       core resets after a complete and after an aborted run, whose ignored
       requests clear it (J1)
   * - C3
     - Section 4.2 of the specification said that a record word passes the
       merge only when its output queue is empty. The RTL passes a record
       whatever that queue holds, in the same cycle as an event word, and only
       the trailer waits. The loss of about 12 events a frame in section 10.4
       rested on the old rule.
     - low
     - Section 4.2 states the rule of the RTL. A record word passes the merge
       with the merged event word, and only the trailer waits until every
       word that the merge took before the record, or with it, is in the
       FIFO. Section 10.4 gives a loss of at
       most 4 events a frame, 1.983 events a cycle at 256 windows. The
       workload run measured 2.000 events a cycle over 4,200 cycles.
     - order check of events against their trailers in every run,
       ``+test=workload``
   * - C4
     - Under three saturated partitions and one dark partition at 256-window
       frames, a BIST request discarded about 13 closed frames whose
       intensity records had left but whose trailers had not, and up to
       3 x 1,024 queued words, with no count.
     - low
     - Section 5 of the specification and section 3.6 of the interface
       specification state that a core reset or a BIST run discards every
       frame whose trailer has not left. The host sees intensity records
       without trailers, and the frame numbers restart at 0.
     - not covered by a run, behaviour stated
   * - C5
     - Four saturated partitions, 256-window frames and ``rdo_ready`` high
       in every other cycle gave each partition 26.5 words a frame. A full
       queue then held 38.6 frames, more than the 32 marks, and at least 17%
       of frame ends merged without a stall.
     - low
     - Section 10.7 of the specification and row S1 state that 32 entries are
       enough only at full readout rate. At a readout below full rate the
       queue holds more frames and frame ends merge. No event is lost
       uncounted.
     - ``+test=backpressure`` for merged records, a readout below full rate
       is not run
   * - C6
     - A partition that left a core reset one cycle after the top counted the
       first window of frame 0 as zeros. A pulse from phase 20 of that window
       to phase 5 of the next was reported at coarse 1, fine 0, in place of
       coarse 0, fine 20.
     - low
     - Section 7 of the interface specification and section 4 of the
       integration notes state that such a partition loses the edges of the
       first window and can also move an event into the second window.
     - not covered by a run, behaviour stated
   * - C7
     - Section 4.4 of the specification said that 65,536 windows of 16 edges
       need 20 bits. The product is 2^20, which needs 21 bits.
     - low
     - Section 4.4 says 21 bits. The counter already has 21 bits.
     - none needed

=====================================
4  Review of the 5:2 Top Floorplan
=====================================

The top's outline was changed after RTL freeze to meet the requirements'
aspect ratio of about 5:2 within the outline goal. The changed plan (sections
8.1, 9.2 and 10.1 of the specification) was reviewed against the requirements
before the layout work, with the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The west column of 188.64 x 1,406.16 um puts top logic beside the
       partitions, where the requirements put it along the north edge. A
       strip that held every row at 5:2 would need 341 um and a die of 8.41
       mm2, 5.7% over the goal.
     - high
     - No outline meets all three rules. The column is stated as the one
       exception in section 9.2, with the derivation that excludes a
       taller strip.
     - floorplan check (outline, west column)
   * - F2
     - The die of 7,958,495 um2 lies 1,504 um2 within the goal and its rows
       exceed the need by about 700 um2. Widening it for any cell growth
       would break the goal.
     - medium
     - The derivation never takes a die over the goal. A larger top keeps
       the die and runs fuller, about 0.07 points of utilization for each
       1,000 um2, within the floorplan check's bound.
     - floorplan check (outline, utilization)
   * - F3
     - The derivation counted the column at 52% but the plan did not say what
       it holds, so data-path cells could spill 1.4 mm south of the strip.
     - medium
     - Section 9.2 gives the column's content on the first placement (run
       T5), which includes the receive buffer of ``u_part0`` and part of the
       merge's record FIFOs. Their paths are timed like every other.
     - sign-off timing at slow and fast in every mode
   * - F4
     - The FIFO pair's memory test controller in the column would have 3.37
       ns to reach the falling-edge registers at the FIFO pins 1.8 mm away.
     - medium
     - Not a fault of the layout: the controller of the FIFO pair lies beside
       the FIFOs (run T5), and only the TAP-side control, with its
       synchronizers, lies in the column.
     - sign-off timing in mbist mode
   * - F5
     - The test clock mux at the west end roots the core tree 4.25 mm from
       the far cells, and the plan gave no insertion or skew figure.
     - medium
     - The muxes lie at the north-west corner beside the clock pins. On run
       T5 the core tree reached the top's registers in 2.57 to 2.79 ns at the
       slow corner (0.21 ns skew) and the partitions' clock pins in 1.30 ns,
       and the reset release met its recovery check with 0.98 ns to spare.
     - sign-off timing, flat timing across the levels
   * - F6
     - The plan gave no straps for the column and no drop figure for the
       grid without the link band's buses.
     - medium
     - The straps repeat across the whole die, the column included. The
       sign-off's IR check on the routed layout of run T5 gave 0.61% on VDD
       and 0.59% on VSS against the top's 1.0%.
     - sign-off IR at the top, total drop at 1.25 times the workload
   * - F7
     - The bands left 22.68 um of height and 20.16 um of width unstated, the
       keep-out of 589.44 um is not a whole number of strap pitches, and the
       rows needed were given as 1,557,117 um2.
     - low
     - Section 10.1 states the core margins, the rounding of the span from
       ``u_part0`` to ``u_part3`` and 1,557,038 um2.
     - none needed

=========================================
5  Review of the Frame-Count Change
=========================================

The change to frame counting after long readout stalls (commit ``8bf38a8``)
was reviewed against the requirements, the specification and the interface
specification, with the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A frame end in the cycle in which a full record is written, or in
       which a pending record of 255 frames is written, had no stated
       outcome. One reading lost or invented 254 frames, another wrapped the
       record to 0 frames.
     - medium
     - The specification and the interface specification state both. The
       full-record count takes the split and the write together and stays,
       and a pending record written in that cycle leaves with at most 255
       frames while the frame end starts a new record.
     - ``+test=backpressure`` (a frame end in a full-record write); the
       pending-record case is not reached by a run
   * - W2
     - A record passing the merge while its partition's last event word
       waits in the output queue could relabel those events.
     - medium
     - Not a fault: events are widened with the frame number as the merge
       takes them, before the output queue, and a partition's words pass in
       queue order. Section 4.3 says so.
     - ``+test=backpressure``
   * - W3
     - An intensity record covering 200 frames showed 127 and the flag, and
       the host could not recover the count from the headers or the
       trailers.
     - medium
     - The record's last word carries the exact 24-bit count in a control
       half of type 6.
     - ``+test=backpressure`` (a record of 545 frames)
   * - W4
     - A stall past the bound of 16,646,145 frames misaligns the trailers
       until a reset, with no flag in silicon.
     - medium
     - No fix. The bound is 30.4 s of stall, far beyond any host, and a
       status bit would lengthen the ring. Section 5 states what happens past
       it, and RTL assertions stop a simulation that reaches it.
     - not covered by a run, behaviour stated
   * - W5
     - No run reached two full records, a reset while full records wait, or
       the cases of W1.
     - medium
     - The backpressure run stalls 545 frames and then ends a second stall
       with a core reset while full records wait. Section 11 lists the
       boundaries that no run reaches.
     - ``+test=backpressure``
   * - W6
     - After a long stall events stay dropped until the full records have
       left, which the plan did not state.
     - low
     - Section 5 gives the recovery time, at least (k - 56) x 1,270 cycles
       for k full records.
     - derived, not measured
   * - W7
     - The full record's frame field and whether full records count as
       records written were not stated.
     - low
     - The interface specification states both.
     - ``+test=backpressure``
   * - W8
     - The reset values of the new counts were not listed, and no sign-off
       run was named for the change.
     - low
     - Section 6.4 lists the reset values, and section 11 names the commit
       and points to the run records.
     - none needed

==================================================
6  Review of the Full-Frame Count of Release 1.2
==================================================

The sixth review worked 24 cases through the change order: a full FIFO in and
around the cycle of a frame start, saturation at 255, a capture in the cycle
of an increment, a core reset in mid-frame with a capture after it, a BIST run
with the FIFO full before it and an aborted run, a ring reset alone and during
a capture, forced starts, and ignored requests. The cases and the runs that
check them are listed below, and the findings follow.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Outcome as specified
     - Covered by
   * - full only in the start cycle (E1) of frame B, or only in the cycle
       before, or in both
     - B counted at once; A counted only for its own full cycle
     - no run aims at the cycle; the rule rests on the RTL, which the
       patched netlists are proved equal to
   * - later full cycles of a counted frame
     - no change
     - ``+test=saturation`` (a stall of 641 steps counts 1)
   * - a stall that keeps the FIFO full over many frames
     - one count a frame start, saturating at 255
     - ``+test=saturation`` (103, then 255)
   * - count 255 with further full frames and a full start cycle
     - stays 255
     - ``+test=saturation``
   * - capture in the cycle of an increment
     - the snapshot holds the count before it
     - not aimed at (finding F5)
   * - core reset in mid-frame with a full FIFO, capture after it
     - 0, and starts ignored and frames forced 0
     - ``+test=saturation`` (snapshot at the first active edge)
   * - first frame after a core reset
     - counted from its own start
     - ``+test=saturation``
   * - FIFO full before a BIST run, capture during and after it, first
       frame after it
     - count kept, first frame after the run counted afresh
     - ``+test=tap_mbist`` (1, 1, then 2)
   * - the last cycles before a run acts, and a run aborted by ``trst_n``
     - finding F1; an abort as a completed run
     - derived from the RTL, not aimed at
   * - ring reset alone, and during a capture
     - count unchanged; the dropped capture shifts out 0
     - ``+test=saturation`` (1 after the reset), ``+test=resets``
   * - forced start with a full FIFO, and a request in the same window
     - both counts rise once
     - ``+test=forced`` checks the count at 0 with no stall; the meeting is
       not aimed at
   * - requests ignored or accepted while the FIFO is full
     - an ignored request is counted as before and opens no frame
     - not aimed at
   * - full FIFO with no frame open, and the 512 words with the read-ahead
     - findings F6, F2 and F3
     - see below

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A BIST run's first edge on the data path was not given. A frame not
       yet counted whose FIFO fills in the cycle before the run acts reads N
       or N + 1, and a ``frm_start`` there may or may not count as ignored.
     - medium
     - Interface section 6.5 gives edge S + 4, from which the top's data path
       is held in reset. A full cycle that begins at S still counts (the
       count's pipeline is part of the data path), and a request sampled at
       S + 3 or earlier is handled as usual.
     - ``+test=tap_mbist`` checks the count kept through a run and the first
       frame after it counted afresh; the edge itself is derived from the
       RTL, not aimed at by a run
   * - F2
     - "512 words, a free count of 0" was not defined when a read is in
       flight or room is reserved by a record, and the two readings give N or
       N + 1.
     - medium
     - Section 4.8 defines the free count as 512 less the words written and
       not yet requested by the read-ahead. Reserved room does not lower it.
     - ``+test=saturation`` fills and drains the FIFO in chosen frames; a
       cycle-exact case at the boundary is not aimed at
   * - F3
     - Under the other reading of F2 a write could reach a position before
       its read.
     - medium
     - No fault in the design: a freed position is read two edges after the
       request, one edge before any write granted after it can reach the
       SRAM. Section 4.8 states the order.
     - the testbench's scoreboard checks every word once and in order in
       every run
   * - F4
     - A capture at the fall of a core reset could read the old count or 0,
       because the assertion and the snapshot registers' reset were not
       stated.
     - low
     - Section 4.8 states that the count clears asynchronously at the fall,
       and that the snapshot registers clear only with a ring reset.
     - ``+test=saturation`` captures in the first cycles after a core reset
       (reads 0)
   * - F5
     - The core cycle of a capture's snapshot was not given at the ports, so
       a capture near an increment can't be predicted.
     - low
     - Interface section 5.2 gives the snapshot edge, the third core edge
       after the ring edge of the request, one later in silicon, and that a
       capture within those edges reads either count.
     - the testbench's model allows either count only in that window; the
       rule itself rests on the RTL
   * - F6
     - The interface's row for a full cycle with no frame open described a
       case that can't occur.
     - low
     - The row is replaced by a sentence that the FIFO is empty from a reset
       or a run until the first start.
     - no test possible; a mutant that keeps the open-frame flag through a
       run passes every run for this reason
   * - F7
     - Section 4.8 cited a section that did not exist, and the status section
       did not record the change.
     - low
     - Section 11 records the runs that check the change.
     - document review

============================
7  Faults of Release 1.2
============================

The faults found in release 1.2, and the fixes that the top's new layout
carries, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - After an 860-cycle stall that left 474 words in the output FIFO, with
       one merged word every second cycle, a read that met a write on the
       same SRAM waited and was never made up. 2,570 of 6,000 ready cycles
       gave no word while the FIFO held 459 words.
     - high
     - A read always takes its SRAM, and a write that meets it is held one
       cycle and written while the read is on the other SRAM (specification,
       section 4.6). At most one word is ever held.
     - ``+test=backpressure`` requires a word in every ready cycle until the
       words owed at the resume are read, and RTL assertions check that a
       held word always finds its SRAM free
   * - G2
     - A frame full in its last cycle and the next frame full in its first
       gave two count decisions on consecutive edges. The second loaded a
       next count that had not seen the first, so the count rose by one, and
       decisions two or three cycles apart tripped the spacing assertion.
     - medium
     - Each decision adds one to the count as it stands, saturating at 255,
       at any spacing (specification, section 4.8).
     - ``+test=saturation``, three stalls that make the FIFO full from one,
       two and three cycles before a start, each reading the count two higher
   * - G3
     - The count's paths to its next value and saturation flag were timed
       over two cycles, and the hold of the next count into the count one
       cycle early, on the premise of G2. At two adjacent decisions that hold
       path is a real race at the fast corner.
     - medium
     - The registers and both exceptions are gone. The count meets setup
       and hold in one cycle in every mode and corner.
     - the top's sign-off slack check and flat timing, with no exception on
       the count
   * - G4
     - The MBIST controller read each asynchronously asserted reset as data
       in flops of the other reset. A ``trst_n`` fall that reached the run
       flag before a core edge and the aborted flag after it left busy,
       done, aborted and reset ended all 0, and the poll never ended. A core
       reset could lose reset ended the same way, and make the ignored flag
       and count disagree.
     - medium
     - Each side reads the other reset's level through a two-flop
       synchronizer on its own reset, so every flop sees it at one edge. An
       abort releases at the 13th core edge after the fall (interface
       specification, section 6.5), and the poll also ends on start ignored.
     - ``make reset-skew`` holds one flop at a time across the edge of the
       assertion; the sign-off's crossing check does not judge reset-domain
       crossings
   * - G5
     - Six edges of the documents were open: the first window after a
       release, the windows in the ring's totals, the flag left by a
       ``trst_n`` fall at each edge of a run, BIST at the partition's pins,
       the event port's edge, and the full-frame count behind a waiting
       record.
     - low
     - The specification and the interface specification state each of
       them, with the edges measured on the RTL.
     - document review; the edges were measured in simulation


============================
8  Faults of Release 1.3
============================

The fault found in release 1.3, and the fix that the top's new layout
carries, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The flops of a run (run, done, aborted, fail bits) read the MBIST
       request and the synchronized core-reset level from flops that the TAP
       reset clears at once. A ``trst_n`` fall just before the edge at which
       a second request reached the core could reach done before that edge
       and the run flag after it, so the run started with done still set and
       its abort left done and aborted both set. With the run flag first,
       done and the fail bits were cleared and no run started, so the poll
       never ended.
     - medium
     - One register on the core reset takes the request and the level, and
       every flop of the run takes the start from it one edge later, so a
       fall either drops the request or aborts the run (interface
       specification, sections 6.4 and 6.5).
     - ``make reset-skew`` makes each of those flops and the new register
       miss the request's edge, after a complete run with fail bits of its
       own


============================
9  Faults of Release 1.4
============================

The fault found in release 1.4, and the fix that the top's new layout
carries, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Flops of the MBIST controller formed their next value from several
       flops of the other reset. The run mark on the TAP reset cleared on
       done and not start, both on the core reset. After a complete run, a
       core reset that fell just before the edge at which a second run
       started could clear start before that edge and done after it, so the
       mark was lost and the poll read busy 0 with no flag. The start
       register read the two stages of the request synchronizer, so a TAP
       reset with no request could clear one stage first and start a run
       that held the data path before it was aborted.
     - medium
     - Every flop of the controller reads at most one flop of the other
       reset: the request is registered on the TAP reset before the core
       reads it, and the mark reads the core through one register that is 1
       in the cycle after done is set (specification, section 6.5).
     - ``make reset-skew`` clears done or a synchronizer stage late at those
       edges; ``make reset-reads`` finds any register that reads two flops
       of another reset


============================
10  Faults of Release 1.5
============================

The fault found in release 1.5, and the fix that the top's new layout
carries, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The run mark of the MBIST controller closed one edge after done was
       set, and one edge after a request that the core turned away between
       runs, while done and the fail bits, on the core reset, had not yet
       crossed to ``tck``. A core reset that fell after S + 2,578 and before
       the host could have read done, or 2 to 13 edges after a turned-away
       request, cleared the result and set no flag, so a host polling as
       the interface specification, section 6.4, step 5, says never saw the
       poll end. Release 1.5's edge sweep found it, and its README listed
       it as open.
     - medium
     - The mark stays open until the next request or a TAP reset, and one
       register on the core reset, 1 while the core holds a run, done or
       aborted, opens it again after a TAP reset. A core reset that clears
       a result turns the mark into reset ended, and a request ignored in a
       core reset clears reset ended (interface specification, sections 6.3
       to 6.5; specification, section 6.5).
     - ``+test=tap_mbist`` with a host polling back to back and core resets
       in each cycle that ends at S + 2,579 to S + 2,593 and at A + 2 to
       A + 13; ``make reset-skew`` with core resets after done, after an
       abort and after a TAP reset, single flops late
