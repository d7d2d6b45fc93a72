#!/usr/bin/env python3
"""Akaroa-MSF reference model"""

import argparse
import collections
import random
import sys

LINKS = 16
CELL_WORDS = 32
GROUPS = 4
GROUP_OUTPUTS = 4
CONC_OUTPUTS = 8
WRITER_GROUPS = (CONC_OUTPUTS + 3) // 4
BUFFER_CELLS = 128
PREFETCH = 8
QUEUE_LIMIT_RESET = 48
COUNTER_MAX = 0xFFFFFFFF

# Pin cycles from word 0 on the ingress pins to pp = 0 of a north partition
BAND_DELAY = 13

# Registers
CONTROL = 0x000
STATUS = 0x004
QUEUE_LIMIT = 0x008
TABLE_ERROR = 0x00C
HDROP = 0x100
CDROP = 0x140
TABLE = 0x800

# Table entry fields
VALID_BIT = 31
CHECK_BIT = 30


class Unspecified(Exception):
    """The stimulus reached an outcome that the specification leaves free."""


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0x07) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def hec(word0, word1):
    return crc8([word0 >> 8, word0 & 0xFF, word1 >> 8]) ^ 0x55


def make_cell(connection, payload, high_bits=0, byte2=0):
    """Build 32 words with a correct HEC; payload gives words 2 to 31."""
    word0 = ((high_bits & 0x7F) << 9) | (connection & 0x1FF)
    word1 = (byte2 & 0xFF) << 8
    word1 |= hec(word0, word1)
    return [word0, word1] + [w & 0xFFFF for w in payload[:CELL_WORDS - 2]]


def entry(bitmap, priority, valid=True, reserved=0):
    return (int(valid) << 31) | ((reserved & 0x1FFF) << 18) | ((priority & 3) << 16) | (bitmap & 0xFFFF)


def parity(value):
    return bin(value).count("1") & 1


def checked(value):
    """Entry as the table port stores it: bit 30 makes the ones even."""
    value &= ~(1 << CHECK_BIT) & 0xFFFFFFFF
    return value | (parity(value) << CHECK_BIT)


class Cell:
    __slots__ = ("words", "lane", "arrival")

    def __init__(self, words, lane, arrival):
        self.words = words
        self.lane = lane
        self.arrival = arrival


class Output:
    def __init__(self):
        self.queue = collections.deque()
        self.next = None
        self.free_at = 0
        self.sending = None

    def occupancy(self):
        return len(self.queue) + (self.next is not None)


