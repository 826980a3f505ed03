#!/usr/bin/env python3
# vlsq reference model

import argparse
import dataclasses
import random
import sys

ADDRESS_MASK = (1 << 48) - 1
UNIT, STRIDED, INDEXED, ILLEGAL = 0, 1, 2, 3


@dataclasses.dataclass
class Op:
    mode: int
    store: bool
    eew: int
    vl: int
    pc: int = 0
    base: int = 0
    stride: int = 0
    ieew: int = 0
    index: tuple = ()

    @property
    def width(self):
        return 1 << self.eew

    def descriptor(self, base_tag=0, stride_tag=0):
        return (self.mode | int(self.store) << 2 | self.eew << 3 | self.ieew << 5 | (self.vl - 1) << 7
                | base_tag << 15 | stride_tag << 23 | (self.pc & 0xFFFFFFFF) << 32)

    def vector(self):
        """The index vector as one 1,024-bit number."""
        bits = 8 << self.ieew
        value = 0
        for j, index in enumerate(self.index):
            value |= (index & ((1 << bits) - 1)) << (j * bits)
        return value


def decode(descriptor, base=0, stride=0, index=()):
    return Op(mode=descriptor & 3, store=bool(descriptor >> 2 & 1), eew=descriptor >> 3 & 3, ieew=descriptor >> 5 & 3,
              vl=(descriptor >> 7 & 127) + 1, pc=descriptor >> 32 & 0xFFFFFFFF, base=base, stride=stride, index=index)


def protocol_error(op):
    """Mode 3, more than one register of data, or of indices."""
    if op.mode == ILLEGAL or op.vl << op.eew > 128:
        return True
    return op.mode == INDEXED and op.vl << op.ieew > 128


def index_beats(op):
    return 2 if op.vl << op.ieew > 64 else 1


def chunk_mask(address, width):
    """Bytes of one element in the 8-byte chunk of its first byte."""
    first = address & 7
    return sum(1 << b for b in range(first, min(8, first + width)))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def checks(op):
    """[(chunk address, byte mask, element index)] in the order address generation sends them.

    Unit-stride ops give one check per 8-byte chunk, numbered from the chunk that holds the base. A strided or
    indexed element that crosses an 8-byte boundary gives two checks with its index, the second for the next
    chunk. The second chunks of a group of eight elements follow that group's first chunks.
    """
    if protocol_error(op):
        return []
    if op.mode == UNIT:
        first = op.base & ADDRESS_MASK
        last = (op.base + op.vl * op.width - 1) & ADDRESS_MASK
        result = []
        chunk = first & ~7
        while True:
            low = first & 7 if chunk == first & ~7 else 0
            high = last & 7 if chunk == last & ~7 else 7
            result.append((chunk, sum(1 << b for b in range(low, high + 1)), len(result)))
            if chunk == last & ~7:
                return result
            chunk = (chunk + 8) & ADDRESS_MASK
    if op.mode == STRIDED:
        addresses = [(op.base + j * op.stride) & ADDRESS_MASK for j in range(op.vl)]
    else:
        addresses = [(op.base + op.index[j]) & ADDRESS_MASK for j in range(op.vl)]
    result = []
    for group in range(0, op.vl, 8):
        members = list(enumerate(addresses))[group:group + 8]
        result += [(address & ~7, chunk_mask(address, op.width), j) for j, address in members]
        for j, address in members:
            spill = (address & 7) + op.width - 8
            if spill > 0:
                result.append(((address & ~7) + 8 & ADDRESS_MASK, (1 << spill) - 1, j))
    return result


def elements(op):
    """[(chunk address, byte mask)], one per element check."""
    return [(chunk, mask) for chunk, mask, _ in checks(op)]


def offsets(op):
    """Smallest and largest offset from the base, signed: a 64-bit index and the stride's low 49 bits."""
    if op.mode == UNIT:
        return 0, (op.vl - 1) * op.width
    if op.mode == STRIDED:
        last = (op.vl - 1) * signed(op.stride, 49)
        return min(0, last), max(0, last)
    values = [signed(index, 64) if op.ieew == 3 else index & ((1 << (8 << op.ieew)) - 1) for index in op.index]
    return min(values), max(values)


def byte_range(op):
    """(lowest byte, highest byte) of an op, or None for an op without elements.

    The sums do not wrap. A range that reaches below 0 or above 2^48 - 1 is the whole address space.
    """
    if protocol_error(op):
        return None
    smallest, largest = offsets(op)
    low = (op.base & ADDRESS_MASK) + smallest
    high = (op.base & ADDRESS_MASK) + largest + op.width - 1
    if low < 0 or high > ADDRESS_MASK:
        return 0, ADDRESS_MASK
    return low, high


