# ==============================================================================
# etdc_model.py    Reference model of the edge extractor
# ==============================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

PHASES         = 32
CHANNELS       = 32
PARTITIONS     = 4
LOCAL_CHANNELS = 8
EDGE_SLOTS     = 4
KEEP_SLOTS     = 6
MIN_FRAME      = 256
MAX_FRAME      = 65536
FRAME_BITS     = 5
OVERFLOW_MAX   = 0xFFFF
PHOTON_MAX     = (1 << 21) - 1
STATUS_MAX     = 0xFF
COVERED_MAX    = 127
COVERED_BITS   = 24
CLOSED_MAX     = 255
FULL_RECORD    = 254
WORD_MASK      = (1 << PHASES) - 1

# Control half types
CTRL_EMPTY      = 0
CTRL_INT_HEAD   = 1
CTRL_INT_COUNT  = 2
CTRL_TRL_HEAD   = 3
CTRL_TRL_OVF    = 4
CTRL_TRL_DROP   = 5
CTRL_INT_FRAMES = 6

INTENSITY_WORDS = 17
TRAILER_WORDS   = 5
FRAMING_WORDS   = INTENSITY_WORDS + TRAILER_WORDS


def saturate(value, limit):
    return value if value < limit else limit


# ------------------------------------------------------------------------------
# Channel front end: deskew, bubble filter, leading edges
# ------------------------------------------------------------------------------

