#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple

MASK = 0xFFFF_FFFF

# ADDRESS MAP

CODE_BASE, CODE_SIZE = 0x0000_0000, 0x4000
DATA_BASE, DATA_SIZE = 0x1000_0000, 0x2000
KEY_BASE, KEY_SIZE = 0x1800_0000, 0x800
NVM_BASE, NVM_SIZE = 0x2000_0000, 0x4000
ERROR_BASE, ERROR_SIZE = 0x4000_0000, 0x1_0000

EXIT_ADDRESS = 0x3000_0000
IRQ_ADDRESS = 0x3000_0004
MARK_ADDRESS = 0x3000_0008
IPC_CYCLES_ADDRESS = 0x3000_0010
BRANCH_DELTA_ADDRESS = 0x3000_0018
LOAD_DELTA_ADDRESS = 0x3000_001C
IPC_PERMILLE_ADDRESS = 0x3000_0020
BRANCH_CYCLES_ADDRESS = 0x3000_0024
LOAD_USE_CYCLES_ADDRESS = 0x3000_0028
FIGURE_ADDRESSES = {IPC_CYCLES_ADDRESS, BRANCH_DELTA_ADDRESS, LOAD_DELTA_ADDRESS, IPC_PERMILLE_ADDRESS,
                    BRANCH_CYCLES_ADDRESS, LOAD_USE_CYCLES_ADDRESS}

FLAG_FIGURE = 0x10

# CSR ADDRESSES

MSTATUS, MISA, MIE, MTVEC = 0x300, 0x301, 0x304, 0x305
MSCRATCH, MEPC, MCAUSE, MTVAL, MIP = 0x340, 0x341, 0x342, 0x343, 0x344
MALARM = 0x7C0
MCYCLE, MINSTRET, MCYCLEH, MINSTRETH = 0xB00, 0xB02, 0xB80, 0xB82
COUNTER_COPIES = {0xC00: MCYCLE, 0xC02: MINSTRET, 0xC80: MCYCLEH, 0xC82: MINSTRETH}
ID_REGISTERS = (0xF11, 0xF12, 0xF13, 0xF14)

MSTATUS_MIE, MSTATUS_MPIE, MSTATUS_MPP = 0x8, 0x80, 0x1800
MISA_VALUE = 0x4000_1100

# TRAP CAUSES AND ALARMS

CAUSE_TARGET_MISALIGNED = 0
CAUSE_FETCH_FAULT = 1
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_LOAD_MISALIGNED = 4
CAUSE_LOAD_FAULT = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT = 7
CAUSE_ECALL = 11
CAUSE_INTERRUPT = 0x8000_0000

ALARM_STARVATION = 0
ALARM_DATA_FAULT = 2
ALARM_ILLEGAL = 3
ALARM_FETCH = 4
ALARM_ZERO_SEED = 5
ALARM_SOFTWARE = 6
ALARM_NESTED = 7
CAUSE_ALARMS = {
    CAUSE_TARGET_MISALIGNED: ALARM_FETCH, CAUSE_FETCH_FAULT: ALARM_FETCH, CAUSE_ILLEGAL: ALARM_ILLEGAL,
    CAUSE_LOAD_MISALIGNED: ALARM_DATA_FAULT, CAUSE_LOAD_FAULT: ALARM_DATA_FAULT,
    CAUSE_STORE_MISALIGNED: ALARM_DATA_FAULT, CAUSE_STORE_FAULT: ALARM_DATA_FAULT,
}


class ModelError(Exception):
    """The program did something whose result the bench cannot predict."""


class Trap(Exception):
    def __init__(self, cause, value):
        super().__init__(cause)
        self.cause = cause
        self.value = value & MASK


# AES AND SHA-256 FUNCTIONS

def gf_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = ((left << 1) ^ (0x11B if left & 0x80 else 0)) & 0x1FF
        right >>= 1
    return product & 0xFF


def build_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if gf_multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    forward = []
    for value in range(256):
        byte = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((byte << shift) | (byte >> (8 - shift))) & 0xFF
        forward.append(result)
    backward = [0] * 256
    for value, result in enumerate(forward):
        backward[result] = value
    return forward, backward


SBOX, INVERSE_SBOX = build_sbox()


