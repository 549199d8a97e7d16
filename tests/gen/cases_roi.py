COLUMNS, ROWS = 40, 30        # tiles of 4 x 4 neurons, 8 x 8 sensor pixels
TILE_PIXELS = 8
MASK_WORDS = COLUMNS * ROWS // 16
MASK_WRITE_NS = 1_000          # host time of one mask write, about 50 eng cycles plus the bridge
TRAFFIC_MEV = 4.0

# Module time counts its first microsecond 3.6 us after power-on and then one every 1,000 ns
TIME_ZERO_NS = 2_573


def module_us(t_ns):
    return (t_ns - TIME_ZERO_NS) // 1000


def sim_ns(time_us):
    return TIME_ZERO_NS + 1000 * time_us


# KERNELS
# A flat kernel adds the same weight on every tap, so each map gives 25 w / threshold features
# per event once the neurons have charged. A point kernel fires the event's own neuron on every
# event and nothing else, one feature per event and map, which sets the count in a limit window.

def flat_kernels(lib, weight=6, threshold=120, tick_shift=6):
    writes = []
    for map_index in range(lib.PKG["MAPS"]):
        writes += lib.kernel_writes(map_index, ([weight] * 25, [weight] * 25), threshold, tick_shift)
    return writes


def point_kernels(lib, tick_shift=6):
    taps = [0] * 25
    taps[12] = 100
    writes = []
    for map_index in range(lib.PKG["MAPS"]):
        writes += lib.kernel_writes(map_index, (taps, taps), 100, tick_shift)
    return writes


# MASKS AND LIMITS

def tile_words(tiles_out):
    words = [0xFFFF] * MASK_WORDS
    for column, row in tiles_out:
        tile = COLUMNS * row + column
        words[tile // 16] &= ~(1 << (tile % 16)) & 0xFFFF
    return words


def mask_writes(lib, map_index, tiles_out, every_word=True):
    # Both banks hold every tile in after power-up and after an eng reset, so a first load may
    # leave out the words with every tile in. After an exchange every word must be written.
    base = lib.PKG["R_MASK_BASE"] + 128 * map_index
    return [(base + word, data) for word, data in enumerate(tile_words(tiles_out))
            if every_word or data != 0xFFFF]


def limit_write(lib, map_index, count, shift):
    return (lib.PKG["R_LIMIT_BASE"] + map_index, (shift << 16) | count)


def swap_writes(lib, case, time_us=0):
    return [(lib.PKG["R_SWAP_TIME"], time_us & 0xFFFFFFFF),
            (lib.PKG["R_SWAP_ARM"], 3 if case.image == "stereo" else 1)]


def columns(first, last, tile_rows=range(ROWS)):
    return [(column, row) for column in range(first, last + 1) for row in tile_rows]


def rows(first, last, tile_columns=range(COLUMNS)):
    return [(column, row) for row in range(first, last + 1) for column in tile_columns]


def load(case, lib, writes, t_ns=None):
    # Mask writes take about four times the spacing of other writes, so traffic waits for them
    t_ns = lib.START_NS if t_ns is None else t_ns
    masks = sum(1 for address, _ in writes if address >= lib.PKG["R_MASK_BASE"])
    end = case.writes(t_ns, writes)
    return end + masks * (MASK_WRITE_NS - lib.REG_GAP_NS)


def answer(case, t_ns, address, code):
    case.add(t_ns, "A %d %04x %d" % (t_ns, address & 0xFFFF, code))


# SCENES

def square_scene(case, sensor, start_ns, stop_ns, rate_mev, squares):
    # Evenly paced events, each in one of the squares (x, y, side in sensor pixels) at random
    rng = case.random
    period = 1000.0 / rate_mev
    for index in range(int((stop_ns - start_ns) / period)):
        x, y, side = squares[rng.randrange(len(squares))]
        case.event(int(start_ns + index * period), sensor, x + rng.randrange(side), y + rng.randrange(side),
                   rng.randrange(2))


def column_scene(case, sensor, start_ns, stop_ns, rate_mev, neuron_columns, neuron_rows):
    rng = case.random
    period = 1000.0 / rate_mev
    for index in range(int((stop_ns - start_ns) / period)):
        column = neuron_columns[rng.randrange(len(neuron_columns))]
        row = neuron_rows[rng.randrange(len(neuron_rows))]
        case.event(int(start_ns + index * period), sensor, 2 * column + rng.randrange(2), 2 * row + rng.randrange(2),
                   rng.randrange(2))


def spread_squares(lib, count, rng, side=16):
    width, height = lib.PKG["SENSOR_W"], lib.PKG["SENSOR_H"]
    return [(rng.randrange(0, width - side), rng.randrange(0, height - side), side) for _ in range(count)]


def traffic(case, lib, start_ns, stop_ns, squares, rate_mev=TRAFFIC_MEV):
    for sensor in lib.sensors(case.image):
        square_scene(case, sensor, start_ns, stop_ns, rate_mev, squares)
    lib.background(case, start_ns, stop_ns)


def begin_after(lib, t_ns):
    return max(lib.TRAFFIC_NS, t_ns + 20_000)


def finish(case):
    case.header["drop_counters"] = 1


# SHORT CASES

def case_borders(case, lib):
    # Each map takes out one border line of tiles, and every map its four corner tiles, so
    # events in the corners are dropped before issue and the others only lose features
    corners = [(0, 0), (COLUMNS - 1, 0), (0, ROWS - 1), (COLUMNS - 1, ROWS - 1)]
    borders = [columns(0, 0), columns(COLUMNS - 1, COLUMNS - 1), rows(0, 0), rows(ROWS - 1, ROWS - 1)]
    writes = flat_kernels(lib, threshold=90)
    for map_index, border in enumerate(borders):
        writes += mask_writes(lib, map_index, set(border + corners), every_word=False)
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))

    # Squares of 2 x 2 tiles on each border and in each corner
    side = 2 * TILE_PIXELS
    squares = [(0, 112, side), (320 - side, 112, side), (152, 0, side), (152, 240 - side, side),
               (0, 0, side), (320 - side, 0, side), (0, 240 - side, side), (320 - side, 240 - side, side)]
    traffic(case, lib, begin, begin + 300_000, squares, rate_mev=3.0)
    finish(case)


