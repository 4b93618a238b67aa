"""Transaction-level reference model of the frame store."""

import json

FRAME_PIXELS = 256
BEATS_PER_LINE = 32
BEATS_PER_STRIP = 256
BEATS_PER_FRAME = 8192
BLOCKS_PER_STRIP = 32
BLOCKS = 1024
MAP_WORDS = 16
RING_SIZES = (2048, 4096)
WORD_MASK = (1 << 64) - 1

# Register addresses
ID = 0x000
CTRL = 0x004
STATUS = 0x008
AVG_SHIFT = 0x00C
THRESH0 = 0x010
THRESH1 = 0x014
THRESH2 = 0x018
THRESH3 = 0x01C
FRAME_COUNT = 0x020
COMMIT_COUNT = 0x024
OVERFLOW_COUNT = 0x028
MALFORMED_COUNT = 0x02C
SLOT_COUNT = 0x030
RING_LEVEL = 0x034

THRESHOLDS = (THRESH0, THRESH1, THRESH2, THRESH3)
WRITABLE = {AVG_SHIFT: 0xF, THRESH0: 0xFFFF, THRESH1: 0xFFFF, THRESH2: 0xFFFF, THRESH3: 0xFFFF}
RESET_VALUES = {AVG_SHIFT: 2, THRESH0: 0x0400, THRESH1: 0x0400, THRESH2: 0x0400, THRESH3: 0x0400}

RELEARN = 1 << 0
CLEAR_COUNTERS = 1 << 1

# ID: name, then ring code (0 for 2,048 words, 1 for 4,096), version and background points
ID_NAME = 0x4653
ID_VERSION = 2


def id_value(points, ring_words):
    return ID_NAME << 16 | (ring_words // 4096) << 12 | ID_VERSION << 8 | points


def bench_defines(design):
    """The bench defines of a design description, as {name: value}."""
    with open(design) as handle:
        entries = json.load(handle)["bench"].get("defines") or []
    return dict(entry.split("=", 1) if "=" in entry else (entry, None) for entry in entries)


def design_ring(design):
    """Ring size and expected ID that a design description gives its bench."""
    defines = bench_defines(design)
    for name in ("BENCH_RING_WORDS", "BENCH_ID"):
        if defines.get(name) is None:
            raise ValueError(f"{design}: the bench define {name} is missing")
    ring_words = int(defines["BENCH_RING_WORDS"])
    if ring_words not in RING_SIZES:
        raise ValueError(f"{design}: BENCH_RING_WORDS is {ring_words}, not one of {RING_SIZES}")
    return ring_words, int(defines["BENCH_ID"], 0)


# A strip's slots are taken as appended this many cycles after its last beat, in the ring
# estimate only. The coder needs up to 256 cycles, plus the pipeline.
CODING_DELAY = 264


# Beat packing

def unpack_beat(data):
    return [(data >> (8 * i)) & 0xFF for i in range(8)]


def pack_beat(pixels):
    data = 0
    for i, pixel in enumerate(pixels):
        data |= (pixel & 0xFF) << (8 * i)
    return data


def frame_beats(image):
    """Yield (data, frame_start, line_start) for an image given as 256 rows of 256 pixels."""
    for line in range(FRAME_PIXELS):
        row = image[line]
        for beat in range(BEATS_PER_LINE):
            data = pack_beat(row[8 * beat:8 * beat + 8])
            yield data, line == 0 and beat == 0, line > 0 and beat == 0


def block_of(image, index):
    strip, column = divmod(index, BLOCKS_PER_STRIP)
    return [list(image[8 * strip + r][8 * column:8 * column + 8]) for r in range(8)]


# Coding

def median_edge(a, b, n):
    if n >= max(a, b):
        return min(a, b)
    if n <= min(a, b):
        return max(a, b)
    return a + b - n


def residuals(block):
    """Residuals of an 8x8 block in raster order, residual n = 8r + c."""
    values = []
    for r in range(8):
        for c in range(8):
            if r == 0 and c == 0:
                values.append(0)
                continue
            if r == 0:
                prediction = block[0][c - 1]
            elif c == 0:
                prediction = block[r - 1][0]
            else:
                prediction = median_edge(block[r][c - 1], block[r - 1][c], block[r - 1][c - 1])
            values.append(block[r][c] - prediction)
    return values


def residual_width(values):
    for width in range(1, 10):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= value <= high for value in values):
            return width
    raise ValueError("residual outside -256 to 255")


