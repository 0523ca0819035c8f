from dataclasses import dataclass, field

import numpy as np

from .config import bits_f32

F32_MAX = float(np.finfo(np.float32).max)
F32_TINY = float(np.finfo(np.float32).tiny)


def int_to_f32(value):
    value = int(value)
    if value == 0:
        return np.float32(0.0)
    sign = -1.0 if value < 0 else 1.0
    magnitude = abs(value)
    excess = magnitude.bit_length() - 24
    if excess > 0:
        low = magnitude & ((1 << excess) - 1)
        magnitude >>= excess
        half = 1 << (excess - 1)
        if low > half or (low == half and magnitude & 1):
            magnitude += 1
        return np.float32(sign * float(magnitude) * 2.0 ** excess)
    return np.float32(sign * float(magnitude))


class Single:

    def __init__(self):
        self.saturated = False

    def clean(self, value):
        value = np.float32(value)
        if np.isnan(value):
            self.saturated = True
            return np.float32(F32_MAX)
        if np.isinf(value):
            self.saturated = True
            return np.float32(np.copysign(F32_MAX, value))
        # every zero result is +0
        if abs(value) < F32_TINY:
            return np.float32(0.0)
        return value

    def const(self, value):
        return self.clean(np.float32(value))

    def from_int(self, value):
        return self.clean(int_to_f32(value))

    def add(self, a, b):
        with np.errstate(all="ignore"):
            return self.clean(np.float32(a) + np.float32(b))

    def sub(self, a, b):
        with np.errstate(all="ignore"):
            return self.clean(np.float32(a) - np.float32(b))

    def mul(self, a, b):
        with np.errstate(all="ignore"):
            return self.clean(np.float32(a) * np.float32(b))

    def div(self, a, b):
        if b == 0:
            self.saturated = True
            sign = -1.0 if (np.signbit(a) != np.signbit(b)) and a != 0 else 1.0
            return np.float32(sign * F32_MAX)
        with np.errstate(all="ignore"):
            return self.clean(np.float32(a) / np.float32(b))


class Double:
    def __init__(self):
        self.saturated = False

    def const(self, value):
        return float(value)

    def from_int(self, value):
        return float(value)

    def add(self, a, b):
        return a + b

    def sub(self, a, b):
        return a - b

    def mul(self, a, b):
        return a * b

    def div(self, a, b):
        if b == 0:
            self.saturated = True
            return F32_MAX if a >= 0 else -F32_MAX
        return a / b


@dataclass
class FitResult:
    blink: bool = False
    fit_ok: bool = False
    failure: str = ""
    no_glint: bool = True
    saturated: bool = False
    words: dict = field(default_factory=dict)
    margins: dict = field(default_factory=dict)


def normal_equations(s):
    matrix = [
        [s[4, 0] - 2 * s[2, 2] + s[0, 4], s[3, 1] - s[1, 3], s[3, 0] - s[1, 2], s[2, 1] - s[0, 3], s[2, 0] - s[0, 2]],
        [0, s[2, 2], s[2, 1], s[1, 2], s[1, 1]],
        [0, 0, s[2, 0], s[1, 1], s[1, 0]],
        [0, 0, 0, s[0, 2], s[0, 1]],
        [0, 0, 0, 0, s[0, 0]],
    ]
    for i in range(5):
        for j in range(i):
            matrix[i][j] = matrix[j][i]
    target = [s[0, 4] - s[2, 2], -s[1, 3], -s[1, 2], -s[0, 3], -s[0, 2]]
    return matrix, target


