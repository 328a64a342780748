import numpy as np

from model import param
from model.fixed import bitlen, rnd_shift, sat

STATUS_VALID = 0
STATUS_MERGED = 1
STATUS_UNRESOLVED = 2
STATUS_ORDER_ZERO = 3
STATUS_MALFORMED = 4

MAX_ORDER = 4
ROWS = 15
QUOTIENT_MAX = (1 << 24) - 1

# 1/sqrt(2) in Q1.15, for the middle rows of K1 and K2
HALF_ROOT_TWO = 23170

# the pencil matrix is normalized to 13 bits, leaving headroom for the shift and for
# entries that grow under rotation
PSI_BITS = 13

# deflation test: |h| <= DEFLATION_FLOOR, or |h| * 2^DEFLATION_SHIFT <= |a| + |b|
DEFLATION_SHIFT = 11
DEFLATION_FLOOR = 1

# shifted QR iterations for each order
ITERATIONS = {0: 0, 1: 0, 2: 0, 3: 8, 4: 10}

# Hessenberg reduction, as (p, q, column) rotations
HESSENBERG = {3: [(1, 2, 0)], 4: [(2, 3, 0), (1, 2, 0), (2, 3, 1)]}

# (2/pi) atan(t) on [0, 1], t in Q0.16, coefficients of t^1..t^7 in Q2.22, Horner form
# (A ROM-Less Direct Digital Frequency Synthesizer Based on Bezier Curve Approximation, section III)
ATAN_COEFFICIENTS = [2670127, 328, -884106, -69596, 822588, -577485, 135296]
ATAN_FRACTION = 22

# schedule in clk_core cycles: a register read by an operation selected seven cycles after the one that
# wrote it sees the new value; a parameter response comes 34 cycles after its operands are selected
DRAIN = 7
ORDER_CYCLES = 52
EIGEN_CYCLES = 45
ATAN_CYCLES = 97


def _rotate(c, s, a, b):
    return sat(rnd_shift(c * a + s * b, 16), 16), sat(rnd_shift(c * b - s * a, 16), 16)


def _givens(x, y):
    # operands go in with eight guard bits so that the root keeps its precision
    c, s, r = param.givens(x << 8, y << 8)
    return c, s, sat(rnd_shift(r, 8), 16)


def _report(tag, index, order, sweeps, status, u, mantissa, exponent):
    data = tag & 0xFFFF
    data |= (index & 3) << 16
    data |= (order & 7) << 18
    data |= (sweeps & 7) << 21
    data |= (status & 7) << 24
    data |= (u & 0xFFFF) << 27
    data |= (mantissa & 0xFFFF) << 43
    data |= (exponent & 31) << 59
    return data


def malformed_report(tag):
    return [(_report(tag, 0, 0, 0, STATUS_MALFORMED, 0, 0, 0), True)]


MALFORMED_CYCLES = 4


def rank(alpha):
    kept = []
    for column, value in enumerate(alpha):
        position = sum(1 for kept_value, _ in kept if kept_value >= value)
        kept.insert(position, (value, column))
        kept = kept[:MAX_ORDER]
    return kept


def model_order(alpha, tau):
    largest = max(alpha)
    threshold = tau * tau * largest
    count = sum(1 for value in alpha if (value << 16) > threshold)
    return min(MAX_ORDER, count)


def form_pencil(columns):
    # B1 = K1 E and B2 = K2 E side by side, K1 + j K2 = Q15^H J2 Q16 with the loader's Q16
    order = len(columns)
    matrix = [[0] * (2 * order) for _ in range(ROWS)]
    for j, e in enumerate(columns):
        for r in list(range(7)) + list(range(8, 15)):
            matrix[r][j] = sat(rnd_shift(e[r] + e[r + 1], 1), 16)
        for i in range(7):
            matrix[i + 8][order + j] = sat(rnd_shift(e[i] - e[i + 1], 1), 16)
        for i in range(8, 15):
            matrix[i - 8][order + j] = sat(rnd_shift(e[i + 1] - e[i], 1), 16)
        matrix[7][j] = sat(rnd_shift(HALF_ROOT_TWO * e[7], 15), 16)
        matrix[7][order + j] = sat(rnd_shift(-HALF_ROOT_TWO * e[15], 15), 16)
    return matrix


