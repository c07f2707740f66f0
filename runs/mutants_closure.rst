.. ============================================================================
.. mutants_closure.rst    Testbench cases for the survivors of SO3
.. ============================================================================

###########################################
Run M2  Testbench cases for the survivors
###########################################

Run SO3 left three mutants open and four argued equivalent (the run record of
SO3, surviving mutants). Run M2 adds testbench cases for the open ones and for
a window of the reset-ended flag that no case reached. The RTL is that of
commit ``3203327`` and was not changed. The testbench gained its own model of
each SRAM with a fault that a run selects, more memory test runs in
``tap_mbist`` and ring resets inside a capture and an update in ``resets``.
The interface specification now gives the outcome of such a ring reset
(section 5.5), the edges of a memory test run (section 6.5) and the exact
window of reset ended (section 6.4). The sign-off command then ran its
function checks at both levels, each with its own output folder:

.. code-block:: text

   signoff run signoff/etdc_top.toml --only design,bench,coverage --out build/so-top-fn
   signoff run signoff/etdc_part.toml --only design,bench,coverage --out build/so-part-fn
   signoff run signoff/etdc_top.toml --only mutants --out build/so-top-mut
   signoff run signoff/etdc_part.toml --only mutants --out build/so-part-mut
   signoff run signoff/etdc_top.toml --only mutants --out build/so-top-mut2

SRAM models with faults
=======================

The models in ``tb/sram`` have the ports of the two kit macros and their
behaviour as the datasheet gives it: the BIST enable selects the port and its
clock, a write with the read enable also drives the written word out, and the
read data holds until the next read. Both configurations list them under
``model`` of their macros, so the sign-off's bench, mutant and gate-level runs
use them, and the Makefile's ``SRAM_MODELS`` gives them to the project's own
simulations. A fault is off unless the testbench selects one, and each macro
takes it only when its number matches, counted as the fail bits of the MBIST
data register count the macros. The two faults are listed below.

============  ==================================================================
Fault         Behaviour
============  ==================================================================
stuck-at 1    bit 17 of address 90 reads 1
coupling      a write that raises bit 30 of address 33 also sets bit 30 of
              address 196
============  ==================================================================

The testbench sets the fault at the edge at which the march begins, while
every data path is held in reset, and clears it at the release edge, so the
traffic around the run never meets it.

Cases
=====

``tap_mbist`` gained six memory test runs after its two complete ones. Four
carry one fault each: stuck-at and coupling in bank 1 of partition 0, then in
FIFO SRAM 1. Each must end with done and the fail bit of that macro alone
(status ``000022`` and ``200002``). Two runs are ended by a core reset that
the testbench asserts in the cycle before done is set and in the cycle after,
timed from the tck edge of Update-DR, and reset ended must then read 1 alone.
Every complete run, with or without a fault, now hands the core back to the
case stream at the release edge, S + 2,581. A frame start sampled one edge
earlier must be ignored, the one at the release edge must open frame 0, and
events in the first windows of frames 0 and 1 fix the coarse count and the
frame number.

``resets`` gained three ring resets at its end. The first lands 5 ns after the
edge that takes ``ring_update``, with one configuration in the core copies and
another in the chain, and the capture after the release must read the defaults
and the status counts of the model. The other two come during captures, after
the core has taken its snapshot and before the ring loads it. The pass after
each must shift out 416 zeros, and the pass after that must shift out the
pattern that the first one shifted in, so no load lands after the release.

A check written here was seen to fail once on a bad input. With the fault
selection taken out of a copy of the testbench, the four fault runs ended with
status ``000002`` against ``000022`` and ``200002``, on the RTL and on the
final netlists. Copies of the RTL with the trail two cycles longer, with the
leave state one cycle shorter and with ``op_write`` stuck at 1 failed
``tap_mbist``, and a copy in which no capture acknowledge toggle is reset
failed ``resets``, which it passed before.

Results
=======

.. code-block:: text

   etdc_top   PASS  bench        17 of 17 items passed, 102 s
   etdc_top   PASS  coverage     3 of 3 items passed, 128 s
   etdc_part  PASS  bench        16 of 16 items passed, 84 s
   etdc_part  PASS  coverage     3 of 3 items passed, 102 s
   etdc_top   PASS  mutants      2 of 2 items passed, 488 s
   etdc_part  PASS  mutants      2 of 2 items passed, 286 s

