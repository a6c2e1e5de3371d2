"""Burst-level model of the tile: the samples each descriptor takes, every report and soft packet."""

from estimator import estimate
from equalizer import equalize

# TIMING BOUNDS
# Times are sample times counted from the session's TIME_BASE (one per frame). An event that
# the testbench causes at transmitter frame f is seen by the core at a time in [f - LATENCY, f + SLIP].
LATENCY = 40
SLIP = 2
CYCLES_PER_FRAME = 8
ESTIMATE_BOUND = 224
REPORT_SLACK = 32
LINK_DOWN_SLIP = 4
ERROR_MARGIN = 1

# REGISTERS
REG_ID = 0x00
REG_TIME_BASE = 0x01
REG_TIME_NOW = 0x02
REG_LINK_STATUS = 0x03
REG_LINK_TIMEOUT = 0x04
REG_EQ_STEP = 0x05
REG_LANE_ERRORS = 0x06
REG_STAGE_CYCLES = 0x07
REG_DEFAULT_TAP = 0x08
REGISTER_MAP_REVISION = 1
LANE_ERRORS_LIMIT = 255

# REPORT GROUPS
GROUP_LINK = 0
GROUP_REGISTER = 1
GROUP_DEMOD = 2
GROUP_DROP = 3
GROUP_ABORT = 7
GROUP_COUNT = 8

STATUS_DEMOD = 0
STATUS_LATE = 1
STATUS_ABORT = 2
STATUS_LINK_DOWN = 3
STATUS_OVERRUN = 4

EVENT_DOWN = 0
EVENT_RESTART = 1
EVENT_UP = 2

CAUSE_CORE_RESET = 0x01
CAUSE_LANE_RESET = 0x02
CAUSE_SYNC = 0x04
CAUSE_ALIGNMENT = 0x10
CAUSE_TIMEOUT = 0x20

ERROR_TLAST = 1
ERROR_ADDRESS = 2
ERROR_KIND = 3
ERROR_LENGTH = 4

MASK32 = 0xFFFFFFFF
INFINITY = float("inf")

# TRAFFIC CONTRACT
# Burst ends in sample times: four in any 1,024 frames, one carrier's 256 frames apart.
BUFFERS = 8
CONTRACT_WINDOW = 1024
CONTRACT_WINDOW_ENDS = 4
CONTRACT_CARRIER_GAP = 256


def contract_breaches(ends):
    """What breaks the traffic contract among burst ends given as (end frame, carrier)."""
    breaches = []
    ordered = sorted(ends)
    for carrier in range(4):
        own = [end for end, c in ordered if c == carrier]
        for first, second in zip(own, own[1:]):
            if second - first < CONTRACT_CARRIER_GAP:
                breaches.append(f"carrier {carrier} ends {second - first} frames apart")
    times = [end for end, _ in ordered]
    for end in times:
        window = [t for t in times if end <= t < end + CONTRACT_WINDOW]
        if len(window) > CONTRACT_WINDOW_ENDS:
            breaches.append(f"{len(window)} ends within 8,192 cycles from {end}")
            break
    return breaches


class AmbiguousCase(Exception):
    """The scenario puts an event inside the timing uncertainty of the model."""


def default_registers(ffe_taps):
    registers = {
        REG_TIME_BASE: 0,
        REG_LINK_TIMEOUT: 64,
        REG_EQ_STEP: 0x0D050008,
    }
    for k in range(ffe_taps + 3):
        registers[REG_DEFAULT_TAP + k] = (4096 << 14) if k == 1 else 0
    return registers


def tap_from_word(word):
    def signed14(value):
        return value - (1 << 14) if value & (1 << 13) else value
    return (signed14((word >> 14) & 0x3FFF), signed14(word & 0x3FFF))


def make_descriptor(carrier, modulation, terminal, length, tag, start):
    return ((carrier & 3) << 60) | ((modulation & 1) << 59) | ((terminal & 63) << 53) \
        | ((length & 0x3FF) << 43) | ((tag & 0x7FF) << 32) | (start & MASK32)


