import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ecc  # noqa: E402

LINE_BYTES = 64
WORD_BYTES = 16
MASK64 = (1 << 64) - 1
LINE_MASK = (1 << 512) - 1
FULL_LINE_BE = (1 << 64) - 1

# PACKET TYPES
DMA_WR = 0x1
DMA_RD = 0x2
CFG_WR = 0x3
CFG_RD = 0x4
CPL = 0x5
CPL_D = 0x6
PIO_WR = 0x7
PIO_RD = 0x8
CREDIT = 0x9

# COMPLETION STATUS
OK = 0
UNMAPPED = 1
POISONED = 2

# SNOOPS
FLUSH = 0
PROBE = 1

# CPU LINE STATES
INVALID = 0
CLEAN = 1
DIRTY = 2

# REGISTERS
REG_WINDOW = 0x0000
REG_LOCK = 0x0100
REG_STATUS = 0x0108
REG_CORRECTED = 0x0110
REG_UNCORRECTABLE = 0x0118
REG_UNMAPPED = 0x0120
REG_PROTOCOL = 0x0128
REG_MAP = 0x1000
COUNTER_MAX = (1 << 32) - 1

EB_DEPTH = 12


def pack_header(ptype, tag=0, length=0, first_be=0, last_be=0, status=0, poison=0,
                poison_half=0, last=0, address=0):
    word = ptype << 124
    word |= (tag & 0xFF) << 116
    word |= (length & 0x3F) << 110
    word |= (first_be & 0xFFFF) << 94
    word |= (last_be & 0xFFFF) << 78
    word |= (status & 0xF) << 74
    word |= (poison & 1) << 73
    word |= (poison_half & 0xFF) << 65
    word |= (last & 1) << 64
    word |= address & MASK64
    return word


def unpack_header(word):
    return {
        "type": word >> 124 & 0xF,
        "tag": word >> 116 & 0xFF,
        "length": word >> 110 & 0x3F,
        "first_be": word >> 94 & 0xFFFF,
        "last_be": word >> 78 & 0xFFFF,
        "status": word >> 74 & 0xF,
        "poison": word >> 73 & 1,
        "poison_half": word >> 65 & 0xFF,
        "last": word >> 64 & 1,
        "address": word & MASK64,
    }


def mix64(value):
    """A fixed scramble, which the testbench repeats for memory it was not told about."""
    value &= MASK64
    value ^= value >> 31
    value = (value * 0x9E37_79B9_7F4A_7C15) & MASK64
    value ^= value >> 29
    value = (value * 0xBF58_476D_1CE4_E5B9) & MASK64
    value ^= value >> 32
    return value


def memory_pattern(line):
    """Initial content of a memory line that no test record sets."""
    data = 0
    for word in range(8):
        data |= mix64(line << 3 | word) << (64 * word)
    return data


def device_pattern(address):
    """Initial content of the 16-byte word of the partner's PIO space at `address`."""
    base = address >> 4
    return mix64(base << 1 | 1) << 64 | mix64(base << 1)


def line_ecc(data, poison=0):
    return ecc.encode_wide(data, 8, poison)


def beat(data, index, width=128):
    return data >> (width * index) & ((1 << width) - 1)


def be_bytes(mask, count):
    return [(mask >> byte) & 1 for byte in range(count)]


def word_enables(length, first_be, last_be):
    """Byte enables of each word of a packet, middle words all enabled."""
    if length == 1:
        return [first_be]
    return [first_be] + [0xFFFF] * (length - 2) + [last_be]


def merge(base, data, enables):
    """Bytes of `data` where `enables` has a one, else bytes of `base` (both of one line)."""
    result = base
    for byte in range(LINE_BYTES):
        if enables >> byte & 1:
            mask = 0xFF << (8 * byte)
            result = (result & ~mask) | (data & mask)
    return result


def full_words(enables):
    """Bit i set when all eight bytes of 64-bit word i of a line are enabled."""
    mask = 0
    for word in range(8):
        if (enables >> (8 * word)) & 0xFF == 0xFF:
            mask |= 1 << word
    return mask


class Counters:
    def __init__(self):
        self.corrected = 0
        self.uncorrectable = 0
        self.unmapped = 0
        self.protocol = 0

    def add(self, name, count=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + count))


class Checked:
    """Data as the slice holds it after the check of a received bus: corrected, or poisoned."""

    def __init__(self, data, poison):
        self.data = data
        self.poison = poison


