import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import sfe_model as sfe


# The cases of release 1.2, whose PARAMS packets write 0 to the fixed-point stop
RELEASE_1_2_CASES = ["workload_cap96", "workload_cap64", "early_stop", "gram_swap", "malformed", "arithmetic"]


def zero_matrix(rows, columns):
    return [[0] * columns for _ in range(rows)]


def tiny_setup(threshold, cap):
    """One reference bin A(0,0) = 2, G(0,0) = 4, step 1 with step_shift 2."""
    references = zero_matrix(sfe.COMPONENTS, sfe.BINS)
    references[0][0] = 2
    gram = zero_matrix(sfe.COMPONENTS, sfe.COMPONENTS)
    gram[0][0] = 4
    params = sfe.Params(steps=[1] + [0] * 15, cap=cap, threshold=threshold, step_shift=2)
    spectrum = [100, 3] + [0] * (sfe.BINS - 2)
    return references, gram, params, spectrum


def stream(references, gram, params, spectra):
    beats = sfe.encode_null() + sfe.encode_params(params)
    beats += sfe.encode_reference(references) + sfe.encode_gram(gram)
    for tag, spectrum in enumerate(spectra):
        beats += sfe.encode_spectrum(tag, spectrum)
    return beats


# ENCODING

def test_result_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        result = sfe.Result(tag=rng.randrange(65536), status=rng.randrange(32),
                            x=[rng.randrange(65536) for _ in range(16)],
                            ssr=rng.randrange(1 << 40), iterations=rng.randrange(256))
        beats = sfe.encode_result(result)
        assert len(beats) == 11 and beats[10][0] == 1
        assert sfe.decode_result(beats) == result


def test_result_word_layout():
    result = sfe.Result(tag=0x1234, status=0x15, x=list(range(1, 17)),
                        ssr=0xAB_CDEF_0123, iterations=96)
    words = [data for _, data in sfe.encode_result(result)]
    assert words[0] == 0xA1151234
    assert words[1] == 0x00020001 and words[8] == 0x0010000F
    assert words[9] == 0xCDEF0123
    assert words[10] == 0x00AB0060


def test_params_round_trip():
    params = sfe.Params(steps=list(range(100, 116)), cap=200, threshold=0xBEEF,
                        b_shift=63, step_shift=31, m_shift=17)
    beats = sfe.encode_params(params)
    assert len(beats) == 11 and [t for t, _ in beats] == [0] * 10 + [1]
    assert beats[0][1] == 0xC3000000
    assert beats[9][1] == 0xBEEF00C8 and beats[10][1] == 0x00111F3F
    assert sfe.decode_params([d for _, d in beats[1:]]) == params


def test_configuration_packets_round_trip():
    rng = random.Random(2)
    references = [[rng.randrange(65536) for _ in range(256)] for _ in range(16)]
    gram = [[rng.randrange(65536) for _ in range(16)] for _ in range(16)]
    engine = sfe.Engine()
    engine.run(sfe.encode_null() + sfe.encode_reference(references) + sfe.encode_gram(gram))
    assert engine.references == references
    assert engine.grams[1] == gram
    assert engine.references_valid and engine.gram_valid == [False, True]


def test_gram_beat_is_column_order():
    gram = zero_matrix(16, 16)
    gram[3][1] = 0x1111
    gram[2][1] = 0x2222
    beats = sfe.encode_gram(gram)
    assert beats[1 + 8 * 1 + 1][1] == 0x11112222


def test_spectrum_packet_layout():
    spectrum = list(range(256))
    beats = sfe.encode_spectrum(0xBEEF, spectrum)
    assert len(beats) == 129 and beats[0] == (0, 0x5100BEEF)
    assert beats[1] == (0, 0x00010000) and beats[128] == (1, 0x00FF00FE)


# ARITHMETIC

def test_round_shift_ties_go_up():
    assert sfe.round_shift(6, 2) == 2
    assert sfe.round_shift(2, 2) == 1
    assert sfe.round_shift(-2, 2) == 0
    assert sfe.round_shift(-6, 2) == -1
    assert sfe.round_shift(-10, 2) == -2
    assert sfe.round_shift(-7, 2) == -2
    assert sfe.round_shift(-123, 0) == -123


