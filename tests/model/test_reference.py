import os
import random
import subprocess
import sys

import pytest

import gen_cases
import lzw_ref
import tiff_check
from gen_cases import counting, periodic, runs, steps, trace
from lzw_ref import CLEAR, EOI, LAST, Lane, ModelError, Table, compress, pack

MODEL = os.path.dirname(gen_cases.__file__)


def checked(data, lane=None):
    lane = lane or Lane()
    stream = lane.compress_strip(data)
    tiff_check.check(stream, data)
    if not any(lane.drops.values()):
        assert stream == lzw_ref.greedy_compress(data)
    return stream


def test_empty_strip():
    assert compress(b"") == bytes.fromhex("804040")
    tiff_check.framing(compress(b""))


def test_one_byte_strip():
    assert compress(b"a") == bytes.fromhex("80186020")
    checked(b"a")


@pytest.mark.parametrize("length", [2, 3, 4, 5, 15, 16, 17, 31, 33, 63, 255])
def test_short_strips(length):
    rng = random.Random(length)
    checked(rng.randbytes(length))
    checked(bytes(rng.choice(b"ab") for _ in range(length)))
    checked(b"\x00" * length)


def test_two_byte_extension_after_row_four():
    log = trace(b"ababaaba")
    assert lzw_ref.codes(b"ababaaba") == [(CLEAR, 9), (97, 9), (98, 9), (258, 9), (97, 9), (260, 9), (EOI, 9)]
    assert [row for row, _ in steps(log)] == ["first", 3, 4, 1, "final"]
    checked(b"ababaaba")


def test_counting_strip_ends_at_first_width_change():
    codes = lzw_ref.codes(counting(0xFD))
    assert codes[-2:] == [(253, 9), (EOI, 10)]
    checked(counting(0xFD))


@pytest.fixture(scope="module")
def widths():
    return gen_cases.widths_set()


@pytest.mark.parametrize("strip", range(16))
def test_width_boundary_strips(widths, strip):
    data = widths[strip]
    assert gen_cases.final_code(data) in gen_cases.width_codes() + [513]
    checked(data)


def test_eoi_at_wrong_width_fails():
    codes = lzw_ref.codes(counting(0xFD))
    assert codes[-1] == (EOI, 10)
    with pytest.raises(tiff_check.StreamError):
        tiff_check.framing(pack(codes[:-1] + [(EOI, 9)]))


