#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model.

Usage: cases.py OUTDIR        every case, the ECC table and the index
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ecc  # noqa: E402
import hds_ref as ref  # noqa: E402

# RECORD OPS
OP = {
    "END": 0x00, "MEMORY": 0x01, "CPU": 0x02,
    "SEND": 0x10, "SEND_MORE": 0x11,
    "EXPECT_WRITE": 0x20, "EXPECT_SNOOP": 0x21, "EXPECT_CPL": 0x22, "EXPECT_CONFIG": 0x23,
    "FILL": 0x30, "VICTIM": 0x31, "STORE": 0x32, "PIO_WR": 0x33, "PIO_RD": 0x34, "EXPECT_PIO": 0x35,
    "BARRIER": 0x40, "HOLD_WRITES": 0x41, "RELEASE_WRITES": 0x42, "MEASURE_READS": 0x43,
    "MEASURE_LINK": 0x44, "MEASURE_PIO": 0x45, "WAIT": 0x46, "PARTNER_CREDITS": 0x47,
    "RESET": 0x48, "WAIT_PIO_READ": 0x49, "AWAIT": 0x4A, "SNOOP_DELAY": 0x4B, "HOLD_MEMORY": 0x4C,
    "EXPECT_INIT": 0x4D, "GRANT": 0x4E, "AWAIT_SNOOP": 0x4F, "FILL_FIRST": 0x50, "MEMORY_LATENCY": 0x51,
    "ANSWER_GAP": 0x52, "PIO_GATE": 0x53, "HOLD_CREDITS": 0x54, "REPEAT": 0x55,
}

# RESET CODES OF THE BENCH
RESET_CORE = 0
RESET_TX = 5
BROKEN_ALIGN = 6
RETIME_LANES = 7
LANE0_AT_WORD = 8    # lane 0 reset with the last word of the latest DMA_WR on the pins
PIO_DIRECT_CUT = 9   # lane 2 reset, then the held PIO write goes after the delay
PIO_QUEUED_CUT = 10  # lane 2 reset at the delay after the first PIO write of a run is sent
LANE_HELD = 11       # lane [7:6] reset, held for [15:8] core cycles
TX_HELD = 12         # TX reset, held for [15:8] core cycles
BEYOND_CREDITS = 13  # a DMA_RD of [15:8] words once the partner has held no non-posted credit for a while
DESKEW_RANGE = 14    # lane [9:8] late by more than EB_DEPTH - 4 words, then by exactly that many
DESKEW_SKIP_HOLD = 1 << 10   # code 14 at +300 ppm with the only skip sets just after ALIGN
DESKEW_MIXED = 1 << 11       # code 14 with lane 3 late by EB_DEPTH - 4 words at mixed ppm
DESKEW_EARLY = 1 << 12       # code 14 with the lane early and the other three late
CUT_IN_WRITE = 15    # reset of domain [27:24] after [15:8] words of the next DMA_WR, held [23:16] cycles
# Codes from 16 up keep their high bits in [29:28], clear of the flags and of every field.
ANSWERS_DUE = 1 << 28  # code 16: every request so far answered in bounded time, else rule [15:8] fails
SKIP_HOLD = 1 << 28 | 1  # code 17: retrain at the exact core clock, +300 ppm, skip sets just after ALIGN
STRICT = 16          # the expectations pending at the reset stay required
LONG = 32            # held long, and every PIO request answered before the release
OPTIONAL = 0x80
HOLD_COMMANDS_ONLY = 2   # HOLD_MEMORY leaves the write data channel open

# ADDRESS MAP OF THE CASES
DIRECT_BASE = 0x0000_0000_4000_0000
DIRECT_MASK = 0xF_FFFF                   # 1 MB
DIRECT_TBASE = 0x10_0000_0000
MAPPED_BASE = 0x0000_0000_8000_0000      # 2 MB, 256 pages
WIDE_BASE = 0x1000_0000_0000_0000
LEGACY_BASE = 0x0000_0000_0080_0000
LEGACY_MASK = 0x7_FFFF                   # 512 KB
LEGACY_TBASE = 0x20_0000_0000
CPU_REGION = 0x30_0000_0000 >> 6         # lines that only the CPU uses
PIO_BASE = 0x3F_0000_0000