class Group:
    def __init__(self, fabric, index):
        self.fabric = fabric
        self.index = index
        self.delay = BAND_DELAY + (1 if index >= 2 else 0)
        self.recency = list(range(LINKS))
        self.free = set(range(BUFFER_CELLS))
        self.copies = [0] * BUFFER_CELLS
        self.store = [None] * BUFFER_CELLS
        self.late_frees = 0
        self.outputs = [Output() for _ in range(GROUP_OUTPUTS)]
        self.tags = None
        self.winners_log = []

    def phase(self, cycle):
        if self.fabric.base is None or cycle < self.fabric.base + self.delay:
            return None
        return (cycle - self.fabric.base - self.delay) % CELL_WORDS

    def rank(self, tags):
        contenders = []
        for lane, tag in enumerate(tags):
            if tag is None:
                continue
            nibble = (tag[1] >> (4 * self.index)) & 0xF
            if nibble:
                contenders.append((lane, nibble, tag[2], tag[0]))
        order = {lane: position for position, lane in enumerate(self.recency)}
        contenders.sort(key=lambda c: (-c[2], order[c[0]]))
        return contenders

    def admit(self, cycle):
        tags, self.tags = self.tags, None
        if tags is None:
            return
        fabric = self.fabric
        ranked = self.rank(tags)
        winners = ranked[:CONC_OUTPUTS]
        drops = [0] * GROUP_OUTPUTS

        # Knockout losers
        for lane, nibble, _, _ in ranked[CONC_OUTPUTS:]:
            for o in range(GROUP_OUTPUTS):
                if nibble >> o & 1:
                    drops[o] += 1

        # Queue limit over wanted copies
        wanted = [0] * GROUP_OUTPUTS
        admitted = []
        for lane, nibble, _, _ in winners:
            mine = []
            for o in range(GROUP_OUTPUTS):
                if nibble >> o & 1:
                    if self.outputs[o].occupancy() + wanted[o] < fabric.queue_limit:
                        mine.append(o)
                    else:
                        drops[o] += 1
                    wanted[o] += 1
            admitted.append(mine)

        # Free cells on hand
        needing = sum(1 for mine in admitted if mine)
        sure = min(PREFETCH, len(self.free) - self.late_frees)
        most = min(PREFETCH, len(self.free))
        if needing > sure and most > sure:
            if fabric.late_frees_on_hand is None:
                raise Unspecified("group %d at cycle %d: a cell freed from pp = 28 on decides admission" % (self.index, cycle))
            on_hand = most if fabric.late_frees_on_hand else sure
        else:
            on_hand = sure
        self.late_frees = 0

        given = []
        taken = 0
        for (lane, nibble, _, cell), mine in zip(winners, admitted):
            if not mine:
                continue
            if taken >= on_hand:
                for o in mine:
                    drops[o] += 1
                continue
            taken += 1
            number = min(self.free)
            self.free.remove(number)
            self.copies[number] = len(mine)
            self.store[number] = cell
            given.append(lane)
            for o in mine:
                out = self.outputs[o]
                if out.next is None and not out.queue:
                    out.next = number
                else:
                    out.queue.append(number)
        self.winners_log.append([c[0] for c in winners])

        # Given lanes become the most recent, in their old order
        self.recency = [l for l in self.recency if l not in given] + [l for l in self.recency if l in given]

        for o in range(GROUP_OUTPUTS):
            fabric.count_contention(4 * self.index + o, drops[o], cycle + 2)

    def release(self, number, phase):
        self.copies[number] -= 1
        if self.copies[number] == 0:
            self.free.add(number)
            self.store[number] = None
            if phase >= 28:
                self.late_frees += 1

    def step(self, cycle, ready_before):
        pp = self.phase(cycle)
        if pp is None:
            return

        # Reads of bank word 7 free cells
        for o, out in enumerate(self.outputs):
            if out.sending is not None and out.sending[1] + 29 == cycle:
                self.release(out.sending[0], pp)

        if pp == 2:
            self.admit(cycle)

        # Refill next registers from the queue heads
        for o, out in enumerate(self.outputs):
            if pp == 20 + (o & 1) and out.next is None and out.queue:
                out.next = out.queue.popleft()

        # Start decisions in frames G and G + 4, the cycle before the read of bank word 0
        for o, out in enumerate(self.outputs):
            first = 7 + 4 * WRITER_GROUPS - 1 + o
            if pp not in (first % CELL_WORDS, (first + 16) % CELL_WORDS):
                continue
            k = 4 * self.index + o
            if cycle >= out.free_at and out.next is not None and ready_before[k]:
                number = out.next
                out.next = None
                out.free_at = cycle + 32
                out.sending = (number, cycle)
                self.fabric.schedule(k, cycle + 4, self.store[number])


