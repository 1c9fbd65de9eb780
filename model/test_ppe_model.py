import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ppe_model as m


def check_results(engine, expected):
    got = {(r.kind, r.row, r.col): r.lines for r in engine.results}
    assert set(got) == set(expected), f"result tags {sorted(got)} != {sorted(expected)}"
    for tag, lines in expected.items():
        assert got[tag] == lines, f"data of {tag}"


def chunk_lines(seed, row, col):
    return [m.chunk_beat(seed, row, col, beat) for beat in range(m.BEATS)]


def rebuild(engine, erased, row_parity_bad=(), col_parity_bad=()):
    assert engine.reg_read(m.STATUS) == 0x08
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    for row, col in erased:
        engine.reg_write(m.MARK_CHUNK, row | col << 6)
    for row in row_parity_bad:
        engine.reg_write(m.MARK_ROW_PARITY, row)
    for col in col_parity_bad:
        engine.reg_write(m.MARK_COL_PARITY, col)
    engine.reg_write(m.CTRL, m.RUN)


def test_reset_values():
    engine = m.Engine()
    assert engine.reg_read(m.STATUS) == 0x08
    assert engine.reg_read(m.POOL_FREE) == 32
    assert engine.reg_read(m.FAULT) == 0
    assert engine.reg_read(m.ERASURES) == 0
    assert engine.reg_read(m.STALL_COUNT) == 0
    assert engine.reg_read(m.CTRL) == 0
    assert engine.reg_read(0x0A) == 0
    assert engine.reg_read(0x3F) == 0


def test_write_group():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert engine.reg_read(m.STATUS) == 0x01
    for row in range(m.ROWS):
        for col in range(m.COLS):
            assert m.write_chunk(engine, 7, row, col) == 0
    expected = {}
    for row in range(m.ROWS):
        expected[(m.RESULT_ROW_PARITY, row, 0)] = [m.row_parity_beat(7, row, b) for b in range(m.BEATS)]
    for col in range(m.COLS):
        expected[(m.RESULT_COL_PARITY, 0, col)] = [m.col_parity_beat(7, col, b) for b in range(m.BEATS)]
    check_results(engine, expected)
    assert engine.reg_read(m.STATUS) == 0x08
    assert engine.reg_read(m.POOL_FREE) == 32
    assert engine.reg_read(m.FAULT) == 0


def test_interleaved_chunks():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    for first in range(0, m.COLS, 4):
        for beat in range(m.BEATS):
            for col in range(first, first + 4):
                data = m.chunk_beat(3, 9, col, beat)
                assert engine.ingest(m.KIND_HOST, 9, col, beat, False, data) == 0
    lines = [m.row_parity_beat(3, 9, b) for b in range(m.BEATS)]
    check_results(engine, {(m.RESULT_ROW_PARITY, 9, 0): lines})


def test_sequence_faults():
    engine = m.Engine()
    assert m.write_chunk(engine, 1, 0, 0, [0]) == m.WRONG_KIND
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert engine.reg_read(m.FAULT_COUNT) == 0
    assert engine.reg_read(m.FAULT) == m.WRONG_KIND
    assert m.write_chunk(engine, 1, 0, 0, [1]) == m.OUT_OF_SEQUENCE
    assert m.write_chunk(engine, 1, 0, 0, [0, 1]) == 0
    assert m.write_chunk(engine, 1, 0, 0, [3]) == m.OUT_OF_SEQUENCE
    assert m.write_chunk(engine, 1, 0, 0, [0]) == m.OUT_OF_SEQUENCE
    assert engine.ingest(m.KIND_SURVIVOR, 0, 0, 2) == m.WRONG_KIND
    assert m.write_chunk(engine, 1, 0, 0, range(2, 32)) == 0
    assert m.write_chunk(engine, 1, 0, 0, [0]) == m.DUPLICATE
    assert m.write_chunk(engine, 1, 0, 0, [1]) == m.OUT_OF_SEQUENCE
    assert engine.reg_read(m.FAULT_COUNT) == 6
    engine.reg_write(m.FAULT, m.OUT_OF_SEQUENCE)
    assert engine.reg_read(m.FAULT) == m.WRONG_KIND | m.DUPLICATE
    for col in range(1, m.COLS):
        m.write_chunk(engine, 1, 0, col)
    assert m.write_chunk(engine, 1, 0, 5, [0]) == m.ROW_COMPLETE
    check_results(engine, {(m.RESULT_ROW_PARITY, 0, 0): [m.row_parity_beat(1, 0, b) for b in range(m.BEATS)]})


