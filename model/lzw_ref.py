#!/usr/bin/env python3
import sys

CLEAR = 256
EOI = 257
FIRST = 258
LAST = 4093
TABLE_FULL = 4094
SLOTS = 4
BANKS = 4
ROWS = 256
BUCKETS = BANKS * ROWS
WAY_MASK = 0xFFFFFFFF


class ModelError(AssertionError):
    pass


def code_width(n):
    if n <= 511:
        return 9
    if n <= 1023:
        return 10
    if n <= 2047:
        return 11
    return 12


def mix1(c):
    return (c << 2) ^ c


def mix2(c0, c1):
    return mix1(c0) ^ ((c1 & 0x1F) << 5) ^ (c1 >> 3)


def t1_key(prefix, c):
    return (prefix & 0x3FF) ^ mix1(c), (prefix >> 10) << 8 | c


def t2_key(prefix, c0, c1):
    return (prefix & 0x3FF) ^ mix2(c0, c1), (prefix >> 10) << 16 | c0 << 8 | c1


def pack(codes):
    out = bytearray()
    bits = 0
    count = 0
    for code, width in codes:
        bits = bits << width | code
        count += width
        while count >= 8:
            count -= 8
            out.append(bits >> count & 0xFF)
        bits &= (1 << count) - 1
    if count:
        out.append(bits << (8 - count) & 0xFF)
    return bytes(out)


class Slot:
    def __init__(self, index, image, need_read, age):
        self.index = index
        self.ways = image
        self.new = [False, False]
        self.need_read = need_read
        self.age = age


class Table:
    def __init__(self, name, copies):
        self.name = name
        self.sram = [[[0] * ROWS for _ in range(BANKS)] for _ in range(copies)]
        self.ages = 0
        self.clear()

    def clear(self):
        self.valid = [[False, False] for _ in range(BUCKETS)]
        self.contents = {}
        self.queue = []
        self.in_flight = []
        self.claimed = []

    def row(self, copy, index):
        word = self.sram[copy][index & 3][index >> 2]
        return [word & WAY_MASK, word >> 32]

    def view(self, copy, index):
        ways = self.row(copy, index)
        for slot in self.queue:
            if slot.index == index:
                for way in (0, 1):
                    if slot.new[way]:
                        ways[way] = slot.ways[way]
        for slot, way, value in self.in_flight:
            if slot.index == index:
                ways[way] = value
        return ways

    def lookup(self, copy, index, check):
        ways = self.view(copy, index)
        code = None
        for way in (0, 1):
            if not self.valid[index][way]:
                continue

            # a valid way that differs from the entry that set it is a table fault
            if ways[way] != self.contents[index, way]:
                raise ModelError(
                    f"{self.name} bucket {index} way {way} holds {ways[way]:08x}, "
                    f"entry was {self.contents[index, way]:08x}")

            if code is None and ways[way] >> 12 == check:
                code = ways[way] & 0xFFF
        return code, ways

    # queue operations at e1, then the previous step's entries join
    def operate(self):
        targets = [slot for slot, _, _ in self.in_flight]
        for bank in range(BANKS):
            waiting = [slot for slot in self.queue
                       if slot.index & 3 == bank and not any(slot is target for target in targets)]
            if not waiting:
                continue
            slot = min(waiting, key=lambda item: item.age)
            if slot.need_read:
                self.read_for_modify(slot)
            else:
                self.write(slot)
        self.merge()

    def read_for_modify(self, slot):
        stored = self.row(0, slot.index)
        for way in (0, 1):
            if not slot.new[way]:
                slot.ways[way] = stored[way]
        slot.need_read = False

    def write(self, slot):
        word = slot.ways[0] | slot.ways[1] << 32
        for copy in self.sram:
            copy[slot.index & 3][slot.index >> 2] = word
        self.queue.remove(slot)

    def merge(self):
        for slot, way, value in self.in_flight:
            if not any(slot is queued for queued in self.queue):
                self.queue.append(slot)
            slot.ways[way] = value
            slot.new[way] = True
        self.in_flight = []
        self.claimed = []

    def holder(self, index):
        for slot in self.queue + self.claimed:
            if slot.index == index:
                return slot
        return None

    def create(self, index, check, code, known):
        pair = self.valid[index]
        if pair[0] and pair[1]:
            return "bucket"
        way = 0 if not pair[0] else 1

        slot = self.holder(index)
        outcome = "joined" if slot is not None else "new"
        if slot is None:
            if len(self.queue) + len(self.claimed) >= SLOTS:
                return "queue"
            other = 1 - way
            image = list(known) if known is not None and pair[other] else [0, 0]
            slot = Slot(index, image, pair[other] and known is None, self.ages)
            self.ages += 1
            self.claimed.append(slot)

        value = code | check << 12
        pair[way] = True
        self.contents[index, way] = value
        self.in_flight.append((slot, way, value))
        return outcome


