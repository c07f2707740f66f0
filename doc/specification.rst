.. ============================================================================
.. specification.rst    Elberton-TDC design specification
.. ============================================================================

##########################
Elberton-TDC Specification
##########################

.. contents:: Contents
   :depth: 2

=========
1  Design
=========

Elberton-TDC turns the sampled outputs of 32 SPAD macropixel channels into
timestamped photon events for a lidar receiver. The sampler array outside the
block samples every channel on 32 phases of the core clock, so each cycle
brings a 32-bit phase word per channel, 1,024 bits in all. The block finds the
leading edges in each word, keeps up to six of them per partition and cycle as
events, counts every photon for the intensity image and frames the result onto
a 64-bit readout port.

The readout is a valid/ready port with a ready latency of one cycle. A word is
transferred in every cycle in which ``rdo_valid`` is high, and it is not held
when ``rdo_ready`` is low in that cycle. A receiver must therefore accept any
word presented with ``rdo_valid`` high in the cycle after a cycle in which it
held ``rdo_ready`` high (section 4.7).

The block is built in IHP SG13G2 at 140 MHz (7.14 ns) as a top level
(``etdc_top``) that holds four copies of one hardened partition (``etdc_part``,
instances ``u_part0`` to ``u_part3``). Channel c (0 to 31) is served by
partition c/8 as its local channel c mod 8. Each partition holds four queue
SRAMs and the top holds two output FIFO SRAMs, 18 SRAMs in all.

1.1  Data flow
==============

Data flows from south to north. The sampler array abuts the south edge, and
every partition takes its 256 sampler bits straight from the ports into its
input register ``smp_q``. A partition then runs its eight channels through a
deskew stage, a three-sample bubble filter, edge detection with priority
encoders and a popcount, and a compaction network that packs the candidate
edges into six slots. The slots are written into the event queue, four SRAM
banks that hold 2,048 events and absorb bursts. The queue sends words of two
events north over a credit-based event port.

The top accepts frame starts and hands them to all four partitions at the same
window. It merges the four event ports into one stream, widens each event to
32 bits with its partition and frame number, and writes the words into the
output FIFO. From the partitions' popcounts it keeps 32 photon counters, and at
each frame end it writes the frame's intensity record into the FIFO. When all
four partitions have reported the end of a frame, the top writes the frame's
trailer with their overflow and drop counts. The readout port takes one 64-bit
word a cycle from the FIFO.

Configuration and status pass through a register ring on its own clock, and an
IEEE 1149.1 TAP starts memory BIST. Ports, word formats, the ring and the TAP
are given in the interface specification.

1.2  Parameters
===============

The one sizing parameter is ``EDGE_SLOTS`` on ``etdc_part``, the number of
edges that a channel can report per window. It must be even. The top
instantiates the partition without overriding it. The values are listed
below.

============  =============  ==========================================
EDGE_SLOTS    Sub-windows    Use
============  =============  ==========================================
2             1              accepted, first and last edge of the window
4             2              default, first and last edge of each half
6             3              accepted
============  =============  ==========================================

======================
2  Partition Data Path
======================

A partition processes one window a cycle without stalling. Window n is the
sampler word that the partition captures into ``smp_q`` at edge E0(n), and
word n+1 is captured one edge later. The rules below are stated per local
channel. Bit ``smp_data[32*i + p]`` of a partition is phase p of its local
channel i.

2.1  Deskew
===========

Each channel has a 5-bit ``split`` in the register ring, the first phase that
arrives late. A late phase of window n arrives with word n+1. The deskewed
sample is

    x(n, p) = w(n)[p]       when split = 0 or p < split,

    x(n, p) = w(n+1)[p]     otherwise,

where w(n) is the channel's 32 bits of sampler word n.

A split of 0 means that no phase is late, and phase 0 is never late. The
next window's phase 0, which the filter needs at phase 31, is therefore always
in ``smp_q`` when window n is filtered.

2.2  Bubble filter
==================

The filtered sample is the majority of three neighbouring deskewed samples:

    f(n, p) = majority(x(n, p-1), x(n, p), x(n, p+1))

The filter continues across window edges, with x(n, -1) = x(n-1, 31) and
x(n, 32) = x(n+1, 0). After a core reset or a BIST run, the samples of the
words captured before the release edge R count as 0, and word R, the word
captured at the release edge, is used whole, including the late phases that it
carries for window R - 1. Deskew, filter and edge detection run in every
cycle, inside or outside a frame, so the first window of a frame sees the
window before it.

2.3  Leading edges and popcount
===============================

A leading edge lies at phase p of window n when f(n, p) = 1 and
f(n, p-1) = 0, with f(n, -1) = f(n-1, 31). The popcount of a channel is the
number of leading edges in its window (0 to 16, 5 bits).

A channel whose ``enable`` bit is 0 reports no candidate and a popcount of 0.
The enable bit masks only these results. The deskew, filter and edge state of a
disabled channel keep running, so enabling a channel never creates an edge by
itself.

2.4  Candidates
===============

The window is cut into S = EDGE_SLOTS/2 sub-windows. Sub-window j covers
phases ceil(32j/S) to ceil(32(j+1)/S) - 1. The first leading edge in
sub-window j is a candidate of rank j. The last leading edge in sub-window j,
if it is not the same edge, is a candidate of rank S+j. The fine time of a
candidate is its phase p (5 bits). The sub-windows are listed below.

============  ==============================
EDGE_SLOTS    Phases of sub-windows 0, 1, 2
============  ==============================
2             0-31
4             0-15, 16-31
6             0-10, 11-21, 22-31
============  ==============================

A partition therefore has up to 8 x EDGE_SLOTS candidates a window (32 at the
default).

2.5  Compaction
===============

Candidates are ordered by rank first and then by channel, starting at channel
``coarse[2:0]`` of the window (channel order start, start+1, ... 7, 0, ...
start-1). The first six candidates in that order are kept as slots 0 to 5, in
that order. Every further candidate adds one to the frame's overflow count
(16 bits, saturating). The starting channel rotates with the window, so no
channel is starved in overload.

For example, with EDGE_SLOTS = 4, coarse 13 (start channel 5), a first edge in
sub-window 0 on every channel and one more edge, in sub-window 1, on channel 2,
the slots hold the rank-0 candidates of channels 5, 6, 7, 0, 1 and 2, and
channels 3 and 4 and the rank-1 candidate of channel 2 add 3 to the overflow
count.

2.6  Events
===========

Each slot becomes a 24-bit event ``{channel[2:0], fine[4:0], coarse[15:0]}``.
Coarse is the number of windows since the first window of the frame, which has
coarse 0. Windows outside a frame give no events, add nothing to the overflow
count and report ``pht_valid`` = 0. A window is outside a frame before the
first accepted start after a core reset and during a BIST run.

2.7  Frame starts in the partition
==================================

The accepted start of window n reaches the partition's input register
``frm_start_q`` at E4(n), when window n is in ``cmp_rank_q``, so the start is
applied at stage S3. Window n gets coarse 0, and window n-1 is the last window
of the closed frame. A start closes the open frame, if there is one, and the
queue then takes the frame-end record (section 3.3).

2.8  Photon counts
==================

The popcounts of window n leave on ``pht_count`` at E5(n), together with
``pht_start`` (window n is the first window of a frame) and ``pht_valid``
(window n lies inside an open frame). The three outputs are registers, and
their latency is the same in every partition.

2.9  Pipeline and window latency
================================

The stages are listed below with the register that ends each one and the edge,
counted from E0(n), at which it holds window n.

=====  ================  =====  ===============================================
Stage  Register          Edge   Work
=====  ================  =====  ===============================================
S0     ``smp_q``         E0     sampler word n, beside the south pins
S1     ``win_q``         E2     deskew with word n+1, bubble filter
S2     ``edge_q``        E3     leading edges, priority encoders, popcount
S3     ``cmp_rank_q``    E4     candidate ranks, frame start applied
S4     ``cmp_slot_q``    E5     six slots, slot count, overflow, photon counts
S5     ``que_wr_q``      E6     positions, bank steering, SRAM write registers
S6     queue bank        E7     macro write (inputs launched at E6.5)
=====  ================  =====  ===============================================

The window latency runs from E0(n) to the macro edge at which the events of
window n are stored. It is 7 cycles for every event written in its own cycle
and 8 cycles for an event held in the staging register (section 3.2). The
frame-end record of a frame whose last window is n-1 is stored with window n at
E7(n), 8 cycles after E0(n-1). The bound is 9 cycles, so one stage is in
reserve for long wires. An RTL assertion checks the bound on every write.

In an empty queue and with a credit held, the word that carries the events of
window n leaves on the event port at E11(n), the edge from which
``evt_valid`` is high for it. An event held in the staging register leaves
with the first event of window n+1 at E12(n), and a frame-end record stored at
E7(n) leaves at E11(n). A word that waits for its other half, for a credit or
behind earlier words leaves later, in queue order.

==============
3  Event Queue
==============

3.1  Positions and banks
========================

