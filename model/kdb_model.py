import json
import sys
from dataclasses import dataclass, field
from fractions import Fraction

PIXEL_MAX = 4095
TAPS = 25
CORNER_TAPS = (0, 4, 20, 24)
GRID_ROWS = 13
GRID_COLUMNS = 17
COEF_MIN = -511
COEF_MAX = 511
ACC_MIN = -(1 << 15)
ACC_MAX = (1 << 15) - 1

# REGISTER MAP

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_BIST_RESULT = 0x03
REG_WIDTH = 0x04
REG_HEIGHT = 0x05
REG_GRID_GEOMETRY = 0x06
REG_NOISE_OFFSET = 0x07
REG_NOISE_SLOPE = 0x08
REG_CORE_GAIN = 0x09
REG_EDGE_SHIFT = 0x0A
REG_BLEND_TABLE = 0x10
BLEND_REGISTERS = 8

ID_VALUE = 0x4B44

CONTROL_COMMIT = 1 << 0
CONTROL_BIST_START = 1 << 1

STATUS_COMMIT_PENDING = 1 << 0
STATUS_GRID_PENDING = 1 << 1
STATUS_BIST_PENDING = 1 << 2
STATUS_BIST_DONE = 1 << 3
STATUS_BIST_FAIL = 1 << 4
STATUS_CONFIGURED = 1 << 5
ERR_SHORT_LINE = 1 << 8
ERR_LONG_LINE = 1 << 9
ERR_EARLY_SOF = 1 << 10
ERR_MISSING_SOF = 1 << 11
STATUS_LOST = 1 << 12
STATUS_STICKY = ERR_SHORT_LINE | ERR_LONG_LINE | ERR_EARLY_SOF | ERR_MISSING_SOF | STATUS_LOST

ERROR_NAMES = {
    ERR_SHORT_LINE: "ERR_SHORT_LINE",
    ERR_LONG_LINE: "ERR_LONG_LINE",
    ERR_EARLY_SOF: "ERR_EARLY_SOF",
    ERR_MISSING_SOF: "ERR_MISSING_SOF",
}

# Bits that a REG_WRITE stores and a REG_READ returns (RW registers)
WRITE_MASKS = {
    REG_WIDTH: 0x1FFF,
    REG_HEIGHT: 0x1FFF,
    REG_GRID_GEOMETRY: 0x00FF,
    REG_NOISE_OFFSET: 0xFFFF,
    REG_NOISE_SLOPE: 0x00FF,
    REG_CORE_GAIN: 0x00FF,
    REG_EDGE_SHIFT: 0x000F,
}
WRITE_MASKS.update({REG_BLEND_TABLE + i: 0x7F7F for i in range(BLEND_REGISTERS)})

READ_ONLY = (REG_ID, REG_STATUS, REG_BIST_RESULT)
VALID_ADDRESSES = frozenset(READ_ONLY) | {REG_CONTROL} | frozenset(WRITE_MASKS)


def blend_registers(blend):
    """Pack 16 blend entries (0..127) into the 8 BLEND_TABLE registers.

    Returns a list of (address, value): register 0x10 + i holds entry 2i in
    bits 6:0 and entry 2i+1 in bits 14:8.
    """
    if len(blend) != 16:
        raise ValueError("blend table needs 16 entries")
    for entry in blend:
        if not 0 <= entry <= 127:
            raise ValueError(f"blend entry {entry} outside 0..127")
    return [(REG_BLEND_TABLE + i, blend[2 * i] | (blend[2 * i + 1] << 8))
            for i in range(BLEND_REGISTERS)]


def blend_from_registers(values):
    """Unpack 8 BLEND_TABLE register values into the 16 entries."""
    blend = []
    for value in values:
        blend.append(value & 0x7F)
        blend.append((value >> 8) & 0x7F)
    return blend


# CONFIGURATION

