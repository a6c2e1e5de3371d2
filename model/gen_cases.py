"""Write the testbench vectors of every bench run into tests/cases/bench/."""

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import equalizer  # noqa: E402
import tile  # noqa: E402
from tile import (  # noqa: E402
    REG_DEFAULT_TAP, REG_EQ_STEP, REG_ID, REG_LANE_ERRORS, REG_LINK_STATUS, REG_LINK_TIMEOUT,
    REG_STAGE_CYCLES, REG_TIME_BASE, REG_TIME_NOW, make_descriptor,
)

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "bench")
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def top_ffe_taps():
    """The feedforward tap count that the top level is built with."""
    with open(os.path.join(ROOT, "rtl", "greigite_bdm.v")) as handle:
        found = re.search(r"parameter\s+FFE_TAPS\s*=\s*(\d+)", handle.read())
    if not found:
        raise SystemExit("gen_cases: no FFE_TAPS parameter in rtl/greigite_bdm.v")
    return int(found.group(1))


FFE_TAPS = top_ffe_taps()
K_FRAMES = 16
LEVEL_EDGE_MARGIN = 32

OP_PLAN = 1
OP_WAIT_TX = 2
OP_WAIT_CYCLES = 3
OP_WAIT_LINKUP = 4
OP_CORE_RESET = 5
OP_LANE_RESET = 6
OP_WAIT_IDLE = 7
OP_READY = 8
OP_STALL = 9
OP_IGNORE_RESTARTS = 10
OP_PHY_QUIET = 11
OP_INJECT = 12
OP_END = 13
OP_HOLD_REPORTS = 14
OP_CHECK_ERRORS = 15
OP_RESTART_DELAY = 16
OP_LANE_PULSE = 17
OP_LANE_RESETS = 18
OP_LANE_CLOCKS = 19
OP_LANE_PHASE = 20

FLAG_HELD = 2
FLAG_WHILE_FULL = 4

REPORT_OPTIONAL = 1
REPORT_RANGE = 2
REPORT_FIGURE = 4
REPORT_FIELD_WINDOWS = 8
REPORT_BYTE_WINDOWS = 16
REPORT_COUNTED = 32

META_LANES_IDLE = 1

INJECT_CHARACTER = 1
INJECT_ALIGNMENT = 2
INJECT_SYNC = 3

QPSK = 0
QAM16 = 1


