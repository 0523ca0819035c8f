#!/usr/bin/env python3
"""Vectors for the fit unit benches.

Writes fp_vectors.hex (single operations against IEEE single precision with
the solver's saturation and flush rules) and fit_vectors.hex (whole frames:
exact integer sums, the expected words in the solver's own order of FP32
operations, and a double-precision evaluation of the same formulas).
"""

import argparse
import math
import pathlib
import random
import struct

import numpy as np

MAX_FINITE = 0x7F7FFFFF
RECORD = 96


# fp32 helpers

def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", np.float32(value)))[0]


def float_of(bits):
    return np.float32(struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0])


def double_bits(value):
    return struct.unpack("<Q", struct.pack("<d", float(value)))[0]


class Unit:
    """FP32 operations as the solver performs them."""

    def __init__(self):
        self.saturated = False

    def operand(self, bits):
        exponent = (bits >> 23) & 0xFF
        if exponent == 0xFF:
            self.saturated = True
            return float_of((bits & 0x80000000) | MAX_FINITE)
        if exponent == 0:
            return np.float32(0.0)
        return float_of(bits)

    def finish(self, exact):
        # tiny results are flushed before rounding; double rounding through
        # float64 is exact for a single add, multiply or divide of FP32 values
        if exact == 0 or abs(exact) < 2.0 ** -126:
            return 0
        with np.errstate(all="ignore"):
            value = np.float32(exact)
        if math.isinf(value):
            self.saturated = True
            return (0x80000000 if value < 0 else 0) | MAX_FINITE
        return bits_of(value)

    def add(self, a, b):
        return self.finish(float(self.operand(a)) + float(self.operand(b)))

    def sub(self, a, b):
        return self.add(a, b ^ 0x80000000)

    def mul(self, a, b):
        return self.finish(float(self.operand(a)) * float(self.operand(b)))

    def div(self, a, b):
        x = self.operand(a)
        y = self.operand(b)
        if y == 0:
            self.saturated = True
            sign = (a ^ b) & 0x80000000
            return sign | MAX_FINITE
        return self.finish(float(x) / float(y))


def greater(a, b):
    def key(bits):
        if (bits >> 23) & 0xFF == 0:
            return 0
        magnitude = bits & 0x7FFFFFFF
        return -magnitude if bits & 0x80000000 else magnitude
    return key(a) > key(b)


