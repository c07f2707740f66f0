.. ============================================================================
.. signoff_4.rst    Top grid, port buffers and the reset-ended flag
.. ============================================================================

###################################################
Run SO2  Top grid and port buffers, first layouts
###################################################

Run SO2 took both levels from a clean build folder to filled GDS again, with
the top's new floorplan and grid (commit ``71660c6``), and ran the sign-off
command whole on each. The partition's layout was unchanged from SO1 apart
from the rebuild. The top's RTL held the first version of the reset-ended
flag, which was replaced before the top was laid out again (run SO3), so the
top's ``rtl`` check of SO2-A compared a stale netlist and is not counted.

Top grid
========

In SO1 each tap fed one 4.2 um TopMetal2 strap, and only two 4.28 um
TopMetal1 buses in the link band joined the straps, so the top dropped 3.53%
on VDD and 3.66% on VSS against 1.0%. The grid now has:

* a band of 60.48 um without rows along the north edge, with two TopMetal1
  buses of 24.74 um that every strap crosses;
* TopMetal2 straps of 12 um over the partitions' 4.2 um pins, the pair's
  power strap starting inside its pin so that the two stand 5 um apart;
* the FIFOs moved down by the band.

A first try put TopMetal1 straps across the rows of the north strip. The grid
generator then stopped (PDN-0179, unrepairable channels), since a rail under a
strap of the other net has no via stack up to TopMetal2. A second try with
2 um straps over rails of their own net stopped the same way. TopMetal1 is
therefore kept off the rows.

A new check in the grid stage looks for any power shape that touches a ground
shape on Metal2 to TopMetal2, since via stacks cross layers that hold straps
of the other net. It reported 0 on the new grid, and 2 places after a ground
piece was laid across the power bus in a scratch session.

Port buffers
============

The sampler ports faced the partitions across a margin without rows, so the
top had no port buffers (1,080 misses in SO1). The partitions now stand on a
band of 15.12 um with three rows under each partition, and the flow buffers
every port. The row against the partition's edge is left out: with it, the
grid generator could not join that row's ground rails to the straps (PDN-0178
on four channels, then PDN-0179).

Results
=======

============ ========= =====================================================
Check        SO2-A     Note
============ ========= =====================================================
ir           pass      VDD 0.623 %, VSS 0.803 % against 1.0 %, worst at the
                       sampler buffers by the south edge (input9508, 155.5,
                       11.6 um); 356 mW on the workload window
electrical   pass      every port buffered
lvs          pass      no short; SO1-T's short, on the old fill, is not seen
drc          pass      main rules, 590 KLayout rules and density, about
                       19 minutes
goals        pass      2.000 events a cycle against 1.99
crossings    fail      ``u_tck_reset.stage_q[0]`` was the last tck flop of a
                       chain segment and fed a lockup latch besides its
                       second stage
rtl          not       stale netlist, see above
             counted
============ ========= =====================================================

Setup at the slow corner was +0.387 ns and hold at the fast corner +0.104 ns
in every mode. The stitching now swaps a synchronizer's first stage away from
the end of its domain's segment (commit ``dabccee``).

The partition's first whole run of SO2 (SO2-P) passed every check but the
record, as in SO1-D with the fixed fill.

Flat timing
===========

Flat timing of SO2's netlists, read with the flow's nominal parasitics at both
corners, no longer missed by 2.4 ns. The cause of SO1's miss was in the flat
script: it read the constraints before the clocks were propagated, so every
port delay counted from the ideal edge, while the sampler registers sit
behind both trees (about 2.4 ns). The script now propagates the clocks first.

================= =========== =========== ===========
Mode              setup slow  hold slow   hold fast
================= =========== =========== ===========
func              +0.464      +0.187      +0.068
capture           +0.464      +0.187      +0.068
mbist             +0.464      +0.187      +0.068
shift             +6.213      -0.043      -0.023
================= =========== =========== ===========

Two kinds of path made the shift misses:

* ``tdi`` and ``tms`` into the TAP, 43 ps short at slow. In the flat session
  the port delays count from a register near the mean of both levels, a
  partition register at 2.45 ns, while the top's tck tree reaches the TAP at
  3.0 ns. Each level's own run takes the mean over its own registers and
  passes. The flat script now lists port paths apart from register paths and
  judges only the latter.
* ``u_partk/u_ring.u_capture_ack``, a toggle into a synchronizer of the other
  clock, 23 ps short at fast. In shift mode tck drives both partition trees,
  which reach the partition's pins some 0.25 ns apart. The partition now puts
  a delay cell ahead of each such first stage (3 a partition, commit
  ``dabccee``).

Partition with crossing delays (SO2-P2)
=======================================

The partition was laid out again with the crossing delays and ran whole with
``--record``. Every check passed; the record check failed only because its
pending row still stood, and it wrote runs/signoff.csv: setup +0.129 ns, hold
+0.105 ns, 67.43 mW, DRC with the extra rules clean (1,440 s), LVS clean.

Not run
=======

The project's own checks on SO2's layouts were not run, since the top was laid
out again at once. The surviving mutants (top 3, 12 and 110; partition 4, 29,
92, 95, 106 and 109) were there before the flag and have no better test yet.
