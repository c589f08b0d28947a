"""Behavioural reference model of the Mbarara-ACQ capture chain."""

from dataclasses import dataclass, field

import numpy as np

SAMPLES_PER_CYCLE = 14
SAMPLE_RATE_MHZ = 1925.0
BIT_RATE_MHZ = 480.0
WORD_BITS = 12
WORD_MASK = (1 << WORD_BITS) - 1
LANES_PER_ADC = 4
PARTITIONS = 4
LANE_CHOICES = (8, 12)
SLOTS = 16

FRAME_PATTERN = 0xFC0
LOCK_COUNT = 4
MARGIN = 4
SKEW_WINDOW = 16
INDEX_MODULUS = 512
SRAM_WORDS = 256
HOLDOVER_LIMIT = 1024

# Offset of a lane's word end from lane 0's, in bits, that puts both words in one sample
GROUP_WINDOW = (-6, 5)

# Phase tracker settings, with phase and rate in 1/65536 of a sample
FRACTION_BITS = 16
SAMPLE_UNIT = 1 << FRACTION_BITS
PHASE_MODULUS = 4 * SAMPLE_UNIT
NOMINAL_RATE = round(SAMPLE_UNIT * (SAMPLES_PER_CYCLE - 4 * SAMPLES_PER_CYCLE * BIT_RATE_MHZ / SAMPLE_RATE_MHZ))
ACQUIRE_CYCLES = 8
ACQUIRE_EDGES = 2
GAIN_SHIFTS = (5, 6, 7, 8)
CORRECTIONS_PER_GAIN = 4
RATE_LIMIT = round(SAMPLE_UNIT * 4 * SAMPLES_PER_CYCLE * BIT_RATE_MHZ / SAMPLE_RATE_MHZ * 600e-6)
HYSTERESIS = SAMPLE_UNIT // 4
SHORTEST_BIT = 3

# Read engine timing in core cycles
INDEX_DELAY = 2
READ_SPACING = 3


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Size:
    lanes: int

    def __post_init__(self):
        if self.lanes not in LANE_CHOICES:
            raise ModelError(f"{self.lanes} lanes per partition, the design takes 8 or 12")

    @property
    def channels(self):
        return PARTITIONS * self.lanes

    @property
    def adcs(self):
        return self.channels // LANES_PER_ADC

    @property
    def beats(self):
        return self.channels // SLOTS

    @property
    def map_entries(self):
        return self.channels


@dataclass
class Stimulus:
    words: np.ndarray
    delays: np.ndarray
    ppm: float = 0.0
    training_words: int = 40
    tail_words: int = 16
    pattern: int = FRAME_PATTERN

    def lane_bits(self, lane):
        data = [int(w) for w in self.words[:, lane]]
        stream = [self.pattern] * self.training_words + data + [0] * self.tail_words
        return np.array([(w >> (WORD_BITS - 1 - i)) & 1 for w in stream for i in range(WORD_BITS)], dtype=np.uint8)

    def cycles(self):
        total_bits = (self.training_words + len(self.words) + self.tail_words) * WORD_BITS
        bits_per_cycle = SAMPLES_PER_CYCLE * self.bits_per_sample()
        return int((total_bits + min(0.0, float(np.min(self.delays)))) / bits_per_cycle) - 1

    def bits_per_sample(self):
        return BIT_RATE_MHZ * (1.0 + self.ppm * 1e-6) / SAMPLE_RATE_MHZ

    def lane_samples(self, lane, cycles=None):
        if cycles is None:
            cycles = self.cycles()
        bits = self.lane_bits(lane)
        positions = np.arange(cycles * SAMPLES_PER_CYCLE) * self.bits_per_sample() - self.delays[lane]
        slots = np.floor(positions).astype(np.int64)

        # before the stream the ADC is still training
        pattern_bits = np.array([(self.pattern >> (WORD_BITS - 1 - i)) & 1 for i in range(WORD_BITS)], dtype=np.uint8)
        samples = np.zeros(len(slots), dtype=np.uint8)
        early = slots < 0
        samples[early] = pattern_bits[slots[early] % WORD_BITS]
        inside = (slots >= 0) & (slots < len(bits))
        samples[inside] = bits[slots[inside]]
        return samples


