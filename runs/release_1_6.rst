.. ============================================================================
.. release_1_6.rst    Release 1.6: a poll that ends after a core reset
.. ============================================================================

#############
Release 1.6
#############

Release 1.6 mends one fault of release 1.5's MBIST controller (J1 of the
design review) and lays the top out again from its RTL. The partition is
release 1.1's, rebuilt from the same RTL and scripts.

Failing case
============

The run mark (``run_open_q``, on the TAP reset) was cleared by ``close_q``,
which was 1 in the cycle after done was set (``finished_q && !start_run``)
and in the cycle after a request that the core turned away between runs.
Done, busy and the fail bits are on the core reset and reach ``tck`` through
synchronizers of their own, so the host needs two ``tck`` cycles and its
next capture to see them. A core reset in that gap cleared the result and
found the mark closed, and the poll read busy 0 with no flag. Release 1.5's
README listed it as open, from the edge sweep of its record.

The testbench's ``tap_mbist`` run gained 27 memory test runs in which the
host polls the data register back to back, as the interface specification,
section 6.4, step 5, says (commit ``67ad27f``, run M4):

- 15 runs with a core reset falling in each cycle that ends at S + 2,579 to
  S + 2,593, after done is set at S + 2,577;
- 12 runs in which, after a complete run, a second request reaches the core
  at A = S + 2,582, before the controllers have dropped their done flags, so
  that it is turned away, and a core reset falls in each cycle that ends at
  A + 2 to A + 13.

The core reset lasts 40 cycles. The poll must end within six polls after the
reset is released, with the run's done and fail bits or with reset ended
alone. To place the second request's Update-DR in the chosen core cycle, the
testbench stretches one low phase of ``tck``, and it checks the edge at which
the request reaches the core and the edge of the fall. After the second
request the host waits one ``tck`` in Run-Test/Idle, so that its first
capture reads the status as it stood about 13 core edges after A.

The testbench with release 1.5's controller (``3ad87f4``) in place of the
current one, in the simulator and in a Verilator build made as the sign-off builds
its bench, failed ``tap_mbist`` in all 27 runs and passed the other eleven::

    ERROR [tap_mbist] ... the poll did not end: status 000000 6 polls after a core reset in the cycle that ends at S + 2579
    ...
    ERROR [tap_mbist] ... the poll did not end: status 000000 6 polls after a core reset in the cycle that ends at S + 2593
    ERROR [tap_mbist] ... the poll did not end: status 000000 6 polls after a core reset in the cycle that ends at A + 2
    ...
    ERROR [tap_mbist] ... the poll did not end: status 000000 6 polls after a core reset in the cycle that ends at A + 13
    BENCH FAIL: 27 error(s) in tap_mbist

Without the ``tck`` in Run-Test/Idle, the first capture after the second
request came about five core edges earlier and read done for falls at
A + 9 to A + 13, so those runs passed on release 1.5's controller too; the
wait was added for that reason.

The same cause stood in two more places, found by reasoning from the RTL and
shown by new cases of ``make reset-skew``: a TAP reset clears the mark, so a
core reset after an aborted run, or after a TAP reset that follows a
complete run, cleared aborted or done and set no flag either.

Fix
===

The fix is in commit ``d88a910``:

- The mark closes only at a core reset, which turns it into reset ended,
  and at a TAP reset. ``close_q`` is gone.
- One new register on the core reset, ``held_q``, is 1 while the core holds
  a run, done or aborted. The mark reads it, as its only flop of the core
  reset, and opens again from it after a TAP reset.
- A request that reaches the core while the core reset is seen clears reset
  ended, so start ignored alone tells how that request ended. Without this,
  a request ignored in a core reset that had cleared a result would read
  start ignored and reset ended together, which the mend would have made
  common.

Every flop of the controller still reads at most one flop of the other
reset (specification, section 6.5): ``make reset-reads`` finds the same 96
findings as before, all the waived deskew registers of the partition.

``make reset-skew`` now has 505 runs. The new cases: core resets 0, 1, 2, 3,
8, 16 and 100 edges after done is set, after an abort (1, 2, 3, 8 and 40
edges after the TAP reset leaves the core domain) and after a TAP reset that
follows a complete run (1, 2 and 8 edges), each with no flop late and with
``run_open_q``, ``reset_ended_q``, ``done_q``, ``u_core_level`` and
``held_q`` late, at four leads; and a request ignored in a core reset that
ended a run. The case of a request turned away after done now requires reset
ended after the core reset. On the current controller 505 of 505 pass; on
release 1.5's (``-DNO_HELD_REG``) 282 fail, and on release 1.4's 298 of 445.

``make reset-diff``, new in ``make test``, runs the controller beside a copy
of release 1.5's (``tb/reset_skew/etdc_mbist_ctrl_1_5.sv``, written by ``make
reset-diff-copy``), with the reset-skew bench's stand-ins, on 6,000 random
requests, waits, core resets and TAP resets at phases drawn to 0.01 ns.
Every output but reset ended must agree at every edge. With seed 1: 1,815
requests, 842 runs started, 1,064 core resets and 501 TAP resets; no output
differed but reset ended, which differed in 265 spells where the current
controller replaced a cleared result and in 35 where an ignored request
cleared it; 624 polls of a request made since the last TAP reset were read
after a quiet spell, all ended, and 67 of them would not have ended on
release 1.5's controller. Seen to fail once each: with release 1.5's
controller in the current one's place (67 polls that never end), and with
the FIFO controller's start moved one edge early (core outputs differ).

Edges before and after
======================

