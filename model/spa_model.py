MASK32 = 0xFFFFFFFF
CLUSTERS = 4
BANKS = 4
ROWS = 256
UCODE_ROWS = 512
LRF_COUNT = 7
LRF_DEPTH = 4
MEM_BYTES = 1 << 20
ERROR_WINDOW = (0xF0000, 0x100000)
BURST_BEATS = 16
PAGE_BYTES = 4096

# REGISTER MAP
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
ERROR = 0x003
IRQ_STATUS = 0x004
IRQ_ENABLE = 0x005
UCODE_ADDR = 0x010
UCODE_DATA0 = 0x011
UCODE_DATA3 = 0x014
KERNEL_START = 0x020
KERNEL_END = 0x021
LOOP0_START = 0x022
LOOP0_END = 0x023
LOOP0_COUNT = 0x024
LOOP1_START = 0x025
LOOP1_END = 0x026
LOOP1_COUNT = 0x027
LOAD_ADDR = 0x040
LOAD_STRIDE = 0x041
LOAD_LENGTH = 0x042
LOAD_MODE = 0x043
LOAD_SRF = 0x044
STORE_ADDR = 0x048
STORE_STRIDE = 0x049
STORE_LENGTH = 0x04A
STORE_MODE = 0x04B
STORE_SRF = 0x04C
INDEX_SRF = 0x050
PERF_CYCLES = 0x060
PERF_UOPS = 0x061

ID_VALUE = 0x53504101


def STREAM_BASE(k):
    return 0x030 + 2 * k


def STREAM_LENGTH(k):
    return 0x031 + 2 * k


# register fields
KSTART, LSTART, SSTART = 0x1, 0x2, 0x4
KBUSY, LBUSY, SBUSY, KMACRO = 0x1, 0x2, 0x4, 0x100
UCODE_ACTIVE, AXI_READ, AXI_WRITE, START_BUSY = 0x1, 0x2, 0x4, 0x8
KDONE, LDONE, SDONE, IRQ_ERROR = 0x1, 0x2, 0x4, 0x8

RW_MASKS = {
    IRQ_ENABLE: 0xF,
    UCODE_ADDR: 0x1FF,
    KERNEL_START: 0x1FF,
    KERNEL_END: 0x1FF,
    LOOP0_START: 0x1FF,
    LOOP0_END: 0x1FF,
    LOOP0_COUNT: 0xFFFF,
    LOOP1_START: 0x1FF,
    LOOP1_END: 0x1FF,
    LOOP1_COUNT: 0xFFFF,
    LOAD_ADDR: MASK32,
    LOAD_STRIDE: MASK32,
    LOAD_LENGTH: 0xFFF,
    LOAD_MODE: 0x3,
    LOAD_SRF: 0x3FF,
    STORE_ADDR: MASK32,
    STORE_STRIDE: MASK32,
    STORE_LENGTH: 0xFFF,
    STORE_MODE: 0x3,
    STORE_SRF: 0x3FF,
    INDEX_SRF: 0x3FF,
}
for _k in range(6):
    RW_MASKS[STREAM_BASE(_k)] = 0x3FF
    RW_MASKS[STREAM_LENGTH(_k)] = 0xFFF

REGISTER_NAMES = {
    ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", ERROR: "ERROR",
    IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE", UCODE_ADDR: "UCODE_ADDR",
    KERNEL_START: "KERNEL_START", KERNEL_END: "KERNEL_END",
    LOOP0_START: "LOOP0_START", LOOP0_END: "LOOP0_END", LOOP0_COUNT: "LOOP0_COUNT",
    LOOP1_START: "LOOP1_START", LOOP1_END: "LOOP1_END", LOOP1_COUNT: "LOOP1_COUNT",
    LOAD_ADDR: "LOAD_ADDR", LOAD_STRIDE: "LOAD_STRIDE", LOAD_LENGTH: "LOAD_LENGTH",
    LOAD_MODE: "LOAD_MODE", LOAD_SRF: "LOAD_SRF",
    STORE_ADDR: "STORE_ADDR", STORE_STRIDE: "STORE_STRIDE", STORE_LENGTH: "STORE_LENGTH",
    STORE_MODE: "STORE_MODE", STORE_SRF: "STORE_SRF", INDEX_SRF: "INDEX_SRF",
    PERF_CYCLES: "PERF_CYCLES", PERF_UOPS: "PERF_UOPS",
}
for _k in range(4):
    REGISTER_NAMES[UCODE_DATA0 + _k] = "UCODE_DATA%d" % _k
