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
# 32 underlyings 0 and 1 with equal log prices, so the worst underlying is chosen by a tie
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
]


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
        start = not mode & 4
        words = lane_words(run.words, start)
        normals = []
        updates = []
        if start:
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
