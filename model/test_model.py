# ------------------------------------------------------------------
# test_model.py  unit tests of assembler, model and scheduler
# ------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pec_asm
import pec_bench
import pec_model
import pec_sched
from pec_model import Cluster, Request, beats_load, beats_park, beats_start

MASK32 = 0xFFFFFFFF


def run(text, engine=0, thread=0, origin=0, memory=None, status=None, setup=None):
    cluster = Cluster(memory=memory, status=status)
    cluster.config(beats_load(origin, pec_asm.assemble(text, origin)))
    if setup:
        setup(cluster)
    cluster.config(beats_start(engine, thread, origin))
    cluster.run(10000)
    return cluster


def regs(cluster, engine=0, thread=0):
    return cluster.registers[(engine, thread)]


def expect_error(text, fragment):
    try:
        pec_asm.assemble(text)
    except pec_asm.AssemblyError as error:
        assert fragment in str(error), str(error)
        return
    raise AssertionError(f"no error for {text!r}")


# ------------------------------------------------------------------
# Assembler
# ------------------------------------------------------------------

def test_asm_encodings():
    words = pec_asm.assemble("""
        addi a0, a1, -5
        lw   a0, 8(a1)
        sb   t0, -1(sp)
        srai t1, t2, 31
        lui  a0, 0xfffff
        fence
        ecall
        ebreak
        sub  a0, a1, a2
        jalr a0, 12(a1)
        nop
        ret
    """)
    assert words == [0xFFB58513, 0x0085A503, 0xFE510FA3, 0x41F3D313, 0xFFFFF537, 0x0FF0000F,
                     0x00000073, 0x00100073, 0x40C58533, 0x00C58567, 0x00000013, 0x00008067]


def test_asm_labels_and_origin():
    text = """
    start:
        beq  a0, a1, done
        jal  ra, start
        j    start
        bnez a0, start
        beqz a0, done
    done:
        .word done, 0x12345678, -1
    """
    words = pec_asm.assemble(text, origin_word=100)
    assert words[0] == 0x00B50A63
    assert words[1] == 0xFFDFF0EF
    assert words[2] == 0xFF9FF06F
    assert words[3] == 0xFE051AE3
    assert words[4] == 0x00050263
    assert words[5] == 105 * 4
    assert words[6:] == [0x12345678, 0xFFFFFFFF]


def test_asm_li_is_two_words():
    for value in (0, 1, -1, 0x7FF, 0x800, -2048, -2049, 0x12345678, 0x80000000, 0xFFFFF800):
        words = pec_asm.assemble(f"li a0, {value}\necall")
        assert len(words) == 3
        cluster = run(f"li a0, {value}\necall")
        assert regs(cluster)[10] == value & MASK32


def test_asm_errors():
    expect_error("addi a0, a1, 2048", "out of range")
    expect_error("slli a0, a1, 32", "out of range")
    expect_error("lw a0, 0(q7)", "not a register")
    expect_error("frob a0", "unknown instruction")
    expect_error("j nowhere", "undefined label")
    expect_error("add a0, a1", "takes 3 operands")
    expect_error("x: nop\nx: nop", "defined twice")
    expect_error("beq a0, a1, . + 4096", "out of range")
    expect_error("lw a0, a1", "offset(register)")


# ------------------------------------------------------------------
# Integer instructions
# ------------------------------------------------------------------

def test_lui_auipc():
    cluster = run("""
        nop
        lui   a0, 0x80001
        auipc a1, 0x1
        auipc a2, 0
        ecall
    """, origin=2000)
    r = regs(cluster)
    assert r[10] == 0x80001000
    assert r[11] == (2002 * 4 + 0x1000)
    assert r[12] == 2003 * 4


def test_immediate_alu():
    cluster = run("""
        li    t0, -16
        addi  a0, t0, -1
        slti  a1, t0, 0
        sltiu a2, t0, -1
        sltiu a3, t0, 5
        xori  a4, t0, -1
        ori   a5, t0, 0x7FF
        andi  a6, t0, 0x7F0
        addi  a7, zero, -2048
        slti  s2, t0, -17
        ecall
    """)
    r = regs(cluster)
    assert r[10] == (-17) & MASK32
    assert r[11] == 1
    assert r[12] == 1
    assert r[13] == 0
    assert r[14] == 15
    assert r[15] == 0xFFFFFFFF
    assert r[16] == 0x7F0
    assert r[17] == 0xFFFFF800
    assert r[18] == 0


def test_shifts():
    cluster = run("""
        li   t0, 0x80000010
        slli a0, t0, 1
        srli a1, t0, 4
        srai a2, t0, 4
        srai a3, t0, 31
        li   t1, 33
        sll  a4, t0, t1
        srl  a5, t0, t1
        sra  a6, t0, t1
        slli a7, t0, 0
        ecall
    """)
    r = regs(cluster)
    assert r[10] == 0x00000020
    assert r[11] == 0x08000001
    assert r[12] == 0xF8000001
    assert r[13] == 0xFFFFFFFF
    assert r[14] == 0x00000020
    assert r[15] == 0x40000008
    assert r[16] == 0xC0000008
    assert r[17] == 0x80000010


