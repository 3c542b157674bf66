#!/usr/bin/env python3
"""Self-check of the reference model, for pytest or plain python3."""

import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases
import qeq_model as model

ONE = 1 << 20
SUM_ONE = 1 << 32
SCALAR_ONE = 1 << 24


# Stimulus encoding

def flit(value):
    return model.OP_FLIT << 136 | value


def config_packet(writes):
    lines = [flit(model.FLIT_CONFIG << 124 | len(writes) << 116)]
    lines += [flit(data & model.MASK64 | index << 64 | target << 72) for target, index, data in writes]
    return lines


def records(values):
    return [model.OP_RECORD << 136 | value for value in values]


def element_word(hardness, chi, inverse):
    return hardness << 46 | (chi & 0xFFFFFF) << 22 | inverse


def configuration(table, tolerance=1, limit=4):
    writes = [(0, index, word) for index, word in enumerate(table)]
    writes += [(1, 1, tolerance), (1, 2, limit), (1, 3, 128), (1, 0, 1)]
    return config_packet(writes[:255]) + config_packet(writes[255:])


def two_atom_table():
    # Two elements of hardness 2 and electronegativity 1 and 3, so H = 2I and chi = (1, 3)
    table = [0] * 256
    table[224] = element_word(2 << 14, 1 << 19, 1 << 21)
    table[225] = element_word(2 << 14, 3 << 19, 1 << 21)
    return table


def two_atom_step():
    return records([make_cases.record(0, 0, 0), make_cases.record(1, 1, 1), make_cases.end_of_step(2)])


def word(*values):
    return sum((value & model.MASK32) << (32 * position) for position, value in enumerate(values))


def beat(*values):
    return sum((value & model.MASK64) << (64 * position) for position, value in enumerate(values))


# Tests

