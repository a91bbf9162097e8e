"""Bit-exact transaction-level model of cid_top."""

# Lag count of the build. ACC_I and ACC_Q keep a stride of 32 lags per
# carrier whatever the count.
LAGS = 24
LAG_STRIDE = 32
LAYOUT_REVISION = 2
CARRIERS = 16
SNIPPET_MAX = 512
SEGMENT = 64
CODE_CHIPS = 512

# Spacing rule: a snippet that starts at most this many cycles after its
# carrier's previous snippet ended meets that snippet's combine still running,
# and one that starts at least WIDE cycles later finds it ended.
CLOSE = 40
WIDE = 1500

SINE_QUARTER = [
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690,
    737, 783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259,
    1299, 1337, 1375, 1411, 1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674,
    1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871, 1891, 1910, 1927, 1944,
    1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046,
    2047,
]

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

MEAN_FACTOR = {1: 65536, 2: 32768, 3: 21845, 4: 16384, 5: 13107, 6: 10923,
               7: 9362, 8: 8192}
SLOPE_FACTOR = {2: 32768, 3: 8192, 4: 3277, 5: 1638, 6: 936, 7: 585, 8: 390}

# Register addresses
ID = 0x0000
CONFIG = 0x0001
STATUS = 0x0002
FLOOR = 0x0003
CLEAR = 0x0004
COUNT_SHORT = 0x0008
COUNT_LONG = 0x0009
COUNT_TRUNC = 0x000A
COUNT_STRAY = 0x000B
COUNT_COMB = 0x000C
COUNT_EVENT = 0x000D
THRESH = 0x0010
INTEG = 0x0020
GAINS = 0x0030
FREQ = 0x0040
PHASE = 0x0050
PEAK = 0x0060
PEAKMAG = 0x0070
CODE = 0x0100
ACC_I = 0x0200
ACC_Q = 0x0400

ID_VALUE = 0x43494431

# Ring status codes
DONE = 0
IN_RESET = 1
NO_REGISTER = 2
READ_ONLY = 3

QUEUE_DEPTH = 4


class ModelError(Exception):
    pass


def build_sine():
    table = [0] * 256
    for k in range(65):
        table[k] = SINE_QUARTER[k]
        table[128 - k] = SINE_QUARTER[k]
    for k in range(128):
        table[k + 128] = -table[k]
    return table


SINE = build_sine()


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sine_cosine(index):
    return SINE[index % 256], SINE[(index + 64) % 256]


# Sample word

def sample_word(i, q, freq=0, carrier=0, first=0, last=0):
    return ((i & 0xFFF) | (q & 0xFFF) << 12 | (freq & 0xFFFF) << 24
            | (carrier & 15) << 40 | (first & 1) << 44 | (last & 1) << 45)


def split_sample(word):
    return {
        "i": signed(word, 12),
        "q": signed(word >> 12, 12),
        "freq": signed(word >> 24, 16),
        "carrier": (word >> 40) & 15,
        "first": (word >> 44) & 1,
        "last": (word >> 45) & 1,
    }


# Derotation

def nco_index(phase_word, freq_word, freq, n):
    increment = ((freq << 8) + freq_word) % (1 << 24)
    phase = ((phase_word << 8) + n * increment) % (1 << 24)
    return ((phase + (1 << 15)) >> 16) % 256


def derotate_sample(i, q, index):
    sn, cs = sine_cosine(index)
    x_i = sat((i * cs + q * sn + 1024) >> 11, 12)
    x_q = sat((q * cs - i * sn + 1024) >> 11, 12)
    return x_i, x_q


def derotate(samples, freq, phase_word, freq_word):
    return [derotate_sample(i, q, nco_index(phase_word, freq_word, freq, n))
            for n, (i, q) in enumerate(samples)]


# Correlation

