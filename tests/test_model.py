# Reference model checks

import filecmp
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import sic_model as model  # noqa: E402


def zero_node_channel():
    return [[(0, 0)] * model.LAYERS for _ in range(model.NODE_ANTENNAS)]


def float_channel(channel):
    return np.array([[complex(*pair) for pair in row] for row in channel])


def nearest_code(values):
    return np.clip(np.floor((values + 7) / 2 + 0.5), 0, 7).astype(int)


def true_sinr(channel, noise):
    """Post-filter SINR G(k,k)^2 / (noise * G(k,k) + sum |G(j,k)|^2) in floating point."""
    gram = channel.conj().T @ channel
    diagonal = np.real(np.diag(gram))
    interference = np.sum(np.abs(gram) ** 2, axis=0) - diagonal ** 2
    return diagonal ** 2 / (noise * diagonal + interference)


# detection at high SNR

def test_workload_symbols_at_high_snr():
    case = gen_cases.build_workload()
    states = gen_cases.group_states(case, case.updates)
    amplitude = case.amplitude / 1024.0
    sigma = 0.5
    model_correct = 0
    mmse_correct = 0
    filter_correct = 0
    total = 0
    for re in case.res:
        _, codes = model.detect(gen_cases.split_nodes(re["samples"]), states[re["group"]])
        channel = amplitude * dict(case.updates)[re["group"]]
        weights = np.linalg.solve(channel.conj().T @ channel + 2 * sigma * sigma * np.eye(model.LAYERS),
                                  channel.conj().T)
        estimate = weights @ re["samples"]
        mmse = np.stack([nearest_code(estimate.real), nearest_code(estimate.imag)], axis=1)

        # matched filter alone, to show that the layers interfere without cancellation
        estimate = (channel.conj().T @ re["samples"]) / np.sum(np.abs(channel) ** 2, axis=0)
        matched = np.stack([nearest_code(estimate.real), nearest_code(estimate.imag)], axis=1)
        for layer in range(model.LAYERS):
            total += 1
            model_correct += tuple(codes[layer]) == tuple(re["codes"][layer])
            mmse_correct += tuple(mmse[layer]) == tuple(re["codes"][layer])
            filter_correct += tuple(matched[layer]) == tuple(re["codes"][layer])
    print("\nworkload: %d symbols, model %.5f correct, float MMSE %.5f, matched filter alone %.5f"
          % (total, model_correct / total, mmse_correct / total, filter_correct / total))
    assert mmse_correct / total >= 0.999
    assert filter_correct / total < 0.99
    assert model_correct / total >= 0.999


# matched filter

def test_matched_filter_hand_example():
    channel = zero_node_channel()
    samples = [(0, 0)] * model.NODE_ANTENNAS
    channel[0][0] = (3, 4)
    samples[0] = (10, -2)
    channel[1][0] = (-1, 0)
    samples[1] = (2, 0)
    channel[2][3] = (1, 1)
    samples[2] = (-3, 1)
    z = model.matched_filter(channel, samples)

    # user 0: (3-4j)(10-2j) + (-1)(2) = 20 - 46j, rounded /4 gives 5 and -11 (from -11.5)
    assert z[0] == (5, -11)

    # user 3: (1-1j)(-3+1j) = -2 + 4j, so -0.5 rounds up to 0 and 1 stays 1
    assert z[3] == (0, 1)
    assert all(z[user] == (0, 0) for user in (1, 2, 4, 5, 6, 7))


def test_matched_filter_full_scale():
    channel = [[(-128, -128)] * model.LAYERS for _ in range(model.NODE_ANTENNAS)]
    samples = [(-128, -128)] * model.NODE_ANTENNAS
    assert model.matched_filter(channel, samples)[0] == (65536, 0)
    samples = [(127, -128)] * model.NODE_ANTENNAS

    # per antenna: I = -16256 + 16384 = 128, Q = 16384 + 16256 = 32640
    assert model.matched_filter(channel, samples)[0] == (256, 65280)


# Gram rows

