import math
import sys
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import candytuft_mf_model as model  # noqa: E402
import gen_cases  # noqa: E402
from twiddle import twiddle  # noqa: E402

CASES = ROOT / "tests" / "cases"


def random_samples(rng, size, sigma):
    values = rng.normal(0, sigma, size=(2, size))
    values = np.clip(np.rint(values), -32768, 32767).astype(np.int64)
    return values[0], values[1]


def split(values):
    re, im = values
    return (re[:256], im[:256]), (re[256:], im[256:])


def stored_bins(forward):
    re, im = forward.data
    return (re[model.BITREV9] + 1j * im[model.BITREV9]) * 2.0 ** forward.exponent


def lag_values(sweep):
    return (sweep.lags[0] + 1j * sweep.lags[1]) * 2.0 ** sweep.exponent


# Rounding

@pytest.mark.parametrize("value, shift, result", [(6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (7, 2, 2), (-7, 2, -2), (5, 0, 5)])
def test_rshift_examples(value, shift, result):
    assert model.rshift(value, shift) == result
    assert int(model.rshift(np.array([value], dtype=np.int64), shift)[0]) == result


def test_rshift_is_round_half_even():
    rng = np.random.default_rng(1)
    values = rng.integers(-(1 << 34), 1 << 34, size=2000)
    for shift in (1, 2, 15, 16, 17):
        vector = model.rshift(values.astype(np.int64), shift)
        for value, got in zip(values[:300], vector[:300]):
            exact = round(Fraction(int(value), 1 << shift))
            assert model.rshift(int(value), shift) == exact
            assert int(got) == exact


# Twiddles

def test_twiddles():
    assert twiddle(0) == (32767, 0)
    assert twiddle(128) == (0, 32767)
    assert twiddle(64) == (23170, 23170)
    for k in range(128):
        c, s = twiddle(k)
        assert (c, s) == (min(32767, round(math.cos(2 * math.pi * k / 512) * 32768)),
                          min(32767, round(math.sin(2 * math.pi * k / 512) * 32768)))
        assert twiddle(k + 128) == (-s, c)
    for k in range(256):
        c, s = twiddle(k)
        assert abs(complex(c, -s) / 32768 - np.exp(-2j * np.pi * k / 512)) < 1e-4


# Transforms

@pytest.mark.parametrize("sigma", [30.0, 2000.0, 20000.0])
def test_forward_matches_numpy(sigma):
    rng = np.random.default_rng(int(sigma))
    re, im = random_samples(rng, 512, sigma)
    forward = model.forward_transform(*split((re, im)))
    error = stored_bins(forward) - np.fft.fft(re + 1j * im)
    lsb = 2.0 ** forward.exponent

    # The fixed shift of pass 0 rounds every sample to a multiple of 4, and
    # that error is summed over 256 terms by the later passes, so small inputs
    # get an allowance on top of a few final LSBs.
    first_pass = 2 / math.sqrt(3) * math.sqrt(256)
    assert np.abs(error).max() < 8 * lsb + 5 * first_pass
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 3 * lsb + 2 * first_pass
    assert forward.shifts == [2] + forward.classes[:8]
    assert forward.exponent == sum(forward.shifts)


def literal_forward(re, im):
    """Butterflies issued one by one on two banks, as the forward engine runs them."""
    banks = [[None] * 256, [None] * 256]
    for i in range(512):
        banks[model.parity(i)][i & 255] = (int(re[i]), int(im[i]))
    shift = 2
    for p in range(9):
        span = 256 >> p
        peak = 0
        for j in range(256):
            upper = model.insert0(j, 8 - p)
            lower = upper + span
            assert model.parity(upper) != model.parity(lower)
            ar, ai = banks[model.parity(upper)][upper & 255]
            br, bi = banks[model.parity(lower)][lower & 255]
            c, s = twiddle((upper % span) << p)
            dr, di = ar - br, ai - bi
            top = (model.rshift(ar + br, shift), model.rshift(ai + bi, shift))
            bottom = (model.rshift(dr * c + di * s, 15 + shift), model.rshift(di * c - dr * s, 15 + shift))
            banks[model.parity(upper)][upper & 255] = top
            banks[model.parity(lower)][lower & 255] = bottom
            peak = max(peak, *map(abs, top), *map(abs, bottom))
        shift = 2 if peak >= 16384 else 1 if peak >= 8192 else 0
    return banks


def test_forward_equals_in_place_engine():
    rng = np.random.default_rng(7)
    re, im = random_samples(rng, 512, 9000.0)
    forward = model.forward_transform(*split((re, im)))
    banks = literal_forward(re, im)
    words = model.storage_banks(forward.data)
    for bank in (0, 1):
        assert [model.pack_sample(*v) for v in banks[bank]] == [int(w) for w in words[bank]]


def test_correlation_matches_numpy():
    hfm, _ = gen_cases.standard_waveforms()
    rng = np.random.default_rng(3)
    window = np.zeros(512, dtype=complex)
    window[100:100 + hfm.length] += 0.3 * 32767 * hfm.up
    window[90:90 + hfm.length] += 0.3 * 32767 * hfm.down
    window += rng.normal(0, 300, 512) + 1j * rng.normal(0, 300, 512)
    re, im = gen_cases.quantize(window)
    bank = hfm.words()

    forward = model.forward_transform(*split((re, im)))
    products = model.product_pass(forward.data, forward.exponent, forward.classes[-1], bank)
    up = model.inverse_sweep(products.up, products.exponent, products.up_class)
    down = model.inverse_sweep(products.down, products.exponent, products.down_class)

    spectrum = np.fft.fft(re + 1j * im)
    for sweep, bins in ((up, hfm.up_bins), (down, hfm.down_bins)):
        expected = 512 * np.fft.ifft(spectrum * np.conj(bins[0] + 1j * bins[1]) / 32768)[:275]
        assert np.abs(lag_values(sweep) - expected).max() < 16 * 2.0 ** sweep.exponent
        assert sweep.exponent == products.exponent + sum(sweep.shifts)
    assert int(np.argmax(model.magnitudes(up.lags))) == 100
    assert int(np.argmax(model.magnitudes(down.lags))) == 90


def test_range_check_raises():
    with pytest.raises(model.ModelOverflow):
        model.check_range("probe", np.array([0, 32768]))
    big = np.full(512, 20000, dtype=np.int64)
    with pytest.raises(model.ModelOverflow):
        model.inverse_sweep((big, big), 0, 0)
    result = model.inverse_sweep((big, big), 0, 2)
    assert result.shifts[0] == 2


# Threshold and detection

def test_threshold_rule_is_exact():
    rng = np.random.default_rng(11)
    for _ in range(20000):
        magnitude = int(rng.integers(0, 1 << 31))
        exponent = int(rng.integers(0, 39))
        thr_exponent = int(rng.integers(0, 128))
        mantissa = int(rng.integers(0, 1 << 24))
        exact = magnitude * 2 ** (2 * exponent) > mantissa * 2 ** thr_exponent
        assert model.passes_threshold(magnitude, exponent, mantissa, thr_exponent) == exact


def test_threshold_follows_absolute_level_across_exponents():
    rng = np.random.default_rng(12)
    for _ in range(2000):
        mantissa = int(rng.integers(1, 1 << 24))
        thr_exponent = int(rng.integers(0, 100))
        level = mantissa * 2 ** thr_exponent
        for exponent in range(0, 39):
            lowest = level // 4 ** exponent + 1
            if lowest < 1 << 31:
                assert model.passes_threshold(lowest, exponent, mantissa, thr_exponent)
                assert not model.passes_threshold(lowest - 1, exponent, mantissa, thr_exponent)


def test_peak_list_order_ties_and_depth():
    mags = np.zeros(275, dtype=np.int64)
    for lag, value in [(1, 50), (10, 70), (20, 70), (30, 90), (40, 70), (273, 60), (100, 10), (110, 20),
                       (120, 30), (130, 40), (140, 45)]:
        mags[lag] = value
    mags[0] = 60
    mags[274] = 80
    assert model.detect(mags, 0, 0, 0, depth=4) == [(30, 90), (10, 70), (20, 70), (40, 70)]
    assert model.detect(mags, 0, 44, 0, depth=8) == [(30, 90), (10, 70), (20, 70), (40, 70), (140, 45)]

    plateau = np.zeros(275, dtype=np.int64)
    plateau[50] = plateau[51] = 5
    assert model.detect(plateau, 0, 0, 0) == [(50, 5)]


def test_pairing_rules():
    up = [(100, 9), (200, 8), (7, 7), (264, 6)]
    down = [(110, 9), (95, 8), (7, 7), (265, 5), (205, 4)]
    words = model.pair(up, down, 10, -3, 5, 1)
    fields = [model.decode_word(w) for w in words]
    assert [(f["range_sum"], f["lag_diff"]) for f in fields] == [(210, -10), (405, -5), (14, 0), (529, -1)]
    assert [f["edge"] for f in fields] == [0, 0, 1, 1]
    assert fields[0]["doppler"] == 30
    assert all(f["beam"] == 5 and f["waveform"] == 1 and f["reserved"] == 0 for f in fields)
    assert model.pair(up, [(300, 1)], 15, 1, 2, 0) == [model.empty_word(2, 0)]
    assert model.decode_word(model.empty_word(2, 0))["empty"] == 1
    doppler = model.decode_word(model.report_word(30, 15, -32768, 0, 0))["doppler"]
    assert doppler == -491520


def test_pairing_takes_first_allowed_down_entry():
    words = model.pair([(50, 9), (52, 8)], [(51, 9), (49, 8)], 3, 1, 0, 0)
    assert [model.decode_word(w)["range_sum"] for w in words] == [101, 101]
    assert [model.decode_word(w)["lag_diff"] for w in words] == [-1, 3]


# Framing and history

def beats(words, beam, tlast_at):
    return [model.Beat(w, beam, int(n + 1 == tlast_at)) for n, w in enumerate(words)]


def test_framing_and_history():
    rng = np.random.default_rng(21)
    hfm, lfm = gen_cases.standard_waveforms()
    images = gen_cases.image_words(hfm, lfm)
    first = gen_cases.sample_words(rng.normal(0, 3000, 256) + 1j * rng.normal(0, 3000, 256))
    second = gen_cases.sample_words(rng.normal(0, 3000, 256) + 1j * rng.normal(0, 3000, 256))
    header = model.Header(model.Settings(thr_mantissa=1 << 20, thr_exponent=20, window=15))
    zeros = (np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64))

    def expected(old, new, beam):
        return model.process_block(old, model.unpack_samples(new), images[:512], header.settings, beam).words

    with_history = expected(model.unpack_samples(first), second, 3)
    without_history = expected(zeros, second, 3)
    assert with_history != without_history

    stream = [header] + beats(first, 3, 256) + [header] + beats(second, 3, 256)
    assert [r.words for r in model.process_stream(stream, images)] == [expected(zeros, first, 3), with_history]

    short = [header] + beats(first, 3, 256) + [header] + beats(first[:100], 3, 100) + [header] + beats(second, 3, 256)
    assert [r.words for r in model.process_stream(short, images)][1] == without_history

    long = [header] + beats(first, 3, 256) + [header] + beats(first + first[:4], 3, 260) + [header] + beats(second, 3, 256)
    assert [r.words for r in model.process_stream(long, images)][1] == without_history

    reset = [header] + beats(first, 3, 256) + [model.CoreReset(), header] + beats(second, 3, 256)
    assert [r.words for r in model.process_stream(reset, images)][1] == without_history

    other_beam = [header] + beats(first, 3, 256) + [header] + beats(first[:50], 4, 50) + [header] + beats(second, 3, 256)
    assert [r.words for r in model.process_stream(other_beam, images)][1] == with_history

    later_tuser = beats(second, 3, 256)
    for beat in later_tuser[1:]:
        beat.tuser = 6
    assert [r.words for r in model.process_stream(stream[:257] + [header] + later_tuser, images)][1] == with_history