The queue of each partition has four banks (``etdc_queue_ram``, 256 words of
48 bits), two events a word, 2,048 event positions in all. Position p is held
in word p/2, which lies in bank (p/2) mod 4 at address p/8. Even positions use
half a (bits [23:0]) and odd positions half b (bits [47:24]). Consecutive words
therefore lie in consecutive banks.

3.2  Writes and staging
=======================

The events of a window are written at consecutive positions from the write
pointer, in slot order. The accepted count is the smaller of the window's
event count and the free positions less the record reserve (section 3.4). The
accepted events are the first slots of the window, and the others are dropped
and added to the frame's drop count (16 bits, saturating). The write pointer
advances by the accepted count in one cycle, and an RTL assertion checks this.

Writes are whole words where possible. When the accepted events end on an odd
position, the trailing event is held for one cycle in a staging register. If
events arrive in the next cycle, the staged event and the first of them are
written together as one word. If none arrives, the staged event is written
alone with the half-word bit mask, and the next event fills the other half of
the same word later, also with the half-word mask. Six events therefore need
at most three banks, and with a staged event at most four.

3.3  Frame ends
===============

A frame end puts a frame-end record into the queue after the last event of the
closed frame and before the first event of the new frame. The record format is
given in the interface specification.

Three rules keep every word within one frame and the writes within four banks:

- In the last window of a frame, a trailing odd event is written at once,
  alone with the half-word mask, and never staged.
- The write pointer is then rounded up to an even position, so the record
  starts a word and no word holds events of two frames. The skipped half is
  never written or read.
- The record is written in the next cycle as the first word of that cycle's
  writes, followed by the first window of the new frame.

A cycle therefore writes at most four consecutive words, in four different
banks. This happens in the last window (a staged event and six new events) and
in the cycle after it (the record and six events). In those two cycles the
reader gets no bank.

3.4  Record reserve and pending records
=======================================

Queue space for the record of the open frame is reserved, so events are
dropped and counted before a record could be lost. Events may take the free
positions less three, the two of the record and one for the rounding before
it. In the cycle in which a record is written, its own two positions are
taken as well, and the events of that cycle may take the free positions less
five. A position becomes free when its word has been sent on the event port.

A record also needs an entry in the mark FIFO (section 3.5). When the queue or
the mark FIFO has no room for a record at a frame end, the frame end is held in
a pending-record register. Further frame ends merge into the pending record.
Its frames-closed count rises by one, its frame number becomes that of the
latest frame closed, and their overflow and drop counts are added (saturating).
While a record is pending, every event is dropped. The drops are counted in the
drop count of the open frame, so they reach the record that closes that frame,
whether it is merged or not. The pending record is written as soon as the queue
and the mark FIFO have room, and the events after that are accepted as usual.

A record closes at most 255 frames. When a frame end reaches a pending record
that already closes 255 frames, its first 254 frames are split off as a full
record with zero counts, and the pending record keeps the last frame and the
new one. Full records are counted (16 bits) and written ahead of the pending
record, one in each cycle in which the queue and the mark FIFO have room, and
events are dropped until the pending record itself is written. A run of any
length up to the bound of section 5 thus becomes records that each close 2 to
255 frames, and the run's overflow and drop counts are in its last record.
The interface specification, section 3.3, gives the frame field of a full
record, and records written counts full records as well.

A frame end can come in the cycle in which a record is written. If a full
record is written, the frame end merges into the pending record as in any
other cycle. When that merge splits the pending record, the count of full
records gains one and loses one in the same cycle, so it stays unchanged, and
the new full record is written after those already waiting. If the pending
record itself is written, it goes out with the frames it held, never more than
255, and the frame end starts a new pending record of one frame. Its two
positions come from the reserve, which is why the events of a record-write
cycle may take only the free positions less five. The interface
specification, section 8, lists both cases with the other requests that meet.

3.5  Mark FIFO
==============

The mark FIFO holds the queue positions of the records in the queue, 32
entries. The reader uses it to recognize a record word and the last event word
of a frame. Its depth is derived in section 10.7.

3.6  Reader and read-ahead
==========================

The reader takes the queue in position order. It takes an event word only when
both halves are written, or when the word is the last event word of a frame
and its other half was skipped by the rounding. The last event word of a frame
becomes readable when the frame's record is written, so its mark entry exists
before the word can leave. Sparse traffic therefore still leaves the queue in
full words, and no half is read before it is written.

A bank is read only in a cycle in which the writer does not use it, so reads
never block a write. The reader keeps up to two read-ahead words per bank,
counting reads in flight, and issues a read for a bank only while it holds
fewer than two. It fills the slots of whichever bank is free. With
one saturated partition the queue delivers one word a cycle while it fills at
six events a cycle (section 10.8).

3.7  Event port and credits
===========================

The queue sends one word a cycle at most over the event port (``evt_valid``,
``evt_data``, ``evt_keep``, ``evt_frame_end``), all driven by registers. A word
is sent only when the partition holds a credit. After a core reset the
partition holds 8 credits, the depth of its receive buffer at the top, and
every pulse on ``evt_credit`` adds one. Pulses are ignored while the
partition's data path is in reset.

Words leave in queue order. An event word has ``evt_keep`` = 01 (one event in
half a) or 11 (two events). A record word has ``evt_frame_end`` = 1 and
``evt_keep`` = 00.

======
4  Top
======

4.1  Frame starts
=================

A frame is a run of consecutive windows that the partitions timestamp from a
common first window. The top decides every frame start and hands it to all
partitions at the same window.

``frm_start`` is sampled by the top's port register at E0(n), the edge at which
the partitions capture word n. A high sample asks that window n be the first
window of a new frame, and every cycle in which ``frm_start`` is high is a
request. A request is accepted when no frame is open (after a core reset or
after a BIST run), or when the open frame already has at least 256 windows
(n minus the first window is 256 or more). Otherwise it is ignored and counted
in the top's starts-ignored count. Requests are also ignored during a BIST run
and while the core is in reset. A frame thus has at least 256 windows.

A frame that reaches 65,536 windows without an accepted request is closed, and
the next window starts a new frame as if requested. Such a start is counted in
the frames-forced count. A frame therefore has at most 65,536 windows, and
coarse never wraps within a frame. Both counts are 8 bits, saturating, and are
read through the ring.

The first accepted start after a core reset or a BIST run opens frame 0, and
each accepted or forced start adds one to the frame number (5 bits, modulo 32).

The accepted start reaches every partition's ``frm_start`` pin through the same
number of registers, which are the top's port register (E0), the acceptance
register (E1) and two route registers (E2 and E3). The partition's input
register samples it at E4, as section 2.7 requires.

4.2  Receive buffers and merge
==============================

Each event port is registered at both ends, with one extra register in each
direction on every route. The route from ``u_part3`` runs round the keep-out,
and the other three are padded to the same depth. Each partition has a receive
buffer of 8 words at the top, and a credit is returned when a word leaves it.

The merge takes at most one event word a cycle, round-robin over the receive
buffers whose first word is an event word. An event word needs room in the
merge's output queue of two words. A record word does not enter that queue. It
passes whenever the partition's record FIFO has room, whatever the output
queue holds, and the records of all four partitions can pass in the same cycle
as an event word. Only the trailer waits. It is written only after every word
that the merge took before the record, or in the same cycle, is in the output
FIFO (section 4.5), so no event of a frame follows the frame's trailer. The
order of events of different partitions in the readout is free, while the
events of one partition keep their queue order.

4.3  Widening and frame numbers
===============================

An event word is widened to a 64-bit readout word ``{half1, half0}``. Half0
holds event a, and half1 holds event b or, for a word with one event, an empty
control half. Each readout event carries the partition number and the
partition's current frame number at the top. That number starts at 0 after a
core reset, and each record of that partition that passes the merge sets it
to one more than the record's frame number (modulo 32), so it is right for
any number of frames that a record closes.

The merge widens an event word in the cycle in which it takes the word from
the head of the receive buffer, before the word enters the output queue. A
partition's words pass the merge in queue order, and a record and an event
word of one partition never pass in the same cycle. Every event word of a
frame is therefore widened before the record that closes the frame passes.
A record can pass while earlier event words still wait in the output queue,
but those words already hold their frame number.

Record words do not go to the readout. Each goes into the partition's record
FIFO at the top (16 entries) and feeds the trailer logic. When a partition's
record FIFO is full, the merge does not take that partition's next record word,
which waits in the receive buffer.

4.4  Photon counters and intensity records
==========================================

The top has 32 photon counters of 21 bits, one per channel. Each counter adds
the popcounts of windows with ``pht_valid`` set. A frame of 65,536 windows with
16 edges in every window gives 1,048,576 edges, which is 2^20 and needs 21
bits, so a counter can't overflow within a frame. The partitions'
``pht_count``, ``pht_start`` and ``pht_valid`` reach the counters through the
same number of registers for every partition.

When ``pht_start`` arrives with the first window of a new frame, the counters
as they stand before that window are moved into the record buffer and cleared,
and the window's counts are then added to the cleared counters. The record
buffer is written into the FIFO as the closed frame's intensity record of 17
words (format in the interface specification).

