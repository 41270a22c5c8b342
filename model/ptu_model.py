#!/usr/bin/env python3
from collections import deque

# SIZES

LINES = 1024
LINE_BYTES = 32
START_ENTRIES = 16
START_SPACING = 64
START_RESET = 63
START_NONE = 32
BUFFER_BYTES = 384
TRIGGER_RESERVE = 22
WHOLE_LENGTH = 22
LOSS_LENGTH = 3
LOSS_REPORT_CYCLES = 5
RECORD_ROOM = BUFFER_BYTES - TRIGGER_RESERVE - LOSS_LENGTH
TIME_MASK = (1 << 48) - 1
ADDRESS_BITS = 40
ID_BITS = 24
COUNTER_MAX = 0xFFFF
FREEZE_LATENCY = 5

PTU_ID = 0x50545504
IDLE_START = 6

# H1 FLAGS

MARK = 0x80
HANDLER = 0x40
STATES = 0x20
MESSAGES = 0x10
ADDRESS = 0x08
COUNTS = 0x04
IDENT = 0x02
TIME = 0x01
ALL_FIELDS = 0x7F

# REGISTER ADDRESSES

REG_ID = 0x0000
REG_CONFIG = 0x0004
REG_CHECK_ENABLE = 0x0008
REG_TRACE_CONTROL = 0x000C
REG_TRACE_STATUS = 0x0010
REG_WRITE_POINTER = 0x0014
REG_TRIGGER_LINE = 0x0018
REG_PRE_WINDOW = 0x001C
REG_POST_WINDOW = 0x0020
REG_IDLE_LIMIT = 0x0024
REG_TRIGGER_CONTROL = 0x0028
REG_TRIGGER_STATUS = 0x002C
REG_SYNC_LOW = 0x0030
REG_SYNC_HIGH = 0x0034
REG_TIME_LOW = 0x0038
REG_TIME_HIGH = 0x003C
REG_LOSS_COUNT = 0x0040
REG_COUNTER_CLEAR = 0x0044
REG_VIOLATION_BASE = 0x0080
REG_START_BASE = 0x0100
REG_RULE_BASE = 0x4000
REG_TRACE_BASE = 0x8000

OKAY = 0
SLVERR = 2

STATUS_RUNNING = 1
STATUS_TRIGGERED = 2
STATUS_STOPPED = 4
STATUS_WRAPPED = 8
STATUS_LOSS = 16

# RULE ENTRY FIELDS

ENTRY_EXCLUSIVE = 1 << 15
ENTRY_SHARED = 1 << 14
ENTRY_RELEASE = 1 << 13
ENTRY_FREEZE = 1 << 12
ENTRY_COUNT = 1 << 11
ENTRY_ACK_EXEMPT = 1 << 8

# FIXED CAUSE CODES

CAUSE_CONFLICT = 0xC0
CAUSE_ACK_MISMATCH = 0xC4


def violation_address(port, klass):
    return REG_VIOLATION_BASE + 16 * port + 4 * klass


def start_address(index):
    return REG_START_BASE + 4 * index


def rule_address(port, entry, high):
    return REG_RULE_BASE + 0x800 * port + 8 * entry + (4 if high else 0)


def trace_address(line, word):
    return REG_TRACE_BASE + 32 * line + 4 * word


# TRANSITION WORD

class Transition:
    __slots__ = ("handler", "before", "after", "incoming", "outgoing", "address", "sharers", "acks", "ident")

    def __init__(self, handler=0, before=0, after=0, incoming=0, outgoing=0, address=0, sharers=0, acks=0, ident=0):
        self.handler = handler & 0xFFFF
        self.before = before & 0xF
        self.after = after & 0xF
        self.incoming = incoming & 0xF
        self.outgoing = outgoing & 0xF
        self.address = address & ((1 << ADDRESS_BITS) - 1)
        self.sharers = sharers & 0xFF
        self.acks = acks & 0xFF
        self.ident = ident & ((1 << ID_BITS) - 1)

    @classmethod
    def from_word(cls, word):
        return cls(handler=word >> 96, before=word >> 92, after=word >> 88, incoming=word >> 84,
                   outgoing=word >> 80, address=word >> 40, sharers=word >> 32, acks=word >> 24, ident=word)

    def word(self):
        return ((self.handler << 96) | (self.before << 92) | (self.after << 88) | (self.incoming << 84)
                | (self.outgoing << 80) | (self.address << 40) | (self.sharers << 32) | (self.acks << 24)
                | self.ident)

    def index(self):
        return (self.before << 4) | self.incoming

    def states_byte(self):
        return (self.before << 4) | self.after

    def messages_byte(self):
        return (self.incoming << 4) | self.outgoing

    def copy(self, **changes):
        result = Transition.from_word(self.word())
        for name, value in changes.items():
            setattr(result, name, value)
        return Transition.from_word(result.word())

    def __eq__(self, other):
        return isinstance(other, Transition) and self.word() == other.word()

    def __repr__(self):
        return "Transition(%028x)" % self.word()


