.. ============================================================================
.. integration.rst    Notes for chip integration
.. ============================================================================

##############################
Elberton-TDC Integration Notes
##############################

.. contents:: Contents
   :depth: 2

These notes give what the chip around Elberton-TDC must provide and what it
receives. The behaviour at the ports is defined in the interface
specification, and the design and its budgets in the specification.

==================
1  Clocks and Scan
==================

1.1  Functional clocks
======================

``core_clk`` (140 MHz) comes from the chip's DLL, and the sampler words and
``frm_start`` are synchronous to it. ``ring_clk`` (20 MHz) and ``tck``
(25 MHz) are asynchronous to it and to each other. The block's timing assumes
0.2 ns of setup and 50 ps of hold uncertainty on each clock at its pins.

1.2  Test clock protocol
========================

The top has one kit mux cell for the core tree and one for the ring tree. Each
passes ``tck`` while ``test_mode`` and ``scan_en`` are both high and its
functional clock otherwise. A plain mux cell is glitch-free only if its select
changes while both of its inputs are low. The chip's clock controller must
therefore keep this protocol in test mode (``test_mode`` = 1):

1. ``core_clk`` and ``ring_clk`` are held low, except for the launch and
   capture pulses.
2. For shift, ``scan_en`` is raised while ``tck`` is low, and ``tck`` then runs
   at up to 25 MHz. The core and ring trees, and the partitions' clock pins,
   carry ``tck``.
3. Before capture, ``tck`` is stopped low, and ``scan_en`` is lowered while both
   ``tck`` and the functional clocks are low.
4. The clock controller gives a launch pulse and a capture pulse on
   ``core_clk``, one core period (7.14 ns) apart, and likewise on ``ring_clk``
   for the ring flops.
5. ``scan_en`` is raised again while all clocks are low, and ``tck`` restarts.

``tck`` is stopped whenever ``scan_en`` is low in test mode, so the mux only
switches while both of its inputs are low. The TAP is held in reset while
``test_mode`` and ``scan_en`` are both high, and the reset synchronizers pass
the reset pins straight through in test mode, so scan controls every reset.

1.3  Scan chains
================

The block has 20 chains, with ``scan_in[i]`` and ``scan_out[i]`` at the top
ports. They are listed below.

==========  ============  ===============================================
Chains      Level         Ports at the partition
==========  ============  ===============================================
0 to 3      top           none
4 to 7      ``u_part0``   ``scan_in[3:0]``, ``scan_out[3:0]``
8 to 11     ``u_part1``   ``scan_in[3:0]``, ``scan_out[3:0]``
12 to 15    ``u_part2``   ``scan_in[3:0]``, ``scan_out[3:0]``
16 to 19    ``u_part3``   ``scan_in[3:0]``, ``scan_out[3:0]``
==========  ============  ===============================================

Top chain 4k+4+i enters ``u_partk`` at ``scan_in[i]`` and leaves it at
``scan_out[i]``. The flow stitches the chains by location after global
placement, by clock domain and with the falling-edge SRAM input registers
first, so a chain shifts one bit per ``tck`` cycle. A lockup latch joins the
parts of a chain that lie in different clock domains. A chain never ends on
the first flop of a synchronizer. The TAP is not on a chain.

The chain lengths of the first layouts (runs P2 and T1) are listed below. The flow reports the
lengths of every build with the hand-off views.

==========  ================  ==================  ==============
Chains      Flops a chain     Lockup latches      Shift at 25 MHz
==========  ================  ==================  ==============
top         2,165 to 2,166    2                   86.6 us
partition   960 to 963        1 per partition     38.5 us
==========  ================  ==================  ==============

A full load of all 20 chains therefore takes 2,166 ``tck`` cycles.

=======
2  Pins
=======

2.1  Sampler array
==================

The sampler ports lie on the south edge, each directly under the partition pin
that it feeds, with one buffer between them in a band of rows under the
partition and no top register. Within
partition k, the k-th from the west, the pins are on Metal2 in ascending order
of local channel and then phase from west to east, one column of about
108.5 um per channel. Port ``smp_data[256k + 32i + p]`` is therefore
phase p of channel 8k+i. The keep-out between ``u_part2`` and ``u_part3``
separates the third and fourth groups. The flow writes the exact coordinates
of every sampler pin into the pin-order file delivered with the hand-off, and
the sampler array must be placed against that file.

2.2  Readout and serializer
===========================

``rdo_data[63:0]``, ``rdo_valid`` and ``rdo_ready`` lie on the north edge east
of the FIFO SRAMs, above the readout registers. The TAP, test, scan, ring,
clock and reset ports and ``frm_start`` lie on the north edge west of the FIFO
SRAMs. The FIFO SRAMs themselves close the middle of the north edge to Metal1
to Metal4. The flow writes the exact order and coordinates into
the pin-order file for the serializer. The serializer is across the die, and
the block's budgets assume 3.9 ns of output delay on ``rdo_data`` and
``rdo_valid`` and 3.6 ns of input delay on ``rdo_ready``.

2.3  Supply
===========

Each rail (``VDD``, ``VSS``) has five taps on TopMetal2 along the north edge,
at the north ends of the block's vertical TopMetal2 straps and spread over the
width. The chip's grid must connect all ten. The taps of the current top
layout (run SO2) are listed below, at y = 1,869.88 um on the north edge, each
12 um wide. The hand-off LEF gives the exact shapes of every build.

