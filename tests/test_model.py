import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

MODEL = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import make_cases
import mud_model as model


def read_case(path):
    words = [int(line, 16) for line in Path(path).read_text().splitlines() if not line.startswith("//")]
    position = 1
    bursts = []
    for _ in range(words[0]):
        geometry, demod, length, symbols, passes = words[position:position + 5]
        position += 5
        samples = words[position:position + length]
        position += length
        extrinsic = words[position:position + passes * symbols]
        position += passes * symbols
        segments = length // (model.PILOTS[geometry & 3] + (geometry >> 2)) if passes else 0
        estimates = words[position:position + 2 * segments]
        position += 2 * segments
        bursts.append({
            "geometry": geometry, "demod": demod, "length": length, "symbols": symbols,
            "passes": passes, "samples": samples, "extrinsic": extrinsic, "estimates": estimates,
        })
    assert position == len(words)
    return bursts


def unpack_samples(words):
    return [(model.signed(word, 12), model.signed(word >> 12, 12)) for word in words]


def hard_bits(symbol):
    return [1 if llr < 0 else 0 for llr in symbol]


# ESTIMATOR

def pilot_samples(channel, count):
    samples = []
    for k in range(count):
        y = channel * model.walsh(0, k) * (1 + 1j)
        samples.append((make_cases.to_sample(y.real), make_cases.to_sample(y.imag)))
    return samples


@pytest.mark.parametrize("count", [2, 4, 8])
def test_estimate_exact_for_integer_channel(count):
    for channel in (300 - 120j, -517 + 2j, 1000 + 1000j, -1 - 1j):
        estimate = model.estimate_segment(pilot_samples(channel, count))
        assert estimate[0] == (2 * int(channel.real), 2 * int(channel.imag))
        assert estimate[1] == (0, 0)


@pytest.mark.parametrize("count", [2, 4, 8])
def test_estimate_within_rounding(count):
    rng = random.Random(7)
    for _ in range(200):
        channel = complex(rng.uniform(-700, 700), rng.uniform(-700, 700))
        h_i, h_q = model.estimate_segment(pilot_samples(channel, count))[0]
        assert abs(h_i - 2 * channel.real) <= 2
        assert abs(h_q - 2 * channel.imag) <= 2


def test_estimate_separates_users():
    channels = (231 - 77j, -64 + 150j)
    pilots = []
    for k in range(8):
        y = sum(channels[user] * model.walsh(user, k) * (1 + 1j) for user in (0, 1))
        pilots.append((round(y.real), round(y.imag)))
    estimate = model.estimate_segment(pilots)
    for user in (0, 1):
        assert estimate[user] == (2 * int(channels[user].real), 2 * int(channels[user].imag))


def test_estimate_word_layout():
    word = model.estimate_word(-3, 5)
    assert word & 0xFFFF == (-8) & 0xFFFF
    assert (word >> 16) & 0xFFFF == 2
    assert (word >> 32) & 0xFFFF == (-3) & 0xFFFF
    assert word >> 48 == 5


def test_joint_points_follow_table():
    h_i, h_q = 40, 10
    u, v = 30, 50
    assert model.user_point(h_i, h_q, 0, 0) == (u, v)
    assert model.user_point(h_i, h_q, 1, 1) == (-u, -v)
    assert model.user_point(h_i, h_q, 0, 1) == (v, -u)
    assert model.user_point(h_i, h_q, 1, 0) == (-v, u)
    points = model.joint_points((h_i, h_q), (7, -3))
    assert points[0b0110] == (v - 4, -u + 10)


# LANE METRIC

def test_lane_metric_by_hand():
    # dI = 20 - 101 = -81, floor(-81 / 4) = -21; dQ = -100 + 20 = -80, -20; q = 841; 841 x 2 >> 4 = 105
    assert model.lane_metric(10, -50, 101, -20, 2, 2) == 105
    assert model.lane_metric(10, -50, 101, -20, 2, 3) == 127
    assert model.lane_metric(10, -50, 101, -20, 2, 0) == 0
    assert model.lane_metric(3, 4, 6, 8, 0, 15) == 0


