# ==============================================================================
# test_model.py    Hand-worked cases for the reference model
# ==============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import etdc_model as m


def run_channel(raw_words, split):
    front = m.ChannelFront()
    padded = list(raw_words) + [0]
    return [front.window(padded[n], padded[n + 1], split) for n in range(len(raw_words))]


def edges_of(outcomes):
    return [edges for _, _, edges in outcomes]


# ------------------------------------------------------------------------------
# Deskew
# ------------------------------------------------------------------------------

def test_deskew_split_zero_keeps_the_word():
    assert m.deskew(0x12345678, 0x9ABCDEF0, 0) == 0x12345678


def test_deskew_split_sixteen_takes_the_upper_half_late():
    assert m.deskew(0x12345678, 0x9ABCDEF0, 16) == 0x9ABC5678


def test_deskew_split_one_keeps_only_phase_zero():
    assert m.deskew(0x00000001, 0x9ABCDEF0, 1) == 0x9ABCDEF1


def test_deskew_split_thirty_one_moves_only_phase_thirty_one():
    assert m.deskew(0x7FFFFFFF, 0x80000000, 31) == 0xFFFFFFFF
    assert m.deskew(0xFFFFFFFF, 0x00000000, 31) == 0x7FFFFFFF


# ------------------------------------------------------------------------------
# Bubble at phase 31 and edge at phase 0, for each split
# ------------------------------------------------------------------------------

# Deskewed samples: ones at 27..30 of window 1, a bubble at 31, ones at 0..2 of window 2.
BUBBLE_RAW = {
    0:  [0, 0x78000000, 0x00000007, 0],
    1:  [0, 0x78000000 & 1, 0x78000001, 0x00000006],
    16: [0, 0x00000000, 0x78000007, 0],
    31: [0, 0x78000000, 0x00000007, 0],
}


def test_bubble_at_phase_31_gives_one_edge_for_every_split():
    for split, raw in BUBBLE_RAW.items():
        outcomes = run_channel(raw, split)
        assert outcomes[1][0] == 0x78000000, split
        assert outcomes[2][0] == 0x00000007, split
        assert edges_of(outcomes) == [[], [27], [], []], split


# Deskewed samples: ones at 0..2 of window 1 after a dark window 0.
EDGE0_RAW = {
    0:  [0, 0x00000007, 0, 0],
    1:  [0, 0x00000001, 0x00000006, 0],
    16: [0, 0x00000007, 0, 0],
    31: [0, 0x00000007, 0, 0],
}


def test_edge_at_phase_zero_for_every_split():
    for split, raw in EDGE0_RAW.items():
        outcomes = run_channel(raw, split)
        assert outcomes[1][0] == 0x00000007, split
        assert edges_of(outcomes) == [[], [0], [], []], split


def test_pulse_across_the_window_edge_is_one_edge():
    outcomes = run_channel([0xC0000000, 0x00000003, 0], 0)
    assert edges_of(outcomes) == [[30], [], []]


def test_filter_removes_a_glitch_and_fills_a_bubble():
    outcomes = run_channel([1 << 12], 0)
    assert edges_of(outcomes) == [[]]
    outcomes = run_channel([0b11011 << 5], 0)
    assert edges_of(outcomes) == [[5]]


def test_reset_history_counts_as_zero():
    outcomes = run_channel([0x00000003], 0)
    assert edges_of(outcomes) == [[0]]


# ------------------------------------------------------------------------------
# Sub-windows and candidates
# ------------------------------------------------------------------------------

def test_subwindow_bounds():
    assert m.subwindow_bounds(2) == [(0, 31)]
    assert m.subwindow_bounds(4) == [(0, 15), (16, 31)]
    assert m.subwindow_bounds(6) == [(0, 10), (11, 21), (22, 31)]


def test_first_and_last_edge_of_each_half():
    assert m.candidates_of([3, 9, 12, 20, 25, 30]) == [(0, 3), (2, 12), (1, 20), (3, 30)]


def test_single_edge_in_a_half_is_one_candidate():
    assert m.candidates_of([7, 18]) == [(0, 7), (1, 18)]


# ------------------------------------------------------------------------------
# Compaction
# ------------------------------------------------------------------------------

def test_rotation_starts_at_coarse_channel():
    full = [[(0, 2), (1, 18), (2, 10), (3, 26)] for _ in range(8)]
    kept, overflow = m.compact(full, coarse=13)
    assert kept == [(5, 2), (6, 2), (7, 2), (0, 2), (1, 2), (2, 2)]
    assert overflow == 26


