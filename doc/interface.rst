.. ============================================================================
.. interface.rst    Ports, formats, register ring and TAP
.. ============================================================================

####################################
Elberton-TDC Interface Specification
####################################

.. contents:: Contents
   :depth: 2

============
1  Top Ports
============

The ports of ``etdc_top`` are listed below. Budgets are input and output
delays against the mean clock arrival at the port registers, and the minimum
input delay is 0.1 ns on every core-clock input.

=================  ===  =====  ==============  ===============  =====================================
Port               Dir  Width  Clock           Budget           Use
=================  ===  =====  ==============  ===============  =====================================
core_clk           in   1                      7.14 ns          core clock, from the chip's DLL
ring_clk           in   1                      50 ns            register ring clock
tck                in   1                      40 ns            TAP and scan shift clock
core_rst_n         in   1      async                            core reset, active low
ring_rst_n         in   1      async                            ring reset, active low
trst_n             in   1      async                            TAP reset, active low
smp_data           in   1024   core_clk        in 2.5 ns        sampler words, phase p of channel c
                                                                at bit 32c+p
frm_start          in   1      core_clk        in 3.6 ns        frame start request
rdo_data           out  64     core_clk        out 3.9 ns       readout word
rdo_valid          out  1      core_clk        out 3.9 ns       readout word valid
rdo_ready          in   1      core_clk        in 3.6 ns        readout ready
ring_din           in   1      ring_clk        in 20 ns         ring serial data in
ring_shift         in   1      ring_clk        in 20 ns         shift the ring one bit
ring_update        in   1      ring_clk        in 20 ns         load configuration from the ring
ring_capture       in   1      ring_clk        in 20 ns         load status into the ring
ring_dout          out  1      ring_clk        out 20 ns        ring serial data out
tms                in   1      tck             in 10 ns         TAP mode select, rising edge
tdi                in   1      tck             in 10 ns         TAP data in, rising edge
tdo                out  1      tck             out 10 ns        TAP data out, falling edge
tdo_en             out  1      tck             out 10 ns        TAP data out enable, falling edge
test_mode          in   1      static                           scan test mode
scan_en            in   1      tck in shift                     scan shift enable
scan_in            in   20     tck (shift)     in 10 ns         scan chain inputs
scan_out           out  20     tck (shift)     out 10 ns        scan chain outputs
=================  ===  =====  ==============  ===============  =====================================

Partition k receives ``smp_data[256k +: 256]`` straight from the ports, with no
register at the top. Chains 0 to 3 belong to the top and chains 4k+4 to 4k+7 to
``u_partk``. In the RTL ``scan_out`` is driven 0, and the flow stitches the
chains.

==================
2  Partition Ports
==================

The ports of ``etdc_part`` are listed below. Every output is driven by a
register, and every input other than the clocks, resets, test, scan and ring
pins is captured in a register first. The ring pins go straight to the ring
slice, because an input register in each partition would delay each slice's
data by one edge against controls that reach all slices at once. ``smp_data``
lies on the south edge and every other pin on the north edge. The partition's
port budgets are derived in the specification, section 10.10.

=================  ===  =====  ===========  ===========================================
Port               Dir  Width  Clock        Use
=================  ===  =====  ===========  ===========================================
core_clk           in   1                   core clock, ``tck`` in shift
ring_clk           in   1                   ring clock, ``tck`` in shift
core_rst_n         in   1      async        core reset, synchronized in the partition
ring_rst_n         in   1      async        ring reset, synchronized in the partition
smp_data           in   256    core_clk     sampler bits, local channel i phase p at 32i+p
frm_start          in   1      core_clk     accepted frame start (section 4.2)
evt_valid          out  1      core_clk     event port word valid
evt_data           out  48     core_clk     event port word
evt_keep           out  2      core_clk     events held: bit 0 half a, bit 1 half b
evt_frame_end      out  1      core_clk     the word is a frame-end record
evt_credit         in   1      core_clk     one pulse returns one credit
pht_count          out  40     core_clk     popcount of local channel i at [5i +: 5]
pht_start          out  1      core_clk     counts belong to the first window of a frame
pht_valid          out  1      core_clk     counts belong to a window inside an open frame
ring_din           in   1      ring_clk     ring serial data in
ring_shift         in   1      ring_clk     shift
ring_update        in   1      ring_clk     update
ring_capture       in   1      ring_clk     capture
ring_dout          out  1      ring_clk     ring serial data out
mbist_start        in   1      core_clk     BIST run, level
mbist_done         out  1      core_clk     BIST run finished
mbist_fail         out  4      core_clk     bank b failed at bit b, valid with done
test_mode          in   1      static       scan test mode
scan_en            in   1      tck          scan shift enable
scan_in            in   4      tck          scan chain inputs
scan_out           out  4      tck          scan chain outputs, driven 0 in the RTL
=================  ===  =====  ===========  ===========================================

