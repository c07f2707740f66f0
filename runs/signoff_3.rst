.. ============================================================================
.. signoff_3.rst    Clean rebuild and sign-off of both levels
.. ============================================================================

#################################################
Run SO1  make signoff from a clean checkout
#################################################

``make signoff`` was run once from a fresh clone of commit ``4d2da84`` (RTL
frozen at ``c9eeed8``) with an empty build folder and a bare environment. It
synthesized both levels, took both to routed, filled, merged GDS (the
partition's views written from its routed layout, one corner a session), ran
the sign-off command at both levels and then the project's own checks. It
took 62 minutes and exited 2.

Partition
=========

Every check passed but two: DRC, and the record of figures, which waits for
the first passing run.

==================== ======================== ==============================
Figure               Value                    Limit
==================== ======================== ==============================
setup slack          +0.275 ns                0, slow corner, every mode
hold slack           +0.099 ns                0, fast corner, every mode
clock slew           34.7 ps                  150 ps at typical
clock latency        1.29 ns
power                67.3 mW                  queue-fill window
static drop          0.094 %                  0.6 % (the partition's share)
die                  878.40 x 1,391.04 um
core                 867.84 x 1,375.92 um
cells                15,786 logic, 22,520
                     placed
DRC markers          1,254                    0
==================== ======================== ==============================

All 1,254 DRC markers were the fill width and space rules (``M2Fil.a1``,
``M2Fil.b`` and the same on Metal3 to Metal5) on the flow's own metal fill.
A piece that bent round a wire was a union of 1 um squares whose steps
measure narrower than 1 um, and a narrow neck of room that was cut away left
two pieces 0.245 um apart. The fill now cuts bent pieces into rectangles
pulled in by half the fill space (commits ``71023bf`` and ``dbfc1cf``). On the
partition this leaves no fill width or space marker, and the kit's density
deck passes every layer but TopMetal2, which is the top's (Metal2 35.3%,
Metal3 37.9% against 35%).

Run SO1-D took the partition's routed layout of SO1 with the fixed fill
(``-D pnr_dir=build/fillfix``, the GDS refilled by ``scripts/metal_fill.py`` of
commit ``dbfc1cf``) through the sign-off command's DRC alone: it passed with
no marker (784 s). A whole run of the partition on the fixed fill has not been
made, so the partition's verdict stands as SO1 gave it.

Top
===

The top's run reached the IR check and was then stopped by the machine's
memory limit while its DRC ran, because a fill run and the partition's DRC
rerun shared the machine with it. DRC, LVS, the levels check and the goals
were therefore not reached. The checks that ran gave these misses:

============ =================================================================
Check        Miss
============ =================================================================
electrical   1,080 ports with no buffer. The sampler nets run straight from
             the south ports to the partition pins; buffering them needs the
             flow's exclusion of those nets from hold repair widened.
ir           static drop 3.53 % on VDD and 3.66 % on VSS against 1.0 %, worst
             over ``u_part0``. The five taps a rail on the north edge feed the
             partitions' straps through TopMetal1 buses 4.3 um wide in the
             link band, so the grid needs TopMetal1 straps across the whole
             north strip.
============ =================================================================

Run SO1-T then ran the top's DRC, LVS, levels and goals alone on the GDS of
SO1, which still holds the old fill. LVS found one short that joins VDD with
the signal nets ``_04849_`` and ``net3370`` (reported at ``ANTENNA_1``,
278.16, 1,623.51 um), and it takes the partition inside as unproven until the
partition's own decks pass in a whole run. The short is the first thing to
trace in the next run. Its DRC was still running after 37 minutes when the
results were committed, so no DRC result of the top is recorded.

Setup (+0.537 ns), hold, clocks, crossings, routing, antennas, grid,
equivalence, the comparison with the RTL, gate simulation, power, mutants and
coverage passed at the top.

Own checks
==========

=================== ======== ==============================================
Check               Result   Note
=================== ======== ==============================================
scan shift, part    pass     4 chains of 963 and 964 flops, final netlist
scan shift, top     pass     20 chains, final netlists
reset X             pass     final netlists of both levels
bench on netlists   pass     ``tap_mbist``: TAP and memory test in traffic
decap               pass     6.91 % and 7.08 % of row area, every 100 um
                             square of rows has some
spares              pass     every cell within 90.0 um and 81.1 um of a
                             whole group
floorplan check     pass     9 items at the partition, 12 at the top
flat timing         fail     setup -0.294 ns at slow, hold -2.447 ns at slow
                             and -1.046 ns at fast in func, capture and mbist
total IR            fail     no top report (stopped); the top's own share is
                             already 3.66 %
=================== ======== ==============================================

Both levels pass setup and hold alone, yet flat timing misses by far. The
flat run left 7,091 drivers without parasitics, and the partition's views
may not carry its 1.29 ns of internal clock latency into their arcs, which
would make the top's tree balance against the wrong arrival. Both are the
first things to read in the next run.