class Fabric:
    """Cycle-stepped model; cycle c is the cycle in which the inputs are on the pins."""

    def __init__(self, late_frees_on_hand=None):
        self.late_frees_on_hand = late_frees_on_hand
        self.tables = [[None] * 512, [None] * 512]
        self.hdrop = [0] * LINKS
        self.cdrop = [0] * LINKS
        self.reset()

    def reset(self):
        self.cycle = 0
        self.enable = False
        self.queue_limit = QUEUE_LIMIT_RESET
        self.base = None
        self.hdrop = [0] * LINKS
        self.cdrop = [0] * LINKS
        self.groups = [Group(self, g) for g in range(GROUPS)]
        self.ingress = [None] * LINKS
        self.egress = [dict() for _ in range(LINKS)]
        self.ready = [1] * LINKS
        self.writes = []
        self.counts = collections.defaultdict(list)
        self.error = False
        self.error_copy = 0
        self.error_entry = 0
        self.error_clear = False
        self.error_found = None

    @property
    def table(self):
        """Copy 0, which table reads return."""
        return self.tables[0]

    def upset(self, copy, number, bit):
        """Flip one stored bit of one table copy."""
        if self.tables[copy][number] is not None:
            self.tables[copy][number] ^= 1 << bit

    def record(self, found):
        """Table check record at one edge; a clear at that edge keeps the error."""
        if found is not None:
            if not self.error or self.error_clear:
                self.error_copy, self.error_entry = found
            self.error = True
        elif self.error_clear:
            self.error = False
        self.error_clear = False

    # Registers; a write takes effect in the next stepped cycle, before that cycle's counts
    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))

    def apply(self, address, data):
        if address == CONTROL:
            self.enable = bool(data & 1)
        elif address == QUEUE_LIMIT:
            if 1 <= data <= 128:
                self.queue_limit = data
        elif HDROP <= address < HDROP + 64:
            self.hdrop[(address - HDROP) >> 2] = 0
        elif CDROP <= address < CDROP + 64:
            self.cdrop[(address - CDROP) >> 2] = 0
        elif address == TABLE_ERROR:
            self.error_clear = True
        elif TABLE <= address < TABLE + 2048:
            for copy in self.tables:
                copy[(address - TABLE) >> 2] = checked(data)

    def read(self, address):
        """Value before any count of the current cycle."""
        if address == CONTROL:
            return int(self.enable)
        if address == STATUS:
            return int(self.base is not None)
        if address == QUEUE_LIMIT:
            return self.queue_limit
        if address == TABLE_ERROR:
            return int(self.error) | self.error_copy << 1 | self.error_entry << 16
        if HDROP <= address < HDROP + 64:
            return self.hdrop[(address - HDROP) >> 2]
        if CDROP <= address < CDROP + 64:
            return self.cdrop[(address - CDROP) >> 2]
        if TABLE <= address < TABLE + 2048:
            value = self.table[(address - TABLE) >> 2]
            return 0 if value is None else value
        return 0

    def settle(self):
        """Apply pending writes outside traffic, as between two cycles."""
        for address, value in self.writes:
            self.apply(address, value)
        self.writes = []
        self.record(None)

    def count_header(self, lane, cycle=None):
        self.counts[cycle if cycle is not None else self.cycle].append((self.hdrop, lane))

    def count_contention(self, k, amount, first=None):
        first = first if first is not None else self.cycle
        for i in range(amount):
            self.counts[first + i].append((self.cdrop, k))

    def settle_counts(self):
        for cycle in sorted(self.counts):
            for counters, index in self.counts[cycle]:
                counters[index] = min(COUNTER_MAX, counters[index] + 1)
        self.counts.clear()

    def schedule(self, k, first, cell):
        for w in range(CELL_WORDS):
            self.egress[k][first + w] = (cell, w)

    # Ingress
    def lookup(self, lane, cell, enable):
        """Tag of a started cell, or None with the header drop counted; also the entry if it is in error."""
        if not enable:
            return None, None
        word0, word1 = cell.words[0], cell.words[1]
        copy = lane // 8
        number = word0 & 0x1FF
        value = self.tables[copy][number]
        in_error = value is not None and parity(value) == 1
        good = (word1 & 0xFF) == hec(word0, word1)
        good = good and value is not None and value >> VALID_BIT & 1 and value & 0xFFFF and not in_error
        found = (copy, number) if in_error else None
        if not good:
            self.count_header(lane, cell.arrival + 12)
            return None, found
        return (cell, value & 0xFFFF, value >> 16 & 3), found

    def step(self, data, valid, soc, ready):
        """Advance one cycle; returns the egress (valid, soc, data) of the cycle."""
        c = self.cycle
        enable = self.enable
        for address, value in self.writes:
            self.apply(address, value)
        self.writes = []
        for counters, index in self.counts.pop(c, []):
            counters[index] = min(COUNTER_MAX, counters[index] + 1)
        for lane in range(LINKS):
            cell = self.ingress[lane]
            if cell is not None:
                cell.words.append(data[lane] & 0xFFFF)
                if len(cell.words) == CELL_WORDS:
                    self.ingress[lane] = None
            if soc[lane] and valid[lane]:
                if self.base is None:
                    self.base = c
                if (c - self.base) % CELL_WORDS == 0:
                    self.ingress[lane] = Cell([data[lane] & 0xFFFF], lane, c)
                elif self.enable:
                    self.count_header(lane, c + 2)

        # Look up at tp = 10 with ENABLE as before this cycle's writes; the lowest link in error is
        # recorded at the end of tp = 11
        self.record(self.error_found)
        self.error_found = None
        if self.base is not None and c > self.base and (c - self.base) % CELL_WORDS == 11:
            tags = [None] * LINKS
            for lane, cell in enumerate(self.ingress):
                if cell is not None and cell.arrival == c - 11:
                    tags[lane], error = self.lookup(lane, cell, enable)
                    if self.error_found is None:
                        self.error_found = error
            for group in self.groups:
                group.tags = tags

        for group in self.groups:
            group.step(c, self.ready)
        self.ready = list(ready)

        result = []
        for k in range(LINKS):
            cell, w = self.egress[k].pop(c, (None, 0))
            result.append((0, 0, 0) if cell is None else (1, int(w == 0), cell.words[w]))
        self.cycle += 1
        return result


