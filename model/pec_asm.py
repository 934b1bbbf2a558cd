# ------------------------------------------------------------------
# pec_asm.py  RV32I assembler for engine test programs
# ------------------------------------------------------------------

import re


class AssemblyError(ValueError):
    pass


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

ABI_NAMES = [
    "zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2",
    "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
    "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7",
    "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6",
]

REGISTERS = {name: number for number, name in enumerate(ABI_NAMES)}
REGISTERS.update({f"x{number}": number for number in range(32)})
REGISTERS["fp"] = 8


# ------------------------------------------------------------------
# Encodings
# ------------------------------------------------------------------

OP_LUI    = 0x37
OP_AUIPC  = 0x17
OP_JAL    = 0x6F
OP_JALR   = 0x67
OP_BRANCH = 0x63
OP_LOAD   = 0x03
OP_STORE  = 0x23
OP_IMM    = 0x13
OP_REG    = 0x33
OP_FENCE  = 0x0F
OP_SYSTEM = 0x73

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS    = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES   = {"sb": 0, "sh": 1, "sw": 2}
IMM_ALU  = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFTS   = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
REG_ALU  = {
    "add":  (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt":  (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra":  (5, 0x20),
    "or":   (6, 0x00), "and": (7, 0x00),
}

# Pseudo-instructions that swap branch operands
SWAPPED_BRANCHES = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}
ZERO_BRANCHES    = {"beqz": ("beq", False), "bnez": ("bne", False),
                    "bltz": ("blt", False), "bgez": ("bge", False),
                    "bgtz": ("blt", True),  "blez": ("bge", True)}