def test_stream_words_round_trip():
    records = [model.Header(model.Settings(1, 37, 0xABCDEF, 9, -1234, 3)), model.Beat(0x80007FFF, 5, 1),
               model.CoreReset(), model.IdleGap(23744)]
    decoded = model.decode_stream(model.encode_stream(records))
    assert decoded == records
    with pytest.raises(ValueError):
        model.decode_stream([0x9 << 60, model.END_WORD])
    with pytest.raises(ValueError):
        model.decode_stream([model.encode_record(records[1])])


# Generated cases

def test_compare_reports_flags_a_wrong_word():
    expected = model.decode_expected(model.read_hex(CASES / "edges" / "expected.hex"))
    actual = [list(report) for report in expected]
    assert model.compare_reports(expected, actual) == []

    wrong = [list(report) for report in expected]
    wrong[3][1] ^= 1 << 40
    problems = model.compare_reports(wrong, actual)
    assert len(problems) == 1 and "report 3 beat 1" in problems[0]

    assert model.compare_reports(expected, actual[:-1]) != []
    assert model.compare_reports(expected, actual + [[model.empty_word(0, 0)]]) != []
    actual[0] = actual[0] + [actual[0][0]]
    assert model.compare_reports(expected, actual) != []


def test_cases_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, tmp_path)
        for file_name in ("replica.hex", "stream.hex", "expected.hex"):
            committed = CASES / name / file_name
            assert committed.exists(), f"{committed} is missing"
            assert committed.read_text() == (tmp_path / name / file_name).read_text(), f"{committed} is stale"
            assert committed.read_text().splitlines()[0] == gen_cases.HEADER_LINE


