.. ============================================================================
.. integration.rst    Notes for chip integration
.. ============================================================================

##############################
Elberton-TDC Integration Notes
##############################

.. contents:: Contents
   :depth: 2

Elberton-TDC is delivered as one hardened block, ``etdc_top``, which holds four
copies of the hardened partition ``etdc_part`` and two output FIFO SRAMs. It
takes a 1,024-bit sampler word each core cycle on its south edge and delivers
timestamped photon events on a 64-bit readout port on its north edge. These
notes give what the chip around the block must provide and what it receives.
The behaviour at the ports is defined in the interface specification, and the
design and its budgets in the specification.

Figures that follow the layout (die, keep-out, supply taps, pins and scan
chains) are not written into this text. They stand in tables that
``make doc-pins`` generates from the final layouts (``scripts/pin_order.py``
and ``scripts/chain_table.py``), and the top's sign-off run compares those
tables with the ones that it builds from the layout that it signs off.

=========
1  Layout
=========

1.1  Outline
============

The block is a rectangle. The four partitions stand in a row along the south
edge on a band of port buffers, with the keep-out for the TSV field between
``u_part2`` and ``u_part3``. The north strip above them holds the two FIFO
SRAMs, the merge, the photon counters, the readout, the TAP and the ring
slice, and a band without rows along the north edge holds the supply buses
that the taps feed. Where the die is wider than the partition row, the width
left over is a column of the top's rows at the west end (specification,
section 9.2). Signals route on Metal1 to Metal5, and the block's grid
uses TopMetal1 and TopMetal2.

The outline, the keep-out, the partitions and the supply taps of the final
layout are listed below, in um from the block's lower left corner.

.. csv-table:: Outline, keep-out, partitions and supply taps
   :file: pins/outline.csv
   :header-rows: 2

The LEF abstract closes every routing layer, Metal1 to TopMetal2, over the
whole die, so the chip routes nothing over the block and reaches it only at its
pins.

1.2  Keep-out for the TSV field
===============================

The keep-out lies between ``u_part2`` and ``u_part3`` and spans the height of
the partition row. It is a placement blockage and an obstruction on every
routing layer, so it holds no cells, no signal routes and no supply straps.

Fill covers the keep-out in the delivered GDS, because the kit's Activ density
rules apply to the whole die (at least 35%) and to every window of 800 um
(at least 25%), and an empty area of this size fails both. With no wires to
avoid, the metal fill there is denser than elsewhere, and the windows over the
keep-out are the most filled of Metal1 to Metal5, close to the kit's window
maximum of 75% (hand-off density report). The TSV field's own layout replaces
that fill at chip integration, and the area must then meet the same density
rules, the window maximum included, with the TSV field in it.

1.3  Supply taps
================

Each rail (``VDD``, ``VSS``) has five taps on TopMetal2 on the north edge, at
the north ends of the block's vertical TopMetal2 straps. The chip's grid must
connect all ten. Their shapes are listed in the outline table above and in the
LEF abstract.

The block's IR budget is measured from these taps. At the workload's power the
drop must stay within 1.0% of the supply at the top and 0.6% in a partition,
which is 2.0% for both levels at 1.25 times that power (specification,
section 8.2). Any drop in the chip's grid up to the taps comes on top of these
figures.

=======
2  Pins
=======

2.1  Sampler array
==================

The sampler ports lie on the south edge on Metal2, each straight under the
partition pin that it feeds, with one buffer between them and no top register.
Port ``smp_data[256k + 32i + p]`` is phase p of channel 8k + i, and it feeds
partition k. Within a partition the pins go from west to east in order of
local channel and then phase. The keep-out separates the third group of 256
pins from the fourth. The sampler array must be placed against the pin order
listed below (west to east).

.. csv-table:: Sampler pins on the south edge
   :file: pins/sampler_pins.csv
   :header-rows: 2

2.2  Serializer
===============

``rdo_data[63:0]``, ``rdo_valid`` and ``rdo_ready`` lie on the north edge on
Metal2, east of the FIFO SRAMs and above the readout registers. Their order
from west to east is listed below.

