.. ============================================================================
.. part_signoff_1.rst    First whole sign-off run of the partition
.. ============================================================================

######################################
Run PS1  Partition, first whole run
######################################

The routed, filled partition of the layout flow (clock tree, spare cells and
decap, global and detailed routing, antenna repair, fill, merged GDS) was run
through every check of the sign-off command, from a snapshot of its files
(``signoff run signoff/etdc_part.toml -D synth_dir=build/snap/synth -D
pnr_dir=build/snap/pnr``, 15.5 minutes). The RTL was that of commit
``d88317a``.

The run failed. Most checks that failed did so only because their pending
rows, written before the layout existed, had nothing left under them:
placement, macros, grid, routing (0 router markers), antenna, DRC (0
markers), LVS, power, IR, parasitics, corners, SDC, constraints, exceptions,
equivalence and the comparison with the RTL all passed on their items. The
real misses are listed below.

============ =================================================================
Check        Miss
============ =================================================================
gatesim      every run failed from an all-ones start: an assertion of the top's
             RTL sampled the start state at the first clock edge, because the
             bench's reset inputs never fell (fixed in the bench, commit
             ``94e08e7``; all 48 gate runs then passed)
crossings    scan chain 3 ends on the ring reset synchronizer, so a ring-clock
             register reaches ``scan_out[3]``
slack        setup -0.129 ns at slow, ``u_mbist.bist_men`` to
             ``u_bank0.bist_men_q`` (half a cycle into a falling-edge register),
             4 endpoints
clocks       clock slew 474.6 ps at typical against 150 ps on 80 read capture
             registers in the bank channels
electrical   121 ports with no buffer; ``u_bank3.dout[1]`` drives 304.1 fF
             against 300 fF
structure    an allowance for spare cells' constant outputs matched nothing
             (removed)
============ =================================================================

The main figures of the run are given below.

===================== ============= =====================================
Figure                Value         Limit
===================== ============= =====================================
setup slack (slow)    -0.129 ns     0
hold slack (fast)     +0.086 ns     0
clock latency         1.33 ns
clock skew            0.59 ns
power                 73.2 mW       (queue-fill window of the workload)
static drop           0.17 %        0.6 % (the partition's share)
DRC markers           0             0
utilization           61.1 %        (cells, macros and fill over the core)
===================== ============= =====================================
