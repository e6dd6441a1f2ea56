from dataclasses import dataclass, field

COMPONENTS = 16
BINS = 256

# PACKET TYPES
TYPE_NULL = 0x00
TYPE_SPECTRUM = 0x51
TYPE_REFERENCE = 0xC1
TYPE_GRAM = 0xC2
TYPE_PARAMS = 0xC3
TYPE_RESULT = 0xA1

DATA_BEATS = {
    TYPE_NULL: 0,
    TYPE_SPECTRUM: 128,
    TYPE_REFERENCE: 2048,
    TYPE_GRAM: 128,
    TYPE_PARAMS: 10,
}

PACKET_NAMES = {
    TYPE_NULL: "NULL",
    TYPE_SPECTRUM: "SPECTRUM",
    TYPE_REFERENCE: "REFERENCE",
    TYPE_GRAM: "GRAM",
    TYPE_PARAMS: "PARAMS",
}

RESULT_BEATS = 11

# STATUS BITS
STATUS_CONVERGED = 0x01
STATUS_CONFIG_INVALID = 0x02
STATUS_GRAM_SET_B = 0x04
STATUS_RESIDUAL_SATURATED = 0x08
STATUS_PACKET_ERROR = 0x10

E_MIN = -(1 << 23)
E_MAX = (1 << 23) - 1
X_MAX = 0xFFFF
RESIDUAL_LIMIT = 0xFFFF
MASK40 = (1 << 40) - 1


@dataclass
class Params:
    """Contents of one PARAMS packet."""
    steps: list = field(default_factory=lambda: [0] * COMPONENTS)
    cap: int = 96
    threshold: int = 0
    fixed_stop: int = 0
    b_shift: int = 0
    step_shift: int = 0
    m_shift: int = 0


@dataclass
class Result:
    """Contents of one result packet."""
    tag: int
    status: int
    x: list = field(default_factory=lambda: [0] * COMPONENTS)
    ssr: int = 0
    iterations: int = 0


# ARITHMETIC

def saturate(value, low, high):
    """Clamp value to [low, high]."""
    return low if value < low else high if value > high else value


def correlate(references, spectrum, b_shift):
    """Return b' (u40, shifted right by b_shift) for every component."""
    result = []
    for k in range(COMPONENTS):
        row = references[k]
        b = sum(row[i] * spectrum[i] for i in range(BINS))
        assert 0 <= b <= MASK40
        result.append(b >> b_shift if b_shift < 40 else 0)
    return result


def round_shift(product, step_shift):
    """Arithmetic right shift by step_shift, rounded to nearest, ties up."""
    if step_shift == 0:
        return product
    return (product + (1 << (step_shift - 1))) >> step_shift


def note(events, name, happened=True):
    """Count a corner case in events (a Counter) when one is given."""
    if events is not None and happened:
        events[name] += 1


def iterate(gram, steps, b_prime, x, step_shift, events=None):
    """One Jacobi projected-gradient iteration; return (new x, largest change)."""
    new_x = []
    largest = 0
    for k in range(COMPONENTS):
        s = sum(gram[k][j] * x[j] for j in range(COMPONENTS))
        d = s - b_prime[k]
        e = saturate(d, E_MIN, E_MAX)
        p = steps[k] * e
        delta = round_shift(p, step_shift)
        value = saturate(x[k] - delta, 0, X_MAX)

        if events is not None:
            half = (1 << step_shift) >> 1
            tie = step_shift > 0 and p & ((1 << step_shift) - 1) == half
            note(events, "difference saturated low", d < E_MIN)
            note(events, "difference saturated high", d > E_MAX)
            note(events, "step rounded on a tie, negative", tie and p < 0)
            note(events, "step rounded on a tie, positive", tie and p > 0)
            note(events, "coefficient clamped at 0", x[k] - delta < 0)
            note(events, "coefficient clamped at 65535", x[k] - delta > X_MAX)
        largest = max(largest, abs(value - x[k]))
        new_x.append(value)
    return new_x, largest