for _k in range(6):
    REGISTER_NAMES[STREAM_BASE(_k)] = "STREAM%d_BASE" % _k
    REGISTER_NAMES[STREAM_LENGTH(_k)] = "STREAM%d_LENGTH" % _k

# ALU, multiplier and source codes
ALU_NOP, ALU_ADD, ALU_SUB, ALU_ADDS16, ALU_SUBS16 = 0, 1, 2, 3, 4
ALU_AND, ALU_OR, ALU_XOR, ALU_SHL, ALU_SHR, ALU_SRA = 5, 6, 7, 8, 9, 10
ALU_CLT, ALU_CLTU, ALU_CEQ, ALU_SEL, ALU_RESERVED = 11, 12, 13, 14, 15
MUL_NOP, MUL_MUL, MUL_MAC, MUL_RESERVED = 0, 1, 2, 3
SRC_NONE, SRC_ALU0, SRC_ALU1, SRC_MUL, SRC_RECV = 0, 1, 2, 3, 4
SRC_IN0 = 5

# unit latencies, in cycles from issue to source
ALU_LATENCY = 2
MUL_LATENCY = 4
COMM_LATENCY = 3

# script commands
OP_END, OP_WR, OP_RD, OP_POLL, OP_WAIT, OP_IRQ, OP_EVENT = range(7)
EVENT_OPEN, EVENT_CLOSE, EVENT_RESET, EVENT_POR = 1, 2, 3, 4
RESET_AT_ONCE = 8

# Upper bound of one register access in cycles: the acknowledge comes within
# four cycles of the request and the next request follows one cycle later.
ACCESS_CYCLES = 6


class ModelError(Exception):
    """A request that the specification leaves undefined, or a case that depends on timing."""


# ARITHMETIC

def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def s32(value):
    value &= MASK32
    return value - 0x100000000 if value & 0x80000000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def halves(value):
    return s16(value), s16(value >> 16)


