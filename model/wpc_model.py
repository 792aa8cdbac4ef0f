import collections
import dataclasses

LEVEL = 20
PRECOMP_STEP = 2
OVERSHOOT_STEP = 2
MARK = 0xF2D3
MARK_BITS = [MARK >> (15 - index) & 1 for index in range(16)]
COUNT_LIMIT = 2**32 - 1
SHIFT_WORDS = 512
PEAK_WORDS = 256


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def prbs(seed, count):
    register = seed & 0x7FFF or 0x7FFF
    bits = []
    for _ in range(count):
        bit = (register >> 14 ^ register >> 13) & 1
        register = (register << 1 | bit) & 0x7FFF
        bits.append(bit)
    return bits


def context(bit, n):
    return bit(n) << 4 | bit(n - 3) << 3 | bit(n - 2) << 2 | bit(n + 1) << 1 | bit(n + 2)


@dataclasses.dataclass
class Settings:
    subphases: int = 4
    preamble_words: int = 16
    data_words: int = 256
    prbs_seed: int = 0x7FFF
    loop_gain: int = 4
    loss_threshold: int = 16
    sync_timeout: int = 0xFFFF
    overshoot_target: int = 16
    passes: int = 1
    targets: list = dataclasses.field(default_factory=lambda: [0] * 32)

    @property
    def preamble_length(self):
        return max(4, self.preamble_words)

    @property
    def data_length(self):
        return max(2, self.data_words)

    @property
    def pass_count(self):
        return self.passes or 1

    @property
    def gain_shift(self):
        return 8 - min(self.loop_gain, 8)


@dataclasses.dataclass
class Channel:
    natural_shift: list
    natural_overshoot: list


# writer

def field_bits(settings):
    data = prbs(settings.prbs_seed, 4 * settings.data_length + 2)
    bits = [1, 1, 0, 0] * settings.preamble_length + MARK_BITS + data[:-2]
    return bits, data[-2:]


def writer_codes(settings, table, bits=None, following=None):
    if bits is None:
        bits, following = field_bits(settings)
    size = len(bits)

    def bit(n):
        if n < 0:
            return 0
        if n < size:
            return bits[n]
        return following[n - size]

    precomp = [0] * size
    overshoot = [0] * size
    for n in range(size):
        if bit(n) != bit(n - 1):
            entry = table[context(bit, n)]
            precomp[n] = entry & 15
            overshoot[n] = entry >> 4 & 7
    return bits, precomp, overshoot


def writer_words(settings, table):
    bits, precomp, overshoot = writer_codes(settings, table)
    words = []
    for base in range(0, len(bits), 4):
        nrz = sum(bits[base + lane] << lane for lane in range(4))
        precomp_word = sum(precomp[base + lane] << 4 * lane for lane in range(4))
        overshoot_word = sum(overshoot[base + lane] << 3 * lane for lane in range(4))
        words.append((nrz, precomp_word, overshoot_word))
    return words


# channel

