"""Bit-exact reference model of the Hesdin-SCE sumcheck engine."""

import argparse
import random
import sys

# Field and Montgomery constants
P = 0x78000001
R = 1 << 32
WORD_MASK = R - 1
NEG_P_INV = 0x77FFFFFF
R_INV = pow(R, -1, P)
MONT_ONE = R % P
NONRESIDUE = 11
ACCUMULATOR_BITS = 78

# Slice geometry
ROUNDS = 10
TABLE_SIZE = 1 << ROUNDS
STREAM_BEATS = 256
RESULT_BEATS = 2 * ROUNDS + 2

# Fill and drain per pass, and the hand-off from each leading beat to its challenge, as the
# RTL's schedule gives them with challenges offered in time and the result port ready
D1 = 17
D2 = 29
D = 18
D10 = 26
DF = 17
HANDOFF = 1


# Base field

def reduce(total):
    assert 0 <= total < 1 << ACCUMULATOR_BITS, "accumulator overflow"
    m = (total * NEG_P_INV) & WORD_MASK
    t = (total + m * P) >> 32
    assert t < (1 << 46) + P
    return t % P


def canonical(word):
    assert 0 <= word <= WORD_MASK
    return word % P, word >= P


def to_montgomery(value):
    return value * R % P


def from_montgomery(word):
    return word * R_INV % P


# Extension field

ZERO = (0, 0, 0, 0)


def base_element(word):
    return (word, 0, 0, 0)


def product_terms(a, b):
    """Unreduced coefficient sums of the extension product a b."""
    terms = [0, 0, 0, 0]
    for i in range(4):
        for j in range(4):
            if i + j < 4:
                terms[i + j] += a[i] * b[j]
            else:
                terms[i + j - 4] += NONRESIDUE * a[i] * b[j]
    return terms


def multiply(a, b):
    return tuple(reduce(term) for term in product_terms(a, b))


