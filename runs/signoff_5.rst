.. ============================================================================
.. signoff_5.rst    Sign-off of both levels after the last RTL change
.. ============================================================================

##############################################
Run SO3  Both levels after the reset-ended flag
##############################################

Run SO3 is the layout of both levels after the last RTL change (the reset-ended
flag of review C2, commit ``1b66630``) and the stitching and crossing-delay
fixes of commit ``dabccee``. Both levels were laid out from the committed
scripts into the build folder, the partition's timing views written one
corner a session from its routed layout. The sign-off command then ran whole
on the partition (SO3-P, commit ``faf9c31``) and on the top (SO3-T, commit
``bb82387``, with the pending rows of levels and record taken out and
``--record``), and the project's own checks ran on the final layouts.

Verdicts
========

The last lines of the two runs:

.. code-block:: text

   SIGNOFF PASS etdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS etdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
=======

The table lists the figures of both runs.

==================== ================== ================== =====================
Figure               Partition (SO3-P)  Top (SO3-T)        Limit
==================== ================== ================== =====================
setup slack          +0.129 ns          +0.440 ns          0, slow corner, every mode
hold slack           +0.105 ns          +0.080 ns          0, fast corner, every mode
static drop          0.103 % VDD        0.806 % VSS        0.6 % and 1.0 %
power                67.4 mW            356.5 mW           queue-fill window
clock slew           35.4 ps            36.2 ps            150 ps at typical
clock latency        1.27 ns            2.96 ns
die                  878.40 x 1,391.04  4,242.24 x 1,874.88 um
core                 867.84 x 1,375.92  4,222.08 x 1,852.20 um, as floorplanned
cells synthesized    16,291             24,937             24,000 x 1.5 at the top
DRC markers          0 (main and extra) 0 (main rules)     0
LVS                  clean              clean              clean
mutants caught       28 of 30           27 of 30           the check's bar
==================== ================== ================== =====================

Own checks
==========

The project's own checks ran on the final layouts of SO3 with the results
below.

=================== ======== ===============================================
Check               Result   Note
=================== ======== ===============================================
scan shift, part    pass     4 chains of 963 and 964 flops, final netlist
scan shift, top     pass     20 chains, final netlists
reset X             pass     final netlists of both levels
bench on netlists   pass     ``tap_mbist``: TAP and memory test in traffic
decap               pass     6.91 % and 7.10 % of row area, every 100 um
                             square of rows has some
spares              pass     every cell within 90.0 um and 73.8 um of a
                             whole group
floorplan check     pass     9 items at the partition, 12 at the top
flat timing         pass     every mode at slow and fast, see below
total IR            pass     1.120 % on VSS and 0.910 % on VDD at 1.25
                             times the workload's power, against 2 %
=================== ======== ===============================================

Flat timing read each level's netlist and its parasitics as the sign-off runs
exported them (maximum RC at slow, minimum RC at fast). Register and macro
paths are judged; paths at ports are listed. Figures in ns:

========= ====== ========= ========= ========== ==========
Mode      Corner Reg setup Reg hold  Port setup Port hold
========= ====== ========= ========= ========== ==========
func      slow   +0.161    +0.342    +1.308     +0.159
func      fast   +2.171    +0.097    +2.482     +0.030
shift     slow   +16.594   +0.181    +5.689     +0.142
shift     fast   +18.602   +0.014    +8.349     +0.027
capture   slow   +0.161    +0.342    +1.308     +0.159
capture   fast   +2.171    +0.097    +2.482     +0.030
mbist     slow   +0.161    +0.342    +1.308     +0.159
mbist     fast   +2.171    +0.097    +2.482     +0.030
========= ====== ========= ========= ========== ==========

The flat session left 7,651 drivers unannotated, mostly the outputs of the
spare cells, which drive nothing, and pins on nets that cross a partition's
edge, whose inner part is in the partition's parasitics.
With the crossing delays, shift hold at the fast corner is +0.014 ns, against
-0.023 ns in SO2.

Surviving mutants
=================

SO3's mutation checks passed at both levels with nine survivors over the two
draws. After SO3 the compaction run gained cases that kill two of them
(commit ``2ba1cba``); the partition's draw then caught 30 of 30. The others
stand as below. An equivalence given here is an argument from the RTL, not a
proof by a tool.

========= ============================================ =========================
Mutant    Change                                       State
========= ============================================ =========================
part 4    ``etdc_compact.sv`` line 44                  killed by the compaction
                                                       run
part 29   ``etdc_edge_detect.sv`` line 56,             killed by the compaction
          ``lowest[26]``                               run
part 92   ``bist_en`` drops in LEAVE                   equivalent: LEAVE makes
                                                       no BIST access, and the
                                                       functional port is idle
                                                       in the data-path reset
part 95   ``bist_ren_q`` stuck at 1                    equivalent: it matters
                                                       only on write cycles,
                                                       whose read data the
                                                       compare never looks at
part 106  TRAIL two cycles longer                      open: the run ends two
                                                       cycles later, and the
                                                       interface gives the
                                                       release edge only as a
                                                       few cycles after the end
part 109  update ``src_pulse`` stuck at 1              equivalent at the
                                                       interface's clocks: the
                                                       extra loads rewrite the
                                                       value the copy holds
top 3     ``count_q[0]`` in ENTER                      equivalent: the address
                                                       reaches the macro only
                                                       with its enable, raised
                                                       in MARCH after the count
                                                       is cleared
top 12    capture acknowledge toggle never reset       open: it shows only in
                                                       an update during a
                                                       capture, whose outcome
                                                       the interface leaves open
top 110   ``op_write`` stuck at 1                      open: only a defective
                                                       macro shows the missing
                                                       reads, and the bench has
                                                       no faulty memory model
========= ============================================ =========================

Clean rebuild (SO3-C)
=====================

A fresh clone of commit ``a626f6f`` (the same scripts and RTL as SO3, with
the test cases of before ``2ba1cba``) ran ``make signoff`` with an empty
build folder and a bare environment. Synthesis and both layouts came out the
same as SO3's: the routed DEF and netlist of each level had the same SHA-256
as SO3's. The partition's sign-off run ended in SIGNOFF PASS. So that the
record could land in time, the make was then stopped, and the top's sign-off
run and the own checks were started by hand in the same clone, with the same
commands as the make target; the top's run overlapped the partition's.

.. code-block:: text

   SIGNOFF PASS etdc_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS etdc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in a clone without the locked limits beside
it, as in CI. The top's record check compared its figures with
runs/signoff.csv and passed. The own checks all passed, the flat timing gave
the same table as above, and the total drop was again 1.120 %.

CI's ``make test`` passed on clean clones of commits ``bb82387`` and
``d053b2e`` with a bare environment (10 of 10 steps, 13 and 18 minutes; the
second shared the machine with the clean rebuild).