An intensity record starts only when the FIFO has room for all 17 words, and
that room stays reserved until its last word is written. If the previous
record has not started when the next frame closes, the new counts are added
into it (saturating), and its frames-covered count rises by one. The count is
kept exactly in 24 bits for the trailers (section 4.5). The header shows it
saturated at 127, with a flag when it is above 127, and the last half of the
record (type 6) carries the exact 24-bit count, so the host can follow the
frames covered to the bound of section 5. A record that has started is never
changed. A frame that closes while the
previous record is being written keeps its counts in the counters until the
record's last word has been written, and then becomes the next record. The
windows in between are summed apart and start the next frame's counts, so no
count is lost.

4.5  Trailers
=============

The trailer of frame F is written once every partition's record that closes F
has passed the merge and the intensity record that covers F has been written.
A record counts as passed once every word that the merge took before it, or in
the same cycle, has been written into the FIFO. The trailer holds the frame
number and each partition's overflow and drop counts for F.

A merged record closes frames F to F+m. Its counts are reported in the trailer
of F+m. The trailers of F to F+m-1 report zero counts for that partition. The
``merged`` bit of that partition is set in all m+1 trailers. The records of a
split run (section 3.4) each close two or more frames, so the host sees the
run as one merged record, with the counts in the trailer of its last frame.

The trailer logic counts the frames whose intensity record is written and
whose trailer is not (24 bits), and takes the exact frames-covered count of
each intensity record. With every frame-end record exact as well, the
trailers stay aligned with the frames up to the bound of section 5.

Trailers are written in frame order, and every closed frame gets exactly one
trailer, except a frame that a core reset or a BIST run discards (section 5).
No event of a frame and no intensity record covering it follows the
frame's trailer in the readout.

4.6  Output FIFO
================

The output FIFO holds 512 words in two ``etdc_fifo_ram`` SRAMs (256 words of
64 bits), with even words in one and odd words in the other. A read always
takes its SRAM. A word is written into its SRAM in the cycle in which it is
granted, unless the read is on the same SRAM in that cycle. Such a word is
held in a one-word register and written in the next cycle, in which the read
is on the other SRAM or no read is made, so at most one word is ever held and
no read waits for a write. The held word counts among the 512 words, in the
free and the stored count, but it can't be read before it is written.

A read-ahead of 6 words, outside the 512 and counting the reads in flight,
feeds the readout. A word granted at edge G into an empty FIFO is offered on
the readout from edge G + 5 when ``rdo_ready`` is high, one edge later if it
was held. Apart from that latency, the FIFO gives a word in every cycle in
which ``rdo_ready`` is high while it holds one.

The FIFO has one write a cycle, and its sources are served in this order:

1. An intensity record or a trailer that has started. It writes one word
   every cycle to its end, so records and trailers are never split.
2. A waiting intensity record, once the FIFO has room for its 17 words.
3. A waiting trailer, once the FIFO has room for its 5 words.
4. A merged word, when the FIFO has room for it.

A waiting intensity record or trailer holds back every source below it, which
reserves its room. An intensity record does not wait while the counts of a
closing frame are added into it (16 cycles, section 4.4), so in those cycles
the sources below it are served and can take its room.

4.7  Readout
============

``rdo_ready`` is sampled only by the registers that drive ``rdo_valid`` and
take a word from the FIFO, and ``rdo_data`` and ``rdo_valid`` are driven by
registers. A word is transferred in every cycle in which ``rdo_valid`` is high,
and ``rdo_valid`` is high only in a cycle that follows a cycle in which
``rdo_ready`` was high. The readout is thus a valid/ready port with a ready
latency of one cycle.

Unlike a plain valid/ready port, the readout does not hold a word while
``rdo_ready`` is low. A receiver must accept any word presented with
``rdo_valid`` high in the cycle after a cycle in which it held ``rdo_ready``
high, also when it drops ``rdo_ready`` in that cycle. A receiver that drops
``rdo_ready`` because its buffer is full therefore needs room for one more
word. The interface specification, section 4.6, gives the timing.

While the queues hold events and ``rdo_ready`` stays high, the readout carries
two events a cycle, not counting the cycles that carry framing words (section
10.4).

4.8  Full-frame count
=====================

The full-frame count is the number of frames in which the output FIFO held all
512 words in at least one core cycle. It is 8 bits wide, saturates at 255 and
is read in bits [31:24] of the top slice of the ring (interface specification,
section 5.2).

A full cycle is a core cycle that begins with 512 words in the FIFO, which is a
free count of 0. The free count is 512 less the words that have been granted
and whose read the read-ahead has not yet requested, so a held word (section
4.6) counts as stored. The FIFO's full flag is the top bit of its stored count.
A word leaves the count in the cycle in which its read is requested. The SRAM
reads it two edges later, before any write granted after the request can reach
its position, so a freed position is never written before it is read. Room that
a waiting or started record reserves (section 4.6) does not lower the free
count. A frame starts in the cycle in which the acceptance register (E1 of
section 4.1) holds an accepted or forced start, and it lasts until the cycle
before the next such start, or until a core reset or a BIST run discards it. A
full cycle that falls in the cycle of a frame start belongs to the frame that
starts there. No frame is open between a core reset or a BIST run and the first
accepted start that follows. The FIFO is empty in that time, because nothing is
written before the first frame starts, so no full cycle can fall outside a
frame.

A readout stall fills the FIFO (section 10.9), and the frames of the stall are
counted, except where the stall begins while an intensity record or a trailer
waits for room. The read-ahead goes on reading until it holds 6 words, and if
that leaves the record short of its room, the FIFO stops short of 512 words, at
496 to 511 words behind an intensity record and at 508 to 511 behind a trailer.
Behind a trailer it stays there for the whole stall, and the frames of the
stall are not counted. Behind an intensity record it stays there only until the
next frame closes. While the counts of that frame are added into the waiting
record, merged words fill the FIFO (section 4.6), so the frame that has just
started and every later frame of the stall are counted. If the read-ahead frees
the room, the record is written and the FIFO fills as in any other stall.

The count rises by one four edges after the start of the first full cycle of
each frame, so a frame is counted as soon as it has been full and a capture
during that frame already includes it. The FIFO lies 2.4 mm from the ring
slice, so its full flag is registered twice on the way and the frame start by
the same two cycles, so that a full cycle stays paired with the start of its
own cycle, and the decision to count is registered again before the count
takes it. Each decision adds one to the count as it stands, and at 255 the
count stays at 255. The flag of the frame that ends and the start of the next
frame are independent, so decisions can follow each other on consecutive
edges. When a frame that has not yet been full is full in its last cycle and
the next frame is full in its first cycle, both are counted, one edge apart.
The count is a single-cycle path with no timing exception. Further full cycles
of the same frame leave the count unchanged. The register that records whether
the open frame has been counted is cleared by a core reset and by a BIST run,
and the count itself is cleared by a core reset only and keeps its value
through a BIST run and a ring reset, like the other counts of the top slice.

A capture takes the count as it stands at the start of the core cycle in which
the snapshot is taken (interface specification, section 5.4). An increment at
the end of that cycle is seen by the next capture.

A core reset clears the count and the flag asynchronously, from the fall of
``core_rst_n``, so a snapshot taken at an edge while the reset is asserted
reads 0. The snapshot registers are cleared by a ring reset only, so a
snapshot taken before the fall keeps the count that it took. A BIST run holds
the top's data path in reset from edge S + 4 of the run (interface
specification, section 6.5). The registers of the count's pipeline are part
of the data path, so the cycle that begins at S is the last full cycle that
can count for the open frame, and its increment at S + 4 is kept. From
S + 4 the FIFO is empty and the open frame is discarded.

=====================
5  Overload Behaviour
=====================

Events are lost only where a count records the loss, and every frame still
gets its intensity record and trailer. A core reset and a BIST run are the
exception, and their losses are given at the end of this section. The losses
and delays are listed below
in the order in which they arise along the data path.

========================================  =====================================
Condition                                 Behaviour
========================================  =====================================
more than six candidates in a window      the rest add to the frame's overflow
queue full (less the record reserve)      events dropped, added to the drops
queue or mark FIFO without room           frame end held in the pending record,
for a record                              later frame ends merge into it,
                                          every event dropped meanwhile
receive buffer full                       no credit, the partition holds words
record FIFO at the top full               merge holds the partition's next
                                          record word in its receive buffer
output FIFO full or readout stalled       merge waits
FIFO without room for 17 words at a       counts of the next frame added into
frame end                                 the waiting record, frames covered
                                          rises by one
========================================  =====================================

Overflow and drop counts per frame saturate at 65,535, and so do their sums
in a merged record. The frames-covered count of the intensity header saturates
at 127, a flag in the header shows a record that covers more, and the
record's last half holds the exact count. A readout stall of S frames gives a
merged run, an intensity record and a lead of the written intensity records
over the trailers of at most about 1.02 S frames each (recovery below). Frame
numbers, intensity records and trailers therefore stay exact while each count
below holds that many frames.

