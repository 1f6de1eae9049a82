#!/usr/bin/env python3
# ------------------------------------------------------------------
# quirpon_model.py  Transaction-level reference model of Quirpon-RTS
# ------------------------------------------------------------------

from __future__ import annotations

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

CONNECTIONS   = 2048
PAGES         = 4096
ENGINES       = 4
WALK_SLOTS    = 3
BUCKETS       = 1024
ENTRIES       = 4
TICK_BITS     = 13
TICKS         = 1 << TICK_BITS
HALF_TICKS    = TICKS // 2
SEQ_MOD       = 1 << 24
SEQ_HALF      = 1 << 23
RTO_UNIT      = 16
RTO_MIN       = 64
RTO_CAP       = 255
ENTRY_UNIT    = 64
ENTRY_TIMES   = 128
SPILL         = 4
MAX_ROUNDS    = 3
ACK_QUEUE     = 4
CHECK_RUN     = 4

# Stale entries at which restarts that move a deadline earlier stop
# inserting, and at which they stop while the restart credit is spent.
# The credit gains one a tick up to CREDIT_MAX, and each arm or restart
# that moves a deadline earlier takes one.
STALE_LIMIT      = 2040
STALE_BUSY_LIMIT = 1024
CREDIT_MAX       = 7


def tick_before(a: int, b: int) -> bool:
    return (a - b) % TICKS >= HALF_TICKS


def tick_due(deadline: int, now: int) -> bool:
    return (now - deadline) % TICKS < HALF_TICKS