The ring control pins of every partition are driven straight from the top's
ports with no top register. ``ring_din`` of ``u_part0`` comes from the top's
ring slice, that of ``u_partk`` from ``ring_dout`` of ``u_partk-1``, and
``ring_dout`` of ``u_part3`` drives the top's port.

===============
3  Word Formats
===============

3.1  Partition event
====================

A partition event is 24 bits. Its fields are listed below.

=======  =======  =============================================================
Bits     Field    Meaning
=======  =======  =============================================================
[23:21]  channel  local channel, 0 to 7
[20:16]  fine     phase of the leading edge, 0 to 31
[15:0]   coarse   windows since the first window of the frame
=======  =======  =============================================================

3.2  Event port word
====================

An event word on ``evt_data`` is ``{event b [47:24], event a [23:0]}``. The
values of ``evt_keep`` and ``evt_frame_end`` are listed below. No other
combination occurs.

=============  ========  ====================================================
evt_frame_end  evt_keep  Word
=============  ========  ====================================================
0              01        one event in half a, half b undefined
0              11        two events, a before b in queue order
1              00        frame-end record
=============  ========  ====================================================

3.3  Frame-end record
=====================

A frame-end record is one queue word. Its fields are listed below.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
[15:0]   overflow        candidates beyond six in the frames closed, saturating
[31:16]  drops           events dropped in the frames closed, saturating
[36:32]  frame           number of the last frame that the record closes
[39:37]                  0
[47:40]  frames closed   1 to 255, and 2 or more for every record of a merged
                         run (254 for a full record of a split run)
=======  ==============  ======================================================

A full record of a split run (specification, section 3.4) has zero overflow
and drops. Its frame field, like that of every record, is the number of the
last frame it closes, so the full records of a run that starts at frame F
carry F + 253, F + 507 and so on, modulo 32. Full records are counted in
records written (section 5.3) like every other record.

3.4  Readout word
=================

A readout word is ``rdo_data = {half1, half0}``, each half 32 bits. Bit 31 of a
half tells an event (0) from a control half (1). An event half is listed below.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
[31]     control    0
[30:26]  frame      the partition's frame number at the top
[25:24]  partition  0 to 3
[23:21]  channel    local channel, 0 to 7 (channel 8 x partition + local)
[20:16]  fine       phase of the leading edge
[15:0]   coarse     windows since the first window of the frame
=======  =========  ===========================================================

An event word carries event a in half0 and event b in half1. A word from a
queue word with one event carries an empty control half in half1.

A control half has ``[31]`` = 1, a type in ``[30:28]`` and a payload in
``[27:0]``. The types are listed below. Payload bits not named are 0.

====  ==================  =====================================================
Type  Half                Payload
====  ==================  =====================================================
0     empty               0
1     intensity header    [27:23] first frame covered, [22:16] frames covered
                          (1 to 127, saturating), [15] more than 127 frames
                          covered
2     intensity count     [27:23] channel (0 to 31), [20:0] photon count
                          (saturating)
3     trailer header      [27:23] frame
4     trailer overflow    [27:26] partition, [25] merged, [15:0] overflow count
5     trailer drops       [27:26] partition, [25] merged, [15:0] drop count
6     intensity frames    [23:0] frames covered, exact (1 to 16,777,215)
====  ==================  =====================================================

Type 7 is not used.

3.5  Intensity record and trailer
=================================

An intensity record is 17 words and a trailer 5 words. Word w of either holds
halves 2w (half0) and 2w+1 (half1) of the sequence listed below.

==========  ===================================================================
Record      Halves in order
==========  ===================================================================
intensity   header, count of channel 0, count of channel 1, ... count of
            channel 31, frames covered
trailer     header, overflow of partition 0, drops of partition 0, ...
            overflow of partition 3, drops of partition 3, empty
==========  ===================================================================

Word 0 of an intensity record is therefore ``{count ch0, header}`` and word 16
is ``{frames covered, count ch31}``. The header's count is enough up to 127
frames. Above that the host takes the count from the record's last half.
Word 0 of a trailer is ``{overflow p0, header}`` and word 4 is
``{empty, drops p3}``. The words of one record or trailer leave
the FIFO consecutively, with nothing between them.

