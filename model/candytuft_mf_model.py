"""Bit-exact reference model of Candytuft-MF.

We follow a block from its 256 beats to its report words exactly as the RTL
computes it: the forward FFT pass by pass with block floating point, the
product pass against the replica bank, the up and down inverse sweeps, the
detector and pairing. Each stage is a plain function on numpy int64 arrays,
so RTL authors can compare intermediate data, and process_stream() runs a
whole test case from its stream records.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from twiddle import twiddle  # noqa: E402

POINTS = 512
HALF = 256
PASSES = 9
BLOCK_BEATS = 256
LAST_LAG = 274
PEAK_DEPTH = 4
FORWARD_FIRST_SHIFT = 2
BEAMS = 8

END_WORD = 0xFFFF_FFFF_FFFF_FFFF
HEADER_TYPE = 0x1
BEAT_TYPE = 0x2
RESET_TYPE = 0x3
GAP_TYPE = 0x4
COUNT_TYPE = 0x5


class ModelOverflow(ArithmeticError):
    """A pass produced a value outside the 16-bit range."""


# Index arithmetic

def insert0(j, q):
    return ((j >> q) << (q + 1)) | (j & ((1 << q) - 1))


def bitrev9(i):
    return int(f"{i:09b}"[::-1], 2)


def parity(i):
    return bin(i).count("1") & 1


def storage_location(i):
    """(bank, address) of index i in a pair of 256-word working RAMs."""
    return parity(i), i & 0xFF


def storage_banks(values):
    """Split a 512-entry (re, im) vector into the two working banks, as tdata words by address."""
    re, im = values
    banks = [np.zeros(HALF, dtype=np.uint32), np.zeros(HALF, dtype=np.uint32)]
    for i in range(POINTS):
        bank, address = storage_location(i)
        banks[bank][address] = pack_sample(int(re[i]), int(im[i]))
    return banks


BITREV9 = np.array([bitrev9(i) for i in range(POINTS)], dtype=np.int64)


def _pass_plan(inverse, p):
    j = np.arange(HALF, dtype=np.int64)
    if inverse:
        span = 1 << p
        upper = insert0(j, p)
        k = (upper % span) << (8 - p)
    else:
        span = HALF >> p
        upper = insert0(j, 8 - p)
        k = (upper % span) << p
    c = np.array([twiddle(int(x))[0] for x in k], dtype=np.int64)
    s = np.array([twiddle(int(x))[1] for x in k], dtype=np.int64)
    return upper, upper + span, k, c, s


FORWARD_PLAN = [_pass_plan(False, p) for p in range(PASSES)]
INVERSE_PLAN = [_pass_plan(True, p) for p in range(PASSES)]


# Rounding and classes

def rshift(x, n):
    """x / 2**n rounded to nearest, ties to even; works on ints and int64 arrays."""
    if n == 0:
        return x
    if isinstance(x, np.ndarray):
        floor = x >> n
        rest = x & ((1 << n) - 1)
        half = 1 << (n - 1)
        up = (rest > half) | ((rest == half) & ((floor & 1) == 1))
        return floor + up.astype(np.int64)
    floor = x >> n
    rest = x - (floor << n)
    half = 1 << (n - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


def check_range(stage, *arrays):
    for array in arrays:
        low = int(array.min())
        high = int(array.max())
        if low < -32768 or high > 32767:
            raise ModelOverflow(f"{stage}: result {low if low < -32768 else high} leaves the 16-bit range")


def value_class(re, im):
    peak = max(int(np.abs(re).max()), int(np.abs(im).max()))
    if peak >= 16384:
        return 2
    if peak >= 8192:
        return 1
    return 0


# Sample words

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return re.astype(np.int64), im.astype(np.int64)


def unpack_replica_bank(words):
    """Replica bank of 512 64-bit words -> (up, down), each an (re, im) pair by bin."""
    words = [int(w) for w in words]
    if len(words) != POINTS:
        raise ValueError(f"replica bank has {len(words)} words, expected {POINTS}")
    up = unpack_samples([w & 0xFFFF_FFFF for w in words])
    down = unpack_samples([w >> 32 for w in words])
    return up, down


# Forward transform

@dataclass
class ForwardResult:
    data: tuple
    exponent: int
    classes: list
    shifts: list
    passes: list = field(repr=False)


def forward_transform(old, new):
    """DIF FFT of the 512 samples (old half first); data is in index order, bin f at bitrev9(f)."""
    re = np.concatenate([np.asarray(old[0], dtype=np.int64), np.asarray(new[0], dtype=np.int64)])
    im = np.concatenate([np.asarray(old[1], dtype=np.int64), np.asarray(new[1], dtype=np.int64)])
    classes = []
    shifts = []
    passes = []
    shift = FORWARD_FIRST_SHIFT

    for p in range(PASSES):
        upper, lower, _, c, s = FORWARD_PLAN[p]
        ar, ai = re[upper], im[upper]
        br, bi = re[lower], im[lower]
        dr = ar - br
        di = ai - bi
        out_re = re.copy()
        out_im = im.copy()
        out_re[upper] = rshift(ar + br, shift)
        out_im[upper] = rshift(ai + bi, shift)
        out_re[lower] = rshift(dr * c + di * s, 15 + shift)
        out_im[lower] = rshift(di * c - dr * s, 15 + shift)
        check_range(f"forward pass {p}", out_re, out_im)

        re, im = out_re, out_im
        shifts.append(shift)
        classes.append(value_class(re, im))
        passes.append((re, im))
        shift = classes[-1]

    return ForwardResult((re, im), sum(shifts), classes, shifts, passes)


# Product pass

@dataclass
class ProductResult:
    up: tuple
    down: tuple
    shift: int
    exponent: int
    up_class: int
    down_class: int


def _conjugate_product(xr, xi, ur, ui, shift):
    return rshift(xr * ur + xi * ui, 15 + shift), rshift(xi * ur - xr * ui, 15 + shift)


def product_pass(spectrum, forward_exponent, forward_last_class, replica_words):
    """X*conj(U) and X*conj(D) at every index i, with the replica read at bin bitrev9(i)."""
    xr, xi = spectrum
    (ur, ui), (dr, di) = unpack_replica_bank(replica_words)
    shift = forward_last_class
    up = _conjugate_product(xr, xi, ur[BITREV9], ui[BITREV9], shift)
    down = _conjugate_product(xr, xi, dr[BITREV9], di[BITREV9], shift)
    check_range("up products", *up)
    check_range("down products", *down)
    return ProductResult(up, down, shift, forward_exponent + shift, value_class(*up), value_class(*down))


# Inverse sweep

@dataclass
class SweepResult:
    lags: tuple
    exponent: int
    shifts: list
    passes: list = field(repr=False)


def inverse_sweep(products, product_exponent, product_class):
    """DIT IFFT of one product vector; returns lags 0..274 and the sweep exponent."""
    re = np.asarray(products[0], dtype=np.int64)
    im = np.asarray(products[1], dtype=np.int64)
    shifts = []
    passes = []
    shift = product_class

    for p in range(PASSES):
        upper, lower, _, c, s = INVERSE_PLAN[p]
        ar, ai = re[upper] << 15, im[upper] << 15
        br, bi = re[lower], im[lower]
        tr = br * c - bi * s
        ti = bi * c + br * s
        out_re = re.copy()
        out_im = im.copy()
        out_re[upper] = rshift(ar + tr, 15 + shift)
        out_im[upper] = rshift(ai + ti, 15 + shift)
        out_re[lower] = rshift(ar - tr, 15 + shift)
        out_im[lower] = rshift(ai - ti, 15 + shift)
        check_range(f"inverse pass {p}", out_re, out_im)

        re, im = out_re, out_im
        shifts.append(shift)
        passes.append((re, im))
        shift = value_class(re, im)

    lags = (re[:LAST_LAG + 1].copy(), im[:LAST_LAG + 1].copy())
    return SweepResult(lags, product_exponent + sum(shifts), shifts, passes)


# Detector

def magnitudes(lags):
    re, im = lags
    return re * re + im * im


def passes_threshold(magnitude, exponent, mantissa, thr_exponent):
    """Exact form m * 2^(2e) > tm * 2^te, written the way the detector evaluates it."""
    q = 2 * exponent - thr_exponent
    if q >= 0:
        limit = mantissa >> q if q < 24 else 0
        return int(magnitude) > limit
    limit = mantissa << -q
    if limit >= 1 << 32:
        return False
    return int(magnitude) > limit


def candidates(mags, exponent, mantissa, thr_exponent):
    found = []
    for n in range(1, LAST_LAG):
        m = int(mags[n])
        if m > int(mags[n - 1]) and m >= int(mags[n + 1]) and passes_threshold(m, exponent, mantissa, thr_exponent):
            found.append((n, m))
    return found


def insert_peak(peaks, lag, magnitude, depth):
    position = 0
    while position < len(peaks) and peaks[position][1] >= magnitude:
        position += 1
    if position < depth:
        peaks.insert(position, (lag, magnitude))
        del peaks[depth:]


def detect(mags, exponent, mantissa, thr_exponent, depth=PEAK_DEPTH):
    """Sorted peak list of one sweep: (lag, magnitude), strongest first."""
    peaks = []
    for lag, magnitude in candidates(mags, exponent, mantissa, thr_exponent):
        insert_peak(peaks, lag, magnitude, depth)
    return peaks


# Pairing and report words

@dataclass
class Settings:
    waveform: int = 0
    thr_exponent: int = 0
    thr_mantissa: int = 0
    window: int = 0
    scale: int = 0
    image: int = 0


def pair_allowed(u, d, window):
    return abs(u - d) <= window and 14 <= u + d <= 529


def report_word(range_sum, lag_diff, scale, beam, waveform):
    doppler = lag_diff * scale
    edge = range_sum in (14, 15, 528, 529)
    return (range_sum
            | (lag_diff & 0x1F) << 10
            | (doppler & 0x1F_FFFF) << 15
            | (beam & 0x7) << 36
            | (waveform & 1) << 39
            | int(edge) << 40)


def empty_word(beam, waveform):
    return (beam & 0x7) << 36 | (waveform & 1) << 39 | 1 << 41


def pair(up_peaks, down_peaks, window, scale, beam, waveform):
    """Greedy pairing in up-list order; returns the report's tdata words."""
    taken = [False] * len(down_peaks)
    words = []
    for u, _ in up_peaks:
        for index, (d, _) in enumerate(down_peaks):
            if not taken[index] and pair_allowed(u, d, window):
                taken[index] = True
                words.append(report_word(u + d, u - d, scale, beam, waveform))
                break
    if not words:
        words.append(empty_word(beam, waveform))
    return words