def test_hand_computed_fit():
    # b' = 200, iteration 1 gives x = 50, iteration 2 changes nothing, so the
    # fit stops at n = 2; bin 1 leaves a residual of 3.
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=10)
    x, n, converged, ssr, saturated = sfe.fit(references, gram, params, spectrum)
    assert x == [50] + [0] * 15
    assert (n, converged, ssr, saturated) == (2, True, 9, False)


def test_stop_rule_is_strict():
    references, gram, params, spectrum = tiny_setup(threshold=0, cap=10)
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (10, False)

    references, gram, params, spectrum = tiny_setup(threshold=50, cap=10)
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (2, True)

    references, gram, params, spectrum = tiny_setup(threshold=51, cap=10)
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (1, True)


def test_converged_at_the_cap():
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=2)
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (2, True)

    references, gram, params, spectrum = tiny_setup(threshold=1, cap=1)
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (1, False)


def test_fixed_point_stop():
    # Iteration 2 repeats x = 50, so C(2) = 0 stops the fit there at threshold 0
    references, gram, params, spectrum = tiny_setup(threshold=0, cap=10)
    params.fixed_stop = 1
    assert sfe.fit(references, gram, params, spectrum) == ([50] + [0] * 15, 2, True, 9, False)

    params.cap = 2
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (2, True)
    params.cap = 1
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (1, False)
    params.cap = 0
    assert sfe.fit(references, gram, params, spectrum)[1:3] == (1, False)

    # A zero spectrum stays at x = 0, so C(1) = 0
    params.cap = 10
    assert sfe.fit(references, gram, params, [0] * sfe.BINS)[1:3] == (1, True)
    params.fixed_stop = 0
    assert sfe.fit(references, gram, params, [0] * sfe.BINS)[1:3] == (10, False)


def test_fixed_stop_bit_in_params():
    params = sfe.Params(steps=[0] * 16, cap=0x2A, threshold=0x1234, fixed_stop=1)
    beats = sfe.encode_params(params)
    assert beats[9][1] == 0x1234012A
    assert sfe.decode_params([d for _, d in beats[1:]]) == params

    # Only bit 8 of the other ignored bits [15:8] is taken
    words = [d for _, d in beats[1:]]
    words[8] |= 0xFE00
    assert sfe.decode_params(words) == params
    words[8] &= ~0x0100
    assert sfe.decode_params(words).fixed_stop == 0


def random_pixel(rng, physical):
    """A physical pixel or one of an arbitrary configuration, with its PARAMS."""
    if rng.random() < 0.6:
        references, gram, params = physical
        params = sfe.Params(**params.__dict__)
        params.cap = rng.choice((rng.randrange(1, 80), 255))
        params.threshold = 0
        amounts = gen_cases.scan_amounts(rng, 1, intensity=rng.choice((0.05, 0.3, 1.0)))[0]
        spectrum = gen_cases.synthetic_spectrum(rng, references, amounts, params.m_shift)
        return references, gram, params, spectrum

    case = gen_cases.Case("random", "")
    gen_cases.random_config(rng, case, 1)
    engine = sfe.Engine()
    engine.dropping = False
    engine.run(case.beats[1:-129])
    spectrum = []
    for _, word in case.beats[-128:]:
        spectrum += [word & 0xFFFF, word >> 16]
    params = engine.params
    params.threshold = rng.choice((0, params.threshold))
    return engine.references, engine.grams[engine.gram_set], params, spectrum


def first_stop(references, gram, params, spectrum):
    """Iteration count and converged bit of the stop rule, from the iterations alone."""
    b_prime = sfe.correlate(references, spectrum, params.b_shift)
    cap = params.cap if params.cap else 1
    x = [0] * sfe.COMPONENTS
    for n in range(1, cap + 1):
        x, largest = sfe.iterate(gram, params.steps, b_prime, x, params.step_shift)
        if largest < params.threshold or (params.fixed_stop and largest == 0):
            return n, True
    return cap, False


def test_fixed_point_stop_keeps_the_fit():
    references = gen_cases.physical_setup()
    physical = (references, *gen_cases.host_setup(references, 16, 96, 0))

    rng = random.Random(1301)
    outcomes = Counter()
    for _ in range(300):
        references, gram, params, spectrum = random_pixel(rng, physical)
        params.fixed_stop = 0
        x, n, converged, ssr, saturated = sfe.fit(references, gram, params, spectrum)
        params.fixed_stop = 1
        stopped = sfe.fit(references, gram, params, spectrum)
        assert (stopped[0], stopped[3], stopped[4]) == (x, ssr, saturated)
        assert stopped[1] <= n and (converged <= stopped[2])
        assert stopped[1:3] == first_stop(references, gram, params, spectrum)
        outcomes["earlier" if stopped[1] < n else "same count"] += 1
    assert outcomes["earlier"] >= 50 and outcomes["same count"] >= 50, outcomes