def test_case_files_reproduce_expected():
    for name in gen_cases.CASES:
        expected = model.decode_expected(model.read_hex(CASES / name / "expected.hex"))
        assert model.compare_reports(expected, [r.words for r in model.run_case(CASES / name)]) == []


def test_case_readme_lists_every_case():
    text = (CASES / "README.rst").read_text()
    for name in gen_cases.CASES:
        _, records, reports = gen_cases.build_case(name)
        blocks = sum(isinstance(r, model.Header) for r in records)
        assert f"``{name}``" in text
        assert f"``{name}``\n     - {blocks}\n     - {len(reports)}\n" in text, name


def absolute_sums(name):
    """(absolute range sum, edge, word) of every pair of a one-beam case."""
    _, _, reports = gen_cases.build_case(name)
    found = []
    for block, report in enumerate(reports):
        for word in report.words:
            fields = model.decode_word(word)
            if not fields["empty"]:
                found.append((fields["range_sum"] + 512 * (block - 1), fields["edge"], fields))
    return found


def test_edge_echoes_reported_once():
    found = absolute_sums("edges")
    assert any(edge for _, edge, _ in found)
    for block, (up, down) in enumerate(gen_cases.EDGE_ECHOES):
        target = up + down + 512 * (block - 1)
        owned = [f for total, edge, f in found if not edge and abs(total - target) <= 1]
        assert len(owned) == 1, f"echo of block {block} reported {len(owned)} times"
        assert owned[0]["lag_diff"] == up - down
    assert len([1 for _, edge, _ in found if not edge]) == len(gen_cases.EDGE_ECHOES)