RECORD_HEX = 188


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ref.Slice()
        self.records = []
        self.loose = False
        self.next_tag = 0
        self.cpu_lines = set()
        self.last_lines = []
        self.flush_count = 0
        self.flush_need = {}
        self.fabric_requests = 0     # tags that the fabric model has handed out in turn
        self.read_lines = 0          # read slots taken in turn, while no link-down drops a line
        self.pad_line = CPU_REGION + 0x4000

    # RECORDS
    def record(self, op, line=0, arg=0, data=0, check=0, optional=False):
        code = OP[op] | (OPTIONAL if optional else 0)
        value = code << 744 | (line & (1 << 40) - 1) << 704 | (arg & (1 << 128) - 1) << 576
        value |= (data & ref.LINE_MASK) << 64 | (check & ref.MASK64)
        self.records.append(value)

    def expectations(self, before, link_side=False, only=None, optional=False, skip_writes=False):
        """Records for what the model added since `before` (lengths of its lists)."""
        writes, snoops, completions, configs = before
        side = int(link_side) << 127
        loose = self.loose or optional
        if only == "writes":
            for line, data, check in self.model.memory_writes[writes:]:
                self.record("EXPECT_WRITE", line=line, arg=side, data=data, check=check, optional=loose)
            return
        for line, command in self.model.snoops[snoops:]:
            self.record("EXPECT_SNOOP", line=line, arg=command | side, optional=self.loose)
        for line, data, check in ([] if skip_writes else self.model.memory_writes[writes:]):
            self.record("EXPECT_WRITE", line=line, arg=side, data=data, check=check, optional=self.loose)
        for header, payload in self.model.completions[completions:]:
            self.record("EXPECT_CPL", line=self.last_lines.pop(0) if self.last_lines else 0, arg=header,
                        data=words_to_line(payload), optional=self.loose)
        for header, payload in self.model.config_completions[configs:]:
            self.record("EXPECT_CONFIG", arg=header, data=words_to_line(payload), optional=self.loose)

    def mark(self):
        return (len(self.model.memory_writes), len(self.model.snoops), len(self.model.completions),
                len(self.model.config_completions))

    def send(self, header, payload, flushes=0, unchecked=False, words=None):
        words = len(payload) if words is None else words
        line = words | flushes << 8 | int(unchecked) << 17
        self.record("SEND", line=line, arg=header, data=words_to_line(payload[0:4]))
        for start in range(4, len(payload), 4):
            self.record("SEND_MORE", data=words_to_line(payload[start:start + 4]))

    def take_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 256
        return tag

    # LINK REQUESTS
    def dma_write(self, address, payload, first_be=0xFFFF, last_be=None):
        if last_be is None:
            last_be = first_be if len(payload) == 1 else 0xFFFF
        before = self.mark()
        flushes = len(self.model.snoops)
        self.model.dma_write(address, payload, first_be, last_be)
        flushes = len(self.model.snoops) - flushes
        self.flush_count += flushes
        for line, _ in self.model.snoops[len(self.model.snoops) - flushes:]:
            self.flush_need[line] = self.flush_count
        header = ref.pack_header(ref.DMA_WR, length=len(payload), first_be=first_be, last_be=last_be,
                                 address=address)
        self.send(header, payload, flushes=flushes)
        self.last_lines = []
        self.expectations(before)

    def dma_read(self, address, length, first_be=0xFFFF, last_be=None, writeback_optional=False):
        """A dirty line's write-back may be dropped for a victim that came in during the probe."""
        if last_be is None:
            last_be = first_be if length == 1 else 0xFFFF
        tag = self.take_tag()
        before = self.mark()
        first = address & ~0x3F
        last = (address + 16 * length - 1) & ~0x3F
        self.last_lines = []
        self.read_lines += (last - first) // 64 + 1
        for bus_line in range(first, last + 1, 64):
            physical, _ = self.model.windows.translate(bus_line)
            self.last_lines.append(0 if physical is None else physical >> 6)
        self.model.dma_read(address, length, tag)
        header = ref.pack_header(ref.DMA_RD, tag=tag, length=length, first_be=first_be, last_be=last_be,
                                 address=address)
        self.send(header, [])
        loose = self.loose
        if writeback_optional:
            writes = before[0]
            self.expectations((writes, before[1], before[2], before[3]), only="writes", optional=True)
            self.expectations((len(self.model.memory_writes), before[1], before[2], before[3]), skip_writes=True)
        else:
            self.expectations(before)
        self.loose = loose

    def cut_write(self, address, payload):
        """A DMA_WR of whole lines that a reset cuts before its last word, so no line of it is
        complete and the model leaves memory as it is."""
        header = ref.pack_header(ref.DMA_WR, length=len(payload), first_be=0xFFFF, last_be=0xFFFF,
                                 address=address)
        self.send(header, payload)
        for bus_line in range(address, address + 16 * len(payload), 64):
            self.record("EXPECT_SNOOP", line=physical_line(self, bus_line), arg=ref.FLUSH, optional=True)

    def config_write(self, register, value):
        tag = self.take_tag()
        before = self.mark()
        self.model.config_write(register, value, tag)
        header = ref.pack_header(ref.CFG_WR, tag=tag, length=1, first_be=0xFFFF, last_be=0xFFFF,
                                 address=register)
        self.send(header, [value & ref.MASK64])
        self.last_lines = []
        self.expectations(before)

    def config_read(self, register):
        tag = self.take_tag()
        before = self.mark()
        self.model.config_read(register, tag)
        header = ref.pack_header(ref.CFG_RD, tag=tag, address=register)
        self.send(header, [])
        self.last_lines = []
        self.expectations(before)

    # FABRIC REQUESTS
    def fill(self, line, any_data=False):
        self.fabric_requests += 1
        data, check = self.model.fill(line)
        arg = self.flush_need.get(line, 0) | int(any_data) << 32
        self.record("FILL", line=line, arg=arg, data=data, check=check)

    def store(self, line, data=None, check=None):
        if data is None:
            data = self.rng.getrandbits(512)
        self.model.store(line, data, check)
        self.record("STORE", line=line, data=data, check=self.model.cpu[line][2])

    def victim(self, line, race=False, write_optional=False):
        """A racing victim may find its line already taken by a snoop; against a flush its own
        memory write may also be dropped."""
        before = self.mark()
        self.model.victim(line)
        self.last_lines = []
        loose = self.loose
        self.loose = loose or write_optional
        if race:
            self.expectations(before, link_side=True)
            self.record("VICTIM", line=line, arg=1)
        else:
            self.record("VICTIM", line=line)
            self.expectations(before)
        self.loose = loose

    def pio_write(self, address, words, enables=None, checks=None):
        self.fabric_requests += 1
        enables = enables or [0xFFFF] * len(words)
        checks = checks or [ecc.encode_wide(word, 2) for word in words]
        header, payload = self.model.pio_write(address, list(zip(words, enables, checks)))
        arg = address
        for index, mask in enumerate(enables):
            arg |= mask << (64 + 16 * index)
        self.record("PIO_WR", line=len(words), arg=arg, data=words_to_line(words),
                    check=sum(check << (16 * index) for index, check in enumerate(checks)))
        self.record("EXPECT_PIO", arg=header, data=words_to_line(payload), optional=self.loose)

    def pio_read(self, address, length, first_be=0xFFFF, check_flip=0):
        """Reads of device address bit 14 end in an error, and bit 15 poisons each word's low half.
        The fabric sends the request's check bits XOR `check_flip`."""
        self.fabric_requests += 1
        header, words = self.model.pio_read(address, length, first_be, 0)
        error = address >> 14 & 1
        poison = sum(1 << (2 * word) for word in range(length)) if address >> 15 & 1 else 0
        data = 0 if error else words_to_line(words)
        check = 0 if error else ecc.encode_wide(data, 2 * length, poison)
        arg = address | first_be << 48 | error << 64 | check_flip << 80
        self.record("PIO_RD", line=length - 1, arg=arg, data=data, check=check)
        self.record("EXPECT_PIO", arg=header, optional=self.loose)

    def pad_fabric_tags(self, tag):
        """Fills of CPU lines until the fabric's next tag is `tag`."""
        while self.fabric_requests % 64 != tag:
            self.fill(self.pad_line)
            self.pad_line += 1

    # MARKERS
    def barrier(self):
        self.record("BARRIER")

    def marker(self, op, arg=0, line=0):
        self.record(op, arg=arg, line=line)

    def raw(self, header, payload, unchecked=True):
        """A packet outside the protocol, which the slice drops and counts."""
        self.send(header, payload, unchecked=unchecked)
        self.model.counters.add("protocol")

    def core_reset(self):
        """The bench asserts core_rst_n in mid-traffic; registers clear, the map table stays."""
        self.marker("RESET", RESET_CORE)
        self.model.windows = ref.Windows.after_reset(self.model.windows)
        self.model.cache.reset()
        self.model.counters = ref.Counters()

    # SETUP
    def windows(self, map_entries=64):
        for index in range(map_entries):
            pfn = (0x0400_0000 + 0x35 * index) & ((1 << 33) - 1)
            self.config_write(ref.REG_MAP + 8 * index, 1 << 33 | pfn)
        self.config_write(0x08, DIRECT_BASE)
        self.config_write(0x10, DIRECT_MASK)
        self.config_write(0x18, DIRECT_TBASE)
        self.config_write(0x28, MAPPED_BASE)
        self.config_write(0x30, 0xFF << 13)
        self.config_write(0x48, WIDE_BASE)
        self.config_write(0x68, LEGACY_BASE)
        self.config_write(0x70, LEGACY_MASK)
        self.config_write(0x78, LEGACY_TBASE)
        for window in range(4):
            self.config_write(0x20 * window, 1)

    def cpu_init(self, line, state, data=None, check=None):
        # the bench loads these before any traffic
        assert not any(value >> 744 & 0x7F not in (OP["MEMORY"], OP["CPU"]) for value in self.records)
        self.model.set_cpu(line, state, data, check)
        if state != ref.INVALID:
            entry = self.model.cpu[line]
            self.record("CPU", line=line, arg=state, data=entry[1], check=entry[2])

    def memory_init(self, line, data, check):
        assert not any(value >> 744 & 0x7F not in (OP["MEMORY"], OP["CPU"]) for value in self.records)
        self.model.set_memory(line, data, check)
        self.record("MEMORY", line=line, data=data, check=check)

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/cases.py (make cases); case {self.name}\n")
            for value in self.records:
                handle.write(f"{value:0{RECORD_HEX}x}\n")
            handle.write("0" * RECORD_HEX + "\n")
        return path, len(self.records)


def words_to_line(words):
    data = 0
    for index, word in enumerate(words):
        data |= word << (128 * index)
    return data


def random_words(rng, count):
    return [rng.getrandbits(128) for _ in range(count)]


