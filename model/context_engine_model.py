#!/usr/bin/env python3
import argparse
import os
import random
import sys

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3
UNWRITTEN_BYTE = 0xEE
ERROR_CODE = 0xDEADC0DE
VGPRS = 256
SGPRS = 128
LDS_BYTES = 65536
# must equal the design's default
RETURN_TABLE_DEPTH = 48
# cycles from the mem_wr_done that completes a save's last beat to its trap_done_valid
COMPLETION_LATENCY = 4
# mem_wr beats taken and completed are counted modulo this
COUNT_MODULUS = 1 << 16

# CONTENT PATTERNS

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def rf_word(simd, wave, vgpr, lane, version):
    key = (1 << 56) ^ (simd << 54) ^ (wave << 50) ^ (vgpr << 42) ^ (lane << 36) ^ version
    return mix64(key) & MASK32


def sgpr_word(simd, wave, index):
    return mix64((2 << 56) ^ (simd << 54) ^ (wave << 50) ^ index) & MASK32


def state_value(simd, wave, index):
    return mix64((3 << 56) ^ (simd << 54) ^ (wave << 50) ^ index)


def lds_word(index):
    return mix64((4 << 56) ^ index) & MASK32


def preload_word(seed, offset):
    return mix64((5 << 56) ^ (seed << 40) ^ (offset >> 2)) & MASK32


def digest_words(digest, words):
    for word in words:
        digest = ((digest ^ (word & MASK32)) * FNV_PRIME) & MASK64
    return digest


def beat_words(beat):
    return [(beat >> (32 * i)) & MASK32 for i in range(16)]


def byte_mask(enables):
    mask = 0
    for i in range(64):
        if (enables >> i) & 1:
            mask |= 0xFF << (8 * i)
    return mask


# TRAP BUFFER LAYOUT

def sgpr_pairs(sgpr_count):
    return (min(sgpr_count, SGPRS) + 1) // 2