def test_register_alu():
    cluster = run("""
        li   t0, 0x7FFFFFFF
        li   t1, -1
        add  a0, t0, t0
        sub  a1, zero, t0
        slt  a2, t1, t0
        sltu a3, t1, t0
        xor  a4, t0, t1
        or   a5, t0, t1
        and  a6, t0, t1
        add  a7, t1, t1
        sub  s2, t1, t0
        ecall
    """)
    r = regs(cluster)
    assert r[10] == 0xFFFFFFFE
    assert r[11] == 0x80000001
    assert r[12] == 1
    assert r[13] == 0
    assert r[14] == 0x80000000
    assert r[15] == 0xFFFFFFFF
    assert r[16] == 0x7FFFFFFF
    assert r[17] == 0xFFFFFFFE
    assert r[18] == 0x80000000


def test_x0_reads_zero_and_ignores_writes():
    cluster = run("""
        addi zero, zero, 5
        lui  x0, 0x12345
        li   s0, 0x4000
        lw   zero, 0(s0)
        jal  zero, next
    next:
        add  a0, zero, zero
        addi a1, x0, 7
        ecall
    """, memory={0x1000: 0xDEADBEEF})
    r = regs(cluster)
    assert r[0] == 0
    assert r[10] == 0
    assert r[11] == 7
    assert cluster.requests[(0, 0)] == [Request(0, 2, 0x4000, 0)]


def test_branches_taken_and_not():
    cases = [
        ("beq", 5, 5, True), ("beq", 5, 6, False),
        ("bne", 5, 6, True), ("bne", 5, 5, False),
        ("blt", -1, 1, True), ("blt", 1, -1, False),
        ("bge", 1, -1, True), ("bge", -1, 1, False), ("bge", 3, 3, True),
        ("bltu", 1, -1, True), ("bltu", -1, 1, False),
        ("bgeu", -1, 1, True), ("bgeu", 1, -1, False), ("bgeu", 3, 3, True),
    ]
    for mnemonic, left, right, taken in cases:
        cluster = run(f"""
            li   t0, {left}
            li   t1, {right}
            li   a0, 0
            {mnemonic} t0, t1, yes
            li   a0, 1
            ecall
        yes:
            li   a0, 2
            ecall
        """)
        assert regs(cluster)[10] == (2 if taken else 1), mnemonic


def test_jal_link_and_wrap():
    cluster = run("""
        jal  ra, .+8
        ecall
        li   a0, 1
        ecall
    """, origin=2047)
    r = regs(cluster)
    assert r[1] == 0x2000
    assert r[10] == 1
    assert cluster.pc[(0, 0)] == 3

    cluster = run("""
        jal  ra, .-4
    """, origin=0, setup=lambda c: c.load(2047, pec_asm.assemble("ecall")))
    assert regs(cluster)[1] == 4
    assert cluster.pc[(0, 0)] == 2047


def test_jalr_target_wrap_and_bit0():
    cluster = run("""
        li   t0, 0x2021
        jalr ra, 0(t0)
        ecall
        nop
        nop
        nop
        nop
        nop
        li   a0, 3
        ecall
    """)
    r = regs(cluster)
    assert r[1] == 12
    assert r[10] == 3

    cluster = run("""
        li   ra, 20
        jalr ra, 0(ra)
        ecall
        ecall
        ecall
        ecall
    """)
    assert regs(cluster)[1] == 12
    assert cluster.pc[(0, 0)] == 5


def test_misaligned_target_parks_without_link():
    for text in ("jal ra, .+6", "li t0, 10\njalr ra, 0(t0)", "beq zero, zero, .+6"):
        cluster = run("li ra, 99\n" + text + "\nli a0, 1\necall")
        r = regs(cluster)
        assert cluster.parked[(0, 0)]
        assert cluster.park_cause[(0, 0)] == "misaligned"
        assert r[1] == 99
        assert r[10] == 0
    cluster = run("li ra, 99\nbne zero, zero, .+6\nli a0, 1\necall")
    assert regs(cluster)[10] == 1


def test_illegal_and_system_park_without_effect():
    illegal = [0x00000000, 0xFFFFFFFF, 0x34011573, 0x02B50533, 0x40B51513, 0x02B55513,
               0x0005B503, 0x0005B023, 0x00B52063, 0x00051567, 0x0000000B]
    for word in illegal + [0x00000073, 0x00100073]:
        cluster = Cluster()
        cluster.load(0, pec_asm.assemble("li a0, 5\nli a1, 7") + [word]
                     + pec_asm.assemble("li a0, 9\necall"))
        cluster.start(0, 0, 0)
        cluster.run(100)
        r = regs(cluster)
        assert cluster.parked[(0, 0)], hex(word)
        assert cluster.pc[(0, 0)] == 4, hex(word)
        assert r[10] == 5 and r[11] == 7, hex(word)
        assert cluster.requests[(0, 0)] == []
        expected = "system" if word in (0x00000073, 0x00100073) else "illegal"
        assert cluster.park_cause[(0, 0)] == expected, hex(word)


def test_fence_is_noop():
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble("li a0, 5\nfence\nfence.i\nfence rw, w")
                 + [0xFFFFF58F] + pec_asm.assemble("addi a0, a0, 1\necall"))
    cluster.start(0, 0, 0)
    cluster.run(100)
    assert regs(cluster)[10] == 6
    assert regs(cluster)[11] == 0
    assert cluster.park_cause[(0, 0)] == "system"


