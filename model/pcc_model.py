import math
import os
import re

# SIZES
PIXELS = 8
BINS = 256
CHIPS = 8
CHIP_BINS = 8
PARTITIONS = 4
COUNT_MAX = 0xFFFF
SATURATED_BIN = 0xFFFF
TOTAL_MASK = (1 << 24) - 1
CORRELATION_MASK = (1 << 19) - 1
RECORD_WORDS = 65
RING_WORDS = 1024
RECORD_BEATS = 2 * RECORD_WORDS

# OPCODES
OPCODE_CODE = 0x1
OPCODE_OWN_SHIFT = 0x2
OPCODE_SHOTS = 0x3
OPCODE_PEAK_THRESHOLD = 0x4
OPCODE_FOREIGN_THRESHOLD = 0x5
OPCODE_EXCLUSION = 0x6
OPCODE_SHOT = 0x8
OPCODE_FRAME_END = 0x9

CONFIG_FIELDS = {
    OPCODE_CODE: ("code", 0xFF),
    OPCODE_OWN_SHIFT: ("own_shift", 0x7),
    OPCODE_SHOTS: ("shots", 0xFFFF),
    OPCODE_PEAK_THRESHOLD: ("peak_threshold", CORRELATION_MASK),
    OPCODE_FOREIGN_THRESHOLD: ("foreign_threshold", CORRELATION_MASK),
    OPCODE_EXCLUSION: ("exclusion", 0xF),
}
RESET_CONFIG = {name: 0 for name, _ in CONFIG_FIELDS.values()}

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pcc_pkg.sv")


def parallel_shifts(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"PARALLEL_SHIFTS\s*=\s*(\d+)", text)
    if not found:
        raise ValueError("PARALLEL_SHIFTS not found in " + path)
    value = int(found.group(1))
    if not 2 <= value <= 6:
        raise ValueError("PARALLEL_SHIFTS out of range: %d" % value)
    return value


# LOGARITHM
LOG_TABLE = [math.floor(2048 * math.log2(1 + k / 64) + 0.5) for k in range(65)]


def log2_fixed(x):
    if not 1 <= x <= 0xFFFF:
        raise ValueError("log argument out of range: %d" % x)
    e = x.bit_length() - 1
    m = (x << (15 - e)) & 0xFFFF
    f = m & 0x7FFF
    i = f >> 9
    t = (f >> 1) & 0xFF
    return 2048 * e + LOG_TABLE[i] + (((LOG_TABLE[i + 1] - LOG_TABLE[i]) * t) >> 8)


# PILE-UP CORRECTION
def coates(histogram, shots):
    total = sum(histogram)
    below = shots - total
    corrected = [0] * BINS
    for b in range(BINS - 1, -1, -1):
        survival = below + histogram[b]
        if survival <= 0:
            corrected[b] = 0
        elif below <= 0:
            corrected[b] = SATURATED_BIN
        else:
            corrected[b] = log2_fixed(survival) - log2_fixed(below)
        below = survival
    return corrected, total >= shots


# CORRELATION
def chips_of_shift(code, shift):
    return [k for k in range(CHIPS) if (code >> ((k + shift) % CHIPS)) & 1]


def correlation(corrected, code, shift):
    chips = chips_of_shift(code, shift)
    values = []
    for lag in range(BINS):
        value = 0
        for k in chips:
            index = lag + CHIP_BINS * k
            if index < BINS:
                value += corrected[index]
        values.append(value)
    return values


def foreign_shifts_seen(pixel, shifts=None):
    if shifts is None:
        shifts = parallel_shifts()
    return [(pixel * (shifts - 1) + i - 1) % 7 for i in range(1, shifts)]