def code_chips(code_words, carrier):
    chips = []
    for m in range(CODE_CHIPS):
        bit = (code_words[16 * carrier + m // 32] >> (m % 32)) & 1
        chips.append(-1 if bit else 1)
    return chips


def segment_lengths(length):
    return [min(SEGMENT, length - start) for start in range(0, length, SEGMENT)]


def correlate(x, chips, lags=LAGS):
    partials = []
    for start in range(0, len(x), SEGMENT):
        segment = x[start:start + SEGMENT]
        row = []
        for lag in range(lags):
            sum_i = 0
            sum_q = 0
            for k, (x_i, x_q) in enumerate(segment):
                chip = chips[(start + k + lag) % CODE_CHIPS]
                sum_i += x_i * chip
                sum_q += x_q * chip
            row.append((sat(sum_i, 16), sat(sum_q, 16)))
        partials.append(row)
    return partials


# Reference

def magnitude(acc_i, acc_q):
    return min(abs(acc_i) + abs(acc_q), (1 << 32) - 1)


def normalize_reference(acc_i, acc_q, floor, combined):
    if not combined:
        return None
    if abs(acc_i) + abs(acc_q) < floor:
        return None
    largest = max(abs(acc_i), abs(acc_q))
    shift = max(0, largest.bit_length() - 15)
    return acc_i >> shift, acc_q >> shift


# Phase of a segment

def conjugate_product(partial, reference):
    p_i, p_q = partial
    r_i, r_q = reference
    return (p_i * r_i + p_q * r_q) >> 13, (p_q * r_i - p_i * r_q) >> 13


def cordic_angle(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        if not (-(1 << 22) <= x < (1 << 22) and -(1 << 22) <= y < (1 << 22)):
            raise ModelError("CORDIC left 23 bits")
    return signed(z, 16)


def segment_phase(partial, reference):
    return cordic_angle(*conjugate_product(partial, reference))


# Line fit

def unwrap(thetas):
    unwrapped = [thetas[0]]
    for k in range(1, len(thetas)):
        unwrapped.append(unwrapped[-1] + signed(thetas[k] - thetas[k - 1], 16))
    return unwrapped


def line_fit(thetas):
    full = len(thetas)
    u = unwrap(thetas)
    sum_y = sum(u)
    sum_ky = sum(k * value for k, value in enumerate(u))
    numerator = 2 * sum_ky - (full - 1) * sum_y
    mean8 = (sum_y * MEAN_FACTOR[full]) >> 8
    slope8 = (numerator * SLOPE_FACTOR[full]) >> 7 if full >= 2 else 0
    return mean8, slope8


def segment_offsets(full, short):
    offsets = [64 * (2 * s - full + 1) for s in range(full)]
    if short:
        offsets.append(64 * full + short)
    return offsets


def rotation_angles(mean8, slope8, full, short):
    angles = []
    for offset in segment_offsets(full, short):
        fit8 = mean8 + ((slope8 * offset) >> 7)
        angles.append(((fit8 + 128) >> 8) % 65536)
    return angles


def angle_index(phi):
    return ((phi + 128) >> 8) % 256


# Loop update

def loop_update(phase_word, freq_word, mean8, slope8, full, gains):
    gain_freq = gains & 15
    gain_phase = (gains >> 4) & 15
    phase_word = (phase_word + (mean8 >> (8 + gain_phase))) % 65536
    if full >= 2:
        freq_word = sat(freq_word + (slope8 >> (6 + gain_freq)), 24)
    return phase_word, freq_word


# Combine

def rotate_partial(partial, index):
    p_i, p_q = partial
    sn, cs = sine_cosine(index)
    return (p_i * cs + p_q * sn + 1024) >> 11, (p_q * cs - p_i * sn + 1024) >> 11


def rotate_and_sum(partials, indices, lags=LAGS):
    total = [[0, 0] for _ in range(lags)]
    for row, index in zip(partials, indices):
        for lag in range(lags):
            q_i, q_q = rotate_partial(row[lag], index)
            total[lag][0] += q_i
            total[lag][1] += q_q
    return [tuple(pair) for pair in total]


def write_order(start_lag, lags=LAGS):
    return [start_lag] + [lag for lag in range(lags) if lag != start_lag]


def accumulate(acc, delta, fresh, start_lag=0):
    result = list(acc)
    for lag in write_order(start_lag, len(acc)):
        if fresh:
            result[lag] = delta[lag]
        else:
            result[lag] = (sat(acc[lag][0] + delta[lag][0], 32),
                           sat(acc[lag][1] + delta[lag][1], 32))
    return result


def find_peak(acc):
    best_lag = 0
    best = -1
    for lag, (a_i, a_q) in enumerate(acc):
        value = magnitude(a_i, a_q)
        if value > best:
            best_lag, best = lag, value
    return best_lag, best


# Events

def event_word(carrier, lag, integ, number, peak_mag):
    return (carrier << 60 | lag << 48 | (integ or 1) << 40
            | (number % 256) << 32 | peak_mag)


def split_event(word):
    return {
        "carrier": word >> 60,
        "lag": (word >> 48) & 0xFF,
        "snippets": (word >> 40) & 0xFF,
        "number": (word >> 32) & 0xFF,
        "peak_mag": word & 0xFFFFFFFF,
    }


# Block state

class Carrier:
    def __init__(self, lags=LAGS):
        self.acc = [(0, 0)] * lags
        self.acc_known = False
        self.reset()

    def reset(self):
        self.thresh = 0xFFFFFFFF
        self.integ = 8
        self.gains = 0x12
        self.freq_word = 0
        self.phase_word = 0
        self.clear()

    def clear(self):
        self.peak_lag = 0
        self.peak_mag = 0
        self.count = 0
        self.fresh = True
        self.combined = False
        self.written = False


class Snippet:
    def __init__(self, carrier, freq, stamp, sequence, follows):
        self.carrier = carrier
        self.freq = freq
        self.samples = []
        self.start_stamp = stamp
        self.start_sequence = sequence
        self.follows = follows
        self.end_stamp = stamp
        self.end_sequence = sequence


class RunningCombine:
    def __init__(self, carrier, peak_lag, peak_mag, end_stamp, end_sequence):
        self.carrier = carrier
        self.peak_lag = peak_lag
        self.peak_mag = peak_mag
        self.end_stamp = end_stamp
        self.end_sequence = end_sequence
        self.cleared = False


class SnippetRecord:
    def __init__(self, carrier, length, ending):
        self.carrier = carrier
        self.length = length
        self.ending = ending
        self.discarded = length < SEGMENT
        self.reference_lag = None
        self.close = None
        self.has_reference = False
        self.thetas = []
        self.mean8 = 0
        self.slope8 = 0
        self.angles = []
        self.clipped = False


class CidModel:
    """We process a snippet when it ends but hold back the end of its
    combine (peak, count, fresh flag, integration end and event) until the
    next snippet starts or the caller knows the block has gone quiet. A
    snippet close behind its carrier's previous one then still sees the peak
    lag from before that combine, as the block does."""

    def __init__(self, lags=LAGS, revision=LAYOUT_REVISION):
        if not 1 <= lags <= LAG_STRIDE:
            raise ModelError("lag count %d out of range" % lags)
        if revision not in (0, 1, 2):
            raise ModelError("layout revision %d unknown" % revision)
        self.lags = lags
        self.revision = revision
        self.code = [None] * 256
        self.carriers = [Carrier(lags) for _ in range(CARRIERS)]
        self.events = []
        self.snippets = []
        self.evt_ready = 1
        self.sequence = 0
        self.running = None
        self.core_reset()

    # Core reset

    def core_reset(self):
        self.finish_combine()
        self.open = None
        self.floor = 0x100
        self.status_reset = 1
        self.counters = {name: 0 for name in
                         ("short", "long", "trunc", "stray", "comb", "event")}
        self.event_number = 0
        self.held_events = 0
        for carrier in self.carriers:
            carrier.reset()
            carrier.acc_known = False

    # Event port

    def set_evt_ready(self, value):
        if value and not self.evt_ready:
            self.held_events = 0
        self.evt_ready = value

    def queue_full(self):
        return int(not self.evt_ready and self.held_events >= QUEUE_DEPTH)

    def event_pending(self):
        return int(self.revision >= 1 and self.held_events > 0)

    # Counters

    def count(self, name):
        if name in ("comb", "event"):
            self.counters[name] = (self.counters[name] + 1) % 65536
        else:
            self.counters[name] = min(self.counters[name] + 1, 65535)

    # Sample stream

    def sample(self, word, stamp=0, follows=False):
        """Accept one sample word. stamp is a lower bound on the cycle at
        which the port accepts it, and follows says that the previous
        command was a sample accepted at most CLOSE cycles before."""
        fields = split_sample(word)
        self.sequence += 1
        if fields["first"]:
            if self.open is not None:
                self.count("trunc")
                self.end_snippet("trunc")
            self.open = Snippet(fields["carrier"], fields["freq"], stamp,
                                self.sequence, follows)
        elif self.open is None:
            self.count("stray")
            return
        self.open.samples.append((fields["i"], fields["q"]))
        self.open.end_stamp = stamp
        self.open.end_sequence = self.sequence
        if fields["last"]:
            self.end_snippet("last")
        elif len(self.open.samples) == SNIPPET_MAX:
            self.count("long")
            self.end_snippet("long")

    def end_snippet(self, ending):
        snippet = self.open
        self.open = None
        record = SnippetRecord(snippet.carrier, len(snippet.samples), ending)
        self.snippets.append(record)
        if record.discarded:
            self.count("short")
            return
        self.process(snippet, record)

    # Reference lag per the timing rule

    def is_close(self, snippet):
        running = self.running
        if snippet.follows and running.end_sequence == snippet.start_sequence - 1:
            return True
        if snippet.start_stamp - running.end_stamp >= WIDE:
            return False
        return None

    def reference_lag(self, snippet, record):
        # When the spacing says neither close nor wide, we accept it only if
        # both readings give the same lag.
        carrier = self.carriers[snippet.carrier]
        running = self.running
        if running is None or running.carrier != snippet.carrier:
            self.finish_combine()
            return carrier.peak_lag
        close = self.is_close(snippet)
        record.close = close
        if running.cleared and close is not False:
            raise ModelError("snippet starts behind a combine that meets a clear")
        if close is None:
            if running.peak_lag != carrier.peak_lag:
                raise ModelError(
                    "carrier %d: spacing leaves the reference lag open "
                    "(%d or %d)" % (snippet.carrier, carrier.peak_lag,
                                    running.peak_lag))
            close = True
        if close:
            return carrier.peak_lag
        self.finish_combine()
        return carrier.peak_lag

    # One snippet

    def process(self, snippet, record):
        number = snippet.carrier
        carrier = self.carriers[number]

        # reference
        lag = self.reference_lag(snippet, record)
        acc_i, acc_q = carrier.acc[lag]
        reference = normalize_reference(acc_i, acc_q, self.floor, carrier.written)
        self.finish_combine()
        record.reference_lag = lag
        record.has_reference = reference is not None

        # derotation and correlation
        if any(word is None for word in self.code[16 * number:16 * number + 16]):
            raise ModelError("carrier %d has no code" % number)
        chips = code_chips(self.code, number)
        x = derotate(snippet.samples, snippet.freq, carrier.phase_word,
                     carrier.freq_word)
        partials = correlate(x, chips, self.lags)
        record.clipped = any(value in (-32768, 32767) for row in partials
                             for pair in row for value in pair)

        # phases, line fit and loop update
        lengths = segment_lengths(len(x))
        full = sum(1 for length in lengths if length == SEGMENT)
        short = len(x) - SEGMENT * full
        if reference is not None:
            record.thetas = [segment_phase(partials[k][lag], reference)
                             for k in range(full)]
            record.mean8, record.slope8 = line_fit(record.thetas)
            record.angles = rotation_angles(record.mean8, record.slope8, full,
                                            short)
            carrier.phase_word, carrier.freq_word = loop_update(
                carrier.phase_word, carrier.freq_word, record.mean8,
                record.slope8, full, carrier.gains)
        else:
            record.angles = [0] * len(lengths)

        # combine
        indices = [angle_index(phi) for phi in record.angles]
        delta = rotate_and_sum(partials, indices, self.lags)
        if not carrier.fresh and not carrier.acc_known:
            raise ModelError("carrier %d adds to unknown accumulators" % number)
        carrier.acc = accumulate(carrier.acc, delta, carrier.fresh, carrier.peak_lag)
        carrier.acc_known = True
        carrier.written = True
        peak_lag, peak_mag = find_peak(carrier.acc)
        self.running = RunningCombine(number, peak_lag, peak_mag,
                                      snippet.end_stamp, snippet.end_sequence)

    def finish_combine(self):
        running = self.running
        self.running = None
        if running is None:
            return
        carrier = self.carriers[running.carrier]
        self.count("comb")
        if running.cleared:
            carrier.clear()
            return
        carrier.peak_lag = running.peak_lag
        carrier.peak_mag = running.peak_mag
        carrier.fresh = False
        carrier.combined = True
        carrier.count = (carrier.count + 1) % 256
        integ = carrier.integ or 1
        if carrier.count > integ:
            raise ModelError("carrier %d: snippet count passed INTEG" % running.carrier)
        if carrier.count < integ:
            return
        carrier.count = 0
        carrier.fresh = True
        if carrier.peak_mag >= carrier.thresh:
            self.events.append(event_word(running.carrier, carrier.peak_lag,
                                          carrier.integ, self.event_number,
                                          carrier.peak_mag))
            self.event_number = (self.event_number + 1) % 256
            self.count("event")
            if not self.evt_ready:
                self.held_events += 1

    # Clear

    def clear(self, mask, during_combine=False):
        running = self.running
        if during_combine:
            if running is None or not (mask >> running.carrier) & 1:
                raise ModelError("no running combine of a cleared carrier")
            running.cleared = True
        else:
            self.finish_combine()
        for number in range(CARRIERS):
            if (mask >> number) & 1 and not (during_combine and number == running.carrier):
                self.carriers[number].clear()

    # Register ring

    def read(self, address):
        """Return (status, data) of a ring read."""
        if address in (STATUS, COUNT_COMB, COUNT_EVENT) or \
                PEAK <= address < PEAKMAG + 16 or ACC_I <= address < ACC_Q + 512:
            self.finish_combine()
        if address == ID:
            return DONE, ID_VALUE
        if address == CONFIG:
            return DONE, self.lags | self.revision << 8
        if address == STATUS:
            return DONE, (self.status_reset | self.queue_full() << 1
                          | self.event_pending() << 2)
        if address == FLOOR:
            return DONE, self.floor
        if address == CLEAR:
            return DONE, 0
        counters = {COUNT_SHORT: "short", COUNT_LONG: "long",
                    COUNT_TRUNC: "trunc", COUNT_STRAY: "stray",
                    COUNT_COMB: "comb", COUNT_EVENT: "event"}
        if address in counters:
            return DONE, self.counters[counters[address]]
        if CODE <= address < CODE + 256:
            word = self.code[address - CODE]
            if word is None:
                raise ModelError("read of unwritten code word")
            return DONE, word
        if ACC_I <= address < ACC_Q + 512:
            index = (address - ACC_I) % 512
            number, lag = divmod(index, LAG_STRIDE)
            if lag >= self.lags:
                return DONE, 0
            carrier = self.carriers[number]
            if not carrier.acc_known:
                raise ModelError("read of unknown accumulator")
            value = carrier.acc[lag][0 if address < ACC_Q else 1]
            return DONE, value & 0xFFFFFFFF
        if 0x0010 <= address < 0x0080:
            group, number = address & 0xFFF0, address & 15
            carrier = self.carriers[number]
            if group == THRESH:
                return DONE, carrier.thresh
            if group == INTEG:
                return DONE, carrier.integ
            if group == GAINS:
                return DONE, carrier.gains
            if group == FREQ:
                return DONE, carrier.freq_word & 0xFFFFFFFF
            if group == PHASE:
                return DONE, carrier.phase_word
            if group == PEAK:
                return DONE, (carrier.peak_lag | carrier.count << 8
                              | int(carrier.fresh) << 16
                              | int(carrier.combined) << 17)
            if group == PEAKMAG:
                return DONE, carrier.peak_mag
        return NO_REGISTER, 0

    def write(self, address, data, during_combine=False):
        """Return the status of a ring write."""
        data &= 0xFFFFFFFF
        if address in (ID, CONFIG) or COUNT_SHORT <= address <= COUNT_EVENT:
            return READ_ONLY
        if PEAK <= address < PEAKMAG + 16 or ACC_I <= address < ACC_Q + 512:
            return READ_ONLY
        if address == STATUS:
            if data & 1:
                self.status_reset = 0
            return DONE
        if address == FLOOR:
            self.floor = data
            return DONE
        if address == CLEAR:
            self.clear(data & 0xFFFF, during_combine)
            return DONE
        if CODE <= address < CODE + 256:
            self.code[address - CODE] = data
            return DONE
        if 0x0010 <= address < 0x0060:
            group, number = address & 0xFFF0, address & 15
            carrier = self.carriers[number]
            if group == THRESH:
                carrier.thresh = data
            elif group == INTEG:
                carrier.integ = data & 0xFF
            elif group == GAINS:
                carrier.gains = data & 0xFF
            elif group == FREQ:
                carrier.freq_word = signed(data, 24)
            elif group == PHASE:
                carrier.phase_word = data & 0xFFFF
            return DONE
        return NO_REGISTER