def test_gram_row_with_exponent_two():
    channel = zero_node_channel()
    channel[0][0] = (100, 0)
    channel[0][1] = (100, 0)
    node = model.NodeGram(channel, 256)

    # A = 0.25: x(0,1) = 10000 / 16 = 625, too large for exponent 1 (313)
    assert node.diagonals[0] == 625
    assert node.exponents[0] == 2
    assert node.mantissas[0][0] == (156, 0)
    assert node.term(0, 1) == (624, 0)
    assert node.row_word(0) == 156 | (2 << 126)

    # row 1 holds the same term in slot 0 (column 0)
    assert node.exponents[1] == 2
    assert node.term(1, 0) == (624, 0)


def test_row_exponent_boundaries():
    cases = [
        ([255, -256], 0, [255, -256]),
        ([256], 1, [128]),
        ([-257], 1, [-128]),
        ([1021, -1026], 2, [255, -256]),
        ([1022], 3, [128]),
        ([-1027], 3, [-128]),
    ]
    for components, exponent, mantissas in cases:
        padded = components + [0] * (14 - len(components))
        terms = [(padded[2 * t], padded[2 * t + 1]) for t in range(7)]
        got_exponent, got = model.quantise_row(terms)
        flat = [c for pair in got for c in pair][:len(components)]
        assert (got_exponent, flat) == (exponent, mantissas), components


def test_saturated_row():
    terms = [(2100, -2200), (-2044, 2043)] + [(0, 0)] * 5
    exponent, mantissas = model.quantise_row(terms)
    assert exponent == 3
    assert mantissas[0] == (255, -256)
    assert mantissas[1] == (-255, 255)
    assert model.dequantise(mantissas[0], exponent) == (2040, -2048)
    word = model.row_word(exponent, mantissas)
    assert model.unpack_row_word(word) == (exponent, mantissas)


# reciprocal and slicer

def test_reciprocal_boundaries():
    assert model.reciprocal(0) == (0, 0)
    assert model.reciprocal(1) == (65535, 1)
    assert model.reciprocal(3) == (43690, 2)
    assert model.reciprocal((1 << 21) - 1) == (32768, 21)
    for length in range(1, 22):
        assert model.reciprocal(1 << (length - 1)) == (65535, length)
        multiplier, got_length = model.reciprocal((1 << length) - 1)
        assert got_length == length
        assert 32768 <= multiplier <= 65535


def test_equaliser_returns_the_level():
    rng = np.random.default_rng(5)
    diagonals = [1, 2, 3, 1000, 65535, (1 << 20) - 1] + list(rng.integers(1, 1 << 20, 200))
    for diagonal in diagonals:
        multiplier, length = model.reciprocal(int(diagonal))
        for code in range(8):
            level = 2 * code - 7
            xf = model.equalise(int(diagonal) * level, multiplier, length)
            assert xf in (16 * level - 1, 16 * level), (diagonal, level, xf)
            assert model.slice_code(xf) == code


def test_slicer_thresholds():
    for code in range(1, 8):
        threshold = 32 * code - 128
        assert model.slice_code(threshold) == code
        assert model.slice_code(threshold - 1) == code - 1
    assert model.slice_code(-2047) == 0
    assert model.slice_code(2047) == 7

    # D = 1024 gives m = 65535, L = 11: -6144 is exactly level -6, one LSB less floors below it
    multiplier, length = model.reciprocal(1024)
    assert model.equalise(-6144, multiplier, length) == -96
    assert model.equalise(-6145, multiplier, length) == -97
    assert model.equalise(1 << 20, multiplier, length) == 2047
    assert model.equalise(-(1 << 20), multiplier, length) == -2047


