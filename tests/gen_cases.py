#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : test cases from the reference model
# -----------------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import alder_arith as arith  # noqa: E402
import alder_model as model  # noqa: E402

CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

USAGE = """\
python3 tests/gen_cases.py              write tests/cases/
python3 tests/gen_cases.py --check      regenerate into a temporary folder, fail if tests/cases/ differs
python3 tests/gen_cases.py --out DIR    write (or with --check, compare) DIR instead
"""


# ----------------------------------------------------------------------------
# Random data
# ----------------------------------------------------------------------------
# Only Python's own generator and math module are used, so the files do not
# depend on the numpy version or on a BLAS.

def complex_gaussian(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def quantize(value):
    i = math.floor(value.real + 0.5)
    q = math.floor(value.imag + 0.5)
    return (max(arith.WORD_MIN, min(arith.WORD_MAX, i)),
            max(arith.WORD_MIN, min(arith.WORD_MAX, q)))


def mixing_matrix(rng, coupling):
    """Coil gains on the diagonal and complex coupling between coils."""
    matrix = []
    for i in range(model.COILS):
        gain = 0.6 + 0.8 * rng.random()
        row = [complex_gaussian(rng, coupling) for _ in range(model.COILS)]
        row[i] = complex(gain, 0.0)
        matrix.append(row)
    return matrix


def mix(matrix, values):
    return [sum(row[j] * values[j] for j in range(model.COILS)) for row in matrix]


def noise_samples(rng, matrix, sigma):
    return mix(matrix, [complex_gaussian(rng, sigma) for _ in range(model.COILS)])


def coil_profiles(rng, count):
    return [[complex_gaussian(rng, 1.0) for _ in range(model.COILS)] for _ in range(count)]


def calibration_samples(rng, matrix, noise_sigma, profiles, amplitudes):
    samples = noise_samples(rng, matrix, noise_sigma)
    for profile, amplitude in zip(profiles, amplitudes):
        weight = complex_gaussian(rng, amplitude)
        samples = [s + weight * p for s, p in zip(samples, profile)]
    return samples


def vector(samples):
    return [quantize(s) for s in samples]


def words_of(tag, vectors):
    words = []
    for samples in vectors:
        words += model.vector_words(tag, samples)
    return words


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, config, words, summary):
        self.name = name
        self.config = config
        self.words = words
        self.summary = summary


def dense_case(name, seed, noise_vectors, config, noise_sigma, coupling,
               amplitudes, summary, calibration_sigma=None):
    rng = random.Random(seed)
    matrix = mixing_matrix(rng, coupling)
    profiles = coil_profiles(rng, len(amplitudes))
    noise = [vector(noise_samples(rng, matrix, noise_sigma)) for _ in range(noise_vectors)]
    if calibration_sigma is None:
        calibration_sigma = noise_sigma
    calibration = [vector(calibration_samples(rng, matrix, calibration_sigma, profiles, amplitudes))
                   for _ in range(model.CAL_VECTORS)]
    words = words_of(model.TAG_NOISE, noise) + words_of(model.TAG_CALIBRATION, calibration)
    return Case(name, config, words, summary)


def workload():
    return dense_case(
        "workload", 1001, 64,
        dict(SWEEPS=6, LEADING=4, NOISE_SHIFT=2, CAL_SHIFT=12),
        noise_sigma=1600.0, coupling=0.35, amplitudes=(2400.0, 1500.0, 900.0, 500.0),
        summary="64 noise vectors of a correlated covariance, 4 sources")


def short_a():
    return dense_case(
        "short_a", 1002, 16,
        dict(SWEEPS=1, LEADING=16, NOISE_SHIFT=0, CAL_SHIFT=12),
        noise_sigma=1200.0, coupling=0.3, amplitudes=(150.0, 75.0), calibration_sigma=300.0,
        summary="16 noise vectors, all 16 leading vectors sent")


def short_b():
    return dense_case(
        "short_b", 1003, 24,
        dict(SWEEPS=1, LEADING=2, NOISE_SHIFT=1, CAL_SHIFT=11),
        noise_sigma=3000.0, coupling=0.4, amplitudes=(1500.0, 700.0, 300.0),
        summary="24 noise vectors, other data and shifts")