@dataclass
class Config:
    """One committed register set.

    width, height: frame size in pixels. sx, sy: grid spacing 2^sx by 2^sy.
    noise_offset (16 bits), noise_slope (8 bits), core_gain (8 bits, Q4.4),
    edge_shift (0..11), blend (16 weights, 0..127, 64 keeps the detail whole).
    The defaults never core and keep the detail whole, so the output is the
    multiply array's result.
    """
    width: int = 64
    height: int = 16
    sx: int = 8
    sy: int = 8
    noise_offset: int = 0
    noise_slope: int = 0
    core_gain: int = 0
    edge_shift: int = 0
    blend: tuple = (64,) * 16

    def registers(self):
        """Register writes, (address, value), that program this set."""
        writes = [
            (REG_WIDTH, self.width),
            (REG_HEIGHT, self.height),
            (REG_GRID_GEOMETRY, self.sx | (self.sy << 4)),
            (REG_NOISE_OFFSET, self.noise_offset),
            (REG_NOISE_SLOPE, self.noise_slope),
            (REG_CORE_GAIN, self.core_gain),
            (REG_EDGE_SHIFT, self.edge_shift),
        ]
        return writes + blend_registers(self.blend)

    @classmethod
    def from_registers(cls, values):
        """Build a Config from a dict {address: value} of the RW registers."""
        geometry = values[REG_GRID_GEOMETRY]
        return cls(
            width=values[REG_WIDTH] & 0x1FFF,
            height=values[REG_HEIGHT] & 0x1FFF,
            sx=geometry & 0xF,
            sy=(geometry >> 4) & 0xF,
            noise_offset=values[REG_NOISE_OFFSET] & 0xFFFF,
            noise_slope=values[REG_NOISE_SLOPE] & 0xFF,
            core_gain=values[REG_CORE_GAIN] & 0xFF,
            edge_shift=values[REG_EDGE_SHIFT] & 0xF,
            blend=tuple(blend_from_registers(
                [values[REG_BLEND_TABLE + i] for i in range(BLEND_REGISTERS)])),
        )


def nodes_needed(width, height, sx, sy):
    """Node rows and columns that a frame reads: (rows, columns)."""
    return ((height - 1) >> sy) + 2, ((width - 1) >> sx) + 2


def check_config(cfg):
    """List the ways in which cfg is outside the specified ranges (empty if legal).

    Besides the register ranges, the frame must fit the 13 x 17 node grid,
    so W <= 16 * 2^SX and H <= 12 * 2^SY.
    """
    problems = []
    if not (64 <= cfg.width <= 4096 and cfg.width % 4 == 0):
        problems.append(f"width {cfg.width} not in 64..4096 or not a multiple of 4")
    if not 16 <= cfg.height <= 4096:
        problems.append(f"height {cfg.height} not in 16..4096")
    problems += _field_problems(cfg)
    if not problems:
        rows, columns = nodes_needed(cfg.width, cfg.height, cfg.sx, cfg.sy)
        if rows > GRID_ROWS:
            problems.append(f"height {cfg.height} at SY {cfg.sy} needs {rows} node rows")
        if columns > GRID_COLUMNS:
            problems.append(f"width {cfg.width} at SX {cfg.sx} needs {columns} node columns")
    return problems


def _field_problems(cfg):
    problems = []
    for name, low, high in (("sx", 4, 8), ("sy", 4, 8), ("noise_offset", 0, 0xFFFF),
                            ("noise_slope", 0, 0xFF), ("core_gain", 0, 0xFF),
                            ("edge_shift", 0, 11)):
        value = getattr(cfg, name)
        if not low <= value <= high:
            problems.append(f"{name} {value} not in {low}..{high}")
    if len(cfg.blend) != 16 or any(not 0 <= entry <= 127 for entry in cfg.blend):
        problems.append("blend table needs 16 entries in 0..127")
    return problems


# GRID PACKING

def node_address(row, column):
    """GRID_WRITE address of a node's word 0 (word 1 is the next address).

    Bit 8 selects the odd-row macro, bits 7:0 are 2 * ((row >> 1) * 17 + column).
    """
    if not (0 <= row < GRID_ROWS and 0 <= column < GRID_COLUMNS):
        raise ValueError(f"node ({row}, {column}) outside the grid")
    return ((row & 1) << 8) | (2 * ((row >> 1) * GRID_COLUMNS + column))


def node_from_address(waddr):
    """(row, column, word) of a GRID_WRITE address, or None for a BAD_ADDRESS."""
    macro = waddr >> 8
    word = waddr & 0xFF
    if macro > 1 or word > (237 if macro == 0 else 203):
        return None
    pair, half = divmod(word, 2)
    row_pair, column = divmod(pair, GRID_COLUMNS)
    return 2 * row_pair + macro, column, half