def read_back(bits, precomp, overshoot, channel, offset):
    size = len(bits)

    def bit(n):
        if n < 0:
            return 0
        return bits[min(n, size - 1)]

    transitions = {}
    for n in range(size):
        if bit(n) != bit(n - 1):
            index = context(bit, n)
            delay = channel.natural_shift[index] + PRECOMP_STEP * precomp[n]
            if abs(delay) > 64:
                raise ValueError(f"transition {n} moved by {delay}, beyond one cell")
            amplitude = channel.natural_overshoot[index] + OVERSHOOT_STEP * overshoot[n]
            transitions[n] = (1 if bit(n) else -1, 64 * n + 32 + delay, amplitude)

    # transitions before the window are settled, so only their level is added
    samples = []
    for position in range(4 * (size // 4 + 16)):
        bit_index = position - 32 - offset
        time = 64 * bit_index
        total = -64 * LEVEL + 128 * LEVEL * bit(bit_index - 5)
        for n in range(bit_index - 4, bit_index + 2):
            if n not in transitions:
                continue
            polarity, edge, amplitude = transitions[n]
            ramp = clamp(2 * LEVEL * (time - edge + 32), 0, 128 * LEVEL)
            bump = amplitude * max(0, 64 - abs(time - edge - 32))
            total += polarity * (ramp + bump)
        samples.append(clamp(total // 64, -32, 31))
    return samples


def words_of(samples):
    return [samples[base:base + 4] for base in range(0, len(samples), 4)]


# locator

def coefficients(subphases):
    cube = subphases**3

    def rnd(numerator):
        return (2 * numerator + cube) // (2 * cube)

    rows = []
    for p in range(subphases + 1):
        square = p * p * subphases
        rows.append((
            rnd(32 * (-p**3 + 2 * square - p * subphases**2)),
            rnd(32 * (3 * p**3 - 5 * square + 2 * cube)),
            rnd(32 * (-3 * p**3 + 4 * square + p * subphases**2)),
            rnd(32 * (p**3 - square)),
        ))
    return rows


def locate(window, rows):
    subphases = len(rows) - 1
    values = [sum(weight * sample for weight, sample in zip(row, window)) for row in rows]
    crossings = []
    for p in range(subphases):
        if (values[p] < 0) != (values[p + 1] < 0):
            above = abs(values[p])
            fraction = min(15, 16 * above // (above + abs(values[p + 1])))
            position = min(63, (8 * (16 * p + fraction) + subphases) // (2 * subphases))
            crossings.append((position, values[p] < 0))
    first = crossings[0] if crossings else None
    last = crossings[-1] if len(crossings) > 1 else None
    return first, last


# histograms

class Banks:
    def __init__(self):
        self.clear()

    def clear(self):
        self.shift = [[0] * SHIFT_WORDS for _ in range(4)]
        self.peak = [[0] * PEAK_WORDS for _ in range(4)]

    def count(self, lane, index, shift_bin, peak_bin):
        shift_address = index << 4 | shift_bin
        peak_address = index << 3 | peak_bin
        self.shift[lane][shift_address] = min(COUNT_LIMIT, self.shift[lane][shift_address] + 1)
        self.peak[lane][peak_address] = min(COUNT_LIMIT, self.peak[lane][peak_address] + 1)
        return shift_address, peak_address


# aligner and phase tracker

@dataclasses.dataclass
class PassResult:
    cause: int = 0
    missed: int = 0
    words: int = 0
    reference: int = 0
    latency: int = 0
    sync_cell: int = None
    sync_cycle: int = None
    sources: collections.Counter = dataclasses.field(default_factory=collections.Counter)
    worst_mismatches: int = 0
    loss_word_transitions: int = 0
    loss_block_word: int = None
    updates: list = dataclasses.field(default_factory=list)
    crossings: list = dataclasses.field(default_factory=list)


def read_pass(stream, settings, banks, word_lag=1, timeout_margin=40):
    cycles = [cycle for cycle, word in enumerate(stream) if word is not None]
    samples = [sample for word in stream if word is not None for sample in word]
    rows = coefficients(settings.subphases)
    result = PassResult()

    # the held sample before the first word is that of an earlier stream, taken as 0
    cells = {}

    def cell(k):
        if k not in cells:
            window = [samples[k - 1] if k > 0 else 0] + samples[k:k + 3]
            cells[k] = locate(window, rows)
        return cells[k]

    for word in range(len(cycles) - 1):
        result.crossings.append([cell(4 * word + lane) for lane in range(4)])

    expected = prbs(settings.prbs_seed, 4 * settings.data_length)

    def expected_bit(i):
        return MARK_BITS[16 + i] if i < 0 else expected[i]

    last_index = 4 * settings.data_length - 3
    history = 0
    seen = 0
    data_cell = None
    finished = False
    accumulator = 0
    pending = collections.deque()
    block_words = 0
    block_mismatches = 0
    first_match = None

    # once the word that holds the last data bit's middle sample is in, flush words of zero
    # samples stand in for the words that do not follow it, one a cycle from the cycle after
    # that word, or from the ninth after the word behind the mark's arrives
    def arrival(index):
        while index >= len(cycles):
            last_word = (data_cell + 4 * settings.data_length) // 4 if data_cell is not None else None
            if last_word is None or len(cycles) <= last_word:
                return None
            cycles.append(max(cycles[-1] + 1, cycles[found_word + 1] + 9))
            samples.extend([0] * 4)
        return cycles[index]

    # stage 7 delivers word m a fixed latency after word m arrives, so stage 8
    # takes word m in the cycle of word m+1+word_lag; the constant cancels out
    found_word = None
    word = -1
    while True:
        word += 1
        cycle = arrival(word + 1 + word_lag)
        if cycle is None:
            break
        while pending and pending[0][0] <= cycle:
            accumulator = sat16(accumulator + pending.popleft()[1])
        if first_match is not None and not result.latency and cycle >= first_match + 3:
            result.latency = cycle - first_match
        base = 4 * word

        # sync search
        if data_cell is None:
            for lane in range(4):
                history = (history << 1 | (samples[base + lane + 1] >= 0)) & 0xFFFF
                seen += 1
                if seen >= 16 and history == MARK:
                    data_cell = base + lane + 1
                    found_word = word
                    result.sync_cell = data_cell - 1
                    result.sync_cycle = cycle
                    break
            if data_cell is None:
                continue
            if settings.sync_timeout and cycle + timeout_margin >= settings.sync_timeout:
                raise ValueError("sync found too close to the timeout to be certain")

        measured = [(lane, base + lane - data_cell) for lane in range(4)
                    if 0 <= base + lane - data_cell <= last_index]
        if not measured:
            if base - data_cell > last_index:
                finished = True
                break
            continue

        # sync loss
        mismatches = sum((samples[data_cell + i + 1] >= 0) != expected_bit(i) for _, i in measured)
        if settings.loss_threshold and block_mismatches + mismatches >= settings.loss_threshold:
            result.cause = 2
            result.loss_block_word = block_words
            result.loss_word_transitions = sum(expected_bit(i) != expected_bit(i - 1) for _, i in measured)
            finished = True
            break
        block_mismatches += mismatches
        result.worst_mismatches = max(result.worst_mismatches, block_mismatches)
        block_words += 1
        if block_words == 16:
            block_words = 0
            block_mismatches = 0

        # matching
        result.words += 1
        reference = accumulator >> 8
        centre = 32 + reference
        error_sum = 0
        for lane, i in measured:
            bit = expected_bit(i)
            if bit == expected_bit(i - 1):
                continue
            k = data_cell + i
            rising = bit == 1
            options = []
            first, last = cell(k - 1)
            prior = last or first
            if prior and prior[1] == rising:
                options.append((prior[0] - 64, -1))
            first, last = cell(k)
            for crossing in (first, last):
                if crossing and crossing[1] == rising:
                    options.append((crossing[0], 0))
            first, _ = cell(k + 1)
            if first and first[1] == rising:
                options.append((first[0] + 64, 1))
            if not options:
                result.missed += 1
                continue
            relative, source = min(options, key=lambda option: (abs(option[0] - centre), option[0]))
            result.sources[source] += 1
            shift = relative - 32 - reference
            shift_bin = clamp((shift + 32) // 4, 0, 15)
            peak_bin = min(7, abs(samples[k + 1]) // 4)
            index = context(expected_bit, i)
            addresses = banks.count(lane, index, shift_bin, peak_bin)
            result.updates.append((cycle, lane, addresses))
            error_sum += shift - signed8(settings.targets[index])
            if first_match is None:
                first_match = cycle

        # accumulator written two cycles after stage 8, seen from the third
        pending.append((cycle + 3, error_sum << settings.gain_shift))

    if data_cell is None:
        if not settings.sync_timeout:
            raise ValueError("no sync mark and no timeout: the pass never ends")
        result.cause = 1
    elif not finished:
        raise ValueError("stream ends before the pass completes")
    while pending:
        accumulator = sat16(accumulator + pending.popleft()[1])
    result.reference = accumulator >> 8
    return result


# sequencer

@dataclasses.dataclass
class RunResult:
    cause: int = 0
    missed: int = 0
    codes: list = None
    last: PassResult = None
    passes: list = dataclasses.field(default_factory=list)
    sums: list = dataclasses.field(default_factory=list)


def measure(streams, settings, banks, codes, word_lag=1):
    run = RunResult(codes=list(codes))
    banks.clear()
    for stream in streams[:settings.pass_count]:
        run.last = read_pass(stream, settings, banks, word_lag)
        run.passes.append(run.last)
        run.missed += run.last.missed
        if run.last.cause:
            run.cause = run.last.cause
            break
    return run


def context_sums(banks, settings, index):
    shift_sum = 0
    for shift_bin in range(16):
        count = sum(banks.shift[lane][index << 4 | shift_bin] for lane in range(4))
        shift_sum += count * (4 * shift_bin - 30 - signed8(settings.targets[index]))
    peak_sum = 0
    for peak_bin in range(8):
        count = sum(banks.peak[lane][index << 3 | peak_bin] for lane in range(4))
        peak_sum += count * (4 * peak_bin + 2 - settings.overshoot_target)
    return shift_sum, peak_sum


def calibrate(settings, channel, offset, banks, word_lag=0):
    table = [0] * 32
    run = RunResult(codes=table)
    for iteration in range(4):
        precomp_bit = 1 << (3 - iteration)
        overshoot_bit = (1 << (2 - iteration)) << 4 if iteration < 3 else 0

        # load and clear
        for index in range(32):
            table[index] |= precomp_bit | overshoot_bit
        banks.clear()

        # write and read passes
        for _ in range(settings.pass_count):
            bits, precomp, overshoot = writer_codes(settings, table)
            stream = words_of(read_back(bits, precomp, overshoot, channel, offset))
            run.last = read_pass(stream, settings, banks, word_lag)
            run.passes.append(run.last)
            run.missed += run.last.missed
            if run.last.cause:
                run.cause = run.last.cause
                return run

        # sum and step
        sums = []
        for index in range(32):
            shift_sum, peak_sum = context_sums(banks, settings, index)
            sums.append((shift_sum, peak_sum))
            if shift_sum > 0:
                table[index] &= ~precomp_bit
            if overshoot_bit and peak_sum >= 0:
                table[index] &= ~overshoot_bit
        run.sums.append(sums)
    return run