def test_straight_line_wraps_at_store_end():
    cluster = Cluster()
    cluster.load(2046, pec_asm.assemble("addi a0, a0, 1\naddi a0, a0, 1", 2046))
    cluster.load(0, pec_asm.assemble("addi a0, a0, 1\necall"))
    cluster.start(0, 0, 2046)
    cluster.run(10)
    assert regs(cluster)[10] == 3
    assert cluster.retired[(0, 0)] == 4


def test_classify_matches_execution():
    generator = random.Random(7)
    opcodes = [0x37, 0x17, 0x6F, 0x67, 0x63, 0x03, 0x23, 0x13, 0x33, 0x0F, 0x73, 0x7F, 0x00]
    for _ in range(3000):
        word = (generator.getrandbits(25) << 7) | generator.choice(opcodes)
        cluster = Cluster()
        cluster.control_store[0] = word
        cluster.start(0, 0, 0)
        outcome = cluster.step(0, 0)
        assert pec_model.classify(word) == outcome.kind, hex(word)


# ------------------------------------------------------------------
# Local memory
# ------------------------------------------------------------------

def test_local_memory_lanes_and_extension():
    cluster = run("""
        li   t0, 0x80F1F2F3
        sw   t0, 0x10(zero)
        lw   a0, 0x13(zero)
        lb   a1, 0x13(zero)
        lbu  a2, 0x13(zero)
        lh   a3, 0x12(zero)
        lhu  a4, 0x13(zero)
        lh   a5, 0x11(zero)
        li   t1, 0x5A
        sb   t1, 0x15(zero)
        li   t1, 0xBEEF
        sh   t1, 0x1B(zero)
        sw   t0, 0x3FF(zero)
        lw   a6, 0x3FC(zero)
        ecall
    """)
    r = regs(cluster)
    local = cluster.local[0]
    assert r[10] == 0x80F1F2F3
    assert r[11] == 0xFFFFFF80
    assert r[12] == 0x80
    assert r[13] == 0xFFFF80F1
    assert r[14] == 0x80F1
    assert r[15] == 0xFFFFF2F3
    assert local[5] == 0x00005A00
    assert local[6] == 0xBEEF0000
    assert r[16] == 0x80F1F2F3
    assert local[255] == 0x80F1F2F3
    assert cluster.requests[(0, 0)] == []


def test_local_memory_per_engine_shared_by_threads():
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble("li t0, 77\nsw t0, 0x20(zero)\necall"))
    cluster.load(10, pec_asm.assemble("lw a0, 0x20(zero)\necall"))
    cluster.start(1, 0, 0)
    cluster.run()
    cluster.start(1, 5, 10)
    cluster.start(2, 5, 10)
    cluster.run()
    assert cluster.local[1][8] == 77
    assert regs(cluster, 1, 5)[10] == 77
    assert regs(cluster, 2, 5)[10] == 0


def test_local_window_rule_and_aliasing():
    cluster = run("""
        li   s0, 0
        lw   a0, 0x3FC(zero)
        lw   a1, 0x400(zero)
        lw   a2, -4(zero)
        lw   a3, 0x10(s0)
        sw   a3, 0x10(s0)
        ecall
    """)
    assert cluster.requests[(0, 0)] == [
        Request(0, 2, 0x400, 0), Request(0, 2, 0xFFFFFFFC, 0),
        Request(0, 2, 0x10, 0), Request(1, 2, 0x10, 0)]


# ------------------------------------------------------------------
# External references
# ------------------------------------------------------------------

def test_external_store_replication_and_lanes():
    cluster = run("""
        li  s0, 0x20000
        li  t0, 0x11223344
        sb  t0, 1(s0)
        sh  t0, 6(s0)
        sw  t0, 8(s0)
        sh  t0, 13(s0)
        sw  t0, 19(s0)
        ecall
    """)
    assert cluster.requests[(0, 0)] == [
        Request(1, 0, 0x20001, 0x44444444),
        Request(1, 1, 0x20006, 0x33443344),
        Request(1, 2, 0x20008, 0x11223344),
        Request(1, 1, 0x2000D, 0x33443344),
        Request(1, 2, 0x20013, 0x11223344),
    ]
    memory = cluster.memory
    assert memory[0x8000] == 0x00004400
    assert memory[0x8001] == 0x33440000
    assert memory[0x8002] == 0x11223344
    assert memory[0x8003] == 0x00003344
    assert memory[0x8004] == 0x11223344


def test_external_load_lanes_and_extension():
    memory = {0x8000: 0x8091A2B3, 0x8001: 0x7F0180FF}
    cluster = run("""
        li  s0, 0x20000
        lb  a0, 0(s0)
        lb  a1, 3(s0)
        lbu a2, 3(s0)
        lh  a3, 2(s0)
        lhu a4, 2(s0)
        lh  a5, 4(s0)
        lh  a6, 3(s0)
        lw  a7, 6(s0)
        lb  s2, 7(s0)
        ecall
    """, memory=memory)
    r = regs(cluster)
    assert r[10] == 0xFFFFFFB3
    assert r[11] == 0xFFFFFF80
    assert r[12] == 0x80
    assert r[13] == 0xFFFF8091
    assert r[14] == 0x8091
    assert r[15] == 0xFFFF80FF
    assert r[16] == 0xFFFF8091
    assert r[17] == 0x7F0180FF
    assert r[18] == 0x7F
    sizes = [request.size for request in cluster.requests[(0, 0)]]
    assert sizes == [0, 0, 0, 1, 1, 1, 1, 2, 0]