def int_to_float(value):
    """Round a signed integer to FP32, nearest even."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length <= 24:
        mantissa = magnitude << (24 - length)
    else:
        shift = length - 24
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                length += 1
    exponent = 127 + length - 1
    return sign | (exponent << 23) | (mantissa & 0x7FFFFF)


# frame statistics

SUM_ORDER = [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2), (3, 0), (2, 1),
             (1, 2), (0, 3), (4, 0), (3, 1), (2, 2), (1, 3), (0, 4)]


def boundary_points(pupil, width, height):
    def inside(x, y):
        return (x, y) in pupil
    points = []
    for (x, y) in pupil:
        neighbours = ((x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1))
        if any(not inside(*n) for n in neighbours):
            points.append((x, y))
    points.sort(key=lambda p: (p[1], p[0]))
    return points


def ellipse_pixels(cx, cy, a, b, angle, width, height):
    c, s = math.cos(angle), math.sin(angle)
    reach = int(max(a, b)) + 2
    pixels = set()
    for y in range(max(0, int(cy) - reach), min(height, int(cy) + reach + 1)):
        for x in range(max(0, int(cx) - reach), min(width, int(cx) + reach + 1)):
            dx, dy = x - cx, y - cy
            p = (dx * c + dy * s) / a
            q = (-dx * s + dy * c) / b
            if p * p + q * q <= 1.0:
                pixels.add((x, y))
    return pixels


def disc_pixels(cx, cy, radius, width, height):
    return ellipse_pixels(cx, cy, radius, radius, 0.0, width, height)


def default_context():
    coefficients = [0.0] * 12
    coefficients[1] = 1.0
    coefficients[8] = 1.0
    return {
        "width": 512, "height": 400, "blink": 256, "min_points": 12,
        "min_rows": 3, "floor": 0x35800000,
        "coefficients": [bits_of(c) for c in coefficients],
        "frame": 0, "weights_invalid": 0, "settings_stale": 0,
    }


def make_frame(pupil, iris, glints, context, flags=0, overflow=0):
    """Statistics of one frame as the statistics unit hands them over."""
    width, height = context["width"], context["height"]
    points = boundary_points(pupil, width, height)
    frame = {"flags": flags, "pupil_count": len(pupil),
             "boundary_count": len(points),
             "boundary_rows": len({y for _, y in points}),
             "context": context, "glint_overflow": overflow}
    if points:
        xr, yr = points[0]
    else:
        xr, yr = 0, 0
    frame["reference"] = (xr, yr)
    frame["sums"] = [sum((x - xr) ** p * (y - yr) ** q for x, y in points)
                     for p, q in SUM_ORDER]
    frame["iris"] = [len(iris), sum(x for x, _ in iris), sum(y for _, y in iris),
                     sum(x * x for x, _ in iris), sum(x * y for x, y in iris),
                     sum(y * y for _, y in iris)]
    frame["glints"] = [(len(g), sum(x for x, _ in g), sum(y for _, y in g)) for g in glints]
    return frame


# the solver program in FP32

def normal_equations(sums):
    s = dict(zip(SUM_ORDER, sums))
    m = [
        s[4, 0] - 2 * s[2, 2] + s[0, 4], s[3, 1] - s[1, 3], s[3, 0] - s[1, 2],
        s[2, 1] - s[0, 3], s[2, 0] - s[0, 2],
        s[2, 2], s[2, 1], s[1, 2], s[1, 1],
        s[2, 0], s[1, 1], s[1, 0],
        s[0, 2], s[0, 1],
        s[0, 0],
    ]
    q = [s[0, 4] - s[2, 2], -s[1, 3], -s[1, 2], -s[0, 3], -s[0, 2]]
    upper = {}
    index = 0
    for i in range(5):
        for j in range(i, 5):
            upper[i, j] = m[index]
            index += 1
    return upper, q


def solver_words(frame, dropped=0):
    """Packet words 0 to 11 in the solver's own order of operations."""
    unit = Unit()
    ctx = frame["context"]
    flags = frame["flags"]
    cut = bool(flags & 3)
    pupil_count = 0 if cut else frame["pupil_count"]
    boundary_count = 0 if cut else frame["boundary_count"]
    boundary_rows = 0 if cut else frame["boundary_rows"]
    glints = [] if cut else frame["glints"]
    overflow = 0 if cut else frame["glint_overflow"]
    iris = frame["iris"]
    iris_present = not cut and iris[0] != 0
    blink = not cut and pupil_count < ctx["blink"]
    failed = (cut or blink or boundary_count < ctx["min_points"]
              or boundary_rows < ctx["min_rows"])
    glint_present = len(glints) > 0

    def cvt(values):
        return [int_to_float(v) for v in values]

    # iris
    words = [0] * 12
    if iris_present:
        n, sx, sy, sxx, sxy, syy = cvt(iris)
        ix = unit.div(sx, n)
        iy = unit.div(sy, n)
        ixx = unit.sub(unit.div(sxx, n), unit.mul(ix, ix))
        ixy = unit.sub(unit.div(sxy, n), unit.mul(ix, iy))
        iyy = unit.sub(unit.div(syy, n), unit.mul(iy, iy))
        words[5:10] = [ix, iy, ixx, ixy, iyy]

    # glints
    gx = gy = 0
    for count, sum_x, sum_y in glints:
        gx = unit.add(gx, unit.div(int_to_float(sum_x), int_to_float(count)))
        gy = unit.add(gy, unit.div(int_to_float(sum_y), int_to_float(count)))
    if glint_present:
        slots = int_to_float(len(glints))
        gx = unit.div(gx, slots)
        gy = unit.div(gy, slots)

    # ellipse
    pupil = None
    if not failed:
        upper, q = normal_equations(frame["sums"])
        a = {k: int_to_float(v) for k, v in upper.items()}
        r = cvt(q)
        floors = [unit.mul(ctx["floor"], a[k, k]) for k in range(5)]
        for k in range(5):
            if not greater(a[k, k], floors[k]):
                failed = True
                break
            for i in range(k + 1, 5):
                factor = unit.div(a[k, i], a[k, k])
                for j in range(i, 5):
                    a[i, j] = unit.sub(a[i, j], unit.mul(factor, a[k, j]))
                r[i] = unit.sub(r[i], unit.mul(factor, r[k]))
    if not failed:
        x = [0] * 5
        for i in range(4, -1, -1):
            value = r[i]
            for j in range(i + 1, 5):
                value = unit.sub(value, unit.mul(a[i, j], x[j]))
            x[i] = unit.div(value, a[i, i])
        pa, pb, pd, pe, _ = x
        one, two, four = bits_of(1.0), bits_of(2.0), bits_of(4.0)
        pc = unit.sub(one, pa)
        den = unit.sub(unit.mul(unit.mul(four, pa), pc), unit.mul(pb, pb))
        if not greater(den, 0):
            failed = True
    if not failed:
        uc = unit.sub(unit.mul(pb, pe), unit.mul(unit.mul(two, pc), pd))
        uc = unit.div(uc, den)
        vc = unit.sub(unit.mul(pb, pd), unit.mul(unit.mul(two, pa), pe))
        vc = unit.div(vc, den)
        xr, yr = frame["reference"]
        px = unit.add(int_to_float(xr), uc)
        py = unit.add(int_to_float(yr), vc)
        last_x = int_to_float(ctx["width"] - 1)
        last_y = int_to_float(ctx["height"] - 1)
        if (greater(0, px) or greater(px, last_x) or greater(0, py)
                or greater(py, last_y)):
            failed = True
        pupil = (px, py)
    if not failed:
        words[3:5] = list(pupil)
    if not failed and glint_present:
        c = ctx["coefficients"]
        dx = unit.sub(gx, pupil[0])
        dy = unit.sub(gy, pupil[1])
        dxx = unit.mul(dx, dx)
        dxy = unit.mul(dx, dy)
        dyy = unit.mul(dy, dy)
        for axis in range(2):
            k = 6 * axis
            g = unit.add(c[k], unit.mul(c[k + 1], dx))
            for coefficient, term in zip(c[k + 2:k + 6], (dy, dxx, dxy, dyy)):
                g = unit.add(g, unit.mul(coefficient, term))
            words[1 + axis] = g

    status = 0
    status |= blink << 0
    status |= failed << 1
    status |= (not cut and not glint_present) << 2
    status |= (flags & 1) << 3
    status |= ((flags >> 1) & 1) << 4
    status |= ctx["weights_invalid"] << 5
    status |= ((flags >> 2) & 1) << 6
    status |= ctx["settings_stale"] << 7
    status |= (not cut and (flags >> 3) & 1) << 9
    status |= unit.saturated << 11
    words[0] = (ctx["frame"] << 16) | status
    words[10] = (dropped << 24) | (overflow << 16) | len(glints)
    words[11] = (boundary_rows << 18) | pupil_count
    return words