def rotate_left(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & MASK if amount else value & MASK


def rotate_right(value, amount):
    return rotate_left(value, 32 - amount % 32)


def aes32(operation, rs1, rs2, byte_select):
    shift = 8 * byte_select
    byte = (rs2 >> shift) & 0xFF
    if operation in ("aes32esi", "aes32esmi"):
        substituted = SBOX[byte]
        if operation == "aes32esmi":
            mixed = (gf_multiply(substituted, 3) << 24) | (substituted << 16) | (substituted << 8) \
                | gf_multiply(substituted, 2)
        else:
            mixed = substituted
    else:
        substituted = INVERSE_SBOX[byte]
        if operation == "aes32dsmi":
            mixed = (gf_multiply(substituted, 0x0B) << 24) | (gf_multiply(substituted, 0x0D) << 16) \
                | (gf_multiply(substituted, 0x09) << 8) | gf_multiply(substituted, 0x0E)
        else:
            mixed = substituted
    return (rs1 ^ rotate_left(mixed, shift)) & MASK


def sha256_function(operation, value):
    if operation == "sha256sig0":
        return rotate_right(value, 7) ^ rotate_right(value, 18) ^ (value >> 3)
    if operation == "sha256sig1":
        return rotate_right(value, 17) ^ rotate_right(value, 19) ^ (value >> 10)
    if operation == "sha256sum0":
        return rotate_right(value, 2) ^ rotate_right(value, 13) ^ rotate_right(value, 22)
    return rotate_right(value, 6) ^ rotate_right(value, 11) ^ rotate_right(value, 25)


# DECODING

def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


R_NAMES = {
    (0x00, 0): "add", (0x20, 0): "sub", (0x00, 1): "sll", (0x00, 2): "slt", (0x00, 3): "sltu",
    (0x00, 4): "xor", (0x00, 5): "srl", (0x20, 5): "sra", (0x00, 6): "or", (0x00, 7): "and",
    (0x01, 0): "mul", (0x01, 1): "mulh", (0x01, 2): "mulhsu", (0x01, 3): "mulhu",
    (0x01, 4): "div", (0x01, 5): "divu", (0x01, 6): "rem", (0x01, 7): "remu",
}
I_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
CSR_NAMES = {1: "csrrw", 2: "csrrs", 3: "csrrc", 5: "csrrwi", 6: "csrrsi", 7: "csrrci"}
SYSTEM_NAMES = {0x0000_0073: "ecall", 0x0010_0073: "ebreak", 0x3020_0073: "mret", 0x1050_0073: "wfi"}
AES_NAMES = {0x11: "aes32esi", 0x13: "aes32esmi", 0x15: "aes32dsi", 0x17: "aes32dsmi"}
SHA_NAMES = {0x100: "sha256sum0", 0x101: "sha256sum1", 0x102: "sha256sig0", 0x103: "sha256sig1"}
BARRIERS = set(BRANCH_NAMES.values()) | set(CSR_NAMES.values()) | set(SYSTEM_NAMES.values()) \
    | {"jal", "jalr", "fence", "fence.i", "illegal"}


class Decoded:
    __slots__ = ("name", "rd", "rs1", "rs2", "imm", "funct3", "csr", "byte_select")

    def __init__(self, name, rd=0, rs1=0, rs2=0, imm=0, funct3=0, csr=0, byte_select=0):
        self.name, self.rd, self.rs1, self.rs2 = name, rd, rs1, rs2
        self.imm, self.funct3, self.csr, self.byte_select = imm, funct3, csr, byte_select


def decode(word, crypto):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    illegal = Decoded("illegal")

    if opcode == 0x37:
        return Decoded("lui", rd=rd, imm=word & 0xFFFF_F000)
    if opcode == 0x17:
        return Decoded("auipc", rd=rd, imm=word & 0xFFFF_F000)
    if opcode == 0x6F:
        imm = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) \
            | (((word >> 21) & 0x3FF) << 1)
        return Decoded("jal", rd=rd, imm=sign_extend(imm, 21))
    if opcode == 0x67:
        return Decoded("jalr", rd=rd, rs1=rs1, imm=imm_i) if funct3 == 0 else illegal
    if opcode == 0x63:
        if funct3 not in BRANCH_NAMES:
            return illegal
        imm = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) \
            | (((word >> 8) & 0xF) << 1)
        return Decoded(BRANCH_NAMES[funct3], rs1=rs1, rs2=rs2, imm=sign_extend(imm, 13), funct3=funct3)
    if opcode == 0x03:
        if funct3 not in LOAD_NAMES:
            return illegal
        return Decoded(LOAD_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i, funct3=funct3)
    if opcode == 0x23:
        if funct3 not in STORE_NAMES:
            return illegal
        imm = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        return Decoded(STORE_NAMES[funct3], rs1=rs1, rs2=rs2, imm=imm, funct3=funct3)
    if opcode == 0x13:
        if funct3 in I_NAMES:
            return Decoded(I_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i)
        if funct3 == 1 and funct7 == 0:
            return Decoded("slli", rd=rd, rs1=rs1, imm=rs2)
        if funct3 == 1 and crypto and (word >> 20) in SHA_NAMES:
            return Decoded(SHA_NAMES[word >> 20], rd=rd, rs1=rs1)
        if funct3 == 5 and funct7 in (0x00, 0x20):
            return Decoded("srli" if funct7 == 0 else "srai", rd=rd, rs1=rs1, imm=rs2)
        return illegal
    if opcode == 0x33:
        if (funct7, funct3) in R_NAMES:
            return Decoded(R_NAMES[(funct7, funct3)], rd=rd, rs1=rs1, rs2=rs2)
        if crypto and funct3 == 0 and (funct7 & 0x1F) in AES_NAMES:
            return Decoded(AES_NAMES[funct7 & 0x1F], rd=rd, rs1=rs1, rs2=rs2, byte_select=funct7 >> 5)
        return illegal
    if opcode == 0x0F:
        if funct3 == 0:
            return Decoded("fence")
        if funct3 == 1:
            return Decoded("fence.i")
        return illegal
    if opcode == 0x73:
        if funct3 == 0:
            return Decoded(SYSTEM_NAMES[word]) if word in SYSTEM_NAMES else illegal
        if funct3 in CSR_NAMES:
            return Decoded(CSR_NAMES[funct3], rd=rd, rs1=rs1, funct3=funct3, csr=word >> 20)
        return illegal
    return illegal