# PEAKS
def own_peaks(values, threshold, exclusion):
    candidates = [lag for lag in range(BINS) if values[lag] >= threshold]
    if not candidates:
        return (0, 0, 0), (0, 0, 0)
    first = min(candidates, key=lambda lag: (-values[lag], lag))
    outside = [lag for lag in candidates if abs(lag - first) > exclusion]
    if not outside:
        return (1, first, values[first]), (0, 0, 0)
    second = min(outside, key=lambda lag: (-values[lag], lag))
    return (1, first, values[first]), (1, second, values[second])


def foreign_peak(corrected, code, own_shift, pixel, threshold, shifts=None):
    best = None
    for j in foreign_shifts_seen(pixel, shifts):
        relative = j + 1
        values = correlation(corrected, code, (own_shift + relative) % CHIPS)
        for lag in range(BINS):
            if values[lag] >= threshold:
                key = (-values[lag], lag, relative)
                if best is None or key < best:
                    best = key
    if best is None:
        return 0, 0, 0, 0
    return 1, best[1], -best[0], best[2]


# PIXEL AND HEADER WORDS
def pixel_words(pixel, histogram, config, shifts=None):
    corrected, exhausted = coates(histogram, config["shots"])
    total = sum(histogram)
    own = correlation(corrected, config["code"], config["own_shift"])
    first, second = own_peaks(own, config["peak_threshold"], config["exclusion"])
    own_word = (pixel << 60) | (first[0] << 55) | (first[1] << 47) | (first[2] << 28)
    own_word |= (second[0] << 27) | (second[1] << 19) | second[2]
    valid, lag, value, relative = foreign_peak(
        corrected, config["code"], config["own_shift"], pixel, config["foreign_threshold"], shifts)
    foreign_word = (1 << 63) | (pixel << 60) | (int(exhausted) << 59) | (relative << 56)
    foreign_word |= (valid << 55) | (lag << 47) | (value << 28) | (total & TOTAL_MASK)
    return own_word, foreign_word


def partition_words(histograms, config, shifts=None):
    words = []
    for pixel in range(PIXELS):
        words.extend(pixel_words(pixel, histograms[pixel], config, shifts))
    return words


def header_word(frame, shot_count, shots, wait, dropped, parity, opcode_errors, overflow):
    word = (frame & 0xFF) << 56
    word |= min(shot_count, 0xFFFF) << 40
    word |= int(min(shot_count, 0xFFFF) != shots) << 39
    word |= min(wait, 2047) << 28
    word |= min(dropped, 15) << 24
    for lane in range(PARTITIONS):
        word |= min(parity[lane], 15) << (8 + 4 * lane)
    word |= min(opcode_errors, 15) << 4
    for lane in range(PARTITIONS):
        word |= int(overflow[lane]) << lane
    return word


HEADER_WAIT_MASK = 0x7FF << 28
HEADER_OVERFLOW_MASK = [1 << lane for lane in range(PARTITIONS)]
HEADER_PARITY_MASK = [0xF << (8 + 4 * lane) for lane in range(PARTITIONS)]


def lane_word(pixel, bin_index, good=True):
    data = (pixel << 8) | bin_index
    parity = 0 if bin(data).count("1") % 2 else 1
    if not good:
        parity ^= 1
    return (parity << 11) | data


def lane_word_good(data):
    return bin(data & 0xFFF).count("1") % 2 == 1


def decode_command(word):
    opcode = (word >> 28) & 0xF
    if opcode in CONFIG_FIELDS:
        name, mask = CONFIG_FIELDS[opcode]
        return "config", name, word & mask
    if opcode == OPCODE_SHOT:
        return "shot", None, None
    if opcode == OPCODE_FRAME_END:
        return "frame_end", None, None
    return "unknown", None, None


# PARTITION MODEL
class Histogram:
    def __init__(self):
        self.counts = [[0] * BINS for _ in range(PIXELS)]

    def add(self, pixel, bin_index):
        if self.counts[pixel][bin_index] < COUNT_MAX:
            self.counts[pixel][bin_index] += 1


