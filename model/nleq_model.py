#!/usr/bin/env python3
# SUMATRA-NLEQ reference model

import argparse
import sys
import time

COS = (4096, 4061, 3959, 3784, 3547, 3254, 2896, 2493, 2048, 1567, 1060, 534, 0)

KIND_SWITCH = 1
KIND_LOAD = 2
KIND_READBACK = 3
KIND_STATUS = 4
KIND_STEP = 5
KIND_MODULATION = 6
KIND_RING = 7
KIND_PILOT = 8
KIND_FREEZE = 9

STAGE_P = 1
STAGE_CONTEXT_READ = 2
STAGE_W = 8
STAGE_OUT = 12
STAGE_S2 = 13
STAGE_S3 = 14
STAGE_G3 = 18
STAGE_U = 19

SWITCH_SPACING = 7
HISTORY_DEPTH = 64
CONTEXT_COUNT = 256

DEFAULT_MODULATION = 0
DEFAULT_STEP = 8
DEFAULT_RADII = (256, 512, 768)
DEFAULT_THRESHOLDS = (0, 576, 1600)
DEFAULT_PILOT = (181, 181)

STIM_PRESENT = 1 << 46
EXPECT_COMPARE = 1 << 53


def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    value = field(word, low, width)
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def pack(value, width):
    return value & ((1 << width) - 1)


def identity_set(count):
    return [(16384, 0)] + [(0, 0)] * (count - 1)


# Basis generator

def basis(sample):
    xi, xq = sample
    e2 = usat(rhu(xi * xi + xq * xq, 9), 10)
    e4 = usat(rhu(e2 * e2, 9), 10)
    t3 = (sat(rhu(xi * e2, 9), 10), sat(rhu(xq * e2, 9), 10))
    t5 = (sat(rhu(xi * e4, 9), 10), sat(rhu(xq * e4, 9), 10))
    return ((xi, xq), t3, t5)


ZERO_BASIS = ((0, 0), (0, 0), (0, 0))


# Combiner

def copy12(coefficient):
    return (sat(rhu(coefficient[0], 4), 12), sat(rhu(coefficient[1], 4), 12))