def ranges_overlap(a, b):
    return a is not None and b is not None and a[0] <= b[1] and b[0] <= a[1]


def bank(chunk):
    return chunk >> 3 & 7


def partial_tag(chunk):
    """12-bit fold of address bits [47:6]."""
    line = chunk >> 6
    return (line & 0xFFF) ^ (line >> 12 & 0xFFF) ^ (line >> 24 & 0xFFF) ^ (line >> 36 & 0x3F)


def older(a, b):
    """Op id a is older than op id b, modulo 256."""
    return 1 <= (b - a) % 256 <= 127


def table_index(pc):
    return (pc ^ pc >> 8 ^ pc >> 16 ^ pc >> 24) & 0xFF


def squash_victim(ops, store, went_ahead, killed=()):
    """The load that a store squashes when its range resolves, or None.

    ops are in age order; went_ahead holds the positions of the loads that issued while the store's range was
    unknown. The victim is the oldest of them younger than the store whose range overlaps the store's range.
    """
    span = byte_range(ops[store])
    for position in range(store + 1, len(ops)):
        if position in went_ahead and position not in killed and not ops[position].store:
            if ranges_overlap(byte_range(ops[position]), span):
                return position
    return None


class LoadWaitTable:
    """256 two-bit saturating counters; the upper bit predicts a wait.

    frozen stands for CTRL.freeze (release 1.1): squashes and retirements leave every counter as it is, and
    lookups still predict from the counters.
    """

    def __init__(self):
        self.counters = [1] * 256
        self.frozen = False

    def predicts_wait(self, pc):
        return self.counters[table_index(pc)] >= 2

    def squashed(self, pc):
        if not self.frozen:
            self.counters[table_index(pc)] = min(3, self.counters[table_index(pc)] + 1)

    def passed(self, pc):
        if not self.frozen:
            self.counters[table_index(pc)] = max(0, self.counters[table_index(pc)] - 1)


@dataclasses.dataclass
class Instance:
    """One dispatch of a program op."""
    number: int
    op: Op
    dispatched: int
    known: int
    resolved: int = -1
    killed: bool = False
    again: bool = False
    went_ahead: bool = False
    waited_for: list = dataclasses.field(default_factory=list)


class Unit:
    """Squashes of a program under the issue rules, from the time at which each op's range becomes known.

    Each program entry gives the op and the delay from its dispatch to the moment its range is known, optionally
    followed by a gap and by the delay that applies when the op is dispatched again. Ops are dispatched in order,
    one a cycle, and a squash or flush dispatches the killed ops again. A load goes ahead of older stores whose
    ranges are unknown when prediction is on and its counter allows it. A store whose range then overlaps such a
    load squashes the oldest one. Events closer than margin cycles make a load ambiguous.
    """

    def __init__(self, program, predict=True, table=None, margin=8, flushes=None):
        self.program = program
        self.predict = predict
        self.table = table or LoadWaitTable()
        self.margin = margin
        self.flushes = dict(flushes or {})
        self.squashes = [0] * len(program)
        self.ambiguous = set()
        self.waited = set()
        self.ahead = set()

    def run(self):
        time = 0
        live = []
        pending = list(range(len(self.program)))
        again = False
        while pending or any(instance.known >= 0 for instance in live):
            for number in pending:
                op, delay, gap, replay = (tuple(self.program[number]) + (0, None))[:4]
                if not again:
                    time += max(0, gap - 1)
                elif replay is not None:
                    delay = replay
                live.append(Instance(number, op, time, time + delay, again=again))
                time += 1
            pending = []
            again = True
            flush_times = [(instance.dispatched + self.flushes[instance.number], instance) for instance in live
                           if instance.number in self.flushes and not instance.killed]
            events = [instance.known for instance in live if instance.known >= 0 and not instance.killed]
            events += [moment for moment, _ in flush_times]
            if not events:
                break
            now = min(events)
            flushed = [instance for moment, instance in flush_times if moment == now]
            if flushed:
                del self.flushes[flushed[0].number]
                pending = self._kill(live, flushed[0])
            else:
                pending = self._resolve(live, now)
            if pending:
                time = max(time, now + 2)
            live = [instance for instance in live if not instance.killed]
        return self.squashes

    @staticmethod
    def _kill(live, victim):
        killed = [instance for instance in live if instance.dispatched >= victim.dispatched and not instance.killed]
        for instance in killed:
            instance.killed = True
        return sorted(instance.number for instance in killed)

    def _resolve(self, live, now):
        """Ranges that become known at now: loads issue, stores squash."""
        pending = []
        for instance in sorted(live, key=lambda one: one.dispatched):
            if instance.known != now or instance.killed:
                continue
            stores = [other for other in live if other.op.store and not other.killed
                      and other.dispatched < instance.dispatched and byte_range(other.op) is not None]
            if not instance.op.store:
                unknown = [other for other in stores if other.known > now or other.known == now]
                # An op dispatched again follows the squash, so the store that caused it is known by then.
                near = [other for other in stores if 0 <= other.known - now < self.margin
                        or (other.resolved >= 0 and now - other.resolved < self.margin
                            and not (instance.again and instance.dispatched > other.resolved))]
                if near:
                    self.ambiguous.add(instance.number)
                unknown = [other for other in unknown if other.known > now]
                if unknown:
                    instance.waited_for = unknown
                    instance.went_ahead = self.predict and not self.table.predicts_wait(instance.op.pc)
                    # Only a wide margin makes the L1 request of a load that went ahead come before the store's range.
                    if not instance.again and not instance.went_ahead:
                        self.waited.add(instance.number)
                    if not instance.again and instance.went_ahead and min(other.known for other in unknown) - now >= 25:
                        self.ahead.add(instance.number)
            else:
                order = sorted((one for one in live if not one.killed), key=lambda one: one.dispatched)
                ahead = {position for position, one in enumerate(order) if one.went_ahead}
                found = squash_victim([one.op for one in order], order.index(instance), ahead)
                if found is not None:
                    victim = order[found]
                    self.squashes[victim.number] += 1
                    self.table.squashed(victim.op.pc)
                    pending = sorted(set(pending) | set(self._kill(live, victim)))
            if not instance.killed:
                instance.known = -1
                instance.resolved = now

        # train the loads whose older unknown stores have all resolved
        for instance in live:
            if instance.killed or not instance.waited_for:
                continue
            if all(other.killed or other.known == -1 for other in instance.waited_for):
                overlapped = any(not other.killed and ranges_overlap(byte_range(other.op), byte_range(instance.op))
                                 for other in instance.waited_for)
                if instance.went_ahead or not overlapped:
                    self.table.passed(instance.op.pc)
                instance.waited_for = []
                instance.went_ahead = False
        return pending