def partition_drains(lines, configs, shifts=None):
    """Result words of a partition bench run: lines are (swap, valid, pixel, bin) per cycle."""
    words = []
    frame = Histogram()
    swaps = 0
    for swap, valid, pixel, bin_index in lines:
        if valid:
            frame.add(pixel, bin_index)
        if swap:
            words.extend(partition_words(frame.counts, configs[swaps], shifts))
            swaps += 1
            frame = Histogram()
    if swaps != len(configs):
        raise ValueError("%d swaps for %d configurations" % (swaps, len(configs)))
    return words


# TOP TIME BASE
CORE_PERIOD_PS = 8510
RESET_RELEASE_PS = 200000
CLEAR_MIN_CYCLES = 512
CLEAR_MAX_CYCLES = 600
LEAST_SPACING = 2064
DRAIN_MIN_CYCLES = 2048
ACCEPT_DELAY = 2
LATENCY_BOUND = 2150
WINDOW_BEFORE_PS = 120000
WINDOW_AFTER_PS = 60000
LANE_RESET_BEFORE_PS = 100000
LANE_RESET_AFTER_PS = 200000
FLAG_MARGIN_PS = 300000
STREAM_PREFETCH_WORDS = 4


def core_edge_ps(cycle):
    return cycle * CORE_PERIOD_PS + CORE_PERIOD_PS // 2


