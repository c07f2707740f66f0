.. ============================================================================
.. frame_wrap.rst    Frame counts after long readout stalls
.. ============================================================================

###########################################
Run FW1  Frame counts after long stalls
###########################################

The ``backpressure`` run was extended with a readout stall of 300 frames of
256 windows (76,800 cycles), then twelve frames of light traffic on every
partition. Partition 1 is saturated for 600 windows at the start of the stall,
so its queue fills and its pending record merges nearly every frame, and each
partition has one photon a frame on one channel, so that the photon sums of
different frame counts differ. The bench now also accepts an intensity header
with the flag for more than 127 frames covered, and takes the frame count as
the smallest one above 127 whose sums give the record's counts.

On the RTL of commit ``3203327`` the run failed at the first intensity record
after the stall, which covered 300 frames but showed 127, and then at the RTL
assertion on the trailers' frame lead:

.. code-block:: text

   $ signoff run signoff/etdc_top.toml --only design,bench --out build/so-bench-fail
   FAIL  bench        16 of 17 items passed, 43 s
   ERROR [backpressure] cycle 81195 step 81194 t=579732.30 ns: intensity count of
     channel 3 is a180012c, expected a180007f (frames 15..141)
   [579872000] %Error: etdc_trailer.sv:142: Assertion failed in etdc_tb.dut.u_trailer
   SIGNOFF FAIL etdc_top (not signed off): 1 passed; failed: bench

The frames-covered count stopped at 127, so the trailer logic, which adds each
record's count to its lead of frames, fell 173 frames behind. A pending
frame-end record stopped at 255 frames closed in the same way, which left the
partition's frame numbers at the top wrong and its trailers misaligned. With
only the top changed and the old queue, the same run stops at the merge's
assertion on a record's frame field.

The change (section 3.4 of the specification) splits a merged run of more
than 255 frames in the partition. The frame end that would make a pending
record close 256 frames moves its first 254 frames into a full record with
zero counts, counted in 16 bits and written ahead of the pending record, so
every record closes 2 to 255 frames exactly and carries the merged bit. The
top's frame numbers follow each record's frame field. The intensity records
keep an exact 24-bit count for the trailers, and the header shows it
saturated at 127 with a new flag in bit 15. The bound that remains, 16,646,145
frames or 30.4 s at the shortest frame, is derived in section 5.

In the passing run the trailers show merged runs of 264 to 298 frames in the
four partitions, the queue's coverage shows full records written, and one
intensity record covered frames 15 to 314.

=========================== ======================== ========================
Check                       Before (``3203327``)     After
=========================== ======================== ========================
model tests                 25 passed                31 passed
bench, top                  11 of 12 runs            12 of 12 runs
bench, partition            not run                  12 of 12 runs
coverage, top               not run                  98.7 % lines,
                                                     97.1 % branches
coverage, partition         not run                  98.3 % lines,
                                                     96.9 % branches
sum of the 12 run times     8.8 s                    15.3 s
mutants, top                27 of 30 (SO3-T)         27 of 30, 18 of 20
                                                     control
mutants, partition          30 of 30 (after SO3)     29 of 30, 16 of 20
                                                     control
cells, partition            16,295                   16,375
cells, top                  25,007                   25,021
=========================== ======================== ========================

The cell counts come from ``make synth`` on commit ``3203327`` and on the
change, with the top's partitions as black boxes. The partition gains 21
registers and the top 33. The sum of run times adds the simulator's own time
of each run, without the build. The ``backpressure`` run takes 84,748 cycles
and 4.7 s, and the bench check took 45 s with the build against 36 s before.

The top's survivors are the three of run M1 (an MBIST counter bit, the capture
acknowledge toggle and ``entry1_valid_q[1]``) and, in the control draw, the
MBIST ``op_write`` of SO3 and a new draw in the FIFO's MBIST gap. The edits to
the queue moved the partition's draw. Its survivors are an equivalent bit of
the mark count (bit 3 forced to 0 alters the compare with 32 only for counts
above 32, which never occur), the two MBIST mutants argued equivalent in SO3,
the TRAIL timing of SO3, and a new draw that turns off staging in the queue.
Without staging a trailing odd event is written alone at once and its word is
completed later. By argument from the RTL the readout is the same, and no run
shows it, so it stays open. The mutants drawn in the new logic
(``full_write``, the ``record_merge`` condition and the header's shown count)
were caught.

Not checked by any run: a split run of more than one full record, a frame end
in the same cycle as a full record is written (the one queue branch that
coverage lists as missed), and the bounds themselves. The layouts and the
sign-off runs were not repeated, so runs SO3-P and SO3-T still describe the
RTL before this change.

###############################################
Run FW2  Exact frames covered and split runs
###############################################

A review of the change of run FW1 found that the host could not recover the
frames covered by an intensity record above 127. The header shows 127 with a
flag, and the frame numbers of the next header and of the trailers are known
only modulo 32, so a record of 200 frames reads the same as one of 136, 168
or 232. The last half of the intensity record, which was empty, now carries
the exact 24-bit count as a control half of type 6 (``etdc_photon``, no port
changed). The model, the cases and the testbench follow. The testbench takes
the count of a flagged record from that half, where it searched the photon
sums for the smallest count above 127 before, and compares it with the header
below 128. The partition's RTL did not change.

The backpressure run was extended for the boundary cases. Its first long stall
now lasts 545 frames and 215 windows, and 40 frames follow, the first 12 with
light traffic.
A trace of partition 0's queue, bound into a simulation outside the
testbench, showed the frame end that closes the 510th frame of the merged run
at the cycle of the first full-record write when the readout resumes 41
windows before that frame's start. The offsets tried before (0, 192 and 238
windows) missed that cycle, so the offset is a constant of the case
generator. In that cycle the split and the write leave the full-record count
at 1.