# null vectors of the left matrix of each orientation, where it loses rank (u = +-1, 0, -1/2, 1/2,
# -0.705, 0.705, -0.295 and 0.295). The last four are steering vectors at those directions, rounded
# to multiples of 1/2 and scaled by 2.
NULL_VECTORS = [
    [0] * 8 + [-1, 1] * 4,
    [1] * 8 + [0] * 8,
    [1, -1, -1, 1] * 2 + [-1, -1, 1, 1] * 2,
    [-1, 1, 1, -1] * 2 + [-1, -1, 1, 1] * 2,
]
OUTER_LOW = [1, 1, -2, 2, 0, -1, 2, -1]
INNER_LOW = [2, 2, 1, -1, -2, -1, 0, 2]
OUTER_HIGH = [-2, 2, -1, -1, 2, -1, 0, 2]
INNER_HIGH = [1, -1, -2, -2, 0, 1, 2, 1]
NULL_VECTORS += [
    [-x for x in OUTER_LOW] + OUTER_HIGH,
    OUTER_LOW + OUTER_HIGH,
    INNER_LOW + INNER_HIGH,
    [-x for x in INNER_LOW] + INNER_HIGH,
]

# (exchange, own, other, shift): the left matrix is (own L + other R) >> shift, with L and R the
# halves after the exchange, and no write where own is 0
ORIENTATION_FORMS = [
    (0, 0, 0, 0),
    (1, 0, 0, 0),
    (0, 1, 1, 1),
    (0, 1, -1, 1),
    (0, 2, 1, 2),
    (0, 2, -1, 2),
    (1, 2, 1, 2),
    (1, 2, -1, 2),
]
ORIENTATIONS = len(ORIENTATION_FORMS)

# weight scale of each orientation, for the length of its null vector and the range of its eigenvalues
WEIGHT_SCALE = [1, 1, 2, 2, 1, 1, 1, 1]


def orientation(columns):
    # the orientation whose null vector has the least weight in the signal subspace (the largest
    # magnitude of a column's projection), so that no target lies near the direction at which its
    # left matrix loses rank
    weights = []
    for index, vector in enumerate(NULL_VECTORS):
        weight = 0
        for e in columns:
            projection = sum(n * value for n, value in zip(vector, e))
            weight = max(weight, abs(projection))
        weights.append(weight * WEIGHT_SCALE[index])
    return min(range(ORIENTATIONS), key=lambda index: weights[index])


def orient(matrix, order, index):
    exchange, own, other, shift = ORIENTATION_FORMS[index]
    if exchange:
        matrix = [row[order:] + row[:order] for row in matrix]
    if own:
        for row in matrix:
            for j in range(order):
                row[j] = sat(rnd_shift(own * row[j] + other * row[order + j], shift), 16)
    return matrix


def tree_pairs(column):
    # level l pairs rows (p, p + 2^l), p = column + 2^(l+1) i; row `column` survives every level
    levels = []
    for level in range(4):
        step = 1 << level
        pairs = []
        p = column
        while p + step <= ROWS - 1:
            pairs.append((p, p + step))
            p += 2 * step
        levels.append(pairs)
    return levels


def least_squares(matrix, order):
    for k in range(order):
        for pairs in tree_pairs(k):
            for p, q in pairs:
                c, s, pivot = _givens(matrix[p][k], matrix[q][k])
                matrix[p][k] = pivot
                matrix[q][k] = 0
                for j in range(k + 1, 2 * order):
                    matrix[p][j], matrix[q][j] = _rotate(c, s, matrix[p][j], matrix[q][j])
    return matrix


def back_substitute(matrix, order):
    # psi in Q8.16, 24-bit magnitude, from R psi = C with R and C in Q2.14
    psi = [[0] * order for _ in range(order)]
    for i in reversed(range(order)):
        for j in range(order):
            acc = matrix[i][order + j] << 16
            for k in range(i + 1, order):
                acc -= matrix[i][k] * psi[k][j]
            numerator = min(QUOTIENT_MAX, abs(rnd_shift(acc, 16)))
            quotient = param.div(numerator, matrix[i][i])
            psi[i][j] = -quotient if acc < 0 else quotient
    return psi


def normalize(psi):
    bits = 0
    for row in psi:
        for value in row:
            bits |= abs(value)
    shift = max(0, bitlen(bits) - PSI_BITS)
    matrix = [[sat(rnd_shift(value, shift), 16) for value in row] for row in psi]
    return matrix, shift


