from collections import deque
from dataclasses import dataclass, field

# ENCODINGS
OP_LOAD, OP_STORE, OP_EVICT, OP_INV_ACK = 0, 1, 2, 3

UPDATE_ARM, UPDATE_RELEASE, UPDATE_RELEASE_ARM, UPDATE_COVER, UPDATE_UNCOVER = 1, 2, 3, 4, 5

ACK_EVICT, ACK_INV_ACK = 0, 1

DIR_READ_SHARED, DIR_READ_EXCLUSIVE, DIR_EVICT, DIR_INV_ACK = 0, 1, 2, 3
RSP_GRANT_SHARED, RSP_GRANT_EXCLUSIVE, RSP_INVALIDATE, RSP_RETRY = 0, 1, 2, 3

DIRECTORY_REQUEST = {OP_LOAD: DIR_READ_SHARED, OP_STORE: DIR_READ_EXCLUSIVE, OP_EVICT: DIR_EVICT,
                     OP_INV_ACK: DIR_INV_ACK}

DMA_START, DMA_DONE = 0b01, 0b10

FLIT_REQ_SHARED, FLIT_REQ_EXCLUSIVE, FLIT_EVICT, FLIT_RECALL_DONE = 1, 2, 3, 4
FLIT_GRANT_SHARED, FLIT_GRANT_EXCLUSIVE, FLIT_RECALL = 8, 9, 10

LINE_INVALID, LINE_SHARED, LINE_EXCLUSIVE = 0, 1, 2

ERROR_DONE_NOT_ARMED = 1 << 0
ERROR_START_BUSY = 1 << 1
ERROR_DESCRIPTOR_PARITY = 1 << 2
ERROR_MESSAGE_TYPE = 1 << 3
ERROR_DIRECTORY_PARITY = 1 << 4

# SIZES
TILES = 8
PORTS = 4
GUARD_ENTRIES = 20
CHANNELS = 64
REPLAY_DEPTH = 4
OUTPUT_DEPTH = 2
REDIRECT_DEPTH = 4
UPDATE_DEPTH = 4
SETS = 256
WAYS = 4
TRACKERS = 8
REQUEST_TRACKERS = TRACKERS - 1
CLEARING_CYCLES = SETS

PASS, STALL, REDIRECT = "pass", "stall", "redirect"


def granule(address):
    return (address >> 6) & ((1 << 26) - 1)


def set_index(line):
    return line & (SETS - 1)


def tag_of(line):
    return line >> 8


def directory_only(cmd):
    return cmd & 3 in (OP_EVICT, OP_INV_ACK)


@dataclass
class Range:
    base: int
    limit: int

    def holds(self, region):
        return self.base <= region <= self.limit

    def widened(self, base, limit):
        return Range(min(self.base, base), max(self.limit, limit))


def decide(entries, window_base, window_limit, address, cmd, cover=None):
    op = cmd & 3
    if directory_only(cmd):
        return REDIRECT
    region = granule(address)
    if not window_base <= region <= window_limit:
        return REDIRECT
    if cover is not None and cover.holds(region):
        return STALL
    for entry in entries:
        if entry is not None and entry.base <= region <= entry.limit:
            if entry.inbound or op == OP_STORE:
                return STALL
    return PASS


def dma_start_message(channel, inbound, base, limit):
    return (DMA_START << 62) | (channel << 53) | (int(inbound) << 52) | (base << 26) | limit


def dma_done_message(channel):
    return (DMA_DONE << 62) | (channel << 53)


# GUARD TILE
@dataclass
class GuardEntry:
    channel: int
    inbound: bool
    base: int
    limit: int
    acking: bool = True


@dataclass
class Update:
    op: int
    release_channel: int = 0
    channel: int = 0
    inbound: bool = False
    base: int = 0
    limit: int = 0


@dataclass
class Access:
    port: int
    address: int
    cmd: int
    source: int
    decision: str = None
    epoch: int = None
    armed_after: bool = False
    holds: set = field(default_factory=set)