def decode_word(word):
    lag_diff = (word >> 10) & 0x1F
    doppler = (word >> 15) & 0x1F_FFFF
    return {
        "range_sum": word & 0x3FF,
        "lag_diff": lag_diff - 32 if lag_diff & 0x10 else lag_diff,
        "doppler": doppler - (1 << 21) if doppler & (1 << 20) else doppler,
        "beam": (word >> 36) & 0x7,
        "waveform": (word >> 39) & 1,
        "edge": (word >> 40) & 1,
        "empty": (word >> 41) & 1,
        "reserved": word >> 42,
    }


# Whole block

@dataclass
class BlockResult:
    beam: int
    settings: Settings
    forward: ForwardResult
    products: ProductResult
    up: SweepResult
    down: SweepResult
    up_peaks: list
    down_peaks: list
    words: list


def process_block(old, new, replica_words, settings, beam, depth=PEAK_DEPTH):
    forward = forward_transform(old, new)
    products = product_pass(forward.data, forward.exponent, forward.classes[-1], replica_words)
    up = inverse_sweep(products.up, products.exponent, products.up_class)
    down = inverse_sweep(products.down, products.exponent, products.down_class)
    up_peaks = detect(magnitudes(up.lags), up.exponent, settings.thr_mantissa, settings.thr_exponent, depth)
    down_peaks = detect(magnitudes(down.lags), down.exponent, settings.thr_mantissa, settings.thr_exponent, depth)
    words = pair(up_peaks, down_peaks, settings.window, settings.scale, beam, settings.waveform)
    return BlockResult(beam, settings, forward, products, up, down, up_peaks, down_peaks, words)


