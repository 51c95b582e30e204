import pytest

from model import scenarios, streams
from model.engine import Engine
from test_engine import TABLE


def test_descriptor_stream_round_trip(tmp_path):
    packets = scenarios.faults()
    path = tmp_path / "faults.desc.hex"
    streams.write_lines(path, streams.packets_to_lines(packets), "test")
    assert streams.lines_to_packets(streams.read_words(path)) == packets


def test_result_stream_round_trip(tmp_path):
    engine = Engine(detail=0)
    engine.load_table(TABLE)
    records = engine.run(scenarios.single())
    path = tmp_path / "single.res.hex"
    streams.write_lines(path, streams.records_to_lines(records), "test")
    assert streams.lines_to_records(streams.read_words(path)) == records
    assert [len(r) for r in records] == [1, 9]


def test_stream_without_last_is_refused():
    with pytest.raises(ValueError):
        streams.lines_to_packets([1, 2])
    with pytest.raises(ValueError):
        streams.lines_to_records([(1 << 64) | 5, 6])


def test_fault_scenario_records():
    engine = Engine(detail=0)
    engine.load_table(TABLE)
    records = engine.run(scenarios.faults())
    kinds = [record[0] & 0xF for record in records]
    assert kinds == [1] + [2] * 11 + [1, 3]
    codes = [(record[0] >> 16) & 0xFF for record in records[1:12]]
    indices = [(record[0] >> 24) & 0xFF for record in records[1:12]]
    assert codes == [1, 2, 2, 3, 3, 3, 3, 4, 4, 3, 4]
    assert indices == [0, 0, 7, 0, 0, 0, 1, 5, 11, 0, 1]
    assert len(records[-1]) == 9 and records[-1][0] == 0x3 | (9 << 8) | (3 << 16) | (1 << 32)