class Report:
    def __init__(self, group, beats, masks=None, epoch=0):
        self.group = group
        self.beats = list(beats)
        self.masks = list(masks) if masks else [MASK32] * len(beats)
        self.epoch = epoch
        self.optional = False
        self.range_high = None
        self.field_windows = False
        self.figure = False
        self.byte_windows = False
        self.counted = False
        self.order = 0
        self.key = None
        self.session_index = None
        self.due_frame = None


class Descriptor:
    def __init__(self, beat, index):
        self.beat = beat
        self.index = index
        self.carrier = (beat >> 60) & 3
        self.modulation = (beat >> 59) & 1
        self.terminal = (beat >> 53) & 63
        self.length = (beat >> 43) & 0x3FF
        self.tag = (beat >> 32) & 0x7FF
        self.start = beat & MASK32
        self.status = None
        self.bits = None
        self.frequency = 0
        self.report = None
        self.packet = None
        self.llrs = None
        self.taps_from_default = None
        self.blocked_until = None
        self.accept = None


class Packet:
    def __init__(self, descriptor, beats, epoch):
        self.descriptor = descriptor
        self.beats = beats
        self.epoch = epoch
        self.optional = False
        self.due_frame = None
        self.release_frame = None


class Session:
    def __init__(self, index, time_base, epoch):
        self.index = index
        self.time_base = time_base
        self.epoch = epoch
        self.end = INFINITY
        self.end_by_core_reset = False
        self.items = []
        self.streams = None
        self.offset = None
        self.bursts = []


