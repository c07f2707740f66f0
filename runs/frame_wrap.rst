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