def malformed():
    """short_a's vectors with malformed traffic that must all be discarded."""
    base = short_a()
    vectors = [base.words[k:k + model.COILS] for k in range(0, len(base.words), model.COILS)]
    noise = vectors[:16]
    calibration = vectors[16:]
    rng = random.Random(1004)

    def stray(tag, coil):
        return (tag, coil, arith.pack(rng.randint(-2000, 2000), rng.randint(-2000, 2000)))

    def with_coil_order(order, tag):
        return [stray(tag, coil) for coil in order]

    words = []

    # stray words before the first coil 0
    words += [stray(model.TAG_NOISE, coil) for coil in (5, 6, 7)]
    words += noise[0] + noise[1]

    # out-of-order coil
    words += with_coil_order([0, 1, 2, 4, 3] + list(range(5, 16)), model.TAG_NOISE)
    words += noise[2] + noise[3]

    # tag change mid-vector
    vector_words = list(noise[4])
    vector_words[7] = (model.TAG_CALIBRATION,) + vector_words[7][1:]
    words += vector_words + noise[4]

    # tag-2 and tag-3 words, one inside an open vector
    words += noise[5][:9] + [stray(2, 9)] + noise[5][9:]
    words += noise[5] + [stray(3, 0)] + noise[6]

    # missing coil 15, closed by the next coil 0
    words += noise[7][:15] + noise[7]
    for noise_words in noise[8:15]:
        words += noise_words

    # calibration vector cut short by a coil 0 at the end of NOISE
    words += calibration[0][:6] + noise[15] + calibration[0]

    # noise vector in CALIBRATE
    words += calibration[1] + with_coil_order(range(16), model.TAG_NOISE)

    # tag change inside a calibration vector
    vector_words = list(calibration[2])
    vector_words[12] = (model.TAG_NOISE,) + vector_words[12][1:]
    words += vector_words
    for calibration_words in calibration[2:]:
        words += calibration_words

    # 241st calibration vector, which must be refused
    words += calibration[0]

    config = dict(base.config)
    return Case("malformed", config, words,
                "short_a's vectors among malformed traffic, then a 241st vector")


def extremes():
    rng = random.Random(1005)
    full_scale = (arith.WORD_MIN, arith.WORD_MAX)

    def corner_vector():
        return [(rng.choice(full_scale), rng.choice(full_scale)) for _ in range(model.COILS)]

    zero = [(0, 0)] * model.COILS
    noise = [zero, zero] + [corner_vector() for _ in range(8)] + [zero]
    noise += [corner_vector() for _ in range(9)]
    calibration = []
    for t in range(model.CAL_VECTORS):
        calibration.append(zero if t % 16 == 5 else corner_vector())
    words = words_of(model.TAG_NOISE, noise) + words_of(model.TAG_CALIBRATION, calibration)
    return Case("extremes", dict(SWEEPS=1, LEADING=3, NOISE_SHIFT=0, CAL_SHIFT=15), words,
                "full-scale samples and all-zero noise vectors")


def zero_noise():
    rng = random.Random(1006)
    gains = [200.0 + 150.0 * j for j in range(model.COILS)]
    rng.shuffle(gains)
    calibration = [vector([complex_gaussian(rng, gain) for gain in gains])
                   for _ in range(model.CAL_VECTORS)]
    return Case("zero_noise", dict(SWEEPS=0, LEADING=1, NOISE_SHIFT=0, CAL_SHIFT=0),
                words_of(model.TAG_CALIBRATION, calibration),
                "no noise vector, every diagonal zero")


def converged():
    """Diagonal R, and whitened columns that share rows only within a bank.

    Columns 7 and 15 are dense, so the pairs of bank 7 are rotated and spread
    it, while pairs of two other banks are orthogonal until then and skipped.
    """
    rng = random.Random(1007)
    noise = []
    for k in range(24):
        coil = k if k < model.COILS else rng.randrange(model.COILS)
        samples = [(0, 0)] * model.COILS
        samples[coil] = quantize(complex_gaussian(rng, 2500.0))
        noise.append(samples)
    calibration = []
    for t in range(model.CAL_VECTORS):
        bank = t % model.BANKS
        samples = [(0, 0)] * model.COILS
        for column in (bank, bank + model.BANKS, 7, 15):
            samples[column] = quantize(complex_gaussian(rng, 300.0 + 40.0 * column))
        calibration.append(samples)
    words = words_of(model.TAG_NOISE, noise) + words_of(model.TAG_CALIBRATION, calibration)
    return Case("converged", dict(SWEEPS=2, LEADING=2, NOISE_SHIFT=0, CAL_SHIFT=12), words,
                "columns orthogonal across banks except bank 7, so pairs are skipped")


