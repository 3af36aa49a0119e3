import bisect
from collections import deque

# CHIP CONSTANTS
LINKS = 8
CELLS = 8192
SLOTS = 256
MAX_COUNT = 63
QUEUE_DEPTH = 9                # eight queued triggers and the one being read
QUEUE_MARGIN = 2               # queue places short of full at which a trigger may still be dropped
RESET_CYCLES = 16
INIT_CYCLES = 300
MBIST_CYCLES = 10300
DEFAULT_LATENCY = 640
DEFAULT_NWIN = 2
ID_VALUE = 0xB1E2

# Register addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_LATENCY = 0x02
REG_NWIN = 0x03
REG_STATUS = 0x04
REG_MBIST_FAIL = 0x05
REG_FREE = 0x06
REG_ACCEPTED = 0x07
REG_DROP_WINDOW = 0x08
REG_DROP_LINK = 0x09
REG_FRAME_ERRORS = 0x0A
REG_TRIG_ACCEPTED = 0x0B
REG_TRIG_DROPPED = 0x0C
REG_ECC_CORRECTED = 0x0D
REG_ECC_UNCORRECTABLE = 0x0E
REG_LOST_REINIT = 0x0F
REG_BANK_LOAD = 0x10
REG_ECC_INJECT = 0x18
REG_LINK_MASK = 0x19

COUNTERS = {
    REG_ACCEPTED: "accepted",
    REG_DROP_WINDOW: "drop_window",
    REG_DROP_LINK: "drop_link",
    REG_FRAME_ERRORS: "frame_errors",
    REG_TRIG_ACCEPTED: "trig_accepted",
    REG_TRIG_DROPPED: "trig_dropped",
    REG_ECC_CORRECTED: "ecc_corrected",
    REG_ECC_UNCORRECTABLE: "ecc_uncorrectable",
    REG_LOST_REINIT: "lost_reinit",
}

# Bench operations, shared with tb/bield_tb.sv
OP_SPI_WRITE = 0x01
OP_SPI_EXPECT = 0x02           # (value & arg2) == (data & arg2)
OP_SPI_RANGE = 0x03            # data <= value <= arg2
OP_TS_RESET = 0x04             # high for data link cycles
OP_RST = 0x05                  # rst_n low for data ns
OP_RO_READY = 0x06
OP_POLL = 0x07                 # until (value & arg2) == data, at most arg3 us
OP_SPI_SHORT = 0x08            # write frame cut after arg2 rising edges
OP_MEASURE = 0x09              # data 0 starts, 1 ends the sustained window
OP_DRAIN = 0x0A                # all events out, quiet for data us
OP_FINISH = 0x0B
OP_LOSS_FIGURES = 0x0C
OP_TRIGGER_COUNT = 0x0D        # trigger counters against the stream, figures if data is 1
OP_SUM_RANGE = 0x0E            # accepted + dropped window + dropped link
OP_RESET_HOLD = 0x0F           # rst_n low for data ns with an SPI read at release
OP_RST_LINK_STOP = 0x10        # rst_n low for data ns, link_clk stopped until arg2 us after release
OP_TEST_WRITE = 0x11           # SPI write frame clocked by core_clk in test_mode
OP_ACCEPTED_SEEN = 0x13        # HITS_ACCEPTED is data plus the hits of free mask outcome seen since the last such check
OP_LINK_RATE = 0x14            # per-link hit counts, data 0 and 1 bound the reference window, 2 and 3 the masked one
OP_COUNTER = 0x15              # counter at addr, data <= value <= arg2
OP_RESET_FRAME = 0x16          # frame with rst_n low from arg3 ns (signed) after spi_cs_n falls, addr bit 7 for a write

# Core cycles around a core reset in which a hit that reached its link FIFO may be discarded
FLIGHT_BEFORE = 30
FLIGHT_AFTER = 12
FLIGHT_KEEP = 2 * (RESET_CYCLES + INIT_CYCLES) + 200

# Core cycles within which hits of different links may reach the writer in either order
ORDER_SPREAD = 24

