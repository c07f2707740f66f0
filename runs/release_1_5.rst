.. ============================================================================
.. release_1_5.rst    Release 1.5: one read across the resets
.. ============================================================================

#############
Release 1.5
#############

Release 1.5 mends one fault of release 1.4's MBIST controller (I1 of the
design review) and lays the top out again from its RTL. The partition is
release 1.1's, rebuilt from the same RTL and scripts, and its DEF is
byte-identical to release 1.4's.

Failing case
============

Release 1.4 cleared the run mark (``run_open_q``, on the TAP reset) on
``done_q && !start_q``, two flops that the core reset clears at once. After a
complete run, a second request starts its run at edge S with done still set.
A core reset that falls just before S can reach ``start_q`` before that edge
and ``done_q`` after it, so the mark sees done without start, clears, and the
reset ended flag is never set.

``make reset-skew`` gained a case for it. A first run ends with done, a
second request reaches the core, and the core reset falls 6.43 to 0.36 ns
before edge S - 1 or edge S. ``done_q`` or ``fail_q`` keeps its value across
that edge and is cleared 0.3 ns after it, which is exact because with
``start_q`` cleared each one's D equals its Q. The bench reads the register
after the resets are released. On release 1.4's controller::

    ERROR core reset at a start, late done_q, fall 0.36 ns before edge S: reset ended reads 0 after a core reset at the start of a run, busy 0 done 0 aborted 0 reset ended 0 start ignored 0
    ERROR core reset at a start, late done_q, fall 0.36 ns before edge S: the poll never ends, busy 0 done 0 aborted 0 reset ended 0 start ignored 0
    core reset at a start: 12 runs, 4 failed

The same cause stood in two more places of that controller. A search of the
flattened RTL for every register that reads two or more flops of a reset
that does not clear it (``make reset-reads``, below) lists them::

    FAIL     u_mbist_ctrl.run_open_q [trst] 1/1 bits read core, for example u_mbist_ctrl.done_in_q
    FAIL     u_mbist_ctrl.start_q [core] 1/1 bits read trst, for example u_mbist_ctrl.u_core_level.stage_q, u_mbist_ctrl.u_request.stage_q
    FAIL     u_mbist_ctrl.status_core [trst] 1/1 bits read core, for example u_mbist_ctrl.done_in_q
    RESET READS FAIL

The mark and ``reset_ended_q`` (bit 22 of ``status_core``) were set from the
acceptance, which reads ``run_q``, ``path_active_q``, ``done_in_q`` and the
FIFO controller's done. ``start_q`` read the request pulse, the difference of
two stages of the request synchronizer, with ``core_held``. After a first
request both stages hold 1, so a TAP reset with no request in flight that
clears one stage before an edge and the other after it makes a pulse. The
bench's new case "TAP reset with no request" shows it on release 1.4's
controller::

    ERROR TAP reset with no request, late u_request last stage, fall 0.36 ns before the edge: a run started with no request
    ERROR TAP reset with no request, late u_request last stage, fall 0.36 ns before the edge: the data path was held with no request
    ERROR TAP reset with no request, late u_request last stage, fall 0.36 ns before the edge: the first run's result is not kept, busy 0 done 0 aborted 1 reset ended 0 start ignored 0
    TAP reset with no request: 12 runs, 8 failed

A run started, held the data path in reset (discarding the frames in flight)
and was aborted, and the first run's done and fail bits were lost. By reasoning from
the RTL, a partial read of the acceptance by the mark gives an outcome that a
fall one edge earlier or later also gives; no bench case holds those flops.

Fix
===

The fix is in commit ``716b48a``. Every flop of the controller reads at most
one flop of the other reset (specification, section 6.5):

- The request pulse is registered on the TAP reset (``request_q``), and the
  core side reads only that flop. It keeps its own copy of the core reset's
  release (``core_free_q``), which leaves reset on the same edge as
  ``core_held``, in place of reading ``core_held``.
- The mark is set when ``request_q`` reaches the core outside a core reset,
  and cleared by one core-reset flop, ``close_q``, which is 1 in the cycle
  after done is set and after a request that the core turns away between
  runs.

``make reset-skew`` now passes 144 of 144 runs (release 1.4's controller fails
12 of 144 with ``-DNO_REQUEST_REG``). Besides the two cases above it gained
requests that the core turns away, during a run and between done and the
release, each followed by a core reset: the first must read reset ended and
the second must not. Three mutations of the fix were run once and each
failed the bench: ``close_q`` without the turned-away term (1 run), without
its run guard (1 run), and the mark cleared on ``done_q && !start_q`` again
(4 + 2 runs).

