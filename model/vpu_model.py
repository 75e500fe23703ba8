"""Reference model of the vector lane cluster."""

import random
import sys
from collections import deque


ROWS = 256
PROGRAM_WORDS = 128
REGISTERS = 16
ACCUMULATORS = 4
STREAMS = 4
REGISTER_SPACE = 0x400
LOAD_QUEUE_ENTRIES = 8
STORE_QUEUE_ENTRIES = 7
HOLD_PENDING_LIMIT = 3
COLUMN_STEP_LIMIT = 1 << 20
MAX_RESPONSE_BEATS = 255
PACKET_CYCLES = 64

# Revisions
A0 = 0
B0 = 1
REVISIONS = (A0, B0)
STORE_STALL_LEVEL = {A0: 8, B0: 7}
DMA_FORCE_LOSSES = 4

# Instruction opcodes
OPCODE_NOP = 0
OPCODE_LOAD = 1
OPCODE_STORE = 2
OPCODE_LOOP = 3
OPCODE_HALT = 4
OPCODE_REWIND = 5
OPCODE_CMAC = 1
OPCODE_CMUL = 2
OPCODE_STACC = 5
OPCODE_LDREG = 6
OPCODE_STREG = 7
ACCESS_OPCODES = frozenset(range(6))
EXECUTE_OPCODES = frozenset(range(8))

# Lane registers
PROGRAM_LIMIT = 0x100
CONTROL = 0x101
ENTRY = 0x102
LANE_STATUS = 0x103
LANE_ERROR = 0x104
STREAM_FIRST = 0x110
ACC_FIRST = 0x140
REG_FIRST = 0x160

# Lane error bits
ERROR_ILLEGAL = 1 << 0
ERROR_CONTROL = 1 << 1
ERROR_BUSY_WRITE = 1 << 2
ERROR_UNPAIRED = 1 << 3
ERROR_START = 1 << 4

# Top registers
TOP_ID = 0x000
TOP_MODE = 0x001
TOP_LS_START = 0x002
TOP_LS_END = 0x003
TOP_LS_COUNT = 0x004
TOP_LS_CONTROL = 0x005
TOP_STATUS = 0x006
TOP_ERROR = 0x007
TOP_ERROR_BUSY_WRITE = 1 << 0
TOP_ERROR_GO_REFUSED = 1 << 1

# Packet types and response status
CFG_WRITE = 1
CFG_READ = 2
DMA_WRITE = 3
DMA_READ = 4
RESPONSE_FLAG = 8
STATUS_OK = 0
STATUS_UNKNOWN_TYPE = 1
STATUS_BAD_FORMAT = 2

QUEUE_RULE = "the rule of the section Queue limits and valid kernels"


class ModelError(Exception):
    """A request for which the model gives no outcome."""


class InvalidKernel(ModelError):
    """A kernel that breaks the rule of the interface specification, section Queue limits and valid kernels."""


class Unspecified(ModelError):
    """An outcome that the specification leaves open, which a case must avoid."""


# Complex int16 arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def complex_parts(word):
    return signed(word, 16), signed(word >> 16, 16)


def complex_word(real, imaginary):
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16


def complex_product(x, y, conj):
    if x is None or y is None:
        return None
    x_real, x_imaginary = complex_parts(x)
    y_real, y_imaginary = complex_parts(y)
    if conj:
        y_imaginary = -y_imaginary
    real = x_real * y_real - x_imaginary * y_imaginary
    imaginary = x_real * y_imaginary + x_imaginary * y_real
    return real, imaginary


def saturate(value):
    return max(-32768, min(32767, value))


def narrow(value, shift):
    if shift:
        value += 1 << (shift - 1)
    return saturate(value >> shift)


def narrow_complex(pair, shift):
    if pair is None:
        return None
    return complex_word(narrow(pair[0], shift), narrow(pair[1], shift))


def accumulate(accumulator, product):
    if accumulator is None or product is None:
        return None
    return (signed(accumulator[0] + product[0], 40),
            signed(accumulator[1] + product[1], 40))


# Instruction encoding

def _field(value, bits, name):
    if not 0 <= value < 1 << bits:
        raise ValueError(f"{name} {value} does not fit in {bits} bits")
    return value


def nop():
    return 0


def halt():
    return OPCODE_HALT << 28


def loop(level, target, repeat):
    return (OPCODE_LOOP << 28 | _field(level, 1, "level") << 24
            | _field(target, 7, "target") << 16 | _field(repeat, 12, "repeat"))


def load(stream, count):
    return OPCODE_LOAD << 28 | _field(stream, 2, "stream") << 26 | _field(count - 1, 12, "count - 1")


def store(stream, count):
    return OPCODE_STORE << 28 | _field(stream, 2, "stream") << 26 | _field(count - 1, 12, "count - 1")


def rewind(stream):
    return OPCODE_REWIND << 28 | _field(stream, 2, "stream") << 26


def cmac(acc, reg, span, count, conj=False, clear=False):
    return (OPCODE_CMAC << 28 | _field(acc, 2, "acc") << 26 | int(conj) << 25 | int(clear) << 24
            | _field(reg, 4, "reg") << 20 | _field(span - 1, 4, "span - 1") << 16
            | _field(count - 1, 12, "count - 1"))


