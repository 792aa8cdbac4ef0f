#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import pathlib
import random
import shutil
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import wpc_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
START = 1
MEASURE = 2
READ_ONLY = 8
UNIT_SUBPHASES = (3, 8)


@dataclasses.dataclass
class Case:
    name: str
    purpose: str
    settings: model.Settings
    offset: int
    command: int
    channel: model.Channel
    codes: list
    run: model.RunResult = None
    banks: model.Banks = None
    stream: list = None
    crossings: bool = False
    notes: list = dataclasses.field(default_factory=list)


# tables

def transition_contexts(bits, following, first, last):
    size = len(bits)

    def bit(n):
        if n < 0:
            return 0
        return bits[n] if n < size else following[n - size]

    return {model.context(bit, n) for n in range(first, last) if bit(n) != bit(n - 1)}


def sync_contexts(settings):
    bits, following = model.field_bits(settings)
    return transition_contexts(bits, following, 0, 4 * (settings.preamble_length + 4) + 3)


def channel_tables(rng, settings, extremes):
    natural_shift = [rng.randint(-12, 12) for _ in range(32)]
    natural_overshoot = [rng.randint(-4, 4) for _ in range(32)]
    protected = sync_contexts(settings)
    codes = []
    for index in range(32):
        precomp = rng.randint(0, 7)
        if index in protected:
            precomp = max(0, min(precomp, (20 - natural_shift[index]) // 2))
        codes.append(rng.randint(0, 7) << 4 | precomp)

    # early contexts follow at least three equal bits, late ones precede two
    if extremes:
        free = [index for index in range(32) if index not in protected]
        early = [index for index in free if (index >> 3 & 1) == (index >> 2 & 1) != (index >> 4 & 1)]
        for index in rng.sample(early, 2):
            natural_shift[index] = -36
            codes[index] &= 0x71
        late = [index for index in free if (index >> 1 & 1) == (index >> 4 & 1) and natural_shift[index] != -36]
        for index in rng.sample(late, 3):
            natural_shift[index] = rng.randint(4, 12)
            codes[index] |= 15

        # a late edge just before the next one can merge with it, so both are missed
        merging = [index for index in free if (index >> 1 & 1) != (index >> 4 & 1) and natural_shift[index] > -36]
        index = rng.choice(merging)
        natural_shift[index] = 12
        codes[index] |= 15
    return model.Channel(natural_shift, natural_overshoot), codes


def field_stream(settings, channel, codes, offset):
    bits, precomp, overshoot = model.writer_codes(settings, codes)
    return model.words_of(model.read_back(bits, precomp, overshoot, channel, offset))


def first_data_word(settings, offset):
    return (32 + offset + 4 * (settings.preamble_length + 4)) // 4


def run_measure(case, word_lag):
    case.banks = model.Banks()
    stream = [samples if valid else None for valid, samples in case.stream]
    case.run = model.measure([stream] * case.settings.pass_count, case.settings, case.banks, case.codes, word_lag)
    return case.run


def expect(condition, message):
    if not condition:
        raise RuntimeError(message)


# cases

def locate_tables():
    settings = model.Settings(data_words=200, prbs_seed=0x2C5B)
    rng = random.Random(4001)
    targets = [rng.choice((0, 0, 0, -6, 4, 8)) & 0xFF for _ in range(32)]
    settings.targets = targets
    for _ in range(40):
        channel, codes = channel_tables(rng, settings, extremes=True)
        stream = field_stream(settings, channel, codes, 1)
        run = model.measure([stream], settings, model.Banks(), codes)
        if run.cause == 0 and run.last.sources[-1] and run.last.sources[1]:
            return targets, channel, codes
    raise RuntimeError("no locator tables found")


def locate_case(subphases, tables, word_lag):
    targets, channel, codes = tables
    settings = model.Settings(subphases=subphases, data_words=200, prbs_seed=0x2C5B, targets=targets)
    case = Case(f"locate_s{subphases}", "crossings in the previous and next cell, nonzero targets",
                settings, 1, MEASURE | READ_ONLY, channel, codes, crossings=True)
    case.stream = [(True, word) for word in field_stream(settings, channel, codes, case.offset)]
    run = run_measure(case, word_lag)
    expect(run.cause == 0, f"{case.name}: pass ended with cause {run.cause}")
    expect(run.last.sync_cell == 4 * first_data_word(settings, case.offset) + case.offset - 1,
           f"{case.name}: sync found at the wrong cell")
    sources = run.last.sources
    case.notes.append(f"matches from cells k-1, k, k+1: {sources[-1]}, {sources[0]}, {sources[1]}")
    return case


def gaps_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, data_words=200, prbs_seed=0x6A1F)
    rng = random.Random(4002)
    settings.targets = [rng.choice((0, 0, -4, 6)) & 0xFF for _ in range(32)]
    offset = 3
    for _ in range(40):
        channel, codes = channel_tables(rng, settings, extremes=True)
        words = field_stream(settings, channel, codes, offset)
        if model.measure([words], settings, model.Banks(), codes).cause == 0:
            break
    else:
        raise RuntimeError("no gaps tables found")

    # idle cycles carry garbage samples that must be ignored
    start = first_data_word(settings, offset) + 8
    stop = start - 8 + settings.data_length - 2
    gaps = collections.Counter(rng.randrange(start, stop) for _ in range(40))
    stream = []
    for index, word in enumerate(words):
        for _ in range(gaps[index] * rng.randint(1, 2)):
            stream.append((False, [rng.randint(-32, 31) for _ in range(4)]))
        stream.append((True, word))

    case = Case("gaps", "idle cycles between data words", settings, offset, MEASURE | READ_ONLY, channel, codes)
    case.stream = stream
    run = run_measure(case, word_lag)
    expect(run.cause == 0 and run.last.latency == 3, "gaps: unexpected outcome")
    idle = sum(1 for valid, _ in stream if not valid)
    case.notes.append(f"{idle} idle cycles in {sum(1 for gap in gaps.values() if gap)} places")
    return case


def sync_lost_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, data_words=120, prbs_seed=0x3D01, loss_threshold=8)
    rng = random.Random(4003)
    channel, codes = channel_tables(rng, settings, extremes=False)
    offset = 1
    clean = field_stream(settings, channel, codes, offset)
    clean_run = model.measure([clean], settings, model.Banks(), codes)
    expect(clean_run.cause == 0 and clean_run.last.worst_mismatches == 0, "sync_lost: channel not clean")

    # inverted samples from one word on; the word that reaches the threshold
    # holds no expected transition, so its collection or not changes no count
    case = Case("sync_lost", "data inverted after some words", settings, offset, MEASURE | READ_ONLY, channel, codes)
    first = first_data_word(settings, offset)
    for corrupt in range(first + 20, first + settings.data_length - 10):
        inverted = [[model.clamp(-sample, -32, 31) for sample in word] for word in clean[corrupt:]]
        case.stream = [(True, word) for word in clean[:corrupt] + inverted]
        run = run_measure(case, word_lag)
        if run.cause == 2 and run.last.loss_word_transitions == 0 and 4 <= run.last.loss_block_word <= 12:
            case.notes.append(f"samples inverted from word {corrupt}, sync lost after {run.last.words} words")
            return case
    raise RuntimeError("sync_lost: no corruption point found")