3.6  Order in the readout
=========================

The readout order follows these rules:

- Events of one partition leave in queue order, which is by frame, then by
  coarse, then by slot.
- The order of events of different partitions is free.
- Intensity records leave in frame order, and every closed frame is covered by
  exactly one intensity record, except a frame that a core reset or a BIST run
  discards.
- Trailers leave in frame order, and every closed frame has exactly one trailer,
  except a frame that a core reset or a BIST run discards.
- The trailer of frame F follows every event of F and the intensity record
  that covers F.
- An intensity record may leave before events of the frames that it covers.

A core reset or a BIST run discards every frame whose trailer has not left the
readout, together with the events of those frames that are still held in the
block. The open frame that it cuts off has no intensity record and no trailer.
A closed frame whose intensity record has already left gets no trailer, so the
host sees intensity records without trailers. The events that are discarded
are not counted. After the reset or the run the frame numbers restart at 0, so
the numbers of the discarded frames are used again. A host that needs every
trailer stops the frame starts and waits for the trailer of the last closed
frame before it resets the core or requests a run. The specification, section
5, gives the size of the loss.

=================
4  Port Protocols
=================

4.1  Sampler words
==================

The sampler delivers one 1,024-bit word a cycle, synchronous to
``core_clk``. Each partition captures its 256 bits in ``smp_q`` at every edge
and has no way to stall the sampler. Words that arrive during a core reset or a
BIST run are not used, and the filter counts their samples as 0. The word
captured at the release edge is used whole, including the late phases that it
carries for the window before it (specification, section 2.2).

4.2  Frame start
================

The frame timer drives ``frm_start`` high in the cycle in which it drives
sampler word n, to ask that window n be the first of a new frame. The rules of
acceptance are in the specification, section 4.1. An accepted or forced start
leaves the top on every partition's ``frm_start`` pin as a single-cycle pulse
three edges after the port register samples it (E3), and the partition's input
register takes it at E4.

4.3  Event port
===============

The partition drives ``evt_valid`` high for one cycle per word, with the word
on ``evt_data``, ``evt_keep`` and ``evt_frame_end``. It may send a word in
every cycle in which it holds a credit. The top returns a credit as a
single-cycle pulse on ``evt_credit`` for each word that leaves its receive
buffer, and pulses may come in consecutive cycles. The partition holds 8
credits after a core reset and at the end of a BIST run. There is no other flow
control. A word is never sent without a credit, so the receive buffer never
overflows, and an assertion at the top checks this. The edge at which a word
leaves, counted from its window, is given in the specification, section 2.9.

4.4  Photon counts
==================

``pht_count``, ``pht_start`` and ``pht_valid`` change every cycle, one window a
cycle, and are never stalled. ``pht_valid`` is 0 for windows outside a frame,
and ``pht_start`` is 1 only with the first window of a frame.

4.5  BIST pins
==============

``mbist_start`` is a level. A rising edge starts a run of the partition's
controller, and a fall during a run aborts it. While ``mbist_start`` is high the
partition holds its data path in reset. ``mbist_done`` is high from the end of
a run until ``mbist_start`` falls, and ``mbist_fail`` is valid while
``mbist_done`` is high.

The edges are counted from edge P, the first edge at which the partition's
input register samples ``mbist_start`` high. ``pht_valid`` is 0 from edge
P + 1, and ``mbist_done`` rises at edge P + 2,570 when ``mbist_start`` stays
high. When ``mbist_start`` is first sampled low at edge L, the data path acts
again at the edge listed below, and the sampler word captured at that edge is
the first that it uses.

===========================  ==============================================
L                            Data path acts again at
===========================  ==============================================
P + 1 or P + 2               L + 3
P + 3 to P + 2,564           L + 7
P + 2,565 to P + 2,568       P + 2,571
P + 2,569 or later           L + 2, the end of a complete run
===========================  ==============================================

The top drops ``mbist_start`` so that every partition acts again at the
release edge of section 6.5.

4.6  Readout
============