def test_rank_before_channel():
    found = [[] for _ in range(8)]
    found[1] = [(0, 2), (1, 18), (2, 10), (3, 26)]
    found[6] = [(0, 4), (1, 20)]
    found[7] = [(0, 9)]
    kept, overflow = m.compact(found, coarse=0)
    assert kept == [(1, 2), (6, 4), (7, 9), (1, 18), (6, 20), (1, 10)]
    assert overflow == 1


def test_disabled_channel_reports_nothing():
    front = m.PartitionFront()
    words = [0x00070000] * 8
    result = front.window(words, [0] * 8, [0] * 8, [1, 0, 1, 1, 1, 1, 1, 1], coarse=0, in_frame=True)
    assert [c for c, _ in result.kept] == [0, 2, 3, 4, 5, 6]
    assert result.popcounts == [1, 0, 1, 1, 1, 1, 1, 1]
    assert result.overflow == 1


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

def test_frame_acceptance():
    control = m.FrameControl()
    assert not control.window(0, 0)
    assert control.window(5, 1) and control.frame_index == 0
    assert not control.window(6, 1)
    assert not control.window(5 + 255, 1)
    assert control.window(5 + 256, 1) and control.frame_index == 1
    assert control.ignored == 2
    assert control.coarse(5 + 256 + 7) == 7


def test_forced_frame_end():
    control = m.FrameControl()
    control.window(0, 1)
    assert not control.window(65535, 0)
    assert control.window(65536, 0)
    assert control.forced == 1 and control.frame_index == 1
    assert control.coarse(65536) == 0


def test_block_frames_and_coarse():
    steps = [m.Step([0] * 32, 0, 1)] + [m.Step([0] * 32) for _ in range(600)]
    steps[10].request = 1
    steps[300].request = 1
    steps[20].words = list(steps[20].words)
    steps[20].words[0] = 0x00000300
    steps[20].words[24] = 0x00000300
    steps[299].words = [0x00700000] + [0] * 31
    configs = [m.Config() for _ in steps]
    results, segments = m.BlockModel().run(steps, configs)
    frames = segments[-1].frames
    assert [f.first for f in frames] == [9, 299]
    assert frames[0].kept[0] == [m.partition_event(0, 8, 10), m.partition_event(0, 20, 289)]
    assert frames[0].kept[3] == [m.partition_event(0, 8, 10)]
    assert frames[0].photons[0] == 2 and frames[0].photons[24] == 1
    assert results[10].first_of_frame and results[300].first_of_frame


# ------------------------------------------------------------------------------
# Port formats
# ------------------------------------------------------------------------------

def test_readout_event_fields():
    assert m.readout_event(3, 2, 5, 17, 0x1234) == 0x0EB11234
    assert m.readout_event(35, 2, 5, 17, 0x1234) == 0x0EB11234


def test_event_word_with_one_event():
    assert m.event_word(0x0EB11234) == 0x80000000_0EB11234


def test_intensity_record_layout():
    counts = list(range(32))
    words = m.intensity_words(7, 1, counts)
    assert len(words) == m.INTENSITY_WORDS
    assert words[0] & 0xFFFFFFFF == 0x93810000
    assert words[0] >> 32 == 0xA0000000
    assert words[1] == (((0xA0000000 | (2 << 23) | 2) << 32) | (0xA0000000 | (1 << 23) | 1))
    assert words[16] == ((0xE0000001 << 32) | (0xA0000000 | (31 << 23) | 31))


def test_intensity_count_saturates():
    words = m.intensity_words(0, 200, [m.PHOTON_MAX + 5] + [0] * 31)
    assert (words[0] >> 16) & 0x7F == 127
    assert (words[0] >> 15) & 1 == 1
    assert (words[0] >> 32) & 0x1FFFFF == m.PHOTON_MAX


def test_intensity_covered_flag_only_above_127():
    assert (m.intensity_words(0, 127, [0] * 32)[0] >> 15) & 0x1FF == 127 << 1
    assert (m.intensity_words(0, 128, [0] * 32)[0] >> 15) & 0x1FF == (127 << 1) | 1


def test_intensity_last_half_holds_the_exact_count():
    for covered in (1, 127, 128, 200, 16_646_145, (1 << 24) - 1):
        assert m.intensity_words(0, covered, [0] * 32)[16] >> 32 == 0xE0000000 | covered
    with pytest.raises(ValueError):
        m.intensity_words(0, 1 << 24, [0] * 32)