.. csv-table:: Readout pins on the north edge
   :file: pins/readout_pins.csv
   :header-rows: 2

2.3  Other ports
================

The other ports lie on the north edge on Metal2, west of the FIFO SRAMs, in
groups from west to east: the TAP with ``tck`` and ``trst_n``, the ring with
``ring_clk`` and ``ring_rst_n``, then ``core_clk``, ``core_rst_n`` and
``frm_start``, and last test and scan. The FIFO SRAMs close the middle of the
north edge to Metal1 to Metal4. The exact shape of every pin is given in the
LEF abstract.

=================
3  Port Budgets
=================

3.1  Budgets
============

The block's timing assumes the input and output delays listed below. They
count from the mean clock arrival at the block's port registers, and the
minimum input delay is 0.1 ns on every input. Clock uncertainty is 0.2 ns for
setup and 50 ps for hold on every clock.

===============================================  =========  ==========  ===========
Ports                                            Clock      Input       Output
===============================================  =========  ==========  ===========
``smp_data``                                     core_clk   2.5 ns
``frm_start``, ``rdo_ready``                     core_clk   3.6 ns
``rdo_data``, ``rdo_valid``                      core_clk               3.9 ns
``ring_din``, ``ring_shift``, ``ring_update``,   ring_clk   20 ns
``ring_capture``
``ring_dout``                                    ring_clk               20 ns
``tms``, ``tdi``, ``scan_in``                    tck        10 ns
``tdo``, ``tdo_en``, ``scan_out``                tck                    10 ns
===============================================  =========  ==========  ===========

The serializer is across the die from the sampler. At the block, ``rdo_data``
and ``rdo_valid`` have 7.14 - 0.2 - 3.9 = 3.04 ns from their registers to the
north-edge ports, and ``rdo_ready`` has 7.14 - 0.2 - 3.6 = 3.34 ns to the
registers that sample it. ``tdo`` and ``tdo_en`` leave falling-edge registers,
so they have half a ``tck`` cycle less than their budget suggests. The reset
inputs are bounded to 7.0 ns up to their synchronizers, and ``test_mode`` and
``scan_en`` are static in each mode.

3.2  Timing views
=================

The top's Liberty views are written from its functional-mode constraints
without their ``set_driving_cell`` lines, because a driving cell on the clock
ports would be counted into every arc of the view. Each corner is written in
a session of its own with only that corner loaded, since with several loaded
the fast view takes the slow corner's delays. Each view reads the parasitics
that the top's sign-off run extracted at its corner, with the clock trees
propagated. The partition's views, which the top was built and signed off
with, are written the same way from the partition's layout constraints, on
the one extraction of the partition's final layout.

The views cover the corners listed below.

=======  ==========  ============  =========================================
Corner   Supply      Temperature   Note
=======  ==========  ============  =========================================
slow     1.08 V      125 C         setup
typ      1.20 V      25 C
fast     1.32 V      -40 C         hold, SRAM views characterized at -55 C
=======  ==========  ============  =========================================

The timer leaves out of a view the exceptions given with ``-to`` or
``-through``, so arcs under such exceptions, those to ``scan_out`` among them,
are tighter in the view than in the constraints. The mode constraints measure
the port budgets from the mean clock arrival at the port registers through the
sign-off command's SDC helper, which they source.

=========
4  Clocks
=========

4.1  Functional clocks
======================

The three clocks are asynchronous to each other. They are listed below.

============  ========  ==========  ==========================================
Clock         Period    Frequency   Source and use
============  ========  ==========  ==========================================
core_clk      7.14 ns   140 MHz     from the chip's DLL, for the data path,
                                    queues, FIFO and BIST
ring_clk      50 ns     20 MHz      register ring
tck           40 ns     25 MHz      TAP, and scan shift
============  ========  ==========  ==========================================

The sampler words and ``frm_start`` are synchronous to ``core_clk``.

4.2  Test clock mux and capture pulses
======================================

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

=========
5  Resets
=========

The resets ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and
asynchronous in assertion. Each is released through two synchronizer flops in
every clock domain that uses it, so each clock must run for at least three
cycles around a release. What each reset does when asserted alone is listed
below.