def cmul(reg, span, shift, count, conj=False):
    return (OPCODE_CMUL << 28 | int(conj) << 25 | _field(reg, 4, "reg") << 20
            | _field(span - 1, 4, "span - 1") << 16 | _field(shift, 4, "shift") << 12
            | _field(count - 1, 12, "count - 1"))


def stacc(acc, shift, clear=False):
    return (OPCODE_STACC << 28 | _field(acc, 2, "acc") << 26 | int(clear) << 24
            | _field(shift, 5, "shift") << 12)


def ldreg(reg, count):
    return OPCODE_LDREG << 28 | _field(reg, 4, "reg") << 20 | _field(count - 1, 4, "count - 1")


def streg(reg, count):
    return OPCODE_STREG << 28 | _field(reg, 4, "reg") << 20 | _field(count - 1, 4, "count - 1")


def program_word(access, execute):
    return _field(access, 32, "access") | _field(execute, 32, "execute") << 32


def address_register(bank, row):
    return _field(bank, 4, "bank") | _field(row, 8, "row") << 8


def count_register(count0, count1=1, count2=1):
    return (_field(count0 - 1, 10, "count0 - 1") | _field(count1 - 1, 10, "count1 - 1") << 10
            | _field(count2 - 1, 10, "count2 - 1") << 20)


# Packets

def header(packet_type, length=0, tag=0, mask=0, count=1, address=0, status=0):
    return (_field(packet_type, 4, "type") << 60 | _field(length, 8, "length") << 52
            | _field(tag, 8, "tag") << 44 | _field(mask, 8, "mask") << 36
            | _field(count - 1, 12, "count - 1") << 24 | _field(address, 12, "address")
            | _field(status, 8, "status"))


def pack_words(words):
    beats = []
    for index in range(0, len(words), 2):
        low = words[index]
        high = words[index + 1] if index + 1 < len(words) else 0
        beats.append(_field(low, 32, "word") | _field(high, 32, "word") << 32)
    return beats


def unpack_words(beats):
    words = []
    for beat in beats:
        words.append(beat & 0xFFFFFFFF)
        words.append(beat >> 32)
    return words