def test_too_many_open():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    for col in range(8):
        assert m.write_chunk(engine, 2, 1, col, [0]) == 0
    assert m.write_chunk(engine, 2, 1, 8, [0]) == m.TOO_MANY_OPEN
    assert m.write_chunk(engine, 2, 1, 8, [1]) == m.OUT_OF_SEQUENCE
    for col in range(8):
        assert m.write_chunk(engine, 2, 1, col, range(1, 32)) == 0
    assert m.write_chunk(engine, 2, 1, 8) == 0
    assert engine.reg_read(m.FAULT_COUNT) == 2


def test_pool_empty():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    for row in range(32):
        assert m.write_chunk(engine, 4, row, 0) == 0
    assert engine.reg_read(m.POOL_FREE) == 0
    assert m.write_chunk(engine, 4, 32, 0) == m.POOL_EMPTY | m.OUT_OF_SEQUENCE
    assert engine.reg_read(m.FAULT_COUNT) == 32
    for col in range(1, m.COLS):
        m.write_chunk(engine, 4, 0, col)
    assert engine.reg_read(m.POOL_FREE) == 1
    assert m.write_chunk(engine, 4, 32, 0) == 0
    assert engine.reg_read(m.POOL_FREE) == 0


def test_commands_and_marks():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.RUN)
    engine.reg_write(m.CTRL, m.ABORT)
    engine.reg_write(m.CTRL, 0)
    engine.reg_write(m.CTRL, 5)
    assert engine.reg_read(m.FAULT) == m.BAD_COMMAND
    engine.reg_write(m.MARK_CHUNK, 3)
    engine.reg_write(0x20, 1)
    engine.reg_write(m.STATUS, 1)
    assert engine.reg_read(m.FAULT) == m.BAD_COMMAND | m.BAD_MARK
    assert engine.reg_read(m.FAULT_COUNT) == 6
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    assert engine.reg_read(m.FAULT_COUNT) == 0
    assert engine.reg_read(m.STATUS) == 0x0A
    engine.reg_write(m.MARK_CHUNK, 3 | 4 << 6)
    engine.reg_write(m.MARK_CHUNK, 3 | 4 << 6)
    assert engine.reg_read(m.ERASURES) == 1
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.STATUS) == 0x08
    engine.reg_write(m.FAULT, 0x3FF)
    assert engine.reg_read(m.FAULT) == 0


def test_row_pass():
    engine = m.Engine()
    rebuild(engine, [(3, 7), (10, 20)])
    requests = m.requests_of_pass(engine.requests, 0)
    assert len(requests) == 64
    assert all(not r.column_pass and not r.rebuilt for r in requests)
    m.BackEnd(engine, 5).serve()
    check_results(engine, {(m.RESULT_REBUILT, 3, 7): chunk_lines(5, 3, 7),
                           (m.RESULT_REBUILT, 10, 20): chunk_lines(5, 10, 20)})
    assert engine.reg_read(m.ERASURES) == 0 | 3 << 16
    assert engine.reg_read(m.STATUS) == 0x18


def test_column_pass_with_rebuilt_survivor():
    engine = m.Engine()
    rebuild(engine, [(0, 0), (0, 1), (1, 0)])
    backend = m.BackEnd(engine, 6)
    backend.serve()
    pass1 = m.requests_of_pass(engine.requests, 1)
    assert len(pass1) == 128
    flagged = [r.chunk for r in pass1 if r.rebuilt]
    assert flagged == [(m.KIND_SURVIVOR, 1, 0)]
    assert [r.pass_number for r in engine.results] == [0, 1, 1]
    check_results(engine, {(m.RESULT_REBUILT, row, col): chunk_lines(6, row, col)
                           for row, col in [(0, 0), (0, 1), (1, 0)]})
    assert engine.reg_read(m.ERASURES) == 4 << 16