def pack_node(coefs):
    """Pack 25 coefficients into (word0, word1), two 128-bit ints.

    The 250-bit vector holds tap t in bits 10t+9:10t, two's complement. Word 0
    is bits 127:0 and word 1 bits 249:128, with bits 255:250 zero.
    """
    if len(coefs) != TAPS:
        raise ValueError("a node has 25 coefficients")
    vector = 0
    for t, coef in enumerate(coefs):
        if not COEF_MIN <= coef <= COEF_MAX:
            raise ValueError(f"coefficient {coef} outside {COEF_MIN}..{COEF_MAX}")
        vector |= (coef & 0x3FF) << (10 * t)
    return vector & ((1 << 128) - 1), vector >> 128


def unpack_node(word0, word1):
    """Inverse of pack_node: 25 signed coefficients from the two words."""
    vector = word0 | (word1 << 128)
    coefs = []
    for t in range(TAPS):
        bits = (vector >> (10 * t)) & 0x3FF
        coefs.append(bits - 1024 if bits & 0x200 else bits)
    return coefs


def node_words(row, column, coefs):
    """The two GRID_WRITE (address, word) pairs of node (row, column)."""
    address = node_address(row, column)
    word0, word1 = pack_node(coefs)
    return [(address, word0), (address + 1, word1)]


def grid_words(grid):
    """(address, word) pairs for every node of grid, row by row."""
    words = []
    for row, nodes in enumerate(grid):
        for column, coefs in enumerate(nodes):
            words += node_words(row, column, coefs)
    return words


def grid_from_words(words, rows=GRID_ROWS, columns=GRID_COLUMNS):
    """Rebuild grid[row][column] from a dict or list of (address, word).

    Missing words read as zero.
    """
    memory = dict(words)
    grid = []
    for row in range(rows):
        nodes = []
        for column in range(columns):
            address = node_address(row, column)
            nodes.append(unpack_node(memory.get(address, 0), memory.get(address + 1, 0)))
        grid.append(nodes)
    return grid


def constant_grid(kernel, rows=GRID_ROWS, columns=GRID_COLUMNS):
    """A grid with the same 25-tap kernel at every node."""
    return [[list(kernel) for _ in range(columns)] for _ in range(rows)]


def random_grid(rng, rows=GRID_ROWS, columns=GRID_COLUMNS, low=COEF_MIN, high=COEF_MAX):
    """A grid of uniform random coefficients drawn from rng (random.Random)."""
    return [[[rng.randint(low, high) for _ in range(TAPS)] for _ in range(columns)]
            for _ in range(rows)]


# COEFFICIENT INTERPOLATION

def wrap16(value):
    """Two's complement wrap to 16 bits."""
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def rounded_increment(difference, sx):
    """Per-pixel step, 6 fraction bits, from a column difference with 10."""
    return (difference + (1 << (sx + 3))) >> (sx + 4)


def column_values(grid, sy, y, columns):
    """Vertical blend Vt[c] for line y, 10 fraction bits, exact.

    Returns values[t][c] for node columns 0..columns-1.
    """
    ry = y >> sy
    fy = y & ((1 << sy) - 1)
    if ry + 1 >= len(grid) or columns > len(grid[ry]) or columns > len(grid[ry + 1]):
        raise ValueError(f"line {y} at SY {sy} needs node rows {ry}, {ry + 1} "
                         f"and {columns} columns")
    upper = grid[ry]
    lower = grid[ry + 1]
    above = (1 << sy) - fy
    shift = 10 - sy
    return [[(upper[c][t] * above + lower[c][t] * fy) << shift for c in range(columns)]
            for t in range(TAPS)]