def case_inner_edge(case, lib):
    # Tile column 1 is out and column 0 in. In the upper rows every map has column 1 out, so
    # events at x = 4 to 7 are dropped and neurons 2 and 3 miss them. In the lower rows one map
    # of each group keeps column 1, so those events are issued and the other maps drop the
    # features instead.
    upper = range(0, 15)
    lower = range(15, ROWS)
    keeps_lower = (1, 3) if case.image == "stereo" else (1, 2, 3)
    writes = flat_kernels(lib)
    for map_index in range(lib.PKG["MAPS"]):
        tiles = columns(1, 1, upper) + ([] if map_index in keeps_lower else columns(1, 1, lower))
        writes += mask_writes(lib, map_index, tiles, every_word=False)
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))

    neuron_rows = list(range(20, 40)) + list(range(80, 100))
    for sensor in lib.sensors(case.image):
        column_scene(case, sensor, begin, begin + 300_000, TRAFFIC_MEV, (3, 4, 7, 8), neuron_rows)
    lib.background(case, begin, begin + 300_000)
    finish(case)


def case_all_out(case, lib):
    writes = flat_kernels(lib)
    everything = columns(0, COLUMNS - 1)
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, everything)
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    traffic(case, lib, begin, begin + 200_000, spread_squares(lib, 6, case.random))
    finish(case)


def case_all_in(case, lib):
    # Every word written with every tile in, and N = 0 written, must give the unmasked output
    writes = flat_kernels(lib)
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, [])
        writes.append(limit_write(lib, map_index, 0, 3 + map_index))
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    traffic(case, lib, begin, begin + 200_000, spread_squares(lib, 6, case.random))
    finish(case)