class GuardTile:
    def __init__(self, entries=GUARD_ENTRIES):
        self.entries = [None] * entries
        self.cover = None
        self.window_base = granule(0xFFFF_FFC0)
        self.window_limit = 0
        self.epoch = 0
        self.pipeline = [[] for _ in range(PORTS)]
        self.replay = [deque() for _ in range(PORTS)]
        self.output = [deque() for _ in range(PORTS)]
        self.redirect = deque()
        self.ack_register = None
        self.acknowledged = []

    def set_window(self, base_address, limit_address):
        self.window_base = granule(base_address)
        self.window_limit = granule(limit_address)

    # ACCESSES
    def ready(self, port):
        return len(self.pipeline[port]) < 5

    def submit(self, port, address, cmd, source=0):
        if not self.ready(port):
            return None
        access = Access(port, address, cmd, source)
        self.pipeline[port].append(access)
        return access

    def decide(self, access):
        access.decision = decide(self.entries, self.window_base, self.window_limit, access.address, access.cmd,
                                 self.cover)
        access.epoch = self.epoch
        access.armed_after = False
        return access.decision

    def write(self, access):
        """T4 write of the oldest access of its port; None while its destination is full."""
        port = access.port
        assert self.pipeline[port] and self.pipeline[port][0] is access
        assert access.decision is not None
        if directory_only(access.cmd):
            if len(self.redirect) >= REDIRECT_DEPTH:
                return None
            destination = REDIRECT
        elif self.replay[port] or access.decision == STALL or access.armed_after:
            if len(self.replay[port]) >= REPLAY_DEPTH:
                return None
            destination = STALL
        elif access.decision == REDIRECT:
            if len(self.redirect) >= REDIRECT_DEPTH - 1:
                return None
            destination = REDIRECT
        else:
            if len(self.output[port]) >= OUTPUT_DEPTH:
                return None
            destination = PASS
        self.pipeline[port].pop(0)
        self._send(access, destination)
        return destination

    def _send(self, access, destination):
        if destination == STALL:
            if access.armed_after:
                access.epoch = -1
            access.armed_after = False
            self.replay[access.port].append(access)
        elif destination == REDIRECT:
            self.redirect.append(access)
        else:
            self.output[access.port].append(access)

    def run(self, port, address, cmd, source=0):
        access = self.submit(port, address, cmd, source)
        if access is None:
            return None
        self.decide(access)
        return self.write(access)

    def local_accept(self, port):
        if not self.output[port]:
            return None
        access = self.output[port].popleft()
        self._acknowledge()
        return access

    def redirect_pop(self):
        return self.redirect.popleft() if self.redirect else None

    # ACKNOWLEDGE CHANNEL
    def ack_ready(self):
        return self.ack_register is None

    def ack_submit(self, ack_type, line):
        if not self.ack_ready():
            return False
        cmd = OP_INV_ACK if ack_type == ACK_INV_ACK else OP_EVICT
        self.ack_register = Access(None, line << 6, cmd, 0)
        return True

    def ack_write(self):
        """Writes the acknowledge register into the redirect FIFO, kept slot included; False while it is full."""
        if self.ack_register is None or len(self.redirect) >= REDIRECT_DEPTH:
            return False
        self.redirect.append(self.ack_register)
        self.ack_register = None
        return True

    # REPLAY
    def replay_pass(self, port):
        """Decides the queue again when its head is older than the guard epoch; returns the accesses that left."""
        queue = self.replay[port]
        if not queue or queue[0].epoch == self.epoch:
            return []
        left = []
        stalled = False
        for access in list(queue):
            decision = decide(self.entries, self.window_base, self.window_limit, access.address, access.cmd,
                              self.cover)
            if stalled or decision == STALL:
                stalled = True
                access.epoch = self.epoch
                continue
            destination_full = (len(self.redirect) >= REDIRECT_DEPTH - 1 if decision == REDIRECT
                                else len(self.output[port]) >= OUTPUT_DEPTH)
            if destination_full:
                stalled = True
                continue
            queue.popleft()
            access.decision = decision
            self._send(access, decision)
            left.append(access)
        return left

    # GUARD UPDATES
    def apply_update(self, update):
        if update.op == UPDATE_COVER:
            self.cover = Range(update.base, update.limit)
        elif update.op == UPDATE_UNCOVER:
            self.cover = None
            self.epoch += 1
        elif update.op in (UPDATE_RELEASE, UPDATE_RELEASE_ARM):
            index = self._entry_of(update.release_channel)
            assert index is not None, "RELEASE for a channel the tile does not hold"
            assert not self.entries[index].acking, "RELEASE before the entry was acknowledged"
            self.entries[index] = None
            self.epoch += 1
            if update.op == UPDATE_RELEASE_ARM:
                self._arm(index, update)
        else:
            free = [i for i, entry in enumerate(self.entries) if entry is None]
            assert free, "ARM for a tile without a free entry"
            self._arm(free[0], update)
        self._acknowledge()

    def _arm(self, index, update):
        self.entries[index] = GuardEntry(update.channel, update.inbound, update.base, update.limit)
        for port in range(PORTS):
            for access in self.pipeline[port]:
                if access.decision is not None and not directory_only(access.cmd):
                    access.armed_after = True
            for access in self.output[port]:
                access.holds.add(index)

    def _entry_of(self, channel):
        for i, entry in enumerate(self.entries):
            if entry is not None and entry.channel == channel:
                return i
        return None

    def _acknowledge(self):
        for i, entry in enumerate(self.entries):
            if entry is None or not entry.acking:
                continue
            if any(i in access.holds for port in range(PORTS) for access in self.output[port]):
                continue
            entry.acking = False
            self.acknowledged.append(entry.channel)
        for port in range(PORTS):
            for access in self.output[port]:
                access.holds = {i for i in access.holds if self.entries[i] is not None and self.entries[i].acking}

    def take_acknowledgements(self):
        channels, self.acknowledged = self.acknowledged, []
        return channels

    def armed_count(self):
        return sum(entry is not None for entry in self.entries)


