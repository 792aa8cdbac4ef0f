import filecmp
import pathlib
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import wpc_model as model

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def zero_shift_run(natural_shift=0, subphases=4):
    settings = model.Settings(subphases=subphases, data_words=120, prbs_seed=0x1234)
    channel = model.Channel([natural_shift] * 32, [0] * 32)
    bits, precomp, overshoot = model.writer_codes(settings, [0] * 32)
    stream = model.words_of(model.read_back(bits, precomp, overshoot, channel, 1))
    banks = model.Banks()
    return model.read_pass(stream, settings, banks), banks


def check_zero_shift(result, banks):
    assert result.cause == 0 and result.missed == 0, "pass failed"
    for lane in range(4):
        for address, count in enumerate(banks.shift[lane]):
            assert count == 0 or address & 15 in (7, 8), f"lane {lane} counts bin {address & 15}"


class Locator(unittest.TestCase):
    def check_coefficients(self, rows):
        self.assertEqual(rows[2], (-4, 36, 36, -4))
        self.assertEqual(rows[1], (-4, 56, 15, -1))
        self.assertEqual(rows[3], (-1, 15, 56, -4))

    def test_coefficients_at_four(self):
        self.check_coefficients(model.coefficients(4))

    def test_wrong_coefficients_fail(self):
        rows = model.coefficients(4)
        rows[2] = (-4, 36, 37, -4)
        with self.assertRaises(AssertionError):
            self.check_coefficients(rows)

    def test_end_steps(self):
        for subphases in range(2, 9):
            rows = model.coefficients(subphases)
            self.assertEqual(len(rows), subphases + 1)
            self.assertEqual(rows[0], (0, 64, 0, 0))
            self.assertEqual(rows[-1], (0, 0, 64, 0))

    def test_positions(self):
        rows = model.coefficients(4)
        self.assertEqual(model.locate([-20, -20, 20, 20], rows), ((31, True), None))
        self.assertEqual(model.locate([-20, -20, -20, -20], rows), (None, None))

        # zero counts as positive, so a falling edge through zero lands one later
        self.assertEqual(model.locate([20, 20, -20, -20], rows), ((32, False), None))
        self.assertEqual(model.locate([31, 1, 1, 31], rows), ((6, False), (57, True)))

        # at eight steps, step 3 with fraction 15 rounds up to 32
        rows = model.coefficients(8)
        self.assertEqual(model.locate([-20, -20, 20, 20], rows), ((32, True), None))


class Pattern(unittest.TestCase):
    def test_prbs_window(self):
        for seed in (1, 0x2C5B, 0x7FFF):
            bits = model.prbs(seed, 3000)
            for end in range(15, len(bits)):
                self.assertEqual(bits[end], bits[end - 15] ^ bits[end - 14])
        self.assertEqual(model.prbs(0, 100), model.prbs(0x7FFF, 100))

    def test_mark_only_once(self):
        for seed in (1, 0x1234, 0x2C5B, 0x7FFF):
            settings = model.Settings(preamble_words=5, data_words=600, prbs_seed=seed)
            bits, _ = model.field_bits(settings)
            mark_end = 4 * (settings.preamble_length + 4) - 1
            for phase in range(4):
                stream = [0] * phase + bits
                history = 0
                for index, bit in enumerate(stream):
                    history = (history << 1 | bit) & 0xFFFF
                    if index >= 15 and history == model.MARK:
                        break
                self.assertEqual(index - phase, mark_end)

    def test_mark_absent_from_data(self):
        for seed in (1, 0x1234, 0x2C5B, 0x7FFF):
            bits = model.prbs(seed, 4000)
            for end in range(15, len(bits)):
                window = int("".join(map(str, bits[end - 15:end + 1])), 2)
                self.assertNotEqual(window, model.MARK)

    def test_bus_codes(self):
        settings = model.Settings(preamble_words=4, data_words=2, prbs_seed=0x7FFF)
        table = [index & 15 | (index & 7) << 4 for index in range(32)]
        words = model.writer_words(settings, table)
        self.assertEqual(len(words), 10)
        self.assertEqual(words[0][0], 0b0011)

        # contexts 18 (first rise after zeros), 26 and 5 (preamble)
        self.assertEqual(words[0][1], 5 << 8 | 2)
        self.assertEqual(words[0][2], 5 << 6 | 2)
        self.assertEqual(words[1][1], 5 << 8 | 10)