def test_error_status_writes_load_then_parks():
    memory = {0x100: 0xCAFEF00D}
    status = lambda request: 3 if request.addr & (1 << request.size) - 1 else 0
    cluster = run("""
        li  s0, 0x400
        lw  a0, 0(s0)
        lw  a1, 2(s0)
        li  a2, 1
        ecall
    """, memory=memory, status=status)
    r = regs(cluster)
    assert r[10] == 0xCAFEF00D
    assert r[11] == 0xCAFEF00D
    assert r[12] == 0
    assert cluster.parked[(0, 0)]
    assert cluster.park_cause[(0, 0)] == "status"
    assert cluster.pc[(0, 0)] == 4

    cluster = run("""
        li  s0, 0x400
        li  t0, 5
        sw  t0, 1(s0)
        li  a2, 1
        ecall
    """, memory={}, status=status)
    assert cluster.memory == {}
    assert cluster.park_cause[(0, 0)] == "status"
    assert regs(cluster)[12] == 0


def test_requests_in_program_order_per_thread():
    program = "li s0, {base}\nsw s0, 0(s0)\nlw a0, 0(s0)\nsb s0, 3(s0)\necall"
    cluster = Cluster()
    for thread in range(3):
        origin = 10 * thread
        cluster.load(origin, pec_asm.assemble(program.format(base=0x1000 * (thread + 1)), origin))
        cluster.start(2, thread, origin)
    cluster.run()
    for thread in range(3):
        base = 0x1000 * (thread + 1)
        assert cluster.requests[(2, thread)] == [
            Request(1, 2, base, base), Request(0, 2, base, 0), Request(1, 0, base + 3, 0)]
        assert regs(cluster, 2, thread)[10] == base
        assert cluster.retired[(2, thread)] == 6


# ------------------------------------------------------------------
# Configuration packets
# ------------------------------------------------------------------

def test_load_packet_and_wrap():
    cluster = Cluster()
    cluster.config(beats_load(2046, [1, 2, 3, 4]))
    assert cluster.control_store[2046:] == [1, 2]
    assert cluster.control_store[:2] == [3, 4]


def test_short_packet_keeps_written_words():
    cluster = Cluster()
    header = (1 << 28) | (5 << 16) | 100
    cluster.config([(1, 0, header), (0, 0, 11), (0, 1, 12), (0, 0, 13)])
    assert cluster.control_store[100:103] == [11, 12, 0]


def test_long_packet_drops_extra_words():
    cluster = Cluster()
    header = (1 << 28) | (2 << 16) | 100
    cluster.config([(1, 0, header), (0, 0, 11), (0, 0, 12), (0, 0, 13), (0, 1, 14), (0, 0, 15)])
    assert cluster.control_store[100:105] == [11, 12, 0, 0, 0]


def test_header_with_last_flag_ends_packet():
    cluster = Cluster()
    header = (1 << 28) | (2 << 16) | 100
    cluster.config([(1, 1, header), (0, 0, 11), (0, 1, 12)])
    assert cluster.control_store[100:102] == [0, 0]
    cluster.config([(1, 0, header & ~(0xFFF << 16)), (0, 0, 11), (0, 1, 12)])
    assert cluster.control_store[100:102] == [0, 0]


def test_unknown_type_dropped_to_last_beat():
    cluster = Cluster()
    start = beats_start(0, 1, 0)[0][2]
    for kind in (0x0, 0x4, 0xF):
        cluster.config([(1, 0, (kind << 28) | 100), (0, 0, start), (0, 1, start)])
        assert all(cluster.parked.values())
    cluster.config(beats_start(0, 1, 7))
    assert not cluster.parked[(0, 1)]


def test_first_flag_inside_packet_starts_new_packet():
    cluster = Cluster()
    header = (1 << 28) | (4 << 16) | 200
    cluster.config([(1, 0, header), (0, 0, 21)] + beats_start(3, 6, 200) + [(0, 0, 22), (0, 1, 23)])
    assert cluster.control_store[200:203] == [21, 0, 0]
    assert not cluster.parked[(3, 6)]
    assert cluster.pc[(3, 6)] == 200
    cluster.config([(1, 0, header), (0, 0, 31), (1, 0, (1 << 28) | (1 << 16) | 300), (0, 1, 32)])
    assert cluster.control_store[200:202] == [31, 0]
    assert cluster.control_store[300] == 32


def test_start_and_park_need_single_beat():
    cluster = Cluster()
    start = beats_start(1, 2, 50)[0][2]
    cluster.config([(1, 0, start), (0, 1, start)])
    assert cluster.parked[(1, 2)]
    cluster.config([(1, 0, start), (0, 0, 0), (0, 1, 0)])
    assert cluster.parked[(1, 2)]
    cluster.config(beats_start(1, 2, 50))
    assert not cluster.parked[(1, 2)]
    park = beats_park(1, 2)[0][2]
    cluster.config([(1, 0, park), (0, 1, park)])
    assert not cluster.parked[(1, 2)]
    cluster.config(beats_park(1, 2))
    assert cluster.parked[(1, 2)]
    assert cluster.commands == [("start", 1, 2, 50), ("park", 1, 2)]


