"""Writes the normal generator test's context words and expected bus words from the model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import corr, fp32, icdf, rng  # noqa: E402
from model.icdf_table import read_hex  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
TABLE = ROOT / "tests" / "cases" / "icdf_table.hex"
COMMAND = 63

# lane, U, N, B, T, start (False discards the context after writing it), the number of words
# after which the bench discards the running job (0 for none) and starts the next one on the
# same lane at once, the number of words after which it resets the generator in the middle of
# the job (0 for none), and the coefficients: a real correlation, any 16-bit words, or the most
# negative word everywhere. The last four jobs run together at full rate after the reset.
JOBS = [
    (0, 1, 8, 2, 5, True, 0, 0, "real"),
    (1, 3, 64, 2, 2, True, 0, 0, "real"),
    (2, 8, 8, 2, 3, True, 0, 0, "any"),
    (3, 8, 64, 1, 1, True, 0, 0, "real"),
    (0, 3, 8, 2, 2, False, 0, 0, "real"),
    (0, 8, 64, 2, 1, True, 0, 0, "real"),
    (2, 1, 64, 2, 2, True, 50, 0, "real"),
    (2, 3, 8, 2, 2, True, 0, 0, "real"),
    (1, 5, 8, 3, 2, True, 0, 0, "most negative"),
    (3, 3, 64, 2, 2, True, 0, 45, "real"),
    (3, 2, 8, 2, 2, True, 0, 0, "any"),
    (0, 1, 8, 1, 1, True, 0, 0, "real"),
    (0, 8, 64, 1, 2, True, 0, 0, "real"),
    (1, 8, 64, 1, 2, True, 0, 0, "real"),
    (2, 8, 64, 1, 2, True, 0, 0, "real"),
    (3, 8, 64, 1, 2, True, 0, 0, "real"),
]


def loadings(generator, count):
    """Factor loadings and own variances of a random correlation with unit variances."""
    result = []
    variances = []
    for _ in range(count):
        b0 = generator.uniform(-0.8, 0.8)
        b1 = generator.uniform(-0.5, 0.5)
        result.append((b0, b1))
        variances.append(max(0.05, 1.0 - b0 * b0 - b1 * b1))
    return result, variances


def shape_word(tag, count_u, count_n, count_b, count_t):
    return (1 | tag << 8 | count_u << 24 | count_n << 32 | count_b << 40 | count_t << 56)


def job_words(seed, tag, count_u, count_n, count_b, count_t, coefs, table):
    """Bus words of one job in the lane's order: batch, step, pair, underlying."""
    words = []
    for b in range(count_b):
        for t in range(count_t):
            for k in range(count_n // 2):
                normals_a = []
                normals_b = []
                for u in range(count_u):
                    x0, x1 = rng.uniforms(seed, tag, count_n, b, t, k, u)
                    normals_a.append(icdf.icdf(x0, table))
                    normals_b.append(icdf.icdf(x1, table))
                z_a = corr.apply(normals_a, coefs)
                z_b = corr.apply(normals_b, coefs)
                for u in range(count_u):
                    words.append(fp32.q21(z_b[u]) << 32 | fp32.q21(z_a[u]))
    return words


def q21_cases(generator, count=4000):
    """Converter inputs over the whole 33-bit range of z, with the rounding ties, and the model's FP32."""
    values = [0, 1, -1, (1 << 32) - 1, -(1 << 32), (1 << 24) + 1, (1 << 25) + 3, -(1 << 25) - 2, (1 << 26) + 6]
    for _ in range(count):
        width = generator.randint(1, 33)
        values.append(generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1))
    return [f"{value & ((1 << 33) - 1):09x}_{fp32.q21(value):08x}" for value in values]


def icdf_cases(generator, table, per_segment=6):
    """Uniforms that reach every segment of both signs, at its ends and inside, with the model's normal."""
    distances = [0, 1, 2, 3]
    for seg in range(4, 120):
        e = seg // 4 + 1
        low = (1 << e) + (seg % 4) * (1 << (e - 2))
        high = low + (1 << (e - 2)) - 1
        distances += [low, high] + [generator.randint(low, high) for _ in range(per_segment - 2)]
    lines = []
    for d in distances:
        for uniform in (d, (1 << 31) | (~d & 0x7FFFFFFF)):
            lines.append(f"{uniform:08x}_{icdf.icdf(uniform, table) & 0x1FFFFFF:07x}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    table = read_hex(TABLE)
    cfg_lines = []
    job_lines = []
    expected_lines = []

    for number, (lane, count_u, count_n, count_b, count_t, start, stop_after, reset_after, kind) in enumerate(JOBS):
        seed = generator.getrandbits(64)
        tag = generator.getrandbits(8)
        if kind == "real":
            coefs = corr.quantize(corr.coefficients(*loadings(generator, count_u)))
        elif kind == "any":
            coefs = [tuple(generator.randint(-32768, 32767) for _ in range(5)) for _ in range(count_u)]
        else:
            coefs = [(-32768,) * 5] * count_u

        first_cfg = len(cfg_lines)
        words = [(0, seed), (1, shape_word(tag, count_u, count_n, count_b, count_t))]
        for u, (a0, a1, own, g0, g1) in enumerate(coefs):
            low = (a0 & 0xFFFF) | (a1 & 0xFFFF) << 16 | (own & 0xFFFF) << 32 | (g0 & 0xFFFF) << 48
            words.append((16 + 2 * u, low))
            words.append((17 + 2 * u, g1 & 0xFFFF))
        # Context words come in any order, but the job that follows a discard writes its seed
        # first, while words of the discarded job are still in flight.
        if number > 0 and JOBS[number - 1][6] and JOBS[number - 1][0] == lane:
            words = [words[0]] + list(reversed(words[1:]))
        else:
            generator.shuffle(words)
        words.append((COMMAND, 1 if start else 0))
        cfg_lines += [f"{lane << 70 | addr << 64 | data:018x}" for addr, data in words]

        first_expected = len(expected_lines)
        if start:
            expected = job_words(seed, tag, count_u, count_n, count_b, count_t, coefs, table)
            expected_lines += [f"{word:016x}" for word in expected]
        count = len(expected_lines) - first_expected
        job_lines.append(f"{lane:02x}_{first_cfg:08x}_{len(words):08x}_{first_expected:08x}_{count:08x}"
                         f"_{reset_after:08x}_{stop_after:08x}")
        print(f"job {number}: lane {lane}, U={count_u} N={count_n} B={count_b} T={count_t}, {kind}, {count} words")

    args.output.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/units/normgen/vectors.py\n"
    (args.output / "cfg.hex").write_text(header + "\n".join(cfg_lines) + "\n")
    (args.output / "jobs.hex").write_text(header + "\n".join(job_lines) + "\n")
    (args.output / "expected.hex").write_text(header + "\n".join(expected_lines) + "\n")
    icdf_lines = icdf_cases(generator, table)
    (args.output / "icdf.hex").write_text(header + "\n".join(icdf_lines) + "\n")
    q21_lines = q21_cases(generator)
    (args.output / "q21.hex").write_text(header + "\n".join(q21_lines) + "\n")
    (args.output / "counts.svh").write_text(
        header + f"localparam int JOB_COUNT = {len(job_lines)};\n"
        f"localparam int CFG_COUNT = {len(cfg_lines)};\n"
        f"localparam int EXPECTED_COUNT = {len(expected_lines)};\n"
        f"localparam int Q21_COUNT = {len(q21_lines)};\n"
        f"localparam int ICDF_COUNT = {len(icdf_lines)};\n")


if __name__ == "__main__":
    main()
