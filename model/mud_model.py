PILOTS = {0: 2, 1: 4, 2: 8}

MAX_LENGTH = 512
MAX_SEGMENTS = 64

RESULT_ACCEPTED = 0
RESULT_BAD_GEOMETRY = 1
RESULT_NOT_WHOLE = 2
RESULT_TOO_LONG = 3


def saturate(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, bits):
    return value & ((1 << bits) - 1)


# REGISTERS

def geometry_register(pilot_code, data_len):
    return field(pilot_code, 2) | field(data_len, 9) << 2


def demod_register(shift, gain, passes):
    return field(shift, 3) | field(gain, 4) << 3 | field(passes - 1, 2) << 7


def decode_geometry(geometry):
    return geometry & 0x3, (geometry >> 2) & 0x1FF


def decode_demod(demod):
    return demod & 0x7, (demod >> 3) & 0xF, ((demod >> 7) & 0x3) + 1


# BURST CHECK

def burst_check(length, geometry):
    pilot_code, data_len = decode_geometry(geometry)
    if length > MAX_LENGTH:
        return RESULT_TOO_LONG
    if pilot_code == 3 or data_len == 0 or PILOTS[pilot_code] + data_len < 8:
        return RESULT_BAD_GEOMETRY
    if length % (PILOTS[pilot_code] + data_len) != 0:
        return RESULT_NOT_WHOLE
    return RESULT_ACCEPTED


# CHANNEL ESTIMATE

def walsh(user, k):
    return -1 if user == 1 and k % 2 == 1 else 1


def estimate_segment(pilots):
    count = len(pilots)
    log2_count = count.bit_length() - 1
    estimates = []
    for user in (0, 1):
        sum_i = 0
        sum_q = 0
        for k, (y_i, y_q) in enumerate(pilots):
            sum_i += walsh(user, k) * (y_i + y_q)
            sum_q += walsh(user, k) * (y_q - y_i)
        h_i = sum_i >> log2_count
        h_q = sum_q >> log2_count
        estimates.append((h_i, h_q))
    return estimates


def estimate_word(h_i, h_q):
    u = h_i - h_q
    v = h_i + h_q
    return field(u, 16) | field(v, 16) << 16 | field(h_i, 16) << 32 | field(h_q, 16) << 48


# JOINT POINTS

def user_point(h_i, h_q, bit0, bit1):
    u = h_i - h_q
    v = h_i + h_q
    if (bit0, bit1) == (0, 0):
        return u, v
    if (bit0, bit1) == (1, 1):
        return -u, -v
    if (bit0, bit1) == (0, 1):
        return v, -u
    return -v, u


def joint_points(estimate0, estimate1):
    points = []
    for k in range(16):
        p0 = user_point(*estimate0, k & 1, (k >> 1) & 1)
        p1 = user_point(*estimate1, (k >> 2) & 1, (k >> 3) & 1)
        points.append((p0[0] + p1[0], p0[1] + p1[1]))
    return points


# LANE METRIC

def lane_metric(y_i, y_q, s_i, s_q, shift, gain):
    d_i = saturate((2 * y_i - s_i) >> shift, -63, 63)
    d_q = saturate((2 * y_q - s_q) >> shift, -63, 63)
    square_sum = d_i * d_i + d_q * d_q
    return min(127, (square_sum * gain) >> 4)


# A PRIORI AND MAX-LOG

def split_word(word):
    return signed(word, 6), signed(word >> 6, 6)


def join_word(llr0, llr1):
    return field(llr0, 6) | field(llr1, 6) << 6


def penalty(apriori, bit):
    sign = 1 if apriori < 0 else 0
    return abs(apriori) if bit != sign else 0


def demodulate_symbol(y_i, y_q, points, shift, gain, apriori):
    costs = []
    for k, (s_i, s_q) in enumerate(points):
        cost = lane_metric(y_i, y_q, s_i, s_q, shift, gain)
        for i in range(4):
            cost += penalty(apriori[i], (k >> i) & 1)
        costs.append(cost)

    extrinsic = []
    for i in range(4):
        min_one = min(costs[k] for k in range(16) if (k >> i) & 1)
        min_zero = min(costs[k] for k in range(16) if not (k >> i) & 1)
        extrinsic.append(saturate(min_one - min_zero - apriori[i], -31, 31))
    return extrinsic


def decoder_reply(extrinsic):
    return saturate(2 * extrinsic, -32, 31)


def doubled_reply(extrinsic, symbol):
    return decoder_reply(extrinsic)


# The doubled reply is always even, apart from 31, so odd data symbols get the
# extrinsic LLR back as it was sent. That brings odd a priori values to the damping.
def alternate_reply(extrinsic, symbol):
    return decoder_reply(extrinsic) if symbol % 2 == 0 else extrinsic


# DAMPING

def damp(apriori):
    magnitude = (3 * abs(apriori)) >> 2
    return -magnitude if apriori < 0 else magnitude


# WHOLE BURST

def segment_layout(length, geometry):
    pilot_code, data_len = decode_geometry(geometry)
    period = PILOTS[pilot_code] + data_len
    return PILOTS[pilot_code], data_len, length // period


def estimate_burst(samples, geometry):
    pilots, data_len, segments = segment_layout(len(samples), geometry)
    period = pilots + data_len
    return [estimate_segment(samples[s * period:s * period + pilots]) for s in range(segments)]


def data_symbols(samples, geometry):
    pilots, data_len, segments = segment_layout(len(samples), geometry)
    period = pilots + data_len
    symbols = []
    for s in range(segments):
        for j in range(data_len):
            symbols.append((s, samples[s * period + pilots + j]))
    return symbols


def run_burst(samples, geometry, demod, damping=False, reply=doubled_reply):
    result = burst_check(len(samples), geometry)
    if result != RESULT_ACCEPTED:
        return {"result": result, "estimates": [], "passes": []}

    shift, gain, pass_count = decode_demod(demod)
    estimates = estimate_burst(samples, geometry)
    points = [joint_points(e0, e1) for e0, e1 in estimates]
    symbols = data_symbols(samples, geometry)

    apriori = [[0, 0, 0, 0] for _ in symbols]
    passes = []
    for _ in range(pass_count):
        if damping:
            apriori = [[damp(llr) for llr in symbol] for symbol in apriori]
        extrinsic = []
        for n, (segment, (y_i, y_q)) in enumerate(symbols):
            extrinsic.append(demodulate_symbol(y_i, y_q, points[segment], shift, gain, apriori[n]))
        passes.append(extrinsic)
        apriori = [[reply(llr, n) for llr in symbol] for n, symbol in enumerate(extrinsic)]

    return {"result": result, "estimates": estimates, "passes": passes}


def extrinsic_words(symbol):
    return join_word(symbol[0], symbol[1]), join_word(symbol[2], symbol[3])