==================================  =======  =============================
Count                               Bits     Frames
==================================  =======  =============================
full records of a run, partition    16       65,535 x 254 + 255
                                             = 16,646,145
frames covered, intensity record    24       16,777,215
frames ahead of the trailers        24       16,777,215
==================================  =======  =============================

The bound is thus 16,646,145 frames, which is 30.4 s of stall at the shortest
frame of 256 windows (16,646,145 x 256 x 7.14 ns), and longer at longer
frames. Past the bound the full-record count and the 24-bit counts wrap, the
trailers lose their alignment with the frames until the next core reset, and
no status bit shows it. The bound is left as it is, because 30.4 s of stall
is far beyond any host that the block serves, and a sticky status bit would
need one more bit in every partition slice and a longer ring. RTL assertions
mark the bound in simulation instead. The queue asserts that a split never
meets a full-record count of 65,535 without a write in the same cycle, the
photon counters that a merge never meets a frames-covered count of
16,777,215, and the trailer logic that its lead of frames never passes 24
bits. These assertions are not in the silicon.

After a long stall, a partition drops events until its last full record is
written. Each full record needs a mark, marks free only when records leave
the queue, and records leave the partition only as its record FIFO at the top
frees an entry. An entry frees with the trailer of the record's last frame,
so consecutive full records leave the record FIFO 254 trailers apart, at least
1,270 cycles. The first 56 records move on at once into the record FIFO (16),
the receive buffer (8) and the mark FIFO (32), so with k full records
waiting the partition keeps dropping events for at least (k - 56) x 1,270
cycles after the readout resumes. That is 5 cycles for each stalled frame, about 2% of S at
frames of 256 windows, and the frames of that time merge into the same run.
At the bound the recovery takes 83.2 M cycles (0.59 s). A stall shorter than
about 14,000 frames (k up to 56) still needs its trailers, 5 cycles each,
before the queues drain.

A core reset or a BIST run empties the queues, the receive buffers, the record
FIFOs and the output FIFO. It therefore discards every frame whose trailer has
not left the readout, not only the open frame that it cuts off. The intensity
record of such a closed frame may already have left, so the host then sees
intensity records without trailers. The events of those frames that are still
held in the block are lost without a count. With three saturated partitions
and one dark partition at frames of 256 windows, about 13 closed frames lose
their trailers in this way, and up to 3 x 1,024 queued words (about 6,100
events) are lost. The frame numbers restart at 0 after the reset or the run,
so the numbers of the discarded frames are used again. A host that needs every
trailer stops the frame starts and waits for the trailer of the last closed
frame before it resets the core or requests a run.

===========================
6  Clocks, Modes and Resets
===========================

6.1  Clocks
===========

The three clocks are asynchronous to each other. They are listed below.

============  ========  ==========  ==========================================
Clock         Period    Frequency   Use
============  ========  ==========  ==========================================
core_clk      7.14 ns   140 MHz     data path, queues, FIFO and BIST, from
                                    the chip's DLL
ring_clk      50 ns     20 MHz      register ring
tck           40 ns     25 MHz      TAP, and scan shift
============  ========  ==========  ==========================================

Clock uncertainty is 0.2 ns for setup and 50 ps for hold on every clock.
Setup and hold are met at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold also at the fast corner (1.32 V, -40 C).

6.2  Modes
==========

The four timing modes are listed below.

========  =========  =======  ==================  =================  =========
Mode      test_mode  scan_en  Core tree           Ring tree          TAP
========  =========  =======  ==================  =================  =========
func      0          0        core_clk 7.14 ns    ring_clk 50 ns     tck
shift     1          1        tck 40 ns           tck 40 ns          in reset
capture   1          0        core_clk 7.14 ns    ring_clk 50 ns     tck,
                                                                     stopped
mbist     0          0        core_clk 7.14 ns,   ring_clk 50 ns     tck
                              BIST paths active
========  =========  =======  ==================  =================  =========

6.3  Test clock mux
===================

The top has one test clock mux (``etdc_clock_mux``) for the core tree and one
for the ring tree. Each selects ``tck`` when ``test_mode`` and ``scan_en`` are
both high, and otherwise its functional clock. The partitions see only their
``core_clk`` and ``ring_clk`` pins, which the top drives from the muxed clocks,
so they carry ``tck`` in shift. The TAP is held in reset while ``test_mode``
and ``scan_en`` are both high.

The mux is a plain kit mux cell, so its select may change only while both of
its inputs are low. In test mode the chip's clock controller holds
``core_clk`` and ``ring_clk`` low except for the launch and capture pulses, and
``tck`` is stopped while ``scan_en`` is low. The integration notes give this
protocol.

6.4  Resets
===========

The resets ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and
asynchronous. Each level synchronizes each reset in every clock domain that
uses it (``etdc_reset_sync``, two flops), and in test mode the synchronizer
passes the pin through so that scan controls the resets. What each reset does
alone is listed below.

============  ==============================================================
Reset         Effect when asserted alone
============  ==============================================================
core_rst_n    Clears the data path of every level, the queues, the per-frame
              counts, the status counts of the data path, the photon
              counters, the FIFO, the frame numbers and the credit counts
              (8 after release). No frame is
              open afterwards. Every frame whose trailer has not left is
              discarded (section 5). Keeps the ring registers and their core
              copies. Ends a BIST run in progress, or clears the result of
              the last run, and sets reset ended in the MBIST data register
              in its place (interface specification, section 6.4).
ring_rst_n    Returns the ring shift registers, the ring registers and their
              core copies to their defaults. The core copies are reset by the
              ring reset synchronized into the core domain. Traffic goes on
              with the default configuration. A capture or an update in
              flight is dropped (interface specification, section 5.5).
trst_n        Returns the TAP to Test-Logic-Reset and aborts a BIST run that
              has not finished (interface specification, section 6.5). The
              data paths are then released as at the end of a run, with
              ``aborted`` set. Clears start ignored, reset ended and the
              MBIST-starts-ignored count.
============  ==============================================================

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``rdo_valid`` is 0, ``frm_start`` is ignored and ``evt_credit`` is
ignored. An MBIST request that reaches the core while it is in reset, or at
the release edge or the edge after it, is ignored and flagged, except one
that reaches it in the first two edges of the reset, which reads as a run
ended by the reset (interface specification, section 6.4). An ignored request
clears reset ended, so start ignored alone tells how it ended.

The registers that keep frame counts over long stalls are cleared by a core
reset and by a BIST run, as listed below. Full records that wait at the reset
are discarded with the rest of the queue.

=========  ==============================  ======  ===========================
Level      Register                        Bits    After reset
=========  ==============================  ======  ===========================
partition  pending record valid            1       0, no record pending
partition  pending record counts           16, 16  0 overflow, 0 drops
partition  pending record frame, closed    5, 8    0, 0
partition  full-record count               16      0
partition  full-record frame field         5       0
top        frames covered, intensity       24      0
top        trailer lead of frames          24      0
top        frame number of each partition  5       0
=========  ==============================  ======  ===========================

6.5  Clock-domain crossings
===========================

Every crossing between clocks uses a handshake whose two ends are reset by the
same reset, synchronized into each domain. A reset of one side alone
therefore can't make a toggle look like a request. The crossings are listed
below.

==================  ===================  ==========================  ===========
Crossing            From, to             Method                      Reset
==================  ===================  ==========================  ===========
ring update         ring_clk, core_clk   toggle, loads core copies   ring
ring capture        ring_clk, core_clk,  toggle request, core        ring
                    back                 snapshot, toggle back
MBIST request       tck, core_clk        toggle                      TAP
MBIST status        core_clk, tck        two-flop synchronizers of   TAP
                                         stable flags
==================  ===================  ==========================  ===========

A bus that crosses (configuration, snapshot) is held stable from before its
load pulse until the next request, so it is taken as a bus without
synchronizing each bit.

The MBIST controller at the top has flops on the core reset and flops on the
TAP reset, both in the ``core_clk`` domain. Each reset is asserted
asynchronously and clears its flops at once, so a flop of one reset that reads
several flops of the other could take them at one edge with some cleared and
some not. Every flop of the controller therefore reads at most one flop of the
other reset, and where several flops must act on such a value at one edge, a
single register on their own reset reads it and they read that register.

