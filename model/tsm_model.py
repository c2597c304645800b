from dataclasses import dataclass, field, replace

ORBIT = 3564
LINKS = 8
OUTPUTS = 8
WINNERS = 2
MAX_LATENESS = 11
MIN_OFFSET = 16
BUFFER_CROSSINGS = 256
CLOSE_DISTANCE = 13

# edges from the cycle that computes the slot-0 read address, phase 0 of the read crossing
READ_EDGE = 1
LOAD_EDGE = 8


@dataclass(frozen=True)
class Config:
    ghost_enable: int = 1
    oot_enable: int = 1
    late_enable: int = 0
    offset: int = 32
    position_window: int = 16
    angle_window: int = 8
    neighbour: int = 0
    rank: tuple = tuple(range(16))

    def compare_fields(self):
        return (self.ghost_enable, self.oot_enable, self.position_window,
                self.angle_window, self.neighbour, self.rank)


def apply_packet(config, word):
    address = (word >> 28) & 0xF
    if address == 0:
        return replace(config, ghost_enable=word & 1, oot_enable=(word >> 1) & 1,
                       late_enable=(word >> 2) & 1)
    if address == 1:
        value = word & 0xFF
        if value < MIN_OFFSET:
            return config
        return replace(config, offset=value)
    if address == 2:
        return replace(config, position_window=word & 0xFFF, angle_window=(word >> 12) & 0x1FF)
    if address == 3:
        return replace(config, neighbour=word & 0xFFF)
    if 4 <= address <= 7:
        rank = list(config.rank)
        base = 4 * (address - 4)
        for m in range(4):
            rank[base + m] = (word >> (4 * m)) & 0xF
        return replace(config, rank=tuple(rank))
    return config


def signed_angle(value):
    value &= 0x1FF
    return value - 512 if value & 0x100 else value


def make_word(position, angle, quality, station=0, tag=0, late=0):
    return ((position & 0xFFF) | ((angle & 0x1FF) << 12) | ((quality & 0xF) << 21)
            | ((station & 3) << 25) | ((tag & 0xF) << 27) | ((late & 1) << 31))


def word_tag(word):
    return (word >> 27) & 0xF


def word_late(word):
    return (word >> 31) & 1


def lateness(bx, tag):
    difference = (bx - tag) % 16
    if difference <= bx:
        return difference if difference <= MAX_LATENESS else None
    if difference <= bx + 4:
        return None
    return difference - 4


@dataclass
class Segment:
    link: int
    slot: int
    position: int
    angle: int
    quality: int
    late: int

    @property
    def sector(self):
        return self.link // 4

    @property
    def station(self):
        return self.link % 4

    @property
    def index(self):
        return 2 * self.link + self.slot

    def common(self, neighbour):
        return self.position + (neighbour if self.sector else 0)

    @classmethod
    def from_word(cls, link, slot, word):
        return cls(link, slot, word & 0xFFF, signed_angle(word >> 12), (word >> 21) & 0xF,
                   word_late(word))

    @classmethod
    def from_stored(cls, link, slot, stored):
        return cls(link, slot, stored & 0xFFF, signed_angle(stored >> 12), (stored >> 21) & 0xF,
                   (stored >> 25) & 1)


# a buffer slot holds {present, late, quality, angle, position}, and a close writes 0
def stored_word(word):
    return 1 << 26 | word_late(word) << 25 | (word & 0x1FFFFFF)


def stored_present(stored):
    return (stored >> 26) & 1


def in_window(first, second, config):
    position_difference = abs(first.common(config.neighbour) - second.common(config.neighbour))
    angle_difference = abs(first.angle - second.angle)
    return position_difference <= config.position_window and angle_difference <= config.angle_window


def ghost_loser(first, second):
    if first.quality != second.quality:
        return first if first.quality < second.quality else second
    if first.sector != second.sector:
        return first if first.sector else second
    return first if first.slot else second


@dataclass
class CrossingResult:
    words: list
    valid: int
    sector: int
    winners: list
    stats: dict


