"""Butare-JBM reference model"""

import collections

PAGES = 512
CIRCUITS = 256
PAGE_BYTES = 16
HELD_LANE_LIMIT = 3
SILENCE_LIMIT = 4
ID_VALUE = 0x4A424D02
# lane FIFO full flag: the margin N in lane cycles, and the start bit errors allowed in any eight lane cycles
FULL_MARGIN = 12
START_ERROR_SPAN = 8
START_ERRORS_MOST = 2
RESET_LANE_CYCLES = 8
RESET_CORE_CYCLES = 12
CONTROL_RESET = 0xFF | (8 << 8) | (2 << 16) | (4 << 20) | (10 << 24)

ADDRESS = {
    "ID": 0x000,
    "CONTROL": 0x001,
    "PAGES": 0x002,
    "STATUS": 0x003,
    "ACCEPTED": 0x010,
    "LOST": 0x011,
    "LATE": 0x012,
    "DUPLICATE": 0x013,
    "MALFORMED": 0x014,
    "TRUNCATED": 0x015,
    "OVERFLOW": 0x016,
    "NOPAGE": 0x017,
    "DISABLED": 0x018,
    "RESYNC": 0x019,
    "UNDERRUN": 0x01A,
    "REPEATS": 0x01B,
    "DROPS": 0x01C,
    "FRAMING": 0x01D,
    "SPACING": 0x01E,
}
COUNTERS = [name for name, address in ADDRESS.items() if address >= 0x010]
CIRCUIT_BASE = 0x100


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value >= 2048 else value


def payload_word(circuit, sequence, index, salt=0):
    """Payload word that the testbench sends, the same formula as tb/butare_jbm_tb.sv."""
    mask = 0xFFFFFFFF
    value = ((circuit & 0xFF) << 24) ^ ((sequence & 0xFFFF) << 8) ^ ((salt & 0xFF) << 5) ^ (index & 0x1F)
    value = (value * 0x9E3779B1) & mask
    value ^= value >> 15
    value = (value * 0x85EBCA77) & mask
    value ^= value >> 13
    return value


def control_word(circuit, sequence, length, extra=0):
    return (circuit & 0xFF) | ((sequence & 0xFFFF) << 8) | ((length & 0x1F) << 24) | ((extra & 0x7) << 29)


class Page:
    __slots__ = ("position", "data", "fill", "restart", "next")

    def __init__(self, position):
        self.position = position & 0xFFF
        self.data = []
        self.fill = 0
        self.restart = False
        self.next = None

    @property
    def words(self):
        return len(self.data) // 4

    @property
    def end(self):
        return len(self.data) + 4 * self.fill


class Circuit:
    def __init__(self):
        self.enabled = False
        self.length = 0
        self.arrival_active = False
        self.playout_active = False
        self.expected = 0
        self.tail = None
        self.slots = [(0, 0)] * 4
        self.tag = 0
        self.silence = SILENCE_LIMIT
        self.desired = None
        self.last_delay = 0
        self.head = None
        self.offset = 0
        self.starting = False
        self.slipped = False
        self.restart_pending = False
        self.repeats = 0
        self.drops = 0
        self.played = 0

    def chain(self):
        page = self.head
        pages = []
        while page is not None:
            pages.append(page)
            if page is self.tail:
                break
            page = page.next
        return pages

    def play_position(self):
        return (self.head.position + self.offset) & 0xFFF

    def buffered_bytes(self):
        """Stream bytes from the play position to the end of the chain (fill included)."""
        total = 0
        for page in self.chain():
            total += page.end
        return total - self.offset


