"""Expected results, bank contents and per-batch values for a descriptor stream."""

import argparse
import pathlib

from model.engine import Engine
from model.icdf_table import DEFAULT_OUTPUT, read_hex
from model.streams import banks_to_lines, lines_to_packets, read_words, records_to_lines, write_lines

GENERATOR = "model/replay.py"


def trace_lines(traces):
    lines = []
    for number, trace in enumerate(traces):
        for b, batch in enumerate(trace.batches):
            updates = " ".join(f"{u:016x}" for u in batch.updates)
            lines.append(f"job {number} tag {trace.tag:02x} batch {b} updates {updates}")
            for p, path in enumerate(batch.paths):
                values = " ".join(f"{g:08x}" for g in path.greeks)
                lines.append(f"job {number} tag {trace.tag:02x} batch {b} path {p} greeks {values}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("descriptors", help="descriptor stream (33 hex digits a word, bit 128 job_last)")
    parser.add_argument("--table", default=str(DEFAULT_OUTPUT))
    parser.add_argument("--results", required=True)
    parser.add_argument("--banks")
    parser.add_argument("--trace", help="per-batch updates and per-path Greek values")
    arguments = parser.parse_args()

    engine = Engine(detail=1 if arguments.trace else 0)
    engine.load_table(read_hex(arguments.table))
    records = engine.run(lines_to_packets(read_words(arguments.descriptors)))

    write_lines(arguments.results, records_to_lines(records), GENERATOR)
    if arguments.banks:
        write_lines(arguments.banks, banks_to_lines(engine.bank_state()), GENERATOR)
    if arguments.trace:
        pathlib.Path(arguments.trace).write_text("\n".join(trace_lines(engine.traces)) + "\n")
    print(f"{len(records)} records, {engine.jobs_done} jobs done, {engine.errors} errors")


if __name__ == "__main__":
    main()
