.. ============================================================================
.. release_1_2.rst    Release 1.2: the full-frame count as a metal-only change
.. ============================================================================

#############
Release 1.2
#############

Release 1.2 adds the full-frame count (specification, section 4.8) to top
slice bits [31:24] as a metal-only change of release 1.1's top. The partition
is not touched. This record gives the runs that built the change, the failed
attempts and their causes, and the sign-off of what ships.

Run R7-B: base rebuilt
======================

Release 1.1's layouts were rebuilt from an empty build folder at commit
``d4c5139``, whose layout inputs (RTL, constraints, flow scripts, synthesis
script and make includes) equal those of release 1.1 (``e257de4``). Synthesis
gave 25,350 cells at the top and 16,371 in the partition, as in release 1.1.
The rebuilt top timed +0.533 ns setup and +0.103 ns hold on the flow's own
extraction, and its spare reach was 85.8 um, as in release 1.1's record. The
digests of both final layouts (every instance with master, place and
orientation, fill included, with the die and rows) are committed under
``eco/base/`` and are compared with every rebuild by the sign-off's
``rebuilt`` check.

Runs E1 to E8: the change
==========================

Each attempt synthesized the patched top in the spare groups' kinds, copied
the cones of the new and changed registers onto spare cells, and routed the
touched nets on the rebuilt base. The table gives the flow's own timing of
each, on its nominal extraction at the slow corner.

=====  ==================================================  =======  ========  ============
Run    Plan                                                Cells    Groups    Setup (ns)
=====  ==================================================  =======  ========  ============
E1     nets of the base reused by a 256-pattern signature    44        9      +0.533
E2     reused nets proved exact, wider patterns              74       25      -10.776
E3     compact choice of groups, nets reused near the        67       14      -5.830
       ring slice only
E4     relay inverters from the FIFO's stored count          73       20      -8.226
E5     full flag, frame start and count decision             76       21      -0.756
       registered on the way
E6     next count and saturation flag registered, two        85       21      +0.117
       cycles from the count
E7     count decision in two copies, one a half              86       21      +0.156
E8     the full flag registered half way across the die      90       24      +0.533
E9     clock leaves chosen by reach and room                 90       24      +0.533
=====  ==================================================  =======  ========  ============

E1 matched every node of the new cones to a net of the base whose signature
over 256 random patterns was equal. The FIFO's full detection, a NOR of ten
free-count bits, is 0 on all but 1 in 1,024 uniform patterns, so its
signature was all zeros and it was matched to a tie net. Its timing looked
unchanged and the plan's own check agreed, but the sign-off's simulation of
the final netlist failed ``saturation`` and ``tap_mbist`` with bits [31:24]
reading 0 where 1, 103 and 255 were due::

    fail final/test=saturation: ... ring read back bit 408 (top bit 24) is 0, expected 1

From E2 on, a net is proposed by a signature of 2,048 patterns, a quarter of
them with inputs at 1 in one of 16 draws and a quarter at 15 of 16, and taken
only when it is proved equal over every input value (up to 24 inputs). The
edited netlist is proved the same way at every added and changed register.

E2 then needed 74 cells in 25 groups, spread over 1.7 mm, and reused nets of
the base far from the change: one spare gate took a new load on a NOR4 1.6 mm
away, whose slew rose to 7.75 ns. E3 reuses a net only within 400 um of the
changed registers and chooses the groups round them; its worst path started
at the FIFO's stored count, 2.4 mm away, whose flop then drove 0.449 pF. E4
brought the full flag through six spare inverters, 0.8 ns a stretch, but the
flag entered a chain of nine more stages spread over the west column of rows.

