.. ============================================================================
.. held_trailer.rst    Testbench case for a trailer held behind a queued word
.. ============================================================================

##################################################
Run M3  A trailer held behind a word in the merge
##################################################

A one-line fault of the merge passed all twelve testbench runs at commit
``7f06959``. Run M3 adds the case that it was missing, at commit ``5d54b6d``.
The RTL was not changed.

The fault
=========

The merge counts the words that its output queue held before the latest
record passed (``older_q`` in ``rtl/etdc_merge.sv``), and the trailer waits
until that count is 0 (specification, sections 4.2 and 4.5). The count goes
down by one with each word that the output FIFO takes. The fault, at line
167::

    old: end else if (out_take && older_q != 2'd0) begin
    new: end else if (out_take || older_q != 2'd0) begin

makes the count go down in every cycle in which it is not 0, taken or not,
and a take at 0 makes it 3. A trailer can then be written while a word of
its own frame still waits in the merge, which the readout shows as an event
after its frame's trailer. For that the word must stay in the queue until
the trailer is due: every record of the frame must have passed the merge and
reached the trailer logic through its record FIFO, and the frame's intensity
record must have been written.

A copy of the RTL with the change and the testbench of ``7f06959`` were built
with Verilator as the sign-off builds its bench (``--binary --timing``, the
SRAM models of ``tb/sram`` and the kit's cell models, ``-DFUNCTIONAL``), in a
folder outside the repository, and run once for each of the twelve runs of
``design.json`` with ``+period_ns=7.14``. Each ended with BENCH PASS.

The case
========

The backpressure run ends with one more frame (``held_trailer`` in
``model/make_cases.py``). 100 windows after its start the readout stalls,
and channels 8 and 13 of partition 1 each have one edge a window for 519
windows, so partition 1 sends 519 full words. A stalled readout holds 518
words, the output FIFO's 512 and its read-ahead buffer of six, so the last
word waits in the merge's output queue. The frame ends 100 windows after the
last of those edges, during the stall, and every record of the frame passes
the merge behind that word. The stall ends 200 windows after the frame end.
The intensity record of the frame then waits for room, holding the merge
back, and the trailer is due once that record is written. The merged word
must be written before it.

A trace of the same RTL, taken with a copy of the testbench that printed the
merge's and the trailer logic's registers (not kept), showed all four
records passing in one cycle with one word in the output queue, the FIFO
full and the count at 1; the count stayed at 1 until the merge wrote the
word, 222 cycles later, right after the intensity record, and the trailer
followed.

The testbench requires the case's aim as purpose bit 128 of the backpressure
run: a trailer whose header follows one or two event words of its own frame
and nothing else since the end of the frame's intensity record. Regenerated
with other word counts (``HELD_WORDS`` changed in a copy of the generator),
the purpose check fails the RTL run at 516, 517, 518 and 521 words (no word
left in the queue, or words left behind the record) and is met at 519 and
520 words (one or two words in the queue).

Runs
====

Both builds, the RTL of ``5d54b6d`` and the same RTL with the fault, ran the
twelve runs with the regenerated cases. The RTL passed all twelve. With the
fault, backpressure failed and the other eleven passed::

    ERROR [backpressure] cycle 236571 step 236470 t=1689116.94 ns: frame 3 partition 1: received 1036 + dropped 0, model kept 1038
    ERROR [backpressure] cycle 236571 step 236470 t=1689116.94 ns: run did not reach its purpose: needed b7, seen 3f (...)
    BENCH FAIL: 2 error(s) in backpressure

The run's drain ends with the trailer, so the late word is not read; the
trailer's counts find the two events missing.

The sign-off's function checks then ran at both levels on ``5d54b6d``
(``make function-top`` and ``make function-part``):

========== ========== ================= ============================== =================
Level      Bench      Coverage          Mutants                        Survivors
========== ========== ================= ============================== =================
etdc_top   12 of 12   98.9 % / 97.4 %   26 of 30, control 20 of 20     3, 11, 16, 29
etdc_part  12 of 12   98.6 % / 97.3 %   29 of 30, control 18 of 20     1, 92, 95
========== ========== ================= ============================== =================

These are the figures of run R13 on the same RTL. The backpressure run now
has 236,471 steps (234,853 before), and the twelve runs took 24 s in the
top's bench check.

Run R14
=======

A clone of ``5d54b6d`` with an empty build folder ran ``make test`` (13 of
13 steps passed), then ``make signoff SIGNOFF_FLAGS=--record`` and, after it
had ended, ``make release``, each sign-off run in its own folder:

.. code-block:: text

   SIGNOFF PASS etdc_part: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS etdc_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS etdc_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS etdc_top: 33 passed; not applicable: frozen

The new case ran in the bench, mutant and coverage checks and in the
gate-level runs on the synthesized and final netlists of both levels
(``gatesim``, 24 of 24 items at each level). The layouts are R13's: the top's
GDS is byte-identical (``92682eca...``), and every figure that the record
run wrote into ``runs/signoff.csv`` equals R13's, so that file is unchanged.
Setup +0.426 ns and hold +0.094 ns (top), +0.524 ns and +0.099 ns
(partition), power 358.6 mW, the same survivors at both levels. The own
checks passed 10 of 10 with R13's figures: flat timing +0.426 ns setup and
+0.074 ns hold between registers and +0.075 ns hold at the ports, total IR
0.983 % VDD and 1.061 % VSS, decap 7.08 % and spares within 74.3 um at the
top.
