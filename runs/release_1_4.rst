.. ============================================================================
.. release_1_4.rst    Release 1.4: the MBIST start taken by one register
.. ============================================================================

#############
Release 1.4
#############

Release 1.4 mends one fault of release 1.3's MBIST controller (H1 of the
design review) and lays the top out again from its RTL. The partition is
release 1.1's, rebuilt from the same RTL and scripts, and its instances,
masters and places equal the committed digest of release 1.1. The scripts and
patch of release 1.2's metal-only change stay in the tree outside the build
and CI and run at commit ``a362c56``.

Failing case
============

The flops of a run (``run_q``, ``done_q``, ``aborted_q``, ``fail_q``) took the
request and the synchronized core-reset level straight from flops that the
TAP reset clears at once (``u_request``'s destination and ``u_core_level``).
A ``trst_n`` fall just before the edge at which a second request reaches the
core could reach those four flops on either side of that edge.

``make reset-skew`` gained a case for it. A first run ends with done and fail
bits of its own, a second request reaches the core, and ``trst_n`` falls 6.43
to 0.36 ns before that edge or 0.05 and 0.36 ns after it. Each of
``done_q``, ``run_q``, ``aborted_q``, ``fail_q`` and, after the fix,
``start_q`` is held in turn across the edge, which is exact because each
flop's D without the request equals its Q. The poll must then end in one
outcome of the interface specification's table: no run, with done and the
first run's fail bits, or aborted with done 0. On release 1.3's controller
4 of 100 runs fail::

    ERROR TAP reset at a request, early done_q, fall 0.05 ns after the edge: neither no run (done, aborted 0) nor an aborted run (aborted, done 0), busy 0 done 1 aborted 1 reset ended 0 start ignored 0
    ERROR TAP reset at a request, early run_q, fall 0.05 ns after the edge: neither no run (done, aborted 0) nor an aborted run (aborted, done 0), busy 0 done 0 aborted 0 reset ended 0 start ignored 0
    TAP reset at a request: 30 runs, 4 failed
    RESET SKEW FAIL

With ``done_q`` early the run started beside the first run's done and was
aborted, so done and aborted were both set. With ``run_q`` early, done and the
fail bits were cleared, no run started and no flag ended the poll. A late
``aborted_q`` or ``fail_q`` only changes bits that the outcome does not use.

Fix
===

The fix is in commit ``ec3d857``. One register on the core reset
(``start_q``) takes the request and the core reset's level, and the run's
flops take the start from it one edge later, so a fall can only drop the
request or abort the run. The marks on the TAP reset (``run_open_q``,
``reset_ended_q``) are set at the edge that accepts the request, so a core
reset that clears ``start_q`` before the run begins still reads as reset
ended, and the previous run's done no longer clears the mark at the start
edge. The same search found no other flop on the core reset that reads a flop
of the TAP reset.

After the fix ``make reset-skew`` passes 106 of 106 runs. It also gained a
core reset during a run that follows a complete run, which fails when the
mark is cleared by the previous run's done at the start edge, and falls of the
core reset just after a request's edge. The bench's 12 runs pass with the
start edge moved from 3 to 4 core edges after Update-DR; with 3, ``tap_mbist``
fails on events that the moved release edge no longer keeps.

Edges before and after
======================

A bench of the top's RTL, not kept in the repository, measured the edges of
a run on both controllers. It swept a ``trst_n`` fall after every core edge
from S - 4 to S + 2,590 (2,595 runs each), core resets around the start and
the end of a run, requests around a core reset, and a second request near the
end of a run. S is the edge at which the run starts. Counted from S every edge
of the run is unchanged. The request now reaches the core one edge before S,
and the run starts at the fourth core edge after Update-DR (third before).

========================================  ========================  ========================
Figure                                    Release 1.3               Release 1.4
========================================  ========================  ========================
Request reaches the core                  S                         S - 1
Run starts, core edges after Update-DR    3                         4
Last ``trst_n`` fall that drops it        after S - 1               after S - 2
``trst_n`` fall after S - 1               request dropped           aborted, release S + 8
``trst_n`` falls after S and later        as in the table           as in the table
Core resets that set reset ended          after S - 2 to S + 2,577  after S - 3 to S + 2,577
First new request accepted at             S + 2,584, run at once    S + 2,584, run at S + 2,585
========================================  ========================  ========================

No run on either controller in the zero-delay sweep left a flag outside the
table, because the bench's resets reach every flop at once. The interface
specification, sections 6.4 and 6.5, and the specification, section 6.5,
state the new edges.

Run W2: the first layout of the fixed top
=========================================

The top was synthesized from the fixed RTL (25,450 cells, 8,843 registers)
and laid out with release 1.3's flow in the working build. The new register
is on scan chain 3 of the top, which grew to 2,200 flops. The flow's own
timing on its extraction:

===================  ============  ============
Figure               Setup (ns)    Hold (ns)
===================  ============  ============
core_clk             +0.610        +0.038
ring_clk             +3.762        +0.171
tck                  +4.578        +0.125
===================  ============  ============

A clone of ``2eedc9d`` with an empty build folder (run R10) rebuilt the same
layout, byte for byte, and signed off the partition (record run PASS, 30
checks; release bars PASS, 31 checks). The top failed twice. The decap check
of the layout found 3 squares of rows without decap, and the sign-off's
slack check missed recovery at the slow corner::

    FAIL decap: 3 squares of rows without decap
    FAIL  slack        88 of 90 items passed, 259 s
        fail recovery/func/slow_1p08V_125C: -0.077172 ns (at least 0), u_core_reset.stage_q[1]$_DFF_PN0_/Q to u_trailer.used_q[0][7]$_DFFE_PP0P_/RESET_B; 5 of 1770 endpoints miss, by 0.3312 ns in all

The top's record run was stopped in its DRC check, once the layout was known
to change. Every other check that it had reached passed.

Causes
------

The flow read +1.388 ns on the same recovery path. The data-path reset
reaches about 3,500 flops through its own buffer tree, whose branches cross
the die: one net was 3.9 mm of wire with 9 pins. The sign-off extracts that
net at 6,152 ohm and the flow at 2,165 ohm, with similar capacitance, because
the sign-off's extraction rules give the lower metals about three times the
resistance of the flow's. Two such branches took 1.08 and 1.05 ns in the
sign-off's timing and 0.60 and 0.54 ns in the flow's. Release 1.3's layout
met the same path with a different placement.

The decap step counts its 100 um squares from the core's corner and keeps
decap only where placement left a gap, while the check counts squares from
the die's corner. Three die squares, at the north end of the west column and
in its south-east corner, lay in rows that placement had packed full.

Fixes
-----

Both are in commit ``9ee37f5`` and act at the top only. Every load of a
reset or scan-enable tree farther than 400 um from its driver gets its own
string of repeaters, evenly spaced on the line between them (the four trees
took 36, 52, 16 and 58). A die square of rows without decap after the decap
step gets one decap fixed at its middle, and the cells around it are
legalized (3 squares). The partition sets neither, and its rebuilt DEF is
byte-identical to R10's.

Run W3: the top with the repeaters
==================================

The top was laid out again from the same netlist in the working build. The
flow's own timing:

===================  ============  ============
Figure               Setup (ns)    Hold (ns)
===================  ============  ============
core_clk             +0.623        +0.060
ring_clk             +3.404        +0.171
tck                  +4.585        +0.123
===================  ============  ============

The sign-off's slack check alone on this layout passed 90 of 90 items, setup
+0.313 ns and hold +0.116 ns. The worst path is still the data-path reset's
recovery, now with 12 repeaters between the same 7 tree buffers, and
0.39 ns better. Decap fills 7.05% of the rows, with some in all 207
squares. The router left no marker and no antenna violation.

Run R11: sign-off from a clean checkout
=======================================

A clone of commit ``9ee37f5`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` and the release bars at both levels, each in a
folder of its own, on the same layouts. The release bars of each level ran
beside the top's record run. The rebuilt top's GDS has the same SHA-256 as
run W3's (``ec81d3ed...``), and the partition's DEF the same as R10's.

================  ================================  ================================
Level             Record run                        Release bars
================  ================================  ================================
``etdc_part``     SIGNOFF PASS, 30 checks (R11-P)   SIGNOFF PASS, 31 checks
``etdc_top``      SIGNOFF PASS, 32 checks (R11-T)   SIGNOFF PASS, 33 checks
================  ================================  ================================

The top's figures against release 1.3 (run R9-T):

==============================  =============  =============
Figure                          R9-T (1.3)     R11-T (1.4)
==============================  =============  =============
Synthesized cells               25,890         25,444
Setup slack, every mode         +0.375 ns      +0.313 ns
Hold slack, every mode          +0.086 ns      +0.116 ns
Excepted endpoints              8,096          8,094
Power, workload window          358.6 mW       358.8 mW
IR drop VDD / VSS               0.709 / 0.801  0.653 / 0.757 %
Mutants, all / control          26 / 20        27 / 20
Lines / branches covered        98.9 / 97.4 %  98.9 / 97.4 %
==============================  =============  =============

Lines of the top's record run::

    PASS  slack        90 of 90 items passed, 199 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  crossings    14 of 14 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1698 s
    SIGNOFF PASS etdc_top: 32 passed; not applicable: frozen, record

The mutants' survivors are 3, 11 and 16, as in release 1.3. Mutant 29, the
queue's ``entry1_valid_q`` case of the frame-wrap runs, was set aside by the
sign-off's rule this time and redrawn, and its replacement was caught.

Own checks
==========

``make own-checks`` passed 10 of 10 on the final layouts of R11: scan shift
through 4 partition chains and all 20, the four-state reset bench on the
final netlists, the bench's ``tap_mbist`` run on the final netlists, flat
timing, total IR, both floorplan checks, the mouth tracks and decap and
spares. The flat timing, with every net across a partition edge annotated in
full::

    mode      corner  setup WNS  setup TNS   hold WNS   hold TNS |  reg setup   reg hold port setup  port hold
    func      slow        0.313      0.000      0.173      0.000 |      0.313      0.344      1.064      0.173
    func      fast        2.125      0.000      0.064      0.000 |      2.125      0.099      2.414      0.064
    shift     slow        4.846      0.000      0.148      0.000 |     16.803      0.339      4.846      0.148
    shift     fast        8.051      0.000      0.054      0.000 |     18.476      0.099      8.051      0.054

Total IR at 1.25 times the workload's power: 0.957% on VDD and 1.035% on VSS
(partition 0.113% and 0.071%, top 0.653% and 0.757%). Decap is 7.05% of the
top's rows with some in all 207 squares, and every top cell is within 87.1 um
of a whole spare group (357 of 357 whole).

Timing with the kit's later cell views
======================================

The flat timing with the kit's 0.1.4 cell views (``FLAT_LIB_DIR`` with the
kit's cell Liberty and the platform's SRAM views) on the layouts of R11::

    func      fast        2.090      0.000      0.003      0.000 |      2.090      0.070      2.327      0.003
    shift     slow        4.754      0.000      0.054      0.000 |     16.710      0.268      4.754      0.054
    shift     fast        7.989      0.000     -0.004     -0.028 |     18.407      0.051      7.989     -0.004