=====================  ===========  ==========================================
Register               Reset        Reads of the other reset
=====================  ===========  ==========================================
``request_q``          TAP          none (the request synchronizer's pulse)
``start_q``            core         ``request_q``
``held_q``             core         none
``run_open_q``         TAP          ``held_q``
``reset_ended_q``      TAP          none
``u_tap_level``        core         the TAP reset, as a level
``u_core_level``       TAP          the core reset, as a level
=====================  ===========  ==========================================

The flops of a run (run, done, aborted, the fail bits) take the start from
``start_q`` and the TAP reset from ``u_tap_level``, so every flop that acts on
a start or an abort sees it at the same edge. ``start_q`` takes the request
when the run's controllers have settled and the core has been out of reset
for two edges, which ``core_free_q`` counts on the core reset exactly as
``u_core_level`` sees the release on the TAP reset. The flags that outlive a
core reset (start ignored, reset ended, the MBIST-starts-ignored count) read
the core reset through ``u_core_level``. The mark of an open request
(``run_open_q``) is set when a request reaches the core outside a core reset,
and in each cycle after one in which ``held_q`` shows that the core holds a
run, done or aborted, so that it opens again after a TAP reset. Only a core
reset, which turns it into reset ended, and a TAP reset clear it, so a core
reset that clears a result before the host has read it leaves reset ended in
its place. A run starts one edge after its
request reaches the core, a ``trst_n`` fall before the end of a run either
drops its request or aborts it, and aborted and reset ended are set at the
third rising edge of ``core_clk`` after ``trst_n`` or ``core_rst_n`` falls. A
reset that falls close to an edge reaches each reading flop through one flop,
so it can move a border of these flags by one edge and no more. The interface
specification, sections 6.4 and 6.5, gives the edges of a run that follow
from this.

6.6  Clock trees
================

Each level builds its own trees. A partition's core and ring trees start at its
north clock pins, and the top's start at the outputs of the test clock muxes
and reach the top's registers and the partitions' clock pins. Both muxes take
``tck`` from one buffer of the ``tck`` tree, because a partition times the
paths between its core and ring trees with both clock pins at one time, and
in shift mode both pins carry ``tck``. The kit has
rising-edge flops only, so the falling-edge SRAM input registers take the core
clock through inverters. The ring tree is built after the core tree, so that
the paths between them need few hold cells. The port budgets of a partition
count from the mean arrival of its clock at its port registers, so its own
insertion delay does not move them.

The one clock gate (``etdc_clock_gate``) is on the record buffer of the top's
photon counters, which loads at most once a frame. Its test enable is
``scan_en``.

The synchronized resets with many loads and ``scan_en`` are distributed by
buffer trees of their own, with at most 8 loads a buffer, which later repairs
leave alone. At the top a load can lie 3 mm from its tree buffer, and the
sign-off's extraction gives the lower metals about three times the
resistance of the flow's own, so every tree load farther than 400 um from its
driver is reached through a string of repeaters. Without them the data-path
reset missed recovery by 0.077 ns at the slow corner.

In the first partition clock tree (not signed off) the core tree has 8 to 9
stages, 1.49 to 1.59 ns of insertion and 104 ps of skew, and the ring tree 1.04
to 1.07 ns of insertion.

====================
7  Memories and BIST
====================

7.1  SRAMs
==========

The memories are listed below. Both macros are single-port with a bit mask and
a BIST port.

=====================  ===================================  =====  =================
Use                    Macro                                Count  Size (um)
=====================  ===================================  =====  =================
event queue banks      ``RM_IHPSG13_1P_256x48_c2_bm_bist``  16     596.48 x 118.78
output FIFO            ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2      784.48 x 118.78
=====================  ===================================  =====  =================

At the slow corner the read data leaves a macro 5.3 to 5.6 ns after the clock,
so it is captured at the next rising edge in a register at the macro's pin
edge with no logic between. A read requested at edge t is launched into the
macro at t+0.5, taken by the macro at t+1 and captured at t+2. Every input pin,
functional and BIST, needs 0.9 to 1.1 ns of hold at the slow corner with a
negative setup. The wrappers (``etdc_queue_ram``, ``etdc_fifo_ram``) therefore
launch every input from a falling-edge register beside the pins, which gives
half a cycle of hold margin and about 3 ns of setup slack. ``A_DLY`` is tied
high, and the BIST clock is the core clock.

A write with ``A_REN`` high also drives the written data out. No read, write or
write-through is allowed in the cycle before and the cycle after
``A_BIST_EN`` changes. The fast views of the macros are characterized at
-55 C, not -40 C.

7.2  Memory BIST
================

Each partition has a March C- controller (``etdc_mbist``) for its four banks,
and the top has one for the FIFO pair. The macros of a controller are tested
in parallel on their ``A_BIST_*`` ports with the elements up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), ten operations per address.
A run takes 2,560 cycles of operations and 8 cycles of entry and exit, about
18.3 us. Every macro is idle for at least one cycle on each side of an
``A_BIST_EN`` change.

A run is requested through the TAP. The request crosses to the core clock, and
the top then holds its data path in reset, drives ``mbist_start`` high to all
partitions through the same number of registers and starts its own controller.
Each partition holds its data path in reset while ``mbist_start`` is high and
shows ``mbist_done`` and ``mbist_fail`` at the end of its run. When all five
controllers are done, or a TAP reset aborts the run, the top drops
``mbist_start`` for all partitions at once and releases its own data path in
the same cycle as they release theirs. All levels thus leave the run together,
empty as after a core reset and with no frame open. The edges of a run, from
its start to this release, are given in the interface specification, section
6.5. As after a core reset, every frame whose trailer had not left is
discarded (section 5). ``frm_start`` is ignored during the run. A run clears the partitions' status totals with their data
paths, while the top's status counts keep their values. The run protocol is
given in the interface specification.

7.3  Scan
=========

Scan flops replace every other flop, and the flow stitches them into 20 chains
shifted by ``tck``: chains 0 to 3 at the top and chains 4k+4 to 4k+7 in
``u_partk``. The falling-edge SRAM input registers come first on their chains,
so that every flop of a chain holds one bit per shift cycle. A lockup latch
joins the parts of a chain that lie in different clock domains. Clock gates use
``sg13g2_slgcp_1`` with the test enable tied to ``scan_en``. The TAP is not on
a chain. The chain lengths are given in the integration notes.

========
8  Power
========

8.1  Grid
=========

Each partition has Metal1 followpins and vertical TopMetal1 straps, which are
its supply pins. The straps come in VSS and VDD pairs 4.56 um apart, 22 pairs
at a pitch of 41.28 um, each strap 4.2 um wide (three tracks). The core grid has
no Metal5, so no strap lies on the rows of the compaction network, whose buses
use Metal5. Over the bank stack, Metal5 straps of 1.42 um at a pitch of
29.4 um reach the banks' Metal4 supply pins and rise to TopMetal1.

The top's TopMetal1 can't pass over a partition, so the top's vertical straps
are on TopMetal2, at the partition pitch, stacked over the partitions'
TopMetal1 straps and joined to them along their length. The partition width
and its gap are a whole number of pitches, so one set of straps lies on the
pins of all four partitions. The top's straps are 12 um wide over the 4.2 um
pins, to keep the drop along the 1.4 mm partition row low. The ground strap of
a pair ends where its pin ends, and the power strap begins inside its pin, so
that the two stand 5 um apart, the kit's space for wide TopMetal2 lines.

The supply enters at five taps per rail on TopMetal2 at the north edge. Along
that edge a band of 60.48 um without rows holds two horizontal TopMetal1 buses
(VSS and VDD) of 24.74 um, which every strap crosses, so each tap's current
spreads over all straps before it runs south. TopMetal1 can't run over rows,
since a rail of the other net under it then has no via stack up to the
straps, so the top has no other TopMetal1 bus. The straps over the partition
row are joined only through the partitions' own pins and the north buses. The
keep-out has no straps.

8.2  IR budget
==============

The static IR drop must stay within 2% of the supply on each rail at 1.25 times
the power of the peak workload. Static drop scales with current, so at the
workload's own power the limit is 2% / 1.25 = 1.6%. The drops of the levels add
along the path from the taps to a partition's cells, and the budget is shared
as listed below.

==============  ====================  ========================
Level           Drop at workload      Drop at 1.25 x workload
==============  ====================  ========================
top             1.0%                  1.25%
partition       0.6%                  0.75%
sum             1.6%                  2.0%
==============  ====================  ========================