class Driver:
    """Sends whole cell times to a Fabric and collects what leaves it."""

    def __init__(self, fabric, seed=1):
        self.fabric = fabric
        self.random = random.Random(seed)
        self.sent = []
        self.received = [[] for _ in range(LINKS)]
        self.busy_cycles = [0] * LINKS

    def cell_time(self, cells, ready=None, framing=(), before=None):
        """cells maps lane to 32 words; framing lists (lane, word) in_soc pulses; before(cycle) runs ahead of each step."""
        base = self.fabric.cycle
        for w in range(CELL_WORDS):
            data = [self.random.getrandbits(16) for _ in range(LINKS)]
            valid = [0] * LINKS
            soc = [0] * LINKS
            for lane, words in cells.items():
                data[lane] = words[w]
                if w == 0:
                    valid[lane] = soc[lane] = 1
                    self.sent.append((base, lane, words))
            for lane, word in framing:
                if word == w:
                    valid[lane] = soc[lane] = 1
            cycle = self.fabric.cycle
            if before:
                before(cycle)
            levels = ready(cycle) if ready else [1] * LINKS
            out = self.fabric.step(data, valid, soc, levels)
            for k, (v, s, d) in enumerate(out):
                if v:
                    self.busy_cycles[k] += 1
                if s:
                    self.received[k].append((cycle, [d]))
                elif v:
                    self.received[k][-1][1].append(d)

    def idle(self, cell_times, ready=None):
        for _ in range(cell_times):
            self.cell_time({}, ready)


def check(condition, text):
    if not condition:
        raise AssertionError(text)
    print("  ok   %s" % text)


def selftest_hec():
    print("HEC and CRC-8")
    check(crc8(b"123456789") == 0xF4, "CRC-8 check value of 123456789 is 0xF4")
    check(hec(0x0000, 0x0000) == 0x55, "HEC of a zero header is 0x55")
    cell = make_cell(0x1A5, range(30), high_bits=0x55, byte2=0x3C)
    check((cell[1] & 0xFF) == hec(cell[0], cell[1]), "make_cell writes a matching HEC")


def setup(fabric, entries):
    for number, value in entries.items():
        fabric.write(TABLE + 4 * number, value)
    fabric.write(CONTROL, 1)
    fabric.settle()


def selftest_latency():
    print("Latency into idle outputs")
    worst = 0
    for k in range(LINKS):
        fabric = Fabric()
        setup(fabric, {k: entry(1 << k, 0)})
        driver = Driver(fabric)
        words = make_cell(k, [driver.random.getrandbits(16) for _ in range(30)])
        driver.cell_time({15: words})
        driver.idle(3)
        arrival = driver.sent[0][0]
        check(len(driver.received[k]) == 1 and driver.received[k][0][1] == words,
              "output %d receives the cell unchanged" % k)
        latency = driver.received[k][0][0] - arrival
        expected = 31 + (k % 4) + (1 if k >= 8 else 0)
        check(latency == expected, "output %d first word after %d cycles" % (k, latency))
        worst = max(worst, latency)
    check(worst <= 35, "worst first-word latency %d is within 35" % worst)


