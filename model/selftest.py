import sys
import unittest

if __package__:
    from . import asm, melrose_model as model
else:
    import asm
    import melrose_model as model


def encode_line(line):
    program = asm.assemble(line)
    return program.words["code"][0]


class Encodings(unittest.TestCase):
    # Each word was packed by hand from the field tables of the RISC-V unprivileged specification
    # (RV32I base, M, Zicsr) and the scalar cryptography extension.
    KNOWN = [
        ("addi x1, x0, 1", 0x0010_0093),
        ("add x3, x1, x2", 0x0020_81B3),
        ("sub a0, a1, a2", 0x40C5_8533),
        ("lui a0, 0x12345", 0x1234_5537),
        ("lw a0, 0(s0)", 0x0004_2503),
        ("sw a1, 4(sp)", 0x00B1_2223),
        ("lbu t0, -1(a0)", 0xFFF5_4283),
        ("srai t1, t2, 31", 0x41F3_D313),
        ("beq x0, x0, 8", 0x0000_0463),
        ("jal x0, 0", 0x0000_006F),
        ("jalr x0, 0(ra)", 0x0000_8067),
        ("mul a0, a1, a2", 0x02C5_8533),
        ("remu a5, a6, a7", 0x0318_77B3),
        ("csrr t0, mcycle", 0xB000_22F3),
        ("csrw mtvec, t0", 0x3052_9073),
        ("ecall", 0x0000_0073),
        ("ebreak", 0x0010_0073),
        ("mret", 0x3020_0073),
        ("wfi", 0x1050_0073),
        ("fence.i", 0x0000_100F),
        ("aes32esi a0, a0, a1, 0", 0x22B5_0533),
        ("aes32dsmi a0, a0, a1, 3", 0xEEB5_0533),
        ("sha256sum0 a0, a1", 0x1005_9513),
        ("sha256sig1 t0, t1", 0x1033_1293),
    ]

    def test_known_words(self):
        for line, word in self.KNOWN:
            with self.subTest(line=line):
                self.assertEqual(encode_line(line), word, f"{encode_line(line):#010x}")

    def test_branch_backwards(self):
        program = asm.assemble("top: nop\n bne a0, a1, top")
        self.assertEqual(program.words["code"][4], 0xFEB5_1EE3)

    def test_decode_round_trip(self):
        for line, word in self.KNOWN:
            name = line.split()[0]
            decoded = model.decode(word, crypto=True)
            if name in ("csrr", "csrw"):
                continue
            with self.subTest(line=line):
                self.assertEqual(decoded.name, name)

    def test_base_has_no_crypto(self):
        self.assertEqual(model.decode(0x22B5_0533, crypto=False).name, "illegal")
        self.assertEqual(model.decode(0x1005_9513, crypto=False).name, "illegal")


class Machine(unittest.TestCase):
    def test_manager_lanes(self):
        program = asm.assemble("""
            li tp, 0x30000000
            li s0, 0x20000000
            li a0, 0x1234ABCD
            sb a0, 1(s0)
            sh a0, 2(s0)
            lw a1, 0(s0)
            sw a1, 8(s0)
            sw zero, 0(tp)
        """)
        machine = model.Machine(program.image("code"))
        machine.run()
        self.assertEqual(machine.writes, [(0, 0x2000_0001, 0xCDCD_CDCD), (1, 0x2000_0002, 0xABCD_ABCD),
                                          (2, 0x2000_0008, 0xABCD_CD00), (2, 0x3000_0000, 0)])

    def test_counter_kept_out_of_results(self):
        program = asm.assemble("""
            li tp, 0x30000000
            csrr t0, mcycle
            sw t0, 4(tp)
        """)
        with self.assertRaises(model.ModelError):
            model.Machine(program.image("code")).run()