def test_lane_metric_saturation():
    assert model.lane_metric(2047, -2048, -16382, 16382, 0, 1) == 127
    assert model.lane_metric(2047, -2048, -16382, 16382, 7, 15) == 127
    assert model.lane_metric(2047, -2048, -16382, 16382, 7, 0) == 0
    assert model.lane_metric(0, 0, -127, 0, 1, 1) == 127
    assert model.lane_metric(0, 0, -126, 0, 1, 1) == 127
    assert model.lane_metric(0, 0, -88, 0, 1, 1) == (44 * 44) >> 4
    assert model.lane_metric(0, 0, -90, 0, 1, 1) == 126
    assert model.lane_metric(0, 0, -92, 0, 1, 1) == 127


def test_saturation_never_changes_metric():
    rng = random.Random(11)
    for _ in range(20000):
        y_i, y_q = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        s_i, s_q = rng.randint(-16382, 16382), rng.randint(-16382, 16382)
        shift, gain = rng.randint(0, 7), rng.randint(0, 15)
        d_i, d_q = (2 * y_i - s_i) >> shift, (2 * y_q - s_q) >> shift
        unsaturated = min(127, ((d_i * d_i + d_q * d_q) * gain) >> 4)
        assert model.lane_metric(y_i, y_q, s_i, s_q, shift, gain) == unsaturated


# A PRIORI AND MAX-LOG

def test_penalty_difference_is_apriori():
    for apriori in range(-32, 32):
        assert model.penalty(apriori, 1) - model.penalty(apriori, 0) == apriori


def test_extrinsic_saturates():
    points = model.joint_points((200, 60), (-90, 40))
    y_i, y_q = points[0b1001][0] // 2, points[0b1001][1] // 2
    extrinsic = model.demodulate_symbol(y_i, y_q, points, 2, 15, [0, 0, 0, 0])
    assert extrinsic == [-31, 31, 31, -31]
    extrinsic = model.demodulate_symbol(y_i, y_q, points, 2, 15, [-32, 31, 31, -32])
    assert extrinsic == [-31, 31, 31, -31]


def test_zero_gain_gives_zero_extrinsic():
    points = model.joint_points((200, 60), (-90, 40))
    for apriori in ([0, 0, 0, 0], [-32, 31, 5, -7]):
        assert model.demodulate_symbol(100, -20, points, 3, 0, apriori) == [0, 0, 0, 0]


def test_decoder_reply():
    assert [model.decoder_reply(llr) for llr in (-31, -16, -15, 0, 15, 16, 31)] == [-32, -32, -30, 0, 30, 31, 31]


# DAMPING

ROUNDING_EXAMPLES = {1: 0, -1: 0, 3: 2, -3: -2, 5: 3, -5: -3, 31: 23, -32: -24}


def test_damping_examples():
    for apriori, damped in ROUNDING_EXAMPLES.items():
        assert model.damp(apriori) == damped


def test_damping_of_every_apriori_value():
    for apriori in range(-32, 32):
        assert model.damp(apriori) == math.trunc(Fraction(3 * apriori, 4))
        assert abs(model.damp(apriori)) <= abs(apriori)


def test_alternate_reply():
    assert [model.alternate_reply(llr, 0) for llr in (-31, -16, -1, 0, 3, 16, 31)] == [-32, -32, -2, 0, 6, 31, 31]
    assert [model.alternate_reply(llr, 7) for llr in (-31, -16, -1, 0, 3, 16, 31)] == [-31, -16, -1, 0, 3, 16, 31]


def test_damped_passes_use_scaled_apriori():
    rng = random.Random(12)
    burst = make_cases.make_burst(rng, 1, 12, 64, 3, snr_db=6.0)
    plain = model.run_burst(burst["samples"], burst["geometry"], burst["demod"])
    damped = model.run_burst(burst["samples"], burst["geometry"], burst["demod"], damping=True)
    assert damped["passes"][0] == plain["passes"][0]
    assert damped["passes"][1] != plain["passes"][1]

    shift, gain, _ = model.decode_demod(burst["demod"])
    points = [model.joint_points(*segment) for segment in damped["estimates"]]
    symbols = model.data_symbols(burst["samples"], burst["geometry"])
    for later in (1, 2):
        for n, (segment, (y_i, y_q)) in enumerate(symbols):
            apriori = [model.damp(model.decoder_reply(llr)) for llr in damped["passes"][later - 1][n]]
            assert damped["passes"][later][n] == model.demodulate_symbol(y_i, y_q, points[segment], shift, gain, apriori)