============  ==============================================================
Reset         Effect when asserted alone
============  ==============================================================
core_rst_n    Clears the data path of every level, the queues, the FIFO, the
              photon counters, the frame numbers and the status counts of the
              data path. Keeps the ring registers and their core copies, so a
              running system can be emptied without reprogramming the ring.
              Ends a BIST run, or clears the result of the last one, and
              sets reset ended in the MBIST register.
ring_rst_n    Returns the ring to its defaults (split 0, every channel
              enabled) while traffic goes on.
trst_n        Returns the TAP to Test-Logic-Reset and aborts a BIST run.
============  ==============================================================

The recommended sequence is:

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
as all zeros (interface specification, section 7).

A core reset or a BIST run discards every frame whose trailer has not left the
readout, and the frame numbers restart at 0. A system that needs every
trailer stops the frame starts and waits for the trailer of the last closed
frame before it resets the core or starts a BIST run (interface
specification, section 3.6).

=====================
6  Test Access Port
=====================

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

Every other code selects BYPASS. All registers shift least significant bit
first. ``tms`` and ``tdi`` are sampled at the rising edge of ``tck``, and
``tdo`` and ``tdo_en`` change at the falling edge. ``tdo_en`` is high in
Shift-IR and Shift-DR.

The IDCODE is ``32'h1E7DC001``. Its manufacturer field (bits [11:1]) is 0 and
must be assigned at chip integration. The TAP is reset by ``trst_n`` and by
five ``tck`` edges with ``tms`` high, and it is held in reset while
``test_mode`` and ``scan_en`` are both high.

=======
7  Scan
=======

The block has 20 scan chains, shifted by ``tck`` with ``scan_in[i]`` and
``scan_out[i]`` at the top's ports. Chains 0 to 3 lie in the top, and chain
4k + 4 + i enters ``u_partk`` at its ``scan_in[i]`` and leaves it at its
``scan_out[i]`` with no top flop on the way. The flow stitches the chains by
location after global placement, by clock domain, with the falling-edge SRAM
input registers first, so every flop of a chain holds one bit per shift
cycle. A lockup latch joins the parts of a chain that lie in different clock
domains. No chain ends on the first flop of a synchronizer, and the TAP is not
on a chain.

The chains of the final layouts are listed below. A full load takes as many
``tck`` cycles as the longest chain has flops.

.. csv-table:: Scan chains
   :file: pins/scan_chains.csv
   :header-rows: 2

==============
8  Memory Test
==============

Each partition has a March C- controller for its four queue SRAMs and the top
has one for the FIFO pair. A run is requested and read through the TAP:

1. Shift 1000 into the instruction register and pass Update-IR.
2. Shift a 24-bit value with bit 0 = 1 into the data register and pass
   Update-DR.
3. Poll the data register until busy (bit 0) is 0 and one of done (bit 1),
   start ignored (bit 2), aborted (bit 3) or reset ended (bit 22) is 1.
4. If done is 1, read the fail bits: bit 4 + 4k + b for bank b of partition k,
   bits 20 and 21 for the FIFO SRAMs.

A run with its crossings takes about 18.5 us, 463 ``tck`` cycles. During the
run the block holds its data paths in reset and ignores ``frm_start``, and
after it every level is empty as after a core reset. A request that comes
while the core is in reset is ignored and sets start ignored (bit 2). The data
register is given in full in the interface specification, section 6.3.

=============================
9  Readout and Frame Timer
=============================

9.1  Readout
============

The readout is a valid/ready port with a ready latency of one cycle. Unlike a
plain valid/ready port, it does not hold a word while ``rdo_ready`` is low. The
serializer must therefore accept any word presented with ``rdo_valid`` high in
the cycle after a cycle in which it held ``rdo_ready`` high, also the word
offered in the cycle in which it drops ``rdo_ready``, and it needs one word of
room beyond the point at which it drops ready. A serializer built to plain
valid/ready would lose one word at each drop of ready. A stall of the readout
is absorbed by the output FIFO (512 words) and the queues (2,048 events a
partition), and beyond that events are dropped and counted. Frame numbers,
intensity records and trailers stay exact through a stall of up to 16,646,145
frames (specification, section 5).

