.. ============================================================================
.. part_place.rst    Partition placement runs
.. ============================================================================

##################################
Run P1  Partition to placement
##################################

The partition was taken from its synthesized netlist (EDGE_SLOTS 4) through
the floorplan, scan swap, grid, global placement, scan stitching and detailed
placement (``make pnr-part``). Timing is at the slow corner with 5% derates,
0.2 ns setup uncertainty, ideal clocks and placement parasitics.

BIST compare path
=================

An early run missed on ``u_bank2.dout[2]`` to ``u_mbist.fail[2]`` by 1.96 ns.
Legalization had moved a ``nor4_1`` of the compare away from its repair
buffer, and the net's slew reached 3.3 ns. A second slew repair after the
first legalization brought it back inside the clock. The path is the longest
functional wire in the partition (the read data of a bank's channel compared
in the north band), so a per-bank compare register in the wrapper is the RTL
fix if it returns after the clock tree.

Reset to the banks' falling-edge registers
==========================================

With the netlist of the full RTL, the synchronized core reset missed its
recovery check at the banks' falling-edge enable registers by 0.75 ns. Slew
repair had strung 19 ``buf_2`` cells along the 700 um route, and the check has
only half a cycle. Timing repair restricted to rebuffering (no pin swaps, no
cloning, no buffer removal) after slew repair with a 20% margin fixed it at
+0.34 ns. Running slew repair again afterwards undid it (-1.37 ns), so the
order in ``flow/lib/detail_place.tcl`` is slew repair, then timing repair.

Strap pitch
===========

The TopMetal1 strap pitch was chosen from an IR estimate on the placed
partition (``analyze_power_grid``, flat input activity of 0.2, slow corner,
81 mW, fed at the TopMetal1 pins). It is an estimate, not the workload's
figure.

========================= ================ ===========================
TopMetal1 straps          Drop (VDD)       Global route
========================= ================ ===========================
11 pairs at 81 um         0.84%            no overflow
17 pairs at 52.8 um       0.68%            not run
22 pairs at 40.8 um       0.38%            53 overflowing gcell edges
========================= ================ ===========================

The partition's share is 0.6%, so 22 pairs were kept. The pitch also makes
the partition width plus the 29.76 um channel a whole number of pitches, so
one set of top straps lands on the pins of all four partitions. A first try
placed VSS and VDD half a pitch apart, and the rails beyond the outermost
VDD strap dropped 1.07%, hence the pairs.

Result
======

================ ============ ====== ======== ======== =========== ============
Stage            WNS (ns)     TNS    Failing  Cells    Utilization Overflow
================ ============ ====== ======== ======== =========== ============
global place     +0.340       0      0                             
detailed place   +0.315       0      0        18,746   48.3%       11 edges
================ ============ ====== ======== ======== =========== ============

The outline is 878.40 x 1,391.04 um (1.58:1). The worst paths are the reset
to the banks' falling-edge registers (+0.32 ns, 18 buffers) and ``scan_en`` to
the falling-edge registers. The 192 ``A_DOUT`` pins of the banks show a
capacitance limit of about 0 pF in the kit's Liberty, which no wire meets.

Run P1 used the RTL of commit ``22c3b6a`` and the flow as it stood before
commit ``8f119fd``.

Run P2
======

Run P2 repeated detailed placement from a clean clone of commit ``086a5f7``
(``make test``, then ``make pnr-part-place``). The RTL had gained the channel
re-enable fix and the mark FIFO of 32 entries. Worst slack is +0.113 ns at
the slow corner, on ``scan_en`` into the set-enable pins of a bank's falling-edge
registers (16 levels of buffering across the partition, half a cycle), with
18,777 cells and 381,160 um2 of cell area. The scan shift bench passed on all
four chains of its netlist (962 and 963 flops).

The bank channels carry 162 to 199 nets through their mouths against 248
Metal3 and Metal5 tracks (65% to 80%, target 60%). Global routing shows no
overflow there. Hold, the clock tree and routing were not run here.