def entry_unit(tick: int) -> int:
    return -(-tick // ENTRY_UNIT) % ENTRY_TIMES


def unit_before(a: int, b: int) -> bool:
    # Exactly half the unit space reads as not before (N4)
    return (a - b) % ENTRY_TIMES > ENTRY_TIMES // 2


def seq_covers(a: int, b: int) -> bool:
    return (a - b) % SEQ_MOD < SEQ_HALF


def clamp_rto(units: int) -> int:
    return max(RTO_MIN, min(RTO_CAP, units))


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass
class Rules:
    """Readings of the specification kept as regressions.

    The defaults are the specification as it stands.
    """
    # ACK with close sends a WALK even when the chain is not valid
    close_walks_without_chain: bool = False
    # restart compares ticks and the stored deadline, not units (N3)
    restart_compares_ticks: bool = False
    # restart compares ticks without the stored deadline (F1)
    restart_ignores_deadline: bool = False

    # Revision eco2, each switch removing one term of its grant rule
    # count taken from the queue before the load edge
    count_from_present_state: bool = False
    # count of the first matching ACK, not the last
    count_first_match: bool = False
    # one flag per bank over the present queue instead of a count (Z1)
    count_is_flag: bool = False
    # count not decremented on ACK grants
    count_not_decremented: bool = False
    # waiting check stays in the wheel's check register (Z2)
    check_waits_in_check_path: bool = False
    # held check needs walk credit and waits for its connection's walk
    held_check_needs_credit: bool = False
    # a check that reaches C while H is full loads the count
    second_check_takes_count: bool = False
    # count loaded once, not again while the check waits in C with zero (Z6)
    count_loaded_once: bool = False

    # Pin order and stale entries, each switch removing one term
    # TX granted ahead of an ACK of its connection accepted before it
    tx_passes_earlier_ack: bool = False
    # crowded from STALE_BUSY_LIMIT on whatever the insert queues hold (old limit)
    crowded_at_busy_limit: bool = False


# Least tick period of each revision in core cycles
LEAST_TICK_PERIOD = {
    "base":  16,
    "eco":   16,
    "metal": 32,
    "eco2":  32,
}
REVISIONS = tuple(LEAST_TICK_PERIOD)


@dataclass
class Config:
    tick_period: int = 0x80
    retry_limit: int = 7
    enable: bool = True
    rules: Rules = field(default_factory=Rules)
    # "eco" and "metal" grant an ACK ahead of an expiry check of its
    # connection, "metal" and "eco2" raise TICK below 32 to 32, and
    # "eco2" holds a check for every restarting ACK queued ahead of it
    revision: str = "base"

    def __post_init__(self) -> None:
        if self.revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")

    @property
    def period(self) -> int:
        return max(self.tick_period, LEAST_TICK_PERIOD[self.revision])

    @property
    def ack_first(self) -> bool:
        return self.revision in ("eco", "metal")


@dataclass
class Counters:
    events: int = 0
    expiries: int = 0
    stale: int = 0
    spills: int = 0
    errors: int = 0
    releases: int = 0


# ------------------------------------------------------------------
# Messages
# ------------------------------------------------------------------

@dataclass
class Request:
    kind: str
    conn: int
    page: int = 0
    prev: int = 0
    prev_valid: bool = False
    seq: int | None = None
    flag: bool = False
    retry: int = 0
    slot: int = 0


@dataclass
class ChainResult:
    conn: int
    head: int
    tail: int
    empty: bool
    covered: bool


@dataclass
class Retransmit:
    conn: int
    page: int
    retry: int
    abort: bool


# ------------------------------------------------------------------
# Timer record
# ------------------------------------------------------------------

@dataclass
class Record:
    armed: bool = False
    gen: int = 0
    deadline: int = 0
    pending: bool = False
    entry_time: int = 0
    head_refetch: bool = False
    rto: int = 0
    retry: int = 0
    head: int = 0
    tail: int = 0
    chain_valid: bool = False
    acked: bool = False

    @property
    def rto_units(self) -> int:
        return RTO_MIN if self.rto == 0 else self.rto

    def pack(self) -> int:
        word = int(self.armed)
        word |= self.gen << 1
        word |= self.deadline << 4
        word |= int(self.pending) << 17
        word |= self.entry_time << 18
        word |= int(self.head_refetch) << 25
        word |= self.rto << 26
        word |= self.retry << 34
        word |= self.head << 38
        word |= self.tail << 50
        word |= int(self.chain_valid) << 62
        word |= int(self.acked) << 63
        return word


# ------------------------------------------------------------------
# Timing wheel
# ------------------------------------------------------------------

@dataclass
class WheelEntry:
    conn: int
    gen: int
    rounds: int


class TimingWheel:
    def __init__(self, config: Config, counters: Counters):
        self.config = config
        self.counters = counters
        self.buckets: list[list[WheelEntry]] = [[] for _ in range(BUCKETS)]
        self.scan = 0
        self.waiting: deque[tuple[int, int, int]] = deque()
        self.waits = 0
        self.inserts = 0
        self.placements: list[tuple[int, int, int, int]] = []
        # entries left by restarts, in the wheel or on their way to a check
        self.stale_entries = 0
        # restart credit, spent from zero until it is back at CREDIT_MAX
        self.credit = CREDIT_MAX
        self.credit_spent = False

    # Restarts that move a pending deadline earlier insert nothing. The
    # block also asks that the engine's insert queue hold an insert; the
    # model places inserts at once and takes the queue as holding one.
    def crowded(self, engine: int) -> bool:
        if self.config.rules.crowded_at_busy_limit:
            return self.stale_entries >= STALE_BUSY_LIMIT
        return (self.stale_entries >= STALE_LIMIT
                or (self.stale_entries >= STALE_BUSY_LIMIT and self.credit_spent))

    def credit_tick(self) -> None:
        self.credit = min(CREDIT_MAX, self.credit + 1)
        if self.credit == CREDIT_MAX:
            self.credit_spent = False

    def credit_use(self) -> None:
        self.credit = max(0, self.credit - 1)
        if self.credit == 0:
            self.credit_spent = True

    def _free(self, tick: int) -> bool:
        return len(self.buckets[tick % BUCKETS]) < ENTRIES

    def _place(self, conn: int, gen: int, tick: int) -> None:
        distance = (tick - self.scan - 1) % TICKS
        rounds = min(MAX_ROUNDS, distance >> 10)
        self.buckets[tick % BUCKETS].append(WheelEntry(conn, gen, rounds))

    def candidates(self, target: int) -> list[int]:
        ticks = [(target + k) % TICKS for k in range(SPILL + 1)]
        tick = (target - 1) % TICKS
        while tick_before(self.scan, tick):
            ticks.append(tick)
            tick = (tick - 1) % TICKS
        tick = (target + SPILL + 1) % TICKS
        while (tick - self.scan - 1) % TICKS < BUCKETS:
            ticks.append(tick)
            tick = (tick + 1) % TICKS
        return ticks

    def insert(self, conn: int, gen: int, tick: int) -> bool:
        target = tick if tick_before(self.scan, tick) else (self.scan + 1) % TICKS
        self.inserts += 1
        for candidate in self.candidates(target):
            if self._free(candidate):
                self._place(conn, gen, candidate)
                if candidate != target:
                    self.counters.spills += 1
                self.placements.append((conn, gen, target, candidate))
                return True

        self.waiting.append((conn, gen, tick))
        self.waits += 1
        return False

    def scan_next(self) -> list[tuple[int, int]]:
        bucket = self.buckets[(self.scan + 1) % BUCKETS]
        due = [(entry.conn, entry.gen) for entry in bucket if entry.rounds == 0]
        kept = [entry for entry in bucket if entry.rounds != 0]
        for entry in kept:
            entry.rounds -= 1
        bucket[:] = kept
        self.scan = (self.scan + 1) % TICKS
        return due

    def retry_waiting(self) -> None:
        waiting, self.waiting = self.waiting, deque()
        for conn, gen, tick in waiting:
            self.inserts -= 1
            self.insert(conn, gen, tick)

    def occupancy(self) -> int:
        return sum(len(bucket) for bucket in self.buckets)


# ------------------------------------------------------------------
# Flow-table engines
# ------------------------------------------------------------------

@dataclass
class WalkSlot:
    valid: bool = False
    conn: int = 0
    reopened: bool = False


class FlowTable:
    def __init__(self, config: Config, counters: Counters, wheel: TimingWheel):
        self.config = config
        self.counters = counters
        self.wheel = wheel
        self.records = [Record() for _ in range(CONNECTIONS)]
        self.requests: list[deque[Request]] = [deque() for _ in range(ENGINES)]
        self.slots = [[WalkSlot() for _ in range(WALK_SLOTS)] for _ in range(ENGINES)]
        self.lateness: list[int] = []
        self.now = 0

    @staticmethod
    def engine(conn: int) -> int:
        return conn & (ENGINES - 1)

    def _send(self, request: Request) -> None:
        self.requests[self.engine(request.conn)].append(request)

    # walk slots
    def held_slot(self, conn: int) -> int | None:
        for index, slot in enumerate(self.slots[self.engine(conn)]):
            if slot.valid and slot.conn == conn:
                return index
        return None

    def has_free_slot(self, engine: int) -> bool:
        return any(not slot.valid for slot in self.slots[engine])

    def _send_walk(self, request: Request) -> None:
        slots = self.slots[self.engine(request.conn)]
        index = self.held_slot(request.conn)
        if index is None:
            index = next(i for i, slot in enumerate(slots) if not slot.valid)
            slots[index] = WalkSlot(True, request.conn)
        slots[index].reopened = True
        request.slot = index
        self._send(request)

    def slot_free(self, engine: int, index: int) -> None:
        slot = self.slots[engine][index]
        assert slot.valid, "slot_free for a free slot"
        if not slot.reopened:
            self.slots[engine][index] = WalkSlot()

    # arbiter hold-back
    def can_grant_tx(self, conn: int) -> bool:
        return self.held_slot(conn) is None

    def can_grant_ack(self, conn: int) -> bool:
        return self.has_free_slot(self.engine(conn))

    def can_grant_check(self, conn: int) -> bool:
        return self.has_free_slot(self.engine(conn)) and self.held_slot(conn) is None

    # timer rules
    def _insert(self, conn: int, same_gen: bool = False) -> None:
        record = self.records[conn]
        if not same_gen:
            record.gen = record.gen % 7 + 1
        record.pending = True
        record.entry_time = entry_unit(record.deadline)
        self.wheel.insert(conn, record.gen, record.deadline)

    def restart(self, conn: int) -> None:
        record = self.records[conn]
        deadline = (self.now + RTO_UNIT * record.rto_units) % TICKS
        rules = self.config.rules
        if rules.restart_compares_ticks or rules.restart_ignores_deadline:
            entry_tick = (ENTRY_UNIT * record.entry_time) % TICKS
            earlier = tick_before(deadline, entry_tick) and (
                rules.restart_ignores_deadline or tick_before(deadline, record.deadline))
        else:
            earlier = unit_before(entry_unit(deadline), record.entry_time)
        record.armed = True
        record.deadline = deadline
        record.retry = 0
        if not record.pending:
            self._insert(conn)
            self.wheel.credit_use()
        elif earlier:
            if not self.wheel.crowded(self.engine(conn)):
                self.wheel.stale_entries += 1
                self._insert(conn)
            self.wheel.credit_use()

    def _set_head(self, record: Record, page: int) -> None:
        if record.head != page:
            record.head_refetch = False
        record.head = page

    # events
    def tx(self, conn: int, page: int, end_seq: int, rto_ticks: int,
           append: bool, cancel: bool, tail: int, restart: bool) -> None:
        record = self.records[conn]
        self.counters.events += 1
        if cancel:
            record.armed = False
            return

        if rto_ticks:
            record.rto = clamp_rto(-(-rto_ticks // RTO_UNIT))

        if append:
            if record.chain_valid and tail != record.tail:
                self.counters.errors += 1
            retire = record.chain_valid and record.acked
            self._send(Request("APPEND", conn, page=page, prev=record.tail,
                               prev_valid=record.chain_valid, seq=end_seq, flag=retire))
            if not record.chain_valid or retire:
                self._set_head(record, page)
            record.chain_valid = True
            record.tail = page
            record.acked = False
        elif record.chain_valid and page == record.tail:
            flag = record.head == record.tail and record.head_refetch
            self._send(Request("EXTEND", conn, page=page, seq=end_seq, flag=flag))
            record.acked = False
        else:
            self.counters.errors += 1

        if not record.armed or restart:
            self.restart(conn)

    def ack(self, conn: int, seq: int, rto: int, new_data: bool, close: bool) -> None:
        record = self.records[conn]
        self.counters.events += 1
        if rto:
            record.rto = clamp_rto(rto)

        if close:
            record.armed = False
            record.retry = 0
        elif record.armed and new_data:
            self.restart(conn)

        walks = record.chain_valid and (not record.acked or close)
        if close and self.config.rules.close_walks_without_chain:
            walks = True
        if walks:
            self._send_walk(Request("WALK", conn, page=record.head, prev=record.tail,
                                    seq=seq, flag=close))

    def expiry_check(self, conn: int, gen: int) -> None:
        record = self.records[conn]
        if gen != record.gen or not record.pending:
            self.counters.stale += 1
            self.wheel.stale_entries = max(0, self.wheel.stale_entries - 1)
            return

        record.pending = False
        if not record.armed:
            self.counters.stale += 1
            return

        if not tick_due(record.deadline, self.now):
            self._insert(conn, same_gen=True)
            return

        # real expiry
        self.counters.expiries += 1
        self.lateness.append((self.now - record.deadline) % TICKS)
        if not record.chain_valid:
            record.armed = False
        elif record.retry >= self.config.retry_limit:
            self._send_walk(Request("ABORT", conn, page=record.head, prev=record.tail,
                                    retry=record.retry))
            record.armed = False
            record.retry = 0
        else:
            record.retry += 1
            record.rto = min(RTO_CAP, 2 * record.rto_units)
            record.deadline = (self.now + RTO_UNIT * record.rto) % TICKS
            self._insert(conn)
            record.head_refetch = True
            self._send(Request("REFETCH", conn, page=record.head, retry=record.retry))

    def chain_result(self, result: ChainResult) -> None:
        record = self.records[result.conn]
        index = self.held_slot(result.conn)
        assert index is not None, "chain result without a walk slot"
        self.slots[self.engine(result.conn)][index].reopened = False
        self._send(Request("CLOSE", result.conn, slot=index))
        if not result.empty:
            self._set_head(record, result.head)
            if result.covered:
                record.armed = False
                record.acked = True
        elif record.chain_valid and result.tail == record.tail:
            record.chain_valid = False
            record.armed = False
            record.acked = False
            record.head_refetch = False


# ------------------------------------------------------------------
# Page-chain unit
# ------------------------------------------------------------------

@dataclass
class Link:
    next: int = 0
    end_seq: int = 0
    refetch: bool = False
    held: bool = False


@dataclass
class WalkEntry:
    conn: int
    head: int
    tail: int
    seq: int | None
    flush: bool
    empty: bool = False
    walking: bool = True
    open: bool = False
    resume: bool = False


class PageChain:
    def __init__(self, config: Config, counters: Counters, flow: FlowTable):
        self.config = config
        self.counters = counters
        self.flow = flow
        self.links = [Link() for _ in range(PAGES)]
        self.released = [True] * PAGES
        self.walks: list[WalkEntry | None] = [None] * (ENGINES * WALK_SLOTS)
        self.results: list[deque[ChainResult]] = [deque() for _ in range(ENGINES)]
        self.retransmits: list[Retransmit] = []
        self.releases: list[int] = []
        self.stray_reads: list[int] = []

    # walk table
    def find(self, conn: int) -> int | None:
        for index, entry in enumerate(self.walks):
            if entry is not None and entry.conn == conn:
                return index
        return None

    def _merge(self, index: int, seq: int | None, flush: bool, tail: int) -> None:
        entry = self.walks[index]
        if seq is not None and (entry.seq is None or not seq_covers(entry.seq, seq)):
            entry.seq = seq
        entry.flush |= flush
        entry.tail = tail
        if not entry.walking and not entry.empty:
            if entry.open:
                entry.resume = True
            else:
                entry.walking = True

    def _read(self, page: int) -> Link:
        if self.released[page]:
            self.stray_reads.append(page)
        return self.links[page]

    def _release(self, page: int) -> None:
        assert not self.released[page], f"page {page} released twice"
        self.links[page] = Link()
        self.released[page] = True
        self.counters.releases += 1
        self.releases.append(page)

    def _retire(self, page: int) -> None:
        link = self.links[page]
        if link.refetch:
            link.held = True
        else:
            self._release(page)

    def _walk(self, index: int) -> None:
        entry = self.walks[index]
        while entry.walking:
            page = entry.head
            link = self._read(page)
            covered = entry.flush or (entry.seq is not None and seq_covers(entry.seq, link.end_seq))
            if not covered:
                self._stop(index, covered=False)
                return
            if page == entry.tail and not entry.flush:
                self._stop(index, covered=True)
                return
            if page == entry.tail:
                entry.empty = True
            else:
                entry.head = link.next
            self._retire(page)
            if entry.empty:
                self._stop(index, covered=False)
                return

    def _stop(self, index: int, covered: bool) -> None:
        entry = self.walks[index]
        entry.walking = False
        entry.open = True
        self.results[FlowTable.engine(entry.conn)].append(
            ChainResult(entry.conn, entry.head, entry.tail, entry.empty, covered))

    def _refetch(self, conn: int, page: int, retry: int) -> None:
        link = self._read(page)
        if not link.refetch:
            link.refetch = True
            self.retransmits.append(Retransmit(conn, page, retry, False))

    # requests, False when the request waits for a walking entry
    def serve(self, request: Request) -> bool:
        index = self.find(request.conn)
        entry = self.walks[index] if index is not None else None
        if (entry is not None and entry.walking
                and request.kind in ("APPEND", "EXTEND", "REFETCH", "ABORT")):
            return False

        handler = getattr(self, "_serve_" + request.kind.lower())
        handler(request, index, entry)
        return True

    def _slot_index(self, request: Request) -> int:
        return FlowTable.engine(request.conn) * WALK_SLOTS + request.slot

    def _allocate(self, request: Request, seq: int | None, flush: bool) -> int:
        index = self._slot_index(request)
        assert self.walks[index] is None, "WALK or ABORT names a walk entry in use"
        self.walks[index] = WalkEntry(request.conn, request.page, request.prev, seq, flush)
        return index

    def _serve_walk(self, request, index, entry) -> None:
        if entry is not None:
            self._merge(index, request.seq, request.flag, request.prev)
        else:
            index = self._allocate(request, request.seq, request.flag)
        if self.walks[index].walking:
            self._walk(index)

    def _serve_abort(self, request, index, entry) -> None:
        if entry is not None:
            page = entry.head if not entry.empty else request.page
            self.retransmits.append(Retransmit(request.conn, page, request.retry, True))
            self._merge(index, None, True, request.prev)
        else:
            self.retransmits.append(Retransmit(request.conn, request.page, request.retry, True))
            index = self._allocate(request, None, True)
        if self.walks[index].walking:
            self._walk(index)

    def _serve_append(self, request, index, entry) -> None:
        self.links[request.page] = Link(end_seq=request.seq)
        self.released[request.page] = False
        if entry is not None and entry.empty:
            entry.head = entry.tail = request.page
            entry.empty = False
            entry.flush = False
            entry.seq = None
            if entry.open:
                entry.resume = True
            else:
                self._stop(index, covered=False)
            return

        if request.prev_valid:
            if request.flag:
                self._read(request.prev)
                self._retire(request.prev)
            else:
                self._read(request.prev).next = request.page
        if entry is not None:
            entry.tail = request.page

    def _serve_extend(self, request, index, entry) -> None:
        page = request.page
        if self.released[page] or self.links[page].held:
            self.counters.errors += 1
            return
        read_back = request.flag or (entry is not None and entry.head == page)
        if read_back:
            self.links[page].end_seq = request.seq
        else:
            self.links[page] = Link(end_seq=request.seq)

    def _serve_refetch(self, request, index, entry) -> None:
        if entry is not None:
            if not entry.empty:
                self._refetch(request.conn, entry.head, request.retry)
        else:
            self._refetch(request.conn, request.page, request.retry)

    def _serve_close(self, request, index, entry) -> None:
        index = self._slot_index(request)
        entry = self.walks[index]
        assert entry is not None and entry.open, f"CLOSE without an open result for {request.conn}"
        entry.open = False
        if entry.resume:
            entry.resume = False
            entry.walking = True
            self._walk(index)
        else:
            self.walks[index] = None
            self.flow.slot_free(FlowTable.engine(request.conn), request.slot)

    def refetch_done(self, page: int) -> None:
        link = self.links[page]
        if not link.refetch:
            self.counters.errors += 1
            return
        link.refetch = False
        if link.held:
            self._release(page)


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

class Quirpon:
    def __init__(self, config: Config | None = None):
        self.config = config or Config()
        self.counters = Counters()
        self.wheel = TimingWheel(self.config, self.counters)
        self.flow = FlowTable(self.config, self.counters, self.wheel)
        self.chain = PageChain(self.config, self.counters, self.flow)
        self.held_tx: list[deque[tuple]] = [deque() for _ in range(ENGINES)]
        self.held_acks: list[deque[tuple]] = [deque() for _ in range(ENGINES)]
        self.ack_pins: list[deque[tuple]] = [deque() for _ in range(ENGINES)]
        # acceptance number of each held TX and ACK, beside its queue
        self.accepted = 0
        self.tx_order: list[deque[int]] = [deque() for _ in range(ENGINES)]
        self.ack_order: list[deque[int]] = [deque() for _ in range(ENGINES)]
        self.pin_order: list[deque[int]] = [deque() for _ in range(ENGINES)]
        self.held_checks: list[deque[tuple[int, int]]] = [deque() for _ in range(ENGINES)]
        self.check_yielded = [False] * ENGINES
        # check grants in a row, cleared by each TX or ACK grant
        self.check_streak = [0] * ENGINES
        self.cycle_count = 0

        # revision eco2: wheel check register C, holding register H, count N
        self.check_register: list[tuple[int, int] | None] = [None] * ENGINES
        self.count_loaded = [False] * ENGINES
        self.count = [0] * ENGINES
        self.holding: list[tuple[int, int] | None] = [None] * ENGINES
        self.held_in_check_path = [False] * ENGINES
        # own count of the check that waits, kept apart from N so that
        # the rule's checks hold when a switch corrupts N
        self.own_count = [0] * ENGINES
        self.grants: list[list[tuple[str, int]]] = [[] for _ in range(ENGINES)]
        self.faults: list[str] = []

    @property
    def now(self) -> int:
        return self.flow.now

    @property
    def retransmits(self) -> list[Retransmit]:
        return self.chain.retransmits

    @property
    def releases(self) -> list[int]:
        return self.chain.releases

    def record(self, conn: int) -> Record:
        return self.flow.records[conn]

    # inputs, each held in its bank queue while the arbiter holds it back
    def tx(self, conn: int, page: int = 0, end_seq: int = 0, rto_ticks: int = 0,
           append: bool = False, cancel: bool = False, tail: int | None = None,
           restart: bool = False, settle: bool = True) -> None:
        if tail is None:
            tail = self.record(conn).tail
        engine = FlowTable.engine(conn)
        self.held_tx[engine].append((conn, page, end_seq, rto_ticks, append, cancel, tail, restart))
        self.tx_order[engine].append(self._accept())
        self._grant_held()
        if settle:
            self.settle()

    # With pin set, the ACK waits in the pin register and reaches the queue
    # on the next arbiter edge, after that edge's grant.
    def ack(self, conn: int, seq: int, rto: int = 0, new_data: bool = True,
            close: bool = False, settle: bool = True, pin: bool = False) -> None:
        queues, order = (self.ack_pins, self.pin_order) if pin else (self.held_acks, self.ack_order)
        engine = FlowTable.engine(conn)
        queues[engine].append((conn, seq, rto, new_data, close))
        order[engine].append(self._accept())
        self._grant_held()
        if settle:
            self.settle()

    def refetch_done(self, page: int, settle: bool = True) -> None:
        self.chain.refetch_done(page)
        if settle:
            self.settle()

    def tick(self, count: int = 1, settle: bool = True) -> None:
        for _ in range(count):
            self.flow.now = (self.flow.now + 1) % TICKS
            self.wheel.credit_tick()
            self._scan()
            if settle:
                self.settle()

    # The scanner reads the next bucket only when every bank's check path
    # is empty, so a check that waits there delays the other banks.
    def _check_path_empty(self) -> bool:
        return not any(self.held_checks) and all(check is None for check in self.check_register)

    def _scan(self) -> bool:
        progress = False
        while (self.config.enable and self.wheel.scan != self.flow.now
               and self._check_path_empty()):
            for conn, gen in self.wheel.scan_next():
                self.held_checks[FlowTable.engine(conn)].append((conn, gen))
            self._grant_held()
            self.wheel.retry_waiting()
            progress = True
        return progress

    # The period is read on every cycle, so a count that already reaches a
    # smaller new TICK ends the tick on the next cycle.
    def cycles(self, count: int = 1, settle: bool = True) -> None:
        for _ in range(count):
            self.cycle_count += 1
            if self.cycle_count >= self.config.period:
                self.cycle_count = 0
                self.tick(settle=settle)

    def run_until(self, tick: int, settle: bool = True) -> None:
        while self.now != tick % TICKS:
            self.tick(settle=settle)

    # pin order of one connection
    def _accept(self) -> int:
        self.accepted += 1
        return self.accepted

    # The ACK at the head waits while a TX of its connection accepted
    # before it is held.
    def _ack_ok(self, engine: int) -> bool:
        conn = self.held_acks[engine][0][0]
        number = self.ack_order[engine][0]
        if any(event[0] == conn and accepted < number
               for event, accepted in zip(self.held_tx[engine], self.tx_order[engine])):
            return False
        return self.flow.can_grant_ack(conn)

    # The TX at the head waits while an ACK of its connection accepted
    # before it is queued or in the pin register. Inputs of one edge are
    # given TX first, because an ACK of the TX's own edge comes after it.
    def _tx_ok(self, engine: int) -> bool:
        conn = self.held_tx[engine][0][0]
        number = self.tx_order[engine][0]
        if not self.config.rules.tx_passes_earlier_ack:
            acks = list(self.held_acks[engine]) + list(self.ack_pins[engine])
            order = list(self.ack_order[engine]) + list(self.pin_order[engine])
            if any(event[0] == conn and accepted < number for event, accepted in zip(acks, order)):
                return False
        return self.flow.can_grant_tx(conn)

    def _grant_ack(self, engine: int) -> None:
        self.check_streak[engine] = 0
        self.ack_order[engine].popleft()
        self.flow.ack(*self.held_acks[engine].popleft())

    def _grant_tx(self, engine: int) -> None:
        self.check_streak[engine] = 0
        self.tx_order[engine].popleft()
        self.flow.tx(*self.held_tx[engine].popleft())

    def _grant_check(self, engine: int, check: tuple[int, int]) -> None:
        self.check_streak[engine] = min(CHECK_RUN, self.check_streak[engine] + 1)
        self.flow.expiry_check(*check)

    # After CHECK_RUN check grants in a row, a TX or ACK event that can be
    # granted goes before the next check.
    def _event_due(self, engine: int) -> bool:
        if self.check_streak[engine] < CHECK_RUN:
            return False
        return ((bool(self.held_acks[engine]) and self._ack_ok(engine))
                or (bool(self.held_tx[engine]) and self._tx_ok(engine)))

    # The model keeps no turn between ACK and TX, so the ACK goes first.
    def _grant_event(self, engine: int) -> str:
        if self.held_acks[engine] and self._ack_ok(engine):
            self._grant_ack(engine)
            return "ack"
        assert self._tx_ok(engine), "event share with no event to grant"
        self._grant_tx(engine)
        return "tx"

    def _queue_pin(self, engine: int) -> None:
        self.ack_order[engine].append(self.pin_order[engine].popleft())
        self.held_acks[engine].append(self.ack_pins[engine].popleft())

    # internal progress
    def _yield_check(self, engine: int) -> bool:
        if not self.config.ack_first or self.check_yielded[engine]:
            return False
        acks = self.held_acks[engine]
        if not acks:
            return False
        conn, _seq, _rto, new_data, close = acks[0]
        return conn == self.held_checks[engine][0][0] and (new_data or close)

    def _check_ok(self, engine: int) -> bool:
        # A yielded check can no longer expire, so it does not wait for
        # the walk of its connection.
        conn = self.held_checks[engine][0][0]
        if self.check_yielded[engine]:
            return self.flow.has_free_slot(engine)
        return self.flow.can_grant_check(conn)

    def _grant_held(self) -> bool:
        if self.config.revision == "eco2":
            return self._grant_eco2()
        progress = False
        for engine in range(ENGINES):
            checks = self.held_checks[engine]
            acks = self.held_acks[engine]

            # ACK that restarts or closes, ahead of the check, once. While
            # that ACK waits for a TX of its connection, the check waits too.
            while checks and self._check_ok(engine):
                if self._event_due(engine):
                    # an ACK that would yield to the check counts as its yield
                    yielded = self._yield_check(engine)
                    if self._grant_event(engine) == "ack" and yielded:
                        self.check_yielded[engine] = True
                elif self._yield_check(engine):
                    if not self._ack_ok(engine):
                        break
                    self._grant_ack(engine)
                    self.check_yielded[engine] = True
                else:
                    self._grant_check(engine, checks.popleft())
                    self.check_yielded[engine] = False
                progress = True

            pins = self.ack_pins[engine]
            while pins:
                self._queue_pin(engine)
                progress = True

            while acks and self._ack_ok(engine):
                self._grant_ack(engine)
                progress = True
            events = self.held_tx[engine]
            while events and self._tx_ok(engine):
                self._grant_tx(engine)
                progress = True
        return progress

    # revision eco2, one arbiter edge at a time
    def _matches(self, engine: int, conn: int, queue: list[tuple]) -> list[int]:
        return [position for position, (ack_conn, _seq, _rto, new_data, close)
                in enumerate(list(queue)[:ACK_QUEUE], start=1)
                if ack_conn == conn and (new_data or close)]

    def _load_count(self, engine: int, conn: int, before: list[tuple]) -> int:
        rules = self.config.rules
        after = list(self.held_acks[engine])
        positions = self._matches(engine, conn, before if rules.count_from_present_state else after)
        if not positions:
            return 0
        if rules.count_is_flag:
            return 1
        return positions[0] if rules.count_first_match else positions[-1]

    def _held_ok(self, engine: int, conn: int) -> bool:
        if self.config.rules.held_check_needs_credit:
            return self.flow.can_grant_check(conn)
        return True

    def _eco2_edge(self, engine: int) -> bool:
        rules = self.config.rules
        flow = self.flow
        checks = self.held_checks[engine]
        acks = self.held_acks[engine]
        events = self.held_tx[engine]
        check = self.check_register[engine]
        held = self.holding[engine]
        count = self.count[engine]
        before = list(acks)
        in_path = self.held_in_check_path[engine]

        # pick on the registers before the edge
        pick = None
        if held is not None and count == 0 and self._held_ok(engine, held[0]):
            pick = "held"
        elif (check is not None and in_path and count == 0
              and self._held_ok(engine, check[0])):
            pick = "held"
        elif (check is not None and self.count_loaded[engine] and not in_path
              and held is None and count == 0 and flow.can_grant_check(check[0])):
            pick = "check"
        if pick is not None and self._event_due(engine):
            pick = None
        if pick is None and acks and self._ack_ok(engine):
            pick = "ack"
        elif pick is None and events and self._tx_ok(engine):
            pick = "tx"

        # a counted check leaves C for H on the edge after its load
        move = (check is not None and self.count_loaded[engine] and count != 0
                and held is None and not in_path)
        if move and rules.check_waits_in_check_path:
            self.held_in_check_path[engine] = True
            move = False

        granted = pick is not None
        if granted:
            source = {"held": held or check, "check": check, "ack": before[0] if before else None,
                      "tx": events[0] if events else None}[pick]
            self.grants[engine].append((pick, source[0]))
        if pick == "held":
            if self.own_count[engine] != 0:
                self.faults.append(f"held check of {(held or check)[0]} granted with "
                                   f"{self.own_count[engine]} counted ACKs queued")
            if held is not None:
                self._grant_check(engine, held)
                self.holding[engine] = None
            else:
                self._grant_check(engine, check)
                self.check_register[engine] = None
                self.held_in_check_path[engine] = False
                self.count_loaded[engine] = False
        elif pick == "check":
            self._grant_check(engine, check)
            self.check_register[engine] = None
            self.count_loaded[engine] = False
        elif pick == "ack":
            self._grant_ack(engine)
        elif pick == "tx":
            self._grant_tx(engine)

        if move:
            self.holding[engine] = check
            self.check_register[engine] = None
            self.count_loaded[engine] = False

        # pin register into the queue
        pins = self.ack_pins[engine]
        pushed = bool(pins) and len(acks) < ACK_QUEUE
        if pushed:
            self._queue_pin(engine)

        # C loads the bank's next check from the scanner
        loaded = False
        if self.check_register[engine] is None and checks:
            self.check_register[engine] = checks.popleft()
            self.count_loaded[engine] = False
            loaded = True

        # Count load from the queue after this edge, else decrement. A
        # check that still waits in C with a zero count loads it again.
        check = self.check_register[engine]
        reload = (self.count_loaded[engine] and count == 0 and not in_path
                  and not rules.count_loaded_once)
        load = check is not None and self.holding[engine] is None and (
            loaded or (pick == "held" and held is not None) or reload)
        if rules.second_check_takes_count and check is not None and loaded:
            load = True
        owner = self.holding[engine] or check
        if load:
            self.count[engine] = self._load_count(engine, check[0], before)
            self.count_loaded[engine] = True
            if self.holding[engine] is None:
                positions = self._matches(engine, check[0], acks) or [0]
                self.own_count[engine] = positions[0] if rules.count_first_match else positions[-1]
        elif pick == "ack":
            if not rules.count_not_decremented:
                self.count[engine] = max(0, count - 1)
            self.own_count[engine] = max(0, self.own_count[engine] - 1)
        if rules.count_is_flag and owner is not None and not load:
            self.count[engine] = int(bool(self._matches(engine, owner[0], acks)))
        if owner is None:
            self.count[engine] = 0
            self.own_count[engine] = 0

        if owner is not None and self.count[engine] > min(len(acks), ACK_QUEUE):
            fault = f"count {self.count[engine]} above the queue's {len(acks)} ACKs"
            if fault not in self.faults:
                self.faults.append(fault)
        return granted or move or pushed or loaded or (load and self.count[engine] != count)

    def _grant_eco2(self) -> bool:
        progress = False
        for engine in range(ENGINES):
            while self._eco2_edge(engine):
                progress = True
        return progress

    def core_reset(self) -> None:
        config = self.config
        self.__init__(config)

    def serve_requests(self) -> bool:
        progress = False
        for queue in self.flow.requests:
            while queue and self.chain.serve(queue[0]):
                queue.popleft()
                progress = True
        return progress

    def deliver_results(self) -> bool:
        progress = False
        for engine in range(ENGINES):
            results = self.chain.results[engine]
            while results:
                self.flow.chain_result(results.popleft())
                progress = True
        return progress

    def settle(self) -> None:
        while (self.serve_requests() | self.deliver_results() | self._grant_held()
               | self._scan()):
            pass

    def idle(self) -> bool:
        return (not any(self.flow.requests) and not any(self.chain.results)
                and not any(self.held_acks) and not any(self.ack_pins)
                and not any(self.held_checks)
                and not any(self.held_tx)
                and all(check is None for check in self.check_register)
                and all(check is None for check in self.holding)
                and all(entry is None for entry in self.chain.walks)
                and not any(slot.valid for slots in self.flow.slots for slot in slots))

    def chain_pages(self, conn: int) -> list[int]:
        record = self.record(conn)
        if not record.chain_valid:
            return []
        pages = [record.head]
        while pages[-1] != record.tail and len(pages) <= PAGES:
            pages.append(self.chain.links[pages[-1]].next)
        return pages


# ------------------------------------------------------------------
# Self-test scenarios
# ------------------------------------------------------------------

def _expect(condition: bool, message: str) -> None:
    if not condition:
        raise AssertionError(message)


def _expire(block: Quirpon, conn: int) -> None:
    block.run_until(block.record(conn).deadline + 8)


def scenario_insert_rule() -> None:
    block = Quirpon()
    conn = 5

    # the entry goes at the deadline, entry_time rounded up
    block.tick(46)
    block.tx(conn, page=100, end_seq=1000, rto_ticks=4080, append=True)
    record = block.record(conn)
    _expect(record.gen == 1 and record.deadline == 4126, "first arm")
    _expect(record.entry_time == 65 and block.wheel.placements[-1][2:] == (4126, 4126),
            "entry at the deadline")

    # 4136 lies in the entry's unit, which ends at 4160
    block.tick(10)
    block.tx(conn, page=100, end_seq=1200, restart=True)
    _expect(record.gen == 1 and record.deadline == 4136, "later restart inserts nothing")

    # an ACK that lowers the RTO moves the deadline before both
    block.ack(conn, seq=500, rto=64)
    _expect(record.gen == 2 and record.deadline == 56 + 1024, "earlier deadline inserts")
    _expect(record.entry_time == 17 and block.wheel.placements[-1][2] == 1080,
            "second entry at 1080")

    block.run_until(1080 + 8)
    _expect(block.counters.expiries == 1, "real expiry at 1080")
    _expect(block.retransmits[-1] == Retransmit(conn, 100, 1, False), "refetch of the head")
    stale = block.counters.stale
    block.run_until(4126 + 8)
    _expect(block.counters.stale == stale + 1, "gen 1 entry dropped as stale")


def scenario_one_insert_per_expiry() -> None:
    # on or off the 64-tick grid, a timer that runs out fires once
    for offset in (6, 0):
        block = Quirpon()
        block.tick(offset)
        block.tx(8, page=210, end_seq=10, rto_ticks=1024, append=True)
        inserts = block.wheel.inserts
        _expire(block, 8)
        _expect(block.counters.expiries == 1 and block.counters.stale == 0, "one expiry")
        _expect(block.wheel.inserts - inserts == 1,
                f"deadline {1024 + offset}: one insert from the arm to the expiry")


def scenario_late_inside_unit() -> None:
    # a deadline moved earlier inside the entry's unit fires with the entry
    block = Quirpon()
    block.tx(6, page=220, end_seq=10, rto_ticks=1152, append=True)
    record = block.record(6)
    inserts = block.wheel.inserts
    block.tick(65)
    block.ack(6, seq=5, rto=64)
    _expect(record.gen == 1 and record.deadline == 1089, "no insert inside unit 18")
    _expect(block.wheel.inserts == inserts, "no insert")
    block.run_until(1152 + 8)
    _expect(block.counters.expiries == 1 and block.flow.lateness == [63],
            "expiry 63 ticks late")


def scenario_unit_half_space() -> None:
    # units 80 and 16 lie half the space apart, and 80 must not read as
    # before 16 (N4), so the later deadline inserts nothing
    block = Quirpon()
    block.tx(10, page=230, end_seq=10, rto_ticks=1024, append=True)
    record = block.record(10)
    block.tick(984)
    block.ack(10, seq=5, rto=255)
    _expect(record.deadline == 5064 and record.entry_time == 16 and record.gen == 1,
            "later deadline inserts nothing")


def scenario_alternating_rto(rules: Rules) -> None:
    # under the tick compare a restart back to the entry's tick inserts again
    block = Quirpon(Config(rules=rules))
    block.tick(6)
    block.tx(7, page=200, end_seq=10, rto_ticks=1024, append=True)
    record = block.record(7)
    for _ in range(3):
        block.tx(7, page=200, end_seq=20, rto_ticks=2048, restart=True)
        block.tx(7, page=200, end_seq=20, rto_ticks=1024, restart=True)
    entries = len(block.wheel.buckets[1030 % BUCKETS])
    if rules.restart_compares_ticks:
        _expect(record.gen == 4 and record.deadline == 1030, "one insert for each return")
        _expect(block.wheel.occupancy() == 4 and entries == 4, "four entries at tick 1030")
    else:
        _expect(record.gen == 1 and record.deadline == 1030, "no insert")
        _expect(block.wheel.occupancy() == 1 and entries == 1, "one entry at tick 1030")


def scenario_lazy_cancel() -> None:
    block = Quirpon()
    conn = 9
    block.tx(conn, page=300, end_seq=100, rto_ticks=1024, append=True)
    block.tx(conn, page=300, end_seq=100, cancel=True)
    _expect(not block.record(conn).armed and block.record(conn).pending, "cancel is lazy")
    block.run_until(1088)
    _expect(block.counters.stale == 1 and not block.record(conn).pending, "entry dropped")
    _expect(block.counters.expiries == 0 and not block.retransmits, "no expiry")

    # re-arm while the old entry is still pending: no insert, re-insert on check
    block.tx(conn, page=300, end_seq=200, cancel=True)
    block.tx(conn, page=300, end_seq=300, restart=True)
    gen = block.record(conn).gen
    block.tx(conn, page=300, end_seq=300, cancel=True)
    block.tick(20)
    block.tx(conn, page=300, end_seq=400)
    _expect(block.record(conn).gen == gen, "restart behind a pending entry inserts nothing")
    block.run_until(block.record(conn).deadline + 8)
    _expect(block.counters.expiries == 1, "re-inserted entry expires at the new deadline")
    _expect(max(block.flow.lateness) <= 8, "lateness within the bound")


def scenario_abort_limits() -> None:
    for limit in (0, 15):
        block = Quirpon(Config(retry_limit=limit))
        conn = 12
        block.tx(conn, page=10, end_seq=100, rto_ticks=1024, append=True)
        block.tx(conn, page=11, end_seq=200, append=True, tail=10)
        for retry in range(1, limit + 1):
            _expire(block, conn)
            _expect(block.retransmits[-1] == Retransmit(conn, 10, retry, False), f"refetch {retry}")
            block.refetch_done(10)
        _expire(block, conn)
        _expect(block.retransmits[-1] == Retransmit(conn, 10, limit, True), f"abort at limit {limit}")
        _expect(sorted(block.releases) == [10, 11], "abort flushes the chain")
        record = block.record(conn)
        _expect(not record.armed and record.retry == 0 and not record.chain_valid, "disarmed")
        _expect(block.counters.expiries == limit + 1, "aborts count as expiries")
        _expect(block.idle(), "walk slot freed after the abort")

    # a limit lowered under the retry count aborts at the next expiry
    block = Quirpon(Config(retry_limit=7))
    block.tx(13, page=20, end_seq=100, rto_ticks=1024, append=True)
    for _ in range(2):
        _expire(block, 13)
        block.refetch_done(20)
    block.config.retry_limit = 1
    _expire(block, 13)
    _expect(block.retransmits[-1] == Retransmit(13, 20, 2, True), "abort above the limit")


def scenario_covered_tail() -> None:
    block = Quirpon()
    conn = 20
    block.tx(conn, page=40, end_seq=100, rto_ticks=1024, append=True)
    block.tx(conn, page=41, end_seq=150, append=True)

    # an ACK of every byte releases 40 and keeps the tail as acked
    block.ack(conn, seq=150)
    record = block.record(conn)
    _expect(block.releases == [40], "only the page before the tail released")
    _expect(record.acked and not record.armed and record.head == 41, "tail kept and acked")
    _expect(block.idle(), "slot freed")

    # a further ACK walks nothing, an extend clears acked and re-arms
    block.ack(conn, seq=150)
    _expect(block.idle() and record.acked, "no walk on an acked chain")
    block.tx(conn, page=41, end_seq=220)
    _expect(not record.acked and record.armed and block.chain.links[41].end_seq == 220,
            "extend of the acked tail")

    # the old end of the tail never releases it
    block.ack(conn, seq=150)
    _expect(block.releases == [40] and record.chain_valid, "partly acknowledged tail stays")


def scenario_append_retires_acked() -> None:
    block = Quirpon()
    conn = 21
    block.tx(conn, page=45, end_seq=100, rto_ticks=1024, append=True)
    block.ack(conn, seq=100)
    _expect(block.record(conn).acked, "acked")
    block.tx(conn, page=46, end_seq=180, append=True)
    record = block.record(conn)
    _expect(block.releases == [45], "acked page retired by the append")
    _expect(record.head == 46 and record.tail == 46 and not record.acked, "chain replaced")
    _expect(record.armed, "append re-arms")
    _expire(block, conn)
    _expect(block.retransmits[-1].page == 46, "expiry names the new page")


def scenario_tx_waits_for_slot() -> None:
    block = Quirpon()
    conn = 22
    block.tx(conn, page=47, end_seq=100, rto_ticks=1024, append=True)

    # the walk's result is still out when the append and close arrive
    block.ack(conn, seq=100, settle=False)
    block.tx(conn, page=48, end_seq=200, append=True, settle=False)
    _expect(len(block.held_tx[FlowTable.engine(conn)]) == 1, "TX held for the walk slot")
    block.settle()
    record = block.record(conn)
    _expect(block.releases == [47] and record.head == 48 and record.tail == 48,
            "append applied after the result retires the acked page")

    # close, then reuse at once: the append waits for the flush result
    block.ack(conn, seq=200, close=True, settle=False)
    block.tx(conn, page=49, end_seq=300, append=True, settle=False)
    block.settle()
    _expect(48 in block.releases and 49 not in block.releases, "page after the close kept")
    _expect(record.chain_valid and record.head == 49 and record.armed, "new chain")


def scenario_slots() -> None:
    block = Quirpon()
    engine = 0
    conns = [4 * index for index in range(1, 6)]
    for index, conn in enumerate(conns):
        block.tx(conn, page=500 + index, end_seq=100, rto_ticks=1024, append=True)
        block.tx(conn, page=520 + index, end_seq=200, append=True)

    # three walks hold the three slots, the fourth ACK waits
    for conn in conns[:4]:
        block.ack(conn, seq=100, settle=False)
    _expect(all(slot.valid for slot in block.flow.slots[engine]), "three slots in use")
    _expect(len(block.held_acks[engine]) == 1, "fourth ACK held")

    # a second ACK of a walking connection merges into its slot
    block.ack(conns[0], seq=200, settle=False)
    block.settle()
    _expect(block.idle(), "every slot back")
    _expect(sorted(block.releases) == [500, 501, 502, 503], "walks done, covered tail kept")

    # the engine keeps a slot that it has named again since its CLOSE
    conn = conns[4]
    block.ack(conn, seq=100, settle=False)
    block.serve_requests()
    block.deliver_results()
    block.ack(conn, seq=200, close=True, settle=False)
    block.serve_requests()
    index = block.flow.held_slot(conn)
    _expect(index is not None and block.chain.walks[engine * WALK_SLOTS + index] is not None,
            "slot kept across the CLOSE")
    block.settle()
    _expect(block.idle() and not block.record(conn).chain_valid, "close done, slot freed")


def scenario_extend_head_refetch() -> None:
    block = Quirpon()
    conn = 33
    block.tx(conn, page=50, end_seq=100, rto_ticks=1024, append=True)
    block.tx(conn, page=50, end_seq=150)
    _expect(not block.record(conn).head_refetch, "blind extend")

    # a refetch of the head that is the tail makes the extend read back
    _expire(block, conn)
    record = block.record(conn)
    _expect(record.head_refetch and block.chain.links[50].refetch, "refetch marked")
    block.tx(conn, page=50, end_seq=180)
    _expect(block.chain.links[50].refetch and block.chain.links[50].end_seq == 180,
            "read-back extend keeps refetch")

    # a tail behind the head is written blind
    block.tx(conn, page=51, end_seq=300, append=True)
    block.tx(conn, page=51, end_seq=360)
    _expect(block.chain.links[51].end_seq == 360, "blind extend of the tail")
    block.ack(conn, seq=180)
    _expect(block.chain.links[50].held and record.head == 51 and not record.head_refetch,
            "head moves past the held page")
    block.refetch_done(50)
    _expect(block.releases == [50], "held page released on refetch-done")


def scenario_held_page() -> None:
    block = Quirpon()
    conn = 44
    block.tx(conn, page=70, end_seq=100, rto_ticks=1024, append=True)
    block.tx(conn, page=71, end_seq=200, append=True)
    _expire(block, conn)
    _expect(block.retransmits[-1] == Retransmit(conn, 70, 1, False), "refetch of 70")

    block.ack(conn, seq=100)
    _expect(block.chain.links[70].held and block.releases == [], "covered page held back")
    _expect(block.record(conn).head == 71, "head moves past the held page")
    block.refetch_done(70)
    _expect(block.releases == [70], "held page released on refetch-done")

    errors = block.counters.errors
    block.refetch_done(70)
    block.refetch_done(71)
    _expect(block.counters.errors == errors + 2, "refetch-done without refetch is an error")
    _expect(block.releases == [70], "nothing else released")


def scenario_empty_merge() -> None:
    # a merge into a stopped empty entry does not resume it
    block = Quirpon()
    conn = 64
    block.tx(conn, page=95, end_seq=100, rto_ticks=1024, append=True)
    block.ack(conn, seq=100, close=True, settle=False)
    block.serve_requests()
    block.ack(conn, seq=100, close=True, settle=False)
    block.serve_requests()
    entry = block.chain.walks[block.chain.find(conn)]
    _expect(entry.empty and not entry.walking and not entry.resume, "empty entry stays stopped")
    block.settle()
    _expect(block.releases == [95] and not block.chain.stray_reads, "no read of the released head")
    _expect(block.idle() and not block.record(conn).chain_valid, "closed")


def scenario_wheel_overload() -> None:
    block = Quirpon()

    # 64 connections of bank 0 share one deadline, more than the 20
    # entries from scan to T + 4
    conns = [4 * index for index in range(64)]
    for index, conn in enumerate(conns):
        block.tx(conn, page=index, end_seq=10, rto_ticks=1024, append=True)
    block.run_until(1024 + 200)
    _expect(block.counters.expiries == 64, "every timer expires")
    _expect(block.wheel.waits == 0, "no insert waits while entries are free")
    late = [place for place in block.wheel.placements if (place[3] - place[2]) % TICKS > SPILL
            and (place[3] - place[2]) % TICKS < HALF_TICKS]
    _expect(late, "entries placed after T + 4")

    # Far deadlines moved earlier leave stale entries up to the limit. Arms
    # and restarts come one a tick, inside the budget, so the credit is
    # never spent and the busy limit alone stops nothing. From the limit
    # on a restart keeps the later entry and expires late, and the wheel
    # never holds more than the current entries and the limit.
    block = Quirpon()
    engines = range(ENGINES)
    for conn in range(STALE_LIMIT):
        if conn == STALE_BUSY_LIMIT:
            _expect(block.wheel.stale_entries == STALE_BUSY_LIMIT
                    and not any(block.wheel.crowded(engine) for engine in engines),
                    "busy limit reached inside the budget, restarts still insert")
        block.tick()
        block.tx(conn, rto_ticks=4080)
        block.tick()
        block.ack(conn, seq=0, rto=64)
    _expect(block.wheel.stale_entries == STALE_LIMIT
            and all(block.wheel.crowded(engine) for engine in engines)
            and not block.wheel.credit_spent,
            "stale entries counted up to the limit, credit not spent")
    conn = STALE_LIMIT
    block.tx(conn, rto_ticks=4080)
    entries = block.wheel.occupancy()
    block.ack(conn, seq=0, rto=64)
    deadline = (block.now + 1024) % TICKS
    _expect(block.wheel.occupancy() == entries, "no insert while crowded")
    _expect(block.record(conn).deadline == deadline, "deadline moved earlier all the same")
    _expect(entries <= STALE_LIMIT + CONNECTIONS <= BUCKETS * ENTRIES,
            "wheel within the current entries and the limit")
    block.run_until(deadline + 8)
    _expect(block.counters.expiries == STALE_LIMIT and block.record(conn).armed,
            "restarted entries expire, the crowded one waits for its entry")
    entry_tick = [place[3] for place in block.wheel.placements if place[0] == conn][-1]
    block.run_until(entry_tick + 20)
    _expect(not block.record(conn).armed
            and block.flow.lateness[-1] == (entry_tick - deadline) % TICKS,
            "crowded restart expires when its later entry is scanned")
    _expect(block.wheel.waits == 0, "no insert waited on the wheel")
    block.run_until(entry_tick + 40)
    _expect(block.wheel.stale_entries == 0
            and not any(block.wheel.crowded(engine) for engine in engines),
            "stale entries dropped")

    # Two arms and two restarts a tick, twice the budget: from the busy
    # limit on the credit is spent, and restarts keep their later entries
    # until the arms and restarts fall back to one a tick and the credit
    # has come back to its top.
    block = Quirpon()
    conns = 1200
    for first in range(0, conns, 2):
        block.tick()
        for conn in (first, first + 1):
            block.tx(conn, rto_ticks=4080)
            block.ack(conn, seq=0, rto=64)
    kept = sum(1 for conn in range(conns)
               if block.record(conn).entry_time != entry_unit(block.record(conn).deadline))
    _expect(block.wheel.credit_spent and block.wheel.stale_entries < conns and kept > 0,
            f"credit spent over the budget: {block.wheel.stale_entries} stale entries, {kept} later entries kept")
    block.run_until(block.now + 4080 + 20)
    late = [lateness for lateness in block.flow.lateness if lateness > 8]
    _expect(block.counters.expiries == conns and len(late) == kept
            and max(late) <= 4080 - 1024 + 8,
            f"{len(late)} expiries late, up to {max(late, default=0)} ticks")
    _expect(block.wheel.stale_entries == 0 and not block.wheel.credit_spent, "stale entries dropped, credit back")


def scenario_close_without_chain(rules: Rules) -> None:
    # a second close finds no chain; read literally, it walks the old head
    block = Quirpon(Config(rules=rules))
    conn = 68
    block.tx(conn, page=97, end_seq=100, rto_ticks=1024, append=True)
    block.ack(conn, seq=100, close=True)
    _expect(block.releases == [97] and not block.record(conn).chain_valid, "closed")
    block.tx(4, page=97, end_seq=500, rto_ticks=1024, append=True)
    block.ack(conn, seq=100, close=True)
    if rules.close_walks_without_chain:
        _expect(block.chain.stray_reads == [] and block.releases == [97, 97],
                "released page of another connection flushed again")
    else:
        _expect(block.releases == [97] and block.idle(), "second close walks nothing")


def scenario_same_deadline_restart(rules: Rules) -> None:
    # deadline 1030 lies before its own entry time 1088
    block = Quirpon(Config(rules=rules))
    block.tick(6)
    block.tx(7, page=200, end_seq=10, rto_ticks=1024, append=True)
    record = block.record(7)
    for _ in range(7):
        block.tx(7, page=200, end_seq=20, restart=True)
    current = [entry for bucket in block.wheel.buckets for entry in bucket
               if entry.conn == 7 and entry.gen == record.gen]
    if rules.restart_ignores_deadline:
        _expect(record.gen == 1 and block.wheel.occupancy() == 8 and len(current) == 2,
                "every restart inserts, and the wrap makes the first entry current")
    else:
        _expect(record.gen == 1 and block.wheel.occupancy() == 1,
                "same-deadline restarts insert nothing")


def scenario_ack_meets_expiry(revision: str) -> None:
    # Walks of three other connections fill engine 0's walk slots, so the
    # expiry check and the ACKs of connection 4 wait together and meet
    # once the slots free.
    def blocked_block() -> Quirpon:
        block = Quirpon(Config(revision=revision))
        block.tx(4, page=600, end_seq=100, rto_ticks=1024, append=True)
        for index, other in enumerate((8, 12, 16)):
            block.tx(other, page=610 + index, end_seq=100, rto_ticks=4080, append=True)
        for other in (8, 12, 16):
            block.ack(other, seq=50, settle=False)
        _expect(not block.flow.has_free_slot(0), "engine 0 has no free walk slot")
        block.run_until(1024, settle=False)
        _expect(len(block.held_checks[0]) == 1, "check waits for a walk slot")
        return block

    def free_slots(block: Quirpon) -> None:
        block.serve_requests()
        block.deliver_results()
        block.serve_requests()
        _expect(all(not slot.valid for slot in block.flow.slots[0]), "walk slots freed")

    expiry = [Retransmit(4, 600, 1, False)]

    # same slot
    block = blocked_block()
    block.ack(4, seq=50, settle=False)
    gen = block.record(4).gen
    block.settle()
    record = block.record(4)
    if revision == "base":
        _expect(block.retransmits == expiry, "same slot: expiry served first")
        _expect(block.counters.expiries == 1 and record.rto == 128, "RTO doubled by the expiry")
        _expect(record.deadline == (1024 + 16 * 128) % TICKS, "ACK restarts on the doubled RTO")
    else:
        _expect(block.retransmits == [], "same slot: ACK served first, no retransmission")
        _expect(block.counters.expiries == 0 and record.rto == 64, "RTO kept")
        _expect(record.deadline == 2048 and record.gen == gen and record.pending,
                "check re-inserts at the deadline that the ACK set")
        _expect(not block.check_yielded[0], "yield cleared by the check's grant")
    _expect(record.armed and record.retry == 0, "timer armed, retry cleared")
    _expect(block.idle(), "slots freed")

    # ACK one slot before the check
    block = Quirpon(Config(revision=revision))
    block.tx(4, page=600, end_seq=100, rto_ticks=1024, append=True)
    block.run_until(1023)
    block.ack(4, seq=50)
    block.run_until(1040)
    _expect(block.retransmits == [] and block.record(4).deadline == 1023 + 1024,
            "ACK one slot before: no expiry in both revisions")

    # ACK one slot after the check
    block = blocked_block()
    block.settle()
    block.ack(4, seq=50)
    _expect(block.retransmits == expiry, "ACK one slot after: expiry in both revisions")

    # A duplicate ACK does not take the check's place. The expiry comes
    # first, then the duplicate's RTO field, then the restart.
    block = blocked_block()
    block.ack(4, seq=50, rto=100, new_data=False, settle=False)
    block.ack(4, seq=60, settle=False)
    block.settle()
    record = block.record(4)
    _expect(block.retransmits == expiry, "duplicate then new data: expiry in both revisions")
    _expect(record.rto == 100 and record.deadline == 1024 + 16 * 100,
            "duplicate's RTO applied after the expiry")

    # Only the head of the ACK queue is compared. Connection 24 has no
    # timer and no chain, so its ACK changes nothing.
    block = blocked_block()
    block.ack(24, seq=0, settle=False)
    block.ack(4, seq=50, settle=False)
    block.settle()
    record = block.record(4)
    _expect(block.retransmits == expiry, "ACK second in the queue: expiry in both revisions")
    _expect(record.rto == 128 and record.deadline == 1024 + 16 * 128,
            "ACK restarts on the doubled RTO")

    # The yielded check is granted while the ACK's walk is still out, and
    # re-inserts after a restart or is dropped after a close.
    for close in (False, True):
        block = blocked_block()
        block.ack(4, seq=50, close=close, settle=False)
        free_slots(block)
        gen = block.record(4).gen
        stale = block.counters.stale
        block._grant_held()
        record = block.record(4)
        requests = [(request.kind, request.conn) for request in block.flow.requests[0]]
        if revision == "base":
            _expect(requests[:2] == [("REFETCH", 4), ("WALK", 4)], "base: expiry before the walk")
        else:
            _expect(not block.held_checks[0] and block.flow.held_slot(4) is not None,
                    "check granted while its connection's walk is out")
            _expect(requests == [("WALK", 4)], "no REFETCH or ABORT beside the walk")
            if close:
                _expect(block.counters.stale == stale + 1 and not record.pending,
                        "check after a close is dropped")
            else:
                _expect(record.pending and record.gen == gen and record.deadline == 2048,
                        "check after a restart re-inserts")
        block.settle()
        _expect(block.idle(), "walk done, slots freed")
        _expect(len(block.retransmits) == (1 if revision == "base" else 0),
                "retransmission only in the base revision")

    # A check yields to one ACK at most. After the yield to the restart it
    # goes ahead of the close behind it and re-inserts.
    block = blocked_block()
    block.ack(4, seq=50, settle=False)
    block.ack(4, seq=60, close=True, settle=False)
    block.settle()
    record = block.record(4)
    if revision == "base":
        _expect(block.retransmits == expiry, "base: expiry first")
    else:
        _expect(block.retransmits == [] and block.counters.stale == 0,
                "check granted between the two ACKs")
        _expect(record.pending and not record.armed, "entry re-inserted, then the close")


# ------------------------------------------------------------------
# Revision eco2
# ------------------------------------------------------------------

X_CONN = 4
X_PAGE = 600
X_EXPIRY = [Retransmit(X_CONN, X_PAGE, 1, False)]


def _walks_out(revision: str, rules: Rules | None = None,
               others: tuple[int, ...] = (8, 12, 16),
               timers: tuple[tuple[int, int, int], ...] = ()) -> Quirpon:
    # Connection 4 falls due at tick 1024. The walks of the other
    # connections hold engine 0's walk slots, with their results out.
    block = Quirpon(Config(revision=revision, rules=rules or Rules()))
    block.tx(X_CONN, page=X_PAGE, end_seq=100, rto_ticks=1024, append=True)
    for conn, page, rto_ticks in timers:
        block.tx(conn, page=page, end_seq=10, rto_ticks=rto_ticks, append=True)
    for index, other in enumerate(others):
        block.tx(other, page=610 + index, end_seq=100, rto_ticks=4080, append=True)
    for other in others:
        block.ack(other, seq=50, settle=False)
    return block


def _end_walk(block: Quirpon, engine: int = 0) -> int:
    # the oldest walk returns its result and frees its slot
    requests, results = block.flow.requests[engine], block.chain.results[engine]
    while not results:
        _expect(block.chain.serve(requests.popleft()), "request served")
    result = results.popleft()
    block.flow.chain_result(result)
    while True:
        request = requests.popleft()
        _expect(block.chain.serve(request), "request served")
        if request.kind == "CLOSE" and request.conn == result.conn:
            break
    block._grant_held()
    return result.conn


def _free_slots(block: Quirpon) -> None:
    block.serve_requests()
    block.deliver_results()
    block.serve_requests()


def scenario_queue_positions(revision: str) -> None:
    # Connections 24, 28 and 32 have no timer and no chain, so their ACKs
    # change nothing and take no walk slot.
    for position in range(1, ACK_QUEUE + 1):
        block = _walks_out(revision)
        for other in (24, 28, 32)[:position - 1]:
            block.ack(other, seq=0, settle=False)
        block.ack(X_CONN, seq=50, settle=False)
        block.run_until(1024, settle=False)
        if revision == "eco2":
            _expect(block.holding[0] == (X_CONN, 1) and block.count[0] == position,
                    f"position {position}: check held with count {position}")
            _expect(block._check_path_empty(), "check path free")
        block.settle()
        record = block.record(X_CONN)
        if revision == "eco2" or position == 1:
            _expect(block.retransmits == [], f"position {position}: no retransmission")
            _expect(record.pending and record.gen == 1 and record.deadline == 2048,
                    f"position {position}: check re-inserted at the ACK's deadline")
        else:
            _expect(block.retransmits == X_EXPIRY, f"position {position}: expiry")
            _expect(record.rto == 128, f"position {position}: RTO doubled")
        _expect(block.idle() and not block.faults, "block idle")

    # a core reset clears H and N with the rest of the core
    block = _walks_out(revision)
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=50, settle=False)
    block.run_until(1024, settle=False)
    block.core_reset()
    _expect(block.holding == [None] * ENGINES and block.count == [0] * ENGINES,
            "reset clears H and N")
    block.run_until(3000)
    _expect(block.idle() and block.retransmits == [] and block.counters.expiries == 0,
            "nothing held survives the reset")


def scenario_duplicate_ack(revision: str) -> None:
    # a duplicate alone is no match, the expiry comes first in both revisions
    block = _walks_out(revision)
    block.ack(X_CONN, seq=50, rto=100, new_data=False, settle=False)
    block.run_until(1024, settle=False)
    block.settle()
    record = block.record(X_CONN)
    _expect(block.retransmits == X_EXPIRY, "duplicate: expiry")
    _expect(record.rto == 100 and record.deadline == 1024 + 16 * 128,
            "duplicate's RTO applied after the expiry")

    # behind a duplicate, a restart is second in the queue
    block = _walks_out(revision)
    block.ack(X_CONN, seq=50, new_data=False, settle=False)
    block.ack(X_CONN, seq=60, settle=False)
    block.run_until(1024, settle=False)
    if revision == "eco2":
        _expect(block.count[0] == 2, "duplicate counted as a position")
    block.settle()
    _expect(block.retransmits == ([] if revision == "eco2" else X_EXPIRY),
            "restart behind a duplicate")


def scenario_pin_register_ack(revision: str) -> None:
    # the check is granted at once, ahead of the later ACK
    block = Quirpon(Config(revision=revision))
    block.tx(X_CONN, page=X_PAGE, end_seq=100, rto_ticks=1024, append=True)
    block.run_until(1024)
    block.ack(X_CONN, seq=50)
    _expect(block.retransmits == X_EXPIRY, "check granted before the ACK arrives")

    # Walk credit returns on the edge on which the ACK leaves the pin
    # register, so the check is granted at its first chance.
    block = _walks_out(revision)
    block.run_until(1024, settle=False)
    _free_slots(block)
    block.ack(X_CONN, seq=50, settle=False, pin=True)
    if revision == "eco2":
        _expect(block.grants[0][-2:] == [("check", X_CONN), ("ack", X_CONN)],
                "check granted on the ACK's push edge")
    block.settle()
    _expect(block.retransmits == X_EXPIRY, "ACK pushed on the grant edge")

    # The ACK reaches the queue while the check waits in C for walk credit.
    block = _walks_out(revision)
    block.run_until(1024, settle=False)
    block.ack(X_CONN, seq=50, settle=False, pin=True)
    if revision == "eco2":
        _expect(block.holding[0] == (X_CONN, 1) and block.count[0] == 1,
                "count reloaded, check held")
    block.settle()
    _expect(block.retransmits == [], "ACK queued while the check waits")


def scenario_ack_while_waiting(rules: Rules) -> None:
    # X's ACK behind one of Y reaches the queue after the check has
    # loaded a count of 0 and while it waits for walk credit
    block = _walks_out("eco2", rules)
    block.run_until(1024, settle=False)
    _expect(block.check_register[0] == (X_CONN, 1) and block.count[0] == 0,
            "check in C with a zero count")
    block.ack(24, seq=0, settle=False, pin=True)
    block.ack(X_CONN, seq=50, settle=False, pin=True)
    block.settle()
    if rules.count_loaded_once:
        _expect(block.retransmits == X_EXPIRY, "loaded once: expiry ahead of the ACK")
        _expect(block.grants[0][-3:] == [("check", X_CONN), ("ack", 24), ("ack", X_CONN)],
                f"check granted from C, {block.grants[0][-3:]}")
    else:
        _expect(block.retransmits == [] and block.record(X_CONN).pending,
                "reloaded: no retransmission, check re-inserted")
        _expect(block.grants[0][-3:] == [("ack", 24), ("ack", X_CONN), ("held", X_CONN)],
                f"check held until the ACK, {block.grants[0][-3:]}")
    _expect(block.idle() and not block.faults, "block idle")


# Cases of the revision comparison, each returning the block settled
def _case_head(revision: str) -> Quirpon:
    block = _walks_out(revision)
    block.ack(X_CONN, seq=50, settle=False)
    block.run_until(1024, settle=False)
    block.settle()
    return block


def _case_behind_other(revision: str, others: int = 1, close: bool = False) -> Quirpon:
    block = _walks_out(revision)
    for other in (24, 28, 32)[:others]:
        block.ack(other, seq=0, settle=False)
    block.ack(X_CONN, seq=50, close=close, settle=False)
    block.run_until(1024, settle=False)
    block.settle()
    return block


def _case_duplicate(revision: str, restart: bool = False) -> Quirpon:
    block = _walks_out(revision)
    block.ack(X_CONN, seq=50, new_data=False, settle=False)
    if restart:
        block.ack(X_CONN, seq=60, settle=False)
    block.run_until(1024, settle=False)
    block.settle()
    return block


def _case_restart_then_close(revision: str) -> Quirpon:
    block = _walks_out(revision)
    block.ack(X_CONN, seq=50, settle=False)
    block.ack(X_CONN, seq=60, close=True, settle=False)
    block.run_until(1024, settle=False)
    block.settle()
    return block


def _case_slot_before(revision: str) -> Quirpon:
    block = Quirpon(Config(revision=revision))
    block.tx(X_CONN, page=X_PAGE, end_seq=100, rto_ticks=1024, append=True)
    block.run_until(1023)
    block.ack(X_CONN, seq=50)
    block.run_until(1040)
    return block


def _case_after_grant(revision: str) -> Quirpon:
    block = Quirpon(Config(revision=revision))
    block.tx(X_CONN, page=X_PAGE, end_seq=100, rto_ticks=1024, append=True)
    block.run_until(1024)
    block.ack(X_CONN, seq=50)
    return block


def _case_waiting(revision: str, others: int = 0, on_grant_edge: bool = False) -> Quirpon:
    block = _walks_out(revision)
    block.run_until(1024, settle=False)
    if on_grant_edge:
        _free_slots(block)
    for other in (24, 28, 32)[:others]:
        block.ack(other, seq=0, settle=False, pin=True)
    block.ack(X_CONN, seq=50, settle=False, pin=True)
    block.settle()
    return block


def _case_second_check(revision: str) -> Quirpon:
    block = _walks_out(revision, timers=((20, 640, 1040),))
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=50, settle=False)
    block.run_until(1040, settle=False)
    block.ack(20, seq=5, settle=False, pin=True)
    block.settle()
    return block


# case: (builder, whether metal retransmits, whether eco2 does)
COMPARISON = {
    "restart of X at the queue head":
        (_case_head, False, False),
    "restart of X second, behind Y":
        (lambda revision: _case_behind_other(revision, 1), True, False),
    "restart of X fourth, behind three":
        (lambda revision: _case_behind_other(revision, 3), True, False),
    "close of X second, behind Y":
        (lambda revision: _case_behind_other(revision, 1, close=True), True, False),
    "duplicate of X alone":
        (_case_duplicate, True, True),
    "restart of X behind a duplicate":
        (lambda revision: _case_duplicate(revision, restart=True), True, False),
    "restart, then close of X":
        (_case_restart_then_close, False, False),
    "ACK of X one slot before the check":
        (_case_slot_before, False, False),
    "ACK of X after the check's grant":
        (_case_after_grant, True, True),
    "ACK of X pushed on the check's grant edge":
        (lambda revision: _case_waiting(revision, on_grant_edge=True), True, True),
    "ACK of X queued while the check waits for credit":
        (_case_waiting, False, False),
    "ACK of X queued behind Y while the check waits":
        (lambda revision: _case_waiting(revision, 1), True, False),
    "second check of the bank while H is full":
        (_case_second_check, True, False),
}


def scenario_no_regression() -> None:
    for case, (build, metal, eco2) in COMPARISON.items():
        sent = {}
        for revision, expected in (("metal", metal), ("eco2", eco2)):
            block = build(revision)
            _expect(block.idle() and not block.faults, f"{case}, {revision}: block idle")
            sent[revision] = {(request.conn, request.page) for request in block.retransmits}
            _expect(bool(block.retransmits) == expected,
                    f"{case}, {revision}: {block.retransmits}")
        _expect(sent["eco2"] <= sent["metal"], f"{case}: eco2 retransmits where metal does not")


def scenario_acks_arriving(rules: Rules) -> None:
    # X, Y, X queued at the load, two ACKs of X arrive after it
    block = _walks_out("eco2", rules)
    block.ack(X_CONN, seq=50, settle=False)
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=55, settle=False)
    block.run_until(1024, settle=False)
    start = len(block.grants[0])
    block.ack(X_CONN, seq=60, settle=False)
    block.ack(X_CONN, seq=65, settle=False)
    block.settle()
    _expect(block.retransmits == [] and block.idle(), "no retransmission")
    grants = block.grants[0][start:].index(("held", X_CONN))
    if rules.count_is_flag:
        _expect(grants == 5, f"flag: check waits for all five ACKs of its bank, {grants}")
    else:
        _expect(grants == 3, f"count: check granted after three ACK grants, {grants}")