# Stream records

@dataclass
class Header:
    settings: Settings


@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: int


@dataclass
class CoreReset:
    pass


@dataclass
class IdleGap:
    cycles: int


def encode_record(record):
    if isinstance(record, Header):
        s = record.settings
        return (HEADER_TYPE << 60
                | (s.image & 0xFF) << 52
                | (s.waveform & 1) << 51
                | (s.thr_exponent & 0x7F) << 44
                | (s.thr_mantissa & 0xFF_FFFF) << 20
                | (s.window & 0xF) << 16
                | (s.scale & 0xFFFF))
    if isinstance(record, Beat):
        return BEAT_TYPE << 60 | (record.tlast & 1) << 35 | (record.tuser & 7) << 32 | (record.tdata & 0xFFFF_FFFF)
    if isinstance(record, CoreReset):
        return RESET_TYPE << 60
    if isinstance(record, IdleGap):
        return GAP_TYPE << 60 | (record.cycles & 0xFFFF_FFFF)
    raise TypeError(f"unknown record {record!r}")


def decode_stream(words):
    records = []
    for position, word in enumerate(words):
        if word == END_WORD:
            return records
        kind = word >> 60
        if kind == HEADER_TYPE:
            records.append(Header(Settings(
                image=(word >> 52) & 0xFF,
                waveform=(word >> 51) & 1,
                thr_exponent=(word >> 44) & 0x7F,
                thr_mantissa=(word >> 20) & 0xFF_FFFF,
                window=(word >> 16) & 0xF,
                scale=to_signed16(word))))
        elif kind == BEAT_TYPE:
            records.append(Beat(word & 0xFFFF_FFFF, (word >> 32) & 7, (word >> 35) & 1))
        elif kind == RESET_TYPE:
            records.append(CoreReset())
        elif kind == GAP_TYPE:
            records.append(IdleGap(word & 0xFFFF_FFFF))
        else:
            raise ValueError(f"stream word {position}: unknown record {word:016x}")
    raise ValueError("stream has no end marker")