def reference_words(frame):
    """Words 1 to 9 in double precision, or None where the solver gives none."""
    ctx = frame["context"]
    result = [None] * 9
    iris = frame["iris"]
    if iris[0]:
        n = float(iris[0])
        ix, iy = iris[1] / n, iris[2] / n
        result[4:9] = [ix, iy, iris[3] / n - ix * ix, iris[4] / n - ix * iy,
                       iris[5] / n - iy * iy]
    upper, q = normal_equations(frame["sums"])
    a = {k: float(v) for k, v in upper.items()}
    r = [float(v) for v in q]
    for k in range(5):
        if a[k, k] == 0:
            return result
        for i in range(k + 1, 5):
            factor = a[k, i] / a[k, k]
            for j in range(i, 5):
                a[i, j] -= factor * a[k, j]
            r[i] -= factor * r[k]
    x = [0.0] * 5
    for i in range(4, -1, -1):
        x[i] = (r[i] - sum(a[i, j] * x[j] for j in range(i + 1, 5))) / a[i, i]
    pa, pb, pd, pe, _ = x
    pc = 1.0 - pa
    den = 4 * pa * pc - pb * pb
    if den <= 0:
        return result
    xr, yr = frame["reference"]
    px = xr + (pb * pe - 2 * pc * pd) / den
    py = yr + (pb * pd - 2 * pa * pe) / den
    result[2:4] = [px, py]
    glints = frame["glints"]
    if glints:
        gx = sum(sx / n for n, sx, _ in glints) / len(glints)
        gy = sum(sy / n for n, _, sy in glints) / len(glints)
        c = [float(float_of(b)) for b in ctx["coefficients"]]
        dx, dy = gx - px, gy - py
        terms = (1.0, dx, dy, dx * dx, dx * dy, dy * dy)
        result[0] = sum(ci * t for ci, t in zip(c[0:6], terms))
        result[1] = sum(ci * t for ci, t in zip(c[6:12], terms))
    return result