def graded():
    """Coil gains graded so that the diagonals of R take 4 to 14 bits.

    With CAL_SHIFT 4 the first whitening step of row i shifts by 12 plus the
    bit length of r(i,i), so the rows cover shifts 16 to 26, and every lane
    has a row at 22.
    """
    rng = random.Random(1016)
    noise_vectors = 20
    bits = (14, 13, 12, 11, 10, 10, 10, 10, 9, 12, 11, 13, 8, 7, 6, 5)
    # r(i,i) is near sqrt(2 N) sigma, so each sigma aims at 3/4 of 2^bits
    sigmas = [0.75 * 2 ** b / math.sqrt(2 * noise_vectors) for b in bits]
    noise = [vector([complex_gaussian(rng, sigma) for sigma in sigmas])
             for _ in range(noise_vectors)]
    calibration = [vector([complex_gaussian(rng, min(6.0 * sigma, 8000.0)) for sigma in sigmas])
                   for _ in range(model.CAL_VECTORS)]
    words = words_of(model.TAG_NOISE, noise) + words_of(model.TAG_CALIBRATION, calibration)
    return Case("graded", dict(SWEEPS=0, LEADING=5, NOISE_SHIFT=0, CAL_SHIFT=4), words,
                "diagonals graded from 4 to 14 bits, whitening shifts 16 to 26")


BUILDERS = (workload, short_a, short_b, malformed, extremes, zero_noise, converged, graded)


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------
class Result:
    def __init__(self, case):
        engine = model.AlderModel()
        self.stream, self.registers = engine.run(case.config, case.words)
        if self.stream is None:
            raise SystemExit(f"{case.name}: the run does not reach {model.CAL_VECTORS} "
                             "calibration vectors")
        self.accepted = engine.accepted_words
        self.engine = engine
        config = engine.config
        self.config_lines = [
            config["SWEEPS"], case.config["LEADING"], config["NOISE_SHIFT"], config["CAL_SHIFT"],
            len(case.words), len(self.stream),
            self.registers["NOISE_COUNT"], self.registers["CAL_COUNT"],
            self.registers["SKIP_COUNT"], self.registers["SWEEP_COUNT"],
            self.registers["ERROR"], self.accepted, self.registers["SAT_COUNT"],
        ]


def require(case, condition, text):
    if not condition:
        raise SystemExit(f"{case.name}: {text}")


def check_intent(case, result, results):
    """Each case must show what it was built for."""
    flags = result.registers["ERROR"]
    if case.name in ("workload", "short_a", "short_b", "converged"):
        require(case, flags == 0, f"unexpected flags {model.flag_names(flags)}")
    if case.name == "malformed":
        require(case, flags == model.MALFORMED | model.NOISE_IN_CAL,
                f"flags {model.flag_names(flags)}")
        require(case, result.stream[:-1] == results["short_a"].stream[:-1],
                "admitted vectors differ from short_a")
        require(case, result.accepted < len(case.words), "241st vector accepted")
    if case.name == "extremes":
        require(case, flags & model.SATURATION, "no saturation")
    if case.name == "zero_noise":
        require(case, flags == model.ZERO_DIAGONAL, f"flags {model.flag_names(flags)}")
        require(case, result.registers["NOISE_COUNT"] == 0, "noise admitted")
    if case.name == "converged":
        require(case, result.registers["SKIP_COUNT"] > 0, "no pair skipped")
    if case.name == "graded":
        require(case, flags == 0, f"unexpected flags {model.flag_names(flags)}")
        shifts = whitening_shifts(result.engine)
        require(case, set(range(16, 27)) <= set(shifts), f"whitening shifts {shifts}")
        require(case, all(22 in shifts[lane::model.LANES] for lane in range(model.LANES)),
                f"a lane has no row at shift 22: {shifts}")
    if case.name != "malformed":
        require(case, result.accepted == len(case.words), "words left after the run")


def whitening_shifts(engine):
    """Right shift of w(i) = y 2^f / r(i,i), 33 - n - f for each row."""
    cal_shift = engine.config["CAL_SHIFT"]
    return [arith.RECIP_SCALE - shift - cal_shift for _, shift in engine.reciprocals]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, case, result):
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "config.hex"),
                [f"{value:08x}" for value in result.config_lines])
    write_lines(os.path.join(path, "input.hex"),
                [f"{model.input_word(*word):010x}" for word in case.words])
    write_lines(os.path.join(path, "expect.hex"),
                [f"{model.stream_word(*word):09x}" for word in result.stream])