def scenario_last_match(rules: Rules) -> None:
    # a restart, another connection's ACK, then a close of X
    block = _walks_out("eco2", rules)
    block.ack(X_CONN, seq=50, settle=False)
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=60, close=True, settle=False)
    block.run_until(1024, settle=False)
    inserts = block.wheel.inserts
    block.settle()
    block.run_until(2100)
    _expect(block.retransmits == [] and block.counters.expiries == 0, "no expiry")
    if rules.count_first_match:
        _expect(block.wheel.inserts == inserts + 1 and block.counters.stale == 1,
                "first match: check re-inserts after the restart, dropped after the close")
    else:
        _expect(block.wheel.inserts == inserts and block.counters.stale == 1,
                "last match: check dropped after the close, nothing inserted")


def scenario_count_load(rules: Rules) -> None:
    # Y and X queued, walk credit back on the edge that loads the check,
    # and Y is granted on that edge
    block = _walks_out("eco2", rules)
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=50, settle=False)
    block.run_until(1023, settle=False)
    _free_slots(block)
    start = len(block.grants[0])
    block.tick(settle=False)
    block.settle()
    order = block.grants[0][start:]
    block.run_until(2100)
    record = block.record(X_CONN)
    if rules.count_from_present_state or rules.count_not_decremented:
        _expect(order == [("ack", 24), ("ack", X_CONN)], "Y granted on the load edge, then X")
        _expect(block.holding[0] == (X_CONN, 1) and block.count[0] == 1,
                "check held with a count of 1 and an empty queue")
        first = "count 2 above the queue's 1 ACKs" if rules.count_from_present_state \
            else "count 1 above the queue's 0 ACKs"
        _expect(block.faults[0] == first, f"count above the queue, {block.faults}")
        _expect(record.pending and block.counters.expiries == 0, "timer never checked again")
    else:
        _expect(order == [("ack", 24), ("ack", X_CONN), ("held", X_CONN)],
                "Y granted on the load edge, X, then the held check")
        _expect(block.holding[0] is None and not block.faults, "held check granted")
        _expect(block.counters.expiries == 1 and block.retransmits == X_EXPIRY,
                "re-inserted entry expires at 2048")