def join_halves(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def alu_operation(op, a, b, condition):
    """NOP and the reserved code return "keep", which leaves the ALU result as it was."""
    if op in (ALU_NOP, ALU_RESERVED):
        return "keep", condition
    if op == ALU_SEL:
        if condition is None:
            if a is not None and a == b:
                return a, condition
            return None, condition
        return (a if condition == 1 else b), condition
    if a is None or b is None:
        if op in (ALU_CLT, ALU_CLTU, ALU_CEQ):
            return None, None
        return None, condition
    if op == ALU_ADD:
        return (a + b) & MASK32, condition
    if op == ALU_SUB:
        return (a - b) & MASK32, condition
    if op in (ALU_ADDS16, ALU_SUBS16):
        a0, a1 = halves(a)
        b0, b1 = halves(b)
        if op == ALU_ADDS16:
            return join_halves(sat16(a0 + b0), sat16(a1 + b1)), condition
        return join_halves(sat16(a0 - b0), sat16(a1 - b1)), condition
    if op == ALU_AND:
        return a & b, condition
    if op == ALU_OR:
        return a | b, condition
    if op == ALU_XOR:
        return a ^ b, condition
    shift = b & 31
    if op == ALU_SHL:
        return (a << shift) & MASK32, condition
    if op == ALU_SHR:
        return a >> shift, condition
    if op == ALU_SRA:
        return (s32(a) >> shift) & MASK32, condition
    if op == ALU_CLT:
        flag = int(s32(a) < s32(b))
    elif op == ALU_CLTU:
        flag = int(a < b)
    else:
        flag = int(a == b)
    return flag, flag


def rounded_product(a_half, b_half):
    return (a_half * b_half + 0x4000) >> 15


def mul_operation(op, a, b, accumulators):
    if op in (MUL_NOP, MUL_RESERVED):
        return accumulators
    if a is None or b is None:
        return [None, None]
    result = []
    for half, (a_half, b_half) in enumerate(zip(halves(a), halves(b))):
        product = rounded_product(a_half, b_half) & MASK32
        if op == MUL_MUL:
            result.append(product)
        elif accumulators[half] is None:
            result.append(None)
        else:
            result.append((accumulators[half] + product) & MASK32)
    return result


def mul_result(accumulators):
    if None in accumulators:
        return None
    return join_halves(sat16(s32(accumulators[0])), sat16(s32(accumulators[1])))


# MICROINSTRUCTION

class Uop:
    __slots__ = ("alu_op", "alu_a", "alu_b", "mul_op", "mul_a", "mul_b", "comm_send",
                 "comm_addr", "lrf_src", "lrf_addr", "pop", "out_src", "perm", "reserved")


def decode_uop(word):
    def field(low, width):
        return (word >> low) & ((1 << width) - 1)

    uop = Uop()
    uop.alu_op = [field(0, 4), field(12, 4)]
    uop.alu_a = [field(4, 4), field(16, 4)]
    uop.alu_b = [field(8, 4), field(20, 4)]
    uop.mul_op = field(24, 2)
    uop.mul_a = field(26, 4)
    uop.mul_b = field(30, 4)
    uop.comm_send = field(34, 1)
    uop.comm_addr = field(35, 4)
    uop.lrf_src = [field(39 + 8 * j, 4) for j in range(LRF_COUNT)]
    uop.lrf_addr = [field(43 + 8 * j, 4) for j in range(LRF_COUNT)]
    uop.pop = [field(95 + k, 1) for k in range(4)]
    uop.out_src = [field(99, 3), field(102, 3)]
    uop.perm = [field(105 + 2 * d, 2) for d in range(CLUSTERS)]
    uop.reserved = field(113, 15)
    return uop


# SEQUENCER

def kernel_trace(kernel_start, kernel_end, loop0, loop1, limit=1 << 21):
    """loop0 and loop1 are (start, end, count)."""
    macro = kernel_start & 0x100
    loops = [list(loop1), list(loop0)]
    counters = [loop1[2], loop0[2]]
    pc = kernel_start
    trace = []
    while True:
        trace.append(pc)
        if len(trace) > limit:
            raise ModelError("kernel does not end within %d microinstructions" % limit)
        following = None
        for index, (start, end, count) in enumerate(loops):
            if pc != end:
                continue
            if counters[index] > 1:
                counters[index] -= 1
                following = macro | (start & 0xFF)
                break
            counters[index] = count
        if following is None:
            if pc == kernel_end:
                return trace
            following = macro | ((pc + 1) & 0xFF)
        pc = following


def cluster_count(length, cluster):
    return max(0, (length + 3 - cluster) // 4)


# AXI TRANSFERS

def unit_bursts(address, length):
    """Bursts of a unit-stride stream: (address, beats, strobes of each beat)."""
    address &= MASK32 & ~0xF
    beats = (length + 3) // 4
    last_lanes = length - 4 * (beats - 1)
    bursts = []
    beat = 0
    while beat < beats:
        to_page = (PAGE_BYTES - (address % PAGE_BYTES)) // 16
        count = min(BURST_BEATS, beats - beat, to_page)
        strobes = []
        for index in range(count):
            lanes = last_lanes if beat + index == beats - 1 else 4
            strobes.append((1 << (4 * lanes)) - 1)
        bursts.append((address, count, strobes))
        address = (address + 16 * count) & MASK32
        beat += count
    return bursts


def word_strobe(address):
    return 0xF << (address & 0xC)


def in_error_window(address):
    return ERROR_WINDOW[0] <= (address % (1 << 32)) < ERROR_WINDOW[1]


def decoded(address):
    """The bench memory decodes only its 1 MiB at address 0 and answers DECERR above."""
    return (address % (1 << 32)) < MEM_BYTES


# MODEL

class Operation:
    def __init__(self, kind, start, cycles):
        self.kind = kind          # "K", "L" or "S"
        self.start = start        # model clock at the start's acknowledge
        self.cycles = cycles      # least possible duration
        self.errors = 0
        self.errors_applied = False
        self.srf_reads = set()    # (cluster, bank, row)
        self.srf_writes = set()
        self.mem_reads = set()    # 4-byte word addresses
        self.mem_writes = set()
        self.indexed = False
        self.macro = 0


BUSY_BIT = {"K": KBUSY, "L": LBUSY, "S": SBUSY}
DONE_BIT = {"K": KDONE, "L": LDONE, "S": SDONE}


class SpaModel:
    def __init__(self, lrf_depth=LRF_DEPTH, strict=True):
        self.lrf_depth = lrf_depth
        self.strict = strict
        self.mem = bytearray(MEM_BYTES)
        self.mem_known = bytearray(b"\x01") * MEM_BYTES
        self.ucode = [None] * UCODE_ROWS
        self.srf = [[[None] * (2 * ROWS) for _ in range(BANKS)] for _ in range(CLUSTERS)]
        self.lrf = [[[None] * lrf_depth for _ in range(LRF_COUNT)] for _ in range(CLUSTERS)]
        self.kernels = []
        self.transfers = []
        self.reset()

    # RESET

    def reset(self):
        self.regs = {address: 0 for address in RW_MASKS}
        self.staged = [0, 0, 0]
        self.error = 0
        self.irq_status = 0
        self.irq_unknown = 0
        self.perf_cycles = 0
        self.perf_uops = 0
        self.pending = []
        self.clock = 0
        self.fresh_units = True
        self.accumulators = [[0, 0] for _ in range(CLUSTERS)]
        self.conditions = [[0, 0] for _ in range(CLUSTERS)]

    def reset_event(self):
        for operation in self.pending:
            for cluster, bank, row in operation.srf_writes:
                self.srf[cluster][bank][2 * row] = None
                self.srf[cluster][bank][2 * row + 1] = None
            for word in operation.mem_writes:
                for byte in range(4):
                    self.mem_known[word + byte] = 0
        self.reset()

    # MEMORY

    def write_memory(self, address, data):
        for offset, byte in enumerate(data):
            self.mem[address + offset] = byte
            self.mem_known[address + offset] = 1

    def read_word(self, address):
        if not decoded(address):
            # The bench returns each word's own byte address there.
            return address & MASK32 & ~3
        if not all(self.mem_known[address:address + 4]):
            return None
        return int.from_bytes(self.mem[address:address + 4], "little")

    def store_word(self, address, value):
        if address + 4 > MEM_BYTES:
            raise ModelError("address 0x%x outside the bench memory" % address)
        if value is None:
            for byte in range(4):
                self.mem_known[address + byte] = 0
            return
        self.mem[address:address + 4] = value.to_bytes(4, "little")
        for byte in range(4):
            self.mem_known[address + byte] = 1

    # STREAM REGISTER FILE

    @staticmethod
    def block_place(base, index):
        bank = (base >> 8) & 3
        row = ((base & 0xFF) + index // 2) % ROWS
        return bank, row, 2 * row + (index & 1)

    def read_block(self, cluster, base, count):
        words = []
        for index in range(count):
            bank, _, slot = self.block_place(base, index)
            words.append(self.srf[cluster][bank][slot])
        return words

    def write_block(self, cluster, base, words, count):
        """Zero the unused half of a last row; words never pushed stay unknown."""
        for index in range(count + (count & 1)):
            bank, _, slot = self.block_place(base, index)
            if index < len(words):
                self.srf[cluster][bank][slot] = words[index]
            elif index >= count and len(words) == count:
                self.srf[cluster][bank][slot] = 0
            else:
                self.srf[cluster][bank][slot] = None

    def block_rows(self, base, length):
        rows = set()
        for cluster in range(CLUSTERS):
            for index in range(cluster_count(length, cluster)):
                bank, row, _ = self.block_place(base, index)
                rows.add((cluster, bank, row))
        return rows

    def stream_words(self, base, length):
        blocks = [self.read_block(c, base, cluster_count(length, c)) for c in range(CLUSTERS)]
        return [blocks[i % 4][i // 4] for i in range(length)]

    def scatter_words(self, base, words):
        length = len(words)
        for cluster in range(CLUSTERS):
            self.write_block(cluster, base, words[cluster::4], cluster_count(length, cluster))

    # REGISTER PORT

    def operation(self, kind):
        for operation in self.pending:
            if operation.kind == kind:
                return operation
        return None

    def certain(self, operation):
        return self.clock - operation.start < operation.cycles

    def read(self, address):
        """Return (value, mask of bits that the model cannot predict)."""
        unknown = 0
        if address == ID:
            return ID_VALUE, 0
        if address == STATUS:
            value = 0
            for operation in self.pending:
                bit = BUSY_BIT[operation.kind]
                if self.certain(operation):
                    value |= bit
                    if operation.kind == "K":
                        value |= KMACRO if operation.macro else 0
                else:
                    unknown |= bit | (KMACRO if operation.kind == "K" else 0)
            if not self.operation("K"):
                unknown |= KMACRO
            return value, unknown
        if address == ERROR:
            return self.error, self.pending_error_bits()
        if address == IRQ_STATUS:
            unknown = self.irq_unknown
            for operation in self.pending:
                if not self.certain(operation):
                    unknown |= DONE_BIT[operation.kind]
            if self.pending_error_bits():
                unknown |= IRQ_ERROR
            return self.irq_status, unknown
        if address == PERF_CYCLES:
            return self.perf_cycles, MASK32 if self.operation("K") else 0
        if address == PERF_UOPS:
            return self.perf_uops, MASK32 if self.operation("K") else 0
        if address in RW_MASKS:
            return self.regs[address], 0
        return 0, 0

    def pending_error_bits(self):
        bits = 0
        for operation in self.pending:
            if operation.errors and not operation.errors_applied:
                bits |= operation.errors
        return bits

    def raise_error(self, bits):
        repeated = bits & self.error
        self.error |= bits
        if bits & ~repeated:
            self.irq_status |= IRQ_ERROR
        elif repeated and not self.irq_status & IRQ_ERROR:
            # A repeat of a set ERROR bit may or may not set IRQ_STATUS.ERROR again.
            self.irq_unknown |= IRQ_ERROR

    def write(self, address, data):
        data &= MASK32
        if address == CONTROL:
            if data & KSTART:
                self.start_kernel()
            if data & LSTART:
                self.start_transfer("L")
            if data & SSTART:
                self.start_transfer("S")
        elif address == ERROR:
            if data & self.pending_error_bits():
                raise ModelError("ERROR cleared while an error may still arrive")
            self.error &= ~data
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0xF
            self.irq_unknown &= ~data & 0xF
        elif UCODE_DATA0 <= address < UCODE_DATA3:
            self.staged[address - UCODE_DATA0] = data
        elif address == UCODE_DATA3:
            self.write_ucode(data)
        elif address in RW_MASKS:
            self.regs[address] = data & RW_MASKS[address]

    def write_ucode(self, data):
        row = self.regs[UCODE_ADDR]
        kernel = self.operation("K")
        if kernel is not None:
            if not self.certain(kernel):
                raise ModelError("microcode write while the kernel may or may not run")
            if (row & 0x100) == kernel.macro:
                self.raise_error(UCODE_ACTIVE)
                return
        word = self.staged[0] | self.staged[1] << 32 | self.staged[2] << 64 | data << 96
        self.ucode[row] = word
        self.regs[UCODE_ADDR] = (row + 1) % UCODE_ROWS

    # STARTS

    def refuse(self, kind, indexed=False):
        """True when a start must be refused; raise when the model cannot tell."""
        for operation in self.pending:
            clash = operation.kind == kind or (indexed and operation.indexed)
            if clash:
                if not self.certain(operation):
                    raise ModelError("start of %s while the earlier one may or may not run" % kind)
                self.raise_error(START_BUSY)
                return True
        return False

    def check_overlap(self, new):
        for operation in self.pending:
            if (new.srf_writes & (operation.srf_reads | operation.srf_writes)
                    or new.srf_reads & operation.srf_writes):
                raise ModelError("%s and %s share SRF rows while both may run" % (new.kind, operation.kind))
            if (new.mem_writes & (operation.mem_reads | operation.mem_writes)
                    or new.mem_reads & operation.mem_writes):
                raise ModelError("%s and %s share memory while both may run" % (new.kind, operation.kind))

    def start_transfer(self, kind):
        prefix = LOAD_ADDR if kind == "L" else STORE_ADDR
        address = self.regs[prefix]
        stride = self.regs[prefix + 1]
        length = self.regs[prefix + 2]
        mode = self.regs[prefix + 3]
        base = self.regs[prefix + 4]
        if mode == 3:
            raise ModelError("reserved transfer mode")
        if self.refuse(kind, indexed=(mode == 2)):
            return
        if not 1 <= length <= 2048:
            raise ModelError("transfer length %d outside 1 to 2048" % length)

        # word addresses
        if mode == 0:
            bursts = unit_bursts(address, length)
            first = address & ~0xF
            addresses = [(first + 4 * i) & MASK32 for i in range(length)]
            beats = [(burst[0] + 16 * b) & MASK32 for burst in bursts for b in range(burst[1])]
            cycles = len(beats)
        elif mode == 1:
            addresses = [(address + stride * i) & MASK32 & ~3 for i in range(length)]
            beats = addresses
            cycles = length
        else:
            index_base = self.regs[INDEX_SRF]
            indices = self.stream_words(index_base, length)
            if None in indices:
                raise ModelError("indexed transfer with an unknown index word")
            addresses = [(address + 4 * x) & MASK32 & ~3 for x in indices]
            beats = addresses
            cycles = length

        operation = Operation(kind, self.clock, cycles)
        operation.indexed = mode == 2
        if operation.indexed:
            operation.srf_reads |= self.block_rows(self.regs[INDEX_SRF], length)
        if any(in_error_window(beat) or not decoded(beat) for beat in beats):
            operation.errors = AXI_READ if kind == "L" else AXI_WRITE

        # effect
        if kind == "L":
            operation.mem_reads = set(addresses)
            operation.srf_writes |= self.block_rows(base, length)
            self.check_overlap(operation)
            self.scatter_words(base, [self.read_word(word) for word in addresses])
        else:
            operation.mem_writes = set(addresses)
            operation.srf_reads |= self.block_rows(base, length)
            self.check_overlap(operation)
            if mode != 0 and len(set(addresses)) != len(addresses):
                raise ModelError("store writes one word twice; the order is not specified")
            for word, value in zip(addresses, self.stream_words(base, length)):
                if decoded(word):
                    self.store_word(word, value)
        self.transfers.append((kind, mode, addresses))
        self.pending.append(operation)

    def start_kernel(self):
        if self.refuse("K"):
            return
        regs = self.regs
        trace = kernel_trace(regs[KERNEL_START], regs[KERNEL_END],
                             (regs[LOOP0_START], regs[LOOP0_END], regs[LOOP0_COUNT]),
                             (regs[LOOP1_START], regs[LOOP1_END], regs[LOOP1_COUNT]))
        streams = [(regs[STREAM_BASE(k)], regs[STREAM_LENGTH(k)]) for k in range(6)]
        operation = Operation("K", self.clock, len(trace))
        operation.macro = regs[KERNEL_START] & 0x100
        for k, (base, length) in enumerate(streams):
            if length > 2048:
                raise ModelError("stream length %d above 2048" % length)
            rows = self.block_rows(base, length)
            if k < 4:
                operation.srf_reads |= rows
            else:
                if rows & operation.srf_writes or rows & operation.srf_reads:
                    raise ModelError("kernel output block overlaps another of its blocks")
                operation.srf_writes |= rows
        self.check_overlap(operation)
        self.run_kernel(trace, streams)
        self.perf_cycles = len(trace)
        self.perf_uops = len(trace)
        self.kernels.append(trace)
        self.pending.append(operation)

    # KERNEL

    def run_kernel(self, trace, streams):
        depth = self.lrf_depth
        if self.strict:
            # Each kernel stands alone: nothing it reads may come from an earlier kernel.
            self.lrf = [[[None] * depth for _ in range(LRF_COUNT)] for _ in range(CLUSTERS)]
            if not self.fresh_units:
                self.accumulators = [[None, None] for _ in range(CLUSTERS)]
                self.conditions = [[None, None] for _ in range(CLUSTERS)]
        self.fresh_units = False

        inputs = []
        for cluster in range(CLUSTERS):
            inputs.append([self.read_block(cluster, base, cluster_count(length, cluster))
                           for base, length in streams[:4]])
        position = [[0] * 4 for _ in range(CLUSTERS)]
        outputs = [[[], []] for _ in range(CLUSTERS)]
        alu_visible = [[None, None] for _ in range(CLUSTERS)]
        mul_visible = [None] * CLUSTERS
        received = [None] * CLUSTERS
        alu_pipe = [[], []]
        mul_pipe = []
        comm_pipe = []

        for t, pc in enumerate(trace):
            word = self.ucode[pc]
            if word is None:
                raise ModelError("microcode row %d never written" % pc)
            uop = decode_uop(word)
            if uop.reserved:
                raise ModelError("reserved microinstruction bits set in row %d" % pc)

            # sources as they stand in cycle t
            for unit in range(2):
                while alu_pipe[unit] and alu_pipe[unit][0][0] <= t - ALU_LATENCY:
                    values = alu_pipe[unit].pop(0)[1]
                    for cluster in range(CLUSTERS):
                        if values[cluster] != "keep":
                            alu_visible[cluster][unit] = values[cluster]
            while mul_pipe and mul_pipe[0][0] <= t - MUL_LATENCY:
                values = mul_pipe.pop(0)[1]
                if values is not None:
                    mul_visible = values
            while comm_pipe and comm_pipe[0][0] <= t - COMM_LATENCY:
                received = comm_pipe.pop(0)[1]

            alu_issue = [[None] * CLUSTERS, [None] * CLUSTERS]
            mul_issue = None if uop.mul_op in (MUL_NOP, MUL_RESERVED) else [None] * CLUSTERS
            sent = [None] * CLUSTERS
            for cluster in range(CLUSTERS):
                lrf = self.lrf[cluster]

                def lrf_read(j, address):
                    return lrf[j][address] if address < depth else 0

                def head(k):
                    if position[cluster][k] >= len(inputs[cluster][k]):
                        raise ModelError("cycle %d reads input stream %d past its end in cluster %d"
                                         % (t, k, cluster))
                    return inputs[cluster][k][position[cluster][k]]

                def source(code):
                    if code == SRC_ALU0:
                        return alu_visible[cluster][0]
                    if code == SRC_ALU1:
                        return alu_visible[cluster][1]
                    if code == SRC_MUL:
                        return mul_visible[cluster]
                    if code == SRC_RECV:
                        return received[cluster]
                    return head(code - SRC_IN0)

                # unit issue
                for unit in range(2):
                    a = lrf_read(2 * unit, uop.alu_a[unit])
                    b = lrf_read(2 * unit + 1, uop.alu_b[unit])
                    result, condition = alu_operation(uop.alu_op[unit], a, b,
                                                      self.conditions[cluster][unit])
                    self.conditions[cluster][unit] = condition
                    alu_issue[unit][cluster] = result
                if mul_issue is not None:
                    accumulators = mul_operation(uop.mul_op, lrf_read(4, uop.mul_a),
                                                 lrf_read(5, uop.mul_b), self.accumulators[cluster])
                    self.accumulators[cluster] = accumulators
                    mul_issue[cluster] = mul_result(accumulators)
                if uop.comm_send:
                    sent[cluster] = lrf_read(6, uop.comm_addr)

                # LRF writes and output pushes
                for j in range(LRF_COUNT):
                    code = uop.lrf_src[j]
                    if code == SRC_NONE or code > SRC_IN0 + 3:
                        continue
                    value = source(code)
                    if uop.lrf_addr[j] < depth:
                        lrf[j][uop.lrf_addr[j]] = value
                for stream in range(2):
                    code = uop.out_src[stream]
                    if code == SRC_NONE or code > SRC_RECV:
                        continue
                    base, length = streams[4 + stream]
                    if len(outputs[cluster][stream]) < cluster_count(length, cluster):
                        outputs[cluster][stream].append(source(code))

                # pops
                for k in range(4):
                    if uop.pop[k]:
                        head(k)
                        position[cluster][k] += 1

            for unit in range(2):
                alu_pipe[unit].append((t, alu_issue[unit]))
            if mul_issue is not None:
                mul_pipe.append((t, mul_issue))
            if uop.comm_send:
                comm_pipe.append((t, [sent[uop.perm[d]] for d in range(CLUSTERS)]))

        for stream in range(2):
            base, length = streams[4 + stream]
            for cluster in range(CLUSTERS):
                count = cluster_count(length, cluster)
                if count:
                    self.write_block(cluster, base, outputs[cluster][stream], count)
        self.last_outputs = outputs

    # SCRIPT

    def complete(self, operation):
        self.pending.remove(operation)
        if operation.errors and not operation.errors_applied:
            self.raise_error(operation.errors)
        self.irq_status |= DONE_BIT[operation.kind]

    def irq_line(self):
        return bool(self.irq_status & self.regs[IRQ_ENABLE])

    def command(self, op, address=0, arg=0, data=0, mask=MASK32):
        """Apply one script command; return the model's read value for RD and POLL."""
        if op == OP_WR:
            self.write(address, data)
            self.clock += ACCESS_CYCLES
        elif op == OP_RD:
            value, unknown = self.read(address)
            if mask & unknown:
                raise ModelError("read of %s checks bits 0x%x that the model cannot predict"
                                 % (REGISTER_NAMES.get(address, hex(address)), mask & unknown))
            self.clock += ACCESS_CYCLES
            return value
        elif op == OP_POLL:
            return self.poll(address, data, mask)
        elif op == OP_WAIT:
            self.clock += data
        elif op == OP_IRQ:
            self.wait_irq()
        elif op == OP_EVENT:
            if data in (EVENT_RESET, EVENT_POR):
                if not self.pending:
                    raise ModelError("reset event with nothing in flight")
                self.reset_event()
            elif data not in (EVENT_OPEN, EVENT_CLOSE):
                raise ModelError("unknown event %d" % data)
        elif op != OP_END:
            raise ModelError("unknown command %d" % op)
        return None

    def poll(self, address, data, mask):
        if address == STATUS and data & mask & (KBUSY | LBUSY | SBUSY) == 0:
            for operation in list(self.pending):
                if mask & BUSY_BIT[operation.kind]:
                    self.complete(operation)
        elif address == IRQ_STATUS:
            for operation in list(self.pending):
                if mask & data & DONE_BIT[operation.kind]:
                    self.complete(operation)
        value, unknown = self.read(address)
        if mask & unknown or (value ^ data) & mask:
            raise ModelError("poll of %s would not end as the model stands"
                             % REGISTER_NAMES.get(address, hex(address)))
        self.clock = 0
        for operation in self.pending:
            operation.start = -operation.cycles
        return value

    def wait_irq(self):
        if not self.irq_line():
            candidates = []
            enable = self.regs[IRQ_ENABLE]
            for operation in self.pending:
                if enable & DONE_BIT[operation.kind]:
                    candidates.append(("done", operation))
                if enable & IRQ_ERROR and operation.errors and not operation.errors_applied:
                    candidates.append(("error", operation))
            if len(candidates) != 1:
                raise ModelError("IRQ wait with %d possible causes" % len(candidates))
            cause, operation = candidates[0]
            if cause == "done":
                self.complete(operation)
            else:
                self.raise_error(operation.errors)
                operation.errors_applied = True
        # Whatever else runs may have ended while the bench waited.
        for operation in self.pending:
            operation.start = -operation.cycles

    def run_script(self, commands):
        values = []
        for command in commands:
            values.append(self.command(*command))
            if command[0] == OP_END:
                break
        return values

    # IMAGES

    def memory_words(self, addresses):
        """Values and byte masks of known bytes at 16-byte word addresses."""
        result = {}
        for word in sorted(addresses):
            base = word * 16
            value = int.from_bytes(self.mem[base:base + 16], "little")
            mask = 0
            for byte in range(16):
                if self.mem_known[base + byte]:
                    mask |= 1 << byte
                else:
                    value &= ~(0xFF << (8 * byte))
            result[word] = (value, mask)
        return result
