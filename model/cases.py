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
    "RESET": 0x48, "WAIT_PIO_READ": 0x49,
}
OPTIONAL = 0x80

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

    # RECORDS
    def record(self, op, line=0, arg=0, data=0, check=0, optional=False):
        code = OP[op] | (OPTIONAL if optional else 0)
        value = code << 744 | (line & (1 << 40) - 1) << 704 | (arg & (1 << 128) - 1) << 576
        value |= (data & ref.LINE_MASK) << 64 | (check & ref.MASK64)
        self.records.append(value)

    def expectations(self, before):
        """Records for what the model added since `before` (lengths of its lists)."""
        writes, snoops, completions, configs = before
        for line, command in self.model.snoops[snoops:]:
            self.record("EXPECT_SNOOP", line=line, arg=command, optional=self.loose)
        for line, data, check in self.model.memory_writes[writes:]:
            self.record("EXPECT_WRITE", line=line, data=data, check=check, optional=self.loose)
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
        header = ref.pack_header(ref.DMA_WR, length=len(payload), first_be=first_be, last_be=last_be,
                                 address=address)
        self.send(header, payload, flushes=flushes)
        self.last_lines = []
        self.expectations(before)

    def dma_read(self, address, length, first_be=0xFFFF, last_be=None):
        if last_be is None:
            last_be = first_be if length == 1 else 0xFFFF
        tag = self.take_tag()
        before = self.mark()
        first = address & ~0x3F
        last = (address + 16 * length - 1) & ~0x3F
        self.last_lines = []
        for bus_line in range(first, last + 1, 64):
            physical, _ = self.model.windows.translate(bus_line)
            self.last_lines.append(0 if physical is None else physical >> 6)
        self.model.dma_read(address, length, tag)
        header = ref.pack_header(ref.DMA_RD, tag=tag, length=length, first_be=first_be, last_be=last_be,
                                 address=address)
        self.send(header, [])
        self.expectations(before)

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
    def fill(self, line):
        data, check = self.model.fill(line)
        self.record("FILL", line=line, data=data, check=check)

    def store(self, line, data=None, check=None):
        if data is None:
            data = self.rng.getrandbits(512)
        self.model.store(line, data, check)
        self.record("STORE", line=line, data=data, check=self.model.cpu[line][2])

    def victim(self, line):
        before = self.mark()
        self.model.victim(line)
        self.record("VICTIM", line=line)
        self.last_lines = []
        self.expectations(before)

    def pio_write(self, address, words, enables=None, checks=None):
        enables = enables or [0xFFFF] * len(words)
        checks = checks or [ecc.encode_wide(word, 2) for word in words]
        header, payload = self.model.pio_write(address, list(zip(words, enables, checks)))
        arg = address
        for index, mask in enumerate(enables):
            arg |= mask << (64 + 16 * index)
        self.record("PIO_WR", line=len(words), arg=arg, data=words_to_line(words),
                    check=sum(check << (16 * index) for index, check in enumerate(checks)))
        self.record("EXPECT_PIO", arg=header, data=words_to_line(payload), optional=self.loose)

    def pio_read(self, address, length, first_be=0xFFFF, poison=0):
        header, words = self.model.pio_read(address, length, first_be, 0)
        data = words_to_line(words)
        check = ecc.encode_wide(data, 2 * length, poison)
        self.record("PIO_RD", line=length - 1, arg=address | first_be << 48, data=data, check=check)
        self.record("EXPECT_PIO", arg=header, optional=self.loose)

    # MARKERS
    def barrier(self):
        self.record("BARRIER")

    def marker(self, op, arg=0):
        self.record(op, arg=arg)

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
    for _ in range(3):
        random_round(case, lines, cpu_lines, 40)
        case.barrier()
        cpu_takes_dma_lines(case, lines, 10)
        case.barrier()
    for register in (ref.REG_CORRECTED, ref.REG_UNCORRECTABLE, ref.REG_UNMAPPED, ref.REG_PROTOCOL, 0x08, 0x30):
        case.config_read(register)
    case.barrier()
    return case


CASES = [workload]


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