def scenario_behind_close(rules: Rules) -> None:
    # Two walk slots held, a close of Y's chain of eight pages takes the
    # last. Connection 5 of bank 1 falls due at tick 1040.
    block = Quirpon(Config(revision="eco2", rules=rules))
    block.tx(X_CONN, page=X_PAGE, end_seq=100, rto_ticks=1024, append=True)
    pages = [620 + index for index in range(8)]
    for page in pages:
        block.tx(16, page=page, end_seq=page, rto_ticks=4080, append=True)
    block.tx(5, page=700, end_seq=10, rto_ticks=1040, append=True)
    for index, other in enumerate((8, 12)):
        block.tx(other, page=610 + index, end_seq=100, rto_ticks=4080, append=True)
    for other in (8, 12):
        block.ack(other, seq=50, settle=False)
    block.ack(16, seq=0, close=True, settle=False)
    block.ack(X_CONN, seq=50, settle=False)
    _expect(len(block.held_acks[0]) == 1 and not block.flow.has_free_slot(0),
            "close granted, X waits for walk credit")
    block.run_until(1024, settle=False)
    _expect(block.count[0] == 1, "check counts X")
    block.run_until(1046, settle=False)
    _end_walk(block)
    _expect(not block.held_acks[0] and not block.flow.has_free_slot(0)
            and block.flow.held_slot(X_CONN) is not None, "X granted, its walk takes the slot")
    if rules.held_check_needs_credit:
        _expect(block.holding[0] == (X_CONN, 1), "held check waits for a walk to end")
    else:
        _expect(block.holding[0] is None and block.record(X_CONN).pending,
                "held check granted with every slot held and X's walk out")
    block.settle()
    lateness = block.flow.lateness
    _expect(block.retransmits == [Retransmit(5, 700, 1, False)] and block.idle(),
            "expiry of connection 5 alone")
    if rules.check_waits_in_check_path:
        _expect(lateness == [6], f"scanner held by the check, bank 1 late by {lateness}")
    else:
        _expect(lateness == [0], f"scanner goes on, bank 1 on time, {lateness}")
    _expect(sorted(block.releases) == pages, "close flushed the chain")