def cfg_write_packet(tag, mask, address, words):
    if len(words) % 2:
        raise ValueError("CFG_WRITE carries an even number of words")
    return [header(CFG_WRITE, len(words) // 2, tag, mask, 1, address)] + pack_words(words)


def cfg_read_packet(tag, mask, address, count):
    return [header(CFG_READ, 0, tag, mask, count, address)]


def dma_address(bank, row):
    return _field(bank, 4, "bank") | _field(row, 8, "row") << 4


def dma_write_packet(tag, bank, row, words):
    if len(words) % 2:
        raise ValueError("DMA_WRITE carries an even number of words")
    return [header(DMA_WRITE, len(words) // 2, tag, 0, 1, dma_address(bank, row))] + pack_words(words)


def dma_read_packet(tag, bank, row, count):
    return [header(DMA_READ, 0, tag, 0, count, dma_address(bank, row))]


def response_header(packet_type, tag, length, status):
    return packet_type << 60 | length << 52 | tag << 44 | status


# Memory map

class Memory:
    def __init__(self, lanes):
        self.banks = 2 * lanes
        self.size = ROWS * self.banks
        self.words = [None] * self.size

    def address(self, bank, row):
        if not 0 <= bank < self.banks or not 0 <= row < ROWS:
            raise Unspecified(f"bank {bank} row {row} is outside the memory map")
        return row * self.banks + bank

    def split(self, address):
        return address % self.banks, address // self.banks

    def add_stride(self, bank, row, stride_bank, stride_row):
        if stride_bank >= self.banks:
            raise Unspecified(f"stride bank part {stride_bank} is not below {self.banks}")
        bank += stride_bank
        carry = 0
        if bank >= self.banks:
            bank -= self.banks
            carry = 1
        return bank, (row + stride_row + carry) % ROWS

    def read(self, address):
        return self.words[address]

    def write(self, address, value):
        self.words[address] = value


class Stream:
    def __init__(self):
        self.registers = [None] * 5
        self.position = None

    def write(self, field, value):
        if field < 4 and value & ~0xFF0F:
            raise Unspecified(f"stream register value {value:#x} sets bits outside its fields")
        if field == 4 and value >> 30:
            raise Unspecified(f"stream count value {value:#x} sets bits outside its fields")
        self.registers[field] = value
        self.position = None

    def rewind(self):
        self.position = 0

    def walk(self, memory):
        if any(register is None for register in self.registers):
            raise Unspecified("a stream register is used before it is written")
        base_bank = self.registers[0] & 0xF
        base_row = self.registers[0] >> 8
        base = memory.address(base_bank, base_row)
        strides = []
        for register in self.registers[1:4]:
            bank = register & 0xF
            if bank >= memory.banks:
                raise Unspecified(f"stride bank part {bank} is not below {memory.banks}")
            strides.append((register >> 8) * memory.banks + bank)
        count_value = self.registers[4]
        counts = [(count_value & 0x3FF) + 1, (count_value >> 10 & 0x3FF) + 1,
                  (count_value >> 20 & 0x3FF) + 1]
        return base, strides, counts

    def next_address(self, memory):
        if self.position is None:
            raise Unspecified("a stream is used before CONTROL.start or REWIND has set its position")
        base, strides, counts = self.walk(memory)
        element = self.position
        first = element % counts[0]
        second = element // counts[0] % counts[1]
        third = element // (counts[0] * counts[1])
        self.position = (element + 1) % (counts[0] * counts[1] * counts[2])
        offset = first * strides[0] + second * strides[1] + third * strides[2]
        return (base + offset) % memory.size


class Footprint:
    def __init__(self, lane):
        self.lane = lane
        self.reads = set()
        self.writes = set()
        self.loads = 0
        self.stores = 0
        self.macs = 0
        self.elements = 0
        self.errors = 0
        self.started_at = 0
        self.lockstep = False

    def min_cycles(self):
        return max(self.loads + self.stores, self.elements, 1)

    def conflicts_with(self, other):
        return bool(self.writes & (other.reads | other.writes) or other.writes & self.reads)


# Kernel execution

class KernelRun:
    """Runs the access and execute columns as two processes joined by the queues."""

    def __init__(self, lane, access, execute, lockstep, store_entries=STORE_QUEUE_ENTRIES):
        self.lane = lane
        self.store_entries = store_entries
        self.memory = lane.cluster.memory
        self.access = access
        self.execute = execute
        self.lockstep = lockstep
        self.load_queue = deque()
        self.store_queue = deque()
        self.access_index = 0
        self.access_remaining = None
        self.execute_index = 0
        self.execute_remaining = None
        self.execute_element = 0
        self.issued = 0 if lockstep else max(len(access), len(execute))
        self.footprint = Footprint(lane.index)

    def run(self):
        while True:
            progress = self.issue()
            progress |= self.step_access()
            progress |= self.step_execute()
            access_done = self.access_index == len(self.access)
            execute_done = self.execute_index == len(self.execute)
            if access_done and execute_done:
                break
            if not progress:
                raise InvalidKernel(
                    f"lane {self.lane.index}: the kernel deadlocks with a load queue of "
                    f"{LOAD_QUEUE_ENTRIES} and a store queue of {self.store_entries} entries "
                    f"({QUEUE_RULE}); access instruction {self.access_index} waits with "
                    f"{len(self.load_queue)} loaded words, execute instruction "
                    f"{self.execute_index} waits with {len(self.store_queue)} results")
        if self.load_queue or self.store_queue:
            raise InvalidKernel(
                f"lane {self.lane.index}: both columns halt with {len(self.load_queue)} words in "
                f"the load queue and {len(self.store_queue)} in the store queue, so the kernel "
                f"never ends ({QUEUE_RULE})")
        return self.footprint

    # Issue a lockstep word only while each instruction queue holds at most three instructions,
    # counting the one that runs. The hardware admits up to five more words after its hold
    # decision, so a kernel that completes here completes there too.
    def issue(self):
        if not self.lockstep:
            return False
        progress = False
        while (self.issued < len(self.access)
               and self.issued - self.access_index <= HOLD_PENDING_LIMIT
               and self.issued - self.execute_index <= HOLD_PENDING_LIMIT):
            self.issued += 1
            progress = True
        return progress

    def step_access(self):
        progress = False
        lane = self.lane
        while self.access_index < min(len(self.access), self.issued):
            instruction = self.access[self.access_index]
            opcode = instruction >> 28
            stream = lane.streams[instruction >> 26 & 3]
            if self.access_remaining is None:
                self.access_remaining = (instruction & 0xFFF) + 1
            if opcode == OPCODE_LOAD:
                while self.access_remaining and len(self.load_queue) < LOAD_QUEUE_ENTRIES:
                    address = stream.next_address(self.memory)
                    self.footprint.reads.add(address)
                    self.footprint.loads += 1
                    self.load_queue.append(self.memory.read(address))
                    self.access_remaining -= 1
                    progress = True
            elif opcode == OPCODE_STORE:
                while self.access_remaining and self.store_queue:
                    address = stream.next_address(self.memory)
                    self.footprint.writes.add(address)
                    self.footprint.stores += 1
                    self.memory.write(address, self.store_queue.popleft())
                    self.access_remaining -= 1
                    progress = True
            else:
                if opcode == OPCODE_REWIND:
                    stream.rewind()
                self.access_remaining = 0
            if self.access_remaining:
                break
            self.access_index += 1
            self.access_remaining = None
            progress = True
        return progress

    def step_execute(self):
        progress = False
        lane = self.lane
        while self.execute_index < min(len(self.execute), self.issued):
            instruction = self.execute[self.execute_index]
            opcode = instruction >> 28
            acc = instruction >> 26 & 3
            conj = bool(instruction >> 25 & 1)
            clear = bool(instruction >> 24 & 1)
            reg = instruction >> 20 & 0xF
            span = (instruction >> 16 & 0xF) + 1
            if self.execute_remaining is None:
                self.execute_element = 0
                if opcode in (OPCODE_CMAC, OPCODE_CMUL):
                    self.execute_remaining = (instruction & 0xFFF) + 1
                elif opcode in (OPCODE_LDREG, OPCODE_STREG):
                    self.execute_remaining = (instruction & 0xF) + 1
                elif opcode == OPCODE_STACC:
                    self.execute_remaining = 1
                else:
                    self.execute_remaining = 0
            while self.execute_remaining:
                element = self.execute_element
                if opcode == OPCODE_CMAC:
                    if not self.load_queue:
                        break
                    if clear and element == 0:
                        lane.accumulators[acc] = (0, 0)
                    y = lane.registers[(reg + element % span) % REGISTERS]
                    product = complex_product(self.load_queue.popleft(), y, conj)
                    lane.accumulators[acc] = accumulate(lane.accumulators[acc], product)
                    self.footprint.macs += 1
                elif opcode == OPCODE_CMUL:
                    if not self.load_queue or len(self.store_queue) >= self.store_entries:
                        break
                    y = lane.registers[(reg + element % span) % REGISTERS]
                    product = complex_product(self.load_queue.popleft(), y, conj)
                    self.store_queue.append(narrow_complex(product, instruction >> 12 & 0xF))
                elif opcode == OPCODE_STACC:
                    if len(self.store_queue) >= self.store_entries:
                        break
                    shift = instruction >> 12 & 0x1F
                    self.store_queue.append(narrow_complex(lane.accumulators[acc], shift))
                    if clear:
                        lane.accumulators[acc] = (0, 0)
                elif opcode == OPCODE_LDREG:
                    if not self.load_queue:
                        break
                    lane.registers[(reg + element) % REGISTERS] = self.load_queue.popleft()
                else:
                    if len(self.store_queue) >= self.store_entries:
                        break
                    self.store_queue.append(lane.registers[(reg + element) % REGISTERS])
                self.execute_element += 1
                self.execute_remaining -= 1
                self.footprint.elements += 1
                progress = True
            if self.execute_remaining:
                break
            self.execute_index += 1
            self.execute_remaining = None
            progress = True
        return progress


# Lane

class Lane:
    def __init__(self, cluster, index):
        self.cluster = cluster
        self.index = index
        self.program = [None] * PROGRAM_WORDS
        self.held = None
        self.entry = None
        self.error = 0
        self.streams = [Stream() for _ in range(STREAMS)]
        self.registers = [None] * REGISTERS
        self.accumulators = [None] * ACCUMULATORS
        self.running = None

    @property
    def busy(self):
        return self.running is not None

    # Register writes

    def write(self, address, data):
        if not 0 <= data < 1 << 32:
            raise ValueError(f"register data {data:#x} is not a 32-bit word")
        idle_only = address < PROGRAM_LIMIT or address == ENTRY or self._stream_field(address) \
            or REG_FIRST <= address < REG_FIRST + REGISTERS
        if idle_only and self.busy:
            self.cluster.rely_on_busy([self], f"register {address:#05x} write")
            self.error |= ERROR_BUSY_WRITE
            return
        if address < PROGRAM_LIMIT:
            self._write_program_half(address >> 1, address & 1, data)
        elif address == CONTROL:
            if data & ~1:
                raise Unspecified(f"CONTROL write {data:#x} sets bits outside its fields")
            if data & 1:
                self.cluster.start_lane(self)
        elif address == ENTRY:
            if data & ~0x7F7F:
                raise Unspecified(f"ENTRY write {data:#x} sets bits outside its fields")
            self.entry = (data & 0x7F, data >> 8 & 0x7F)
        elif address in (LANE_STATUS,) or ACC_FIRST <= address < ACC_FIRST + 4 * ACCUMULATORS:
            raise Unspecified(f"write to the read-only lane register {address:#05x}")
        elif address == LANE_ERROR:
            if self.busy and self.running.errors:
                raise Unspecified("ERROR is cleared while the running kernel can still set it")
            self.error &= ~data
        elif self._stream_field(address):
            stream, field = self._stream_field(address)
            self.streams[stream].write(field, data)
        elif REG_FIRST <= address < REG_FIRST + REGISTERS:
            self.registers[address - REG_FIRST] = data

    def _stream_field(self, address):
        offset = address - STREAM_FIRST
        if 0 <= offset < 8 * STREAMS and offset % 8 < 5:
            return offset // 8, offset % 8
        return None

    # Pair program halves
    def _write_program_half(self, word, half, data):
        if self.held is None:
            self.held = (word, half, data)
            return
        held_word, held_half, held_data = self.held
        if held_word == word and held_half != half:
            halves = {held_half: held_data, half: data}
            self.program[word] = halves[0] | halves[1] << 32
            self.held = None
            return
        self.held = (word, half, data)
        self.error |= ERROR_UNPAIRED

    # Register reads

    def read(self, address):
        if self.busy and not (address < PROGRAM_LIMIT or address == ENTRY
                              or self._stream_field(address)
                              or address == LANE_ERROR and not self.running.errors):
            raise Unspecified(f"lane {self.index} register {address:#05x} is read while the lane is busy")
        if address < PROGRAM_LIMIT and self.busy and self.running.lockstep:
            self.cluster.rely_on_busy([self], "a PROGRAM read in lockstep mode")
            return 0
        if address < PROGRAM_LIMIT:
            word = self.program[address >> 1]
            if word is None:
                raise Unspecified(f"program word {address >> 1} is read before it is written")
            return word >> 32 * (address & 1) & 0xFFFFFFFF
        if address == CONTROL:
            raise Unspecified("read of the write-only CONTROL register")
        if address == ENTRY:
            if self.entry is None:
                raise Unspecified("ENTRY is read before it is written")
            return self.entry[0] | self.entry[1] << 8
        if address == LANE_STATUS:
            return int(self.error != 0) << 1
        if address == LANE_ERROR:
            return self.error
        if self._stream_field(address):
            stream, field = self._stream_field(address)
            value = self.streams[stream].registers[field]
            if value is None:
                raise Unspecified(f"stream register {address:#05x} is read before it is written")
            return value
        if ACC_FIRST <= address < ACC_FIRST + 4 * ACCUMULATORS:
            accumulator = self.accumulators[(address - ACC_FIRST) // 4]
            if accumulator is None:
                raise Unspecified(f"accumulator register {address:#05x} is read before it is cleared")
            part = accumulator[(address - ACC_FIRST) // 2 % 2]
            if address % 2 == 0:
                return part & 0xFFFFFFFF
            return signed(part >> 32, 8) & 0xFFFFFFFF
        if REG_FIRST <= address < REG_FIRST + REGISTERS:
            value = self.registers[address - REG_FIRST]
            if value is None:
                raise Unspecified(f"register r{address - REG_FIRST} is read before it is written")
            return value
        return 0

    # Expand one column of a decoupled kernel
    def fetch_column(self, column, entry, footprint):
        allowed = ACCESS_OPCODES if column == 0 else EXECUTE_OPCODES
        counters = [None, None]
        instructions = []
        pc = entry
        for _ in range(COLUMN_STEP_LIMIT):
            if pc >= PROGRAM_WORDS:
                raise Unspecified(f"lane {self.index}: a column runs past word {PROGRAM_WORDS - 1}")
            word = self.program[pc]
            if word is None:
                raise Unspecified(f"lane {self.index}: program word {pc} is fetched before it is written")
            instruction = word >> 32 * column & 0xFFFFFFFF
            opcode = instruction >> 28
            if opcode not in allowed:
                footprint.errors |= ERROR_ILLEGAL
                break
            if opcode == OPCODE_HALT:
                break
            if opcode == OPCODE_LOOP:
                level = instruction >> 24 & 1
                target = instruction >> 16 & 0x7F
                repeat = instruction & 0xFFF
                if counters[level] is None:
                    if repeat == 0:
                        pc += 1
                    else:
                        counters[level] = repeat - 1
                        pc = target
                elif counters[level] == 0:
                    counters[level] = None
                    pc += 1
                else:
                    counters[level] -= 1
                    pc = target
                continue
            instructions.append(instruction)
            pc += 1
        else:
            raise Unspecified(f"lane {self.index}: a column does not reach HALT")
        if counters != [None, None]:
            raise Unspecified(f"lane {self.index}: a column halts with a loop counter still active")
        return instructions

    def run_decoupled(self):
        footprint = Footprint(self.index)
        if self.entry is None:
            raise Unspecified(f"lane {self.index} starts before ENTRY is written")
        for stream in self.streams:
            stream.rewind()
        access = self.fetch_column(0, self.entry[0], footprint)
        execute = self.fetch_column(1, self.entry[1], footprint)
        return self._run(access, execute, False, footprint)

    def run_on_revision(self, revision):
        """Run the decoupled kernel with the store-queue stall level of one revision's hardware.

        Return whether it completes, and its footprint, whose loads and stores count the accesses
        issued up to the end or the deadlock. The lane and the memory change as at a start.
        """
        footprint = Footprint(self.index)
        for stream in self.streams:
            stream.rewind()
        access = self.fetch_column(0, self.entry[0], footprint)
        execute = self.fetch_column(1, self.entry[1], footprint)
        run = KernelRun(self, access, execute, False, STORE_STALL_LEVEL[revision])
        run.footprint = footprint
        try:
            run.run()
        except InvalidKernel:
            return False, footprint
        return True, footprint

    def run_lockstep(self, words):
        footprint = Footprint(self.index)
        footprint.lockstep = True
        for stream in self.streams:
            stream.rewind()
        access = []
        execute = []
        for pc in words:
            word = self.program[pc]
            if word is None:
                raise Unspecified(f"lane {self.index}: program word {pc} is issued before it is written")
            for column, allowed, instructions in ((0, ACCESS_OPCODES, access),
                                                  (1, EXECUTE_OPCODES, execute)):
                instruction = word >> 32 * column & 0xFFFFFFFF
                opcode = instruction >> 28
                if opcode not in allowed:
                    raise Unspecified(f"lane {self.index}: an unknown opcode is issued in lockstep mode")
                if opcode in (OPCODE_LOOP, OPCODE_HALT):
                    footprint.errors |= ERROR_CONTROL
                    instruction = 0
                instructions.append(instruction)
        return self._run(access, execute, True, footprint)

    def _run(self, access, execute, lockstep, footprint):
        run = KernelRun(self, access, execute, lockstep)
        run.footprint = footprint
        run.run()
        self.error |= footprint.errors
        return footprint


# Bank arbitration

class Arbitration:
    """The bank arbiters of the request crossbar, one cycle at a time, with B0's DMA rule."""

    def __init__(self, lanes, revision, pointers=None):
        if revision not in REVISIONS:
            raise ValueError("the revision is A0 (0) or B0 (1)")
        self.requesters = lanes + 1
        self.dma = lanes
        self.banks = 2 * lanes
        self.revision = revision
        self.pointers = list(pointers) if pointers is not None else [0] * self.banks
        self.dma_losses = 0
        self.forced = False

    def step(self, heads):
        """Arbitrate one cycle.

        heads maps each requester whose queue has a head to the bank of that head. Return the
        grants as a map of bank to requester. Heads held back by a forced cycle stay in place.
        """
        competing = heads
        if self.forced:
            competing = {requester: bank for requester, bank in heads.items() if requester == self.dma}
        grants = {}
        for bank in range(self.banks):
            requesters = [requester for requester, wanted in competing.items() if wanted == bank]
            if not requesters:
                continue
            winner = min(requesters, key=lambda requester: (requester - self.pointers[bank]) % self.requesters)
            grants[bank] = winner
            self.pointers[bank] = (winner + 1) % self.requesters

        # Count the DMA's consecutive losses on B0
        if self.revision == B0:
            lost = self.dma in heads and grants.get(heads[self.dma]) != self.dma
            self.forced = lost and self.dma_losses == DMA_FORCE_LOSSES - 1
            self.dma_losses = (self.dma_losses + 1) % DMA_FORCE_LOSSES if lost else 0
        return grants


# Cluster

class Cluster:
    def __init__(self, lanes=8, revision=A0):
        if not 6 <= lanes <= 8:
            raise ValueError("LANES is 6 to 8")
        if revision not in REVISIONS:
            raise ValueError("the revision is A0 (0) or B0 (1)")
        self.revision = revision
        self.lane_count = lanes
        self.banks = 2 * lanes
        self.memory = Memory(lanes)
        self.lanes = [Lane(self, index) for index in range(lanes)]
        self.mode = None
        self.ls_start = None
        self.ls_end = None
        self.ls_count = None
        self.top_error = 0
        self.lockstep_running = False
        self.dma_reads_pending = set()
        self.dma_quiet = True
        self.clock = 0
        self.last_kernels = {}

    # Timing guard

    # Estimate core cycles from link beats (two each) and a fixed decode cost per packet.
    # An outcome that needs a lane to be busy is accepted only within half of its kernel's
    # shortest possible run, to leave margin for the bench's own gaps.
    def advance(self, cycles):
        self.clock += cycles

    def rely_on_busy(self, lanes, what):
        """Refuse an outcome that holds only while one of the lanes is still busy."""
        for lane in lanes:
            if lane.busy and 2 * (self.clock - lane.running.started_at) < lane.running.min_cycles():
                return
        raise Unspecified(f"{what} relies on a kernel that may already have finished")

    def settle(self):
        """Model wait_idle: every kernel has finished and every response has arrived."""
        self.kernels_finished()
        self.responses_arrived()

    def kernels_finished(self):
        for lane in self.lanes:
            lane.running = None
        self.lockstep_running = False

    def responses_arrived(self):
        self.dma_reads_pending.clear()
        self.dma_quiet = True

    @property
    def idle(self):
        return not any(lane.busy for lane in self.lanes) and not self.lockstep_running

    # Kernel start

    def start_lane(self, lane):
        if lane.busy or self.lockstep_running:
            self.rely_on_busy([lane] if lane.busy else self.lanes, "CONTROL.start refusal")
            lane.error |= ERROR_START
            return
        if self.mode != 0:
            raise Unspecified("CONTROL.start while MODE.lockstep is 1 or not yet written")
        footprint = lane.run_decoupled()
        self._admit([footprint])

    def start_lockstep(self):
        if self.ls_start is None or self.ls_end is None or self.ls_count is None:
            raise Unspecified("LS_CONTROL.go before LS_START, LS_END and LS_COUNT are written")
        if self.ls_end < self.ls_start:
            raise Unspecified("LS_END is below LS_START")
        block = list(range(self.ls_start, self.ls_end + 1))
        self.lockstep_running = True
        footprints = [lane.run_lockstep(block * (self.ls_count + 1)) for lane in self.lanes]
        self._admit(footprints)

    def lane_lockstep(self, lane_index, start, end, count):
        """Lockstep words issued to one lane, as the lane bench's controller does."""
        lane = self.lanes[lane_index]
        if lane.busy:
            raise Unspecified("lane bench lockstep issue while the lane is busy")
        block = list(range(start, end + 1))
        self.lockstep_running = True
        self._admit([lane.run_lockstep(block * (count + 1))])

    def _admit(self, footprints):
        running = [lane.running for lane in self.lanes if lane.busy]
        for index, footprint in enumerate(footprints):
            for other in running + footprints[:index]:
                if footprint.conflicts_with(other):
                    raise Unspecified(
                        f"lanes {other.lane} and {footprint.lane} meet on one word while both run, "
                        f"where the order between requesters is free")
            if footprint.writes & self.dma_reads_pending:
                raise Unspecified(f"lane {footprint.lane} stores to a word that a DMA read may not "
                                  f"have read yet")
        for footprint in footprints:
            footprint.started_at = self.clock
            self.lanes[footprint.lane].running = footprint
            self.last_kernels[footprint.lane] = footprint

    # Top registers

    def top_write(self, address, data):
        if address in (TOP_ID, TOP_STATUS):
            raise Unspecified(f"write to the read-only top register {address:#05x}")
        if address in (TOP_MODE, TOP_LS_START, TOP_LS_END, TOP_LS_COUNT):
            width = {TOP_MODE: 1, TOP_LS_START: 7, TOP_LS_END: 7, TOP_LS_COUNT: 12}[address]
            if data >> width:
                raise Unspecified(f"top register {address:#05x} write {data:#x} sets bits outside its fields")
            if not self.idle:
                self.rely_on_busy(self.lanes, f"top register {address:#05x} write")
                self.top_error |= TOP_ERROR_BUSY_WRITE
                return
            if address == TOP_MODE:
                self.mode = data
            elif address == TOP_LS_START:
                self.ls_start = data
            elif address == TOP_LS_END:
                self.ls_end = data
            else:
                self.ls_count = data
        elif address == TOP_LS_CONTROL:
            if data & ~1:
                raise Unspecified(f"LS_CONTROL write {data:#x} sets bits outside its fields")
            if not data:
                return
            if self.mode is None:
                raise Unspecified("LS_CONTROL.go before MODE is written")
            if self.mode == 0:
                self.top_error |= TOP_ERROR_GO_REFUSED
            elif not self.idle:
                self.rely_on_busy(self.lanes, "LS_CONTROL.go refusal")
                self.top_error |= TOP_ERROR_GO_REFUSED
            else:
                self.start_lockstep()
        elif address == TOP_ERROR:
            self.top_error &= ~data

    def top_read(self, address):
        if address == TOP_ID:
            return self.lane_count | self.banks << 8
        if address in (TOP_MODE, TOP_LS_START, TOP_LS_END, TOP_LS_COUNT):
            value = {TOP_MODE: self.mode, TOP_LS_START: self.ls_start, TOP_LS_END: self.ls_end,
                     TOP_LS_COUNT: self.ls_count}[address]
            if value is None:
                raise Unspecified(f"top register {address:#05x} is read before it is written")
            return value
        if address == TOP_LS_CONTROL:
            raise Unspecified("read of the write-only LS_CONTROL register")
        if address == TOP_STATUS:
            if not self.idle or not self.dma_quiet:
                raise Unspecified("top STATUS is read while a kernel or a DMA packet may still run")
            errors = 0
            for lane in self.lanes:
                errors |= int(lane.error != 0) << lane.index
            return errors << 8
        if address == TOP_ERROR:
            return self.top_error
        return 0

    # Packets

    def packet(self, beats):
        """Run one inbound packet and return its response beats."""
        first = beats[0]
        packet_type = first >> 60
        length = first >> 52 & 0xFF
        tag = first >> 44 & 0xFF
        mask = first >> 36 & 0xFF
        count = (first >> 24 & 0xFFF) + 1
        address = first & 0xFFF
        if len(beats) != 1 + length:
            raise ModelError(f"packet of {len(beats)} beats has length field {length}")
        self.clock += 2 * len(beats) + PACKET_CYCLES
        words = unpack_words(beats[1:])
        response_type = packet_type | RESPONSE_FLAG
        if packet_type not in (CFG_WRITE, CFG_READ, DMA_WRITE, DMA_READ):
            return [response_header(response_type, tag, 0, STATUS_UNKNOWN_TYPE)]
        bad = False
        if packet_type in (CFG_READ, DMA_READ) and length:
            bad = True
        if packet_type == CFG_READ and bin(mask).count("1") > 1:
            bad = True
        if packet_type in (DMA_WRITE, DMA_READ) and (address & 0xF) >= self.banks:
            bad = True
        if packet_type in (CFG_READ, DMA_READ) and (count + 1) // 2 > MAX_RESPONSE_BEATS:
            bad = True
        if bad:
            return [response_header(response_type, tag, 0, STATUS_BAD_FORMAT)]
        if packet_type in (CFG_WRITE, CFG_READ) and mask >> self.lane_count:
            raise Unspecified(f"lane mask {mask:#04x} selects a lane at or above LANES")
        if packet_type in (CFG_WRITE, CFG_READ):
            if address >> 10:
                raise Unspecified("register address above bit 9 in a configuration header")
            if address + (len(words) if packet_type == CFG_WRITE else count) > REGISTER_SPACE:
                raise Unspecified("a configuration packet runs past the register space")
        if packet_type == CFG_WRITE:
            self.cfg_write(mask, address, words)
            return [response_header(response_type, tag, 0, STATUS_OK)]
        if packet_type == CFG_READ:
            payload = self.cfg_read(mask, address, count)
        elif packet_type == DMA_WRITE:
            self.dma_write(address & 0xF, address >> 4, words)
            return [response_header(response_type, tag, 0, STATUS_OK)]
        else:
            payload = self.dma_read(address & 0xF, address >> 4, count)
        beats_out = pack_words(payload)
        self.clock += 2 * len(beats_out)
        return [response_header(response_type, tag, len(beats_out), STATUS_OK)] + beats_out

    def cfg_write(self, mask, address, words):
        selected = [lane for lane in self.lanes if mask >> lane.index & 1]
        for offset, data in enumerate(words):
            if not selected:
                self.top_write(address + offset, data)
            for lane in selected:
                lane.write(address + offset, data)

    def cfg_read(self, mask, address, count):
        if mask:
            lane = self.lanes[mask.bit_length() - 1]
            return [lane.read(address + offset) for offset in range(count)]
        return [self.top_read(address + offset) for offset in range(count)]

    def _dma_addresses(self, bank, row, count):
        first = self.memory.address(bank, row)
        if first + count > self.memory.size:
            raise Unspecified("a DMA packet runs past the last word address")
        return range(first, first + count)

    def dma_write(self, bank, row, words):
        addresses = self._dma_addresses(bank, row, len(words))
        touched = set(addresses)
        for lane in self.lanes:
            if lane.busy and touched & (lane.running.reads | lane.running.writes):
                raise Unspecified(f"DMA write meets lane {lane.index}'s running kernel on one word")
        self.dma_quiet = False
        for address, data in zip(addresses, words):
            self.memory.write(address, data)

    def dma_read(self, bank, row, count):
        addresses = self._dma_addresses(bank, row, count)
        touched = set(addresses)
        for lane in self.lanes:
            if lane.busy and touched & lane.running.writes:
                raise Unspecified(f"DMA read meets lane {lane.index}'s running kernel on one word")
        self.dma_quiet = False
        self.dma_reads_pending |= touched
        words = [self.memory.read(address) for address in addresses]
        if None in words:
            raise Unspecified(f"DMA read of word {addresses[words.index(None)]}, which holds no "
                              f"defined value")
        return words

    # Lane bench access

    def lane_write(self, lane_index, address, data):
        self.clock += 8
        self.lanes[lane_index].write(address, data)

    def lane_read(self, lane_index, address):
        self.clock += 8
        return self.lanes[lane_index].read(address)

    def defined_words(self):
        for address, value in enumerate(self.memory.words):
            if value is not None:
                bank, row = self.memory.split(address)
                yield bank, row, value


# Self-test

def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def self_test(lanes, seed=1):
    generator = random.Random(seed)
    print(f"vpu_model self-test at LANES = {lanes}")

    # Check the stride add against the linear address
    memory = Memory(lanes)
    for _ in range(2000):
        bank = generator.randrange(memory.banks)
        row = generator.randrange(ROWS)
        stride_bank = generator.randrange(memory.banks)
        stride_row = generator.randrange(ROWS)
        expected = (memory.address(bank, row) + stride_row * memory.banks + stride_bank) % memory.size
        _check(memory.address(*memory.add_stride(bank, row, stride_bank, stride_row)) == expected,
               "stride add differs from the word address sum")
    print("  stride arithmetic matches the word address sum")

    # Check that unit stride visits every bank
    stream = Stream()
    stream.write(0, address_register(1, 0))
    stream.write(1, address_register(1, 0))
    stream.write(2, 0)
    stream.write(3, 0)
    stream.write(4, count_register(memory.banks * 3))
    stream.rewind()
    banks = [memory.split(stream.next_address(memory))[0] for _ in range(memory.banks * 3)]
    _check(sorted(set(banks)) == list(range(memory.banks)), "unit stride misses a bank")
    _check(banks[memory.banks - 1] == 0, "unit stride does not carry into the next row")
    print(f"  unit stride walks all {memory.banks} banks")

    # Check rounding and saturation
    _check([narrow(value, 1) for value in (1, -1, 3, -3)] == [1, 0, 2, -1], "round half up")
    _check(narrow(1 << 20, 4) == 32767 and narrow(-(1 << 20), 0) == -32768, "saturation")
    most_negative = complex_word(-32768, -32768)
    _check(complex_product(most_negative, most_negative, True) == (1 << 31, 0), "conjugate product")
    _check(accumulate((signed((1 << 39) - 1, 40), 0), (1, 0)) == (-(1 << 39), 0), "40-bit wrap")
    print("  arithmetic corners hold")

    # Check the queue rule at its limit
    for count, valid in ((15, True), (16, False)):
        cluster = Cluster(lanes)
        lane = cluster.lanes[0]
        for index in range(count):
            cluster.memory.write(index, complex_word(index, -index))
        lane.registers[0] = complex_word(1, 0)
        lane.program[0] = program_word(load(0, count), cmul(0, 1, 0, count))
        lane.program[1] = program_word(store(1, count), halt())
        lane.program[2] = program_word(halt(), 0)
        lane.entry = (0, 0)
        lane.streams[0].registers = [address_register(0, 0), address_register(1, 0), 0, 0,
                                     count_register(count)]
        lane.streams[1].registers = [address_register(0, 100), address_register(1, 0), 0, 0,
                                     count_register(count)]
        try:
            lane.run_decoupled()
            completed = True
        except InvalidKernel:
            completed = False
        _check(completed == valid, f"LOAD {count} / CMUL / STORE validity")
    print("  LOAD 15 / CMUL / STORE completes and LOAD 16 is rejected")

    # Check a DMA round trip through packets
    cluster = Cluster(lanes)
    words = [generator.getrandbits(32) for _ in range(2 * memory.banks + 2)]
    response = cluster.packet(dma_write_packet(1, memory.banks - 1, 3, words))
    _check(response == [response_header(DMA_WRITE | 8, 1, 0, 0)], "DMA_WRITE response")
    response = cluster.packet(dma_read_packet(2, memory.banks - 1, 3, len(words) - 1))
    _check(unpack_words(response[1:])[:len(words) - 1] == words[:-1], "DMA_READ data")
    _check(response[-1] >> 32 == 0, "odd count leaves the last high word at 0")
    print("  DMA write and odd-count read round trip")
    print(f"vpu_model self-test at LANES = {lanes} passed")


def main():
    for lanes in (8, 6):
        self_test(lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