def selftest_knockout():
    print("Knockout by priority, then recency")
    fabric = Fabric()
    entries = {p: entry(0x0001, p) for p in range(4)}
    setup(fabric, entries)
    driver = Driver(fabric)
    cells = {}
    for lane in range(12):
        prio = 3 if lane in (10, 11) else 0
        cells[lane] = make_cell(prio, [lane] * 30)
    driver.cell_time(cells)
    winners = fabric.groups[0].winners_log[-1]
    check(winners[:2] == [10, 11], "priority 3 lanes rank first: %s" % winners[:2])
    check(winners[2:] == [0, 1, 2, 3, 4, 5], "then the least recent lanes: %s" % winners[2:])
    driver.idle(1)
    check(fabric.cdrop[0] == 4, "four knockout losers are contention drops of output 0")
    driver.cell_time(cells)
    winners = fabric.groups[0].winners_log[-1]
    check(winners == [10, 11, 6, 7, 8, 9, 0, 1], "lanes given a cell became most recent: %s" % winners)


def selftest_fairness():
    print("Two equal links on one congested output")
    fabric = Fabric()
    setup(fabric, {0: entry(0x0004, 1)})
    fabric.write(QUEUE_LIMIT, 4)
    driver = Driver(fabric)
    for n in range(80):
        driver.cell_time({4: make_cell(0, [4, n] + [0] * 28), 5: make_cell(0, [5, n] + [0] * 28)})
    driver.idle(8)
    window = [cell[1][2] for cell in driver.received[2][16:80]]
    share = window.count(4)
    check(30 <= share <= 34, "lane 4 takes %d of 64 places, lane 5 takes %d" % (share, 64 - share))
    total = len(driver.received[2])
    check(total + fabric.cdrop[2] == 160, "copies offered = cells sent + contention drops (%d + %d)" % (total, fabric.cdrop[2]))


def selftest_multicast():
    print("Multicast copies and copy counts")
    fabric = Fabric()
    setup(fabric, {1: entry(0xFFFF, 2), 2: entry(0x000F, 1), 3: entry(0x1111, 0)})
    driver = Driver(fabric)
    offered = [0] * LINKS
    for n in range(40):
        cells = {}
        for lane in range(LINKS):
            if driver.random.random() < 0.3:
                connection = driver.random.choice((1, 2, 3))
                cells[lane] = make_cell(connection, [lane, n] + [driver.random.getrandbits(16) for _ in range(28)])
                for k in range(LINKS):
                    if fabric.table[connection] >> k & 1:
                        offered[k] += 1
        driver.cell_time(cells)
    driver.idle(60)
    for k in range(LINKS):
        got = len(driver.received[k])
        check(got + fabric.cdrop[k] == offered[k],
              "output %d: %d sent + %d dropped = %d offered" % (k, got, fabric.cdrop[k], offered[k]))
    for group in fabric.groups:
        check(len(group.free) == BUFFER_CELLS and not any(group.copies),
              "group %d: every cell returned to the free map" % group.index)
    sent = {(lane, tuple(words)) for _, lane, words in driver.sent}
    for k in range(LINKS):
        for _, words in driver.received[k]:
            if (words[2], tuple(words)) not in sent:
                raise AssertionError("output %d sent a cell that never arrived" % k)
    print("  ok   every egress cell equals an ingress cell")


def selftest_stalled_output():
    print("Queue limit with a stalled output")
    fabric = Fabric()
    setup(fabric, {k: entry(1 << k, 0) for k in range(4)})
    driver = Driver(fabric)

    def ready(cycle):
        return [0] + [1] * 15

    for n in range(40):
        cells = {lane: make_cell(lane if lane < 4 else 0, [lane, n] + [0] * 28) for lane in range(6)}
        driver.cell_time(cells, ready)
    group = fabric.groups[0]
    check(group.outputs[0].occupancy() == QUEUE_LIMIT_RESET,
          "stalled output 0 holds %d cells, the limit" % group.outputs[0].occupancy())
    tail = driver.received[1][-10:]
    starts = [cycle for cycle, _ in tail]
    check(all(b - a == 32 for a, b in zip(starts, starts[1:])), "output 1 still sends one cell per cell time")
    check(BUFFER_CELLS - len(group.free) <= QUEUE_LIMIT_RESET + 8, "the buffer is not taken by output 0")