def pack_residuals(values, width):
    mask = (1 << width) - 1
    payload = 0
    for n, value in enumerate(values):
        payload |= (value & mask) << (n * width)
    return [(payload >> (64 * i)) & WORD_MASK for i in range(width)]


def header_word(index, width, first_pixel, sequence):
    return (index & 0x3FF) | (width << 10) | ((first_pixel & 0xFF) << 14) | ((sequence & 0xFFFF) << 22)


def slot_words(index, block, sequence):
    values = residuals(block)
    width = residual_width(values)
    return [header_word(index, width, block[0][0], sequence)] + pack_residuals(values, width)


def map_words(significant):
    words = [0] * MAP_WORDS
    for index in significant:
        words[index >> 6] |= 1 << (index & 63)
    return words


def record_words(sequence, blocks):
    """Map words then slots, for blocks given as {index: 8x8 pixels} of the significant blocks."""
    words = map_words(blocks)
    for index in sorted(blocks):
        words.extend(slot_words(index, blocks[index], sequence))
    return words


# Background

def region_means(block, points):
    """Background points of a block in 8.8 fixed point, point 0 first."""
    def total(rows, columns):
        return sum(block[r][c] for r in rows for c in columns)

    upper, lower, left, right = range(0, 4), range(4, 8), range(0, 4), range(4, 8)
    if points == 4:
        return [16 * total(upper, left), 16 * total(upper, right),
                16 * total(lower, left), 16 * total(lower, right)]
    if points == 3:
        return [16 * total(upper, left), 16 * total(upper, right), 8 * total(lower, range(8))]
    if points == 2:
        return [8 * total(upper, range(8)), 8 * total(lower, range(8))]
    raise ValueError("BG_POINTS must be 2, 3 or 4")


def compare_update(means, background, thresholds, shift, seeding=False):
    """Return (significant, new background) for one block."""
    if seeding:
        return False, list(means)
    if background is None:
        raise ValueError("normal frame on an unseeded block")

    significant = False
    updated = []
    for mean, stored, threshold in zip(means, background, thresholds):
        difference = mean - stored
        if abs(difference) > threshold:
            significant = True
        # Python's >> on a negative int is the arithmetic shift the hardware uses.
        updated.append(stored + (difference >> shift))
    return significant, updated


# Ring

def overflow_class(size, ring_words, level=0):
    """'certain', 'impossible' or 'either', for a record of size words reserved at a ring level."""
    if size > ring_words:
        return "certain"
    if level + size <= ring_words:
        return "impossible"
    return "either"


def undrained(queue, time):
    """Words of the (drain start, size) records in a queue that an always-ready drain has not read."""
    return sum(size - min(max(time - start, 0), size) for start, size in queue)


# Frames

class Frame:
    def __init__(self, sequence, seeding, thresholds, shift, epoch, cycle):
        self.sequence = sequence
        self.seeding = seeding
        self.thresholds = thresholds
        self.shift = shift
        self.epoch = epoch
        self.start_cycle = cycle
        self.strip_end_cycles = []
        self.outcome = "open"
        self.reason = None
        self.beats = 0
        self.significant = []
        self.blocks = {}
        self.widths = {}
        self.relearn_written = False
        self.words = None

    @property
    def size(self):
        return MAP_WORDS + sum(width + 1 for width in self.widths.values())

    def __repr__(self):
        return (f"Frame(sequence={self.sequence}, seeding={self.seeding}, outcome={self.outcome!r}, "
                f"significant={len(self.significant)}, size={self.size})")