class Aligner(unittest.TestCase):
    def test_zero_shift_channel(self):
        result, banks = zero_shift_run()
        check_zero_shift(result, banks)
        self.assertEqual(result.latency, 3)
        self.assertEqual(result.words, 120)
        for lane in range(4):
            for address, count in enumerate(banks.peak[lane]):
                self.assertTrue(count == 0 or address & 7 == 5)

    def test_shifted_channel_fails_zero_shift_check(self):
        result, banks = zero_shift_run(natural_shift=12)
        with self.assertRaises(AssertionError):
            check_zero_shift(result, banks)

    def test_stream_ends_with_last_data_bit(self):
        settings = model.Settings(subphases=7, data_words=40, prbs_seed=0x2345)
        channel = model.Channel([(5 * index) % 17 - 8 for index in range(32)], [0] * 32)
        bits, precomp, overshoot = model.writer_codes(settings, [0x33] * 32)
        for offset in range(4):
            stream = model.words_of(model.read_back(bits, precomp, overshoot, channel, offset))
            full_banks = model.Banks()
            full = model.read_pass(stream, settings, full_banks)
            last_word = (full.sync_cell + 1 + 4 * settings.data_length) // 4
            ended_banks = model.Banks()
            ended = model.read_pass(stream[:last_word + 1], settings, ended_banks)
            self.assertEqual((ended.missed, ended.words, ended.reference, ended.latency),
                             (full.missed, full.words, full.reference, full.latency))
            self.assertEqual((ended_banks.shift, ended_banks.peak), (full_banks.shift, full_banks.peak))
            with self.assertRaises(ValueError):
                model.read_pass(stream[:last_word], settings, model.Banks())

    def test_timeout_without_mark(self):
        settings = model.Settings(data_words=16, sync_timeout=50)
        channel = model.Channel([0] * 32, [0] * 32)
        bits, precomp, overshoot = model.writer_codes(settings, [0] * 32, [1, 1, 0, 0] * 40, [1, 1])
        stream = model.words_of(model.read_back(bits, precomp, overshoot, channel, 0))
        result = model.read_pass(stream, settings, model.Banks())
        self.assertEqual((result.cause, result.words, result.reference), (1, 0, 0))

    def test_saturation(self):
        banks = model.Banks()
        banks.shift[2][5 << 4 | 3] = model.COUNT_LIMIT
        banks.count(2, 5, 3, 1)
        self.assertEqual(banks.shift[2][5 << 4 | 3], model.COUNT_LIMIT)
        self.assertEqual(banks.peak[2][5 << 3 | 1], 1)


class Cases(unittest.TestCase):
    def test_cases_current(self):
        params = CASES / "same_bin" / "params.hex"
        self.assertTrue(params.exists(), "tests/cases is missing")
        subphases = int(params.read_text().split()[0], 16)
        with tempfile.TemporaryDirectory() as folder:
            out = pathlib.Path(folder) / "cases"
            subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--subphases", str(subphases),
                            "--out", str(out)], check=True, capture_output=True)
            stale = []
            for path in sorted(out.rglob("*")):
                if path.is_file():
                    committed = CASES / path.relative_to(out)
                    if not committed.exists() or not filecmp.cmp(path, committed, shallow=False):
                        stale.append(str(path.relative_to(out)))
            self.assertEqual(stale, [])


if __name__ == "__main__":
    unittest.main()