# the stages may take their configuration from different packets, as in the crossing read with a packet
def evaluate_crossing(segments, winners, config, tag, winner_count=WINNERS, oot_config=None,
                      rank_config=None):
    oot_config = oot_config or config
    rank_config = rank_config or config
    stats = {"present": len(segments), "cancelled": 0, "dropped": 0, "lost": 0}
    cancelled = set()
    if config.ghost_enable:
        for station in range(4):
            group = [s for s in segments if s.station == station]
            for i in range(len(group)):
                for j in range(i + 1, len(group)):
                    if in_window(group[i], group[j], config):
                        cancelled.add(ghost_loser(group[i], group[j]).index)

    dropped = set()
    if oot_config.oot_enable:
        for segment in segments:
            for winner in winners:
                if winner.station == segment.station and in_window(segment, winner, oot_config):
                    dropped.add(segment.index)

    survivors = [s for s in segments if s.index not in cancelled and s.index not in dropped]
    survivors.sort(key=lambda s: (-rank_config.rank[s.quality], s.common(rank_config.neighbour), s.index))
    stats["cancelled"] = len(cancelled)
    stats["dropped"] = len(dropped)
    stats["lost"] = max(0, len(survivors) - OUTPUTS)
    sent = survivors[:OUTPUTS]

    words = [0] * OUTPUTS
    valid = 0
    sector = 0
    for j, segment in enumerate(sent):
        words[j] = make_word(segment.position, segment.angle, segment.quality, segment.station,
                             tag, segment.late)
        valid |= 1 << j
        sector |= segment.sector << j
    return CrossingResult(words, valid, sector, sent[:winner_count], stats)


@dataclass
class CycleInput:
    link_data: list = field(default_factory=lambda: [0] * LINKS)
    link_valid: int = 0
    link_sync: int = 0
    core_rst_n: int = 1
    scan_mode: int = 0


@dataclass
class CycleOutput:
    words: list
    valid: int
    sector: int
    care_words: int = 0xFF
    care_valid: int = 0xFF
    care_sector: int = 0xFF
    pulse: bool = False
    read_edge: int = 0
    crossing: int = -1


class AmbiguousRead(Exception):
    pass


@dataclass
class _Read:
    start: int
    crossing: int
    resync: bool
    offset: int = 0
    slot0: list = field(default_factory=list)


