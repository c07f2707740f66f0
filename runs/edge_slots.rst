.. ============================================================================
.. edge_slots.rst    Cell counts for each EDGE_SLOTS value
.. ============================================================================

#############################
Run S1  EDGE_SLOTS at 2, 4, 6
#############################

The partition was synthesized at the slow corner (1.08 V, 125 C) with each
value of ``EDGE_SLOTS`` that the specification allows, from the RTL of commit
``22c3b6a`` (``make edge-slots``, outputs in ``build/synth/edge_slots_N``), and
the top once with the partition as a black box. Logic cells are all cells less
buffers and ties.

=========== ========== ======= ======= ========= =========== ==============
Level       EDGE_SLOTS Cells   Logic   Registers SRAMs       Area (um2)
=========== ========== ======= ======= ========= =========== ==============
etdc_part   2          14,261  13,747  3,523     4           556,001
etdc_part   4          16,255  15,636  3,841     4           588,025
etdc_part   6          18,289  17,739  4,159     4           620,178
etdc_top    (4)        24,928  23,566  8,709     2 + 4 parts 3,418,734
=========== ========== ======= ======= ========= =========== ==============

The plan sized the partition at about 16,000 cells. Four edge slots give
16,255 cells, 255 above it, against 1,739 below at two slots and 2,289 above
at six, so ``EDGE_SLOTS`` stays at 4. No function was added or removed to
reach a size.

The top is about twice the plan's 12,000 cells. Its registers account for
most of it: 8,709 flops in the receive buffers, the sixteen-entry record
FIFOs, the 32 photon counters of 21 bits with their record buffer, the
FIFO read-ahead and the route registers. It stays within 1.5 times the
24,000 cells of its limits, so the size check holds, and the north strip is
sized from this area rather than from the plan's estimate.

The area figure of the top includes the four partition views (about 2.66
mm2) and the two FIFO SRAMs.