def _similarity(matrix, p, q, column):
    order = len(matrix)
    c, s, pivot = _givens(matrix[p][column], matrix[q][column])
    matrix[p][column] = pivot
    matrix[q][column] = 0
    for j in range(column + 1, order):
        matrix[p][j], matrix[q][j] = _rotate(c, s, matrix[p][j], matrix[q][j])
    for r in range(order):
        matrix[r][p], matrix[r][q] = _rotate(c, s, matrix[r][p], matrix[r][q])


def hessenberg(matrix):
    for p, q, column in HESSENBERG.get(len(matrix), []):
        _similarity(matrix, p, q, column)
    return matrix


def negligible(matrix):
    flags = [True]
    for k in range(1, len(matrix)):
        h = abs(matrix[k][k - 1])
        diagonal = abs(matrix[k][k]) + abs(matrix[k - 1][k - 1])
        flags.append(h <= DEFLATION_FLOOR or (h << DEFLATION_SHIFT) <= diagonal)
    return flags


def window(flags):
    # active block [low, high] at the bottom, past every split 1 by 1 and 2 by 2 block
    high = len(flags) - 1
    while high > 0:
        if flags[high]:
            high -= 1
        elif high == 1 or flags[high - 1]:
            high -= 2
        else:
            break
    if high <= 0:
        return None
    low = high - 2
    while low > 0 and not flags[low]:
        low -= 1
    return low, high


def qr_iterations(matrix, count):
    order = len(matrix)
    previous = None
    trace = []
    for iteration in range(count):
        active = window(negligible(matrix))
        if active is None:
            previous = None
            trace.append(None)
            continue
        low, high = active
        # shift from the bottom diagonal of the active block, or a + 3/4 |h| when the last
        # subdiagonal has not fallen since the previous iteration (a plain shift can leave it fixed)
        sub = abs(matrix[high][high - 1])
        exceptional = previous is not None and previous[0] == high and sub >= previous[1]
        previous = (high, sub)
        if exceptional:
            shift = sat(matrix[high][high] + sub - (sub >> 2), 16)
        else:
            shift = matrix[high][high]
        trace.append((low, high, exceptional, shift))

        for i in range(low, high + 1):
            matrix[i][i] = sat(matrix[i][i] - shift, 16)

        # every rotation is requested so that the cycle count does not depend on the window
        rotations = []
        for k in range(order - 1):
            c, s, pivot = _givens(matrix[k][k], matrix[k + 1][k])
            inside = low <= k < high
            rotations.append((inside, c, s))
            if not inside:
                continue
            matrix[k][k] = pivot
            matrix[k + 1][k] = 0
            for j in range(k + 1, order):
                matrix[k][j], matrix[k + 1][j] = _rotate(c, s, matrix[k][j], matrix[k + 1][j])

        for k, (inside, c, s) in enumerate(rotations):
            if not inside:
                continue
            for r in range(k + 2):
                matrix[r][k], matrix[r][k + 1] = _rotate(c, s, matrix[r][k], matrix[r][k + 1])

        for i in range(low, high + 1):
            matrix[i][i] = sat(matrix[i][i] + shift, 16)
    return trace


def eigenvalues(matrix):
    # eigenvalue = v * 2^-p, with p = 25 - shift of the normalized matrix
    order = len(matrix)
    flags = negligible(matrix)
    starts = [k for k in range(order) if flags[k]] + [order]
    result = []
    for start, end in zip(starts, starts[1:]):
        size = end - start
        if size == 1:
            result.append((matrix[start][start] << 9, STATUS_VALID))
        elif size == 2:
            a = matrix[start][start]
            b = matrix[start][start + 1]
            c = matrix[start + 1][start]
            e = matrix[start + 1][start + 1]
            trace = (a + e) << 8
            difference = a - e
            discriminant = difference * difference + 4 * b * c
            if discriminant < 0:
                result.append((trace, STATUS_MERGED))
                result.append((trace, STATUS_MERGED))
            else:
                root = param.sqrt(discriminant << 16)
                result.append((trace + root, STATUS_VALID))
                result.append((trace - root, STATUS_VALID))
        else:
            result.extend([(0, STATUS_UNRESOLVED)] * size)
    return result