def test_threshold_case_decisions():
    _, _, reports = gen_cases.build_case("threshold")
    second = reports[4:]
    sums = [{model.decode_word(w)["range_sum"] for w in r.words} for r in second]
    strong, weak = gen_cases.THRESHOLD_ECHOES
    for index, (report, found) in enumerate(zip(second, sums)):
        assert strong[0] + strong[1] in found
        assert (weak[0] + weak[1] in found) == (index >= 2)
    exponents = [r.result.up.exponent for r in second]
    assert exponents[0] != exponents[1] and exponents[2] != exponents[3] and exponents[0] != exponents[2]

    # With the strong echo at gain 2 both lists are full, and the weak echo
    # must still win a place against the strong echo's sidelobes.
    crowded = second[3].result
    assert len(crowded.up_peaks) == len(crowded.down_peaks) == model.PEAK_DEPTH
    assert weak[0] in [lag for lag, _ in crowded.up_peaks] and weak[1] in [lag for lag, _ in crowded.down_peaks]


def test_overflow_case_reaches_the_hazards():
    _, _, reports = gen_cases.build_case("overflow")
    positive = reports[1].result.forward
    first_pass = np.abs(np.concatenate(positive.passes[0])).max()
    assert first_pass == 23170
    hazard = reports[4].result
    down_peak = np.abs(np.concatenate(hazard.products.down)).max()
    up_peak = np.abs(np.concatenate(hazard.products.up)).max()
    assert hazard.products.up_class == 0 and hazard.products.down_class == 1
    assert down_peak >= 15000 and up_peak <= 4
    assert hazard.up.shifts == [0] * 9 and hazard.down.shifts[0] == 1
    assert hazard.down.exponent > hazard.up.exponent

    # The up list holds the first four of many equal magnitudes, and the
    # report depends on which four they are.
    tied = {m for _, m in hazard.up_peaks}
    assert len(hazard.up_peaks) == model.PEAK_DEPTH and len(tied) == 1
    later_ties = [n for n, m in model.candidates(model.magnitudes(hazard.up.lags), hazard.up.exponent, 0, 0) if m in tied]
    assert later_ties[:model.PEAK_DEPTH] == [lag for lag, _ in hazard.up_peaks] and len(later_ties) > model.PEAK_DEPTH
    assert not model.decode_word(hazard.words[0])["empty"]


