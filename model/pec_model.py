# ------------------------------------------------------------------
# pec_model.py  architectural model of the packet-engine cluster
# ------------------------------------------------------------------

from collections import namedtuple

ENGINES         = 4
THREADS         = 8
STORE_WORDS     = 2048
LOCAL_WORDS     = 256
LOCAL_LIMIT     = 0x3FF
PC_MODULUS      = 0x2000
MASK32          = 0xFFFFFFFF

PACKET_LOAD     = 0x1
PACKET_START    = 0x2
PACKET_PARK     = 0x3

Request = namedtuple("Request", "write size addr wdata")

# Outcome of one issued instruction, used by the scheduler
Outcome = namedtuple("Outcome", "kind taken target request parked")

KIND_ALU         = "alu"
KIND_LOCAL_LOAD  = "local_load"
KIND_LOCAL_STORE = "local_store"
KIND_EXTERNAL    = "external"
KIND_TRANSFER    = "transfer"
KIND_SYSTEM      = "system"
KIND_ILLEGAL     = "illegal"


# ------------------------------------------------------------------
# Configuration beats
# ------------------------------------------------------------------

def beats_load(start_word, words):
    words = list(words)
    if not 0 <= len(words) <= 4095:
        raise ValueError(f"a load packet holds 0 to 4095 words, not {len(words)}")
    header = (PACKET_LOAD << 28) | (len(words) << 16) | (start_word & 0x7FF)
    beats = [(1, 0 if words else 1, header)]
    for index, word in enumerate(words):
        beats.append((0, 1 if index == len(words) - 1 else 0, word & MASK32))
    return beats


def beats_start(engine, thread, pc_word):
    header = (PACKET_START << 28) | ((engine & 3) << 24) | ((thread & 7) << 16) | (pc_word & 0x7FF)
    return [(1, 1, header)]


def beats_park(engine, thread):
    header = (PACKET_PARK << 28) | ((engine & 3) << 24) | ((thread & 7) << 16)
    return [(1, 1, header)]


def beat_value(beat):
    first, last, word = beat
    return (int(bool(first)) << 33) | (int(bool(last)) << 32) | (word & MASK32)


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def replicate(value, size):
    if size == 0:
        return (value & 0xFF) * 0x01010101
    if size == 1:
        return (value & 0xFFFF) * 0x00010001
    return value & MASK32


def lane_mask(address, size):
    if size == 0:
        return 0xFF << (8 * (address & 3))
    if size == 1:
        return 0xFFFF << (16 * ((address >> 1) & 1))
    return MASK32


def extract(word, address, size, unsigned):
    if size == 0:
        value, bits = (word >> (8 * (address & 3))) & 0xFF, 8
    elif size == 1:
        value, bits = (word >> (16 * ((address >> 1) & 1))) & 0xFFFF, 16
    else:
        return word & MASK32
    return value if unsigned else signed(value, bits) & MASK32


def immediate_i(instruction):
    return signed(instruction >> 20, 12)


def immediate_s(instruction):
    return signed(((instruction >> 25) << 5) | ((instruction >> 7) & 0x1F), 12)


def immediate_b(instruction):
    value = (((instruction >> 31) & 1) << 12) | (((instruction >> 7) & 1) << 11) \
        | (((instruction >> 25) & 0x3F) << 5) | (((instruction >> 8) & 0xF) << 1)
    return signed(value, 13)


def immediate_j(instruction):
    value = (((instruction >> 31) & 1) << 20) | (((instruction >> 12) & 0xFF) << 12) \
        | (((instruction >> 20) & 1) << 11) | (((instruction >> 21) & 0x3FF) << 1)
    return signed(value, 21)


def is_local(rs1, offset):
    return rs1 == 0 and 0 <= offset <= LOCAL_LIMIT


def classify(instruction):
    opcode = instruction & 0x7F
    funct3 = (instruction >> 12) & 7
    rs1 = (instruction >> 15) & 0x1F
    if opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
        return KIND_LOCAL_LOAD if is_local(rs1, immediate_i(instruction)) else KIND_EXTERNAL
    if opcode == 0x23 and funct3 in (0, 1, 2):
        return KIND_LOCAL_STORE if is_local(rs1, immediate_s(instruction)) else KIND_EXTERNAL
    if opcode == 0x6F or (opcode == 0x67 and funct3 == 0) or (opcode == 0x63 and funct3 not in (2, 3)):
        return KIND_TRANSFER
    if opcode == 0x73:
        return KIND_SYSTEM if instruction in (0x00000073, 0x00100073) else KIND_ILLEGAL
    if opcode in (0x37, 0x17, 0x0F):
        return KIND_ALU
    if opcode == 0x13:
        funct7 = instruction >> 25
        if funct3 == 1 and funct7 != 0:
            return KIND_ILLEGAL
        if funct3 == 5 and funct7 not in (0x00, 0x20):
            return KIND_ILLEGAL
        return KIND_ALU
    if opcode == 0x33:
        funct7 = instruction >> 25
        if funct7 == 0 or (funct7 == 0x20 and funct3 in (0, 5)):
            return KIND_ALU
    return KIND_ILLEGAL


