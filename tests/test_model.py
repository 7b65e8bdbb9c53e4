import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import spa_model as m  # noqa: E402
from spa_asm import Script, uop  # noqa: E402


def new_model(words=None, address=0x1000):
    model = m.SpaModel()
    for index, word in enumerate(words or []):
        model.store_word(address + 4 * index, word)
    return model, Script(model)


def run_kernel(rows, inputs, out_length=4, loop0=(0, 0, 0)):
    """Run rows from microcode row 0 with inputs[k] as IN k (one list per stream); return the model."""
    model, script = new_model()
    for k, words in enumerate(inputs):
        for index, word in enumerate(words):
            model.store_word(0x1000 * (k + 1) + 4 * index, word)
        script.transfer("L", 0x1000 * (k + 1), len(words), k, 0)
        script.start(m.LSTART)
        script.wait_idle()
        script.stream(k, k, 0, len(words))
    script.load_ucode(0, rows)
    script.kernel(0, len(rows) - 1, loop0=loop0)
    script.stream(4, 0, 128, out_length)
    script.stream(5, 1, 128, out_length)
    script.start(m.KSTART)
    script.wait_idle()
    return model


# MULTIPLIER

@pytest.mark.parametrize("a, b, product", [
    (1, 0x4000, 1),            # 0.5 rounds up
    (-1, 0x4000, 0),           # -0.5 rounds up to 0
    (-1, 0x4001, -1),
    (0x4000, 0x4000, 0x2000),
    (0x7FFF, 0x7FFF, 32766),
    (-0x8000, -0x8000, 32768),  # the one product that leaves 16 bits
    (3, 0x2AAB, 1),
])
def test_rounded_product(a, b, product):
    assert m.rounded_product(a, b) == product


def test_mac_sequence_rounds_and_saturates():
    a = 0x40006000          # halves 0x4000 and 0x6000
    b = 0x70005000          # halves 0x7000 and 0x5000
    accumulators = m.mul_operation(m.MUL_MUL, a, b, [0, 0])
    assert accumulators == [15360, 14336]
    assert m.mul_result(accumulators) == 0x38003C00
    accumulators = m.mul_operation(m.MUL_MAC, a, b, accumulators)
    assert m.mul_result(accumulators) == 0x70007800
    accumulators = m.mul_operation(m.MUL_MAC, a, b, accumulators)
    assert accumulators == [46080, 43008]
    assert m.mul_result(accumulators) == 0x7FFF7FFF


def test_mac_negative_saturation_and_recovery():
    a, b = 0x80008000, 0x7FFF7FFF     # -32768 * 32767 per half
    accumulators = m.mul_operation(m.MUL_MUL, a, b, [0, 0])
    assert m.s32(accumulators[0]) == -32767
    accumulators = m.mul_operation(m.MUL_MAC, a, b, accumulators)
    assert m.mul_result(accumulators) == 0x80008000
    # the accumulator keeps 32 bits, so one positive step does not leave saturation
    accumulators = m.mul_operation(m.MUL_MAC, 0x7FFF7FFF, 0x7FFF7FFF, accumulators)
    assert m.s32(accumulators[0]) == -32767 * 2 + 32766
    assert m.mul_result(accumulators) == 0x80008000


def test_multiplier_nop_and_reserved_keep_accumulators():
    accumulators = [5, 7]
    assert m.mul_operation(m.MUL_NOP, 1, 2, accumulators) == [5, 7]
    assert m.mul_operation(m.MUL_RESERVED, 1, 2, accumulators) == [5, 7]


# ALU

@pytest.mark.parametrize("op, a, b, result", [
    (m.ALU_ADDS16, 0x7FFF0001, 0x00017FFF, 0x7FFF7FFF),
    (m.ALU_SUBS16, 0x80000005, 0x00010007, 0x8000FFFE),
    (m.ALU_ADDS16, 0x80008000, 0x80008000, 0x80008000),
    (m.ALU_SUBS16, 0x7FFF7FFF, 0x80018001, 0x7FFF7FFF),
    (m.ALU_ADD, 0xFFFFFFFF, 0x00000002, 0x00000001),
    (m.ALU_SUB, 0x00000001, 0x00000002, 0xFFFFFFFF),
    (m.ALU_SHL, 0x12345678, 0xFFFFFFE4, 0x23456780),
    (m.ALU_SHR, 0x87654321, 0x0000001F, 0x00000001),
    (m.ALU_SRA, 0x87654321, 0x0000001F, 0xFFFFFFFF),
    (m.ALU_SRA, 0xDEADBEEF, 0x00000020, 0xDEADBEEF),
    (m.ALU_CLT, 0x80000000, 0x00000001, 1),
    (m.ALU_CLTU, 0x80000000, 0x00000001, 0),
    (m.ALU_CEQ, 0x00000005, 0x00000005, 1),
])
def test_alu(op, a, b, result):
    assert m.alu_operation(op, a, b, 0)[0] == result