# MACHINE

class Machine:
    def __init__(self, code, data=None, nvm=None, revision="final", trace=None):
        self.crypto = revision == "final"
        self.code = dict(code)
        self.data = bytearray(DATA_SIZE)
        self.data_valid = bytearray(DATA_SIZE)
        self.key = bytearray(KEY_SIZE)
        self.key_valid = bytearray(KEY_SIZE)
        self.nvm = bytearray(NVM_SIZE)
        for address, word in (data or {}).items():
            self._poke(self.data, self.data_valid, address - DATA_BASE, word)
        for address, word in (nvm or {}).items():
            self._poke(self.nvm, None, address - NVM_BASE, word)
        self.registers = [0] * 32
        self.figure_taint = [False] * 32
        self.pc = 0
        self.mstatus = 0
        self.mie = 0
        self.mtvec = 0
        self.mscratch = 0
        self.mepc = 0
        self.mcause = 0
        self.mtval = 0
        self.irq = 0
        self.in_handler = False
        self.retired = 0
        self.instret = 0
        self.instret_written = False
        self.instret_known = True
        self.writes = []
        self.alarms = []
        self.marks = []
        self.exit_code = None
        self.trace = trace
        self.new_bundle = True
        self.statistics = {"instructions": 0, "taken": 0, "divides": 0, "multiplies": 0,
                           "manager": 0, "loads": 0, "traps": 0}

    @staticmethod
    def _poke(memory, valid, offset, word):
        memory[offset:offset + 4] = (word & MASK).to_bytes(4, "little")
        if valid is not None:
            valid[offset:offset + 4] = b"\x01" * 4

    # REGISTERS

    def read(self, number):
        return self.registers[number]

    def write(self, number, value, taint=False):
        if number:
            self.registers[number] = value & MASK
            self.figure_taint[number] = taint

    def clean(self, instruction, *numbers):
        for number in numbers:
            if self.figure_taint[number]:
                raise ModelError(f"{instruction} at {self.pc:#010x} uses a counter value in x{number}")

    # MEMORY

    def memory_region(self, address, size):
        if CODE_BASE <= address < CODE_BASE + CODE_SIZE:
            return "code", None, None, 0
        if DATA_BASE <= address < DATA_BASE + DATA_SIZE:
            return "ram", self.data, self.data_valid, address - DATA_BASE
        if KEY_BASE <= address < KEY_BASE + KEY_SIZE:
            return "ram", self.key, self.key_valid, address - KEY_BASE
        return "manager", None, None, 0

    def load(self, address, size, unsigned):
        address &= MASK
        if address % size:
            raise Trap(CAUSE_LOAD_MISALIGNED, address)
        kind, memory, valid, offset = self.memory_region(address, size)
        self.statistics["loads"] += 1
        if kind == "code":
            raise Trap(CAUSE_LOAD_FAULT, address)
        if kind == "ram":
            if not all(valid[offset:offset + size]):
                raise ModelError(f"load of uninitialised RAM at {address:#010x}")
            raw = int.from_bytes(memory[offset:offset + size], "little")
        else:
            self.statistics["manager"] += 1
            if ERROR_BASE <= address < ERROR_BASE + ERROR_SIZE:
                raise Trap(CAUSE_LOAD_FAULT, address)
            if NVM_BASE <= address < NVM_BASE + NVM_SIZE:
                raw = int.from_bytes(self.nvm[address - NVM_BASE:address - NVM_BASE + size], "little")
            else:
                raw = 0
        if not unsigned:
            raw = sign_extend(raw, 8 * size) & MASK
        return raw

    def store(self, address, size, value, taint):
        address &= MASK
        value &= (1 << (8 * size)) - 1
        if address % size:
            raise Trap(CAUSE_STORE_MISALIGNED, address)
        kind, memory, valid, offset = self.memory_region(address, size)
        if kind == "code":
            raise Trap(CAUSE_STORE_FAULT, address)
        if kind == "ram":
            if taint:
                raise ModelError(f"counter value stored to RAM at {address:#010x}")
            memory[offset:offset + size] = value.to_bytes(size, "little")
            valid[offset:offset + size] = b"\x01" * size
            return
        self.statistics["manager"] += 1
        if ERROR_BASE <= address < ERROR_BASE + ERROR_SIZE:
            raise Trap(CAUSE_STORE_FAULT, address)
        figure = address in FIGURE_ADDRESSES
        if taint and not figure:
            raise ModelError(f"counter value written to {address:#010x}, which is compared")
        lanes = {1: 0x0101_0101, 2: 0x0001_0001, 4: 1}[size]
        self.writes.append(((FLAG_FIGURE if figure else 0) | {1: 0, 2: 1, 4: 2}[size], address,
                            (value * lanes) & MASK))
        if self.trace:
            self.trace.write(f"manager write {address:08x} {(value * lanes) & MASK:08x} size {size}\n")
        if NVM_BASE <= address < NVM_BASE + NVM_SIZE:
            self.nvm[address - NVM_BASE:address - NVM_BASE + size] = value.to_bytes(size, "little")
        elif address == EXIT_ADDRESS and size == 4:
            self.exit_code = value
        elif address == IRQ_ADDRESS and size == 4:
            self.irq = value & 0xFFFF
        elif address == MARK_ADDRESS and size == 4:
            self.marks.append(value)

    # CSRS

    def csr_read(self, number):
        """Return (value, counter) for a CSR read, or None for an address that does not exist."""
        if number == MSTATUS:
            return self.mstatus | MSTATUS_MPP, False
        if number == MISA:
            return MISA_VALUE, False
        if number == MIE:
            return self.mie, False
        if number == MTVEC:
            return self.mtvec, False
        if number == MSCRATCH:
            return self.mscratch, False
        if number == MEPC:
            return self.mepc, False
        if number == MCAUSE:
            return self.mcause, False
        if number == MTVAL:
            return self.mtval, False
        if number == MIP:
            return self.irq << 16, False
        if number == MALARM:
            return 0, False
        if number == MCYCLE:
            return self.retired & MASK, True
        if number == MCYCLEH:
            return self.retired >> 32, True
        if number == MINSTRET:
            return self.instret & MASK, not self.instret_known
        if number == MINSTRETH:
            return self.instret >> 32, not self.instret_known
        if number in COUNTER_COPIES:
            return self.csr_read(COUNTER_COPIES[number])
        if number in ID_REGISTERS:
            return 0, False
        return None

    def csr_write(self, number, value):
        if number == MSTATUS:
            self.mstatus = value & (MSTATUS_MIE | MSTATUS_MPIE)
        elif number == MIE:
            self.mie = value & 0xFFFF_0000
        elif number == MTVEC:
            self.mtvec = value & ~3 & MASK
        elif number == MSCRATCH:
            self.mscratch = value
        elif number == MEPC:
            self.mepc = value & ~3 & MASK
        elif number == MCAUSE:
            self.mcause = value
        elif number == MTVAL:
            self.mtval = value
        elif number == MINSTRET:
            self.instret = (self.instret & ~MASK) | value
            self.instret_written = True
        elif number == MINSTRETH:
            self.instret = (value << 32) | (self.instret & MASK)
            self.instret_written = True
        elif number == MALARM:
            if value:
                self.alarms.append(ALARM_SOFTWARE)

    # TRAPS

    def take_trap(self, cause, value, epc):
        if self.in_handler:
            self.alarms.append(ALARM_NESTED)
        if cause in CAUSE_ALARMS:
            self.alarms.append(CAUSE_ALARMS[cause])
        # Younger slots of a data access fault's bundle may retire in the core, so minstret is no longer exact.
        if CAUSE_LOAD_MISALIGNED <= cause <= CAUSE_STORE_FAULT:
            self.instret_known = False
        self.statistics["traps"] += 1
        self.mepc = epc & ~3 & MASK
        self.mcause = cause
        self.mtval = value
        self.mstatus = (MSTATUS_MPIE if self.mstatus & MSTATUS_MIE else 0)
        self.in_handler = True
        if self.trace:
            self.trace.write(f"trap mcause={cause:#x} mepc={epc:#010x} mtval={value:#010x}\n")
        self.pc = self.mtvec
        self.new_bundle = True

    def pending_interrupt(self):
        pending = (self.irq << 16) & self.mie
        if not pending or not self.mstatus & MSTATUS_MIE:
            return None
        for line in range(16):
            if pending >> (16 + line) & 1:
                return line
        return None

    # EXECUTION

    def run(self, limit=2_000_000):
        steps = 0
        while self.exit_code is None:
            steps += 1
            if steps > limit:
                raise ModelError(f"no EXIT after {limit} instructions")
            self.step()
        return self.writes

    def step(self):
        pc = self.pc
        if not CODE_BASE <= pc < CODE_BASE + CODE_SIZE:
            self.take_trap(CAUSE_FETCH_FAULT, pc, pc)
            return
        if pc not in self.code:
            raise ModelError(f"fetch of unloaded code at {pc:#010x}")
        word = self.code[pc]
        instruction = decode(word, self.crypto)

        # A wfi is no interrupt point. The interrupt that ends its wait is taken on the next instruction.
        if instruction.name != "wfi" and (self.new_bundle or instruction.name in BARRIERS):
            line = self.pending_interrupt()
            if line is not None:
                self.take_trap(CAUSE_INTERRUPT | (16 + line), 0, pc)
                return
        self.new_bundle = False

        try:
            next_pc, destination, value, taint = self.execute(pc, word, instruction)
        except Trap as trap:
            self.take_trap(trap.cause, trap.value, pc)
            return
        self.write(destination, value, taint)
        self.retired += 1
        if not self.instret_written:
            self.instret = (self.instret + 1) & ((1 << 64) - 1)
        self.instret_written = False
        self.statistics["instructions"] += 1
        if self.trace:
            shown = f"x{destination}={self.registers[destination]:08x}" if destination else ""
            self.trace.write(f"{pc:08x} {word:08x} {instruction.name:<10} {shown}\n")
        if next_pc != pc + 4:
            self.new_bundle = True
            self.statistics["taken"] += 1
        elif next_pc % 16 == 0 or instruction.name == "wfi":
            self.new_bundle = True
        self.pc = next_pc & MASK

    def jump_target(self, target):
        target &= MASK
        if target % 4:
            raise Trap(CAUSE_TARGET_MISALIGNED, target)
        return target

    def execute(self, pc, word, instruction):
        name = instruction.name
        rd, rs1, rs2, imm = instruction.rd, instruction.rs1, instruction.rs2, instruction.imm
        first, second = self.read(rs1), self.read(rs2)
        taint = self.figure_taint[rs1] or self.figure_taint[rs2]
        next_pc = pc + 4

        if name == "illegal":
            raise Trap(CAUSE_ILLEGAL, word)
        if name == "lui":
            return next_pc, rd, imm, False
        if name == "auipc":
            return next_pc, rd, pc + imm, False
        if name == "jal":
            return self.jump_target(pc + imm), rd, pc + 4, False
        if name == "jalr":
            self.clean(name, rs1)
            return self.jump_target((first + imm) & ~1), rd, pc + 4, False
        if name in BRANCH_NAMES.values():
            self.clean(name, rs1, rs2)
            taken = {
                "beq": first == second, "bne": first != second,
                "blt": signed(first) < signed(second), "bge": signed(first) >= signed(second),
                "bltu": first < second, "bgeu": first >= second,
            }[name]
            return (self.jump_target(pc + imm) if taken else next_pc), 0, 0, False
        if name in LOAD_NAMES.values():
            self.clean(name, rs1)
            size = {"lb": 1, "lbu": 1, "lh": 2, "lhu": 2, "lw": 4}[name]
            return next_pc, rd, self.load(first + imm, size, name in ("lbu", "lhu")), False
        if name in STORE_NAMES.values():
            self.clean(name, rs1)
            size = {"sb": 1, "sh": 2, "sw": 4}[name]
            self.store(first + imm, size, second, self.figure_taint[rs2])
            return next_pc, 0, 0, False
        if name in I_NAMES.values() or name in ("slli", "srli", "srai"):
            taint = self.figure_taint[rs1]
            return next_pc, rd, self.alu(name[:-1] if name != "sltiu" else "sltu", first, imm & MASK), taint
        if name in R_NAMES.values():
            if name.startswith(("mul", "div", "rem")):
                key = "multiplies" if name.startswith("mul") else "divides"
                self.statistics[key] += 1
            return next_pc, rd, self.alu(name, first, second), taint
        if name in AES_NAMES.values():
            return next_pc, rd, aes32(name, first, second, instruction.byte_select), taint
        if name in SHA_NAMES.values():
            return next_pc, rd, sha256_function(name, first), self.figure_taint[rs1]
        if name in ("fence", "fence.i"):
            return next_pc, 0, 0, False
        if name == "ecall":
            raise Trap(CAUSE_ECALL, 0)
        if name == "ebreak":
            raise Trap(CAUSE_BREAKPOINT, 0)
        if name == "mret":
            self.in_handler = False
            enable = MSTATUS_MIE if self.mstatus & MSTATUS_MPIE else 0
            self.mstatus = enable | MSTATUS_MPIE
            return self.mepc, 0, 0, False
        if name == "wfi":
            if not (self.irq << 16) & self.mie:
                raise ModelError(f"wfi at {pc:#010x} would wait for ever")
            return next_pc, 0, 0, False
        return self.csr_access(pc, word, instruction)

    def csr_access(self, pc, word, instruction):
        name, number, rd, rs1 = instruction.name, instruction.csr, instruction.rd, instruction.rs1
        immediate = name.endswith("i")
        source = rs1 if immediate else self.read(rs1)
        if not immediate:
            self.clean(name, rs1)
        writes = name.startswith("csrrw") or rs1 != 0
        current = self.csr_read(number)
        if current is None:
            raise Trap(CAUSE_ILLEGAL, word)
        value, counter = current
        if writes and (number >> 10) == 3:
            raise Trap(CAUSE_ILLEGAL, word)
        if writes:
            if name.startswith("csrrw"):
                updated = source
            elif name.startswith("csrrs"):
                updated = value | source
            else:
                updated = value & ~source
            self.csr_write(number, updated & MASK)
        return pc + 4, rd, value, counter

    @staticmethod
    def alu(name, first, second):
        shift = second & 0x1F
        if name == "add":
            return first + second
        if name == "sub":
            return first - second
        if name == "sll":
            return first << shift
        if name == "slt":
            return int(signed(first) < signed(second))
        if name == "sltu":
            return int(first < second)
        if name == "xor":
            return first ^ second
        if name == "srl":
            return first >> shift
        if name == "sra":
            return signed(first) >> shift
        if name == "or":
            return first | second
        if name == "and":
            return first & second
        if name == "mul":
            return first * second
        if name == "mulh":
            return (signed(first) * signed(second)) >> 32
        if name == "mulhsu":
            return (signed(first) * second) >> 32
        if name == "mulhu":
            return (first * second) >> 32
        if name in ("div", "rem"):
            dividend, divisor = signed(first), signed(second)
            if divisor == 0:
                return -1 if name == "div" else first
            if dividend == -(1 << 31) and divisor == -1:
                return dividend if name == "div" else 0
            quotient = abs(dividend) // abs(divisor)
            if (dividend < 0) != (divisor < 0):
                quotient = -quotient
            return quotient if name == "div" else dividend - quotient * divisor
        if name in ("divu", "remu"):
            if second == 0:
                return MASK if name == "divu" else first
            return first // second if name == "divu" else first % second
        raise ModelError(f"no ALU operation {name}")

    def estimated_cycles(self, countermeasures):
        """Rough bench cycle count, to keep each case inside its time budget."""
        counts = self.statistics
        cycles = counts["instructions"] + 5 * counts["taken"] + 35 * counts["divides"] \
            + 2 * counts["multiplies"] + 4 * counts["manager"] + 2 * counts["loads"] + 8 * counts["traps"]
        return int(cycles * (1.8 if countermeasures else 1.0))