def test_idle_beats_without_first_flag_dropped():
    cluster = Cluster()
    start = beats_start(0, 0, 9)[0][2]
    cluster.config([(0, 0, start), (0, 1, start), (0, 0, (1 << 28) | (1 << 16))])
    assert cluster.parked[(0, 0)]
    assert cluster.control_store[:2] == [0, 0]


def test_unused_header_bits_and_integer_beats():
    cluster = Cluster()
    noisy_start = (2 << 28) | 0x0C000000 | (3 << 24) | 0x00F80000 | (5 << 16) | 0xF800 | 0x123
    cluster.config([(3 << 32) | noisy_start])
    assert not cluster.parked[(3, 5)]
    assert cluster.pc[(3, 5)] == 0x123
    header = (1 << 28) | (1 << 16) | 0xF800 | 0x7FF
    cluster.config([(2 << 32) | header, (1 << 32) | 0xABCD])
    assert cluster.control_store[0x7FF] == 0xABCD


# ------------------------------------------------------------------
# Thread commands
# ------------------------------------------------------------------

def test_park_start_park_leaves_thread_parked():
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble("loop: j loop"))
    cluster.start(0, 3, 0)
    cluster.config(beats_park(0, 3) + beats_start(0, 3, 0) + beats_park(0, 3))
    assert cluster.parked[(0, 3)]
    cluster.run(100)
    assert cluster.retired[(0, 3)] == 0


def test_later_start_replaces_earlier():
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble("li a0, 1\necall\nli a0, 2\necall"))
    cluster.config(beats_start(0, 0, 0) + beats_start(0, 0, 3))
    cluster.run()
    assert regs(cluster)[10] == 2


def test_start_running_thread_restarts_it():
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble("li a0, 1\nloop: addi a1, a1, 1\nj loop\nli a0, 2\necall"))
    cluster.start(0, 0, 0)
    cluster.run(10)
    assert not cluster.parked[(0, 0)]
    cluster.start(0, 0, 4)
    cluster.run()
    assert regs(cluster)[10] == 2
    assert cluster.parked[(0, 0)]


def test_park_after_outstanding_reference():
    cluster = Cluster(memory={0x400: 42})
    cluster.load(0, pec_asm.assemble("li s0, 0x1000\nlw a0, 0(s0)\nli a1, 1\necall"))
    cluster.start(0, 0, 0)
    for _ in range(3):
        cluster.step(0, 0)
    cluster.park(0, 0)
    cluster.start(0, 0, 3)
    cluster.park(0, 0)
    assert cluster.parked[(0, 0)]
    assert regs(cluster)[10] == 42
    assert regs(cluster)[11] == 0
    assert cluster.requests[(0, 0)] == [Request(0, 2, 0x1000, 0)]


def test_registers_survive_start_and_reset():
    cluster = run("li a0, 1234\necall")
    cluster.config(beats_load(50, [0]))
    cluster.start(0, 0, 0)
    cluster.reset()
    assert all(cluster.parked.values())
    assert regs(cluster)[10] == 1234
    assert cluster.control_store[50] == 0
    assert cluster.control_store[0] != 0


# ------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------

def scheduled(text, depth=6):
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble(text))
    cluster.start(0, 0, 0)
    scheduler = pec_sched.Scheduler(pec_sched.Program(cluster), depth, trace=True)
    scheduler.run_to_end(20000)
    return [entry[0] for entry in scheduler.trace], cluster


def test_sched_latencies():
    cycles, _ = scheduled("""
        li  s0, 0x1000
        lw  t0, 0(s0)
        j   next
        nop
    next:
        beq zero, zero, last
        nop
    last:
        bne zero, zero, last
        ecall
    """)
    assert cycles[0] == 4
    assert cycles[3] - cycles[2] == 46
    assert cycles[4] - cycles[3] == 6
    assert cycles[5] - cycles[4] == 6
    assert cycles[6] - cycles[5] == 3


def test_sched_lone_thread_rate():
    for depth, expected in ((2, 0.4), (4, 2 / 3), (6, 1.0)):
        rates, _ = pec_sched.measure(pec_sched.StraightLine(), depth, warmup=200, cycles=3000)
        assert all(abs(rate - expected) < 0.01 for rate in rates), (depth, rates)


def test_sched_program_matches_model():
    text = """
        li   s0, 0x3000
        li   t0, 20
    loop:
        sw   t0, 0(s0)
        lw   t1, 0(s0)
        addi s0, s0, 4
        addi t0, t0, -1
        bnez t0, loop
        ecall
    """
    _, scheduled_cluster = scheduled(text)
    reference = run(text)
    assert scheduled_cluster.requests == reference.requests
    assert scheduled_cluster.memory == reference.memory
    assert scheduled_cluster.registers == reference.registers


def test_sched_bench_gate_at_chosen_depth():
    runs = [pec_sched.measure(pec_sched.SyntheticLoop(), 6, warmup=1000, cycles=8000,
                              start_cycle=pec_sched.engine_order)[0]]
    assert min(runs[0]) >= pec_sched.GATE_IPC, runs