``make reset-reads`` is new in ``make test`` (about 8 s). It reads the
flattened RTL through Yosys (``read_slang``, ``proc``, ``flatten``), follows
bitwise cells and muxes bit by bit and other cells whole, and fails on any
finding that no waiver names and on any waiver that matches nothing. On this
controller its only findings are the partition's deskew registers, which
read the 5-bit split of the ring configuration. They are waived in
``lint/reset_reads.txt`` with the reason: a ring reset can reach the split's
bits on either side of one edge, so one window can be sampled with a split
that is neither the old one nor 0. That lies in the partition, which this
release does not change.

Edges before and after
======================

A bench of the top's RTL, not kept in the repository, measured both
controllers in zero-delay simulation: the start over 15 phases of ``tck``,
a ``trst_n`` fall after every core edge from S - 4 to S + 2,590, core
resets after every edge from S - 8 to S + 4 and S + 2,570 to S + 2,590,
requests around a core reset's fall and release, second requests from
S + 2,556 to S + 2,594, and requests turned away between done and the
release followed by a core reset (6,132 runs, all ended). Counted from S,
every edge is unchanged but one.

==========================================  ====================  ====================
Figure                                      Release 1.4           Release 1.5
==========================================  ====================  ====================
Run starts, core edges after Update-DR      4                     5
Request reaches the core                    S - 1                 S - 1
``trst_n`` falls, every row of the table    as stated             unchanged
Core resets that set reset ended            after S - 3 to        unchanged
                                            S + 2,577
Core resets that leave start ignored        up to S - 4           unchanged
First new request accepted at               S + 2,584             unchanged
Request turned away at A, core reset        after A - 2, A - 1    after A - 2, A - 1
falls that set reset ended                                        and A
==========================================  ====================  ====================

The interface specification, sections 6.4 and 6.5, states the new start and
the turned-away row.

Weak points that the sweep found
--------------------------------

Both controllers behave alike in these, and this release does not change
them:

- A core reset that falls after S + 2,578 and before the TAP can have read
  done clears done and leaves no flag. Busy stays set until the release edge
  (S + 2,581) and crosses to ``tck`` after it, so no capture of the data
  register could read busy 0 with done for falls up to S + 2,583, and only
  one or two ``tck`` edges could for falls up to S + 2,590. The poll then
  never ends. The same holds for a core reset 7 to 12 edges after a request
  that the core turns away.
- A run ended by a core reset leaves reset ended set. A second request that
  reaches the core while it is still held sets start ignored beside it, so
  the poll reads two flags at once.

Run W4: the first layout of the fixed top
=========================================

The top was synthesized from the fixed RTL and laid out with release 1.4's
flow in the working build. The partition's DEF was byte-identical to release
1.4's. The flow's own timing met (setup +0.712 ns, hold +0.079 ns at the
slow and fast corners), but the spare check of the layout failed::

    FAIL spares: 5 cells beyond 100 um of a whole group (see .../final_spares.rpt)
    cells checked 35290, used spares included, farthest to a whole group 105.9 um (limit 100 um)
      u_merge.g_record\[2\].ring_q\[9\]\[14\]$_DFF_P_ 105.9 um

A grid point of the spare groups that falls over a partition moves to the
nearest row, which for the first row of points is one of the three sampler
rows under each partition. Those rows are packed where the partition's
inputs enter, and legalization spread one group over 110 um there, from the
end of one strip into the next. Release 1.4's layout met the same check at
87.1 um with a different packing.

Fix and run W5
--------------

With ``spare_firm`` set, which only the top does, each group is placed side
by side on legal sites of the nearest row with room for it, fixed while the
cells around it are legalized, and released again (commit ``82455b6``). Two
tries of the script before it stopped or misplaced groups through faults of
the script itself (a loop variable reused, and a group that did not fit a
short row); neither layout was used. Run W5 laid the top out with the fix:

===================  ============  ============
Figure               W4            W5
===================  ============  ============
Setup, flow (ns)     +0.712        +0.601
Hold, flow (ns)      +0.079        +0.083
Spare groups         357           357
Farthest from one    105.9 um      74.3 um
Decap share          7.07 %        7.08 %
===================  ============  ============

The sign-off's slack and electrical checks alone on W5 passed: setup
+0.426 ns and hold +0.094 ns, 37 of 37 electrical items.

Run R12: a clean checkout that stopped at a planted fault
==========================================================