def test_llr_saturation_at_boundaries():
    # LLR0 with c = 255: 8 * 255 / 64 = 31.9 floors to 31, 9 saturates. The range is symmetric,
    # so -8 (floor -32) and the saturated -9 both read -31.
    assert model.llrs(8, 255)[0] == 31
    assert model.llrs(9, 255)[0] == 31
    assert model.llrs(7, 255)[0] == 27
    assert model.llrs(-7, 255)[0] == -28
    assert model.llrs(-8, 255)[0] == -31
    assert model.llrs(-9, 255)[0] == -31

    # LLR1 = 64 - |xf|: 4 gives 15, 5 saturates, -4 gives -16 (floor) and reads -15, -5 saturates
    assert model.llrs(60, 255)[1] == 15
    assert model.llrs(59, 255)[1] == 15
    assert model.llrs(-67, 255)[1] == -12
    assert model.llrs(-68, 255)[1] == -15
    assert model.llrs(69, 255)[1] == -15

    # LLR2 = 32 - ||xf| - 64|
    assert model.llrs(64, 4)[2] == 2
    assert model.llrs(36, 255)[2] == 15
    assert model.llrs(37, 255)[2] == 15
    assert model.llrs(-100, 255)[2] == -15
    assert model.llrs(-101, 255)[2] == -15
    assert model.llrs(37, 64)[2] == 5


def test_llr_never_reads_the_most_negative_code():
    for scale in (1, 63, 64, 65, 255):
        for xf in range(-2047, 2048):
            llr0, llr1, llr2 = model.llrs(xf, scale)
            assert -31 <= llr0 <= 31
            assert -15 <= llr1 <= 15
            assert -15 <= llr2 <= 15


def test_soft_word_packing():
    word = model.soft_word((-1, 2, -16), (31, -3, 15))
    expected = 0x3F | (31 << 6) | (2 << 12) | (29 << 17) | (16 << 22) | (15 << 27)
    assert word == expected


# correlated users

def test_correlated_users_at_legal_signal_levels():
    case = gen_cases.build_correlated()
    states = gen_cases.group_states(case, case.updates)
    histogram = [0] * 4
    for group, state in states.items():
        for node in state.nodes:
            for exponent in node.exponents:
                histogram[exponent] += 1
    print("\ncorrelated: row exponents e0..e3 =", histogram)

    for group in case.notes["legal_groups"]:
        exponents = [e for node in states[group].nodes for e in node.exponents]
        res = [re for re in case.res if re["group"] == group]
        wrong = 0
        for re in res:
            assert re["clipped"] == 0
            _, codes = model.detect(gen_cases.split_nodes(re["samples"]), states[group])
            wrong += sum(1 for layer in range(model.LAYERS) if tuple(codes[layer]) != tuple(re["codes"][layer]))
        print("correlated group %d: max exponent %d, %d wrong of %d symbols"
              % (group, max(exponents), wrong, model.LAYERS * len(res)))
        assert max(exponents) > 0
        assert wrong == 0


# estimates far below full scale

def float_sic(channel, samples, order):
    """Decision codes of an unquantised SIC over the same order, from the matched filter and Gram matrix."""
    z = channel.conj().T @ samples
    gram = channel.conj().T @ channel
    levels = {}
    codes = {}
    for rank, layer in enumerate(order):
        value = z[layer] - sum(gram[layer, done] * levels[done] for done in order[:rank])
        value /= np.real(gram[layer, layer])
        codes[layer] = (int(nearest_code(value.real)), int(nearest_code(value.imag)))
        levels[layer] = (2 * codes[layer][0] - 7) + 1j * (2 * codes[layer][1] - 7)
    return codes


def unrounded_terms(state, amplitude):
    """Give every node the off-diagonal terms A x G / 4096 before rounding to the residual LSB."""
    for index, node in enumerate(state.nodes):
        matrix = model.gram(state.channel[model.NODE_ANTENNAS * index:model.NODE_ANTENNAS * (index + 1)])
        node.term = lambda row, column, matrix=matrix: (matrix[row][column][0] * amplitude / 4096.0,
                                                        matrix[row][column][1] * amplitude / 4096.0)