def test_select_follows_condition():
    _, condition = m.alu_operation(m.ALU_CLT, 1, 2, 0)
    assert m.alu_operation(m.ALU_SEL, 10, 20, condition)[0] == 10
    _, condition = m.alu_operation(m.ALU_CEQ, 1, 2, condition)
    assert m.alu_operation(m.ALU_SEL, 10, 20, condition)[0] == 20
    assert m.alu_operation(m.ALU_NOP, 10, 20, condition) == ("keep", condition)


# SEQUENCER

def test_nested_loops():
    trace = m.kernel_trace(0, 5, (1, 4, 2), (2, 3, 3))
    assert trace == [0, 1, 2, 3, 2, 3, 2, 3, 4, 1, 2, 3, 2, 3, 2, 3, 4, 5]


@pytest.mark.parametrize("count", [0, 1])
def test_count_zero_and_one_run_once(count):
    assert m.kernel_trace(0, 2, (1, 1, count), (0, 0, 0)) == [0, 1, 2]


def test_loops_sharing_an_end():
    assert m.kernel_trace(10, 11, (10, 10, 3), (10, 10, 2)) == [10] * 6 + [11]


def test_program_counter_wraps_within_its_macro():
    assert m.kernel_trace(0x1FE, 0x101, (0, 0, 0), (0, 0, 0)) == [0x1FE, 0x1FF, 0x100, 0x101]
    assert m.kernel_trace(253, 2, (253, 2, 2), (0, 0, 0)) == [253, 254, 255, 0, 1, 2] * 2


def test_loop_end_never_reached():
    assert m.kernel_trace(0, 3, (1, 7, 5), (0, 0, 0)) == [0, 1, 2, 3]


# STREAMS

@pytest.mark.parametrize("length, counts", [
    (1, [1, 0, 0, 0]), (7, [2, 2, 2, 1]), (10, [3, 3, 2, 2]), (2048, [512] * 4),
])
def test_cluster_word_counts(length, counts):
    assert [m.cluster_count(length, c) for c in range(4)] == counts


def test_load_places_words_and_zeroes_half_rows():
    model, script = new_model([0x100 + i for i in range(10)])
    script.transfer("L", 0x1000, 10, 2, 255)
    script.start(m.LSTART)
    script.wait_idle()
    # cluster 1 holds words 1, 5 and 9 in rows 255 and 0 of bank 2
    assert model.srf[1][2][510:512] == [0x101, 0x105]
    assert model.srf[1][2][0:2] == [0x109, 0]
    assert model.srf[3][2][510:512] == [0x103, 0x107]
    assert model.srf[3][2][0:2] == [None, None]


def test_burst_split_at_4kb():
    bursts = m.unit_bursts(0x0F40, 100)
    assert [(address, beats) for address, beats, _ in bursts] == [(0x0F40, 12), (0x1000, 13)]
    bursts = m.unit_bursts(0x1F88, 80)
    assert [(address, beats) for address, beats, _ in bursts] == [(0x1F80, 8), (0x2000, 12)]
    assert [beats for _, beats, _ in m.unit_bursts(0, 2048)] == [16] * 32


def test_wstrb_of_ten_word_store():
    assert m.unit_bursts(0x1000, 10) == [(0x1000, 3, [0xFFFF, 0xFFFF, 0x00FF])]
    assert m.word_strobe(0x2008) == 0x0F00


def test_ten_word_store_leaves_neighbours():
    model, script = new_model([0x100 + i for i in range(10)])
    for index in range(16):
        model.store_word(0x2000 + 4 * index, 0xEEEEEEEE)
    script.transfer("L", 0x1000, 10, 0, 0)
    script.start(m.LSTART)
    script.wait_idle()
    script.transfer("S", 0x2004, 10, 0, 0)
    script.start(m.SSTART)
    script.wait_idle()
    assert [model.read_word(0x2000 + 4 * i) for i in range(12)] == \
        [0x100 + i for i in range(10)] + [0xEEEEEEEE] * 2