def selftest_buffer_full():
    print("Buffer full and the cell returned by a read")
    fabric = Fabric()
    setup(fabric, {k: entry(1 << k, 0) for k in range(4)} | {9: entry(0x000E, 0)})
    fabric.write(QUEUE_LIMIT, 128)
    driver = Driver(fabric)
    stalled = [1, 0, 0, 0] + [1] * 12
    for n in range(18):
        cells = {lane: make_cell(9, [lane, n] + [0] * 28) for lane in range(16)}
        driver.cell_time(cells, lambda c: stalled)
    driver.idle(1, lambda c: stalled)
    group = fabric.groups[0]
    check(len(group.free) == 0, "stalled outputs 1 to 3 fill all 128 cells")
    check(fabric.cdrop[1] == 18 * 16 - 128, "winners without a cell are contention drops (%d)" % fabric.cdrop[1])
    fabric.write(QUEUE_LIMIT, 40)
    cell = make_cell(0, [99] * 30)
    driver.cell_time({0: cell}, lambda c: stalled)
    check(len(driver.received[0]) == 0, "no cell for output 0 while the buffer is full")
    driver.idle(4, lambda c: [1] * 16)
    check(len(driver.received[0]) == 0, "the refused cell is never sent")


def selftest_counters():
    print("Counters")
    fabric = Fabric()
    fabric.cdrop[3] = COUNTER_MAX - 1
    fabric.count_contention(3, 5)
    fabric.settle_counts()
    check(fabric.read(CDROP + 12) == COUNTER_MAX, "a counter stops at 0xFFFFFFFF")
    fabric.write(CDROP + 12, 0x1234)
    fabric.settle()
    check(fabric.read(CDROP + 12) == 0, "a write of any value clears it")
    fabric.write(QUEUE_LIMIT, 0)
    fabric.write(QUEUE_LIMIT, 129)
    fabric.settle()
    check(fabric.read(QUEUE_LIMIT) == QUEUE_LIMIT_RESET, "queue limits of 0 and 129 are ignored")

    # Framing errors on link 6 at pin cycles 40 to 43, each counted two cycles later
    setup(fabric, {0: entry(0x0001, 0)})
    idle = [0] * LINKS
    for c in range(60):
        soc = list(idle)
        soc[0] = int(c == 0)
        soc[6] = int(40 <= c <= 43)
        if c == 43:
            fabric.write(HDROP + 4 * 6, 0)
        if c == 42:
            before = fabric.read(HDROP + 4 * 6)
        fabric.step([0] * LINKS, soc, soc, [1] * LINKS)
    check(before == 0, "a read returns the value before the count of its own cycle")
    check(fabric.read(HDROP + 4 * 6) == 3, "a clear keeps the count of its own cycle and the later ones")


def selftest_errors():
    print("Header drops")
    fabric = Fabric()
    setup(fabric, {0: entry(0x0001, 0), 1: entry(0x0002, 0, valid=False), 2: entry(0x0000, 0)})
    driver = Driver(fabric)
    good = make_cell(0, [0] * 30)
    bad_hec = list(good)
    bad_hec[1] ^= 0x0001
    driver.cell_time({0: good, 1: bad_hec, 2: make_cell(1, [0] * 30), 3: make_cell(2, [0] * 30)},
                     framing=[(4, 5)])
    driver.idle(3)
    check(fabric.hdrop[:5] == [0, 1, 1, 1, 1], "HEC, invalid, empty bitmap and framing: %s" % fabric.hdrop[:5])
    check(len(driver.received[0]) == 1, "the good cell is switched")
    fabric.write(CONTROL, 0)
    driver.cell_time({1: bad_hec}, framing=[(2, 3)])
    driver.idle(2)
    check(sum(fabric.hdrop) == 4, "nothing counts while ENABLE is clear")


