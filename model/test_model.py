import random
import sys
import time
from fractions import Fraction

import kdb_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def unity_kernel(centre=256):
    kernel = [0] * model.TAPS
    kernel[12] = centre
    return kernel


# INTERPOLATION BOUND

def sample_rows(sy):
    spacing = 1 << sy
    return [0, 1, spacing // 2 + 3, spacing - 1, 5 * spacing + 7]


def interp_error(grid, sx, sy, rows, width, increment=model.rounded_increment):
    """Largest |acc / 64 - exact| over rows and taps, and the accumulator range.

    The exact bilinear value at (y, x) is E / 2^(sx + sy) with E an integer,
    so the error is kept as the integer acc * 2^(sx + sy) - 64 * E and turned
    into a Fraction at the end. Returns (error, low, high, wrapped_ok).
    """
    scale = sx + sy
    spacing = 1 << sx
    mask = spacing - 1
    worst = 0
    low = high = 0
    wrapped_ok = True
    for y in rows:
        ry, fy = y >> sy, y & ((1 << sy) - 1)
        accs = model.interp_line_acc(grid, sx, sy, y, width, increment, wrap=False)
        hardware = model.interp_line_acc(grid, sx, sy, y, width, increment, wrap=True)
        wrapped_ok = wrapped_ok and accs == hardware
        for t in range(model.TAPS):
            blended = [grid[ry][c][t] * ((1 << sy) - fy) + grid[ry + 1][c][t] * fy
                       for c in range(len(grid[ry]))]
            tap = accs[t]
            low = min(low, min(tap))
            high = max(high, max(tap))
            exact = [blended[x >> sx] * (spacing - (x & mask)) + blended[(x >> sx) + 1] * (x & mask)
                     for x in range(width)]
            worst = max(worst, max(abs((acc << scale) - 64 * value)
                                   for acc, value in zip(tap, exact)))
    return Fraction(worst, 64 << scale), low, high, wrapped_ok


@test
def interp_within_eighth_lsb():
    rng = random.Random(8)
    worst = Fraction(0)
    for sx in range(4, 9):
        for sy in range(4, 9):
            grid = model.random_grid(rng)
            error, low, high, wrapped_ok = interp_error(grid, sx, sy, sample_rows(sy), 16 << sx)
            expect(error <= Fraction(1, 8), f"sx {sx} sy {sy}: error {float(error):.4f} LSB")
            expect(model.ACC_MIN <= low and high <= model.ACC_MAX,
                   f"sx {sx} sy {sy}: accumulator range {low}..{high}")
            expect(wrapped_ok, f"sx {sx} sy {sy}: 16-bit wrap changed a value")
            worst = max(worst, error)
    return f"worst error {float(worst):.4f} LSB over SX, SY 4..8"


@test
def interp_extreme_grid_within_bound():
    # Alternating +-511 columns give the largest differences and the widest range
    worst = Fraction(0)
    for sx in range(4, 9):
        for sy in range(4, 9):
            grid = [[[511 if (r + c + t) % 2 else -511 for t in range(model.TAPS)]
                     for c in range(model.GRID_COLUMNS)] for r in range(model.GRID_ROWS)]
            error, low, high, wrapped_ok = interp_error(grid, sx, sy, sample_rows(sy), 16 << sx)
            expect(error <= Fraction(1, 8), f"sx {sx} sy {sy}: error {float(error):.4f} LSB")
            expect(model.ACC_MIN <= low and high <= model.ACC_MAX and wrapped_ok,
                   f"sx {sx} sy {sy}: accumulator range {low}..{high}")
            worst = max(worst, error)
    return f"worst error {float(worst):.4f} LSB"


@test
def interp_exact_value_matches_fraction():
    rng = random.Random(3)
    for sx, sy in ((4, 8), (8, 4), (6, 7)):
        grid = model.random_grid(rng)
        for _ in range(300):
            y = rng.randrange(12 << sy)
            x = rng.randrange(16 << sx)
            t = rng.randrange(model.TAPS)
            ry, fy = y >> sy, y & ((1 << sy) - 1)
            cx, fx = x >> sx, x & ((1 << sx) - 1)
            blended = [grid[ry][c][t] * ((1 << sy) - fy) + grid[ry + 1][c][t] * fy
                       for c in (cx, cx + 1)]
            scaled = blended[0] * ((1 << sx) - fx) + blended[1] * fx
            expect(Fraction(scaled, 1 << (sx + sy)) == model.exact_coefficient(grid, sx, sy, y, x, t),
                   f"exact value differs at sx {sx} sy {sy} y {y} x {x} t {t}")


@test
def interp_bound_rejects_truncated_increment():
    def truncated_increment(difference, sx):
        return difference >> (sx + 4)

    grid = model.random_grid(random.Random(8))
    error, _, _, _ = interp_error(grid, 8, 8, sample_rows(8), 4096, truncated_increment)
    expect(error > Fraction(1, 8), f"truncated increment passed the bound ({float(error):.4f} LSB)")
    return f"bound check fails as it must, error {float(error):.4f} LSB"


@test
def interp_range_check_rejects_oversized_grid():
    grid = model.constant_grid([600] * model.TAPS, rows=2, columns=17)
    _, low, high, wrapped_ok = interp_error(grid, 8, 4, [0, 3], 4096)
    expect(high > model.ACC_MAX and not wrapped_ok, "coefficient 600 did not overflow the check")
    return f"range check fails as it must, accumulator reaches {high}"


@test
def interp_hand_example():
    kernel = [0] * model.TAPS
    grid = [[list(kernel), [0] * 12 + [100] + [0] * 12]] * 2
    acc = model.interp_line_acc(grid, 4, 4, 0, 16)[12]
    expect(acc[5] == 2000, f"acc at x 5 is {acc[5]}, expected 2000 (31.25 x 64)")
    expect(model.interp_coefs(grid, 4, 4, 0, 5)[12] == 125, "coefficient at x 5 is not 125")

    # Rounded increment of 1/256 per pixel is 0, so x = 15 lags until the reload at x = 16
    grid = [[list(kernel), [0] * 12 + [1] + [0] * 12]] * 2
    acc = model.interp_line_acc(grid, 8, 8, 0, 32)[12]
    expect(acc[15] == 0 and acc[16] == 4 and acc[17] == 4, f"acc at 15..17 is {acc[15:18]}")


@test
def interp_coefs_matches_line():
    rng = random.Random(5)
    grid = model.random_grid(rng)
    line = model.interp_line(grid, 5, 6, 77, 512)
    for x in (0, 1, 15, 16, 31, 32, 200, 511):
        expect(model.interp_coefs(grid, 5, 6, 77, x) == [tap[x] for tap in line], f"x {x}")
    expect(all(-2048 <= value <= 2047 for tap in line for value in tap), "coefficient not 12-bit")


# FILTER

@test
def unity_kernel_returns_input():
    rng = random.Random(11)
    grid = model.constant_grid(unity_kernel())
    cfg = model.Config(width=4096, height=8, sx=8, sy=8, noise_offset=300, noise_slope=20,
                       core_gain=0x18, edge_shift=3, blend=tuple(range(0, 128, 8)))
    flat = [[2748] * 4096 for _ in range(8)]
    start = time.time()
    expect(model.filter_frame(flat, grid, cfg) == flat, "flat field changed")
    elapsed = time.time() - start
    noisy = [[rng.randrange(4096) for _ in range(4096)] for _ in range(8)]
    expect(model.filter_frame(noisy, grid, cfg) == noisy, "random frame changed")
    expect(elapsed < 20.0, f"4096 x 8 frame took {elapsed:.1f} s")
    return f"4096 x 8 frame filtered in {elapsed:.2f} s"


@test
def filter_frame_matches_pixel_trace():
    rng = random.Random(21)
    for taps, edge_shift in ((25, 1), (21, 6)):
        grid = model.random_grid(rng, rows=3, columns=6, low=-200, high=200)
        for column in grid:
            for node in column:
                node[12] += 300
        cfg = model.Config(width=64, height=20, sx=4, sy=4,
                           noise_offset=rng.randrange(1 << 16), noise_slope=rng.randrange(256),
                           core_gain=rng.randrange(256), edge_shift=edge_shift,
                           blend=tuple(rng.randrange(128) for _ in range(16)))
        frame = [[rng.randrange(4096) for _ in range(64)] for _ in range(20)]
        output = model.filter_frame(frame, grid, cfg, taps)
        for y in range(20):
            for x in range(64):
                trace = model.pixel_trace(frame, grid, cfg, y, x, taps)
                expect(output[y][x] == trace["out"],
                       f"taps {taps} ({y}, {x}): frame {output[y][x]}, trace {trace['out']}")


def sharpen_grid():
    kernel = [0] * model.TAPS
    kernel[12] = 448
    for t in (7, 11, 13, 17):
        kernel[t] = -48
    return model.constant_grid(kernel, rows=2, columns=2)


@test
def noise_coring_and_blend_hand_example():
    frame = [[1000] * 64 for _ in range(16)]
    frame[8][32] = 1100
    blend = [64] * 16
    blend[0] = 100
    blend[6] = 40
    cfg = model.Config(width=64, height=16, sx=8, sy=8, noise_offset=1000, noise_slope=8,
                       core_gain=0x40, edge_shift=4, blend=tuple(blend))

    # Peak: F = 1175, S = 9100, V = 80000, N = 19200, T = 76800 so not cored, E = 0
    trace = model.pixel_trace(frame, sharpen_grid(), cfg, 8, 32)
    expect((trace["F"], trace["S"], trace["V"], trace["N"], trace["T"], trace["cored"])
           == (1175, 9100, 80000, 19200, 76800, False), f"peak trace {trace}")
    output = model.filter_frame(frame, sharpen_grid(), cfg)
    expect(output[8][32] == 1217, f"peak {output[8][32]}, expected 1100 + (75 * 100 + 32) >> 6")

    # Right neighbour: F = 981, E = 100 so entry 6, (-19 * 40 + 32) >> 6 = -12
    expect(output[8][33] == 988, f"neighbour {output[8][33]}, expected 988")

    # Flat area: V = 0 is below T, so the detail is cored
    expect(output[2][2] == 1000, f"flat {output[2][2]}, expected 1000")

    # Gain 5.0 gives T = 96000 > V, so the peak is cored too
    cfg.core_gain = 0x50
    output = model.filter_frame(frame, sharpen_grid(), cfg)
    expect(output[8][32] == 1100 and output[8][33] == 1000, f"cored {output[8][32:34]}")


@test
def edge_index_saturates():
    frame = [[0] * 64 for _ in range(16)]
    for row in frame:
        row[33:] = [4000] * 31
    blend = [0] * 15 + [32]
    cfg = model.Config(width=64, height=16, sx=8, sy=8, edge_shift=0, blend=tuple(blend))

    # F clamps to 4095, d = 95 and (95 * 32 + 32) >> 6 = 48
    trace = model.pixel_trace(frame, sharpen_grid(), cfg, 5, 33)
    expect(trace["E"] == 4000 and trace["w"] == 32, f"E {trace['E']}, w {trace['w']}")
    expect(model.filter_frame(frame, sharpen_grid(), cfg)[5][33] == 4048, "entry 15 not used")
    cfg.edge_shift = 11
    trace = model.pixel_trace(frame, sharpen_grid(), cfg, 5, 33)
    expect(trace["w"] == 0, f"E >> 11 = 1 should pick entry 1, got w {trace['w']}")
    expect(model.filter_frame(frame, sharpen_grid(), cfg)[5][33] == 4000, "entry 1 not used")


@test
def clamping_at_both_ends():
    cfg = model.Config(width=64, height=16, sx=8, sy=8, blend=(127,) * 16)
    double = model.constant_grid(unity_kernel(511), rows=2, columns=2)
    bright = [[4000] * 64 for _ in range(16)]
    trace = model.pixel_trace(bright, double, cfg, 4, 4)
    expect(trace["F"] == 4095, f"F {trace['F']}, expected 4095")
    expect(model.filter_frame(bright, double, cfg)[4][4] == 4095, "output not clamped to 4095")

    negative = model.constant_grid(unity_kernel(-256), rows=2, columns=2)
    dark = [[100] * 64 for _ in range(16)]
    trace = model.pixel_trace(dark, negative, cfg, 4, 4)
    expect(trace["F"] == 0 and trace["d"] == -100, f"F {trace['F']}, d {trace['d']}")
    expect(model.filter_frame(dark, negative, cfg)[4][4] == 0, "output not clamped to 0")


@test
def taps_21_skip_corners():
    kernel = unity_kernel()
    for t in model.CORNER_TAPS:
        kernel[t] = 200
    grid = model.constant_grid(kernel, rows=2, columns=2)
    rng = random.Random(4)
    frame = [[rng.randrange(4096) for _ in range(64)] for _ in range(16)]
    cfg = model.Config(width=64, height=16)
    expect(model.filter_frame(frame, grid, cfg, taps=21) == frame, "21 taps used a corner")
    expect(model.filter_frame(frame, grid, cfg, taps=25) != frame, "25 taps ignored the corners")


@test
def filter_rejects_bad_inputs():
    grid = model.constant_grid(unity_kernel(), rows=2, columns=2)
    frame = [[0] * 64 for _ in range(16)]
    for cfg, frame_in, grid_in in (
            (model.Config(width=64, height=16, sx=3), frame, grid),
            (model.Config(width=128, height=16), frame, grid),
            (model.Config(width=64, height=16, sx=4), frame, grid),
            (model.Config(width=64, height=16), [[4096] * 64] * 16, grid),
            (model.Config(width=64, height=16), frame, model.constant_grid([-512] * 25, 2, 2))):
        try:
            model.filter_frame(frame_in, grid_in, cfg)
        except ValueError:
            continue
        raise AssertionError(f"accepted {cfg}")


@test
def config_limits():
    expect(model.check_config(model.Config(width=4096, height=2160, sx=8, sy=8)) == [],
           "4096 x 2160 at spacing 256 rejected")
    expect(model.check_config(model.Config(width=4096, height=3072, sx=8, sy=8)) == [],
           "4096 x 3072 at spacing 256 rejected")
    expect(model.check_config(model.Config(width=4096, height=3073, sx=8, sy=8)) != [],
           "3073 lines need 14 node rows")
    expect(model.check_config(model.Config(width=257, height=64, sx=4, sy=4)) != [],
           "width not a multiple of 4 accepted")
    expect(model.check_config(model.Config(width=260, height=64, sx=4, sy=4)) != [],
           "260 pixels at spacing 16 need 18 node columns")


# GRID AND REGISTERS

@test
def grid_packing_round_trip():
    rng = random.Random(2)
    grid = model.random_grid(rng)
    words = model.grid_words(grid)
    expect(len(words) == 2 * 13 * 17, "word count")
    expect(len({address for address, _ in words}) == len(words), "address reused")
    expect(all(word < (1 << 128) for _, word in words), "word wider than 128 bits")
    expect(model.grid_from_words(words) == grid, "grid differs after round trip")
    for address, _ in words:
        row, column, half = model.node_from_address(address)
        expect(model.node_address(row, column) + half == address, f"address {address:#x}")


@test
def grid_packing_layout():
    node = [0] * 25
    node[0] = 1
    node[24] = -1
    word0, word1 = model.pack_node(node)
    expect(word0 == 1 and word1 == 0x3FF << 112, f"words {word0:#x} {word1:#x}")
    expect(model.node_words(1, 0, node)[0][0] == 0x100, "node (1, 0) not at 0x100")
    expect(model.node_address(12, 16) + 1 == 237, "last even word is not 237")
    expect(model.node_address(11, 16) + 1 == 0x100 + 203, "last odd word is not 203")
    expect(model.node_from_address(238) is None and model.node_from_address(0x100 + 204) is None
           and model.node_from_address(0x200) is None, "bad address accepted")
    try:
        model.pack_node([-512] + [0] * 24)
    except ValueError:
        return
    raise AssertionError("coefficient -512 accepted")


@test
def blend_register_packing():
    blend = [3 * i + 1 for i in range(16)]
    writes = model.blend_registers(blend)
    expect(writes[0] == (0x10, 1 | (4 << 8)), f"first register {writes[0]}")
    expect(writes[7][0] == 0x17, "last register address")
    expect(model.blend_from_registers([value for _, value in writes]) == blend, "round trip")


@test
def config_register_round_trip():
    cfg = model.Config(width=1920, height=1080, sx=7, sy=6, noise_offset=0xBEEF,
                       noise_slope=0x5A, core_gain=0x28, edge_shift=9,
                       blend=tuple(range(100, 116)))
    registers = model.RegisterFile()
    for address, value in cfg.registers():
        expect(registers.write(address, value) == model.RESP_OK, f"write {address:#x}")
    expect(registers.config() == cfg, "config differs after register round trip")


# STREAM INPUT

def line_beats(values, first=False, last=True):
    beats = [(value, False, False) for value in values]
    if first:
        beats[0] = (beats[0][0], True, False)
    if last:
        beats[-1] = (beats[-1][0], beats[-1][1], True)
    return beats


@test
def stream_clean_frames():
    frame_a = [[y * 10 + x for x in range(8)] for y in range(3)]
    frame_b = [[100 + y * 10 + x for x in range(8)] for y in range(3)]
    beats = model.frame_beats(frame_a) + model.frame_beats(frame_b)
    beats[5] = (beats[5][0] | 0xF000, False, False)
    result = model.stream_frames(beats, (8, 3))
    expect([frame.pixels for frame in result.frames] == [frame_a, frame_b], "frames differ")
    expect(result.errors == [] and result.dropped == [] and result.open_frame is None, "errors")


@test
def stream_short_line():
    beats = line_beats([10, 11, 12, 13, 14], first=True) + line_beats(range(20, 28))
    result = model.stream_frames(beats, (8, 2))
    expect(len(result.frames) == 1, "no frame")
    expect(result.frames[0].pixels[0] == [10, 11, 12, 13, 14, 14, 14, 14], "fill")
    expect(result.frames[0].fill == 3, "fill count")
    expect(result.errors == [(4, model.ERR_SHORT_LINE)], f"errors {result.errors}")


@test
def stream_long_line():
    beats = line_beats(range(10), first=True) + line_beats(range(20, 28))
    result = model.stream_frames(beats, (8, 2))
    expect(result.frames[0].pixels == [list(range(8)), list(range(20, 28))], "pixels")
    expect(result.errors == [(7, model.ERR_LONG_LINE)], f"errors {result.errors}")
    expect(result.dropped == [8, 9], f"dropped {result.dropped}")


@test
def stream_long_line_then_early_sof():
    beats = line_beats(range(8), first=True, last=False) + [(50, False, False)]
    beats += line_beats(range(60, 68), first=True) + line_beats(range(70, 78))
    result = model.stream_frames(beats, (8, 2))
    expect(result.error_names() == ["ERR_LONG_LINE", "ERR_EARLY_SOF"], f"{result.error_names()}")
    expect(result.frames[0].pixels == [list(range(8)), [7] * 8], "first frame not filled with 7")
    expect(result.frames[1].pixels == [list(range(60, 68)), list(range(70, 78))], "second frame")
    expect(result.dropped == [8], f"dropped {result.dropped}")


@test
def stream_long_last_line_then_missing_sof():
    beats = line_beats(range(8), first=True) + line_beats(range(10, 20))
    beats += line_beats(range(30, 38)) + line_beats(range(40, 48), first=True)
    beats += line_beats(range(50, 58))
    result = model.stream_frames(beats, (8, 2))
    expect(result.error_names() == ["ERR_LONG_LINE", "ERR_MISSING_SOF"], f"{result.error_names()}")
    expect([frame.first_beat for frame in result.frames] == [0, 26], "frame starts")
    expect(result.dropped == list(range(16, 26)), f"dropped {result.dropped}")


@test
def stream_early_sof():
    beats = line_beats(range(8), first=True) + line_beats([30, 31, 32], last=False)
    beats += line_beats(range(40, 48), first=True) + line_beats(range(50, 58))
    result = model.stream_frames(beats, (8, 2))
    expect(len(result.frames) == 2, "frame count")
    expect(result.frames[0].pixels[1] == [30, 31, 32] + [32] * 5, "fill")
    expect(result.frames[0].fill == 5, "fill count")
    expect(result.errors == [(11, model.ERR_EARLY_SOF)], f"errors {result.errors}")
    expect(result.frames[1].first_beat == 11, "second frame start")


@test
def stream_early_sof_with_tlast():
    beats = line_beats(range(8), first=True) + [(9, True, True)] + line_beats(range(8))
    result = model.stream_frames(beats, (8, 2))
    expect(result.error_names() == ["ERR_EARLY_SOF", "ERR_SHORT_LINE"], f"{result.error_names()}")
    expect(result.frames[1].pixels == [[9] * 8, list(range(8))], "second frame")


@test
def stream_missing_sof():
    frame = [[y * 8 + x for x in range(8)] for y in range(2)]
    headless = model.frame_beats(frame)
    headless[0] = (headless[0][0], False, False)
    beats = model.frame_beats(frame) + headless + model.frame_beats(frame)
    result = model.stream_frames(beats, (8, 2))
    expect(len(result.frames) == 2, "frame count")
    expect(result.errors == [(16, model.ERR_MISSING_SOF)], f"errors {result.errors}")
    expect(result.dropped == list(range(16, 32)), "dropped beats")


@test
def stream_drop_after_reset():
    frame = [[y * 8 + x for x in range(8)] for y in range(2)]
    beats = model.frame_beats(frame)
    result = model.stream_frames(beats[5:] + beats, (8, 2))
    expect(len(result.frames) == 1 and result.errors == [], "start-up tail not dropped silently")
    expect(result.dropped == list(range(11)), f"dropped {result.dropped}")

    beats = beats[:6] + [model.CORE_RESET] + beats[6:] + beats
    result = model.stream_frames(beats, (8, 2), after_reset=False)
    expect(len(result.frames) == 1 and len(result.aborted) == 1, "frame in flight not aborted")
    expect(result.errors == [] and len(result.dropped) == 10, f"{result.errors} {result.dropped}")


@test
def stream_size_per_frame():
    small = [[1] * 4 for _ in range(2)]
    large = [[2] * 8 for _ in range(3)]
    beats = model.frame_beats(small) + model.frame_beats(large)
    result = model.stream_frames(beats, [(4, 2), (8, 3)])
    expect([frame.pixels for frame in result.frames] == [small, large], "sizes")
    result = model.stream_frames(model.frame_beats(small) + model.frame_beats(small)[:3], (4, 2))
    expect(result.open_frame is not None and result.open_frame.taken() == 3, "open frame")


# RING

@test
def ring_frame_encoding():
    expect(model.encode_reg_write(2, 0x07, 0xBEEF) == [2, 1, 7, 0xEF, 0xBE, 0], "REG_WRITE")
    expect(model.encode_reg_read(0, 0x00) == [0, 2, 0, 0, 0, 0], "REG_READ")
    word = int.from_bytes(bytes(range(1, 17)), "little")
    frame = model.encode_grid_write(1, 0x1CB, word)
    expect(frame[:4] == [1, 3, 0xCB, 0x01] and frame[4:20] == list(range(1, 17))
           and frame[20] == 0 and len(frame) == 21, "GRID_WRITE")
    decoded = model.decode_frame(frame)
    expect((decoded.waddr, decoded.word, decoded.resp, decoded.complete) == (0x1CB, word, 0, True),
           "GRID_WRITE decode")
    expect(not model.decode_frame([0, 1, 7, 0xEF]).complete, "short frame counted as complete")


@test
def ring_node_responses():
    registers = model.RegisterFile()
    passed = model.ring_node(model.encode_reg_write(1, 0x07, 0x1234), registers)
    expect(passed == [0, 1, 7, 0x34, 0x12, 0], "non-target changed the frame")
    expect(registers.working[0x07] == 0, "non-target wrote")

    returned = model.ring_node(passed, registers)
    expect(returned[0] == 0xFF and returned[5] == model.RESP_OK, f"write {returned}")
    returned = model.ring_node(model.encode_reg_read(0, 0x07), registers)
    expect(model.decode_frame(returned).data == 0x1234, "read back")
    returned = model.ring_node(model.encode_reg_read(0, 0x00), registers)
    expect(model.decode_frame(returned).data == model.ID_VALUE, "ID")
    returned = model.ring_node(model.encode_reg_read(0, 0x0B) + [0x55], registers)
    decoded = model.decode_frame(returned)
    expect((decoded.data, decoded.resp, decoded.extra) == (0, model.RESP_BAD_ADDRESS, [0x55]),
           "bad address read")
    returned = model.ring_node(model.encode_reg_write(0, 0x04, 0xFFFF), registers)
    expect(registers.working[0x04] == 0x1FFF, "unused WIDTH bits stored")

    registers.status = model.STATUS_GRID_PENDING | model.STATUS_BIST_PENDING
    returned = model.ring_node(model.encode_grid_write(0, 0x010, 5), registers)
    expect(returned[20] == model.RESP_BUSY, "grid write while pending")
    returned = model.ring_node(model.encode_reg_write(0, 0x01, 3), registers)
    expect(returned[5] == model.RESP_BUSY and registers.actions == [("commit",)],
           f"control {returned} {registers.actions}")
    registers.status = 0
    returned = model.ring_node(model.encode_grid_write(0, 0x100 + 204, 5), registers)
    expect(returned[20] == model.RESP_BAD_ADDRESS, "odd macro word 204 accepted")

    unknown = [0, 0x09, 1, 2, 3, 0]
    expect(model.ring_node(unknown, registers) == [0xFF, 0x09, 1, 2, 3, 0], "unknown CMD")
    truncated = model.encode_reg_write(0, 0x07, 0x9999)[:5]
    expect(model.ring_node(truncated, registers) == [0xFF] + truncated[1:], "short frame answered")
    expect(registers.working[0x07] == 0x1234, "short frame wrote")


@test
def refused_commit_keeps_configured():
    commit = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT)
    commit_and_test = model.encode_reg_write(0, model.REG_CONTROL,
                                             model.CONTROL_COMMIT | model.CONTROL_BIST_START)
    # The fence stands for a reset of either domain and for a core held in reset
    refusals = (
        ("COMMIT pending", model.STATUS_COMMIT_PENDING, False),
        ("COMMIT and GRID_WRITE pending", model.STATUS_COMMIT_PENDING | model.STATUS_GRID_PENDING,
         False),
        ("reset fence", 0, True),
        ("reset fence and COMMIT pending", model.STATUS_COMMIT_PENDING, True),
    )
    controls = (
        ("COMMIT", commit, 0),
        ("COMMIT with BIST_START", commit_and_test, 0),
        ("COMMIT with BIST_START, test pending", commit_and_test, model.STATUS_BIST_PENDING),
    )
    count = 0
    for configured in (False, True):
        for refusal, pending, fenced in refusals:
            for control, frame, test_pending in controls:
                name = f"CONFIGURED {int(configured)}, {refusal}, {control}"
                registers = model.RegisterFile()
                if configured:
                    returned = model.ring_node(commit, registers)
                    expect(returned[5] == model.RESP_OK, f"{name}: first COMMIT refused")
                registers.status |= pending | test_pending
                registers.fenced = fenced
                status = registers.status
                shown = registers.read(model.REG_STATUS)[0] & model.STATUS_CONFIGURED
                actions = len(registers.actions)

                returned = model.ring_node(frame, registers)
                expect(returned[5] == model.RESP_BUSY, f"{name}: answered {returned[5]:#x}")
                expect(("commit",) not in registers.actions[actions:], f"{name}: COMMIT taken")
                expect(registers.status == status,
                       f"{name}: status {status:#06x} became {registers.status:#06x}")
                expect(registers.read(model.REG_STATUS)[0] & model.STATUS_CONFIGURED == shown,
                       f"{name}: CONFIGURED read changed")
                count += 1

                # Once the refusal ends the same COMMIT sets CONFIGURED
                registers.status &= ~(pending | test_pending)
                registers.fenced = False
                model.ring_node(commit, registers)
                expect(registers.status & model.STATUS_CONFIGURED,
                       f"{name}: CONFIGURED not set by the COMMIT after the refusal")
    return f"{count} refused COMMITs, from CONFIGURED 0 and 1"


