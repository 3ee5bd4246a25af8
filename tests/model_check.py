#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_check.py : checks of the reference model against floating point
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import traceback

# one thread for the linear algebra, so the check keeps to its share of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
sys.path.insert(0, os.path.join(REPOSITORY, "tests"))

import alder_arith as arith  # noqa: E402
import alder_model as model  # noqa: E402
import gen_cases  # noqa: E402

USAGE = """\
python3 tests/model_check.py                      run every check, exit 1 on a failure
python3 tests/model_check.py --mutate conjugate   whiten with conj(r(i,j)); check a must fail
python3 tests/model_check.py --mutate schedule    repeat one pair in step 0; check d must fail
"""

COILS = model.COILS

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------
# Whitened covariance of fresh vectors. With 2,000 training and 2,000 fresh
# vectors each entry has a sampling error of about 0.03, and the worst of the
# 256 entries about 0.1, so 0.2 leaves about 0.1 for rounding. The same
# figure from floating-point whitening is printed beside the model's.
WHITENING_TOLERANCE = 0.2

# Factor against floating point at every checkpoint, in LSB: 4 plus 1% of the
# largest entry, the accuracy at which the whitened variance stays within 2%.
# The same 1% holds for R^H R against sum conj(x) x^T.
FACTOR_TOLERANCE_LSB = 4.0
FACTOR_TOLERANCE_RELATIVE = 0.01

# Jacobi after 6 sweeps of 15 rotations a column.
# Orthogonality: |gamma| / sqrt(alpha beta) of the final columns, about ten
# times the rounding of a column of 240 samples at the smallest norm.
# Product: |A V - A'| against the largest sample, 90 roundings of half an LSB.
# Unitary: |V^H V - I|, 90 rotations each with c, ui and uq off by 1 LSB.
ORTHOGONALITY_TOLERANCE = 5e-3
PRODUCT_TOLERANCE = 4e-3
UNITARY_TOLERANCE = 1e-2

TRAINING_VECTORS = 2000
FRESH_VECTORS = 2000
WHITENING_CAL_SHIFT = 15
INPUT_NOISE_SHIFT = 1

# largest diagonal of R near 28,000 after 2,000 vectors
SIGMA = 460.0


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def complex_vector(samples):
    return numpy.array([complex(i, q) for i, q in samples])


def complex_matrix(rows):
    return numpy.array([[complex(i, q) for i, q in row] for row in rows])


def factor_matrix(factor):
    return numpy.array([[complex(*factor[i][j]) if j >= i else 0.0 for j in range(COILS)]
                        for i in range(COILS)])


def covariance_source(generator):
    """Mixing matrix with strong complex coupling between coils."""
    gains = numpy.linspace(0.6, 1.3, COILS)
    coupling = 0.45 * (generator.standard_normal((COILS, COILS))
                       + 1j * generator.standard_normal((COILS, COILS)))
    return numpy.diag(gains) + numpy.triu(coupling, 1) + 0.3 * numpy.tril(coupling, -1)


def draw(generator, mixing, count, sigma):
    """count integer vectors of covariance sigma^2 M M^H, as (I, Q) lists."""
    z = (generator.standard_normal((count, COILS))
         + 1j * generator.standard_normal((count, COILS))) * (sigma / numpy.sqrt(2.0))
    x = z @ mixing.T
    vectors = []
    for row in x:
        vectors.append([(int(numpy.clip(numpy.floor(v.real + 0.5), -32768, 32767)),
                         int(numpy.clip(numpy.floor(v.imag + 0.5), -32768, 32767)))
                        for v in row])
    return vectors


def scaled(vector):
    return [arith.input_scale(i, q, INPUT_NOISE_SHIFT) for i, q in vector]


