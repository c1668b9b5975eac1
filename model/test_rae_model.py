# =============================================================================
# test_rae_model.py : unit tests of the reference model
# =============================================================================

import os
import tempfile

from rae_model import (
    COMPARE_SWAP, CONFIG_READ, CONFIG_WRITE, CONTROL, FETCH_ADD, MASK64, MEMORY_ERROR, OK,
    REPLAY_MISS, REPLAYED, REQUEST_ERROR, STATUS, AXI_ATTR, Request, Response, Unit,
    initial_word, line_of, replay_index, set_of, slice_of, tag_of, write_cases,
)


def fetch_add(address, operand, psn, qpn=1, duplicate=False):
    return Request(FETCH_ADD, address, operand=operand, qpn=qpn, psn=psn, duplicate=duplicate)


def test_records_round_trip():
    request = Request(COMPARE_SWAP, 0x1234_5678_9ABC_DEF0, operand=MASK64, compare=5,
                      qpn=0xABCDEF, psn=0x123456, duplicate=True)
    assert Request.unpack(request.pack()) == request
    assert request.pack() >> 248 == 0
    response = Response(FETCH_ADD, REPLAYED, 0xABCDEF, 0x123456, MASK64)
    assert Response.unpack(response.pack()) == response
    assert response.pack() >> 120 == 0


def test_address_functions():
    assert line_of(0x1_0000_0040) == 0x400_0001
    assert slice_of(6) == 0 and slice_of(11) == 5
    assert set_of(0b1111110) == 63 and set_of(0b10000000) == 0
    assert tag_of(0b10000001) == 0b11
    for line in (5, 1000, 123456789):
        assert slice_of(line + 384) == slice_of(line)
        assert set_of(line + 384) == set_of(line)
        assert tag_of(line + 384) != tag_of(line)
    assert replay_index(0x010203, 0x040506) == 1 ^ 2 ^ 3 ^ 4 ^ 5 ^ 6


def test_fetch_add_and_compare_swap():
    unit = Unit()
    address = 0x8000
    start = initial_word(address >> 3)
    assert unit.request(fetch_add(address, 5, 1)).value == start
    assert unit.memory.read(address) == (start + 5) & MASK64

    failed = unit.request(Request(COMPARE_SWAP, address, operand=9, compare=start, qpn=1, psn=2))
    assert failed.status == OK and failed.value == (start + 5) & MASK64
    assert unit.memory.read(address) == (start + 5) & MASK64

    done = unit.request(Request(COMPARE_SWAP, address, operand=9, compare=(start + 5) & MASK64, qpn=1, psn=3))
    assert done.value == (start + 5) & MASK64 and unit.memory.read(address) == 9

    wrap = unit.request(fetch_add(address, MASK64, 4))
    assert wrap.value == 9 and unit.memory.read(address) == 8


def test_request_errors():
    unit = Unit()
    for opcode in (0, 3, 7, 0xA, 0xF):
        assert unit.request(Request(opcode, 0x40, qpn=1, psn=opcode)).status == REQUEST_ERROR
    response = unit.request(fetch_add(0x43, 1, 20))
    assert response.status == REQUEST_ERROR and response.value == 0
    assert unit.memory.words == {}
    assert unit.request(Request(CONFIG_READ, 0x18)).status == REQUEST_ERROR
    assert unit.request(Request(CONFIG_WRITE, 0x01, operand=1)).status == REQUEST_ERROR


def test_replay_and_duplicates():
    unit = Unit()
    first = unit.request(fetch_add(0x100, 1, 7))
    again = unit.request(fetch_add(0x100, 1, 7, duplicate=True))
    assert again.status == REPLAYED and again.value == first.value
    assert unit.memory.read(0x100) == (first.value + 1) & MASK64

    miss = unit.request(fetch_add(0x100, 1, 8, duplicate=True))
    assert miss.status == REPLAY_MISS and miss.value == 0

    # Same index, same slice: the later original replaces the entry.
    unit.request(fetch_add(0x100, 1, 7, qpn=0x000100))
    assert unit.request(fetch_add(0x100, 1, 7, duplicate=True)).status == REPLAY_MISS

    # Another slice keeps its own table.
    other = 0x140
    assert slice_of(line_of(other)) != slice_of(line_of(0x100))
    unit.request(fetch_add(other, 1, 9))
    unit.request(fetch_add(0x100, 1, 9, qpn=0x000100))
    assert unit.request(fetch_add(other, 1, 9, duplicate=True)).status == REPLAYED