def test_unreadable_survivor_and_termination():
    engine = m.Engine()
    rebuild(engine, [(0, 0)], row_parity_bad=[0])
    backend = m.BackEnd(engine, 8, [(m.KIND_SURVIVOR, 5, 0)])
    backend.serve(interleave=3)
    assert engine.reg_read(m.FAULT) == m.UNREADABLE
    assert engine.reg_read(m.FAULT_COUNT) == 0
    assert [r.pass_number for r in engine.results] == [2, 3]
    check_results(engine, {(m.RESULT_REBUILT, 5, 0): chunk_lines(8, 5, 0),
                           (m.RESULT_REBUILT, 0, 0): chunk_lines(8, 0, 0)})
    pass3 = m.requests_of_pass(engine.requests, 3)
    assert [r.chunk for r in pass3 if r.rebuilt] == [(m.KIND_SURVIVOR, 5, 0)]
    assert engine.reg_read(m.ERASURES) == 6 << 16
    assert engine.reg_read(m.STATUS) == 0x18


def test_unreadable_parity():
    engine = m.Engine()
    rebuild(engine, [(7, 3)])
    m.BackEnd(engine, 9, [(m.KIND_ROW_PARITY, 7, 0)]).serve()
    assert [r.pass_number for r in engine.results] == [1]
    check_results(engine, {(m.RESULT_REBUILT, 7, 3): chunk_lines(9, 7, 3)})
    assert engine.reg_read(m.ERASURES) == 4 << 16


def test_pass_waits_for_held_drain():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    for row, col in [(40, 5), (40, 21)]:
        engine.reg_write(m.MARK_CHUNK, row | col << 6)
    engine.reg_write(m.MARK_ROW_PARITY, 40)
    engine.hold_results()
    engine.reg_write(m.CTRL, m.RUN)
    backend = m.BackEnd(engine, 20, [(m.KIND_SURVIVOR, 0, 21)])
    backend.serve()
    assert len(engine.requests) == 128
    assert engine.reg_read(m.STATUS) == m.FLUSH
    assert engine.reg_read(m.ERASURES) == 2 | 1 << 16
    engine.release_results()
    backend.serve()
    assert [(r.row, r.col, r.pass_number) for r in engine.results] == [(40, 5, 1), (0, 21, 2), (40, 21, 3)]
    assert engine.reg_read(m.ERASURES) == 6 << 16
    assert engine.reg_read(m.STATUS) == 0x18


def test_clear_alone_does_not_hold_a_pass():
    engine = m.Engine()
    engine.hold_results()
    rebuild(engine, [(7, 3)])
    backend = m.BackEnd(engine, 9, [(m.KIND_ROW_PARITY, 7, 0)])
    backend.serve(limit=32)
    assert engine.reg_read(m.STATUS) == m.REBUILD
    assert engine.reg_read(m.ERASURES) == 1 | 1 << 16
    backend.serve()
    assert engine.reg_read(m.STATUS) == m.FLUSH
    assert engine.reg_read(m.ERASURES) == 1 << 16
    engine.release_results()
    assert engine.reg_read(m.ERASURES) == 4 << 16


def test_unrecoverable():
    engine = m.Engine()
    rebuild(engine, [(0, 0), (0, 1), (1, 0), (1, 1)])
    assert engine.requests == []
    assert engine.reg_read(m.ERASURES) == 4 | 2 << 16
    assert engine.reg_read(m.STATUS) == 0x08