def test_enable_zero_keeps_committed_cases():
    """Every case of release 1.2 writes 0 to the fixed-point stop and keeps its results."""
    for name in RELEASE_1_2_CASES:
        beats = sfe.read_beats(os.path.join(gen_cases.CASE_DIRECTORY, f"{name}.in.hex"))
        params_words = []
        words = None
        for tlast, data in beats:
            if words is None:
                words = [] if data >> 24 == sfe.TYPE_PARAMS else False
            elif words is not False:
                words.append(data)
            if tlast:
                if words and len(words) > 8:
                    params_words.append(words[8])
                words = None
        assert params_words, name
        assert all(word & 0x100 == 0 for word in params_words), name

        expected = sfe.read_beats(os.path.join(gen_cases.CASE_DIRECTORY, f"{name}.out.hex"))
        assert sfe.compare_beats(expected, sfe.result_beats(sfe.expected_results(beats))) == [], name


def test_cap_zero_runs_one_iteration():
    references, gram, params, spectrum = tiny_setup(threshold=0, cap=0)
    x, n, converged, _, _ = sfe.fit(references, gram, params, spectrum)
    assert (x[0], n, converged) == (50, 1, False)


def test_b_shift_of_40_gives_zero():
    references = [[65535] * 256 for _ in range(16)]
    spectrum = [65535] * 256
    assert sfe.correlate(references, spectrum, 0)[0] == 256 * 65535 * 65535
    assert sfe.correlate(references, spectrum, 39)[0] == 1
    assert sfe.correlate(references, spectrum, 40) == [0] * 16
    assert sfe.correlate(references, spectrum, 63) == [0] * 16


def test_difference_saturates_and_clamps():
    gram = zero_matrix(16, 16)
    steps = [1] * 16
    x, largest = sfe.iterate(gram, steps, [1 << 30] * 16, [0] * 16, 0)
    assert x == [65535] * 16 and largest == 65535

    # With step_shift 16 the saturated difference moves x by exactly 128
    x, _ = sfe.iterate(gram, steps, [1 << 30] * 16, [1000] * 16, 16)
    assert x == [1128] * 16

    gram = [[65535] * 16 for _ in range(16)]
    x, _ = sfe.iterate(gram, [65535] * 16, [0] * 16, [300] * 16, 31)
    assert x == [44] * 16          # 300 - round(65535 * (2^23 - 1) / 2^31) = 300 - 256
    x, _ = sfe.iterate(gram, [65535] * 16, [0] * 16, [255] * 16, 31)
    assert x == [0] * 16


def test_residual_saturation_boundary():
    references = gen_cases.limit_references()
    x = [1, 1] + [0] * 14
    spectrum = [0, 0, 1] + [0] * 253
    ssr, saturated = sfe.reconstruct(references, x, spectrum, 0)
    assert saturated and ssr == 2 * 65535 ** 2 + 1

    references[1][1] = 0
    ssr, saturated = sfe.reconstruct(references, x, spectrum, 0)
    assert not saturated and ssr == 2 * 65535 ** 2 + 1


# STREAM MODEL

def test_first_packet_after_reset_is_dropped():
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=10)
    beats = stream(references, gram, params, [spectrum])
    assert len(sfe.expected_results(beats)) == 1
    results = sfe.expected_results(beats[1:])
    assert len(results) == 1 and results[0].status & sfe.STATUS_CONFIG_INVALID


def test_malformed_and_unknown_packets():
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=10)
    beats = stream(references, gram, params, [])
    beats += [(0, 0x7F000000), (1, 0x51000000)]
    good = sfe.encode_spectrum(7, spectrum)
    short = gen_cases.truncate(sfe.encode_spectrum(8, spectrum), 5)
    long = gen_cases.extend(sfe.encode_spectrum(9, spectrum), 2)
    results = sfe.expected_results(beats + good + short + long + good)
    assert [r.tag for r in results] == [7, 8, 9, 7]
    assert [r.status for r in results] == [0x05, 0x14, 0x14, 0x05]
    assert results[1] == sfe.Result(8, 0x14)