# beat offsets of a trap's buffer by stream, each ascending
def buffer_beats(trap):
    collector = [0] + [64 + 64 * j for j in range((sgpr_pairs(trap.sgpr_count) + 7) // 8)]
    vgprs = [1024 + 64 * row for row in range(4 * trap.vgpr_count)]
    lds_start = 1024 + 256 * trap.vgpr_count
    lds = [lds_start + 64 * j for j in range(trap.lds_size // 64)]
    return collector, vgprs, lds


def save_beat_count(sgpr_count, vgpr_count, lds_size):
    return 1 + (sgpr_pairs(sgpr_count) + 7) // 8 + 4 * vgpr_count + lds_size // 64


class Trap:
    def __init__(self, restore, simd, wave, lanes, base, vgpr_count, sgpr_count, lds_base, lds_size,
                 measure=False, aborted=False, follows=None, timed=False, staged=0):
        self.restore = restore
        self.simd = simd
        self.wave = wave
        self.lanes = lanes
        self.base = base
        self.vgpr_count = vgpr_count
        self.sgpr_count = sgpr_count
        self.lds_base = lds_base
        self.lds_size = lds_size
        self.measure = measure
        self.aborted = aborted
        self.follows = follows
        self.timed = timed          # predict stall holds and vgpr_save_cycles
        self.staged = staged        # rows the save can stage before its first VGPR beat, 0 if unknown
        self.first_rows = 0
        self.stall_holds = 0
        self.save_cycles = 0
        self.expect_error = False
        self.digest = 0
        self.ident = 0

    @property
    def aligned_base(self):
        return self.base & ~63

    @property
    def region_end(self):
        return self.aligned_base + 1024 + 256 * self.vgpr_count + self.lds_size


# REFERENCE MODEL

class Engine:
    def __init__(self, node_id=0):
        self.rf = {}
        self.version = {}
        self.sgpr = {}
        self.state = {}
        self.lds = [lds_word(i) for i in range(LDS_BYTES // 4)]
        self.memory = {}
        self.table_error = [False] * 4
        self.tags = [set() for _ in range(4)]
        self.trap_count = 0
        self.scratch = 0
        self.node_id = node_id
        self.core_in_reset = False

    # register, SGPR and state contents
    def row(self, simd, wave, vgpr, beat):
        key = (simd, wave, vgpr)
        if key not in self.rf:
            self.rf[key] = [rf_word(simd, wave, vgpr, lane, 0) for lane in range(64)]
        words = self.rf[key][16 * beat:16 * beat + 16]
        return sum(word << (32 * i) for i, word in enumerate(words))

    def write_row(self, simd, wave, vgpr, beat, data, lane_mask):
        self.row(simd, wave, vgpr, beat)
        lanes = self.rf[(simd, wave, vgpr)]
        for i in range(16):
            if (lane_mask >> i) & 1:
                lanes[16 * beat + i] = (data >> (32 * i)) & MASK32

    def writeback(self, simd, wave, vgpr):
        key = (simd, wave, vgpr)
        version = self.version.get(key, 0) + 1
        self.version[key] = version
        self.rf[key] = [rf_word(simd, wave, vgpr, lane, version) for lane in range(64)]

    def sgpr_file(self, simd, wave):
        key = (simd, wave)
        if key not in self.sgpr:
            self.sgpr[key] = [sgpr_word(simd, wave, i) for i in range(SGPRS)]
        return self.sgpr[key]

    def state_file(self, simd, wave):
        key = (simd, wave)
        if key not in self.state:
            self.state[key] = [state_value(simd, wave, i) for i in range(8)]
        return self.state[key]

    # memory image, by 64-byte beat
    def write_beat(self, address, data, enables):
        old_data, old_enables = self.memory.get(address, (0, 0))
        mask = byte_mask(enables)
        self.memory[address] = ((old_data & ~mask) | (data & mask), old_enables | enables)

    def read_beat(self, address):
        data, enables = self.memory.get(address, (0, 0))
        fill = int.from_bytes(bytes([UNWRITTEN_BYTE]) * 64, "little")
        return (data & byte_mask(enables)) | (fill & ~byte_mask(enables))

    def preload(self, base, seed, vgpr_count, lds_size=0):
        base &= ~63
        for offset in range(0, 1024 + 256 * vgpr_count + lds_size, 64):
            if 576 <= offset < 1024:
                continue
            data = sum(preload_word(seed, offset + 4 * i) << (32 * i) for i in range(16))
            self.memory[base + offset] = (data, MASK64)

    # save: the beats written on mem_wr, by stream
    def save(self, trap):
        base = trap.aligned_base
        for address in [a for a in self.memory if base <= a < trap.region_end]:
            del self.memory[address]
        collector, vgprs, lds = [], [], []
        state = self.state_file(trap.simd, trap.wave)
        collector.append((base, sum(value << (64 * i) for i, value in enumerate(state)), MASK64))
        sgprs = self.sgpr_file(trap.simd, trap.wave)
        pairs = sgpr_pairs(trap.sgpr_count)
        for j in range((pairs + 7) // 8):
            data = 0
            enables = 0
            for i in range(8):
                pair = 8 * j + i
                if pair < pairs:
                    data |= (sgprs[2 * pair] | (sgprs[2 * pair + 1] << 32)) << (64 * i)
                    enables |= 0xFF << (8 * i)
            collector.append((base + 64 + 64 * j, data, enables))
        for vgpr in range(trap.vgpr_count):
            for beat in range(4):
                address = base + 1024 + 256 * vgpr + 64 * beat
                vgprs.append((address, self.row(trap.simd, trap.wave, vgpr, beat), MASK64))
        lds_start = base + 1024 + 256 * trap.vgpr_count
        for j in range(trap.lds_size // 64):
            first = (trap.lds_base + 64 * j) // 4
            data = sum(self.lds[first + i] << (32 * i) for i in range(16))
            lds.append((lds_start + 64 * j, data, MASK64))
        for address, data, enables in collector + vgprs + lds:
            self.write_beat(address, data, enables)
        return collector, vgprs, lds

    def save_digest(self, trap):
        digest = FNV_OFFSET
        collector, vgprs, lds = buffer_beats(trap)
        for offset in collector + vgprs + lds:
            data, enables = self.memory.get(trap.aligned_base + offset, (0, 0))
            data &= byte_mask(enables)
            digest = digest_words(digest, [enables & MASK32, enables >> 32] + beat_words(data))
        return digest

    # restore: the writes on the register file, SGPR, state and LDS ports
    def restore(self, trap):
        base = trap.aligned_base
        writes = {"rf": [], "sgpr": [], "state": [], "lds": []}
        state_beat = self.read_beat(base)
        state = self.state_file(trap.simd, trap.wave)
        for index in range(8):
            value = (state_beat >> (64 * index)) & MASK64
            state[index] = value
            writes["state"].append((index, value))
        sgprs = self.sgpr_file(trap.simd, trap.wave)
        for pair in range(sgpr_pairs(trap.sgpr_count)):
            beat = self.read_beat(base + 64 + 64 * (pair // 8))
            value = (beat >> (64 * (pair % 8))) & MASK64
            sgprs[2 * pair] = value & MASK32
            sgprs[2 * pair + 1] = value >> 32
            writes["sgpr"].append((pair, value))
        for vgpr in range(trap.vgpr_count):
            for beat in range(4):
                data = self.read_beat(base + 1024 + 256 * vgpr + 64 * beat)
                lane_mask = 0
                for i in range(16):
                    if 16 * beat + i < trap.lanes:
                        lane_mask |= 1 << i
                self.write_row(trap.simd, trap.wave, vgpr, beat, data, lane_mask)
                writes["rf"].append((vgpr, beat, data, lane_mask))
        lds_start = base + 1024 + 256 * trap.vgpr_count
        for j in range(trap.lds_size // 32):
            beat = self.read_beat(lds_start + 64 * (j // 2))
            data = (beat >> (256 * (j % 2))) & ((1 << 256) - 1)
            address = trap.lds_base + 32 * j
            for i in range(8):
                self.lds[address // 4 + i] = (data >> (32 * i)) & MASK32
            writes["lds"].append((address, data))
        return writes

    def restore_digest(self, trap):
        digest = FNV_OFFSET
        for vgpr in range(VGPRS):
            for beat in range(4):
                digest = digest_words(digest, beat_words(self.row(trap.simd, trap.wave, vgpr, beat)))
        digest = digest_words(digest, self.sgpr_file(trap.simd, trap.wave))
        for value in self.state_file(trap.simd, trap.wave):
            digest = digest_words(digest, [value & MASK32, value >> 32])
        first = trap.lds_base // 4
        return digest_words(digest, self.lds[first:first + trap.lds_size // 4])

    def trap(self, trap):
        if trap.aborted:
            return
        if trap.restore:
            self.restore(trap)
            trap.digest = self.restore_digest(trap)
        else:
            self.save(trap)
            trap.digest = self.save_digest(trap)
        trap.expect_error = trap.sgpr_count > SGPRS or self.table_error[trap.simd]

    # ring registers
    def ring(self, write, index, data):
        if index < 0x10:
            if index == 0x00:
                return data if write else (0x0100 | self.node_id)
            if index == 0x01:
                if write:
                    self.scratch = data
                return self.scratch
            return data if write else 0
        if self.core_in_reset:
            return ERROR_CODE
        if index == 0x10:
            status = 1
            for simd in range(4):
                status |= int(self.table_error[simd]) << (16 + simd)
            return data if write else status
        if index == 0x11:
            if write:
                for simd in range(4):
                    if (data >> simd) & 1:
                        self.table_error[simd] = False
                return data
            return 0
        if index == 0x12:
            return data if write else self.trap_count
        return data if write else 0

    def core_reset(self):
        self.table_error = [False] * 4
        self.tags = [set() for _ in range(4)]
        self.trap_count = 0


# SAVE TIMING OF ONE PARTITION
# A cycle model of one partition's save with nothing holding the save and
# save_ready high, register by register as in the RTL. Cycle 0 is the first
# cycle with the command registers loaded (cycle a of the specification).

BASE_REVISION, ECO_REVISION = "base", "eco"
REVISIONS = (BASE_REVISION, ECO_REVISION)
BANK_ROWS = 64
EARLY_ROWS = 16                 # rows written before a filling bank is read out (second stepping)
READ_TO_WRITE = 5               # decision to the staging row write
TRAP_TO_COMMAND = 4             # trap accepted at the top pins to cycle a
WORD_TO_BEAT = 2                # high word at the partition pins to its beat accepted on mem_wr


def readout_rows(revision):
    return EARLY_ROWS if revision == ECO_REVISION else BANK_ROWS


class SaveTiming:
    def __init__(self, vgpr_count, revision=BASE_REVISION):
        assert vgpr_count > 0 and revision in REVISIONS
        self.last_row = 4 * vgpr_count - 1
        self.eco = revision == ECO_REVISION
        self.decisions = []
        self.words = []
        self.held = []              # cycles in which the stall alone held the decision
        self.lost_cycles = 0
        self.run()

    def run(self):
        # sequencer and reservation
        issue_enable, save_row, fill_ready = False, 0, True
        fill_bank, fill_row, reserved = 0, 0, 0
        bank_open = [True, True]
        in_flight = [False] * (READ_TO_WRITE - 1)
        # write side
        write_valid, write_bank, write_row, written = False, 0, 0, 0
        readable, final_row, holds_last = [False, False], [0, 0], [False, False]
        # read-out, row register and packer
        read_bank, read_row = 0, 0
        flight, flight_bank, flight_final, flight_last = False, 0, False, False
        row_valid, row_last, word_high = False, False, False
        out_valid, out_last = False, False
        # stall
        read_lost, save_stall = False, False

        cycle = 0
        while True:
            if cycle == 1:
                issue_enable = True

            # SAVE-ISSUE DECISION
            reserve = issue_enable and fill_ready and not save_stall
            if issue_enable and fill_ready and save_stall:
                self.held.append(cycle)
            reserve_last = reserved == self.last_row
            reserve_close = fill_row == BANK_ROWS - 1 or reserve_last

            # WRITE SIDE
            write_last = written == self.last_row
            write_close = write_row == BANK_ROWS - 1 or write_last

            # READ-OUT
            early = (self.eco and write_bank == read_bank and write_row >= EARLY_ROWS
                     and read_row < write_row)
            read_start = not flight and (readable[read_bank] or (early and not write_valid))
            read_wait = not flight and early and write_valid
            word_valid = row_valid
            row_take = word_valid and word_high
            row_load = flight and (not row_valid or row_take)
            released = [row_load and flight_final and flight_bank == bank for bank in (0, 1)]
            ready_after_reserve = (not reserve_close or bank_open[1 - fill_bank]
                                   or released[1 - fill_bank])
            ready_after_idle = bank_open[fill_bank] or released[fill_bank]

            if out_valid:
                self.words.append(cycle)
                if out_last:
                    return
            if reserve:
                self.decisions.append(cycle)
            if read_wait:
                self.lost_cycles += 1

            # EDGE
            next_open = list(bank_open)
            next_readable = list(readable)
            for bank in (0, 1):
                if released[bank]:
                    next_open[bank] = True
                    next_readable[bank] = False
                elif reserve and reserve_close and fill_bank == bank:
                    next_open[bank] = False
                if write_valid and write_close and write_bank == bank:
                    next_readable[bank] = True
                    final_row[bank] = write_row
                    holds_last[bank] = write_last
            bank_open, readable = next_open, next_readable

            fill_ready = ready_after_reserve if reserve else ready_after_idle
            if reserve:
                fill_bank, fill_row = (1 - fill_bank, 0) if reserve_close else (fill_bank, fill_row + 1)
                reserved = 0 if reserve_last else reserved + 1
                save_row += 1
                issue_enable = not reserve_last

            if write_valid:
                write_bank, write_row = (1 - write_bank, 0) if write_close else (write_bank, write_row + 1)
                written = 0 if write_last else written + 1
            write_valid = in_flight[-1]
            in_flight = [reserve] + in_flight[:-1]

            if read_start:
                flight_bank = read_bank
                flight_final = readable[flight_bank] and read_row == final_row[flight_bank]
                flight_last = flight_final and holds_last[flight_bank]
            if row_load:
                read_bank, read_row = (1 - read_bank, 0) if flight_final else (read_bank, read_row + 1)
            flight = read_start

            in_fire = word_valid
            out_valid = in_fire
            if in_fire:
                out_last = word_high and row_last
            if row_load:
                row_valid, row_last = True, flight_last
            elif row_take:
                row_valid = False
            if word_valid:
                word_high = not word_high

            read_lost, save_stall = read_wait and not read_lost, read_wait and read_lost
            cycle += 1
            assert cycle < 100000, "save did not complete"

    @property
    def stall_holds(self):
        return len(self.held)

    @property
    def first_word(self):
        return self.words[0]

    @property
    def last_word(self):
        return self.words[-1]

    # beat of the first row accepted on mem_wr, counted from the trap's acceptance
    @property
    def first_beat(self):
        return TRAP_TO_COMMAND + self.first_word + 1 + WORD_TO_BEAT

    # rows written to staging by then: a row is staged READ_TO_WRITE cycles after its decision
    @property
    def first_beat_rows(self):
        beat = self.first_word + 1 + WORD_TO_BEAT
        return sum(1 for decision in self.decisions if decision + READ_TO_WRITE < beat)

    # vgpr_save_cycles: trap accepted at the top pins to the last VGPR beat accepted on mem_wr
    @property
    def save_cycles(self):
        return TRAP_TO_COMMAND + self.last_word + WORD_TO_BEAT


# PROGRAM RECORDS

OPCODES = {
    "END": 0x00, "CONFIG": 0x01, "DELAY": 0x02, "WAIT_IDLE": 0x03, "TRAP": 0x04, "LOAD": 0x05,
    "RELEASE": 0x06, "RAW_ISSUE": 0x07, "PRELOAD": 0x08, "SET_STATE": 0x09, "RING": 0x0A,
    "RESET": 0x0B, "WAIT_READY": 0x0C, "RING_WAIT": 0x0D, "WAIT_TRAP": 0x0E, "MODE": 0x0F,
    "RING_BURST": 0x10, "STRAY_DONE": 0x11, "WAIT_OUTSTANDING": 0x12,
}

AUTO_TAG = 0xFF
PREDICTED = 0xFFFF

# traffic profiles of MODE
READY_ALWAYS, READY_LIGHT, READY_HEAVY, READY_STALLS = 0, 1, 2, 3
RETURN_BACK_TO_BACK, RETURN_RANDOM, RETURN_LONG_GAPS, RETURN_EARLIEST = 0, 1, 2, 3
LATENCY_SHORT, LATENCY_RANDOM, LATENCY_LONG = 0, 1, 2
BUSY_NONE, BUSY_LIGHT, BUSY_STALLS, BUSY_PREDICTED, BUSY_HEAVY, BUSY_WRITE_PATTERN = 0, 1, 2, 3, 4, 5
WRITEBACK_NONE, WRITEBACK_BACKGROUND, WRITEBACK_PREDICTED = 0, 1, 2
RING_QUIET, RING_BACKGROUND = 0, 1
COMPLETION_NEXT, COMPLETION_RANDOM, COMPLETION_LONG, COMPLETION_HELD = 0, 1, 2, 3
# mem_wr_done pulses that complete nothing, by the moment they are sent in
STRAY_IDLE, STRAY_WITH_BEAT, STRAY_AFTER_LAST, STRAY_IN_RESET, STRAY_BEFORE_READY = 1, 2, 3, 4, 5


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, low, width)
    return value << low


class Program:
    def __init__(self, name, node_id, max_cycles, revision=BASE_REVISION):
        self.name = name
        self.node_id = node_id
        self.revision = revision
        self.ops = []
        self.traps = []
        self.engine = Engine(node_id)
        self.add("CONFIG", field(node_id, 0, 8) | field(max_cycles, 8, 32) | field(COMPLETION_LATENCY, 40, 8))

    def add(self, name, fields=0):
        self.ops.append([name, fields, None])
        return self.ops[-1]

    def mode(self, mem_wr=READY_ALWAYS, mem_rd=READY_ALWAYS, mem_rsp=RETURN_BACK_TO_BACK,
             ports=READY_ALWAYS, latency=LATENCY_SHORT, busy=BUSY_NONE, writeback=WRITEBACK_NONE,
             ring=RING_QUIET, mem_done=COMPLETION_NEXT):
        self.add("MODE", field(mem_wr, 0, 4) | field(mem_rd, 4, 4) | field(mem_rsp, 8, 4)
                 | field(ports, 12, 4) | field(latency, 16, 4) | field(busy, 20, 4)
                 | field(writeback, 24, 4) | field(ring, 28, 4) | field(mem_done, 32, 4))

    def delay(self, cycles):
        self.add("DELAY", field(cycles, 0, 32))

    def wait_idle(self):
        self.add("WAIT_IDLE")

    def wait_ready(self):
        self.add("WAIT_READY")

    def ring_wait(self):
        self.add("RING_WAIT")

    def wait_trap(self, ident):
        self.add("WAIT_TRAP", field(ident, 0, 16))

    def trap(self, restore, simd, wave, vgpr_count, base, lanes=64, sgpr_count=0, lds_base=0,
             lds_size=0, measure=False, aborted=False, follows=None, timed=False, staged=0):
        assert follows is None or follows < len(self.traps)
        trap = Trap(restore, simd, wave, lanes, base, vgpr_count, sgpr_count, lds_base, lds_size,
                    measure, aborted, follows, timed, staged)
        trap.ident = len(self.traps)
        self.traps.append(trap)
        self.add("TRAP", trap)
        return trap.ident

    def save(self, simd, wave, vgpr_count, base, **options):
        return self.trap(False, simd, wave, vgpr_count, base, **options)

    def restore(self, simd, wave, vgpr_count, base, **options):
        return self.trap(True, simd, wave, vgpr_count, base, **options)

    def load(self, simd, wave, vgpr, count=1, tag=AUTO_TAG, delay=20, gap=1, lag=0, hold=False,
             early=False):
        assert vgpr + count <= VGPRS and (delay != PREDICTED or vgpr > 0)
        assert not early or (delay == PREDICTED and count == 1)
        self.add("LOAD", field(simd, 0, 2) | field(wave, 2, 4) | field(vgpr, 6, 8)
                 | field(count - 1, 14, 2) | field(tag, 16, 8) | field(delay, 24, 16)
                 | field(gap, 40, 8) | field(lag, 48, 8) | field(int(hold), 56, 1)
                 | field(int(early), 57, 1))

    def release(self, simd, tag):
        self.add("RELEASE", field(simd, 0, 2) | field(tag, 2, 8))

    def raw_issue(self, simd, wave, vgpr, tag, count=1):
        self.add("RAW_ISSUE", field(simd, 0, 2) | field(wave, 2, 4) | field(vgpr, 6, 8)
                 | field(count - 1, 14, 2) | field(tag, 16, 8))

    def preload(self, base, seed, vgpr_count, lds_size=0):
        self.add("PRELOAD", field(seed, 0, 16) | field(vgpr_count, 16, 9) | field(lds_size, 25, 17)
                 | field(base, 64, 48))

    def set_state(self, simd, wave, index, value):
        self.add("SET_STATE", field(simd, 0, 2) | field(wave, 2, 4) | field(index, 6, 3)
                 | field(value, 64, 64))

    def ring(self, write, index, data=0, mask=MASK32, wait=True, error_allowed=False, node=None,
             expect=None, overrun=False):
        node = self.node_id if node is None else node
        op = self.add("RING", (write, index, data, mask, wait, error_allowed, node, expect, overrun))
        return op

    # passing packets in consecutive ring cycles, from offset ring cycles after the next access
    def ring_burst(self, offset, count):
        assert offset >= 1
        self.add("RING_BURST", field(offset, 0, 8) | field(count, 8, 8))

    # a mem_wr_done pulse with no beat outstanding, which the engine ignores
    def stray_done(self, kind):
        self.add("STRAY_DONE", field(kind, 0, 3))

    def wait_outstanding(self, beats):
        self.add("WAIT_OUTSTANDING", field(beats, 0, 32))

    def reset(self, domain, asserted):
        self.add("RESET", field(domain, 0, 1) | field(int(asserted), 1, 1))

    def end(self):
        self.add("END")

    # mem_wr beats of the saves so far, since the last core reset
    def beats_taken(self):
        beats = 0
        for name, fields, _ in self.ops:
            if name == "TRAP" and not fields.restore and not fields.aborted:
                beats += save_beat_count(fields.sgpr_count, fields.vgpr_count, fields.lds_size)
            elif name == "RESET" and fields & 3 == 2:
                beats = 0
        return beats

    # run the model over the program and fill in every expectation
    def evaluate(self):
        engine = self.engine
        # TRAP_COUNT counts a trap once the program has waited for it
        unconfirmed = []
        for op in self.ops:
            name, fields, _ = op
            if name == "TRAP":
                engine.trap(fields)
                self.expect_timing(fields)
                if not fields.aborted:
                    unconfirmed.append(fields.ident)
            elif name == "WAIT_IDLE":
                engine.trap_count = (engine.trap_count + len(unconfirmed)) & MASK32
                unconfirmed = []
            elif name == "WAIT_TRAP":
                if fields in unconfirmed:
                    unconfirmed.remove(fields)
                    engine.trap_count = (engine.trap_count + 1) & MASK32
            elif name == "LOAD":
                simd, wave = fields & 3, (fields >> 2) & 15
                vgpr, count = (fields >> 6) & 255, ((fields >> 14) & 3) + 1
                tag = (fields >> 16) & 255
                if tag != AUTO_TAG:
                    engine.tags[simd].add(tag)
                for register in range(vgpr, vgpr + count):
                    engine.writeback(simd, wave, register)
            elif name == "RELEASE":
                engine.tags[fields & 3].discard((fields >> 2) & 255)
            elif name == "RAW_ISSUE":
                simd, tag = fields & 3, (fields >> 16) & 255
                if tag in engine.tags[simd] or tag >= RETURN_TABLE_DEPTH:
                    engine.table_error[simd] = True
            elif name == "PRELOAD":
                engine.preload(fields >> 64, fields & 0xFFFF, (fields >> 16) & 511,
                               (fields >> 25) & 0x1FFFF)
            elif name == "SET_STATE":
                simd, wave, index = fields & 3, (fields >> 2) & 15, (fields >> 6) & 7
                engine.state_file(simd, wave)[index] = fields >> 64
            elif name == "RING":
                write, index, data, mask, wait, error_allowed, node, expect, _ = fields
                if node == self.node_id:
                    value = engine.ring(write, index, data)
                else:
                    value = data
                op[2] = value if expect is None else expect
            elif name == "RESET":
                domain, asserted = fields & 1, (fields >> 1) & 1
                if domain == 0:
                    engine.core_in_reset = bool(asserted)
                    if asserted:
                        engine.core_reset()
                        unconfirmed = []
                elif asserted:
                    engine.scratch = 0

    # The first VGPR beat is predicted where the save stops at its read-out
    # threshold (a held load, or its last row); a timed save runs alone.
    def expect_timing(self, trap):
        threshold = min(readout_rows(self.revision), 4 * trap.vgpr_count)
        trap.first_rows = trap.staged if trap.staged == threshold else 0
        if trap.timed:
            timing = SaveTiming(trap.vgpr_count, self.revision)
            trap.first_rows = timing.first_beat_rows
            trap.stall_holds = timing.stall_holds
            trap.save_cycles = timing.save_cycles

    def encode(self, op):
        name, fields, expected = op
        word = OPCODES[name] << 248
        if name == "TRAP":
            trap = fields
            word |= (field(int(trap.restore), 0, 1) | field(trap.simd, 1, 2) | field(trap.wave, 3, 4)
                     | field(trap.lanes, 7, 7) | field(trap.vgpr_count, 14, 9)
                     | field(trap.sgpr_count, 23, 8) | field(trap.lds_base, 31, 16)
                     | field(trap.lds_size, 47, 17) | field(trap.base, 64, 48)
                     | field(int(trap.expect_error), 112, 1) | field(int(trap.measure), 113, 1)
                     | field(int(trap.aborted), 114, 1) | field(int(trap.follows is not None), 115, 1)
                     | field(int(trap.timed), 116, 1) | field(trap.first_rows, 117, 11)
                     | field(trap.digest, 128, 64) | field(trap.ident, 192, 16)
                     | field(trap.follows or 0, 208, 16) | field(trap.stall_holds, 224, 12)
                     | field(trap.save_cycles, 236, 12))
        elif name == "CONFIG":
            word |= fields | field(int(self.revision == ECO_REVISION), 64, 1)
        elif name == "RING":
            write, index, data, mask, wait, error_allowed, node, _, overrun = fields
            word |= (field(int(write), 0, 1) | field(int(wait), 1, 1) | field(int(error_allowed), 2, 1)
                     | field(int(overrun), 3, 1)
                     | field((node << 8) | index, 16, 16) | field(data, 32, 32)
                     | field(expected, 64, 32) | field(mask, 96, 32))
        else:
            word |= fields
        return word

    def write(self, directory, command):
        self.evaluate()
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by: %s\n" % command)
            for op in self.ops:
                out.write("%064x\n" % self.encode(op))
        return path


# RUNS

BASE = 0x8765_4320_0000
REGION = 0x4_0000
NODE_ID = 0x5A
STATUS, ERROR_CLEAR, TRAP_COUNT = 0x10, 0x11, 0x12
# STATUS bits that hold still: engine_ready and the table errors, and the busy bits once idle
STEADY_STATUS = 0x000F_0001
IDLE_STATUS = 0x000F_03F1


def region(index):
    return BASE + REGION * index


def run_workload(revision=BASE_REVISION):
    program = Program("workload", NODE_ID, 60000, revision)
    # throughput figure: one SIMD saving alone, channel always ready
    program.mode()
    program.save(0, 0, 128, region(0), measure=True, timed=revision == ECO_REVISION)
    program.wait_idle()

    rng = random.Random(11)
    program.mode(mem_wr=READY_LIGHT, mem_rd=READY_LIGHT, mem_rsp=RETURN_RANDOM, ports=READY_LIGHT,
                 latency=LATENCY_RANDOM, busy=BUSY_LIGHT, writeback=WRITEBACK_BACKGROUND,
                 ring=RING_BACKGROUND)
    program.preload(region(1), 101, 96, 2048)
    program.preload(region(2), 102, 64, 1024)
    for _ in range(12):
        program.load(rng.randrange(4), rng.randrange(8, 12), rng.randrange(250), rng.randrange(1, 5),
                     delay=rng.randrange(5, 200))
    for vgpr in (3, 40, 77):
        program.load(0, 1, vgpr, 2, delay=rng.randrange(100, 400), gap=2)
    program.load(1, 2, 10, 4, delay=300, gap=3, lag=5)
    program.save(0, 1, 96, region(3), sgpr_count=64, lds_base=0x1000, lds_size=4096)
    program.save(1, 2, 64, region(4), sgpr_count=106, lds_base=0x3000, lds_size=2048)
    program.restore(2, 3, 96, region(1), sgpr_count=48, lds_base=0x6000, lds_size=2048, lanes=64)
    program.restore(3, 4, 64, region(2), sgpr_count=17, lds_base=0x8000, lds_size=1024, lanes=48)
    program.restore(0, 5, 128, region(0), sgpr_count=0, lanes=64)
    program.wait_idle()

    # round trip of what was restored, every SIMD busy at once
    program.save(2, 3, 96, region(5), sgpr_count=48, lds_base=0x6000, lds_size=2048)
    program.save(3, 4, 64, region(6), sgpr_count=17)
    program.restore(1, 6, 96, region(3), sgpr_count=64, lds_base=0x1000, lds_size=4096)
    program.save(0, 5, 128, region(7), sgpr_count=128)
    program.ring(False, TRAP_COUNT, mask=0, wait=False)
    program.ring_wait()
    program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_drain(revision=BASE_REVISION):
    program = Program("drain", NODE_ID, 40000, revision)
    program.mode(busy=BUSY_PREDICTED, writeback=WRITEBACK_PREDICTED)
    # loads outstanding at the trap, each register waiting for its own return
    program.load(0, 0, 5, 1, delay=150)
    program.load(0, 0, 6, 4, delay=400, gap=1, lag=0)
    program.load(0, 0, 20, 1, delay=PREDICTED)
    program.load(0, 0, 33, 2, delay=PREDICTED, gap=1, lag=0)
    program.load(0, 0, 34, 1, delay=PREDICTED)
    program.load(0, 0, 47, 3, delay=PREDICTED, gap=2, lag=3)
    program.load(0, 0, 60, 1, delay=900)
    program.load(0, 7, 9, 2, delay=50)
    program.load(1, 1, 0, 4, delay=60, gap=4, lag=1)
    program.load(1, 1, 12, 1, delay=PREDICTED)
    program.load(1, 1, 13, 1, delay=PREDICTED)
    program.save(0, 0, 64, region(0), sgpr_count=12)
    program.save(1, 1, 40, region(1), sgpr_count=7, lds_base=0x200, lds_size=1024)
    program.wait_idle()

    # restore writes against predicted write-port busy, then more saves next to landing loads
    program.preload(region(2), 7, 48)
    program.restore(0, 2, 48, region(2), sgpr_count=20)
    program.restore(1, 3, 24, region(0), sgpr_count=12)
    program.wait_idle()
    rng = random.Random(5)
    for vgpr in sorted(rng.sample(range(1, 60), 10)):
        program.load(0, 2, vgpr, rng.randrange(1, 3), delay=PREDICTED if vgpr % 2 else 30 + 40 * vgpr,
                     lag=rng.randrange(3))
    program.load(0, 2, 0, 1, delay=10)
    program.save(0, 2, 64, region(3))
    program.wait_idle()

    # the last return of the VGPR at the save pointer in each of ten cycles around its arrival,
    # with nothing else announced so that every one of them is timed
    program.mode()
    for step in range(10):
        program.load(0, 3, 4 + 4 * step, 1, delay=PREDICTED, lag=step)
    # a return sent three cycles ahead of its write, so that the write lands in the cycle
    # the read would take; this breaks the return rule on purpose
    program.load(0, 3, 45, 1, delay=PREDICTED, early=True, gap=3)
    program.save(0, 3, 48, region(4), sgpr_count=2)
    program.wait_idle()

    # every tag of every table holds one VGPR of a save; the writes land 20 cycles apart in
    # VGPR order, slower than four saves share the channel, so the save reaches each VGPR
    # before its write unless its entry holds it
    for tag in range(RETURN_TABLE_DEPTH):
        for simd in range(4):
            vgpr = 1 + (tag + 12 * simd) % RETURN_TABLE_DEPTH
            program.load(simd, 8 + simd, vgpr, 1, tag=tag, delay=300 + 20 * vgpr - (4 * tag + simd))
    for simd in range(4):
        program.save(simd, 8 + simd, RETURN_TABLE_DEPTH + 2, region(20 + simd))
    program.wait_idle()

    # every tag of every table again, now with a free VGPR after each load and the tags in
    # falling order up the save, so that tag 0 (four VGPRs) stays valid to the end; each load
    # is written when the save reaches it, and the save streams through the free VGPRs while
    # the later entries of its wave are valid
    for simd in range(4):
        vgpr = 3
        for position in range(RETURN_TABLE_DEPTH):
            tag = RETURN_TABLE_DEPTH - 1 - position
            count = 4 - tag % 4
            program.load(simd, 6, vgpr, count, tag=tag, delay=PREDICTED, lag=position % 3)
            vgpr += count + 1
    for simd in range(4):
        program.save(simd, 6, vgpr, region(24 + simd))
    program.wait_idle()

    # an issue in the cycle before its wave's trap, written 20 cycles later, which the save
    # reaches first unless the issue is in the table before the save starts
    for simd in range(4):
        program.load(simd, 1 + simd, 0, 2, delay=20)
        program.save(simd, 1 + simd, 4, region(28 + simd))
    program.wait_idle()

    # one read-port busy pulse at each of ten cycles around the first save read
    program.mode(busy=BUSY_PREDICTED, writeback=WRITEBACK_PREDICTED)
    for step in range(10):
        program.save(0, 4 + step % 4, 2, region(5 + step))
        program.wait_idle()
    if revision == ECO_REVISION:
        staging_phase(program)
    program.end()
    return program


# Saves held by a load at VGPR 3, 4 and 16 (rows 12, 16 and 64) long enough for
# a read-out that may start to reach mem_wr, and a save of 12 rows in all. Wave
# 11, because waves 12 to 15 take the bench's background writebacks.
def staging_phase(program):
    program.mode()
    for simd, vgpr in enumerate((3, 4, 16)):
        program.load(simd, 11, vgpr, 1, tag=1, delay=5, hold=True)
    for simd, vgpr in enumerate((3, 4, 16)):
        program.save(simd, 11, 32, region(40 + simd), staged=4 * vgpr)
    program.save(3, 11, 3, region(43), staged=12)
    program.delay(600)
    for simd in range(3):
        program.release(simd, 1)
    program.wait_idle()


def run_staging(revision=BASE_REVISION):
    program = Program("staging", NODE_ID, 8000, revision)
    program.mode()
    program.save(0, 10, 128, region(44), measure=True, timed=True)
    program.wait_idle()
    staging_phase(program)
    program.end()
    return program


def run_restore_sizes():
    program = Program("restore_sizes", NODE_ID, 60000)
    for index, size in enumerate((1, 24, 100, 128)):
        program.preload(region(index), 200 + index, size, 64 * index)
    program.mode(mem_rsp=RETURN_BACK_TO_BACK)
    program.restore(0, 0, 1, region(0), sgpr_count=2)
    program.restore(1, 1, 24, region(1), sgpr_count=3, lds_base=0x40, lds_size=64)
    program.restore(0, 2, 128, region(3), sgpr_count=127, lds_base=0x1000, lds_size=192)
    program.restore(2, 3, 100, region(2), lds_base=0x2000, lds_size=128)
    program.wait_idle()
    program.mode(mem_rsp=RETURN_LONG_GAPS, mem_rd=READY_LIGHT)
    program.restore(0, 4, 24, region(1), sgpr_count=9)
    program.restore(1, 5, 1, region(0), sgpr_count=1)
    program.restore(3, 6, 100, region(2), sgpr_count=0)
    program.wait_idle()
    # returns in the cycle after their request, the earliest the interface allows, and
    # restores following each other on every SIMD
    program.mode(mem_rsp=RETURN_EARLIEST)
    for simd in range(4):
        program.restore(simd, 8 + simd, 1, region(0), sgpr_count=2)
        program.restore(simd, 12 + simd, 24, region(1), sgpr_count=3, lds_base=0x40 * simd, lds_size=64)
    program.wait_idle()
    program.mode(mem_rsp=RETURN_RANDOM)
    program.restore(0, 7, 128, region(3), sgpr_count=128)
    program.save(1, 1, 24, region(4), sgpr_count=3)
    program.save(0, 0, 1, region(5))
    program.wait_idle()
    program.end()
    return program


def run_lanes():
    program = Program("lanes", NODE_ID, 40000)
    program.mode(mem_wr=READY_LIGHT, ports=READY_LIGHT)
    # a wave trapped inside a divergent branch
    program.set_state(0, 0, 1, 0x0000_0000_FFFF_FFFF)
    program.save(0, 0, 16, region(0), sgpr_count=8)
    program.wait_idle()
    program.restore(0, 1, 16, region(0), sgpr_count=8, lanes=64)
    program.wait_idle()
    program.save(0, 1, 16, region(1), sgpr_count=8)
    program.wait_idle()
    # partial waves
    for index, lanes in enumerate((1, 16, 17, 37, 63)):
        program.preload(region(2 + index), 300 + index, 12)
        program.restore(index % 2, 2 + index, 12, region(2 + index), sgpr_count=4, lanes=lanes)
    program.wait_idle()
    program.save(1, 5, 12, region(8), lanes=37, sgpr_count=4)
    program.save(0, 6, 12, region(9), lanes=63)
    program.wait_idle()
    program.end()
    return program


def run_backpressure():
    program = Program("backpressure", NODE_ID, 60000)
    program.mode(mem_wr=READY_STALLS, mem_rd=READY_STALLS, mem_rsp=RETURN_RANDOM, ports=READY_STALLS,
                 latency=LATENCY_LONG, busy=BUSY_STALLS, writeback=WRITEBACK_BACKGROUND)
    program.preload(region(0), 400, 32, 1024)
    program.preload(region(1), 401, 24, 0)
    program.load(0, 0, 4, 2, delay=80)
    program.save(0, 0, 48, region(2), sgpr_count=40, lds_base=0x400, lds_size=1024)
    program.restore(1, 1, 32, region(0), sgpr_count=30, lds_base=0x800, lds_size=1024)
    program.save(2, 2, 20, region(3), sgpr_count=5)
    program.restore(3, 3, 24, region(1), sgpr_count=6)
    program.save(0, 4, 32, region(4), sgpr_count=2, lds_base=0xC00, lds_size=512)
    program.restore(0, 5, 32, region(0), sgpr_count=30)
    program.wait_idle()
    # more rows than one bank behind a write port that is mostly busy, so that a row sent
    # against a credit beyond the 64 would find both banks held
    program.preload(region(5), 402, 48)
    program.mode(mem_rsp=RETURN_BACK_TO_BACK, busy=BUSY_HEAVY)
    program.restore(0, 6, 48, region(5), sgpr_count=3)
    program.restore(1, 7, 40, region(5), sgpr_count=3)
    program.wait_idle()
    # one restore alone with returns back to back, one row every two cycles, while the
    # write port takes one row every four
    program.mode(mem_rsp=RETURN_BACK_TO_BACK, busy=BUSY_WRITE_PATTERN)
    program.restore(2, 8, 48, region(5), sgpr_count=3)
    program.wait_idle()
    program.restore(3, 9, 40, region(5))
    program.wait_idle()
    program.end()
    return program


def run_core_reset():
    program = Program("core_reset", NODE_ID, 40000)
    program.mode(mem_wr=READY_LIGHT, mem_rsp=RETURN_RANDOM, ports=READY_LIGHT, latency=LATENCY_RANDOM,
                 busy=BUSY_LIGHT, writeback=WRITEBACK_BACKGROUND, ring=RING_BACKGROUND)
    # traffic that the reset cuts off; these waves and buffers are not used again
    program.preload(region(0), 500, 64, 1024)
    program.load(0, 0, 9, 2, delay=900)
    program.load(3, 8, 0, 1, tag=0, hold=True)
    program.raw_issue(3, 9, 0, 0)
    # entries left valid by these held loads must be gone after the reset
    for simd in range(4):
        program.load(simd, 10, 5, 2, tag=40 + simd, delay=5, hold=True)
    program.save(0, 0, 128, region(1), sgpr_count=60, lds_base=0x2000, lds_size=2048, aborted=True)
    program.restore(1, 1, 64, region(0), sgpr_count=60, lds_base=0x4000, lds_size=1024, aborted=True)
    program.save(2, 2, 100, region(2), aborted=True)
    program.delay(400)
    program.reset(0, True)
    program.delay(30)
    program.reset(0, False)
    program.wait_ready()
    # first cycle with engine_ready: a notification, a trap and a ring access
    program.load(0, 4, 2, 1, delay=250)
    program.save(1, 5, 32, region(3), sgpr_count=16)
    program.ring(False, TRAP_COUNT, wait=False)
    program.save(0, 4, 16, region(4), sgpr_count=6)
    program.ring_wait()
    program.ring(False, STATUS, mask=STEADY_STATUS)
    program.restore(3, 6, 64, region(0), sgpr_count=10, lds_base=0x2000, lds_size=1024)
    for simd in range(4):
        program.save(simd, 10, 8, region(8 + simd))
    program.wait_idle()
    # a second reset with the engine idle, then a restore right after it; a mem_wr_done
    # in the reset and one before engine_ready must not complete a beat of the save after it
    program.reset(0, True)
    program.stray_done(STRAY_IN_RESET)
    program.delay(5)
    program.reset(0, False)
    program.stray_done(STRAY_BEFORE_READY)
    program.wait_ready()
    program.restore(0, 7, 20, region(0), sgpr_count=5)
    program.save(1, 7, 4, region(12), sgpr_count=2)
    program.ring(False, STATUS, mask=STEADY_STATUS, wait=False)
    program.ring_wait()
    program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_ring_reset():
    program = Program("ring_reset", 0xC3, 60000)
    program.mode(mem_wr=READY_LIGHT, ports=READY_LIGHT, writeback=WRITEBACK_BACKGROUND,
                 ring=RING_BACKGROUND)
    program.ring(True, 0x01, 0x1234_5678)
    program.ring(False, 0x01)
    # core traffic that runs through every ring reset below
    program.preload(region(1), 600, 128, 4096)
    program.load(0, 0, 3, 1, delay=300)
    program.save(0, 0, 128, region(0), sgpr_count=32, lds_base=0x100, lds_size=4096)
    program.restore(1, 1, 128, region(1), sgpr_count=12, lds_base=0x2000, lds_size=4096)
    program.save(2, 2, 96, region(2), sgpr_count=80)

    # ring reset at each phase of a core-side access; the write of 0 to ERROR_CLEAR changes nothing
    for step in range(16):
        program.ring(True, ERROR_CLEAR, 0, wait=False)
        program.delay(2 + 5 * step)
        program.reset(1, True)
        program.delay(12 + 11 * (step % 3))
        program.reset(1, False)
        program.ring(True, ERROR_CLEAR, 0, wait=False)
        program.ring_wait()
        program.ring(False, 0x01)
        program.ring(True, 0x01, 0x100 + step)
        program.ring(False, STATUS, mask=STEADY_STATUS)
    program.wait_idle()

    # ring reset in the middle of a core-side access, then in the first cycle after it
    # a ring access, a notification and a trap
    program.save(0, 3, 64, region(3), sgpr_count=20)
    program.delay(100)
    program.ring(False, TRAP_COUNT, wait=False, mask=0)
    program.delay(40)
    program.reset(1, True)
    program.delay(60)
    program.reset(1, False)
    program.ring(False, 0x01, wait=False)
    program.load(2, 4, 7, 1, delay=200)
    program.save(3, 5, 16, region(4), sgpr_count=4)
    program.ring_wait()
    program.save(2, 4, 16, region(5))
    program.ring(False, STATUS, mask=STEADY_STATUS)
    program.wait_idle()
    program.ring(False, 0x00)
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_ring():
    program = Program("ring", 0x96, 60000)
    program.mode(ring=RING_BACKGROUND)
    for index in (0x00, 0x01, 0x02, 0x0F, STATUS, ERROR_CLEAR, TRAP_COUNT, 0x13, 0x80, 0xFF):
        program.ring(False, index)
    for index, data in ((0x01, 0xA5A5_5A5A), (0x01, 0xFFFF_FFFF), (0x00, 0x1111_1111), (0x05, 0x2222_2222),
                        (STATUS, 0x3333_3333), (TRAP_COUNT, 0x4444_4444), (0x20, 0x5555_5555)):
        program.ring(True, index, data)
        program.ring(False, index)
    # packets for nodes one bit away from this one, which the node must forward
    for bit in range(8):
        program.ring(False, 0x01, node=0x96 ^ (1 << bit), expect=0)
    program.ring(True, 0x01, 0x0BAD_CAFE, node=0x00, expect=0x0BAD_CAFE)
    program.ring(False, 0x01)

    # passing packets back to back around the cycle in which a core-side answer is ready
    # (six ring cycles after its access), each answer followed by a ring-side access
    program.mode()
    for offset in range(1, 7):
        for count in (1, 2, 4, 8):
            program.ring_burst(offset, count)
            if count % 4:
                program.ring(False, STATUS, wait=False, mask=IDLE_STATUS)
            else:
                program.ring(False, TRAP_COUNT, wait=False)
            program.ring(True, 0x01, 0x100 * offset + count)
            program.delay(40)
    program.mode(ring=RING_BACKGROUND)

    # core reset at every phase of the handshake; TRAP_COUNT is 0 on both sides of each reset
    for step in range(24):
        index = (STATUS, TRAP_COUNT, ERROR_CLEAR)[step % 3]
        write = index == ERROR_CLEAR
        program.ring(write, index, 0x5 if write else 0, wait=False, error_allowed=True,
                     mask=0x000F_0000 if index == STATUS else MASK32)
        program.delay(2 + 4 * step)
        program.reset(0, True)
        program.delay(4 + (step % 4) * 9)
        program.reset(0, False)
        program.ring_wait()
        program.wait_ready()
        program.ring(False, TRAP_COUNT)
        program.ring(False, STATUS, mask=IDLE_STATUS)

    # accesses while the core is held in reset
    program.reset(0, True)
    program.delay(4)
    for index in (STATUS, TRAP_COUNT, 0x00, 0x01, 0x40):
        program.ring(False, index)
    program.ring(True, ERROR_CLEAR, 0xF)
    program.reset(0, False)
    program.wait_ready()

    # a save and a restore so that TRAP_COUNT and STATUS move
    program.preload(region(1), 700, 8)
    program.save(0, 0, 8, region(0), sgpr_count=4)
    program.restore(0, 1, 8, region(1), sgpr_count=4)
    program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.save(0, 2, 4, region(2))
    program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_tag_error():
    program = Program("tag_error", NODE_ID, 40000)
    program.mode(writeback=WRITEBACK_BACKGROUND)
    program.load(0, 2, 10, 1, tag=5, delay=400, hold=True)
    program.load(0, 2, 30, 2, tag=6, delay=500, hold=True)
    program.load(1, 8, 0, 1, tag=5, delay=5, hold=True)
    program.delay(40)
    # a return and an issue to the same tag in one cycle: no error
    program.release(1, 5)
    program.load(1, 1, 1, 1, tag=5, delay=300, hold=True)
    # an issue to a tag in use: error, and the table keeps the first entry
    program.raw_issue(0, 3, 20, 5)
    program.delay(20)
    program.ring(False, STATUS, mask=IDLE_STATUS)
    program.save(0, 2, 48, region(0), sgpr_count=8)
    program.save(1, 1, 8, region(1))
    program.delay(100)
    program.ring(False, STATUS, mask=0x000F_0011, expect=0x0001_0011)
    program.delay(500)
    program.release(0, 5)
    program.release(0, 6)
    program.release(1, 5)
    program.wait_idle()
    program.save(0, 3, 24, region(2))
    program.wait_idle()
    program.ring(True, ERROR_CLEAR, 0x1)
    program.ring(False, ERROR_CLEAR)
    program.ring(False, STATUS, mask=IDLE_STATUS)
    program.save(0, 2, 24, region(3))
    program.wait_idle()

    # errors on two SIMDs, cleared one at a time
    program.load(2, 0, 1, 1, tag=RETURN_TABLE_DEPTH - 1, hold=True)
    program.raw_issue(2, 1, 1, RETURN_TABLE_DEPTH - 1)
    program.load(3, 0, 1, 1, tag=0, hold=True)
    program.raw_issue(3, 0, 100, 0, count=4)
    program.load(1, 2, 3, 1, tag=33, hold=True)
    program.raw_issue(1, 2, 3, 33)
    program.delay(10)
    program.ring(False, STATUS, mask=IDLE_STATUS)
    program.release(2, RETURN_TABLE_DEPTH - 1)
    program.release(3, 0)
    program.release(1, 33)
    program.wait_idle()
    program.save(1, 3, 2, region(7))
    program.wait_idle()
    program.ring(True, ERROR_CLEAR, 0x2)
    program.ring(True, ERROR_CLEAR, 0x4)
    program.ring(False, STATUS, mask=IDLE_STATUS)
    program.save(2, 4, 4, region(4))
    program.save(3, 4, 4, region(5))
    program.wait_idle()
    program.ring(True, ERROR_CLEAR, 0x8)
    program.save(3, 5, 4, region(6))
    program.wait_idle()
    program.ring(False, STATUS, mask=IDLE_STATUS)

    # every tag of every table: a return and a reissue in one cycle are accepted, and an
    # issue to the tag while the new load is outstanding raises the error
    program.ring(True, ERROR_CLEAR, 0xF)
    for simd in range(4):
        for tag in range(RETURN_TABLE_DEPTH):
            program.load(simd, 9, tag, 1, tag=tag, delay=5, hold=True)
    program.delay(400)
    for simd in range(4):
        for tag in range(RETURN_TABLE_DEPTH):
            program.release(simd, tag)
            program.load(simd, 10, 2 * tag, 2, tag=tag, delay=5, hold=True)
    program.delay(400)
    program.ring(False, STATUS, mask=IDLE_STATUS)
    for tag in range(RETURN_TABLE_DEPTH):
        for simd in range(4):
            program.raw_issue(simd, 11, 3 * tag, tag)
        program.delay(8)
        program.ring(False, STATUS, mask=IDLE_STATUS)
        program.ring(True, ERROR_CLEAR, 0xF)
    for simd in range(4):
        for tag in range(RETURN_TABLE_DEPTH):
            program.release(simd, tag)
    program.wait_idle()
    program.ring(False, STATUS, mask=IDLE_STATUS)

    # tags from the depth up are out of range: an error and no entry, so the save of the
    # wave they name is not held (an entry at the tag's low bits would hang it)
    program.ring(True, ERROR_CLEAR, 0xF)
    program.raw_issue(0, 7, 3, RETURN_TABLE_DEPTH)
    program.raw_issue(0, 7, 4, 63)
    program.save(0, 7, 8, region(8))
    program.wait_idle()
    program.ring(False, STATUS, mask=IDLE_STATUS)
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_limits():
    program = Program("limits", NODE_ID, 60000)
    program.mode(mem_wr=READY_LIGHT, ports=READY_LIGHT, latency=LATENCY_RANDOM)
    # empty and full VGPR counts, SGPR counts around the pair and beat edges
    program.save(0, 0, 0, region(0) | 0x2A, sgpr_count=0)
    program.save(0, 1, 1, region(1), sgpr_count=1)
    program.save(1, 2, 2, region(2), sgpr_count=15, lanes=1)
    program.save(2, 3, 3, region(3), sgpr_count=16)
    program.save(3, 4, 1, region(4), sgpr_count=17)
    program.save(0, 5, 2, region(5), sgpr_count=129)
    program.save(1, 6, 1, region(6), sgpr_count=255)
    program.wait_idle()
    program.save(0, 7, 256, 0xFFFF_FFF0_0000 | 0x3F, sgpr_count=128, lds_base=0xFFC0, lds_size=64)
    program.save(1, 8, 4, 0x0012_FFFF_F000, lds_base=0, lds_size=65536)
    program.wait_idle()
    program.restore(0, 9, 256, 0xFFFF_FFF0_0000, sgpr_count=128, lanes=64)
    program.restore(2, 10, 0, region(5), sgpr_count=129)
    program.restore(3, 11, 4, 0x0012_FFFF_F000 | 0x11, lds_base=0, lds_size=65536, lanes=7)
    program.wait_idle()
    program.restore(1, 0, 0, region(0), sgpr_count=0)
    program.wait_idle()
    program.end()
    return program


def run_random():
    program = Program("random", NODE_ID, 150000)
    rng = random.Random(2718)
    sizes = (0, 1, 2, 3, 5, 8, 15, 16, 17, 31, 33, 48, 64, 65, 100, 128)
    saved = []
    region_index = 0
    for phase in range(8):
        program.mode(mem_wr=rng.randrange(4), mem_rd=rng.randrange(4), mem_rsp=rng.randrange(3),
                     ports=rng.randrange(4), latency=rng.randrange(3), busy=rng.choice((0, 1, 1, 2, 3)),
                     writeback=rng.randrange(3), ring=rng.randrange(2))
        waves = rng.sample(range(8), 6)
        available = list(saved)
        lds_cursor = 0
        for wave in waves:
            simd = rng.choice((0, 0, 1, 2, 3))
            lds_size = 64 * rng.choice((0, 0, 1, 2, 16, 32)) if lds_cursor < 0xC000 else 0
            lds_base = lds_cursor
            lds_cursor += lds_size
            lanes = rng.choice((64, 64, 1, 16, 33, 63, rng.randrange(1, 65)))
            if available and rng.random() < 0.45:
                base, vgpr_count, sgpr_count, saved_lds = rng.choice(available)
                program.restore(simd, wave, vgpr_count, base, lanes=lanes,
                                sgpr_count=rng.randrange(sgpr_count + 1), lds_base=lds_base,
                                lds_size=min(lds_size, saved_lds))
                lds_cursor = lds_base + min(lds_size, saved_lds)
                continue
            vgpr_count = rng.choice(sizes)
            sgpr_count = rng.choice((0, 1, 2, 9, 16, 17, 64, 127, 128, 130))
            for _ in range(rng.randrange(4) if vgpr_count > 1 else 0):
                vgpr = rng.randrange(1, vgpr_count)
                count = rng.randrange(1, min(4, vgpr_count - vgpr) + 1)
                delay = PREDICTED if rng.random() < 0.3 else rng.randrange(1, 400)
                program.load(simd, wave, vgpr, count, delay=delay, gap=rng.randrange(3), lag=rng.randrange(3))
            for _ in range(rng.randrange(3)):
                program.load(rng.randrange(4), rng.randrange(8, 12), rng.randrange(250),
                             rng.randrange(1, 5), delay=rng.randrange(1, 300))
            base = region(region_index) | rng.randrange(64)
            region_index += 1
            program.save(simd, wave, vgpr_count, base, lanes=lanes, sgpr_count=sgpr_count,
                         lds_base=lds_base, lds_size=lds_size)
            saved.append((base, vgpr_count, min(sgpr_count, 128), lds_size))
        program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


def run_write_order():
    program = Program("write_order", NODE_ID, 150000)
    # Every save is restored into its own wave from its own trap buffer in the cycle after its
    # completion, on all four SIMDs at once, while its writes complete hundreds of cycles late.
    # A completion sent before the writes had reached memory lets the restore read old data.
    rng = random.Random(31)
    # completions with nothing outstanding: one while idle and one with the first beat
    program.stray_done(STRAY_IDLE)
    program.stray_done(STRAY_WITH_BEAT)
    phases = ((dict(mem_done=COMPLETION_LONG), (48, 8, 96, 24)),
              (dict(mem_done=COMPLETION_RANDOM, mem_wr=READY_STALLS, mem_rd=READY_LIGHT,
                    mem_rsp=RETURN_RANDOM, ports=READY_LIGHT), (16, 64, 4, 40)),
              (dict(mem_done=COMPLETION_LONG, mem_wr=READY_LIGHT, writeback=WRITEBACK_BACKGROUND),
               (33, 1, 0, 128)))
    for phase, (settings, sizes) in enumerate(phases):
        program.mode(**settings)
        saves = []
        for simd, vgpr_count in enumerate(sizes):
            wave = 4 * phase + simd % 4
            for _ in range(2 if vgpr_count > 1 else 0):
                vgpr = rng.randrange(1, vgpr_count)
                program.load(simd, wave, vgpr, 1, delay=rng.randrange(20, 300))
            fields = dict(sgpr_count=rng.choice((0, 9, 64, 128)), lds_base=0x1000 * simd,
                          lds_size=64 * rng.choice((0, 2, 16)))
            saves.append((program.save(simd, wave, vgpr_count, region(simd), **fields), wave,
                          vgpr_count, fields))
        for simd, (ident, wave, vgpr_count, fields) in enumerate(saves):
            program.restore(simd, wave, vgpr_count, region(simd), follows=ident, **fields)
        program.wait_idle()

    # completions held while four saves of 256 VGPRs stream out, so that more than 4,096 beats
    # are outstanding, then released one a cycle
    program.mode(mem_done=COMPLETION_HELD)
    saves = [program.save(simd, 2, 256, region(4 + simd), sgpr_count=16) for simd in range(4)]
    program.delay(4800)
    program.mode(mem_done=COMPLETION_NEXT)
    for simd, ident in enumerate(saves):
        program.restore(simd, 2, 256, region(4 + simd), sgpr_count=16, follows=ident)
    program.wait_idle()

    # A save whose last pulse is released one cycle later on each step, next to a restore
    # of one VGPR, until their completions fall due in the same cycle and one must wait
    program.preload(region(21), 32, 1)
    for step in range(21):
        program.mode(mem_done=COMPLETION_HELD)
        program.save(3, 6, 0, region(22))
        program.restore(0, 6, 1, region(21))
        program.delay(50 + step)
        program.mode(mem_done=COMPLETION_NEXT)
        program.wait_idle()

    # Both 16-bit counts wrap. Saves of 256 VGPRs, which the four partitions stream faster
    # than the channel takes them, fill it up to 4,114 beats short of 2^16. Then four saves
    # of every stream's largest size go out with completions held, 8,228 beats, which is
    # the most that can be outstanding, since each SIMD has one trap in flight. The taken
    # count wraps half way through them, so their targets lie past the wrap while the
    # completed count is still below it, and the release takes the completed count through it.
    largest = dict(sgpr_count=128, lds_base=0, lds_size=65536)
    held_beats = 4 * save_beat_count(128, 256, 65536)
    start = COUNT_MODULUS - held_beats // 2
    program.mode(mem_done=COMPLETION_RANDOM)
    program.stray_done(STRAY_AFTER_LAST)
    # A SIMD's next save is accepted while its last one is in flight, and acceptance
    # clears the buffer, so consecutive saves of a SIMD take turns between two buffers.
    fill = start - program.beats_taken()
    count = 0
    while fill >= 2 * save_beat_count(128, 256, 0):
        program.save(count % 4, 3, 256, region(8 + count % 8), sgpr_count=128)
        fill -= save_beat_count(128, 256, 0)
        count += 1
    if fill:
        collector = max(1, fill - 2048)
        vgpr_count = min(256, (fill - collector) // 4)
        program.save(count % 4, 3, vgpr_count, region(8 + count % 8), sgpr_count=16 * (collector - 1),
                     lds_size=64 * (fill - collector - 4 * vgpr_count))
    program.wait_idle()
    assert program.beats_taken() == start

    program.mode(mem_done=COMPLETION_HELD)
    saves = [program.save(simd, 4, 256, region(16 + simd), **largest) for simd in range(4)]
    program.wait_outstanding(held_beats)
    program.mode(mem_done=COMPLETION_NEXT)
    program.stray_done(STRAY_AFTER_LAST)
    for simd, ident in enumerate(saves):
        program.restore(simd, 4, 0, region(16 + simd), sgpr_count=128, follows=ident)
    program.wait_idle()
    assert program.beats_taken() > COUNT_MODULUS

    # a save after the wrap, whose completion shows that the pulse after the last was dropped
    program.save(0, 5, 8, region(20), sgpr_count=9)
    program.wait_idle()
    program.ring(False, TRAP_COUNT)
    program.end()
    return program


# A case that breaks sender rule S11 on purpose. It is not one of the bench's runs, and
# the bench must fail on it.
def run_ring_overrun():
    program = Program("ring_overrun", NODE_ID, 20000)
    program.ring(False, TRAP_COUNT, wait=False)
    program.ring(False, STATUS, mask=IDLE_STATUS, overrun=True)
    program.end()
    return program


RUNS = [run_workload, run_drain, run_restore_sizes, run_lanes, run_backpressure, run_core_reset,
        run_ring_reset, run_ring, run_tag_error, run_limits, run_random, run_write_order]
BAD_RUNS = [run_ring_overrun]
# the read-out threshold and the stall with a timed save alone; not one of the bench's runs
STEPPING_RUNS = [run_staging]
REVISION_RUNS = (run_workload, run_drain, run_staging)


def build(run, revision=BASE_REVISION):
    program = run(revision) if run in REVISION_RUNS else run()
    program.revision = revision
    return program


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="DIRECTORY", help="write the case files of every run")
    parser.add_argument("--check", metavar="DIRECTORY", help="fail if a case file differs from the model")
    parser.add_argument("--revision", choices=REVISIONS, default=BASE_REVISION,
                        help="base revision, or the second stepping (eco) with its early read-out")
    parser.add_argument("--timing", metavar="VGPRS", type=int,
                        help="print the save timing of one partition for a wave of VGPRS registers")
    options = parser.parse_args()
    if options.timing:
        timing = SaveTiming(options.timing, options.revision)
        print("%s revision, %d VGPRs: first word a+%d, last word a+%d, first beat %d cycles after the trap "
              "with %d rows staged, %d save reads held by the stall, %d cycles lost to row writes, "
              "vgpr_save_cycles %d" % (options.revision, options.timing, timing.first_word, timing.last_word,
                                       timing.first_beat, timing.first_beat_rows, timing.stall_holds,
                                       timing.lost_cycles, timing.save_cycles))
        return 0
    command = "python3 model/context_engine_model.py --write tests/cases"
    if options.revision != BASE_REVISION:
        command = "python3 model/context_engine_model.py --revision %s --write tests/cases/%s" % (
            options.revision, options.revision)
    if options.write:
        for run in RUNS + BAD_RUNS + STEPPING_RUNS:
            print(build(run, options.revision).write(options.write, command))
        return 0
    if options.check:
        stale = []
        for run in RUNS + BAD_RUNS + STEPPING_RUNS:
            program = build(run, options.revision)
            program.evaluate()
            path = os.path.join(options.check, program.name + ".hex")
            expected = ["// generated by: %s" % command] + ["%064x" % program.encode(op) for op in program.ops]
            try:
                with open(path) as handle:
                    actual = handle.read().splitlines()
            except OSError:
                actual = None
            if actual != expected:
                stale.append(path)
        for path in stale:
            print("stale or missing: %s" % path)
        return 1 if stale else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
