.. ============================================================================
.. signoff_2.rst    Second partition run and first top run
.. ============================================================================

#########################################################
Runs PS2 and TS1  Partition again, top for the first time
#########################################################

Both levels were taken to routed, filled GDS by the layout flow of commit
``e46e1b3`` (clock trees buffered by load, reset and scan-enable trees,
spare cells and decap, routing, fill), and the sign-off command ran on a
snapshot of the results (``-D synth_dir=build/snap2/synth -D
pnr_dir=build/snap2/pnr``). The RTL was that of commit ``94e08e7``.

Partition (PS2)
===============

Gate simulation now passes all 24 items after the bench fix, and every check
of PS1 that failed only on stale pending rows passes again. DRC found no
marker. The misses that remain are listed below.

============ =================================================================
Check        Miss
============ =================================================================
slack        setup -0.566 ns at slow, ``u_bank3.dout[2]`` to
             ``u_mbist.fail[3]``: the BIST compare, from the capture registers
             in the bank channel to the controller in the north band, 7
             endpoints. Fixed in the RTL (commit ``c9eeed8``): the compare is
             registered first.
clocks       clock slew 550 ps at typical against 150 ps on 100 pins of the
             falling-edge bank registers, which sit behind their own clock
             inverters
electrical   120 ports with no buffer; 6 pins over the slew limit (worst
             3.95 ns against 2.51 ns) on nets that repair left after routing
crossings    scan chain 3 ends on the ring reset synchronizer; listed as a
             crossing to ``scan_out`` that moves data only in shift mode (the
             check then passes)
============ =================================================================

Top (TS1)
=========

The top was timed with the partition's views from its routed layout. Its
misses were: 1,051 ports with no buffer, two repair buffers over 300 fF,
setup -0.022 ns on one receive-buffer counter (``u_merge.out_count_q[0]`` to
``g_rx[3].u_rx.count_q[3]``), and 36 unlisted crossings of the scan
feed-throughs and chain ends plus the reset pins of the partitions, which
are now listed with their reasons. Its DRC and LVS results do not count:
the snapshot took a GDS that was still being rewritten (676,570 database
shapes missing from it), which the run's own comparison of GDS and database
found. The clean rebuild of ``make signoff`` replaces this run.