def test_gram_sets_alternate():
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=10)
    doubled = [[2 * g for g in row] for row in gram]
    beats = stream(references, gram, params, [spectrum])
    beats += sfe.encode_gram(doubled) + sfe.encode_spectrum(1, spectrum)
    beats += sfe.encode_gram(gram) + sfe.encode_spectrum(2, spectrum)
    results = sfe.expected_results(beats)
    assert [r.status & sfe.STATUS_GRAM_SET_B for r in results] == [4, 0, 4]
    assert results[0].x == results[2].x != results[1].x


def test_malformed_configuration_invalidates():
    references, gram, params, spectrum = tiny_setup(threshold=1, cap=10)
    base = stream(references, gram, params, [])
    for packet in (sfe.encode_params(params), sfe.encode_reference(references),
                   sfe.encode_gram(gram)):
        results = sfe.expected_results(base + gen_cases.truncate(packet, 3)
                                       + sfe.encode_spectrum(0, spectrum))
        assert results[0].status & sfe.STATUS_CONFIG_INVALID
        assert results[0].iterations == 0 and results[0].x == [0] * 16

    engine = sfe.Engine()
    engine.run(base)
    engine.bist()
    result = engine.run(sfe.encode_spectrum(0, spectrum))[0]
    assert result.status == sfe.STATUS_CONFIG_INVALID

    results = engine.run(sfe.encode_params(params) + sfe.encode_reference(references)
                         + sfe.encode_gram(gram) + sfe.encode_spectrum(1, spectrum))
    assert results[0].status == sfe.STATUS_GRAM_SET_B | sfe.STATUS_CONVERGED


# CASE FILES AND COMPARISON

def test_comparison_reports_a_corrupted_beat():
    case = gen_cases.early_stop_case()
    expected = sfe.result_beats(case.results())
    assert sfe.compare_beats(expected, list(expected)) == []

    corrupted = list(expected)
    tlast, data = corrupted[25]
    corrupted[25] = (tlast, data ^ 0x00010000)
    messages = sfe.compare_beats(expected, corrupted)
    assert len(messages) == 1 and messages[0].startswith("beat 25 (result 2, word 3)")

    assert len(sfe.compare_beats(expected, expected[:-1])) == 1
    assert len(sfe.compare_beats(expected[:-1], expected)) == 1


def test_case_files_match_generator():
    files, _ = gen_cases.build_all()
    for name, (values, _) in files.items():
        path = os.path.join(gen_cases.CASE_DIRECTORY, name)
        with open(path) as source:
            assert source.readline().startswith("// Generated by model/gen_cases.py"), name
        written = [(v >> 32, v & 0xFFFFFFFF) for v in values]
        assert sfe.compare_beats(written, sfe.read_beats(path)) == [], name


def test_result_files_decode_to_the_model():
    for make in gen_cases.CASES:
        case = make()
        path = os.path.join(gen_cases.CASE_DIRECTORY, f"{case.name}.out.hex")
        beats = sfe.read_beats(path)
        decoded = [sfe.decode_result(beats[n:n + 11]) for n in range(0, len(beats), 11)]
        assert decoded == case.results(), case.name


def test_cases_cover_corners():
    events = Counter()
    for make in gen_cases.CASES:
        sfe.expected_results(make().beats, events=events)
    corners = [
        "difference saturated low", "difference saturated high",
        "step rounded on a tie, negative", "step rounded on a tie, positive",
        "coefficient clamped at 0", "coefficient clamped at 65535",
        "residual saturated", "residual at -65535 unsaturated", "residual at 65535",
        "cap 0 taken as 1", "b_shift of 40 or more", "step_shift 0",
        "stopped on the threshold before the cap", "stopped on the threshold at the cap",
        "stopped at a fixed point before the cap", "stopped at a fixed point at the cap",
        "ran to the cap", "ran to the cap with the fixed-point stop", "configuration invalid", "spectrum fitted with Gram set B",
        "unknown type dropped", "malformed NULL", "malformed SPECTRUM", "malformed PARAMS",
        "malformed GRAM", "malformed REFERENCE",
    ]
    missing = [name for name in corners if not events[name]]
    assert not missing, missing


def test_case_size():
    total = sum(os.path.getsize(os.path.join(gen_cases.CASE_DIRECTORY, name))
                for name in os.listdir(gen_cases.CASE_DIRECTORY))
    assert total < 2_000_000


if __name__ == "__main__":
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