class TrapRules(unittest.TestCase):
    HANDLER = """
            li tp, 0x30000000
            la t0, handler
            csrw mtvec, t0
            j body
        .bundle
        handler:
            csrr a5, mcause
            csrr a6, mtval
            csrr a7, mepc
            sw zero, 0(tp)
        .bundle
        body:
    """

    def run_body(self, body):
        machine = model.Machine(asm.assemble(self.HANDLER + body).image("code"))
        machine.run()
        return machine

    def test_mtval_zero_for_ecall(self):
        machine = self.run_body("li a6, 5\n csrw mtval, a6\n ecall")
        self.assertEqual((machine.registers[15], machine.registers[16]), (11, 0))

    def test_mret_sets_mpie(self):
        machine = self.run_body("la t1, after\n csrw mepc, t1\n csrw mstatus, zero\n mret\n"
                                "after: csrr a0, mstatus\n sw zero, 0(tp)")
        self.assertEqual(machine.registers[10] & (model.MSTATUS_MIE | model.MSTATUS_MPIE), model.MSTATUS_MPIE)

    def test_misa_and_mip_writes_ignored(self):
        machine = self.run_body("li t1, -1\n csrw misa, t1\n csrw mip, t1\n csrr a0, misa\n csrr a1, mip\n"
                                "sw zero, 0(tp)")
        self.assertEqual(machine.registers[10:12], [model.MISA_VALUE, 0])
        self.assertEqual(machine.statistics["traps"], 0)

    def test_counter_copy_write_illegal(self):
        machine = self.run_body("csrw cycle, zero")
        self.assertEqual(machine.registers[15], model.CAUSE_ILLEGAL)
        machine = self.run_body("csrr a0, mhartid\n csrwi mhartid, 1")
        self.assertEqual(machine.registers[15], model.CAUSE_ILLEGAL)

    def test_trapping_jump_keeps_rd(self):
        machine = self.run_body("li ra, 77\n la t1, body\n addi t1, t1, 2\n jalr ra, 0(t1)")
        self.assertEqual(machine.registers[1], 77)
        self.assertEqual(machine.registers[15], model.CAUSE_TARGET_MISALIGNED)

    def test_untaken_branch_never_traps(self):
        machine = self.run_body("li a0, 1\n beq a0, zero, 2\n sw zero, 0(tp)")
        self.assertEqual(machine.statistics["traps"], 0)

    def test_wfi_ended_by_enabled_interrupt_completes(self):
        body = "li t1, 1 << 20\n csrw mie, t1\n csrsi mstatus, 8\n li t1, 1 << 4\n sw t1, 4(tp)\n wait: wfi\n nop"
        machine = self.run_body(body)
        self.assertEqual(machine.registers[15], model.CAUSE_INTERRUPT | 20)
        self.assertEqual(machine.registers[17], asm.assemble(self.HANDLER + body).symbols["wait"] + 4)

    def test_wfi_with_mie_clear_takes_no_trap(self):
        machine = self.run_body("li t1, 1 << 20\n csrw mie, t1\n li t1, 1 << 4\n sw t1, 4(tp)\n wfi\n"
                                "li a0, 9\n sw zero, 0(tp)")
        self.assertEqual((machine.registers[10], machine.statistics["traps"]), (9, 0))


class Counters(unittest.TestCase):
    def run_program(self, body):
        machine = model.Machine(asm.assemble("li tp, 0x30000000\n" + body + "\n sw zero, 0(tp)").image("code"))
        machine.run()
        return machine

    def test_read_counts_every_older_instruction(self):
        machine = self.run_program("csrr a0, minstret\n" + "addi s2, zero, 1\n" * 8 + "csrr a1, instret\n"
                                   "sub a2, a1, a0\n sw a2, 4(tp)")
        self.assertEqual(machine.registers[12], 9)
        self.assertEqual(machine.writes[0][2], 9)

    def test_write_replaces_the_increment(self):
        machine = self.run_program("li t1, 0x12345678\n addi s2, zero, 1\n csrw minstret, t1\n csrr a0, minstret\n"
                                   "li t1, 7\n csrw minstreth, t1\n csrr a1, minstreth")
        self.assertEqual(machine.registers[10:12], [0x1234_5678, 7])

    def test_high_half_takes_the_carry_of_older_instructions(self):
        machine = self.run_program("li t1, -2\n csrw minstret, t1\n csrw minstreth, zero\n nop\n nop\n"
                                   "csrr a0, minstreth")
        self.assertEqual(machine.registers[10], 1)

    def test_data_fault_leaves_count_unknown(self):
        machine = model.Machine(asm.assemble("""
            li tp, 0x30000000
            la t0, handler
            csrw mtvec, t0
            lw t1, 0x100(zero)
        handler:
            csrr a0, minstret
            sw a0, 4(tp)
        """).image("code"))
        with self.assertRaises(model.ModelError):
            machine.run()