def write_readme(folder, cases, results):
    lines = [
        ".. " + "=" * 75,
        ".. README.rst : generated test cases",
        ".. " + "=" * 75,
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        "This folder is generated by tests/gen_cases.py from fixed seeds and the",
        "reference model, and must not be edited by hand. It is regenerated with",
        "``python3 tests/gen_cases.py`` from the repository root, and",
        "``python3 tests/gen_cases.py --check`` fails when the folder differs from",
        "what the generator writes.",
        "",
        "1 Files",
        "=======",
        "",
        "Each case folder holds three files for ``$readmemh``, one hex value a line.",
        "",
        "============== ==============================================================",
        "File           Lines",
        "============== ==============================================================",
        "config.hex     SWEEPS, LEADING, NOISE_SHIFT, CAL_SHIFT, input words, stream",
        "               words, NOISE_COUNT, CAL_COUNT, SKIP_COUNT, SWEEP_COUNT, ERROR,",
        "               input words accepted before ``in_ready`` stays low, SAT_COUNT",
        "input.hex      west-port words {2'b00, tag, coil, data}, 10 digits",
        "expect.hex     east-port words {1'b0, type, data}, 9 digits, end word included",
        "============== ==============================================================",
        "",
        "2 Cases",
        "=======",
        "",
        "The cases and the model's figures are listed below.",
        "",
    ]
    header = ("Case", "Sweeps", "Lead", "Shifts", "Input", "Accept", "Stream",
              "Noise", "Skip", "Saturated", "Flags")
    rows = []
    for case in cases:
        result = results[case.name]
        line = result.config_lines
        flags = model.flag_names(result.registers["ERROR"])
        rows.append((case.name, str(line[0]), str(line[1]), f"{line[2]}/{line[3]}",
                     str(line[4]), str(line[11]), str(line[5]), str(line[6]),
                     str(line[8]), str(line[12]), ", ".join(flags) if flags else "none"))
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("Shifts are NOISE_SHIFT/CAL_SHIFT. Every case admits 240 calibration vectors.")
    lines.append("The content of each case is listed below.")
    lines.append("")
    width = max(len(case.name) for case in cases)
    summary_width = max(len(case.summary) for case in cases)
    rule = "=" * width + " " + "=" * summary_width
    lines.append(rule)
    lines.append("Case".ljust(width) + " Content")
    lines.append(rule)
    for case in cases:
        lines.append(f"{case.name:<{width}} {case.summary}")
    lines.append(rule)
    write_lines(os.path.join(folder, "README.rst"), lines)


def generate(folder):
    cases = [build() for build in BUILDERS]
    results = {}
    for case in cases:
        results[case.name] = Result(case)
        check_intent(case, results[case.name], results)
    os.makedirs(folder, exist_ok=True)
    for case in cases:
        write_case(folder, case, results[case.name])
    write_readme(folder, cases, results)
    return cases, results


def listing(folder):
    found = []
    for root, _, files in os.walk(folder):
        for name in files:
            found.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(found)


def compare(expected_folder, folder):
    expected = listing(expected_folder)
    present = listing(folder) if os.path.isdir(folder) else []
    problems = [f"missing {name}" for name in expected if name not in present]
    problems += [f"not generated {name}" for name in present if name not in expected]
    for name in expected:
        if name in present and not filecmp.cmp(os.path.join(expected_folder, name),
                                               os.path.join(folder, name), shallow=False):
            problems.append(f"differs {name}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        usage=USAGE, description="Writes the test cases of the testbench from the "
        "reference model.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES_FOLDER, help="cases folder")
    arguments = parser.parse_args()

    if not arguments.check:
        cases, results = generate(arguments.out)
        for case in cases:
            line = results[case.name].config_lines
            print(f"{case.name:<11} input {line[4]:5} accepted {line[11]:5} "
                  f"stream {line[5]:4} skip {line[8]:4} saturated {line[12]:5} "
                  f"flags {model.flag_names(line[10])}")
        return 0

    with tempfile.TemporaryDirectory(prefix="alder_cases_") as scratch:
        generate(scratch)
        problems = compare(scratch, arguments.out)
    for problem in problems:
        print(f"CHECK FAIL {problem}")
    if problems:
        print(f"{arguments.out} differs from the generator's output")
        return 1
    print(f"CHECK PASS {arguments.out} matches the generator's output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