def encode_stream(records):
    return [encode_record(r) for r in records] + [END_WORD]


def replica_bank(images, image, waveform):
    start = image * 2 * POINTS + waveform * POINTS
    bank = images[start:start + POINTS]
    if len(bank) != POINTS:
        raise ValueError(f"replica image {image} is not in the replica file")
    return bank


# Stream framing

@dataclass
class Report:
    beam: int
    settings: Settings
    words: list
    result: BlockResult = field(default=None, repr=False)


def process_stream(records, replica_images, depth=PEAK_DEPTH, keep_results=False):
    """Expected reports of a record list, in block order.

    replica_images is the flat list of 64-bit replica words (image r at r * 1024,
    HFM bins then LFM bins).
    """
    history = [None] * BEAMS
    zeros = np.zeros(BLOCK_BEATS, dtype=np.int64)
    settings = Settings()
    block_settings = settings
    beats = []
    beam = 0
    dropping = False
    reports = []

    for record in records:
        if isinstance(record, Header):
            settings = record.settings
        elif isinstance(record, CoreReset):
            history = [None] * BEAMS
            beats = []
            dropping = False
        elif isinstance(record, IdleGap):
            continue
        elif isinstance(record, Beat):
            if dropping:
                dropping = not record.tlast
                continue
            if not beats:
                beam = record.tuser
                block_settings = settings
            beats.append(record.tdata)

            if record.tlast and len(beats) == BLOCK_BEATS:
                new = unpack_samples(beats)
                old = history[beam] if history[beam] is not None else (zeros, zeros)
                bank = replica_bank(replica_images, block_settings.image, block_settings.waveform)
                result = process_block(old, new, bank, block_settings, beam, depth)
                reports.append(Report(beam, block_settings, result.words, result if keep_results else None))
                history[beam] = new
                beats = []
            elif record.tlast:
                history[beam] = None
                beats = []
            elif len(beats) == BLOCK_BEATS:
                history[beam] = None
                beats = []
                dropping = True
        else:
            raise TypeError(f"unknown record {record!r}")

    return reports


# Expected-report files

def encode_expected(reports):
    words = []
    for report in reports:
        words.append(COUNT_TYPE << 60 | len(report))
        words.extend(report)
    return words + [END_WORD]


def decode_expected(words):
    reports = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == END_WORD:
            return reports
        if word >> 60 != COUNT_TYPE:
            raise ValueError(f"expected word {position}: {word:016x} is not a count word")
        count = word & 0xFF
        if count == 0 or position + count >= len(words):
            raise ValueError(f"expected word {position}: bad count {count}")
        reports.append(list(words[position + 1:position + 1 + count]))
        position += 1 + count
    raise ValueError("expected file has no end marker")


def compare_reports(expected, actual):
    """List of mismatch messages between two lists of reports (empty when they agree)."""
    problems = []
    for index in range(max(len(expected), len(actual))):
        if index >= len(actual):
            problems.append(f"report {index}: missing, expected {len(expected[index])} beats")
            continue
        if index >= len(expected):
            problems.append(f"report {index}: unexpected, {len(actual[index])} beats")
            continue
        want = expected[index]
        got = actual[index]
        if len(want) != len(got):
            problems.append(f"report {index}: {len(got)} beats, expected {len(want)}")
        for beat, (w, g) in enumerate(zip(want, got)):
            if w != g:
                problems.append(f"report {index} beat {beat}: got {g:016x}, expected {w:016x}")
    return problems


# Hex files

def read_hex(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


def write_hex(path, words, header):
    lines = [header] + [f"{w:016x}" for w in words]
    Path(path).write_text("\n".join(lines) + "\n")


def run_case(case_dir, depth=PEAK_DEPTH, keep_results=False):
    case_dir = Path(case_dir)
    replica_images = read_hex(case_dir / "replica.hex")
    records = decode_stream(read_hex(case_dir / "stream.hex"))
    return process_stream(records, replica_images, depth, keep_results)


def main():
    parser = argparse.ArgumentParser(description="Recompute a case's reports and compare them with a report file.")
    parser.add_argument("case", help="case folder with replica.hex and stream.hex")
    parser.add_argument("reports", nargs="?", help="report file to check (default: the case's expected.hex)")
    args = parser.parse_args()

    model = [r.words for r in run_case(args.case)]
    target = Path(args.reports) if args.reports else Path(args.case) / "expected.hex"
    problems = compare_reports(model, decode_expected(read_hex(target)))
    for line in problems:
        print(line)
    print(f"{target}: {len(model)} reports, {len(problems)} mismatches")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