.. code-block:: text

   PROBE 1025607000 etdc_tb.dut.u_part0.u_queue.u_probe fw=1 fa=1 lw=1 rw=1 rm=1 k=1 c=255 frame=15 fframe=16
   PROBE 1025650000 etdc_tb.dut.u_part0.u_queue.u_probe fw=1 fa=0 lw=0 rw=1 rm=0 k=1 c=2 frame=16 fframe=14

A second stall of 300 frames is ended by a core reset, at which the trace
showed one full record and a pending record in each of the four partitions.
Six frames from frame 0 follow and are checked. The testbench now requires a
merged run of 510 frames or more, ended by the trailer that carries its
counts. That requirement failed once, in a draft of the case with only 16
frames between the stalls, where the reset discarded the trailers of the
long run:

.. code-block:: text

   ERROR [backpressure] cycle 226143 step 226130 t=1614661.02 ns: run did not reach its purpose:
     needed 37, seen 1f (... 32 a merged run of 510 frames)

The new check of the last half was seen to fail on the RTL before the change
and on a copy of the RTL that adds one to that half's count:

.. code-block:: text

   ERROR [frames] cycle 324 step 323 t=2313.36 ns: intensity record ends with 80000000,
     expected a frames-covered half
   ERROR [frames] cycle 324 step 323 t=2313.36 ns: intensity record ends with 2 frames covered,
     its header counts 1
   ERROR [backpressure] cycle 144128 step 144127 t=1029073.92 ns: intensity count of channel 1
     is a0800000, expected a0800001 (frames 15..560)

In the passing run the trailers show partition 0's merged run over frames 51
to 560 (254, 254 and 2 frames), and one intensity record covers frames 15 to
559, 545 frames. The backpressure run takes 232,287 cycles.

=========================== ======================== ========================
Check                       Before (``4b831fb``)     After
=========================== ======================== ========================
model tests                 31 passed                35 passed
bench, top                  12 of 12 runs            12 of 12 runs
bench, partition            12 of 12 runs (FW1)      12 of 12 runs
coverage, top               98.7 % lines,            98.9 % lines,
                            97.1 % branches          97.3 % branches
coverage, partition         98.3 % lines,            98.6 % lines,
                            96.9 % branches          97.3 % branches
simulator time of 12 runs   15.0 s                   19.8 s
wall time of 12 runs        16.5 s                   26.8 s
backpressure run            5.3 s, 84,748 cycles     11.1 s, 232,287 cycles
bench check with build      49 s                     54 s
mutants, top                27 of 30, 18 of 20       27 of 30, 18 of 20
                            control                  control
cells, top                  25,021 (FW1)             25,113
=========================== ======================== ========================

The times come from the logs of the top's bench check run alone (the
simulator's processor time and wall time of each run, without the build).
The machine is shared, and other work loaded it then, so the processor time
is the steadier figure. The bench check runs the twelve runs side by side,
so its own time grew less than their sum. The checks with coverage, with the
top's and the partition's run side by side, gave 19.4 s and 19.9 s of
processor time, while their wall times summed to 55 s and 68 s.

The cell count comes from the top's synthesis with the partitions as black
boxes. The registers stay at 8,750 in both runs, so the 92 cells more are
logic. Coverage now reaches the queue's branch for a full-record write in a
frame-end cycle, which FW1 listed as missed, at both levels.

The top's mutant draw is the same as in FW1, with the same survivors: the
MBIST counter bit, the capture acknowledge toggle and ``entry1_valid_q[1]``,
and in the control draw the MBIST ``op_write`` and the FIFO's MBIST gap. No
mutant of the draw falls on the new half, so its check was seen to fail by
hand as shown above. The partition's mutants were not run again. Its RTL did
not change, but the new cases could change its result, so the partition's
figures of FW1 are not confirmed.

Not reached by any run: a frame end in the cycle in which a pending record of
its own is written (the trace saw none in the backpressure, mixed, saturation
and tap_mbist runs), more than two full records waiting, a BIST run while
full records wait, the wrap of records written, and the bounds of the
specification, section 5. The layouts and sign-off runs were not repeated,
so runs SO3-P and SO3-T still describe the RTL before commit ``8bf38a8``.