class Crypto(unittest.TestCase):
    def test_sbox_entries(self):
        # Advanced Encryption Standard (FIPS 197), figures 7 and 14
        self.assertEqual([model.SBOX[value] for value in (0x00, 0x01, 0x53, 0x19, 0xFF)],
                         [0x63, 0x7C, 0xED, 0xD4, 0x16])
        self.assertEqual([model.INVERSE_SBOX[value] for value in (0x63, 0x00, 0xED)], [0x00, 0x52, 0x53])

    def test_aes_round_column(self):
        # Advanced Encryption Standard (FIPS 197), appendix B, round 1, column 0: start of round 19 f4 8d 08 on the shifted
        # diagonal, after MixColumns 04 66 81 e5, round key a0 fa fe 17, result a4 9c 7f f2
        column = 0x17FE_FAA0
        for byte_select in range(4):
            column = model.aes32("aes32esmi", column, 0x088D_F419, byte_select)
        self.assertEqual(column, 0xF27F_9CA4)

    def test_aes_last_round_column(self):
        # SubBytes and ShiftRows alone, as in the last round: d4 bf 5d 30 from 19 f4 8d 08
        column = 0
        for byte_select in range(4):
            column = model.aes32("aes32esi", column, 0x088D_F419, byte_select)
        self.assertEqual(column, 0x305D_BFD4)

    def test_aes_inverse_column(self):
        # InvMixColumns of 04 66 81 e5 gives d4 bf 5d 30 again, and the inverse S-box undoes SubBytes
        substituted = 0
        for byte_select, byte in enumerate((0x04, 0x66, 0x81, 0xE5)):
            substituted |= model.SBOX[byte] << (8 * byte_select)
        column = 0
        for byte_select in range(4):
            column = model.aes32("aes32dsmi", column, substituted, byte_select)
        self.assertEqual(column, 0x305D_BFD4)
        column = 0
        for byte_select in range(4):
            column = model.aes32("aes32dsi", column, 0x305D_BFD4, byte_select)
        self.assertEqual(column, 0x088D_F419)

    def test_sha256_schedule(self):
        # Secure Hash Standard (FIPS 180-2), appendix B.1, message "abc": W16 = 61626380, W17 = 000f0000
        self.assertEqual(model.sha256_function("sha256sig1", 0x18), 0x000F_0000)
        self.assertEqual(model.sha256_function("sha256sig0", 0), 0)

    def test_sha256_first_round(self):
        # Secure Hash Standard (FIPS 180-2), appendix B.1, message "abc", t = 0: a = 5d6aebcd, e = fa2a4622
        a, b, c, d = 0x6A09_E667, 0xBB67_AE85, 0x3C6E_F372, 0xA54F_F53A
        e, f, g, h = 0x510E_527F, 0x9B05_688C, 0x1F83_D9AB, 0x5BE0_CD19
        choose = (e & f) ^ (~e & g)
        majority = (a & b) ^ (a & c) ^ (b & c)
        temporary1 = (h + model.sha256_function("sha256sum1", e) + choose + 0x428A_2F98 + 0x6162_6380) & 0xFFFF_FFFF
        temporary2 = (model.sha256_function("sha256sum0", a) + majority) & 0xFFFF_FFFF
        self.assertEqual((temporary1 + temporary2) & 0xFFFF_FFFF, 0x5D6A_EBCD)
        self.assertEqual((d + temporary1) & 0xFFFF_FFFF, 0xFA2A_4622)


class Arithmetic(unittest.TestCase):
    def test_divide_corner_cases(self):
        alu = model.Machine.alu
        self.assertEqual(alu("div", 7, 0) & 0xFFFF_FFFF, 0xFFFF_FFFF)
        self.assertEqual(alu("rem", 7, 0), 7)
        self.assertEqual(alu("div", 0x8000_0000, 0xFFFF_FFFF) & 0xFFFF_FFFF, 0x8000_0000)
        self.assertEqual(alu("rem", 0x8000_0000, 0xFFFF_FFFF), 0)
        self.assertEqual(alu("div", (-7) & 0xFFFF_FFFF, 2) & 0xFFFF_FFFF, (-3) & 0xFFFF_FFFF)
        self.assertEqual(alu("rem", (-7) & 0xFFFF_FFFF, 2) & 0xFFFF_FFFF, (-1) & 0xFFFF_FFFF)
        self.assertEqual(alu("mulhsu", 0xFFFF_FFFF, 0xFFFF_FFFF) & 0xFFFF_FFFF, 0xFFFF_FFFF)
        self.assertEqual(alu("mulhu", 0xFFFF_FFFF, 0xFFFF_FFFF) & 0xFFFF_FFFF, 0xFFFF_FFFE)


class BootSeed(unittest.TestCase):
    GOOD = [[0x1234_5678, 0, 0, 0], [0, 0, 0, 1], [0xFFFF_FFFF] * 4]

    def test_good_boot_starts(self):
        self.assertEqual(model.boot_outcome(self.GOOD), (True, set(), True))

    def test_zero_words_refused_for_each_generator(self):
        for generator in range(3):
            seeds = [list(words) for words in self.GOOD]
            seeds[generator] = [0, 0, 0, 0]
            with self.subTest(generator=generator):
                self.assertEqual(model.boot_outcome(seeds), (False, {model.ALARM_ZERO_SEED}, False))

    def test_link_stuck_at_zero_raises_one_alarm(self):
        outcome = model.boot_outcome([[0] * 4] * 3)
        self.assertEqual(outcome.alarms, {model.ALARM_ZERO_SEED})
        self.assertFalse(outcome.seeded or outcome.starts)

    def test_timeout_keeps_core_stopped(self):
        self.assertEqual(model.boot_outcome(self.GOOD, timed_out=True), (True, {model.ALARM_STARVATION}, False))
        self.assertEqual(model.boot_outcome(self.GOOD[:1] + [[1, 2]], timed_out=True),
                         (False, {model.ALARM_STARVATION}, False))

    def test_timeout_then_zero_words(self):
        outcome = model.boot_outcome([[0] * 4] + self.GOOD[1:], timed_out=True)
        self.assertEqual(outcome, (False, {model.ALARM_STARVATION, model.ALARM_ZERO_SEED}, False))


if __name__ == "__main__":
    sys.exit(unittest.main(verbosity=1))