def sync_timeout_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, data_words=64, prbs_seed=0x1357, sync_timeout=100)
    rng = random.Random(4004)
    channel, codes = channel_tables(rng, settings, extremes=False)
    bits = [1, 1, 0, 0] * 150
    bits, precomp, overshoot = model.writer_codes(settings, codes, bits, [1, 1])
    case = Case("sync_timeout", "preamble only, no sync mark", settings, 2, MEASURE | READ_ONLY, channel, codes)
    samples = model.read_back(bits, precomp, overshoot, channel, case.offset)
    case.stream = [(True, word) for word in model.words_of(samples)]
    run = run_measure(case, word_lag)
    expect(run.cause == 1, "sync_timeout: no timeout")
    return case


def pulses_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, data_words=200, prbs_seed=0x6A1F, passes=2)
    rng = random.Random(4008)
    channel, codes = channel_tables(rng, settings, extremes=False)
    offset = 3
    bits, precomp, overshoot = model.writer_codes(settings, codes)
    samples = model.read_back(bits, precomp, overshoot, channel, offset)

    # the samples in the middle of an isolated bit and of the bit after it take small values
    # of the neighbours' sign, so that the interpolated dip between them crosses zero twice
    levels = [(0, 4), (0, 5), (1, 3), (0, 3), (1, 2), (0, 8), (2, 1), (3, 1), (0, 2), (1, 4)]
    places = 0
    for n in range(4 * (settings.preamble_length + 4) + 2, len(bits) - 1):
        if bits[n - 2:n + 2] in ([1, 0, 1, 1], [0, 1, 0, 0]):
            sign = 1 if bits[n - 2] else -1
            middle, after = levels[places % len(levels)]
            samples[n + 32 + offset] = sign * middle
            samples[n + 33 + offset] = sign * after
            places += 1

    case = Case("pulses", "isolated bits with both crossings in one cell, two read passes", settings, offset,
                MEASURE | READ_ONLY, channel, codes)
    case.stream = [(True, word) for word in model.words_of(samples)]
    run = run_measure(case, word_lag)
    doubles = collections.Counter(lane for word in run.last.crossings for lane, (_, last) in enumerate(word) if last)
    expect(run.cause == 0, f"pulses: pass ended with cause {run.cause}")
    expect(all(doubles[lane] >= 10 for lane in range(4)), f"pulses: too few cells with two crossings {dict(doubles)}")
    case.notes.append(f"{places} isolated bits; cells with two crossings in lanes 0 to 3: "
                      + ", ".join(str(doubles[lane]) for lane in range(4)))
    return case