def combine(copies, taps):
    acc_i = 0
    acc_q = 0
    for j, (ci, cq) in enumerate(copies):
        bi, bq = taps[j // 3][j % 3]
        acc_i += ci * bi - cq * bq
        acc_q += ci * bq + cq * bi
    return (sat(rhu(acc_i, 9), 12), sat(rhu(acc_q, 9), 12))


# Slicer and error

def decide(y, modulation, thresholds):
    yi, yq = y
    power = usat(rhu(yi * yi + yq * yq, 8), 16)
    a = abs(yi)
    b = abs(yq)
    u = max(a, b)
    v = min(a, b)
    swap = b > a

    # pick the ring
    if modulation == 2:
        ring = 1 if power >= thresholds[1] else 0
    elif modulation == 3:
        if power >= thresholds[2]:
            ring = 2
        else:
            ring = 1 if power >= thresholds[1] else 0
    else:
        ring = 0

    # pick the folded angle
    if ring == 0 and modulation == 1:
        alpha = 6 if 4096 * v >= 1697 * u else 0
    elif ring == 0:
        alpha = 6
    elif ring == 1:
        alpha = 6 if 4096 * v >= 2365 * u else 2
    elif 4096 * v >= 2737 * u:
        alpha = 6
    else:
        alpha = 3 if 4096 * v >= 815 * u else 0

    theta = 12 - alpha if swap else alpha
    return ring, theta, yi < 0, yq < 0


def ideal_point(decision, radii):
    ring, theta, negative_i, negative_q = decision
    magnitude_i = min(rhu(radii[ring] * COS[theta], 12), 2047)
    magnitude_q = min(rhu(radii[ring] * COS[12 - theta], 12), 2047)
    return (-magnitude_i if negative_i else magnitude_i,
            -magnitude_q if negative_q else magnitude_q)


def error(target, y):
    return (sat(target[0] - y[0], 12), sat(target[1] - y[1], 12))


# Gradient

def lane_product(e, r):
    return (e[0] * r[0] + e[1] * r[1], e[1] * r[0] - e[0] * r[1])


def step_delta(gradient, step):
    return (sat(rhu(gradient[0], 5 + step), 16), sat(rhu(gradient[1], 5 + step), 16))


class Word:
    """One word in flight, keyed by the edge at which the port sampled it."""

    def __init__(self, edge, user, data):
        self.edge = edge
        self.user = user
        self.config = bool(user & 1)
        self.output = None

        # data beat fields
        self.samples = ((signed_field(data, 0, 10), signed_field(data, 10, 10)),
                        (signed_field(data, 20, 10), signed_field(data, 30, 10)))
        self.pilot = (bool(user & 2), bool(user & 4))
        self.exclude = bool(user & 8)
        self.adapting = False
        self.cancelled = False
        self.k = None

        # configuration fields
        self.kind = field(data, 36, 4)
        self.payload = field(data, 0, 36)
        self.bad = False
        self.accepted = False
        self.context_data = None


class Model:
    def __init__(self, window=2, trace=False):
        if window not in (1, 2):
            raise ValueError("WINDOW must be 1 or 2")
        self.window = window
        self.count = 3 * window
        self.trace = trace
        self.events = []
        self.edge = 0
        self.compare = False

        # rst_q powers up unknown; taking it as low is safe because every case holds rst_n low at edges 0 and 1
        self.rst_q = 0

        # memories keep their contents through reset
        self.context_ram = [None] * CONTEXT_COUNT
        self.history = [[None] * HISTORY_DEPTH, [None] * HISTORY_DEPTH]

        # output register
        self.out_valid = 0
        self.out_user = 0
        self.out_data = 0

        self.reset_state()

    def reset_state(self):
        self.words = []
        self.coefficients = identity_set(self.count)
        self.copies = [copy12(c) for c in self.coefficients]
        self.modulation = DEFAULT_MODULATION
        self.step_size = DEFAULT_STEP
        self.frozen = 0
        self.radii = list(DEFAULT_RADII)
        self.thresholds = list(DEFAULT_THRESHOLDS)
        self.pilot = DEFAULT_PILOT
        self.k = 0
        self.write_pointer = 0
        self.previous_basis = ZERO_BASIS
        self.previous_present = False
        self.written = [False] * CONTEXT_COUNT
        self.active = 0
        self.switch_dropped = 0
        self.bad_packet = 0
        self.last_switch_edge = None

    def log(self, name, **fields):
        if self.trace:
            fields["event"] = name
            fields["edge"] = self.edge
            self.events.append(fields)

    def step(self, rst_n, valid, user, data):
        """Advance one rising edge; return the expect word for this cycle."""
        resetting = not self.rst_q

        # run the pipeline or clear it
        output_word = None
        if resetting:
            self.reset_state()
            self.log("reset")
        else:
            output_word = self.advance()

        # capture the input register
        if rst_n and valid:
            self.words.append(Word(self.edge, user, data))

        # load the output register
        if not rst_n or resetting:
            self.compare = True
            self.out_valid = 0
            self.out_user = 0
        elif output_word is not None:
            self.out_valid = 1
            self.out_user, self.out_data = output_word
        else:
            self.out_valid = 0

        self.rst_q = rst_n
        self.edge += 1

        expect = 0
        if self.compare:
            expect = EXPECT_COMPARE | (self.out_valid << 52) | (self.out_user << 48)
            if self.out_valid:
                expect |= self.out_data
        return expect

    def advance(self):
        output_word = None

        # act youngest first, so an R-time action precedes a U write at the same edge
        for word in reversed(self.words):
            stage = self.edge - word.edge
            if word.config:
                self.config_stage(word, stage)
            else:
                self.data_stage(word, stage)
            if stage == STAGE_OUT and word.output is not None:
                output_word = word.output

        self.words = [word for word in self.words if self.edge - word.edge < STAGE_U]
        return output_word

    # Configuration words

    def config_stage(self, word, stage):
        kind = word.kind
        payload = word.payload

        if stage == STAGE_P:
            self.classify(word)

        elif stage == STAGE_CONTEXT_READ and word.accepted:
            word.context_data = self.context_ram[field(payload, 0, 8)]

        elif stage == STAGE_W:
            self.act_at_w(word)

        elif stage == STAGE_S2 and not word.bad:
            if kind == KIND_MODULATION:
                self.modulation = field(payload, 0, 2)
            elif kind == KIND_RING:
                self.thresholds[field(payload, 0, 2)] = field(payload, 14, 16)

        elif stage == STAGE_S3 and not word.bad:
            if kind == KIND_RING:
                self.radii[field(payload, 0, 2)] = field(payload, 2, 12)
            elif kind == KIND_PILOT:
                self.pilot = (signed_field(payload, 0, 12), signed_field(payload, 12, 12))

        elif stage == STAGE_G3 and not word.bad:
            if kind == KIND_STEP:
                self.step_size = field(payload, 0, 4)

    def classify(self, word):
        kind = word.kind
        payload = word.payload
        if kind == 0 or kind > KIND_FREEZE:
            word.bad = True
        elif kind in (KIND_LOAD, KIND_READBACK) and field(payload, 0, 3) >= self.count:
            word.bad = True
        elif kind == KIND_RING and field(payload, 0, 2) == 3:
            word.bad = True

        # space context switches
        if kind == KIND_SWITCH:
            last = self.last_switch_edge
            if last is None or word.edge - last >= SWITCH_SPACING:
                word.accepted = True
                self.last_switch_edge = word.edge

    def act_at_w(self, word):
        kind = word.kind
        payload = word.payload

        if word.bad:
            self.bad_packet = 1
            self.log("bad", word=word.edge, kind=kind)
            return

        if kind == KIND_SWITCH:
            if word.accepted:
                self.switch_context(word, field(payload, 0, 8))
            else:
                self.switch_dropped = 1
                self.log("dropped", word=word.edge, target=field(payload, 0, 8))

        elif kind == KIND_LOAD:
            j = field(payload, 0, 3)
            value = (signed_field(payload, 3, 16), signed_field(payload, 19, 16))
            self.coefficients[j] = value
            cancelled = self.cancel_pending(word, j)
            self.log("load", word=word.edge, j=j, value=value, cancelled=cancelled)

        elif kind == KIND_READBACK:
            j = field(payload, 0, 3)
            ci, cq = self.coefficients[j]
            data = pack(ci, 16) | (pack(cq, 16) << 16) | (j << 32) | (KIND_READBACK << 36)
            data |= self.active << 40
            word.output = (1, data)
            self.log("readback", word=word.edge, j=j, value=(ci, cq), active=self.active)

        elif kind == KIND_STATUS:
            data = self.active | (self.k << 8) | (self.frozen << 11)
            data |= int(self.written[self.active]) << 12
            data |= self.switch_dropped << 13
            data |= self.bad_packet << 14
            data |= self.window << 15
            data |= KIND_STATUS << 36
            word.output = (1, data)
            self.log("status", word=word.edge, active=self.active, k=self.k, frozen=self.frozen,
                     written=int(self.written[self.active]), dropped=self.switch_dropped,
                     bad=self.bad_packet)

        elif kind == KIND_FREEZE:
            self.frozen = field(payload, 0, 1)

    def switch_context(self, word, target):
        saved = list(self.coefficients)
        self.context_ram[self.active] = saved
        restored_written = self.written[target]
        self.written[self.active] = True

        # restore the new set
        if target != self.active:
            if restored_written:
                if word.context_data is None:
                    raise RuntimeError("restore of context %d reads an unwritten word" % target)
                self.coefficients = list(word.context_data)
            else:
                self.coefficients = identity_set(self.count)

        cancelled = self.cancel_pending(word, None)
        self.log("switch", word=word.edge, source=self.active, target=target, saved=saved,
                 restored=list(self.coefficients), restored_written=restored_written,
                 cancelled=cancelled)
        self.active = target

    def cancel_pending(self, word, index):
        """Cancel updates of beats ahead of word whose U write is at this edge or later."""
        cancelled = []
        for other in self.words:
            if other.config or other.edge >= word.edge or not other.adapting or other.cancelled:
                continue
            if other.edge + STAGE_U < self.edge:
                continue
            if index is None or other.k == index:
                other.cancelled = True
                cancelled.append(other.edge)
        return cancelled

    # Data beats

    def data_stage(self, word, stage):
        if stage == STAGE_W:
            self.capture_window(word)

        elif stage == STAGE_OUT:
            y0, y1 = word.y
            data = pack(y0[0], 12) | (pack(y0[1], 12) << 12)
            data |= (pack(y1[0], 12) << 24) | (pack(y1[1], 12) << 36)
            word.output = (word.user & 0xE, data)

        elif stage == STAGE_S2:
            word.decisions = [decide(y, self.modulation, self.thresholds) for y in word.y]

        elif stage == STAGE_S3:
            # the history address is sampled at this edge too
            targets = []
            for lane in range(2):
                if word.pilot[lane]:
                    targets.append(self.pilot)
                else:
                    targets.append(ideal_point(word.decisions[lane], self.radii))
            word.errors = [error(targets[lane], word.y[lane]) for lane in range(2)]
            if word.adapting:
                word.regressors = self.read_history(word)

        elif stage == STAGE_G3 and word.adapting:
            products = [lane_product(word.errors[lane], word.regressors[lane]) for lane in range(2)]
            gradient = (products[0][0] + products[1][0], products[0][1] + products[1][1])
            word.delta = step_delta(gradient, self.step_size)

        elif stage == STAGE_U and word.adapting:
            if word.cancelled:
                self.log("update", beat=word.edge, j=word.k, applied=False,
                         before=self.coefficients[word.k], after=self.coefficients[word.k])
                return
            ci, cq = self.coefficients[word.k]
            value = (sat(ci + word.delta[0], 16), sat(cq + word.delta[1], 16))
            self.log("update", beat=word.edge, j=word.k, applied=True, delta=word.delta,
                     before=(ci, cq), after=value, errors=word.errors)
            self.coefficients[word.k] = value

    def capture_window(self, word):
        # load the copies and form the taps
        self.copies = [copy12(c) for c in self.coefficients]
        current = [basis(word.samples[0]), basis(word.samples[1])]
        if self.window == 2:
            taps = ([current[0], self.previous_basis], [current[1], current[0]])
        else:
            taps = ([current[0]], [current[1]])
        word.y = [combine(self.copies, taps[lane]) for lane in range(2)]

        # write the history and the previous beat
        word.present = self.previous_present
        word.address = self.write_pointer
        self.history[0][self.write_pointer] = current[0]
        self.history[1][self.write_pointer] = current[1]
        self.write_pointer = (self.write_pointer + 1) % HISTORY_DEPTH
        self.previous_basis = current[1]
        self.previous_present = True

        # assign the update index
        word.adapting = not word.exclude and not self.frozen
        if word.adapting:
            word.k = self.k
            self.k = (self.k + 1) % self.count
        self.log("beat", beat=word.edge, k=word.k, y=word.y, address=word.address)

    def read_history(self, word):
        tap = word.k // 3
        order = word.k % 3
        address = word.address
        if tap == 0:
            entries = (self.history[0][address], self.history[1][address])
            return [entries[0][order], entries[1][order]]
        lane1 = self.history[0][address]
        if not word.present:
            return [(0, 0), lane1[order]]
        older = self.history[1][(address - 1) % HISTORY_DEPTH]
        if older is None:
            raise RuntimeError("gradient reads an unwritten history entry")
        return [older[order], lane1[order]]


# Files

def stim_word(rst_n, valid, user, data):
    return STIM_PRESENT | (rst_n << 45) | (valid << 44) | (user << 40) | data


def parse_hex_lines(text):
    values = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_stim(path):
    with open(path) as handle:
        values = parse_hex_lines(handle.read())
    cycles = []
    for value in values:
        if not value & STIM_PRESENT:
            break
        cycles.append((field(value, 45, 1), field(value, 44, 1), field(value, 40, 4), field(value, 0, 40)))
    return cycles


def simulate(cycles, window=2, trace=False):
    model = Model(window, trace)
    expect = [model.step(*cycle) for cycle in cycles]
    return expect, model


def format_stim(cycles):
    return ["%012x" % stim_word(*cycle) for cycle in cycles]


def format_expect(expect):
    return ["%014x" % value for value in expect]


def compare_expect(expected, actual):
    """Return a list of (cycle, expected, actual) for differing lines."""
    differences = []
    for cycle in range(max(len(expected), len(actual))):
        want = expected[cycle] if cycle < len(expected) else None
        got = actual[cycle] if cycle < len(actual) else None
        if want != got:
            differences.append((cycle, want, got))
    return differences


def main():
    parser = argparse.ArgumentParser(description="SUMATRA-NLEQ reference model")
    parser.add_argument("stim", help="stimulus file (.stim)")
    parser.add_argument("--window", type=int, default=2, choices=(1, 2))
    parser.add_argument("--check", metavar="EXPECT", help="compare with an expect file instead of printing")
    arguments = parser.parse_args()

    # run the model
    start = time.time()
    cycles = read_stim(arguments.stim)
    expect, _ = simulate(cycles, arguments.window)
    elapsed = time.time() - start
    print("model: %d cycles in %.2f s" % (len(cycles), elapsed), file=sys.stderr)

    # print the expect lines
    if arguments.check is None:
        print("// generated by model/nleq_model.py, do not edit")
        for line in format_expect(expect):
            print(line)
        return 0

    # compare with a given expect file
    with open(arguments.check) as handle:
        given = parse_hex_lines(handle.read())
    differences = compare_expect(given, expect)
    for cycle, want, got in differences[:10]:
        print("cycle %d: file %s model %s" % (cycle, "%014x" % want if want is not None else "none",
                                             "%014x" % got if got is not None else "none"))
    if differences:
        print("CHECK FAIL: %d of %d lines differ" % (len(differences), len(expect)))
        return 1
    print("CHECK PASS: %d lines" % len(expect))
    return 0


if __name__ == "__main__":
    sys.exit(main())