class Model:
    """Transaction-level behaviour of the block as seen at its ports."""

    def __init__(self, lanes_at_core_period=False):
        self.lane_reset_seen = False
        self.lanes_at_core_period = lanes_at_core_period
        self.core_reset(stale_words=0)

    # resets

    def core_reset(self, stale_words=8):
        self.control = CONTROL_RESET
        self.arrivals = []
        self.counters = {name: [0, 0] for name in COUNTERS}
        self.frame = 0
        self.wide_frame = 0
        self.free = PAGES
        self.circuits = [Circuit() for _ in range(CIRCUITS)]
        self.last_served = None
        self.lanes = [collections.deque() for _ in range(4)]
        self.held = False
        self.held_lanes = 0
        self.extra = 0
        self.hunting = False
        self.remaining = 0
        self.skipping = False
        self.packet = None
        # Lane words that reach the core after the release are discarded up to the
        # next control word, and whether each is counted as FRAMING is open.
        self.discarding = True
        self.counters["FRAMING"][1] += stale_words
        # A core reset alone leaves a lane FIFO that filled as it is, and the core can see it full again.
        self.fifo_may_be_full = getattr(self, "fifo_may_be_full", False)
        self.full = None if self.fifo_may_be_full else 0
        self.full_reason = "a core reset alone after a lane FIFO filled" if self.fifo_may_be_full else None
        self.start_pins()

    def lane_reset(self):
        # A lane FIFO that filled may still be seen full until the core has emptied it in the lane reset.
        if self.full != 0:
            self.full = None
            self.full_reason = "a lane reset is clearing STATUS[2]"
        self.start_pins()
        for lane in self.lanes:
            lane.clear()
        self.held = False
        self.extra = 0
        if self.remaining > 0 and not self.skipping:
            self.count("TRUNCATED")
        self.remaining = 0
        self.skipping = False
        self.packet = None

    def lane_reset_release(self, lane_cycles, core_cycles):
        """rx_rst_n released after the given time asserted, with every lane clock running."""
        long_enough = lane_cycles >= RESET_LANE_CYCLES and core_cycles >= RESET_CORE_CYCLES
        if self.fifo_may_be_full and not long_enough:
            self.unpromised("a lane reset shorter than 8 lane cycles and 12 core cycles after a lane FIFO filled")
            return
        self.full = 0
        self.full_reason = None
        self.fifo_may_be_full = False
        self.start_pins()

    # lane FIFO full flag, from the lane cycles at the pins

    def start_pins(self):
        self.pin_cycle = 0
        self.start_errors = collections.deque()
        self.silent = [[0] * 4 for _ in range(4)]

    def unpromised(self, reason):
        if self.full == 0:
            self.full = None
            self.full_reason = reason

    def set_full(self, reason):
        self.full = 1
        self.full_reason = reason
        self.fifo_may_be_full = True

    def pins(self, valid, starts=0):
        """One lane cycle at the pins, with the valid bit set on the lanes of valid and the start bits of starts."""
        self.pin_cycle += 1
        for lane in range(4):
            for other in range(4):
                if not valid >> lane & 1 and valid >> other & 1:
                    self.silent[lane][other] += 1
                    if self.silent[lane][other] >= FULL_MARGIN:
                        self.set_full("lane %d gave no valid lane cycle for %d lane cycles while lane %d received"
                                      % (lane, FULL_MARGIN, other))
                else:
                    self.silent[lane][other] = 0
        if valid not in (0, 0xF):
            self.unpromised("the valid bit differed between lanes")
            return
        if valid and starts & 0xF not in (0, 0xF):
            self.start_errors.append(self.pin_cycle)
            while self.start_errors[0] <= self.pin_cycle - START_ERROR_SPAN:
                self.start_errors.popleft()
            if self.lanes_at_core_period:
                self.unpromised("a start bit error with the lane clocks at the core period")
            elif len(self.start_errors) > START_ERRORS_MOST:
                self.unpromised("%d start bit errors in %d lane cycles" % (len(self.start_errors), START_ERROR_SPAN))

    def pins_idle(self, count):
        for _ in range(count):
            self.pins(0)

    def core_clock_stop(self, valid_cycles):
        """core_clk held while the lanes carry the given number of valid lane cycles."""
        if valid_cycles >= FULL_MARGIN:
            self.set_full("core_clk stopped for %d valid lane cycles" % valid_cycles)
        else:
            self.unpromised("core_clk stopped for %d valid lane cycles, fewer than %d" % (valid_cycles, FULL_MARGIN))

    # configuration fields

    @property
    def idle(self):
        return self.control & 0xFF

    @property
    def guard(self):
        return (self.control >> 8) & 0xFF

    @property
    def hysteresis(self):
        return (self.control >> 16) & 0xF

    @property
    def gap_limit(self):
        return (self.control >> 20) & 0xF

    @property
    def window_shift(self):
        return (self.control >> 24) & 0xF

    def count(self, name, low=1, high=None):
        self.counters[name][0] += low
        self.counters[name][1] += low if high is None else high

    def counter_range(self, name):
        low, high = self.counters[name]
        return low & 0xFFFFFFFF, high & 0xFFFFFFFF

    # frame strobe

    def frame_strobe(self):
        window = self.subwindow()
        self.frame = (self.frame + 1) & 0xFFF
        self.wide_frame += 1
        self.count_silence(window)

    def count_silence(self, window):
        """Raise every circuit's silence count below the limit once the sub-window index has moved."""
        if self.subwindow() == window:
            return
        for circuit in self.circuits:
            if circuit.silence < SILENCE_LIMIT:
                circuit.silence += 1

    def subwindow(self):
        return (self.wide_frame >> self.window_shift) & 7

    # lanes, alignment and parser

    def lane_cycle(self, word, start_mask=0xF):
        for lane in range(4):
            self.lanes[lane].append(((start_mask >> lane) & 1, (word >> (8 * lane)) & 0xFF))
        while all(self.lanes):
            starts = sum(lane[0][0] << index for index, lane in enumerate(self.lanes))
            if starts in (0, 0xF):
                value = 0
                for lane in range(4):
                    value |= self.lanes[lane].popleft()[1] << (8 * lane)
                if starts and self.held:
                    # A control word joined after a hold realigns the lanes, but its packet is discarded.
                    self.held = False
                    self.hunting = True
                    self.count("FRAMING")
                elif starts:
                    self.hunting = False
                    self.extra = 0
                    self.parse(True, value)
                elif self.hunting:
                    self.count("FRAMING")
                else:
                    self.parse(False, value)
                continue
            if self.held:
                pops = self.held_lanes
                self.held = False
                self.hunting = True
            elif self.balanced(~starts & 0xF):
                pops = ~starts & 0xF
                self.held = True
                self.held_lanes = starts
            elif self.balanced(starts):
                pops = starts
                self.hunting = True
            else:
                pops = 0xF
                self.hunting = True
            for lane in range(4):
                if pops >> lane & 1:
                    self.lanes[lane].popleft()
            self.extra = self.popped(pops)
            self.count("FRAMING")
        # A lane held further ahead can fill its FIFO, whose sides see each other's pointers two edges late,
        # and which lane cycles it then loses is not fixed.
        lead = max(len(lane) for lane in self.lanes)
        if lead > HELD_LANE_LIMIT:
            raise ValueError("a held lane is %d lane cycles ahead of the others" % lead)

    def popped(self, pops):
        # Lanes that popped one word more than the others since the four last showed a start together
        counts = [(self.extra >> lane & 1) + (pops >> lane & 1) for lane in range(4)]
        if min(counts) > 0:
            counts = [count - 1 for count in counts]
        return sum(count << lane for lane, count in enumerate(counts))

    def balanced(self, pops):
        counts = [(self.extra >> lane & 1) + (pops >> lane & 1) for lane in range(4)]
        return max(counts) - min(counts) <= 1

    def parse(self, start, word):
        if self.discarding:
            if not start:
                return
            self.discarding = False
        if start:
            if self.remaining > 0 and not self.skipping:
                self.count("TRUNCATED")
            length = (word >> 24) & 0x1F
            self.packet = {"circuit": word & 0xFF, "sequence": (word >> 8) & 0xFFFF, "length": length, "words": []}
            self.remaining = length
            self.skipping = length == 0 or length > 16
            if self.skipping:
                self.count("MALFORMED")
            return
        if self.remaining == 0:
            self.count("FRAMING")
            return
        self.remaining -= 1
        if self.skipping:
            self.skipping = self.remaining > 0
            return
        self.packet["words"].append(word)
        if self.remaining == 0:
            self.arrive(self.packet)

    # packet checks

    def pages_needed(self, circuit, mode, length):
        if mode == "append":
            used = circuit.tail.words
            return max(0, -(-(length - (4 - used)) // 4))
        return -(-length // 4)

    def arrive(self, packet):
        """Check one complete packet in the order of the interface; returns its outcome."""
        number = packet["circuit"]
        sequence = packet["sequence"]
        length = packet["length"]
        circuit = self.circuits[number]
        if not circuit.enabled:
            self.count("DISABLED")
            return "DISABLED"
        if length != circuit.length:
            self.count("MALFORMED")
            return "MALFORMED"
        delay = (self.frame - 4 * length * sequence) & 0xFFF

        if circuit.arrival_active:
            difference = (sequence - circuit.expected) & 0xFFFF
            if difference == 0xFFFF:
                self.count("DUPLICATE")
                return "DUPLICATE"
            if difference >= 0x8000:
                self.count("LATE")
                self.track(circuit, delay, clear=False)
                return "LATE"
            if difference == 0:
                mode = "append"
            elif difference <= self.gap_limit and difference * length <= 63:
                mode = "gap"
            else:
                mode = "restart"
        else:
            difference = 0
            mode = "new"

        needed = self.pages_needed(circuit, mode, length)
        if self.free < needed:
            self.count("NOPAGE")
            return "NOPAGE"

        self.free -= needed
        tail = circuit.tail if circuit.playout_active else None
        self.arrivals.append({"circuit": number, "mode": mode, "desired": circuit.desired, "tail": tail,
                              "tail_bytes": len(tail.data) if tail else 0})
        self.count("ACCEPTED")
        if mode == "gap":
            self.count("LOST", difference)
        if mode == "restart":
            self.count("RESYNC")
            circuit.restart_pending = True
        self.track(circuit, delay, clear=mode in ("new", "restart"))
        self.store(circuit, mode, sequence, packet["words"], difference)
        circuit.expected = (sequence + 1) & 0xFFFF
        circuit.arrival_active = True
        return mode.upper()

    def track(self, circuit, delay, clear):
        window = self.subwindow()
        if clear or circuit.silence >= SILENCE_LIMIT:
            circuit.slots = [(delay, delay)] * 4
        else:
            age = (window - circuit.tag) & 7
            if age == 0:
                low, high = circuit.slots[window & 3]
                if signed12(low - delay) > 0:
                    low = delay
                if signed12(high - delay) < 0:
                    high = delay
                circuit.slots[window & 3] = (low, high)
            elif age <= 3:
                for step in range(1, age + 1):
                    circuit.slots[(circuit.tag + step) & 3] = (delay, delay)
            else:
                circuit.slots = [(delay, delay)] * 4
        circuit.tag = window
        circuit.silence = 0
        circuit.last_delay = delay
        circuit.desired = self.desired_delay(circuit, self.guard)

    def desired_delay(self, circuit, guard):
        """D from the circuit's four sub-windows and a guard band, one GUARD for the whole sum."""
        delay = circuit.last_delay
        smallest = min((low for low, _ in circuit.slots), key=lambda value: signed12(value - delay))
        largest = max((high for _, high in circuit.slots), key=lambda value: signed12(value - delay))
        spread = signed12(largest - smallest)
        return (smallest + min(spread + guard, 255)) & 0xFFF

    def store(self, circuit, mode, sequence, words, gap):
        data = []
        for word in words:
            data.extend((word >> (8 * index)) & 0xFF for index in range(4))
        length = len(words)
        position = (4 * length * sequence) & 0xFFF
        if mode == "append":
            tail = circuit.tail
            room = PAGE_BYTES - len(tail.data)
            tail.data.extend(data[:room])
            rest = data[room:]
            if rest:
                first, last = self.new_pages(tail.position + PAGE_BYTES, rest)
                tail.next = first
                circuit.tail = last
            return
        first, last = self.new_pages(position, data)
        if mode == "new":
            circuit.head = first
            circuit.offset = 0
            circuit.starting = True
            circuit.slipped = False
            circuit.playout_active = True
        elif mode == "gap":
            circuit.tail.fill = gap * length
            circuit.tail.next = first
        else:
            circuit.tail.restart = True
            circuit.tail.next = first
        circuit.tail = last

    def new_pages(self, position, data):
        first = None
        last = None
        for start in range(0, len(data), PAGE_BYTES):
            page = Page(position + start)
            page.data = list(data[start:start + PAGE_BYTES])
            if last is None:
                first = page
            else:
                last.next = page
            last = page
        return first, last

    # playout

    def request(self, cycle, number, in_reset=False):
        """Answer (data, underrun) of a request made in the given cycle."""
        if in_reset:
            return 0xFF, 1
        if self.last_served is not None and 1 <= cycle - self.last_served <= 3:
            self.count("SPACING")
            return self.idle, 1
        self.last_served = cycle
        circuit = self.circuits[number]
        if not circuit.playout_active:
            return self.idle, 1

        head = circuit.head
        delay = (self.frame - circuit.play_position()) & 0xFFF
        margin = signed12(delay - circuit.desired)
        if circuit.starting:
            if margin < 0 and not circuit.restart_pending:
                return self.idle, 1
            # The first byte is played, and re-centering applies to it as to any buffered byte.
            circuit.starting = False

        if circuit.offset < len(head.data):
            byte = head.data[circuit.offset]
            step = 1
            if not circuit.slipped and not circuit.restart_pending:
                if margin < -self.hysteresis:
                    step = 0
                    circuit.slipped = True
                    circuit.repeats += 1
                    self.count("REPEATS")
                elif margin > self.hysteresis and circuit.offset + 2 <= head.end:
                    step = 2
                    circuit.slipped = True
                    circuit.drops += 1
                    self.count("DROPS")
            circuit.offset += step
            circuit.played += 1
            return byte, 0
        if circuit.offset < head.end:
            circuit.offset += 1
            return self.idle, 0
        if head.next is not None:
            following = head.next
            circuit.head = following
            circuit.slipped = False
            self.free += 1
            if head.restart:
                circuit.offset = 0
                circuit.starting = True
                circuit.restart_pending = False
                return self.idle, 1
            circuit.offset = 1
            circuit.played += 1
            return following.data[0], 0
        self.count("UNDERRUN")
        return self.idle, 1

    # registers

    def independent(self, number, arrival):
        """Whether a request for the circuit gets the same answer and leaves the same state whether or not
        the given accepted packet has been committed yet."""
        circuit = self.circuits[number]
        if arrival["mode"] not in ("append", "gap") or arrival["desired"] != circuit.desired:
            return False
        if not circuit.playout_active or circuit.head is not arrival["tail"]:
            return True
        if circuit.offset >= arrival["tail_bytes"]:
            return False
        delay = (self.frame - circuit.play_position()) & 0xFFF
        margin = signed12(delay - circuit.desired)
        drop = not circuit.slipped and not circuit.restart_pending and margin > self.hysteresis
        return not drop or circuit.offset + 2 <= arrival["tail_bytes"]

    def disable_limit(self, number):
        """Cycles within which a write that disables the circuit is acknowledged, or None for an ordinary write."""
        circuit = self.circuits[number]
        if not circuit.enabled:
            return None
        if not (circuit.arrival_active or circuit.playout_active):
            return 20
        return 4 * len(circuit.chain()) + 100

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDRESS["CONTROL"]:
            window = self.subwindow()
            self.control = data & 0x0FFFFFFF
            self.count_silence(window)
            return
        if CIRCUIT_BASE <= address < CIRCUIT_BASE + CIRCUITS:
            circuit = self.circuits[address - CIRCUIT_BASE]
            enable = data & 1
            length = (data >> 4) & 0x1F
            if not circuit.enabled:
                if enable and 1 <= length <= 16:
                    circuit.enabled = True
                    circuit.length = length
                    circuit.arrival_active = False
                    circuit.playout_active = False
                    circuit.desired = None
                elif not enable:
                    circuit.length = length
            elif not enable:
                self.free += len(circuit.chain()) if circuit.playout_active else 0
                circuit.enabled = False
                circuit.arrival_active = False
                circuit.playout_active = False
                circuit.head = None
                circuit.tail = None
                circuit.desired = None
                circuit.restart_pending = False
                # The interface does not say whether a disable also stores its length.
                circuit.length = None

    def read(self, address):
        """Expected (value, mask) of a register read at a quiet moment."""
        if address == ADDRESS["ID"]:
            return ID_VALUE, 0xFFFFFFFF
        if address == ADDRESS["CONTROL"]:
            return self.control, 0x0FFFFFFF
        if address == ADDRESS["PAGES"]:
            return self.free, 0x03FF03FF
        if address == ADDRESS["STATUS"]:
            if self.full is None:
                return int(self.lane_reset_seen), 0x3
            return int(self.lane_reset_seen) | self.full << 2, 0x7
        if CIRCUIT_BASE <= address < CIRCUIT_BASE + CIRCUITS:
            circuit = self.circuits[address - CIRCUIT_BASE]
            value = int(circuit.enabled) | (int(circuit.arrival_active) << 1) | (int(circuit.playout_active) << 2)
            value |= int(circuit.restart_pending) << 3
            mask = 0xF | (0xFFF << 16)
            if circuit.length is not None:
                value |= circuit.length << 4
                mask |= 0x1F << 4
            if circuit.arrival_active:
                value |= circuit.desired << 16
            return value, mask
        for name in COUNTERS:
            if ADDRESS[name] == address:
                raise ValueError("counters are read as ranges")
        return 0, 0xFFFFFFFF
