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

==== ======================== ============= ========= ========= ======== ======== ===== =========== ========================
Run  What                     Stage reached WNS (ns)  TNS (ns)  Hold     Overflow DRC   Area (um2)  Record
==== ======================== ============= ========= ========= ======== ======== ===== =========== ========================
S1   EDGE_SLOTS 2, 4, 6       synthesis     -         -         -        -        -     588,025     edge_slots.rst
B1   first window after reset bench         -         -         -        -        -     -           bench_first_window.rst
M1   first mutant draw        bench         -         -         -        -        -     -           mutants_first.rst
P1   partition                detail place  +0.315    0         not run  11 edges -     380,081     part_place.rst
P2   partition at 086a5f7     detail place  +0.113    0         not run  -        -     381,160     part_place.rst
T1   top                      detail place  +0.948    0         not run  -        -     -           top_place.rst
==== ======================== ============= ========= ========= ======== ======== ===== =========== ========================

The area of S1 is the partition at four edge slots with its SRAMs; that of P1
is the placed standard cells without the SRAMs. The overflow of P1 is the
global route estimate after placement.
