#!/usr/bin/env python3
# Float64 check of the reference model

import argparse
import math
import sys
import time

import numpy as np
import sympy

import m2l_model as model

RANDOM_OFFSETS = 400
RADIUS_MIN = 2.0
RADIUS_MAX = 5.2
CONTRACTION_TRIALS = 200
CHARGES = 8
POINTS = 16

# One Newton step from a 7-bit table leaves 1/sqrt(m) low by at most 1.5 * 2^-16 (table cell
# half-width 2^-8) and the table's own rounding adds about 1%.
SEED_REL = 1.01 * 1.5 * 2.0 ** -16

# The final rounding of each order and the propagated roundings of the orders below.
ROUND_LSB = 2.0

# The order-3 truncation at the nearest list offsets, relative to sum |q| / |R|. A sign or
# factorial error in the folding gives errors of the size of the dipole terms (0.4 or more).
TRUNCATION_BOUND = 0.05

# Largest distance of a table entry from 2^16 / sqrt(m_mid)
TABLE_TOLERANCE = 0.5


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true",
                        help="self-test: use a wrong order-4 weight in the recurrence")
    return parser.parse_args()


def symbolic_derivatives():
    x, y, z = sympy.symbols("x y z", real=True)
    expression = {(0, 0, 0): 1 / sympy.sqrt(x * x + y * y + z * z)}
    for k in model.ELEMENTS[1:]:
        axis = next(a for a in range(3) if k[a])
        lower = list(k)
        lower[axis] -= 1
        expression[k] = sympy.diff(expression[tuple(lower)], (x, y, z)[axis])
    functions = [sympy.lambdify((x, y, z), expression[k], "numpy") for k in model.ELEMENTS]

    def evaluate(points):
        columns = [np.broadcast_to(f(points[:, 0], points[:, 1], points[:, 2]), len(points))
                   for f in functions]
        return np.array(columns).T

    return evaluate


def random_offsets(rng, count):
    offsets = []
    while len(offsets) < count:
        direction = rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        radius = rng.uniform(RADIUS_MIN, RADIUS_MAX)
        offset = tuple(int(round(c * radius * 4096)) for c in direction)
        if RADIUS_MIN <= math.sqrt(sum(c * c for c in offset)) / 4096 <= RADIUS_MAX:
            offsets.append(offset)
    return offsets


def seed_gains():
    # Propagate the seed error with both recurrence terms adding
    gains = [SEED_REL]
    for n in range(1, model.ORDERS + 1):
        reciprocal = abs(model.RECIPROCALS[n - 1] * n / 65536 - 1)
        below = gains[n - 2] if n >= 2 else 0.0
        gains.append(((2 * n - 1) * gains[n - 1] + (n - 1) * below) / n + 2 * SEED_REL + reciprocal)
    return gains


ORDER = np.array([model.order_of(e) for e in range(len(model.ELEMENTS))])
SCALE = 2.0 ** -(23 - ORDER)
GAINS = seed_gains()


def error_bounds(exact):
    # Bound every element of one offset from its order's largest magnitude
    bounds = np.empty_like(exact)
    for n in range(model.ORDERS + 1):
        select = ORDER == n
        largest = np.abs(exact[:, select]).max(axis=1, keepdims=True)
        bounds[:, select] = GAINS[n] * largest + ROUND_LSB * 2.0 ** -(23 - n)
    return bounds


def check_table():
    worst = 0.0
    for index, entry in enumerate(model.SEED_TABLE):
        j = index & 63
        middle = 1 + (j + 0.5) / 64 if index < 64 else 2 + (2 * j + 1) / 64
        worst = max(worst, abs(entry - 65536 / math.sqrt(middle)))
    print(f"seed table: worst distance from 2^16/sqrt(m_mid) {worst:.3f} (bound {TABLE_TOLERANCE})")
    return worst <= TABLE_TOLERANCE