# cases

def eye(rng, context, width, height, glint_count=2, pupil=None):
    if pupil is None:
        a = rng.uniform(4, 70)
        b = rng.uniform(4, 70)
        cx = rng.uniform(80, width - 80)
        cy = rng.uniform(80, height - 80)
        pupil = (cx, cy, a, b, rng.uniform(0, math.pi))
    cx, cy, a, b, angle = pupil
    pupil_set = ellipse_pixels(cx, cy, a, b, angle, width, height)
    radius = max(a, b) + rng.uniform(8, 30)
    iris = disc_pixels(cx + rng.uniform(-3, 3), cy + rng.uniform(-3, 3), radius, width, height)
    iris -= pupil_set
    glints = []
    for _ in range(glint_count):
        gx = cx + rng.uniform(-radius, radius)
        gy = cy + rng.uniform(-radius, radius)
        glints.append(sorted(disc_pixels(gx, gy, rng.uniform(1, 3), width, height)))
    glints = [g for g in glints if g]
    return pupil_set, iris, glints


def random_coefficients(rng):
    values = [rng.uniform(-40, 40), rng.uniform(0.5, 2), rng.uniform(-0.5, 0.5),
              rng.uniform(-1e-2, 1e-2), rng.uniform(-1e-2, 1e-2), rng.uniform(-1e-2, 1e-2)]
    values += [rng.uniform(-40, 40), rng.uniform(-0.5, 0.5), rng.uniform(0.5, 2),
               rng.uniform(-1e-2, 1e-2), rng.uniform(-1e-2, 1e-2), rng.uniform(-1e-2, 1e-2)]
    return [bits_of(v) for v in values]