def difference(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


def fold(low, high, challenge):
    # The RTL preloads low x 2^32 into the accumulator, so one reduction
    # gives low + mont(r (high - low)). We keep that form to match its widths.
    terms = product_terms(challenge, difference(high, low))
    return tuple(reduce((low[c] << 32) + terms[c]) for c in range(4))


def pack_element(element):
    return sum(coefficient << (32 * c) for c, coefficient in enumerate(element))


def unpack_element(word):
    return tuple((word >> (32 * c)) & WORD_MASK for c in range(4))


# Stream beats

def pack_stream(f_words, g_words):
    assert len(f_words) == len(g_words) == TABLE_SIZE
    beats = []
    for k in range(STREAM_BEATS):
        beat = 0
        for e in range(4):
            beat |= f_words[4 * k + e] << (32 * e)
            beat |= g_words[4 * k + e] << (128 + 32 * e)
        beats.append(beat)
    return beats


def unpack_stream(beats):
    assert len(beats) == STREAM_BEATS
    f_words = []
    g_words = []
    for beat in beats:
        for e in range(4):
            f_words.append((beat >> (32 * e)) & WORD_MASK)
            g_words.append((beat >> (128 + 32 * e)) & WORD_MASK)
    return f_words, g_words


# Rounds

def round_sums(f, g, stats):
    zero_sum = [0, 0, 0, 0]
    lead_sum = [0, 0, 0, 0]
    for j in range(len(f) // 2):
        low_terms = product_terms(f[2 * j], g[2 * j])
        f_step = difference(f[2 * j + 1], f[2 * j])
        g_step = difference(g[2 * j + 1], g[2 * j])
        lead_terms = product_terms(f_step, g_step)
        for c in range(4):
            zero_sum[c] += low_terms[c]
            lead_sum[c] += lead_terms[c]
    stats["largest_sum"] = max(stats["largest_sum"], *zero_sum, *lead_sum)
    zero = tuple(reduce(total) for total in zero_sum)
    lead = tuple(reduce(total) for total in lead_sum)
    return zero, lead


def fold_table(table, challenge):
    return [fold(table[2 * j], table[2 * j + 1], challenge) for j in range(len(table) // 2)]


class SliceResult:
    def __init__(self, beats, stream_noncanonical, challenge_noncanonical, largest_sum):
        self.beats = beats
        self.stream_noncanonical = stream_noncanonical
        self.challenge_noncanonical = challenge_noncanonical
        self.noncanonical = stream_noncanonical + challenge_noncanonical
        self.largest_sum = largest_sum


def run_slice(stream, challenges):
    """Run one slice from its 256 stream beats and 10 challenge words."""
    assert len(challenges) == ROUNDS
    f_words, g_words = unpack_stream(stream)

    stream_noncanonical = 0
    f = []
    g = []
    for f_word, g_word in zip(f_words, g_words):
        f_value, f_flag = canonical(f_word)
        g_value, g_flag = canonical(g_word)
        stream_noncanonical += f_flag + g_flag
        f.append(base_element(f_value))
        g.append(base_element(g_value))

    challenge_noncanonical = 0
    folding = []
    for word in challenges:
        coefficients = []
        for raw in unpack_element(word):
            value, flag = canonical(raw)
            challenge_noncanonical += flag
            coefficients.append(value)
        folding.append(tuple(coefficients))

    stats = {"largest_sum": 0}
    beats = []
    for k in range(ROUNDS):
        zero, lead = round_sums(f, g, stats)
        beats += [zero, lead]
        f = fold_table(f, folding[k])
        g = fold_table(g, folding[k])

    assert len(f) == len(g) == 1
    beats += [f[0], g[0]]
    assert len(beats) == RESULT_BEATS
    assert all(0 <= c < P for beat in beats for c in beat)
    return SliceResult(beats, stream_noncanonical, challenge_noncanonical, stats["largest_sum"])


# Cycle prediction

def round_pairs(k):
    return TABLE_SIZE >> k


def pass_cycles():
    passes = [("round 1", round_pairs(1), STREAM_BEATS + D1)]
    passes.append(("round 2", round_pairs(2), 12 * round_pairs(2) + D2))
    for k in range(3, ROUNDS):
        passes.append((f"round {k}", round_pairs(k), 24 * round_pairs(k) + D))
    passes.append((f"round {ROUNDS}", round_pairs(ROUNDS), 24 * round_pairs(ROUNDS) + D10))
    passes.append(("final fold", 1, 8 + DF))
    passes.append(("hand-offs", ROUNDS, ROUNDS * HANDOFF))
    return passes


def slice_cycles():
    return sum(cycles for _, _, cycles in pass_cycles())


def print_cycles():
    print(f"{'pass':<12}{'pairs':>7}{'cycles':>8}")
    for name, pairs, cycles in pass_cycles():
        print(f"{name:<12}{pairs:>7}{cycles:>8}")
    print(f"{'slice':<12}{'':>7}{slice_cycles():>8}")
    print(f"fill and drain D1 = {D1}, D2 = {D2}, D = {D}, D10 = {D10}, DF = {DF}, hand-off {HANDOFF}")


# Plain-domain reference for the self-test

def plain_multiply(a, b):
    # We type x^4 = 11 in here instead of calling product_terms, so a slip there shows up
    full = [0] * 7
    for i in range(4):
        for j in range(4):
            full[i + j] += a[i] * b[j]
    return tuple((full[c] + 11 * (full[c + 4] if c < 3 else 0)) % P for c in range(4))


def plain_add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def plain_scale(a, value):
    return tuple(x * value % P for x in a)


def plain_slice(f, g, challenges):
    """Textbook sumcheck on plain values, also returning the middle coefficients."""
    values = []
    middles = []
    for r in challenges:
        zero = lead = middle = ZERO
        for j in range(len(f) // 2):
            f_step = difference(f[2 * j + 1], f[2 * j])
            g_step = difference(g[2 * j + 1], g[2 * j])
            zero = plain_add(zero, plain_multiply(f[2 * j], g[2 * j]))
            lead = plain_add(lead, plain_multiply(f_step, g_step))
            middle = plain_add(middle, plain_multiply(f[2 * j], g_step))
            middle = plain_add(middle, plain_multiply(f_step, g[2 * j]))
        values += [zero, lead]
        middles.append(middle)
        f = [plain_add(f[2 * j], plain_multiply(r, difference(f[2 * j + 1], f[2 * j]))) for j in range(len(f) // 2)]
        g = [plain_add(g[2 * j], plain_multiply(r, difference(g[2 * j + 1], g[2 * j]))) for j in range(len(g) // 2)]
    values += [f[0], g[0]]
    return values, middles


def evaluate(zero, middle, lead, point):
    square = plain_multiply(point, point)
    return plain_add(plain_add(zero, plain_multiply(middle, point)), plain_multiply(lead, square))


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}")


def random_element(rng):
    return tuple(rng.randrange(P) for _ in range(4))


def selftest():
    rng = random.Random(20)
    checks = Checks()

    # Constants
    checks.check("-p^-1 constant", (P * NEG_P_INV + 1) & WORD_MASK == 0)
    checks.check("2^-32 mod p", R_INV == 943718400)

    # Reducer directed cases
    for total in (0, 1, P, (1 << 64) - 1, (1 << 78) - 1):
        checks.check(f"reduce {total:#x}", reduce(total) == total * R_INV % P)
    checks.check("reduce 1", reduce(1) == 943718400)

    # Reducer random cases
    for _ in range(2000):
        total = rng.getrandbits(rng.randrange(1, ACCUMULATOR_BITS + 1))
        checks.check(f"reduce {total:#x}", reduce(total) == total * R_INV % P)

    # Word entry
    checks.check("entry p", canonical(P) == (0, True))
    checks.check("entry 2p-1", canonical(2 * P - 1) == (P - 1, True))
    checks.check("entry 2p", canonical(2 * P) == (0, True))
    checks.check("entry 2^32-1", canonical(WORD_MASK) == (WORD_MASK - 2 * P, True))
    checks.check("entry p-1", canonical(P - 1) == (P - 1, False))

    # Accumulator width
    worst_round = (TABLE_SIZE >> 2) * (1 + 3 * NONRESIDUE) * WORD_MASK * WORD_MASK
    worst_fold = (WORD_MASK << 32) + (1 + 3 * NONRESIDUE) * WORD_MASK * WORD_MASK
    checks.check("round 2 worst sum fits", worst_round < 1 << ACCUMULATOR_BITS)
    checks.check("fold worst sum fits", worst_fold < 1 << ACCUMULATOR_BITS)

    # Extension identities
    x = (0, MONT_ONE, 0, 0)
    x_cubed = (0, 0, 0, MONT_ONE)
    checks.check("x^4 = 11", multiply(x, x_cubed) == base_element(to_montgomery(11)))
    for _ in range(50):
        a = random_element(rng)
        b = random_element(rng)
        c = random_element(rng)
        checks.check("one", multiply(a, base_element(MONT_ONE)) == a)
        checks.check("commutative", multiply(a, b) == multiply(b, a))
        checks.check("associative", multiply(multiply(a, b), c) == multiply(a, multiply(b, c)))
        plain = plain_multiply(tuple(map(from_montgomery, a)), tuple(map(from_montgomery, b)))
        checks.check("product in plain domain", tuple(map(from_montgomery, multiply(a, b))) == plain)

    # Fold identities
    one = base_element(MONT_ONE)
    for _ in range(50):
        low = random_element(rng)
        high = random_element(rng)
        r = random_element(rng)
        checks.check("fold r = 0", fold(low, high, ZERO) == low)
        checks.check("fold r = 1", fold(low, high, one) == high)
        separate = tuple((a + b) % P for a, b in zip(low, multiply(r, difference(high, low))))
        checks.check("fold preload", fold(low, high, r) == separate)
        low_base = base_element(rng.randrange(P))
        high_base = base_element(rng.randrange(P))
        checks.check("base fold r = 0", fold(low_base, high_base, ZERO) == low_base)
        checks.check("base fold r = 1", fold(low_base, high_base, one) == high_base)

    # Stream layout
    f_words = [rng.getrandbits(32) for _ in range(TABLE_SIZE)]
    g_words = [rng.getrandbits(32) for _ in range(TABLE_SIZE)]
    stream = pack_stream(f_words, g_words)
    checks.check("stream round trip", unpack_stream(stream) == (f_words, g_words))
    checks.check("beat 0 element 1", (stream[0] >> 32) & WORD_MASK == f_words[1])
    checks.check("beat 5 g element 3", stream[5] >> 224 == g_words[23])

    # Whole slice against the plain domain
    challenge_words = [rng.getrandbits(128) for _ in range(ROUNDS)]
    result = run_slice(stream, challenge_words)
    expected_stream = sum(w >= P for w in f_words + g_words)
    expected_challenge = sum(c >= P for w in challenge_words for c in unpack_element(w))
    checks.check("stream count", result.stream_noncanonical == expected_stream)
    checks.check("challenge count", result.challenge_noncanonical == expected_challenge)

    f_plain = [base_element(from_montgomery(w % P)) for w in f_words]
    g_plain = [base_element(from_montgomery(w % P)) for w in g_words]
    r_plain = [tuple(from_montgomery(c % P) for c in unpack_element(w)) for w in challenge_words]
    values, middles = plain_slice(f_plain, g_plain, r_plain)
    model_values = [tuple(map(from_montgomery, beat)) for beat in result.beats]
    checks.check("slice matches plain domain", model_values == values)

    for k in range(ROUNDS):
        zero, lead = values[2 * k], values[2 * k + 1]
        at_challenge = evaluate(zero, middles[k], lead, r_plain[k])
        if k + 1 < ROUNDS:
            next_zero, next_lead = values[2 * k + 2], values[2 * k + 3]
            next_one = plain_add(plain_add(next_zero, middles[k + 1]), next_lead)
            claim = plain_add(next_zero, next_one)
        else:
            claim = plain_multiply(values[-2], values[-1])
        checks.check(f"sumcheck claim round {k + 1}", at_challenge == claim)

    for k in range(1, 4):
        checks.check(f"round 1 coefficient {k} zero", result.beats[0][k] == 0 and result.beats[1][k] == 0)

    # Cycle schedule
    checks.check("slice cycles", slice_cycles() == 256 + 3072 + 6120 + 8 + D1 + D2 + 7 * D + D10 + DF + ROUNDS * HANDOFF)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the reducer cases and algebraic checks")
    parser.add_argument("--cycles", action="store_true", help="print the predicted cycles per pass")
    args = parser.parse_args()
    if not (args.selftest or args.cycles):
        parser.print_help()
        return 2
    ok = True
    if args.cycles:
        print_cycles()
    if args.selftest:
        ok = selftest()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
