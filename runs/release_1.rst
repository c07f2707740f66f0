.. ============================================================================
.. release_1.rst    Release 1.0: record and release runs of both levels
.. ============================================================================

#############
Release 1.0
#############

Release 1.0 is run from a clean clone with an empty build folder: ``make
signoff SIGNOFF_FLAGS=--record`` (both levels rebuilt to filled GDS, the record
runs of both levels and the own checks), then the release bars at both levels
(``make release``), ``make handoff`` and the top's DRC with the kit's extra
rules. The sign-off takes ``--record`` and ``--release`` only in runs of their
own. The attempts so far are recorded below.

Run R1
======

The first clean clone (commit ``1ea9363``) stopped in the partition's GDS:
the metal fill left Metal2 at 34.99% against the kit's 35% (M2.j), on the
partition of the frame-count change. The fill now keeps 0.45 um from other
metal and between its pieces, where it kept 0.5 um (the kit allows 0.42).
The same partition then read 36.18% on Metal2 and 38.65% on Metal3.

Run R2
======

The second clone (commit ``d189c61``) asked for ``--record --release`` in one
run, which the sign-off refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The partition's
record run, started by hand, then failed one check:

::

   FAIL  electrical   33 of 37 items passed, 370 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queue.bank_din[150]$_DFF_P_/Q 309.7 fF (at most 300)

The sign-off reads the slow corner at 1.12 times the nominal extraction, and
the flow's repairs before routing had seen the net within its limit. The
partition's detailed-route stage now repairs the limits once more on the
extracted wires, with a 20% margin (9 buffers and 2 resized cells), and the
electrical check then passed all 37 items on that layout. The other 16 checks
of R2's partition run that had finished passed.

Run R3
======

The third clone (commit ``871c5a3``) ran the partition's record run, which
ended in SIGNOFF PASS with 30 checks, and its release run, which ended in
SIGNOFF PASS with 31 (``record 21 of 21 items passed``). Both were repeated at
commit ``92fe6c4``, which changed the top alone, with the same verdicts. The
partition's figures in ``runs/signoff.csv`` come from that record run:

======================  ==========
Figure                  R3-P
======================  ==========
setup slack (slow)      +0.524 ns
hold slack (fast)       +0.099 ns
drop, VDD and VSS       0.113%, 0.072% (at most 0.6%)
power, workload window  67.5 mW
die                     878.40 x 1,391.04 um, 1,221,890 um2
mutants                 29 of 30, 17 of 20 in control logic
lines, branches         98.9%, 97.8%
DRC                     862 rules, main and extra, no marker
======================  ==========

The top's record run failed one check on the first layout of this clone:

::

   FAIL  slack        89 of 90 items passed, 471 s
           fail hold/shift/fast_1p32V_m40C: -0.057028 ns (at least 0), u_ring.u_capture_ack.toggle_q$_DFFE_PP0P_/Q to u_ring.u_capture_ack.stage_q[0]$_DFF_PP0_/D

In shift mode ``tck`` clocks both ends of the ring's capture handshake. The
partition already had a delay cell ahead of each synchronizer's first stage
for the same case; the top now has them too (26 cells, commit ``92fe6c4``).
On the next layout the top's record run passed slack (90 of 90), but failed
the drop:

::

   FAIL  ir           1 of 2 items passed, 1839 s
           fail drop/VSS: 1.0262 % (at most 1), 12.3 mV at u_merge.g_record[0].ring_q[10][38]$_DFF_P_ (49.863, 207.597)

The worst cells lay at the south end of the west column, whose current comes
from the north edge down its own straps alone, 441 um from the nearest tap.
The sign-off's IR scripts of that run, with other tap positions, read:

=============================================  ========  ========
Taps                                           VSS       VDD
=============================================  ========  ========
middle of five equal fifths (R3)               1.03%     0.93%
first tap beside the column, others as before  0.81%     0.74%
first beside the column, last in the middle    0.76%     0.64%
of the last fifth, the others evenly between
=============================================  ========  ========

The taps now follow the last rule (commit ``dce1cc6``). The top's record and
release runs on that layout were in progress when this record was written.

Run R4
======

With the new taps the top was laid out again in the same clone, from the
grid stage on; its placement and routing came out as before, and only the
tap pins moved. The committed pin, outline and scan chain tables equal the
ones built from it. A record run of the checks that give the recorded
figures (``--record --only``, lock to exceptions) passed all 12 of them and
wrote the top's rows of ``runs/signoff.csv``:

======================  ==========
Figure                  R4-T
======================  ==========
setup slack (slow)      +0.126 ns, +0.352 ns between registers
hold slack (fast)       +0.043 ns (shift)
drop, VDD and VSS       0.644%, 0.763% (at most 1.0%)
power, workload window  358.0 mW with the partitions
die                     4,461.12 x 1,784.16 um, 7,959,352 um2
======================  ==========

The own checks on the same layouts passed but for flat timing:

::

   PASS scan-part, scan-top, xprop-netlist, bench-netlist, check-floorplan,
        check-floorplan-top, mouth-tracks (52.7% at most, both layers)
   IR TOTAL PASS: every rail within 2 %   (0.946 % VDD, 1.042 % VSS at 1.25 times)
   FLAT TIMING FAIL: 0 failed sessions or missing results, 4 with negative slack

Flat timing misses between registers by -0.073 ns of setup in func mode at
the slow corner (``smp_data[901]`` into ``u_part3/u_front.smp_q[133]``) and by
-0.103 ns of hold in shift mode at the fast corner (``u_part3``'s ring
snapshot into its shift register, about a hundred endpoints). The hold path
lies inside the partition and passes the partition's own run, so the cause is
in how the top's clocks reach the partition; it was not traced further. The
row ``flat_timing`` of ``signoff/pending`` holds it. The first ir-total run
in ``make own-checks`` found no top report, since the record run was still
going; run again after it, it passed with the figures above.

Hand-off
========

``make handoff`` in the same clone, after the record runs and the own checks,
built every view:

::

   PASS density windows
   PASS handoff: 89 files, 468.5 MB in build/handoff, see build/handoff/MANIFEST.txt

The manifest names commit ``dce1cc6`` with ``runs/signoff.csv`` changed by
the record runs, and each level's sign-off state as the record runs left it
(the partition PASS, the top PARTIAL, since its record run ran only the
recorded checks). The top's netlist holds 8,704 scan flops, 3,213 spare
cells and the four partition instances, and its abstract 1,150 pins with the
keep-out obstructed on Metal1 to TopMetal2. The views take 311 MB for the
top, 134 MB for the partition, 3.0 MB of reports and 80 kB of pin tables.

Top release run
===============

The top's release run (``--release``, folder ``build/signoff-release``) was
started beside the record run and ended in SIGNOFF PASS:

::

   PASS  drc          3 of 3 items passed, 4744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 305 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS etdc_top: 33 passed; not applicable: frozen

Its mutants check caught 27 of 30 and 20 of 20 in control logic (survivors
3, 12 and 28), and rebuilt compared the four committed pin tables, 4 of 4.

Top DRC with the extra rules
============================

``signoff run signoff/etdc_top-extra.toml --only drc`` was started at 23:13 on
a copy of the top's layout of commit ``92fe6c4``, before the tap move (the
same cells and wires, with the tap pins at the old straps), and had run for
almost two hours without ending when this record was last written. Its
outcome is not known.