def test_strided_and_indexed_addresses():
    model, script = new_model([i for i in range(64)], 0x3000)
    model.store_word(0x1000, 2)
    model.store_word(0x1004, (-1) & m.MASK32)
    script.transfer("L", 0x1000, 2, 0, 0)
    script.start(m.LSTART)
    script.wait_idle()
    script.transfer("L", 0x3002, 4, 1, 0, mode=1, stride=6)
    script.start(m.LSTART)
    script.wait_idle()
    assert model.stream_words(0x100, 4) == [0, 2, 3, 5]      # 0x3000, 0x3008, 0x300C, 0x3014
    script.wr(m.INDEX_SRF, 0)
    script.transfer("L", 0x3010, 2, 2, 0, mode=2)
    script.start(m.LSTART)
    script.wait_idle()
    assert model.stream_words(0x200, 2) == [6, 3]


def test_undecoded_loads_return_their_address_with_decerr():
    model, script = new_model([0x55555555] * 8, 0x2340)
    script.transfer("L", 0x01002340, 8, 0, 0)
    script.start(m.LSTART)
    script.wait_idle()
    assert model.stream_words(0x000, 8) == [0x01002340 + 4 * i for i in range(8)]
    assert script.rd(m.ERROR) == m.AXI_READ
    script.wr(m.ERROR, m.AXI_READ)
    script.transfer("L", 0x000FFFF8, 4, 1, 0, mode=1, stride=4)
    script.start(m.LSTART)
    script.wait_idle()
    assert model.stream_words(0x100, 4) == [0, 0, 0x00100000, 0x00100004]
    assert script.rd(m.ERROR) == m.AXI_READ


def test_undecoded_store_is_dropped_with_decerr():
    model, script = new_model([9] * 4, 0x1000)
    model.store_word(0x4000, 0x77777777)
    script.transfer("L", 0x1000, 4, 0, 0)
    script.start(m.LSTART)
    script.wait_idle()
    script.transfer("S", 0x01004000, 4, 0, 0)
    script.start(m.SSTART)
    script.wait_idle()
    assert model.read_word(0x4000) == 0x77777777
    assert script.rd(m.ERROR) == m.AXI_WRITE


# REGISTERS

def test_register_map():
    model, script = new_model()
    assert model.read(m.ID) == (0x53504101, 0)
    script.wr(m.LOAD_LENGTH, m.MASK32)
    assert model.read(m.LOAD_LENGTH)[0] == 0xFFF
    script.wr(0x7F, 1)
    assert model.read(0x7F)[0] == 0
    script.wr(m.UCODE_ADDR, 511)
    script.wr(m.UCODE_DATA3, 1)
    assert model.read(m.UCODE_ADDR)[0] == 0
    assert model.ucode[511] == 1 << 96


def test_active_macro_write_is_refused():
    model, script = new_model()
    script.load_ucode(0, [uop()] * 2)
    script.kernel(0, 1, loop0=(1, 1, 100))
    script.start(m.KSTART)
    script.load_ucode(1, [uop(alu0=("ADD", 0, 0))])
    assert model.read(m.UCODE_ADDR)[0] == 1
    assert model.read(m.ERROR)[0] == m.UCODE_ACTIVE
    assert model.read(m.IRQ_STATUS)[0] & m.IRQ_ERROR
    script.load_ucode(256, [5])
    assert model.ucode[256] == 5 and model.read(m.UCODE_ADDR)[0] == 257
    script.start(m.KSTART)
    assert model.read(m.ERROR)[0] == m.UCODE_ACTIVE | m.START_BUSY


def test_start_after_unknown_time_is_refused_by_the_model():
    model, script = new_model()
    script.load_ucode(0, [uop()])
    script.kernel(0, 0, loop0=(0, 0, 10))
    script.start(m.KSTART)
    script.wait(20)
    with pytest.raises(m.ModelError):
        script.start(m.KSTART)


# KERNEL TIMING