# In thread order the engines run the same code one cycle apart. Under round robin they
# queue for the same pairs and stay locked: each engine repeats the issue of the engine
# before it one cycle later.
def test_sched_thread_order_locks_without_shared_reads():
    scheduler = pec_sched.Scheduler(pec_sched.SyntheticLoop(), 6, start_cycle=pec_sched.thread_order,
                                    trace=True, bank_policy="round robin")
    scheduler.run(3000)
    streams = [{(cycle, thread, word) for cycle, engine, thread, word, _ in scheduler.trace
                if engine == number and cycle < 2990} for number in range(4)]
    for number in range(1, 4):
        assert streams[number] == {(cycle + 1, thread, word) for cycle, thread, word in streams[number - 1]
                                   if cycle < 2989}
    rates, _ = pec_sched.measure(pec_sched.SyntheticLoop(), 6, warmup=1000, cycles=8000,
                                 start_cycle=pec_sched.thread_order, bank_policy="round robin")
    assert max(rates) < pec_sched.GATE_IPC, rates
    rates, _ = pec_sched.measure(pec_sched.SyntheticLoop(), 6, warmup=1000, cycles=8000,
                                 start_cycle=pec_sched.thread_order, bank_policy="shared")
    assert min(rates) >= pec_sched.GATE_IPC, rates


# Start orders held to the gate: engine order, thread order, thread order with the engines
# reversed and with the threads reversed, all engines at once, and random phases. Under the
# round robin alone the threads-reversed order and the start of all engines at once lock,
# as the thread order does (measure at depth 6: 0.855 and 0.868 on every engine).
def test_sched_bench_gate_every_start_order():
    starts = [pec_sched.engine_order, pec_sched.thread_order,
              pec_sched.thread_order_engines_reversed, pec_sched.thread_order_threads_reversed,
              pec_sched.same_cycle_order]
    starts += [pec_sched.random_phases(seed) for seed in range(8)]
    for start in starts:
        rates, _ = pec_sched.measure(pec_sched.SyntheticLoop(), 6, start_cycle=start)
        assert min(rates) >= pec_sched.GATE_IPC, rates


def fill(scheduler, engine, pair, cycle=0):
    scheduler.engines[engine].fill_register = {"thread": 0, "pair": pair, "words": [2 * pair],
                                               "generation": 0, "valid": cycle}


def granted(scheduler, cycle=0):
    return sorted(number for number, _ in scheduler.landings.get(cycle + pec_sched.GRANT_TO_LAND, []))


# Pairs 5 and 9 lie in bank 1. A shared read serves the winner and the engines after it in
# the rotation up to the first that asks for another pair.
def test_sched_shared_read_grants_the_engines_behind_the_winner():
    scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, bank_policy="shared")
    scheduler.bank_pointers[1] = 2
    for engine, pair in ((0, 5), (1, 9), (2, 5), (3, 5)):
        fill(scheduler, engine, pair)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [0, 2, 3]
    assert scheduler.engines[1].fill_register is not None
    assert scheduler.bank_pointers[1] == 3
    scheduler.arbitrate_banks(1)
    assert granted(scheduler, 1) == [1]

    scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, bank_policy="shared")
    for engine, pair in ((0, 5), (1, 9), (2, 5), (3, 5)):
        fill(scheduler, engine, pair)
    for cycle, expected in ((0, [0]), (1, [1]), (2, [2, 3])):
        scheduler.arbitrate_banks(cycle)
        assert granted(scheduler, cycle) == expected


def test_sched_shared_by_all_grants_every_engine_of_the_pair():
    scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, bank_policy="shared by all")
    for engine, pair in ((0, 5), (1, 9), (2, 5), (3, 5)):
        fill(scheduler, engine, pair)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [0, 2, 3]


def test_sched_round_robin_grants_one_engine_a_bank():
    scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, bank_policy="round robin")
    for engine in range(4):
        fill(scheduler, engine, 5)
    for cycle in range(4):
        scheduler.arbitrate_banks(cycle)
        assert granted(scheduler, cycle) == [cycle]


# ------------------------------------------------------------------
# Thread-0 priority
# ------------------------------------------------------------------

THREAD0_EVENTS = """
    li   s0, 0x1000
    lw   t0, 0(s0)
    addi t1, t1, 1
    lw   t0, 4(s0)
    j    next
    nop
next:
    beq  zero, zero, last
    nop
last:
    bne  zero, zero, last
    lw   t0, 8(s0)
    addi t1, t1, 1
    ecall
"""

THREAD0_LOOP = """
    li   s0, 0x1000
loop:
    lw   t0, 0(s0)
    addi t1, t1, 1
    addi t2, t2, 1
    j    loop
"""