def legal_order(ops, requests):
    """Check one bank's request sequence against the ordering rules.

    ops: {op id: (Op, committed, squashed)} in age order by id; requests: [(op id, element index)] as sent.
    Returns a list of faults, empty when the order is legal.
    """
    faults = []
    sent = set()
    store_queue = {}
    for op_id, (op, committed, squashed) in ops.items():
        if op.store and not squashed:
            for element, (chunk, mask) in enumerate(elements(op)):
                store_queue.setdefault(bank(chunk), []).append((op_id, element))
    for op_id, element in requests:
        op, committed, squashed = ops[op_id]
        chunk, mask = elements(op)[element]
        where = bank(chunk)
        if (op_id, element) in sent:
            faults.append(f"op {op_id} element {element} sent twice")
        sent.add((op_id, element))
        queue = store_queue.get(where, [])
        if op.store:
            if squashed:
                faults.append(f"store op {op_id} of a killed op reached L1")
            elif not committed:
                faults.append(f"store op {op_id} reached L1 before its commit")
            elif not queue or queue[0] != (op_id, element):
                faults.append(f"store op {op_id} element {element} out of age order")
            if (op_id, element) in queue:
                queue.remove((op_id, element))
            continue
        for store_id, store_element in queue:
            if not older(store_id, op_id):
                break
            store_chunk, store_mask = elements(ops[store_id][0])[store_element]
            if store_chunk == chunk and store_mask & mask and not squashed:
                faults.append(f"load op {op_id} element {element} ahead of older store op {store_id}")
                break
    return faults