The top's share is larger because its current runs from the north edge down the
TopMetal2 straps to the farthest partition rows, about 1.8 mm. A partition's
drop is measured from its own TopMetal1 pins. The strap pitch of the partition
was chosen from an early IR map with a flat activity of 0.2 (81 mW a partition,
slow corner, run P1), which gave 0.38% on VDD with 22 pairs against the 0.6%
share (estimate, not the workload's power). The sign-off figures at the
workload's power are listed in the README with their runs. The first top grid,
in which each tap fed one 4.2 um strap and only the link band's buses joined
the straps, dropped 3.53% on VDD (run SO1).

8.3  Power window
=================

The peak workload is sunlight saturation, with four edges in every window on
every channel, the queues filling and the readout at full rate. Its power
window is the queue-fill phase, in which every partition writes six events a
cycle and the readout delivers two. Each queue then fills at 6 - 0.5 = 5.5
events a cycle and is full after 2,048 / 5.5 = 372 cycles. Once the queues are
full they write only what the readout frees, and the queue macros draw about a
seventh of their fill-phase power, so a window in the full state would
understate the peak. The workload run prints the times that bound the window,
from the first queue write of the workload to the first window whose events are
dropped.

Decap fills at least 5% of each level's row area, with some in every 100 um
square of rows. A tied-off spare-cell group (flops, NAND, NOR, inverters, mux)
lies within 100 um of every standard cell. Both are placed before detailed
routing.

============
9  Floorplan
============

9.1  Partition
==============

The partition is about 878 x 1,391 um (1.58:1), set from its first synthesis
at 46% utilization (section 10.1). Signals route on Metal1 to Metal5, and the
supply reaches TopMetal1.

The sampler pins and ``smp_q`` lie along the south edge, one column of about
108.5 um for each channel in channel order from west to east. The deskew,
filter and edge stages follow north in the same columns. The compaction network
spans the full width above them and uses Metal3 and Metal5 for its horizontal
buses. The queue write logic lies north of it.

The four banks form a stack against the west edge in the north part, each in
orientation R0 with its pins facing south. Bank 0 faces the queue write logic.
Each other bank faces its own channel of about 60 um above the bank below,
which holds that bank's falling-edge input registers and read capture registers
in a fenced region of 52.4 um of rows. The strip east of the stack, about 260
um wide, carries the write and read buses north. The north band above the stack
holds the read-ahead buffer, the event port registers, the ring slice, the BIST
controller and the north pins. The banks block Metal1 to Metal4, and only
Metal5 crosses them, so every north-south route goes round the stack through
the east strip. The channel and strip track counts are derived in section 10.2.

Pins are placed as listed below.

========  ==========================================================  =========
Side      Pins                                                        Layer
========  ==========================================================  =========
south     ``smp_data[255:0]``, in channel and phase order, west       Metal2
          to east
north     in groups from west to east: ``mbist_*``, test and scan,    Metal2
          ring, clocks, resets and ``frm_start``, event port,
          ``pht_*``
========  ==========================================================  =========

9.2  Top
========

The top is a rectangle of 4,461.12 x 1,784.16 um (2.50:1), derived from the
aspect ratio of 5:2 and the top's synthesized area (section 10.1). The four
partitions sit in a row along the south edge in orientation R0, with plain
channels of 29.76 um between ``u_part0``, ``u_part1`` and ``u_part2``. The
partition row has no rows of the top's cells. The keep-out for the TSV field
that carries SPAD bias to the pixel tier lies between ``u_part2`` and
``u_part3``. It is 589 um wide, spans the partition row's height (1,391 um)
with 29.76 um clear to each neighbour, and takes 10.3% of the die. It is a
placement blockage and an obstruction on every routing layer, so it holds no
cells, signal routes or supply straps. Fill covers it, because the kit's Activ
density rules apply to the whole die (35%) and to every 800 um window (25%),
and an empty keep-out of this size fails both. The TSV field's own layout
replaces that fill at chip integration.

The requirements ask for about 5:2 and put the top logic along the north
edge. Within the outline goal of 7,960,000 um2 both can't hold at once: a
north strip that held all of the top's rows at 5:2 would be about 341 um high
and the die about 4,585 x 1,834 um (8.41 mm2), 5.7% over the goal. At 5:2 the
die is wider than the partition row instead, and the width left over is a
column of rows 188.64 um wide at the west end, 29.76 um clear of ``u_part0``.
It runs from the south edge to the top of the partition row and adds 0.27 mm2
of rows. This column is the one place where top logic lies beside the
partitions. The placer fills it with the logic whose pins are nearest. On the
first placement of this outline (run T5) it held about 134,000 um2 of cells:
the TAP, the memory test controller, the ring slice, the reset synchronizers,
the receive buffer of ``u_part0`` and part of the merge's record FIFOs. The
grid's straps cover the column like the rest of the die.

The partitions stand on a sampler band of 15.12 um, whose three rows under
each partition hold the buffers of the sampler ports. The row against the
partition's edge is left empty, because the grid can't join its rails there,
and for the same reason one row of 3.78 um is left empty above the partition
row. The north strip above it, 291 um high, holds the two FIFO SRAMs, the
merge, the photon counters, the readout, the TAP, the ring slice and all
non-sampler ports. The north band of 60.48 um above the strip has no rows and
holds the supply buses that the taps feed. The FIFO SRAMs sit in R0 against the
north band with their pins facing south, centred over the gap between
``u_part1`` and ``u_part2``. The merge lies below them, nearest the mean of the
four event ports, and ``u_part3``'s bus runs west above the keep-out. The
sampler ports lie on the south edge under each partition's sampler pins. On
the north edge the TAP, test, scan, ring, clock and reset ports lie west of the
FIFO SRAMs, and the readout ports east of them. Signals route on Metal1 to
Metal5, and the top's grid uses TopMetal1 and TopMetal2.

===========
10  Budgets
===========

The sizes and margins of the design are derived below. Figures that come from
a later run are planned estimates and are marked so. The figures are replaced
by measured values when the runs exist.

10.1  Cells, utilization and outlines
=====================================

Both levels were planned from cell counts estimated before ``EDGE_SLOTS`` was
set, about 16,000 cells for the partition and 12,000 for the top. Scan flops
dominate the area. A scan flop of the kit takes about 64 um2 and an average
logic cell about 9 um2. The partition's registers are estimated below (planned
estimate, EDGE_SLOTS = 4).

=================================================  =========
Group                                              Flops
=================================================  =========
``smp_q``, ``win_q`` and edge carries              530
``edge_q`` (32 candidates, popcounts)              230
``cmp_rank_q``, ``cmp_slot_q``                     390
queue write registers, pointers, staging, counts   320
mark FIFO (32 positions) and pending record        430
falling-edge SRAM inputs (4 x 215)                 860
read capture (4 x 48)                              190
read-ahead (8 words)                               410
event port, photon outputs, frame and credit       140
ring slice, core copies, snapshot                  250
BIST controller, synchronizers                     100
total                                              3,850
=================================================  =========

The outlines are derived from the synthesized cell area by the same rule at
both levels. Each flop is counted at the size of its scan twin, the rows are
sized for the target utilization, and the macros with their halos and the
fixed channels are added. Utilization is the standard-cell area after scan
insertion over the row area, which is the core less the macros, their halos,
the bank channels and the keep-out.

The first synthesis of the partition (run S1, EDGE_SLOTS = 4, before scan) gave
16,255 cells with 3,841 registers, close to the planned figures. The partition
outline derived from the synthesized netlist is listed below (first floorplan,
run P1, not yet signed off).

=========================  ===================  ===================================
Item                       Value                Derivation
=========================  ===================  ===================================
cell area after scan       360,558 um2          304,805 um2 + 55,753 um2 of scan
                                                twins
banks with halos           297,321 um2          4 x (596.48 + 10) x (118.78 + 3.78)
bank channels              109,166 um2          3 x 60 x 606.48
core needed                1,190,308 um2        360,558 / 0.46 + banks + channels
core                       867.84 x 1,375.92    1.6:1, width rounded up so that the
                           um                   partition and its 29.76 um gap are
                                                22 strap pitches of 41.28 um
die                        878.40 x 1,391.04    margins 5.28 um (x) and 7.56 um (y),
                           um                   1.58:1
east strip                 261.4 um             core width less a bank and its halo
north band                 56.7 um              15 rows, from the north units' area
utilization                45.8%                at floorplan, 47.5% after repair
=========================  ===================  ===================================

The die never grows past the partition's outline goal of 1,222,000 um2: a
larger partition keeps the last outline within it and runs fuller. With the
RTL after the frame-count change (363,818 um2 after scan) the derivation asks
for one more pair of rows, so the outline of RTL freeze is kept, at 46.2%.

The planned top of 12,000 cells would have needed a north strip of about 195 um
and a die of about 3,900 x 1,600 um. The first synthesis of the top (run S1,
partitions as black boxes, before scan) gave 24,928 cells with 8,709 registers
and about 576,000 um2 of cells, about twice the plan. The storage that the top
must hold explains most of it. The four receive buffers hold 1,600 bits, the
four record FIFOs 2,560 bits, the photon counters, their early sums and the
record buffer 1,640 bits, and the output FIFO's wrappers and read-ahead about
1,070 flops.

The top's outline is derived from its aspect ratio and that synthesis. For a
die width W, the height is W / 2.5. The core lies 10.08 um inside the die's
east and west edges and 11.34 um inside its north and south edges. The
keep-out is a tenth of W x H over the partition row's height, and the span
from ``u_part0`` to ``u_part3`` (three partition pitches, the keep-out and its
two channels) is rounded to whole strap pitches, so that one set of straps
lies on all four partitions. The north strip takes the height left by the
fixed bands and margins, in whole rows, and the width that the partition row
leaves over is the west column. The narrowest W whose strip and column hold
the cells at 52% with the FIFOs is taken, but never a die over the outline
goal of 7,960,000 um2. If the goal binds first, the last die within it is kept
and its rows run fuller than 52%. The figures from the synthesis of RTL freeze
are listed below (floorplan of the 5:2 outline, run T5).