def scenario_second_check(rules: Rules) -> None:
    # connection 20 of bank 0 falls due at 1040, while the check of X is held
    block = _walks_out("eco2", rules, timers=((20, 640, 1040),))
    block.ack(24, seq=0, settle=False)
    block.ack(X_CONN, seq=50, settle=False)
    block.run_until(1040, settle=False)
    _expect(block.check_register[0] == (20, 1), "second check in C")
    if not rules.second_check_takes_count:
        _expect(block.holding[0] == (X_CONN, 1), "X held")
    block.settle()
    expiry_20 = Retransmit(20, 640, 1, False)
    if rules.second_check_takes_count:
        _expect(block.retransmits == X_EXPIRY + [expiry_20], "X expires ahead of its ACK")
        _expect(block.faults == ["held check of 4 granted with 2 counted ACKs queued"],
                "held check granted early")
    else:
        _expect(block.retransmits == [expiry_20] and not block.faults,
                "second check waits for H, X does not expire")
        _expect(block.record(X_CONN).pending, "X re-inserted")


# ------------------------------------------------------------------
# Pin order and stale entries
# ------------------------------------------------------------------

def scenario_tx_after_close(rules: Rules) -> None:
    # The close of X waits for a walk slot, and an append of X is
    # accepted behind it at tick 200
    new_page = X_PAGE + 1
    for revision in REVISIONS:
        block = _walks_out(revision, rules)
        block.run_until(200, settle=False)
        block.ack(X_CONN, seq=100, close=True, settle=False)
        block.tx(X_CONN, page=new_page, end_seq=200, append=True, settle=False)
        held = len(block.held_tx[0])
        block.settle()
        record = block.record(X_CONN)
        if rules.tx_passes_earlier_ack:
            _expect(held == 0, f"{revision}: append granted ahead of the close")
            _expect(block.releases == [X_PAGE, new_page] and not record.chain_valid
                    and not record.armed, f"{revision}: close flushed the new page too")
        else:
            _expect(held == 1, f"{revision}: append waits for the close")
            _expect(block.releases == [X_PAGE], f"{revision}: close released the old chain alone")
            _expect(record.chain_valid and record.head == new_page and record.tail == new_page
                    and record.armed and record.deadline == 200 + 1024,
                    f"{revision}: append starts a new chain and restarts the timer")
        block.run_until(200 + 1024 + 8)
        expiry = [] if rules.tx_passes_earlier_ack else [Retransmit(X_CONN, new_page, 1, False)]
        _expect(block.retransmits == expiry, f"{revision}: retransmits {block.retransmits}")
        _expect(block.idle() and not block.faults, f"{revision}: block idle")