def build_cases(seed, count):
    rng = random.Random(seed)
    cases = []

    def add(name, frame):
        frame["name"] = name
        frame["context"] = dict(frame["context"])
        frame["context"]["frame"] = len(cases)
        cases.append(frame)

    # ordinary frames
    for index in range(count):
        ctx = default_context()
        if index % 2:
            ctx["coefficients"] = random_coefficients(rng)
        if index % 5 == 4:
            ctx["width"], ctx["height"] = 256, 200
        pupil, iris, glints = eye(rng, ctx, ctx["width"], ctx["height"], rng.randint(1, 4))
        add(f"ellipse {index}", make_frame(pupil, iris, glints, ctx))

    # large and small pupils
    ctx = default_context()
    pupil, iris, glints = eye(rng, ctx, 512, 400, 2, (256.3, 199.7, 190.0, 150.0, 0.4))
    add("large pupil", make_frame(pupil, iris, glints, ctx))
    pupil, iris, glints = eye(rng, ctx, 512, 400, 1, (40.2, 300.6, 2.6, 2.1, 0.0))
    frame = make_frame(pupil, iris, glints, dict(ctx, blink=4, min_points=4))
    add("small pupil", frame)

    # blink and too few points
    pupil, iris, glints = eye(rng, ctx, 512, 400, 2, (200.0, 200.0, 8.0, 7.0, 0.3))
    add("blink", make_frame(pupil, iris, glints, dict(ctx, blink=len(pupil) + 1)))
    add("few points", make_frame(pupil, iris, glints, dict(ctx, min_points=1000)))

    # one-row and two-row pupils, by the row minimum and by the solve itself
    row = {(x, 150) for x in range(100, 400)}
    rows = row | {(x, 151) for x in range(100, 400)}
    iris = disc_pixels(250, 150, 40, 512, 400)
    glints = [sorted(disc_pixels(260, 140, 2, 512, 400))]
    add("one row", make_frame(row, iris, glints, ctx))
    add("two rows", make_frame(rows, iris, glints, ctx))
    loose = dict(ctx, min_points=1, min_rows=1)
    add("one row, pivot", make_frame(row, iris, glints, loose))
    add("two rows, solve", make_frame(rows, iris, glints, loose))

    # glints
    pupil, iris, _ = eye(rng, ctx, 512, 400, 0, (300.0, 220.0, 20.0, 16.0, 1.0))
    add("no glint", make_frame(pupil, iris, [], ctx))
    eight = [sorted(disc_pixels(260 + 10 * k, 200 + (k % 3) * 5, 1.5, 512, 400)) for k in range(8)]
    add("eight glints", make_frame(pupil, iris, eight, ctx, flags=8, overflow=5))
    add("no iris", make_frame(pupil, set(), eight[:2], ctx))

    # centre outside the window
    outside = ellipse_pixels(270.0, 120.0, 30.0, 20.0, 0.2, 512, 400)
    add("centre outside", make_frame(outside, set(), eight[:1], dict(ctx, width=256, height=200)))

    # saturation
    pupil, iris, glints = eye(rng, ctx, 512, 400, 1, (150.0, 150.0, 15.0, 12.0, 0.5))
    glints = [sorted(disc_pixels(400, 350, 2, 512, 400))]
    huge = list(ctx["coefficients"])
    huge[3] = bits_of(3.0e38)
    add("overflow", make_frame(pupil, iris, glints, dict(ctx, coefficients=huge)))
    infinite = list(ctx["coefficients"])
    infinite[6] = 0xFF800000
    add("infinite coefficient", make_frame(pupil, iris, glints, dict(ctx, coefficients=infinite)))

    # context and cut flags
    add("weights and settings", make_frame(pupil, iris, glints,
                                           dict(ctx, weights_invalid=1, settings_stale=1), flags=4))
    add("truncated", make_frame(pupil, iris, glints, ctx, flags=1 | 8, overflow=3))
    add("aborted", make_frame(pupil, iris, glints, ctx, flags=2))
    return cases


def frame_record(frame, dropped=0):
    ctx = frame["context"]
    lines = [frame["flags"], frame["pupil_count"], frame["boundary_count"],
             frame["boundary_rows"], frame["reference"][0], frame["reference"][1]]
    lines += [s & ((1 << 56) - 1) for s in frame["sums"]]
    lines += frame["iris"]
    lines.append(sum(1 << k for k in range(len(frame["glints"]))))
    glints = frame["glints"] + [(0, 0, 0)] * (8 - len(frame["glints"]))
    lines += [g[0] for g in glints] + [g[1] for g in glints] + [g[2] for g in glints]
    lines.append(frame["glint_overflow"])
    lines += [ctx["width"], ctx["height"], ctx["blink"], ctx["min_points"],
              ctx["min_rows"], ctx["floor"]]
    lines += ctx["coefficients"]
    lines += [ctx["frame"], ctx["weights_invalid"], ctx["settings_stale"]]
    words = solver_words(frame, dropped)
    lines += words
    reference = reference_words(frame)
    failed = bool(words[0] & 2)
    cut = bool(frame["flags"] & 3)
    saturated = bool(words[0] & 0x800)
    produced = [not failed and frame["glints"] and not saturated] * 2 + [not failed] * 2 + [not cut] * 5
    reference = [v if v is not None and made else None for v, made in zip(reference, produced)]
    lines += [double_bits(v) if v is not None else 0 for v in reference]
    mask = sum(1 << k for k, v in enumerate(reference) if v is not None)
    lines.append(mask)
    assert len(lines) == RECORD, len(lines)
    return lines