=========================  ===================  ===================================
Item                       Value                Derivation
=========================  ===================  ===================================
cell area after scan       701,915 um2          TAP flops are not scanned
rows needed                1,557,038 um2        701,915 / 0.52 + FIFOs with halos
FIFO SRAMs with halos      207,202 um2          2 x (784.48 + 20) x (118.78 + 10)
partition                  878.40 x 1,391.04    partition abstract
                           um
partition gap              29.76 um             to a whole number of strap pitches
keep-out                   589.44 x 1,391.04    10% of the die over the partition
                           um                   row height, the span from u_part0
                                                to u_part3 rounded to whole strap
                                                pitches, 10.3% of the die
sampler band               15.12 um             three rows of port buffers under
                                                each partition
band above the partitions  3.78 um              one row, left empty
north strip                291.06 um            height left at 5:2, whole rows
north band                 60.48 um             no rows, holds the tap buses
west column                188.64 x 1,406.16    width left by the partition row,
                           um                   from the south edge to the top
                                                of the partition row
die                        4,460.64 x 1,784.16  2.50:1, 7,958,496 um2
                           um
utilization                52.0%                at floorplan
=========================  ===================  ===================================

With the RTL after the frame-count change (706,217 um2 after scan) the same
derivation gives a die of 4,461.12 x 1,784.16 um (2.50:1, 7,959,352 um2), a
west column of 189.12 um and a north strip of 283.50 um, at 52.3%. This is
the outline of the release layout, and the tables of its pins, keep-out and
taps are in the integration notes. The die of RTL freeze lay 1,504 um2 within
the goal, and its rows exceeded the need by about 700 um2, so the outline has
no room to widen. A larger top keeps this
die, and each 1,000 um2 of cells more raises the utilization by about 0.07
points. The floorplan check holds the top between 47% and 64%. The outline of
RTL freeze (4,242.24 x 1,874.88 um, 2.26:1) had no column, a link band of
15.12 um with a second pair of buses, and a north strip of 370.44 um. Its
aspect ratio was below the requirements' 5:2 and is replaced by the outline
above.

10.2  Bank channels and the east strip
======================================

A bank channel's only mouth is on the east, where routes leave on the
horizontal layers Metal3 and Metal5 (pitch 0.42 um). The plan counted a
channel of 60 um less a halo of one row (3.78 um) at each bank edge, 52.4 um or
124 tracks on each layer, 248 in all. The nets of one bank that pass the mouth
are listed below.

==========================================  =====
Nets                                        Count
==========================================  =====
write data                                  48
bit mask, one net per half                  2
address                                     8
``A_MEN``, ``A_WEN``, ``A_REN``             3
read data                                   48
BIST enable, controls and address           12
BIST data and mask, one net each            2
scan in and out                             2
total                                       125
==========================================  =====

The 125 nets take 50% of the planned 248 tracks, within the 60% limit. This
holds only because the mask and the BIST data and mask are widened to the 48
macro pins inside the channel. Full 48-bit buses through the mouth would give
about 260 nets, more than the mouth holds. The first placement (run P2)
estimated 162 to 199 nets through the mouths of channels 1 to 3, 65% to 80% of
the 248 tracks, with no global-route overflow there.

The routed layout has a wider mouth than the plan. The halos keep cells out of
the channel's edge rows but not routes, and the bank rows are snapped down to
whole rows, so the opening between two banks is 62.66 um, 149 tracks on each
layer. The Metal5 straps of the bank grid end inside the banks' outlines and
none lies in an opening, so every track of both layers is free for signals.
The limit holds for both layers together, as the plan derived it above. The
routed tracks that cross each mouth at the banks' east edge (x = 601.76 um) in
the release layout (run R3) are listed below.

=======  =======  ======  ===========  ====  =====
Channel  Layer    Tracks  Tracks used  Nets  Use
=======  =======  ======  ===========  ====  =====
1        Metal3   149     85           85    57.0%
1        Metal5   149     61           61    40.9%
1        both     298     146          145   49.0%
2        Metal3   149     81           80    54.4%
2        Metal5   149     53           53    35.6%
2        both     298     134          132   45.0%
3        Metal3   149     89           89    59.7%
3        Metal5   149     68           67    45.6%
3        both     298     157          156   52.7%
=======  =======  ======  ===========  ====  =====

Both layers together use 45.0% to 52.7% of their 298 tracks, and each layer
alone stays under 60%. Another 13 to 16 nets cross each mouth on Metal1, in
the halo east of the banks, which has no rows. On the layout of commit
``3203327`` the mouths used 53.0% to 56.0% together, with Metal3 alone at
61.7% to 63.8%. The release layout repairs the limits once more on extracted
wires, and its bank channels carry fewer repair segments.

The nets that cross on Metal3 and Metal5 in the release layout are listed
below by the pins that they reach inside the channel. A tie net is driven by a
tie cell outside the channel.

=====================================  =========  =========  =========
Nets                                   Channel 1  Channel 2  Channel 3
=====================================  =========  =========  =========
write data                             28         32         34
bit mask                               2          2          2
address                                8          8          8
``A_MEN``, ``A_WEN``, ``A_REN``        2          3          2
read data                              50         40         40
BIST                                   12         13         16
clock                                  13         8          14
reset                                  2          4          1
scan enable and chain                  10         7          10
tie                                    16         11         23
other                                  0          2          0
no pin in the channel                  2          2          6
total                                  145        132        156
=====================================  =========  =========  =========

The bank's own nets are 98 to 102 of them, close to the plan, and no net of
another bank ends in a channel. Most of the rest reach the channel's
registers from buffers outside the fence: the core clock on 8 to 14 leaf nets,
the scan enable and chains on 7 to 10 segments, and the reset pins of the
registers without reset on 11 to 23 segments of tie-high nets that the repairs
buffered into trees. A tie cell beside each reset pin would free those
tracks, and is not done. The own check ``mouth-tracks`` measures every final
partition layout and fails when a mouth is above 60% on both layers together.

The east strip, about 260 um wide, has 544 vertical tracks on each of Metal2
and Metal4 (pitch 0.48 um), 1,088 in all. Beside bank 0 it carries the write
nets of banks 1 to 3 (183), the read data of bank 0 (48), the shared BIST bus
and scan, about 250 nets or 23% of its tracks.

10.3  Window latency
====================

The window latency is 7 cycles, 8 for a staged event or a frame-end record,
against a bound of 9 (section 2.9). The bound lets the chip's frame timer know
that the events of window n are in the queue 9 cycles after E0(n).

10.4  Readout figure
====================

The readout figure counts events transferred per cycle over the cycles that
carry no framing words, while the queues hold events and ``rdo_ready`` is
high. It is measured by the workload run over at least 4,096 cycles and printed
as ``FIGURE readout_events_per_cycle``. Each frame carries 22 framing words,
17 for the intensity record (a header and 32 counts in 34 halves) and 5 for the
trailer (a header and eight counts in 10 halves).

The records cost no readout word. A record word passes the merge in the same
cycle as an event word of another partition and does not enter the output FIFO
(section 4.2). One loss falls on every frame. A partition whose frame ends on
an odd event count sends one word with one event, which carries one event less
than a full word. This loss comes to at most 4 events a frame, so at frames of
L windows the figure is at least 2 - 4 / (L - 22). This is 1.983 at the
shortest frame of 256 windows, 1.990 at 422 windows and 1.998 at 2,000, so
frames of 422 windows or more meet the 1.99 target in every case, and shorter
frames meet it unless many partitions end their frames on odd counts. The
workload run uses frames of 2,000 and 2,600 windows. It
measured 2.000 events a cycle over a window of 4,200 cycles, of which 34
carried framing words.

10.5  Credit round trip and receive buffer
==========================================

A word and its credit pass the registers listed below, counted in edges from
the one at which the partition sends the word and uses a credit.

=====  ==============================================================
Edge   Register
=====  ==============================================================
0      partition's event port output register, credit count lowered
1      top route register
2      top input register
3      receive buffer, the word can leave from here
4      merge takes the word, top credit register
5      credit route register
6      partition's credit input register
7      credit count raised
8      the returned credit can send the next word
=====  ==============================================================

A credit is therefore away for 8 cycles, and 8 credits keep one word a cycle
flowing. The receive buffer has 8 words, and the partition holds 8 credits
after a core reset.

10.6  Record FIFO at the top
============================

A dark partition's records reach the top at once, while a saturated
partition's records wait behind its queue. With three saturated partitions
and one dark, the saturated ones share the readout, which carries L - 22 event
words a frame. Each drains (256 - 22) / 3 = 78 words a frame at the shortest
frame, so a full queue of 1,024 words holds 13.1 frames, and the dark
partition runs about 13 frames ahead. Its record FIFO must hold a record for
each of those frames and the one in the receive buffer. The record FIFO has 16
entries, 2 frames more than needed. When it is full, the merge holds that
partition's next record, which costs no data.

10.7  Mark FIFO
===============

