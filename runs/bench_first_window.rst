.. ============================================================================
.. bench_first_window.rst    First window after a core reset
.. ============================================================================

##################################
Run B1  First window after a reset
##################################

The ``resets`` run was extended to drive, at the first edge that may act after
a core reset, a sampler word with an edge at phase 0 on every channel, together
with a frame start (commit ``c650a8e``). On the RTL of that commit the run
failed with 58 errors, all in the first window after each of the two core
resets. The first one reads::

    partition 1: event 01010000 is not among the kept events that remain
    (expected frame 0, partition 1, channel 0, fine 0, coarse 0)

Channels with a split of 1 reported their edge at fine 1, and channels with
other splits reported nothing.

The top's data path leaves reset at the synchronizer's release, and it accepts
the frame start at that edge. The partition's data path was held by one more
register (the BIST hold register, reset to "hold"), so its sampler register
left reset one edge later and lost the word of the frame's first window. Only
the late phases, taken from the next word, survived.

The fix (commit ``22c3b6a``) lets the hold register idle in the released
state and ANDs it with the synchronized core reset, as the top does. Both
levels now leave a core reset on the same edge, and the exit from a BIST run
is unchanged.

======================= ========== =========
Commit                  resets run all runs
======================= ========== =========
c650a8e (bench change)  FAIL (58)  11 of 12
22c3b6a (fix)           PASS       12 of 12
======================= ========== =========