def reconstruct(references, x, spectrum, m_shift, events=None):
    """Return (SSR, residual saturated) of the model spectrum."""
    ssr = 0
    saturated = False
    for i in range(BINS):
        m = sum(references[k][i] * x[k] for k in range(COMPONENTS))
        r = spectrum[i] - (m >> m_shift)
        note(events, "residual at -65535 unsaturated", r == -RESIDUAL_LIMIT)
        note(events, "residual at 65535", r == RESIDUAL_LIMIT)
        if r < -RESIDUAL_LIMIT or r > RESIDUAL_LIMIT:
            note(events, "residual saturated")
            saturated = True
            r = saturate(r, -RESIDUAL_LIMIT, RESIDUAL_LIMIT)
        ssr += r * r
    assert ssr <= MASK40
    return ssr, saturated


def fit(references, gram, params, spectrum, events=None):
    """Fit one spectrum; return (x, iterations, converged, SSR, residual saturated)."""
    b_prime = correlate(references, spectrum, params.b_shift)
    cap = params.cap if params.cap else 1
    note(events, "cap 0 taken as 1", params.cap == 0)
    note(events, "b_shift of 40 or more", params.b_shift >= 40)
    note(events, "step_shift 0", params.step_shift == 0)

    # With the fixed-point stop enabled, C(n) = 0 stops the fit as the threshold does
    x = [0] * COMPONENTS
    n = 0
    on_threshold = False
    at_fixed_point = False
    while True:
        n += 1
        x, largest = iterate(gram, params.steps, b_prime, x, params.step_shift, events)
        on_threshold = largest < params.threshold
        at_fixed_point = bool(params.fixed_stop) and largest == 0 and not on_threshold
        if on_threshold or at_fixed_point:
            break
        if n == cap:
            break
    converged = on_threshold or at_fixed_point

    note(events, "stopped on the threshold before the cap", on_threshold and n < cap)
    note(events, "stopped on the threshold at the cap", on_threshold and n == cap and cap > 1)
    note(events, "stopped at a fixed point before the cap", at_fixed_point and n < cap)
    note(events, "stopped at a fixed point at the cap", at_fixed_point and n == cap and cap > 1)
    note(events, "ran to the cap", not converged)
    note(events, "ran to the cap with the fixed-point stop", not converged and params.fixed_stop)
    ssr, saturated = reconstruct(references, x, spectrum, params.m_shift, events)
    return x, n, converged, ssr, saturated


def fit_result(tag, references, gram, params, spectrum, gram_set=0, events=None):
    """Fit one spectrum and return its Result with the status bits."""
    x, n, converged, ssr, saturated = fit(references, gram, params, spectrum, events)
    status = STATUS_GRAM_SET_B if gram_set else 0
    if converged:
        status |= STATUS_CONVERGED
    if saturated:
        status |= STATUS_RESIDUAL_SATURATED
    return Result(tag, status, x, ssr, n)


# INPUT PACKETS

def header(packet_type, tag=0, ignored=0):
    """Header word; ignored goes into bits [23:16], which the engine ignores."""
    return (packet_type << 24) | ((ignored & 0xFF) << 16) | (tag & 0xFFFF)


def _packet(head, words):
    beats = [(0, head)] + [(0, w) for w in words]
    beats[-1] = (1, beats[-1][1])
    return beats