FENCE_BITS = {"i": 8, "o": 4, "r": 2, "w": 1}


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(imm, rs1, funct3, rd, opcode):
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(imm, rs2, rs1, funct3, opcode):
    imm &= 0xFFF
    return (((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12)
            | ((imm & 0x1F) << 7) | opcode)


def encode_b(offset, rs2, rs1, funct3):
    offset &= 0x1FFF
    return ((((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20)
            | (rs1 << 15) | (funct3 << 12) | (((offset >> 1) & 0xF) << 8)
            | (((offset >> 11) & 1) << 7) | OP_BRANCH)


def encode_u(imm20, rd, opcode):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(offset, rd):
    offset &= 0x1FFFFF
    return ((((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21)
            | (((offset >> 11) & 1) << 20) | (((offset >> 12) & 0xFF) << 12)
            | (rd << 7) | OP_JAL)


def split_constant(value):
    value &= 0xFFFFFFFF
    high = ((value + 0x800) >> 12) & 0xFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    return high, low


# ------------------------------------------------------------------
# Statement sizes
# ------------------------------------------------------------------

def statement_words(mnemonic, operands):
    if mnemonic == ".word":
        return len(operands)
    if mnemonic == "li":
        return 2
    return 1


# ------------------------------------------------------------------
# Parsing
# ------------------------------------------------------------------

LABEL_RE   = re.compile(r"^([A-Za-z_.$][\w.$]*)\s*:")
SYMBOL_RE  = re.compile(r"^[A-Za-z_.$][\w.$]*$")
MEMORY_RE  = re.compile(r"^(.*)\((\s*[\w]+\s*)\)$")
RELOC_RE   = re.compile(r"^%(hi|lo)\((.*)\)$")
TERM_RE    = re.compile(r"\s*([+-]?)\s*([^+\-\s][^+\-]*)")


def strip_comment(line):
    for marker in ("#", "//", ";"):
        position = line.find(marker)
        if position >= 0:
            line = line[:position]
    return line.strip()


def split_operands(text):
    text = text.strip()
    if not text:
        return []
    return [operand.strip() for operand in text.split(",")]


class Assembler:
    def __init__(self, origin_word):
        if not 0 <= origin_word < 2048:
            raise AssemblyError(f"origin word {origin_word} is outside the control store (0..2047)")
        self.origin_word = origin_word
        self.labels = {}
        self.statements = []

    def fail(self, line_number, message):
        raise AssemblyError(f"line {line_number}: {message}")

    # Pass one: labels and sizes
    def collect(self, text):
        offset = 0
        for line_number, raw in enumerate(text.splitlines(), 1):
            line = strip_comment(raw)
            while True:
                match = LABEL_RE.match(line)
                if not match:
                    break
                name = match.group(1)
                if name in self.labels:
                    self.fail(line_number, f"label '{name}' defined twice")
                if name.lower() in REGISTERS:
                    self.fail(line_number, f"label '{name}' is a register name")
                self.labels[name] = self.origin_word * 4 + offset
                line = line[match.end():].strip()
            if not line:
                continue
            parts = line.split(None, 1)
            mnemonic = parts[0].lower()
            operands = split_operands(parts[1] if len(parts) > 1 else "")
            address = self.origin_word * 4 + offset
            self.statements.append((line_number, address, mnemonic, operands))
            offset += 4 * statement_words(mnemonic, operands)
        if offset > 2048 * 4:
            raise AssemblyError(f"program of {offset // 4} words does not fit the control store")

    # Operand helpers
    def register(self, line_number, text):
        name = text.strip().lower()
        if name not in REGISTERS:
            self.fail(line_number, f"'{text}' is not a register")
        return REGISTERS[name]

    def value(self, line_number, text, address):
        text = text.strip()
        if not text:
            self.fail(line_number, "missing operand")
        match = RELOC_RE.match(text)
        if match:
            high, low = split_constant(self.value(line_number, match.group(2), address))
            return high if match.group(1) == "hi" else low
        total = 0
        position = 0
        while position < len(text):
            match = TERM_RE.match(text, position)
            if not match:
                self.fail(line_number, f"cannot read expression '{text}'")
            sign, term = match.group(1), match.group(2).strip()
            number = self.term(line_number, term, address)
            total += -number if sign == "-" else number
            position = match.end()
        return total

    def term(self, line_number, term, address):
        if term == ".":
            return address
        try:
            return int(term, 0)
        except ValueError:
            pass
        if term.startswith("'") and term.endswith("'") and len(term) == 3:
            return ord(term[1])
        if SYMBOL_RE.match(term):
            if term not in self.labels:
                self.fail(line_number, f"undefined label '{term}'")
            return self.labels[term]
        self.fail(line_number, f"cannot read '{term}' as a number or label")

    def ranged(self, line_number, value, low, high, what):
        if not low <= value <= high:
            self.fail(line_number, f"{what} {value} out of range {low}..{high}")
        return value

    def memory_operand(self, line_number, text, address):
        match = MEMORY_RE.match(text.strip())
        if not match:
            self.fail(line_number, f"'{text}' is not of the form offset(register)")
        offset_text = match.group(1).strip()
        offset = self.value(line_number, offset_text, address) if offset_text else 0
        offset = self.ranged(line_number, offset, -2048, 2047, "offset")
        return offset, self.register(line_number, match.group(2))

    def branch_offset(self, line_number, text, address, bits):
        target = self.value(line_number, text, address)
        offset = target - address
        limit = 1 << (bits - 1)
        if offset & 1:
            self.fail(line_number, f"target offset {offset} is odd")
        return self.ranged(line_number, offset, -limit, limit - 2, "target offset")

    def expect(self, line_number, mnemonic, operands, count):
        if len(operands) != count:
            self.fail(line_number, f"'{mnemonic}' takes {count} operands, got {len(operands)}")

    # Pass two: encoding
    def encode(self, line_number, address, mnemonic, operands):
        reg = lambda index: self.register(line_number, operands[index])
        val = lambda index: self.value(line_number, operands[index], address)

        if mnemonic == ".word":
            if not operands:
                self.fail(line_number, "'.word' needs a value")
            words = []
            for index in range(len(operands)):
                words.append(self.ranged(line_number, val(index), -(1 << 31), (1 << 32) - 1,
                                         "word") & 0xFFFFFFFF)
            return words

        if mnemonic in ("lui", "auipc"):
            self.expect(line_number, mnemonic, operands, 2)
            imm = self.ranged(line_number, val(1), -(1 << 19), (1 << 20) - 1, "upper immediate")
            return [encode_u(imm, reg(0), OP_LUI if mnemonic == "lui" else OP_AUIPC)]

        if mnemonic == "jal":
            if len(operands) == 1:
                rd, target = 1, operands[0]
            else:
                self.expect(line_number, mnemonic, operands, 2)
                rd, target = reg(0), operands[1]
            return [encode_j(self.branch_offset(line_number, target, address, 21), rd)]

        if mnemonic == "jalr":
            if len(operands) == 1:
                return [encode_i(0, reg(0), 0, 1, OP_JALR)]
            if len(operands) == 2:
                offset, rs1 = self.memory_operand(line_number, operands[1], address)
                return [encode_i(offset, rs1, 0, reg(0), OP_JALR)]
            self.expect(line_number, mnemonic, operands, 3)
            offset = self.ranged(line_number, val(2), -2048, 2047, "offset")
            return [encode_i(offset, reg(1), 0, reg(0), OP_JALR)]

        if mnemonic in BRANCHES:
            self.expect(line_number, mnemonic, operands, 3)
            offset = self.branch_offset(line_number, operands[2], address, 13)
            return [encode_b(offset, reg(1), reg(0), BRANCHES[mnemonic])]

        if mnemonic in LOADS:
            self.expect(line_number, mnemonic, operands, 2)
            offset, rs1 = self.memory_operand(line_number, operands[1], address)
            return [encode_i(offset, rs1, LOADS[mnemonic], reg(0), OP_LOAD)]

        if mnemonic in STORES:
            self.expect(line_number, mnemonic, operands, 2)
            offset, rs1 = self.memory_operand(line_number, operands[1], address)
            return [encode_s(offset, reg(0), rs1, STORES[mnemonic], OP_STORE)]

        if mnemonic in IMM_ALU:
            self.expect(line_number, mnemonic, operands, 3)
            imm = self.ranged(line_number, val(2), -2048, 2047, "immediate")
            return [encode_i(imm, reg(1), IMM_ALU[mnemonic], reg(0), OP_IMM)]

        if mnemonic in SHIFTS:
            self.expect(line_number, mnemonic, operands, 3)
            funct3, funct7 = SHIFTS[mnemonic]
            shamt = self.ranged(line_number, val(2), 0, 31, "shift amount")
            return [encode_r(funct7, shamt, reg(1), funct3, reg(0), OP_IMM)]

        if mnemonic in REG_ALU:
            self.expect(line_number, mnemonic, operands, 3)
            funct3, funct7 = REG_ALU[mnemonic]
            return [encode_r(funct7, reg(2), reg(1), funct3, reg(0), OP_REG)]

        if mnemonic == "fence":
            if not operands:
                return [0x0FF0000F]
            self.expect(line_number, mnemonic, operands, 2)
            sets = []
            for operand in operands:
                bits = 0
                for letter in operand.strip().lower():
                    if letter not in FENCE_BITS:
                        self.fail(line_number, f"bad fence set '{operand}'")
                    bits |= FENCE_BITS[letter]
                sets.append(bits)
            return [(sets[0] << 24) | (sets[1] << 20) | OP_FENCE]

        if mnemonic == "fence.i":
            self.expect(line_number, mnemonic, operands, 0)
            return [0x0000100F]

        if mnemonic in ("ecall", "ebreak"):
            self.expect(line_number, mnemonic, operands, 0)
            return [0x00000073 if mnemonic == "ecall" else 0x00100073]

        # Pseudo-instructions
        if mnemonic == "nop":
            self.expect(line_number, mnemonic, operands, 0)
            return [encode_i(0, 0, 0, 0, OP_IMM)]

        if mnemonic == "li":
            self.expect(line_number, mnemonic, operands, 2)
            value = self.ranged(line_number, val(1), -(1 << 31), (1 << 32) - 1, "constant")
            high, low = split_constant(value)
            rd = reg(0)
            return [encode_u(high, rd, OP_LUI), encode_i(low, rd, 0, rd, OP_IMM)]

        if mnemonic == "mv":
            self.expect(line_number, mnemonic, operands, 2)
            return [encode_i(0, reg(1), 0, reg(0), OP_IMM)]

        if mnemonic == "not":
            self.expect(line_number, mnemonic, operands, 2)
            return [encode_i(-1, reg(1), 4, reg(0), OP_IMM)]

        if mnemonic == "neg":
            self.expect(line_number, mnemonic, operands, 2)
            return [encode_r(0x20, reg(1), 0, 0, reg(0), OP_REG)]

        if mnemonic == "seqz":
            self.expect(line_number, mnemonic, operands, 2)
            return [encode_i(1, reg(1), 3, reg(0), OP_IMM)]

        if mnemonic == "snez":
            self.expect(line_number, mnemonic, operands, 2)
            return [encode_r(0, reg(1), 0, 3, reg(0), OP_REG)]

        if mnemonic == "j":
            self.expect(line_number, mnemonic, operands, 1)
            return [encode_j(self.branch_offset(line_number, operands[0], address, 21), 0)]

        if mnemonic == "jr":
            self.expect(line_number, mnemonic, operands, 1)
            return [encode_i(0, reg(0), 0, 0, OP_JALR)]

        if mnemonic == "ret":
            self.expect(line_number, mnemonic, operands, 0)
            return [encode_i(0, 1, 0, 0, OP_JALR)]

        if mnemonic in ZERO_BRANCHES:
            self.expect(line_number, mnemonic, operands, 2)
            base, swapped = ZERO_BRANCHES[mnemonic]
            offset = self.branch_offset(line_number, operands[1], address, 13)
            rs1, rs2 = (0, reg(0)) if swapped else (reg(0), 0)
            return [encode_b(offset, rs2, rs1, BRANCHES[base])]

        if mnemonic in SWAPPED_BRANCHES:
            self.expect(line_number, mnemonic, operands, 3)
            offset = self.branch_offset(line_number, operands[2], address, 13)
            return [encode_b(offset, reg(0), reg(1), BRANCHES[SWAPPED_BRANCHES[mnemonic]])]

        self.fail(line_number, f"unknown instruction '{mnemonic}'")

    def assemble(self, text):
        self.collect(text)
        words = []
        for line_number, address, mnemonic, operands in self.statements:
            encoded = self.encode(line_number, address, mnemonic, operands)
            if len(encoded) != statement_words(mnemonic, operands):
                self.fail(line_number, f"internal size mismatch for '{mnemonic}'")
            words.extend(encoded)
        return words


def assemble(text: str, origin_word: int = 0) -> list[int]:
    return Assembler(origin_word).assemble(text)


def labels(text: str, origin_word: int = 0) -> dict[str, int]:
    assembler = Assembler(origin_word)
    assembler.collect(text)
    return dict(assembler.labels)


if __name__ == "__main__":
    import sys

    source = open(sys.argv[1]).read() if len(sys.argv) > 1 else sys.stdin.read()
    origin = int(sys.argv[2], 0) if len(sys.argv) > 2 else 0
    for index, word in enumerate(assemble(source, origin)):
        print(f"{origin + index:4d}  {word:08x}")