def test_abort_rebuild():
    engine = m.Engine()
    rebuild(engine, [(2, 2)])
    backend = m.BackEnd(engine, 10)
    backend.serve(limit=10)
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.STATUS) == m.FLUSH
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    assert engine.reg_read(m.FAULT) == m.BAD_COMMAND
    backend.serve()
    assert engine.reg_read(m.STATUS) == 0x08
    assert engine.results == []
    assert engine.reg_read(m.FAULT) == m.BAD_COMMAND
    assert m.write_chunk(engine, 10, 2, 5, [0]) == m.WRONG_KIND
    assert engine.ingest(m.KIND_SURVIVOR, 2, 5, 0) == m.WRONG_KIND
    rebuild(engine, [(2, 2)])
    assert engine.ingest(m.KIND_SURVIVOR, 40, 5, 0) == m.NOT_REQUESTED
    m.BackEnd(engine, 10).serve()
    assert engine.reg_read(m.STATUS) == 0x18
    check_results(engine, {(m.RESULT_REBUILT, 2, 2): chunk_lines(10, 2, 2)})


def test_abort_write():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    m.write_chunk(engine, 11, 4, 0)
    m.write_chunk(engine, 11, 4, 1, range(10))
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.STATUS) == 0x08
    assert m.write_chunk(engine, 11, 4, 1, [10]) == m.WRONG_KIND
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert m.write_chunk(engine, 12, 4, 1, [11]) == m.OUT_OF_SEQUENCE
    for col in range(m.COLS):
        assert m.write_chunk(engine, 12, 4, col) == 0
    check_results(engine, {(m.RESULT_ROW_PARITY, 4, 0): [m.row_parity_beat(12, 4, b) for b in range(m.BEATS)]})


def test_check_order():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    for col in range(8):
        m.write_chunk(engine, 5, 6, col, [0])
    for col in range(8):
        m.write_chunk(engine, 5, 6, col, range(1, 32))
    for col in range(8, 16):
        m.write_chunk(engine, 5, 7, col, [0])
    assert m.write_chunk(engine, 5, 6, 0, [0]) == m.DUPLICATE
    assert m.write_chunk(engine, 5, 6, 20, [0]) == m.TOO_MANY_OPEN


def test_marks_above_field():
    engine = m.Engine()
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    engine.reg_write(m.MARK_CHUNK, 1 << 11 | 3)
    engine.reg_write(m.MARK_ROW_PARITY, 0x40)
    engine.reg_write(m.MARK_COL_PARITY, 0x21)
    assert engine.reg_read(m.FAULT) == m.BAD_MARK
    assert engine.reg_read(m.FAULT_COUNT) == 3
    assert engine.reg_read(m.ERASURES) == 0
    assert not any(engine.row_parity_bad) and not any(engine.col_parity_bad)


def test_survivor_beyond_open_limit():
    engine = m.Engine()
    rebuild(engine, [(4, 4)])
    requests = [r for r in engine.requests if r.chunk[0] == m.KIND_SURVIVOR][:9]
    for request in requests[:8]:
        assert engine.ingest(*request.chunk, 0) == 0
    ninth = requests[8].chunk
    assert engine.ingest(*ninth, 0) == m.TOO_MANY_OPEN
    assert engine.ingest(*ninth, 1) == m.OUT_OF_SEQUENCE
    assert engine.reg_read(m.FAULT) == m.TOO_MANY_OPEN | m.OUT_OF_SEQUENCE
    assert engine.reg_read(m.ERASURES) & 0xFFF == 2
    assert engine.ingest(m.KIND_SURVIVOR, 9, 9, 0) == m.NOT_REQUESTED


def test_second_unreadable_survivor_of_abandoned_target():
    engine = m.Engine()
    rebuild(engine, [(20, 5)])
    m.BackEnd(engine, 7, [(m.KIND_SURVIVOR, 20, 9), (m.KIND_SURVIVOR, 20, 11)]).serve()
    assert engine.reg_read(m.FAULT) == m.UNREADABLE
    assert engine.reg_read(m.FAULT_COUNT) == 0
    assert engine.reg_read(m.ERASURES) == 4 << 16
    assert [(r.row, r.col, r.pass_number) for r in engine.results] == [(20, 5, 1), (20, 9, 1), (20, 11, 1)]