def _pair(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def encode_null():
    """NULL packet: a single header beat with tlast."""
    return [(1, header(TYPE_NULL))]


def encode_spectrum(tag, spectrum, ignored=0):
    """SPECTRUM packet of 129 beats."""
    words = [_pair(spectrum[2 * m], spectrum[2 * m + 1]) for m in range(128)]
    return _packet(header(TYPE_SPECTRUM, tag, ignored), words)


def encode_reference(references):
    """REFERENCE packet of 2049 beats; references[k][i] is A(k, i)."""
    words = []
    for m in range(2048):
        p, i = m >> 8, m & 255
        words.append(_pair(references[2 * p][i], references[2 * p + 1][i]))
    return _packet(header(TYPE_REFERENCE), words)


def encode_gram(gram):
    """GRAM packet of 129 beats; gram[k][j] multiplies x(j) in s(k)."""
    words = []
    for m in range(128):
        j, q = m >> 3, m & 7
        words.append(_pair(gram[2 * q][j], gram[2 * q + 1][j]))
    return _packet(header(TYPE_GRAM), words)


def encode_params(params):
    """PARAMS packet of 11 beats."""
    words = [_pair(params.steps[2 * m], params.steps[2 * m + 1]) for m in range(8)]
    words.append((params.cap & 0xFF) | ((params.fixed_stop & 1) << 8) | ((params.threshold & 0xFFFF) << 16))
    words.append((params.b_shift & 0x3F) | ((params.step_shift & 0x1F) << 8)
                 | ((params.m_shift & 0x1F) << 16))
    return _packet(header(TYPE_PARAMS), words)


def decode_params(words):
    """Params from the 10 data words of a PARAMS packet."""
    steps = []
    for m in range(8):
        steps += [words[m] & 0xFFFF, words[m] >> 16]
    return Params(steps=steps,
                  cap=words[8] & 0xFF,
                  fixed_stop=(words[8] >> 8) & 1,
                  threshold=words[8] >> 16,
                  b_shift=words[9] & 0x3F,
                  step_shift=(words[9] >> 8) & 0x1F,
                  m_shift=(words[9] >> 16) & 0x1F)


# RESULT PACKET

def encode_result(result):
    """The 11 beats of a result packet."""
    beats = [(0, (TYPE_RESULT << 24) | (result.status << 16) | result.tag)]
    for m in range(8):
        beats.append((0, _pair(result.x[2 * m], result.x[2 * m + 1])))
    beats.append((0, result.ssr & 0xFFFFFFFF))
    beats.append((1, ((result.ssr >> 32) << 16) | result.iterations))
    return beats


def decode_result(beats):
    """Result from 11 beats; raises ValueError on a malformed packet."""
    if len(beats) != RESULT_BEATS:
        raise ValueError(f"result has {len(beats)} beats")
    if [t for t, _ in beats] != [0] * 10 + [1]:
        raise ValueError("tlast not on beat 10 only")
    words = [w for _, w in beats]
    if words[0] >> 24 != TYPE_RESULT:
        raise ValueError(f"result type {words[0] >> 24:#04x}")
    if (words[0] >> 16) & 0xE0 or words[10] & 0xFF00FF00:
        raise ValueError("reserved bits set")
    x = []
    for m in range(8):
        x += [words[1 + m] & 0xFFFF, words[1 + m] >> 16]
    return Result(tag=words[0] & 0xFFFF,
                  status=(words[0] >> 16) & 0xFF,
                  x=x,
                  ssr=((words[10] >> 16) << 32) | words[9],
                  iterations=words[10] & 0xFF)


# STREAM MODEL

class Engine:
    """Result packets that the block produces for an input beat stream."""

    def __init__(self, events=None):
        self.events = events
        self.references = [[0] * BINS for _ in range(COMPONENTS)]
        self.grams = [[[0] * COMPONENTS for _ in range(COMPONENTS)] for _ in range(2)]
        self.params = Params()
        self.reset()

    def reset(self):
        """Core reset: valid bits clear, set A in effect, drop through the next tlast."""
        self.references_valid = False
        self.params_valid = False
        self.gram_valid = [False, False]
        self.gram_set = 0
        self.dropping = True
        self.packet_type = None
        self.words = []

    def bist(self):
        """A BIST run at a packet boundary: valid bits clear, set A in effect."""
        assert self.packet_type is None and not self.dropping
        self.references_valid = False
        self.params_valid = False
        self.gram_valid = [False, False]
        self.gram_set = 0

    def beat(self, tlast, data):
        """Take one beat; return the list of results that it completes."""
        if self.dropping:
            self.dropping = not tlast
            return []

        if self.packet_type is None:
            packet_type = data >> 24
            if packet_type not in DATA_BEATS:
                note(self.events, "unknown type dropped")
                self.dropping = not tlast
                return []
            self.packet_type = packet_type
            self.tag = data & 0xFFFF
            self.words = []
        else:
            self.words.append(data)

        expected = DATA_BEATS[self.packet_type]
        received = len(self.words)
        if tlast:
            return self._finish(received == expected)
        if received == expected:
            self.dropping = True
            return self._finish(False)
        return []

    def run(self, beats):
        """Take a list of (tlast, data) beats; return all results."""
        results = []
        for tlast, data in beats:
            results += self.beat(tlast, data)
        return results

    def _finish(self, complete):
        packet_type, words = self.packet_type, self.words
        self.packet_type = None
        self.words = []
        note(self.events, f"malformed {PACKET_NAMES[packet_type]}", not complete)

        if packet_type == TYPE_SPECTRUM:
            return [self._spectrum(words, complete)]

        if packet_type == TYPE_REFERENCE:
            for m, word in enumerate(words):
                p, i = m >> 8, m & 255
                self.references[2 * p][i] = word & 0xFFFF
                self.references[2 * p + 1][i] = word >> 16
            self.references_valid = complete

        elif packet_type == TYPE_GRAM:
            target = 1 - self.gram_set
            gram = self.grams[target]
            for m, word in enumerate(words):
                j, q = m >> 3, m & 7
                gram[2 * q][j] = word & 0xFFFF
                gram[2 * q + 1][j] = word >> 16
            self.gram_valid[target] = complete
            self.gram_set = target

        elif packet_type == TYPE_PARAMS:
            if complete:
                self.params = decode_params(words)
            self.params_valid = complete

        return []

    def _spectrum(self, words, complete):
        valid = self.references_valid and self.params_valid and self.gram_valid[self.gram_set]
        status = STATUS_GRAM_SET_B if self.gram_set else 0
        note(self.events, "spectrum fitted with Gram set B", self.gram_set == 1)
        if not valid:
            note(self.events, "configuration invalid")
            status |= STATUS_CONFIG_INVALID
        if not complete:
            status |= STATUS_PACKET_ERROR
        if status & (STATUS_CONFIG_INVALID | STATUS_PACKET_ERROR):
            return Result(self.tag, status)

        spectrum = []
        for word in words:
            spectrum += [word & 0xFFFF, word >> 16]
        return fit_result(self.tag, self.references, self.grams[self.gram_set],
                          self.params, spectrum, self.gram_set, self.events)


def expected_results(beats, after_reset=True, events=None):
    """Results for a beat stream that starts right after a core reset."""
    engine = Engine(events)
    if not after_reset:
        engine.dropping = False
    return engine.run(beats)


def result_beats(results):
    """Concatenated beats of a list of results."""
    beats = []
    for result in results:
        beats += encode_result(result)
    return beats


# COMPARISON AND FILES

def compare_beats(expected, actual):
    """List of mismatch messages between two beat lists (empty when equal)."""
    messages = []
    for index in range(max(len(expected), len(actual))):
        if index >= len(actual):
            messages.append(f"beat {index}: missing, expected {beat_hex(*expected[index])}")
        elif index >= len(expected):
            messages.append(f"beat {index}: extra {beat_hex(*actual[index])}")
        elif tuple(expected[index]) != tuple(actual[index]):
            messages.append(f"beat {index} (result {index // RESULT_BEATS}, word "
                            f"{index % RESULT_BEATS}): expected {beat_hex(*expected[index])}, "
                            f"got {beat_hex(*actual[index])}")
    return messages


def beat_hex(tlast, data):
    """A beat as 9 hex digits, tlast in bit 32."""
    return f"{(tlast << 32) | data:09x}"


def write_hex(path, values, digits=9, title="Generated by model/gen_cases.py, do not edit"):
    """Write integers one per line for $readmemh, after a comment line."""
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def read_beats(path):
    """Read a beat file back as a list of (tlast, data)."""
    beats = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                value = int(line, 16)
                beats.append((value >> 32, value & 0xFFFFFFFF))
    return beats