# A hit that reaches the chip in this interval around its trigger edge (core cycles) may be
# in the event or not, whenever the readout reads the window
NEAR_BEFORE = 60
NEAR_AFTER = 200

# SPI frame timing, in link cycles from the action edge
SPI_FRAME_TICKS = 162
RESET_FRAME_NS = 100           # rst_n pulse of OP_RESET_FRAME
SPI_SPACING = 185
SPI_EFFECT_MAX = 100           # core cycles after the 32nd rising edge
SPI_LAST_EDGE = 319            # core cycles from the action to the 32nd rising edge

# A hit that the writer takes within 1 us of a LINK_MASK write may be masked or not.
# Every variant judges a hit at the same core time, 9 cycles after it reaches its link
# FIFO, and the band is 20 cycles wider for the variants' spread of hit timing.
MASK_FREE = 120
MASK_HIT_LATENCY = 9


class Hit:
    def __init__(self, ident, link, start, ts, pixel, tot, flags):
        self.id = ident
        self.link = link
        self.start = start
        self.ts = ts & 0xFFF
        self.pixel = pixel & 0xFFFF
        self.tot = tot & 0xFF
        self.flags = flags & 0xF
        self.seq = 0
        self.cut = False

    @property
    def word(self):
        return (self.ts << 28) | (self.pixel << 12) | (self.tot << 4) | self.flags


class Trigger:
    def __init__(self, ident, edge):
        self.id = ident
        self.edge = edge


class Variant:
    def __init__(self, name, fast_link, fast_readout, ideal=False):
        self.name = name
        self.hit_latency = 4 if fast_link else 14
        self.lag = 2 if fast_link else 8
        self.match = 4 if fast_link else 40
        self.spi = 2 if fast_link else SPI_EFFECT_MAX
        self.reset_length = RESET_CYCLES + INIT_CYCLES + (2 if fast_link else 30)
        self.ro_hit = 2 if fast_readout else 4
        self.ro_window = 2 if fast_readout else 10
        self.ro_event = 1 if fast_readout else 6
        self.fifo = 530 if fast_readout else 500
        self.stop = 8 if fast_readout else 1
        self.resume = 1 if fast_readout else 10
        self.reinit_early = fast_link
        if ideal:
            self.ro_hit = 1
            self.ro_window = 1
            self.ro_event = 0


VARIANTS = [
    Variant("fast", True, True),
    Variant("slow", False, False),
    Variant("fast_link", True, False),
    Variant("fast_readout", False, True),
    Variant("ideal", True, True, ideal=True),
]


class Scenario:
    """Stimulus of one run: hits, triggers and bench actions, in link edges."""

    def __init__(self, name):
        self.name = name
        self.hits = []
        self.triggers = []
        self.actions = []
        self.zones = []            # (low, high) core cycles of uncertain outcome
        self.vanish = []           # (low, high) core cycles in which a link receiver may be reset
        self.ecc = []              # (core time of arming, kind, bits)
        self.reinit_hint = None
        self.queue_free = False    # a trigger that every set drops at a full queue may be queued

    def add_hit(self, link, start, ts, pixel, tot, flags):
        hit = Hit(len(self.hits), link, start, ts, pixel, tot, flags)
        self.hits.append(hit)
        return hit

    def add_trigger(self, edge):
        trig = Trigger(len(self.triggers), edge)
        self.triggers.append(trig)
        return trig

    def finalize(self):
        self.hits.sort(key=lambda h: (h.start, h.link))
        for index, hit in enumerate(self.hits):
            hit.id = index
        self.triggers.sort(key=lambda t: t.edge)
        for index, trig in enumerate(self.triggers):
            trig.id = index
        self.actions.sort(key=lambda a: a[0])
        last = {}
        counter = [0] * LINKS
        for hit in self.hits:
            previous = last.get(hit.link)
            if previous is not None and hit.start < previous.start + 10:
                previous.cut = True
            last[hit.link] = hit
            hit.seq = counter[hit.link]
            counter[hit.link] = (counter[hit.link] + 1) % 8192