The cause under all three is the spare grid. The change needs about 60
two-input gates, and a group holds one NAND, one NOR and one mux, so it needs
at least 15 groups. No two used groups may neighbour each other, and every
cell must keep a whole group within 100 um, so the west column of rows beside
the ring slice (229 um wide) holds at most two used groups in every 160 um of
its height. No set of groups within 700 um of the ring slice holds the change
(the plan's search found none). E5 to E8 therefore change the RTL's timing
rather than its function: the full flag and the frame start are registered
on the way, both by one cycle, the decision to count is registered, and the
next count and saturation flag are registered from the count and timed over
two cycles (specification, section 12.3). E6 met setup, but the one count
decision drove the eight count bits' muxes across 1.6 mm, 0.34 pF against a
limit of 0.30 pF. E7 keeps a copy of the decision for each half of the count.
Its sign-off run (R7-T1, stopped) then read the slow corner with 1.12 times
the nominal capacitance and missed setup by 0.615 ns on one endpoint, the
relay from the FIFO's stored count to the first register of the pipeline::

    fail setup/func/slow_1p08V_125C: -0.61517 ns (at least 0),
      u_out_fifo.stored_q[9]$_DFF_PP0_/Q to spare_75_0/D

Its six stretches took 1.0 to 1.3 ns each there. E8 registers the flag a
second time, and the plan puts that register half way along the relay, so
each half has four inverters of about 350 um. The change's worst path then
had 1.932 ns of setup slack on the nominal extraction (from the capture
synchronizer to ``u_ring.snapshot_q[24]``), and the worst path of the top,
+0.533 ns, is the base's.

E8's sign-off run (R7-T2, stopped) passed slack and every other check that
had run but two. Hold at the fast corner missed by 0.047 ns from the next
count to the count (bit 2), a path that the RTL never uses at the edge that
launches it; its hold check is now taken a cycle earlier, with the reason in
the specification, section 12.3. The clock pin of one new flop had 367 ps of
slew at the typical corner against 150 ps: the plan had given it the nearest
clock buffer with room for a load, whose other loads lay 1.3 mm away. The
clock tree's leaves hold eight loads each, the fanout limit, so few take one
more. E9 weighs each spare flop's distance to a leaf with room in the
placement, hands leaves out to the most constrained flop first, skips leaves
whose loads spread over more than 120 um, and gives a leaf at most four new
flops. The new flops' clock pins then read at most 0.125 ns of slew at the
slow corner on the flow's extraction, where E8's far one read 0.241 ns.

Run E9: what was changed
========================

The plan (``scripts/eco_plan.py``) found 24 registers added and 8 changed
(``u_ring.snapshot_q[24]`` to ``[31]``), and no register of the base
computing otherwise. It rewrote NOR and mux gates into other kinds until 15
groups at least could hold them, and it placed the spares by annealing,
first on wire length and then on an estimate of each path's delay. The layout stage then
rewired 90 spares and 8 snapshot flops' D pins, created 90 nets and rerouted
180, with no violation left by the router and none by the antenna check.
Twenty-four nets were left with no load: the tie nets whose spares were all
taken and the old last net of each snapshot cone. Each keeps its driver and
loses only its wires (run R8 below gives why). Only metal and vias changed
(Metal1 to Metal5 and Via1 to Via4). The cells used are listed below, as the
plan's report gives them.

.. include:: eco_cells.txt
   :literal:

Run R7: the removed-cell count
==============================

The first sign-off of what ships ran in the working build. The partition's
release run (R7-P) passed the release bars with the figures of release 1.1:
SIGNOFF PASS, 31 checks, setup +0.524 ns, hold +0.099 ns, 67.5 mW. The
changed top's record run (R7-T) passed 32 checks and failed one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_removed: 14 (at most 0)

The start and final netlists and placements that the ``frozen`` check writes
held the same 94,182 instances in the same places. The 14 were the tie cells
of groups whose spares the change had all taken. The layout stage then
removed each net left with no load, so these tie cells ended with no
connection at all, and a cell with no connection is read as gone from the
netlist, as a filler cell is. The stage now keeps such a net on its driver
and removes only its wires. A ``frozen`` run on the changed layout then read
0 cells removed and 218 nets rerouted.

Run R8: release 1.2 from a clean checkout
=========================================

Release 1.2 was built and signed off in a clone of commit ``a362c56`` with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``, followed by
the release bars at both levels. The clone rebuilt both levels of release 1.1,
resynthesized the patched top, planned and made the change, and wrote the
GDS. The ``rebuilt`` check found the rebuilt base top, the rebuilt partition
and the changed top equal to the committed digests of release 1.1's layouts,
and the changed top's DEF and GDS were byte for byte those of the working
build.

=================  ==================  ================================================
Level              Run                 Result
=================  ==================  ================================================
``etdc_part``      record (R8-P)       SIGNOFF PASS, 30 checks
``etdc_part``      release bars        SIGNOFF PASS, 31 checks
``etdc_top-eco1``  record (R8-T)       SIGNOFF PASS, 33 checks
``etdc_top-eco1``  release bars        SIGNOFF PASS, 34 checks (faults 9 of 9)
=================  ==================  ================================================

The last lines of the two release-bar runs::

    SIGNOFF PASS etdc_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS etdc_top-eco1: 34 passed

The figures of the changed top's record run, with those of release 1.1's top
(R6-T) beside them:

=========================  ===============  ===============
Figure                     R6-T (1.1)       R8-T (1.2)
=========================  ===============  ===============
setup slack                +0.343 ns        +0.332 ns
hold slack                 +0.054 ns        +0.063 ns
power, workload            358.0 mW         358.4 mW
IR drop, VDD and VSS       0.645, 0.762 %   0.647, 0.770 %
mutants, all and control   27/30, 20/20     27/30, 20/20
cells added, removed       -                0, 0
cells moved, resized       -                0, 0
nets rerouted              -                218
=========================  ===============  ===============

::

    PASS  frozen       4 of 4 items passed, 521 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3662 s
    SIGNOFF PASS etdc_top-eco1: 33 passed; not applicable: record

The surviving mutants of the patched RTL's draw are 3 (an MBIST address bit
of ``u_part2`` in the ENTER state), 13 (the capture acknowledge toggle of
``u_part3`` left unreset) and 29 (``entry1_valid_q[1]`` of ``u_part3`` stuck
at 0), the survivors that the record of run M2 and of the frame-wrap runs
give the reasons for.