def scenario_extend_after_ack(rules: Rules) -> None:
    # X's ACK covers page 600 with an RTO of 64 units and waits for a walk
    # slot. An extend of 600 with 2,262 ticks (142 units) follows it, 2
    # cycles later in the block and as the next input here. With pin set,
    # four ACKs fill the bank queue, so eco2 keeps X's ACK in the pin
    # register, where the other revisions queue it.
    extend_rto = -(-2262 // RTO_UNIT)
    for revision in REVISIONS:
        for pin in (False, True):
            label = f"{revision}, ACK {'in the pin register' if pin else 'queued'}"
            block = _walks_out(revision, rules)
            if pin:
                for other in (24, 28, 32, 36):
                    block.ack(other, seq=0, settle=False)
            block.ack(X_CONN, seq=100, rto=64, settle=False, pin=pin)
            _expect(len(block.ack_pins[0]) == int(pin and revision == "eco2"),
                    f"{label}: ACK where expected")
            block.tx(X_CONN, page=X_PAGE, end_seq=150, rto_ticks=2262, settle=False)
            held = len(block.held_tx[0])
            block.settle()
            record = block.record(X_CONN)
            if rules.tx_passes_earlier_ack:
                _expect(held == 0, f"{label}: extend granted ahead of the ACK")
                _expect(record.rto == 64 and record.deadline == RTO_UNIT * 64,
                        f"{label}: ACK restarts on its own RTO, deadline {record.deadline}")
            else:
                _expect(held == 1, f"{label}: extend waits for the ACK")
                _expect(record.rto == extend_rto == 142
                        and record.deadline == RTO_UNIT * extend_rto,
                        f"{label}: extend restarts the covered timer, deadline {record.deadline}")
            _expect(record.armed and not record.acked and block.chain.links[X_PAGE].end_seq == 150,
                    f"{label}: page extended and timer armed")
            block.run_until(record.deadline + 8)
            _expect(block.retransmits == X_EXPIRY and block.flow.lateness == [0],
                    f"{label}: expiry on time, {block.retransmits}")
            _expect(block.idle() and not block.faults, f"{label}: block idle")


def scenario_stale_restarts(rules: Rules) -> None:
    # 1,150 connections armed at one a tick to 4,080 ticks ahead, then
    # restarted at one a tick on 1,024 ticks. The restarts leave more
    # stale entries than the busy limit and fewer than the limit.
    conns = 1150
    block = Quirpon(Config(rules=rules))
    for conn in range(conns):
        block.tick()
        block.tx(conn, rto_ticks=4080)
    for conn in range(conns):
        block.tick()
        block.ack(conn, seq=0, rto=64)
    kept = conns - STALE_BUSY_LIMIT if rules.crowded_at_busy_limit else 0
    _expect(block.wheel.stale_entries == conns - kept,
            f"{block.wheel.stale_entries} stale entries, {kept} later entries kept")
    last = 2 * conns + 1024
    block.run_until(last + 8)
    _expect(block.counters.expiries == conns - kept,
            f"{block.counters.expiries} expiries by tick {last + 8}")
    _expect(max(block.flow.lateness) <= 8, f"lateness up to {max(block.flow.lateness)} ticks")
    block.run_until(conns + 4080 + 8)
    late = [lateness for lateness in block.flow.lateness if lateness > 8]
    _expect(block.counters.expiries == conns and len(late) == kept,
            f"{len(late)} expiries late, from {min(late, default=0)} to {max(late, default=0)} ticks")
    _expect(block.wheel.stale_entries == 0 and block.wheel.waits == 0, "stale entries dropped")


# TICK written: (period in the base and ECO revisions, in the metal revision)
TICK_CLAMP = {
    16: (16, 32),
    24: (24, 32),
    31: (31, 32),
    32: (32, 32),
    33: (33, 33),
}


def scenario_tick_minimum(revision: str) -> None:
    column = 1 if LEAST_TICK_PERIOD[revision] == 32 else 0
    for value, periods in TICK_CLAMP.items():
        period = periods[column]
        block = Quirpon(Config(tick_period=value, revision=revision))
        _expect(block.config.period == period, f"TICK {value}: period {period}")
        block.cycles(period - 1)
        _expect(block.now == 0, f"TICK {value}: no tick within {period - 1} cycles")
        block.cycles(1)
        _expect(block.now == 1, f"TICK {value}: tick after {period} cycles")
        block.cycles(9 * period)
        _expect(block.now == 10, f"TICK {value}: ten ticks in {10 * period} cycles")

    # A TICK of 24 written after 28 cycles ends the tick at once in the
    # base and ECO revisions, and the metal revision runs on to 32.
    block = Quirpon(Config(revision=revision))
    block.cycles(28)
    block.config.tick_period = 24
    block.cycles(1)
    if column:
        _expect(block.now == 0, f"{revision}: 29 cycles do not end a 32-cycle tick")
        block.cycles(3)
    _expect(block.now == 1 and block.cycle_count == 0, "tick ended by the smaller TICK")

    # The smallest RTO at TICK 16 expires after 1,024 ticks of the clamped
    # period: 16,384 cycles in the base and ECO revisions, 32,768 in the
    # metal revision and eco2.
    block = Quirpon(Config(tick_period=16, revision=revision))
    block.tx(3, page=700, end_seq=10, rto_ticks=1024, append=True)
    cycle = 0
    while not block.retransmits and cycle < 40000:
        block.cycles(1)
        cycle += 1
    _expect(block.retransmits == [Retransmit(3, 700, 1, False)], "smallest RTO expires")
    _expect(cycle == 1024 * TICK_CLAMP[16][column],
            f"smallest RTO after {cycle} cycles, {1024 * TICK_CLAMP[16][column]} expected")


SCENARIOS = [
    scenario_insert_rule,
    scenario_one_insert_per_expiry,
    scenario_late_inside_unit,
    scenario_unit_half_space,
    scenario_lazy_cancel,
    scenario_abort_limits,
    scenario_covered_tail,
    scenario_append_retires_acked,
    scenario_tx_waits_for_slot,
    scenario_slots,
    scenario_extend_head_refetch,
    scenario_held_page,
    scenario_empty_merge,
    scenario_wheel_overload,
]

REGRESSIONS = [
    (scenario_alternating_rto, "restart_compares_ticks"),
    (scenario_same_deadline_restart, "restart_ignores_deadline"),
    (scenario_close_without_chain, "close_walks_without_chain"),
    (scenario_count_load, "count_from_present_state"),
    (scenario_last_match, "count_first_match"),
    (scenario_acks_arriving, "count_is_flag"),
    (scenario_count_load, "count_not_decremented"),
    (scenario_behind_close, "check_waits_in_check_path"),
    (scenario_behind_close, "held_check_needs_credit"),
    (scenario_second_check, "second_check_takes_count"),
    (scenario_ack_while_waiting, "count_loaded_once"),
    (scenario_tx_after_close, "tx_passes_earlier_ack"),
    (scenario_extend_after_ack, "tx_passes_earlier_ack"),
    (scenario_stale_restarts, "crowded_at_busy_limit"),
]

# metal revision against eco2
COMPARED = [
    scenario_queue_positions,
    scenario_duplicate_ack,
    scenario_pin_register_ack,
]


def selftest() -> int:
    runs = [(scenario.__name__[9:], scenario) for scenario in SCENARIOS]
    for scenario, switch in REGRESSIONS:
        for value in (False, True):
            rules = Rules(**{switch: value})
            label = f"{scenario.__name__[9:]} ({switch}={value})"
            runs.append((label, lambda scenario=scenario, rules=rules: scenario(rules)))

    for revision in ("base", "eco", "metal"):
        runs.append((f"ack_meets_expiry (revision={revision})",
                     lambda revision=revision: scenario_ack_meets_expiry(revision)))
    runs.append(("no_regression (metal against eco2)", scenario_no_regression))
    for scenario in COMPARED:
        for revision in ("metal", "eco2"):
            runs.append((f"{scenario.__name__[9:]} (revision={revision})",
                         lambda scenario=scenario, revision=revision: scenario(revision)))
    for revision in REVISIONS:
        runs.append((f"tick_minimum (revision={revision})",
                     lambda revision=revision: scenario_tick_minimum(revision)))

    passed = failed = 0
    for name, run in runs:
        try:
            run()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main() -> int:
    parser = argparse.ArgumentParser(description="Quirpon-RTS reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in scenarios")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
