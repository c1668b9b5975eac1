#!/usr/bin/env python3
# =============================================================================
# rae_model.py : Putney-RAE transaction-level reference model
# =============================================================================

import argparse
import os
import sys
from dataclasses import dataclass

MASK64 = (1 << 64) - 1

FETCH_ADD = 0x1
COMPARE_SWAP = 0x2
CONFIG_WRITE = 0x8
CONFIG_READ = 0x9

OK = 0x0
REPLAYED = 0x1
REPLAY_MISS = 0x2
MEMORY_ERROR = 0x3
REQUEST_ERROR = 0x4

AXI_ATTR = 0x00
CONTROL = 0x08
STATUS = 0x10

SLICES = 6
SETS = 64
WAYS = 4
REPLAY_ENTRIES = 256


# -----------------------------------------------------------------------------
# Address and index functions
# -----------------------------------------------------------------------------

def line_of(address):
    return (address >> 6) & ((1 << 58) - 1)


def slice_of(line):
    return line % SLICES


def set_of(line):
    return (line >> 1) & (SETS - 1)


def tag_of(line):
    return ((line >> 7) << 1) | (line & 1)


def replay_index(qpn, psn):
    index = 0
    for value in (qpn, psn):
        index ^= (value & 0xFF) ^ ((value >> 8) & 0xFF) ^ ((value >> 16) & 0xFF)
    return index


def initial_word(word_address):
    """Host memory contents before any write, also used by the testbench."""
    x = (word_address * 0x9E3779B97F4A7C15) & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return x


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class Request:
    opcode: int
    address: int
    operand: int = 0
    compare: int = 0
    qpn: int = 0
    psn: int = 0
    duplicate: bool = False

    def pack(self):
        return ((self.opcode & 0xF)
                | (int(self.duplicate) << 4)
                | ((self.address & MASK64) << 8)
                | ((self.operand & MASK64) << 72)
                | ((self.compare & MASK64) << 136)
                | ((self.qpn & 0xFFFFFF) << 200)
                | ((self.psn & 0xFFFFFF) << 224))

    @classmethod
    def unpack(cls, bits):
        return cls(opcode=bits & 0xF,
                   duplicate=bool((bits >> 4) & 1),
                   address=(bits >> 8) & MASK64,
                   operand=(bits >> 72) & MASK64,
                   compare=(bits >> 136) & MASK64,
                   qpn=(bits >> 200) & 0xFFFFFF,
                   psn=(bits >> 224) & 0xFFFFFF)


@dataclass
class Response:
    opcode: int
    status: int
    qpn: int
    psn: int
    value: int

    def pack(self):
        return ((self.opcode & 0xF)
                | ((self.status & 0xF) << 4)
                | ((self.qpn & 0xFFFFFF) << 8)
                | ((self.psn & 0xFFFFFF) << 32)
                | ((self.value & MASK64) << 56))

    @classmethod
    def unpack(cls, bits):
        return cls(opcode=bits & 0xF,
                   status=(bits >> 4) & 0xF,
                   qpn=(bits >> 8) & 0xFFFFFF,
                   psn=(bits >> 32) & 0xFFFFFF,
                   value=(bits >> 56) & MASK64)


# -----------------------------------------------------------------------------
# Host memory
# -----------------------------------------------------------------------------

class HostMemory:
    def __init__(self):
        self.words = {}

    def read(self, address):
        word = address >> 3
        return self.words.get(word, initial_word(word))

    def write(self, address, value):
        self.words[address >> 3] = value & MASK64

    def read_line(self, line):
        return [self.read((line << 6) + 8 * k) for k in range(8)]


# -----------------------------------------------------------------------------
# Unit
# -----------------------------------------------------------------------------

@dataclass
class ReplayEntry:
    qpn: int
    psn: int
    value: int
    status: int