The ``frozen`` check kept the base layers, pins, pin order and outline of the
rebuilt base. The XOR of every layer below Metal1 between the base's GDS and
the changed one found no shape on any of the 11 layers present (Activ and its
fill, GatPoly, Cont, pSD, NWell, the SRAM and boundary layers and the text
layer)::

    PASS base-xor: 11 layers, no shape

The spare reach was 85.8 um before the change and 99.1 um after it, with 333
of 357 groups whole and 24 used::

    PASS spares: 333 of 357 groups whole, 24 used, every cell within 99.1 um of a whole group

The own checks on the changed layout passed 11 of 11: scan shift through all
20 chains, the reset X simulation, the bench's memory-test run on the final
netlists with the patched bench, total IR, flat timing in every mode, both
floorplan checks, the mouth tracks, decap and spare reach, and the XOR below
Metal1. Flat timing joined both levels' final netlists and the sign-off's
extraction at each corner, with no partly annotated driver::

    mode      corner  setup WNS  setup TNS   hold WNS   hold TNS |  reg setup   reg hold port setup  port hold
    func      slow        0.332      0.000      0.118      0.000 |      0.332      0.372      1.244      0.118
    func      fast        2.130      0.000      0.033      0.000 |      2.130      0.099      2.486      0.033
    shift     slow        5.210      0.000      0.090      0.000 |     16.738      0.294      5.210      0.090
    shift     fast        8.204      0.000      0.020      0.000 |     18.432      0.038      8.204      0.020