# REGION TABLE
FREE, QUEUED, ARMING, ARMED = "free", "queued", "arming", "armed"


@dataclass
class Descriptor:
    inbound: bool
    base: int
    limit: int
    parity_error: bool = False


class RegionTable:
    def __init__(self, entries=GUARD_ENTRIES):
        self.entries = entries
        self.state = [FREE] * (TILES * CHANNELS)
        self.descriptor = [None] * (TILES * CHANNELS)
        self.free = [entries] * TILES
        self.reserved = [0] * TILES
        self.ahead = [None] * TILES
        self.pointer = [0] * TILES
        self.updates = [deque() for _ in range(TILES)]
        self.cover = [None] * TILES
        self.armed = deque()
        self.error_status = 0
        self.error_channel = 0

    def _error(self, bit, channel):
        if self.error_status == 0:
            self.error_channel = channel
        self.error_status |= bit

    def clear_errors(self, mask):
        self.error_status &= ~mask

    def ready(self, message):
        tile = (message >> 59) & 7
        return len(self.updates[tile]) < UPDATE_DEPTH

    def queued(self, tile):
        return [c for c in range(tile * CHANNELS, (tile + 1) * CHANNELS) if self.state[c] == QUEUED]

    def message(self, message):
        if not self.ready(message):
            return False
        kind = message >> 62
        channel = (message >> 53) & 0x1FF
        tile = channel >> 6
        if kind == DMA_START:
            if self.state[channel] != FREE:
                self._error(ERROR_START_BUSY, channel)
                return True
            self.descriptor[channel] = Descriptor(bool((message >> 52) & 1), (message >> 26) & 0x3FF_FFFF,
                                                  message & 0x3FF_FFFF)
            if self.free[tile] > 0 and not self.queued(tile):
                self.free[tile] -= 1
                self.state[channel] = ARMING
                self._push(tile, UPDATE_ARM, 0, channel)
            else:
                self.state[channel] = QUEUED
                self._cover(tile, channel)
        elif kind == DMA_DONE:
            if self.state[channel] != ARMED:
                self._error(ERROR_DONE_NOT_ARMED, channel)
                return True
            self.state[channel] = FREE
            self.descriptor[channel] = None
            if self.ahead[tile] is not None:
                successor = self.ahead[tile]
                self.ahead[tile] = None
                self.state[successor] = ARMING
                self._push(tile, UPDATE_RELEASE_ARM, channel, successor)
            elif len(self.queued(tile)) > self.reserved[tile]:
                self.reserved[tile] += 1
                self._push(tile, UPDATE_RELEASE, channel, 0)
            else:
                self.free[tile] += 1
                self._push(tile, UPDATE_RELEASE, channel, 0)
        else:
            self._error(ERROR_MESSAGE_TYPE, channel)
        return True

    def _cover(self, tile, channel):
        descriptor = self.descriptor[channel]
        if self.cover[tile] is None:
            self.cover[tile] = Range(descriptor.base, descriptor.limit)
        else:
            self.cover[tile] = self.cover[tile].widened(descriptor.base, descriptor.limit)
        self.updates[tile].append(Update(UPDATE_COVER, base=self.cover[tile].base, limit=self.cover[tile].limit))

    def uncover(self, tile):
        """Sends UNCOVER once no channel is queued, and only when no other update waits for the tile."""
        if self.cover[tile] is None or self.queued(tile) or self.updates[tile]:
            return
        self.cover[tile] = None
        self.updates[tile].append(Update(UPDATE_UNCOVER))

    def _push(self, tile, op, release, channel):
        update = Update(op, release_channel=release & 63)
        if op != UPDATE_RELEASE:
            descriptor = self.descriptor[channel]
            update.channel = channel & 63
            update.inbound = descriptor.inbound
            update.base = descriptor.base
            update.limit = descriptor.limit
        self.updates[tile].append(update)

    def read_ahead(self, tile):
        """Loads the next queued descriptor; a reserved entry takes it at once."""
        if self.ahead[tile] is not None:
            return
        candidates = self.queued(tile)
        if not candidates:
            return
        if self.reserved[tile] > 0 and len(self.updates[tile]) >= UPDATE_DEPTH:
            return
        base = tile * CHANNELS
        channel = min(candidates, key=lambda c: (c - base - self.pointer[tile]) % CHANNELS)
        self.pointer[tile] = (channel - base + 1) % CHANNELS
        if self.descriptor[channel].parity_error:
            self._error(ERROR_DESCRIPTOR_PARITY, channel)
            self.state[channel] = FREE
            self.descriptor[channel] = None
            if self.reserved[tile] > len(self.queued(tile)):
                self.reserved[tile] -= 1
                self.free[tile] += 1
            return
        if self.reserved[tile] > 0:
            self.reserved[tile] -= 1
            self.state[channel] = ARMING
            self._push(tile, UPDATE_ARM, 0, channel)
        else:
            self.ahead[tile] = channel

    def guard_ack(self, tile, channel):
        number = tile * CHANNELS + channel
        assert self.state[number] == ARMING, "guard acknowledge for a channel not arming"
        self.state[number] = ARMED
        self.armed.append(number)

    def idle(self):
        return (all(state == FREE for state in self.state) and not any(self.updates)
                and all(cover is None for cover in self.cover))