def thread0_trace(text, priority, others=True, first_start=0, cycles=3000):
    """Thread 0 runs the text. Threads 1 to 7 run ALU loops of different lengths, which
    keep them ready apart from their own jumps."""
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble(text))
    cluster.start(0, 0, 0)
    for thread in range(1, 8) if others else ():
        origin = 256 * thread
        body = "\n".join(["    addi a0, a0, 1"] * (3 * thread + 5))
        cluster.load(origin, pec_asm.assemble(f"spin:\n{body}\n    j    spin\n", origin))
        cluster.start(0, thread, origin)
    scheduler = pec_sched.Scheduler(pec_sched.Program(cluster), 6, trace=True,
                                    thread0_priority=priority,
                                    start_cycle=lambda engine, thread: first_start if thread == 0 else 0)
    scheduler.run(cycles)
    return scheduler.trace


def gaps(cycles):
    return [later - earlier for earlier, later in zip(cycles, cycles[1:])]


def test_sched_thread0_picked_when_ready():
    def issues(priority, others):
        trace = thread0_trace(THREAD0_EVENTS, priority, others, first_start=200)
        return [entry[0] for entry in trace if entry[2] == 0]

    alone = issues(False, others=False)
    ruled = issues(True, others=True)
    plain = issues(False, others=True)
    assert len(alone) == len(ruled) == len(plain) == 11
    # start, load return, taken jump, taken branch, branch not taken, load return
    assert ruled[0] == alone[0] == 204
    assert gaps(ruled)[2:] == gaps(alone)[2:] == [46, 1, 46, 6, 6, 3, 46, 1]
    assert gaps(plain)[2:] != gaps(alone)[2:]


def test_sched_thread0_others_keep_round_robin():
    trace = thread0_trace(THREAD0_LOOP, True)
    assert sum(1 for entry in trace if entry[2] == 0) > 40
    others = [entry[2] for entry in trace if entry[2] != 0]
    turns = [thread for index, thread in enumerate(others) if index == 0 or others[index - 1] != thread]
    assert len(turns) > 200
    assert all(later == earlier % 7 + 1 for earlier, later in zip(turns, turns[1:])), turns


# ------------------------------------------------------------------
# Refill priority of thread 0
# ------------------------------------------------------------------

def refill_scheduler():
    return pec_sched.Scheduler(pec_sched.StraightLine(), 6, thread0_priority=True, thread0_refill=True)


def fill0(scheduler, engine, pair, cycle=0):
    scheduler.engines[engine].zero_register = {"thread": 0, "pair": pair, "words": [2 * pair],
                                               "generation": 0, "valid": cycle}


def fill1(scheduler, engine, pair, cycle=0):
    scheduler.engines[engine].fill_register = {"thread": 1, "pair": pair, "words": [2 * pair],
                                               "generation": 0, "valid": cycle}


def write_item(scheduler, word, due, order=0):
    done = []
    scheduler.queue_item({"due": due, "order": order, "bank": (word >> 1) % pec_sched.BANKS,
                          "pair": word >> 1, "apply": lambda: done.append(word)})
    return done


# Pairs 5, 9 and 13 lie in bank 1. Thread 0 of every engine goes first, and the thread-0
# requests take turns in a rotation of their own.
def test_sched_refill0_thread0_first_at_the_bank():
    scheduler = refill_scheduler()
    fill1(scheduler, 0, 5)
    fill0(scheduler, 1, 9)
    fill1(scheduler, 2, 9)
    fill0(scheduler, 3, 13)
    for cycle, expected in ((0, [1]), (1, [3]), (2, [0]), (3, [2])):
        scheduler.arbitrate_banks(cycle)
        assert granted(scheduler, cycle) == expected, (cycle, granted(scheduler, cycle))

    # a request of threads 1 to 7 for the pair of thread 0 shares its read when no request
    # of its class for another row is ahead of it
    for pointer, expected in ((2, [1, 2]), (0, [1])):
        scheduler = refill_scheduler()
        scheduler.class_pointers[1][1] = pointer
        fill1(scheduler, 0, 5)
        fill0(scheduler, 1, 9)
        fill1(scheduler, 2, 9)
        scheduler.arbitrate_banks(0)
        assert granted(scheduler) == expected, (pointer, granted(scheduler))


# A request of threads 1 to 7 that a bank refused keeps its place while its engine shows
# thread 0, so a request behind it in the rotation waits.
def test_sched_refill0_hidden_request_keeps_its_place():
    scheduler = refill_scheduler()
    fill1(scheduler, 0, 5)
    fill0(scheduler, 1, 9)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [1]
    assert scheduler.engines[0].waiting_bank == 1
    fill0(scheduler, 0, 6, cycle=1)
    fill1(scheduler, 2, 13, cycle=1)
    scheduler.arbitrate_banks(1)
    assert granted(scheduler, 1) == [0]
    assert scheduler.engines[2].fill_register is not None
    scheduler.arbitrate_banks(2)
    assert granted(scheduler, 2) == [0]


# A write yields its bank to thread 0 once, never twice in a row and never to a request
# of the row that it writes. Without the ECO the write always takes its bank.
def test_sched_refill0_write_yields_once():
    scheduler = refill_scheduler()
    done = write_item(scheduler, 26, due=0)
    fill0(scheduler, 0, 5)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [0] and not done
    assert not scheduler.cfg_ready(1)
    fill0(scheduler, 1, 9, cycle=1)
    scheduler.arbitrate_banks(1)
    assert granted(scheduler, 1) == [] and done == [26]
    assert scheduler.cfg_ready(2)

    scheduler = refill_scheduler()
    done = write_item(scheduler, 10, due=0)
    fill0(scheduler, 0, 5)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [] and done == [10]

    scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, thread0_priority=True)
    done = write_item(scheduler, 26, due=0)
    fill(scheduler, 0, 5)
    scheduler.arbitrate_banks(0)
    assert granted(scheduler) == [] and done == [26]