@dataclass
class LaneResult:
    bits: list = field(default_factory=list)
    picks: list = field(default_factory=list)
    tracking_cycle: int = None
    lost_cycle: int = None
    words: list = field(default_factory=list)
    lock_cycle: int = None
    slips: int = 0


def track_lane(samples, holdover_limit=HOLDOVER_LIMIT):
    cycles = len(samples) // SAMPLES_PER_CYCLE
    edges = (np.flatnonzero(samples[1:] != samples[:-1]) + 1).tolist()
    result = LaneResult()

    # phase is the expected edge position modulo 4 samples
    tracking = False
    bins = [0, 0, 0, 0]
    window = 0
    phase = 0
    rate = NOMINAL_RATE
    corrections = 0
    edge_bin = 0
    last_pick = -SAMPLES_PER_CYCLE
    quiet = 0
    next_edge = 0

    for cycle in range(cycles):
        start = cycle * SAMPLES_PER_CYCLE
        end = start + SAMPLES_PER_CYCLE
        cycle_edges = []
        while next_edge < len(edges) and edges[next_edge] < end:
            cycle_edges.append(edges[next_edge])
            next_edge += 1

        # acquisition
        if not tracking:
            for n in cycle_edges:
                bins[n % 4] += 1
            window += 1
            if window < ACQUIRE_CYCLES:
                continue
            if sum(bins) >= ACQUIRE_EDGES:
                tracking = True
                edge_bin = bins.index(max(bins))
                phase = (edge_bin * SAMPLE_UNIT - SAMPLE_UNIT // 2) % PHASE_MODULUS
                result.tracking_cycle = cycle + 1
            bins = [0, 0, 0, 0]
            window = 0
            continue

        # bit picking
        centre = (edge_bin + 2) % 4
        for n in range(start + (centre - start) % 4, end, 4):
            if n - last_pick >= SHORTEST_BIT:
                result.bits.append(int(samples[n]))
                result.picks.append(n)
                last_pick = n

        # phase and rate corrections from edges outside the expected bin
        for n in cycle_edges:
            expected = -(-phase // SAMPLE_UNIT)
            offset = (n - expected) % 4
            if offset == 1:
                error = expected * SAMPLE_UNIT + 1 - phase
            elif offset == 3:
                error = (expected - 1) * SAMPLE_UNIT - phase
            else:
                continue
            phase += error
            if corrections > 0:
                shift = GAIN_SHIFTS[min(corrections // CORRECTIONS_PER_GAIN, len(GAIN_SHIFTS) - 1)]
                rate = min(max(rate + (error >> shift), NOMINAL_RATE - RATE_LIMIT), NOMINAL_RATE + RATE_LIMIT)
            corrections += 1
        phase = (phase + rate) % PHASE_MODULUS

        # edge bin with hysteresis
        distance = (phase - edge_bin * SAMPLE_UNIT + 2 * SAMPLE_UNIT) % PHASE_MODULUS - 2 * SAMPLE_UNIT
        if distance > SAMPLE_UNIT // 2 + HYSTERESIS:
            edge_bin = (edge_bin + 1) % 4
        elif distance < -SAMPLE_UNIT // 2 - HYSTERESIS:
            edge_bin = (edge_bin - 1) % 4

        # holdover limit
        quiet = 0 if cycle_edges else quiet + 1
        if quiet > holdover_limit and result.lost_cycle is None:
            result.lost_cycle = cycle

    return result


def frame_lane(result, pattern=FRAME_PATTERN, lock_count=LOCK_COUNT):
    lock_count = max(lock_count, 1)
    word = 0
    fill = 0
    run = 0
    ignore = False
    slip = False

    for count, bit in enumerate(result.bits):
        cycle = result.picks[count] // SAMPLES_PER_CYCLE
        if result.lost_cycle is not None and cycle >= result.lost_cycle:
            break

        # gearbox
        if slip:
            slip = False
            continue
        word = ((word << 1) | bit) & WORD_MASK
        fill += 1
        if fill < WORD_BITS:
            continue
        fill = 0

        # frame aligner
        if result.lock_cycle is not None:
            result.words.append((word, count, cycle))
        elif ignore:
            ignore = False
        elif word == pattern:
            run += 1
            if run >= lock_count:
                result.lock_cycle = cycle
        else:
            run = 0
            slip = True
            ignore = True
            result.slips += 1
    return result


def run_lane(samples, pattern=FRAME_PATTERN, lock_count=LOCK_COUNT, holdover_limit=HOLDOVER_LIMIT):
    return frame_lane(track_lane(samples, holdover_limit), pattern, lock_count)


@dataclass
class AdcResult:
    lanes: list
    samples: list = field(default_factory=list)
    write_cycles: list = field(default_factory=list)
    training_samples: int = 0
    misaligned: bool = False
    lost_cycle: int = None

    @property
    def synced(self):
        return bool(self.samples) and not self.misaligned

    @property
    def sync_cycle(self):
        return self.write_cycles[0] if self.synced else None


def assemble_adc(lanes, pattern=FRAME_PATTERN, window=GROUP_WINDOW):
    adc = AdcResult(lanes=lanes)
    lost = [lane.lost_cycle for lane in lanes if lane.lost_cycle is not None]
    adc.lost_cycle = min(lost) if lost else None
    if any(lane.lock_cycle is None for lane in lanes):
        return adc
    all_locked = max(lane.lock_cycle for lane in lanes)

    # group words by bit position
    ends = [{end: (word, cycle) for word, end, cycle in lane.words} for lane in lanes]
    grouped = []
    for word, end, cycle in lanes[0].words:
        if cycle < all_locked:
            continue
        sample = [(word, cycle)]
        for other in ends[1:]:
            match = [other[e] for e in range(end + window[0], end + window[1] + 1) if e in other]
            if not match:
                break
            sample.append(match[0])
        if len(sample) == LANES_PER_ADC:
            grouped.append(sample)

    # end of training
    first = next((k for k, sample in enumerate(grouped) if any(w != pattern for w, _ in sample)), None)
    if first is None:
        return adc
    adc.training_samples = first
    following = grouped[first + 1] if first + 1 < len(grouped) else None
    for lane in range(LANES_PER_ADC):
        if grouped[first][lane][0] == pattern and following is not None and following[lane][0] == pattern:
            adc.misaligned = True
    if adc.misaligned:
        return adc

    for sample in grouped[first:]:
        cycle = max(c for _, c in sample)
        if adc.lost_cycle is not None and cycle >= adc.lost_cycle:
            break
        adc.samples.append(sum(w << (WORD_BITS * lane) for lane, (w, _) in enumerate(sample)))
        adc.write_cycles.append(cycle)
    return adc


def least_and_spread(indices):
    reference = indices[0]
    offsets = [(i - reference + SRAM_WORDS) % INDEX_MODULUS - SRAM_WORDS for i in indices]
    return reference + min(offsets), max(offsets) - min(offsets)


@dataclass
class ReadSet:
    index: int
    cycle: int
    adc_words: list

    def channels(self):
        count = LANES_PER_ADC * len(self.adc_words)
        return [(self.adc_words[c // LANES_PER_ADC] >> (WORD_BITS * (c % LANES_PER_ADC))) & WORD_MASK for c in range(count)]


def read_sets(adcs, enabled=None, margin=MARGIN, skew_window=SKEW_WINDOW, last_cycle=None):
    if enabled is None:
        enabled = [True] * len(adcs)
    if last_cycle is None:
        last_cycle = max((max(a.write_cycles) for a in adcs if a.write_cycles), default=0) + 8
    margin = max(margin, 1)
    memory = [[None] * SRAM_WORDS for _ in adcs]
    written = [0] * len(adcs)
    history = []
    started = False
    read_index = 0
    next_read = 0
    sets = []

    for cycle in range(last_cycle + 1):

        # writes at each ADC's index
        for a, adc in enumerate(adcs):
            while written[a] < len(adc.write_cycles) and adc.write_cycles[written[a]] <= cycle:
                memory[a][written[a] % SRAM_WORDS] = adc.samples[written[a]]
                written[a] += 1
        synced = [enabled[a] and adc.synced and adc.sync_cycle <= cycle
                  and (adc.lost_cycle is None or cycle < adc.lost_cycle) for a, adc in enumerate(adcs)]
        history.append((synced, [w % INDEX_MODULUS for w in written]))
        seen_synced, seen_index = history[max(0, cycle - INDEX_DELAY)]
        active = [seen_index[a] for a in range(len(adcs)) if seen_synced[a]]

        # start rule
        if not started:
            every = all(seen_synced[a] for a in range(len(adcs)) if enabled[a])
            if active and every and least_and_spread(active)[1] <= skew_window:
                started = True
                read_index = 0
            continue

        # read engine
        if not active or cycle < next_read:
            continue
        limit = (least_and_spread(active)[0] - margin) % INDEX_MODULUS
        if not 1 <= (limit - read_index) % INDEX_MODULUS <= 255:
            continue
        words = []
        for a in range(len(adcs)):
            word = memory[a][read_index % SRAM_WORDS] if synced[a] else 0
            if word is None:
                raise ModelError(f"ADC {a} read index {read_index} before it was written")
            words.append(word)
        sets.append(ReadSet(index=read_index, cycle=cycle, adc_words=words))
        read_index = (read_index + 1) % INDEX_MODULUS
        next_read = cycle + READ_SPACING
    return sets


def crossbar(channels, mapping):
    if len(mapping) != len(channels) or len(channels) % SLOTS:
        raise ModelError(f"{len(mapping)} map entries for {len(channels)} channels")
    beats = []
    for beat in range(len(channels) // SLOTS):
        entries = mapping[SLOTS * beat:SLOTS * (beat + 1)]
        beats.append([channels[e] if e < len(channels) else 0 for e in entries])
    return beats


@dataclass
class CaptureResult:
    lanes: list
    adcs: list
    sets: list


def capture(stimulus, lanes, enabled=None, pattern=FRAME_PATTERN, lock_count=LOCK_COUNT, margin=MARGIN,
            skew_window=SKEW_WINDOW, holdover_limit=HOLDOVER_LIMIT):
    size = Size(lanes)
    if stimulus.words.shape[1] != size.channels or len(stimulus.delays) != size.channels:
        raise ModelError(f"stimulus of {stimulus.words.shape[1]} channels and {len(stimulus.delays)} delays for {size.channels} channels")
    if enabled is None:
        enabled = [True] * size.adcs
    if len(enabled) != size.adcs:
        raise ModelError(f"{len(enabled)} enables for {size.adcs} ADCs")
    cycles = stimulus.cycles()
    lane_results = []
    adcs = []
    for a in range(size.adcs):
        if not enabled[a]:
            adc_lanes = [LaneResult() for _ in range(LANES_PER_ADC)]
        else:
            adc_lanes = [run_lane(stimulus.lane_samples(LANES_PER_ADC * a + c, cycles), pattern, lock_count, holdover_limit)
                         for c in range(LANES_PER_ADC)]
        lane_results.extend(adc_lanes)
        adcs.append(assemble_adc(adc_lanes, pattern))
    sets = read_sets(adcs, enabled, margin, skew_window, last_cycle=cycles + 8)
    return CaptureResult(lanes=lane_results, adcs=adcs, sets=sets)


def channel_line(channels):
    return "".join(f"{w:03x}" for w in reversed(channels))


def beat_line(slots):
    return "".join(f"{w:03x}" for w in reversed(slots))