class Slot:
    __slots__ = ("epoch", "pending", "stale", "lost", "maybe_lost", "refs", "hits", "extra")

    def __init__(self):
        self.epoch = 0
        self.pending = False
        self.stale = False
        self.lost = False
        self.maybe_lost = False    # set by a masked hit of free outcome
        self.refs = 0
        self.hits = []             # (hit, may, cell error) in acceptance order
        self.extra = []            # hits dropped at the 63-hit limit that another order would keep


class Counters:
    def __init__(self):
        self.low = {name: 0 for name in COUNTERS.values()}
        self.low["sum"] = 0
        self.high = dict(self.low)

    def add(self, name, low, high=None):
        self.low[name] += low
        self.high[name] += low if high is None else high

    def clear(self, name):
        self.low[name] = 0
        self.high[name] = 0


class Outcome:
    """What one variant predicts for one trigger."""

    def __init__(self, trig):
        self.trig = trig
        self.dropped = False
        self.near_full = False
        self.lost_in_reset = False
        self.number = None
        self.renumber = False
        self.stamp = None
        self.latency = None
        self.nwin = None
        self.windows = []          # (window, held)
        self.hits = {}             # hit id -> may
        self.flags = 0
        self.free_flags = 0        # flags that a masked hit of free outcome may set
        self.trailer_out = None
        self.header_out = None


class Result:
    def __init__(self):
        self.outcomes = {}
        self.reads = {}            # action index -> Counters snapshot (low, high)
        self.hit_status = {}
        self.allocations = []      # core time of each cell taken
        self.retired = []          # hit ids in free-chain order
        self.reinit_time = None
        self.watched = set()       # hits of free mask outcome that some order writes


def reset_frame(edge, delay, addr, offset):
    """Core times of the chip reset and of the write, or None, of an OP_RESET_FRAME."""
    if offset >= 0x8000:
        offset -= 0x10000
    start = 2 * edge + delay // 10
    reset = start + max(offset, 0) // 10
    lead = 50 if offset + RESET_FRAME_NS <= 0 else 90
    whole = offset + RESET_FRAME_NS < lead
    if not (addr & 0x80 and whole):
        return reset, None
    return reset, start + (max(-offset, 0) + lead + 3100) // 10