def atan_unit(t):
    acc = ATAN_COEFFICIENTS[6]
    for coefficient in reversed(ATAN_COEFFICIENTS[:6]):
        acc = rnd_shift(t * acc + (coefficient << 16), 16)
    return rnd_shift(t * acc, 16)


def direction(value, point, index=0):
    # lambda = tan(pi u / 2) from the pencil's eigenvalue phi = value * 2^-point, as numerator and
    # denominator for each orientation. The octant reduction gives the unit arctangent min/max of
    # their magnitudes.
    one = 1 << point
    numerator, denominator = [
        (value, one),
        (one, value),
        (value, 2 * one - value),
        (value, 2 * one + value),
        (2 * value, 4 * one - value),
        (2 * value, 4 * one + value),
        (4 * one - value, 2 * value),
        (4 * one + value, 2 * value),
    ][index]
    negative = (numerator < 0) != (denominator < 0)
    numerator = abs(numerator)
    denominator = abs(denominator)
    swapped = numerator > denominator
    if swapped:
        numerator, denominator = denominator, numerator
    shift = bitlen(denominator) - 24
    if shift >= 0:
        numerator >>= shift
        denominator >>= shift
    else:
        numerator <<= -shift
        denominator <<= -shift
    t = param.div(numerator, denominator)
    angle = atan_unit(t)
    if swapped:
        angle = (1 << ATAN_FRACTION) - angle
    if negative:
        angle = -angle
    return sat(rnd_shift(angle, ATAN_FRACTION - 15), 16)


def solve_from_psi(psi, index=0):
    order = len(psi)
    matrix, shift = normalize(psi)
    hessenberg(matrix)
    trace = qr_iterations(matrix, ITERATIONS[order])
    point = 25 - shift
    targets = []
    for value, status in eigenvalues(matrix):
        u = direction(value, point, index) if status != STATUS_UNRESOLVED else 0
        targets.append((u, status, value, point))
    return dict(targets=targets, matrix=matrix, shift=shift, trace=trace, orientation=index)


def pencil_cycles(order, malformed=False):
    # pn_start is cycle 0; the count runs to the pn_done pulse with rp_ready high
    if malformed:
        return MALFORMED_CYCLES
    if order == 0:
        return ORDER_CYCLES + 1 + 2
    cycles = ORDER_CYCLES
    cycles += 36 * order + 2 + DRAIN
    cycles += 15 * order + DRAIN - 1
    for k in range(order):
        frame = 2 * (2 * order - k)
        for pairs in tree_pairs(k):
            cycles += len(pairs) * frame + 40
    for i in range(order):
        cycles += order * ((order - i + 1) // 2) + 40
    cycles += order * order + DRAIN
    for _, _, column in HESSENBERG.get(order, []):
        cycles += 49 + 2 * (order - 1 - column) + 2 * order
    if order >= 3:
        right = sum(2 * (k + 4) + 1 for k in range(order - 1))
        cycles += ITERATIONS[order] * (4 + 7 + 44 * (order - 1) + right + order + 7)
    cycles += EIGEN_CYCLES + ATAN_CYCLES
    return cycles + order + 2


def pencil(alpha, V, tau, e, sweeps, tag):
    alpha = [int(value) for value in alpha]
    V = np.asarray(V)
    order = model_order(alpha, tau) if max(alpha) > 0 else 0
    if order == 0:
        data = _report(tag, 0, 0, sweeps, STATUS_ORDER_ZERO, 0, 0, e)
        return dict(reports=[(data, True)], cycles=pencil_cycles(0), order=0, eigen=[])

    kept = rank(alpha)[:order]
    columns = [[int(V[row][column]) for row in range(16)] for _, column in kept]
    index = orientation(columns)
    matrix = least_squares(orient(form_pencil(columns), order, index), order)
    psi = back_substitute(matrix, order)
    solved = solve_from_psi(psi, index)

    targets = solved["targets"]
    ordered = sorted(range(order), key=lambda i: targets[i][0])
    reports = []
    for index, i in enumerate(ordered):
        u, status = targets[i][0], targets[i][1]
        mantissa = min(65535, param.sqrt(kept[index][0]) >> 2)
        data = _report(tag, index, order, sweeps, status, u, mantissa, e)
        reports.append((data, index == order - 1))
    return dict(reports=reports, cycles=pencil_cycles(order), order=order, eigen=targets,
                columns=[column for _, column in kept], psi=psi, solved=solved)
