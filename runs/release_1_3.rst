.. ============================================================================
.. release_1_3.rst    Release 1.3: the top laid out again with three fixes
.. ============================================================================

#############
Release 1.3
#############

Release 1.3 mends three faults of release 1.2's top and lays the top out again
from its RTL, with the full-frame count of release 1.2 now part of that RTL.
The partition is release 1.1's, rebuilt from the same RTL and scripts, and
its instances, masters and places equal the committed digest of release 1.1.
This record gives the failing cases, the fixes, the layout and the sign-off.
The design review lists the same faults as G1 to G5.

The metal-only change of release 1.2 is no longer built. Its patch
(``eco/full_frames.patch``), plan and layout scripts (``scripts/eco_plan.py``,
``scripts/eco_design.py``, ``scripts/base_xor.py``, ``flow/etdc_top/eco.tcl``,
``flow/etdc_top/eco_finish.tcl``), make rules (``tools/eco.mk``, which the
Makefile does not include) and sign-off configuration
(``signoff/etdc_top-eco1.toml``) stay in the tree and run at commit
``a362c56``. The patch is applied to the RTL, bench and model at ``475d9b4``.

Failing cases before the fixes
==============================

Each case below was run on the RTL of ``475d9b4``, the patched RTL of release
1.2, with the bench, model and cases of this release.

Output FIFO. The end of the ``backpressure`` run stalls the readout for 860
cycles while partition 0 is saturated for 160 of them (480 words), then feeds
one event a window on channel 0, one word every second cycle. Every ready
cycle must then give a word until the 912 words owed at the resume are read::

    ERROR [backpressure] cycle 233452 step 233451 t=1666847.28 ns: no word in a ready cycle, with 888 of the 912 words owed after the stall unread
    NOTE 498 ready cycles gave no word before the 912 owed words were read
    BENCH FAIL: 1 error(s) in backpressure

A read that met a write on the same SRAM waited, and the read-ahead issues at
most one read a cycle, so a lost read was never made up. After a cycle without
a write both pointers sat on one SRAM again, and with a write every second
cycle every write blocked a read.

Full-frame count. The end of the ``saturation`` run makes the FIFO full from
one, two and three cycles before a frame start, with 1,200-window frames and
partition 2 saturated, and requires the count two higher each time. The old
count's spacing assertion stops the first variant::

    [saturation] %Error: etdc_full_frames.sv:98: Assertion failed in etdc_tb.dut.u_full_frames: 'assert' failed.

Built without assertions, the captures read 2, 4 and 6 where 3, 5 and 7 are
due, so two decisions on adjacent edges gave +1. The next count and the
saturation flag were registered from the count, so a second decision one edge
after the first loaded a next count that had not seen it. The two-cycle paths
of the change's constraints and the hold exception on the next count rested
on the premise that decisions come at least a frame apart. With only the old
FIFO file put back, only ``backpressure`` fails, and with only the old count
file, only ``saturation``.

MBIST flags. ``make reset-skew`` asserts a reset part of a cycle (6.43, 3.57,
1.43 or 0.36 ns) before a core edge and holds one chosen flop at its old value
across that edge, as if the assertion reached its D pin after the edge. On the
old controller 16 of 40 runs fail::

    ERROR abort, late aborted_q, fall 6.43 ns before the edge: aborted reads 0 after the abort, busy 0 done 0 aborted 0 reset ended 0 start ignored 0
    ERROR core reset, late reset_ended_q, fall 6.43 ns before the edge: reset ended reads 0 after a core reset during a run, busy 0 done 0 aborted 0 reset ended 0 start ignored 0
    ERROR request at reset, late ignored_q, fall 6.43 ns before the edge: start ignored reads 0 and the ignored count rose by 1
    ERROR request at reset, late ignored_count, fall 6.43 ns before the edge: start ignored reads 1 and the ignored count rose by 0
    RESET SKEW FAIL

The abort (``run_q && !tap_rst_n``) and the core reset (``!rst_n``) were read
as data by flops of the other reset, so one flop could see the assertion an
edge before another. Late ``run_q``, ``finished_q`` or ``run_open_q`` only
move the result one edge.

Fixes
=====

The fixes are in commit ``6267e6d``.

- The output FIFO's read always takes its SRAM. A write that meets the read
  there is held in a one-word register and written in the next cycle, when the
  read is on the other SRAM or none is made, so at most one word is held
  (specification, section 4.6). RTL assertions check that the held word finds
  its SRAM free and that no SRAM gets a read and a write together.
- Each count decision adds one to the count as it stands, saturating at 255,
  at any spacing (section 4.8). The next-count and saturation registers and
  both exceptions are gone. The count's latency stays four edges.