def loop_limit_case(subphases, word_lag, name, target, early):
    settings = model.Settings(subphases=subphases, data_words=48, prbs_seed=0x2D4B, loop_gain=0,
                              targets=[target & 0xFF] * 32)
    rng = random.Random(4009)
    channel, codes = channel_tables(rng, settings, extremes=False)

    # at the lower limit the centre lies in the previous cell, so only early edges keep every error negative
    purpose = f"LOOP_GAIN 0 and every target {target}"
    if early:
        channel.natural_shift = [-20] * 32
        codes = [code & 0x70 for code in codes]
        purpose = f"LOOP_GAIN 0, every target {target} and every edge 20/64 of a cell early"
    case = Case(name, purpose + ", so the accumulator saturates", settings, 2, MEASURE | READ_ONLY, channel, codes)
    case.stream = [(True, word) for word in field_stream(settings, channel, codes, case.offset)]
    run = run_measure(case, word_lag)
    expect(run.cause == 0 and run.last.reference == (127 if target < 0 else -128),
           f"{name}: reference {run.last.reference} is not at its limit")
    return case


def loss_reference_case(subphases, word_lag, offset):
    # targets far from every shift keep each word's error large, so the last collected word moves the reference
    settings = model.Settings(subphases=subphases, data_words=40, prbs_seed=0x0F0F, loop_gain=5, loss_threshold=4,
                              targets=[-40 & 0xFF] * 32)
    rng = random.Random(4010)
    channel, codes = channel_tables(rng, settings, extremes=False)
    bits, precomp, overshoot = model.writer_codes(settings, codes)

    # the channel reads data bits 40 to 47 inverted
    first = 4 * (settings.preamble_length + 4)
    for index in range(first + 40, first + 48):
        bits[index] ^= 1
    case = Case(f"loss_reference_{offset}", "data bits 40 to 47 inverted, LOOP_GAIN 5, every target -40",
                settings, offset, MEASURE | READ_ONLY, channel, codes)
    samples = model.read_back(bits, precomp, overshoot, channel, offset)
    case.stream = [(True, word) for word in model.words_of(samples)]
    run = run_measure(case, word_lag)
    expect(run.cause == 2, f"{case.name}: pass ended with cause {run.cause}")
    expect(run.last.reference > 0, f"{case.name}: reference {run.last.reference} did not move")
    case.notes.append(f"sync lost after {run.last.words} words")
    return case


def update_distances(updates):
    last = {}
    distances = collections.Counter()
    for cycle, lane, addresses in updates:
        for bank, address in enumerate(addresses):
            key = (lane, bank, address)
            if key in last:
                distances[cycle - last[key]] += 1
            last[key] = cycle
    return distances


def same_bin_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, data_words=200, prbs_seed=0x5A5A)
    channel = model.Channel([0] * 32, [0] * 32)
    case = Case("same_bin", "one bank word updated 1 to 4 cycles apart", settings, 0, MEASURE | READ_ONLY,
                channel, [0] * 32)
    case.stream = [(True, word) for word in field_stream(settings, channel, case.codes, case.offset)]
    run = run_measure(case, word_lag)
    distances = update_distances(run.last.updates)
    expect(run.cause == 0 and run.missed == 0, "same_bin: unexpected outcome")
    expect(all(distances[distance] for distance in range(1, 5)), "same_bin: a distance is not covered")
    case.notes.append("repeats at 1, 2, 3, 4 cycles: " + ", ".join(str(distances[d]) for d in range(1, 5)))
    return case