def check_derivatives(evaluate, offsets, label):
    start = time.time()
    points = np.array(offsets, dtype=float) / 4096
    exact = evaluate(points)
    computed = np.array([model.derivatives(*o) for o in offsets], dtype=float) * SCALE
    error = np.abs(computed - exact)
    excess = error > error_bounds(exact)
    radius = np.linalg.norm(points, axis=1)

    print(f"derivatives, {label}: {len(offsets)} offsets, r {radius.min():.3f} to {radius.max():.3f}")
    print("  order  worst rel   at r   worst LSB   at r   largest |D|")
    for n in range(model.ORDERS + 1):
        select = ORDER == n
        largest = np.abs(exact[:, select]).max(axis=1)
        relative = error[:, select].max(axis=1) / largest
        lsb = error[:, select].max(axis=1) * 2.0 ** (23 - n)
        i = relative.argmax()
        k = lsb.argmax()
        print(f"  {n:5d}  {relative[i]:9.3e}  {radius[i]:5.2f}  {lsb[k]:9.1f}  {radius[k]:5.2f}"
              f"   {largest.max():.6g}")

    failures = int(excess.sum())
    print(f"  elements over bound: {failures} ({time.time() - start:.1f} s)")
    return failures == 0


def multipowers(vectors, terms):
    return np.array([[np.prod(v ** np.array(k)) for k in terms] for v in vectors])


def check_contraction(evaluate, offsets, rng):
    start = time.time()
    terms = model.TERMS
    order = np.array([sum(k) for k in terms])
    factorial = np.array([math.prod(math.factorial(a) for a in k) for k in terms], dtype=float)
    rows = np.array(model.CONTRACTION)

    worst_model = 0.0
    worst_truncation = 0.0
    failures = 0
    for trial in range(CONTRACTION_TRIALS):
        offset = offsets[rng.integers(len(offsets))]
        center = np.array(offset, dtype=float) / 4096
        charges = rng.uniform(-0.5, 0.5, CHARGES)
        sources = rng.uniform(-0.5, 0.5, (CHARGES, 3))
        targets = rng.uniform(-0.5, 0.5, (POINTS, 3))

        # Fold signs and factorials into the moments
        physical = charges @ multipowers(-sources, terms) / factorial
        moments = [int(v) for v in np.rint(physical * 2.0 ** (20 + order))]
        assert all(abs(v) < 1 << 23 for v in moments)
        moment_values = np.array(moments, dtype=float) * 2.0 ** -(20 + order)

        # Run the model and unfold the locals
        accumulators = model.contract(model.derivatives(*offset), moments)
        locals_model = np.array(accumulators, dtype=float) / (factorial * 2.0 ** (43 - order))

        # Evaluate the same truncated expansion in float64
        exact = evaluate(center[None, :])
        bounds = error_bounds(exact)[0]
        locals_float = (exact[0][rows] @ moment_values) / factorial
        locals_bound = (bounds[rows] @ np.abs(moment_values)) / factorial

        powers = multipowers(targets, terms)
        potential_model = powers @ locals_model
        potential_float = powers @ locals_float
        potential_bound = np.abs(powers) @ locals_bound
        distance = np.linalg.norm(center + targets[:, None, :] - sources[None, :, :], axis=2)
        potential_direct = (charges / distance).sum(axis=1)

        scale = np.abs(charges).sum() / np.linalg.norm(center)
        worst_model = max(worst_model, (np.abs(potential_model - potential_float) / scale).max())
        truncation = (np.abs(potential_float - potential_direct) / scale).max()
        worst_truncation = max(worst_truncation, truncation)
        failures += int((np.abs(potential_model - potential_float) > potential_bound).sum())
        failures += int(truncation > TRUNCATION_BOUND)

    print(f"contraction: {CONTRACTION_TRIALS} trials of {CHARGES} charges and {POINTS} points")
    print(f"  model against float64 truncated expansion: worst {worst_model:.3e} of sum|q|/|R|")
    print(f"  truncated expansion against direct sum:    worst {worst_truncation:.3e} of sum|q|/|R|"
          f" (bound {TRUNCATION_BOUND})")
    print(f"  points over bound: {failures} ({time.time() - start:.1f} s)")
    return failures == 0


def main():
    arguments = parse()
    if arguments.fault:
        print("self-test: order-4 second-term weight 3 replaced by 2")
        original = model.order_weights
        model.order_weights = lambda n: (7, 2) if n == 4 else original(n)

    rng = np.random.default_rng(20261219)
    list_offsets = [tuple(4096 * c for c in o) for o in model.interaction_list()]

    start = time.time()
    evaluate = symbolic_derivatives()
    print(f"sympy: 84 derivatives of 1/r ({time.time() - start:.1f} s)")

    results = [
        check_table(),
        check_derivatives(evaluate, random_offsets(rng, RANDOM_OFFSETS), "random"),
        check_derivatives(evaluate, list_offsets, "interaction list"),
        check_contraction(evaluate, list_offsets, rng),
    ]
    print("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