def test_flush_keeps_replay_and_reset_clears_it():
    unit = Unit()
    first = unit.request(fetch_add(0x200, 3, 1))
    unit.request(Request(CONFIG_WRITE, CONTROL, operand=3))
    assert unit.request(fetch_add(0x200, 3, 1, duplicate=True)).value == first.value
    unit.reset()
    assert unit.request(fetch_add(0x200, 3, 1, duplicate=True)).status == REPLAY_MISS
    assert unit.memory.read(0x200) == (first.value + 3) & MASK64
    unit.reset(memory_too=True)
    assert unit.memory.read(0x200) == initial_word(0x200 >> 3)


def test_replay_disabled():
    unit = Unit()
    unit.request(fetch_add(0x300, 1, 1))
    assert unit.request(Request(CONFIG_WRITE, CONTROL, operand=0)).value == 0
    executed = unit.request(fetch_add(0x300, 1, 1, duplicate=True))
    assert executed.status == OK
    unit.request(fetch_add(0x300, 1, 2))
    unit.request(Request(CONFIG_WRITE, CONTROL, operand=1))
    assert unit.request(fetch_add(0x300, 1, 2, duplicate=True)).status == REPLAY_MISS
    assert unit.request(fetch_add(0x300, 1, 1, duplicate=True)).status == REPLAYED


def test_invalidation_and_stale_cache():
    unit = Unit()
    unit.request(fetch_add(0x400, 1, 1))
    unit.host_write(0x400, 100, invalidate=False)
    stale = unit.request(fetch_add(0x400, 1, 2))
    assert stale.value != 100
    unit.host_write(0x400, 100)
    assert unit.request(fetch_add(0x400, 1, 3)).value == 100
    unit.host_write(0x408, 50, invalidate=False)
    unit.request(Request(CONFIG_WRITE, CONTROL, operand=3))
    assert unit.request(fetch_add(0x408, 1, 4)).value == 50


def test_memory_error():
    unit = Unit()
    kept = unit.request(fetch_add(0x500, 1, 1))
    unit.flush()
    unit.fail_next_read(0x500)
    assert unit.request(fetch_add(0x500, 1, 2)).status == MEMORY_ERROR
    assert unit.request(fetch_add(0x500, 1, 1, duplicate=True)).value == kept.value
    assert unit.request(Request(COMPARE_SWAP, 0x508, qpn=1, psn=3)).status == MEMORY_ERROR
    assert unit.request(fetch_add(0x500, 1, 2, duplicate=True)).status == REPLAY_MISS
    unit.drain()
    assert unit.request(fetch_add(0x500, 1, 4)).value == (kept.value + 1) & MASK64
    assert unit.request(Request(CONFIG_READ, STATUS)).value == 2
    assert unit.request(Request(CONFIG_WRITE, STATUS, operand=2)).value == 0


def test_write_error():
    unit = Unit()
    first = unit.request(fetch_add(0x600, 1, 1))
    unit.memory.write(0x600, first.value)
    unit.write_error(0x600)
    assert unit.request(fetch_add(0x600, 1, 2)).value == first.value
    assert unit.request(Request(CONFIG_READ, STATUS)).value == 1


def test_registers():
    unit = Unit()
    assert unit.request(Request(CONFIG_READ, AXI_ATTR)).value == 0x002
    assert unit.request(Request(CONFIG_READ, CONTROL)).value == 1
    assert unit.request(Request(CONFIG_WRITE, AXI_ATTR, operand=MASK64)).value == 0xF7F
    assert unit.request(Request(CONFIG_WRITE, CONTROL, operand=0xFF)).value == 1
    assert unit.request(Request(CONFIG_WRITE, STATUS, operand=MASK64)).value == 0


def test_case_tables():
    with tempfile.TemporaryDirectory() as directory:
        for path in write_cases(directory):
            rows = [line for line in open(path) if not line.startswith("//")]
            assert rows and all(len(row.strip()) == 104 for row in rows)


def test_request_behind_configuration_write():
    with tempfile.TemporaryDirectory() as directory:
        path = [path for path in write_cases(directory) if path.endswith("config.hex")][0]
        rows = [line.strip() for line in open(path) if not line.startswith("//")]
    entries = [(Request.unpack(int(row[40:], 16)), Response.unpack(int(row[8:40], 16))) for row in rows]
    statuses = []
    for (first, _), (second, answer) in zip(entries, entries[1:]):
        if first.opcode == CONFIG_WRITE and first.address == CONTROL and second.duplicate:
            statuses.append(answer.status)
    assert statuses[-2:] == [OK, REPLAYED]
    held = [second for (first, _), (second, _) in zip(entries, entries[1:])
            if first.opcode == CONFIG_WRITE and first.address == AXI_ATTR and second.opcode == FETCH_ADD]
    assert len(held) >= 6


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("model tests passed")