def mask_timeline(sc):
    """LINK_MASK values in core time: (time, value, written), cleared by rst_n."""
    timeline = [(0, 0, False)]
    for edge, op, delay, addr, data, arg2, arg3 in sc.actions:
        if op == OP_SPI_WRITE and addr == REG_LINK_MASK:
            timeline.append((2 * edge + SPI_LAST_EDGE + delay // 10, data & 0xFF, True))
        elif op in (OP_RST, OP_RESET_HOLD, OP_RST_LINK_STOP):
            timeline.append((2 * edge, 0, False))
        elif op == OP_RESET_FRAME:
            reset, write = reset_frame(edge, delay, addr, arg3)
            timeline.append((reset, 0, False))
            if write is not None and addr & 0x7F == REG_LINK_MASK:
                timeline.append((write, data & 0xFF, True))
    timeline.sort(key=lambda t: t[0])
    return timeline


def mask_state(timeline, hit):
    """'on', 'off' or 'free' for a hit at the writer."""
    time = 2 * (hit.start + 9) + 1 + MASK_HIT_LATENCY
    link = hit.link
    value = 0
    previous = 0
    free = False
    for at, new, written in timeline:
        if at > time + MASK_FREE:
            break
        if written and ((previous ^ new) >> link) & 1 and abs(time - at) <= MASK_FREE:
            free = True
        if at <= time:
            value = new
        previous = new
    if free:
        return "free"
    return "on" if (value >> link) & 1 else "off"


def in_zone(zones, time, margin=0):
    for low, high in zones:
        if low - margin <= time <= high + margin:
            return True
    return False


def simulate(sc, v, reinit=None):
    res = Result()
    cnt = Counters()

    # Event lists in core cycles
    arrivals = []
    for hit in sc.hits:
        arrivals.append((2 * (hit.start + 9) + 1, hit))
    arrivals.sort(key=lambda a: (a[0], a[1].id))
    arrivals = deque(arrivals)
    trig_events = deque((2 * t.edge, t) for t in sc.triggers)
    writer_queue = deque()
    match_queue = deque()
    masks = mask_timeline(sc)

    # Actions in core time
    timed = []
    ready_changes = []
    for index, (edge, op, delay, addr, data, arg2, arg3) in enumerate(sc.actions):
        frame_end = 2 * (edge + SPI_FRAME_TICKS)
        if op in (OP_SPI_WRITE, OP_TEST_WRITE):
            timed.append((frame_end + v.spi, "write", addr, data, index))
        elif op in (OP_SPI_EXPECT, OP_SPI_RANGE, OP_SUM_RANGE, OP_TRIGGER_COUNT, OP_ACCEPTED_SEEN, OP_COUNTER):
            timed.append((2 * edge + 2 * 40, "read", addr, data, index))
        elif op == OP_RESET_FRAME:
            reset, write = reset_frame(edge, delay, addr, arg3)
            timed.append((reset, "rst", 0, RESET_FRAME_NS, index))
            if write is not None:
                timed.append((write + v.spi, "write", addr & 0x7F, data, index))
        elif op == OP_TS_RESET:
            timed.append((2 * edge, "ts_reset", 0, data, index))
        elif op in (OP_RST, OP_RESET_HOLD, OP_RST_LINK_STOP):
            timed.append((2 * edge, "rst", 0, data, index))
        elif op == OP_RO_READY:
            ready_changes.append((2 * edge, data & 1))
    if reinit is not None:
        timed.append((reinit, "reinit", 0, 0, -1))
    timed.sort(key=lambda a: a[0])
    timed = deque(timed)

    # Readout enable from ro_ready, with the variant's stop and resume delays
    blocked = []
    level = 1
    fall = None
    for time, value in ready_changes:
        if value == 0 and level == 1:
            fall = time
        elif value == 1 and level == 0:
            blocked.append((fall + v.stop, time + v.resume))
        level = value
    if level == 0:
        blocked.append((fall + v.stop, 1 << 40))
    blocked = deque(blocked)

    # Chip state
    latency = DEFAULT_LATENCY
    nwin = DEFAULT_NWIN
    aligned = False
    ts_base = 0
    busy_until = 0
    busy_start = 0
    slots = [Slot() for _ in range(SLOTS)]
    cursor = 0
    trig_number = 0
    renumber = False
    outstanding = deque()          # matched triggers waiting for the readout
    current = None
    fifo = deque()
    allocations = 0
    fresh = CELLS
    armed = None
    bad_cells = {}                 # hit id -> 1 single, 2 double
    zones = sc.zones
    in_flight = deque()            # arrivals of counted hits that a core reset may still discard
    written_at = {}                # hit id -> core time at the writer
    last_reset = None

    def now_ts(c):
        return (((c - v.lag) >> 1) - ts_base) & 0xFFF

    def window_now(c):
        return now_ts(c) >> 3

    def k_age():
        return (latency >> 3) + 13

    def next_epoch(slot_index):
        w = (cursor + ((slot_index - cursor) & 0xFF)) & 0x1FF
        return (w >> 8) & 1

    def retire(slot):
        for hit, may, err in reversed(slot.hits):
            res.retired.append(hit.id)
        slot.hits = []
        slot.extra = []

    def core_reset(c, length):
        nonlocal busy_until, busy_start, outstanding, current, fifo
        nonlocal trig_number, allocations, fresh, renumber, last_reset
        # Hits between the link FIFO and the writer are discarded uncounted. While the
        # core initializes they wait in the FIFO, so look back to the start of that reset.
        oldest = (busy_start if c < busy_until else c) - FLIGHT_BEFORE
        for arrival in in_flight:
            if arrival >= oldest:
                cnt.low["sum"] -= 1
        in_flight.clear()
        last_reset = c
        for entry in list(outstanding) + ([current[0]] if current else []):
            entry.lost_in_reset = True
        for item in fifo:
            item[0].lost_in_reset = True
        outstanding = deque()
        current = None
        fifo = deque()
        writer_queue.clear()
        match_queue.clear()
        for slot in slots:
            slot.__init__()
        trig_number = 0
        renumber = False
        fresh = CELLS
        if c >= busy_until:
            busy_start = c
        busy_until = max(busy_until, c + length)

    def initialize(c):
        nonlocal cursor
        cursor = (window_now(c) - k_age()) & 0x1FF
        for index, slot in enumerate(slots):
            slot.__init__()
            slot.epoch = next_epoch(index)

    initialized = True
    end = 0
    if sc.actions:
        end = 2 * sc.actions[-1][0] + 1000
    if sc.hits:
        end = max(end, 2 * sc.hits[-1].start + 1000)
    c = 0
    while c < end:
        # actions
        while timed and timed[0][0] <= c:
            time, kind, addr, data, index = timed.popleft()
            if kind == "write":
                if addr == REG_LATENCY:
                    latency = data & 0x3FF
                elif addr == REG_NWIN:
                    nwin = data & 3
                elif addr in COUNTERS:
                    cnt.clear(COUNTERS[addr])
                elif addr == REG_ECC_INJECT and data & 0x3000:
                    # Bit 63 lies outside the code, and two flips of one bit cancel.
                    flips = {data & 63}
                    if data & 0x2000:
                        flips ^= {(data >> 6) & 63}
                    armed = len([bit for bit in flips if bit < 63]) or None
                    # the free walker may meet the cell again once it is recycled
                    if armed == 1:
                        cnt.add("ecc_corrected", 0, 1)
                    elif armed == 2:
                        cnt.add("ecc_uncorrectable", 0, 1)
                elif addr == REG_CTRL:
                    if data & 4:
                        core_reset(c, MBIST_CYCLES + v.reset_length)
                        initialized = False
                    elif data & 2:
                        core_reset(c, v.reset_length)
                        aligned = False
                        initialized = False
                    elif data & 1:
                        core_reset(c, v.reset_length)
                        initialized = False
            elif kind == "read":
                res.reads[index] = (dict(cnt.low), dict(cnt.high))
            elif kind == "ts_reset":
                ts_base = (time >> 1) + data - 1
                aligned = True
                core_reset(c, 2 * data + v.reset_length)
                initialized = False
            elif kind == "rst":
                cnt = Counters()
                in_flight.clear()
                latency = DEFAULT_LATENCY
                nwin = DEFAULT_NWIN
                armed = None
                aligned = False
                core_reset(c, v.reset_length)
                initialized = False
            elif kind == "reinit":
                res.reinit_time = c
                cnt.add("lost_reinit", 1, CELLS)
                core_reset(c, v.reset_length)
                initialized = False
        busy = c < busy_until
        if not busy and not initialized:
            if aligned:
                initialize(c)
            initialized = True

        # hits reaching the link FIFO
        while arrivals and arrivals[0][0] <= c:
            time, hit = arrivals.popleft()
            if hit.cut:
                cnt.add("frame_errors", 1)
                res.hit_status[hit.id] = "frame"
                continue
            reception = (2 * hit.start, time)
            masking = mask_state(masks, hit)
            if any(low <= reception[1] and reception[0] <= high for low, high in sc.vanish):
                cnt.add("sum", 0, 1)
            elif last_reset is not None and time <= last_reset + FLIGHT_AFTER:
                cnt.add("sum", 0, 1)
            elif masking != "off" and not busy:
                # a masked hit is counted in no register
                cnt.add("sum", 0, int(masking == "free"))
            else:
                cnt.add("sum", 1)
                in_flight.append(time)
            while in_flight and in_flight[0] < time - FLIGHT_KEEP:
                in_flight.popleft()
            if in_zone(zones, time, 8) or not aligned:
                res.hit_status[hit.id] = "unc"
                cnt.add("accepted", 0, 1)
                cnt.add("drop_window", 0, 1)
                cnt.add("drop_link", 0, 1)
                if aligned:
                    writer_queue.append((max(time + v.hit_latency, busy_until), hit, True))
                continue
            if busy:
                res.hit_status[hit.id] = "drop_link"
                cnt.add("drop_link", 1)
                continue
            writer_queue.append((time + v.hit_latency, hit, False))

        # triggers
        while trig_events and trig_events[0][0] <= c:
            time, trig = trig_events.popleft()
            match_queue.append((time + v.match, trig, time))

        if busy or not aligned:
            for time, trig, edge_time in list(match_queue):
                out = Outcome(trig)
                out.dropped = True
                res.outcomes[trig.id] = out
                if aligned and busy_start + 40 <= edge_time and edge_time + 80 < busy_until:
                    cnt.add("trig_dropped", 1)
                else:
                    cnt.add("trig_dropped", 0, 1)
                trig_number = (trig_number + 1) & 63
                renumber = True
            match_queue.clear()
            while writer_queue and writer_queue[0][0] <= c and not writer_queue[0][2]:
                writer_queue.popleft()
            c += 1
            # readout words already in the FIFO are lost in reset
            continue

        # retirement, one step a cycle
        due = (window_now(c) - cursor) & 0x1FF
        if due >= k_age():
            index = cursor & 0xFF
            epoch = (cursor >> 8) & 1
            slot = slots[index]
            if slot.epoch == epoch:
                if slot.refs == 0:
                    retire(slot)
                    slot.epoch = epoch ^ 1
                    slot.lost = False
                    slot.maybe_lost = False
                else:
                    slot.pending = True
            else:
                slot.stale = True
            cursor = (cursor + 1) & 0x1FF

        # trigger matching
        while match_queue and match_queue[0][0] <= c:
            time, trig, edge_time = match_queue.popleft()
            out = Outcome(trig)
            res.outcomes[trig.id] = out
            out.number = trig_number
            out.renumber = renumber
            trig_number = (trig_number + 1) & 63
            stamp = ((edge_time >> 1) - 1 - ts_base) & 0xFFF
            out.stamp = stamp
            out.latency = latency
            out.nwin = min(nwin, 2)
            occupancy = len(outstanding) + (1 if current else 0)
            if occupancy >= QUEUE_DEPTH:
                out.dropped = True
                cnt.add("trig_dropped", 1)
                continue
            if occupancy >= QUEUE_DEPTH - QUEUE_MARGIN:
                # The queue state at a given trigger does not follow the readout speed
                # monotonically, so a near miss in every variant may be a drop on the chip.
                out.near_full = True
                cnt.add("trig_accepted", 0, 1)
                cnt.add("trig_dropped", 0, 1)
            else:
                cnt.add("trig_accepted", 1)
            first = ((stamp - latency) & 0xFFF) >> 3
            for i in range(out.nwin + 1):
                w = (first + i) & 0x1FF
                slot = slots[w & 0xFF]
                if slot.epoch == (w >> 8) & 1 and not slot.stale:
                    slot.refs += 1
                    out.windows.append((w, True))
                else:
                    out.windows.append((w, False))
                    out.flags |= 1
            out.edge_time = edge_time
            outstanding.append(out)

        # writer
        while writer_queue and writer_queue[0][0] <= c:
            time, hit, unsure = writer_queue.popleft()
            masking = mask_state(masks, hit)
            if masking == "on":
                res.hit_status[hit.id] = "masked"
                continue
            free = masking == "free" and not unsure
            unsure = unsure or free
            w = hit.ts >> 3
            slot = slots[w & 0xFF]
            epoch = (w >> 8) & 1
            if slot.epoch == epoch and not slot.pending and not slot.stale and len(slot.hits) < MAX_COUNT:
                err = 0
                if armed and not unsure:
                    err = armed
                    bad_cells[hit.id] = armed
                    armed = None
                slot.hits.append((hit, unsure, err))
                written_at[hit.id] = time
                allocations += 1
                res.allocations.append(c)
                if fresh:
                    fresh -= 1
                if not unsure:
                    res.hit_status[hit.id] = "accepted"
                    cnt.add("accepted", 1)
                elif free:
                    res.watched.add(hit.id)
                    cnt.add("accepted", 0, 1)
            elif free:
                # Written or discarded, the loss flag and the drop count follow.
                if slot.stale or len(slot.hits) >= MAX_COUNT or (slot.pending and slot.epoch != epoch):
                    slot.maybe_lost = True
                cnt.add("drop_window", 0, 1)
            else:
                if slot.epoch == epoch and len(slot.hits) >= MAX_COUNT:
                    slot.lost = True
                    # Hits of other links that reached the writer close together may be
                    # taken in either order, so the limit may fall on any of them.
                    rivals = [i for i, (other, may, err) in enumerate(slot.hits)
                              if other.link != hit.link and abs(written_at[other.id] - time) <= ORDER_SPREAD]
                    if rivals:
                        for i in rivals:
                            other, may, err = slot.hits[i]
                            slot.hits[i] = (other, True, err)
                        slot.extra.append(hit)
                elif slot.stale or (slot.pending and slot.epoch != epoch):
                    slot.lost = True
                if not unsure:
                    res.hit_status[hit.id] = "drop_window"
                    cnt.add("drop_window", 1)

        # readout walker
        if current is None and outstanding:
            out = outstanding.popleft()
            current = [out, v.ro_event, -1, None, 0]
        if current is not None:
            out, wait, window_index, snapshot, position = current
            if wait > 0:
                current[1] -= 1
            elif window_index == -1:
                if len(fifo) < v.fifo:
                    fifo.append((out, "header"))
                    current[2] = 0
                    current[1] = v.ro_window
            elif window_index < len(out.windows):
                w, held = out.windows[window_index]
                slot = slots[w & 0xFF]
                if not held:
                    current[2] += 1
                    current[1] = 0
                elif snapshot is None:
                    current[3] = list(reversed(slot.hits))
                    current[4] = 0
                    if slot.lost or len(slot.hits) >= MAX_COUNT:
                        out.flags |= 2
                    elif slot.maybe_lost:
                        out.free_flags |= 2
                    for hit in slot.extra:
                        out.hits[hit.id] = True
                    out.lookup_time = c
                elif position < len(snapshot):
                    if len(fifo) + 2 <= v.fifo:
                        hit, may, err = snapshot[position]
                        ended = False
                        if err == 2:
                            out.flags |= 4
                            cnt.add("ecc_uncorrectable", 1)
                            ended = True
                        else:
                            if err == 1:
                                cnt.add("ecc_corrected", 1)
                            late = hit_time_late(hit, out, v)
                            out.hits[hit.id] = may or late
                            fifo.append((out, "word"))
                            fifo.append((out, "word"))
                            current[4] += 1
                            current[1] = v.ro_hit - 1
                        if ended:
                            current[4] = len(snapshot)
                else:
                    slot.refs -= 1
                    if slot.refs == 0 and slot.pending:
                        retire(slot)
                        slot.pending = False
                        slot.stale = False
                        slot.epoch = next_epoch(w & 0xFF)
                    current[2] += 1
                    current[3] = None
                    current[1] = v.ro_window
            else:
                if len(fifo) < v.fifo:
                    fifo.append((out, "trailer"))
                    current = None

        # output stage
        while blocked and blocked[0][1] <= c:
            blocked.popleft()
        stopped = bool(blocked) and blocked[0][0] <= c
        if fifo and not stopped:
            out, kind = fifo.popleft()
            if kind == "header":
                out.header_out = c
            elif kind == "trailer":
                out.trailer_out = c
        c += 1

    for trig in sc.triggers:
        if trig.id not in res.outcomes:
            out = Outcome(trig)
            out.dropped = True
            res.outcomes[trig.id] = out
        out = res.outcomes[trig.id]
        if out.trailer_out is None and not out.dropped:
            out.lost_in_reset = True
    res.bad_cells = bad_cells
    res.counters_end = (dict(cnt.low), dict(cnt.high))
    return res


def hit_time_late(hit, out, v):
    """A hit that reached the writer near or after the trigger edge may be left out."""
    arrival = 2 * (hit.start + 9) + 1 + v.hit_latency
    return arrival + 30 >= out.edge_time


def reinit_interval(sc, bad_hit_id):
    """Core-time bounds of the store re-initialization caused by a bad pointer."""
    times = []
    for v in (VARIANTS[0], VARIANTS[1]):
        res = simulate(sc, v)
        order = res.retired
        if bad_hit_id not in order:
            return None
        position = order.index(bad_hit_id)
        need = CELLS + position
        allocations = res.allocations
        low = max(0, need - 24)
        high = need + 2
        if high >= len(allocations):
            return None
        times.append(allocations[low])
        times.append(allocations[high])
    return (min(times), max(times))


class Expected:
    def __init__(self):
        self.events = []
        self.reads = {}


def merge(sc, results):
    exp = Expected()
    exp.watched = set().union(*(r.watched for r in results))
    zones = sc.zones
    accepted = [h for h in sc.hits if any(r.hit_status.get(h.id) == "accepted" for r in results)]
    accepted.sort(key=lambda h: h.start)
    starts = [h.start for h in accepted]
    for trig in sc.triggers:
        outs = [r.outcomes[trig.id] for r in results]
        served = [o for o in outs if not o.dropped]
        present = [o for o in served if not o.lost_in_reset]
        droppable = len(present) < len(outs) or any(o.near_full for o in outs)
        cuttable = any(o.lost_in_reset for o in outs)
        wild = False
        if served and not present:
            # every variant lost the event in a reset: only its form is checked
            present = served
            wild = True
        queued_anyway = not served and sc.queue_free and all(o.stamp is not None for o in outs)
        if queued_anyway:
            present = outs
            droppable = True
        for o in outs:
            if o.trailer_out is not None and in_zone(zones, o.trailer_out, 40):
                droppable = True
                cuttable = True
        if in_zone(zones, 2 * trig.edge, 40):
            droppable = True
            cuttable = True
        event = {"trigger": trig, "droppable": droppable, "cuttable": cuttable, "wild": wild}
        if not present:
            event["absent"] = True
            exp.events.append(event)
            continue
        event["absent"] = False
        first = present[0]
        event["stamp"] = first.stamp
        event["latency"] = first.latency
        event["nwin"] = first.nwin
        numbers = {o.number for o in present}
        event["renumber"] = len(numbers) > 1 or any(o.renumber for o in present)
        event["number"] = first.number
        must = None
        seen = {}
        for o in present:
            ids = {h for h, may in o.hits.items() if not may}
            must = ids if must is None else must & ids
            for h in o.hits:
                seen[h] = True
        windows = {w for o in present for w, held in o.windows if held}
        low = bisect.bisect_left(starts, trig.edge - NEAR_BEFORE // 2 - 9)
        high = bisect.bisect_right(starts, trig.edge + NEAR_AFTER // 2 - 9)
        for hit in accepted[low:high]:
            if hit.ts >> 3 in windows:
                seen[hit.id] = True
        must = must or set()
        care = 7
        for o in present[1:]:
            care &= ~(o.flags ^ first.flags)
        for o in present:
            care &= ~o.free_flags
        if queued_anyway:
            care = 0
        event["flags"] = first.flags & care
        event["care"] = care
        hits = []
        for h in sorted(seen):
            hits.append((sc.hits[h], h not in must))
        event["hits"] = hits
        exp.events.append(event)

    # Counter ranges at each read
    for index in results[0].reads:
        low = {}
        high = {}
        for r in results:
            lo, hi = r.reads[index]
            for name in lo:
                low[name] = min(low.get(name, 1 << 30), lo[name])
                high[name] = max(high.get(name, 0), hi[name])
        exp.reads[index] = (low, high)
    return exp


def run(sc, reinit_bad_hit=None):
    sc.finalize()
    reinits = [None] * len(VARIANTS)
    if reinit_bad_hit is not None:
        interval = reinit_interval(sc, reinit_bad_hit)
        if interval is None:
            raise RuntimeError("bad cell never reaches the free walker")
        low, high = interval
        sc.zones.append((low - 40, high + RESET_CYCLES + INIT_CYCLES + 80))
        sc.reinit_hint = interval
        reinits = [low if v.reinit_early else high for v in VARIANTS]
    results = [simulate(sc, v, reinit) for v, reinit in zip(VARIANTS, reinits)]
    exp = merge(sc, results)
    exp.results = results
    return exp