Setup holds (+0.221 ns) and so does hold between registers (+0.051 ns). Hold
misses by 0.004 ns in shift mode from the top's ``scan_in[8]`` port into the
first flop of a chain in ``u_part1`` (``u_bank0.din_q[0]``), a partition
input path. The check judges paths between registers, so it passed.

Hand-off
========

``make handoff`` gathered the views from the layouts and record runs of R11
in the same clone. It wrote 89 files, 475.4 MB. Its manifest names commit
``9ee37f5`` and notes the working tree as changed in ``runs/signoff.csv``,
which the record runs write. ``make cell-counts`` counted 158,181 placed
cells, fill aside.

Run X5: extra DRC rules on the top
==================================

``signoff run signoff/etdc_top-extra.toml --only drc`` ran in R11's clone on
the same GDS, beside its hand-off. It ended clean in 2,378 s, with the
partition as a black box judged by its own run. Its verdict line, and its
third item, which reads ``ran 862 KLayout rules, density`` with 0
violations::

    PASS  drc          3 of 3 items passed, 2378 s

Tests
=====

``make test`` in a fresh clone of ``bb742e9`` passed 11 of its 12 steps.
``model-test`` failed there because the machine's Python had no pytest, which
``.ci/run`` installs first. With pytest installed the model's 44 tests passed.

Not run or open
===============

- The sign-off's crossing check does not judge reset-domain crossings, so the
  MBIST fixes rest on ``make reset-skew``. That bench makes one flop miss one
  edge. It does not model a metastable value or two late flops.
- The edge sweep ran on the RTL with zero delays and is not kept in the
  repository. The bench's ``tap_mbist`` run schedules its traffic by the
  run's start, march, done and release edges and the abort's release edge,
  and fails when they move (it failed with the start edge left at 3). The
  rows of the ``trst_n`` table between those edges are not tested.
- The ring's snapshot registers take the MBIST-starts-ignored count, which
  the TAP reset clears at once, so a capture whose snapshot edge meets a
  ``trst_n`` fall can read some of its bits cleared and others not. The
  status counts of both levels and a core reset behave the same way. Nothing
  of the run or the MBIST flags reads the snapshot, and no test covers it.
- The flow's own extraction gives the lower metals about a third of the
  sign-off's resistance. The repeaters mend the reset trees; other long nets
  are still timed optimistically by the flow, and only the sign-off's figures
  are used.
- Flat hold with the 0.1.4 views misses by 0.004 ns, as above.
- The partition's own constraints and the items of release 1.3's list that
  this release does not touch stay open as listed there.