==========================================  ====================  ======================
Figure                                      Release 1.5           Release 1.6
==========================================  ====================  ======================
Run starts, core edges after Update-DR      5                     unchanged
Request reaches the core                    S - 1                 unchanged
``trst_n`` falls, every row of the table    as stated             unchanged
Core resets that set reset ended            after S - 3 to        after S - 3, until the
                                            S + 2,577             next request or a TAP
                                                                  reset
Core resets after a turned-away request     after A - 2, A - 1    any, until the next
that set reset ended                        and A                 request
Core resets after an abort, or after a      none                  from the third core
TAP reset while a result is held, that                            edge after ``trst_n``
set reset ended                                                   rises
Request ignored in a core reset             start ignored, reset  start ignored alone
                                            ended kept            
First new request accepted at               S + 2,584             unchanged
==========================================  ====================  ======================

The run's other edges rest on flops that the fix does not touch, and the
differential bench found no other output that moved. The interface
specification, sections 6.3 to 6.5, 7 and 8, states the new borders.

What stays open
---------------

- A core reset that falls while ``trst_n`` is low, or before the third core
  edge after it rises, clears an aborted or finished run with the TAP reset
  and leaves no flag: the mark can't be set while the TAP reset holds it.
  This needs both resets at once.
- Reset ended now also reads 1 after any core reset that follows a
  complete run, until the next request: a host that reads the register
  long after a run finds reset ended, not done.

Run R15: sign-off from a clean checkout
=======================================

A clone of commit ``d88a910`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (record runs R15-P and R15-T and the own checks).
Before the release bars the clone was brought to commit ``d415e19``, which
adds documents, the differential bench and its make targets and changes no
RTL, testbench run, constraint or layout script; the release bars of both
levels then ran in folders of their own on the same layouts, the partition's
after its record run had ended and the top's after its own. ``make handoff``
and ``make cell-counts`` ran in the same clone. The partition passed the
``rebuilt`` comparison with release 1.1's digest.

================  ================================  ================================
Level             Record run                        Release bars
================  ================================  ================================
``etdc_part``     SIGNOFF PASS, 30 checks (R15-P)   SIGNOFF PASS, 31 checks
``etdc_top``      SIGNOFF PASS, 32 checks (R15-T)   SIGNOFF PASS, 33 checks
================  ================================  ================================

The top's figures against release 1.5 (run R13-T):

==============================  =============  =============
Figure                          R13-T (1.5)    R15-T (1.6)
==============================  =============  =============
Synthesized cells               25,791         25,709
Setup slack, every mode         +0.426 ns      +0.252 ns
Hold slack, every mode          +0.094 ns      +0.081 ns
Excepted endpoints              8,110          8,110
Wire length                     3.017 m        3.131 m
Power, workload window          358.6 mW       358.8 mW
IR drop VDD / VSS               0.673 / 0.777  0.648 / 0.776 %
Mutants, all / control          26 / 20        26 / 20
Lines / branches covered        98.9 / 97.4 %  98.9 / 97.4 %
Decap share                     7.08 %         7.09 %
Farthest from a spare group     74.3 um        74.5 um
==============================  =============  =============

The worst setup path of the top is ``u_out_fifo.free_q[7]`` to
``u_out_fifo.held_data_q[1]`` in functional mode at the slow corner. The
mutant survivors of the top are again 3, 11, 16 and 29 (26 of 30, at the
bar), and 20 of 20 in control logic; the partition's are 29 of 30 and 18 of
20, as before. The bench's ``tap_mbist`` run now takes 168,298 cycles
(48,246 before the new cases); in the Verilator build of the bench the twelve
runs took about 20 s together on a loaded machine.

Lines of the top's record run::

    PASS  bench        17 of 17 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  slack        90 of 90 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  lvs          11 of 11 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1991 s
    PASS  faults       8 of 8 items passed, 138 s
    SIGNOFF PASS etdc_top: 32 passed; not applicable: frozen, record

Own checks
----------

``make own-checks`` passed 10 of 10 on the final layouts of R15: scan shift
through 4 partition chains and all 20, the four-state reset bench on the
final netlists, the bench's ``tap_mbist`` run on the final netlists (168,298
cycles, BENCH PASS, with the 27 new cases), flat timing, total IR, both
floorplan checks, the mouth tracks (52.7 %) and decap and spares. The flat
timing, with every net across a partition edge annotated in full::

    mode      corner  setup WNS  setup TNS   hold WNS   hold TNS |  reg setup   reg hold port setup  port hold
    func      slow        0.252      0.000      0.192      0.000 |      0.252      0.261      0.361      0.192
    func      fast        2.133      0.000      0.081      0.000 |      2.133      0.081      2.391      0.088
    shift     slow        5.562      0.000      0.166      0.000 |     16.769      0.261      5.562      0.166
    shift     fast        8.324      0.000      0.049      0.000 |     18.465      0.049      8.324      0.076

Total IR at 1.25 times the workload's power: 0.950 % VDD and 1.059 % VSS.
``make cell-counts``: 158,830 placed cells, fill aside, of which 118,201 are
logic, buffers and trees. ``make handoff`` built 89 files, 473.3 MB.

``make test`` passed 13 of 13 in a clone of ``d88a910`` with an empty build
folder, before ``make reset-diff`` was added, and 14 of 14 in a clone of
``d415e19`` with an empty build folder (about 11 minutes).

Run X7: the kit's extra DRC rules on the top
---------------------------------------------

Alone in R15's clone, after the release bars and the hand-off, on the top's
GDS of 1.6, with the partition as a black box judged by its own run::

    PASS  drc          3 of 3 items passed, 2455 s

Not run or not checked
======================

- The reset-skew bench makes one flop miss or take one edge and models no
  metastable value; the differential bench runs with zero delays.
- The flat timing with the kit's 0.1.4 cell views was not repeated on 1.6;
  the partition, whose input paths it concerns, is unchanged.
