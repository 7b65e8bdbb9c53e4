import spa_model as m

ALU_CODES = {
    "NOP": 0, "ADD": 1, "SUB": 2, "ADDS16": 3, "SUBS16": 4, "AND": 5, "OR": 6, "XOR": 7,
    "SHL": 8, "SHR": 9, "SRA": 10, "CLT": 11, "CLTU": 12, "CEQ": 13, "SEL": 14, "RESERVED": 15,
}
MUL_CODES = {"NOP": 0, "MUL": 1, "MAC": 2, "RESERVED": 3}
SOURCES = {
    None: 0, "ALU0": 1, "ALU1": 2, "MUL": 3, "RECV": 4,
    "IN0": 5, "IN1": 6, "IN2": 7, "IN3": 8,
}
OUT_SOURCES = {None: 0, "ALU0": 1, "ALU1": 2, "MUL": 3, "RECV": 4}


def _put(word, value, low, width):
    if not 0 <= value < (1 << width):
        raise ValueError("field value %d does not fit %d bits" % (value, width))
    return word | (value << low)


def uop(alu0=None, alu1=None, mul=None, send=None, perm=(0, 0, 0, 0), write=None,
        pop=(), out0=None, out1=None, raw=0):
    """Encode one microinstruction.

    alu0, alu1 and mul are (operation, a address, b address); send is the LRF 6
    address of the word sent; write maps an LRF number to (source, address);
    pop lists the input streams that advance after the cycle.
    """
    word = 0
    for low, unit in ((0, alu0), (12, alu1)):
        if unit is not None:
            op, a, b = unit
            word = _put(word, ALU_CODES[op] if isinstance(op, str) else op, low, 4)
            word = _put(word, a, low + 4, 4)
            word = _put(word, b, low + 8, 4)
    if mul is not None:
        op, a, b = mul
        word = _put(word, MUL_CODES[op] if isinstance(op, str) else op, 24, 2)
        word = _put(word, a, 26, 4)
        word = _put(word, b, 30, 4)
    if send is not None:
        word = _put(word, 1, 34, 1)
        word = _put(word, send, 35, 4)
    for j, (source, address) in (write or {}).items():
        code = SOURCES[source] if not isinstance(source, int) else source
        word = _put(word, code, 39 + 8 * j, 4)
        word = _put(word, address, 43 + 8 * j, 4)
    for k in pop:
        word |= 1 << (95 + k)
    word = _put(word, OUT_SOURCES[out0] if not isinstance(out0, int) else out0, 99, 3)
    word = _put(word, OUT_SOURCES[out1] if not isinstance(out1, int) else out1, 102, 3)
    for d, source in enumerate(perm):
        word = _put(word, source, 105 + 2 * d, 2)
    return word | raw


COMMAND_NAMES = {m.OP_END: "END", m.OP_WR: "WR", m.OP_RD: "RD", m.OP_POLL: "POLL",
                 m.OP_WAIT: "WAIT", m.OP_IRQ: "IRQ", m.OP_EVENT: "EVENT"}


class Script:
    """A register-port script that runs every command on the model as it is written.

    RD and POLL take their expected data from the model. An explicit expect is
    checked against the model first, so a hand-worked figure guards the model.
    """

    def __init__(self, model):
        self.model = model
        self.commands = []
        self.notes = []

    def _add(self, op, address=0, arg=0, data=0, mask=0, note=""):
        value = self.model.command(op, address, arg, data, mask)
        self.commands.append((op, address, arg, data & m.MASK32, mask & m.MASK32))
        self.notes.append(note)
        return value

    @staticmethod
    def _name(address):
        return m.REGISTER_NAMES.get(address, "0x%03x" % address)

    def wr(self, address, data):
        self._add(m.OP_WR, address, data=data, note="WR %s" % self._name(address))

    def rd(self, address, mask=m.MASK32, expect=None):
        value, unknown = self.model.read(address)
        if expect is not None and (value ^ expect) & mask:
            raise m.ModelError("%s reads 0x%08x in the model, 0x%08x by hand"
                               % (self._name(address), value, expect))
        self._add(m.OP_RD, address, data=value, mask=mask, note="RD %s" % self._name(address))
        return value

    def poll(self, address, data, mask):
        self._add(m.OP_POLL, address, data=data, mask=mask, note="POLL %s" % self._name(address))

    def wait(self, cycles):
        self._add(m.OP_WAIT, data=cycles, note="WAIT")

    def irq(self):
        self._add(m.OP_IRQ, note="IRQ")

    def event(self, action, arg=0):
        names = {1: "window open", 2: "window close", 3: "rst_n reset", 4: "por_n reset"}
        channels = {1: "AW", 2: "W", 3: "AR", 4: "R", 5: "B"}
        note = "EVENT %s" % names[action]
        if arg & 7 in channels:
            note += ", %s stalled" % channels[arg & 7]
        if arg & 8:
            note += ", at once"
        if arg >> 4:
            note += ", %d cycles" % (arg >> 4)
        self._add(m.OP_EVENT, data=action, arg=arg, note=note)

    def end(self):
        self._add(m.OP_END, note="END")

    # register helpers

    def load_ucode(self, row, words):
        self.wr(m.UCODE_ADDR, row)
        for word in words:
            for part in range(4):
                self.wr(m.UCODE_DATA0 + part, (word >> (32 * part)) & m.MASK32)

    def kernel(self, start, end, loop0=(0, 0, 0), loop1=(0, 0, 0)):
        self.wr(m.KERNEL_START, start)
        self.wr(m.KERNEL_END, end)
        for base, (first, last, count) in ((m.LOOP0_START, loop0), (m.LOOP1_START, loop1)):
            self.wr(base, first)
            self.wr(base + 1, last)
            self.wr(base + 2, count)

    def stream(self, k, bank, row, length):
        self.wr(m.STREAM_BASE(k), (bank << 8) | row)
        self.wr(m.STREAM_LENGTH(k), length)

    def transfer(self, kind, address, length, bank, row, mode=0, stride=0):
        base = m.LOAD_ADDR if kind == "L" else m.STORE_ADDR
        self.wr(base, address)
        if mode == 1:
            self.wr(base + 1, stride & m.MASK32)
        self.wr(base + 2, length)
        self.wr(base + 3, mode)
        self.wr(base + 4, (bank << 8) | row)

    def start(self, bits):
        self.wr(m.CONTROL, bits)

    def wait_idle(self, bits=m.KBUSY | m.LBUSY | m.SBUSY):
        self.poll(m.STATUS, 0, bits)

    # output

    def hex_lines(self):
        lines = []
        for (op, address, arg, data, mask), note in zip(self.commands, self.notes):
            text = "%02x%04x%02x%08x%08x" % (op, address, arg, data, mask)
            if op == m.OP_WAIT:
                note = "WAIT %d" % data
            lines.append("%s // %s" % (text, note) if note else text)
        return lines