# BOOT SEED CHECK

BootOutcome = namedtuple("BootOutcome", "seeded alarms starts")


def boot_outcome(seeds, timed_out=False):
    """Boot of the expander from release 1.2 on.

    seeds holds the words offered to generators 0, 1 and 2 in order, and timed_out says whether a boot timeout came
    before the seed was complete or refused. The first generator offered four zero words is refused, and no word is
    asked for after it, so later words do not count.
    """
    alarms = {ALARM_STARVATION} if timed_out else set()
    for words in seeds[:3]:
        if len(words) < 4:
            return BootOutcome(False, alarms, False)
        if not any(words[:4]):
            return BootOutcome(False, alarms | {ALARM_ZERO_SEED}, False)
    seeded = len(seeds) >= 3
    return BootOutcome(seeded, alarms, seeded and not timed_out)


# FILES

def read_hex(path, base):
    words = {}
    address = base
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            for token in text.split():
                if token.startswith("@"):
                    address = base + 4 * int(token[1:], 16)
                else:
                    words[address] = int(token, 16)
                    address += 4
    return words


def expect_text(writes, header):
    lines = [header]
    for flags, address, data in writes:
        lines.append(f"{flags:02x}{address:08x}{data:08x}")
    lines.append(f"ff{0:08x}{0:08x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Instruction-level model of Melrose-CPU.")
    parser.add_argument("case", help="case name, or path prefix such as tests/cases/traps")
    parser.add_argument("--revision", choices=("base", "final"), default="final")
    parser.add_argument("--trace", action="store_true", help="print every retired instruction")
    parser.add_argument("--expect", help="write the expected manager writes to this file")
    arguments = parser.parse_args()

    prefix = arguments.case if "/" in arguments.case else f"tests/cases/{arguments.case}"
    code = read_hex(f"{prefix}.code.hex", CODE_BASE)
    data = nvm = None
    try:
        data = read_hex(f"{prefix}.data.hex", DATA_BASE)
    except FileNotFoundError:
        pass
    try:
        nvm = read_hex(f"{prefix}.nvm.hex", NVM_BASE)
    except FileNotFoundError:
        pass

    machine = Machine(code, data, nvm, arguments.revision, sys.stdout if arguments.trace else None)
    try:
        machine.run()
    except ModelError as error:
        print(f"model error: {error}", file=sys.stderr)
        return 1
    for flags, address, value in machine.writes:
        print(f"write {address:08x} {value:08x} size {flags & 3}{' figure' if flags & FLAG_FIGURE else ''}")
    print(f"exit {machine.exit_code:#x}, {machine.statistics['instructions']} instructions, alarms {machine.alarms}")
    if arguments.expect:
        with open(arguments.expect, "w") as handle:
            handle.write(expect_text(machine.writes, "// generated by model/melrose_model.py"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