# ------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------

class Cluster:
    def __init__(self, memory=None, status=None):
        self.memory = memory if memory is not None else {}
        self.status = status if status is not None else (lambda request: 0)
        self.control_store = [0] * STORE_WORDS
        self.local = [[0] * LOCAL_WORDS for _ in range(ENGINES)]
        self.keys = [(engine, thread) for engine in range(ENGINES) for thread in range(THREADS)]
        self.registers = {key: [0] * 32 for key in self.keys}
        self.pc = {key: 0 for key in self.keys}
        self.parked = {key: True for key in self.keys}
        self.retired = {key: 0 for key in self.keys}
        self.requests = {key: [] for key in self.keys}
        self.park_cause = {key: "reset" for key in self.keys}
        self.commands = []
        self.decoder_reset()

    # --------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------

    def decoder_reset(self):
        self.packet = None
        self.load_address = 0
        self.load_remaining = 0

    def reset(self):
        # Control store, local memory and registers keep their contents.
        for key in self.keys:
            self.parked[key] = True
            self.park_cause[key] = "reset"
        self.decoder_reset()

    # --------------------------------------------------------------
    # Configuration decoder
    # --------------------------------------------------------------

    def config(self, beats):
        for beat in beats:
            if isinstance(beat, int):
                beat = ((beat >> 33) & 1, (beat >> 32) & 1, beat & MASK32)
            self.config_beat(*beat)

    def config_beat(self, first, last, word):
        word &= MASK32
        if first:
            self.header(bool(last), word)
            return
        if self.packet is None:
            return
        if self.packet == "load" and self.load_remaining > 0:
            self.control_store[self.load_address] = word
            self.load_address = (self.load_address + 1) % STORE_WORDS
            self.load_remaining -= 1
        if last:
            self.packet = None

    def header(self, last, word):
        kind = word >> 28
        engine = (word >> 24) & 3
        thread = (word >> 16) & 7
        self.packet = None
        if kind == PACKET_LOAD:
            if not last:
                self.packet = "load"
                self.load_address = word & 0x7FF
                self.load_remaining = (word >> 16) & 0xFFF
            return
        if last and kind == PACKET_START:
            self.commands.append(("start", engine, thread, word & 0x7FF))
            self.start(engine, thread, word & 0x7FF)
            return
        if last and kind == PACKET_PARK:
            self.commands.append(("park", engine, thread))
            self.park(engine, thread)
            return
        if not last:
            self.packet = "drop"

    # --------------------------------------------------------------
    # Thread commands at an instruction boundary
    # --------------------------------------------------------------

    def park(self, engine, thread):
        key = (engine, thread)
        if not self.parked[key]:
            self.parked[key] = True
            self.park_cause[key] = "command"

    def start(self, engine, thread, pc_word):
        # A start to a running thread parks it first, which completes at once at an
        # instruction boundary, so only the new PC remains.
        key = (engine, thread)
        self.pc[key] = pc_word % STORE_WORDS
        self.parked[key] = False
        self.park_cause[key] = None

    def load(self, start_word, words):
        self.config(beats_load(start_word, words))

    # --------------------------------------------------------------
    # External memory
    # --------------------------------------------------------------

    def memory_read(self, address):
        return self.memory.get((address & MASK32) >> 2, 0)

    def memory_write(self, address, size, data):
        index = (address & MASK32) >> 2
        mask = lane_mask(address, size)
        self.memory[index] = (self.memory.get(index, 0) & ~mask & MASK32) | (data & mask)

    # --------------------------------------------------------------
    # Execution
    # --------------------------------------------------------------

    def park_thread(self, key, cause):
        self.parked[key] = True
        self.park_cause[key] = cause

    def step(self, engine, thread):
        key = (engine, thread)
        if self.parked[key]:
            raise RuntimeError(f"thread {key} is parked")
        word = self.pc[key]
        instruction = self.control_store[word]
        pc_value = word << 2
        regs = self.registers[key]
        self.retired[key] += 1

        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 0x1F
        funct3 = (instruction >> 12) & 7
        rs1 = (instruction >> 15) & 0x1F
        rs2 = (instruction >> 20) & 0x1F
        funct7 = instruction >> 25
        a = regs[rs1]
        b = regs[rs2]
        result = None
        next_word = (word + 1) % STORE_WORDS
        outcome = Outcome(KIND_ALU, False, None, None, False)

        def illegal():
            self.park_thread(key, "illegal")
            return Outcome(KIND_ILLEGAL, False, None, None, True)

        def transfer(target, link):
            target = (target & MASK32) % PC_MODULUS
            if target & 2:
                self.park_thread(key, "misaligned")
                return Outcome(KIND_TRANSFER, True, target >> 2, None, True)
            if link is not None and rd != 0:
                regs[rd] = link & MASK32
            self.pc[key] = target >> 2
            return Outcome(KIND_TRANSFER, True, target >> 2, None, False)

        if opcode == 0x37:
            result = instruction & 0xFFFFF000

        elif opcode == 0x17:
            result = (pc_value + (instruction & 0xFFFFF000)) & MASK32

        elif opcode == 0x6F:
            return transfer(pc_value + immediate_j(instruction), pc_value + 4)

        elif opcode == 0x67:
            if funct3 != 0:
                return illegal()
            return transfer((a + immediate_i(instruction)) & ~1, pc_value + 4)

        elif opcode == 0x63:
            sa, sb = signed(a, 32), signed(b, 32)
            conditions = {0: a == b, 1: a != b, 4: sa < sb, 5: sa >= sb, 6: a < b, 7: a >= b}
            if funct3 not in conditions:
                return illegal()
            if conditions[funct3]:
                return transfer(pc_value + immediate_b(instruction), None)
            self.pc[key] = next_word
            return Outcome(KIND_TRANSFER, False, None, None, False)

        elif opcode == 0x03:
            if funct3 not in (0, 1, 2, 4, 5):
                return illegal()
            offset = immediate_i(instruction)
            size = funct3 & 3
            unsigned = bool(funct3 & 4)
            if is_local(rs1, offset):
                local_word = self.local[engine][(offset >> 2) & 0xFF]
                result = extract(local_word, offset, size, unsigned)
                outcome = Outcome(KIND_LOCAL_LOAD, False, None, None, False)
            else:
                address = (a + offset) & MASK32
                request = Request(0, size, address, 0)
                self.requests[key].append(request)
                status = self.status(request)
                result = extract(self.memory_read(address), address, size, unsigned)
                if rd != 0:
                    regs[rd] = result
                self.pc[key] = next_word
                if status:
                    self.park_thread(key, "status")
                return Outcome(KIND_EXTERNAL, False, None, request, bool(status))

        elif opcode == 0x23:
            if funct3 not in (0, 1, 2):
                return illegal()
            offset = immediate_s(instruction)
            size = funct3
            data = replicate(b, size)
            if is_local(rs1, offset):
                index = (offset >> 2) & 0xFF
                mask = lane_mask(offset, size)
                self.local[engine][index] = (self.local[engine][index] & ~mask & MASK32) | (data & mask)
                outcome = Outcome(KIND_LOCAL_STORE, False, None, None, False)
            else:
                address = (a + offset) & MASK32
                request = Request(1, size, address, data)
                self.requests[key].append(request)
                status = self.status(request)
                if not status:
                    self.memory_write(address, size, data)
                self.pc[key] = next_word
                if status:
                    self.park_thread(key, "status")
                return Outcome(KIND_EXTERNAL, False, None, request, bool(status))

        elif opcode == 0x13:
            imm = immediate_i(instruction) & MASK32
            shamt = rs2
            if funct3 == 0:
                result = a + imm
            elif funct3 == 2:
                result = int(signed(a, 32) < signed(imm, 32))
            elif funct3 == 3:
                result = int(a < imm)
            elif funct3 == 4:
                result = a ^ imm
            elif funct3 == 6:
                result = a | imm
            elif funct3 == 7:
                result = a & imm
            elif funct3 == 1 and funct7 == 0:
                result = a << shamt
            elif funct3 == 5 and funct7 == 0:
                result = a >> shamt
            elif funct3 == 5 and funct7 == 0x20:
                result = signed(a, 32) >> shamt
            else:
                return illegal()

        elif opcode == 0x33:
            shamt = b & 0x1F
            operations = {
                (0, 0x00): lambda: a + b,
                (0, 0x20): lambda: a - b,
                (1, 0x00): lambda: a << shamt,
                (2, 0x00): lambda: int(signed(a, 32) < signed(b, 32)),
                (3, 0x00): lambda: int(a < b),
                (4, 0x00): lambda: a ^ b,
                (5, 0x00): lambda: a >> shamt,
                (5, 0x20): lambda: signed(a, 32) >> shamt,
                (6, 0x00): lambda: a | b,
                (7, 0x00): lambda: a & b,
            }
            if (funct3, funct7) not in operations:
                return illegal()
            result = operations[(funct3, funct7)]()

        elif opcode == 0x0F:
            pass

        elif opcode == 0x73:
            # ECALL, EBREAK and every other SYSTEM word park the thread without effect.
            self.park_thread(key, "system" if instruction in (0x00000073, 0x00100073) else "illegal")
            return Outcome(KIND_SYSTEM if self.park_cause[key] == "system" else KIND_ILLEGAL,
                           False, None, None, True)

        else:
            return illegal()

        if result is not None and rd != 0:
            regs[rd] = result & MASK32
        self.pc[key] = next_word
        return outcome

    def run_thread(self, engine, thread, max_instructions=10**6):
        key = (engine, thread)
        count = 0
        while not self.parked[key] and count < max_instructions:
            self.step(engine, thread)
            count += 1
        return count

    def run(self, max_instructions=10**6):
        count = 0
        while count < max_instructions:
            running = [key for key in self.keys if not self.parked[key]]
            if not running:
                break
            for engine, thread in running:
                if count >= max_instructions:
                    break
                if not self.parked[(engine, thread)]:
                    self.step(engine, thread)
                    count += 1
        return count

    def running(self):
        return [key for key in self.keys if not self.parked[key]]
