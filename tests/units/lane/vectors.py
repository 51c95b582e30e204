"""Writes the lane test's job words, normal words and expected updates from the engine model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import engine, fp32  # noqa: E402
from model.descriptor import pack_run  # noqa: E402
from model.driver import RunParameters, build_run  # noqa: E402
from model.icdf_table import read_hex  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
TABLE = ROOT / "tests" / "cases" / "icdf_table.hex"

# U, N, B, T, mode
# mode bits: 1 random update back-pressure, 2 slow normal feed, 4 discard instead of start,
# 8 reset in the middle of the run (its updates are not checked), 16 throughput window,
# 32 underlyings 0 and 1 with equal log prices, so the worst underlying is chosen by a tie,
# 64 normals of any FP32 value (wide, infinite, NaN, subnormal), checked against lane_reference,
# 128 reset while the job words are still arriving (nothing of the job is checked)
JOBS = [
    (1, 8, 3, 4, 0),
    (3, 8, 1, 5, 1),
    (4, 64, 1, 8, 16),
    (2, 16, 1, 2, 4),
    (8, 64, 3, 2, 1),
    (1, 64, 1, 1, 0),
    (4, 8, 3, 1, 1),
    (2, 16, 2, 3, 2),
    (3, 16, 2, 3, 8),
    (8, 8, 1, 3, 3),
    (1, 8, 2, 1, 1),
    (5, 32, 2, 2, 1),
    (7, 8, 2, 2, 0),
    (6, 16, 1, 3, 2),
    (1, 8, 6, 1, 1),
    (2, 8, 1, 64, 0),
    (3, 8, 2, 2, 32),
    (2, 8, 2, 3, 64),
    (5, 16, 1, 2, 65),
    (4, 8, 1, 2, 128),
    (4, 8, 1, 2, 1),
]

SPECIAL_NORMALS = [0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001, 0x80400000, 0x80000000, 0x00000000,
                   0x41000000, 0xC1000000, 0x40FFFFFF, 0x42C80000, 0xC2C80000]


def run_parameters(generator, count, paths, batches, steps, tag):
    loadings = [(generator.uniform(-0.6, 0.6), generator.uniform(-0.4, 0.4)) for _ in range(count)]
    return RunParameters(
        spots=[generator.uniform(90.0, 110.0) for _ in range(count)],
        levels=[100.0] * count,
        vols=[generator.uniform(0.15, 0.45) for _ in range(count)],
        rate=0.03,
        dividends=[generator.uniform(0.0, 0.02) for _ in range(count)],
        loadings=loadings,
        maturity=generator.uniform(0.5, 2.0),
        steps=steps,
        paths=paths,
        batches=batches,
        coupon=0.05,
        coupon_mask=generator.getrandbits(steps),
        knock_in=math.log(generator.uniform(0.7, 0.92)),
        coupon_level=math.log(generator.uniform(0.9, 1.05)),
        seed=generator.getrandbits(64),
        tag=tag,
        position=generator.randrange(256),
    )


def lane_reference(job, underlyings, normals):
    """Update words of a job whose normal words (lane order, odd path in the high half) are given."""
    count = job["underlyings"]
    paths = job["paths"]
    steps = job["steps"]
    words = iter(normals)
    updates = []
    for _ in range(job["batches"]):
        state = [[(e["x0"], fp32.ONE, fp32.POS_ZERO, fp32.POS_ZERO) for e in underlyings] for _ in range(paths)]
        knocked = [False] * paths
        coupons = [0] * paths
        scores = [[0, 0, 0] for _ in range(paths)]
        for t in range(steps):
            for pair in range(paths // 2):
                pair_words = [next(words) for _ in range(count)]
                for side in range(2):
                    p = 2 * pair + side
                    z_values = [(word >> (32 * side)) & 0xFFFFFFFF for word in pair_words]
                    new_state = []
                    for u, e in enumerate(underlyings):
                        x, ts, tv, tr = state[p][u]
                        z_bits = z_values[u]
                        new_state.append((
                            fp32.fma(x, job["m_price"], fp32.fma(e["a_price"], z_bits, e["b_price"])),
                            fp32.fma(ts, job["m_spot"], fp32.fma(fp32.POS_ZERO, z_bits, fp32.POS_ZERO)),
                            fp32.fma(tv, job["m_vol"], fp32.fma(job["sqrt_dt"], z_bits, e["b_vol"])),
                            fp32.fma(tr, job["m_rate"], fp32.fma(fp32.POS_ZERO, z_bits, job["dt"]))))
                    state[p] = new_state

                    worst = 0
                    for u in range(1, count):
                        if fp32.less(new_state[u][0], new_state[worst][0]):
                            worst = u
                    xmin = new_state[worst][0]
                    knocked[p] = knocked[p] or fp32.le(xmin, job["lb"])
                    if (job["coupon_mask"] >> t) & 1 and fp32.ge(xmin, job["lc"]):
                        coupons[p] += 1

                    a_s, a_r, a_v = scores[p]
                    y0 = y1 = e0 = e1 = 0
                    for u, e in enumerate(underlyings):
                        z = fp32.zq(z_values[u])
                        zz = (z * z) >> 12
                        if t == 0:
                            a_s = engine.wrap(a_s + e["cS"] * z, 48)
                        a_r = engine.wrap(a_r + e["cR"] * z, 48)
                        a_v = engine.wrap(a_v + e["cQ"] * z + e["g"] * zz, 48)
                        y0 = engine.wrap(y0 + e["p0"] * z, 40)
                        y1 = engine.wrap(y1 + e["p1"] * z, 40)
                        e0 = engine.wrap(e0 + e["h0"] * z, 40)
                        e1 = engine.wrap(e1 + e["h1"] * z, 40)
                    cross = (engine.sat16(y0 >> job["sY"]) * engine.sat16(e0 >> job["sE"])
                             + engine.sat16(y1 >> job["sY"]) * engine.sat16(e1 >> job["sE"]))
                    scores[p] = [a_s, a_r, engine.wrap(a_v - cross + job["kV"], 48)]

        sums = [0] * 8
        for p in range(paths):
            worst = 0
            for u in range(1, count):
                if fp32.less(state[p][u][0], state[p][worst][0]):
                    worst = u
            greeks = engine.payoff(*state[p][worst], knocked[p], coupons[p], job, *scores[p])
            for g in range(8):
                sums[g] = (sums[g] + fp32.fix64(greeks[g])) & ((1 << 64) - 1)
        updates += sums
    return updates


def wild_normal(generator):
    """An FP32 normal from a mix of ordinary, wide and special values."""
    pick = generator.random()
    if pick < 0.7:
        return fp32.f2b(generator.gauss(0.0, 1.0))
    if pick < 0.85:
        return fp32.f2b(generator.gauss(0.0, 1.0) * generator.choice((8.0, 100.0, 1e30)))
    if pick < 0.95:
        return generator.choice(SPECIAL_NORMALS)
    return generator.getrandbits(32)


def lane_words(words, start):
    """64-bit halves in the order the sequencer sends them, then the command."""
    halves = []
    for word in words:
        halves.append(word & ((1 << 64) - 1))
        halves.append(word >> 64)
    return [(0, half) for half in halves] + [(1, 1 if start else 0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    table = read_hex(TABLE)
    args.out.mkdir(parents=True, exist_ok=True)

    job_lines = []
    word_lines = []
    normal_lines = []
    update_lines = []

    for index, (count, paths, batches, steps, mode) in enumerate(JOBS):
        run = build_run(run_parameters(generator, count, paths, batches, steps, index + 1))
        if mode & 32:
            # no price noise, so x stays equal while the tangents still differ
            for e in run.underlyings[:2]:
                e.update(x0=run.underlyings[0]["x0"], a_price=fp32.POS_ZERO, b_price=run.underlyings[0]["b_price"])
            run.words = pack_run(run.job, run.underlyings)
        start = not mode & (4 | 128)
        words = lane_words(run.words, start)
        normals = []
        updates = []
        if mode & 64:
            total = batches * steps * (paths // 2) * count
            normals = [wild_normal(generator) << 32 | wild_normal(generator) for _ in range(total)]
            position = run.job["position"]
            updates = [g % 8 << 72 | position << 64 | value
                       for g, value in enumerate(lane_reference(run.job, run.underlyings, normals))]
        elif start:
            trace = engine.run_job(run.job, run.underlyings, table, detail=2)
            for batch in trace.batches:
                for t in range(steps):
                    for pair in range(paths // 2):
                        even = batch.paths[2 * pair].normals[t]
                        odd = batch.paths[2 * pair + 1].normals[t]
                        for u in range(count):
                            normals.append(odd[u] << 32 | even[u])
                for greek, value in enumerate(batch.updates):
                    updates.append(greek << 72 | trace.position << 64 | value)

        job_lines.append(f"{mode:02x}{len(words):04x}{len(normals):04x}{len(updates):04x}")
        word_lines += [f"{last:x}{data:016x}" for last, data in words]
        normal_lines += [f"{word:016x}" for word in normals]
        update_lines += [f"{word:019x}" for word in updates]

    (args.out / "jobs.hex").write_text("\n".join(job_lines) + "\n")
    (args.out / "words.hex").write_text("\n".join(word_lines) + "\n")
    (args.out / "normals.hex").write_text("\n".join(normal_lines) + "\n")
    (args.out / "updates.hex").write_text("\n".join(update_lines) + "\n")
    (args.out / "sizes.svh").write_text(
        f"localparam int JOB_COUNT = {len(job_lines)};\n"
        f"localparam int WORD_COUNT = {len(word_lines)};\n"
        f"localparam int NORMAL_COUNT = {len(normal_lines)};\n"
        f"localparam int UPDATE_COUNT = {len(update_lines)};\n")


if __name__ == "__main__":
    main()