def test_damping_off_by_default():
    rng = random.Random(13)
    burst = make_cases.make_burst(rng, 2, 24, 128, 4, snr_db=5.0)
    assert model.run_burst(burst["samples"], burst["geometry"], burst["demod"]) == \
        model.run_burst(burst["samples"], burst["geometry"], burst["demod"], damping=False, reply=model.doubled_reply)


# BURST CHECK

@pytest.mark.parametrize("length, pilot_code, data_len, result", [
    (512, 2, 56, 0),
    (513, 2, 56, 3),
    (513, 3, 0, 3),
    (64, 3, 56, 1),
    (64, 2, 0, 1),
    (48, 0, 4, 1),
    (50, 0, 4, 1),
    (8, 0, 6, 0),
    (500, 1, 4, 2),
    (1, 1, 4, 2),
    (504, 2, 1, 0),
    (512, 0, 510, 0),
])
def test_burst_check(length, pilot_code, data_len, result):
    assert model.burst_check(length, model.geometry_register(pilot_code, data_len)) == result


def test_register_fields():
    assert model.geometry_register(2, 56) == 0xE2
    assert model.demod_register(2, 8, 4) == 0x1C2
    assert model.decode_demod(0x1C2) == (2, 8, 4)


# WHOLE BURST

def test_high_snr_pass_one_decides_sent_bits():
    rng = random.Random(9)
    for pilot_code, data_len in ((0, 14), (1, 12), (2, 56)):
        burst = make_cases.make_burst(rng, pilot_code, data_len, 512 - 512 % (model.PILOTS[pilot_code] + data_len),
                                      2, snr_db=30.0)
        run = model.run_burst(burst["samples"], burst["geometry"], burst["demod"])
        assert [hard_bits(symbol) for symbol in run["passes"][0]] == burst["bits"]


def test_apriori_follows_previous_pass():
    rng = random.Random(10)
    burst = make_cases.make_burst(rng, 1, 12, 64, 3, snr_db=6.0)
    run = model.run_burst(burst["samples"], burst["geometry"], burst["demod"])
    shift, gain, _ = model.decode_demod(burst["demod"])
    points = [model.joint_points(*segment) for segment in run["estimates"]]
    symbols = model.data_symbols(burst["samples"], burst["geometry"])
    for later in (1, 2):
        for n, (segment, (y_i, y_q)) in enumerate(symbols):
            apriori = [model.decoder_reply(llr) for llr in run["passes"][later - 1][n]]
            assert run["passes"][later][n] == model.demodulate_symbol(y_i, y_q, points[segment], shift, gain, apriori)


# CASE FILES

def test_case_files_rebuild(tmp_path):
    make_cases.generate(tmp_path)
    for name in make_cases.CASE_SETS:
        assert (tmp_path / f"{name}.hex").read_bytes() == (make_cases.CASES / f"{name}.hex").read_bytes()


@pytest.mark.parametrize("name", list(make_cases.CASE_SETS))
def test_case_file_matches_model(name):
    path = make_cases.CASES / f"{name}.hex"
    assert path.read_text().splitlines()[0] == make_cases.HEADER
    settings = make_cases.case_settings(name)
    for burst in read_case(path):
        samples = unpack_samples(burst["samples"])
        run = model.run_burst(samples, burst["geometry"], burst["demod"], settings["damping"], settings["reply"])
        assert burst["passes"] == len(run["passes"])
        expected = [word1 << 12 | word0 for extrinsic in run["passes"] for word0, word1 in map(model.extrinsic_words, extrinsic)]
        assert burst["extrinsic"] == expected
        stored = [model.field(h_q, 16) << 16 | model.field(h_i, 16) for segment in run["estimates"] for h_i, h_q in segment]
        assert burst["estimates"] == stored