Total IR over both levels was 0.950 % (VDD) and 1.052 % (VSS) at 1.25 times
the workload's power, against 2 %.

Extra DRC rules (runs X2 and X3)
================================

The kit's extra rules ran on the changed top's final GDS in the working build
(``signoff run signoff/etdc_top-extra.toml --only drc``). That GDS has the
SHA-256 ``da8d7258...f47f091``, the same bytes as the one of run R8. The run
took 6,624 s (1 h 50 min) and ended clean, with the partition as a black box
(its own GDS passes the main rules in its sign-off). Below are the check's
summary line and, from its report, the deck item and the violation count::

    PASS  drc          3 of 3 items passed, 6624 s
    deck: ran 862 KLayout rules, density (drc_violations 0)

It did not run alone on the machine: the clean-checkout build and sign-off of
run R8 ran beside it for its whole length. The same check then ran alone on
the machine in the build folder of run R8, on its GDS (run X3). It ended clean
in 5,511 s (1 h 32 min), most of it in one single-threaded part of the deck::

    PASS  drc          3 of 3 items passed, 5511 s
    deck: ran 862 KLayout rules, density (drc_violations 0)

Timing with the kit's later cell views
======================================

The flat timing with the kit's later cell views (0.1.4, ``FLAT_LIB_DIR`` at
``libs.ref``) gave, on the layouts of run R8::

    func      slow        0.139      0.000      0.034      0.000 |      0.139      0.346      1.108      0.034
    func      fast        2.095      0.000     -0.023     -2.123 |      2.095      0.070      2.399     -0.023
    shift     slow        5.126      0.000      0.005      0.000 |     16.635      0.227      5.126      0.005
    shift     fast        8.141      0.000     -0.037     -5.145 |     18.357     -0.010      8.141     -0.037  negative

The hold misses are those of release 1.1 (0.038, 0.024 and 0.010 ns there),
at the sampler ports of ``u_part3``. A metal-only change can't add delay on
those 256 ports. The next job that rebuilds the layout should repair the
partition's sampler input paths for hold against the 0.1.4 views, with a
margin of 0.05 ns on ``smp_data`` at the fast corner.

Hand-off
========

``make handoff`` gathered the views of release 1.2 from the layouts and record
runs of run R8, in the same build folder, at commit ``366a05d`` (which adds the
hand-off's count of used spares and the record to ``a362c56``). It wrote 90
files, 469.9 MB. The head of its manifest::

    # sign-off of etdc_top: PASS
    # sign-off of etdc_part: PASS
    # etdc_top netlist: 8704 scan flops, 3213 spare cells (2499 gates and flops: 90 used, 2409 remaining; 714 tie cells), 4 partition instances
    # etdc_top abstract: 1150 pins, keep-out obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    # etdc_part netlist: 3875 scan flops, 1683 spare cells (1309 gates and flops: 0 used, 1309 remaining; 374 tie cells)
         152561918  da8d72589a766e49b40f6f9560c6115e9f889e3a77d154d047094a68bf47f091  etdc_top/etdc_top.gds

The most filled 800 um window of the changed top is 64.3 % of Metal5, against
the kit's 75 %, and every layer of the level passes the density deck.

Not run or open
===============

- The extra DRC rules took the partition as a black box. The partition's GDS
  is release 1.1's and was not run with the extra rules in this release.
- The surviving mutants 3, 13 and 29 of the patched RTL's draw stay, with the
  reasons of the earlier records. Mutant 3 acts only after a BIST run is
  stopped in its ENTER state, which no test does (coverage lists those lines
  of the MBIST controller as missed). By argument from the RTL, not by a
  run, its address bit then reaches no output: the SRAMs take the BIST
  address only with their memory enable, which is set in the march alone,
  and the march clears the count before its first access. A bench case that
  stops a run in ENTER would cover those lines; it was not added.
- Flat hold with the kit's 0.1.4 cell views misses by up to 0.037 ns, as above.