def calibrate_case(subphases, word_lag):
    settings = model.Settings(subphases=subphases, preamble_words=8, data_words=100, prbs_seed=0x4B3C,
                              passes=2)
    rng = random.Random(4005)
    channel, _ = channel_tables(rng, settings, extremes=False)
    host_codes = [rng.randrange(128) for _ in range(32)]

    # one shift, two targets: the codes must differ by about the target step
    free = sorted(set(range(32)) - sync_contexts(settings))
    late, early = rng.sample(free, 2)
    channel.natural_shift[early] = channel.natural_shift[late]
    targets = [0] * 32
    targets[late] = 8
    for index in rng.sample([index for index in range(32) if index not in (late, early)], 4):
        targets[index] = rng.choice((-8, 4, 8)) & 0xFF
    settings.targets = targets

    case = Case("calibrate", f"closed loop, targets +8 and 0 on contexts {late} and {early} of equal shift",
                settings, 2, START, channel, host_codes)
    case.banks = model.Banks()
    case.run = model.calibrate(settings, channel, case.offset, case.banks, word_lag)
    codes = case.run.codes
    expect(case.run.cause == 0, f"calibrate: ended with cause {case.run.cause}")
    expect(len(set(codes)) > 4 and codes[late] & 15 != codes[early] & 15, "calibrate: trivial result")
    margin = min(abs(shift_sum) for sums in case.run.sums for shift_sum, _ in sums if shift_sum)
    case.notes.append(f"precomp {codes[late] & 15} and {codes[early] & 15} on the two contexts, "
                      f"smallest nonzero W {margin}")
    return case


def calibrate_limits_case(subphases, word_lag):
    # targets +24 and -24 on contexts that differ in bit 3 only, and an overshoot
    # target above every peak, whose last-bin weight is negative
    settings = model.Settings(subphases=subphases, preamble_words=8, data_words=64, prbs_seed=0x19E7,
                              overshoot_target=40)
    settings.targets = [(-24 if index & 8 else 24) & 0xFF for index in range(32)]
    rng = random.Random(4006)
    for _ in range(40):
        channel, _ = channel_tables(rng, settings, extremes=False)
        case = Case("calibrate_limits", "closed loop, targets +24 and -24 by context bit 3, OVERSHOOT_TARGET 40",
                    settings, 1, START, channel, [0] * 32)
        case.banks = model.Banks()
        case.run = model.calibrate(settings, channel, case.offset, case.banks, word_lag)
        if case.run.cause == 0:
            break
    else:
        raise RuntimeError("calibrate_limits: no channel calibrates")
    codes = case.run.codes
    seen = [index for index in range(32) if any(sums[index] != (0, 0) for sums in case.run.sums)]
    expect(all(codes[index] >> 4 == 7 for index in seen), "calibrate_limits: an overshoot bit was cleared")
    late = [codes[index] & 15 for index in seen if not index & 8]
    early = [codes[index] & 15 for index in seen if index & 8]
    expect(min(late) > max(early), "calibrate_limits: the target step does not separate the codes")
    case.notes.append(f"{len(seen)} contexts seen, precomp {min(late)} to {max(late)} against "
                      f"{min(early)} to {max(early)}")
    return case


# files

def params(case):
    settings = case.settings
    last = case.run.last
    values = [settings.subphases, settings.preamble_words, settings.data_words, settings.prbs_seed,
              settings.loop_gain, settings.loss_threshold, settings.sync_timeout, settings.overshoot_target,
              settings.passes, case.offset, case.command, len(case.stream) if case.stream else 0]
    values += [target & 0xFF for target in settings.targets]
    values += [shift & 0xFF for shift in case.channel.natural_shift]
    values += [overshoot & 0xFF for overshoot in case.channel.natural_overshoot]
    values += case.codes
    values += [case.run.missed, last.words, last.reference & 0xFF, case.run.cause, last.latency]
    return values


def pack_word(word):
    value = 0
    for lane, sample in enumerate(word):
        value |= (sample & 0x3F) << 6 * lane
    return value


def pack_crossing(crossing):
    if crossing is None:
        return 0
    position, rising = crossing
    return 0x80 | rising << 6 | position


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def stream_lines(stream):
    return [valid << 24 | pack_word(samples) for valid, samples in stream]


# every file under tests/cases is generated here and committed with this script
def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True)
    write_hex(folder / "params.hex", params(case), 8)
    if case.run.codes is not None and case.command & 3 == START:
        write_hex(folder / "codes.hex", case.run.codes, 8)
    else:
        write_hex(folder / "codes.hex", case.codes, 8)
    if case.stream is None:
        return
    write_hex(folder / "samples.hex", stream_lines(case.stream), 7)
    write_hex(folder / "shift.hex", [count for lane in case.banks.shift for count in lane], 8)
    write_hex(folder / "peak.hex", [count for lane in case.banks.peak for count in lane], 8)
    if case.crossings:
        cells = case.run.last.crossings
        lines = []
        for word in cells:
            value = 0
            for lane, (first, last) in enumerate(word):
                value |= (pack_crossing(last) << 8 | pack_crossing(first)) << 16 * lane
            lines.append(value)
        write_hex(folder / "crossings.hex", lines, 16)