====  ===================  ===================
Tap   VDD x (um)           VSS x (um)
====  ===================  ===================
1     445.98               428.98
2     1,271.58             1,254.58
3     2,138.46             2,121.46
4     2,964.06             2,988.34
5     3,789.66             3,813.94
====  ===================  ===================

The IR budget of the block (1.0% at the top and 0.6% in a partition at the
workload's power) is measured from these taps, so any drop in the chip's grid
up to them comes on top.

2.4  Keep-out for the TSV field
===============================

The keep-out lies between ``u_part2`` and ``u_part3``. It is 589 um wide, spans
the partition row (1,391 um) and takes about a tenth of the die. It holds no
cells, no signal routing on any layer and no supply straps. Fill covers it in
the delivered GDS, because the kit's Activ density rules apply to the whole die
and to every 800 um window, and an empty area of this size fails both. The TSV
field's own layout replaces that fill at chip integration, and it must then
meet the same density rules on its own.

==========================
3  Readout and Frame Timer
==========================

3.1  Readout
============

The readout is a valid/ready port with a ready latency of one cycle. A word may
be offered in any cycle that follows a cycle with ``rdo_ready`` high, and every
word offered is transferred. Unlike a plain valid/ready port, the readout does
not hold a word while ``rdo_ready`` is low. The serializer must therefore
accept any word presented with ``rdo_valid`` high in the cycle after a cycle in
which it held ``rdo_ready`` high, also the word offered in the cycle in which
it drops ``rdo_ready``. It needs one word of room beyond the point at which it
drops ready. A serializer built to plain valid/ready would lose one word at
each drop of ready. The readout gives two events a cycle while the queues
hold events, apart from the framing words (22 a frame). A stall of the
readout is absorbed by the output FIFO (512 words) and the queues (2,048
events a partition), and beyond that events are dropped and counted. Frame
numbers, intensity records and trailers stay exact through a stall of up to
16,646,145 frames (the specification, section 5).

3.2  Frame timer
================

The chip's frame timer drives ``frm_start`` high in the same cycle as the first
sampler word of a new frame. The block accepts a start only when the open
frame has at least 256 windows, and it closes a frame itself at 65,536
windows. The timer must keep its frames within these limits, because other
starts are ignored (and counted) and a forced start moves the frame boundary.

The window latency is at most 9 cycles. Every event of window n is in its
partition's queue 9 core cycles after the edge at which the block captures
word n, and the frame-end record of a frame that ends at window n-1 is in the
queue by the same time. The frame timer may rely on this to close frames
deterministically. Nine cycles after it drives the first word of a new frame,
the closed frame's events and records are all in the queues, and later sampler
words can't add to that frame.

===================
4  Reset Sequencing
===================

The three resets are asynchronous in assertion and are released through two
synchronizer flops in every clock domain that uses them, so each clock must
run for at least three cycles around a release. The recommended sequence is:

1. Assert ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` with the clocks running.
2. Release ``ring_rst_n``, and configure the channels through the ring (split
   and enable). The core copies take the configuration even while the core is
   in reset.
3. Release ``trst_n``.
4. Release ``core_rst_n``. The first accepted ``frm_start`` opens frame 0.

Every level releases its data path at the third ``core_clk`` edge after
``core_rst_n`` rises, and a frame start sampled at that edge is accepted. Each
level has its own synchronizer, so ``core_rst_n`` should rise away from a
rising edge of ``core_clk`` (for example from a register on ``core_clk``), or
the first frame start should follow a few cycles later. Otherwise one
partition may leave reset a cycle late and count the first window of frame 0
as all zeros. It then loses the edges of that window and can also move an
event. A pulse that rises in the first window and is still high at the start
of the second is reported at coarse 1, fine 0, in place of its true time in
the first window (interface specification, section 7).

A core reset or a BIST run discards every frame whose trailer has not left the
readout, also frames that closed before it. The host may then have read
intensity records whose trailers never come, and the frame numbers restart at
0. The events of those frames still held in the block are lost without a
count. A system that needs every trailer stops the frame starts and waits for
the trailer of the last closed frame before it resets the core or starts a
BIST run (interface specification, section 3.6).

A core reset alone keeps the configuration, so a running system can be emptied
without reprogramming the ring. A ring reset alone returns the channels to
split 0 and all enabled while traffic goes on. A TAP reset alone aborts a BIST
run. A core reset during a BIST run also ends it and sets reset ended in the
MBIST register, so a host that polls the register stops on done, aborted or
reset ended (interface specification, section 6.4). An MBIST request while the
core is in reset is ignored and flagged.

=================
5  Hand-off Views
=================

The Makefile builds the hand-off views from a clean checkout. They are listed
below. Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C).

======================  =========================================================
View                    Content
======================  =========================================================
GDS                     filled top layout with the partitions merged in
LEF                     top abstract, and the partition abstract used by the top
Liberty                 top and partition timing models, one per corner
netlist                 routed top and partition netlists with spare cells
SPEF                    extracted parasitics of top and partition, one per corner
SDC                     constraints by mode: func, shift, capture, mbist
reports                 extracted timing, static IR drop and density
pin orders              sampler pins (south) and readout pins (north), with
                        coordinates
======================  =========================================================

The SRAM views come from the kit. Their fast views are characterized at
-55 C, and figures that rest on them are marked as estimates in the
reports.
