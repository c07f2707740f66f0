.. ============================================================================
.. runs.rst    Table of runs
.. ============================================================================

########
Runs
########

Each run that decided something has a record beside this table. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup
uncertainty; before the clock tree, clocks are ideal and parasitics are
estimated from placement. A dash means the figure does not apply or was not
measured.

====== ======================== ============= ========= ========= ======== ======== ===== =========== ========================
Run    What                     Stage reached WNS (ns)  TNS (ns)  Hold     Overflow DRC   Area (um2)  Record
====== ======================== ============= ========= ========= ======== ======== ===== =========== ========================
S1     EDGE_SLOTS 2, 4, 6       synthesis     -         -         -        -        -     588,025     edge_slots.rst
B1     first window after reset bench         -         -         -        -        -     -           bench_first_window.rst
M1     first mutant draw        bench         -         -         -        -        -     -           mutants_first.rst
P1     partition                detail place  +0.315    0         not run  11 edges -     380,081     part_place.rst
P2     partition at 086a5f7     detail place  +0.113    0         not run  -        -     381,160     part_place.rst
T1     top                      detail place  +0.948    0         not run  -        -     -           top_place.rst
PS1    partition sign-off       whole run     -0.129    -0.313    +0.086   -        0     -           part_signoff_1.rst
PS2    partition sign-off       whole run     -0.566    -1.5      +0.09    -        0     514,090     signoff_2.rst
TS1    top sign-off             stopped       -0.022    -0.022    met      -        -     989,918     signoff_2.rst
SO1    make signoff, partition  whole run     +0.275    0         +0.099   -        1,254 512,920     signoff_3.rst
SO1    make signoff, top        stopped at IR +0.537    0         met      -        -     986,197     signoff_3.rst
SO1-D  partition DRC, refill    DRC only      -         -         -        -        0     512,920     signoff_3.rst
SO1-T  top DRC and LVS          LVS (1 short) -         -         -        -        -     986,197     signoff_3.rst
SO2-A  top, new grid            whole run     +0.387    0         +0.104   -        0     1,016,706   signoff_4.rst
SO2-P2 partition, delays        whole run     +0.129    0         +0.105   -        0     514,137     signoff_4.rst
SO3-P  partition                whole run     +0.129    0         +0.105   -        0     514,137     signoff_5.rst
SO3-T  top                      whole run     +0.440    0         +0.080   -        0     1,015,881   signoff_5.rst
FW1    stall of 300 frames      bench         -         -         -        -        -     -           frame_wrap.rst
FW2    split run of 510 frames  bench         -         -         -        -        -     -           frame_wrap.rst
M2     surviving mutants        bench         -         -         -        -        -     -           mutants_closure.rst
T5     top at 5:2 (flow only)   routed        +0.360    0         -0.001   -        0     1,015,222   top_outline.rst
R1     release, first attempt   partition GDS -         -         -        -        -     519,236     release_1.rst
R2     release, second attempt  partition run -         -         -        -        -     519,236     release_1.rst
R3-P   partition, record        whole run     +0.524    0         +0.099   -        0     519,321     release_1.rst
R3-T   top, record, attempts    whole run     met       0         -0.057   -        -     1,024,563   release_1.rst
R4-T   top, record and release  whole run     +0.126    0         +0.043   -        0     1,023,082   release_1.rst
R5     flat timing of 1.0       flat timing   +0.126    0         -0.051   -        -     -           release_1_1.rst
R5-T   top, new clock muxes     routed        -0.037    -0.059    -        -        -     1,023,792   release_1_1.rst
R6-P   partition, 1.1           whole run     +0.524    0         +0.099   -        0     519,321     release_1_1.rst
R6-T   top, 1.1                 whole run     +0.343    0         +0.054   -        0     1,023,844   release_1_1.rst
R7-B   rebuild of 1.1           routed        +0.533    0         +0.103   -        0     1,023,844   release_1_2.rst
E1     change, signatures       routed        +0.533    0         +0.102   -        0     1,023,844   release_1_2.rst
E2     change, proved nets      routed        -10.776   -         +0.102   -        0     1,023,844   release_1_2.rst
E3     change, near the ring    routed        -5.830    -         +0.103   -        0     1,023,844   release_1_2.rst
E4     change, relays           routed        -8.226    -         +0.103   -        0     1,023,844   release_1_2.rst
E5     change, pipeline         routed        -0.756    -         +0.103   -        0     1,023,844   release_1_2.rst
E6     change, two cycles       routed        +0.117    0         +0.103   -        0     1,023,844   release_1_2.rst
E7     change, split decision   routed        +0.156    0         +0.103   -        0     1,023,844   release_1_2.rst
E8     change, flag half way    routed        +0.533    0         +0.103   -        0     1,023,844   release_1_2.rst
E9     change, clock leaves     routed        +0.533    0         +0.103   -        0     1,023,844   release_1_2.rst
R7-P   partition, release       whole run     +0.524    0         +0.099   -        0     519,321     release_1_2.rst
R7-T   changed top, record      whole run     +0.335    0         +0.063   -        0     1,023,844   release_1_2.rst
R8-P   partition, 1.2, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_2.rst
R8-T   changed top, 1.2, clone  whole run     +0.332    0         +0.063   -        0     1,023,844   release_1_2.rst
X2     top extra DRC rules, 1.2 DRC           -         -         -        -        0     -           release_1_2.rst
X3     the same, alone          DRC           -         -         -        -        0     -           release_1_2.rst
W1     top, new layout, 1.3     routed        +0.580    0         +0.077   -        0     1,032,606   release_1_3.rst
R9-P   partition, 1.3, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_3.rst
R9-T   top, 1.3, clone          whole run     +0.375    0         +0.086   -        0     1,032,606   release_1_3.rst
X4     top extra DRC rules, 1.3 DRC           -         -         -        -        0     -           release_1_3.rst
W2     top, 1.4, first layout   routed        +0.610    0         +0.038   -        0     1,033,892   release_1_4.rst
R10-P  partition, 1.4, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_4.rst
R10-T  top, first layout, clone slack         -0.077    -0.331    -        -        -     1,033,892   release_1_4.rst
W3     top, 1.4, repeaters      routed        +0.623    0         +0.060   -        0     1,042,841   release_1_4.rst
R11-P  partition, 1.4, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_4.rst
R11-T  top, 1.4, clone          whole run     +0.313    0         +0.116   -        0     1,042,841   release_1_4.rst
X5     top extra DRC rules, 1.4 DRC           -         -         -        -        0     -           release_1_4.rst
W4     top, 1.5, first layout   routed        +0.712    0         +0.079   -        0     -           release_1_5.rst
W5     top, 1.5, fixed spares   routed        +0.601    0         +0.083   -        0     1,043,761   release_1_5.rst
R12-P  partition, 1.5, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_5.rst
R12-T  top, 1.5, clone          faults        +0.426    0         +0.094   -        0     1,043,761   release_1_5.rst
R13-P  partition, 1.5, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_5.rst
R13-T  top, 1.5, clone          whole run     +0.426    0         +0.094   -        0     1,043,761   release_1_5.rst
X6     top extra DRC rules, 1.5 DRC           -         -         -        -        0     -           release_1_5.rst
M3     trailer behind a word    bench         -         -         -        -        -     -           held_trailer.rst
R14-P  partition, new case      whole run     +0.524    0         +0.099   -        0     519,321     held_trailer.rst
R14-T  top, new case, clone     whole run     +0.426    0         +0.094   -        0     1,043,761   held_trailer.rst
M4     poll after a core reset  bench         -         -         -        -        -     -           release_1_6.rst
R15-P  partition, 1.6, clone    whole run     +0.524    0         +0.099   -        0     519,321     release_1_6.rst
R15-T  top, 1.6, clone          whole run     +0.252    0         +0.081   -        0     1,045,044   release_1_6.rst
X7     top extra DRC rules, 1.6 DRC           -         -         -        -        0     -           release_1_6.rst
====== ======================== ============= ========= ========= ======== ======== ===== =========== ========================