def test_trailer_layout():
    words = m.trailer_words(9, [1, 5, 0, 0], [2, 0, 0, 7], [0, 1, 0, 0])
    assert len(words) == m.TRAILER_WORDS
    assert words[0] == ((0xC0000001 << 32) | 0xB4800000)
    assert words[1] == ((0xC6000005 << 32) | 0xD0000002)
    assert words[4] == ((0x80000000 << 32) | 0xDC000007)


def test_record_word_and_queue_place():
    assert m.record_word(3, 4, 6, 2) == (2 << 40) | (6 << 32) | (4 << 16) | 3
    assert m.queue_place(13) == (6, 2, 1, 1)
    assert m.FRAMING_WORDS == 22


def test_record_closes_at_most_255_frames():
    with pytest.raises(ValueError):
        m.record_word(0, 0, 0, 256)
    with pytest.raises(ValueError):
        m.record_word(0, 0, 0, 0)


def test_run_of_255_frames_is_one_record():
    assert m.run_records(300, 255, 5, 6) == [m.record_word(5, 6, 300, 255)]


def test_long_runs_split_into_full_records():
    assert m.run_records(301, 256, 5, 6) == [m.record_word(0, 0, 299, 254), m.record_word(5, 6, 301, 2)]
    records = m.run_records(1000, 900, 7, 8)
    closed = [m.record_fields(r)[3] for r in records]
    assert closed == [254, 254, 254, 138]
    assert sum(closed) == 900
    assert all(c >= 2 for c in closed)


def test_frame_numbers_follow_the_record_frame():
    frame = 17
    for closed in (1, 31, 32, 33, 255, 256, 300, 509, 510, 4000):
        last = frame + closed - 1
        for record in m.run_records(last, closed, 0, 0):
            assert m.frame_after(record) == (m.record_fields(record)[2] + 1) & 31
        frame = last + 1
        assert m.frame_after(m.run_records(last, closed, 0, 0)[-1]) == frame & 31


def test_trailers_of_a_long_run_stay_aligned():
    for closed in (1, 2, 255, 256, 257, 600, 5000):
        reports = m.trailer_reports(m.run_records(closed + 9, closed, 11, 12))
        assert len(reports) == closed
        assert reports[-1] == (11, 12, closed > 1)
        assert all(r == (0, 0, True) for r in reports[:-1])


def pending_run(closed, first=0):
    """A pending record that has merged frames first..first+closed-1 with the queue blocked."""
    queue = m.PendingRecord()
    for frame in range(first, first + closed):
        assert queue.cycle(False, (frame, 0, 0)) is None
    return queue


def test_full_write_and_split_in_one_cycle():
    queue = pending_run(509, 30)
    assert (queue.full, queue.closed) == (1, 255)
    written = queue.cycle(True, (30 + 509, 0, 0))
    assert m.record_fields(written)[2:] == ((30 + 253) & 31, 254)
    assert (queue.full, queue.closed, queue.frame) == (1, 2, (30 + 509) & 31)
    assert m.record_fields(queue.cycle(True))[2:] == ((30 + 507) & 31, 254)
    assert m.record_fields(queue.cycle(True))[2:] == ((30 + 509) & 31, 2)
    assert not queue.valid


def test_pending_write_and_frame_end_in_one_cycle():
    queue = pending_run(255, 4)
    written = queue.cycle(True, (259, 3, 0))
    assert m.record_fields(written)[2:] == ((4 + 254) & 31, 255)
    assert (queue.valid, queue.full, queue.closed, queue.frame, queue.overflow) == (True, 0, 1, 259 & 31, 3)


def test_cycle_records_match_run_records():
    for closed in (1, 2, 255, 256, 509, 510, 511, 800):
        queue = pending_run(closed, 30)
        records = []
        while queue.valid:
            records.append(queue.cycle(True))
        assert records == m.run_records(30 + closed - 1, closed, 0, 0)


def test_ideal_readout_pairs_events_per_partition():
    steps = [m.Step([0] * 32, 0, 1)] + [m.Step([0] * 32) for _ in range(300)]
    steps[2].request = 1
    steps[3].words = [0x00000700, 0x00070000, 0x07000000] + [0] * 29
    steps[290].request = 1
    configs = [m.Config() for _ in steps]
    _, segments = m.BlockModel().run(steps, configs)
    words = m.ideal_readout(segments[-1])
    first = m.readout_event(0, 0, 0, 8, 1)
    second = m.readout_event(0, 0, 1, 16, 1)
    third = m.readout_event(0, 0, 2, 24, 1)
    assert words[0] == m.event_word(first, second)
    assert words[1] == m.event_word(third)
    assert len(words) == 2 + m.FRAMING_WORDS