The machine carried other sign-off runs at a load of about 48 while the
function checks ran, so their times are no measure of the bench. The
testbench binaries of the two commits were therefore run one after the other
on all twelve runs, and the CPU time is given. The mutant checks of both
levels were also run on an export of commit ``3203327``. The table compares
M2 with the same checks on that commit. Mutants are given as caught over all
modules, then in control logic.

=========================== ====================== ======================
Figure                      Before                 After
=========================== ====================== ======================
twelve runs, CPU time       8.4 s                  10.3 s
``tap_mbist``               18,753 cycles, 0.90 s  37,920 cycles, 1.72 s
``resets``                  9,932 cycles, 0.56 s   31,351 cycles, 1.56 s
bench check, top            37.1 s                 102 s, under load
lines, top                  98.886 %               99.057 %
branches, top               96.857 %               97.053 %
lines, partition            98.555 %               98.876 %
branches, partition         96.729 %               97.196 %
mutants, top                28 of 30, 19 of 20     27 of 30, 20 of 20
mutants, partition          30 of 30, 16 of 20     30 of 30, 17 of 20
=========================== ====================== ======================

Surviving mutants
=================

The state of each mutant of the SO3 record after M2 is listed below. An
equivalence given here is an argument from the RTL, not a proof by a tool.

========= ============================================ =========================
Mutant    Change                                       State
========= ============================================ =========================
part 4    ``etdc_compact.sv`` line 44                  killed by the compaction
                                                       run
part 29   ``etdc_edge_detect.sv`` line 56,             killed by the compaction
          ``lowest[26]``                               run
part 92   ``bist_en`` drops in LEAVE                   equivalent, as argued in
                                                       SO3; LEAVE makes no
                                                       access, with or without
                                                       a fault
part 95   ``bist_ren_q`` stuck at 1                    equivalent, as argued in
                                                       SO3; the fault runs
                                                       compare only read cycles
part 106  TRAIL two cycles longer                      killed by ``tap_mbist``:
                                                       the release comes two
                                                       edges late
part 109  update ``src_pulse`` stuck at 1              equivalent, as argued in
                                                       SO3; a ring reset during
                                                       an update reads the same
top 3     ``count_q[0]`` in ENTER                      equivalent, as argued in
                                                       SO3
top 12    capture acknowledge toggle of ``u_part3``    survives, see below
          never reset
top 27    ``entry1_valid_q[1]`` of ``u_part3`` stuck   survives, see below;
          at 0                                         never acts (run M1)
top 110   ``op_write`` of ``u_part0`` always 1         killed by ``tap_mbist``:
                                                       the fault in bank 1 of
                                                       partition 0 reads as a
                                                       pass
========= ============================================ =========================

Top mutant 12 is drawn in ``u_part3`` alone, and the ring resets of
``resets`` do not tell it apart. A ring reset clears the snapshot register and
every shift register, so the load that the unreset toggle fires after the
release carries zeros into a slice that still holds zeros: the bits shifted
in after the release need 320 shifts to reach ``u_part3``. A copy of the RTL
with every capture acknowledge toggle unreset is caught, because there the
top slice loses the first bits shifted in. In ``u_part3`` the load lands one
ring edge before the real one of a capture made at the release, with the same
snapshot. Only an update at the edge on which the snapshot lands shows it,
and the interface forbids an update while a capture is in flight, so the
mutant stays a survivor.

Top mutant 27 was set aside by the sign-off on commit ``3203327``, as a change
to the order of words only, after a proof of 35 s. With the new SRAM models
the same proof ended with no answer inside its limit in both top runs of M2,
so the mutant counts as a survivor and the draw loses the mutant that used to
replace it. The bars are still met.

Own checks and what was not run
===============================

The sign-off's gate-level runs were not made, because the layouts are not in
this build folder. The project's own simulations ran with the new models on
the netlists as they stand in the build (final netlists, and the partition as
stitched after global placement), with the results below.

=================== ======== ===============================================
Check               Result   Note
=================== ======== ===============================================
bench on netlists   pass     ``tap_mbist``, 37,920 cycles, and ``resets``
xprop, RTL          pass
xprop, netlists     pass     final netlists
scan shift, part    pass     4 chains, stitched after global placement
lint                fail     the five warnings of the RTL, as before; none
                             from the models
=================== ======== ===============================================

The exact edge at which a ring capture loads is not specified, so no
case checks it.

Top mutant 111
==============

The mutant check of the top on the commit before this change left mutant 111
alive. It inverts the exit test of the leave state in the controller of the
output FIFO alone (``u_out_fifo.u_mbist``), so that controller spends one
cycle in LEAVE in place of two and sets its done flag one edge early.