- The MBIST controller reads the TAP reset through a two-flop synchronizer on
  the core reset, and the core reset through one on the TAP reset. An abort
  releases the data paths at the 13th core edge after the ``trst_n`` fall
  (11th before), and a request is not started while the synchronized core
  reset is still seen, so it is counted as ignored (interface
  specification, sections 6.4 and 6.5). The bench's abort edge moved with it.

After the fixes all 12 bench runs pass, ``make reset-skew`` passes 52 of 52
runs, and the model's 44 unit tests pass. The bench's runs together grew from
11.5 s to 12.6 s when run one at a time, ``saturation`` by 15% of its cycles.

Crossing check
==============

The ``reset`` entry of the top's crossings now names the reset synchronizers
as its only ends (``u_core_reset``, ``u_core_ring_reset``,
``u_core_tap_reset``, ``u_ring_reset``, ``u_tck_reset``). On the new layout the
check passed 14 of 14 items, and in the functional and MBIST modes the raw
resets reach only those chains' flops and the partitions' reset pins. The
check does not trace an assertion through a synchronizer's reset pin to the
flops that read the synchronized reset, and its help lists reset-domain
crossings among what it does not judge, so it could not have listed the
faults above either before or after the fix. ``make reset-skew`` stands in
for it.

Run W1: the top's new layout
============================

The top was synthesized from the fixed RTL (25,896 cells, 8,842 registers,
against 25,350 in release 1.1) and laid out with release 1.1's flow in the
working build. The flow's own timing on its extraction:

===================  ============  ============
Figure               Setup (ns)    Hold (ns)
===================  ============  ============
core_clk             +0.580        +0.077
ring_clk             +3.539        +0.168
tck                  +4.555        +0.091
===================  ============  ============

The router left no marker and no antenna violation. The floorplan is release
1.1's, and the 92 new flops (14 of the count, 74 of the FIFO's held word, 4 of
the MBIST synchronizers) are on the scan chains, which grew from 2,176 to
2,199 flops each on the top's four chains. The pin tables and the outline are
unchanged.

A first sign-off of this layout ran beside the partition's run, and failed
DRC (12,288 ``metal1_pin_Offgrid`` markers inside the partition's queue SRAMs),
LVS and ``levels``, because the partition's own run had not yet judged its GDS,
so the top read the partition whole instead of as a checked block. Every
other check passed but ``record``, whose figures were still release 1.2's. The
sign-off runs below ran in order, as ``make signoff`` runs them.

Run R9: sign-off from a clean checkout
======================================

A clone of commit ``964b55b`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` and then the release bars at both levels, each in a
folder of its own, on the same layouts. The rebuilt layouts are byte-identical
to the working build's (the top's DEF and GDS and the partition's GDS have
the same SHA-256).

================  ===============================  ===============================
Level             Record run                       Release bars
================  ===============================  ===============================
``etdc_part``     SIGNOFF PASS, 30 checks (R9-P)   SIGNOFF PASS, 31 checks
``etdc_top``      SIGNOFF PASS, 32 checks (R9-T)   SIGNOFF PASS, 33 checks
================  ===============================  ===============================

The top's figures against release 1.2 (run R8-T, the changed top):

==============================  =============  =============
Figure                          R8-T (1.2)     R9-T (1.3)
==============================  =============  =============
Synthesized cells               25,350         25,890
Setup slack, every mode         +0.332 ns      +0.375 ns
Hold slack, every mode          +0.063 ns      +0.086 ns
Excepted endpoints              8,146          8,096
Power, workload window          358.0 mW       358.6 mW
IR drop VDD / VSS               0.647 / 0.770  0.709 / 0.801 %
Mutants, all / control          27 / 20        26 / 20
Lines / branches covered        99.1 / 97.5 %  98.9 / 97.4 %
==============================  =============  =============

The excepted endpoints fell by 50, and none of them is on the count: the
top's constraints hold no exception for it. Lines of the sign-off's report::

    PASS  slack        90 of 90 items passed, 178 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  crossings    14 of 14 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 2120 s
    SIGNOFF PASS etdc_top: 32 passed; not applicable: frozen, record

``rebuilt`` compares the partition's digest with release 1.1's and the four
pin tables with ``doc/pins/``. The mutants' survivors are 3, 11, 16 and 29:

- 3 holds bit 0 of the partition's MBIST count in a run stopped in its ENTER
  state, which no bench case makes; coverage lists those lines as missed.
- 11 leaves the ring's capture acknowledge toggle unreset, as in the records
  of runs M1 and M2.
- 16 leaves ``u_full_frames.start_far_q`` unreset. After a reset the FIFO is
  empty until the first frame start, which sets the open-frame flag itself,
  so a stale start in that register reaches no output. The equivalence proof
  did not decide it within its time.