``rdo_ready`` is sampled at each rising edge of ``core_clk`` straight into the
registers that drive ``rdo_valid`` and the FIFO's read pointer. When
``rdo_ready`` is high at edge t and the FIFO holds a word, the word is driven on
``rdo_data`` with ``rdo_valid`` high from edge t to edge t+1, and it is
transferred at edge t+1. A word is transferred in every cycle in which
``rdo_valid`` is high, whatever ``rdo_ready`` is in that cycle. ``rdo_valid``
is therefore high only in a cycle that follows a cycle in which ``rdo_ready``
was high. The readout is a valid/ready port with a ready latency of one cycle.

Unlike a plain valid/ready port, the readout does not hold a word while
``rdo_ready`` is low. A receiver must accept any word presented with
``rdo_valid`` high in the cycle after a cycle in which it held ``rdo_ready``
high. A receiver that drops ``rdo_ready`` in a cycle must therefore still take
a word offered in that cycle, and no word follows in the next. It needs room
for one word beyond the point at which it drops ``rdo_ready``. A word that a
receiver fails to take is lost, and if it belongs to an intensity record or a
trailer, the frame structure of the readout is broken. ``rdo_data`` is
undefined while ``rdo_valid`` is low.

================
5  Register Ring
================

5.1  Chain
==========

The ring is one shift chain on ``ring_clk`` in this order: ``ring_din``, the
top slice (32 bits), ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3`` (96
bits each), ``ring_dout``. The chain is 416 bits long. Each slice shifts toward
bit 0 (``sr <= {din, sr[N-1:1]}``) and drives its ``dout`` from ``sr[0]``.

The ring acts on its controls at the rising edge of ``ring_clk``. A capture
has priority over an update, and an update over a shift, so a shift happens
only when ``ring_shift`` is high and ``ring_capture`` and ``ring_update`` are
low.

After a capture, ``ring_dout`` shows bit 0 of ``u_part3`` before any shift.
Each shift brings the next bit, through bit 95 of ``u_part3``, then bits 0 to
95 of ``u_part2``, ``u_part1`` and ``u_part0`` in turn, and last bits 0 to 31
of the top slice. Configuration is shifted in in the same order, so that bit 0
of ``u_part3`` goes in first and bit 31 of the top slice last.

5.2  Top slice
==============

The top slice has 32 bits and is loaded by a capture only. It has no
configuration, and an update leaves it unchanged. Its bits are listed below.

=======  ====================  ================================================
Bits     Field                 Meaning
=======  ====================  ================================================
[7:0]    starts ignored        ``frm_start`` requests ignored because the open
                               frame was shorter than 256 windows, saturating
[15:8]   frames forced         frames closed at 65,536 windows, saturating
[23:16]  MBIST starts ignored  runs requested while the core was in reset, at
                               its release edge or at the edge after it
                               (section 6.4), saturating
[31:24]  full frames           frames in which the output FIFO held 512 words
                               in at least one core cycle, saturating
=======  ====================  ================================================

The first two counts and the full-frame count are cleared by a core reset only
and keep their values through a BIST run. Requests that arrive while the core
is in reset or during a BIST run are not counted as ignored starts. The MBIST
count is cleared by a TAP reset only, because a core reset is the condition
that it records.

A frame counts in the full-frame count once, four edges after the start of
its first core cycle that begins with 512 words in the FIFO (specification,
section 4.8).
Where a full cycle meets another event, the outcome is listed below.

==============================  ==============================================
Full cycle meets                Outcome
==============================  ==============================================
a frame start (E1) in the same  the full cycle belongs to the new frame, which
cycle                           is counted at once; the frame that ends was
                                counted only if it had a full cycle of its own
a later full cycle of the same  no change
frame
a full cycle in the last cycle  both frames are counted, one edge apart, if
of a frame and one in the       the frame that ends had not been full before
first cycle of the next
the count at 255                no change, the count stays at 255
a capture whose snapshot is     the snapshot holds the count before the
taken in the cycle of the       increment, and the next capture shows it
increment
a core reset                    the count and the open frame's flag go to 0 at
                                the fall of ``core_rst_n``; a snapshot taken
                                while the reset is asserted, or in the first
                                cycle after the release, reads 0, and one taken
                                before the fall keeps the old count
a BIST run                      the count keeps its value; a full cycle that
                                begins at edge S of the run still counts,
                                and from S + 4 the open frame is discarded
                                with its flag, so the first frame after the
                                run is counted afresh
a ring reset                    the count is unchanged; the snapshot registers
                                go to 0 until the next capture
==============================  ==============================================