def check_words(data, check, words, counters):
    corrected, fixed, bad = ecc.decode_wide(data, check, words)
    counters.add("corrected", bin(fixed).count("1"))
    counters.add("uncorrectable", bin(bad).count("1"))
    # an uncorrectable word goes on with its data as received
    result = data
    for word in range(words):
        if not bad >> word & 1:
            mask = MASK64 << (64 * word)
            result = (result & ~mask) | (corrected & mask)
    return Checked(result, bad)


class Windows:
    """The four windows and the map table, as configuration writes leave them."""

    def __init__(self):
        self.enable = [0] * 4
        self.base = [0] * 4
        self.mask = [0x1FFF, 0x1FFF, 0x3FFF_FFFF_FFFF, 0x1FFF]
        self.tbase = [0] * 4
        self.lock = 0
        self.map = {}

    @classmethod
    def after_reset(cls, old):
        """Registers after a core reset, which keeps the map table."""
        fresh = cls()
        fresh.map = old.map
        return fresh

    def write(self, address, value):
        """Apply a register write; return False for an undefined address."""
        if REG_MAP <= address < REG_MAP + 8 * 256 and address % 8 == 0:
            self.map[(address - REG_MAP) // 8] = value & ((1 << 34) - 1)
            return True
        if address < 0x80 and address % 8 == 0:
            window, offset = divmod(address, 0x20)
            if offset == 0x00:
                self.enable[window] = value & 1
            elif offset == 0x08:
                if window == 2:
                    self.base[window] = value & (((1 << 18) - 1) << 46)
                else:
                    self.base[window] = value & (MASK64 & ~0x1FFF)
            elif offset == 0x10:
                if window in (0, 3):
                    self.mask[window] = (value & (MASK64 & ~0x1FFF)) | 0x1FFF
                elif window == 1:
                    self.mask[window] = (value & (0xFF << 13)) | 0x1FFF
            elif offset == 0x18:
                if window in (0, 3):
                    self.tbase[window] = value & (((1 << 33) - 1) << 13)
            return True
        if address == REG_LOCK:
            self.lock = value & 0xF
            return True
        return False

    def read(self, address):
        if REG_MAP <= address < REG_MAP + 8 * 256 and address % 8 == 0:
            return self.map.get((address - REG_MAP) // 8, None)
        window, offset = divmod(address, 0x20)
        if offset == 0x00:
            return self.enable[window]
        if offset == 0x08:
            return self.base[window]
        if offset == 0x10:
            return self.mask[window]
        return self.tbase[window]

    def translate(self, bus):
        """(physical address, window) of bus address `bus`; the address is None when unmapped."""
        for window in range(4):
            if not self.enable[window]:
                continue
            base = self.base[window]
            mask = self.mask[window]
            if window == 2:
                if bus >> 46 == base >> 46:
                    return bus & ((1 << 46) - 1), window
                continue
            if (bus ^ base) & ~mask & MASK64:
                continue
            if window == 1:
                entry = self.map.get(self.map_index(bus), 0)
                if not entry >> 33 & 1:
                    return None, window
                return (entry & ((1 << 33) - 1)) << 13 | (bus & 0x1FFF), window
            return ((self.tbase[window] & ~mask) | (bus & mask)) & ((1 << 46) - 1), window
        return None, None

    def map_index(self, bus):
        return (bus >> 13 & 0xFF) & (self.mask[1] >> 13 & 0xFF)


class TranslationCache:
    """Eight entries of four map entries; only timing shows it, so the model counts misses."""

    def __init__(self):
        self.tags = [None] * 8
        self.pointer = 0
        self.misses = 0
        self.hits = 0

    def lookup(self, group, locks):
        if group in self.tags:
            self.hits += 1
            return True
        self.misses += 1
        for step in range(8):
            entry = (self.pointer + step) % 8
            locked = entry < 4 and locks >> entry & 1
            if self.tags[entry] is None or not locked:
                self.tags[entry] = group
                self.pointer = (entry + 1) % 8
                return False
        raise AssertionError("entries 4 to 7 are never locked")

    def invalidate(self, group):
        for entry in range(8):
            if self.tags[entry] == group:
                self.tags[entry] = None

    def reset(self):
        self.tags = [None] * 8
        self.pointer = 0


class Slice:
    """The slice with its memory, the CPU cache and the partner's PIO space behind it.

    Each method takes one access in arrival order and appends what it must cause to
    the expectation lists, which the case writer turns into records.
    """

    def __init__(self):
        self.memory = {}          # line -> (data, check bits as stored)
        self.cpu = {}             # line -> [state, data, check bits as stored]
        self.device = {}          # 16-byte word address -> data
        self.windows = Windows()
        self.cache = TranslationCache()
        self.counters = Counters()
        self.memory_writes = []   # (line, data, check)
        self.snoops = []          # (line, FLUSH or PROBE)
        self.completions = []     # (header, [payload words]) for DMA reads
        self.config_completions = []

    # MEMORY AND CPU
    def memory_line(self, line):
        if line not in self.memory:
            data = memory_pattern(line)
            self.memory[line] = (data, line_ecc(data))
        return self.memory[line]

    def set_memory(self, line, data, check=None):
        self.memory[line] = (data, line_ecc(data) if check is None else check)

    def read_memory(self, line):
        data, check = self.memory_line(line)
        return check_words(data, check, 8, self.counters)

    def write_memory(self, line, checked):
        check = line_ecc(checked.data, checked.poison)
        self.memory[line] = (checked.data, check)
        self.memory_writes.append((line, checked.data, check))

    def set_cpu(self, line, state, data=None, check=None):
        if state == INVALID:
            self.cpu.pop(line, None)
            return
        if data is None:
            data, check = self.memory_line(line)
        self.cpu[line] = [state, data, line_ecc(data) if check is None else check]

    def cpu_state(self, line):
        return self.cpu.get(line, [INVALID, 0, 0])[0]

    def snoop(self, line, command):
        """Answer of the CPU to a snoop, as the slice checks it; None for MISS."""
        self.snoops.append((line, command))
        entry = self.cpu.get(line)
        if entry is None:
            return None
        state, data, check = entry
        if command == FLUSH:
            del self.cpu[line]
        elif state == DIRTY:
            entry[0] = CLEAN
        if state != DIRTY:
            return None
        return check_words(data, check, 8, self.counters)

    # DMA
    def translate_line(self, bus_line_address):
        physical, window = self.windows.translate(bus_line_address)
        if window == 1:
            self.cache.lookup(self.windows.map_index(bus_line_address) >> 2, self.windows.lock)
        if physical is None:
            self.counters.add("unmapped")
            return None
        return physical >> 6

    def dma_write(self, address, words, first_be, last_be):
        """Apply a DMA_WR; return the number of posted credits it takes."""
        lines = {}
        for index, enables in enumerate(word_enables(len(words), first_be, last_be)):
            word_address = (address & ~0xF) + WORD_BYTES * index
            line_address = word_address & ~(LINE_BYTES - 1)
            offset = word_address % LINE_BYTES
            data, mask = lines.get(line_address, (0, 0))
            data |= words[index] << (8 * offset)
            mask |= enables << offset
            lines[line_address] = (data, mask)
        for bus_line in sorted(lines):
            data, enables = lines[bus_line]
            line = self.translate_line(bus_line)
            if line is None:
                continue
            answer = self.snoop(line, FLUSH)
            if enables == FULL_LINE_BE:
                self.write_memory(line, Checked(data, 0))
                continue
            base = answer if answer is not None else self.read_memory(line)
            merged = merge(base.data, data, enables)
            poison = base.poison & ~full_words(enables) & 0xFF
            self.write_memory(line, Checked(merged, poison))
        return len(lines)

    def dma_read(self, address, length, tag):
        first = (address & ~0xF) & ~(LINE_BYTES - 1)
        last = ((address & ~0xF) + WORD_BYTES * length - 1) & ~(LINE_BYTES - 1)
        bus_lines = list(range(first, last + 1, LINE_BYTES))
        for number, bus_line in enumerate(bus_lines):
            final = int(number == len(bus_lines) - 1)
            line = self.translate_line(bus_line)
            if line is None:
                header = pack_header(CPL, tag=tag, status=UNMAPPED, last=final, address=bus_line)
                self.completions.append((header, []))
                continue
            answer = self.snoop(line, PROBE)
            from_memory = self.read_memory(line)
            if answer is not None:
                self.write_memory(line, answer)
                result = answer
            else:
                result = from_memory
            status = POISONED if result.poison else OK
            header = pack_header(CPL_D, tag=tag, length=4, first_be=0xFFFF, last_be=0xFFFF,
                                 status=status, poison=int(result.poison != 0),
                                 poison_half=result.poison, last=final, address=bus_line)
            self.completions.append((header, [beat(result.data, k) for k in range(4)]))

    # FABRIC
    def fill(self, line):
        """Data of a FILL of a line that the CPU does not hold; the CPU then holds it clean."""
        checked = self.read_memory(line)
        check = line_ecc(checked.data, checked.poison)
        self.cpu[line] = [CLEAN, checked.data, check]
        return checked.data, check

    def store(self, line, data, check=None):
        self.cpu[line] = [DIRTY, data, line_ecc(data) if check is None else check]

    def victim(self, line):
        state, data, check = self.cpu.pop(line)
        assert state == DIRTY
        self.write_memory(line, check_words(data, check, 8, self.counters))
        return data, check

    def pio_write(self, address, beats):
        """beats: (data, enables, check) per 16-byte word. Returns the expected TX packet."""
        payload = []
        poison = 0
        for index, (data, enables, check) in enumerate(beats):
            checked = check_words(data, check, 2, self.counters)
            payload.append(checked.data)
            poison |= checked.poison << (2 * index)
            word_address = (address & ~0xF) + WORD_BYTES * index
            old = self.device.get(word_address, device_pattern(word_address))
            new = old
            for byte in range(16):
                if enables >> byte & 1:
                    mask = 0xFF << (8 * byte)
                    new = (new & ~mask) | (checked.data & mask)
            self.device[word_address] = new
        header = pack_header(PIO_WR, length=len(beats), first_be=beats[0][1], last_be=beats[-1][1],
                             poison=int(poison != 0), poison_half=poison,
                             address=address & ((1 << 46) - 1) & ~0xF)
        return header, payload

    def pio_read(self, address, length, first_be, tag):
        """The words as of the fabric order. A later PIO_WR may pass the read on the link while
        it waits for completion space, and the testbench then adds that write's bytes."""
        words = []
        for index in range(length):
            word_address = (address & ~0xF) + WORD_BYTES * index
            words.append(self.device.get(word_address, device_pattern(word_address)))
        header = pack_header(PIO_RD, tag=tag, length=length, first_be=first_be,
                             last_be=first_be if length == 1 else 0xFFFF,
                             address=address & ((1 << 46) - 1) & ~0xF)
        return header, words

    # CONFIGURATION
    def config_write(self, register, value, tag):
        status = OK
        if register in (REG_CORRECTED, REG_UNCORRECTABLE, REG_UNMAPPED, REG_PROTOCOL):
            name = {REG_CORRECTED: "corrected", REG_UNCORRECTABLE: "uncorrectable",
                    REG_UNMAPPED: "unmapped", REG_PROTOCOL: "protocol"}[register]
            setattr(self.counters, name, 0)
        elif register == REG_STATUS:
            pass
        elif not self.windows.write(register, value):
            status = UNMAPPED
        if REG_MAP <= register < REG_MAP + 8 * 256:
            self.cache.invalidate(((register - REG_MAP) // 8) >> 2)
        header = pack_header(CPL, tag=tag, status=status, last=1, address=register & 0xFFFF)
        self.config_completions.append((header, []))

    def register_value(self, register):
        if register == REG_CORRECTED:
            return self.counters.corrected
        if register == REG_UNCORRECTABLE:
            return self.counters.uncorrectable
        if register == REG_UNMAPPED:
            return self.counters.unmapped
        if register == REG_PROTOCOL:
            return self.counters.protocol
        if register == REG_STATUS:
            return 0x3 | 0xF << 2 | EB_DEPTH << 8
        if register == REG_LOCK:
            return self.windows.lock
        if register < 0x80 or REG_MAP <= register < REG_MAP + 8 * 256:
            return self.windows.read(register)
        return None

    def config_read(self, register, tag):
        value = self.register_value(register) if register % 8 == 0 else None
        if value is None:
            header = pack_header(CPL, tag=tag, status=UNMAPPED, last=1, address=register & 0xFFFF)
            self.config_completions.append((header, []))
            return
        header = pack_header(CPL_D, tag=tag, length=1, first_be=0xFFFF, last_be=0xFFFF,
                             last=1, address=register & 0xFFFF)
        self.config_completions.append((header, [value & MASK64]))