def selftest_workload():
    print("Full admissible load")
    fabric = Fabric()
    setup(fabric, {k: entry(1 << k, 0) for k in range(LINKS)})
    driver = Driver(fabric)
    for n in range(24):
        targets = list(range(LINKS))
        driver.random.shuffle(targets)
        driver.cell_time({lane: make_cell(targets[lane], [lane, n] + [0] * 28) for lane in range(LINKS)})
        if n == 3:
            start = list(driver.busy_cycles)
        if n == 19:
            stop = list(driver.busy_cycles)
    busy = sum(stop) - sum(start)
    percent = 100.0 * busy / (LINKS * 16 * CELL_WORDS)
    check(percent >= 99.5, "egress throughput %.2f%%" % percent)
    check(sum(fabric.cdrop) == 0, "no contention drops")


def error_word(error, copy, number):
    return int(error) | copy << 1 | number << 16


def selftest_table_check():
    print("Table check")
    fabric = Fabric()
    check(fabric.read(TABLE_ERROR) == 0, "TABLE_ERROR reads 0 after reset")
    entries = {n: entry(1 << (n % LINKS), n % 4, reserved=37 * n) | (n & 1) << CHECK_BIT for n in range(32)}
    entries[40] = entry(0x00F0, 2, valid=False)
    setup(fabric, entries)
    check(all(parity(fabric.read(TABLE + 4 * n)) == 0 for n in entries), "every written entry holds an even number of ones")
    check(fabric.read(TABLE + 4 * 3) & ~(1 << CHECK_BIT) == entries[3] & ~(1 << CHECK_BIT),
          "a read returns the written bits 31 and 29:0")
    fabric.write(TABLE_ERROR, 0xFFFFFFFF)
    fabric.settle()
    check(fabric.read(TABLE_ERROR) == 0, "a write while ERROR is clear sets nothing")
    driver = Driver(fabric)

    def cell(number, tag):
        return make_cell(number, [tag] * 30)

    def received(k):
        return [words[2] for _, words in driver.received[k]]

    # Clean table
    driver.cell_time({lane: cell(lane, lane) for lane in range(LINKS)})
    driver.idle(2)
    check(fabric.read(TABLE_ERROR) == 0 and sum(fabric.hdrop) == 0, "a table written through the port raises no error")

    # One upset in copy 0
    fabric.upset(0, 3, 9)
    driver.cell_time({0: cell(3, 100), 8: cell(3, 101)})
    driver.idle(3)
    check(fabric.hdrop[0] == 1 and fabric.hdrop[8] == 0, "copy 0 in error drops link 0's cell, copy 1 serves link 8")
    check(received(3) == [3, 101] and received(9) == [9], "only link 8's cell reaches an output")
    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "ERROR with copy 0 and entry 3")
    check(fabric.read(TABLE + 4 * 3) == checked(entries[3]) ^ 1 << 9, "a table read returns the stored word")
    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "the table read records nothing")

    # Later errors keep the first record
    fabric.upset(1, 5, CHECK_BIT)
    driver.cell_time({9: cell(5, 102)})
    driver.idle(2)
    check(fabric.hdrop[9] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "a later error counts and keeps the record")
    fabric.write(TABLE_ERROR, 0)
    fabric.settle()
    check(fabric.read(TABLE_ERROR) == error_word(0, 0, 3), "a clear keeps COPY and ENTRY")

    # Two links in one cell time
    fabric.upset(0, 7, VALID_BIT)
    driver.cell_time({7: cell(7, 103), 8: cell(5, 104)})
    driver.idle(2)
    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 7), "link 7 is recorded before link 8")
    check(fabric.hdrop[7] == 1 and fabric.hdrop[8] == 1, "both cells count one drop, valid bit upset included")

    # Clear at the edge that records an error, and one cycle later
    for delay, expected in ((0, error_word(1, 0, 9)), (1, error_word(0, 1, 5))):
        fabric.upset(0, 9, 20)
        fabric.write(TABLE_ERROR, 0)
        fabric.settle()
        driver.cell_time({12: cell(5, 105)})

        def clear(cycle, delay=delay):
            if (cycle - fabric.base) % CELL_WORDS == 12 + delay:
                fabric.write(TABLE_ERROR, 0)

        driver.cell_time({2: cell(9, 106)}, before=clear)
        driver.idle(1)
        check(fabric.read(TABLE_ERROR) == expected, "clear %d cycles after the error's edge leaves %08x" % (delay, expected))
        fabric.upset(0, 9, 20)

    # ENABLE clear
    fabric.write(TABLE_ERROR, 0)
    fabric.write(CONTROL, 0)
    fabric.settle()
    before = list(fabric.hdrop)
    driver.cell_time({0: cell(3, 107), 15: cell(5, 108)})
    driver.idle(2)
    check(fabric.hdrop == before and fabric.read(TABLE_ERROR) == error_word(0, 1, 5), "nothing counted or recorded while ENABLE is clear")
    fabric.write(CONTROL, 1)
    fabric.settle()

    # ENABLE written at the end of tp = 9 and of tp = 10
    fabric.upset(0, 9, 20)
    for value in (0, 1):
        for phase, decided in ((9, value), (10, 1 - value)):
            fabric.write(CONTROL, 1 - value)
            fabric.write(TABLE_ERROR, 0)
            fabric.write(HDROP + 4 * 6, 0)
            fabric.settle()

            def enable_write(cycle, phase=phase, value=value):
                if (cycle - fabric.base) % CELL_WORDS == phase + 1:
                    fabric.write(CONTROL, value)

            driver.cell_time({6: cell(9, 114)}, before=enable_write)
            driver.idle(2)
            check(fabric.hdrop[6] == decided and fabric.read(TABLE_ERROR) & 1 == decided,
                  "ENABLE %s at the end of tp = %d: drop and record %s" % ("set" if value else "cleared", phase,
                                                                          "both" if decided else "neither"))
    fabric.upset(0, 9, 20)

    # Invalid entry, and a wrong HEC
    fabric.upset(0, 40, 5)
    bad = cell(11, 109)
    bad[1] ^= 0x0100
    driver.cell_time({4: cell(40, 110)})
    driver.idle(2)
    check(fabric.hdrop[4] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 40), "an invalid entry in error counts once and is recorded")
    fabric.write(TABLE_ERROR, 0)
    fabric.upset(1, 11, 17)
    driver.cell_time({11: bad})
    driver.idle(2)
    check(fabric.hdrop[11] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 1, 11), "a wrong HEC and an error count once and are recorded")

    # Reset keeps the table and its errors
    fabric.reset()
    check(fabric.read(TABLE_ERROR) == 0, "reset clears TABLE_ERROR")
    setup(fabric, {})
    driver.cell_time({0: cell(3, 111)})
    driver.idle(2)
    check(fabric.hdrop[0] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "an error kept through reset is found again")

    # Rewrite repairs
    for number in (3, 5, 7, 11, 40):
        fabric.write(TABLE + 4 * number, entries[number])
    fabric.write(TABLE_ERROR, 0)
    fabric.settle()
    driver.cell_time({0: cell(3, 112), 8: cell(5, 113)})
    driver.idle(3)
    check(fabric.hdrop[0] == 1 and fabric.read(TABLE_ERROR) == error_word(0, 0, 3), "rewritten entries pass their check")
    check(received(3)[-1] == 112 and received(5)[-1] == 113, "rewritten entries switch again")


def selftest():
    tests = [selftest_hec, selftest_latency, selftest_knockout, selftest_fairness, selftest_multicast,
             selftest_stalled_output, selftest_buffer_full, selftest_counters, selftest_errors, selftest_workload,
             selftest_table_check]
    for test in tests:
        test()
    print("%d passed, 0 failed" % len(tests))


def main():
    parser = argparse.ArgumentParser(description="Akaroa-MSF reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        try:
            selftest()
        except (AssertionError, Unspecified) as failure:
            print("  FAIL %s" % failure)
            sys.exit(1)
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
