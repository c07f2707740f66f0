.. ============================================================================
.. mutants_first.rst    First mutant draw on the bench
.. ============================================================================

###########################
Run M1  First mutant draw
###########################

The sign-off command drew its mutants on the top's RTL at commit ``e4caf1d``
(``signoff run signoff/etdc_top.toml --only mutants,coverage``, 298 s for the
mutants, 44 s for coverage). Both checks passed: 27 of 30 mutants over all
modules were caught against a bar of 26, and 20 of 20 in control logic
against 14. Line and branch coverage passed at 90% or more.

Three mutants survived. Each was applied by hand to its own instance in a
copy of the RTL, with a monitor that prints when the mutated logic acts, and
all twelve runs were repeated.

======================================================= ========= ===================================
Mutant                                                  Acts?     Why no port shows it
======================================================= ========= ===================================
etdc_mbist.sv:108, u_part2 count_q[0] stuck at 0        never     the counter is cleared again before
                                                                  March starts; the changed address
                                                                  reaches a bank only while its BIST
                                                                  enable is low
etdc_pulse_sync.sv:22, u_part3 capture acknowledge      yes       the extra load carries the same
toggle not reset                                                  snapshot one edge early, inside the
                                                                  four ring cycles that the host waits
                                                                  after a capture
etdc_queue.sv:496, u_part3 entry1_valid_q[1] stuck      never     a bank fetches only while it holds
at 0                                                              fewer than two words, so a pop with
                                                                  two valid words and a third arriving
                                                                  cannot occur
======================================================= ========= ===================================

The search added one test that the first draw lacked: ``tap_mbist`` now ends
with a complete run after the aborted one (commit ``7700888``), which catches a
scratch fault that left the aborted flag set. The second survivor can only be
caught by a check at the exact ring edge at which the capture loads, which
the specification leaves free within four cycles, so it stays a known
survivor.