def test_replica_switch_uses_the_reloaded_image():
    replica_words, records, reports = gen_cases.build_case("replica_switch")
    assert replica_words[512:1024] == replica_words[1536:2048]
    headers = [r.settings for r in records if isinstance(r, model.Header)]
    assert [h.image for h in headers] == [0, 0, 0, 1, 1, 1, 1]
    stale = [replace_image(r, 0) for r in records]
    stale_reports = model.process_stream(stale, replica_words)
    assert [r.words for r in stale_reports[5:]] != [r.words for r in reports[5:]]


def replace_image(record, image):
    if isinstance(record, model.Header):
        return model.Header(replace(record.settings, image=image))
    return record


def test_framing_case_discards():
    _, records, reports = gen_cases.build_case("framing")
    assert sum(isinstance(r, model.Header) for r in records) == 10
    assert len(reports) == 7
    assert [r.beam for r in reports] == [2, 3, 4, 2, 3, 4, 2]


# Rounding blocks of the overflow case

HAZARD_BLOCKS = 5


def overflow_run():
    """Reports of the committed overflow case, recomputed with whatever the model holds now."""
    return [r.words for r in model.run_case(CASES / "overflow")]


def changed_blocks(words):
    expected = model.decode_expected(model.read_hex(CASES / "overflow" / "expected.hex"))
    assert len(words) == len(expected)
    return [index for index, (want, got) in enumerate(zip(expected, words)) if want != got]


def test_rounding_blocks_are_flat_and_pair():
    _, _, reports = gen_cases.build_case("overflow")
    rounding = reports[HAZARD_BLOCKS:]
    assert 6 <= len(rounding) <= 10
    assert {r.settings.waveform for r in rounding} == {gen_cases.HFM, gen_cases.LFM}
    assert len({r.beam for r in rounding}) >= 4
    history = [block > 0 for _, block in gen_cases.ROUNDING_ORDER]
    assert any(history) and not all(history)
    for report in rounding:
        assert report.settings.thr_mantissa == 0 and report.settings.window == 15
        result = report.result
        for peaks in (result.up_peaks, result.down_peaks):
            assert len(peaks) == model.PEAK_DEPTH
        assert sum(not model.decode_word(w)["empty"] for w in report.words) >= 1

    # With history every lag sees the whole tone, so the lists lie within 1%.
    for report, with_history in zip(rounding, history):
        if with_history:
            for peaks in (report.result.up_peaks, report.result.down_peaks):
                assert peaks[-1][1] > 0.99 * peaks[0][1]


def rshift_ties_to_odd(x, n):
    if n == 0:
        return x
    floor = x >> n
    rest = x - (floor << n)
    half = 1 << (n - 1)
    if isinstance(x, np.ndarray):
        return floor + ((rest > half) | ((rest == half) & ((floor & 1) == 0))).astype(np.int64)
    return floor + 1 if rest > half or (rest == half and not floor & 1) else floor


def value_off_by_one(stage, index, sweep=None):
    """check_range hook that moves one result of one pass a step towards zero (away from it when 0)."""
    original = model.check_range
    sweeps_started = [0]

    def hook(name, *arrays):
        if name == "up products":
            sweeps_started[0] = 0
        elif name == "inverse pass 0":
            sweeps_started[0] += 1
        current = ("up", "down")[sweeps_started[0] - 1] if name.startswith("inverse") else None
        if name == stage and sweep == current:
            values = arrays[0]
            values[index] += -1 if values[index] > 0 else 1
        return original(name, *arrays)
    return "check_range", hook


def old_sample_bit(n, bit):
    original = model.forward_transform

    def hook(old, new):
        re = np.array(old[0], dtype=np.int64)
        im = np.array(old[1], dtype=np.int64)
        if re.any() or im.any():
            re[n] = model.to_signed16(int(re[n]) ^ (1 << bit))
        return original((re, im), new)
    return "forward_transform", hook