9.2  Frame timer
================

The chip's frame timer drives ``frm_start`` high in the same cycle as the first
sampler word of a new frame. The block accepts a start only when the open
frame has at least 256 windows, and it closes a frame itself at 65,536
windows. Other starts are ignored and counted, and a forced start moves the
frame boundary, so the timer must keep its frames within these limits. Every
event of window n is in its partition's queue 9 core cycles after the edge at
which the block captures word n, so nine cycles after the timer drives the
first word of a new frame, the closed frame's events and records are all in
the queues.

==========================
10  Fill and Density
==========================

The delivered GDS is filled on Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 over the whole die, the keep-out included, and passes the kit's
density rules on its own. GatPoly is not filled, because the cells alone
give it more than its least density. Every partition keeps TopMetal2 clear of
fill, because the top's straps cover it there.

The hand-off's density report gives the density of every layer over the whole
block after fill, the least and most filled window of 800 um of each layer
with a window rule, and, for each edge, the share of a 20 um band that each
layer covers and the least distance of its shapes from the edge. Fill and wires
can reach the die's edge, so the chip must keep its own shapes at the kit's
spacing from the block's boundary. A window of the chip that takes in part of
the block counts the block's shapes as they are, so the chip's fill beside the
block must bring such windows within the limits.

=====================
11  Hand-off Files
=====================

``make handoff`` builds the hand-off into ``build/handoff/`` from the
signed-off layouts and sign-off runs of both levels and the flat timing of
``make flat-timing-final``. It rebuilds none of them, and it fails if any view
or report can't be made. The files are listed below.

==========================================  =====================================================
File                                        Content
==========================================  =====================================================
``etdc_top/etdc_top.gds``                   filled top layout with the partitions and SRAMs merged
                                            in, the GDS that the top's DRC and LVS read
``etdc_top/etdc_top.lef``                   abstract of the top, with pins and obstructions
``etdc_top/etdc_top_{slow,typ,fast}.lib``   timing views of the top
``etdc_top/etdc_top.view.sdc``              constraints that the top's timing views were written from
``etdc_top/etdc_top.v``                     routed netlist with scan, spare cells and the
                                            partition instances
``etdc_top/spef/``                          parasitics at each corner as the sign-off extracted them
``etdc_top/sdc/``                           constraints of the modes func, shift, capture and mbist
``etdc_part/``                              the same views of the partition
``reports/timing/``                         worst setup and hold paths of every mode at slow and
                                            fast for each level and flat, with a summary
``reports/ir/``                             drop of each rail at each level at the workload's power
                                            and at 1.25 times it, with voltage maps
``reports/density/``                        density after fill, windows and edge bands
``reports/cells/``                          decap share and spare cell reach of each level
``pins/``                                   the pin orders, outline and scan chains of sections
                                            1, 2 and 7
``MANIFEST.txt``                            every file with its size and SHA-256, the commit, and
                                            the sign-off verdict of each level
==========================================  =====================================================

The SRAM views come from the kit and are not part of the hand-off.

=============================
12  Limits of the Hand-off
=============================

The items below were not run or rest on an estimate:

- The IR figures at 1.25 times the workload's power are the sign-off figures
  at the workload's power scaled by 1.25, since static drop grows with the
  current. No separate analysis was run at that power.
- The drop in the chip's grid up to the supply taps is not part of the block's
  figures.
- The fast-corner figures rest on SRAM views characterized at -55 C, not at
  -40 C.
- The partition's timing views use one extraction of its final layout at every
  corner. The top's views use the extraction of each corner.
- Flat timing across both levels judges the paths between registers and
  macros. The paths at the ports are judged by each level's sign-off against
  its own budgets.
- The density windows and edge bands are computed by the project's own script
  (``scripts/density_windows.py``) with the windows of the kit's density deck,
  which itself lists only the windows that break a rule.
- The TSV field's layout is not part of the hand-off, and the density of the
  keep-out with it in place is not checked.
