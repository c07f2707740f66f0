.. ============================================================================
.. release_1_1.rst    Release 1.1: flat timing closed, record and release runs
.. ============================================================================

#############
Release 1.1
#############

Release 1.0 (commit ``dce1cc6``) passed the sign-off at both levels, but the
flat timing across the levels missed in two modes. Release 1.1 finds both
causes, changes the top's clock trees and its routed repair margin, adds the
bench check that kills partition mutant 108, and runs both levels again from a
clean clone. The partition's RTL, constraints and flow are unchanged.

Run R5: flat timing traced
==========================

R5 is a set of timing sessions on the release layouts of 1.0, each with one
mode and one corner loaded, as the flat timing check runs them.

Liberty views
-------------

The flat timing check read the cell and SRAM views from the kit's own
``libs.ref`` folder, where the layout flow and the sign-off read the copies in
the platform folder of the flow scripts. The two differ: the kit's cell views
are revision 0.1.4, the platform's 0.1.3, and their slow tables differ by a
few percent. The worst func path of the top, from ``u_trailer.word_q[0]`` to
``u_merge.g_record[0].count_q[4]``, arrived at 9.444 ns with the kit's views
and at 9.258 ns with the platform's, the time that the top's own sign-off run
gives. The flat check now reads the platform's views. The later revision of
the cell views is not part of any sign-off, and is listed as a weakness: the
final layouts of release 1.1, timed flat with the kit's views (the same
sessions with ``FLAT_LIB_DIR`` pointing at them), keep setup (+0.205 ns) but
miss hold at the fast corner by 0.038 ns from ``smp_data`` into the sampler
registers of ``u_part3`` in shift mode, by 0.024 ns at the same ports in func
mode, and by 0.010 ns between registers in shift mode.

The table gives the flat figures of the 1.0 layouts with each set of views.

===================================  ================  ================
Figure                               kit ``libs.ref``  platform
===================================  ================  ================
func setup, slow, worst              -0.073 ns         +0.126 ns
func hold, fast, worst               -0.006 ns         +0.048 ns
shift hold, fast, between registers  -0.103 ns         -0.051 ns
shift hold, fast, total              -10.28 ns         -1.96 ns
===================================  ================  ================

Shift-mode hold
---------------

The remaining miss was in each partition's ring, from the snapshot register
(core tree) into the shift register (ring tree). In shift mode both trees carry
``tck``, and the partition times these paths with both clock pins at one time.
The top's tree builder had hung the core clock mux under the root of the
``tck`` tree, and the ring clock mux on a leaf eight levels down:

===========  ==============  ==============  ==============  ===========
Partition    core mux out    ring mux out    ring pin late   hold slack
===========  ==============  ==============  ==============  ===========
``u_part0``  0.185 ns        0.480 ns        0.361 ns        +0.049 ns
``u_part1``  0.185 ns        0.480 ns        0.351 ns        +0.060 ns
``u_part2``  0.185 ns        0.480 ns        0.422 ns        -0.011 ns
``u_part3``  0.185 ns        0.480 ns        0.462 ns        -0.051 ns
===========  ==============  ==============  ==============  ===========

Times are arrivals at the fast corner, and "ring pin late" compares the
outputs of the partition's root buffers of the ring and core trees. The clock
stage of the top now connects the ring mux's ``tck`` input to the net of the
core mux's, and removes the leaf buffer left without a load
(``clkbuf_leaf_1_tck``). Both muxes stand within 11 um of that buffer.

Setup on the sign-off's extraction
----------------------------------

The first layout with the new trees passed flat timing on the flow's own
extraction (shift hold +0.059 ns). The sign-off's timing of the same layout
(``--only slack,electrical,clocks,parasitics``) then failed setup by
0.037 ns on a path of the merge:

::

   FAIL  slack        87 of 90 items passed, 219 s
           fail setup/func/slow_1p08V_125C: -0.036605 ns (at least 0),
           u_merge.g_record[0].head_q[34]$_DFFE_PP_/Q to u_out_fifo.din_q[121]$_DFF_P_/D;
           2 of 18860 endpoints miss, by 0.05868 ns in all

The path drives 128 fF, 254 fF and 153 fF from small cells, and the
sign-off's slow corner reads the extraction at about 11% over nominal. The
flow, on its nominal extraction, gave the same path +0.387 ns, above the
routed repair margin of 0.35 ns. The top's routed repair margin is now
0.6 ns, under which nine endpoints lay. The repair on extracted wires then
resized 12 cells, and the sign-off's timing of the new layout passed:

::

   PASS  electrical   37 of 37 items passed, 148 s
   PASS  slack        90 of 90 items passed, 150 s

The clock check of the layout before the margin change had passed all 38
items with the new trees. Flat timing on the new layout, with the sign-off's
extraction of the top and the partition's release extraction, passed:

=======  ======  =========  =========  ==========  ==========
Mode     Corner  reg setup  reg hold   port setup  port hold
=======  ======  =========  =========  ==========  ==========
func     slow    +0.343     +0.372     +1.252      +0.109
func     fast    +2.130     +0.099     +2.491      +0.031
shift    slow    +16.739    +0.285     +5.403      +0.081
shift    fast    +18.433    +0.036     +8.352      +0.018
capture  fast    +2.300     +0.099     +2.491      +0.031
=======  ======  =========  =========  ==========  ==========

The worst hold between registers is now the capture request's toggle into its
synchronizer in ``u_part3`` (+0.036 ns in shift mode), and the snapshot into
the shift register has +0.256 ns.

Partition mutant 108
====================

Mutant 108 holds ``accepted != 0`` at 0 in the queue's staging condition, so
no event is ever staged. The events are then written one cycle early, half a
word at a time, and the readout sees the same words at the same times. The
staging rule of the specification (section 3.2) is now checked at the queue
banks' pins by the bench's SRAM models: a word whose half a is written alone
beside other words of the same cycle holds a frame's last trailing event, and
its half b must not be written within the next 8 cycles. All twelve runs pass
on the RTL. On a copy of the RTL with the mutant, ``workload`` and ``burst``
fail:

::

   ERROR: tb/sram/etdc_queue_watch.sv:60: queue bank 0 of partition 0: half b of
   address 212 written 1 cycles after its half a went alone beside other words

Top DRC with the kit's extra rules (run X1)
===========================================

The top's configuration with the extra rules (``signoff/etdc_top-extra.toml``,
patience 6) ran its DRC alone on the filled, merged GDS of release 1.0, from
the release clone of commit ``dce1cc6``. It ended clean after 2 h 42 min:

