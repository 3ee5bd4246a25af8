# -----------------------------------------------------------------------------
# alder_model.py : run-level reference model of Alder-CCE
# -----------------------------------------------------------------------------
# Vectors cross the triangle one at a time and the pairs of a step are taken
# in lane order. The results equal the block's, since every row takes vectors
# in order and the pairs of a step touch disjoint columns.

import alder_arith as arith

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
COILS = 16
CAL_VECTORS = 240
V_ROW = 240
COLUMN_ROWS = 256
BANKS = 8
LANES = 4
STEPS = 30

TAG_NOISE = 0
TAG_CALIBRATION = 1

TYPE_FACTOR = 0
TYPE_NORM = 1
TYPE_VECTOR = 2
TYPE_END = 3

SATURATION = 1 << 0
ZERO_DIAGONAL = 1 << 1
MALFORMED = 1 << 2
NOISE_IN_CAL = 1 << 3
START_BUSY = 1 << 4

FLAG_NAMES = (
    (SATURATION, "SATURATION"),
    (ZERO_DIAGONAL, "ZERO_DIAGONAL"),
    (MALFORMED, "MALFORMED"),
    (NOISE_IN_CAL, "NOISE_IN_CAL"),
    (START_BUSY, "START_BUSY"),
)

RESET_CONFIG = dict(SWEEPS=6, LEADING=4, NOISE_SHIFT=0, CAL_SHIFT=12)

COUNT_MAX = 0xFFFF
NORM_MASK = (1 << arith.ACC_BITS) - 1


def flag_names(flags):
    return [name for bit, name in FLAG_NAMES if flags & bit]


# ----------------------------------------------------------------------------
# Pair schedule
# ----------------------------------------------------------------------------
def bank_matching(m):
    """Bank pairs of matching m, each low bank first, sorted by low bank."""
    pairs = [(m, 7)]
    for i in (1, 2, 3):
        first = (m + i) % 7
        second = (m - i) % 7
        pairs.append((min(first, second), max(first, second)))
    return sorted(pairs)