README = """\
Bench cases
===========

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model ``model/wpc_model.py`` and is never edited by hand. The cases
below were generated for SUBPHASES = {subphases}. For another setting, run
``python3 model/gen_cases.py --subphases N``, which rewrites every case except
the locator cases at fixed settings.

Streams
-------

Each line of ``samples.hex`` is one clk_rd cycle. Valid sample ``q``, counted
over the valid lines from the first line, is the channel at
``t = 64 * (q - 32 - offset)``, so bit 0 of the field lies in valid word 8,
lane ``offset``. Idle lines carry arbitrary samples, which must be ignored.
The closed-loop START case plays its passes in the same way, with no idle
cycles. Transitions more than 160/64 of a cell before a sample contribute
their settled ramp (128 L with their polarity) and no overshoot, because a run
of equal bits would otherwise decay to -L. NAT and OVN are given as the low
8 bits of their two's complement values. Read-only cases are not bound to
the NAT range of the closed-loop channel, and ``locate_s*`` moves two
contexts by -36/64 of a cell so that their crossings fall in the previous
cell. ``pulses`` sets the two samples around each isolated data bit to small
values of the settled level, so that both crossings of the bit fall in one
cell.

Expected figures assume that stage 8 takes word m a fixed number of cycles
after word {next_word} arrives, that the word in which the loss threshold is
reached is not collected, that DATA_WORD_COUNT counts the words holding
measured bits, and that REFERENCE includes the errors of every collected
word.
LOOP_LATENCY is given as 0 when no transition was matched.

Cases
-----

{table}

``codes.hex`` holds the code table expected after the command, which a
MEASURE leaves as the host wrote it.

``crossings.hex`` holds the locator's output for each valid word that has a
successor, one line a word. Lane j occupies bits 16j+15 to 16j, the first
crossing in the low byte and the last crossing in the high byte, each as
{{valid, rising, position[5:0]}}. The sample before word 0 is taken as 0.
"""


def readme_table(cases):
    header = ("case", "S", "command", "offset", "MISSED", "words", "REFERENCE", "cause", "latency", "notes")
    rows = []
    for case in cases:
        last = case.run.last
        command = {START: "START", MEASURE: "MEASURE"}[case.command & 3]
        if case.command & READ_ONLY:
            command += " RO"
        rows.append((case.name, str(case.settings.subphases), command, str(case.offset), str(case.run.missed),
                     str(last.words), str(last.reference), str(case.run.cause), str(last.latency),
                     "; ".join([case.purpose] + case.notes)))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="generate the bench cases from the reference model")
    parser.add_argument("--subphases", type=int, default=7, choices=range(2, 9))
    parser.add_argument("--word-lag", type=int, default=1,
                        help="further valid words that stage 8 waits for")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()
    began = time.monotonic()

    tables = locate_tables()
    subphases = arguments.subphases
    lag = arguments.word_lag
    cases = [locate_case(subphases, tables, lag), gaps_case(subphases, lag), sync_lost_case(subphases, lag),
             sync_timeout_case(subphases, lag), same_bin_case(subphases, lag), calibrate_case(subphases, lag),
             calibrate_limits_case(subphases, lag), pulses_case(subphases, lag),
             loop_limit_case(subphases, lag, "loop_high", -128, False),
             loop_limit_case(subphases, lag, "loop_low", 127, True),
             loss_reference_case(subphases, lag, 0), loss_reference_case(subphases, lag, 1)]
    cases += [locate_case(value, tables, lag) for value in UNIT_SUBPHASES if value != subphases]

    # the folder is rewritten whole, so that a case of an earlier setting cannot remain
    root = arguments.out
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True)
    for case in cases:
        write_case(case, root)
    next_word = f"m+{1 + lag}" if lag else "m+1"
    (root / "README.rst").write_text(README.format(subphases=subphases, next_word=next_word, table=readme_table(cases)))

    for case in cases:
        last = case.run.last
        print(f"{case.name:14} S={case.settings.subphases} missed={case.run.missed} words={last.words} "
              f"reference={last.reference} cause={case.run.cause} latency={last.latency}")
        for note in case.notes:
            print(f"{'':14} {note}")
        if case.command & 3 == START:
            print(f"{'':14} codes " + " ".join(f"{code:02x}" for code in case.run.codes))
    print(f"{len(cases)} cases in {root} ({time.monotonic() - began:.1f} s)")


if __name__ == "__main__":
    main()