def test_two_atom_example():
    stimulus = configuration(two_atom_table()) + two_atom_step() + [0]
    block = model.run_stimulus(stimulus)
    report = block.steps[0]
    assert report["mu"] == 2 * SCALAR_ONE
    assert report["iterations"] == 1 and report["done"] == [True, True]
    assert block.outputs["charges"][0] == word(ONE // 2, -ONE // 2)
    assert not any(block.outputs["charges"][1:])
    assert block.outputs["reduce"] == [
        beat(5 * SUM_ONE, 1 * SUM_ONE, 10 * SUM_ONE, 2 * SUM_ONE),
        beat(5 * SUM_ONE, 1 * SUM_ONE, 0, 0),
        beat(0, 0, 0, 0),
        beat(-2 * SUM_ONE, -1 * SUM_ONE, 0, 0),
    ]
    assert block.outputs["status"] == [1 | 1 << 16 | 1 << 17]
    assert len(block.outputs["home"]) == 2 * 128
    assert block.outputs["home"][128] == word(-ONE // 2, -ONE // 2, -3 * ONE // 2, -ONE // 2)


def test_history_fill():
    stimulus = configuration(two_atom_table()) + 3 * two_atom_step() + [0]
    block = model.run_stimulus(stimulus)
    statuses = block.outputs["status"]
    assert [(status >> 22) & 3 for status in statuses] == [0, 1, 2]
    assert [status >> 48 for status in statuses] == [0, 1, 2]
    solution = word(-ONE // 2, -ONE // 2, -3 * ONE // 2, -ONE // 2)
    x0_words = [block.outputs["home"][index] for index in (0, 256, 384)]
    assert x0_words == [0, solution, solution]
    assert block.steps[1]["iterations"] == 0 and block.steps[1]["done"] == [True, True]


def test_rounding_and_saturation():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 1) == -2
    assert model.sat32(1 << 40) == (1 << 31) - 1
    assert model.sat32(-(1 << 40)) == -(1 << 31)
    assert model.sat64(-(-(1 << 63))) == (1 << 63) - 1


def test_divide_rule():
    assert model.div(0, 0) == (0, True)
    assert model.div(5 * SUM_ONE, -1) == (0, True)
    assert model.div(SUM_ONE, SUM_ONE) == (SCALAR_ONE, False)
    assert model.div(-SUM_ONE, 3 * SUM_ONE) == (-(SCALAR_ONE // 3), False)
    assert model.div(SUM_ONE, 3 * SUM_ONE) == (SCALAR_ONE // 3, False)
    assert model.div(1 << 40, 1) == ((1 << 31) - 1, False)
    assert model.div(-(1 << 40), 1) == (-(1 << 31), False)


def test_coefficient():
    one = 1 << 28
    assert model.coefficient(one << 32 | one // 2, 1 << 18) == (5 << 14) // 4
    assert model.coefficient(one << 32 | one // 2, 5 << 19 | 1 << 18) == (5 << 14) // 4
    assert model.coefficient(0 << 32 | (-one) & model.MASK32, 1 << 18) == 0
    assert model.coefficient(model.MASK32 << 32 | model.MASK32 >> 1, (1 << 19) - 1) == (1 << 18) - 1
    assert model.table_index(9, 3 << 19) == 32 + 3
    assert model.table_index(7, 20 << 19) == 244


def test_spill_layout():
    assert model.list_slot(0, 0) == ("L0a", 0, 0)
    assert model.list_slot(1, 1023) == ("L1a", 255, 3)
    assert model.list_slot(0, 1024) == ("L0b", 0, 0)
    assert model.list_slot(0, 2048) == ("L1b", 255, 3)
    assert model.list_slot(0, 2049) == ("L1b", 255, 2)
    assert model.list_slot(1, 2048) == ("L0b", 255, 3)
    assert [model.list_slot(1, entry) for entry in (2044, 2045, 2046)] == [("L1b", 255, slot) for slot in range(3)]
    assert model.list_slot(0, 3071) == ("L1b", 0, 0)

    for lane_counts in ((2049, 2047), (2050, 2046), (2112, 1984), (1984, 2112), (3072, 1024), (1024, 3072)):
        partition = model.Partition(0)
        for lane, count in enumerate(lane_counts):
            for number in range(count):
                partition.append(lane, lane << 20 | number)
        assert partition.counts == list(lane_counts) and partition.dropped == 0
        for lane in range(2):
            assert list(partition.lane_entries(lane)) == [lane << 20 | number for number in range(lane_counts[lane])]
        partition.append(1, 0)
        assert partition.dropped == 1

    partition = model.Partition(0)
    for number in range(3073):
        partition.append(0, number)
    assert partition.counts == [3072, 0] and partition.dropped == 1


def test_capacity_keeps_atom_row_state():
    table = two_atom_table()
    values = [make_cases.record(0, 0, 0)]
    values += [make_cases.record(0, 1, 0, 40 << 17) for _ in range(2047)]
    values += [make_cases.record(4, 5, 0, 40 << 17) for _ in range(2048)]
    values += [make_cases.record(4, 4, 1), make_cases.end_of_step(4097)]
    stimulus = configuration(table, limit=0) + records(values) + [0]
    block = model.run_stimulus(stimulus)
    report = block.steps[0]
    assert report["dropped"] == 1 and report["atoms"] == 2 and not report["count_mismatch"]
    assert report["lanes"][0] == [2048, 2048]
    assert (block.outputs["status"][0] >> 32) & 0xFFFF == 1


def test_table_write_applies_to_later_records():
    table = [0] * 256
    table[0] = 1 << 60
    values = [make_cases.record(0, 4, 0, 1 << 17)]
    stimulus = configuration(table) + records(values) + config_packet([(0, 0, 1 << 61)]) + records(values) + [0]
    block = model.Block()
    block.run(stimulus)
    entries = list(block.build.partitions[0].lane_entries(0))
    assert [entry >> 14 for entry in entries] == [1 << 14, 2 << 14]


def test_records_wait_for_enable():
    stimulus = records([make_cases.record(0, 0, 0), make_cases.record(1, 1, 1), make_cases.end_of_step(2)])
    stimulus += configuration(two_atom_table()) + [0]
    block = model.run_stimulus(stimulus)
    assert block.steps[0]["mu"] == 2 * SCALAR_ONE


def test_saturating_accumulation_in_lane_order():
    unit = 1 << 14
    build = model.Build(0, 0, 128)
    for column in (1, 2, 3):
        build.partitions[0].append(0, unit << 14 | column << 5)
    large = 0x60000000
    values = [(0, 0)] * 256
    values[1] = values[2] = (large, 0)
    values[3] = (-large, 0)
    assert model.Block().product(build, values)[0][0] == (1 << 31) - 1 - large
    values[1] = (-large, 0)
    values[3] = (large, 0)
    assert model.Block().product(build, values)[0][0] == large


def test_halo_columns_follow_home_words():
    build = model.Build(0, 0, 128)
    build.partitions[1].append(1, (1 << 14) << 14 | 261 << 5 | 3)
    values = [(0, 0)] * 256
    values[5] = (ONE, -ONE)
    assert model.Block().product(build, values)[1 + 4 * 7] == [ONE, -ONE]


def test_committed_cases_match_model():
    for folder in sorted(make_cases.CASES.iterdir()):
        files, _ = model.expected_files(model.read_hex(folder / "stimulus.hex"))
        for name, values in files.items():
            assert model.read_hex(folder / f"{name}.hex") == values, f"{folder.name}/{name}.hex"


def test_generator_is_deterministic():
    with tempfile.TemporaryDirectory() as scratch:
        for name in ("reset_credit", "three_steps"):
            make_cases.write_case(name, make_cases.CASE_BUILDERS[name](), scratch)
            for path in (pathlib.Path(scratch) / name).iterdir():
                assert path.read_bytes() == (make_cases.CASES / name / path.name).read_bytes(), path.name


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass  {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL  {name}: {error!r}")
    sys.exit(1 if failures else 0)