class TsmModel:
    def __init__(self, winner_count=WINNERS):
        self.winner_count = winner_count
        self.cycle = 0
        self.stats = {"present": 0, "cancelled": 0, "dropped": 0, "lost": 0, "filed": 0,
                      "full": 0, "late": 0, "too_late": 0, "packets": 0, "resyncs": 0,
                      "offset_changes": 0, "sent": 0, "unwritten": 0, "unread": 0, "undefined": 0}
        self.sent = []
        self.crossing = 0

        # SRAM contents and the port B output survive a reset, and None stands for an unknown value
        self.memory = [[None] * (2 * BUFFER_CROSSINGS) for _ in range(LINKS)]
        self.port_b = [None] * LINKS
        self._reset_state()
        self.first_stage = 0
        self.second_stage = 0

    def _reset_state(self):
        self.synced = False
        self.phase = 0
        self.bx = 0
        self.era_start = self.crossing
        self.config = Config()
        self.history = []
        self.fill = {}
        self.outside = set()
        self.writes = []
        self.crossing_bx = {}
        self.read = None
        self.last_read_offset = self.config.offset
        self.empty_count = 0
        self.winners = []
        self.loads = {}
        self.flush_edge = None
        self.out_words = [0] * OUTPUTS
        self.out_valid = 0
        self.out_sector = 0
        self.out_dont_care = False
        self.out_unknown = False
        self.out_pulse = None

    # count of the next cycle, as the block will take it
    def count(self, link_sync=0, scan_mode=0):
        if not (scan_mode or self.second_stage) or not (self.synced or link_sync):
            return None
        if link_sync and not (self.synced and self.phase == 0 and self.bx == 0):
            return (0, 0, self.crossing + 1)
        return (self.phase, self.bx, self.crossing)

    def _config_before(self, limit):
        for cycle, before, _ in self.history:
            if cycle >= limit:
                return before
        return self.config

    def _address(self, crossing, slot):
        return (crossing - self.era_start) % BUFFER_CROSSINGS * 2 + slot

    def _output(self):
        if self.out_unknown:
            return CycleOutput(list(self.out_words), self.out_valid, self.out_sector, care_words=0,
                               care_valid=0, care_sector=0)
        if self.out_dont_care:
            return CycleOutput(list(self.out_words), self.out_valid, self.out_sector, care_words=0,
                               care_sector=0)
        output = CycleOutput(list(self.out_words), self.out_valid, self.out_sector)
        if self.out_pulse is not None:
            output.pulse = True
            output.read_edge, output.crossing = self.out_pulse
        return output

    def step(self, inputs):
        cycle = self.cycle
        self.cycle += 1

        # reset synchronizer, passed straight through in scan mode
        if not inputs.core_rst_n:
            self.first_stage = 0
            self.second_stage = 0
        in_reset = not inputs.core_rst_n if inputs.scan_mode else not self.second_stage
        if inputs.core_rst_n:
            self.second_stage = self.first_stage
            self.first_stage = 1
        if in_reset:
            self._reset_state()
            return CycleOutput([0] * OUTPUTS, 0, 0)
        output = self._output()
        self.out_unknown = False

        # synchronization
        resync = False
        if inputs.link_sync:
            if not (self.synced and self.phase == 0 and self.bx == 0):
                resync = True
        if resync:
            self.stats["resyncs"] += 1
            had_traffic = self.synced
            self.crossing += 1
            self.synced = True
            self.phase = 0
            self.bx = 0
            self.era_start = self.crossing
            self.fill = {}
            self.outside = set()
            self.writes = []
            self.memory = [[None] * (2 * BUFFER_CROSSINGS) for _ in range(LINKS)]
            self.read = None
            self.winners = []
            self.loads = {edge: load for edge, load in self.loads.items() if edge <= cycle}
            self.flush_edge = cycle + 1 if had_traffic else None
        if not self.synced:
            return output

        self.crossing_bx[self.crossing] = self.bx
        self.crossing_bx.pop(self.crossing - 300, None)
        self.history = [entry for entry in self.history if entry[0] >= cycle - 12]

        # link words and configuration packets
        if self.phase < 2:
            for link in range(LINKS):
                if inputs.link_valid >> link & 1:
                    self._file(link, inputs.link_data[link], cycle)
        elif inputs.link_valid & 1:
            self.stats["packets"] += 1
            before = self.config
            self.config = apply_packet(self.config, inputs.link_data[0])
            self.history.append((cycle, before, self.config))

        # buffer reads, slot 0 at the edge that ends phase 1 and slot 1 at the next
        if self.phase == 0:
            self.read = _Read(cycle, self.crossing, resync)
        elif self.phase == 1 and self.read is not None:
            self.read.offset = self._config_before(self.read.start - 1).offset
            self._read_port(self.read.crossing - self.read.offset, 0, inputs.scan_mode)
            self.read.slot0 = list(self.port_b)
        elif self.phase == 2 and self.read is not None:
            self._read_port(self.read.crossing - self.read.offset, 1, inputs.scan_mode)
            self._finish_read(self.read, self.read.slot0, list(self.port_b))
            self.read = None

        # close of the crossing 13 back, at the edge that ends phase 1
        if self.phase == 1:
            self._close(self.crossing - CLOSE_DISTANCE, cycle)

        # port A writes at the end of this cycle, after the reads of the same edge
        for edge, link, address, value in [write for write in self.writes if write[0] == cycle]:
            if inputs.scan_mode:
                self.stats["unwritten"] += 1
            else:
                self.memory[link][address] = value
        self.writes = [write for write in self.writes if write[0] > cycle]

        # output register edge
        if self.flush_edge == cycle:
            self.flush_edge = None
            self.out_valid = 0
            self.out_dont_care = True
            self.out_pulse = None
        elif cycle in self.loads:
            words, valid, sector, read_edge, crossing, known = self.loads.pop(cycle)
            self.out_words = words
            self.out_valid = valid
            self.out_sector = sector
            self.out_dont_care = not known
            self.out_unknown = not known
            self.out_pulse = (read_edge, crossing) if known else None
        else:
            self.out_valid = 0
            self.out_pulse = None

        self.phase += 1
        if self.phase == 3:
            self.phase = 0
            self.bx = (self.bx + 1) % ORBIT
            self.crossing += 1
        return output

    def _file(self, link, word, cycle):
        if word_late(word):
            self.stats["late"] += 1
            return
        distance = lateness(self.bx, word_tag(word))
        if distance is None:
            self.stats["too_late"] += 1
            return
        target = self.crossing - distance
        slot = self.fill.get((link, target), 0)
        if slot >= 2:
            self.stats["full"] += 1
            return
        self.fill[(link, target)] = slot + 1

        # a word for a crossing before the resynchronization is never read, but it takes a slot
        if target < self.era_start:
            self.outside.add((link, target))
            value = None
        else:
            self.stats["filed"] += 1
            value = stored_word(word)
        self.writes.append((cycle + 2, link, self._address(target, slot), value))

    def _close(self, crossing, cycle):
        for link in range(LINKS):
            slot = self.fill.pop((link, crossing), 0)
            if (link, crossing) in self.outside:
                self.outside.discard((link, crossing))
                for index in range(2):
                    self.writes.append((cycle, link, self._address(crossing, index), None))
            elif slot < 2:
                self.writes.append((cycle, link, self._address(crossing, slot), 0))

    def _read_port(self, crossing, slot, scan_mode):
        if scan_mode:
            self.stats["unread"] += 1
            return
        for link in range(LINKS):
            self.port_b[link] = self.memory[link][self._address(crossing, slot)]

    def _finish_read(self, read, slot0, slot1):
        offset = read.offset
        if read.resync or offset != self.last_read_offset:
            if not read.resync:
                self.stats["offset_changes"] += 1
            self.empty_count = offset
        self.last_read_offset = offset
        empty = self.empty_count > 0
        if empty:
            self.empty_count -= 1

        target = read.crossing - offset
        segments = []
        known = True
        if not empty:
            for link in range(LINKS):
                if slot0[link] is None:
                    known = False
                elif stored_present(slot0[link]):
                    segments.append(Segment.from_stored(link, 0, slot0[link]))
                    if slot1[link] is None:
                        known = False
                    elif stored_present(slot1[link]):
                        segments.append(Segment.from_stored(link, 1, slot1[link]))

        config = self._config_before(read.start)
        if self.winners is None and segments and (config.oot_enable or self.config.oot_enable):
            known = False
        if known and segments and config.compare_fields() != self.config.compare_fields():
            outcomes = set()
            for ghost_config in (config, self.config):
                for oot_config in (config, self.config):
                    for rank_config in (config, self.config):
                        result = evaluate_crossing(segments, self.winners or [], ghost_config, 0,
                                                   self.winner_count, oot_config, rank_config)
                        outcomes.add((tuple(result.words), result.valid, result.sector,
                                      tuple(repr(winner) for winner in result.winners)))
            if len(outcomes) > 1:
                raise AmbiguousRead(f"a packet changes the outcome of the crossing read in cycle {read.start}")

        tag = self.crossing_bx.get(target, 0) & 0xF
        result = evaluate_crossing(segments, self.winners or [], config, tag, self.winner_count)
        for key in ("present", "cancelled", "dropped", "lost"):
            self.stats[key] += result.stats[key]
        self.winners = result.winners if known else None
        if not empty:
            self.sent.append(target)
            self.stats["sent"] += 1
        if not known:
            self.stats["undefined"] += 1
        sent_crossing = target if not empty else -1
        self.loads[read.start + LOAD_EDGE] = (result.words, result.valid, result.sector,
                                              read.start + READ_EDGE, sent_crossing, known)