def case_swap_traffic(case, lib):
    # The second set changes the masks of maps 0 and 2 and the limits of maps 0, 1 and 3, in the
    # middle of a window. Map 1 keeps its mask, map 2 its limit (written again unchanged), and
    # map 3 turns its limit off.
    left, right = columns(0, 19), columns(20, COLUMNS - 1)
    top = rows(0, 14)
    checker = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column + row) % 2]
    writes = flat_kernels(lib)
    writes += mask_writes(lib, 0, left, every_word=False)
    writes += mask_writes(lib, 1, top, every_word=False)
    writes += mask_writes(lib, 2, right, every_word=False)
    writes += [limit_write(lib, 0, 20, 4), limit_write(lib, 2, 10, 5), limit_write(lib, 3, 30, 4)]
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    stop = begin + 400_000
    traffic(case, lib, begin, stop, spread_squares(lib, 8, case.random), rate_mev=3.0)

    t = begin + 60_000
    second = mask_writes(lib, 0, right) + mask_writes(lib, 2, checker)
    second += [limit_write(lib, 0, 5, 6), limit_write(lib, 1, 15, 4), limit_write(lib, 2, 10, 5),
               limit_write(lib, 3, 0, 4)]
    t = load(case, lib, second, t)
    # 8 us into a 16 us window and 40 us into a 64 us one
    swap_us = (module_us(t) + 40) // 64 * 64 + 40
    case.writes(t, swap_writes(lib, case, swap_us))
    finish(case)


# Windows of the limit case in module time: 64 us for maps 0 and 1, 32 us for map 2, 128 us for
# map 3, whose N is 0. Bursts sit well inside a window, or 2 to 8 us on each side of a boundary.
LIMITS = [(5, 6), (6, 6), (4, 5), (0, 7)]   # (N, k) of each map
BURST_SPACING_NS = 250


def burst(case, lib, sensor, time_us, count, masked=0):
    rng = case.random
    t = sim_ns(time_us)
    for index in range(count):
        # Map 0 has tile column 39 out, where the last events of a masked burst fall
        if index >= count - masked:
            x = rng.randrange(312, 320)
        else:
            x = rng.randrange(16, 300)
        case.event(t + index * BURST_SPACING_NS, sensor, x, rng.randrange(240), rng.randrange(2))


