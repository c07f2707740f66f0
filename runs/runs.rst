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
PS1    partition sign-off       whole run     -0.129    -0.313    +0.086   -        0     446,228     part_signoff_1.rst
PS2    partition sign-off       whole run     -0.566    -1.5      +0.09    -        0     -           signoff_2.rst
TS1    top sign-off             stopped       -0.022    -0.022    met      -        -     -           signoff_2.rst
SO1    make signoff, partition  whole run     +0.275    0         +0.099   -        1,254 -           signoff_3.rst
SO1    make signoff, top        stopped at IR +0.537    0         met      -        -     -           signoff_3.rst
SO1-D  partition DRC, refill    DRC only      -         -         -        -        0     -           signoff_3.rst
SO1-T  top DRC and LVS          LVS (1 short) -         -         -        -        -     -           signoff_3.rst
SO2-A  top, new grid            whole run     +0.387    0         +0.104   -        0     -           signoff_4.rst
SO2-P2 partition, delays        whole run     +0.129    0         +0.105   -        0     -           signoff_4.rst
SO3-P  partition                whole run     +0.129    0         +0.105   -        0     -           signoff_5.rst
SO3-T  top                      whole run     +0.440    0         +0.080   -        0     -           signoff_5.rst
FW1    stall of 300 frames      bench         -         -         -        -        -     -           frame_wrap.rst
FW2    split run of 510 frames  bench         -         -         -        -        -     -           frame_wrap.rst
M2     surviving mutants        bench         -         -         -        -        -     -           mutants_closure.rst
T5     top at 5:2 (flow only)   routed        +0.360    0         -0.001   -        0     -           top_outline.rst
R1     release, first attempt   partition GDS -         -         -        -        -     -           release_1.rst
R2     release, second attempt  partition run -         -         -        -        -     -           release_1.rst
R3-P   partition, record        whole run     +0.524    0         +0.099   -        0     -           release_1.rst
R3-T   top, record, attempts    whole run     met       0         -0.057   -        -     -           release_1.rst
R4-T   top, record and release  whole run     +0.126    0         +0.043   -        0     -           release_1.rst
R5     flat timing of 1.0       flat timing   +0.126    0         -0.051   -        -     -           release_1_1.rst
R5-T   top, new clock muxes     routed        -0.037    -0.059    -        -        -     -           release_1_1.rst
R6-P   partition, 1.1           whole run     +0.524    0         +0.099   -        0     -           release_1_1.rst
R6-T   top, 1.1                 whole run     +0.343    0         +0.054   -        0     -           release_1_1.rst
====== ======================== ============= ========= ========= ======== ======== ===== =========== ========================

The area of S1 is the partition at four edge slots with its SRAMs; that of P1
is the placed standard cells without the SRAMs. The overflow of P1 is the
global route estimate after placement.