def test_corrupted_stream_fails():
    data = random.Random(7).randbytes(1500)
    stream = bytearray(compress(data))
    tiff_check.check(bytes(stream), data)
    stream[len(stream) // 2] ^= 0x5A
    with pytest.raises((tiff_check.StreamError, OSError)):
        tiff_check.check(bytes(stream), data)


@pytest.mark.parametrize("case", range(6))
def test_restart_steps(case):
    row, code = gen_cases.restart_steps()[case]
    data = gen_cases.step_case(400 + case, row, code)
    assert (row, code) in steps(trace(data))
    codes = lzw_ref.codes(data)
    clear = codes.index((CLEAR, 12))
    assert codes[clear + 1][1] == 9
    if row == 2 and code == LAST:
        assert codes[clear - 1][1] == 12
    if row == 4 and code == LAST - 1:
        assert codes[clear - 2][1] == codes[clear - 1][1] == 12
    checked(data)


def test_same_step_entry_at_last_code():
    data = gen_cases.same_step_case(413)
    log = steps(trace(data))
    assert (3, LAST) in log
    checked(data)


def test_strip_ends_with_full_dictionary():
    data = gen_cases.ending_case(411, LAST)
    assert lzw_ref.codes(data)[-2:] == [(CLEAR, 12), (EOI, 9)]
    checked(data)


def test_one_byte_last_token_restarts():
    data = gen_cases.ending_case(412, LAST, single=True)
    assert ("single", LAST) in steps(trace(data))
    assert [width for _, width in lzw_ref.codes(data)[-4:]] == [12, 12, 9, 9]
    checked(data)


def test_long_strips_fill_the_dictionary_several_times():
    rng = random.Random(31)
    for data in (rng.randbytes(16384), gen_cases.words(rng, 32768)):
        assert lzw_ref.codes(data).count((CLEAR, 12)) >= 3
        checked(data)


def test_greedy_where_nothing_dropped():
    rng = random.Random(11)
    rows = set()
    same = 0
    for number in range(400):
        kind = number % 4
        if kind == 0:
            data = rng.randbytes(rng.randint(0, 48))
        elif kind == 1:
            data = bytes(rng.choice(b"ab") for _ in range(rng.randint(0, 400)))
        elif kind == 2:
            data = bytes(rng.choice(b"abcd") for _ in range(rng.randint(0, 300)))
        else:
            data = runs(rng, rng.randint(0, 600), 30)
        lane = Lane()
        lane.log = []
        stream = lane.compress_strip(data)
        if any(lane.drops.values()):
            continue
        same += 1
        rows.update(row for row, _ in steps(lane.log))
        assert stream == lzw_ref.greedy_compress(data), data
    assert same >= 200
    assert {1, 2, 3, 4, "single"} <= rows


def test_random_and_repetitive_strips_decode():
    rng = random.Random(12)
    drops = {"bucket": 0, "queue": 0}
    for data in [rng.randbytes(rng.randint(1000, 4000)) for _ in range(6)] + gen_cases.repetitive_set():
        lane = Lane()
        checked(data, lane)
        for kind in drops:
            drops[kind] += lane.drops[kind]
    assert drops["bucket"] and drops["queue"]


def test_repetitive_strips_hit_queued_entries(monkeypatch):
    hits = set()
    lookup = Table.lookup

    def counted(self, copy, index, check):
        code, ways = lookup(self, copy, index, check)
        stored = self.row(copy, index)
        for way in (0, 1):
            if self.valid[index][way] and ways[way] >> 12 == check:
                if ways[way] != stored[way]:
                    hits.add(self.name)
                break
        return code, ways

    monkeypatch.setattr(Table, "lookup", counted)
    for data in gen_cases.repetitive_set():
        compress(data)
    assert hits == {"t1", "t2"}


def stale_lane():
    lane = Lane()
    rng = random.Random(13)
    for table in (lane.t1, lane.t2):
        for copy in table.sram:
            for bank in copy:
                for row in range(len(bank)):
                    bank[row] = rng.getrandbits(64) & 0x3FFFFFFF3FFFFFFF
    return lane


def test_stale_rows_never_change_the_stream():
    strip = gen_cases.r3_pair()
    assert gen_cases.stale_joins(strip, strip) >= 2
    lane = stale_lane()
    rng = random.Random(14)
    strips = [strip, strip, b"", strip[:99]] + [rng.randbytes(3000) for _ in range(3)]
    strips += gen_cases.repetitive_set()[:4] + [strip]
    for data in strips:
        assert lane.compress_strip(data) == compress(data)


class StaleView(Table):
    def view(self, copy, index):
        ways = self.row(copy, index)
        for slot, way, value in self.in_flight:
            if slot.index == index:
                ways[way] = value
        return ways


class WholeRowRead(Table):
    def read_for_modify(self, slot):
        slot.ways = self.row(0, slot.index)
        slot.need_read = False


@pytest.mark.parametrize("fault", [StaleView, WholeRowRead])
def test_table_faults_are_caught(fault):
    strip = gen_cases.r3_pair()
    lane = Lane()
    lane.t1 = fault("t1", 2)
    lane.t2 = fault("t2", 1)
    with pytest.raises(ModelError):
        for _ in range(3):
            lane.compress_strip(strip + periodic(b"abc", 700))


def test_command_lines(tmp_path):
    data = random.Random(15).randbytes(999)
    source = tmp_path / "strip.bin"
    stream = tmp_path / "stream.bin"
    source.write_bytes(data)
    subprocess.run([sys.executable, f"{MODEL}/lzw_ref.py", str(source), str(stream)], check=True)
    assert stream.read_bytes() == compress(data)

    check = [sys.executable, f"{MODEL}/tiff_check.py", str(stream), str(source)]
    assert subprocess.run(check).returncode == 0
    source.write_bytes(data[:-1] + bytes((data[-1] ^ 1,)))
    assert subprocess.run(check, capture_output=True).returncode == 1