class Scenario:
    def __init__(self, name, seed, snr_db=30.0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.noise_sigma = channel.noise_sigma_for(snr_db)
        self.tile = tile.Tile(FFE_TAPS)
        self.ops = []
        self.session_plans = []
        self.frame = None
        self.link_ups = 0
        self.next_tag = 1
        self.placements = {}
        self.quiet = {}
        self.idle_points = []
        self.plan_ops = {}
        self.measure_release = False
        self.cycles_since_wait = 0
        self.spans = {}
        self.tallies = []
        self.lanes_idle = False
        self.level_edges = []

    # OPERATIONS
    def _op(self, code, argument=0, data=0):
        self.tile.op_index = len(self.ops)
        self.ops.append((code, argument, data))
        if code == OP_PLAN:
            self.cycles_since_wait += 1

    def power_up(self, lanes_idle=0):
        """Core reset at power-up. With `lanes_idle`, the lane clocks stay stopped and the lanes in
        reset until that many cycles after it, and the lanes leave reset 100 cycles later."""
        self._op(OP_CORE_RESET, 24)
        self.tile.core_reset(None)
        if lanes_idle:
            self.lanes_idle = True
            self.wait_cycles(lanes_idle)
            self._op(OP_LANE_CLOCKS, 0x1F)
            self.wait_cycles(100)
            self._op(OP_LANE_RESETS, 0x1F)

    def link_up(self, delays=(0, 0, 0, 0), ignore=0, k_frames=K_FRAMES):
        for _ in range(ignore):
            self.tile.restart_request(repeated=True)
        self.session_plans.append({"delays": delays, "k_frames": k_frames, "session": None})
        self.tile.op_index = len(self.ops)
        session = self.tile.start_session()
        session.transmitter_index = len(self.session_plans) - 1
        self.session_plans[-1]["session"] = session
        self.link_ups += 1
        self._op(OP_WAIT_LINKUP, self.link_ups)
        self.frame = 0
        self.placements[session.index] = []
        self.quiet[session.index] = []
        return session

    def at(self, frame, slip=tile.SLIP):
        assert frame >= self.frame, f"{self.name}: schedule goes back from {self.frame} to {frame}"
        self.frame = frame
        self.cycles_since_wait = 0
        session = self.tile.session.transmitter_index
        self._op(OP_WAIT_TX, (slip << 48) | (session << 32) | frame)

    def assume_frame(self, frame):
        """The transmitter is known to be at least at `frame` after a wait on the tile."""
        self.frame = max(self.frame, frame)

    def raw(self, beat, tlast=True):
        # the transmitter may have moved on by the cycles spent since the last wait on it
        ahead = -(-self.cycles_since_wait // tile.CYCLES_PER_FRAME)
        self._op(OP_PLAN, 1 if tlast else 0, beat)
        frame = self.frame if self.tile.link_up else None
        result = self.tile.plan(beat, frame, tlast, None if frame is None else frame + ahead)
        if isinstance(result, tile.Descriptor):
            self.plan_ops[len(self.ops) - 1] = result
        return result

    def write(self, address, value):
        return self.raw((1 << 62) | ((address & 63) << 56) | (value & 0xFFFFFFFF))

    def read(self, address):
        return self.raw((2 << 62) | ((address & 63) << 56))

    def catch_up(self):
        """Wait for the frame that the beats since the last wait were assumed to be sent by."""
        self.at(self.frame + -(-self.cycles_since_wait // tile.CYCLES_PER_FRAME))

    def read_lane_errors(self, counted=False):
        report = self.read(REG_LANE_ERRORS)
        report.counted = counted
        return report

    def check_lane_errors(self):
        """The counted LANE_ERRORS reads since the last check must add up to the errors between them."""
        self.idle()
        self._op(OP_CHECK_ERRORS)
        self.tallies.append((len(self.ops) - 1, self.tile.tally_lane_errors()))

    def span(self, frames):
        """Samples for at least `frames` frames of the current session."""
        self.spans[self.tile.session.index] = frames

    def stage_cycles(self, longest, figure=False):
        """STAGE_CYCLES after bursts of at most `longest` symbols, the longest among them.

        The equalizer takes at most one symbol per cycle over two preamble passes and the data, and
        neither stage may take longer than the 2,048 cycles in which a carrier can end a burst.
        """
        report = self.read(REG_STAGE_CYCLES)
        report.figure = figure
        report.field_windows = True
        report.beats[1] = ((longest + 64) << 16) | 32
        report.range_high = (2048 << 16) | 2048
        return report

    def tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0x7FF
        return tag

    def descriptor(self, carrier, start, length, modulation=QPSK, terminal=0, tag=None):
        """A descriptor with an absolute start time and no signal behind it."""
        tag = self.tag() if tag is None else tag
        return self.raw(make_descriptor(carrier, modulation, terminal, length, tag, start))

    def burst(self, carrier, first_frame, length, modulation=QPSK, terminal=0, freq_hz=None, phase=None,
              response=channel.DEFAULT_RESPONSE, tag=None, decided=True):
        """A burst whose signal starts at session frame `first_frame`, and its descriptor.

        The bench checks every hard decision of the burst against the transmitted bits
        unless `decided` is false.
        """
        if freq_hz is None:
            freq_hz = float(self.rng.uniform(-2e6, 2e6))
        if phase is None:
            phase = float(self.rng.uniform(0, 2 * np.pi))
        session = self.tile.session
        start = (session.time_base + first_frame) & 0xFFFFFFFF
        descriptor = self.descriptor(carrier, start, length, modulation, terminal, tag)
        descriptor.decided = decided
        self.placements[session.index].append((descriptor, carrier, first_frame, length, modulation, freq_hz,
                                               phase, response))
        return descriptor

    def level_edge(self, descriptor, bound):
        """The burst's level sum must reach a shift bound and stay less than LEVEL_EDGE_MARGIN above it."""
        self.level_edges.append((descriptor, bound))

    def quiet_frames(self, carrier, first_frame, count):
        self.quiet[self.tile.session.index].append((carrier, first_frame, count))

    def idle(self):
        self._op(OP_WAIT_IDLE, len(self.idle_points))
        self.idle_points.append(len(self.ops) - 1)
        self.tile.idle(len(self.ops) - 1)

    def wait_cycles(self, cycles):
        self._op(OP_WAIT_CYCLES, cycles)
        self.cycles_since_wait += cycles

    def ready(self, report_random, soft_random, percent=50):
        self._op(OP_READY, (percent << 8) | (int(soft_random) << 1) | int(report_random))

    def stall(self, stream):
        self._op(OP_STALL, 1 if stream == "report" else 0)

    def hold_reports(self, cycles):
        self._op(OP_HOLD_REPORTS, cycles)

    def report_backlog(self):
        """Reports of several sources pile up behind a held report port."""
        self.hold_reports(600)
        self.read(REG_ID)
        for carrier in range(4):
            self.descriptor(carrier, self.tile.session.time_base + self.frame - 400, 64, terminal=60)
        self.read(REG_LINK_STATUS)

    def core_reset(self, cycles, access=()):
        self._op(OP_CORE_RESET, cycles)
        self.tile.core_reset(self.frame if self.tile.link_up else None)
        for beat in access:
            self.raw(beat)

    def lane_reset(self, lane, lane_cycles, access=()):
        self._op(OP_LANE_RESET, (lane_cycles << 16) | lane)
        self.tile.link_down(tile.CAUSE_LANE_RESET, self.frame, not_ack=1 << lane)
        self.tile.restart_request()
        for beat in access:
            self.raw(beat)

    def restart_delay(self, cycles):
        """The controller restarts the PHY this many cycles after it reads a restart request."""
        self._op(OP_RESTART_DELAY, cycles)

    def lane_pulse(self, lanes, nanoseconds):
        """Lane resets asserted together for a time, then released together."""
        self._op(OP_LANE_PULSE, (int(round(nanoseconds * 1000)) << 16) | lanes)
        self._lanes_down(lanes)

    def _lanes_down(self, lanes):
        # the lanes not acknowledging are known only for one lane alone
        not_ack = lanes if lanes in (1, 2, 4, 8) else None
        if self.tile.link_up:
            self.tile.link_down(tile.CAUSE_LANE_RESET, self.frame, not_ack=not_ack)
        else:
            self.tile.link_down_waiting(tile.CAUSE_LANE_RESET, not_ack=not_ack)
        self.tile.restart_request()

    def relock(self, lanes, stopped, held=100):
        """A PHY relock: the lanes' resets assert, each lane clock makes one more rising edge and
        stops for `stopped` cycles, and the resets release `held` cycles after the clocks start."""
        self._op(OP_LANE_RESETS, lanes)
        self._op(OP_LANE_CLOCKS, (1 << 5) | lanes)
        self.wait_cycles(stopped)
        self._op(OP_LANE_CLOCKS, (1 << 4) | lanes)
        self.wait_cycles(held)
        self._op(OP_LANE_RESETS, (1 << 4) | lanes)
        self._lanes_down(lanes)

    def lane_phase(self, lane, nanoseconds):
        """Delay one lane clock by a step, once."""
        self._op(OP_LANE_PHASE, (int(round(nanoseconds * 1000)) << 16) | lane)

    def restart_reaches_aligned_link(self, delays=(0, 0, 0, 0)):
        """A PHY restart that aligns the link and is cut short by the next one, whose /K/ words take
        the aligned link down. The tile then waits for that restart's own ILAS, with no request."""
        self.session_plans.append({"delays": delays, "k_frames": K_FRAMES, "session": None})
        self.tile.link_down_waiting(tile.CAUSE_SYNC)

    def ignore_restarts(self, count):
        self._op(OP_IGNORE_RESTARTS, count)

    def phy_quiet(self, quiet):
        self._op(OP_PHY_QUIET, int(quiet))

    def inject(self, lane, kind, frame, count=1, stride=1):
        """Errors on `lane` from session frame `frame`; character errors on `count` frames `stride` apart."""
        assert frame > self.frame + tile.SLIP, f"{self.name}: error at frame {frame} set after the transmitter"
        self._op(OP_INJECT, (frame << 16) | (kind << 4) | lane, (stride << 32) | count)
        if kind == INJECT_CHARACTER:
            self.tile.inject_character_errors(lane, frame, count, stride)
        else:
            self.tile.link_down(tile.CAUSE_ALIGNMENT if kind == INJECT_ALIGNMENT else tile.CAUSE_SYNC, frame)
            self.tile.restart_request()

    def end(self):
        self.idle()
        self._op(OP_END)

    # SAMPLE STREAMS
    def _build_streams(self):
        offset = 0
        for session in self.tile.sessions:
            placements = self.placements[session.index]
            last = self.spans.get(session.index, 0)
            for _, _, first, length, *_ in placements:
                last = max(last, first + 2 * length)
            for carrier, first, count in self.quiet[session.index]:
                last = max(last, first + count)
            frames = last + 400
            streams = []
            for carrier in range(4):
                stream = channel.CarrierStream(self.rng, frames, self.noise_sigma)
                for carrier_q, first, count in self.quiet[session.index]:
                    if carrier_q == carrier:
                        stream.set_quiet(first, count)
                for descriptor, carrier_b, first, length, modulation, freq_hz, phase, response in placements:
                    if carrier_b == carrier:
                        descriptor.bits = stream.add_burst(first, length, modulation, freq_hz, phase, response)
                        descriptor.freq_hz = freq_hz
                streams.append(stream.samples())
            session.streams = streams
            session.offset = offset
            session.frames = frames
            offset += frames
        return offset

    # OUTPUT
    def generate(self):
        total_frames = self._build_streams()
        reports, packets = self.tile.finish()
        for op_index, tally in self.tallies:
            code, argument, _ = self.ops[op_index]
            self.ops[op_index] = (code, argument, sum(count << (16 * lane) for lane, count in enumerate(tally)))
        directory = os.path.join(OUTPUT, self.name)
        os.makedirs(directory, exist_ok=True)
        header = f"// Generated by model/gen_cases.py ({self.name}); do not edit."

        with open(os.path.join(directory, "samples.hex"), "w") as handle:
            handle.write(header + "\n")
            for session in self.tile.sessions:
                for frame in range(session.frames):
                    word = 0
                    for carrier in range(4):
                        in_phase, quadrature = session.streams[carrier][frame]
                        word |= (((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)) << (32 * carrier)
                    handle.write(f"{word:032x}\n")

        with open(os.path.join(directory, "sessions.hex"), "w") as handle:
            handle.write(header + "\n")
            offset = 0
            for plan in self.session_plans:
                # a session that never comes up sends the next one's samples, if it gets that far
                session = plan["session"]
                if session is not None:
                    offset = session.offset
                frames = session.frames if session is not None else 0
                delays = 0
                for lane, delay in enumerate(plan["delays"]):
                    delays |= (delay & 0xFF) << (8 * lane)
                handle.write(f"{offset:08x}{delays:08x}{plan['k_frames']:08x}{frames:08x}\n")
                offset += frames

        ordered = sorted(reports, key=lambda r: (r.group, r.key))
        group_start = []
        for group in range(tile.GROUP_COUNT):
            group_start.append(next((i for i, r in enumerate(ordered) if r.group >= group), len(ordered)))
        group_start.append(len(ordered))
        position = {id(r): i for i, r in enumerate(ordered)}
        with open(os.path.join(directory, "reports.hex"), "w") as handle:
            handle.write(header + "\n")
            for report in ordered:
                beats = report.beats + [0] * (3 - len(report.beats))
                masks = report.masks + [0] * (3 - len(report.masks))
                flags = 0
                for flag, wanted in ((REPORT_OPTIONAL, report.optional),
                                     (REPORT_RANGE, report.range_high is not None and not report.byte_windows),
                                     (REPORT_FIGURE, report.figure), (REPORT_FIELD_WINDOWS, report.field_windows),
                                     (REPORT_BYTE_WINDOWS, report.byte_windows), (REPORT_COUNTED, report.counted)):
                    if wanted:
                        flags |= flag
                high = report.range_high or 0
                fields = [report.group, report.epoch, flags, len(report.beats)]
                line = "".join(f"{v:02x}" for v in fields) + "".join(f"{v:08x}" for v in beats + masks + [high])
                handle.write(line + "\n")

        beats_total = 0
        with open(os.path.join(directory, "packets.hex"), "w") as packet_file, \
                open(os.path.join(directory, "soft.hex"), "w") as beat_file, \
                open(os.path.join(directory, "bits.hex"), "w") as bit_file:
            packet_file.write(header + "\n")
            beat_file.write(header + "\n")
            bit_file.write(header + "\n")
            for packet in packets:
                flags = int(packet.optional)
                margin_index = 0
                if packet.release_frame is not None and self.measure_release:
                    session, frame = packet.release_frame
                    margin_index = session.offset + frame
                    flags |= 2
                packet_file.write(f"{packet.epoch:02x}{flags:02x}{beats_total:08x}{len(packet.beats):04x}"
                                  f"{margin_index:08x}{0:08x}\n")
                for beat in packet.beats:
                    beat_file.write(f"{beat:016x}\n")
                for word in decision_words(packet):
                    bit_file.write(f"{word:05x}\n")
                beats_total += len(packet.beats)

        # wait points: every required report up to that point, and every required packet
        with open(os.path.join(directory, "idle.hex"), "w") as handle:
            handle.write(header + "\n")
            for op_index in self.idle_points:
                needed = list(group_start[:tile.GROUP_COUNT])
                for report in ordered:
                    if report.op_index < op_index and not report.optional:
                        needed[report.group] = max(needed[report.group], position[id(report)] + 1)
                packet_need = 0
                for index, packet in enumerate(packets):
                    if packet.descriptor.op_index < op_index and not packet.optional:
                        packet_need = index + 1
                handle.write("".join(f"{v:04x}" for v in needed) + f"{packet_need:04x}\n")

        watchdog_us = int(total_frames * 0.010 * 3 + 40 * len(self.session_plans) + 200)
        meta = [len(self.ops), len(ordered), len(packets), beats_total, total_frames, len(self.session_plans),
                watchdog_us, FFE_TAPS, 0, len(self.idle_points)] + group_start \
            + [META_LANES_IDLE if self.lanes_idle else 0]
        with open(os.path.join(directory, "meta.hex"), "w") as handle:
            handle.write(header + "\n")
            for value in meta:
                handle.write(f"{value & 0xFFFFFFFF:08x}\n")
        self._mark_waits()
        with open(os.path.join(directory, "ops.hex"), "w") as handle:
            handle.write(header + "\n")
            for code, argument, data in self.ops:
                handle.write(f"{code:02x}{argument & ((1 << 56) - 1):014x}{data & ((1 << 64) - 1):016x}\n")

        return self._summary(reports, packets)

    def _mark_waits(self):
        """Flag the plan beats around a descriptor that waits in the input register for its queue.

        The beat behind such a descriptor must not be taken before the transmitter reaches the
        start of the queue's head. The descriptor itself must be taken before that frame when the
        beat ahead of it was a descriptor that went into its queue, which leaves the register
        empty. The core's time lags the transmitter, so the second check is only set where the
        queue stays full for more than the latency after the descriptor is offered.
        """
        ahead = None
        frame = 0
        for index, (code, argument, data) in enumerate(self.ops):
            if code in (OP_CORE_RESET, OP_LANE_RESET, OP_INJECT, OP_WAIT_LINKUP):
                ahead = None
                frame = 0
                continue
            if code == OP_WAIT_TX:
                frame = argument & 0xFFFFFFFF
            if code != OP_PLAN:
                continue
            descriptor = self.plan_ops.get(index)
            held = ahead is not None and ahead.blocked_until is not None \
                and ahead.accept[1] >= frame - tile.LATENCY
            if held:
                argument |= FLAG_HELD | (int(ahead.blocked_until) << 16)
            elif descriptor is not None and descriptor.blocked_until is not None and ahead is not None \
                    and descriptor.blocked_until - tile.LATENCY > descriptor.issue + tile.SLIP:
                argument |= FLAG_WHILE_FULL | (int(descriptor.blocked_until) << 16)
            self.ops[index] = (code, argument, data)
            ahead = descriptor

    def _summary(self, reports, packets):
        errors = 0
        symbols = 0
        self.checked_errors = 0
        for packet in packets:
            descriptor = packet.descriptor
            if descriptor.bits is None:
                continue
            wrong = wrong_decisions(descriptor.llrs, descriptor.bits)
            errors += wrong
            symbols += len(descriptor.llrs)
            if descriptor.decided:
                self.checked_errors += wrong
        statuses = {}
        for descriptor in self.tile.descriptors:
            statuses[descriptor.status] = statuses.get(descriptor.status, 0) + 1
        return (f"{self.name}: {len(self.ops)} ops, {len(reports)} reports, {len(packets)} packets, "
                f"bit errors {errors} of {symbols} ({self.checked_errors} in checked bursts), outcomes {statuses}")


def wrong_decisions(llrs, bits):
    """Hard decisions that differ from the transmitted bits; a zero LLR decides nothing."""
    return sum(1 for value, bit in zip(llrs, bits) if value == 0 or (value < 0) != (bit == 1))


def decision_words(packet):
    """Per soft beat: a line flag, the check mask of its eight LLRs and their transmitted bits."""
    descriptor = packet.descriptor
    words = [1 << 16]
    checked = descriptor.bits is not None and descriptor.decided
    for index in range(0, len(descriptor.llrs), 8):
        sent = descriptor.bits[index:index + 8] if checked else []
        mask = (1 << len(sent)) - 1
        words.append(1 << 16 | mask << 8 | sum(int(bit) << j for j, bit in enumerate(sent)))
    return words


def level_sum(samples):
    """The equalizer's level sum over the on-time samples of first-pass symbols 0 to 15."""
    on_time = samples[0:2 * equalizer.LEVEL_SYMBOLS:2]
    return sum(equalizer.magnitude((i >> equalizer.SAMPLE_SHIFT, q >> equalizer.SAMPLE_SHIFT)) for i, q in on_time)


def level_notes(scenario):
    """Level sums of the bursts that must sit just above a shift bound, and whether they do."""
    notes = []
    failed = False
    for descriptor, bound in scenario.level_edges:
        total = level_sum(descriptor.samples)
        inside = bound <= total < bound + LEVEL_EDGE_MARGIN
        failed |= not inside
        notes.append(f"carrier {descriptor.carrier} terminal {descriptor.terminal}: level sum {total}, "
                     f"bound {bound}{'' if inside else ', outside the margin'}")
    return notes, failed


def contract_note(scenario):
    """Burst ends against the traffic contract, per session."""
    notes = []
    for session in scenario.tile.sessions:
        ends = [(d.end_frame, d.carrier) for d in session.chain]
        notes.extend(f"session {session.index}: {breach}" for breach in tile.contract_breaches(ends))
    return notes


# RUNS

def workload():
    sc = Scenario("workload", 11)
    sc.measure_release = True
    sc.power_up()
    sc.write(REG_TIME_BASE, 0x00100000)
    sc.link_up(delays=(3, 0, 6, 1))
    sc.at(60)
    sc.read(REG_ID)

    # four carriers, back-to-back 512-symbol bursts ending together
    first = 160
    for carrier in range(4):
        for round_index in range(2):
            modulation = QAM16 if (carrier + round_index) % 2 else QPSK
            sc.burst(carrier, first + 1024 * round_index, 512, modulation, terminal=carrier)

    # carrier 0 alone, back-to-back 128-symbol bursts
    series = first + 2048 + 768
    sc.at(first + 1024 + 64)
    for index in range(4):
        sc.burst(0, series + 256 * index, 128, index % 2, terminal=8 + (index % 2))

    # three carriers start together 2,048 cycles before the first of five ends 2,048 cycles apart
    zero = series + 1024 + 256
    sc.at(series + 64)
    sc.burst(3, zero - 256, 128, QPSK, terminal=20)
    sc.burst(1, zero - 256, 384, QAM16, terminal=21)
    sc.burst(2, zero - 256, 512, QPSK, terminal=22)
    sc.at(zero - 128)
    sc.burst(3, zero, 128, QAM16, terminal=20)
    sc.burst(3, zero + 256, 384, QPSK, terminal=20)
    sc.at(zero + 1100)
    sc.idle()

    # Three 64-symbol bursts end together, then carrier 2 ends a 64-symbol burst 2,048 cycles
    # later and a 512-symbol burst 8,208 cycles later, so three of its bursts hold buffers at once.
    ends = 6060
    for carrier in range(3):
        sc.burst(carrier, ends - 128, 64, carrier % 2, terminal=24 + carrier)
    sc.burst(2, ends + 128, 64, QAM16, terminal=27)
    sc.burst(2, ends + 258, 512, QPSK, terminal=28)

    # Carrier 1 alone: a short burst, a long one, and a short one nested in the long one's data.
    # A nested burst is a second descriptor over samples of the long burst, with no signal of its own.
    ends = 7084
    sc.at(ends - 500)
    sc.burst(1, ends - 128, 64, QPSK, terminal=32)
    sc.burst(1, ends, 512, QAM16, terminal=33)
    sc.descriptor(1, sc.tile.session.time_base + ends + 128, 64, QPSK, terminal=34)

    # three 128-symbol bursts end together, then carrier 2 has a long burst with a short one nested
    ends = 8874
    sc.at(ends - 600)
    for carrier in range(3):
        sc.burst(carrier, ends - 256, 128, QPSK, terminal=36 + carrier)
    sc.burst(2, ends + 2, 512, QAM16, terminal=39)
    sc.descriptor(2, sc.tile.session.time_base + ends + 130, 64, QPSK, terminal=40)
    sc.at(ends + 1150)
    sc.idle()
    sc.stage_cycles(512, figure=True)
    sc.end()
    return sc


MILD_RESPONSE = (0.06 - 0.02j, 1.0, 0.3 + 0.05j, 0.05, 0.0)

# Response scale, shift bound and phase of the frequency run's last bursts. A level sum that
# falls short of the bound by a few tens takes the lower shift and changes the soft bits. The
# scales suit the run's present noise draw, and the generator fails when a sum leaves its margin.
LEVEL_EDGES = [(1.195, 5632, 2.5), (0.601, 2816, 3.5)]


def quiet_gaps(sc, first, last):
    for carrier in range(4):
        sc.quiet_frames(carrier, first, last - first)


def deskew():
    sc = Scenario("deskew", 21)
    sc.power_up()
    for session_index, delays in enumerate([(2, 0, 0, 5), (2, 0, 48, 5)]):
        sc.link_up(delays=delays)
        sc.at(60)
        sc.read(REG_LINK_STATUS)
        base = 160
        for carrier in range(4):
            sc.burst(carrier, base + 64 * carrier, 192, QPSK, terminal=carrier)
            sc.burst(carrier, base + 1088 + 64 * carrier, 192, QAM16, terminal=carrier)
        # quiet samples repeat their last octet, so /F/ and /A/ replace many of them
        quiet_gaps(sc, base + 700, base + 1060)
        sc.at(base + 1000)
        sc.read(REG_LANE_ERRORS)
        sc.at(base + 1900)
        sc.read(REG_LANE_ERRORS)
        sc.idle()
        if session_index == 0:
            sc.lane_reset(2, 16, access=[make_descriptor(1, 0, 3, 64, sc.tag(), 100)])
    quiet_gaps(sc, base + 2000, base + 2200)
    sc.at(base + 2000)
    sc.report_backlog()
    sc.at(base + 2150)
    sc.end()
    return sc


def frequency():
    sc = Scenario("frequency", 31, snr_db=32.0)
    sc.power_up()
    sc.write(REG_TIME_BASE, 0x7FFF0000)
    sc.link_up(delays=(1, 3, 0, 2))
    cases = [
        (22.5e6, 0.4, QPSK), (-22.5e6, 2.1, QPSK), (1e6, 0.0, QAM16), (1e6, 1.7, QAM16),
        (1e6, 3.4, QAM16), (1e6, 5.2, QPSK), (5e6, 0.8, QPSK), (5e6, 2.9, QAM16),
        (5e6, 4.6, QPSK), (-1e6, 2.2, QAM16), (-5e6, 1.1, QPSK), (-22.0e6, 5.9, QPSK),
    ]
    base = 160
    sc.at(60)
    for index, (freq_hz, phase, modulation) in enumerate(cases):
        round_index, carrier = divmod(index, 4)
        if carrier == 0 and round_index > 0:
            sc.at(base + 1024 * round_index - 900)
        first = base + 1024 * round_index + 256 * carrier
        sc.burst(carrier, first, 256, modulation, terminal=16 + index, freq_hz=freq_hz, phase=phase,
                 response=MILD_RESPONSE)

    # level sums just above two shift bounds
    sc.at(base + 3 * 1024 - 900)
    for carrier, (scale, bound, phase) in enumerate(LEVEL_EDGES):
        response = tuple(scale * tap for tap in MILD_RESPONSE)
        burst = sc.burst(carrier, base + 3 * 1024 + 256 * carrier, 256, QPSK, terminal=28 + carrier,
                         freq_hz=1e6, phase=phase, response=response)
        sc.level_edge(burst, bound)
    sc.at(base + 3 * 1024 + 800)
    sc.idle()
    sc.stage_cycles(256)
    sc.end()
    return sc


def core_resets():
    sc = Scenario("core_resets", 41)
    sc.power_up()
    sc.link_up(delays=(0, 1, 2, 3))

    # mid-traffic reset: one burst complete, one filling, one waiting
    sc.at(60)
    sc.burst(0, 120, 128, QPSK, terminal=3)
    sc.burst(1, 200, 384, QAM16, terminal=4)
    sc.burst(2, 500, 128, QPSK, terminal=5)
    sc.burst(3, 160, 64, QPSK, terminal=6)
    sc.at(700)
    sc.core_reset(20, access=[(2 << 62) | (REG_LINK_TIMEOUT << 56), make_descriptor(0, 0, 3, 128, sc.tag(), 100),
                              (2 << 62) | (REG_TIME_NOW << 56), (2 << 62) | (REG_STAGE_CYCLES << 56)])

    # the same terminals again start from the default taps
    sc.link_up(delays=(0, 1, 2, 3))
    sc.at(60)
    sc.read(REG_TIME_NOW)
    sc.burst(0, 200, 128, QPSK, terminal=3)
    sc.burst(1, 200, 128, QAM16, terminal=4)
    sc.at(600)
    sc.idle()

    # two-cycle reset pulse
    sc.core_reset(2, access=[make_descriptor(2, 0, 9, 128, sc.tag(), 50)])
    sc.link_up(delays=(0, 1, 2, 3))
    sc.at(60)
    sc.burst(2, 200, 128, QPSK, terminal=9)
    sc.burst(3, 260, 64, QPSK, terminal=10)
    sc.at(600)
    sc.idle()

    # reset inside a report packet
    sc.read(REG_EQ_STEP)
    sc.stall("report")
    sc.core_reset(12, access=[(2 << 62) | (REG_EQ_STEP << 56)])
    sc.link_up(delays=(0, 1, 2, 3))
    sc.at(60)
    sc.burst(0, 200, 128, QAM16, terminal=11)
    sc.at(600)
    sc.idle()

    # reset inside a soft packet
    sc.at(680)
    sc.burst(1, 800, 256, QPSK, terminal=12)
    sc.at(1000)
    sc.stall("soft")
    sc.assume_frame(800 + 512 + tile.LATENCY + 2)
    sc.core_reset(12, access=[(2 << 62) | (REG_ID << 56)])
    sc.link_up(delays=(0, 1, 2, 3))
    sc.at(60)
    sc.burst(1, 200, 256, QPSK, terminal=12)
    sc.burst(3, 300, 128, QAM16, terminal=13)
    sc.at(800)
    sc.end()
    return sc


def lane_resets():
    sc = Scenario("lane_resets", 51)
    sc.power_up()
    sc.link_up(delays=(1, 0, 3, 2))
    for lane in range(4):
        # one burst complete, one filling, one waiting when the lane resets
        base = sc.frame + 160
        sc.at(base)
        complete, filling, waiting = lane % 4, (lane + 1) % 4, (lane + 2) % 4
        sc.burst(complete, base + 140, 128, QPSK, terminal=lane)
        sc.burst(filling, base + 160, 512, QAM16, terminal=8 + lane)
        sc.burst(waiting, base + 840, 128, QPSK, terminal=16 + lane)
        sc.at(base + 560)
        sc.lane_reset(lane, 16, access=[make_descriptor(complete, 0, 24, 64, sc.tag(), 300),
                                        (2 << 62) | (REG_TIME_NOW << 56)])
        sc.link_up(delays=(1, 0, 3, 2))
        sc.at(60)
        sc.burst(filling, 300, 192, QPSK, terminal=8 + lane)
        sc.at(720)
        sc.idle()
    sc.end()
    return sc


def link_recovery():
    sc = Scenario("link_recovery", 61)
    sc.power_up()
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    # only [15:0] sets the time, so the upper half must not lengthen it
    sc.write(REG_LINK_TIMEOUT, 0xFFFF0003)
    sc.read(REG_LINK_TIMEOUT)
    sc.burst(0, 100, 128, QPSK, terminal=1)
    sc.at(400)
    sc.idle()

    # lane 1 held in reset for three restart periods: no request until it leaves reset
    sc.lane_reset(1, 1200, access=[(2 << 62) | (REG_TIME_NOW << 56)])
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    sc.burst(1, 100, 128, QAM16, terminal=2)
    sc.at(400)
    sc.idle()

    # the PHY stays quiet through the first restart request, so the tile repeats it
    sc.ignore_restarts(1)
    sc.lane_reset(0, 16)
    sc.phy_quiet(True)
    sc.wait_cycles(1500)
    waiting = sc.read(REG_LINK_STATUS)
    waiting.beats[1], waiting.masks[1] = 0x020000F0, 0x070000F1
    sc.read(REG_TIME_NOW)
    sc.link_up(delays=(0, 2, 1, 3), ignore=1)
    sc.at(60)
    sc.read(REG_LINK_TIMEOUT)
    sc.burst(2, 100, 128, QPSK, terminal=3)
    quiet_gaps(sc, 360, 420)
    sc.at(360)

    # a misplaced /A/ on lane 2 takes the link down
    sc.inject(2, INJECT_ALIGNMENT, 400)
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    sc.burst(3, 100, 128, QPSK, terminal=4)
    sc.at(400)
    sc.idle()

    # four /K/ frames on lane 0 while carrier 0's second buffer is filling and its estimate runs
    sc.at(460)
    sc.read(REG_LINK_STATUS)
    sc.burst(0, 520, 256, QPSK, terminal=5)
    sc.burst(0, 1032, 256, QAM16, terminal=6)
    sc.at(1100)
    sc.inject(0, INJECT_SYNC, 1032 + 200)

    # The aborted buffer is freed when its estimate returns. Back-to-back bursts, then two bursts
    # of every carrier filling at once, need it again with the other seven. The second burst of a
    # carrier is a window into the first one's data.
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    sc.read(REG_LINK_STATUS)
    sc.burst(0, 100, 128, QPSK, terminal=7)
    sc.burst(0, 356, 128, QAM16, terminal=8)
    sc.at(700)
    for carrier in range(4):
        sc.burst(carrier, 1100, 128, carrier % 2, terminal=10 + carrier)
        sc.descriptor(carrier, sc.tile.session.time_base + 1164, 64, QPSK, terminal=14 + carrier)
    sc.at(1400)
    sc.end()
    return sc


def config():
    sc = Scenario("config", 71)
    sc.power_up()
    wrap_frame = 1500
    time_base = (1 << 32) - wrap_frame
    sc.write(REG_TIME_BASE, time_base)
    sc.link_up(delays=(3, 1, 0, 2))
    sc.ready(True, True, 50)

    # registers
    sc.at(30)
    sc.read(REG_ID)
    sc.write(REG_ID, 0x12345678)
    sc.read(REG_ID)
    sc.read(REG_TIME_BASE)
    sc.read(REG_TIME_NOW)
    sc.write(REG_TIME_NOW, 0)
    sc.read(REG_LINK_STATUS)
    sc.write(REG_LINK_STATUS, 0xFFFFFFFF)
    sc.read(REG_LINK_TIMEOUT)
    sc.write(REG_LINK_TIMEOUT, 0xABCD0064)
    sc.read(REG_LINK_TIMEOUT)
    sc.read(REG_EQ_STEP)
    sc.read(REG_LANE_ERRORS)
    sc.write(REG_LANE_ERRORS, 0x01010101)
    sc.read(REG_STAGE_CYCLES)
    sc.write(REG_STAGE_CYCLES, 0)
    for k in range(FFE_TAPS + 3):
        sc.read(REG_DEFAULT_TAP + k)
    sc.read(REG_DEFAULT_TAP + FFE_TAPS + 3)
    sc.write(0x3F, 0x5A5A5A5A)
    sc.raw(3 << 62)
    sc.raw(make_descriptor(0, 0, 1, 128, 0x7FF, time_base + 300), tlast=False)
    sc.raw((1 << 62) | (REG_TIME_BASE << 56) | 0x1234, tlast=False)
    for bad in (0, 63, 513, 1023):
        sc.raw(make_descriptor(1, 0, 1, bad, 0x7FE, time_base + 300))
    sc.read(REG_TIME_BASE)

    # first burst of a terminal from the default taps, the second from its written-back taps
    sc.at(60)
    sc.burst(1, 120, 256, QPSK, terminal=5)
    sc.burst(1, 700, 256, QAM16, terminal=5)
    sc.burst(0, 560, 64, QPSK, terminal=7)
    sc.at(300)
    sc.write(REG_EQ_STEP, 0x0D060009)
    sc.write(REG_DEFAULT_TAP + 1, (3891 << 14) | 120)
    sc.write(REG_DEFAULT_TAP + 2, (200 << 14) | (-100 & 0x3FFF))
    sc.read(REG_DEFAULT_TAP + 2)
    sc.inject(1, INJECT_CHARACTER, 330)
    quiet_gaps(sc, 320, 340)
    sc.at(400)
    sc.read(REG_LANE_ERRORS)
    sc.burst(2, 420, 128, QPSK, terminal=5)
    sc.burst(3, 460, 128, QAM16, terminal=8)

    # across the time wrap, and a start just past it queued before the wrap
    sc.at(1100)
    sc.burst(2, wrap_frame - 100, 128, QPSK, terminal=9)
    sc.burst(3, wrap_frame + 64, 128, QPSK, terminal=10)

    # A late descriptor behind a full queue waits in the input register, and a late descriptor
    # for carrier 1 behind it is held. Later a burst that must still start waits the same way,
    # with a read held behind it.
    sc.at(1200)
    for index in range(4):
        sc.burst(0, 1400 + 260 * index, 128, index % 2, terminal=11)
    sc.descriptor(0, time_base + 900, 128, QPSK, terminal=12)
    sc.descriptor(1, time_base + 1000, 64, QPSK, terminal=13)
    sc.at(1500)
    sc.burst(0, 2700, 128, QPSK, terminal=12)
    sc.read(REG_ID)

    # Overrun: two bursts of every carrier fill at once, so a ninth start finds every buffer busy.
    # The second burst of a carrier is a window into the first one's data.
    sc.at(2000)
    for carrier in range(4):
        sc.burst(carrier, 3300, 512, QPSK, terminal=20 + carrier)
        sc.descriptor(carrier, time_base + 3420, 64, QPSK, terminal=30 + carrier)
    sc.descriptor(3, time_base + 3500, 64, QPSK, terminal=34)
    # lengths that leave a part-filled last beat, and all-ones descriptor fields
    sc.at(5100)
    sc.read(REG_TIME_NOW)
    sc.burst(1, 5200, 67, QPSK, terminal=40)
    sc.burst(3, 5220, 131, QAM16, terminal=63, tag=0x7FF)

    # feedforward tap 0 starts at the negative limit of its quadrature part, and a large step
    # pushes it past that limit
    sc.at(6060)
    sc.write(REG_DEFAULT_TAP, -8192 & 0x3FFF)
    sc.write(REG_EQ_STEP, 0x0D060003)
    sc.burst(2, 6100, 128, QPSK, terminal=50, decided=False)
    sc.at(6800)
    sc.write(REG_DEFAULT_TAP, 0)
    sc.write(REG_EQ_STEP, 0x0D060009)
    sc.report_backlog()
    sc.at(6950)
    sc.end()
    return sc


def lane_errors():
    sc = Scenario("lane_errors", 81)
    sc.power_up()
    sc.link_up(delays=(1, 6, 0, 3))
    sc.span(900)
    sc.at(60)
    sc.read(REG_ID)
    sc.read_lane_errors()

    # errors on three lanes, then reads and a write of other registers before the count is read
    sc.inject(0, INJECT_CHARACTER, 100, count=5, stride=3)
    sc.inject(1, INJECT_CHARACTER, 104, count=7, stride=2)
    sc.inject(3, INJECT_CHARACTER, 110, count=2, stride=9)
    sc.at(180)
    sc.read(REG_TIME_NOW)
    sc.read(REG_ID)
    sc.write(REG_LANE_ERRORS, 0)
    sc.read(REG_LINK_STATUS)
    sc.read_lane_errors()

    # the second read shows only the errors since the first
    sc.inject(0, INJECT_CHARACTER, 200, count=3, stride=5)
    sc.inject(1, INJECT_CHARACTER, 210)
    sc.inject(2, INJECT_CHARACTER, 205, count=4, stride=4)
    sc.at(280)
    sc.read_lane_errors()

    # lane 0 reaches 255 exactly, lanes 2 and 3 go past it, and the read after clears
    sc.inject(0, INJECT_CHARACTER, 300, count=255)
    sc.inject(2, INJECT_CHARACTER, 310, count=300)
    sc.inject(3, INJECT_CHARACTER, 320, count=256)
    sc.at(680)
    sc.read_lane_errors()
    sc.read_lane_errors()

    # errors left unread when the link goes down are cleared by the next alignment
    sc.inject(1, INJECT_CHARACTER, 700, count=9)
    sc.at(780)
    sc.lane_reset(3, 16)

    # Errors on every frame of every lane while reads go on. The varied read spacing puts reads at
    # every phase of the eight-cycle frame period, so some read meets a frame whose error is counted
    # in its cycle. Only the sum of the reads can show that no such error was lost.
    sc.link_up(delays=(1, 6, 0, 3))
    first = 100
    for lane in range(4):
        sc.inject(lane, INJECT_CHARACTER, first + lane, count=360 - 20 * lane)
    sc.span(first + 460)
    gaps = (2, 4, 0, 6, 2, 10, 4, 8, 0, 12, 6, 2, 14, 4, 0, 8)
    sc.at(first - 20)
    for group in range(12):
        for index, gap in enumerate(gaps):
            sc.read_lane_errors(counted=True)
            if index % 5 == 4:
                sc.read(REG_LINK_STATUS)
            sc.wait_cycles(gap)
        sc.catch_up()
        sc.at(first - 20 + 32 * (group + 1))
    sc.at(first + 420)
    sc.read_lane_errors(counted=True)
    sc.check_lane_errors()
    sc.end()
    return sc


def restart_latency():
    sc = Scenario("restart_latency", 91)
    sc.restart_delay(1500)
    sc.power_up()
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    sc.burst(0, 100, 128, QPSK, terminal=1)
    sc.at(400)
    sc.idle()

    # Lane 0 resets, and lane 1 resets while the link waits for the first restart, so two
    # requests are out. The second restart reaches the link aligned on the first one.
    sc.lane_pulse(1, 20.0)
    sc.wait_cycles(700)
    sc.lane_pulse(2, 15.0)
    sc.restart_reaches_aligned_link(delays=(0, 2, 1, 3))

    # the link stays up on the second restart through several restart latencies
    sc.link_up(delays=(0, 2, 1, 3))
    sc.at(60)
    sc.read(REG_LINK_STATUS)
    sc.burst(1, 100, 128, QAM16, terminal=2)
    sc.burst(2, 400, 128, QPSK, terminal=3)
    sc.burst(3, 700, 128, QPSK, terminal=4)
    sc.at(1000)
    sc.read(REG_LINK_STATUS)
    sc.end()
    return sc


def lane_pulses():
    sc = Scenario("lane_pulses", 101)
    sc.power_up()
    sc.link_up(delays=(1, 0, 2, 3))

    # All four lane resets together, as at a PHY relock, at four lengths and at reset frames
    # 16 apart, so the write pointers that a lane could keep cover both halves of the buffer.
    # The lane clocks step to new phases after each reset. Two bursts are filling at each reset,
    # and in the first and last the higher carrier started first, so their abort reports must
    # come in carrier order whatever buffers they took.
    steps = [(3.1, 7.7, 1.9, 0.0), (0.0, 4.4, 9.2, 6.3), (8.8, 0.0, 2.6, 5.1), None]
    for index, nanoseconds in enumerate((1.0, 7.3, 60.0, 200.0)):
        sc.at(60)
        sc.burst(index, 100, 128, QPSK, terminal=index)
        sc.burst((index + 3) % 4, 250, 512, QPSK, terminal=12 + index)
        sc.burst((index + 1) % 4, 300, 512, QAM16, terminal=8 + index)
        sc.at(500 + 16 * index)
        sc.lane_pulse(0xF, nanoseconds)
        if steps[index]:
            for lane, step in enumerate(steps[index]):
                if step:
                    sc.lane_phase(lane, step)
        sc.link_up(delays=(1, 0, 2, 3))

    sc.at(60)
    sc.burst(0, 100, 128, QAM16, terminal=4)
    sc.at(420)
    sc.end()
    return sc


def lane_clocks():
    sc = Scenario("lane_clocks", 111)
    # lane clocks start 3,000 cycles after the core arms, and the lanes leave reset 100 later
    sc.power_up(lanes_idle=3000)
    sc.link_up(delays=(2, 1, 0, 3))

    # A PHY relock with the lane clocks stopped: every lane reset asserts, each lane clock makes
    # one more rising edge and stops. At reset frames 32 apart one of the two relocks leaves a
    # stale write pointer in the upper half of the buffer, if a lane kept it.
    for index in range(2):
        sc.at(60)
        sc.burst(index, 100, 128, QPSK, terminal=index)
        sc.burst(index + 2, 200, 256, QAM16, terminal=4 + index)
        sc.at(400 + 32 * index)
        sc.relock(0xF, 3000)
        sc.link_up(delays=(2, 1, 0, 3))

    sc.at(60)
    sc.burst(1, 100, 128, QAM16, terminal=8)
    sc.at(420)
    sc.end()
    return sc


RUNS = [workload, deskew, frequency, core_resets, lane_resets, link_recovery, config, lane_errors, restart_latency,
        lane_pulses, lane_clocks]


def main():
    names = sys.argv[1:]
    failed = []
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        scenario = run()
        print(scenario.generate())
        for note in contract_note(scenario):
            print("  contract:", note)
        notes, level_failed = level_notes(scenario)
        for note in notes:
            print("  level:", note)
        if scenario.checked_errors:
            failed.append(f"bit errors in checked bursts of {scenario.name}")
        if level_failed:
            failed.append(f"level sums off their bounds in {scenario.name}")
    if failed:
        sys.exit(f"gen_cases: {'; '.join(failed)}")


if __name__ == "__main__":
    main()
