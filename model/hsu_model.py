# ============================================================================
# hsu_model.py : reference model, link words to registers and frames
# ============================================================================
"""Reference model of Leine-HSU as the interface specification states it.

Times are integer picoseconds at a 10 ns core period. Timestamps are kept
unwrapped (absolute LSB counts); the 18-bit field on the link is their value
modulo 2^18. Delays that the specification leaves to the implementation
(clock crossings, pipeline depth, the end of the bank clear) are parameters,
so that an expectation can be checked for independence from them.
"""

import bisect
import collections
import dataclasses

# ----------------------------------------------------------------------------
# Constants of the specification
# ----------------------------------------------------------------------------

CORE_PS = 10000
WRAP = 1 << 18
HALF_WRAP = 1 << 17
STALE_LSB = 3 << 16
SET_ASIDE_CYCLES = 64
AHEAD_LSB = 32 * 256
BEHIND_LSB = 64 * 256
AWAY_CYCLES = 512
ON_TIME_MARGIN = 4 * 256
IDLE_MARK_CYCLES = 16
QUEUE_DEPTH = 64
SYNC_LANE_DEPTH = 32
LANE_DEPTH = 2
SYNC_BUFFER_DEPTH = 2
WINDOW_DEPTH = 6
WINDOW_MAX = 51
SHIFT_MAX = 10
CLEAR_CYCLES = 1030
FRAME_WORDS = 8192
COUNT_MAX = 65535
ID_VALUE = 0x4C485355

IDLE, HIT, SYNC, RESERVED = 0, 1, 2, 3

REGISTERS = {
    "ID": 0x00, "CONTROL": 0x01, "COMMAND": 0x02, "WINDOW": 0x03, "BINNING": 0x04,
    "IRQ_STATUS": 0x05, "IRQ_MASK": 0x06, "STATE": 0x07,
    "HITS0": 0x08, "HITS1": 0x09, "HITS2": 0x0A, "HITS3": 0x0B,
    "DROPS0": 0x0C, "DROPS1": 0x0D, "DROPS2": 0x0E, "DROPS3": 0x0F,
    "EVENTS": 0x10, "FORCED": 0x11, "SYNCLESS": 0x12, "OUT_OF_RANGE": 0x13,
    "FRAMES": 0x14, "SYNC_LOST": 0x15, "LINK_ERRORS": 0x16, "DISCARDS": 0x17,
    "SNAP_CYCLES": 0x18, "SNAP_EVENTS": 0x19, "CYCLES": 0x1A,
}

COUNTERS = ["HITS0", "HITS1", "HITS2", "HITS3", "DROPS0", "DROPS1", "DROPS2", "DROPS3",
            "EVENTS", "FORCED", "SYNCLESS", "OUT_OF_RANGE", "FRAMES", "SYNC_LOST",
            "LINK_ERRORS", "DISCARDS"]


def word(kind, channel, stamp, charge):
    return (kind << 30) | ((channel & 3) << 26) | ((stamp % WRAP) << 8) | (charge & 0xFF)


def core_edge(cycle):
    """Time of rising edge number cycle (1-based) of core_clk."""
    return cycle * CORE_PS - CORE_PS // 2