No full cycle can fall outside a frame, because the FIFO is empty from a core
reset or a BIST run until the first accepted start, so the interface gives no
outcome for that case. A capture's snapshot is taken at the third rising
edge of ``core_clk`` after the ring edge that takes ``ring_capture``, and in
silicon possibly one edge later. A capture
requested within those two edges of an increment reads the count before or
after it.

5.3  Partition slice
====================

A partition slice has 96 bits. Bits [47:0] are configuration and are loaded
into the ring registers by an update. A capture loads the whole slice. The bits
are listed below.

=======  ================  ========  ============================================
Bits     Field             Default   Meaning
=======  ================  ========  ============================================
[39:0]   split             0         split of local channel i at [5i +: 5],
                                     read back from the core copy
[47:40]  enable            8'hFF     channel i enabled at bit 40+i, read back
                                     from the core copy
[63:48]  total overflow    0         overflow since the core reset or BIST
                                     run, saturating, added per window: a
                                     snapshot taken at edge T includes every
                                     window up to the one captured at T - 7,
                                     in the open frame as well
[79:64]  total drops       0         drops since the core reset or BIST run,
                                     saturating, added per window as total
                                     overflow is
[95:80]  records written   0         frame-end records written into the queue,
                                     full records included, wrapping
=======  ================  ========  ============================================

The status fields [95:48] are cleared by a core reset and by a BIST run, which
resets the partition's data path. A configuration change takes effect in the
core at one core-clock edge, so one window may be processed with the old split
of a channel and the next with the new one. A change of ``split`` or
``enable`` inside a frame can therefore add or lose edges in the window of the
change.

5.4  Capture and update
=======================

A capture is requested by ``ring_capture`` high at a ring edge. The request
crosses to the core clock, the core takes a snapshot of the status and of the
configuration copies in one core cycle, and the snapshot returns and is loaded
into every slice's shift register at a later ring edge, within 4 ring cycles of
the request. Shifts in those cycles are lost, because the load overwrites them.
A capture requested while one is in flight is ignored. The host must therefore
wait 4 ring cycles after ``ring_capture`` before it shifts.

An update is requested by ``ring_update`` high at a ring edge with
``ring_capture`` low. At that edge the configuration bits of each partition's
shift register are loaded into its ring registers, and a toggle handshake loads
the core copies within 1 ring cycle. The ring registers and the core copies
then hold the new value until the next update or ring reset.

A write shifts 416 bits with ``ring_shift`` high and then gives one cycle of
``ring_update``. A read gives one cycle of ``ring_capture``, waits 4 cycles and
then shifts 416 bits. A read-modify-write captures first, shifts the
captured image out while shifting the new image in, and then updates.

5.5  Reset behaviour
====================

A ring reset returns every shift register to 0, the configuration ring
registers and their core copies to their defaults, the snapshot registers to 0
and both ends of every ring handshake to idle. It does not touch the status
counts in the core, so the next capture reads them as they stand. A ring reset
during a capture, between the ring edge that takes ``ring_capture`` and the
edge that loads the snapshot, or during an update, between the ring edge that
takes ``ring_update`` and the load of the core copies, ends that transfer. The
outcome is listed below.

=========  ======================================  ============================
Reset in   Ring after the release                  Core side
=========  ======================================  ============================
capture    every shift register holds 0, and the   configuration copies at
           snapshot of the dropped capture is      their defaults, snapshot
           never loaded, so the chain shifts out   registers 0, status counts
           0 and then the bits shifted in          unchanged
update     every shift register holds 0, and the   core copies at their
           ring registers hold the defaults, not   defaults, whether or not
           the value of the update                 they had loaded the update
=========  ======================================  ============================

A core reset alone keeps the shift registers, the ring registers and the core
copies, clears the status counts, and leaves the ring working, so a capture
during a core reset reads the configuration and zero counts.

===================
6  Test Access Port
===================

6.1  Controller and instructions
================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are listed below.

===========  ========  ============  =========================================
Instruction  Code      Data reg.     Use
===========  ========  ============  =========================================
IDCODE       0001      32 bits       device identification, selected after
                                     Test-Logic-Reset
MBIST        1000      24 bits       start memory BIST and read its result
BYPASS       1111      1 bit         bypass, captures 0
===========  ========  ============  =========================================

Every other code selects BYPASS. The instruction register captures 0001 (bit 0
= 1, bit 1 = 0). All registers shift least significant bit first. ``tms`` and
``tdi`` are sampled at the rising edge of ``tck``, and ``tdo`` and ``tdo_en``
change at the falling edge. ``tdo_en`` is high in Shift-IR and Shift-DR.

