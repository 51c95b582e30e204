"""Transaction-level model of the engine, exact in every value that reaches a port."""

from dataclasses import dataclass, field

from model import corr, fp32
from model.descriptor import (ERROR_FIELD, ERROR_LENGTH, ERROR_OPCODE, ERROR_RESERVED, OP_DRAIN, OP_RUN,
                              RESERVED_MASKS, done_record, drain_header, error_record, unpack_run)
from model.icdf import icdf
from model.rng import uniforms

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
POSITIONS = 256
GREEKS = 8


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def check_packet(words):
    """(code, word index) of the first fault of a descriptor packet, or None."""
    d0 = words[0]
    opcode = d0 & 0xF
    if opcode not in (OP_RUN, OP_DRAIN):
        return ERROR_OPCODE, 0

    if opcode == OP_DRAIN:
        if d0 & RESERVED_MASKS["drain"]:
            return ERROR_RESERVED, 0
        first = (d0 >> 16) & 0xFF
        count_minus_one = (d0 >> 24) & 0xFF
        if first + count_minus_one > POSITIONS - 1:
            return ERROR_FIELD, 0
        if len(words) > 1:
            return ERROR_LENGTH, 1
        return None

    if d0 & RESERVED_MASKS["D0"]:
        return ERROR_RESERVED, 0
    underlyings = (d0 >> 24) & 0xF
    paths = (d0 >> 32) & 0x7F
    batches = (d0 >> 40) & 0xFFFF
    steps = (d0 >> 56) & 0x7F
    if not (1 <= underlyings <= 8 and paths % 2 == 0 and 8 <= paths <= 64 and batches >= 1 and 1 <= steps <= 64):
        return ERROR_FIELD, 0

    expected = 5 + 3 * underlyings
    for index, word in enumerate(words):
        if index == expected:
            return ERROR_LENGTH, index
        if index == 1 and (word & MASK64) >> steps:
            return ERROR_FIELD, index
        if index == 4 and word & RESERVED_MASKS["D4"]:
            return ERROR_RESERVED, index
        if index >= 5 and (index - 5) % 3 == 2 and word & RESERVED_MASKS["E2"]:
            return ERROR_RESERVED, index
        # a short packet is reported at its last word, the one that carried job_last
        if index == len(words) - 1 and index < expected - 1:
            return ERROR_LENGTH, index
    return None


@dataclass
class PathTrace:
    greeks: list
    worst: int
    x: int
    ts: int
    tv: int
    tr: int
    knocked_in: bool
    coupons: int
    aS: int
    aR: int
    aV: int
    normals: list = None


@dataclass
class BatchTrace:
    updates: list
    paths: list = field(default_factory=list)


@dataclass
class JobTrace:
    tag: int
    position: int
    batches: list = field(default_factory=list)