# Threads 1 to 7 take a turn after three cycles hidden, when thread 0's register is
# granted and reloads. Both registers and the pairs in flight share four places.
def test_sched_refill0_turn_and_places():
    for rtl_timing in (False, True):
        for hidden_run, turn in ((2, None), (3, 5)):
            scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, thread0_priority=True,
                                            thread0_refill=True, rtl_timing=rtl_timing)
            scheduler.start(0, 0, 0)
            scheduler.start(0, 1, 100)
            engine = scheduler.engines[0]
            fill1(scheduler, 0, 51)
            engine.hidden_run = hidden_run
            engine.zero_granted = 4
            scheduler.cycle = 4
            scheduler.select_refill(engine, 4)
            assert engine.zero_register is not None, (rtl_timing, hidden_run)
            assert engine.turn_cycle == turn, (rtl_timing, hidden_run)
    shown, hidden = scheduler.presented(engine, 5)
    assert shown is engine.fill_register and hidden is None

    # plan timing counts thread 0's new request, RTL timing decides both on one count
    for rtl_timing, in_flight, loads in ((False, 2, (True, False)), (True, 2, (True, True)),
                                         (True, 3, (True, False))):
        scheduler = pec_sched.Scheduler(pec_sched.StraightLine(), 6, thread0_priority=True,
                                        thread0_refill=True, rtl_timing=rtl_timing)
        scheduler.start(0, 0, 0)
        scheduler.start(0, 1, 100)
        engine = scheduler.engines[0]
        engine.in_flight = in_flight
        scheduler.select_refill(engine, 0)
        found = (engine.zero_register is not None, engine.fill_register is not None)
        assert found == loads, (rtl_timing, in_flight, found)

        # without a want of thread 0 the last place goes to threads 1 to 7
        engine.zero_register = engine.fill_register = None
        engine.in_flight = 3
        engine.threads[0].pending = 6
        scheduler.select_refill(engine, 1)
        assert engine.zero_register is None and engine.fill_register is not None, rtl_timing


# ------------------------------------------------------------------
# RTL timing and the bench's cases
# ------------------------------------------------------------------

def scheduled_rtl(text, starts, rtl_timing, cycles=200):
    cluster = Cluster()
    cluster.load(0, pec_asm.assemble(text))
    scheduler = pec_sched.Scheduler(pec_sched.Program(cluster), 6, trace=True, rtl_timing=rtl_timing)
    for cycle in range(cycles):
        for thread, word in starts.get(cycle, []):
            cluster.start(0, thread, word)
            scheduler.start(0, thread, word)
        scheduler.step()
    return scheduler.trace


def test_sched_rtl_timing_takes_seven_cycles_a_transfer():
    text = """
        li  s0, 0x1000
        lw  t0, 0(s0)
        j   next
        nop
    next:
        beq zero, zero, last
        nop
    last:
        bne zero, zero, last
        ecall
    """
    for rtl_timing, transfer in ((False, 6), (True, 7)):
        trace = scheduled_rtl(text, {0: [(0, 0)]}, rtl_timing)
        cycles = [entry[0] for entry in trace]
        assert cycles[0] == 4
        assert gaps(cycles)[2:] == [46, transfer, transfer, 3], (rtl_timing, gaps(cycles))


# Thread 1 starts a cycle after thread 0. In RTL timing the engine's refill takes thread
# 0's second pair between the two first pairs, so thread 0 runs on into it.
def test_sched_rtl_timing_first_pairs_take_turns():
    text = "\n".join(["    addi a0, a0, 1"] * 12) + "\nspin:\n    j    spin\n"
    starts = {0: [(0, 0)], 1: [(1, 0)]}
    for rtl_timing, expected in ((False, [0, 0, 1, 1]), (True, [0, 0, 0, 0])):
        trace = scheduled_rtl(text, starts, rtl_timing, cycles=40)
        threads = [entry[2] for entry in trace[:4]]
        assert threads == expected, (rtl_timing, trace[:6])


# Bench figures of the workload run (make sim on the closed RTL, make sim with the
# thread-0 patch alone, make eco-sim with every patch), which the replay of the same case
# file reproduces in RTL timing.
BENCH_WORKLOAD = {
    "closed": (511.1, 514.7, 512.3),
    "pick":   (514.1, 513.3, 512.3),
    "eco":    (510.5, 513.3, 512.3),
}


def test_bench_replay_matches_the_workload_run():
    here = os.path.dirname(os.path.abspath(__file__))
    case = os.path.join(here, "..", "tests", "cases", "workload.hex")
    for design, expected in BENCH_WORKLOAD.items():
        figures = pec_bench.replay(case, design, "rtl")
        found = tuple(figures[f"mips_{name}"] for name in pec_bench.ORDER_NAMES)
        assert found == expected, (design, found)


# ------------------------------------------------------------------
# Runner without pytest
# ------------------------------------------------------------------

if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    failures = 0
    for name in names:
        try:
            globals()[name]()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(names) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