def case_limit(case, lib):
    writes = point_kernels(lib)
    writes += mask_writes(lib, 0, columns(COLUMNS - 1, COLUMNS - 1), every_word=False)
    writes += [limit_write(lib, map_index, count, shift) for map_index, (count, shift) in enumerate(LIMITS)]
    writes += swap_writes(lib, case)
    end = load(case, lib, writes)
    first = (module_us(begin_after(lib, end)) // 128 + 1) * 128

    # In each 64 us window: N + 1 for map 0 and exactly N for map 1, then exactly N for map 0,
    # then N on each side of a boundary, then a burst with two masked events for map 0
    plan = [(first + 16, 6, 0), (first + 64 + 16, 5, 0), (first + 192 - 8, 4, 0), (first + 192 + 2, 4, 0),
            (first + 256 + 20, 7, 2), (first + 320 + 4, 3, 0), (first + 320 + 40, 3, 0)]
    for time_us, count, masked in plan:
        for sensor in lib.sensors(case.image):
            burst(case, lib, sensor, time_us, count, masked)

    # Map 0 turns its limit off and map 2 moves to 16 us windows, and the same bursts follow
    t = sim_ns(first + 400)
    t = case.writes(t, [limit_write(lib, 0, 0, 6), limit_write(lib, 2, 4, 4)])
    swap_us = first + 448
    case.writes(t, swap_writes(lib, case, swap_us))
    for offset, count, masked in ((16, 8, 0), (128 - 6, 5, 0), (128 + 2, 5, 0), (200, 6, 1)):
        for sensor in lib.sensors(case.image):
            burst(case, lib, sensor, swap_us + offset, count, masked)

    # Sparse events keep the other channel busy and both links in use
    stop = sim_ns(swap_us + 200)
    if case.image == "mono":
        lib.background(case, sim_ns(first), stop, 0.5)
    finish(case)


def case_swap_pending(case, lib):
    # The host holds the output, so the merger stops popping, while the groups still take
    # events until their fire-mask FIFOs are full. The swap is tagged at T in that interval,
    # and a mask word and an R_LIMIT_m write of each group then meet the merger's pending swap.
    # With about two words per event in mono and one per group in stereo at 8 Mev/s, the
    # output FIFO fills some 30 us into the hold and the fire-mask FIFOs some 60 us later.
    writes = flat_kernels(lib, weight=3, threshold=150)
    begin = begin_after(lib, load(case, lib, writes + swap_writes(lib, case)))
    hold = begin + 200_000
    stop = hold + 400_000
    rng = case.random
    squares = [(rng.randrange(40, 280), rng.randrange(40, 200), 10) for _ in range(4)]
    traffic(case, lib, begin, stop, squares, rate_mev=8.0)

    maps = (0, 2) if case.image == "stereo" else (0,)
    t = begin + 20_000
    for map_index in maps:
        t = load(case, lib, mask_writes(lib, map_index, columns(0, 9, range(15)), every_word=False), t)
    swap_us = module_us(hold) + 60
    case.writes(t, swap_writes(lib, case, swap_us))

    # Only one command runs while its answer waits for TXE#, so the host lets go for 300 ns
    # after each one. Each gap drains a few dozen words, far fewer than the fire-mask entries
    # ahead of the swap entry.
    case.backpressure(hold, True)
    t = sim_ns(swap_us) + 15_000
    commands = []
    for map_index in maps:
        commands += [(lib.PKG["R_MASK_BASE"] + 128 * map_index + 60, 0x0000), limit_write(lib, map_index, 3, 4)]
    for address, data in commands:
        answer(case, t, address, 4)
        case.write(t, address, data)
        case.backpressure(t + 4_000, False)
        case.backpressure(t + 4_300, True)
        t += 5_000
    case.expect(t, lib.PKG["R_SWAP_ARM"], 0xC if case.image == "stereo" else 0x4)
    case.read(t, lib.PKG["R_SWAP_ARM"])
    case.backpressure(hold + 120_000, False)

    # Once the merger has taken the swap the same writes are served, and a second swap applies
    # them with every word of the new mask
    t = hold + 220_000
    for map_index in maps:
        writes = mask_writes(lib, map_index, rows(20, ROWS - 1))
        answer(case, t, writes[0][0], 0)
        t = load(case, lib, writes, t)
        address, data = limit_write(lib, map_index, 3, 4)
        answer(case, t, address, 0)
        t = case.write(t, address, data)
    case.writes(t, swap_writes(lib, case, module_us(t) + 10))
    finish(case)


CORNER = (318, 238)   # sensor pixel of neuron (159, 119), tile (39, 29)


def case_reset_clear(case, lib):
    # Tile (39, 29) is out in every map before the eng reset. The reset clears the masks, and
    # the first events taken after the clear are at neuron (159, 119), so a stale mask would
    # drop them and the lane generators would part from the model. Mask writes during the
    # clear are refused, and R_LIMIT_m and kernel writes are served.
    writes = flat_kernels(lib)
    tiles = columns(COLUMNS - 1, COLUMNS - 1, range(20, ROWS)) + [(COLUMNS - 1, ROWS - 1)]
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, tiles, every_word=False)
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    at = begin + 150_000
    stop = at + 250_000
    rng = case.random
    squares = spread_squares(lib, 5, rng) + [(320 - 16, 240 - 16, 16)]
    # The corner events start once the reset has asserted, so none is lost in the crossing, and
    # they wait on the hr side until the clear has ended. Four neurons of the tile alternate so
    # that the testbench can match each event at the tap.
    quiet = (at - 5_000, at + 25_000)
    for sensor in lib.sensors(case.image):
        square_scene(case, sensor, begin, quiet[0], TRAFFIC_MEV, squares)
        for index, t in enumerate(range(at + 2_000, quiet[1], 500)):
            x, y = CORNER[0] - 2 * (index % 2), CORNER[1] - 2 * (index // 2 % 2)
            case.event(t, sensor, x + rng.randrange(2), y + rng.randrange(2), rng.randrange(2))
        square_scene(case, sensor, quiet[1], stop, TRAFFIC_MEV, squares)
    lib.background(case, begin, stop)

    case.write(at, lib.PKG["R_SOFT_RESET"], 1 << lib.RESET_BIT["eng"])
    for offset, address, data, code in ((3_000, lib.PKG["R_MASK_BASE"] + 74, 0x0000, 1),
                                        (3_500, lib.PKG["R_LIMIT_BASE"] + 1, (4 << 16) | 7, 0),
                                        (4_000, lib.PKG["R_MASK_BASE"] + 128 * 3 + 74, 0x0000, 1)):
        answer(case, at + offset, address, code)
        case.write(at + offset, address, data)
    # Kernels return to zero at the reset and are loaded again, their first writes in the clear
    case.writes(at + 5_000, flat_kernels(lib) + swap_writes(lib, case))
    finish(case)


def case_reset_traffic(case, lib):
    # An eng reset alone in mid-traffic with a mask loaded. The accesses right behind the reset
    # land in it, in its first cycles after the release or in the mask clear, so only the mask
    # write has one outcome. The mask is loaded again once the clear has ended.
    left = columns(0, 14)
    writes = flat_kernels(lib)
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, left + rows(0, 2 * map_index), every_word=False)
    writes += [limit_write(lib, 0, 12, 4), limit_write(lib, 3, 20, 5)]
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    at = begin + 150_000
    stop = at + 300_000
    traffic(case, lib, begin, stop, spread_squares(lib, 6, case.random))

    case.write(at, lib.PKG["R_SOFT_RESET"], 1 << lib.RESET_BIT["eng"])
    mask_word = lib.PKG["R_MASK_BASE"] + 3
    answer(case, at + lib.REG_GAP_NS, mask_word, 1)
    case.write(at + lib.REG_GAP_NS, mask_word, 0x0000)
    for step in range(2, 6):
        case.read(at + step * lib.REG_GAP_NS, lib.PKG["R_LIMIT_BASE"])
    case.read(at + 6 * lib.REG_GAP_NS, lib.PKG["R_IN_DROPS_A"])
    case.expect(at + 40_000, lib.PKG["R_LIMIT_BASE"], 0)
    case.read(at + 40_000, lib.PKG["R_LIMIT_BASE"])

    writes = flat_kernels(lib)
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, left, every_word=False)
    writes += [limit_write(lib, 0, 12, 4)]
    answer(case, at + 41_000, writes[len(flat_kernels(lib))][0], 0)
    load(case, lib, writes + swap_writes(lib, case), at + 41_000)
    finish(case)


