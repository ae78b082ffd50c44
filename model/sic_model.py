# Sandhill-SIC reference model

from collections import Counter

LAYERS = 8
NODES = 4
NODE_ANTENNAS = 8
ANTENNAS = NODES * NODE_ANTENNAS
RESIDUAL_W = 18
SUM_W = 21
TERM_W = 9
MAX_EXPONENT = 3


# integer helpers

def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def sat_symmetric(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def note_event(events, name, amount=1):
    if events is not None and amount:
        events[name] += amount


# matched filter

def matched_filter(channel, samples):
    """channel[a][u] and samples[a] are (I, Q) pairs for the node's antennas."""
    outputs = []
    for user in range(LAYERS):
        sum_i = 0
        sum_q = 0
        for antenna in range(NODE_ANTENNAS):
            h_r, h_i = channel[antenna][user]
            y_r, y_i = samples[antenna]
            sum_i += h_r * y_r + h_i * y_i
            sum_q += h_r * y_i - h_i * y_r
        assert fits(sum_i, 20) and fits(sum_q, 20)
        z = (round_shift(sum_i, 2), round_shift(sum_q, 2))
        assert fits(z[0], RESIDUAL_W) and fits(z[1], RESIDUAL_W)
        outputs.append(z)
    return outputs


# Gram terms

def gram(channel):
    """Node partial Gram matrix G[j][k] = sum over antennas of conj(H(a,j)) * H(a,k)."""
    matrix = []
    for j in range(LAYERS):
        row = []
        for k in range(LAYERS):
            g_i = 0
            g_q = 0
            for antenna in range(NODE_ANTENNAS):
                hj_r, hj_i = channel[antenna][j]
                hk_r, hk_i = channel[antenna][k]
                g_i += hj_r * hk_r + hj_i * hk_i
                g_q += hj_r * hk_i - hj_i * hk_r
            row.append((g_i, g_q))
        matrix.append(row)
    return matrix


def scale_term(term, amplitude):
    return ((term[0] * amplitude + 2048) >> 12, (term[1] * amplitude + 2048) >> 12)


def scale_diagonal(g_diagonal, amplitude):
    value = (g_diagonal * amplitude + 2048) >> 12
    assert 0 <= value < (1 << RESIDUAL_W)
    return value


# row quantisation

def row_columns(row):
    return [column for column in range(LAYERS) if column != row]


def choose_exponent(components):
    for exponent in range(MAX_EXPONENT + 1):
        if all(-256 <= round_shift(c, exponent) <= 255 for c in components):
            return exponent
    return MAX_EXPONENT


def quantise_row(terms, events=None):
    """terms: seven scaled off-diagonal (I, Q) pairs in slot order. Returns (exponent, mantissas)."""
    components = [c for term in terms for c in term]
    exponent = choose_exponent(components)
    mantissas = []
    for term in terms:
        pair = []
        for c in term:
            rounded = round_shift(c, exponent)
            mantissa = sat(rounded, TERM_W)
            note_event(events, "mantissa_saturated", mantissa != rounded)
            pair.append(mantissa)
        mantissas.append(tuple(pair))
    note_event(events, "exponent_%d" % exponent)
    return exponent, mantissas


def dequantise(mantissa, exponent):
    return (mantissa[0] << exponent, mantissa[1] << exponent)


def row_word(exponent, mantissas):
    word = 0
    for slot, (m_i, m_q) in enumerate(mantissas):
        word |= to_unsigned(m_i, TERM_W) << (18 * slot)
        word |= to_unsigned(m_q, TERM_W) << (18 * slot + 9)
    word |= exponent << 126
    return word


def unpack_row_word(word):
    mantissas = []
    for slot in range(LAYERS - 1):
        m_i = to_signed(word >> (18 * slot), TERM_W)
        m_q = to_signed(word >> (18 * slot + 9), TERM_W)
        mantissas.append((m_i, m_q))
    return (word >> 126) & 3, mantissas


class NodeGram:
    """One node's Gram store rows and diagonal registers for one group."""

    def __init__(self, channel, amplitude, events=None):
        matrix = gram(channel)
        self.diagonals = [scale_diagonal(matrix[j][j][0], amplitude) for j in range(LAYERS)]
        self.exponents = []
        self.mantissas = []
        for j in range(LAYERS):
            terms = [scale_term(matrix[j][k], amplitude) for k in row_columns(j)]
            exponent, mantissas = quantise_row(terms, events)
            self.exponents.append(exponent)
            self.mantissas.append(mantissas)

    def term(self, row, column):
        slot = column if column < row else column - 1
        return dequantise(self.mantissas[row][slot], self.exponents[row])

    def row_word(self, row):
        return row_word(self.exponents[row], self.mantissas[row])


# cancellation

def decision_level(code):
    return 2 * code - 7


def cancel_product(term, decision):
    t_r, t_i = term
    d_i = decision_level(decision[0])
    d_q = decision_level(decision[1])
    return (t_r * d_i - t_i * d_q, t_r * d_q + t_i * d_i)


def hop(residual, term=None, decision=None):
    """Node contribution r' for one token; term and decision are absent for the first token."""
    if term is None:
        return residual
    product = cancel_product(term, decision)
    result = (residual[0] - product[0], residual[1] - product[1])
    assert fits(result[0], 19) and fits(result[1], 19)
    return result


def lane(residual, terms, decisions, events=None):
    """Apply earlier decisions to a residual and return the saturated write-back value."""
    acc_i, acc_q = residual
    for term, decision in zip(terms, decisions):
        product = cancel_product(term, decision)
        acc_i -= product[0]
        acc_q -= product[1]
        assert fits(acc_i, 20) and fits(acc_q, 20)
    result = (sat(acc_i, RESIDUAL_W), sat(acc_q, RESIDUAL_W))
    note_event(events, "lane_saturated", result != (acc_i, acc_q))
    return result


# Gram tokens and ordering

def gram_token_sums(nodes):
    """Return D[k] and O[(j, k)] for j < k as summed by the Gram tokens."""
    diagonals = [sum(node.diagonals[k] for node in nodes) for k in range(LAYERS)]
    off = {}
    for j in range(LAYERS):
        for k in range(j + 1, LAYERS):
            terms = [node.term(j, k) for node in nodes]
            off[(j, k)] = (sum(t[0] for t in terms), sum(t[1] for t in terms))
            assert fits(off[(j, k)][0], SUM_W) and fits(off[(j, k)][1], SUM_W)
    assert all(0 <= d < (1 << SUM_W) for d in diagonals)
    return diagonals, off


def sinr(diagonals, off, noise):
    values = []
    for k in range(LAYERS):
        numerator = diagonals[k] * diagonals[k]
        denominator = noise * diagonals[k]
        for j in range(LAYERS):
            if j != k:
                o_r, o_i = off[(min(j, k), max(j, k))]
                denominator += o_r * o_r + o_i * o_i
        if denominator == 0:
            values.append(65535)
        else:
            values.append(min(65535, (16 * numerator) // denominator))
    return values


def rank_layers(values):
    order = [0] * LAYERS
    for k in range(LAYERS):
        rank = sum(1 for j in range(LAYERS) if values[j] > values[k] or (values[j] == values[k] and j < k))
        order[rank] = k
    return order


def reciprocal(diagonal):
    if diagonal == 0:
        return 0, 0
    length = diagonal.bit_length()
    assert length <= SUM_W
    return ((1 << (length + 15)) - 1) // diagonal, length


def soft_scale(value):
    return min(255, value >> 2)


def pack_order(order):
    word = 0
    for rank, layer in enumerate(order):
        word |= layer << (3 * rank)
    return word


def order_word(group_state, rank):
    layer = group_state.order[rank]
    word = layer
    word |= group_state.reciprocals[layer][0] << 3
    word |= group_state.reciprocals[layer][1] << 19
    word |= group_state.scales[layer] << 24
    if rank == 0:
        word |= pack_order(group_state.order) << 32
    return word


class GroupState:
    """Everything the nodes and the top hold for one subband group after its update."""

    def __init__(self, channel, amplitude, noise, events=None):
        """channel[a][u]: (I, Q) for global antenna a (0..31) and user u."""
        self.amplitude = amplitude
        self.noise = noise
        self.nodes = []
        for node in range(NODES):
            node_channel = channel[NODE_ANTENNAS * node:NODE_ANTENNAS * (node + 1)]
            self.nodes.append(NodeGram(node_channel, amplitude, events))
        self.diagonals, self.off = gram_token_sums(self.nodes)
        self.sinr = sinr(self.diagonals, self.off, noise)
        self.order = rank_layers(self.sinr)
        self.reciprocals = [reciprocal(d) for d in self.diagonals]
        self.scales = [soft_scale(q) for q in self.sinr]
        self.channel = channel

    def order_words(self):
        return [order_word(self, rank) for rank in range(LAYERS)]


# slicer

def equalise(value, multiplier, length, events=None):
    if length == 0:
        return 0
    xf = (value * multiplier) >> (length + 11)
    clamped = max(-2047, min(2047, xf))
    note_event(events, "xf_clamped", clamped != xf)
    return clamped


def slice_code(xf):
    return max(0, min(7, (xf + 128) >> 5))


def soft_values(xf):
    magnitude = abs(xf)
    return xf, 64 - magnitude, 32 - abs(magnitude - 64)


def llrs(xf, scale, events=None):
    value0, value1, value2 = soft_values(xf)
    raw = ((value0 * scale) >> 6, (value1 * scale) >> 6, (value2 * scale) >> 6)
    result = (sat_symmetric(raw[0], 6), sat_symmetric(raw[1], 5), sat_symmetric(raw[2], 5))
    note_event(events, "llr_saturated", sum(1 for a, b in zip(raw, result) if a != b))
    return result


def soft_word(llr_i, llr_q):
    word = to_unsigned(llr_i[0], 6)
    word |= to_unsigned(llr_q[0], 6) << 6
    word |= to_unsigned(llr_i[1], 5) << 12
    word |= to_unsigned(llr_q[1], 5) << 17
    word |= to_unsigned(llr_i[2], 5) << 22
    word |= to_unsigned(llr_q[2], 5) << 27
    return word


def slicer(total, multiplier, length, scale, events=None):
    """Return (decision codes (I, Q), soft word) for one layer's chain sum."""
    xf_i = equalise(total[0], multiplier, length, events)
    xf_q = equalise(total[1], multiplier, length, events)
    codes = (slice_code(xf_i), slice_code(xf_q))
    word = soft_word(llrs(xf_i, scale, events), llrs(xf_q, scale, events))
    return codes, word


# one resource element end to end

def detect(samples, state, events=None):
    """samples[n][a]: (I, Q) for node n, antenna a. Returns (soft words, codes), both in layer order."""
    order = state.order
    residuals = [matched_filter(state.channel[NODE_ANTENNAS * n:NODE_ANTENNAS * (n + 1)], samples[n])
                 for n in range(NODES)]
    decisions = []
    words = [0] * LAYERS
    codes = [None] * LAYERS

    for rank in range(LAYERS):
        layer = order[rank]
        total = (0, 0)
        for n in range(NODES):
            node = state.nodes[n]
            residual = residuals[n][layer]

            # apply decisions of ranks 0..rank-2 in the lane
            if rank >= 2:
                terms = [node.term(layer, order[m]) for m in range(rank - 1)]
                residual = lane(residual, terms, decisions[:rank - 1], events)
                residuals[n][layer] = residual

            # hop with the decision of rank-1
            if rank == 0:
                contribution = hop(residual)
            else:
                contribution = hop(residual, node.term(layer, order[rank - 1]), decisions[rank - 1])
            total = (total[0] + contribution[0], total[1] + contribution[1])
            assert fits(total[0], SUM_W) and fits(total[1], SUM_W)

        multiplier, length = state.reciprocals[layer]
        decision, word = slicer(total, multiplier, length, state.scales[layer], events)
        decisions.append(decision)
        words[layer] = word
        codes[layer] = decision

    return words, codes


# stream formats

def est_beat(channel, antenna):
    """est_data for one global antenna: user u at [16u+15:16u]."""
    data = 0
    for user in range(LAYERS):
        h_r, h_i = channel[antenna][user]
        data |= to_unsigned(h_r, 8) << (16 * user)
        data |= to_unsigned(h_i, 8) << (16 * user + 8)
    return data


def sample_beats(node_samples):
    beats = []
    for beat in range(4):
        word = 0
        for half in range(2):
            y_r, y_i = node_samples[2 * beat + half]
            word |= to_unsigned(y_r, 8) << (16 * half)
            word |= to_unsigned(y_i, 8) << (16 * half + 8)
        beats.append(word)
    return beats


def tuser(group, sos, symbol):
    return (group & 31) | (int(sos) << 5) | ((symbol & 15) << 6)


# sample framing

SOS_BIT = 5


class Ingest:
    """One node's RE framing, beat by accepted beat, with the resets that flush it."""

    def __init__(self):
        self.misframe = False
        self.boundary = True
        self.reset("front_end")

    def reset(self, kind):
        """kind is "front_end" or "core". Only a front-end reset loses the port's place in the stream."""
        if kind == "front_end":
            self.boundary = True
        elif kind == "core":
            self.misframe = False
        else:
            raise ValueError(kind)
        self.hunting = True
        self.dropping = False
        self.flushed = True
        self.first = False
        self.beats = []
        self.user = None

    def beat(self, last, user, data):
        """Take one beat. Returns (tuser, samples, flushed) when it completes an RE, else None."""
        start = self.boundary and bool((user >> SOS_BIT) & 1)
        self.boundary = bool(last)

        # hunt for a start of symbol after a flush or a misframe
        if self.hunting or self.dropping:
            if not start:
                return None
            self.first = self.hunting
            self.hunting = False
            self.dropping = False
            self.beats = []

        # The first RE after a flush may be the tail of an RE that the source began before the
        # reset, so its misframe is not reported.
        position = len(self.beats)
        if bool(last) != (position == 3):
            if not self.first:
                self.misframe = True
            self.dropping = True
            self.flushed = True
            self.beats = []
            return None

        if position == 0:
            self.user = user
        self.beats.append(data)
        if position < 3:
            return None
        samples = sum(word << (32 * index) for index, word in enumerate(self.beats))
        flushed = self.flushed
        self.flushed = False
        self.first = False
        self.beats = []
        return self.user, samples, flushed