def generator_words(job, underlyings, table, batch):
    """The generator's normal words of one batch, in the lane's order (time step, pair, underlying).

    Each word holds the even path's normal in bits 31:0 and the odd path's in bits 63:32.
    """
    count = job["underlyings"]
    correlation = [(e["A0"], e["A1"], e["L"], e["G0"], e["G1"]) for e in underlyings]
    words = []
    for t in range(job["steps"]):
        for pair in range(job["paths"] // 2):
            raw_a = []
            raw_b = []
            for u in range(count):
                r0, r1 = uniforms(job["seed"], job["tag"], job["paths"], batch, t, pair, u)
                raw_a.append(icdf(r0, table))
                raw_b.append(icdf(r1, table))
            even = corr.apply(raw_a, correlation)
            odd = corr.apply(raw_b, correlation)
            words += [fp32.q21(odd[u]) << 32 | fp32.q21(even[u]) for u in range(count)]
    return words


def run_batch(job, underlyings, words, detail=1):
    """Eight batch sums of one batch from its normal words, which may hold any FP32 values."""
    count = job["underlyings"]
    paths = job["paths"]
    steps = job["steps"]
    sqrt_dt = job["sqrt_dt"]
    dt = job["dt"]
    m_price, m_spot, m_vol, m_rate = job["m_price"], job["m_spot"], job["m_vol"], job["m_rate"]
    lb, lc, mask = job["lb"], job["lc"], job["coupon_mask"]
    shift_y, shift_e, k_v = job["sY"], job["sE"], job["kV"]
    if len(words) != steps * (paths // 2) * count:
        raise ValueError(f"{len(words)} normal words for a batch of {steps * (paths // 2) * count}")

    state = [[(e["x0"], fp32.ONE, fp32.POS_ZERO, fp32.POS_ZERO) for e in underlyings] for _ in range(paths)]
    knocked = [False] * paths
    coupons = [0] * paths
    score_s = [0] * paths
    score_r = [0] * paths
    score_v = [0] * paths
    normals = [[] for _ in range(paths)] if detail >= 2 else None
    next_word = iter(words)

    for t in range(steps):
        for pair in range(paths // 2):
            pair_words = [next(next_word) for _ in range(count)]
            for side in range(2):
                p = 2 * pair + side
                z_values = [(word >> (32 * side)) & MASK32 for word in pair_words]
                if normals is not None:
                    normals[p].append(z_values)

                # path step
                new_state = []
                for u, e in enumerate(underlyings):
                    z_bits = z_values[u]
                    x, ts, tv, tr = state[p][u]
                    x = fp32.fma(x, m_price, fp32.fma(e["a_price"], z_bits, e["b_price"]))
                    ts = fp32.fma(ts, m_spot, fp32.fma(fp32.POS_ZERO, z_bits, fp32.POS_ZERO))
                    tv = fp32.fma(tv, m_vol, fp32.fma(sqrt_dt, z_bits, e["b_vol"]))
                    tr = fp32.fma(tr, m_rate, fp32.fma(fp32.POS_ZERO, z_bits, dt))
                    new_state.append((x, ts, tv, tr))
                state[p] = new_state

                # barrier and coupons
                worst = 0
                for u in range(1, count):
                    if fp32.less(new_state[u][0], new_state[worst][0]):
                        worst = u
                xmin = new_state[worst][0]
                if fp32.le(xmin, lb):
                    knocked[p] = True
                if (mask >> t) & 1 and fp32.ge(xmin, lc):
                    coupons[p] += 1

                # scores
                y0 = y1 = e0 = e1 = 0
                a_s, a_r, a_v = score_s[p], score_r[p], score_v[p]
                for u, e in enumerate(underlyings):
                    z = fp32.zq(z_values[u])
                    zz = (z * z) >> 12
                    if t == 0:
                        a_s = wrap(a_s + e["cS"] * z, 48)
                    a_r = wrap(a_r + e["cR"] * z, 48)
                    a_v = wrap(a_v + e["cQ"] * z + e["g"] * zz, 48)
                    y0 = wrap(y0 + e["p0"] * z, 40)
                    y1 = wrap(y1 + e["p1"] * z, 40)
                    e0 = wrap(e0 + e["h0"] * z, 40)
                    e1 = wrap(e1 + e["h1"] * z, 40)
                cross = sat16(y0 >> shift_y) * sat16(e0 >> shift_e) + sat16(y1 >> shift_y) * sat16(e1 >> shift_e)
                score_s[p] = a_s
                score_r[p] = a_r
                score_v[p] = wrap(a_v - cross + k_v, 48)

    # payoff and emitter
    sums = [0] * GREEKS
    batch_trace = BatchTrace(updates=sums)
    for p in range(paths):
        final = state[p]
        worst = 0
        for u in range(1, count):
            if fp32.less(final[u][0], final[worst][0]):
                worst = u
        x, ts, tv, tr = final[worst]
        greeks = payoff(x, ts, tv, tr, knocked[p], coupons[p], job, score_s[p], score_r[p], score_v[p])
        for g in range(GREEKS):
            sums[g] = (sums[g] + fp32.fix64(greeks[g])) & MASK64
        if detail >= 1:
            batch_trace.paths.append(PathTrace(greeks, worst, x, ts, tv, tr, knocked[p], coupons[p],
                                               score_s[p], score_r[p], score_v[p],
                                               normals[p] if normals is not None else None))
    return batch_trace


def run_lane(job, underlyings, words, detail=1):
    """A lane's batch sums for a job whose normal words are given, one batch after another."""
    per_batch = job["steps"] * (job["paths"] // 2) * job["underlyings"]
    if len(words) != job["batches"] * per_batch:
        raise ValueError(f"{len(words)} normal words for a job of {job['batches'] * per_batch}")
    trace = JobTrace(job["tag"], job["position"])
    for batch in range(job["batches"]):
        trace.batches.append(run_batch(job, underlyings, words[batch * per_batch:(batch + 1) * per_batch], detail))
    return trace


def run_job(job, underlyings, table, detail=1):
    """Eight batch sums per batch of a checked run descriptor, with the generator's normals.

    detail 0 keeps the updates only, 1 adds each path's values, 2 adds the normals (FP32 per time step
    and underlying) of every path.
    """
    trace = JobTrace(job["tag"], job["position"])
    for batch in range(job["batches"]):
        words = generator_words(job, underlyings, table, batch)
        trace.batches.append(run_batch(job, underlyings, words, detail))
    return trace


def payoff(x, ts, tv, tr, knocked, coupons, job, a_s, a_r, a_v):
    """Eight Greek values (FP32) of one path."""
    if fp32.less(x, fp32.POS_ZERO):
        a = fp32.exp32(x)
        c_part = a
    else:
        a = fp32.POS_ZERO
        c_part = fp32.ONE
    one_minus = fp32.fma(c_part, fp32.MINUS_ONE, fp32.ONE)
    d_part = fp32.fma(fp32.i2f(coupons), job["coupon"], fp32.POS_ZERO if knocked else one_minus)

    score_s = fp32.mul(fp32.i2f(a_s), job["fS"])
    score_r = fp32.mul(fp32.i2f(a_r), job["fR"])
    score_v = fp32.mul(fp32.i2f(a_v), job["fV"])
    return [
        c_part,
        d_part,
        fp32.mul(a, ts),
        fp32.mul(a, tv),
        fp32.mul(a, tr),
        fp32.mul(d_part, score_s),
        fp32.mul(d_part, score_v),
        fp32.mul(d_part, score_r),
    ]


class Engine:
    def __init__(self, detail=1):
        self.detail = detail
        self.table = None
        self.banks = [[0] * POSITIONS for _ in range(GREEKS)]
        self.traces = []
        self.jobs_done = 0
        self.errors = 0
        self.last_error = 0
        self.step_count = 0
        self.updates = 0

    def load_table(self, entries):
        if len(entries) != 128:
            raise ValueError("the table has 128 entries")
        self.table = [e & MASK64 for e in entries]

    def run(self, descriptor_packets):
        """Result records (lists of 64-bit words) for a sequence of descriptor packets."""
        records = []
        for words in descriptor_packets:
            records += self.process(list(words))
        return records

    def process(self, words):
        fault = check_packet(words)
        if fault is not None:
            code, index = fault
            record = error_record((words[0] >> 8) & 0xFF, code, index)
            self.errors = (self.errors + 1) & MASK32
            self.last_error = record & MASK32
            return [[record]]

        if words[0] & 0xF == OP_DRAIN:
            return [self.drain(words[0])]

        if self.table is None:
            raise RuntimeError("a job ran before the inverse-CDF table was loaded")
        job, underlyings = unpack_run(words)
        trace = run_job(job, underlyings, self.table, self.detail)
        self.traces.append(trace)
        position = job["position"]
        for batch in trace.batches:
            for g in range(GREEKS):
                self.banks[g][position] = (self.banks[g][position] + batch.updates[g]) & MASK64
        self.updates = (self.updates + GREEKS * job["batches"]) & MASK32
        self.step_count = (self.step_count + job["batches"] * job["steps"] * job["paths"] * job["underlyings"]) & MASK32
        self.jobs_done = (self.jobs_done + 1) & MASK32

        # Jobs run here one after another and the lane field is left 0, because the engine may run
        # them on any lane and finish them in any order. Compare done records without bits 25:24.
        return [[done_record(job["tag"], position)]]

    def drain(self, d0):
        tag = (d0 >> 8) & 0xFF
        first = (d0 >> 16) & 0xFF
        count_minus_one = (d0 >> 24) & 0xFF
        clear = (d0 >> 32) & 1
        record = [drain_header(tag, first, count_minus_one, clear)]
        for position in range(first, first + count_minus_one + 1):
            for g in range(GREEKS):
                record.append(self.banks[g][position])
                if clear:
                    self.banks[g][position] = 0
        return record

    def bank_state(self):
        return [list(bank) for bank in self.banks]