def subwindow_bounds(edge_slots=EDGE_SLOTS):
    count = edge_slots // 2
    starts = [-(-PHASES * j // count) for j in range(count + 1)]
    return [(starts[j], starts[j + 1] - 1) for j in range(count)]


def deskew(word, next_word, split):
    if split == 0:
        return word & WORD_MASK
    late = WORD_MASK & ~((1 << split) - 1)
    return (word & ~late & WORD_MASK) | (next_word & late)


def bit(value, index):
    return (value >> index) & 1


def majority(a, b, c):
    return 1 if a + b + c >= 2 else 0


class ChannelFront:
    """Deskew, filter and edge state of one channel between windows."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_sample  = 0
        self.last_filter  = 0

    def window(self, word, next_word, split):
        samples = deskew(word, next_word, split)
        after   = bit(next_word, 0)
        padded  = [self.last_sample] + [bit(samples, p) for p in range(PHASES)] + [after]
        filtered = [majority(padded[p], padded[p + 1], padded[p + 2]) for p in range(PHASES)]

        edges = []
        previous = self.last_filter
        for phase in range(PHASES):
            if filtered[phase] and not previous:
                edges.append(phase)
            previous = filtered[phase]

        self.last_sample = bit(samples, PHASES - 1)
        self.last_filter = filtered[PHASES - 1]
        return samples, filtered, edges


def candidates_of(edges, edge_slots=EDGE_SLOTS):
    """Return (rank, fine) pairs of one channel's candidates."""
    bounds = subwindow_bounds(edge_slots)
    count = len(bounds)
    found = []
    for index, (low, high) in enumerate(bounds):
        inside = [p for p in edges if low <= p <= high]
        if not inside:
            continue
        found.append((index, inside[0]))
        if inside[-1] != inside[0]:
            found.append((count + index, inside[-1]))
    return found


# ------------------------------------------------------------------------------
# Compaction
# ------------------------------------------------------------------------------

def compact(channel_candidates, coarse):
    """Order candidates by rank, then by channel from coarse[2:0]; keep six.

    channel_candidates[i] lists (rank, fine) of local channel i. Returns the
    kept (channel, fine) pairs in slot order and the overflow count.
    """
    start = coarse & 7
    ranked = []
    for channel, found in enumerate(channel_candidates):
        for rank, fine in found:
            ranked.append((rank, (channel - start) % LOCAL_CHANNELS, channel, fine))
    ranked.sort()
    kept = [(channel, fine) for _, _, channel, fine in ranked[:KEEP_SLOTS]]
    return kept, len(ranked) - len(kept)


@dataclass
class WindowResult:
    kept:      list = field(default_factory=list)
    overflow:  int = 0
    popcounts: list = field(default_factory=lambda: [0] * LOCAL_CHANNELS)


class PartitionFront:
    """Eight channel front ends and the compaction of one partition."""

    def __init__(self, edge_slots=EDGE_SLOTS):
        self.edge_slots = edge_slots
        self.channels = [ChannelFront() for _ in range(LOCAL_CHANNELS)]

    def reset(self):
        for channel in self.channels:
            channel.reset()

    def quiet(self):
        return not any(c.last_sample or c.last_filter for c in self.channels)

    def window(self, words, next_words, splits, enables, coarse, in_frame):
        if not any(words) and not any(next_words) and self.quiet():
            return WindowResult()
        found = []
        popcounts = []
        for i, channel in enumerate(self.channels):
            _, _, edges = channel.window(words[i], next_words[i], splits[i])
            if enables[i]:
                found.append(candidates_of(edges, self.edge_slots))
                popcounts.append(len(edges))
            else:
                found.append([])
                popcounts.append(0)
        if not in_frame:
            return WindowResult()
        kept, overflow = compact(found, coarse)
        return WindowResult(kept, overflow, popcounts)


# ------------------------------------------------------------------------------
# Frame acceptance
# ------------------------------------------------------------------------------

class FrameControl:
    """Top acceptance of frame starts, forced ends and frame numbers."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.open          = False
        self.first         = 0
        self.frame_index   = -1
        self.ignored       = 0
        self.forced        = 0

    def window(self, window, request):
        """Return True when this window is the first window of a frame."""
        if not self.open:
            if request:
                return self._begin(window)
            return False
        length = window - self.first
        if request and length >= MIN_FRAME:
            return self._begin(window)
        if length >= MAX_FRAME:
            self.forced = saturate(self.forced + 1, STATUS_MAX)
            return self._begin(window)
        if request:
            self.ignored = saturate(self.ignored + 1, STATUS_MAX)
        return False

    def _begin(self, window):
        self.open = True
        self.first = window
        self.frame_index += 1
        return True

    def coarse(self, window):
        return (window - self.first) & 0xFFFF


# ------------------------------------------------------------------------------
# Port formats
# ------------------------------------------------------------------------------

def partition_event(channel, fine, coarse):
    return ((channel & 7) << 21) | ((fine & 31) << 16) | (coarse & 0xFFFF)


def readout_event(frame, partition, channel, fine, coarse):
    return ((frame & 31) << 26) | ((partition & 3) << 24) | partition_event(channel, fine, coarse)


def control_half(kind, payload=0):
    return (1 << 31) | ((kind & 7) << 28) | (payload & 0x0FFFFFFF)


EMPTY_HALF = control_half(CTRL_EMPTY)


def word_of(half0, half1):
    return (half1 << 32) | half0


def event_word(event_a, event_b=None):
    return word_of(event_a, EMPTY_HALF if event_b is None else event_b)


def record_word(overflow, drops, frame, closed):
    if not 1 <= closed <= CLOSED_MAX:
        raise ValueError(f"a record closes 1 to {CLOSED_MAX} frames, not {closed}")
    return ((closed << 40) | ((frame & 31) << 32)
            | ((drops & 0xFFFF) << 16) | (overflow & 0xFFFF))


def record_fields(word):
    """Record word -> (overflow, drops, frame, closed)."""
    return word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 31, (word >> 40) & 0xFF


def run_records(last_frame, closed, overflow, drops):
    """Records of a run of closed frames that ends at last_frame, oldest first.

    A run of more than 255 frames leaves full records of 254 frames with zero
    counts ahead of its last record, which closes 2 to 255 frames and carries
    the counts of the whole run.
    """
    full = 0
    rest = closed
    while rest > CLOSED_MAX:
        full += 1
        rest -= FULL_RECORD
    first = last_frame - closed + 1
    records = [record_word(0, 0, first + (i + 1) * FULL_RECORD - 1, FULL_RECORD) for i in range(full)]
    records.append(record_word(overflow, drops, last_frame, rest))
    return records


class PendingRecord:
    """Pending record and full-record count of one partition's queue, cycle by cycle."""

    def __init__(self):
        self.valid      = False
        self.overflow   = 0
        self.drops      = 0
        self.frame      = 0
        self.closed     = 0
        self.full       = 0
        self.full_frame = 0

    def cycle(self, room, frame_end=None):
        """One cycle. room: the queue and the mark FIFO take a record.

        frame_end is None or (frame, overflow, drops) of the frame that closes.
        Returns the record word written in this cycle, or None.
        """
        write = self.valid and room
        full_write = write and self.full > 0
        written = None
        if full_write:
            written = record_word(0, 0, self.full_frame, FULL_RECORD)
        elif write:
            written = record_word(self.overflow, self.drops, self.frame, self.closed)

        merge = frame_end is not None and self.valid and (not room or self.full > 0)
        full_add = merge and self.closed == CLOSED_MAX
        if full_write:
            self.full_frame = (self.full_frame - 2) & 31
        elif full_add and self.full == 0:
            self.full_frame = (self.frame - 1) & 31
        self.full += int(full_add) - int(full_write)

        if merge:
            frame, overflow, drops = frame_end
            self.overflow = saturate(self.overflow + overflow, OVERFLOW_MAX)
            self.drops    = saturate(self.drops + drops, OVERFLOW_MAX)
            self.frame    = frame & 31
            self.closed   = 2 if full_add else self.closed + 1
        elif frame_end is not None:
            frame, overflow, drops = frame_end
            self.valid    = True
            self.overflow = overflow
            self.drops    = drops
            self.frame    = frame & 31
            self.closed   = 1
        elif write and not full_write:
            self.valid = False
        return written


def frame_after(record):
    """The top's frame number for a partition's events after its record."""
    return (record_fields(record)[2] + 1) & 31


def trailer_reports(records):
    """Per-frame (overflow, drops, merged) of one partition from its records."""
    reports = []
    for record in records:
        overflow, drops, _, closed = record_fields(record)
        merged = closed > 1
        reports.extend([(0, 0, merged)] * (closed - 1))
        reports.append((overflow, drops, merged))
    return reports


def intensity_halves(first_frame, covered, counts):
    if not 1 <= covered < 1 << COVERED_BITS:
        raise ValueError(f"an intensity record covers 1 to {(1 << COVERED_BITS) - 1} frames, not {covered}")
    over = covered > COVERED_MAX
    halves = [control_half(CTRL_INT_HEAD, ((first_frame & 31) << 23)
                           | (saturate(covered, COVERED_MAX) << 16) | (int(over) << 15))]
    for channel, count in enumerate(counts):
        halves.append(control_half(CTRL_INT_COUNT, (channel << 23) | saturate(count, PHOTON_MAX)))
    halves.append(control_half(CTRL_INT_FRAMES, covered))
    return halves


def trailer_halves(frame, overflows, drops, merged):
    halves = [control_half(CTRL_TRL_HEAD, (frame & 31) << 23)]
    for partition in range(PARTITIONS):
        tag = (partition << 26) | (int(merged[partition]) << 25)
        halves.append(control_half(CTRL_TRL_OVF, tag | (overflows[partition] & 0xFFFF)))
        halves.append(control_half(CTRL_TRL_DROP, tag | (drops[partition] & 0xFFFF)))
    halves.append(EMPTY_HALF)
    return halves


def pack_halves(halves):
    return [word_of(halves[i], halves[i + 1]) for i in range(0, len(halves), 2)]


def intensity_words(first_frame, covered, counts):
    return pack_halves(intensity_halves(first_frame, covered, counts))


def trailer_words(frame, overflows, drops, merged):
    return pack_halves(trailer_halves(frame, overflows, drops, merged))


def queue_place(position):
    """Queue position -> (word, bank, address, half)."""
    word = position // 2
    return word, word % 4, position // 8, position % 2


# ------------------------------------------------------------------------------
# Full-frame count
# ------------------------------------------------------------------------------

FIFO_WORDS     = 512
FILL_STEPS     = 560     # stall steps in which one saturated partition fills an empty FIFO
FILL_EARLIEST  = 480
FILL_LEAD      = 60      # steps from the frame start to the stall
FILL_LATE      = 512     # fewest stall steps before a frame start that fill the FIFO in the frame that ends
FULL_AT_START  = 6
LEVEL_MARGIN   = 16
QUEUE_WORDS    = 1040    # queue and receive buffer of one partition
DRAIN_STEPS    = 600 + FIFO_WORDS + 6 + PARTITIONS * QUEUE_WORDS
FRAME_DRAIN    = FRAMING_WORDS + 16


def full_frame_bounds(ready, reset, breaks, starts, kept):
    """Lowest and highest full-frame count that the block can show at each step.

    The count can't be followed cycle by cycle without the FIFO, so each frame
    is classed from the stalls. The level grows by at most one word for each
    step with ready low. The block has drained once ready has stayed high
    without a saturated partition for long enough to read every word that the
    queues, the FIFO and the framing of the frames since can hold. A frame is
    full when a stall fills the FIFO inside it as below, or when it starts
    while a filled FIFO is still stalled. A frame is never full when the bound
    of the level stays below 512 words. Any other frame may or may not count,
    and widens the bounds.

    A stall fills the FIFO when the block has drained at the frame start, the
    stall begins FILL_LEAD steps after it and lasts FILL_STEPS steps, one
    partition keeps six events in every window of it, and no frame starts
    before its end. No record of an earlier frame then slows the merge, and no
    intensity record or trailer holds back the merged words just short of full.

    A stall with the same lead in a frame opened earlier, which begins FILL_LATE
    or more steps before the next frame start and lasts past it, fills the FIFO
    by the last cycle of the frame that ends. A trace of the count showed the
    first full cycle as that last cycle for a stall of exactly FILL_LATE steps.
    The frame then counts, and so does the next one at its start, so the two
    decisions can come on consecutive edges.

    ready, reset and starts hold one flag a step, breaks the steps at which a
    memory test run hands back, and kept the four kept-event counts of a step.
    """
    length = len(ready)
    breaks = set(breaks)
    heavy = [max(counts) >= KEEP_SLOTS for counts in kept]

    # Bound of the FIFO level, and drained steps
    level = [0] * length
    drained = [True] * length
    bound = 0
    calm = True
    framed = 0
    run_first = None
    run_generated = 0
    for s in range(length):
        if reset[s] or s in breaks:
            bound = 0
            calm = True
            framed = 0
            run_first = None
        if reset[s]:
            continue
        framed += starts[s]
        if not ready[s] or heavy[s]:
            if not ready[s]:
                bound = min(bound + 1, FIFO_WORDS)
            calm = False
            run_first = None
        else:
            if run_first is None:
                run_first = s
                run_generated = 0
            run_generated += sum(kept[s])
            if not calm and s - run_first >= DRAIN_STEPS + FRAME_DRAIN * framed + run_generated:
                bound = 0
                calm = True
                framed = 0
        level[s] = bound
        drained[s] = calm

    # Frames and stalls, by segment
    frames = []
    current = None
    for s in range(length):
        if reset[s] or s in breaks:
            if current is not None:
                frames.append((current, s - 1))
                current = None
        if reset[s]:
            continue
        if starts[s]:
            if current is not None:
                frames.append((current, s - 1))
            current = s
    if current is not None:
        frames.append((current, length - 1))
    frame_of = {}
    for first, last in frames:
        frame_of[first] = last

    def segment_clear(first, last):
        return not any(reset[s] or s in breaks for s in range(first + 1, last + 1))

    def saturated(first, last):
        return any(all(kept[t][k] >= KEEP_SLOTS for t in range(first, last + 1)) for k in range(PARTITIONS))

    fills = []
    s = 0
    while s < length:
        if ready[s] or reset[s]:
            s += 1
            continue
        first = s
        while s < length and not ready[s] and not reset[s]:
            s += 1
        last = s - 1
        opened = [f for f, _ in frames if f <= first and frame_of[f] >= first]
        if not opened or first < FILL_LEAD:
            continue
        start = opened[0]
        end = frame_of[start]
        lead = first - FILL_LEAD
        clear = segment_clear(lead, last) and drained[lead] and all(ready[lead:first])

        # (frame, first step its increment may show, last step it may be missing, full from, stall end)
        full_from = first + FILL_STEPS
        if (start == lead and end >= full_from and last >= full_from and clear
                and saturated(first - 10, full_from)):
            fills.append((start, first + FILL_EARLIEST, full_from, full_from, last))
        elif (start <= lead and end + 1 - first >= FILL_LATE and end + 1 <= last - 4 and clear
                and saturated(first - 10, end)):
            fills.append((start, first + FILL_EARLIEST, end + FULL_AT_START, end, last))

    # Count windows: (first step the increment may show, last step it may be missing, sure)
    windows = []
    for first, last in frames:
        window = None
        for start, earliest, latest, full_from, stall_end in fills:
            if start == first:
                window = (earliest, latest, True)
            elif full_from < first <= stall_end - 4:
                window = (first, first + FULL_AT_START, True)
        if window is None:
            top = max(level[max(first - 2, 0):min(last + 7, length)])
            if top + LEVEL_MARGIN < FIFO_WORDS:
                continue
            window = (first, last + FULL_AT_START, False)
        windows.append(window)

    # Bounds per step, cleared by each core reset
    epoch = [0] * length
    for s in range(1, length):
        epoch[s] = epoch[s - 1] + int(bool(reset[s]) and not reset[s - 1])
    rises = [0] * (length + 1)
    sures = [0] * (length + 1)
    for first, end, certain in windows:
        rises[first] += 1
        if certain and end + 1 < length and epoch[end + 1] == epoch[first]:
            sures[end + 1] += 1
    low = [0] * length
    high = [0] * length
    sure = 0
    seen = 0
    for s in range(length):
        if reset[s]:
            sure = 0
            seen = 0
            continue
        sure += sures[s]
        seen += rises[s]
        low[s] = min(sure, STATUS_MAX)
        high[s] = min(seen, STATUS_MAX)
    return low, high


# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

@dataclass
class Frame:
    index:     int
    first:     int
    closed_at: int = -1
    kept:      list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    overflow:  list = field(default_factory=lambda: [0] * PARTITIONS)
    photons:   list = field(default_factory=lambda: [0] * CHANNELS)

    @property
    def number(self):
        return self.index & 31


@dataclass
class Config:
    splits:  list = field(default_factory=lambda: [0] * CHANNELS)
    enables: list = field(default_factory=lambda: [1] * CHANNELS)

    def copy(self):
        return Config(list(self.splits), list(self.enables))


@dataclass
class Step:
    words:   list            # 32 raw channel words of this window
    request: int = 0
    in_reset: int = 0


@dataclass
class StepResult:
    first_of_frame: bool = False
    in_frame:       bool = False
    frame:          int = -1
    coarse:         int = 0
    results:        list = field(default_factory=lambda: [WindowResult() for _ in range(PARTITIONS)])


class Segment:
    """One stretch of core operation between resets of the data path."""

    def __init__(self, edge_slots=EDGE_SLOTS):
        self.fronts = [PartitionFront(edge_slots) for _ in range(PARTITIONS)]
        self.control = FrameControl()
        self.frames = []


class BlockModel:
    """Runs steps through the data path and frames, one window a step.

    A step in reset resets the data path. breaks lists step indices where a
    new segment starts without a reset step (a memory test run).
    """

    def __init__(self, edge_slots=EDGE_SLOTS):
        self.edge_slots = edge_slots

    def run(self, steps, configs, breaks=()):
        results = []
        segments = [Segment(self.edge_slots)]
        breaks = set(breaks)
        window = 0
        for index, step in enumerate(steps):
            if step.in_reset or index in breaks:
                if segments[-1].frames or window:
                    segments.append(Segment(self.edge_slots))
                window = 0
            if step.in_reset:
                results.append(StepResult())
                continue
            segment = segments[-1]
            config = configs[index]
            next_words = steps[index + 1].words if index + 1 < len(steps) else [0] * CHANNELS
            starts = segment.control.window(window, step.request)
            if starts:
                if segment.frames:
                    segment.frames[-1].closed_at = index
                segment.frames.append(Frame(segment.control.frame_index, window))
            in_frame = segment.control.open
            coarse = segment.control.coarse(window)
            result = StepResult(starts, in_frame, segment.control.frame_index if in_frame else -1, coarse)
            for k, front in enumerate(segment.fronts):
                low = LOCAL_CHANNELS * k
                high = low + LOCAL_CHANNELS
                outcome = front.window(step.words[low:high], next_words[low:high],
                                       config.splits[low:high], config.enables[low:high],
                                       coarse, in_frame)
                result.results[k] = outcome
                if in_frame:
                    frame = segment.frames[-1]
                    for channel, fine in outcome.kept:
                        frame.kept[k].append(partition_event(channel, fine, coarse))
                    frame.overflow[k] = saturate(frame.overflow[k] + outcome.overflow, OVERFLOW_MAX)
                    for i, count in enumerate(outcome.popcounts):
                        channel = low + i
                        frame.photons[channel] = saturate(frame.photons[channel] + count, PHOTON_MAX)
            results.append(result)
            window += 1
        return results, segments


def ideal_readout(segment):
    """Readout words of a segment when nothing is dropped or merged.

    Order between partitions and framing words is free at the port; this list
    keeps each partition's words in queue order, frame by frame.
    """
    words = []
    for frame in segment.frames:
        if frame.closed_at < 0:
            break
        for k in range(PARTITIONS):
            events = [readout_event(frame.index, k, e >> 21, (e >> 16) & 31, e & 0xFFFF)
                      for e in frame.kept[k]]
            for i in range(0, len(events), 2):
                words.append(event_word(events[i], events[i + 1] if i + 1 < len(events) else None))
        words.extend(intensity_words(frame.index, 1, frame.photons))
        words.extend(trailer_words(frame.index, frame.overflow, [0] * PARTITIONS, [0] * PARTITIONS))
    return words