def first_edge_after(time_ps):
    cycle = max(0, (time_ps - CORE_PERIOD_PS // 2) // CORE_PERIOD_PS)
    while core_edge_ps(cycle) <= time_ps:
        cycle += 1
    return cycle


def rx_edge_ps(lane, k, period_ps):
    return 2000 + 2000 * lane + k * period_ps


class Marker:
    def __init__(self, index, present, accept):
        self.index = index
        self.present = present
        self.accept = accept

    @property
    def certain(self):
        return self.accept[0] == self.accept[1]

    @property
    def window(self):
        return (core_edge_ps(self.accept[0] - 1) - WINDOW_BEFORE_PS,
                core_edge_ps(self.accept[1] - 1) + WINDOW_AFTER_PS)


class CoreReset:
    def __init__(self, start_ns, length_ns):
        self.start_ps = start_ns * 1000
        self.release_ps = (start_ns + length_ns) * 1000
        self.assert_cycle = first_edge_after(self.start_ps) - 1
        self.release_cycle = first_edge_after(self.release_ps)
        # Words captured before this are dropped, after the end are counted
        self.dead_end_ps = core_edge_ps(self.release_cycle + CLEAR_MIN_CYCLES) - 100000
        self.open_ps = core_edge_ps(self.release_cycle + CLEAR_MAX_CYCLES) + 200000


class TopModel:
    """Timing, frame assignment, ring and records of a top-level run."""

    def __init__(self, commands, events, periods, flags, overflow_zones=(), shifts=None, cut=False):
        self.commands = list(commands)
        self.events = list(events)
        self.periods = list(periods)
        self.flags = flags
        self.overflow_zones = list(overflow_zones)
        self.shifts = shifts
        # With cut, a core reset may end records on the result stream and come right after
        # commands that are taken before it. cuts then gives, for each core reset, the
        # records finished by it and the records kept before it.
        self.cut = cut
        self.cuts = []
        self.resets = [CoreReset(0, RESET_RELEASE_PS // 1000)]
        for kind, _, start, length in self.events:
            if kind == 1:
                self.resets.append(CoreReset(start, length))
        self.resets.sort(key=lambda reset: reset.start_ps)
        self.lane_resets = [[] for _ in range(PARTITIONS)]
        for kind, lane, start, length in self.events:
            if kind == 2:
                self.lane_resets[lane].append(
                    (start * 1000 - LANE_RESET_BEFORE_PS, (start + length) * 1000 + LANE_RESET_AFTER_PS))
        self.ready_low = [(start * 1000, (start + length) * 1000)
                          for kind, _, start, length in self.events if kind == 3]
        self._schedule()

    # COMMAND TIMING
    def _schedule(self):
        """Presentation, transfer and acceptance intervals of every command word.

        A word waits for the queue only behind an end marker that may not be accepted
        yet, or while cmd_ready may still be low after a core reset.
        """
        self.present = []
        self.transfer = []
        self.epoch_of = []
        self.markers = []
        self.epoch_markers = [[] for _ in self.resets]
        previous_cycle = -1
        epoch = -1
        margin = 0 if self.cut else 8
        for index, (cycle, word) in enumerate(self.commands):
            if cycle <= previous_cycle:
                raise ValueError("command %d cycle %d not after %d" % (index, cycle, previous_cycle))
            previous_cycle = cycle
            current = max(j for j, reset in enumerate(self.resets) if reset.release_cycle <= cycle)
            if current != epoch:
                reset = self.resets[current]
                if epoch >= 0 and transfer_previous[1] + margin >= reset.assert_cycle:
                    raise ValueError("command %d in flight at a core reset" % (index - 1))
                epoch = current
                transfer_previous = (-1, -1)
                ready = (reset.release_cycle + CLEAR_MIN_CYCLES,
                         reset.release_cycle + CLEAR_MAX_CYCLES + ACCEPT_DELAY)
                blocked_until = (reset.release_cycle + CLEAR_MIN_CYCLES,
                                 reset.release_cycle + CLEAR_MAX_CYCLES)
            low = max(cycle, transfer_previous[0] + 1)
            high = max(cycle, transfer_previous[1] + 1)
            if epoch + 1 < len(self.resets) and high + margin >= self.resets[epoch + 1].assert_cycle:
                raise ValueError("command %d too close to a core reset" % index)
            transfer = (low, high)
            if low <= blocked_until[1]:
                transfer = (max(low, blocked_until[0]), max(high, blocked_until[1] + 1))
            if self.cut and epoch + 1 < len(self.resets) and transfer[1] >= self.resets[epoch + 1].assert_cycle:
                raise ValueError("command %d may be taken after a core reset" % index)
            kind, _, _ = decode_command(word)
            if kind == "frame_end":
                accept = (max(transfer[0] + ACCEPT_DELAY, ready[0]),
                          max(transfer[1] + ACCEPT_DELAY, ready[1]))
                marker = Marker(index, (low, high), accept)
                if self.cut and epoch + 1 < len(self.resets) and accept[1] >= self.resets[epoch + 1].assert_cycle:
                    raise ValueError("marker %d may be accepted after a core reset" % index)
                marker.transfer = transfer
                marker.epoch = epoch
                self.markers.append(marker)
                self.epoch_markers[epoch].append(marker)
                ready = (accept[0] + DRAIN_MIN_CYCLES, accept[1] + LEAST_SPACING)
                blocked_until = (transfer[0] + 1, accept[1])
            self.present.append((low, high))
            self.transfer.append(transfer)
            self.epoch_of.append(epoch)
            transfer_previous = transfer

    # FRAME ASSIGNMENT OF LANE WORDS
    def _boundaries(self):
        marks = []
        for epoch, reset in enumerate(self.resets):
            marks.append(("reset", reset.start_ps, reset.open_ps, epoch, reset))
        for epoch, markers in enumerate(self.epoch_markers):
            for number, marker in enumerate(markers):
                low, high = marker.window
                marks.append(("marker", low, high, epoch, number))
        marks.sort(key=lambda mark: mark[1])
        return marks

    def classify(self, lane, time_ps):
        """Frames that a word captured at time_ps may be counted in.

        Returns (frames, zone, nominal). frames is a set of (epoch, frame) keys and holds
        None when the word may be dropped. An empty set means that the word can never
        reach a record. zone names the uncertainty ('window', 'reset', 'lane_reset',
        'overflow') or is None, and nominal is the frame that the word's time lies in.
        """
        if not hasattr(self, "_marks"):
            self._marks = self._boundaries()
        nominal = None
        frames = None
        zone = None
        for kind, low, high, epoch, item in self._marks:
            if high < time_ps:
                nominal = (epoch, item + 1) if kind == "marker" else (epoch, 0)
                continue
            if low > time_ps:
                break
            if kind == "reset":
                zone = "reset"
                frames = {None, (epoch, 0)} if time_ps >= item.dead_end_ps else set()
                nominal = (epoch, 0)
            else:
                zone = zone or "window"
                frames = (frames or set()) | {(epoch, item), (epoch, item + 1)}
                nominal = (epoch, item)
        if frames is None:
            frames = {nominal}
        for low, high in self.lane_resets[lane]:
            if low <= time_ps <= high:
                zone = zone or "lane_reset"
                frames = frames | {None}
        for zone_lane, low, high in self.overflow_zones:
            if zone_lane == lane and low <= time_ps <= high:
                zone = zone or "overflow"
                frames = frames | {None}
        return frames, zone, nominal

    # RESULT RING
    def _ready_high(self, cycle):
        """Whether res_ready is high for certain, and whether it may be high."""
        time_ps = core_edge_ps(cycle)
        for low, high in self.ready_low:
            if low - 20000 <= time_ps <= high + 20000:
                return False, False
        if self.flags & 4:
            # toggled by the bench, taken as high one cycle in four for the end time only
            return cycle % 4 == 0, True
        return True, True

    def _ring(self, closed):
        """Keep or drop each accepted frame, with the ring's free words bounded both ways."""
        decisions = {}
        self.record_done = {}
        if not closed:
            return decisions
        events = {}
        for epoch, marker in closed:
            events.setdefault(marker.accept[0], []).append(("early", epoch, marker))
            events.setdefault(marker.accept[1], []).append(("late", epoch, marker))
        resets = {reset.assert_cycle: epoch for epoch, reset in enumerate(self.resets) if epoch}
        horizon = max(marker.accept[1] for _, marker in closed) + 40 * LATENCY_BOUND
        reserved = 0
        streams = {"least": [0, []], "most": [0, []]}
        free_early = {}
        for cycle in range(horizon):
            if cycle in resets:
                if streams["least"][1] and not self.cut:
                    raise ValueError("core reset at cycle %d while a record may be sent" % cycle)
                self.cuts.append((len(self.record_done), sum(decisions.values())))
                reserved = 0
                streams = {"least": [0, []], "most": [0, []]}
            for edge, epoch, marker in events.get(cycle, []):
                if edge == "early":
                    free_early[marker.index] = RING_WORDS - reserved + streams["least"][0] // 2
                    continue
                freed_most = min(reserved, streams["most"][0] // 2 + STREAM_PREFETCH_WORDS)
                free_least = free_early[marker.index]
                free_most = RING_WORDS - reserved + freed_most
                keep = free_least >= RECORD_WORDS
                drop = free_most < RECORD_WORDS
                if keep == drop:
                    raise ValueError("ring outcome of marker %d uncertain (free %d to %d words)"
                                     % (marker.index, free_least, free_most))
                decisions[(epoch, marker.index)] = keep
                if keep:
                    reserved += RECORD_WORDS
                    streams["most"][1].append([marker.accept[0], RECORD_BEATS, marker])
                    streams["least"][1].append(
                        [marker.accept[1] + LATENCY_BOUND - ACCEPT_DELAY - RECORD_BEATS, RECORD_BEATS, marker])
            certain, possible = self._ready_high(cycle)
            for name, ready in (("least", certain), ("most", possible)):
                stream = streams[name]
                queue = stream[1]
                if ready and queue and queue[0][0] <= cycle:
                    queue[0][1] -= 1
                    stream[0] += 1
                    if queue[0][1] == 0:
                        if name == "least":
                            self.record_done[queue[0][2].index] = cycle
                        queue.pop(0)
        if streams["least"][1]:
            raise ValueError("records still queued at the end of the ring model")
        return decisions

    # RECORDS
    def records(self, lanes):
        """Expected and mask words; lanes[N][k] = (valid, data) per rx_clkN edge."""
        frames = {}

        def frame_state(key):
            if key not in frames:
                frames[key] = {
                    "histogram": [Histogram() for _ in range(PARTITIONS)],
                    "parity_low": [0] * PARTITIONS,
                    "parity_high": [0] * PARTITIONS,
                }
            return frames[key]

        for lane in range(PARTITIONS):
            for k, (valid, data) in enumerate(lanes[lane]):
                if not valid:
                    continue
                time_ps = rx_edge_ps(lane, k, self.periods[lane])
                options, zone, _ = self.classify(lane, time_ps)
                good = lane_word_good(data)
                real = [key for key in options if key is not None]
                if good:
                    if len(options) > 1:
                        raise ValueError("lane %d word %d at %d ps with good parity in a %s zone"
                                         % (lane, k, time_ps, zone))
                    if real:
                        frame_state(real[0])["histogram"][lane].add((data >> 8) & 7, data & 0xFF)
                else:
                    for key in real:
                        frame_state(key)["parity_high"][lane] += 1
                    if len(options) == 1 and real:
                        frame_state(real[0])["parity_low"][lane] += 1

        # commands in stream order
        shadow = None
        epoch = -1
        shot_count = opcode_errors = 0
        closed = []
        for index, (cycle, word) in enumerate(self.commands):
            if self.epoch_of[index] != epoch:
                epoch = self.epoch_of[index]
                shadow = dict(RESET_CONFIG)
                shot_count = opcode_errors = 0
                number = 0
            kind, name, value = decode_command(word)
            if kind == "config":
                shadow[name] = value
            elif kind == "shot":
                shot_count += 1
            elif kind == "unknown":
                opcode_errors += 1
            else:
                marker = self.epoch_markers[epoch][number]
                closed.append((epoch, number, marker, dict(shadow), shot_count, opcode_errors))
                number += 1
                shot_count = opcode_errors = 0

        decisions = self._ring([(item[0], item[2]) for item in closed])
        expected = []
        masks = []
        dropped = 0
        last_epoch = None
        for epoch, number, marker, config, shots, opcodes in closed:
            if epoch != last_epoch:
                dropped = 0
                last_epoch = epoch
            if not decisions[(epoch, marker.index)]:
                dropped += 1
                continue
            state = frame_state((epoch, number))
            parity = [min(15, value) for value in state["parity_low"]]
            mask = (1 << 64) - 1
            for lane in range(PARTITIONS):
                if min(15, state["parity_low"][lane]) != min(15, state["parity_high"][lane]):
                    mask &= ~HEADER_PARITY_MASK[lane]
            overflow = [False] * PARTITIONS
            accept_low = core_edge_ps(marker.accept[0])
            accept_high = core_edge_ps(marker.accept[1])
            epoch_start = self.resets[epoch].start_ps
            for lane, low, high in self.overflow_zones:
                if high < epoch_start:
                    continue
                if high + FLAG_MARGIN_PS < accept_low:
                    overflow[lane] = True
                elif low - FLAG_MARGIN_PS <= accept_high:
                    mask &= ~HEADER_OVERFLOW_MASK[lane]
            wait = 0
            if not marker.certain:
                mask &= ~HEADER_WAIT_MASK
            expected.append(header_word(number, shots, config["shots"], wait, dropped,
                                        parity, opcodes, overflow))
            masks.append(mask)
            dropped = 0
            words = [0] * (RECORD_WORDS - 1)
            for q in range(PARTITIONS):
                part = partition_words(state["histogram"][q].counts, config, self.shifts)
                for p in range(PIXELS):
                    words[8 * p + 2 * q] = part[2 * p]
                    words[8 * p + 2 * q + 1] = part[2 * p + 1]
            expected.extend(words)
            masks.extend([(1 << 64) - 1] * len(words))
        self.closed = closed
        self.decisions = decisions
        self.frames = frames
        return expected, masks