@test
def grid_write_held_behind_test():
    commit = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT)
    status = model.encode_reg_read(0, model.REG_STATUS)
    words = [(model.node_address(1, 1), 0x1234), (model.node_address(0, 2), 0x5678),
             (model.node_address(2, 0), 0x9ABC)]
    frames = [model.encode_grid_write(0, waddr, word) for waddr, word in words]

    def shown(registers):
        returned = model.ring_node(status, registers)
        return returned[3] | (returned[4] << 8)

    # No test in the core: both writes are taken
    registers = model.RegisterFile()
    for frame in frames[:2]:
        expect(model.ring_node(frame, registers)[20] == model.RESP_OK, "write without a test")
    expect(not shown(registers) & model.STATUS_GRID_PENDING, "GRID_PENDING without a test")

    # A test that the core took before a ring reset: STATUS shows no test, the first write is
    # taken and held, and the next is refused until the test has run
    registers = model.RegisterFile()
    registers.test_in_core = True
    expect(model.ring_node(frames[0], registers)[20] == model.RESP_OK, "first write refused")
    value = shown(registers)
    expect(value & model.STATUS_GRID_PENDING, f"STATUS {value:#06x} without GRID_PENDING")
    expect(not value & model.STATUS_BIST_PENDING, f"STATUS {value:#06x} with BIST_PENDING")
    actions = len(registers.actions)
    expect(model.ring_node(frames[1], registers)[20] == model.RESP_BUSY,
           "second write not refused while the first is held")
    expect(len(registers.actions) == actions, "refused write taken")
    expect(model.ring_node(commit, registers)[5] == model.RESP_OK, "COMMIT refused by the test")
    registers.fenced = True
    expect(model.ring_node(frames[2], registers)[20] == model.RESP_BUSY, "write taken in the fence")
    registers.fenced = False
    expect(model.ring_node(frames[1], registers)[20] == model.RESP_BUSY,
           "write taken after the fence while the first is held")

    # The test has run: the held word is written after it, and writes are taken again
    held = registers.test_ended()
    expect(held == words[0], f"held write {held}, expected {words[0]}")
    expect(not shown(registers) & model.STATUS_GRID_PENDING, "GRID_PENDING after the test")
    expect(model.ring_node(frames[1], registers)[20] == model.RESP_OK,
           "write refused after the test")
    expect(registers.test_ended() is None, "a write held with no test")
    return "held, refused, fenced and released"