def accumulate_tap(columns, sx, width, increment=rounded_increment, wrap=True):
    """Accumulator values (6 fraction bits) of one tap along a line.

    columns holds Vt[c] for the line. At every 16th pixel of a segment the
    accumulator reloads (K + 2^7) >> 8 with K = (Vt[cx] << 4) + (fx / 16) *
    (D << (8 - sx)); at the other pixels it adds the increment. With wrap the
    add is a 16-bit two's complement add as in the hardware; without it the
    value is that of an unbounded accumulator, for overflow checks.
    """
    values = []
    acc = 0
    spacing = 1 << sx
    for cx in range((width + spacing - 1) >> sx):
        left = columns[cx]
        difference = columns[cx + 1] - left
        step = increment(difference, sx)
        for fx in range(min(spacing, width - (cx << sx))):
            if fx % 16 == 0:
                k = (left << 4) + (fx // 16) * (difference << (8 - sx))
                acc = (k + (1 << 7)) >> 8
            else:
                acc = acc + step
            if wrap:
                acc = wrap16(acc)
            values.append(acc)
    return values


def interp_line_acc(grid, sx, sy, y, width, increment=rounded_increment, wrap=True):
    """16-bit accumulators of line y: acc[t][x] for x in 0..width-1."""
    columns = column_values(grid, sy, y, ((width - 1) >> sx) + 2)
    return [accumulate_tap(columns[t], sx, width, increment, wrap) for t in range(TAPS)]


def interp_line(grid, sx, sy, y, width):
    """Coefficients of line y: coef[t][x] = acc >> 4, signed 12-bit, 2 fraction bits."""
    return [[acc >> 4 for acc in tap] for tap in interp_line_acc(grid, sx, sy, y, width)]


def interp_coefs(grid, sx, sy, y, x):
    """The 25 coefficients at (y, x), stepped along the line from x = 0."""
    return [tap[x] for tap in interp_line(grid, sx, sy, y, x + 1)]


def exact_coefficient(grid, sx, sy, y, x, t):
    """Exact bilinear value of tap t at (y, x), in units of the grid (Fraction)."""
    ry, fy = y >> sy, y & ((1 << sy) - 1)
    cx, fx = x >> sx, x & ((1 << sx) - 1)
    wy = Fraction(fy, 1 << sy)
    wx = Fraction(fx, 1 << sx)
    left = grid[ry][cx][t] * (1 - wy) + grid[ry + 1][cx][t] * wy
    right = grid[ry][cx + 1][t] * (1 - wy) + grid[ry + 1][cx + 1][t] * wy
    return left * (1 - wx) + right * wx


# FILTER

def _active_taps(taps):
    if taps == 25:
        return list(range(TAPS))
    if taps == 21:
        return [t for t in range(TAPS) if t not in CORNER_TAPS]
    raise ValueError("taps must be 21 or 25")


def _check_inputs(frame, grid, cfg):
    height = len(frame)
    width = len(frame[0]) if height else 0
    if width == 0 or any(len(row) != width for row in frame):
        raise ValueError("frame must be a non-empty list of equal rows")
    if (width, height) != (cfg.width, cfg.height):
        raise ValueError(f"frame is {width} x {height}, cfg says {cfg.width} x {cfg.height}")
    for row in frame:
        for pixel in row:
            if not 0 <= pixel <= PIXEL_MAX:
                raise ValueError(f"pixel {pixel} outside 0..4095")
    problems = _field_problems(cfg)
    if problems:
        raise ValueError("; ".join(problems))
    rows, columns = nodes_needed(width, height, cfg.sx, cfg.sy)
    if len(grid) < rows or any(len(nodes) < columns for nodes in grid[:rows]):
        raise ValueError(f"grid needs {rows} node rows of {columns} columns")
    for nodes in grid[:rows]:
        for coefs in nodes[:columns]:
            if len(coefs) != TAPS or any(not COEF_MIN <= c <= COEF_MAX for c in coefs):
                raise ValueError("a node needs 25 coefficients in -511..511")
    return width, height


def _clamp(value):
    return 0 if value < 0 else PIXEL_MAX if value > PIXEL_MAX else value


def filter_frame(frame, grid, cfg, taps=25):
    """Output frame of the datapath for one input frame.

    frame: H rows of W unsigned 12-bit pixels, frame[y][x], with (W, H) equal
    to (cfg.width, cfg.height). grid: grid[row][column][tap], signed 10-bit
    coefficients in units of 1/256, tap t = 5 * (dy + 2) + (dx + 2), with at
    least the node rows and columns that the frame needs. taps: 25, or 21
    with the corner taps skipped. Returns H rows of W pixels. Raises
    ValueError on inputs that the hardware cannot hold.
    """
    width, height = _check_inputs(frame, grid, cfg)
    active = _active_taps(taps)

    # Edge replication, two pixels each side
    padded = [[row[0]] * 2 + list(row) + [row[-1]] * 2 for row in frame]

    def line(index):
        return padded[min(max(index, 0), height - 1)]

    output = []
    for y in range(height):
        window_rows = [line(y + dy) for dy in range(-2, 3)]
        coefs = interp_line(grid, cfg.sx, cfg.sy, y, width)

        # Multiply array
        total = [512] * width
        for t in active:
            dy, dx = divmod(t, 5)
            pixels = window_rows[dy][dx:dx + width]
            total = [s + p * c for s, p, c in zip(total, pixels, coefs[t])]
        filtered = [_clamp(s >> 10) for s in total]

        # 3x3 statistics
        inner = [window_rows[dy][dx:dx + width] for dy in (1, 2, 3) for dx in (1, 2, 3)]
        sums = [sum(values) for values in zip(*inner)]
        squares = [sum(p * p for p in values) for values in zip(*inner)]

        # Coring, edge table and blend
        centre = window_rows[2][2:2 + width]
        left = window_rows[2][1:1 + width]
        right = window_rows[2][3:3 + width]
        up = window_rows[1][2:2 + width]
        down = window_rows[3][2:2 + width]
        result = []
        for x in range(width):
            variance = 9 * squares[x] - sums[x] * sums[x]
            noise = cfg.noise_offset + ((cfg.noise_slope * sums[x]) >> 2)
            threshold = (cfg.core_gain * noise) >> 4
            edge = max(abs(right[x] - left[x]), abs(down[x] - up[x]))
            weight = cfg.blend[min(15, edge >> cfg.edge_shift)]
            detail = 0 if variance < threshold else filtered[x] - centre[x]
            result.append(_clamp(centre[x] + ((detail * weight + 32) >> 6)))
        output.append(result)
    return output


def pixel_trace(frame, grid, cfg, y, x, taps=25):
    """Every intermediate value of output (y, x), written pixel by pixel.

    Returns a dict with window, coefs, F, S, Q, V, N, T, cored, E, w, d and
    out. It is slow (the line is stepped up to x) and serves debugging and
    as a second formulation that filter_frame is tested against.
    """
    width, height = _check_inputs(frame, grid, cfg)
    active = _active_taps(taps)

    def pixel(row, column):
        return frame[min(max(row, 0), height - 1)][min(max(column, 0), width - 1)]

    window = [pixel(y + t // 5 - 2, x + t % 5 - 2) for t in range(TAPS)]
    coefs = interp_coefs(grid, cfg.sx, cfg.sy, y, x)
    f = _clamp((sum(window[t] * coefs[t] for t in active) + 512) >> 10)

    inner = [pixel(y + dy, x + dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    s = sum(inner)
    q = sum(p * p for p in inner)
    v = 9 * q - s * s
    n = cfg.noise_offset + ((cfg.noise_slope * s) >> 2)
    threshold = (cfg.core_gain * n) >> 4
    cored = v < threshold
    e = max(abs(pixel(y, x + 1) - pixel(y, x - 1)), abs(pixel(y + 1, x) - pixel(y - 1, x)))
    w = cfg.blend[min(15, e >> cfg.edge_shift)]
    p = pixel(y, x)
    d = 0 if cored else f - p
    out = _clamp(p + ((d * w + 32) >> 6))
    return {"window": window, "coefs": coefs, "F": f, "S": s, "Q": q, "V": v, "N": n,
            "T": threshold, "cored": cored, "E": e, "w": w, "d": d, "out": out}


# STREAM INPUT

CORE_RESET = "core_reset"


@dataclass
class InputFrame:
    """A frame as formed by the stream input.

    pixels: rows of pixels, fill included (an open frame has a partial last
    row). fill: number of fill pixels. first_beat: index of its TUSER beat.
    """
    width: int
    height: int
    first_beat: int
    pixels: list = field(default_factory=list)
    fill: int = 0

    def taken(self):
        return sum(len(row) for row in self.pixels)

    def complete(self):
        return self.taken() == self.width * self.height


@dataclass
class StreamResult:
    """What the stream input made of a beat list.

    frames: complete frames in order. open_frame: the frame still in
    progress at the end, or None. aborted: frames dropped by a core reset.
    errors: (beat index, flag) in the order raised. flags: OR of the flags
    (STATUS bits 11:8). dropped: indices of beats accepted and dropped.
    """
    frames: list = field(default_factory=list)
    open_frame: InputFrame = None
    aborted: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    flags: int = 0
    dropped: list = field(default_factory=list)

    def error_names(self):
        return [ERROR_NAMES[flag] for _, flag in self.errors]


def stream_frames(beats, sizes, after_reset=True):
    """Frames formed by the stream input from a list of accepted beats.

    beats: (pixel, tuser, tlast) tuples in acceptance order, with the marker
    CORE_RESET where the core is reset (the frame in flight is aborted and
    beats are dropped until TUSER, with no error). Bits 15:12 of a pixel are
    ignored. sizes: (W, H) for every frame, or a list with one (W, H) per
    frame start in order (the size in force when the TUSER beat is taken).
    after_reset: the state at the first beat, as after a core reset.

    Rules:
    * A TUSER beat while a frame is incomplete raises ERR_EARLY_SOF; the
      frame is completed with fill first, then the beat starts a new frame.
    * TLAST before x = W-1 raises ERR_SHORT_LINE; the line is filled.
    * No TLAST on x = W-1 raises ERR_LONG_LINE at that beat; later beats are
      dropped up to and including the next TLAST. A TUSER among them starts
      a frame as above.
    * A beat without TUSER where a frame must start raises ERR_MISSING_SOF
      (once) and beats are dropped until a TUSER beat.
    * A fill pixel repeats the last pixel taken into the frame; dropped beats
      never set it.
    * When two errors meet on one beat they are listed in the order in which
      the beat is handled: the old frame's (ERR_EARLY_SOF) before the new
      one's (ERR_SHORT_LINE).
    """
    result = StreamResult()
    state = "wait_sof" if after_reset else "between"
    current = None
    frame_count = 0
    x = 0
    last_pixel = 0

    def flag(index, error):
        result.errors.append((index, error))
        result.flags |= error

    def size_for(count):
        if isinstance(sizes, tuple):
            return sizes
        if count >= len(sizes):
            raise ValueError(f"no size given for frame {count}")
        return sizes[count]

    def fill_line():
        nonlocal x
        while x < current.width:
            current.pixels[-1].append(last_pixel)
            current.fill += 1
            x += 1

    def end_line():
        # Returns True when the frame is complete
        nonlocal x, current
        x = 0
        if len(current.pixels) == current.height:
            result.frames.append(current)
            current = None
            return True
        current.pixels.append([])
        return False

    for index, beat in enumerate(beats):
        if beat == CORE_RESET:
            if current is not None:
                result.aborted.append(current)
            current = None
            state = "wait_sof"
            continue

        pixel, tuser, tlast = beat
        pixel &= 0xFFF

        if tuser:
            if current is not None:
                flag(index, ERR_EARLY_SOF)
                while True:
                    fill_line()
                    if end_line():
                        break
            width, height = size_for(frame_count)
            frame_count += 1
            current = InputFrame(width, height, index, [[]])
            x = 0
            state = "in_frame"
        elif state == "between":
            flag(index, ERR_MISSING_SOF)
            result.dropped.append(index)
            state = "wait_sof"
            continue
        elif state == "wait_sof":
            result.dropped.append(index)
            continue
        elif state == "drop_to_tlast":
            result.dropped.append(index)
            if tlast:
                state = "in_frame" if current is not None else "between"
            continue

        # Pixel taken at (x, y)
        current.pixels[-1].append(pixel)
        last_pixel = pixel
        x += 1
        if x == current.width:
            if not tlast:
                flag(index, ERR_LONG_LINE)
            end_line()
            state = "drop_to_tlast" if not tlast else ("in_frame" if current else "between")
        elif tlast:
            flag(index, ERR_SHORT_LINE)
            fill_line()
            end_line()
            state = "in_frame" if current else "between"

    if current is not None:
        result.open_frame = current
    return result


def frame_beats(frame):
    """Beats of a well-formed frame: TUSER on the first pixel, TLAST on x = W-1."""
    beats = []
    for y, row in enumerate(frame):
        for x, pixel in enumerate(row):
            beats.append((pixel, x == 0 and y == 0, x == len(row) - 1))
    return beats


# RING FRAMES

CMD_REG_WRITE = 0x01
CMD_REG_READ = 0x02
CMD_GRID_WRITE = 0x03

RESP_NONE = 0x00
RESP_OK = 0x01
RESP_BUSY = 0x02
RESP_BAD_ADDRESS = 0x03

FRAME_LENGTH = {CMD_REG_WRITE: 6, CMD_REG_READ: 6, CMD_GRID_WRITE: 21}


def encode_reg_write(hop, addr, data):
    """REG_WRITE frame bytes: HOP, 0x01, ADDR, DATA_LO, DATA_HI, RESP (0)."""
    return [hop & 0xFF, CMD_REG_WRITE, addr & 0xFF, data & 0xFF, (data >> 8) & 0xFF, RESP_NONE]


def encode_reg_read(hop, addr):
    """REG_READ frame bytes: HOP, 0x02, ADDR, 0, 0, RESP (0)."""
    return [hop & 0xFF, CMD_REG_READ, addr & 0xFF, 0, 0, RESP_NONE]


def encode_grid_write(hop, waddr, word):
    """GRID_WRITE frame bytes: HOP, 0x03, WADDR_LO, WADDR_HI, 16 data bytes
    (bits 7:0 first), RESP (0)."""
    data = [(word >> (8 * i)) & 0xFF for i in range(16)]
    return [hop & 0xFF, CMD_GRID_WRITE, waddr & 0xFF, (waddr >> 8) & 0xFF] + data + [RESP_NONE]


@dataclass
class RingFrame:
    """A decoded ring frame. complete is False when the frame ends before RESP."""
    hop: int
    cmd: int
    addr: int = None
    data: int = None
    waddr: int = None
    word: int = None
    resp: int = None
    complete: bool = False
    extra: list = field(default_factory=list)


def decode_frame(frame):
    """Decode frame bytes (as sent or as returned) into a RingFrame.

    An unknown CMD gives a RingFrame with only hop and cmd and complete False.
    """
    frame = list(frame)
    if len(frame) < 2:
        raise ValueError("a frame has at least HOP and CMD")
    decoded = RingFrame(hop=frame[0], cmd=frame[1])
    length = FRAME_LENGTH.get(decoded.cmd)
    if length is None or len(frame) < length:
        return decoded
    if decoded.cmd == CMD_GRID_WRITE:
        decoded.waddr = frame[2] | (frame[3] << 8)
        decoded.word = sum(byte << (8 * i) for i, byte in enumerate(frame[4:20]))
    else:
        decoded.addr = frame[2]
        decoded.data = frame[3] | (frame[4] << 8)
    decoded.resp = frame[length - 1]
    decoded.complete = True
    decoded.extra = frame[length:]
    return decoded


class RegisterFile:
    """Ring-side registers as a ring target sees them.

    working: the RW registers. status and bist_result are what STATUS and
    BIST_RESULT read; the caller keeps them up to date, since they depend on
    the core. Accepted CONTROL actions and grid writes are appended to
    actions as ("commit",), ("bist_start",) or ("grid_write", waddr, word).
    Pending bits in status decide BUSY; the model does not set them itself.
    An accepted COMMIT sets CONFIGURED, and a refused one leaves it as it was.
    fenced is set by the caller from a reset of either domain until the core
    has answered its probes. Meanwhile COMMIT and GRID_WRITE are refused and
    both of their pending bits read 1.

    test_in_core is set by the caller from the core's take of a BIST_START
    until that test has ended, and a ring reset does not clear it. An
    accepted GRID_WRITE is then held in the core until the test has run, so
    GRID_PENDING reads 1 and every later GRID_WRITE is answered BUSY until
    the caller calls test_ended().
    """

    def __init__(self):
        self.working = {address: 0 for address in WRITE_MASKS}
        self.status = 0
        self.bist_result = 0
        self.actions = []
        self.fenced = False
        self.test_in_core = False
        self.grid_held = None

    def pending(self):
        """STATUS bits 1:0 as the ring side sees them."""
        fence = STATUS_COMMIT_PENDING | STATUS_GRID_PENDING if self.fenced else 0
        held = STATUS_GRID_PENDING if self.grid_held is not None else 0
        return (self.status | fence | held) & (STATUS_COMMIT_PENDING | STATUS_GRID_PENDING)

    def test_ended(self):
        """The test that the core took has run. Returns the grid write that it held, as
        (waddr, word), or None. That word is written after the test."""
        held = self.grid_held
        self.test_in_core = False
        self.grid_held = None
        return held

    def read(self, addr):
        """(data, resp) of a REG_READ."""
        if addr == REG_ID:
            return ID_VALUE, RESP_OK
        if addr == REG_CONTROL:
            return 0, RESP_OK
        if addr == REG_STATUS:
            return (self.status | self.pending()) & 0x1F3F, RESP_OK
        if addr == REG_BIST_RESULT:
            return self.bist_result & 0x3FFF, RESP_OK
        if addr in WRITE_MASKS:
            return self.working[addr], RESP_OK
        return 0, RESP_BAD_ADDRESS

    def write(self, addr, data):
        """resp of a REG_WRITE. Writes to ID and BIST_RESULT are ignored (OK)."""
        if addr in WRITE_MASKS:
            self.working[addr] = data & WRITE_MASKS[addr]
            return RESP_OK
        if addr == REG_STATUS:
            self.status &= ~(data & STATUS_STICKY)
            return RESP_OK
        if addr == REG_CONTROL:
            resp = RESP_OK
            if data & CONTROL_COMMIT:
                if self.pending() & STATUS_COMMIT_PENDING:
                    resp = RESP_BUSY
                else:
                    self.actions.append(("commit",))
                    self.status |= STATUS_CONFIGURED
            if data & CONTROL_BIST_START:
                if self.status & STATUS_BIST_PENDING:
                    resp = RESP_BUSY
                else:
                    self.actions.append(("bist_start",))
            return resp
        if addr in READ_ONLY:
            return RESP_OK
        return RESP_BAD_ADDRESS

    def grid_write(self, waddr, word):
        """resp of a GRID_WRITE. WADDR bits 15:9 set count as BAD_ADDRESS."""
        if node_from_address(waddr) is None:
            return RESP_BAD_ADDRESS
        if self.pending() & STATUS_GRID_PENDING:
            return RESP_BUSY
        self.actions.append(("grid_write", waddr, word))
        if self.test_in_core:
            self.grid_held = (waddr, word)
        return RESP_OK

    def config(self):
        """The working registers as a Config."""
        return Config.from_registers(self.working)


def ring_node(frame, registers):
    """Bytes that a node sends on for one frame, acting on registers if it is the target.

    Every node forwards HOP-1 (mod 256). The target (HOP 0) fills DATA and
    RESP of a REG_READ and RESP of a REG_WRITE or GRID_WRITE. An unknown CMD
    and a frame that ends before its RESP are forwarded with only HOP changed.
    """
    out = list(frame)
    out[0] = (frame[0] - 1) & 0xFF
    if frame[0] != 0:
        return out
    decoded = decode_frame(frame)
    if not decoded.complete:
        return out
    if decoded.cmd == CMD_REG_WRITE:
        out[5] = registers.write(decoded.addr, decoded.data)
    elif decoded.cmd == CMD_REG_READ:
        data, resp = registers.read(decoded.addr)
        out[3], out[4], out[5] = data & 0xFF, data >> 8, resp
    else:
        out[20] = registers.grid_write(decoded.waddr, decoded.word)
    return out


# COMMAND LINE

def main(argv):
    """kdb_model.py CASE.json: print the output frame of a case, one row a line.

    CASE.json holds {"config": {Config fields}, "grid": grid, "frame": frame,
    "taps": 25}.
    """
    if len(argv) != 2:
        print("usage: kdb_model.py CASE.json", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        case = json.load(handle)
    settings = dict(case["config"])
    if "blend" in settings:
        settings["blend"] = tuple(settings["blend"])
    cfg = Config(**settings)
    for row in filter_frame(case["frame"], case["grid"], cfg, case.get("taps", 25)):
        print(" ".join(str(pixel) for pixel in row))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