class Tile:
    """Collects what the testbench does, in order, and works out the tile's answers."""

    def __init__(self, ffe_taps=4):
        self.ffe_taps = ffe_taps
        self.registers = default_registers(ffe_taps)
        self.epoch = 0
        self.sessions = []
        self.session = None
        self.link_up = False
        self.reports = []
        self.packets = []
        self.descriptors = []
        self.order = 0
        self.taps = {}
        self.config_log = []
        self.lane_events = []
        self.cut_marks = []
        self.idle_ops = []
        self.idle_since_session = True
        self.time_reset = True
        self.stage_clear = True
        self.op_index = 0

    # REPORT HELPERS
    def _add(self, report):
        self.order += 1
        report.order = self.order
        report.key = (report.epoch, 0, self.order)
        report.op_index = self.op_index
        self.reports.append(report)
        return report

    def _link_event(self, event, cause=0, fault=0, not_ack=0, masks=None):
        beat = (2 << 28) | (event << 24) | ((fault & 15) << 20) | ((not_ack & 15) << 16) | ((cause & 63) << 8)
        mask = masks if masks is not None else MASK32
        return self._add(Report(GROUP_LINK, [beat], [mask], self.epoch))

    def _register_reply(self, address, value, mask=MASK32):
        return self._add(Report(GROUP_REGISTER, [(3 << 28) | address, value & MASK32], [MASK32, mask], self.epoch))

    def _error(self, code, address=0):
        return self._add(Report(GROUP_REGISTER, [(15 << 28) | (code << 24) | (address & 63)], [MASK32], self.epoch))

    # LINK EVENTS
    def core_reset(self, frame):
        """A core reset at transmitter frame `frame` of the current session (None while down)."""
        if self.link_up:
            self.session.end = frame
            self.session.end_by_core_reset = True
            self.cut_marks.append((self.epoch, self.session.index, frame, self.op_index))
        else:
            self.cut_marks.append((self.epoch, len(self.sessions), None, self.op_index))
        self.epoch += 1
        self.time_reset = True
        self.stage_clear = True
        self.registers = default_registers(self.ffe_taps)
        self.link_up = False
        self.lane_events.append(("clear",))
        # fault and acknowledge fields are open at a core reset
        self._link_event(EVENT_DOWN, CAUSE_CORE_RESET, masks=0xFF00FFFF)
        self._link_event(EVENT_RESTART, 0, masks=0xFF0FFFFF)

    def link_down(self, cause, frame, not_ack=0):
        assert self.link_up
        self.session.end = frame
        self.link_up = False
        self.link_down_waiting(cause, not_ack)

    def link_down_waiting(self, cause, not_ack=0):
        """A link-down report while the link is down already (waiting for alignment or aligned)."""
        # lanes not acknowledging are checked only for one lane's reset
        known = cause == CAUSE_LANE_RESET and not_ack is not None
        self._link_event(EVENT_DOWN, cause, not_ack=not_ack or 0, masks=0xFF0FFFFF if known else 0xFF00FFFF)

    def restart_request(self, repeated=False):
        self._link_event(EVENT_RESTART, CAUSE_TIMEOUT if repeated else 0, masks=0xFF0FFFFF)

    def start_session(self):
        self.session = Session(len(self.sessions), self.registers[REG_TIME_BASE], self.epoch)
        self.sessions.append(self.session)
        self.link_up = True
        self.time_reset = False
        self.lane_events.append(("clear",))
        self._link_event(EVENT_UP, 0)
        return self.session

    def idle(self, op_index):
        self.idle_since_session = True
        self.idle_ops.append(op_index)

    def inject_character_errors(self, lane, frame, count=1, stride=1):
        frames = [frame + stride * k for k in range(count)]
        self.lane_events.append(("errors", self.session, lane, frames))

    def tally_lane_errors(self):
        """Totals that the counted LANE_ERRORS reads since the last tally must add up to."""
        tally = [0, 0, 0, 0]
        self.lane_events.append(("tally", tally))
        return tally

    # PLAN STREAM
    def plan(self, beat, frame, tlast=True, frame_high=None):
        """A plan beat issued at transmitter frame `frame` of the current session (None while down)."""
        position = (self.session.index, frame) if self.link_up else (len(self.sessions), None)
        kind = (beat >> 62) & 3
        if not tlast:
            report = self._error(ERROR_TLAST)
            self._stamp(report, position, 4)
            return report
        if kind == 3:
            report = self._error(ERROR_KIND)
            self._stamp(report, position, 4)
            return report
        if kind == 0:
            length = (beat >> 43) & 0x3FF
            if length < 64 or length > 512:
                report = self._error(ERROR_LENGTH)
                self._stamp(report, position, 4)
                return report
            descriptor = Descriptor(beat, len(self.descriptors))
            descriptor.op_index = self.op_index
            self.descriptors.append(descriptor)
            descriptor.epoch = self.epoch
            if not self.link_up:
                descriptor.status = STATUS_LINK_DOWN
                descriptor.report = self._burst_report(descriptor, GROUP_DROP + descriptor.carrier)
                descriptor.report.key = (self.epoch, len(self.sessions) - 0.5, self.order)
                self._stamp(descriptor.report, position, 4)
            else:
                descriptor.issue = frame
                descriptor.session = self.session
                self.stage_clear = False
                self.session.items.append(descriptor)
                self.idle_since_session = False
            return descriptor
        address = (beat >> 56) & 63
        known = address <= REG_DEFAULT_TAP + self.ffe_taps + 2
        if kind == 1:
            if not known:
                report = self._error(ERROR_ADDRESS, address)
                self._stamp(report, position, 4)
                return report
            if address in self.registers:
                value = beat & MASK32
                if address == REG_LINK_TIMEOUT:
                    value &= 0xFFFF
                self.registers[address] = value
                self.config_log.append((self.epoch, position[0], position[1], address, value,
                                        self.idle_since_session))
            return None
        if not known:
            report = self._error(ERROR_ADDRESS, address)
            self._stamp(report, position, 4)
            return report
        report = self._read(address, frame, frame if frame_high is None else frame_high)
        self._stamp(report, position, 4)
        return report

    def _stamp(self, report, position, delay):
        session_index, frame = position
        report.position = position
        report.due_frame = None if frame is None else frame + delay
        report.session_index = session_index

    def _read(self, address, frame, frame_high):
        mask = MASK32
        if address == REG_ID:
            value = 0x6B0D0000 | (REGISTER_MAP_REVISION << 8) | self.ffe_taps
        elif address == REG_TIME_NOW:
            if self.link_up:
                low = (self.session.time_base + frame - LATENCY - 1) & MASK32
                high = (self.session.time_base + frame + SLIP + 1) & MASK32
                report = self._register_reply(address, low)
                report.range_high = high
                return report
            # held from the link going down, zero from a core reset until the next alignment
            if not self.time_reset:
                end = self.session.end
                report = self._register_reply(address, (self.session.time_base + end - LATENCY - 1) & MASK32)
                report.range_high = (self.session.time_base + end + LINK_DOWN_SLIP + 1) & MASK32
                return report
            value = 0
        elif address == REG_LINK_STATUS:
            if self.link_up:
                value, mask = 0x04000FF1, 0x070F0FF1
            else:
                value, mask = 0, 0x00000001
        elif address == REG_LINK_TIMEOUT:
            value, mask = self.registers[address], 0x0000FFFF
        elif address == REG_LANE_ERRORS:
            # counts are worked out per byte once the sessions' ends are known
            report = self._register_reply(address, 0)
            report.byte_windows = True
            if self.link_up:
                window = (frame - LATENCY - 1 - ERROR_MARGIN, frame_high + SLIP + 1 + ERROR_MARGIN)
            else:
                window = (INFINITY, INFINITY)
            self.lane_events.append(("read", report, window))
            return report
        elif address == REG_STAGE_CYCLES:
            # zero until a burst can have been taken since reset, open after that
            value, mask = 0, MASK32 if self.stage_clear else 0
        elif address >= REG_DEFAULT_TAP:
            value, mask = self.registers[address], 0x0FFFFFFF
        else:
            value = self.registers[address]
        return self._register_reply(address, value, mask)

    def _burst_report(self, descriptor, group):
        beats = [
            (1 << 28) | (descriptor.carrier << 26) | (descriptor.modulation << 25) | (descriptor.terminal << 19)
            | (descriptor.tag << 8) | descriptor.status,
            descriptor.start,
            ((descriptor.frequency & 0xFFFF) << 16) | descriptor.length,
        ]
        report = Report(group, beats, epoch=descriptor.epoch)
        self._add(report)
        report.op_index = descriptor.op_index
        return report

    # RESOLUTION
    def finish(self):
        for session in self.sessions:
            self._resolve_session(session)
        self._resolve_lane_errors()
        self._equalize_all()
        self._apply_cuts()
        return self.reports, self.packets

    def _resolve_session(self, session):
        down_low = session.end - LATENCY if session.end != INFINITY else INFINITY
        down_high = session.end + LINK_DOWN_SLIP if session.end != INFINITY else INFINITY
        queues = {carrier: [] for carrier in range(4)}
        last_accept = (-INFINITY, -INFINITY)

        # queue timing in stream order
        for descriptor in session.items:
            issue_low = descriptor.issue - LATENCY
            issue_high = descriptor.issue + SLIP
            queue = queues[descriptor.carrier]
            accept_low = max(issue_low, last_accept[0])
            accept_high = max(issue_high, last_accept[1])
            # A descriptor that finds its queue full waits in the input register, and the beat
            # behind it is not taken until the descriptor has entered its queue.
            if len(queue) >= 4:
                older = queue[-4]
                if older.pop[0] > issue_high:
                    descriptor.blocked_until = older.pop[0]
                accept_low = max(accept_low, older.pop[0])
                accept_high = max(accept_high, older.pop[1] + LATENCY + SLIP)
            last_accept = (accept_low, accept_high)
            descriptor.accept = last_accept
            previous_pop = queue[-1].pop if queue else (-INFINITY, -INFINITY)
            head = (max(accept_low, previous_pop[0]), max(accept_high, previous_pop[1]))
            start = (descriptor.start - session.time_base) & MASK32
            if start >= 1 << 31:
                start -= 1 << 32
            descriptor.start_frame = start
            descriptor.head = head
            if head[0] > down_high:
                descriptor.status = STATUS_LINK_DOWN
                descriptor.pop = head
            elif head[1] >= down_low:
                raise AmbiguousCase(f"descriptor {descriptor.index} reaches its head near the link going down")
            elif start > head[1]:
                if start < down_low:
                    descriptor.status = "start"
                    descriptor.pop = (start, start)
                elif start > down_high:
                    descriptor.status = STATUS_LINK_DOWN
                    descriptor.pop = (down_low, down_high)
                else:
                    raise AmbiguousCase(f"descriptor {descriptor.index} starts near the link going down")
            elif start < head[0]:
                descriptor.status = STATUS_LATE
                descriptor.pop = head
            else:
                raise AmbiguousCase(f"descriptor {descriptor.index} start {start} inside head time {head}")
            queue.append(descriptor)

        # buffers and the estimator and equalizer chain, in time order
        starts = sorted((d for d in session.items if d.status == "start"), key=lambda d: (d.start_frame, d.carrier))
        chain = []
        pool = []
        state = {"estimate": -INFINITY, "equalize_low": -INFINITY, "equalize_high": -INFINITY}

        def release_until(time):
            ready = [d for d in session.bursts if d.end_frame < time and d not in chain]
            ready.sort(key=lambda d: (d.end_frame, d.carrier))
            for d in ready:
                # one later burst's estimate may already be running, so two estimate times
                preamble_done = d.start_frame + 128
                estimate_done = max(preamble_done, state["estimate"]) + 2 * ESTIMATE_BOUND
                state["estimate"] = estimate_done - ESTIMATE_BOUND
                start_low = max(d.end_frame + 1, state["equalize_low"])
                done_low = start_low + (d.length + 64) / CYCLES_PER_FRAME
                start_high = max(estimate_done, d.end_frame + 1, state["equalize_high"])
                done_high = start_high + (2 * (d.length + 64) + 256) / CYCLES_PER_FRAME
                state["equalize_low"] = done_low
                state["equalize_high"] = done_high
                d.equalize_start = (start_low, start_high)
                d.release = (done_low, done_high + 8)
                chain.append(d)

        for descriptor in starts:
            start = descriptor.start_frame
            release_until(start)
            end = start + 2 * descriptor.length - 1
            # A start takes any free buffer of the pool. The lower release bound shows an overrun,
            # the upper one a free buffer, and between them the plan's worst case over the traffic
            # contract holds a buffer free for traffic inside the contract.
            busy_sure = sum((other.release[0] if other.release else INFINITY) > start for other in pool)
            busy_possible = sum((other.release[1] if other.release else INFINITY) > start for other in pool)
            if busy_sure >= BUFFERS:
                descriptor.status = STATUS_OVERRUN
                continue
            if busy_possible >= BUFFERS:
                ends = [(d.end_frame, d.carrier) for d in pool] + [(end, descriptor.carrier)]
                if contract_breaches(ends):
                    raise AmbiguousCase(f"descriptor {descriptor.index} may find every buffer busy")
            descriptor.end_frame = end
            if end > down_high:
                descriptor.status = STATUS_ABORT
                descriptor.release = (down_low, down_high)
            elif end >= down_low - 1:
                raise AmbiguousCase(f"descriptor {descriptor.index} ends near the link going down")
            else:
                descriptor.status = STATUS_DEMOD
                descriptor.release = None
                session.bursts.append(descriptor)
            pool.append(descriptor)
        release_until(INFINITY)
        session.chain = chain

        # drop reports in queue order per carrier, aborts in carrier order
        # A core reset clears waiting and filling bursts without a report.
        for carrier in range(4):
            for descriptor in queues[carrier]:
                if session.end_by_core_reset and descriptor.status in (STATUS_LINK_DOWN, STATUS_ABORT):
                    descriptor.status = "cleared"
                    continue
                if descriptor.status in (STATUS_LATE, STATUS_LINK_DOWN, STATUS_OVERRUN):
                    descriptor.report = self._burst_report(descriptor, GROUP_DROP + carrier)
                    descriptor.report.key = (session.epoch, session.index, descriptor.index)
                    descriptor.report.due_frame = descriptor.pop[1] + 4
                    descriptor.report.session_index = session.index
        for carrier in range(4):
            for descriptor in queues[carrier]:
                if descriptor.status == STATUS_ABORT:
                    descriptor.report = self._burst_report(descriptor, GROUP_ABORT)
                    descriptor.report.key = (session.epoch, session.index, carrier)
                    descriptor.report.due_frame = down_high + 4
                    descriptor.report.session_index = session.index

    def _resolve_lane_errors(self):
        """LANE_ERRORS read windows, byte by byte, from the error frames and the read windows.

        An error is counted at the sample time of its frame. A read clears the counts, and an
        error counted in the same cycle belongs to the next read. Sample times are session frames.
        """
        segments = [[]]
        for event in self.lane_events:
            if event[0] == "clear":
                segments.append([])
            else:
                segments[-1].append(event)
        for segment in segments:
            self._resolve_lane_segment(segment)

    def _resolve_lane_segment(self, events):
        # every error between two clears, wherever its inject op stands among the reads
        errors = [[] for _ in range(4)]
        for event in events:
            if event[0] != "errors":
                continue
            _, session, lane, frames = event
            for frame in frames:
                if session.end != INFINITY:
                    if frame > session.end + LINK_DOWN_SLIP:
                        continue
                    if frame >= session.end - LATENCY - 1:
                        raise AmbiguousCase(f"lane {lane} error at frame {frame} near the link going down")
                errors[lane].append(frame)

        def between(lane, low, high):
            return sum(low <= frame <= high for frame in errors[lane])

        previous = (-INFINITY, -INFINITY)
        group_start = previous
        group_end = None
        for event in events:
            if event[0] == "tally":
                tally = event[1]
                if group_end is None:
                    raise AmbiguousCase("a LANE_ERRORS tally without counted reads")
                for lane in range(4):
                    if between(lane, *group_start) or between(lane, *group_end):
                        raise AmbiguousCase(f"lane {lane} error near the first or last read of a tally")
                    tally[lane] = sum(group_start[1] < frame < group_end[0] for frame in errors[lane])
                group_start = group_end
                group_end = None
                continue
            if event[0] != "read":
                continue

            _, report, window = event
            low = max(window[0], previous[0])
            high = max(window[1], low)
            sure = [sum(previous[1] < frame < low for frame in errors[lane]) for lane in range(4)]
            possible = [between(lane, previous[0], high) for lane in range(4)]
            if report.counted:
                group_end = (low, high)
                if max(possible) > LANE_ERRORS_LIMIT:
                    raise AmbiguousCase("a counted LANE_ERRORS read may saturate")
            elif group_end is not None:
                raise AmbiguousCase("an uncounted LANE_ERRORS read inside a tally")
            else:
                group_start = (low, high)
            report.beats[1] = sum(min(LANE_ERRORS_LIMIT, count) << (8 * lane) for lane, count in enumerate(sure))
            report.range_high = sum(min(LANE_ERRORS_LIMIT, count) << (8 * lane)
                                    for lane, count in enumerate(possible))
            previous = (low, high)
        if group_end is not None:
            raise AmbiguousCase("counted LANE_ERRORS reads without a tally")

    def _config_at(self, descriptor):
        """EQ_STEP and default taps in force when the burst's equalization starts."""
        registers = default_registers(self.ffe_taps)
        session = descriptor.session
        for epoch, session_index, frame, address, value, idle in self.config_log:
            if epoch != descriptor.epoch:
                continue
            if address != REG_EQ_STEP and address < REG_DEFAULT_TAP:
                continue
            if session_index < session.index:
                registers[address] = value
                continue
            if session_index > session.index:
                if not idle:
                    raise AmbiguousCase(f"register {address:#x} written while burst {descriptor.index} may equalize")
                break
            if frame - SLIP - LATENCY > descriptor.equalize_start[1]:
                break
            if frame + SLIP < descriptor.end_frame:
                registers[address] = value
                continue
            raise AmbiguousCase(f"register {address:#x} written near the equalization of burst {descriptor.index}")
        return registers

    def _equalize_all(self):
        bursts = []
        for session in self.sessions:
            bursts.extend(session.chain)
        for descriptor in bursts:
            samples = descriptor.session.streams[descriptor.carrier]
            first = descriptor.start_frame
            burst_samples = samples[first:first + 2 * descriptor.length]
            descriptor.samples = burst_samples
            registers = self._config_at(descriptor)
            key = (descriptor.epoch, descriptor.carrier, descriptor.terminal)
            if key in self.taps:
                taps = self.taps[key]
                descriptor.taps_from_default = False
            else:
                taps = [tap_from_word(registers[REG_DEFAULT_TAP + k]) for k in range(self.ffe_taps + 3)]
                descriptor.taps_from_default = True
            step = registers[REG_EQ_STEP]
            frequency = estimate(burst_samples[:128])
            llrs, taps_out = equalize(burst_samples, descriptor.length, descriptor.modulation, frequency, taps,
                                      step & 15, (step >> 16) & 31, (step >> 24) & 31, self.ffe_taps)
            self.taps[key] = taps_out
            descriptor.frequency = frequency
            descriptor.llrs = llrs
            descriptor.report = self._burst_report(descriptor, GROUP_DEMOD)
            descriptor.report.key = (descriptor.epoch, descriptor.session.index, descriptor.end_frame, descriptor.carrier)
            descriptor.report.session_index = descriptor.session.index
            descriptor.report.due_frame = descriptor.release[1] + LATENCY + REPORT_SLACK
            header = (descriptor.tag | (descriptor.carrier << 11) | (descriptor.terminal << 13)
                      | (descriptor.modulation << 19) | (len(llrs) << 20) | (descriptor.start << 32))
            beats = [header]
            for index in range(0, len(llrs), 8):
                word = 0
                for byte, value in enumerate(llrs[index:index + 8]):
                    word |= (value & 0xFF) << (8 * byte)
                beats.append(word)
            packet = Packet(descriptor, beats, descriptor.epoch)
            packet.due_frame = descriptor.report.due_frame
            packet.session_index = descriptor.session.index
            packet.release_frame = (descriptor.session, descriptor.end_frame)
            descriptor.packet = packet
            self.packets.append(packet)

    def _apply_cuts(self):
        """Mark what a core reset may cut. Anything due well before the reset must arrive."""
        resets = {epoch: (session_index, frame, op) for epoch, session_index, frame, op in self.cut_marks}
        for item in list(self.reports) + list(self.packets):
            if isinstance(item, Report) and item.group == GROUP_LINK:
                continue
            cut = resets.get(item.epoch)
            if cut is None:
                continue
            cut_session, cut_frame, cut_op = cut
            # a wait for every answer between the cause and the reset makes the item due
            cause = item.op_index if isinstance(item, Report) else item.descriptor.op_index
            if any(cause < idle < cut_op for idle in self.idle_ops):
                continue
            if item.session_index < cut_session:
                continue
            if item.due_frame is None:
                item.optional = cut_frame is None
                continue
            if cut_frame is None or item.due_frame >= cut_frame - LATENCY:
                item.optional = True