def cycle_at(time):
    """Number of core rising edges at or before time."""
    return (time + CORE_PS // 2) // CORE_PS


def anode_place(anode):
    return anode >> 2, anode & 3


def adjacent(first, second):
    row_a, column_a = anode_place(first)
    row_b, column_b = anode_place(second)
    return abs(row_a - row_b) + abs(column_a - column_b) == 1


def centroid(members):
    """Pixel number of a closing cluster; members are (anode, charge)."""
    weight = sum(charge + 1 for _, charge in members)
    column_sum = sum((charge + 1) * (anode & 3) for anode, charge in members)
    row_sum = sum((charge + 1) * (anode >> 2) for anode, charge in members)
    x = min(7, (8 * column_sum) // (3 * weight))
    y = min(7, (8 * row_sum) // (3 * weight))
    return 8 * y + x


def frame_word_of(pixel, bin_number):
    """Frame word and half (0 low, 1 high) holding a pixel and bin."""
    y, x = pixel >> 3, pixel & 7
    return 1024 * y + 8 * (bin_number >> 1) + x, bin_number & 1


# ----------------------------------------------------------------------------
# Latencies left to the implementation
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Timing:
    mark_crossing: int = 4      # core cycles from a word's last beat to the merge
    pop_crossing: int = 3       # core cycles from a pop to the link's full flag
    ring_to_core: int = 3       # core cycles from a ring execution to the core register
    core_to_link: int = 3       # core cycles from a core register to the link side
    clear_cycles: int = CLEAR_CYCLES + 3
    count_delay: int = 8        # core cycles from the merge output to the bank write
    idle_mark_lag: int = 0      # cycles an idle link's mark may wait for its snapshot


CORNERS = {
    "fast": Timing(mark_crossing=3, pop_crossing=2, ring_to_core=2, core_to_link=2,
                   clear_cycles=CLEAR_CYCLES, count_delay=7),
    "slow": Timing(mark_crossing=12, pop_crossing=9, ring_to_core=8, core_to_link=6,
                   clear_cycles=CLEAR_CYCLES + 6, count_delay=12, idle_mark_lag=IDLE_MARK_CYCLES),
    "slower": Timing(mark_crossing=20, pop_crossing=14, ring_to_core=12, core_to_link=8,
                     clear_cycles=CLEAR_CYCLES + 8, count_delay=16, idle_mark_lag=IDLE_MARK_CYCLES),
}


# ----------------------------------------------------------------------------
# Link side
# ----------------------------------------------------------------------------

class LinkSide:
    def __init__(self, index):
        self.index = index
        self.mark_valid = False
        self.mark = 0               # unwrapped
        self.written = [0, 0, 0, 0]
        self.pops = [[], [], [], []]
        self.sync_written = 0
        self.sync_pops = []

    def occupancy(self, channel, time, delay):
        seen = bisect.bisect_right(self.pops[channel], time - delay)
        return self.written[channel] - seen

    def sync_occupancy(self, time, delay):
        seen = bisect.bisect_right(self.sync_pops, time - delay)
        return self.sync_written - seen


class Cluster:
    __slots__ = ("members", "first_time", "first_order", "sync_valid", "sync_time", "newest")

    def __init__(self):
        self.members = []           # (anode, charge, time, order)


# ----------------------------------------------------------------------------
# The chip
# ----------------------------------------------------------------------------

class Chip:
    def __init__(self, timing):
        self.timing = timing
        self.cycle = 0
        self.counted = []               # (count time, frame word, half) of every histogram increment
        self.frames = []                # request time of every frame that started
        self.reset_times = []
        self.notes = collections.Counter()
        self.in_reset = True
        self._reset_state()

    # ---------------- reset -------------------------------------------------

    def _reset_state(self):
        self.registers = {name: 0 for name in COUNTERS}
        self.control = 0
        self.window = 0
        self.bin_offset = 0
        self.bin_shift = 0
        self.irq_status = 0
        self.irq_mask = 0
        self.snap_cycles = 0
        self.snap_events = 0
        self.control_history = [(0, 0)]     # (core time, CONTROL) as the link side sees it later
        self.armed = False
        self.arm_pending = False
        self.clear_end = None
        self.frame_busy_until = None
        self.frame_counted = True
        self.links = [LinkSide(n) for n in range(4)]
        self.arrivals = []                  # (visible time, sequence, link, action, payload)
        self.arrival_sequence = 0
        self.queues = [[collections.deque() for _ in range(4)] for _ in range(4)]
        self.lanes = [collections.deque() for _ in range(4)]
        self.sync_lane = collections.deque()
        self.sync_buffer = collections.deque()
        self.core_mark = [None] * 4         # unwrapped mark as the merge sees it
        self.last_advance = [0] * 4
        self.set_aside = [False] * 4
        self.joined = [False] * 4
        self.advanced = [False] * 4
        self.trusted = [False] * 4          # the last advance was on time
        self.trusted_mark = [None] * 4      # last trusted mark and the cycle that saw it
        self.trusted_cycle = [0] * 4
        self.had_trusted = [False] * 4      # a trusted mark since the reset or link reset
        self.away = [False] * 4
        self.holding = [False] * 4          # joined at or before R, R held
        self.late_all = [False] * 4         # joined after a long absence
        self.link_in_reset = [False] * 4
        self.link_release_time = [0] * 4
        self.merge_time = None
        self.sync_valid = False
        self.sync_time = 0
        self.clusters = []
        self.hit_order = 0

    def chip_reset(self, fall, rise):
        self.run_until(fall)
        self.counted = [entry for entry in self.counted if entry[0] < fall]
        self._reset_state()
        self.reset_times.append((fall, rise))
        self.in_reset = True
        self.reset_rise = rise
        self.core_release = cycle_at(rise) + 2
        self.clear_end = self.core_release + self.timing.clear_cycles
        self.cycle_reset = self.core_release

    # ---------------- ring --------------------------------------------------

    def ring_write(self, time, address, data):
        at = time + self.timing.ring_to_core * CORE_PS
        self.run_until(at)
        if self.in_reset:
            return
        if address == REGISTERS["CONTROL"]:
            previous = self.control
            self.control = data & 0xFF1
            for n in range(4):
                if (self.control >> (8 + n)) & 1 and not (previous >> (8 + n)) & 1:
                    self._link_reset(n)
                if not (self.control >> (8 + n)) & 1 and (previous >> (8 + n)) & 1:
                    self.link_in_reset[n] = False
                    # words whose first beat comes on the fourth link edge after the execution are taken
                    self.link_release_time[n] = time
                if not (self.control >> (4 + n)) & 1:
                    self._forget(n)
            if (self.control & 1) and not (previous & 1):
                self.arm_pending = True
            if not (self.control & 1):
                self.arm_pending = False
                if self.armed:
                    self.armed = False
                    self.sync_valid = False
            self._try_arm()
            self._publish(at)
        elif address == REGISTERS["COMMAND"]:
            if data & 2:
                self.snap_cycles = self._cycles()
                self.snap_events = self.registers["EVENTS"]
            if data & 1:
                self._frame_request(time, at)
        elif address == REGISTERS["WINDOW"]:
            self.window = min(data & 0x3F, WINDOW_MAX)
        elif address == REGISTERS["BINNING"]:
            self.bin_offset = data & 0x3FFFF
            self.bin_shift = min((data >> 24) & 0xF, SHIFT_MAX)
        elif address == REGISTERS["IRQ_STATUS"]:
            self.irq_status &= ~(data & 0xFF)
        elif address == REGISTERS["IRQ_MASK"]:
            self.irq_mask = data & 0xFF

    def ring_read(self, time, address):
        self.run_until(time + self.timing.ring_to_core * CORE_PS)
        return self.register(address)

    def register(self, address):
        names = {value: key for key, value in REGISTERS.items()}
        name = names.get(address)
        if name is None or name == "COMMAND":
            return 0
        if name == "ID":
            return ID_VALUE
        if name == "CONTROL":
            return self.control
        if name == "WINDOW":
            return self.window
        if name == "BINNING":
            return self.bin_offset | (self.bin_shift << 24)
        if name == "IRQ_STATUS":
            return self.irq_status
        if name == "IRQ_MASK":
            return self.irq_mask
        if name == "STATE":
            return self.state()
        if name == "SNAP_CYCLES":
            return self.snap_cycles
        if name == "SNAP_EVENTS":
            return self.snap_events
        if name == "CYCLES":
            return self._cycles()
        return self.registers[name] & 0xFFFFFFFF

    def state(self):
        value = int(self.armed) | (int(self.clearing()) << 1) | (int(self.frame_busy()) << 2)
        for n in range(4):
            value |= int(self.set_aside[n]) << (4 + n)
            value |= int(self.core_mark[n] is not None) << (8 + n)
        return value

    def irq(self):
        return int((self.irq_status & self.irq_mask) != 0)

    def _cycles(self):
        return max(0, self.cycle - self.cycle_reset)

    def clearing(self):
        return self.clear_end is not None and self.cycle < self.clear_end

    def frame_busy(self):
        return self.frame_busy_until is not None and self.cycle < self.frame_busy_until

    def _publish(self, time):
        """CONTROL with the arm in effect, as the link side will see it."""
        value = (self.control & ~1) | int(self.armed)
        if self.control_history[-1][1] != value:
            self.control_history.append((time, value))

    def _try_arm(self):
        if self.arm_pending and not self.clearing() and not self.in_reset:
            self.arm_pending = False
            self.armed = True
            self.sync_valid = False
            now = core_edge(self.cycle)
            self.links[0].sync_pops.extend([now] * len(self.sync_lane))
            self.sync_lane.clear()
            self.sync_buffer.clear()
            self.clusters = []

            # A set-aside link takes no part in the restart. With no link in the merge, R stays
            # unset until the first link joins.
            self.merge_time = self._start_time()
            self._publish(core_edge(self.cycle))

    def _start_time(self):
        """Earliest of the marks of the links in the merge and of the hits waiting for them in their
        lane buffers. A set-aside link's mark and waiting hits are left out, and so are the waiting hits
        of a link back after a long absence, since they are all late. None with no link in the merge."""
        times = []
        for n in range(4):
            if self._live(n):
                times.append(self.core_mark[n])
                if not self.late_all[n]:
                    times += [entry[0] for entry in self.lanes[n]]
        return min(times) if times else None

    # ---------------- frames ------------------------------------------------

    def strobe(self, time, counted=True):
        at = time + 3 * CORE_PS
        self.run_until(at)
        self._frame_request(time, at, counted)

    def _frame_request(self, request, at, counted=True):
        if self.in_reset or self.clearing() or self.frame_busy():
            self.notes["frame request ignored"] += 1
            return False
        start = cycle_at(at)
        if counted:
            self.frames.append(request)
        else:
            self.notes["frame ended by reset"] += 1
        self.frame_counted = counted
        self.frame_busy_until = start + 4 * FRAME_WORDS + 32
        return True

    def _end_frames(self):
        if self.frame_busy_until is not None and self.cycle == self.frame_busy_until:
            if not self.frame_counted:
                raise ValueError("a frame that a chip reset should end has completed")
            self.registers["FRAMES"] += 1
            self.irq_status |= 1

    # ---------------- link side ---------------------------------------------

    def _link_control(self, time):
        """CONTROL as the link side sees it at time."""
        index = bisect.bisect_right(self.control_history, (time - self.timing.core_to_link * CORE_PS, 1 << 40)) - 1
        return self.control_history[max(index, 0)][1]

    def _link_reset(self, n):
        self.link_in_reset[n] = True
        self.links[n] = LinkSide(n)
        self.arrivals = [entry for entry in self.arrivals if entry[2] != n]
        for channel in range(4):
            self.queues[n][channel].clear()
        self.lanes[n].clear()
        if n == 0:
            self.sync_lane.clear()
            self.sync_buffer.clear()
        self.had_trusted[n] = False
        self.away[n] = False
        self._forget(n)

    def _forget(self, n):
        self.core_mark[n] = None
        self.set_aside[n] = False
        self.joined[n] = False
        self.trusted_mark[n] = None
        self.holding[n] = False
        self.late_all[n] = False

    def link_error(self, time, n):
        """A framing error on link n, found at time."""
        self.run_until(time)
        if self.in_reset or self.link_in_reset[n]:
            return
        if not (self._link_control(time) >> (4 + n)) & 1:
            return
        self._arrive(time, n, "count", "LINK_ERRORS")

    def link_word(self, first, last, n, value, stamp):
        """A whole word on link n: first beat sampled at first, last beat at last; stamp is unwrapped."""
        self.run_until(last)
        assert stamp % WRAP == (value >> 8) & 0x3FFFF
        if self.in_reset or self.link_in_reset[n]:
            return
        if first <= self.link_release_time[n]:
            return
        control = self._link_control(last)
        link = self.links[n]
        if not (control >> (4 + n)) & 1:
            link.mark_valid = False
            return
        kind = value >> 30
        channel = (value >> 26) & 3
        charge = value & 0xFF
        if kind == RESERVED or (kind == SYNC and n != 0):
            self._arrive(last, n, "count", "LINK_ERRORS")
            return
        if link.mark_valid and ((stamp - link.mark) % WRAP) >= HALF_WRAP:
            self._arrive(last, n, "count", "LINK_ERRORS")
            return
        link.mark_valid = True
        link.mark = stamp
        delay = self.timing.pop_crossing * CORE_PS
        if kind == IDLE:
            # The slow corners take the latest snapshot that the pacing of an idle link allows
            if self.timing.idle_mark_lag and self._link_empty(link, last, delay):
                self._arrive(last + self.timing.idle_mark_lag * CORE_PS, n, "paced", stamp)
            else:
                self._arrive(last, n, "mark", stamp)
            return
        if not control & 1:
            self._arrive(last, n, "discard", stamp)
            return
        if kind == HIT:
            if link.occupancy(channel, last, delay) >= QUEUE_DEPTH:
                self._arrive(last, n, "full", stamp)
                return
            link.written[channel] += 1
            self._arrive(last, n, "hit", (stamp, channel, charge))
            return
        free = SYNC_LANE_DEPTH - link.sync_occupancy(last, delay)
        if free >= 2:
            link.sync_written += 1
            self._arrive(last, n, "sync", (stamp, False))
        elif free == 1:
            link.sync_written += 1
            self._arrive(last, n, "sync", (stamp, True))
            self._arrive(last, n, "count", "SYNC_LOST")
        else:
            self._arrive(last, n, "lost", stamp)

    def _link_empty(self, link, time, delay):
        return (all(link.occupancy(channel, time, delay) == 0 for channel in range(4))
                and link.sync_occupancy(time, delay) == 0)

    def link_stop(self, time, n):
        """Link n's clock stops at time. A paced mark whose snapshot falls after the stop never crosses."""
        self.run_until(time)
        snapshot = self.timing.mark_crossing * CORE_PS
        self.arrivals = [entry for entry in self.arrivals
                         if not (entry[2] == n and entry[3] == "paced" and entry[0] - snapshot > time)]

    def _arrive(self, time, n, action, payload):
        visible = time + self.timing.mark_crossing * CORE_PS
        self.arrival_sequence += 1
        self.arrivals.append((visible, self.arrival_sequence, n, action, payload))

    # ---------------- core cycle loop ---------------------------------------

    def run_until(self, time):
        while core_edge(self.cycle + 1) <= time:
            self.cycle += 1
            self._step()

    def _step(self):
        now = core_edge(self.cycle)
        if self.in_reset:
            if self.cycle >= self.core_release:
                self.in_reset = False
            else:
                return
        self._try_arm()
        self._end_frames()
        self._take_arrivals(now)
        self._watch_marks()
        self._merge_and_combine(now)

    def _take_arrivals(self, now):
        if not self.arrivals:
            return
        self.arrivals.sort()
        taken = 0
        for visible, _, n, action, payload in self.arrivals:
            if visible > now:
                break
            taken += 1
            if action == "count":
                self._count(payload)
                continue
            if action == "hit":
                # a hit whose mark is not on time was held through a clock stop
                stamp, channel, charge = payload
                self._mark(n, stamp)
                self.queues[n][channel].append((stamp, charge, not self.trusted[n]))
                continue
            if action == "sync":
                stamp = payload[0]
                self.sync_lane.append(payload)
            else:
                stamp = payload
                counter = {"full": "DROPS%d" % n, "lost": "SYNC_LOST", "discard": "DISCARDS"}.get(action)
                if counter:
                    self._count(counter)
            self._mark(n, stamp)
        del self.arrivals[:taken]
        for n in range(4):
            if self.advanced[n]:
                self.advanced[n] = False
                self._join(n, now)

    def _count(self, name):
        self.registers[name] += 1
        if name == "LINK_ERRORS":
            self.irq_status |= 2
        elif name.startswith("DROPS"):
            self.irq_status |= 4
        elif name == "SYNC_LOST":
            self.irq_status |= 8

    def _mark(self, n, stamp):
        if not (self.control >> (4 + n)) & 1:
            return
        previous = self.core_mark[n]
        if previous is None or stamp > previous:
            self.core_mark[n] = stamp
            self.last_advance[n] = self.cycle
            self.advanced[n] = True
            self.trusted[n] = self._live(n) or self.trusted_mark[n] is None or self._on_time(n, stamp)
            if not self.trusted[n]:
                return
            # The time since the last trusted mark runs on through a disable, which keeps the queues.
            if not self._live(n) and self.had_trusted[n] and self.cycle - self.trusted_cycle[n] >= AWAY_CYCLES:
                self.away[n] = True
            self.had_trusted[n] = True
            self.trusted_mark[n] = stamp
            self.trusted_cycle[n] = self.cycle

    def _on_time(self, n, stamp):
        """The mark lies within 32 core cycles ahead of and 64 behind the time that the link should have
        reached since its last trusted mark. The chip takes the offset modulo 2^18, so a mark held through
        a stop of nearly a whole number of wraps would look on time there, and its crossing latencies move
        the offset by a few cycles. The cases avoid both, within a margin beyond the corners."""
        expected = self.trusted_mark[n] + 256 * (self.cycle - self.trusted_cycle[n])
        offset = stamp - expected
        on_time = -BEHIND_LSB <= offset <= AHEAD_LSB
        if on_time != ((offset + BEHIND_LSB) % WRAP <= BEHIND_LSB + AHEAD_LSB):
            raise ValueError("link %d mark %d lies a whole number of wraps from its expected time" % (n, stamp))
        if min(abs(offset - AHEAD_LSB), abs(offset + BEHIND_LSB)) < ON_TIME_MARGIN:
            raise ValueError("link %d mark %d lies %d LSB from its expected time, at the edge of the window"
                             % (n, stamp, offset))
        return on_time

    def _join(self, n, now):
        """A link that is out joins on a mark that advanced on time, wherever the mark lies against R. One
        that joins at or before R holds R (see _hold), and one that joins 512 cycles or more after its
        last trusted mark drops every word it holds.

        While R is unset, as after an arming that found no link in the merge, a link that is out joins on
        its first advance and R then starts at the earliest of its mark and its waiting hits, so those
        hits pass. A set-aside link is released only by an advance on time, so a word held through a
        clock stop neither releases it nor starts R, and the hits that it held are dropped as late when
        the link joins. A link that starts R 512 cycles or more after its last trusted mark starts it at
        its mark and drops every word it holds, as at any other join after a long absence.

        Times are unwrapped here, so words that a link held through a stop are judged by their true time.
        The chip takes the same decisions modulo 2^18 from the cycles since the link's last trusted mark,
        and _on_time stops a case that would leave them open."""
        if self.joined[n] and not self.set_aside[n]:
            return
        if self.link_in_reset[n] or not (self.control >> (4 + n)) & 1:
            return
        if self.set_aside[n] and not self.trusted[n]:
            return
        if self.merge_time is not None:
            if not self.trusted[n]:
                return
            self.holding[n] = True
            self.late_all[n] = self.away[n]
        elif self.away[n]:
            self.holding[n] = True
            self.late_all[n] = True
        else:
            self._drop_held(n, now)
        self.away[n] = False
        self.joined[n] = True
        self.set_aside[n] = False

    def _drop_held(self, n, now):
        """R starts on this link: the hits that it held through a clock stop are dropped as late."""
        for channel in range(4):
            queue = self.queues[n][channel]
            for entry in [entry for entry in queue if entry[2]]:
                queue.remove(entry)
                self.links[n].pops[channel].append(now)
                self._count("DROPS%d" % n)
        for entry in [entry for entry in self.lanes[n] if entry[3]]:
            self.lanes[n].remove(entry)
            self._count("DROPS%d" % n)
        self._fill_lanes(now)

    def _hold(self, now):
        """A link that has joined holds R until its bound lies strictly after R, and meanwhile its words at
        or before R are dropped as late; on link 0 a SYNC among them leaves as a loss marker. After a long
        absence every word is dropped until its queues and lane buffer first run empty with the mark
        after R. Returns whether R is held."""
        held = False
        for n in range(4):
            if not self.holding[n]:
                continue
            if not self._live(n):
                self.holding[n] = False
                self.late_all[n] = False
                continue
            late_all = self.late_all[n]
            while True:
                self._fill_lanes(now)
                lane = self.lanes[n]
                if not lane or not (late_all or lane[0][0] <= self.merge_time):
                    break
                lane.popleft()
                self._count("DROPS%d" % n)
            if n == 0:
                while self.sync_buffer and (late_all or self.sync_buffer[0][0] <= self.merge_time):
                    self.sync_buffer.popleft()
                    self.sync_valid = False
                    self._fill_lanes(now)
            words = bool(self.lanes[n]) or any(self.queues[n])
            if n == 0:
                words = words or bool(self.sync_buffer)
            if late_all:
                caught_up = not words and self.core_mark[n] > self.merge_time
            else:
                caught_up = self._bound(n) > self.merge_time
            if caught_up:
                self.holding[n] = False
                self.late_all[n] = False
            else:
                held = True
        return held

    def _late_sync(self, entry):
        stamp, marker = entry
        return (self.merge_time, True) if stamp < self.merge_time else entry

    def _watch_marks(self):
        for n in range(4):
            if self.core_mark[n] is None or self.set_aside[n]:
                continue
            if not self.joined[n]:
                continue
            if self.cycle - self.last_advance[n] >= SET_ASIDE_CYCLES:
                self.set_aside[n] = True
                self.irq_status |= 1 << (4 + n)
                if n == 0:
                    self.sync_valid = False

    def _live(self, n):
        return (self.core_mark[n] is not None and (self.control >> (4 + n)) & 1 and self.joined[n]
                and not self.set_aside[n] and not self.link_in_reset[n])

    def _fill_lanes(self, now):
        """Each link node moves its earliest queue heads into its two-entry lane buffer. A head at the
        link's mark waits while a lower channel is empty, since that channel may still bring a hit at
        the same time, which must leave first."""
        for n in range(4):
            lane = self.lanes[n]
            while len(lane) < LANE_DEPTH:
                heads = [(queue[0][0], channel) for channel, queue in enumerate(self.queues[n]) if queue]
                if not heads:
                    break
                stamp, channel = min(heads)
                mark = self.core_mark[n]
                if mark is not None and stamp >= mark and not all(self.queues[n][:channel]):
                    break
                _, charge, held = self.queues[n][channel].popleft()
                self.links[n].pops[channel].append(now)
                lane.append((stamp, channel, charge, held))
        while len(self.sync_buffer) < SYNC_BUFFER_DEPTH and self.sync_lane:
            self.sync_buffer.append(self.sync_lane.popleft())
            self.links[0].sync_pops.append(now)

    def _bound(self, n, with_sync=True):
        heads = [self.lanes[n][0][0]] if self.lanes[n] else []
        heads += [queue[0][0] for queue in self.queues[n] if queue]
        if n == 0 and with_sync and self.sync_buffer:
            heads.append(self.sync_buffer[0][0])
        return min(heads) if heads else self.core_mark[n]

    def _drop_old_heads(self, now):
        for n in range(4):
            mark = self.core_mark[n]
            if mark is None:
                continue
            lane = self.lanes[n]
            while lane:
                stamp = lane[0][0]
                late = self._live(n) and self.merge_time is not None and stamp < self.merge_time <= mark
                stale = mark - stamp > STALE_LSB
                if not (late or stale):
                    break
                lane.popleft()
                self._count("DROPS%d" % n)
                self._fill_lanes(now)

    def _merge_and_combine(self, now):
        self._fill_lanes(now)
        if self.merge_time is None and self.armed:
            self.merge_time = self._start_time()
        self._drop_old_heads(now)
        if self.merge_time is not None and self._hold(now):
            self._combine(None)
            return
        live = [n for n in range(4) if self._live(n)]
        took_hit = None

        # SYNC lane, first in tie order; it waits while link 0 is out, and a SYNC before R is a loss marker
        if self.sync_buffer and 0 in live:
            stamp, marker = self._late_sync(self.sync_buffer[0]) if self.merge_time is not None else self.sync_buffer[0]
            ready = all(stamp <= self._bound(n, with_sync=False) for n in live if n != 0)
            ready = ready and not (self.lanes[0] and self.lanes[0][0][0] < stamp)
            if ready:
                self.sync_buffer.popleft()
                if marker:
                    self.sync_valid = False
                else:
                    self.sync_valid = self.armed
                    self.sync_time = stamp
                self.merge_time = stamp if self.merge_time is None else max(self.merge_time, stamp)

        # earliest lane head among live links; a set-aside link's hits wait
        best = None
        for n in live:
            if not self.lanes[n]:
                continue
            stamp, channel = self.lanes[n][0][:2]
            key = (stamp, 4 * n + channel)
            if best is None or key < best[0]:
                best = (key, n)
        if best is not None:
            (stamp, anode), n = best
            ready = not (self.sync_buffer and not stamp < self.sync_buffer[0][0])
            for other in live:
                if other == n:
                    continue
                bound = self._bound(other, with_sync=False)
                if other < n and not stamp < bound:
                    ready = False
                if other > n and not stamp <= bound:
                    ready = False
            if ready:
                charge = self.lanes[n].popleft()[2]
                self._count("HITS%d" % n)
                took_hit = (anode, charge, stamp)
                self.merge_time = stamp if self.merge_time is None else max(self.merge_time, stamp)
        self._fill_lanes(now)

        # R advances to the earliest live bound when nothing waits before it
        if took_hit is None and live:
            target = min(self._bound(n) for n in live)
            if self.merge_time is None or target > self.merge_time:
                self.merge_time = target

        if self.sync_valid and self.merge_time is not None and self.merge_time - self.sync_time >= HALF_WRAP:
            self.sync_valid = False
        if not self.armed:
            self.sync_valid = False
        self._combine(took_hit)

    # ---------------- combiner and binner -----------------------------------

    def _combine(self, hit):
        window = self.window
        if hit is None:
            if self.merge_time is not None:
                for cluster in [c for c in self.clusters if self.merge_time - c.newest > window]:
                    self._close(cluster, forced=False)
            return
        anode, charge, stamp = hit
        for cluster in [c for c in self.clusters if stamp - c.newest > window]:
            self._close(cluster, forced=False)
        while sum(len(c.members) for c in self.clusters) >= WINDOW_DEPTH:
            oldest = min(self.clusters, key=lambda c: min(m[3] for m in c.members))
            self._close(oldest, forced=True)
        self.hit_order += 1
        joined = [c for c in self.clusters
                  if any(adjacent(anode, m[0]) and stamp - m[2] <= window for m in c.members)]
        if joined:
            target = min(joined, key=lambda c: c.first_order)
            for other in joined:
                if other is target:
                    continue
                target.members.extend(other.members)
                if other.first_order < target.first_order:
                    target.first_order, target.first_time = other.first_order, other.first_time
                    target.sync_valid, target.sync_time = other.sync_valid, other.sync_time
                self.clusters.remove(other)
            target.members.append((anode, charge, stamp, self.hit_order))
            target.newest = max(target.newest, stamp)
        else:
            cluster = Cluster()
            cluster.members = [(anode, charge, stamp, self.hit_order)]
            cluster.first_time = stamp
            cluster.first_order = self.hit_order
            cluster.sync_valid = self.sync_valid
            cluster.sync_time = self.sync_time
            cluster.newest = stamp
            self.clusters.append(cluster)

    def _close(self, cluster, forced):
        self.clusters.remove(cluster)
        if forced:
            self._count("FORCED")
        pixel = centroid([(m[0], m[1]) for m in cluster.members])
        if not cluster.sync_valid:
            self._count("SYNCLESS")
            return
        distance = ((cluster.first_time - cluster.sync_time) % WRAP) - self.bin_offset
        if distance < 0 or distance >= (256 << self.bin_shift):
            self._count("OUT_OF_RANGE")
            return
        bin_number = distance >> self.bin_shift
        self._count("EVENTS")
        word_index, half = frame_word_of(pixel, bin_number)
        self.counted.append((core_edge(self.cycle + self.timing.count_delay), word_index, half))


# ----------------------------------------------------------------------------
# Frame images
# ----------------------------------------------------------------------------

def read_window(request, word_index, early=40, late=80):
    """Earliest and latest time at which a frame requested at request reads a word."""
    base = request + 4 * word_index * CORE_PS
    return base - early * CORE_PS, base + late * CORE_PS


def frame_images(counted, frames, resets, slack):
    """Lowest and highest content of every frame, as {frame: (low, high)} of 8192-word lists.

    An increment counted at time t on word w lands in the first frame whose read
    of w comes after t. Increments within slack of a read may land on either side.
    A chip reset clears everything counted before it.
    """
    boundaries = sorted([(request, "frame", index) for index, request in enumerate(frames)]
                        + [(fall, "reset", None) for fall, _ in resets])
    by_word = collections.defaultdict(list)
    for time, word_index, half in counted:
        by_word[word_index].append((time, half))
    images = {index: ([0] * FRAME_WORDS, [0] * FRAME_WORDS) for index in range(len(frames))}
    for word_index in range(FRAME_WORDS):
        events = by_word.get(word_index, [])
        windows = []
        for time, kind, index in boundaries:
            if kind == "reset":
                windows.append((time, time, None))
            else:
                low, high = read_window(time, word_index)
                windows.append((low - slack, high + slack, index))
        previous = (-1 << 60, -1 << 60)
        for early, late, index in windows:
            if index is not None:
                certain = [0, 0]
                possible = [0, 0]
                for time, half in events:
                    if previous[1] < time < early:
                        certain[half] += 1
                    if previous[0] <= time <= late:
                        possible[half] += 1
                low = min(certain[0], COUNT_MAX) | (min(certain[1], COUNT_MAX) << 16)
                high = min(possible[0], COUNT_MAX) | (min(possible[1], COUNT_MAX) << 16)
                images[index][0][word_index] = low
                images[index][1][word_index] = high
            previous = (early, late)
    return images


def sum_images(counted, frames, resets, slack, first):
    """Lowest and highest sum of frames first and first + 1."""
    requests = [frames[first], frames[first + 1]]
    before = frames[first - 1] if first > 0 else None
    resets_before = [fall for fall, _ in resets if fall < requests[0]]
    low_image = [0] * FRAME_WORDS
    high_image = [0] * FRAME_WORDS
    by_word = collections.defaultdict(list)
    for time, word_index, half in counted:
        by_word[word_index].append((time, half))
    for word_index, events in by_word.items():
        start_low, start_high = -1 << 60, -1 << 60
        if before is not None:
            early, late = read_window(before, word_index)
            start_low, start_high = early - slack, late + slack
        if resets_before and resets_before[-1] > start_high:
            start_low = start_high = resets_before[-1]
        early, late = read_window(requests[1], word_index)
        early, late = early - slack, late + slack
        certain = [0, 0]
        possible = [0, 0]
        for time, half in events:
            if start_high < time < early:
                certain[half] += 1
            if start_low <= time <= late:
                possible[half] += 1
        low_image[word_index] = certain[0] | (certain[1] << 16)
        high_image[word_index] = possible[0] | (possible[1] << 16)
    return low_image, high_image