class FrameStore:
    def __init__(self, points=4, ring_words=2048):
        if points not in (2, 3, 4):
            raise ValueError("BG_POINTS must be 2, 3 or 4")
        if ring_words not in RING_SIZES:
            raise ValueError(f"the ring holds one of {RING_SIZES} words")
        self.points = points
        self.ring_words = ring_words
        self.frames = []
        self.cycle = -1
        self.epoch = -1
        self.reset_cycles = []
        self.frame = None
        self.reset()

    @classmethod
    def for_design(cls, design, points=4):
        """The model of the build that a design description gives its bench."""
        return cls(points=points, ring_words=design_ring(design)[0])

    def _advance(self, cycle):
        if cycle is None:
            cycle = self.cycle + 1
        if cycle < self.cycle:
            raise ValueError("events must come in cycle order")
        self.cycle = cycle

    def idle(self, cycles):
        self.cycle += cycles

    # Core reset

    def reset(self, cycle=None):
        self._advance(cycle)
        if self.frame is not None:
            self.frame.outcome = "discarded"
        self.frame = None
        self.epoch += 1
        self.reset_cycles.append(self.cycle)
        self.registers = dict(RESET_VALUES)
        self.frame_count = 0
        self.counted = []
        self.cleared = 0
        self.kept_at_clear = False
        self.seed_pending = True
        self.bg_valid = False
        self.background = [None] * BLOCKS
        self.open_rows = {}

    # Registers

    def write(self, address, value):
        """Return True when the access fails (apb_pslverr)."""
        address &= 0xFFC
        if address == CTRL:
            if value & RELEARN:
                self.seed_pending = True
                if self.frame is not None:
                    self.frame.relearn_written = True
            if value & CLEAR_COUNTERS:
                self.cleared = len(self.counted)
                self.kept_at_clear = False
            return False
        if address in WRITABLE:
            self.registers[address] = value & WRITABLE[address]
            return False
        return True

    def read(self, address):
        """Return (value, error). The value is None where the model cannot know it."""
        address &= 0xFFC
        if address == ID:
            return id_value(self.points, self.ring_words), False
        if address == CTRL:
            return 0, False
        if address == STATUS:
            return int(self.bg_valid) | (int(self.frame is not None) << 1) | (int(self.overflow_seen) << 2), False
        if address in WRITABLE:
            return self.registers[address], False
        if address == FRAME_COUNT:
            return self.frame_count, False
        counters = self.counters()
        names = {COMMIT_COUNT: "commit", OVERFLOW_COUNT: "overflow", MALFORMED_COUNT: "malformed"}
        if address in names:
            return counters[names[address]], False
        if address == SLOT_COUNT:
            low, high = counters["slots"]
            return (low if low == high else None), False
        if address == RING_LEVEL:
            return None, False
        return 0, True

    def counters(self):
        """Counters since the last clear. slots is a (low, high) range."""
        counts = {"frame": self.frame_count, "commit": 0, "overflow": 0, "malformed": 0}
        low = high = 0
        names = {"record": "commit", "overflow": "overflow", "aborted": "malformed"}
        for frame in self.counted[self.cleared:]:
            counts[names[frame.outcome]] += 1
            high += len(frame.significant)
            if frame.outcome == "record":
                low += len(frame.significant)
        for name in ("commit", "overflow", "malformed"):
            counts[name] &= 0xFFFFFFFF
        counts["slots"] = (low & 0xFFFFFFFF, high & 0xFFFFFFFF)
        return counts

    @property
    def overflow_seen(self):
        """STATUS.OVERFLOW_SEEN: a frame dropped since the last clear or core reset."""
        dropped = any(frame.outcome == "overflow" for frame in self.counted[self.cleared:])
        return dropped or self.kept_at_clear

    # Pixel port

    def beat(self, data, frame_start=False, line_start=False, cycle=None):
        self._advance(cycle)
        if frame_start:
            if self.frame is not None:
                self._abort("early frame start")
            self._start()
            self._take(data)
            return

        if self.frame is None:
            return
        first_of_line = self.frame.beats % BEATS_PER_LINE == 0
        if first_of_line and not line_start:
            self._abort("missing line start")
            return
        if line_start and not first_of_line:
            self._abort("misplaced line start")
            return
        self._take(data)

    def send_frame(self, image):
        for data, frame_start, line_start in frame_beats(image):
            self.beat(data, frame_start, line_start)

    def _start(self):
        thresholds = [self.registers[address] for address in THRESHOLDS[:self.points]]
        frame = Frame(self.frame_count & 0xFFFF, self.seed_pending, thresholds,
                      self.registers[AVG_SHIFT], self.epoch, self.cycle)
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.frames.append(frame)
        self.frame = frame
        self.open_rows = {}

    def _take(self, data):
        frame = self.frame
        position = frame.beats
        line, column = divmod(position, BEATS_PER_LINE)
        rows = self.open_rows.setdefault(column, [])
        rows.append(unpack_beat(data))
        if len(rows) == 8:
            del self.open_rows[column]
            self._block(BLOCKS_PER_STRIP * (line // 8) + column, rows)

        frame.beats += 1
        if frame.beats % BEATS_PER_STRIP == 0:
            frame.strip_end_cycles.append(self.cycle)
        if frame.beats == BEATS_PER_FRAME:
            self._complete()

    def _block(self, index, block):
        frame = self.frame
        means = region_means(block, self.points)
        significant, updated = compare_update(means, self.background[index], frame.thresholds,
                                              frame.shift, frame.seeding)
        self.background[index] = updated
        if significant:
            frame.significant.append(index)
            frame.blocks[index] = block
            frame.widths[index] = residual_width(residuals(block))

    def _complete(self):
        frame = self.frame
        frame.outcome = "record"
        frame.words = record_words(frame.sequence, frame.blocks)
        self.counted.append(frame)
        if frame.seeding and not frame.relearn_written:
            self.seed_pending = False
            self.bg_valid = True
        self.frame = None

    def _abort(self, reason):
        frame = self.frame
        frame.outcome = "aborted"
        frame.reason = reason
        self.counted.append(frame)
        self.frame = None

    # Records and ring

    def mark_overflow(self, frame, at_clear=False):
        """Turn a frame's record into a drop, as decided by the caller or by the ring estimate.

        With at_clear, the drop was counted at the same clk edge as the last CLEAR_COUNTERS
        write, which the caller must already have made. The clear wins in OVERFLOW_COUNT,
        but STATUS.OVERFLOW_SEEN stays set.
        """
        if frame.outcome != "record":
            raise ValueError("only a recorded frame can overflow")
        frame.outcome = "overflow"
        if at_clear:
            if frame not in self.counted[:self.cleared]:
                raise ValueError("a drop at the clear must be counted before the clear")
            self.kept_at_clear = True

    def records(self, epoch=None):
        epoch = self.epoch if epoch is None else epoch
        return [frame for frame in self.frames if frame.epoch == epoch and frame.outcome == "record"]

    def drained_words(self, epoch=None):
        words = []
        for frame in self.records(epoch):
            words.extend(frame.words)
        return words

    def estimate_ring(self, apply=False, away=0):
        """Ring occupancy with a drain that reads one word a cycle after commit.

        With away, the drain starts each record no earlier than that many cycles after its
        commit, as when the serializer leaves after every commit.
        Returns one dict per recorded or overflowed frame: frame, level at reservation,
        peak level, commit cycle and whether it overflows. This is an estimate only.
        """
        results = []
        epoch = None
        queue = []
        drain_free = 0
        last_commit = 0
        for frame in self.frames:
            if frame.outcome not in ("record", "overflow"):
                continue
            if frame.epoch != epoch:
                epoch = frame.epoch
                queue = []
                drain_free = self.reset_cycles[epoch]
                last_commit = drain_free

            appends = [(max(frame.strip_end_cycles[0] + CODING_DELAY, last_commit), MAP_WORDS)]
            for strip, end in enumerate(frame.strip_end_cycles):
                words = sum(frame.widths[index] + 1 for index in frame.widths
                            if index // BLOCKS_PER_STRIP == strip)
                appends.append((max(end + CODING_DELAY, last_commit), words))

            reserved = undrained(queue, appends[0][0])
            appended = 0
            peak = 0
            overflow = frame.outcome == "overflow"
            for time, words in appends:
                current = undrained(queue, time) + appended + words
                peak = max(peak, current)
                if current > self.ring_words:
                    overflow = True
                    break
                appended += words

            commit = appends[-1][0]
            last_commit = commit
            if not overflow:
                start = max(commit + away, drain_free)
                drain_free = start + frame.size
                queue.append((start, frame.size))
            results.append({"frame": frame, "reserved_level": reserved, "peak": peak,
                            "commit_cycle": commit, "overflow": overflow})

        if apply:
            for result in results:
                if result["overflow"] and result["frame"].outcome == "record":
                    self.mark_overflow(result["frame"])
        return results