def case_source_switch(case, lib):
    # The masks belong to group 0, so both channels meet the same banks, and each counts its
    # own dropped events while it is the source
    writes = flat_kernels(lib)
    for map_index in range(lib.PKG["MAPS"]):
        writes += mask_writes(lib, map_index, columns(0, 19) + rows(0, 3 + 3 * map_index), every_word=False)
    writes += [limit_write(lib, 1, 10, 4)]
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    rng = case.random
    square_scene(case, 0, begin, begin + 260_000, TRAFFIC_MEV, spread_squares(lib, 6, rng))
    square_scene(case, 1, begin, begin + 260_000, TRAFFIC_MEV, spread_squares(lib, 6, rng))
    case.write(begin + 80_000, lib.PKG["R_SOURCE"], 1)
    case.read(begin + 120_000, lib.PKG["R_IN_DROPS_B"])
    case.write(begin + 170_000, lib.PKG["R_SOURCE"], 0)
    case.read(begin + 250_000, lib.PKG["R_IN_DROPS_A"])
    finish(case)


def case_link_loss(case, lib):
    # A's link is pulled with masks and limits loaded on both groups. B runs throughout, and
    # A's events after the relock meet the same masks.
    tiles = [columns(0, 19), rows(0, 14, range(0, 20)), columns(20, COLUMNS - 1), rows(20, ROWS - 1)]
    writes = flat_kernels(lib)
    for map_index, out in enumerate(tiles):
        writes += mask_writes(lib, map_index, out, every_word=False)
    writes += [limit_write(lib, 1, 8, 4), limit_write(lib, 3, 12, 5)]
    writes += swap_writes(lib, case)
    begin = begin_after(lib, load(case, lib, writes))
    rng = case.random
    squares = spread_squares(lib, 6, rng)
    square_scene(case, 0, begin, begin + 40_000, TRAFFIC_MEV, squares)
    case.link(begin + 40_000, "D", 0)
    case.link(begin + 90_000, "U", 0)
    square_scene(case, 1, begin, begin + 460_000, TRAFFIC_MEV, squares)
    # A resumes after its relock tolerance, so that the relocked link carries checked events
    square_scene(case, 0, begin + 250_000, begin + 460_000, TRAFFIC_MEV, squares)
    case.read(begin + 60_000, lib.PKG["R_LINK_STATE"])
    case.read(begin + 240_000, lib.PKG["R_IN_DROPS_A"])
    finish(case)