@test
def status_write_one_to_clear():
    registers = model.RegisterFile()
    registers.status = model.ERR_SHORT_LINE | model.ERR_EARLY_SOF | model.STATUS_CONFIGURED | 0xE0C0
    expect(registers.read(model.REG_STATUS) == (0x0520, model.RESP_OK), "unused STATUS bits read")
    expect(registers.write(model.REG_STATUS, 0xFFFF) == model.RESP_OK, "status write")
    expect(registers.status & 0x1F3F == model.STATUS_CONFIGURED, f"status {registers.status:#x}")


@test
def read_only_writes_ignored():
    registers = model.RegisterFile()
    registers.bist_result = 0x2001
    for address in (model.REG_ID, model.REG_BIST_RESULT):
        expect(registers.write(address, 0) == model.RESP_OK, f"write {address:#x} not OK")
    expect(registers.read(model.REG_ID)[0] == model.ID_VALUE, "ID changed")
    expect(registers.read(model.REG_BIST_RESULT)[0] == 0x2001, "BIST_RESULT changed")
    expect(registers.write(0x0B, 1) == model.RESP_BAD_ADDRESS, "0x0B write accepted")
    expect(registers.write(0x18, 1) == model.RESP_BAD_ADDRESS, "0x18 write accepted")


def main():
    passed = failed = 0
    for function in TESTS:
        name = function.__name__
        try:
            note = function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {name}" + (f" ({note})" if note else ""))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