def pair_schedule():
    """30 steps of a sweep; step s lists (p, q) for lanes 0 to 3."""
    steps = []
    for m in range(7):
        bank_pairs = bank_matching(m)
        for k in range(4):
            steps.append([(low + 8 * (k // 2), high + 8 * (k % 2))
                          for low, high in bank_pairs])
    for s in (28, 29):
        steps.append([(lane + 4 * (s - 28), lane + 4 * (s - 28) + 8)
                      for lane in range(LANES)])
    return steps


def norm_schedule():
    """Two norm steps; lane l reads (l, l+4), then (l+8, l+12)."""
    return [[(lane, lane + 4) for lane in range(LANES)],
            [(lane + 8, lane + 12) for lane in range(LANES)]]


def bank_of(column):
    return column % BANKS


# ----------------------------------------------------------------------------
# Input framing
# ----------------------------------------------------------------------------
class InputFraming:
    """Vector buffer of the input stage. push() returns (vector, tag, malformed)."""

    def __init__(self, noise_shift):
        self.noise_shift = noise_shift
        self.samples = None
        self.tag = None

    def push(self, tag, coil, data):
        sample = arith.input_scale(*arith.unpack(data), self.noise_shift)

        # illegal tag
        if tag > TAG_CALIBRATION:
            self.samples = None
            return None, None, True

        # coil 0 always opens a vector
        if coil == 0:
            malformed = self.samples is not None
            self.samples = [sample]
            self.tag = tag
            return None, None, malformed

        # expected coil of the open vector
        if self.samples is not None and coil == len(self.samples) and tag == self.tag:
            self.samples.append(sample)
            if coil < COILS - 1:
                return None, None, False
            vector = self.samples
            self.samples = None
            return vector, self.tag, False

        # anything else drops the open vector and hunts for coil 0
        self.samples = None
        return None, None, True


# ----------------------------------------------------------------------------
# QR triangle
# ----------------------------------------------------------------------------
def empty_factor():
    """16 by 16 complex entries; row i uses columns i to 15."""
    return [[(0, 0)] * COILS for _ in range(COILS)]


def qr_update(factor, vector, trace=None):
    """One vector through rows 0 to 15. Returns the number of saturated
    results: each new diagonal and each entry update (r' and x' together)."""
    elements = list(vector)
    saturations = 0
    for i in range(COILS):
        ai, aq = elements[i]
        diagonal = factor[i][i][0]
        coef = arith.qr_coefficients(diagonal, ai, aq)
        if trace is not None:
            trace.append((diagonal, ai, aq, coef))
        if coef["identity"]:
            continue
        factor[i][i] = (coef["rho"], 0)
        saturations += coef["saturated"]
        for j in range(i + 1, COILS):
            ri, rq = factor[i][j]
            xi, xq = elements[j]
            ri, rq, xi, xq, entry_saturated = arith.qr_entry(coef, ri, rq, xi, xq)
            factor[i][j] = (ri, rq)
            elements[j] = (xi, xq)
            saturations += entry_saturated
    return saturations


def freeze(factor, trace=None):
    """Reciprocals of the diagonal. Returns ([(inv, shift)], zero_found)."""
    reciprocals = []
    zero_found = False
    for i in range(COILS):
        inv, shift, zero = arith.recip(factor[i][i][0])
        if trace is not None:
            trace.append((factor[i][i][0], inv, shift, zero))
        reciprocals.append((inv, shift))
        zero_found |= zero
    return reciprocals, zero_found


def whiten(factor, reciprocals, vector, cal_shift):
    """Forward substitution R^T w = y. Returns (w, saturations), counting
    each saturated w(i) and each saturated update of y(j)."""
    elements = list(vector)
    whitened = []
    saturations = 0
    for i in range(COILS):
        yi, yq = elements[i]
        inv, shift = reciprocals[i]
        wi, wq, leading_saturated = arith.whiten_leading(yi, yq, inv, shift, cal_shift)
        whitened.append((wi, wq))
        saturations += leading_saturated
        for j in range(i + 1, COILS):
            ri, rq = factor[i][j]
            oi, oq, entry_saturated = arith.whiten_entry(ri, rq, wi, wq, *elements[j], cal_shift)
            elements[j] = (oi, oq)
            saturations += entry_saturated
    return whitened, saturations


# ----------------------------------------------------------------------------
# Jacobi sweeps
# ----------------------------------------------------------------------------
def identity_rows(columns):
    """V rows 240 to 255 of every column set to the identity."""
    for j in range(COILS):
        for m in range(COILS):
            columns[j][V_ROW + m] = (arith.V_ONE, 0) if m == j else (0, 0)


def jacobi_pair(column_a, column_b, trace=None):
    """One step on a column pair, in place. Returns (rotation, sums,
    saturations), counting each row whose a' or b' saturated."""
    sums = arith.jacobi_sums(column_a[:CAL_VECTORS], column_b[:CAL_VECTORS])
    rotation = arith.jacobi_rotation(*sums)
    if trace is not None:
        trace.append(sums + (rotation,))
    if rotation["skip"]:
        return rotation, sums, 0
    saturations = 0
    for t in range(COLUMN_ROWS):
        ai, aq, bi, bq, row_saturated = arith.jacobi_row(rotation, *column_a[t], *column_b[t])
        column_a[t] = (ai, aq)
        column_b[t] = (bi, bq)
        saturations += row_saturated
    return rotation, sums, saturations


def column_norm(column):
    return sum(i * i + q * q for i, q in column[:CAL_VECTORS]) & NORM_MASK


def leading_columns(norms, leading):
    """Columns by decreasing norm, ties to the lower index."""
    order = sorted(range(COILS), key=lambda j: (-norms[j], j))
    return order[:min(leading, COILS)]


# ----------------------------------------------------------------------------
# Run model
# ----------------------------------------------------------------------------
class AlderModel:
    """Run of the block from START to the end word.

    run() takes the configuration registers and the words offered on the west
    port as (tag, coil, data) and returns (stream, registers). The stream is a
    list of (type, data). After a run the attributes hold the factor, the
    reciprocals, the bank columns before and after the sweeps, the norms and
    a log of every Jacobi step. With trace=True the operands of every
    diagonal-cell operation are kept in trace_qr, trace_recip and trace_form.
    """

    def __init__(self, trace=False):
        self.trace = trace

    # configuration sampled at START
    @staticmethod
    def sample_config(config):
        merged = dict(RESET_CONFIG)
        merged.update(config)
        return dict(
            SWEEPS=merged["SWEEPS"] & 0xF,
            LEADING=min(merged["LEADING"] & 0x1F, COILS),
            NOISE_SHIFT=merged["NOISE_SHIFT"] & 0xF,
            CAL_SHIFT=merged["CAL_SHIFT"] & 0xF,
        )

    def start(self, config):
        self.config = self.sample_config(config)
        self.factor = empty_factor()
        self.reciprocals = None
        self.columns = [[(0, 0)] * COLUMN_ROWS for _ in range(COILS)]
        self.whitened = None
        self.norms = None
        self.leading = None
        self.step_log = []
        self.flags = 0
        self.noise_count = 0
        self.cal_count = 0
        self.skip_count = 0
        self.sweep_count = 0
        self.sat_count = 0
        self.accepted_words = 0
        self.finished = False
        self.trace_qr = [] if self.trace else None
        self.trace_recip = [] if self.trace else None
        self.trace_form = [] if self.trace else None

    def run(self, config, words):
        self.start(config)
        self.take_input(words)
        if self.cal_count < CAL_VECTORS:
            return None, self.registers()
        self.sweep()
        stream = self.result_stream()
        self.finished = True
        return stream, self.registers()

    def registers(self):
        return dict(
            NOISE_COUNT=self.noise_count,
            CAL_COUNT=self.cal_count,
            SKIP_COUNT=self.skip_count,
            SWEEP_COUNT=self.sweep_count,
            SAT_COUNT=self.sat_count,
            ERROR=self.flags,
        )

    # Every saturated result is one report of a lane, so SAT_COUNT counts
    # results, not the vectors or steps that hold them.
    def count_saturations(self, saturations):
        if saturations:
            self.flags |= SATURATION
            self.sat_count = min(self.sat_count + saturations, COUNT_MAX)

    # NOISE and CALIBRATE
    def take_input(self, words):
        framing = InputFraming(self.config["NOISE_SHIFT"])
        for tag, coil, data in words:
            if self.cal_count == CAL_VECTORS:
                break
            self.accepted_words += 1
            vector, vector_tag, malformed = framing.push(tag, coil, data)
            if malformed:
                self.flags |= MALFORMED
            if vector is None:
                continue
            if vector_tag == TAG_NOISE:
                self.take_noise(vector)
            else:
                self.take_calibration(vector)

    def take_noise(self, vector):
        if self.reciprocals is not None:
            self.flags |= NOISE_IN_CAL
            return
        self.count_saturations(qr_update(self.factor, vector, self.trace_qr))
        self.noise_count = min(self.noise_count + 1, COUNT_MAX)

    def take_calibration(self, vector):
        if self.reciprocals is None:
            self.reciprocals, zero_found = freeze(self.factor, self.trace_recip)
            if zero_found:
                self.flags |= ZERO_DIAGONAL
        whitened, saturations = whiten(self.factor, self.reciprocals, vector,
                                       self.config["CAL_SHIFT"])
        self.count_saturations(saturations)
        row = self.cal_count
        for j in range(COILS):
            self.columns[j][row] = whitened[j]
        self.cal_count += 1
        if self.cal_count == CAL_VECTORS:
            identity_rows(self.columns)
            self.whitened = [list(column) for column in self.columns]

    # SWEEP and norm pass
    def sweep(self):
        schedule = pair_schedule()
        for sweep in range(self.config["SWEEPS"]):
            for step, pairs in enumerate(schedule):
                for lane, (p, q) in enumerate(pairs):
                    rotation, sums, saturations = jacobi_pair(
                        self.columns[p], self.columns[q], self.trace_form)
                    self.count_saturations(saturations)
                    if rotation["skip"]:
                        self.skip_count = min(self.skip_count + 1, COUNT_MAX)
                    self.step_log.append(dict(sweep=sweep, step=step, lane=lane,
                                              p=p, q=q, sums=sums, rotation=rotation))
            self.sweep_count += 1
        self.norms = [column_norm(column) for column in self.columns]
        self.leading = leading_columns(self.norms, self.config["LEADING"])

    # OUTPUT
    def result_stream(self, aborted=False):
        stream = []
        for i in range(COILS):
            for j in range(i, COILS):
                stream.append((TYPE_FACTOR, arith.pack(*self.factor[i][j])))
        for norm in self.norms:
            stream.append((TYPE_NORM, norm & 0xFFFFFFFF))
            stream.append((TYPE_NORM, norm >> 32))
        for j in self.leading:
            for m in range(COILS):
                stream.append((TYPE_VECTOR, arith.pack(*self.columns[j][V_ROW + m])))
        stream.append((TYPE_END, (int(aborted) << 31) | self.flags))
        return stream


# ----------------------------------------------------------------------------
# Word formats of the test cases
# ----------------------------------------------------------------------------
def input_word(tag, coil, data):
    return (tag << 36) | (coil << 32) | (data & 0xFFFFFFFF)


def stream_word(word_type, data):
    return (word_type << 32) | (data & 0xFFFFFFFF)


def vector_words(tag, vector):
    """16 west-port words of one vector of (I, Q) samples."""
    return [(tag, coil, arith.pack(i, q)) for coil, (i, q) in enumerate(vector)]