The TAP is reset by ``trst_n`` and by five ``tck`` edges with ``tms`` high. It
is also held in reset while ``test_mode`` and ``scan_en`` are both high.

6.2  IDCODE
===========

The IDCODE is ``32'h1E7DC001``. Its fields are listed below.

=======  ============  ========================================================
Bits     Value         Field
=======  ============  ========================================================
[31:28]  1             version
[27:12]  16'hE7DC      part number
[11:1]   0             manufacturer, to be assigned at chip integration
[0]      1             fixed by IEEE 1149.1
=======  ============  ========================================================

6.3  MBIST data register
========================

The MBIST data register has 24 bits. Capture-DR loads the status listed below.
At Update-DR a 1 in bit 0 requests a run, and the other bits are ignored.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
[0]      busy            a run is in progress, or its data paths are not yet
                         released
[1]      done            the last run finished, cleared by the next run or a
                         core reset
[2]      start ignored   the last request reached the core while it was in
                         reset, at the release edge or at the edge after it
                         (section 6.4), cleared by a later request that
                         reaches the core outside that time or by a TAP
                         reset
[3]      aborted         the last run was aborted by a TAP reset, cleared by
                         the next run or a core reset
[19:4]   fail            bit 4+4k+b: bank b of partition k failed
[20]     fail            FIFO SRAM 0 failed
[21]     fail            FIFO SRAM 1 failed
[22]     reset ended     a core reset ended the last request's run or cleared
                         its result, or the last request reached the core in
                         the first two edges of a core reset (section 6.4),
                         cleared by the next request that reaches the core
                         or by a TAP reset
[23]                     0
=======  ==============  ======================================================

The fail bits are valid while done is 1 and stay until the next run starts or
a core reset. Reset ended is held on the TAP reset, so it outlives the core
reset that it records. A core reset that clears done, aborted or the fail bits
sets reset ended in their place, so a poll that has not yet read them still
ends (section 6.4). The status bits cross from the core clock to ``tck``
through two-flop synchronizers, so a capture shows the state of about two
``tck`` cycles before.

6.4  Run protocol
=================

A run is requested and read in these steps:

1. Shift 1000 into the instruction register and pass Update-IR.
2. Shift a 24-bit value with bit 0 = 1 into the data register and pass
   Update-DR. The request crosses to the core clock and reaches the core at
   edge S - 1 (section 6.5).
3. If the core is in reset at S - 1, or S - 1 is the release edge of a core
   reset or the edge after it, the request is ignored, start ignored is set
   and the top's MBIST-starts-ignored count rises by one. Otherwise the run
   starts at edge S: the top holds its data path in reset, raises
   ``mbist_start`` to every partition and starts its own controller, and busy
   reads 1.
4. Each controller runs March C- on its macros. When all five are done, the
   top drops ``mbist_start``, and all levels release their data paths at one
   edge, the release edge of section 6.5.
5. Poll the data register until busy is 0 and one of done, start ignored,
   aborted or reset ended is 1. If done is 1, read the fail bits. A run with
   its crossings takes about 18.5 us, 463 ``tck`` cycles.

The flag that ends the poll tells how the request ended, as listed below.

==============  ===============================================================
Flag            The request
==============  ===============================================================
done            ran to its end, and the fail bits hold its result
start ignored   reached the core during a core reset, at its release edge or at
                the edge after it, and was not run
aborted         was aborted by a ``trst_n`` reset during its run
reset ended     was ended by a core reset during its run, or ran or was aborted
                and a core reset then cleared its result, or reached the core
                in the first two edges of a core reset or in the cycle before
                one, and was not run
==============  ===============================================================

A ``trst_n`` reset returns the TAP to Test-Logic-Reset, so after one the poll
starts again at step 1. After the run every level is empty as after a core
reset, with no frame open, and the partitions hold 8 credits. A request that
reaches the core while a run is in progress, or before the controllers of the
previous run have dropped their done flags (up to edge S + 2,583 of that run),
is ignored without a flag, and the poll then ends with the flags of that run.
A core reset that falls after such a request clears that run or its result and
sets reset ended, as below.

A ``trst_n`` reset during a run aborts it, unless the run has already reached
its end. The top drops ``mbist_start``, the data paths are released as at the
end of a run, and aborted reads 1. Section 6.5 gives the falls that abort and
the release edge after each. A ``trst_n`` reset that falls before edge S - 1
drops the request, so no run starts and no flag of that request is set, and
the run must be requested again. Entering Test-Logic-Reset through ``tms`` alone does
not abort a run.