# FALLBACK DIRECTORY
@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    state: int = LINE_INVALID
    sharers: int = 0


@dataclass
class Transaction:
    line: int
    requester: int
    source: int
    exclusive: bool
    way: int
    waiting: int = 0
    upgrade: bool = False
    phase: str = "acks"


@dataclass
class Recall:
    line: int
    vector: int
    waiting: int = 0
    phase: str = "wait"


class Directory:
    def __init__(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.trackers = [None] * REQUEST_TRACKERS
        self.recall = None
        self.victim = 0
        self.responses = [deque() for _ in range(TILES)]
        self.noc_tx = deque()
        self.lookups = 0
        self.write_backs = 0
        self.clearing = CLEARING_CYCLES

    # CLEARING PASS
    def clear_step(self, cycles=1):
        self.clearing = max(0, self.clearing - cycles)

    @property
    def ready(self):
        return self.clearing == 0

    # ENTRIES AND TRANSACTIONS
    def _find(self, line):
        for w, way in enumerate(self.ways[set_index(line)]):
            if way.valid and way.tag == tag_of(line):
                return w
        return None

    def _busy(self, line):
        if self.recall is not None and self.recall.line == line:
            return True
        return any(t is not None and t.line == line for t in self.trackers)

    def _owned(self, index, w):
        for t in self.trackers:
            if t is not None and set_index(t.line) == index and t.way == w:
                return True
        if self.recall is not None and set_index(self.recall.line) == index:
            return self._find(self.recall.line) == w
        return False

    def _write(self, line, w, state, sharers):
        self.ways[set_index(line)][w] = Way(True, tag_of(line), state, sharers)
        self.write_backs += 1

    def _respond(self, tile, kind, line, source=0):
        self.responses[tile].append((kind, line, source))

    def _invalidate(self, vector, line):
        for tile in range(TILES):
            if vector >> tile & 1:
                self._respond(tile, RSP_INVALIDATE, line)

    def open_transactions(self):
        return sum(t is not None for t in self.trackers) + (self.recall is not None)

    # TILE REQUESTS
    def request(self, tile, kind, line, source=0):
        """One lookup; returns True when the lookup changed its entry."""
        assert self.ready, "request before the clearing pass"
        self.lookups += 1
        before = self.write_backs
        if kind == DIR_INV_ACK:
            self._inv_ack(tile, line)
        elif kind == DIR_EVICT:
            w = self._find(line)
            if w is not None:
                way = self.ways[set_index(line)][w]
                if way.sharers >> tile & 1:
                    self._write(line, w, LINE_SHARED, way.sharers & ~(1 << tile))
        else:
            self._read(tile, kind == DIR_READ_EXCLUSIVE, line, source)
        return self.write_backs != before

    def _read(self, tile, exclusive, line, source):
        free = [k for k, t in enumerate(self.trackers) if t is None]
        if self._busy(line) or not free:
            self._respond(tile, RSP_RETRY, line, source)
            return
        index = set_index(line)
        w = self._find(line)
        if w is not None:
            way = self.ways[index][w]
            others = way.sharers & ~(1 << tile)
            if not exclusive and way.state == LINE_SHARED:
                self._write(line, w, LINE_SHARED, way.sharers | 1 << tile)
                self._respond(tile, RSP_GRANT_SHARED, line, source)
                return
            transaction = Transaction(line, tile, source, exclusive, w, waiting=others,
                                      upgrade=exclusive and way.state == LINE_SHARED)
            self.trackers[free[0]] = transaction
            self._invalidate(others, line)
            self._acknowledged(free[0])
            return
        victim = self._choose_victim(index)
        if victim is None:
            self._respond(tile, RSP_RETRY, line, source)
            return
        way = self.ways[index][victim]
        if way.valid:
            if way.sharers:
                self.noc_tx.append((FLIT_EVICT, 0, (way.tag << 8) | index, way.sharers))
            self.ways[index][victim] = Way()
            self.write_backs += 1
        k = free[0]
        self.trackers[k] = Transaction(line, tile, source, exclusive, victim, phase="home")
        self.noc_tx.append((FLIT_REQ_EXCLUSIVE if exclusive else FLIT_REQ_SHARED, k, line, 0))

    def _choose_victim(self, index):
        for w in range(WAYS):
            if not self.ways[index][w].valid and not self._owned(index, w):
                return w
        for step in range(WAYS):
            w = (self.victim + step) % WAYS
            if not self._owned(index, w):
                self.victim = (w + 1) % WAYS
                return w
        return None

    def _inv_ack(self, tile, line):
        for k, t in enumerate(self.trackers):
            if t is not None and t.phase == "acks" and t.line == line and t.waiting >> tile & 1:
                t.waiting &= ~(1 << tile)
                self._acknowledged(k)
                return
        r = self.recall
        if r is not None and r.phase == "acks" and r.line == line and r.waiting >> tile & 1:
            r.waiting &= ~(1 << tile)
            self._recall_progress()
            return
        raise AssertionError("invalidate acknowledge that no transaction waits for")

    def _acknowledged(self, k):
        t = self.trackers[k]
        if t.waiting:
            return
        if t.upgrade:
            t.phase = "home"
            self.noc_tx.append((FLIT_REQ_EXCLUSIVE, k, t.line, 0))
            return
        self._complete(k)

    def _complete(self, k):
        t = self.trackers[k]
        self._write(t.line, t.way, LINE_EXCLUSIVE if t.exclusive else LINE_SHARED, 1 << t.requester)
        self._respond(t.requester, RSP_GRANT_EXCLUSIVE if t.exclusive else RSP_GRANT_SHARED, t.line, t.source)
        self.trackers[k] = None
        if self.recall is not None and self.recall.phase == "wait":
            self._recall_progress()

    # NOC INPUT
    def noc_receive(self, kind, ident, line=0, vector=0):
        if kind in (FLIT_GRANT_SHARED, FLIT_GRANT_EXCLUSIVE):
            t = self.trackers[ident]
            assert t is not None and t.phase == "home", "home grant for no open request"
            assert t.exclusive == (kind == FLIT_GRANT_EXCLUSIVE), "home grant of the wrong kind"
            self._complete(ident)
        elif kind == FLIT_RECALL:
            assert self.recall is None, "recall while the recall tracker is busy"
            self.recall = Recall(line, vector)
            self._recall_progress()
        else:
            raise AssertionError("flit type not sent by the home")

    def _recall_progress(self):
        r = self.recall
        if r.phase == "wait":
            if any(t is not None and t.line == r.line and t.phase == "acks" for t in self.trackers):
                return
            targets = r.vector
            w = self._find(r.line)
            if w is not None:
                targets |= self.ways[set_index(r.line)][w].sharers
            r.waiting = targets
            r.phase = "acks"
            self._invalidate(targets, r.line)
        if r.phase == "acks" and not r.waiting:
            w = self._find(r.line)
            if w is not None:
                self.ways[set_index(r.line)][w] = Way()
                self.write_backs += 1
            self.noc_tx.append((FLIT_RECALL_DONE, 0, r.line, 0))
            self.recall = None

    def idle(self):
        return self.open_transactions() == 0


def lookup_cycles(changes):
    """Cycles the lookup pipeline needs for a stream: one per lookup and one per write-back."""
    return len(changes) + sum(bool(c) for c in changes)


# BLOCK
class Block:
    def __init__(self, entries=GUARD_ENTRIES):
        self.tiles = [GuardTile(entries) for _ in range(TILES)]
        self.regions = RegionTable(entries)
        self.directory = Directory()
        self.bist_ran = False

    def dma_message(self, message):
        return self.regions.message(message)

    def step(self):
        """Delivers guard updates and acknowledges; returns the channels ARMED in this step."""
        for tile in range(TILES):
            self.regions.read_ahead(tile)
            self.regions.uncover(tile)
            queue = self.regions.updates[tile]
            if queue:
                self.tiles[tile].apply_update(queue.popleft())
            for channel in self.tiles[tile].take_acknowledgements():
                self.regions.guard_ack(tile, channel)
        armed = list(self.regions.armed)
        self.regions.armed.clear()
        return armed

    def forward(self, tile):
        """Looks up the head of a tile's redirect FIFO in the directory."""
        access = self.tiles[tile].redirect_pop()
        if access is not None:
            self.directory.request(tile, DIRECTORY_REQUEST[access.cmd & 3], granule(access.address), access.source)
        return access

    def settle(self, limit=64):
        armed = []
        for _ in range(limit):
            armed += self.step()
        return armed

    def idle(self):
        return self.regions.idle() and self.directory.idle() and not self.bist_ran

    def bist_start(self):
        """Returns the BIST_STATUS done and refused bits."""
        if not (self.regions.idle() and self.directory.idle()):
            return {"done": True, "refused": True}
        self.bist_ran = True
        return {"done": True, "refused": False}

    def ports_closed(self):
        return self.bist_ran

    def reset(self):
        entries = len(self.tiles[0].entries)
        self.__init__(entries)