# LEB128

def signed_leb(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    result = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        last = (value == 0 and not byte & 0x40) or (value == -1 and byte & 0x40)
        if last:
            result.append(byte)
            return bytes(result)
        result.append(byte | 0x80)


def unsigned_leb(value):
    result = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value == 0:
            result.append(byte)
            return bytes(result)
        result.append(byte | 0x80)


def read_signed_leb(data, position, width, limit):
    value = 0
    shift = 0
    for count in range(limit):
        byte = data[position + count]
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            if byte & 0x40:
                value -= 1 << shift
            return value & ((1 << width) - 1), position + count + 1
    raise DecodeError("signed LEB128 longer than %d bytes" % limit)


def read_unsigned_leb(data, position, limit):
    value = 0
    shift = 0
    for count in range(limit):
        byte = data[position + count]
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value, position + count + 1
    raise DecodeError("unsigned LEB128 longer than %d bytes" % limit)


class DecodeError(Exception):
    pass


# RECORDS

def whole_record(engine, transition, stamp, mark=False):
    data = bytearray([(WHOLE_LENGTH << 3) | (engine << 1) | 1, ALL_FIELDS | (MARK if mark else 0)])
    data += transition.handler.to_bytes(2, "little")
    data.append(transition.states_byte())
    data.append(transition.messages_byte())
    data += transition.address.to_bytes(5, "little")
    data += bytes([transition.sharers, transition.acks])
    data += transition.ident.to_bytes(3, "little")
    data += (stamp & TIME_MASK).to_bytes(6, "little")
    return bytes(data)


def delta_record(engine, transition, stamp, base, base_stamp, mark=False):
    flags = MARK if mark else 0
    body = bytearray()
    if transition.handler != base.handler:
        flags |= HANDLER
        body += transition.handler.to_bytes(2, "little")
    if transition.states_byte() != base.states_byte():
        flags |= STATES
        body.append(transition.states_byte())
    if transition.messages_byte() != base.messages_byte():
        flags |= MESSAGES
        body.append(transition.messages_byte())
    if transition.address != base.address:
        flags |= ADDRESS
        body += signed_leb(transition.address - base.address, ADDRESS_BITS)
    if (transition.sharers, transition.acks) != (base.sharers, base.acks):
        flags |= COUNTS
        body += bytes([transition.sharers, transition.acks])
    if transition.ident != base.ident:
        flags |= IDENT
        body += signed_leb(transition.ident - base.ident, ID_BITS)
    step = (stamp - base_stamp) & TIME_MASK
    if step != 1:
        flags |= TIME
        body += unsigned_leb(step)
    length = 2 + len(body)
    return bytes([(length << 3) | (engine << 1), flags]) + bytes(body)


def encode_record(engine, transition, stamp, base, base_stamp, whole, mark=False):
    """Bytes of one record; base is None when there is nothing to delta against."""
    if not whole and base is not None:
        data = delta_record(engine, transition, stamp, base, base_stamp, mark)
        if len(data) <= WHOLE_LENGTH:
            return data
    return whole_record(engine, transition, stamp, mark)


def loss_marker(engines):
    return bytes([0x19, 0x00, engines & 0xF])


def whole_due(engine, previous_stamp, stamp):
    """True when a cycle whose low byte is 64 x engine lies in (previous_stamp, stamp]."""
    if previous_stamp is None:
        return True
    distance = (stamp - previous_stamp) & TIME_MASK
    if distance >= 256:
        return True
    return ((stamp - 64 * engine) & 0xFF) < distance


class Record:
    """One decoded record or loss marker."""
    __slots__ = ("position", "length", "engine", "whole", "flags", "transition", "stamp", "loss", "marked",
                 "raw", "complete")

    def __init__(self):
        self.position = 0
        self.length = 0
        self.engine = 0
        self.whole = False
        self.flags = 0
        self.transition = None
        self.stamp = None
        self.loss = None
        self.marked = False
        self.raw = b""
        self.complete = True


def parse_record(data, position, base, base_stamp):
    """Decode the record at position; base is the engine's previous record, or None if unknown."""
    record = Record()
    record.position = position
    head = data[position]
    record.length = head >> 3
    record.engine = (head >> 1) & 3
    record.whole = bool(head & 1)
    if position + 1 >= len(data):
        raise DecodeError("header cut at the end of the trace")
    record.flags = data[position + 1]
    record.marked = bool(record.flags & MARK)
    record.raw = bytes(data[position:position + record.length])
    if record.whole and not record.flags & ALL_FIELDS:
        if head != 0x19 or record.flags != 0:
            raise DecodeError("malformed loss marker %02x %02x" % (head, record.flags))
        record.loss = data[position + 2]
        if record.loss & 0xF0 or record.loss == 0:
            raise DecodeError("loss marker names engines %02x" % record.loss)
        return record
    if record.length < 2:
        raise DecodeError("record length %d" % record.length)
    if record.whole:
        if record.length != WHOLE_LENGTH or record.flags & ALL_FIELDS != ALL_FIELDS:
            raise DecodeError("whole record with length %d and flags %02x" % (record.length, record.flags))
        body = data[position + 2:position + WHOLE_LENGTH]
        transition = Transition()
        transition.handler = int.from_bytes(body[0:2], "little")
        transition.before = body[2] >> 4
        transition.after = body[2] & 0xF
        transition.incoming = body[3] >> 4
        transition.outgoing = body[3] & 0xF
        transition.address = int.from_bytes(body[4:9], "little")
        transition.sharers = body[9]
        transition.acks = body[10]
        transition.ident = int.from_bytes(body[11:14], "little")
        record.transition = transition
        record.stamp = int.from_bytes(body[14:20], "little")
        return record
    if base is None:
        return record
    transition = base.copy()
    stamp = (base_stamp + 1) & TIME_MASK
    cursor = position + 2
    end = position + record.length
    if record.flags & HANDLER:
        transition.handler = int.from_bytes(data[cursor:cursor + 2], "little")
        cursor += 2
    if record.flags & STATES:
        transition.before = data[cursor] >> 4
        transition.after = data[cursor] & 0xF
        cursor += 1
    if record.flags & MESSAGES:
        transition.incoming = data[cursor] >> 4
        transition.outgoing = data[cursor] & 0xF
        cursor += 1
    if record.flags & ADDRESS:
        step, cursor = read_signed_leb(data, cursor, ADDRESS_BITS, 6)
        transition.address = (base.address + step) & ((1 << ADDRESS_BITS) - 1)
    if record.flags & COUNTS:
        transition.sharers = data[cursor]
        transition.acks = data[cursor + 1]
        cursor += 2
    if record.flags & IDENT:
        step, cursor = read_signed_leb(data, cursor, ID_BITS, 4)
        transition.ident = (base.ident + step) & ((1 << ID_BITS) - 1)
    if record.flags & TIME:
        step, cursor = read_unsigned_leb(data, cursor, 7)
        stamp = (base_stamp + step) & TIME_MASK
    if cursor != end:
        raise DecodeError("record at %d has length %d but fields end at %d" % (position, record.length,
                                                                                  cursor - position))
    record.transition = transition
    record.stamp = stamp
    return record


def decode_trace(lines, write_pointer, wrapped, start_table):
    """Each engine's records of a stored trace, in trace order, plus every record and marker found.

    lines holds the 1,024 stored lines as bytes. Without a wrap the trace starts at byte 0 of line 0;
    after one it starts at the first line at or after the write pointer whose number is a multiple of
    64, at the start table's offset.
    """
    if wrapped:
        first = write_pointer
        while first % START_SPACING:
            first = (first + 1) % LINES
        count = (write_pointer - first) % LINES or LINES
        offset = start_table[first // START_SPACING]
        while offset >= LINE_BYTES:
            first = (first + START_SPACING) % LINES
            count -= START_SPACING
            if count <= 0:
                return {engine: [] for engine in range(4)}, []
            offset = start_table[first // START_SPACING]
    else:
        first = 0
        count = write_pointer
        offset = 0
    data = b"".join(lines[(first + index) % LINES] for index in range(count))
    position = offset
    bases = [None] * 4
    stamps = [None] * 4
    per_engine = {engine: [] for engine in range(4)}
    every = []
    while position < len(data):
        if data[position] == 0:
            line_end = (position // LINE_BYTES + 1) * LINE_BYTES
            if any(data[position:line_end]):
                raise DecodeError("padding at %d holds nonzero bytes" % position)
            position = line_end
            continue
        length = data[position] >> 3
        if position + max(length, 2) > len(data):
            break
        record = parse_record(data, position, bases[(data[position] >> 1) & 3], stamps[(data[position] >> 1) & 3])
        record.position = (first * LINE_BYTES + position) % (LINES * LINE_BYTES)
        every.append(record)
        if record.loss is None and record.transition is not None:
            bases[record.engine] = record.transition
            stamps[record.engine] = record.stamp
            per_engine[record.engine].append(record)
        position += record.length if record.loss is None else LOSS_LENGTH
    return per_engine, every


# TRACE PATH

class TracePath:
    """Encoders, packer and trace store, at record level in port-cycle order."""

    def __init__(self):
        self.lines = [None] * LINES
        self.line_writes = []
        self.restart()

    def restart(self):
        self.pending = bytearray()
        self.pending_heads = []
        self.written = 0
        self.write_pointer = 0
        self.start_table = [START_RESET] * START_ENTRIES
        self.stopped = False
        self.triggered = False
        self.wrapped = False
        self.trigger_line = 0
        self.trigger_cycle = None
        self.stop_cycle = None
        self.trigger_written = None
        self.end_written = None
        self.loss_count = 0
        self.loss_seen = False
        self.mark_enable = True
        self.idle_cycles = 0
        self.bases = [None] * 4
        self.base_stamps = [None] * 4
        self.whole_requested = [True] * 4
        self.loss_reports = [[] for _ in range(4)]
        self.losing = [False] * 4
        self.marker_engines = 0
        self.previous_level = 0
        self.previous_arrived = 0
        self.line_leaving = False
        self.flush_after = False
        self.stored_records = 0

    def force_all_whole(self):
        self.whole_requested = [True] * 4

    # packer buffer

    def append(self, data, head=True):
        if head:
            self.pending_heads.append(len(self.pending))
        self.pending += data

    def write_line(self, data, heads):
        number = self.written % LINES
        self.lines[number] = bytes(data)
        self.line_writes.append((number, bytes(data)))
        if number == 0 and self.written >= LINES:
            self.wrapped = True
        if number % START_SPACING == 0:
            self.start_table[number // START_SPACING] = min(heads) if heads else START_NONE
        self.written += 1
        self.write_pointer = self.written % LINES
        if self.end_written is not None and self.written > self.end_written:
            self.stop()

    def emit_full_lines(self, limit=1):
        emitted = False
        for _ in range(limit):
            if self.stopped or len(self.pending) < LINE_BYTES:
                return emitted
            heads = [head for head in self.pending_heads if head < LINE_BYTES]
            self.write_line(self.pending[:LINE_BYTES], heads)
            self.pending = self.pending[LINE_BYTES:]
            self.pending_heads = [head - LINE_BYTES for head in self.pending_heads if head >= LINE_BYTES]
            emitted = True
        return emitted

    def place_marker(self):
        if self.marker_engines and not self.stopped:
            self.append(loss_marker(self.marker_engines))
            self.marker_engines = 0

    def flush(self):
        self.place_marker()
        while not self.stopped and self.pending:
            if len(self.pending) < LINE_BYTES:
                self.pending += bytes(LINE_BYTES - len(self.pending))
            self.emit_full_lines()
        self.stop()

    def stop(self):
        self.stopped = True
        self.pending = bytearray()
        self.pending_heads = []

    # records of one port cycle

    def cycle(self, cycle, records, trigger_port, post_lines, idle_limit, enabled):
        """records: list of (engine, transition, stamp) of the transitions of one cycle, in port order."""
        traced = enabled and not self.stopped
        if self.flush_after:
            self.flush_after = False
            self.flush()
            traced = False

        # a STOP takes every record sent before it acts
        if self.stop_cycle is not None and cycle >= self.stop_cycle:
            self.stop_cycle = None
            if not self.stopped:
                self.flush()
            traced = False

        # The room test looks one cycle back: the level before the previous
        # cycle's records, every one of those records, and a marker for each
        # of the two cycles.
        bound = self.previous_level + LOSS_LENGTH + self.previous_arrived
        self.previous_level = len(self.pending)
        self.previous_arrived = 0

        # a loss marker goes ahead of the records of the cycle after the loss
        self.place_marker()
        if traced and records:
            self.idle_cycles = 0
            self.pack(cycle, records, trigger_port, post_lines, bound)
        elif self.triggered and not self.stopped and idle_limit and cycle >= self.trigger_cycle + IDLE_START:
            self.idle_cycles += 1
            if self.idle_cycles >= idle_limit:
                self.flush()
        self.line_leaving = self.emit_full_lines()

    def encode(self, cycle, engine, transition, stamp, mark):
        """The encoder's record: delta against the engine's last traced record, stored or not."""
        reports = self.loss_reports[engine]
        reported = False
        while reports and reports[0] <= cycle:
            reports.pop(0)
            reported = True
        whole = (self.whole_requested[engine] or reported
                 or whole_due(engine, self.base_stamps[engine], stamp))
        data = encode_record(engine, transition, stamp, self.bases[engine], self.base_stamps[engine], whole, mark)
        self.whole_requested[engine] = False
        self.bases[engine] = transition
        self.base_stamps[engine] = stamp
        return data

    def pack(self, cycle, records, trigger_port, post_lines, bound):
        room = RECORD_ROOM + (LINE_BYTES if self.line_leaving else 0)
        group = []
        arrived = 0
        for engine, transition, stamp in records:
            mark = trigger_port == engine and self.mark_enable
            data = self.encode(cycle, engine, transition, stamp, mark)
            whole = bool(data[0] & 1)
            arrived += len(data)
            usable = not self.losing[engine] or whole or mark
            group.append((engine, transition, stamp, data, mark, whole, usable and bound + arrived <= room))
        self.previous_arrived = arrived

        # records are kept in port order while they fit, a losing engine's
        # delta records are discarded, and a triggering record that does not
        # fit is kept alone in the room saved for it
        kept = [item for item in group if item[6]]
        if any(item[4] and not item[6] for item in group):
            kept = [item for item in group if item[4]]

        # losses
        lost = len(group) - len(kept)
        if lost:
            self.loss_count = min(self.loss_count + lost, COUNTER_MAX)
            self.loss_seen = True
        named = 0
        for engine, transition, stamp, data, mark, whole, fits in group:
            if any(item[0] == engine for item in kept):
                if self.losing[engine] and not whole:
                    named |= 1 << engine
                elif whole:
                    self.losing[engine] = False
                continue
            if not self.losing[engine] or whole:
                self.loss_reports[engine].append(cycle + LOSS_REPORT_CYCLES)
            if not self.losing[engine]:
                named |= 1 << engine
            self.losing[engine] = True
        self.marker_engines |= named

        for engine, transition, stamp, data, mark, whole, fits in kept:
            line = self.written + len(self.pending) // LINE_BYTES
            last_line = self.written + (len(self.pending) + len(data) - 1) // LINE_BYTES
            self.append(data)
            self.stored_records += 1
            if mark:
                self.mark_enable = False
                self.triggered = True
                self.trigger_cycle = cycle
                self.trigger_written = line
                self.trigger_line = line % LINES
                # the record is stored whole even with no line after it
                self.end_written = max(line + post_lines, last_line)
                if post_lines == 0:
                    self.flush_after = True


# CHECK PATH

class GrantWindow:
    def __init__(self, depth):
        self.depth = depth
        self.entries = [None] * depth

    def clear(self):
        self.entries = [None] * self.depth

    def step(self, checks):
        """checks: per port None or (line, exclusive, shared, release). Returns the conflict bits."""
        released = set(check[0] for check in checks if check and check[3])
        surviving = [entry if entry and entry[0] not in released else None for entry in self.entries]
        conflicts = 0
        for port, check in enumerate(checks):
            if not check or not (check[1] or check[2]):
                continue
            line = check[0]
            for entry in surviving:
                if entry and entry[0] == line and entry[1] != port:
                    conflicts |= 1 << port
            for other, other_check in enumerate(checks):
                if other != port and other_check and other_check[1] and other_check[0] == line:
                    conflicts |= 1 << port
        window = list(surviving)
        for port, check in enumerate(checks):
            if not check or not check[1]:
                continue
            line = check[0]
            if any(later and later[1] and later[0] == line for later in checks[port + 1:]):
                continue
            window = [None if entry and entry[0] == line else entry for entry in window]
            window = [(line, port)] + window[:self.depth - 1]
        self.entries = window
        return conflicts


def check_entry(entry, transition):
    """Classes 0 to 2 of one record against its rule entry, as a bit vector."""
    violations = 0
    if not (entry >> 48 >> transition.after) & 1:
        violations |= 1
    if not (entry >> 32 >> transition.outgoing) & 1:
        violations |= 2
    if transition.sharers > (entry >> 24) & 0xFF or transition.acks > (entry >> 16) & 0xFF:
        violations |= 4
    return violations


def ack_mismatch(entry, transition):
    """The ack count check: an exclusive grant must carry as many acks as sharers, unless its entry is exempt."""
    if entry & ENTRY_ACK_EXEMPT:
        return False
    return bool(entry & ENTRY_EXCLUSIVE) and transition.acks != transition.sharers


# WHOLE UNIT

class Ptu:
    """Cycle model of the unit. Register accesses are applied between cycles."""

    def __init__(self, depth=16):
        self.depth = depth
        self.tables = [[None] * 256 for _ in range(4)]
        self.trace = TracePath()
        self.window = GrantWindow(depth)
        self.reset()

    def reset(self):
        self.check_enable = 0
        self.trace_enable = 0
        self.pre_window = 0
        self.post_window = 0x200
        self.idle_limit = 0x100
        self.arm = 0
        self.class_mask = 0
        self.frozen = False
        self.cause = 0
        self.status_port = 0
        self.status_class = 0
        self.sync_value = 0
        self.time_high = 0
        self.staging = 0
        self.counters = [[0] * 4 for _ in range(4)]
        self.time = 0
        self.clear_pending = False
        self.counter_clear_pending = False
        self.sync_pipe = deque([(False, 0)])
        self.pipeline = deque()
        self.window.clear()
        self.trace.restart()
        self.cycle_count = 0
        self.freeze_events = []

    # cycles

    def post_lines(self):
        return min(self.post_window, 1023 - self.pre_window)

    def cycle(self, valids, words, time_sync=False):
        """One clk cycle: returns (freeze, cause) on the pins in this cycle, then takes the edge."""
        pins = (1 if self.frozen else 0, self.cause if self.frozen else 0)
        stamp = self.time
        transitions = [Transition.from_word(words[port]) if valids[port] else None for port in range(4)]

        # rule checks and grant window, in capture order
        checks = [None] * 4
        violations = [0] * 4
        entries = [0] * 4
        ack_causes = [False] * 4
        for port in range(4):
            transition = transitions[port]
            if transition is None or not self.check_enable >> port & 1:
                continue
            entry = self.tables[port][transition.index()]
            if entry is None:
                raise ValueError("port %d entry %02x is undefined" % (port, transition.index()))
            entries[port] = entry
            violations[port] = check_entry(entry, transition)
            if ack_mismatch(entry, transition):
                # the check's own cause only where classes 0 and 1 pass, whatever the class mask
                ack_causes[port] = not violations[port] & 3
                violations[port] |= 4
            checks[port] = (transition.address, bool(entry & ENTRY_EXCLUSIVE), bool(entry & ENTRY_SHARED),
                            bool(entry & ENTRY_RELEASE))
        if self.check_enable == 0xF:
            conflicts = self.window.step(checks)
        else:
            self.window.clear()
            conflicts = 0
        for port in range(4):
            if conflicts >> port & 1:
                violations[port] |= 8
        records = [(port, transitions[port], stamp) for port in range(4) if transitions[port] is not None]
        self.pipeline.append((self.cycle_count, violations, entries, records, bool(self.trace_enable), ack_causes))

        # counters, trigger and trace path at edge n+5
        if len(self.pipeline) > FREEZE_LATENCY - 1:
            self.retire(*self.pipeline.popleft())

        # time base
        loaded, value = self.sync_pipe.popleft()
        self.sync_pipe.append((bool(time_sync), self.sync_value))
        self.time = value if loaded else (self.time + 1) & TIME_MASK
        self.cycle_count += 1
        return pins

    def retire(self, cycle, violations, entries, records, enabled, ack_causes):
        # a freeze clear acts at this edge, so a trigger at the same edge wins
        if self.clear_pending:
            self.clear_pending = False
            self.frozen = False
        candidates = []
        for port in range(4):
            entry = entries[port]
            for klass in range(4):
                if not violations[port] >> klass & 1:
                    continue
                if entry & ENTRY_COUNT:
                    self.counters[port][klass] = min(self.counters[port][klass] + 1, COUNTER_MAX)
                if self.class_mask >> klass & 1 and entry & ENTRY_FREEZE:
                    candidates.append((port, klass))
        # a counter clear at this edge wins over the increments
        if self.counter_clear_pending:
            self.counter_clear_pending = False
            self.counters = [[0] * 4 for _ in range(4)]
        trigger_port = None
        if candidates and self.arm and not self.frozen:
            port, klass = min(candidates)
            self.frozen = True
            if klass == 3:
                self.cause = CAUSE_CONFLICT + port
            elif klass == 2 and ack_causes[port]:
                self.cause = CAUSE_ACK_MISMATCH + port
            else:
                self.cause = entries[port] & 0xFF
            self.status_port = port
            self.status_class = klass
            trigger_port = port
            self.freeze_events.append((cycle, port, klass, self.cause))
        self.trace.cycle(cycle, records, trigger_port, self.post_lines(), self.idle_limit, enabled)

    def settle(self, cycles=FREEZE_LATENCY + 3):
        """Idle cycles until every record has left the check pipeline and pending clears have acted."""
        for _ in range(cycles):
            self.cycle([0, 0, 0, 0], [0, 0, 0, 0])

    # registers

    def trace_status(self):
        trace = self.trace
        running = bool(self.trace_enable) and not trace.stopped
        return ((STATUS_RUNNING if running else 0) | (STATUS_TRIGGERED if trace.triggered else 0)
                | (STATUS_STOPPED if trace.stopped else 0) | (STATUS_WRAPPED if trace.wrapped else 0)
                | (STATUS_LOSS if trace.loss_seen else 0))

    def trigger_status(self):
        return (1 if self.frozen else 0) | self.cause << 8 | self.status_port << 16 | self.status_class << 18

    def read(self, address):
        """(data, response) of an AXI read."""
        address &= 0xFFFC
        if address == REG_ID:
            return PTU_ID, OKAY
        if address == REG_CONFIG:
            return (LINES << 16) | self.depth, OKAY
        if address == REG_CHECK_ENABLE:
            return self.check_enable, OKAY
        if address == REG_TRACE_CONTROL:
            return self.trace_enable, OKAY
        if address == REG_TRACE_STATUS:
            return self.trace_status(), OKAY
        if address == REG_WRITE_POINTER:
            return self.trace.write_pointer, OKAY
        if address == REG_TRIGGER_LINE:
            return self.trace.trigger_line, OKAY
        if address == REG_PRE_WINDOW:
            return self.pre_window, OKAY
        if address == REG_POST_WINDOW:
            return self.post_window, OKAY
        if address == REG_IDLE_LIMIT:
            return self.idle_limit, OKAY
        if address == REG_TRIGGER_CONTROL:
            return self.arm | self.class_mask << 4, OKAY
        if address == REG_TRIGGER_STATUS:
            return self.trigger_status(), OKAY
        if address == REG_SYNC_LOW:
            return self.sync_value & 0xFFFFFFFF, OKAY
        if address == REG_SYNC_HIGH:
            return self.sync_value >> 32, OKAY
        if address == REG_TIME_LOW:
            self.time_high = self.time >> 32
            return self.time & 0xFFFFFFFF, OKAY
        if address == REG_TIME_HIGH:
            return self.time_high, OKAY
        if address == REG_LOSS_COUNT:
            return self.trace.loss_count, OKAY
        if address == REG_COUNTER_CLEAR:
            return 0, OKAY
        if REG_VIOLATION_BASE <= address < REG_VIOLATION_BASE + 64:
            offset = address - REG_VIOLATION_BASE
            return self.counters[offset // 16][offset % 16 // 4], OKAY
        if REG_START_BASE <= address < REG_START_BASE + 64:
            return self.trace.start_table[(address - REG_START_BASE) // 4], OKAY
        if REG_RULE_BASE <= address < REG_RULE_BASE + 0x2000:
            offset = address - REG_RULE_BASE
            port = offset // 0x800
            entry = offset % 0x800 // 8
            if self.check_enable >> port & 1:
                return 0, SLVERR
            value = self.tables[port][entry]
            if value is None:
                return None, OKAY
            return (value >> 32 if offset & 4 else value) & 0xFFFFFFFF, OKAY
        if address >= REG_TRACE_BASE:
            offset = address - REG_TRACE_BASE
            line = self.trace.lines[offset // 32]
            if line is None:
                return None, OKAY
            word = offset % 32 // 4
            return int.from_bytes(line[4 * word:4 * word + 4], "little"), OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF):
        """Response of an AXI write; the write takes effect between cycles."""
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        mapped = (address in (REG_ID, REG_CONFIG, REG_CHECK_ENABLE, REG_TRACE_CONTROL, REG_TRACE_STATUS,
                              REG_WRITE_POINTER, REG_TRIGGER_LINE, REG_PRE_WINDOW, REG_POST_WINDOW,
                              REG_IDLE_LIMIT, REG_TRIGGER_CONTROL, REG_TRIGGER_STATUS, REG_SYNC_LOW,
                              REG_SYNC_HIGH, REG_TIME_LOW, REG_TIME_HIGH, REG_LOSS_COUNT, REG_COUNTER_CLEAR)
                  or REG_VIOLATION_BASE <= address < REG_VIOLATION_BASE + 64
                  or REG_START_BASE <= address < REG_START_BASE + 64
                  or REG_RULE_BASE <= address < REG_RULE_BASE + 0x2000)
        if address >= REG_TRACE_BASE or not mapped:
            return SLVERR
        if strobe != 0xF:
            return SLVERR
        if REG_RULE_BASE <= address < REG_RULE_BASE + 0x2000:
            offset = address - REG_RULE_BASE
            port = offset // 0x800
            entry = offset % 0x800 // 8
            if self.check_enable >> port & 1:
                return SLVERR
            if offset & 4:
                self.tables[port][entry] = data << 32 | self.staging
            else:
                self.staging = data
            return OKAY
        if address == REG_CHECK_ENABLE:
            self.check_enable = data & 0xF
            if self.check_enable != 0xF:
                self.window.clear()
        elif address == REG_TRACE_CONTROL:
            if data & 1 and not self.trace_enable:
                self.trace.force_all_whole()
            self.trace_enable = data & 1
            if data & 2:
                self.trace.restart()
            if data & 4 and not data & 2 and not self.trace.stopped and self.trace.stop_cycle is None:
                self.trace.stop_cycle = self.cycle_count
        elif address == REG_PRE_WINDOW:
            self.pre_window = data & 0x3FF
        elif address == REG_POST_WINDOW:
            self.post_window = data & 0x3FF
        elif address == REG_IDLE_LIMIT:
            self.idle_limit = data & 0xFFFF
        elif address == REG_TRIGGER_CONTROL:
            self.arm = data & 1
            self.class_mask = data >> 4 & 0xF
        elif address == REG_TRIGGER_STATUS:
            if data & 1:
                self.clear_pending = True
        elif address == REG_SYNC_LOW:
            self.sync_value = (self.sync_value & ~0xFFFFFFFF) | data
        elif address == REG_SYNC_HIGH:
            self.sync_value = (self.sync_value & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif address == REG_COUNTER_CLEAR:
            if data & 1:
                self.counter_clear_pending = True
        return OKAY


# STORED TRACE AGAINST THE TRANSITIONS SENT

def check_stored_trace(every, sent, whole_start=True):
    """Check decoded records against each engine's sent (word, stamp) list; returns the lost count.

    Every gap in an engine's stored records must be covered by a loss marker naming it, and the first
    record of that engine after such a marker must be whole. Raises DecodeError on the first fault.
    """
    position = {}
    marker_since = [False] * 4
    lost = 0
    index_of = {engine: {} for engine in range(4)}
    for engine in range(4):
        for number, (word, stamp) in enumerate(sent[engine]):
            index_of[engine].setdefault(stamp, number)
    for record in every:
        if record.loss is not None:
            for engine in range(4):
                if record.loss >> engine & 1:
                    marker_since[engine] = True
            continue
        engine = record.engine
        if record.transition is None:
            if engine in position or whole_start:
                raise DecodeError("engine %d record at %d cannot be decoded" % (engine, record.position))
            continue
        number = index_of[engine].get(record.stamp)
        if number is None or sent[engine][number][0] != record.transition.word():
            raise DecodeError("engine %d record at %d matches nothing sent" % (engine, record.position))
        if engine in position:
            gap = number - position[engine] - 1
            if gap < 0:
                raise DecodeError("engine %d record at %d is out of order" % (engine, record.position))
            if gap and not marker_since[engine]:
                raise DecodeError("engine %d lost %d records at %d with no loss marker" % (engine, gap,
                                                                                          record.position))
            if marker_since[engine] and not record.whole:
                raise DecodeError("engine %d record at %d follows its loss marker but is not whole"
                                  % (engine, record.position))
            lost += gap
        elif not record.whole:
            raise DecodeError("engine %d first record at %d is not whole" % (engine, record.position))
        elif whole_start and number != 0:
            lost += number
        marker_since[engine] = False
        position[engine] = number
    return lost, position