The mark FIFO must hold every record in a full queue, or records are merged
even when nothing is stalled. A saturated partition whose share of the readout
is W words a frame holds 1,024 / W frames in its queue. With four saturated
partitions at frames of L windows, W = (L - 22) / 4, which is 58.5 words at the
shortest frame, so a full queue then holds about 17.5 frames and their records.
The mark FIFO has 32 entries, which cover W down to 32 words. At full readout
rate they therefore cover every frame length. With 16 entries, records would
be merged in steady saturation.

The 32 entries are enough only at full readout rate. A readout below full rate
gives each partition a smaller share, and its queue then holds more frames.
For example, with ``rdo_ready`` high in every other cycle, four saturated
partitions and frames of 256 windows, the readout carries 128 words a frame,
22 of them framing words, so W = 106 / 4 = 26.5 words. A full queue would then
hold 1,024 / 26.5 = 38.6 frames, more than the 32 marks. Marks leave at
26.5 / 32 = 0.83 a frame while frame ends come at one a frame, so at least 17%
of the frame ends go to the pending record without a stall. Those frames get
merged records and trailers with zero counts and the ``merged`` bit, and
events are dropped and counted while the queue still has free words. No event
is lost uncounted.

While the readout is stalled, the queue and the mark FIFO fill, and the pending
record then merges every further frame end until the readout resumes. The mark
FIFO fills before the queue only when a partition's frames carry fewer than
about 62 events each (1,984 positions over 32 frames).

10.8  Read-ahead
================

With one saturated partition, its queue fills at six events a cycle, three
words in three banks, so each bank is free for reading once in four cycles. The
port takes one word a cycle, one word of each bank in four cycles. A read waits
up to 3 cycles for its bank to be free and takes 3 cycles from request to the
read-ahead buffer. The word of a bank that is requested is therefore still
behind the previous word of that bank, which has not yet left, and each bank
needs two read-ahead words, counting the read in flight. One word per bank
gives 20 words in 28 cycles (1.43 events a cycle). The frame-end cycles, in
which the reader gets no bank, are covered by the same two words.

10.9  Output FIFO
=================

The output FIFO depth is that of its two macros, 512 words or 1,024 events.
It must exceed the 17 words that an intensity record reserves, and it does so
by far, so an intensity record waits only while the readout is stalled. A
readout stall that begins with the FIFO nearly empty fills it in 512 cycles at
full rate (3.7 us), and the queues then absorb the events. A stall that begins
while an intensity record or a trailer waits for room can stop the FIFO short
of 512 words (section 4.8).

10.10  Port budgets
===================

The top's ports are budgeted against the mean clock arrival at the port
registers, as listed in the interface specification. The partition's budgets
follow from the top's and are listed below.

=================================  ===========  ============  =================
Partition ports                    Input delay  Output delay  Share
=================================  ===========  ============  =================
``smp_data``                       3.0 ns                     top port 2.5 ns,
                                                              route 0.5 ns
north core-clock ports             3.5 ns       3.5 ns        half the cycle
(``frm_start``, event port,
``pht_*``, ``mbist_*``)
ring ports                         25 ns        25 ns         half the cycle
=================================  ===========  ============  =================

The sampler inputs take the top's 2.5 ns and 0.5 ns more for the short route
from each port to the partition pin above it and for the difference in clock
arrival between the levels. The path into ``smp_q`` then has
7.14 - 0.2 - 3.0 = 3.94 ns inside the partition.

A path between a partition's port register and a top route register has
7.14 - 0.2 = 6.94 ns, shared about evenly. The top takes 3.5 ns for the route
register's clock-to-output and its wire. The route from ``u_part3`` round the
keep-out to the merge is about 2 mm long, and its route register near the
middle leaves about 1 mm of buffered wire to each side. The partition keeps
3.44 ns for the path between its pin and its register beside the pin. The ring
splits its 50 ns in the same way, which is more than the top's 20 ns at its own
ports. The minimum input delay is 0.1 ns on every port. In shift mode both
clock pins carry the 40 ns test clock, and every partition port has a budget
of 15 to 20 ns against it.

At the top, ``rdo_data`` and ``rdo_valid`` have 7.14 - 0.2 - 3.9 = 3.04 ns
from their registers to the north-edge ports, and ``rdo_ready`` has
7.14 - 0.2 - 3.6 = 3.34 ns to the registers that sample it.

10.11  Placement timing
=======================

At placement the worst slack must be within about 5% of 7.14 ns (0.36 ns) at
the slow corner, with scan, clock gates, OCV and uncertainty in place, so that
the clock tree and routing can close it.

==========
11  Status
==========

This specification fixes the behaviour that the testbench checks and the
floorplan that the flow builds. The register inventory, the planned cell counts
and the planned net counts are estimates. The figures marked as coming from the
first synthesis, floorplan or layout come from early runs that are not signed
off, and the IR figure rests on a flat activity. No sign-off run has yet
replaced them.

The testbench checks the rules of sections 2 to 5 and of the interface
specification against a reference model in twelve runs. Some rules are held
elsewhere or not yet checked. The window latency bound of 9 cycles can't be
seen at the ports and is held by an RTL assertion. The staging rule of
section 3.2 can't be seen at the ports either, so the testbench's models of
the queue banks check it at the macro pins: a word whose half a is written
alone beside other words of the same cycle must not have its half b written
within the next 8 cycles. Scan and the test clock
muxes are checked by the scan shift simulation through all 20 chains, and a
four-state simulation checks that no control output is unknown after reset.
Neither is part of the testbench. The ring's priority among controls that are
high together is checked by a unit test of the ring slice.

The backpressure run holds the long-stall cases of sections 3.4, 4.4 and 5.
Its first long stall lasts 545 frames of 256 windows and 215 windows more. The
offset puts partition 0's 510th merged frame end into the cycle of its first
full-record write, so the run reaches the following:

- A merged run of 510 frames in partition 0, split into records of 254, 254
  and 2 frames, whose trailers carry the run's counts in the last one. The
  testbench requires a merged run of 510 frames or more.
- A frame end in the cycle of a full-record write that splits the pending
  record at 255 frames. The full-record count stays at 1 and the pending
  record closes 2 frames.
- An intensity record that covers 545 frames (15 to 559), checked against the
  exact count in its last half.
- A core reset that ends a second stall of 300 frames while each of the four
  partitions holds one full record and a pending record, and then six frames
  checked from frame 0.
- A stall that fills the output FIFO and its read-ahead buffer (518 words)
  with words of one frame from partition 1, and one word more, which waits in
  the merge's output queue when every record of the frame has passed
  (sections 4.2 and 4.5). The frame ends during the stall, and the trailer
  must wait for that word after the intensity record. The testbench requires
  a trailer that follows one or two words of its own frame right after the
  frame's intensity record; with one word fewer or two more, the case misses
  that aim and the run fails.

A trace of the queue, outside the testbench, showed the split cycle and the
full records waiting at the reset. The testbench sees both only through the
trailers and frame numbers at the readout. No run aims at merged runs of
exactly 255 or 256 frames, and none reaches a frame end in the cycle in which
a pending record of its own is written, more than two full records waiting, a
BIST run while full records wait, the wrap of records written, or any bound
of section 5.

The RTL is frozen at commit ``c9eeed8``. The last changes before it came from
failing tests and reports: the partition's data path leaves a core reset with
the top's (the first window after a reset was lost), a disabled channel keeps
its last filtered phase (a re-enabled channel showed a false edge), only the
TAP is held in reset during scan shift (top chain 3 shifted zeros), and the
BIST compare is registered before the fail flags (setup missed by 0.566 ns in
the routed partition, run PS2). Any later RTL change needs a reason from a
report, a review or a failing test, and is recorded in the run records. One
such change followed, for design review case C2 (commit ``1b66630``): a run
ended by a core reset sets reset ended in the MBIST data register (interface
specification, section 6.3). Run SO3 signed off both levels with it.

A second change followed from a failing test. A readout stall of more than
255 frames made the frames-closed count of a pending record saturate and the
frames-covered count of an intensity record stop at 127, so the top's frame
numbers and the trailers went wrong. Long merged runs are now split into
records of at most 255 frames (section 3.4), the frame numbers at the top
follow each record's frame field (section 4.3), and the intensity records
keep an exact count for the trailers with a flag in the header (section 4.4).
This change is at commit ``8bf38a8``. Run FW1 records the failing test and the
runs after the change. A review of the change found that the host could not
recover a frames-covered count above 127, so the last half of the intensity
record now carries the exact count, and the backpressure run now reaches the
cases listed above. The sign-off runs after commit ``8bf38a8`` are recorded
in the run records, and runs SO3-P and SO3-T predate it.

A third change followed from failing tests of release 1.2. The output FIFO
gives its read priority on the SRAM (section 4.6), the full-frame count adds
one at every decision at any spacing (section 4.8), and the MBIST controller
reads each reset's asserted level through a synchronizer (interface
specification, section 6.5). This change is at commit ``6267e6d``, and run R9
signed off both levels with it.

Later changes of the MBIST controller followed from failing tests of its
resets; the run records of each release give them. The latest, at commit
``d88a910`` (release 1.6), keeps the run mark open until the next request, so
that a core reset that clears a run's result sets reset ended (design review
case J1).