.. code-block:: text

   survivor 111 (control): rtl/etdc_mbist.sv:140: 'gap_q == GAP_LAST' inverted
   as the condition of 'if (gap_q == GAP_LAST) begin', in the logic of
   u_out_fifo.u_mbist.state_q

The compare pipeline runs whatever the state, so the last read of the march
still sets its fail bit four edges after the read is issued, which with the
mutant is one edge after done. The top takes the fail bits of the FIFO only
when the done flags of the partitions arrive, three edges after that of the
FIFO, so a complete run ends with the same status at the same edges. A fault
that only the last read sees was tried on a copy of the SRAM model in the
build folder. In it a write that clears bit 30 of address 33 sets bit 30 of
address 255, which only the final ``up(r0)`` element reads, as its very last
read. In FIFO SRAM 1 that run ended with status ``200002`` both on the RTL and on a
copy of the RTL with the mutant in ``u_out_fifo`` alone. No fault can
therefore tell the mutant apart in a complete run, and no fault run was added.

The mutant does move the timing of an aborted run. The controllers see the
start fall during the march and pass through LEAVE and TRAIL before busy
falls. With the mutant, the FIFO controller is idle one edge early, and the
top releases its data path one edge before the partitions. A frame start
sampled at that edge is taken by the top and not by the partitions.

The aborted run of ``tap_mbist`` now hands the core back at its release edge,
as the complete runs do. The testbench counts that edge from the last core
edge before it pulls ``trst_n`` low, and it is the eleventh edge after the
fall. A frame start one edge before it must be ignored, the one at the edge
must open frame 0, and events in the first windows of frames 0 and 1 fix the
coarse count and the frame number. The interface specification gives this
edge in section 6.5. The check is one to the cycle, and no fault is involved.
The case generator now shares the steps after a hand-back between both kinds
of run, so the tables of the cases were written again.

The new check was seen to fail. On the copy of the RTL with the mutant,
``tap_mbist`` failed at the first event after the abort, and copies of the
testbench that put the release edge at the tenth or the twelfth edge failed on
the RTL.

.. code-block:: text

   ERROR [tap_mbist] cycle 11569 step 8364 t=82602.66 ns: event 00a10000 of
   partition 0 is not among the kept events that remain

The sign-off command then ran the function checks of the top, its mutant
check, and the design and bench checks of the partition, whose bench is the
same testbench.

.. code-block:: text

   signoff run signoff/etdc_top.toml --only design,bench,coverage --out build/so-top-fn
   signoff run signoff/etdc_top.toml --only mutants --out build/so-top-mut
   signoff run signoff/etdc_part.toml --only design,bench --out build/so-part-fn

.. code-block:: text

   etdc_top   PASS  design       14 of 14 items passed, 2 s
   etdc_top   PASS  bench        17 of 17 items passed, 46 s
   etdc_top   PASS  coverage     3 of 3 items passed, 70 s
   etdc_top   PASS  mutants      2 of 2 items passed, 322 s
   etdc_part  PASS  design       14 of 14 items passed, 1 s
   etdc_part  PASS  bench        16 of 16 items passed, 46 s

Mutant 111 is caught by ``tap_mbist``. The survivors of the top are mutants
3, 12 and 28. Mutant 3 is ``count_q[0]`` of ``u_part2`` in ENTER, and mutant
28 is ``entry1_valid_q[1]`` of ``u_part3`` stuck at 0, the survivor that the
section above lists as top 27. Both are unchanged from the section above, as
is mutant 12. The table compares the same checks on an export of the commit
before this change with the change. The CPU times are of the testbench built
by the simulator that the sign-off uses, the two builds taking turns on each
run on a loaded machine. They differ by up to 0.5 s a run from one pass to the
next, so the change leaves the time of the bench as it was.

=========================== ====================== ======================
Figure                      Before                 After
=========================== ====================== ======================
``tap_mbist``               37,920 cycles, 1.34 s  37,690 cycles, 1.07 s
twelve runs, CPU time       15.1 s                 13.3 s
simulation time, top bench  20.6 s                 19.6 s
lines, top                  99.071 %               99.071 %
branches, top               97.495 %               97.495 %
mutants, top                27 of 30, 19 of 20     27 of 30, 20 of 20
=========================== ====================== ======================

The aborted run now leaves its pause at the release edge, while the TAP still
reads the status, so ``tap_mbist`` is 230 cycles shorter. The gate-level runs
were not made, because the layouts are not in this build folder, and the
mutant check of the partition was not run. The release edge of an abort is
checked at one point of the march only.
