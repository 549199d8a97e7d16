# Stretches with TXE# high on every other cycle, in us after the start of traffic
TOGGLE_US = ((20, 60), (100, 140), (180, 260), (340, 380))

# Sensor B drops and comes back while the host holds TXE# high. A link is reported up about
# 104 us after its clock returns, so the second hold covers 90 to 130 us after the U record.
DROP_US, RESTORE_US = 150, 200
HOLDS_US = ((140, 170), (RESTORE_US + 90, RESTORE_US + 130))
RESUME_US = RESTORE_US + 160
USB_RESET_US = 235
STOP_US = 440


def identity(lib):
    if "ID_VALUE" not in lib.PKG:
        raise SystemExit("cases_bridge: the package lacks ID_VALUE")
    return lib.PKG["ID_VALUE"]


def register_traffic(case, lib, start_ns, stop_ns, rng):
    t = start_ns
    while t + 4 * lib.REG_GAP_NS < stop_ns:
        value = rng.randrange(1 << 32)
        t = case.write(t, lib.PKG["R_SCRATCH"], value)
        case.expect(t, lib.PKG["R_SCRATCH"], value)
        t = case.read(t, lib.PKG["R_SCRATCH"])
        case.expect(t, lib.PKG["R_ID"], identity(lib))
        t = case.read(t, lib.PKG["R_ID"])
        # Reads that cross into the eng and rx domains
        t = case.read(t, lib.PKG["R_ENG_TIME_A"])
        t = case.read(t, lib.rx_register(1, lib.PKG["R_RX_WORDS"]))


def case_bridge_toggle(case, lib):
    begin = max(case.start(), lib.TRAFFIC_NS)
    us = lambda offset: begin + 1_000 * offset

    # Feature stream on A throughout, B stops while its link is down. A slow edge over half the
    # rows fires often, so the bridge carries a few thousand feature words.
    lib.paced_scene(case, 0, begin, us(STOP_US), 12.0, speed=0.3, rows=(60, 120))
    if case.image == "stereo":
        lib.paced_scene(case, 1, begin, us(DROP_US), 12.0, speed=0.3, rows=(60, 120))
        lib.paced_scene(case, 1, us(RESUME_US), us(STOP_US), 12.0, speed=0.3, rows=(60, 120))
    else:
        lib.uniform_scene(case, 1, begin, us(DROP_US), lib.BACKGROUND_MEV)
        lib.uniform_scene(case, 1, us(RESUME_US), us(STOP_US), lib.BACKGROUND_MEV)

    # Register reads and writes while TXE# toggles
    for start, stop in TOGGLE_US:
        case.toggle(us(start), True)
        case.toggle(us(stop), False)
        if start < USB_RESET_US < stop:
            register_traffic(case, lib, us(start), us(USB_RESET_US) - 2 * lib.REG_GAP_NS, case.random)
            register_traffic(case, lib, us(USB_RESET_US) + 5_000, us(stop), case.random)
        else:
            register_traffic(case, lib, us(start), us(stop), case.random)

    # Status words while TXE# is held high
    for start, stop in HOLDS_US:
        case.backpressure(us(start), True)
        case.backpressure(us(stop), False)
    case.link(us(DROP_US), "D", 1)
    case.link(us(RESTORE_US), "U", 1)
    case.read(us(RESTORE_US + 170), lib.PKG["R_STATUS"])

    # A usb reset alone in mid-traffic, with a read waiting through it
    at = us(USB_RESET_US)
    case.write(at - lib.REG_GAP_NS, lib.PKG["R_SCRATCH"], 0x0F1E_2D3C)
    case.write(at, lib.PKG["R_SOFT_RESET"], 1 << lib.RESET_BIT["usb"])
    case.expect(at, lib.PKG["R_SCRATCH"], 0)
    case.read(at, lib.PKG["R_SCRATCH"])
    case.expect(at, lib.PKG["R_ID"], identity(lib))
    case.read(at, lib.PKG["R_ID"])


SHORT = [
    ("bridge_toggle_mono", "mono", 141, case_bridge_toggle),
    ("bridge_toggle_stereo", "stereo", 142, case_bridge_toggle),
]

LONG = []