A core reset during a run also ends it, and reset ended reads 1. A core reset
after the run has ended, with done or aborted, clears that result, and reset
ended reads 1 in its place, so a host that has not yet read the result still
sees its poll end. For this bit a request lasts from edge S - 3 of section 6.5
until the next request reaches the core or a ``trst_n`` reset falls, so a core
reset that falls in that time sets it, at the third rising edge of
``core_clk`` after the fall. After a ``trst_n`` reset, a run in progress or its
result counts again from the third rising edge of ``core_clk`` after
``trst_n`` rises. The controller reads the core reset through a synchronizer
and sees it two edges after it falls (specification, section 6.5), so a
request that reaches the core in those two edges is not run and reads as a run
ended by the reset. Busy, done, aborted and the fail bits are cleared with the
core. Start ignored reads 0 and the MBIST-starts-ignored count is unchanged,
because the request reached the core before its flops saw the reset. The run
gives no result and must be requested again once the core has left reset. A
core reset with no request since the last ``trst_n`` reset and no run or result
held leaves reset ended as it was. So does one that falls while ``trst_n`` is
low or before the third rising edge of ``core_clk`` after it rises: it clears
an aborted or finished run with the TAP reset, and no flag is left. A request
that reaches the core while the core reset is seen is ignored with start
ignored alone, and clears reset ended.

6.5  Run timing
===============

The request passes a two-flop synchronizer and one register into the core
domain, so it reaches the core at the fourth rising edge of ``core_clk`` after
the rising edge of ``tck`` that enters Update-DR, where it is accepted or
ignored. That edge is
called S - 1, and a run that is accepted starts at the next edge, S. From S
on, a run takes the same number of core cycles whatever the traffic was. Its
edges are listed below.

===========  ==================================================================
Edge         Event
===========  ==================================================================
S - 1        the request reaches the core and is accepted or ignored
             (section 6.4)
S            the run starts
S + 4        the top's data path is held in reset from here: a request sampled
             at S + 3 or earlier is handled as usual, and later ones are ignored
             and not counted
S + 8        every controller begins the march
S + 2,572    every controller has finished
S + 2,577    done is set, one edge after the fail bits; a core reset that
             falls after S - 3 and before the next request reaches the core
             sets reset ended (section 6.4)
S + 2,581    release edge: the data paths of every level act again
S + 2,584    first edge at which a new request that reaches the core is
             accepted, to start its run at the next edge
===========  ==================================================================

A frame start sampled at the release edge opens frame 0, with the word
captured at that edge as its first window, as after a core reset (section 7).
A frame start sampled one edge earlier is ignored and not counted. In silicon
the synchronizer can take one edge more, which moves S and every later edge
together.

A ``trst_n`` reset reaches the run through its synchronizer into the core
domain and a second synchronizer on the core reset (specification, section
6.5). The flag that a fall leaves and the release edge that follows are listed
below by the last rising edge of ``core_clk`` before the fall. In silicon an
edge counted from the fall can be one later, because ``trst_n`` is
asynchronous, and each border between the rows can move by one edge with it.

==================  ========  =================================================
Fall after edge     Flag      Release edge
==================  ========  =================================================
S - 2 or earlier    none      no run, the request is dropped
S - 1               aborted   S + 8, the 9th rising edge after the fall
S to S + 2,561      aborted   13th rising edge after the fall, S + 13 to
                              S + 2,574
S + 2,562 to        aborted   S + 2,574
S + 2,565
S + 2,566 to        aborted   8th rising edge after the fall, S + 2,574 to
S + 2,573                     S + 2,581
S + 2,574 or later  done      S + 2,581, as for a complete run
==================  ========  =================================================

Frame starts around the release edge of an aborted run are treated as above.

==============================
7  Resets as Seen at the Ports
==============================

No port accepts a transfer while the logic behind it is in reset. What the
ports show during each reset and in the first cycle after it is listed below.

============  ===================================  ===============================
Reset         During the reset                     First cycle after release
============  ===================================  ===============================
core_rst_n    ``rdo_valid`` = 0, ``frm_start``     a ``frm_start`` request opens
              ignored, ``evt_credit`` ignored,     frame 0, ``rdo_ready`` is
              partitions send nothing,             taken, an MBIST request that
              ``pht_valid`` = 0, ring works,       reaches the core in this
              MBIST requests ignored and counted   cycle or the next is ignored
              (except in the first two edges,      and counted, and one after
              section 6.4), a run in progress      them is run
              ends, and it or its result is
              replaced by reset ended
