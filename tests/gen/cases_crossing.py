# Cases that fill an hr to eng crossing to its 1,024 words, run from a random power-up state.
#
# The host holds TXE# high for 100 us while sensor A sends at the sustained rate. Map 0 (and map
# 2 in the stereo image) has only its centre tap set, at the threshold, so every event fires one
# neuron and gives one feature word. The output FIFO and the fire-mask FIFO fill, the dispatcher
# stops for want of credits, and channel A's crossing fills behind it. The case is built with
# every register and memory without a reset or power-up value at random, from the seed in its
# random_init header.

CENTRE = 12              # n = 5i + j for dx = dy = 0
TAP = 100
HOLD_NS = 100_000
EVENTS = 2_300
RATE_MEV = 25.0


def kernel_load(case, lib):
    taps = [0] * 25
    taps[CENTRE] = TAP
    writes = []
    maps = (0, 2) if case.image == "stereo" else (0,)
    for map_index in maps:
        writes += lib.kernel_writes(map_index, (taps, taps), TAP, 4)
    writes.append((lib.PKG["R_SWAP_TIME"], 0))
    writes.append((lib.PKG["R_SWAP_ARM"], 3 if case.image == "stereo" else 1))
    return case.writes(lib.START_NS, writes)


def case_crossing_full(case, lib, init_seed):
    # After the links are up and the HyperRAMs trained
    begin = max(kernel_load(case, lib), lib.SPILL_NS)
    rng = case.random
    width, height = lib.PKG["SENSOR_W"], lib.PKG["SENSOR_H"]
    period = 1000.0 / RATE_MEV
    case.backpressure(begin, True)
    for index in range(EVENTS):
        case.event(int(begin + index * period), 0, rng.randrange(width), rng.randrange(height),
                   rng.randrange(2))
    case.backpressure(begin + HOLD_NS, False)
    # The other sensor sends a little, discarded in the mono image and into group 1 in stereo
    lib.uniform_scene(case, 1, lib.TRAFFIC_NS, begin + HOLD_NS, lib.BACKGROUND_MEV)
    case.header["random_init"] = init_seed
    case.header["crossing_full"] = "0"


SHORT = [
    ("crossing_full_mono", "mono", 501, lambda case, lib: case_crossing_full(case, lib, 2)),
    ("crossing_full_stereo", "stereo", 502, lambda case, lib: case_crossing_full(case, lib, 5)),
]