def test_weak_estimates(monkeypatch):
    case = gen_cases.build_weak()
    amplitude = case.amplitude / 1024.0
    rates = {}
    for group, channel in case.updates:
        state = model.GroupState(gen_cases.channel_pairs(channel), case.amplitude, case.noise)
        exact = model.GroupState(gen_cases.channel_pairs(channel), case.amplitude, case.noise)
        unrounded_terms(exact, case.amplitude)
        res = [re for re in case.res if re["group"] == group]
        assert all(re["clipped"] == 0 for re in res)
        counts = np.zeros(3)
        for re in res:
            samples = gen_cases.split_nodes(re["samples"])
            _, codes = model.detect(samples, state)
            with monkeypatch.context() as patch:
                slicer = model.slicer
                patch.setattr(model, "slicer", lambda total, *rest: slicer(tuple(int(round(t)) for t in total), *rest))
                _, exact_codes = model.detect(samples, exact)
            reference = float_sic(amplitude * channel, re["samples"], state.order)
            for layer in range(model.LAYERS):
                sent = tuple(re["codes"][layer])
                counts += [tuple(codes[layer]) == sent, tuple(exact_codes[layer]) == sent, reference[layer] == sent]
        rates[group] = counts / (model.LAYERS * len(res))
        peak = np.max(np.abs(np.concatenate([channel.real.ravel(), channel.imag.ravel()])))
        print("\nweak group %d, estimates %.1f dB below full scale, smallest diagonal %d: correct %.4f, "
              "with unrounded terms %.4f, float SIC %.4f"
              % (group, 20 * np.log10(128 / peak), min(state.diagonals), *rates[group]))

    # At 18 dB below full scale the design decides as a float SIC does. At 22 dB the terms'
    # rounding to the residual LSB costs symbols that unrounded terms keep.
    assert rates[6][0] >= 0.99 and rates[6][2] >= 0.99
    assert rates[7][1] >= 0.99 and rates[7][2] >= 0.99
    assert rates[7][0] < rates[7][1] - 0.02


# SINR ordering

def test_sinr_order_with_scaled_diagonals():
    case = gen_cases.build_ordering()
    channel = dict(case.updates)[0]
    example = case.notes["example"]
    amplitude = case.amplitude / 1024.0
    gram = channel.conj().T @ channel
    assert np.real(gram[0, 0]) == 1000 and np.real(gram[1, 1]) == 800
    assert abs(gram[0, 2]) == 400 and abs(gram[1, 3]) == 100

    truth = true_sinr(channel, example["noise"])
    assert truth[example["b"]] > truth[example["a"]]

    # noise 10 in the Gram domain is 10 * A / 4 = 0.16 register LSBs
    for noise in (int(round(example["noise"] * amplitude / 4)), 1):
        state = model.GroupState(gen_cases.channel_pairs(channel), case.amplitude, noise)
        print("\nordering example, N=%d: q=%s order=%s" % (noise, state.sinr, state.order))
        assert state.order.index(example["b"]) < state.order.index(example["a"])
        expected = sorted(range(model.LAYERS), key=lambda k: (-round(truth[k], 6), k))
        assert state.order == expected


def test_order_follows_true_sinr_on_workload():
    case = gen_cases.build_workload()
    noise = 4 * case.noise / (case.amplitude / 1024.0)
    checked = 0
    for group, channel in case.updates:
        state = model.GroupState(gen_cases.channel_pairs(channel), case.amplitude, case.noise)
        truth = true_sinr(channel, noise)
        for j in range(model.LAYERS):
            for k in range(model.LAYERS):
                if truth[j] > 1.2 * truth[k]:
                    checked += 1
                    assert state.order.index(j) < state.order.index(k), (group, j, k)
    print("\nworkload: %d layer pairs ordered as the float SINR" % checked)
    assert checked > 100


def test_ties_order_by_layer():
    case = gen_cases.build_ordering()
    states = gen_cases.group_states(case, case.updates)
    assert states[1].order == [1, 3, 5, 7, 0, 2, 4, 6]
    assert states[3].order[:4] == [0, 2, 5, 6]
    assert states[3].reciprocals[5] == (0, 0)