def test_erasures_kept_until_open_rebuild():
    engine = m.Engine()
    rebuild(engine, [(0, 0), (0, 1), (1, 0), (1, 1)])
    assert engine.reg_read(m.ERASURES) == 4 | 2 << 16
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert engine.reg_read(m.ERASURES) == 4 | 2 << 16
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.ERASURES) == 4 | 2 << 16
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    assert engine.reg_read(m.ERASURES) == 0
    engine.reg_write(m.MARK_CHUNK, 5 | 5 << 6)
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.ERASURES) == 1
    engine.reset()
    assert engine.reg_read(m.ERASURES) == 0


def test_passes_saturate():
    # (0, 0) is rebuilt in every row pass and fails its read from the buffer manager in every column pass
    engine = m.Engine()
    rebuild(engine, [(0, 0), (1, 0), (1, 1)], col_parity_bad=[1])
    backend = m.BackEnd(engine, 3, rebuilt_unreadable=[(m.KIND_SURVIVOR, 0, 0)])
    while engine.pass_number < 258 and engine.mode in (m.REBUILD, m.FLUSH):
        backend.serve(limit=len(engine.requests))
        if engine.pass_number in (254, 255, 256):
            assert engine.reg_read(m.ERASURES) >> 16 == min(engine.pass_number, 255)
    assert engine.reg_read(m.ERASURES) == 3 | 255 << 16
    assert engine.reg_read(m.STATUS) == m.REBUILD
    for pass_number in (63, 64, 255, 256, 257):
        words = [r.word() for r in m.requests_of_pass(engine.requests, pass_number)]
        assert words and all(word >> 26 & 0x3F == pass_number % 64 for word in words)
    flagged = [r for r in m.requests_of_pass(engine.requests, 257) if r.rebuilt]
    assert [r.chunk for r in flagged] == [(m.KIND_SURVIVOR, 0, 0)]
    assert engine.reg_read(m.FAULT) == m.UNREADABLE


def test_fault_count_saturates():
    engine = m.Engine()
    engine.fault_count = 0xFFFE
    engine.reg_write(m.CTRL, 7)
    engine.reg_write(m.CTRL, 7)
    assert engine.reg_read(m.FAULT_COUNT) == 0xFFFF


def test_stall_count():
    engine = m.Engine()
    engine.stall(3)
    engine.stall()
    assert engine.reg_read(m.STALL_COUNT) == 4
    engine.reg_write(m.STALL_COUNT, 0)
    assert engine.reg_read(m.STALL_COUNT) == 4
    assert engine.reg_read(m.FAULT) == 0
    assert engine.reg_read(m.FAULT_COUNT) == 0
    engine.reg_write(0x0A, 0)
    assert engine.reg_read(m.FAULT) == m.BAD_MARK
    assert engine.reg_read(m.FAULT_COUNT) == 1

    # only an accepted OPEN_WRITE or OPEN_REBUILD and a core reset clear it
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.STALL_COUNT) == 4
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert engine.reg_read(m.STALL_COUNT) == 0
    engine.stall(5)
    engine.reg_write(m.CTRL, m.OPEN_WRITE)
    assert engine.reg_read(m.FAULT) & m.BAD_COMMAND
    assert engine.reg_read(m.STALL_COUNT) == 5
    engine.reg_write(m.CTRL, m.ABORT)
    assert engine.reg_read(m.STALL_COUNT) == 5
    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
    assert engine.reg_read(m.STALL_COUNT) == 0
    engine.stall(2)
    engine.reset()
    assert engine.reg_read(m.STALL_COUNT) == 0


def test_stall_count_saturates():
    engine = m.Engine()
    engine.stall(0xFFFFFFFE)
    engine.stall()
    assert engine.reg_read(m.STALL_COUNT) == 0xFFFFFFFF
    engine.stall(7)
    assert engine.reg_read(m.STALL_COUNT) == 0xFFFFFFFF


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