def self_test(count=300, seed=1):
    """Random checks of the model's own rules; a bad order must be rejected."""
    rng = random.Random(seed)
    for _ in range(count):
        eew = rng.randrange(4)
        op = Op(UNIT, rng.random() < 0.5, eew, rng.randrange(1, (128 >> eew) + 1), base=rng.randrange(1 << 40))
        chunks = elements(op)
        covered = sum(bin(mask).count("1") for _, mask in chunks)
        assert covered == op.vl * op.width, "unit-stride chunks must cover every byte once"
        assert all(chunks[k + 1][0] == chunks[k][0] + 8 for k in range(len(chunks) - 1))
        low, high = byte_range(op)
        assert (low, high) == (op.base, op.base + op.vl * op.width - 1)
    for _ in range(count):
        eew = rng.randrange(1, 4)
        vl = rng.randrange(1, (128 >> eew) + 1)
        op = Op(STRIDED, rng.random() < 0.5, eew, vl, base=rng.randrange(1 << 40), stride=rng.randrange(-200, 200))
        found = checks(op)
        assert sum(bin(mask).count("1") for _, mask, _ in found) == vl * op.width, "split chunks must cover every byte"
        assert sorted({index for _, _, index in found}) == list(range(vl))
        low, high = byte_range(op)
        assert all(low <= chunk + b <= high for chunk, mask, _ in found for b in range(8) if mask >> b & 1)
    split = checks(Op(STRIDED, True, 3, 2, base=0x1004, stride=0x20))
    assert split == [(0x1000, 0xF0, 0), (0x1020, 0xF0, 1), (0x1008, 0x0F, 0), (0x1028, 0x0F, 1)], split
    assert byte_range(Op(INDEXED, True, 3, 2, base=0x1000, ieew=3, index=(8, (1 << 64) - 8))) == (0xFF8, 0x100F)
    assert byte_range(Op(INDEXED, True, 3, 2, base=0x1000, ieew=2, index=(8, (1 << 32) - 8))) == (0x1008,
                                                                                                 0x1000 + (1 << 32) - 1)
    assert byte_range(Op(STRIDED, True, 3, 4, base=0x40, stride=-0x40)) == (0, ADDRESS_MASK)
    assert byte_range(Op(UNIT, True, 0, 32, base=ADDRESS_MASK - 15)) == (0, ADDRESS_MASK)
    assert byte_range(Op(UNIT, True, 0, 16, base=ADDRESS_MASK - 15)) == (ADDRESS_MASK - 15, ADDRESS_MASK)
    assert protocol_error(Op(ILLEGAL, False, 0, 4))
    assert protocol_error(Op(UNIT, False, 3, 32))
    assert protocol_error(Op(INDEXED, False, 0, 64, ieew=2, index=(0,) * 64))
    assert not protocol_error(Op(INDEXED, False, 3, 16, ieew=3, index=(0,) * 16))
    assert older(255, 3) and not older(3, 255) and not older(7, 7)
    assert partial_tag(0x1000 << 6) == partial_tag(0x1 << 6)
    store = Op(UNIT, True, 3, 1, base=0x1000)
    load = Op(UNIT, False, 3, 1, base=0x1000)
    ops = {0: (store, True, False), 1: (load, True, False)}
    assert legal_order(ops, [(0, 0), (1, 0)]) == []
    assert legal_order(ops, [(1, 0), (0, 0)]), "a load ahead of an older overlapping store must be rejected"
    assert legal_order({0: (store, False, False)}, [(0, 0)]), "an uncommitted store must be rejected"
    far = Op(UNIT, False, 3, 1, base=0x2000)
    assert squash_victim([store, far, load], 0, {1, 2}) == 2
    assert squash_victim([store, far, load], 0, {1}) is None
    late = Unit([(store, 40), (load, 0)]).run()
    assert late == [0, 1], late
    assert Unit([(store, 0, 0, 40), (load, 30)], flushes={0: 10}).run() == [0, 1], "a replay's own delay applies"
    assert Unit([(store, 40), (load, 0)], predict=False).run() == [0, 0]

    # freeze: squashes and retirements leave the counters, lookups still use them
    table = LoadWaitTable()
    near = Op(UNIT, False, 3, 1, pc=0x100, base=0x1000)
    table.frozen = True
    assert Unit([(store, 40), (near, 0)], table=table).run() == [0, 1]
    assert Unit([(store, 40), (near, 0)], table=table).run() == [0, 1], "a frozen counter must not learn a squash"
    table.frozen = False
    assert Unit([(store, 40), (near, 0)], table=table).run() == [0, 1]
    assert Unit([(store, 40), (near, 0)], table=table).run() == [0, 0], "a squashed load must wait next time"
    distant = Op(UNIT, False, 3, 1, pc=near.pc, base=0x2000)
    table.frozen = True
    assert Unit([(store, 40), (distant, 0)], table=table).run() == [0, 0]
    assert table.predicts_wait(distant.pc), "a frozen counter must not learn a retirement"
    table.frozen = False
    assert Unit([(store, 40), (distant, 0)], table=table).run() == [0, 0]
    assert not table.predicts_wait(distant.pc)
    print(f"reference self-test: {2 * count} random ops, split elements, ranges, the ordering rules and the load-wait freeze passed")


def main():
    parser = argparse.ArgumentParser(description="vlsq reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--descriptor", type=lambda text: int(text, 0), help="print the elements of one op")
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--stride", type=lambda text: int(text, 0), default=0)
    arguments = parser.parse_args()
    if arguments.descriptor is not None:
        op = decode(arguments.descriptor, arguments.base, arguments.stride)
        for number, (chunk, mask) in enumerate(elements(op)):
            print(f"{number:3d} bank {bank(chunk)} address {chunk:012x} mask {mask:08b}")
        return 0
    self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