def solve_ellipse(sums, context, ops, result):
    matrix, target = normal_equations(sums.pupil)
    a = [[ops.from_int(v) for v in row] for row in matrix]
    q = [ops.from_int(v) for v in target]
    diagonal = [a[k][k] for k in range(5)]
    floor = ops.const(bits_f32(context.pivot_floor))

    # elimination without pivoting on the upper triangle, in the solver's order
    limits = [ops.mul(floor, diagonal[k]) for k in range(5)]
    for k in range(5):
        result.margins[f"pivot{k}"] = (float(a[k][k]), float(limits[k]))
        if not a[k][k] > limits[k]:
            result.failure = f"pivot {k}"
            return None
        for i in range(k + 1, 5):
            factor = ops.div(a[k][i], a[k][k])
            for j in range(i, 5):
                a[i][j] = ops.sub(a[i][j], ops.mul(factor, a[k][j]))
            q[i] = ops.sub(q[i], ops.mul(factor, q[k]))

    # back substitution
    p = [None] * 5
    for i in range(4, -1, -1):
        total = q[i]
        for j in range(i + 1, 5):
            total = ops.sub(total, ops.mul(a[i][j], p[j]))
        p[i] = ops.div(total, a[i][i])
    coef_a, coef_b, coef_d, coef_e, _ = p
    coef_c = ops.sub(ops.const(1.0), coef_a)

    # centre
    den = ops.sub(ops.mul(ops.mul(ops.const(4.0), coef_a), coef_c), ops.mul(coef_b, coef_b))
    result.margins["den"] = float(den)
    if not den > 0:
        result.failure = "den"
        return None
    uc = ops.div(ops.sub(ops.mul(coef_b, coef_e), ops.mul(ops.mul(ops.const(2.0), coef_c), coef_d)), den)
    vc = ops.div(ops.sub(ops.mul(coef_b, coef_d), ops.mul(ops.mul(ops.const(2.0), coef_a), coef_e)), den)
    xc = ops.add(ops.from_int(sums.reference_x), uc)
    yc = ops.add(ops.from_int(sums.reference_y), vc)
    result.margins["centre"] = (float(xc), float(yc))
    if not (0 <= xc <= context.width - 1 and 0 <= yc <= context.height - 1):
        result.failure = "outside"
        return None
    return xc, yc


def evaluate(sums, context, ops):
    result = FitResult()
    zero = ops.const(0.0)
    words = {k: zero for k in range(1, 10)}

    # iris centre and moments
    if sums.iris_count:
        n = ops.from_int(sums.iris_count)
        cx = ops.div(ops.from_int(sums.iris_sum_x), n)
        cy = ops.div(ops.from_int(sums.iris_sum_y), n)
        words[5], words[6] = cx, cy
        words[7] = ops.sub(ops.div(ops.from_int(sums.iris_sum_xx), n), ops.mul(cx, cx))
        words[8] = ops.sub(ops.div(ops.from_int(sums.iris_sum_xy), n), ops.mul(cx, cy))
        words[9] = ops.sub(ops.div(ops.from_int(sums.iris_sum_yy), n), ops.mul(cy, cy))

    # glint point
    glint = None
    result.no_glint = not sums.glints
    if sums.glints:
        gx, gy = zero, zero
        for slot in sums.glints:
            count = ops.from_int(slot.count)
            gx = ops.add(gx, ops.div(ops.from_int(slot.sum_x), count))
            gy = ops.add(gy, ops.div(ops.from_int(slot.sum_y), count))
        used = ops.from_int(len(sums.glints))
        glint = ops.div(gx, used), ops.div(gy, used)

    # pupil ellipse
    centre = None
    if sums.pupil_count < context.blink_threshold:
        result.blink = True
        result.failure = "blink"
    elif sums.boundary_count < context.min_points or sums.boundary_rows < context.min_rows:
        result.failure = "points"
    else:
        centre = solve_ellipse(sums, context, ops, result)
    if centre is not None:
        result.fit_ok = True
        words[3], words[4] = centre

    # gaze
    if centre is not None and glint is not None:
        dx = ops.sub(glint[0], centre[0])
        dy = ops.sub(glint[1], centre[1])
        terms = (ops.const(1.0), dx, dy, ops.mul(dx, dx), ops.mul(dx, dy), ops.mul(dy, dy))
        coefficients = [ops.const(bits_f32(bits)) for bits in context.coefficients]
        for axis in range(2):
            total = coefficients[6 * axis]
            for k in range(1, 6):
                total = ops.add(total, ops.mul(coefficients[6 * axis + k], terms[k]))
            words[1 + axis] = total

    result.words = words
    result.saturated = ops.saturated
    return result


def fit_both(sums, context):
    return evaluate(sums, context, Single()), evaluate(sums, context, Double())


def f32_word(value):
    value = float(value)
    if value > F32_MAX:
        value = F32_MAX
    if value < -F32_MAX:
        value = -F32_MAX
    single = np.float32(value)
    if single != 0 and abs(single) < F32_TINY:
        single = np.float32(0.0)
    return int(single.view(np.uint32))