SHORT = [
    ("roi_borders_mono", "mono", 401, case_borders),
    ("roi_borders_stereo", "stereo", 402, case_borders),
    ("roi_inner_edge_mono", "mono", 403, case_inner_edge),
    ("roi_inner_edge_stereo", "stereo", 404, case_inner_edge),
    ("roi_all_out_mono", "mono", 405, case_all_out),
    ("roi_all_out_stereo", "stereo", 406, case_all_out),
    ("roi_all_in_mono", "mono", 407, case_all_in),
    ("roi_all_in_stereo", "stereo", 408, case_all_in),
    ("roi_swap_traffic_mono", "mono", 409, case_swap_traffic),
    ("roi_swap_traffic_stereo", "stereo", 410, case_swap_traffic),
    ("roi_limit_mono", "mono", 411, case_limit),
    ("roi_limit_stereo", "stereo", 412, case_limit),
    ("roi_swap_pending_mono", "mono", 413, case_swap_pending),
    ("roi_swap_pending_stereo", "stereo", 414, case_swap_pending),
    ("roi_reset_clear_mono", "mono", 415, case_reset_clear),
    ("roi_reset_clear_stereo", "stereo", 416, case_reset_clear),
    ("roi_reset_traffic_mono", "mono", 417, case_reset_traffic),
    ("roi_reset_traffic_stereo", "stereo", 418, case_reset_traffic),
    ("roi_source_switch_mono", "mono", 419, case_source_switch),
    ("roi_link_loss_stereo", "stereo", 420, case_link_loss),
]


# LONG CASES
# The dense neighbour-burst scene of long_dense, once as it is and once with the left half of
# every map's tiles out, with the dispatcher's counters read before and after for the issue
# model. Both entries of an image share their seed, so the two runs carry the same events.

def long_dense_counted(case, lib, masked):
    # Traffic starts after the longer load in both entries
    kernels = list(lib.load_all(case.image == "stereo"))[:-2]
    masks = []
    for map_index in range(lib.PKG["MAPS"]):
        masks += mask_writes(lib, map_index, columns(0, COLUMNS // 2 - 1), every_word=False)
    writes = kernels + (masks if masked else []) + swap_writes(lib, case)
    load(case, lib, writes)
    begin = begin_after(lib, lib.START_NS + len(kernels) * lib.REG_GAP_NS + len(masks) * MASK_WRITE_NS)
    stop = lib.TRAFFIC_NS + 5_000_000
    if case.image == "stereo":
        case.header["spill_channels"] = "0 1"
    read_counters(case, lib, begin - 20_000)
    for sensor in lib.sensors(case.image):
        lib.dense_scene(case, sensor, begin, stop, windows=4, per_window=150)
        lib.uniform_scene(case, sensor, begin, stop, 2.0)
    lib.background(case, begin, stop)
    read_counters(case, lib, stop + 60_000)
    finish(case)


def read_counters(case, lib, t):
    names = ["R_EVENTS_A", "R_STALLS_A", "R_SCRUBS_A", "R_OPS_A", "R_IDLE_A"]
    if case.image == "stereo":
        names += ["R_EVENTS_B", "R_STALLS_B", "R_SCRUBS_B", "R_OPS_B", "R_IDLE_B"]
    else:
        names.append("R_DISCARDS_B")
    for name in names:
        t = case.read(t, lib.PKG[name])
    return t


LONG = [
    ("long_dense_counted_mono", "mono", 431, lambda case, lib: long_dense_counted(case, lib, False)),
    ("long_dense_masked_mono", "mono", 431, lambda case, lib: long_dense_counted(case, lib, True)),
    ("long_dense_counted_stereo", "stereo", 432, lambda case, lib: long_dense_counted(case, lib, False)),
    ("long_dense_masked_stereo", "stereo", 432, lambda case, lib: long_dense_counted(case, lib, True)),
]