def list_slot_bit(slot, bit=13):
    """The entry in one list slot is compared with its magnitude bit flipped."""
    def hook(peaks, lag, magnitude, depth):
        position = 0
        while position < len(peaks) and peaks[position][1] ^ ((1 << bit) if position == slot else 0) >= magnitude:
            position += 1
        if position < depth:
            peaks.insert(position, (lag, magnitude))
            del peaks[depth:]
    return "insert_peak", hook


def squarer_row(bit):
    """yr squared with one partial-product row of the multiplier inverted."""
    def hook(lags):
        re, im = lags
        return re * (re ^ (1 << bit)) + im * im
    return "magnitudes", hook


ARITHMETIC_FAULTS = {
    "rounding ties to odd": lambda: ("rshift", rshift_ties_to_odd),
    "forward pass 0 value 300": lambda: value_off_by_one("forward pass 0", 300),
    "forward pass 4 value 32": lambda: value_off_by_one("forward pass 4", 32),
    "forward pass 8 value 40": lambda: value_off_by_one("forward pass 8", 40),
    "up product 300": lambda: value_off_by_one("up products", 300),
    "down product 300": lambda: value_off_by_one("down products", 300),
    "up sweep pass 0 value 40": lambda: value_off_by_one("inverse pass 0", 40, "up"),
    "down sweep pass 0 value 40": lambda: value_off_by_one("inverse pass 0", 40, "down"),
    "old sample 100 bit 0": lambda: old_sample_bit(100, 0),
    "old sample 100 bit 15": lambda: old_sample_bit(100, 15),
    "list slot 0 bit 13": lambda: list_slot_bit(0),
    "list slot 1 bit 13": lambda: list_slot_bit(1),
    "list slot 2 bit 13": lambda: list_slot_bit(2),
    "list slot 3 bit 13": lambda: list_slot_bit(3),
    "squarer row 0": lambda: squarer_row(0),
}


@pytest.mark.parametrize("fault", list(ARITHMETIC_FAULTS))
def test_rounding_blocks_see_arithmetic_faults(fault, monkeypatch):
    assert changed_blocks(overflow_run()) == []
    monkeypatch.setattr(model, *ARITHMETIC_FAULTS[fault]())
    changed = changed_blocks(overflow_run())
    assert [index for index in changed if index >= HAZARD_BLOCKS], f"{fault}: no rounding block changed"


# A one-LSB error in a single value of a late sweep pass reaches only a few
# lags and changes their magnitudes by about 10,000, less than the gaps in the
# lists, so the case does not see it.
LATE_SWEEP_FAULTS = {
    "up sweep pass 8 value 230": lambda: value_off_by_one("inverse pass 8", 230, "up"),
    "down sweep pass 4 value 40": lambda: value_off_by_one("inverse pass 4", 40, "down"),
}


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="single late-sweep values are not seen by the overflow case")
@pytest.mark.parametrize("fault", list(LATE_SWEEP_FAULTS))
def test_rounding_blocks_see_late_sweep_faults(fault, monkeypatch):
    monkeypatch.setattr(model, *LATE_SWEEP_FAULTS[fault]())
    assert [index for index in changed_blocks(overflow_run()) if index >= HAZARD_BLOCKS], f"{fault}: no block changed"


@pytest.mark.parametrize("fault", ["rounding ties to odd", "forward pass 0 value 300", "old sample 100 bit 0",
                                   "list slot 0 bit 13"])
def test_hazard_blocks_alone_miss_arithmetic_faults(fault, monkeypatch):
    """The same faults leave the five hazard blocks unchanged, so the rounding blocks are what finds them."""
    monkeypatch.setattr(model, *ARITHMETIC_FAULTS[fault]())
    assert [index for index in changed_blocks(overflow_run()) if index < HAZARD_BLOCKS] == []


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="the hazard block's report does not depend on the first down shift")
def test_overflow_sees_wrong_first_down_shift(monkeypatch):
    original = model.inverse_sweep
    sweeps = [0]

    def down_shift_zero(products, product_exponent, product_class):
        sweeps[0] += 1
        if sweeps[0] % 2 == 0:
            product_class = 0
        return original(products, product_exponent, product_class)

    monkeypatch.setattr(model, "inverse_sweep", down_shift_zero)
    assert HAZARD_BLOCKS - 1 in changed_blocks(overflow_run())


# Class 2 blocks