class Lane:
    def __init__(self):
        self.t1 = Table("t1", 2)
        self.t2 = Table("t2", 1)
        self.log = None
        self.drops = {"bucket": 0, "queue": 0}
        self.written = []
        self.n = FIRST
        self.w = 0
        self.parent = None
        self.last = 0

    def compress_strip(self, data):
        return pack(self.strip_codes(data))

    def strip_codes(self, data):
        data = bytes(data)
        self.start(data[:2])
        if not data:
            return self.written
        end = len(data) - (len(data) & 1)
        for position in range(2, end, 2):
            self.step(data[position], data[position + 1])
        if len(data) > 2 and len(data) & 1:
            self.step_single(data[-1])
        self.final()
        return self.written

    def emit(self, code, width=None):
        self.written.append((code, code_width(self.n) if width is None else width))

    def note(self, row):
        if self.log is not None:
            self.log.append(("step", row, self.n))

    def restart(self):
        self.t1.clear()
        self.t2.clear()
        self.n = FIRST

    def enter(self, requests):
        for table, index, check, code, known in requests:
            outcome = table.create(index, check, code, known)
            if outcome in self.drops:
                self.drops[outcome] += 1
            if self.log is not None:
                self.log.append(("entry", table.name, index, code, outcome))

    # first token
    def start(self, head):
        self.drops = {"bucket": 0, "queue": 0}
        self.written = []
        self.restart()
        self.note("first")
        self.emit(CLEAR)
        if not head:
            self.emit(EOI)
            return
        self.w = head[0]
        self.parent = None
        if len(head) == 1:
            return

        b0, b1 = head
        self.emit(b0)
        self.enter([(self.t1, *t1_key(b0, b1), self.n, None)])
        self.n += 1
        self.w = b1

    def lookups(self, b0, b1):
        w = self.w
        index_a, check_a = t1_key(w, b0)
        index_2, check_2 = t2_key(w, b0, b1)
        index_b, check_b = t1_key(b0, b1)
        code_a, view_a = self.t1.lookup(0, index_a, check_a)
        code_2, view_2 = self.t2.lookup(0, index_2, check_2)
        code_b, view_b = self.t1.lookup(1, index_b, check_b)

        # same-step rule, where (w, b0) is made in this step and equals (b0, b1)
        if code_a is None and w == b0 and b1 == b0:
            code_b = self.n

        return ((code_a, index_a, check_a, view_a),
                (code_2, index_2, check_2, view_2),
                (code_b, index_b, check_b, view_b))

    def classify(self, b0, b1):
        (code_a, *_), (code_2, *_), (code_b, *_) = self.lookups(b0, b1)
        if code_2 is not None:
            return 1
        if code_a is not None:
            return 2
        if code_b is not None:
            return 3
        return 4

    def step(self, b0, b1):
        found_a, found_2, found_b = self.lookups(b0, b1)
        code_a, index_a, check_a, view_a = found_a
        code_2, index_2, check_2, view_2 = found_2
        code_b, index_b, check_b, view_b = found_b
        self.t1.operate()
        self.t2.operate()
        w = self.w

        # row 1
        if code_2 is not None:
            self.note(1)
            self.w = code_2
            self.parent = code_a
            self.last = b1
            return

        # row 2
        if code_a is not None:
            self.note(2)
            self.emit(code_a)
            if self.n == LAST:
                self.emit(CLEAR)
                self.restart()
            else:
                code = self.n
                self.enter([(self.t1, *t1_key(code_a, b1), code, None),
                            (self.t2, index_2, check_2, code, view_2)])
                self.n += 1
            self.w = b1
            self.parent = None
            return

        # rows 3 and 4
        row = 3 if code_b is not None else 4
        self.note(row)
        self.emit(w)
        if self.n == LAST:
            self.emit(CLEAR)
            self.restart()
            self.emit(b0)
            self.enter([(self.t1, index_b, check_b, self.n, None)])
            self.n += 1
            self.w = b1
            self.parent = None
            return

        code = self.n
        requests = [(self.t1, index_a, check_a, code, view_a)]
        if self.parent is not None:
            requests.append((self.t2, *t2_key(self.parent, self.last, b0), code, None))
        self.n += 1

        if row == 3:
            self.enter(requests)
            self.w = code_b
            self.parent = b0
            self.last = b1
            return

        self.emit(b0)
        if self.n == LAST:
            self.emit(CLEAR)
            self.restart()
        else:
            requests.append((self.t1, index_b, check_b, self.n, view_b))
            self.enter(requests)
            self.n += 1
        self.w = b1
        self.parent = None

    # one-byte last token
    def step_single(self, b0):
        index_a, check_a = t1_key(self.w, b0)
        code_a, view_a = self.t1.lookup(0, index_a, check_a)
        self.t1.operate()
        self.t2.operate()
        self.note("single")
        if code_a is not None:
            self.w = code_a
            return

        self.emit(self.w)
        if self.n == LAST:
            self.emit(CLEAR)
            self.restart()
        else:
            self.enter([(self.t1, index_a, check_a, self.n, view_a)])
            self.n += 1
        self.w = b0
        self.parent = None

    # the counter advances once more after the last code, as libtiff's encoder does
    def final(self):
        self.note("final")
        self.emit(self.w)
        self.n += 1
        if self.n == TABLE_FULL:
            self.emit(CLEAR, 12)
            self.emit(EOI, 9)
        else:
            self.emit(EOI)


def compress(data):
    return Lane().compress_strip(data)


def codes(data):
    return Lane().strip_codes(data)


def greedy_codes(data):
    data = bytes(data)
    written = [(CLEAR, 9)]
    if not data:
        return written + [(EOI, 9)]

    table = {}
    n = FIRST
    w = data[0]
    for c in data[1:]:
        if (w, c) in table:
            w = table[w, c]
            continue
        written.append((w, code_width(n)))
        table[w, c] = n
        n += 1
        if n == TABLE_FULL:
            written.append((CLEAR, 12))
            table = {}
            n = FIRST
        w = c

    written.append((w, code_width(n)))
    n += 1
    if n == TABLE_FULL:
        written += [(CLEAR, 12), (EOI, 9)]
    else:
        written.append((EOI, code_width(n)))
    return written


def greedy_compress(data):
    return pack(greedy_codes(data))


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: lzw_ref.py IN.bin OUT.bin\n")
        return 2
    with open(argv[1], "rb") as source:
        data = source.read()
    with open(argv[2], "wb") as target:
        target.write(compress(data))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