# sample framing

def framing_stream(res, per_symbol):
    """Beats (last, tuser, data) of res REs in group 3, with a start of symbol every per_symbol REs."""
    beats = []
    for index in range(res):
        user = model.tuser(3, index % per_symbol == 0, index // per_symbol)
        for beat in range(4):
            beats.append((beat == 3, user, 16 * index + beat))
    return beats


def feed(ingest, beats):
    return [re for re in (ingest.beat(*beat) for beat in beats) if re is not None]


def re_index(re):
    return (re[1] & 0xFFFFFFFF) // 16


def test_front_end_reset_resumes_at_any_beat():
    beats = framing_stream(12, 3)
    for resume_re in range(3, 9):
        for resume_beat in range(4):
            ingest = model.Ingest()
            taken = feed(ingest, beats[:4 * resume_re + resume_beat])
            assert len(taken) == resume_re
            ingest.reset("front_end")
            taken = feed(ingest, beats[4 * resume_re + resume_beat:])
            sos = resume_re % 3 == 0
            first = resume_re if sos and resume_beat == 0 else 3 * (resume_re // 3 + 1)
            assert [re_index(re) for re in taken] == list(range(first, 12)), (resume_re, resume_beat)
            assert [re[2] for re in taken] == [True] + [False] * (len(taken) - 1)
            assert not ingest.misframe, (resume_re, resume_beat)


def test_core_reset_keeps_the_place_in_the_stream():
    beats = framing_stream(9, 3)
    for cut in range(12, 24):
        ingest = model.Ingest()
        feed(ingest, beats[:cut])
        ingest.reset("core")
        taken = feed(ingest, beats[cut:])
        first = 3 if cut == 12 else 6
        assert [re_index(re) for re in taken] == list(range(first, 9)), cut
        assert taken[0][2] and not ingest.misframe


def test_misframe_after_the_first_re_is_reported():
    beats = framing_stream(9, 3)

    # tlast on beat 2 of RE 4, then beat 3 without tlast in RE 1 after a resume
    early = beats[:18] + [(True, beats[18][1], beats[18][2])] + beats[20:]
    ingest = model.Ingest()
    taken = feed(ingest, early)
    assert [re_index(re) for re in taken] == [0, 1, 2, 3, 6, 7, 8]
    assert taken[4][2] and ingest.misframe

    late = beats[:7] + [(False, beats[7][1], beats[7][2])] + beats[8:]
    ingest = model.Ingest()
    feed(ingest, beats[:2])
    ingest.reset("front_end")
    taken = feed(ingest, late)
    assert [re_index(re) for re in taken] == [0, 3, 4, 5, 6, 7, 8]
    assert ingest.misframe

    # a core reset clears MISFRAME, a front-end reset keeps it
    ingest.reset("front_end")
    assert ingest.misframe
    ingest.reset("core")
    assert not ingest.misframe


# generated files

@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_files_are_current(name, tmp_path):
    gen_cases.write_case(gen_cases.BUILDERS[name](), str(tmp_path))
    committed = os.path.join(gen_cases.CASE_ROOT, name)
    fresh = tmp_path / name
    files = sorted(os.listdir(fresh))
    match, mismatch, errors = filecmp.cmpfiles(committed, str(fresh), files, shallow=False)
    assert not mismatch and not errors, "regenerate with model/gen_cases.py: %s" % (mismatch + errors)

    params = [int(line, 16) for line in open(fresh / "params.hex") if not line.startswith("//")]
    sizes = {"est.hex": (params[2] * 32, 34), "re.hex": (params[3] * 16, 11),
             "soft.hex": (params[3] * 8, 10), "order.hex": (params[2], 6)}
    for file_name, (lines, digits) in sizes.items():
        text = open(fresh / file_name).read().splitlines()
        assert text[0] == "// generated by model/gen_cases.py"
        assert len(text) - 1 == lines
        assert all(len(line) == digits for line in text[1:])
    print("%s: A=%d N=%d U=%d E=%d" % (name, *params))