def class_two_fault(engine):
    """Hooks for a class tracker that never records class 2, in the forward engine, the inverse engine or both.

    The forward engine's tracker gives the classes of the forward passes and
    of the down products, the inverse engine's those of the up products and
    of both sweeps' passes. A class 2 is then taken as class 1.
    """
    forward = engine in ("forward", "both")
    inverse = engine in ("inverse", "both")
    value_class = model.value_class
    forward_transform = model.forward_transform
    product_pass = model.product_pass
    inverse_sweep = model.inverse_sweep

    def capped(re, im):
        return min(value_class(re, im), 1)

    def with_classes(function, capped_here):
        def run(*args):
            model.value_class = capped if capped_here else value_class
            try:
                return function(*args)
            finally:
                model.value_class = value_class
        return run

    def products(*args):
        result = product_pass(*args)
        if inverse:
            result.up_class = min(result.up_class, 1)
        if forward:
            result.down_class = min(result.down_class, 1)
        return result

    return {"forward_transform": with_classes(forward_transform, forward), "product_pass": products,
            "inverse_sweep": with_classes(inverse_sweep, inverse)}


def case_reports(name):
    return [r.words for r in model.run_case(CASES / name)]


def changed_reports(name, engine, monkeypatch):
    expected = model.decode_expected(model.read_hex(CASES / name / "expected.hex"))
    with monkeypatch.context() as patch:
        for attribute, hook in class_two_fault(engine).items():
            patch.setattr(model, attribute, hook)
        words = case_reports(name)
    assert len(words) == len(expected)
    return [index for index, (want, got) in enumerate(zip(expected, words)) if want != got]


def test_class_two_blocks_reach_class_two():
    _, _, reports = gen_cases.build_case("class_two")
    beams = [gen_cases.CLASS_TWO_FORWARD[0]] + [entry[0] for entry in gen_cases.CLASS_TWO_SWEEPS]
    assert [r.beam for r in reports] == beams + beams
    forward, up_sweep, down_sweep = (r.result for r in reports[len(beams):])

    assert np.abs(np.concatenate(forward.forward.passes[0])).max() == 23170
    assert forward.forward.classes[0] == 2 and forward.forward.shifts[1] == 2
    assert 2 not in forward.up.shifts[1:] + forward.down.shifts[1:]
    assert 2 in up_sweep.up.shifts[1:] and 2 not in up_sweep.down.shifts[1:] + up_sweep.forward.classes
    assert 2 in down_sweep.down.shifts[1:] and 2 not in down_sweep.up.shifts[1:] + down_sweep.forward.classes
    for result in (forward, up_sweep, down_sweep):
        assert result.products.up_class < 2 and result.products.down_class < 2

    # Each second block reports its echo, and its threshold lies within the
    # margin below the peak of the sweep after the class 2 pass.
    echoes = [gen_cases.CLASS_TWO_FORWARD[2:4] + ("up",)] + [(e[2], e[3], e[7]) for e in gen_cases.CLASS_TWO_SWEEPS]
    for report, (up, down, sweep) in zip(reports[len(beams):], echoes):
        result = report.result
        fields = [model.decode_word(w) for w in result.words]
        assert [(f["range_sum"], f["lag_diff"]) for f in fields] == [(up + down, up - down)]
        transform = result.up if sweep == "up" else result.down
        lag, magnitude = (result.up_peaks if sweep == "up" else result.down_peaks)[0]
        assert lag == (up if sweep == "up" else down)
        level = magnitude * 4 ** transform.exponent
        limit = report.settings.thr_mantissa * 2 ** report.settings.thr_exponent
        assert level * (1 - 2 * gen_cases.CLASS_TWO_MARGIN) < limit < level


# The forward engine's fault changes the forward beam's second report, the
# inverse engine's the two sweep beams' second reports.
@pytest.mark.parametrize("engine, changed", [("forward", [3]), ("inverse", [4, 5]), ("both", [3, 4, 5])])
def test_class_two_blocks_see_class_two_lost(engine, changed, monkeypatch):
    assert changed_reports("class_two", "none", monkeypatch) == []
    assert changed_reports("class_two", engine, monkeypatch) == changed


def test_other_cases_miss_class_two_lost(monkeypatch):
    """No other case changes when class 2 is never recorded, which is why the class 2 blocks were added."""
    for name in gen_cases.CASES:
        if name != "class_two":
            assert changed_reports(name, "both", monkeypatch) == [], name