- 29 is the queue's ``entry1_valid_q`` case of the frame-wrap runs.

Own checks
==========

``make own-checks`` passed 10 of 10 on the final layouts of R9: scan shift
through 4 partition chains and all 20, the four-state reset bench on the
final netlists, the bench's ``tap_mbist`` run on the final netlists, flat
timing, total IR, both floorplan checks, the mouth tracks and decap and
spares. The XOR below Metal1 against a base belongs to the metal-only change
and is not run. The flat timing, with every net across a partition edge
annotated in full::

    mode      corner  setup WNS  setup TNS   hold WNS   hold TNS |  reg setup   reg hold port setup  port hold
    func      slow        0.375      0.000      0.138      0.000 |      0.375      0.299      1.102      0.138
    func      fast        2.125      0.000      0.050      0.000 |      2.125      0.099      2.438      0.050
    shift     slow        4.688      0.000      0.107      0.000 |     16.850      0.189      4.688      0.107
    shift     fast        8.065      0.000      0.014      0.000 |     18.519      0.014      8.065      0.037

Total IR at 1.25 times the workload's power: 1.027% on VDD and 1.090% on VSS
(partition 0.113% and 0.071%, top 0.709% and 0.801%). Decap is 7.10% of the
top's rows with some in all 207 squares, and every top cell is within 85.4 um
of a whole spare group (357 of 357 whole).

Timing with the kit's later cell views
======================================

The flat timing with the kit's 0.1.4 cell views (``FLAT_LIB_DIR`` with the
kit's cell Liberty and the platform's SRAM views) on the layouts of R9::

    func      fast        2.091      0.000     -0.010     -0.360 |      2.091      0.066      2.358     -0.010
    shift     slow        4.595      0.000      0.014      0.000 |     16.754      0.118      4.595      0.014
    shift     fast        7.998      0.000     -0.035     -2.737 |     18.447     -0.035      7.998     -0.026  negative

Setup holds (+0.230 ns). Hold misses by 0.035 ns inside ``u_part2`` in shift
mode (the ring slice's capture request toggle into its synchronizer), by
0.026 ns at ``smp_data`` ports of ``u_part0`` in shift mode and by 0.010 ns at
the ports in func mode. These are partition paths, as in releases 1.1 and 1.2
(0.037, 0.023 and 0.010 ns there). The flow and the sign-off read the
platform's 0.1.3 views, where every path meets hold. The next layout of the
partition should repair its sampler inputs and ring synchronizers for hold
against the 0.1.4 views with a margin of 0.05 ns.

Hand-off
========

``make handoff`` gathered the views from the layouts and record runs of R9 in
the same clone. It wrote 89 files, 468.6 MB; release 1.2's 90 held the
change's exception file as well. The head of its manifest::

    # commit 964b55b8fada1efedc057043868d0a29d4ab3a9f
    # sign-off of etdc_top: PASS
    # sign-off of etdc_part: PASS
    # etdc_top netlist: 8796 scan flops, 3213 spare cells (2499 gates and flops: 0 used, 2499 remaining; 714 tie cells), 4 partition instances

Run X4: extra DRC rules on the top
==================================

``signoff run signoff/etdc_top-extra.toml --only drc`` ran in the working
build, whose top GDS has the same SHA-256 as R9's (``e08ceee2...``), beside the
runs of R9. It ended clean in 2,795 s, with the partition as a black box
judged by its own run. Its verdict line, and its third item, which reads
``ran 862 KLayout rules, density`` with a figure of 0 violations::

    PASS  drc          3 of 3 items passed, 2795 s

Not run or open
===============

- The sign-off's crossing check does not judge reset-domain crossings, so the
  MBIST fix rests on ``make reset-skew``. That bench makes one flop miss one
  edge. It does not model a metastable value or two late flops, and does not
  place a reset at the edge where a run finishes or around done.
- Flat hold with the 0.1.4 views misses by up to 0.035 ns, as above.
- Flat hold between registers in shift mode at the fast corner is +0.014 ns
  (+0.038 ns in release 1.2), inside the partition.
- The bench's count check rests on a stall start traced at 512 steps before
  the next frame start (``FILL_LATE`` of the model); a change of a cycle in
  the full flag's or the frame start's path moves it. The FIFO check stops
  about 25 cycles before the FIFO is empty.
- An intensity record that waits for room does not hold back merged words in
  the 16 cycles in which a closing frame's counts are added into it, so a
  stall that begins behind it fills the FIFO and is counted (specification,
  section 4.8).
- Mutants 3, 11, 16 and 29 survive, 26 of 30, at the bar.