A clone of commit ``7123a71`` with an empty build folder rebuilt the layouts
of W5 byte for byte (the same SHA-256 for the partition's and the top's DEF
and the top's GDS) and ran ``make signoff SIGNOFF_FLAGS=--record``. The
partition passed (SIGNOFF PASS, 30 checks). The top failed one check::

    FAIL  faults       7 of 8 items passed, 131 s
            fail spare_groups_lost: the command exited with 2 and did not print 'cells beyond 100 um of a whole group'
    SIGNOFF FAIL etdc_top (not signed off): 31 passed; failed: faults; not applicable: frozen, record

The planted fault deletes the spare cells in a box of the top's sampler rows
and expects the spare check to report cells out of reach. With the groups
now fixed side by side, the box cut groups 12 and 15 in half, and the check
failed on the broken groups instead (``group 12 has no sg13g2_nand2_*``). The
box now holds groups 13 and 14 whole, and the check then reports 10 cells
beyond 100 um (commit ``3ad87f4``). The release bars of the top were also
started in this clone before its layout was complete, and their failures
(DRC, LVS, ``rebuilt``, the record and the same fault) belong to that start,
not to the layout; that run is not counted.

Run R13: sign-off from a clean checkout
=======================================

A clone of commit ``3ad87f4`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` and then the release bars at both levels, each in a
folder of its own, on the same layouts. The partition's release bars started
once its record run had ended, and the top's once its own had written the
record. The rebuilt top's GDS has the same SHA-256 as runs W5 and R12
(``92682eca...``), and the partition's DEF the same as release 1.4's.

================  ================================  ================================
Level             Record run                        Release bars
================  ================================  ================================
``etdc_part``     SIGNOFF PASS, 30 checks (R13-P)   SIGNOFF PASS, 31 checks
``etdc_top``      SIGNOFF PASS, 32 checks (R13-T)   SIGNOFF PASS, 33 checks
================  ================================  ================================

The top's figures against release 1.4 (run R11-T):

==============================  =============  =============
Figure                          R11-T (1.4)    R13-T (1.5)
==============================  =============  =============
Synthesized cells               25,444         25,791
Registers                       8,843          8,847
Setup slack, every mode         +0.313 ns      +0.426 ns
Hold slack, every mode          +0.116 ns      +0.094 ns
Excepted endpoints              8,094          8,110
Wire length                     3.156 m        3.017 m
Power, workload window          358.8 mW       358.6 mW
IR drop VDD / VSS               0.653 / 0.757  0.673 / 0.777 %
Mutants, all / control          27 / 20        26 / 20
Lines / branches covered        98.9 / 97.4 %  98.9 / 97.4 %
==============================  =============  =============

Lines of the top's record run::

    PASS  slack        90 of 90 items passed, 220 s
    PASS  crossings    14 of 14 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  faults       8 of 8 items passed, 127 s
    PASS  drc          3 of 3 items passed, 1470 s
    SIGNOFF PASS etdc_top: 32 passed; not applicable: frozen, record

The top's mutant survivors are 3, 11, 16 and 29, 26 of 30, at the bar. Mutant 29,
``entry1_valid_q[1]`` of ``u_part3`` stuck at 0, was set aside and redrawn in
release 1.4's draw and is a survivor here; it acts only on a pop with two
valid words and a third arriving, which a bank never makes (the record of
run M1). The other three are argued in the records of runs M1, M2 and
release 1.3.

Own checks
==========

``make own-checks`` passed 10 of 10 on the final layouts of R13: scan shift
through 4 partition chains and all 20, the four-state reset bench on the
final netlists, the bench's ``tap_mbist`` run on the final netlists, flat
timing, total IR, both floorplan checks, the mouth tracks and decap and
spares. The flat timing, with every net across a partition edge annotated in
full::

    mode      corner  setup WNS  setup TNS   hold WNS   hold TNS |  reg setup   reg hold port setup  port hold
    func      slow        0.426      0.000      0.185      0.000 |      0.426      0.324      0.540      0.185
    shift     fast        8.245      0.000      0.074      0.000 |     18.504      0.074      8.245      0.075

Total IR at 1.25 times the workload's power: 0.983 % VDD and 1.061 % VSS.
``make cell-counts``: 158,813 placed cells, fill aside, of which 118,174 are
logic, buffers and trees. ``make handoff`` built 89 files, 470.6 MB, in the
same clone.

Not run or not checked
======================

- The reset-skew bench makes one flop miss or take one edge and models no
  metastable value. The edge sweep ran on the RTL with zero delays and is
  not kept in the repository.
- ``make reset-reads`` follows bitwise cells and muxes bit by bit and takes
  every other cell whole, so it can report more than exists but misses no
  register whose cone reaches two flops.
- The flat timing with the kit's 0.1.4 cell views was not repeated on 1.5;
  the partition, whose input paths it concerns, is unchanged.
- The kit's extra DRC rules on the top's GDS of 1.5 were first run in the
  working build on the same GDS, beside other runs, and were stopped when
  the machine ran out of memory, after 6,676 s::

      ERROR drc          2 of 3 items passed, 6676 s
              error run: klayout exited with -9: Warning: ... further warnings of this kind are not shown; see .../drc/extra0.log

  Run again alone in R13's clone (run X6), they passed with the partition
  as a black box judged by its own run::

      PASS  drc          3 of 3 items passed, 2254 s