# TRAFFIC
def dma_bus_address(window, line_index):
    """Bus address of line `line_index` of a window's test area."""
    if window == 0:
        return DIRECT_BASE + 64 * line_index
    if window == 1:
        return MAPPED_BASE + (line_index // 128) * 8192 + 64 * (line_index % 128)
    if window == 2:
        return WIDE_BASE | (0x08_0000_0000 + 64 * line_index)
    return LEGACY_BASE + 64 * line_index


def random_round(case, lines, cpu_lines, count, pio=True, writes=True):
    """A round of DMA on `lines` (bus addresses) and CPU traffic on `cpu_lines`, disjoint."""
    rng = case.rng
    for _ in range(count):
        choice = rng.random()
        if choice < 0.45 and writes:
            start = rng.choice(lines)
            length = rng.choice([1, 2, 3, 4, 4, 4, 8, 16])
            offset = rng.choice([0, 0, 16, 32, 48]) if length < 16 else 0
            address = start + offset
            if rng.random() < 0.4:
                first_be, last_be = 0xFFFF, 0xFFFF
            else:
                first_be = rng.getrandbits(16) | 1
                last_be = first_be if length == 1 else rng.getrandbits(16) | 0x8000
            case.dma_write(address, random_words(rng, length), first_be, last_be)
        elif choice < 0.7:
            start = rng.choice(lines)
            length = rng.choice([1, 4, 4, 8, 16, 32])
            case.dma_read(start, length)
        elif choice < 0.8:
            line = rng.choice(cpu_lines)
            state = case.model.cpu_state(line)
            if state == ref.INVALID:
                case.fill(line)
            elif state == ref.DIRTY:
                case.victim(line)
            else:
                case.store(line)
        elif choice < 0.9 and pio:
            address = PIO_BASE + 64 * rng.randrange(64)
            beats = rng.choice([1, 2, 4])
            enables = [rng.getrandbits(16) | 1] + [0xFFFF] * (beats - 1)
            case.pio_write(address, random_words(rng, beats), enables)
        elif pio:
            address = PIO_BASE + 64 * rng.randrange(64) + 16 * rng.randrange(2)
            case.pio_read(address, rng.choice([1, 2]), 0xFFFF)
        else:
            case.config_read(ref.REG_STATUS)


def physical_line(case, bus):
    physical, _ = case.model.windows.translate(bus)
    return physical >> 6


def cpu_takes_dma_lines(case, lines, count):
    """Between rounds the CPU stores to some DMA lines, so flushes and probes find them dirty."""
    for bus in case.rng.sample(lines, count):
        line = physical_line(case, bus)
        if case.rng.random() < 0.7:
            case.store(line)
        elif case.model.cpu_state(line) == ref.INVALID:
            case.fill(line)


# CASES
def workload(seed=11):
    case = Case("workload", seed)
    case.windows()
    case.config_read(ref.REG_STATUS)
    case.barrier()

    # inbound: DMA-write lines queue while the memory write port is held
    case.marker("HOLD_WRITES")
    for packet in range(6):
        case.dma_write(dma_bus_address(0, 1024 + 4 * packet), random_words(case.rng, 16))
    case.marker("WAIT", 400)
    case.marker("RELEASE_WRITES", 24)
    case.barrier()

    # outbound: two 512-byte reads streaming to TX
    case.marker("MEASURE_READS", 32)
    for request in range(4):
        case.dma_read(dma_bus_address(0, 2048 + 8 * request), 32)
    case.barrier()

    # sustained DMA writes at the link rate
    case.marker("MEASURE_LINK", 48)
    for packet in range(14):
        case.dma_write(dma_bus_address(2, 4 * packet), random_words(case.rng, 16))
    case.barrier()

    # sustained posted I/O writes
    case.record("MEASURE_PIO", arg=24)
    for line in range(24):
        case.pio_write(PIO_BASE + 0x1000 + 64 * line, random_words(case.rng, 4))
    case.barrier()

    # mixed traffic on every window, with CPU lines and dirty DMA lines
    pools = [[dma_bus_address(window, index) for index in range(16)] for window in range(4)]
    lines = [bus for pool in pools for bus in pool]
    cpu_lines = [CPU_REGION + index for index in range(12)]
    for line in cpu_lines[:6]:
        case.store(line)
    for bus in lines[::5]:
        case.store(physical_line(case, bus))
    for bus in lines[1::7]:
        case.fill(physical_line(case, bus))
    case.barrier()
    for _ in range(8):
        random_round(case, lines, cpu_lines, 70)
        case.barrier()
        cpu_takes_dma_lines(case, lines, 10)
        case.barrier()
    for register in (ref.REG_CORRECTED, ref.REG_UNCORRECTABLE, ref.REG_UNMAPPED, ref.REG_PROTOCOL, 0x08, 0x30):
        case.config_read(register)
    case.barrier()
    return case


def flip(value, bits):
    for bit in bits:
        value ^= 1 << bit
    return value


def ecc_case(seed=21):
    case = Case("ecc", seed)
    rng = case.rng
    base = 4096

    # memory lines with stored errors: word w of line k
    single_lines = [physical_line_direct(base + index) for index in range(4)]
    double_lines = [physical_line_direct(base + 8 + index) for index in range(4)]
    for index, line in enumerate(single_lines):
        data = ref.memory_pattern(line)
        check = ref.line_ecc(data)
        if index % 2:
            check = flip(check, [8 * index + 3])                    # a check bit
        else:
            data = flip(data, [64 * (2 * index) + 17])              # a data bit
        case.memory_init(line, data, check)
    for index, line in enumerate(double_lines):
        data = ref.memory_pattern(line)
        word = 2 * index + 1
        case.memory_init(line, flip(data, [64 * word + 5, 64 * word + 40]), ref.line_ecc(data))

    fill_lines = [CPU_REGION + 32 + index for index in range(4)]
    for index, line in enumerate(fill_lines):
        data = ref.memory_pattern(line)
        bits = [64 * index + 9] if index < 2 else [64 * index + 9, 64 * index + 60]
        case.memory_init(line, flip(data, bits), ref.line_ecc(data))

    merge_line = physical_line_direct(base + 112)
    data = ref.memory_pattern(merge_line)
    case.memory_init(merge_line, flip(data, [64 * 3 + 6, 64 * 3 + 44]), ref.line_ecc(data))

    # check bit k of every word in error, one line for each k
    check_lines = [physical_line_direct(base + 56 + bit) for bit in range(8)]
    for bit, line in enumerate(check_lines):
        data = ref.memory_pattern(line)
        case.memory_init(line, data, flip(ref.line_ecc(data), [8 * word + bit for word in range(8)]))

    case.windows()
    case.barrier()

    # DMA reads of the lines with errors
    for index in range(4):
        case.dma_read(DIRECT_BASE + 64 * (base + index), 4)
        case.dma_read(DIRECT_BASE + 64 * (base + 8 + index), 4)
    case.barrier()

    # partial writes over poisoned words, one covering the poisoned word whole
    case.dma_write(DIRECT_BASE + 64 * (base + 8) + 16 * 0, random_words(rng, 1), 0x00FF)
    case.dma_write(DIRECT_BASE + 64 * (base + 9) + 16 * 1, random_words(rng, 1), 0xFF00)
    case.dma_write(DIRECT_BASE + 64 * (base + 10) + 16 * 2, random_words(rng, 1), 0x0F0F)
    case.dma_write(DIRECT_BASE + 64 * (base + 11), random_words(rng, 4))
    case.barrier()

    # fills of lines with errors
    for line in fill_lines:
        case.fill(line)
    case.barrier()

    # CPU data with errors: flushed, probed and evicted
    dirty = [CPU_REGION + 64 + index for index in range(8)]
    dma_dirty = [physical_line_direct(base + 32 + index) for index in range(8)]
    for index, line in enumerate(dirty + dma_dirty):
        data = rng.getrandbits(512)
        check = ref.line_ecc(data)
        word = index % 8
        if index % 3 == 1:
            data = flip(data, [64 * word + 33])
        elif index % 3 == 2:
            data = flip(data, [64 * word + 2, 64 * word + 3])
        case.store(line, data, check)
    case.barrier()
    case.record("SNOOP_DELAY", arg=0)
    for index in range(8):
        case.victim(dirty[index])
        bus = DIRECT_BASE + 64 * (base + 32 + index)
        if index < 4:
            case.dma_write(bus + 16, random_words(rng, 2), 0xF0F0, 0x0FF0)
        elif index < 6:
            case.dma_read(bus, 4)
        else:
            case.dma_write(bus, random_words(rng, 4))
    case.barrier()
    case.record("SNOOP_DELAY", arg=12)

    # single check-bit errors in every slice of memory reads, probe answers and victims
    probe_lines = [physical_line_direct(base + 48 + bit) for bit in range(8)]
    victim_lines = [CPU_REGION + 80 + bit for bit in range(8)]
    for bit in range(8):
        for line in (probe_lines[bit], victim_lines[bit]):
            data = rng.getrandbits(512)
            case.store(line, data, flip(ref.line_ecc(data), [8 * word + bit for word in range(8)]))
    case.barrier()
    for bit in range(8):
        case.dma_read(DIRECT_BASE + 64 * (base + 48 + bit), 4)
        case.dma_read(DIRECT_BASE + 64 * (base + 56 + bit), 4)
        case.victim(victim_lines[bit])
    case.barrier()

    # PIO data with errors in both directions
    for index in range(4):
        words = random_words(rng, 2)
        checks = [ecc.encode_wide(word, 2) for word in words]
        checks[index % 2] ^= (0x01 << (8 * (index // 2))) if index < 2 else (0x0C << (8 * (index % 2)))
        case.pio_write(PIO_BASE + 0x2000 + 64 * index, words, checks=checks)
    case.pio_read(PIO_BASE + 0x8000, 2)
    case.pio_read(PIO_BASE + 0x8040, 4)
    case.pio_read(PIO_BASE + 0x4000, 1)
    case.barrier()

    # counters, then clear them
    for register in (ref.REG_CORRECTED, ref.REG_UNCORRECTABLE):
        case.config_read(register)
    case.config_write(ref.REG_CORRECTED, 0)
    case.config_write(ref.REG_UNCORRECTABLE, 5)
    case.config_read(ref.REG_CORRECTED)
    case.config_read(ref.REG_UNCORRECTABLE)
    case.barrier()

    # poisoned probe data waits in every read slot for memory while a clean victim is copied
    # into write slot 0
    read_base = base + 128
    for index in range(32):
        data = rng.getrandbits(512)
        word = index % 8
        case.store(physical_line_direct(read_base + index), flip(data, [64 * word + 11, 64 * word + 50]),
                   ref.line_ecc(data))
    race_line = physical_line_direct(base + 120)
    case.store(race_line)
    case.marker("HOLD_MEMORY", 1)
    case.barrier()
    case.record("SNOOP_DELAY", line=race_line, arg=600)
    for request in range(4):
        case.dma_read(DIRECT_BASE + 64 * (read_base + 8 * request), 32)
    case.marker("AWAIT", 400)
    case.victim(race_line, race=True, write_optional=True)
    case.dma_write(DIRECT_BASE + 64 * (base + 120) + 16, random_words(rng, 1), 0x0FF0)
    case.marker("WAIT", 700)
    case.marker("HOLD_MEMORY", 0)
    case.barrier()

    # then a partial write in write slot 0 keeps the poison of the memory word that it merges
    case.dma_write(DIRECT_BASE + 64 * (base + 112), random_words(rng, 1), 0x00FF)
    case.barrier()
    return case


def physical_line_direct(index):
    return (DIRECT_TBASE >> 6) + index


def translate_case(seed=31):
    case = Case("translate", seed)
    rng = case.rng

    # lock entries 0 to 3 while they are invalid, then touch four groups in order
    case.windows(map_entries=256)
    case.config_write(ref.REG_LOCK, 0xF)
    locked_groups = [0, 5, 9, 13]
    for group in locked_groups:
        case.dma_read(MAPPED_BASE + 4 * 8192 * group, 1)
    case.barrier()

    # thrash the unlocked entries with many groups, reading and writing
    for _ in range(60):
        group = rng.randrange(64)
        page = 4 * group + rng.randrange(4)
        bus = MAPPED_BASE + 8192 * page + 64 * rng.randrange(128)
        if rng.random() < 0.5:
            case.dma_write(bus, random_words(rng, 4))
        else:
            case.dma_read(bus, 4)
    case.barrier()

    # map writes between DMAs to the same pages, also in locked groups
    for page in (1, 21, 37, 53, 100):
        bus = MAPPED_BASE + 8192 * page
        case.dma_write(bus, random_words(rng, 4))
        case.dma_read(bus, 4)
        case.config_write(ref.REG_MAP + 8 * page, 1 << 33 | (0x0500_0000 + page))
        case.dma_write(bus + 64, random_words(rng, 4))
        case.dma_read(bus, 8)
    case.barrier()

    # an entry made invalid, an edge inside a packet, a disabled window, overlapping windows
    case.config_write(ref.REG_MAP + 8 * 7, 0)
    case.dma_write(MAPPED_BASE + 8192 * 7, random_words(rng, 4))
    case.dma_read(MAPPED_BASE + 8192 * 7 - 64, 8)
    case.dma_write(DIRECT_BASE + DIRECT_MASK + 1 - 128, random_words(rng, 16))
    case.dma_read(DIRECT_BASE + DIRECT_MASK + 1 - 128, 16)
    case.config_write(0x60, 0)
    case.dma_write(LEGACY_BASE + 64, random_words(rng, 4))
    case.dma_read(LEGACY_BASE, 8)
    case.config_write(0x68, DIRECT_BASE)
    case.config_write(0x70, 0x3_FFFF)
    case.config_write(0x60, 1)
    case.dma_write(DIRECT_BASE + 0x100, random_words(rng, 4))
    case.dma_read(DIRECT_BASE + 0x100, 4)
    case.config_write(0x00, 0)
    case.dma_write(DIRECT_BASE + 0x140, random_words(rng, 4))
    case.dma_read(DIRECT_BASE + 0x100, 8)
    case.barrier()

    # registers read back, undefined and read-only addresses
    for register in (0x00, 0x08, 0x10, 0x18, 0x20, 0x28, 0x30, 0x38, 0x48, 0x50, 0x58, 0x68, 0x70, 0x78,
                     ref.REG_LOCK, ref.REG_STATUS, ref.REG_UNMAPPED, ref.REG_MAP + 8 * 21, ref.REG_MAP + 8 * 7):
        case.config_read(register)
    case.config_write(0x0200, 1)
    case.config_read(0x0200)
    case.config_write(ref.REG_STATUS, 0)
    case.config_write(0x10, 0xFFFF_FFFF_FFFF_FFFF)
    case.config_read(0x10)
    case.config_write(ref.REG_UNMAPPED, 1)
    case.config_read(ref.REG_UNMAPPED)
    case.barrier()
    return case


def credits_case(seed=41):
    case = Case("credits_full", seed)
    rng = case.rng
    case.windows()
    case.barrier()

    # every write slot busy: memory held, the partner runs out of posted credits
    case.marker("HOLD_MEMORY", 1)
    for packet in range(8):
        case.dma_write(dma_bus_address(0, 64 + 4 * packet), random_words(rng, 16))
    case.marker("WAIT", 300)
    case.raw(ref.pack_header(ref.DMA_WR, length=4, first_be=0xFFFF, last_be=0xFFFF,
                             address=dma_bus_address(0, 200)), random_words(rng, 4))
    case.raw(ref.pack_header(0xB, length=2), random_words(rng, 2), unchecked=False)
    case.marker("WAIT", 200)
    case.marker("HOLD_MEMORY", 0)
    case.barrier()

    # every read slot busy and the request queue full, with slow memory
    for request in range(10):
        case.dma_read(dma_bus_address(0, 512 + 8 * request), 32)
    case.barrier()

    # every victim slot busy: the memory holds the victims' writes
    cpu_lines = [CPU_REGION + index for index in range(40)]
    for line in cpu_lines:
        case.store(line)
    case.barrier()
    case.marker("HOLD_MEMORY", 1)
    for line in cpu_lines:
        case.victim(line)
    case.marker("WAIT", 400)
    case.marker("HOLD_MEMORY", 0)
    case.barrier()

    # the partner's one posted and one non-posted credit hold back a PIO stream
    for line in range(70):
        case.pio_write(PIO_BASE + 64 * (line % 48), random_words(rng, 4))
        if line % 10 == 0:
            case.pio_read(PIO_BASE + 64 * (line % 48), 4)
    for line in range(8):
        case.fill(CPU_REGION + 128 + line)
    case.barrier()

    # an answer to no request, then the counter
    case.raw(ref.pack_header(ref.CPL, tag=0x3F, status=0, last=1), [], unchecked=False)
    case.marker("WAIT", 100)
    case.config_read(ref.REG_PROTOCOL)
    case.barrier()
    return case


def dirty_pio_case(seed=51):
    case = Case("dirty_pio", seed)
    rng = case.rng
    case.windows()
    case.barrier()

    # all-dirty DMA reads while a posted I/O stream runs
    lines = [dma_bus_address(0, 256 + index) for index in range(32)]
    for bus in lines:
        case.store(physical_line(case, bus))
    case.barrier()
    for request in range(4):
        case.dma_read(lines[8 * request], 32)
    for line in range(32):
        case.pio_write(PIO_BASE + 0x3000 + 64 * line, random_words(rng, 4))
        if line % 4 == 0:
            case.pio_read(PIO_BASE + 0x3000 + 64 * line, 4)
    case.barrier()

    # a device writes data, then answers the CPU's status read; the CPU then reads the data
    for round_number in range(3):
        data_lines = [dma_bus_address(1, 16 * round_number + index) for index in range(4)]
        for bus in data_lines:
            case.fill(physical_line(case, bus))
        case.barrier()
        case.record("SNOOP_DELAY", arg=300)
        case.marker("WAIT_PIO_READ", 0)
        case.pio_read(PIO_BASE + 0x100, 1)
        case.marker("AWAIT")
        for bus in data_lines:
            case.dma_write(bus, random_words(rng, 4))
        case.marker("WAIT_PIO_READ", 1)
        for bus in data_lines:
            case.fill(physical_line(case, bus))
        case.barrier()
        case.record("SNOOP_DELAY", arg=12)

    # a write may pass a read that waits for completion space, here with bytes that it reads
    case.marker("WAIT_PIO_READ", 0)
    case.pio_read(PIO_BASE + 0x500, 4)
    case.pio_read(PIO_BASE + 0x540, 4)
    case.pio_read(PIO_BASE + 0x580, 2)
    case.pio_write(PIO_BASE + 0x580, random_words(rng, 2), [0x00FF, 0xF000])
    case.pio_read(PIO_BASE + 0x580, 2)
    case.pio_write(PIO_BASE + 0x5C0, random_words(rng, 1))
    case.marker("WAIT", 300)
    case.marker("WAIT_PIO_READ", 1)
    case.barrier()

    # but not one that waits for a non-posted credit, with four reads held by the partner
    case.marker("WAIT_PIO_READ", 0)
    for index in range(4):
        case.pio_read(PIO_BASE + 0x600 + 16 * index, 1)
    case.pio_read(PIO_BASE + 0x640, 1)
    case.pio_write(PIO_BASE + 0x640, random_words(rng, 1))
    case.marker("WAIT", 300)
    case.marker("WAIT_PIO_READ", 1)
    case.barrier()
    return case


def races_case(seed=61):
    case = Case("races", seed)
    rng = case.rng
    case.windows()
    case.barrier()
    lines = iter(range(3000, 4000))

    def fresh():
        bus = dma_bus_address(0, next(lines))
        return bus, physical_line(case, bus)

    def read_back(bus, line):
        case.barrier()
        if case.model.cpu_state(line) == ref.INVALID:
            case.fill(line)
        case.dma_read(bus, 4)
        case.barrier()

    # 1: a PIO read held by the partner ahead of a victim whose line a flush waits on
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.record("SNOOP_DELAY", line=line, arg=300)
    case.marker("WAIT_PIO_READ", 0)
    for index in range(8):
        case.pio_read(PIO_BASE + 0x200 + 16 * index, 1)
    case.marker("AWAIT", 40)
    case.victim(line, race=True, write_optional=True)
    case.dma_write(bus, random_words(rng, 4))
    case.marker("WAIT", 500)
    case.marker("WAIT_PIO_READ", 1)
    read_back(bus, line)

    # 2: a victim just ahead of a flush
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.victim(line, race=True, write_optional=True)
    case.dma_write(bus + 16, random_words(rng, 1), 0x0FF0)
    read_back(bus, line)

    # 3 and 4: a flush overtaking a fill, the second with slow memory
    for latency in (0, 50):
        bus, line = fresh()
        case.record("FILL_FIRST", arg=1)
        if latency:
            case.marker("MEMORY_LATENCY", latency | (latency + 10) << 16)
        case.fill(line)
        case.marker("WAIT", 10)
        case.dma_write(bus + 32, random_words(rng, 1), 0xFF00)
        case.barrier()
        case.record("FILL_FIRST", arg=0)
        case.marker("MEMORY_LATENCY", 3 | 30 << 16)
        read_back(bus, line)

    # 5: a victim while a probe is open
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.record("SNOOP_DELAY", line=line, arg=200)
    case.marker("AWAIT", 60)
    case.victim(line, race=True)
    case.dma_read(bus, 4)
    read_back(bus, line)

    # 6: a victim after a dirty probe answer, accepted before the answer ends, before the
    # write-back's command, and after it
    for delay in (1, 6, 60):
        bus, line = fresh()
        case.store(line)
        case.barrier()
        if delay == 1:
            case.record("ANSWER_GAP", arg=12)
        case.dma_read(bus, 4, writeback_optional=True)
        case.record("AWAIT_SNOOP", line=line, arg=1)
        case.marker("AWAIT", delay)
        case.store(line)
        case.victim(line)
        read_back(bus, line)

    # 7: a fill of a line held in the victim buffer
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.marker("HOLD_MEMORY", 1)
    case.victim(line)
    case.marker("AWAIT")
    case.fill(line)
    case.marker("WAIT", 300)
    case.marker("HOLD_MEMORY", 0)
    read_back(bus, line)

    # 8: a victim under a DMA write, its memory write held back
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.marker("HOLD_MEMORY", 1)
    case.record("SNOOP_DELAY", line=line, arg=100)
    case.victim(line, race=True, write_optional=True)
    case.dma_write(bus + 16, random_words(rng, 2), 0xF00F, 0x0FF0)
    case.marker("WAIT", 400)
    case.marker("HOLD_MEMORY", 0)
    read_back(bus, line)

    # 9: flag after data; the data line's flush is answered late while the CPU polls the flag
    data_bus, data_line = fresh()
    flag_bus, flag_line = fresh()
    case.fill(data_line)
    case.barrier()
    case.record("SNOOP_DELAY", line=data_line, arg=200)
    case.record("SNOOP_DELAY", line=flag_line, arg=0)
    case.dma_write(data_bus, random_words(rng, 4))
    case.dma_write(flag_bus, random_words(rng, 1), 0x00FF)
    for _ in range(3):
        case.marker("AWAIT", 30)
        case.fill(flag_line, any_data=True)
        case.model.cpu.pop(flag_line, None)
    case.record("AWAIT_SNOOP", line=flag_line)
    case.marker("AWAIT")
    case.fill(flag_line)
    case.marker("AWAIT")
    case.fill(data_line)
    read_back(data_bus, data_line)

    # 10: a status read's completion behind the device's DMA write
    bus, line = fresh()
    case.fill(line)
    case.barrier()
    case.record("SNOOP_DELAY", line=line, arg=200)
    case.marker("WAIT_PIO_READ", 0)
    case.pio_read(PIO_BASE + 0x180, 1)
    case.marker("AWAIT")
    case.dma_write(bus, random_words(rng, 4))
    case.marker("WAIT_PIO_READ", 1)
    case.fill(line)
    read_back(bus, line)

    # 11: a victim while a probe is open, with a DMA write waiting behind the read
    bus, line = fresh()
    case.store(line)
    case.barrier()
    case.record("SNOOP_DELAY", line=line, arg=200)
    case.marker("AWAIT", 60)
    case.victim(line, race=True, write_optional=True)
    case.dma_read(bus, 4)
    case.dma_write(bus + 16, random_words(rng, 2), 0x0FF0, 0xF00F)
    read_back(bus, line)

    # 12: a read behind a write whose flush answer is held
    bus, line = fresh()
    case.record("SNOOP_DELAY", line=line, arg=200)
    case.barrier()
    case.dma_write(bus + 16, random_words(rng, 1), 0x3FFC)
    case.dma_read(bus, 4)
    read_back(bus, line)

    # 13 and 14: two victims of one line with the memory port closed, and a fill between
    for fill_between in (False, True):
        bus, line = fresh()
        case.store(line)
        case.barrier()
        case.marker("HOLD_MEMORY", 1)
        case.victim(line, write_optional=True)
        case.marker("AWAIT")
        case.fill(line)
        case.marker("AWAIT")
        case.store(line)
        case.victim(line)
        if fill_between:
            case.marker("AWAIT")
            case.fill(line)
        case.marker("WAIT", 400)
        case.marker("HOLD_MEMORY", 0)
        read_back(bus, line)

    # 15: fills and a DMA read of lines held in the victim buffer behind other victims, whose
    # memory writes wait for the write data port. Reads of other lines first bring the next read
    # slot to 22, so the DMA read takes slots 22 to 29.
    held = [fresh() for _ in range(12)]
    for _, line in held:
        case.store(line)
    while case.read_lines % 32 != 22:
        bus, _ = fresh()
        case.dma_read(bus, 4)
    case.marker("HOLD_WRITES")
    case.barrier()
    for _, line in held:
        case.victim(line)
    case.marker("AWAIT")
    for _, line in held[2:4]:
        case.fill(line)
    case.marker("WAIT", 150)
    case.dma_read(held[4][0], 32)
    case.marker("WAIT", 300)
    case.marker("HOLD_MEMORY", 0)
    case.barrier()

    # victims against probes and flushes at a spread of delays
    for index in range(12):
        bus, line = fresh()
        case.store(line)
        case.barrier()
        case.marker("AWAIT", 1 + 12 * (index // 2))
        case.victim(line, race=True, write_optional=index % 2 == 0)
        if index % 2:
            case.dma_read(bus, 4)
        else:
            case.dma_write(bus + 16, random_words(rng, 1), 0x3C3C)
        case.barrier()

    # fills against flushes in either order
    for index in range(6):
        bus, line = fresh()
        case.fill(line, any_data=True)
        case.dma_write(bus + 32, random_words(rng, 1), 0xFFF0)
        case.model.cpu.pop(line, None)
        case.barrier()

    # every read slot taken twice more by lines that no victim holds
    for request in range(8):
        bus, _ = fresh()
        for _ in range(7):
            fresh()
        case.dma_read(bus, 32)
    case.barrier()
    return case


PIO_STALL_READS = 2
PIO_CUT_LEADS = 8          # core cycles to the release of the direct line, the reset at 2
PIO_CUT_DELAYS = 10        # core cycles from the first sent line of a queued run to the reset
PIO_BURST_LINES = 8


def pio_burst(case, base, lines=PIO_BURST_LINES):
    """Full lines that queue for want of posted credits, then leave on one grant."""
    for line in range(lines):
        case.pio_write(PIO_BASE + base + 64 * line, random_words(case.rng, 4))
    case.marker("WAIT", 60)
    case.marker("GRANT", lines)


def link_down_case(seed=71):
    case = Case("link_down", seed)
    rng = case.rng
    case.windows()
    case.barrier()

    # complete lines held in their slots across a lane reset; outstanding PIO reads fail
    case.marker("HOLD_MEMORY", 1)
    for packet in range(4):
        case.dma_write(dma_bus_address(0, 900 + 4 * packet), random_words(rng, 16))
    case.marker("WAIT_PIO_READ", 0)
    case.loose = True
    case.pio_read(PIO_BASE + 0x40, 1)
    case.pio_read(PIO_BASE + 0x50, 2)
    case.marker("WAIT", 300)
    case.marker("EXPECT_INIT", 31 | 8 << 8)
    case.marker("RESET", 3 | STRICT)
    case.pio_write(PIO_BASE + 0x400, random_words(rng, 2))
    case.pio_read(PIO_BASE + 0x400, 1)
    case.marker("HOLD_MEMORY", 0)
    case.loose = False
    case.barrier()
    case.config_read(ref.REG_STATUS)
    case.barrier()

    # DMA reads cut by a TX reset: completions not yet sent are dropped
    case.loose = True
    for request in range(4):
        case.dma_read(dma_bus_address(0, 1100 + 8 * request), 32)
    case.marker("RESET", RESET_TX)
    case.loose = False
    case.barrier()
    case.dma_read(dma_bus_address(0, 1100), 32)
    case.barrier()

    # lane resets in the middle of DMA write lines, behind a backlog of map reads
    for lane in range(2):
        # the second link-up gives the slice no posted credits
        if lane == 1:
            case.marker("PARTNER_CREDITS", 4 << 8)
        case.loose = True
        for packet in range(4):
            case.dma_write(dma_bus_address(0, 1300 + 64 * lane + 4 * packet), random_words(rng, 16))
            if packet < 2:
                for index in range(4):
                    case.config_read(ref.REG_MAP + 8 * (4 * packet + index))
        case.marker("RESET", 1 + lane)
        case.loose = False
        case.barrier()

    # PIO writes queued for want of credits are discarded at the next link-down
    case.loose = True
    for line in range(6):
        case.pio_write(PIO_BASE + 0x600 + 64 * line, random_words(rng, 2))
    case.marker("WAIT", 100)
    case.marker("PARTNER_CREDITS", 16 | 4 << 8)
    case.marker("RESET", 4 | LONG)
    case.loose = False
    case.barrier()
    case.pio_write(PIO_BASE + 0x800, random_words(rng, 2))
    case.pio_read(PIO_BASE + 0x800, 2)
    # the partner has held PIO reads since the first phase, so answer this one
    case.marker("WAIT_PIO_READ", 1)
    case.barrier()

    # an alignment marker on one lane alone takes the link down
    case.marker("WAIT", 50)
    case.marker("RESET", BROKEN_ALIGN)
    case.barrier()
    case.config_read(ref.REG_STATUS)
    case.dma_write(dma_bus_address(0, 1200), random_words(rng, 4))
    case.dma_read(dma_bus_address(0, 1200), 4)
    case.barrier()

    # a lane reset whose first edge carries the last word of a line, which is then dropped
    bus = dma_bus_address(0, 1400)
    case.cut_write(bus, random_words(rng, 4))
    case.marker("RESET", LANE0_AT_WORD | STRICT)
    case.barrier()
    case.dma_read(bus, 4)
    case.barrier()

    # PIO reads outstanding at a long link-down, all with tags of 16 and above
    case.pad_fabric_tags(16)
    case.barrier()
    case.marker("WAIT_PIO_READ", 0)
    case.loose = True
    for index in range(4):
        case.pio_read(PIO_BASE + 0x900 + 16 * index, 1)
    case.marker("WAIT", 200)
    case.marker("RESET", 2 | STRICT | LONG)
    case.loose = False
    case.barrier()
    case.pio_read(PIO_BASE + 0x940, 1)
    case.marker("WAIT_PIO_READ", 1)
    case.barrier()

    # the same cut again at other phases of lane 0's clock against the core clock
    for repeat in range(8):
        bus = dma_bus_address(0, 1500 + 4 * repeat)
        case.cut_write(bus, random_words(rng, 4))
        case.marker("RESET", LANE0_AT_WORD | STRICT)
        case.barrier()
        case.dma_read(bus, 4)
        case.barrier()

    # From here the partner grants posted credits only by hand, so every burst after a link-up
    # queues in the slice before it leaves.
    case.marker("HOLD_CREDITS", 1)
    case.marker("PARTNER_CREDITS", 4 << 8)

    # link-downs while a PIO write line passes straight to the transmitter
    for lead in range(PIO_CUT_LEADS):
        case.loose = True
        case.marker("GRANT", 1)
        case.marker("WAIT", 50)
        case.marker("PIO_GATE", 1)
        case.pio_write(PIO_BASE + 0x2000, random_words(rng, 4))
        case.marker("RESET", PIO_DIRECT_CUT | lead << 8)
        case.loose = False
        case.barrier()
        pio_burst(case, 0x2400)
        case.barrier()

    # link-downs while the mask row of a queued line is read
    for delay in range(PIO_CUT_DELAYS):
        case.loose = True
        for line in range(12):
            case.pio_write(PIO_BASE + 0x2800 + 64 * line, random_words(rng, 4))
        case.marker("WAIT", 100)
        case.marker("GRANT", 12)
        case.marker("RESET", PIO_QUEUED_CUT | delay << 8)
        case.loose = False
        case.barrier()
        pio_burst(case, 0x2C00)
        case.barrier()

    case.marker("HOLD_CREDITS", 0)
    return case


def resets_case(seed=81):
    case = Case("resets", seed)
    rng = case.rng
    case.windows()
    case.barrier()
    next_line = [4000]
    cpu_next = [CPU_REGION + 512]

    def fresh_lines(count):
        start = next_line[0]
        next_line[0] += count + 8
        return [dma_bus_address(0, start + index) for index in range(count)]

    def traffic():
        lines = fresh_lines(12)
        for bus in lines[:6]:
            case.dma_write(bus, random_words(rng, 4))
        for bus in lines[6:]:
            case.dma_read(bus, 4)
        for _ in range(3):
            case.pio_write(PIO_BASE + 0x800 + 64 * rng.randrange(8), random_words(rng, 2))

    def check_phase():
        lines = fresh_lines(4)
        for bus in lines:
            case.dma_write(bus + 16, random_words(rng, 2), 0xFF0F)
            case.dma_read(bus, 4)
        case.config_read(ref.REG_STATUS)
        case.pio_write(PIO_BASE + 0xC00, random_words(rng, 1))
        case.pio_read(PIO_BASE + 0xC00, 1)
        case.barrier()

    for which in (RESET_CORE, 1, 2, 3, 4, RESET_TX):
        case.loose = True
        traffic()
        if which == RESET_CORE:
            case.core_reset()
        else:
            case.marker("RESET", which)
        # the request held from the first cycle after the release
        case.fill(cpu_next[0])
        cpu_next[0] += 1
        traffic()
        case.loose = False
        case.barrier()
        if which == RESET_CORE:
            case.config_read(0x00)
            case.config_read(ref.REG_MAP + 8 * 3)
            case.windows(map_entries=0)
            case.barrier()
        check_phase()
    return case


HOLD_WORDS = 45000       # link words of traffic that the align hold part must carry
HOLD_WRITE_BLOCKS = 48   # 256-byte blocks written once in each play
HOLD_READ_LINES = 64


def ppm_skew_case(seed=91):
    case = Case("ppm_skew", seed)
    rng = case.rng
    case.windows()
    case.config_read(ref.REG_STATUS)
    case.barrier()
    lines = [dma_bus_address(0, 5000 + index) for index in range(48)]
    cpu_lines = [CPU_REGION + 700 + index for index in range(6)]
    for _ in range(3):
        random_round(case, lines, cpu_lines, 80)
        case.barrier()
        cpu_takes_dma_lines(case, lines, 6)
        case.barrier()
    case.marker("RESET", RETIME_LANES)
    case.barrier()
    case.config_read(ref.REG_STATUS)
    for _ in range(3):
        random_round(case, lines, cpu_lines, 80)
        case.barrier()
        cpu_takes_dma_lines(case, lines, 6)
        case.barrier()

    # skip sets only inside the align hold, under traffic for HOLD_WORDS words
    case.marker("RESET", SKIP_HOLD)
    case.barrier()
    case.config_read(ref.REG_STATUS)
    case.barrier()
    repeated_block(case, hold_block(case, 8192, 12288), HOLD_WORDS)
    case.barrier()
    case.config_read(ref.REG_STATUS)
    case.config_read(ref.REG_PROTOCOL)
    case.barrier()
    return case


def hold_block(case, write_first, read_first):
    """One play of the align hold traffic as a list of operations. Every 256-byte block of the
    write area is written once, and read only after that write. The read area and the PIO read
    lines are never written, and the CPU holds none of these lines."""
    rng = case.rng
    blocks = list(range(HOLD_WRITE_BLOCKS))
    rng.shuffle(blocks)
    written = []
    operations = []
    link_words = 0
    while blocks:
        choice = rng.random()
        if choice < 0.6:
            block = blocks.pop()
            length = rng.choice([1, 2, 3, 4, 4, 8, 8, 16])
            offset = rng.randrange(16 - length + 1)
            if rng.random() < 0.4:
                first_be, last_be = 0xFFFF, 0xFFFF
            else:
                first_be = rng.getrandbits(16) | 1
                last_be = first_be if length == 1 else rng.getrandbits(16) | 0x8000
            address = dma_bus_address(0, write_first + 4 * block) + 16 * offset
            operations.append(("write", address, random_words(rng, length), first_be, last_be))
            written.append(block)
            link_words += 1 + length
        elif choice < 0.8:
            if written and rng.random() < 0.5:
                length = rng.choice([1, 4, 8, 16])
                address = dma_bus_address(0, write_first + 4 * rng.choice(written))
                address += 16 * rng.randrange(16 - length + 1)
            else:
                length = rng.choice([4, 8, 16, 32])
                address = dma_bus_address(0, read_first + rng.randrange(HOLD_READ_LINES - length // 4 + 1))
            operations.append(("read", address, length))
            link_words += 1
        elif choice < 0.9:
            beats = rng.choice([1, 2, 4])
            enables = [rng.getrandbits(16) | 1] + [0xFFFF] * (beats - 1)
            operations.append(("pio_write", PIO_BASE + 64 * rng.randrange(32), random_words(rng, beats), enables))
        else:
            length = rng.choice([1, 2])
            operations.append(("pio_read", PIO_BASE + 64 * (32 + rng.randrange(32)) + 16 * rng.randrange(2), length))
            link_words += 1 + length
    return operations, link_words


def repeated_block(case, block, words):
    """Records of one play of `block`, which the bench plays often enough to send `words` link
    words. A second play from the state after the first must give the same records, or the
    expectations would not hold from the second play on."""
    operations, link_words = block
    pio_operations = sum(1 for operation in operations if operation[0].startswith("pio"))
    # PIO requests spread over the play, ending a little ahead of the link side
    pio_gap = int(link_words * 17 / 16 * 0.8 / max(pio_operations, 1))

    def play():
        for operation in operations:
            kind = operation[0]
            if kind == "write":
                case.dma_write(*operation[1:])
            elif kind == "read":
                case.dma_read(*operation[1:])
            elif kind == "pio_write":
                case.marker("AWAIT", pio_gap)
                case.pio_write(operation[1], operation[2], operation[3])
            else:
                case.marker("AWAIT", pio_gap)
                case.pio_read(*operation[1:])

    case.marker("REPEAT", -(-words // link_words))
    start = len(case.records)
    tag = case.next_tag
    play()
    first = case.records[start:]
    case.next_tag = tag
    play()
    assert case.records[start + len(first):] == first, "the repeated block changes the state that it reads"
    del case.records[start + len(first):]


def tx_phase_case(seed=101):
    case = Case("tx_phase", seed)
    rng = case.rng
    case.windows()
    case.barrier()
    for burst in range(24):
        case.marker("WAIT", rng.randrange(20, 300))
        kind = burst % 4
        if kind == 0:
            case.dma_read(dma_bus_address(0, 6000 + 8 * burst), rng.choice([1, 4, 8, 32]))
        elif kind == 1:
            case.config_read(ref.REG_STATUS)
        elif kind == 2:
            case.pio_write(PIO_BASE + 64 * burst, random_words(rng, rng.choice([1, 2, 4])))
        else:
            case.pio_read(PIO_BASE + 64 * burst, rng.choice([1, 2, 4]))
        case.barrier()
        if burst in (7, 15):
            case.marker("RESET", RESET_TX)
            case.barrier()
    return case


def dma_read_rules(case, lines):
    rng = case.rng

    def fresh():
        bus = dma_bus_address(0, next(lines))
        return bus, physical_line(case, bus)

    def fresh_block(count):
        block = [fresh() for _ in range(count)]
        return block[0][0], [line for _, line in block]

    case.windows(map_entries=0)
    case.barrier()

    # the partner grants no posted credit until every read line is ready
    case.marker("HOLD_CREDITS", 1)
    for lengths, later in (([32, 32, 32, 32], 15), ([4, 13, 32], 5)):
        case.pio_write(PIO_BASE + 0x4000, random_words(rng, 4))
        for length in lengths:
            bus, _ = fresh_block(8)
            case.dma_read(bus, length)
        case.marker("AWAIT", 400)
        for line in range(later):
            case.pio_write(PIO_BASE + 0x4040 + 64 * line, random_words(rng, 4))
        case.marker("WAIT", 700)
        case.marker("GRANT", later + 1)
        case.barrier()

    # DMA reads while the fabric keeps the PIO queue full
    case.marker("HOLD_CREDITS", 0)
    case.marker("GRANT", 40)
    case.record("MEASURE_PIO", arg=0)
    for line in range(150):
        case.pio_write(PIO_BASE + 0x5000 + 64 * (line % 64), random_words(rng, 4))
    case.marker("WAIT", 60)
    bus, _ = fresh()
    case.dma_read(bus, 1)
    case.marker("WAIT", 250)
    bus, _ = fresh_block(4)
    case.dma_read(bus, 16)
    case.barrier()

    # A victim while a probe is open marks its read slot. After 31 more lines the slot comes
    # round to a line that the probe finds dirty.
    victims = [fresh() for _ in range(2)]
    other_bus, other_line = fresh()
    for _, line in victims:
        case.store(line)
    case.store(other_line)
    case.barrier()
    for round_number, (bus, line) in enumerate(victims):
        case.record("SNOOP_DELAY", line=line, arg=200)
        case.marker("AWAIT", 60)
        case.victim(line, race=True)
        case.dma_read(bus, 4)
        case.barrier()
        for _ in range(31):
            case.dma_read(fresh()[0], 4)
        if round_number == 0:
            case.dma_read(other_bus, 4, writeback_optional=True)
        else:
            case.store(line)
            case.dma_read(bus, 4, writeback_optional=True)
        case.barrier()

    # Probes of clean lines are answered while memory commands are held, then the CPU writes
    # the lines and evicts them, last line first, so that the victim writes meet the reads
    # that have not reached the port.
    for hold in (150, 450, 850):
        bus, block = fresh_block(4)
        for line in block:
            case.fill(line)
        case.barrier()
        case.marker("HOLD_MEMORY", 1 | HOLD_COMMANDS_ONLY)
        case.dma_read(bus, 16)
        for line in block:
            case.record("AWAIT_SNOOP", line=line)
        for line in reversed(block):
            case.store(line)
            case.victim(line)
        case.marker("WAIT", hold)
        case.marker("HOLD_MEMORY", 0)
        case.barrier()

    # 48 read lines against 32 read slots when the link goes down, then a read after it
    for reset, hold in ((LANE_HELD | 2 << 6, 5), (TX_HELD, 40)):
        requests = [fresh_block(8) for _ in range(6)]
        for _, block in requests:
            for line in block:
                case.record("SNOOP_DELAY", line=line, arg=700)
        case.barrier()
        case.loose = True
        for bus, _ in requests:
            case.dma_read(bus, 32)
        case.marker("WAIT", 30)
        case.marker("RESET", reset | hold << 8)
        case.loose = False
        case.barrier()
        case.dma_read(fresh()[0], 4)
        case.barrier()


# Rules that the bench names when requests go unanswered
RULE_PIO_LENGTH = 1
RULE_READ_SKIP = 2
RULE_CREDIT_SKIP = 3
RULE_FRAMING = 4
RULE_DESKEW = 5

# (payload words on the lanes before the reset, core cycles held, domain)
CUT_POINTS = ((1, 1, RESET_TX), (2, 30, RESET_TX), (4, 5, RESET_TX), (7, 12, RESET_TX), (8, 1, RESET_TX),
              (11, 20, RESET_TX), (14, 3, RESET_TX), (15, 30, RESET_TX), (5, 3, 2), (12, 10, 4))


def link_rules(case, first_line):
    rng = case.rng
    next_line = [first_line]

    def fresh_line():
        next_line[0] += 1
        return dma_bus_address(0, next_line[0])

    def await_answers(rule):
        case.marker("RESET", ANSWERS_DUE | rule << 8)

    def write_and_read_lines():
        lines = [fresh_line() for _ in range(3)]
        for bus in lines:
            case.dma_write(bus, random_words(rng, 4))
        for bus in lines:
            case.dma_read(bus, 4)
        case.config_read(ref.REG_STATUS)

    case.config_write(0x08, DIRECT_BASE)
    case.config_write(0x10, DIRECT_MASK)
    case.config_write(0x18, DIRECT_TBASE)
    case.config_write(0x00, 1)
    case.barrier()

    # PIO_RD lengths with check bits that are not the code of the request data
    columns = ecc.CODE.columns
    flips = [columns[0], columns[1], columns[0] ^ columns[1], columns[60], 0x10, ecc.POISON, columns[0] << 8]
    block = 0
    for length in range(1, 5):
        zero_check = ecc.CODE.encode(length - 1)
        for flip in flips + ([zero_check] if zero_check not in flips + [0] else []):
            first_be = rng.randrange(1, 1 << 16)
            case.pio_read(PIO_BASE + 0x3000 + 64 * block, length, first_be, check_flip=flip)
            case.marker("AWAIT")
            block += 1
    await_answers(RULE_PIO_LENGTH)
    case.config_read(ref.REG_CORRECTED)
    case.config_read(ref.REG_UNCORRECTABLE)
    case.barrier()

    # Read requests dropped for their length or type skip nothing. The counter is cleared ahead
    # of each, because a protocol error is counted on receipt and a register write only once the
    # packets before it are translated.
    for kind, length in ((ref.DMA_RD, 40), (ref.DMA_RD, 33), (ref.DMA_RD, 63), (ref.PIO_RD, 4)):
        case.config_write(ref.REG_PROTOCOL, 0)
        case.barrier()
        case.raw(ref.pack_header(kind, tag=0xF0, length=length, first_be=0xFFFF, last_be=0xFFFF,
                                 address=fresh_line()), [])
        bus = fresh_line()
        case.dma_write(bus, random_words(rng, 4))
        case.dma_read(bus, 4)
        case.config_read(ref.REG_PROTOCOL)
        await_answers(RULE_READ_SKIP)
        case.barrier()

    # A DMA_RD beyond the non-posted credits. Memory holds every read slot and the request queue
    # fills behind them. The bench sends the DMA_RD ahead of the reads that wait for credits, then
    # lets memory go.
    case.config_write(ref.REG_PROTOCOL, 0)
    case.barrier()
    case.marker("HOLD_MEMORY", 1)
    next_line[0] += 64
    for request in range(4):
        case.dma_read(dma_bus_address(0, next_line[0] + 8 * request), 32)
    next_line[0] += 32
    case.marker("RESET", BEYOND_CREDITS | 4 << 8)
    case.model.counters.add("protocol")
    for request in range(16):
        case.dma_read(fresh_line(), 1)
    case.config_read(ref.REG_PROTOCOL)
    case.dma_read(fresh_line(), 4)
    case.config_read(ref.REG_STATUS)
    case.config_read(ref.REG_PROTOCOL)
    await_answers(RULE_CREDIT_SKIP)
    case.barrier()

    # A reset while the partner's DMA_WR is on the lanes. The partner finishes it, and its
    # payload words read as headers of no known type, so a receiver that frames them swallows
    # what follows.
    for words, hold, domain in CUT_POINTS:
        case.marker("RESET", CUT_IN_WRITE | words << 8 | hold << 16 | domain << 24)
        case.loose = True
        bus = dma_bus_address(0, next_line[0] + 1)
        next_line[0] += 5
        payload = [word & ~(0xF << 124) for word in random_words(rng, 16)]
        case.dma_write(bus, payload)
        case.loose = False
        case.barrier()
        bus = fresh_line()
        case.dma_write(bus, random_words(rng, 4))
        case.dma_read(bus, 4)
        case.config_read(ref.REG_STATUS)
        case.config_read(ref.REG_PROTOCOL)
        await_answers(RULE_FRAMING)
        case.barrier()

    # Each lane in turn late, then early against the other three, by more than the deskew range
    # and then by exactly EB_DEPTH - 4 words, at one rate and in the skip hold. Traffic follows
    # every link-up.
    for setting in (0, DESKEW_SKIP_HOLD):
        for lane in range(4):
            for side in (0, DESKEW_EARLY):
                case.marker("RESET", DESKEW_RANGE | lane << 8 | setting | side)
                case.barrier()
                case.config_read(ref.REG_STATUS)
                write_and_read_lines()
                await_answers(RULE_DESKEW)
                case.barrier()

    # lane 3 late by exactly EB_DEPTH - 4 words at mixed ppm under traffic
    case.marker("RESET", DESKEW_RANGE | 3 << 8 | DESKEW_MIXED)
    case.barrier()
    case.config_read(ref.REG_STATUS)
    for round in range(6):
        write_and_read_lines()
        case.marker("WAIT", 700)
    await_answers(RULE_DESKEW)
    case.barrier()


# The DMA read part goes first, because the bench bounds the PIO writes that pass a ready
# completion only before the first link-down, and the deskew part leaves the lanes at mixed ppm.
# Tags count up from 0 without wrapping, so none comes round to a stale tag of the DMA part or
# to the F0 and F1 of the raw requests.
def port_rules_case(seed=111):
    case = Case("port_rules", seed)
    dma_read_rules(case, iter(range(7000, 9000)))
    link_rules(case, 9000)
    return case


CASES = [workload, ecc_case, translate_case, credits_case, dirty_pio_case, races_case, link_down_case,
         resets_case, ppm_skew_case, tx_phase_case, port_rules_case]


def write_masks(folder):
    path = os.path.join(folder, "ecc_masks.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by model/cases.py (make cases) from model/ecc.py: data bits of each check bit\n")
        for mask in ecc.CODE.masks:
            handle.write(f"{mask:016x}\n")
        handle.write(f"{0:016x}\n")
    return path


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    index = [f"ecc_masks.hex 9 H matrix rows of model/ecc.py"]
    write_masks(folder)
    for make in CASES:
        case = make()
        path, count = case.write(folder)
        index.append(f"{os.path.basename(path)} {count} records")
    with open(os.path.join(folder, "index.txt"), "w") as handle:
        handle.write("Generated by model/cases.py; regenerate with 'make cases'.\n")
        handle.write("\n".join(index) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