ring_rst_n    ring shift, update and capture       a shift, update or capture is
              ignored, ``ring_dout`` = 0, core     taken at the first ring edge
              uses the default configuration       after the synchronized release
trst_n        TAP in Test-Logic-Reset, ``tdo_en``  the TAP leaves
              = 0, a run that has not reached its  Test-Logic-Reset on ``tms`` = 0
              end is aborted (section 6.5)
============  ===================================  ===============================

The release of each reset passes two synchronizer flops, so the first access
that takes effect is at the third edge of the port's clock after the reset
input rises. After a core reset the top and every partition release their data
paths at that same edge, and a frame start sampled there makes the word
captured at that edge the first window of frame 0. Each level has its own
synchronizer, so a release of ``core_rst_n`` close to a ``core_clk`` edge can
leave one level a cycle later than the others. A partition that leaves a cycle
late counts the first window of frame 0 as all zeros. It loses the edges of
that window, and it can also move an event. A pulse that rises in the first
window and is still high at the start of the second is reported by that
partition at coarse 1, fine 0, in place of coarse 0 and its phase in the first
window. The chip should therefore release ``core_rst_n`` away from the rising
edge of ``core_clk``, or send the first frame start a few cycles after the
release.

A core reset also discards every frame whose trailer has not left the readout,
and the frame numbers restart at 0 (section 3.6).

=====================
8  Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A bank is written while the read-ahead wants it.
     - The write goes ahead. The read waits for a cycle in which the writer
       does not use that bank.
   * - A frame-end record and events want queue space.
     - The record wins. Its space is reserved, and events beyond the free
       space less the reserve are dropped and counted.
   * - A frame end comes in the cycle in which a full record is written.
     - The frame end merges into the pending record. If it splits that record,
       the count of full records rises by one and falls by one in that cycle
       and stays as it was, and the new full record is written after the
       ones already waiting.
   * - A frame end comes in the cycle in which the pending record itself is
       written.
     - The written record keeps the frames it held (at most 255), and the
       frame end starts a new record of one frame, which takes its two
       positions from the reserve.
   * - A write to the output FIFO meets a read on the same SRAM.
     - The read goes ahead. The write is held for one cycle and written in
       the next (specification, section 4.6).
   * - An intensity record and merged words want the FIFO.
     - The intensity record goes first once the FIFO has room for its 17
       words. While it waits, trailers and merged words wait too, except in
       the 16 cycles in which the counts of a closing frame are added into it
       (specification, section 4.6).
   * - An intensity record and a trailer want the FIFO.
     - The one already being written finishes first. Otherwise the intensity
       record goes first.
   * - A trailer and merged words want the FIFO.
     - The trailer goes first once the FIFO has room for its 5 words.
   * - A ring update and a status capture come in the same ring cycle.
     - The capture is taken and the update is ignored.
   * - A ring update comes while a capture is in flight.
     - The update loads the shift register as it stands at that edge, which
       may be before or after the snapshot lands. The host must not do this.
   * - A shift comes with a capture or an update in the same ring cycle.
     - The capture or update is taken, and the shift is not.
   * - An MBIST request comes during a core reset.
     - It is ignored, start ignored is set and the MBIST count rises by one.
       This holds up to the edge after the release edge. A request that
       reaches the core in the first two edges of the reset is not run, and
       reset ended is set instead (section 6.4). An ignored request clears
       reset ended.
   * - An MBIST request comes during a run.
     - It is ignored without a flag, up to edge S + 2,583 of that run.
   * - Two frame starts come closer than 256 windows.
     - The second is ignored and counted. A ``frm_start`` held high is one
       request per cycle.
   * - A request comes in the window after a frame of 65,536 windows.
     - It is accepted as a normal start and not counted as forced.
   * - A TAP access comes during a BIST run.
     - Any instruction may be used, and a capture of the MBIST register shows
       busy. Only ``trst_n`` affects the run.
   * - ``rdo_ready`` drops.
     - A word offered in the same cycle is still transferred. No word follows
       until ``rdo_ready`` is high again.
   * - A credit is returned during a core reset or a BIST run.
     - It is ignored, and the partition holds 8 credits after the release.
   * - Words of two partitions wait at the merge in one cycle.
     - One is taken, round-robin. The order of events of different partitions
       is free, and within a partition it is queue order.