def test_case_file_contents():
    workload = read_case(make_cases.CASES / "workload.hex")
    assert [(b["length"], b["symbols"], b["passes"], b["geometry"]) for b in workload] == [(512, 448, 4, 0xE2)] * 4

    reject = read_case(make_cases.CASES / "reject.hex")
    results = [model.burst_check(b["length"], b["geometry"]) for b in reject]
    assert results == [3, 0, 1, 0, 1, 0, 1, 0, 2, 0, 3, 0, 1, 0]
    assert all(b["passes"] == 0 and b["symbols"] == 0 for b in reject[0::2])

    short = read_case(make_cases.CASES / "short.hex")
    assert len(short) == 12
    assert all(8 <= b["length"] <= 64 and 2 <= b["passes"] <= 4 for b in short)


def saturation_counts(burst):
    samples = unpack_samples(burst["samples"])
    shift, gain, _ = model.decode_demod(burst["demod"])
    run = model.run_burst(samples, burst["geometry"], burst["demod"])
    points = [model.joint_points(*segment) for segment in run["estimates"]]
    clipped = 0
    capped = 0
    for segment, (y_i, y_q) in model.data_symbols(samples, burst["geometry"]):
        for s_i, s_q in points[segment]:
            difference = max(abs((2 * y_i - s_i) >> shift), abs((2 * y_q - s_q) >> shift))
            clipped += difference > 63
            capped += difference <= 63 and model.lane_metric(y_i, y_q, s_i, s_q, shift, gain) == 127
    return clipped, capped


def test_geometry_file_reaches_its_corners():
    geometry = read_case(make_cases.CASES / "geometry.hex")
    assert {b["geometry"] & 3 for b in geometry} == {0, 1, 2}
    assert {b["passes"] for b in geometry} >= {1, 2, 3}
    assert any(b["geometry"] >> 2 == 1 and b["length"] == 504 for b in geometry)
    assert any(b["geometry"] == model.geometry_register(0, 510) and b["length"] == 512 for b in geometry)
    assert any(b["length"] == 8 for b in geometry)
    assert geometry[-2]["geometry"] == model.geometry_register(1, 12) and geometry[-2]["length"] == 384
    assert geometry[-1]["geometry"] == model.geometry_register(1, 28) and geometry[-1]["length"] == 384

    by_scale = {model.decode_demod(b["demod"])[:2]: b for b in geometry}
    assert set(by_scale[(4, 0)]["extrinsic"]) == {0}
    assert saturation_counts(by_scale[(0, 1)])[0] > 0
    assert saturation_counts(by_scale[(7, 15)])[0] > 0
    assert saturation_counts(by_scale[(2, 15)])[1] > 0


def test_damping_file_reaches_every_rounding_case():
    damping = read_case(make_cases.CASES / "damping.hex")
    assert make_cases.case_settings("damping") == {"damping": True, "reply": model.alternate_reply}
    scaled = [set() for _ in range(4)]
    for burst in damping:
        assert burst["passes"] >= 2
        samples = unpack_samples(burst["samples"])
        run = model.run_burst(samples, burst["geometry"], burst["demod"], True, model.alternate_reply)
        plain = model.run_burst(samples, burst["geometry"], burst["demod"], False, model.alternate_reply)
        assert run["passes"][0] == plain["passes"][0]
        assert run["passes"][1:] != plain["passes"][1:]
        for extrinsic in run["passes"][:-1]:
            for n, symbol in enumerate(extrinsic):
                for i, llr in enumerate(symbol):
                    scaled[i].add(model.alternate_reply(llr, n))
    for i in range(4):
        assert set(ROUNDING_EXAMPLES) <= scaled[i]


def test_lanes8_file_contents():
    lanes8 = read_case(make_cases.CASES / "lanes8.hex")
    assert [(b["length"], b["symbols"], b["passes"], b["geometry"]) for b in lanes8] == [(512, 448, 3, 0xE2)] * 4
