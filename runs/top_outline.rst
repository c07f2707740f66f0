.. ============================================================================
.. top_outline.rst    Run T5: the top at 5:2
.. ============================================================================

####################
Run T5: Top at 5:2
####################

Run T5 took the top of RTL freeze (synthesis and partition views of run SO3)
through the new floorplan to a routed layout, to judge the 5:2 outline before
the sign-off runs. It was run stage by stage from the floorplan script of
commit ``578837f`` in a scratch build.

Outline
=======

The derivation gave a die of 4,460.64 x 1,784.16 um (2.50:1, 7,958,496 um2),
with a west column of 188.64 x 1,406.16 um and a north strip of 291.06 um.
The floorplan check passed all 13 items on the placed layout, among them:

::

   PASS  outline        4460.64 x 1784.16 um, width over height 2.50 (2.4 to 2.6), 7958495 um2 (goal 7960000 um2)
   PASS  west_column    188.64 x 1406.16 um of rows west of u_part0, 372 rows, 29.76 um clear of it
   PASS  keepout        589.4 x 1391.0 um between u_part2 and u_part3, 10.3 % of the die, 7 layers blocked
   PASS  utilization    55.8 % of the north strip and west column less FIFOs and halos (target 52 %)

The utilization of 55.8% counts the placed cells, with the port buffers,
repair buffers and the reset trees that placement added to the synthesized
701,915 um2. The first placement put about 134,000 um2 of cells into the
column, spread over its full height.

Rows
====

The first floorplan counted 2.30 mm2 of rows for about 1.39 mm2 of real row
area. The sampler and column rows were created once for each piece into which
the row cutter had split a row, so each height carried up to four copies of
the same row, and the old sampler band had three. Each height is now taken
once. The FIFOs' halo also cut the rows just above the partitions, which are
now laid whole again.

The straps first began at ``u_part0``, so the column had only one pair. The
strap offset is now taken modulo the strap pitch, and the straps repeat from
the west edge.

Timing
======

The flow's own timing on extracted wires, slow corner for setup and fast for
hold, is listed below.

========================================  ===========  ===========
Step                                      Setup (ns)   Hold (ns)
========================================  ===========  ===========
outline of RTL freeze, routed (run SO3)   +0.715       +0.067
T5, detailed placement                    +0.255       -
T5, global route                          +0.640       +0.101
T5, routed                                +0.109       -0.001
T5, routed, repair margin of 0.35 ns      +0.360       -0.001
========================================  ===========  ===========

The worst path after routing ran from ``u_photon.state_q[0]`` through a
single-drive inverter on 0.19 pF into the photon record's clock gate, with
1.2 ns slews. The repair on extracted wires only fixed failing paths, and this
one passed in the flow with 0.109 ns, which the sign-off's own extraction
and derates had taken below zero at the freeze's offset of about 0.28 ns. That
repair now keeps a setup margin of 0.35 ns at the top, and it resized 13
cells. The hold figure of -0.001 ns is a core-to-test-clock path into a
status synchronizer of the memory test control, which the sign-off's
constraints treat as a crossing.

Drop
====

The sign-off's IR check alone (``--only ir``) on the routed T5 layout, with the
taps at the new north edge, passed:

::

   ir/VDD.log:Percentage drop  : 0.61 %
   ir/VSS.log:Percentage drop  : 0.59 %

The outline of RTL freeze dropped 0.806% on VSS (run SO3-T). The die is 91 um
lower, so the straps from the taps to the south edge are shorter, and the
link band's buses, which the new grid leaves out, carried little of the
current.

Not run
=======

T5 was not filled or signed off as a whole, and the RTL of the frame-count
change was not in it. The sign-off of the final layouts is in the run records
that follow.