def float_givens(factor, x):
    """Exact-arithmetic version of the model's update, same conventions."""
    x = numpy.array(x, dtype=complex)
    for i in range(COILS):
        r = factor[i, i].real
        a = x[i]
        rho = numpy.sqrt(r * r + abs(a) ** 2)
        if rho == 0.0:
            continue
        c = r / rho
        s = a / rho
        factor[i, i] = rho
        row = factor[i, i + 1:].copy()
        factor[i, i + 1:] = c * row + numpy.conj(s) * x[i + 1:]
        x[i + 1:] = c * x[i + 1:] - s * row


class Checks:
    def __init__(self):
        self.failures = []

    def report(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures.append(name)

    def run(self, name, function):
        try:
            function()
        except Exception:
            traceback.print_exc()
            self.report(name, False, "the check did not complete")


# ----------------------------------------------------------------------------
# Training data
# ----------------------------------------------------------------------------
generator = numpy.random.default_rng(20240)
MIXING = covariance_source(generator)
TRAINING = [scaled(v) for v in draw(generator, MIXING, TRAINING_VECTORS, SIGMA)]
FRESH = [scaled(v) for v in draw(generator, MIXING, FRESH_VECTORS, SIGMA)]


def build_factor(vectors, checkpoints=()):
    factor = model.empty_factor()
    snapshots = {}
    saturated = False
    for count, vector in enumerate(vectors, start=1):
        saturated |= model.qr_update(factor, vector) > 0
        if count in checkpoints:
            snapshots[count] = factor_matrix(factor)
    return factor, snapshots, saturated


# ----------------------------------------------------------------------------
# a : whitened noise has covariance I / N
# ----------------------------------------------------------------------------
def check_whitening(checks):
    factor, _, saturated = build_factor(TRAINING)
    reciprocals, zero_found = model.freeze(factor)
    scale = float(TRAINING_VECTORS) / float(1 << (2 * WHITENING_CAL_SHIFT))
    diagonal = [factor[i][i][0] for i in range(COILS)]

    errors = {}
    whiten_saturated = False
    for label, vectors in (("fresh", FRESH), ("training", TRAINING)):
        whitened = []
        for vector in vectors:
            w, s = model.whiten(factor, reciprocals, vector, WHITENING_CAL_SHIFT)
            whitened.append(complex_vector(w))
            whiten_saturated |= s > 0
        w = numpy.array(whitened)
        covariance = scale * (w.T @ w.conj()) / len(vectors)
        errors[label] = numpy.abs(covariance - numpy.eye(COILS)).max()

    # floating-point whitening of the same vectors, the sampling error alone
    x = numpy.array([complex_vector(v) for v in TRAINING])
    y = numpy.array([complex_vector(v) for v in FRESH])
    exact = numpy.linalg.cholesky(x.T.conj() @ x).conj().T
    w = numpy.linalg.solve(exact.T, y.T).T
    covariance = TRAINING_VECTORS * (w.T @ w.conj()) / FRESH_VECTORS
    errors["float"] = numpy.abs(covariance - numpy.eye(COILS)).max()

    # The training vectors whiten to I in exact arithmetic, so their figure
    # is rounding alone. It is reported but not held to a limit.
    passed = (errors["fresh"] <= WHITENING_TOLERANCE
              and not (saturated or zero_found or whiten_saturated))
    checks.report("a whitening", passed,
                  f"max |N cov(w) / 2^(2 CAL_SHIFT) - I| = {errors['fresh']:.3f} "
                  f"(tolerance {WHITENING_TOLERANCE}); floating point "
                  f"{errors['float']:.3f}; training vectors "
                  f"{errors['training']:.3f}; diagonal of R {min(diagonal)} to "
                  f"{max(diagonal)}; largest source correlation {source_correlation():.2f}; "
                  f"saturation {saturated or whiten_saturated}")


def source_correlation():
    covariance = MIXING @ MIXING.conj().T
    d = numpy.sqrt(numpy.diag(covariance).real)
    correlation = covariance / numpy.outer(d, d)
    return numpy.abs(correlation - numpy.eye(COILS)).max()


# ----------------------------------------------------------------------------
# b : factor against a floating-point QR
# ----------------------------------------------------------------------------
def check_factor(checks):
    checkpoints = (1, 2, 3, 5, 8, 16, 64, 256, TRAINING_VECTORS)
    _, snapshots, saturated = build_factor(TRAINING, checkpoints)
    reference = numpy.zeros((COILS, COILS), dtype=complex)
    worst = []
    passed = not saturated
    for count, vector in enumerate(TRAINING, start=1):
        float_givens(reference, complex_vector(vector))
        if count not in snapshots:
            continue
        error = numpy.abs(snapshots[count] - reference).max()
        limit = FACTOR_TOLERANCE_LSB + FACTOR_TOLERANCE_RELATIVE * numpy.abs(reference).max()
        worst.append(f"{count}: {error:.1f}/{limit:.1f}")
        passed &= error <= limit

    # Cholesky factor of sum conj(x) x^T
    x = numpy.array([complex_vector(v) for v in TRAINING])
    gram = x.T.conj() @ x
    cholesky = numpy.linalg.cholesky(gram).conj().T
    final = snapshots[TRAINING_VECTORS]
    relative = numpy.abs(final - cholesky).max() / numpy.abs(cholesky).max()
    product = final.conj().T @ final
    gram_error = numpy.abs(product - gram).max() / numpy.abs(gram).max()
    passed &= relative <= FACTOR_TOLERANCE_RELATIVE
    passed &= gram_error <= FACTOR_TOLERANCE_RELATIVE
    checks.report("b factor", passed,
                  "max |R - R_float| in LSB per vector count (error/limit) "
                  + ", ".join(worst)
                  + f"; Cholesky relative {relative:.2e}; "
                  f"|R^H R - sum conj(x) x^T| relative {gram_error:.2e}")


# ----------------------------------------------------------------------------
# c : Jacobi sweeps orthogonalize the columns
# ----------------------------------------------------------------------------
def check_jacobi(checks):
    case = gen_cases.workload()
    engine = model.AlderModel()
    stream, registers = engine.run(case.config, case.words)
    start = complex_matrix([column[:model.CAL_VECTORS] for column in engine.whitened]).T
    final = complex_matrix([column[:model.CAL_VECTORS] for column in engine.columns]).T
    rotation = complex_matrix([column[model.V_ROW:] for column in engine.columns]).T
    rotation = rotation / arith.V_ONE

    gram = final.conj().T @ final
    norms = numpy.sqrt(numpy.diag(gram).real)
    normalized = numpy.abs(gram) / numpy.outer(norms, norms) - numpy.eye(COILS)
    orthogonality = normalized.max()
    before = start.conj().T @ start
    before_norms = numpy.sqrt(numpy.diag(before).real)
    orthogonality_before = (numpy.abs(before) / numpy.outer(before_norms, before_norms)
                            - numpy.eye(COILS)).max()
    product = numpy.abs(start @ rotation - final).max() / numpy.abs(final).max()
    unitary = numpy.abs(rotation.conj().T @ rotation - numpy.eye(COILS)).max()
    reported = [stream[model.COILS * (model.COILS + 1) // 2 + 2 * j][1]
                | (stream[model.COILS * (model.COILS + 1) // 2 + 2 * j + 1][1] << 32)
                for j in range(COILS)]
    norms_match = reported == [model.column_norm(column) for column in engine.columns]

    checks.report("c orthogonality", orthogonality <= ORTHOGONALITY_TOLERANCE,
                  f"{engine.config['SWEEPS']} sweeps, {registers['SKIP_COUNT']} pairs skipped: "
                  f"max |gamma|/sqrt(alpha beta) {orthogonality_before:.3f} before, "
                  f"{orthogonality:.2e} after (tolerance {ORTHOGONALITY_TOLERANCE})")
    checks.report("c product", product <= PRODUCT_TOLERANCE,
                  f"|A V - A'| / max|A'| {product:.2e} (tolerance {PRODUCT_TOLERANCE})")
    checks.report("c unitary", unitary <= UNITARY_TOLERANCE,
                  f"|V^H V - I| {unitary:.2e} (tolerance {UNITARY_TOLERANCE})")
    checks.report("c stream", norms_match and registers["ERROR"] == 0,
                  f"stream norms {'match' if norms_match else 'differ'}, "
                  f"flags {model.flag_names(registers['ERROR'])}")


# ----------------------------------------------------------------------------
# d : pair schedule
# ----------------------------------------------------------------------------
def check_schedule(checks):
    schedule = model.pair_schedule()
    problems = []
    if len(schedule) != model.STEPS:
        problems.append(f"{len(schedule)} steps")
    seen = {}
    for step, pairs in enumerate(schedule):
        if len(pairs) != model.LANES:
            problems.append(f"step {step} has {len(pairs)} pairs")
        banks = []
        for lane, (p, q) in enumerate(pairs):
            key = (min(p, q), max(p, q))
            seen[key] = seen.get(key, 0) + 1
            if p == q:
                problems.append(f"step {step} lane {lane} pairs column {p} with itself")
            same_bank = model.bank_of(p) == model.bank_of(q)
            if same_bank != (step >= 28):
                problems.append(f"step {step} lane {lane} ({p}, {q}) same bank {same_bank}")
            banks += [model.bank_of(p)] if same_bank else [model.bank_of(p), model.bank_of(q)]
        if len(set(banks)) != len(banks):
            problems.append(f"step {step} uses a bank twice: {pairs}")
        if step < 28:
            lows = [min(model.bank_of(p), model.bank_of(q)) for p, q in pairs]
            if lows != sorted(lows):
                problems.append(f"step {step} lanes not in order of low bank")
    expected = {(p, q) for p in range(COILS) for q in range(p + 1, COILS)}
    missing = expected - set(seen)
    repeated = [pair for pair, count in seen.items() if count != 1]
    if missing:
        problems.append(f"missing pairs {sorted(missing)}")
    if repeated:
        problems.append(f"pairs not exactly once {sorted(repeated)}")

    norm_columns = sorted(c for pairs in model.norm_schedule() for pair in pairs for c in pair)
    if norm_columns != list(range(COILS)):
        problems.append("norm pass does not read every column once")

    checks.report("d schedule", not problems,
                  "; ".join(problems) if problems else
                  f"{len(seen)} pairs once a sweep, steps 0-27 use 8 banks, "
                  "steps 28-29 one bank a lane")


# ----------------------------------------------------------------------------
# Mutations
# ----------------------------------------------------------------------------
def mutate_conjugate():
    original = arith.whiten_entry

    def conjugated(ri, rq, wi, wq, yi, yq, cal_shift):
        return original(ri, -rq, wi, wq, yi, yq, cal_shift)

    arith.whiten_entry = conjugated


def mutate_schedule():
    original = model.pair_schedule

    def repeated():
        steps = original()
        steps[0][1] = steps[0][0]
        return steps

    model.pair_schedule = repeated


MUTATIONS = dict(conjugate=mutate_conjugate, schedule=mutate_schedule)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--mutate", choices=sorted(MUTATIONS),
                        help="break the model on purpose; the run must fail")
    arguments = parser.parse_args()
    if arguments.mutate:
        MUTATIONS[arguments.mutate]()
        print(f"model mutated: {arguments.mutate}")

    checks = Checks()
    checks.run("a whitening", lambda: check_whitening(checks))
    checks.run("b factor", lambda: check_factor(checks))
    checks.run("c jacobi", lambda: check_jacobi(checks))
    checks.run("d schedule", lambda: check_schedule(checks))

    if checks.failures:
        print(f"MODEL CHECK FAIL ({', '.join(checks.failures)})")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