::

   PASS  drc          3 of 3 items passed, 9722 s
           note: black boxes, not checked inside: etdc_part (passed in build/signoff/etdc_part/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The deck item reads "ran 862 KLayout rules, density", against 590 with the
main rules. The same run on the GDS of release 1.1 was started beside the
record and release runs, and stopped after an hour to free memory, once the
machine had killed the first record run of the top for lack of it. Release 1.1
differs from 1.0 at the top in the clock mux's ``tck`` wire, one clock buffer
less, the cells that the hold and setup repairs changed and the wires routed
after them. No extra-rule run has ended on the GDS of release 1.1.

Run R6: release 1.1
===================

R6 began as a clean clone of commit ``04ca1d1`` with an empty build folder,
running ``make signoff SIGNOFF_FLAGS=--record``. Both layouts were rebuilt, and
the top's layout was identical, file for file, to the one that R5 had judged.
The first pass ended with three faults of its own making:

- The partition's record run passed (SIGNOFF PASS, 30 checks), and so did its
  release run, started beside it (SIGNOFF PASS, 31 checks).
- The machine ran out of memory while the top's record and release runs, two
  extra-rule DRC runs and eight flat timing sessions of R5 ran together, and
  killed the top's record run after its ir check.
- The own check ``scan-top`` failed: the new staging check of the SRAM models
  fired while the chains shifted, since shifting writes the queue banks with
  whatever the chains hold. ``ir-total`` failed for want of the top's record.
- The top's release run, started beside its record run, failed two checks.
  Its faults check could not run the scan fault, because the fault's clean run
  failed on the same staging check, and its record check compared the new
  layout with the figures of release 1.0, since the new record had not yet
  been written.

::

   ERROR faults       6 of 7 items passed, 264 s
           error scan_chain_cut: the command fails without the fault: ERROR: tb/sram/etdc_queue_watch.sv:60: queue bank 0 of partition 2: half b of address 255 written 1 cycles after its half a went alone beside other words
   FAIL  record       19 of 21 items passed, 0 s
           fail setup_slack_ns: 0.34333, recorded as 0.1257 (within 0.143)

Commit ``e257de4`` switches the staging check off in the scan shift bench. It
changes the testbench alone, so the clone was moved to it with its build
folder kept: no input of either layout changed. The second pass went wrong
twice more before it held:

- The partition's record and release runs and the top's record and release
  runs were started again at ``e257de4``, the levels side by side. With all
  four running, the free memory fell to 1 GB, and the top's release run and
  then the partition's runs were stopped to keep the top's record run alive.
- The partition's record run had emptied its folder when it started, so the
  top's record run found no partition report at its LVS check (``error
  inside/etdc_part: nothing shows that this macro is clean``) and was stopped.

The runs that count for release 1.1 were then made at ``e257de4`` one level
after the other: the partition's record run, the top's record run once the
partition's had ended, and beside the top's record run the partition's
release run and then a second release run of the top. Their verdicts are
below.

=================  ===========  ===================================================
Level and run      Commit       Verdict
=================  ===========  ===================================================
partition record   ``e257de4``  SIGNOFF PASS etdc_part: 30 passed
partition release  ``e257de4``  SIGNOFF PASS etdc_part: 31 passed
top record         ``e257de4``  SIGNOFF PASS etdc_top: 32 passed
top release        ``e257de4``  SIGNOFF PASS etdc_top: 33 passed
top release        ``04ca1d1``  SIGNOFF FAIL etdc_top: 31 passed; failed: faults,
                                record (first pass, above)
=================  ===========  ===================================================

The top's second release run was started beside its record run, at 06:46,
and reached its record check at 07:57, after the record run had written the
new figures at 07:31:

::

   PASS  faults       7 of 7 items passed, 270 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS etdc_top: 33 passed; not applicable: frozen

The top's figures of the record run: setup +0.343 ns, hold +0.054 ns, static
drop 0.645% VDD and 0.762% VSS, 358.02 mW, 25,350 synthesized cells, lines
99.07% and branches 97.50%, mutants 27 of 30 and 20 of 20 (survivors 3, 12
and 28). ``runs/signoff.csv`` holds the figures of both record runs.

The own checks at ``e257de4`` (``make own-checks``) passed 9 of 9:

=====================  ======  ================================================
Check                  Result  Note
=====================  ======  ================================================
scan-part              pass    4 chains
scan-top               pass    20 chains
xprop-netlist          pass
bench-netlist          pass
flat-timing-final      pass    as in R5; hold +0.036 ns between registers and
                               +0.018 ns at the ports, shift mode, fast
ir-total               pass    0.947% VDD and 1.042% VSS at 1.25 times the
                               power, against 2%
check-floorplan        pass    9 of 9
check-floorplan-top    pass    13 of 13
mouth-tracks           pass    52.7% at most
=====================  ======  ================================================

``make handoff`` then built the views of release 1.1:

::

   PASS handoff: 89 files, 468.7 MB in build/handoff, see build/handoff/MANIFEST.txt

In the first pass at ``04ca1d1``, the own checks had passed 7 of 9: the top's
scan shift failed on the staging check, and the total IR found no report of
the top, whose record run had been stopped.
