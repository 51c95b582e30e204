"""Descriptor streams for the testbench's standard runs, with their expected results."""

import argparse
import math
import pathlib

from model import driver
from model.engine import Engine
from model.icdf_table import DEFAULT_OUTPUT, read_hex
from model.streams import banks_to_lines, packets_to_lines, records_to_lines, write_lines

GENERATOR = "model/scenarios.py"


def basket(count, loadings, tag, position, steps=12, paths=64, batches=2, seed=1):
    return driver.build_run(driver.RunParameters(
        spots=[100.0 - 2.0 * u for u in range(count)], levels=[100.0] * count,
        vols=[0.2 + 0.02 * u for u in range(count)], rate=0.03, dividends=[0.01] * count,
        loadings=loadings, maturity=1.0, steps=steps, paths=paths, batches=batches, coupon=0.02,
        coupon_mask=sum(1 << t for t in range(2, steps, 3)), knock_in=math.log(0.6),
        coupon_level=math.log(0.9), seed=0x5EED0000 + seed, tag=tag, position=position)).words


def single():
    return [basket(2, [(0.6, 0.0)] * 2, 1, 5, steps=3, paths=8), driver.drain(5, 1, clear=True, tag=2)]


def underlyings_1_3_7():
    packets = []
    for tag, count in enumerate((1, 3, 7), start=1):
        packets.append(basket(count, [(0.5, 0.1)] * count, tag, tag, seed=tag))
    return packets + [driver.drain(1, 3, tag=9)]


def pairwise_036():
    return [basket(4, [(0.6, 0.0)] * 4, 1, 40, seed=4), driver.drain(40, 1, tag=2)]


def two_factors():
    loadings = [(0.8, 0.1)] * 4 + [(0.1, -0.7)] * 4
    return [basket(8, loadings, 1, 80, steps=6, seed=8), driver.drain(80, 1, tag=2)]


def one_position():
    packets = [basket(2, [(0.5, 0.0)] * 2, tag, 7, steps=4, paths=16, seed=tag) for tag in range(1, 6)]
    return packets + [driver.drain(7, 1, clear=True, tag=6), driver.drain(7, 1, tag=7)]


def faults():
    good = basket(2, [(0.5, 0.0)] * 2, 1, 3, steps=2, paths=8, batches=1)
    return [
        good,
        driver.bad_opcode(good, 5).words,
        driver.reserved_bit(good, 0, 63).words,
        driver.reserved_bit(good, 7, 127).words,
        driver.field_out_of_range(good, "underlyings", 0).words,
        driver.field_out_of_range(good, "paths", 7).words,
        driver.field_out_of_range(good, "steps", 0).words,
        driver.field_out_of_range(good, "coupon_mask", 1 << 2).words,
        driver.truncated(good, 6).words,
        driver.extended(good).words,
        driver.field_out_of_range(driver.drain(250, 1), "count_minus_one", 6).words,
        driver.extended(driver.drain(0, 1)).words,
        good,
        driver.drain(3, 1, clear=True, tag=9),
    ]


SCENARIOS = {
    "single": single,
    "underlyings_1_3_7": underlyings_1_3_7,
    "pairwise_036": pairwise_036,
    "two_factors": two_factors,
    "one_position": one_position,
    "faults": faults,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    parser.add_argument("--table", default=str(DEFAULT_OUTPUT))
    parser.add_argument("--out", default="build/model/scenarios")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = read_hex(arguments.table)
    for name in arguments.names:
        packets = SCENARIOS[name]()
        engine = Engine(detail=0)
        engine.load_table(table)
        records = engine.run(packets)
        write_lines(out / f"{name}.desc.hex", packets_to_lines(packets), GENERATOR)
        write_lines(out / f"{name}.res.hex", records_to_lines(records), GENERATOR)
        write_lines(out / f"{name}.banks.hex", banks_to_lines(engine.bank_state()), GENERATOR)
        print(f"{name}: {len(packets)} descriptors, {len(records)} records")


if __name__ == "__main__":
    main()