def test_unit_latencies():
    words = [[0x00030002 + 0x10000 * i for i in range(4)], [0x00020001] * 4]
    rows = [
        uop(write={0: ("IN0", 0), 1: ("IN1", 0), 4: ("IN0", 0), 5: ("IN1", 0), 6: ("IN0", 0)}),
        uop(alu0=("ADD", 0, 0), mul=("MUL", 0, 0), send=0, perm=(1, 2, 3, 0)),
        uop(),
        uop(out0="ALU0"),
        uop(out0="RECV"),
        uop(out0="MUL"),
    ]
    model = run_kernel(rows, words, out_length=12)
    outputs = model.last_outputs
    # cluster 0 receives cluster 1's word, and 3 * 2 and 2 * 1 round to zero in Q15
    assert outputs[0][0] == [0x00050003, 0x00040002, 0]
    assert outputs[2][0][0] == 0x00070003


def test_alu_result_not_ready_after_one_cycle():
    rows = [
        uop(write={0: ("IN0", 0), 1: ("IN1", 0)}),
        uop(alu0=("ADD", 0, 0)),
        uop(out0="ALU0"),
        uop(out0="ALU0"),
    ]
    model = run_kernel(rows, [[1, 2, 3, 4], [10, 20, 30, 40]], out_length=8)
    assert [model.last_outputs[c][0] for c in range(4)] == [[None, 11], [None, 22], [None, 33], [None, 44]]


def test_lrf_address_at_depth():
    rows = [
        uop(write={0: ("IN0", 0), 1: ("IN1", 0)}, pop=(0, 1)),
        uop(write={0: ("IN0", 8), 1: ("IN1", 15)}),
        uop(alu0=("ADD", 0, 0)),
        uop(alu0=("ADD", 8, 0)),
        uop(alu0=("OR", 12, 15), out0="ALU0"),
        uop(out0="ALU0"),
        uop(out0="ALU0"),
    ]
    model = run_kernel(rows, [[1, 2, 3, 4, 100, 200, 300, 400], [10, 20, 30, 40] * 2], out_length=12)
    assert model.last_outputs[0][0] == [11, 10, 0]


def test_lrf_reads_between_depth_and_seven_are_zero():
    rows = [uop(write={4: ("IN0", w), 5: ("IN1", w)}, pop=(0, 1)) for w in range(4)]
    rows += [uop(mul=("MUL", 4 + w, w)) for w in range(4)] + [uop(mul=("MUL", 0, 1))]
    rows += [uop(), uop(), uop(), uop(out0="MUL")]
    halves = [0x40004000, 0x20002000, 0x10001000, 0x08000800]
    model = run_kernel(rows, [halves * 4, halves * 4], out_length=4)
    assert model.last_outputs[0][0] == [0x20002000]
    rows[4:8] = [uop(mul=("MUL", w, 4 + w)) for w in range(4)]
    rows[8] = uop()
    model = run_kernel(rows, [halves * 4, halves * 4], out_length=4)
    assert model.last_outputs[0][0] == [0]


def test_read_past_end_is_undefined():
    rows = [uop(pop=(0,)), uop(pop=(0,))]
    with pytest.raises(m.ModelError):
        run_kernel(rows, [[1, 2, 3, 4]])


def test_pushes_past_length_are_dropped():
    rows = [uop(write={0: ("IN0", 0), 1: ("IN0", 0)}), uop(alu0=("ADD", 0, 0)), uop(),
            uop(out0="ALU0"), uop(out0="ALU0")]
    model = run_kernel(rows, [[1, 2, 3, 4]], out_length=6)
    assert [model.last_outputs[c][0] for c in range(4)] == [[2, 2], [4, 4], [6], [8]]
    assert model.srf[2][0][256:258] == [6, 0]


# RESET

def test_reset_leaves_interrupted_store_unknown():
    model, script = new_model([7] * 64)
    for index in range(80):
        model.store_word(0x8000 - 32 + 4 * index, 0x11111111)
    script.transfer("L", 0x1000, 64, 0, 0)
    script.start(m.LSTART)
    script.wait_idle()
    script.wr(m.IRQ_ENABLE, 3)
    script.transfer("S", 0x8000, 64, 0, 0)
    script.start(m.SSTART)
    script.event(m.EVENT_RESET)
    assert model.read_word(0x8000) is None and model.read_word(0x80FC) is None
    assert model.read_word(0x7FFC) == 0x11111111 and model.read_word(0x8100) == 0x11111111
    assert model.read(m.IRQ_ENABLE)[0] == 0
    assert model.srf[0][0][0] == 7


# GENERATED CASES

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(committed))
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name),
                                                   files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