# ------------------------------------------------------------------------------
# Full-frame count
# ------------------------------------------------------------------------------

def stall_steps(length, reset_steps=4):
    ready = [1] * length
    reset = [1] * reset_steps + [0] * (length - reset_steps)
    starts = [0] * length
    kept = [[0] * 4 for _ in range(length)]
    return ready, reset, starts, kept


def fill(ready, starts, kept, first, stall, frame_length):
    starts[first] = 1
    for s in range(first + 4, first + m.FILL_LEAD + stall):
        kept[s][1] = m.KEEP_SLOTS
    for s in range(first + m.FILL_LEAD, first + m.FILL_LEAD + stall):
        ready[s] = 0
    starts[first + frame_length] = 1


def test_full_frames_stay_zero_without_stalls():
    ready, reset, starts, kept = stall_steps(3000)
    starts[10] = starts[1000] = 1
    for s in range(20, 900):
        kept[s] = [6, 6, 6, 6]
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert set(low) == set(high) == {0}


def test_full_frames_count_a_filled_frame_once():
    ready, reset, starts, kept = stall_steps(8000)
    fill(ready, starts, kept, 100, 700, 6800)
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    first = 100 + m.FILL_LEAD
    assert (low[first + m.FILL_EARLIEST - 1], high[first + m.FILL_EARLIEST - 1]) == (0, 0)
    assert (low[first + m.FILL_STEPS + 1], high[first + m.FILL_STEPS + 1]) == (1, 1)
    assert (low[7999], high[7999]) == (1, 1)


def test_full_frames_frame_before_the_drain_is_unknown():
    ready, reset, starts, kept = stall_steps(4000)
    fill(ready, starts, kept, 100, 700, 1500)
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert (low[3999], high[3999]) == (1, 2)


def test_full_frames_short_stall_is_never_full():
    ready, reset, starts, kept = stall_steps(2000)
    fill(ready, starts, kept, 100, 300, 1000)
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert set(low) == set(high) == {0}


def test_full_frames_stall_too_close_to_a_start_is_unknown():
    ready, reset, starts, kept = stall_steps(2000)
    fill(ready, starts, kept, 100, 700, 400)
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert low[1999] < high[1999]


def test_full_frames_saturate_and_clear_at_a_core_reset_only():
    length = 80000
    ready, reset, starts, kept = stall_steps(length)
    fill(ready, starts, kept, 100, 70000, 1100)
    for s in range(1200, 70000, 256):
        starts[s] = 1
    low, high = m.full_frame_bounds(ready, reset, [70500], starts, kept)
    assert (low[69000], high[69000]) == (255, 255)
    assert (low[75000], high[75000]) == (255, 255)
    for s in range(76000, 76010):
        reset[s] = 1
    low, high = m.full_frame_bounds(ready, reset, [70500], starts, kept)
    assert (low[76010], high[76010]) == (0, 0)


def late_fill(ready, starts, kept, first, frame_length, before):
    """A frame from first whose stall begins before steps ahead of the next start and ends 300 after it."""
    end = first + frame_length
    stall = end - before
    starts[first] = starts[end] = 1
    for s in range(stall - m.FILL_LEAD + 4, end):
        kept[s][2] = m.KEEP_SLOTS
    for s in range(stall, end + 300):
        ready[s] = 0
    return end


def test_full_frames_late_fill_counts_both_frames():
    for before in (m.FILL_LATE, m.FILL_LATE + 1, m.FILL_LATE + 2):
        ready, reset, starts, kept = stall_steps(4000)
        end = late_fill(ready, starts, kept, 100, 1200, before)
        low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
        assert (low[end - before - 1], high[end - before - 1]) == (0, 0), before
        assert (low[end + m.FULL_AT_START + 1], high[end + m.FULL_AT_START + 1]) == (2, 2), before
        assert (low[3999], high[3999]) == (2, 2), before


def test_full_frames_late_fill_one_step_short_is_unknown():
    ready, reset, starts, kept = stall_steps(4000)
    late_fill(ready, starts, kept, 100, 1200, m.FILL_LATE - 1)
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert (low[3999], high[3999]) == (0, 2)


def test_full_frames_late_fill_needs_a_drained_block():
    ready, reset, starts, kept = stall_steps(4000)
    end = late_fill(ready, starts, kept, 100, 1200, m.FILL_LATE)
    for s in range(200, 300):
        ready[s] = 0
    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
    assert low[end + m.FULL_AT_START + 1] < high[end + m.FULL_AT_START + 1]