The area of a layout run is the standard-cell area of its level at the last
layout stage that the run reached. It counts every placed core cell of the kit,
decap included, and leaves out fill cells, SRAMs and partition instances, so
for a routed level it includes the clock trees, spare cells and repair
buffers. The cell area that the sign-off records leaves decap out and is
smaller. S1 is the synthesis of the partition at four edge slots, and its area
includes the four SRAMs. The overflow of P1 is the global route estimate after
placement.

Rows R7-B, E1 to E7 and W1 to W5 give the flow's own timing on its nominal extraction
(slow corner for setup, fast for hold), as the change's record explains; the
sign-off rows give the sign-off's. R10-T is the first layout of release
1.4, whose record run was stopped in its DRC check; its WNS and TNS are the
recovery miss of its slack check. R12-T ran every check of the top and
failed only a planted fault's box, and W4's layout was not kept, so its area
is not given.

The areas of runs before R6 were measured on layouts rebuilt from each run's
commit, and each rebuild was held to a figure of its record (cell count,
slack, decap share or the sign-off's area). Two rows stay empty. The layout of
PS1 can't be rebuilt, because the flow's scripts from the clock tree on were
not yet in the repository. No rebuild of T1 matched its record (29,802 cells
and +0.948 ns): four tries at its commit and the one before gave 29,621 to
30,258 cells and +0.707 to +0.949 ns. The row of R3-T takes the layout whose
hold figure it gives.