class Unit:
    """Sequential model: requests are executed in acceptance order.

    The cache holds the unit's own copy of each line it has read. Its contents
    differ from host memory only after a host write that has not been followed
    by an invalidation, or after a failed write-through. Which lines are still
    cached depends on eviction timing, so a hit on such a stale line gives a
    set of allowed values (Response.allowed), and the caller decides whether the
    case is exact enough to be checked.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else HostMemory()
        self.reset()

    def reset(self, memory_too=False):
        if memory_too:
            self.memory = HostMemory()
        self.cache = {}
        self.replay = [[None] * REPLAY_ENTRIES for _ in range(SLICES)]
        self.axi_attr = 0x002
        self.replay_enable = True
        self.status = 0
        self.failing_lines = set()

    # Host side
    def host_write(self, address, value, invalidate=True):
        self.memory.write(address, value)
        if invalidate:
            self.invalidate(address)

    def invalidate(self, address):
        self.cache.pop(line_of(address), None)

    def flush(self):
        self.cache.clear()

    def fail_next_read(self, address):
        """The next line read of this line returns RRESP SLVERR."""
        self.failing_lines.add(line_of(address))

    def write_error(self, address):
        """The last write-through to this word got BRESP SLVERR and was lost."""
        self.status |= 1
        self.cache.pop(line_of(address), None)

    def drain(self):
        self.failing_lines.clear()

    # Request side
    def request(self, request):
        opcode = request.opcode
        if opcode in (CONFIG_WRITE, CONFIG_READ):
            return self._config(request)
        if opcode not in (FETCH_ADD, COMPARE_SWAP) or request.address & 7:
            return self._answer(request, REQUEST_ERROR, 0)

        line = line_of(request.address)
        if request.duplicate and self.replay_enable:
            return self._replay_read(request, line)

        # A failed read answers every operation that waits on it.
        if line in self.failing_lines and line not in self.cache:
            self.status |= 2
            return self._answer(request, MEMORY_ERROR, 0)

        if line not in self.cache:
            self.cache[line] = self.memory.read_line(line)
        words = self.cache[line]
        word = (request.address >> 3) & 7
        old = words[word]
        if opcode == FETCH_ADD:
            new = (old + request.operand) & MASK64
            written = True
        else:
            written = old == request.compare
            new = request.operand if written else old
        if written:
            words[word] = new
            self.memory.write(request.address, new)
        if self.replay_enable:
            index = replay_index(request.qpn, request.psn)
            self.replay[slice_of(line)][index] = ReplayEntry(request.qpn, request.psn, old, OK)
        return self._answer(request, OK, old)

    def _replay_read(self, request, line):
        entry = self.replay[slice_of(line)][replay_index(request.qpn, request.psn)]
        if entry is not None and entry.qpn == request.qpn and entry.psn == request.psn:
            return self._answer(request, REPLAYED, entry.value)
        return self._answer(request, REPLAY_MISS, 0)

    def _config(self, request):
        offset = request.address & 0xFF
        if offset not in (AXI_ATTR, CONTROL, STATUS):
            return self._answer(request, REQUEST_ERROR, 0)
        if request.opcode == CONFIG_WRITE:
            data = request.operand
            if offset == AXI_ATTR:
                self.axi_attr = data & 0xF7F
            elif offset == CONTROL:
                self.replay_enable = bool(data & 1)
                if data & 2:
                    self.flush()
            else:
                self.status &= ~data & 3
        return self._answer(request, OK, self.register(offset))

    def register(self, offset):
        if offset == AXI_ATTR:
            return self.axi_attr
        if offset == CONTROL:
            return int(self.replay_enable)
        return self.status

    @staticmethod
    def _answer(request, status, value):
        return Response(request.opcode, status, request.qpn, request.psn, value)


# -----------------------------------------------------------------------------
# Directed case tables
# -----------------------------------------------------------------------------
# One entry a line, 104 hex digits: {control[31:0], response[127:0], request[255:0]}.
# Control bits: 31 entry valid, 0 drain before sending, 1 fail the next read of
# the line, 15:8 idle cycles before sending.

CONTROL_VALID = 1 << 31
CONTROL_DRAIN = 1 << 0
CONTROL_FAIL_READ = 1 << 1

# Lines L and L + 384 share slice and set.
SAME_SET_STRIDE = SLICES * SETS


class CaseWriter:
    def __init__(self, name, base_line):
        self.name = name
        self.unit = Unit()
        self.entries = []
        self.base_line = base_line
        self.next_psn = {}
        self.touched = set()
        self.since_drain = {}

    def fresh_line(self, slice_index, set_index=None, offset=0):
        """A line never used before in this table, in the given slice and set."""
        line = self.base_line + offset * SAME_SET_STRIDE
        while True:
            if slice_of(line) == slice_index and (set_index is None or set_of(line) == set_index) \
                    and line not in self.touched:
                self.touched.add(line)
                return line
            line += 1

    def psn(self, qpn):
        value = self.next_psn.get(qpn, 0x100)
        self.next_psn[qpn] = value + 1
        return value

    def drain(self):
        self.unit.drain()
        self.since_drain = {}
        if self.entries:
            self.entries[-1]["pending_drain"] = True

    def send(self, request, gap=0, fail_read=False):
        control = CONTROL_VALID | (gap & 0xFF) << 8
        if self.entries and self.entries[-1].pop("pending_drain", False):
            control |= CONTROL_DRAIN

        # Replay writes of different lines in one slice may land in either
        # order, so such an index is only reused across a drain.
        if request.opcode in (FETCH_ADD, COMPARE_SWAP) and not request.address & 7:
            line = line_of(request.address)
            key = (slice_of(line), replay_index(request.qpn, request.psn))
            other = self.since_drain.get(key)
            if other is not None and other != line:
                self.unit.drain()
                self.since_drain = {}
                control |= CONTROL_DRAIN
            self.since_drain[key] = line
            self.touched.add(line)
        if request.opcode in (CONFIG_WRITE, CONFIG_READ):
            self.since_drain = {}

        if fail_read:
            self.unit.fail_next_read(request.address)
            control |= CONTROL_FAIL_READ
        response = self.unit.request(request)
        self.entries.append({"control": control, "request": request, "response": response})
        return response

    def write(self, directory, comment):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s.hex: directed cases of the %s run\n" % (self.name, self.name))
            handle.write("// Generated by model/rae_model.py --cases tests/cases; do not edit.\n")
            for line in comment:
                handle.write("// %s\n" % line)
            for entry in self.entries:
                control = entry["control"]
                handle.write("%08x%032x%064x\n" % (control, entry["response"].pack(),
                                                    entry["request"].pack()))
        return path


def _word(line, index):
    return (line << 6) + 8 * index


def chain_cases(directory):
    cases = CaseWriter("chains", base_line=0x2_0000)
    qpn = 0x0A0001

    # Same word, back to back, on a cold line and then on the cached line
    for slice_index in range(SLICES):
        line = cases.fresh_line(slice_index)
        for k in range(6):
            cases.send(Request(FETCH_ADD, _word(line, 3), operand=k + 1, qpn=qpn, psn=cases.psn(qpn)))
        cases.drain()
        for k in range(4):
            cases.send(Request(FETCH_ADD, _word(line, 3), operand=0x100 << k, qpn=qpn, psn=cases.psn(qpn)))
        cases.drain()

    # Other words and the same data row (words 2k and 2k+1 share a bank row)
    line = cases.fresh_line(2)
    for word in (0, 1, 0, 1, 6, 7, 5, 4, 2, 3):
        cases.send(Request(FETCH_ADD, _word(line, word), operand=word + 0x10, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Compare-swap chains, success feeding the next compare, and a failed compare
    line = cases.fresh_line(4)
    start = initial_word((_word(line, 5)) >> 3)
    values = [start, 0x1111, 0x2222, 0x3333]
    for k in range(3):
        cases.send(Request(COMPARE_SWAP, _word(line, 5), operand=values[k + 1], compare=values[k],
                           qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(COMPARE_SWAP, _word(line, 5), operand=0xDEAD, compare=0x1111, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(COMPARE_SWAP, _word(line, 5), operand=0x3334, compare=0x3334, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Hot line mixed with hits on other lines of the same slice
    hot = cases.fresh_line(1)
    others = [cases.fresh_line(1) for _ in range(4)]
    for other in others:
        cases.send(Request(FETCH_ADD, _word(other, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(hot, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()
    for round_index in range(8):
        cases.send(Request(FETCH_ADD, _word(hot, 0), operand=3, qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(FETCH_ADD, _word(others[round_index % 4], round_index % 8), operand=5,
                           qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(FETCH_ADD, _word(hot, round_index % 8), operand=7, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    return cases.write(directory, ["Same-line chains, same word, other word, same row, hot line with other hits."])


def replay_cases(directory):
    cases = CaseWriter("replay", base_line=0x3_0000)
    qpn = 0x0B0002

    # Duplicate right behind its original, on a miss and then on a hit
    line = cases.fresh_line(0)
    psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 1), operand=5, qpn=qpn, psn=psn))
    cases.send(Request(FETCH_ADD, _word(line, 1), operand=5, qpn=qpn, psn=psn, duplicate=True))
    cases.drain()
    psn = cases.psn(qpn)
    cases.send(Request(COMPARE_SWAP, _word(line, 1), operand=77, compare=0, qpn=qpn, psn=psn))
    cases.send(Request(COMPARE_SWAP, _word(line, 1), operand=77, compare=0, qpn=qpn, psn=psn, duplicate=True))
    cases.send(Request(FETCH_ADD, _word(line, 1), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Two operations and a duplicate of the first in consecutive cycles, on
    # one line and on two lines of one slice
    line = cases.fresh_line(0)
    other_line = cases.fresh_line(0)
    first = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=3, qpn=qpn, psn=first))
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=3, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=3, qpn=qpn, psn=first, duplicate=True))
    cases.drain()
    first = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=3, qpn=qpn, psn=first))
    cases.send(Request(COMPARE_SWAP, _word(other_line, 0), operand=3, compare=0, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=3, qpn=qpn, psn=first, duplicate=True))
    cases.drain()

    # Duplicate of an unknown PSN
    cases.send(Request(FETCH_ADD, _word(line, 2), operand=1, qpn=qpn, psn=0xFFF000, duplicate=True))
    cases.drain()

    # Duplicate inside a chain passes the line on unchanged
    line = cases.fresh_line(3)
    first = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=100, qpn=qpn, psn=first))
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=100, qpn=qpn, psn=first, duplicate=True))
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Go-back-N retransmission after the counter's line was evicted
    counter_line = cases.fresh_line(5, set_index=9)
    counter = _word(counter_line, 4)
    sent = []
    for k in range(8):
        psn = cases.psn(qpn)
        sent.append(psn)
        cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=psn))
    cases.drain()
    for k in range(1, 6):
        evictor = cases.fresh_line(5, set_index=9, offset=k)
        cases.send(Request(FETCH_ADD, _word(evictor, 0), operand=1, qpn=qpn + 1, psn=cases.psn(qpn + 1)))
    cases.drain()
    for psn in sent[5:]:
        cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=psn, duplicate=True))
    cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=sent[0], duplicate=True))
    cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Duplicate heading a chain on an uncached line, new operation behind it
    fresh = cases.fresh_line(5, set_index=9, offset=7)
    for k in range(1, 6):
        evictor = cases.fresh_line(5, set_index=9, offset=8 + k)
        cases.send(Request(FETCH_ADD, _word(evictor, 1), operand=1, qpn=qpn + 1, psn=cases.psn(qpn + 1)))
    cases.drain()
    cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=sent[7], duplicate=True))
    cases.send(Request(FETCH_ADD, counter, operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(fresh, 2), operand=1, qpn=qpn, psn=sent[6], duplicate=True))
    cases.send(Request(FETCH_ADD, _word(fresh, 2), operand=9, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Index conflict in one slice overwrites the entry
    line = cases.fresh_line(2)
    victim_psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=victim_psn))
    cases.drain()
    other_qpn = qpn ^ 0x000101
    cases.send(Request(FETCH_ADD, _word(line, 1), operand=1, qpn=other_qpn, psn=victim_psn))
    cases.drain()
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=victim_psn, duplicate=True))
    cases.send(Request(FETCH_ADD, _word(line, 1), operand=1, qpn=other_qpn, psn=victim_psn, duplicate=True))
    cases.drain()

    # Flush keeps the replay table
    line = cases.fresh_line(1)
    psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 6), operand=0x40, qpn=qpn, psn=psn))
    cases.drain()
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x3, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 6), operand=0x40, qpn=qpn, psn=psn, duplicate=True))
    cases.send(Request(FETCH_ADD, _word(line, 6), operand=0x1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Replay disabled: the flag is ignored and nothing is written
    line = cases.fresh_line(4)
    kept_psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 3), operand=2, qpn=qpn, psn=kept_psn))
    cases.drain()
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x0, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 3), operand=2, qpn=qpn, psn=kept_psn, duplicate=True))
    lost_psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 3), operand=3, qpn=qpn, psn=lost_psn))
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 3), operand=3, qpn=qpn, psn=lost_psn, duplicate=True))
    cases.send(Request(FETCH_ADD, _word(line, 3), operand=2, qpn=qpn, psn=kept_psn, duplicate=True))
    cases.drain()

    return cases.write(directory, ["Duplicates, retransmission after eviction, replay index conflict,",
                                   "flush then duplicate, replay disabled."])


def error_cases(directory):
    cases = CaseWriter("errors", base_line=0x4_0000)
    qpn = 0x0C0003

    # Request errors
    line = cases.fresh_line(0)
    for opcode in (0x0, 0x3, 0x4, 0x5, 0x6, 0x7, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        cases.send(Request(opcode, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    for misalign in range(1, 8):
        cases.send(Request(FETCH_ADD, _word(line, 0) + misalign, operand=1, qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(COMPARE_SWAP, _word(line, 1) + misalign, operand=1, qpn=qpn, psn=cases.psn(qpn)))
    for offset in (0x04, 0x18, 0x20, 0x80, 0xF8, 0x01, 0x09):
        cases.send(Request(CONFIG_READ, offset, qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(CONFIG_WRITE, offset, operand=MASK64, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Failed line read: the waiting chain gets MEMORY_ERROR, a duplicate is
    # still answered, and the next operation reads the line again.
    line = cases.fresh_line(3)
    kept = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=kept))
    cases.drain()
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x3, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=cases.psn(qpn)), fail_read=True)
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=kept, duplicate=True))
    cases.send(Request(COMPARE_SWAP, _word(line, 6), operand=1, compare=2, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()
    cases.send(Request(FETCH_ADD, _word(line, 5), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_READ, STATUS, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_WRITE, STATUS, operand=0x2, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Failed read of a cold line in every slice
    for slice_index in range(SLICES):
        line = cases.fresh_line(slice_index)
        cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)), fail_read=True)
        cases.send(Request(FETCH_ADD, _word(line, 1), operand=1, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()
    cases.send(Request(CONFIG_READ, STATUS, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_WRITE, STATUS, operand=0x3, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    return cases.write(directory, ["Request errors, failed line reads with chains and duplicates."])


def config_cases(directory):
    cases = CaseWriter("config", base_line=0x5_0000)
    qpn = 0x0D0004

    for offset in (AXI_ATTR, CONTROL, STATUS):
        cases.send(Request(CONFIG_READ, offset, qpn=qpn, psn=cases.psn(qpn)))
    for value in (MASK64, 0x0, 0x5A3, 0xF7F, 0x002):
        cases.send(Request(CONFIG_WRITE, AXI_ATTR, operand=value, qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(CONFIG_READ, AXI_ATTR, qpn=qpn, psn=cases.psn(qpn)))
    for value in (0x2, 0x3, 0x0, 0xFFFC, 0x1):
        cases.send(Request(CONFIG_WRITE, CONTROL, operand=value, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_WRITE, STATUS, operand=MASK64, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Barrier right behind atomics on every slice
    for slice_index in range(SLICES):
        line = cases.fresh_line(slice_index)
        cases.send(Request(FETCH_ADD, _word(line, slice_index), operand=3, qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(CONFIG_WRITE, AXI_ATTR, operand=0x100 * slice_index + 0x10 + slice_index,
                           qpn=qpn, psn=cases.psn(qpn)))
        cases.send(Request(FETCH_ADD, _word(line, slice_index), operand=3, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_WRITE, AXI_ATTR, operand=0x002, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # Flush keeps the replay table
    line = cases.fresh_line(3)
    psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 2), operand=9, qpn=qpn, psn=psn))
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x3, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 2), operand=9, qpn=qpn, psn=psn, duplicate=True))
    cases.send(Request(CONFIG_READ, CONTROL, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    # A request right behind a configuration write executes under its settings
    line = cases.fresh_line(1)
    psn = cases.psn(qpn)
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=5, qpn=qpn, psn=psn))
    cases.drain()
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x0, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=5, qpn=qpn, psn=psn, duplicate=True))
    cases.send(Request(CONFIG_WRITE, CONTROL, operand=0x1, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(FETCH_ADD, _word(line, 4), operand=5, qpn=qpn, psn=psn, duplicate=True))
    cases.drain()
    for slice_index in range(SLICES):
        line = cases.fresh_line(slice_index)
        cases.send(Request(CONFIG_WRITE, AXI_ATTR, operand=0x3A5 + 0x10 * slice_index, qpn=qpn,
                           psn=cases.psn(qpn)))
        cases.send(Request(FETCH_ADD, _word(line, 7), operand=2, qpn=qpn, psn=cases.psn(qpn)))
    cases.send(Request(CONFIG_WRITE, AXI_ATTR, operand=0x002, qpn=qpn, psn=cases.psn(qpn)))
    cases.drain()

    return cases.write(directory, ["Register reset values, writes and reads, barriers behind atomics,",
                                   "flush then a duplicate, requests held behind configuration writes."])


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    return [chain_cases(directory), replay_cases(directory), error_cases(directory), config_cases(directory)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Putney-RAE reference model")
    parser.add_argument("--cases", metavar="DIR", help="write the directed case tables into DIR")
    arguments = parser.parse_args(argv)
    if arguments.cases:
        for path in write_cases(arguments.cases):
            print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