def check_decisions(frame):
    """The solver and the double evaluation must agree on which words exist."""
    words = solver_words(frame)
    failed = bool(words[0] & 2)
    reference = reference_words(frame)
    if frame["flags"] & 3:
        return True
    blink_or_few = (frame["pupil_count"] < frame["context"]["blink"]
                    or frame["boundary_count"] < frame["context"]["min_points"]
                    or frame["boundary_rows"] < frame["context"]["min_rows"])
    if blink_or_few:
        return failed
    if reference[2] is None:
        return failed
    x, y = reference[2], reference[3]
    inside = 0 <= x <= frame["context"]["width"] - 1 and 0 <= y <= frame["context"]["height"] - 1
    return failed != inside


# single operations

def operation_vectors(rng, count):
    unit = Unit()
    vectors = []

    def random_bits(kind):
        if kind == 0:
            return rng.getrandbits(32)
        sign = rng.getrandbits(1) << 31
        exponent = rng.choice([1, 2, 3, 100, 126, 127, 128, 150, 252, 253, 254, 0,
                               rng.randint(1, 254)])
        mantissa = rng.choice([0, 0x7FFFFF, 1, rng.getrandbits(23)])
        return sign | (exponent << 23) | mantissa

    for index in range(count):
        kind = index % 3
        a = random_bits(kind)
        if index % 7 == 0:
            b = a ^ rng.choice([0x80000000, 0x80000001, 0x80000000 | rng.getrandbits(4)])
        else:
            b = random_bits(kind) if index % 4 else (a & 0xFF800000) | rng.getrandbits(23)
        # the units only ever see finite operands, the solver clamps the settings on reading
        a, b = (v ^ (1 << 23) if (v >> 23) & 0xFF == 0xFF else v for v in (a, b))
        for operation, function in ((0, unit.add), (1, unit.mul), (2, unit.div)):
            unit.saturated = False
            result = function(a, b)
            vectors.append((operation, a, b, result, int(unit.saturated)))
    for index in range(count):
        width = rng.randint(1, 57)
        value = rng.getrandbits(width) - (1 << (width - 1)) if index % 2 else rng.getrandbits(width)
        if index % 11 == 0:
            value = rng.choice([-(1 << 57), (1 << 57) - 1, (1 << 24) + 1, (1 << 25) + 3, -1, 0])
        vectors.append((3, value & ((1 << 58) - 1), 0, int_to_float(value), 0))
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fit")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--operations", type=int, default=20000)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = build_cases(args.seed, args.frames)
    for frame in cases:
        if not check_decisions(frame):
            raise SystemExit(f"solver and double evaluation disagree on {frame['name']}")
    with open(out / "fit_vectors.hex", "w") as handle:
        for frame in cases:
            handle.write(f"// {frame['name']}\n")
            for line in frame_record(frame):
                handle.write(f"{line:016x}\n")
    with open(out / "fit_cases.txt", "w") as handle:
        for number, frame in enumerate(cases):
            handle.write(f"{number} {frame['name']}\n")

    rng = random.Random(args.seed)
    with open(out / "fp_vectors.hex", "w") as handle:
        for operation, a, b, result, saturated in operation_vectors(rng, args.operations):
            handle.write(f"{operation:x} {a:015x} {b:08x} {result:08x} {saturated:x}\n")
    print(f"{len(cases)} frames, {4 * args.operations} operations written to {out}")


if __name__ == "__main__":
    main()
