# Fixed regions shared by both images; nextpnr runs this after packing.

# The engine regions overlap in columns 55 to 70 and reach into the middle band. They were widened
# when engine 2 shared the lower left with both channels, because regions that met edge to edge
# failed strict legalisation in stereo. Each lower engine now shares its half with one channel and
# its controller, so the overlap is kept for both of them rather than narrowed without a placed run.
REGIONS = [
    ("engine0", "u_core.u_engine0.", (1, 4, 70, 44)),
    ("engine1", "u_core.u_engine1.", (55, 4, 125, 44)),
    ("engine2", "u_core.u_engine2.", (1, 47, 70, 93)),
    ("engine3", "u_core.u_engine3.", (55, 47, 125, 93)),
    ("hub_upper", "u_core.u_hub_upper.", (44, 36, 82, 42)),
    ("hub_lower", "u_core.u_hub_lower.", (44, 48, 82, 54)),
    ("dispatcher", "u_core.u_dispatcher.", (30, 38, 96, 52)),
    ("merger", "u_core.u_merger.", (20, 40, 110, 50)),
    # The bridge's pin registers sit in the I/O cells of the top edge (columns 4 to 85), and TXE#,
    # RXF# and DATA decide WR#, RD#, OE#, the pad drivers and the next word within one cycle, so
    # the bridge's logic stays in the rows below those pads. Its rows belong to no other region.
    # Shared with engines 0 and 1 in rows 1 to 9, whose eng_clk flops cannot share a slice with
    # the bridge's usb_clk flops, it kept stereo seeds 1 to 3 of 4d38de9 and seed 4 of dc6c1d6 in
    # strict legalisation, and with the engines starting at row 10 they no longer fit.
    ("bridge", "u_core.u_bridge.", (2, 1, 90, 3)),
    # Each receiver stays beside its sensor's pins (rows 26 to 47 of banks 7 and 2). Without a
    # region, receiver B's register slave was drawn to the register crossing on the left, and its
    # decode reached the counters on the right edge within one rx_b_clk period. The regions end
    # at row 44, in the upper engines' half: reaching to row 56 they also took room from engines
    # 2 and 3, whose regions hold the channels and controllers, and stereo seed 3 of commit
    # 08a4ace then never left strict legalisation, while it left in seconds with the regions
    # ending at row 44, without them, or without the channel regions.
    ("receiver_a", "u_core.u_link_rx_a.", (1, 14, 34, 44)),
    ("receiver_b", "u_core.u_link_rx_b.", (92, 14, 125, 44)),
    # HyperRAM A is in bank 6 and HyperRAM B in bank 3, both in rows 71 to 80, and the spill
    # buffers use EBR row 82, A in its left half and B in its right half.
    ("channel_a", "u_core.gen_channel[0].u_channel.", (1, 72, 50, 93)),
    ("channel_b", "u_core.gen_channel[1].u_channel.", (76, 72, 125, 93)),
    ("hyperram_a", "u_core.gen_channel[0].u_hyperram.", (1, 72, 30, 93)),
    ("hyperram_b", "u_core.gen_channel[1].u_hyperram.", (96, 72, 125, 93)),
    # The reset copies feed the hr_clk90 synchronizers in the I/O cells within a quarter period
    ("reset_pipe_a", "u_core.gen_channel[0].u_hr_rst_pipe.", (1, 72, 30, 93)),
    ("reset_pipe_b", "u_core.gen_channel[1].u_hr_rst_pipe.", (96, 72, 125, 93)),
]

# The slices after the hr to eng crossings belong with the dispatcher, which takes from them.
# The slices on the hr side of the rx crossings belong with their channel, whose stamping meets
# their handshake in the same cycle. The slice before the bridge takes its ready.
MEMBERS = [(region, prefix) for region, prefix, _ in REGIONS] + [
    ("dispatcher", "u_core.gen_channel[0].u_eng_slice."),
    ("dispatcher", "u_core.gen_channel[1].u_eng_slice."),
    ("channel_a", "u_core.gen_rx_cross[0].u_hr_slice."),
    ("channel_b", "u_core.gen_rx_cross[1].u_hr_slice."),
    ("bridge", "u_core.u_bridge_slice."),
]

# Channel B's midway register stage (gen_channel[1].gen_reach) has no region. Its flops drive one
# load each, so the placer puts them between both ends. A region in columns 55 to 70 fell on the
# lanes of engines 2 and 3, where slices free of eng_clk flops are scarce, and no run had
# finished strict legalisation 15 minutes into it.

# Each PHY's copies of ck_en reach the CK pads' ODDR cells on hr_clk90 a quarter period after
# hr_clk, so the two flops get a region beside those pads. A flop can only share a slice with
# flops of its own clock, reset and enable, so a small region that holds a rare control set
# (an hr_clk90 flop, or all of the PHYs' fabric cells) left strict legalisation without a legal
# slice in the stereo image. Fixed flop sites failed an assertion in the annealer.
CK_REGIONS = [
    ("ck_a", (1, 72, 8, 81), ("u_hr_phy_a.ck_en_p_TRELLIS_FF_Q", "u_hr_phy_a.ck_en_n_TRELLIS_FF_Q")),
    ("ck_b", (118, 72, 125, 81), ("u_hr_phy_b.ck_en_p_TRELLIS_FF_Q", "u_hr_phy_b.ck_en_n_TRELLIS_FF_Q")),
]
CK_FLOPS = {name: region for region, _, names in CK_REGIONS for name in names}

# REGIONS AND MEMBERS
for region, prefix, (x0, y0, x1, y1) in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for region, (x0, y0, x1, y1), _ in CK_REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
counts = {member: 0 for member in MEMBERS}
fixed = 0

for name, cell in ctx.cells:
    if name in CK_FLOPS:
        ctx.constrainCellToRegion(name, CK_FLOPS[name])
        fixed += 1
        continue
    for region, prefix in MEMBERS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[(region, prefix)] += 1
            break

print(f"floorplan: {fixed} ck enable flops in their regions")
if fixed != len(CK_FLOPS):
    raise RuntimeError(f"floorplan: {fixed} of {len(CK_FLOPS)} ck enable flops found")

# A member without cells means the hierarchy changed under the script
for (region, prefix), count in counts.items():
    print(f"floorplan: {region} {prefix} {count} cells")
    if count == 0:
        raise RuntimeError(f"floorplan: no cells matched {prefix} in region {region}")

# LANE COLUMNS
# Lane k of every engine takes the k-th multiplier and block RAM site of its half row, so both
# images place the lanes alike and each lane's RAM sits straight above or below its multiplier.
import re

LANE_ROWS = {0: (10, 22, 1, 62), 1: (10, 22, 63, 125), 2: (58, 70, 1, 62), 3: (58, 70, 63, 125)}
LANES = 25

sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, loc.z, bel))

lane_cells = {}
for name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "DP16KD"):
        continue
    match = re.match(r"u_core\.u_engine(\d)\..*g_lane\[(\d+)\]\.", name)
    if match:
        key = (int(match.group(1)), int(match.group(2)), cell.type)
        lane_cells.setdefault(key, []).append(cell)

for engine, (dsp_row, ebr_row, x_low, x_high) in LANE_ROWS.items():
    for kind, row in (("MULT18X18D", dsp_row), ("DP16KD", ebr_row)):
        row_sites = sorted(site for site in sites[(kind, row)] if x_low <= site[0] <= x_high)
        if engine % 2 == 0:
            row_sites = row_sites[-LANES:]
        if len(row_sites) < LANES:
            raise RuntimeError(f"floorplan: {len(row_sites)} {kind} sites for engine {engine}")
        for lane in range(LANES):
            cells = lane_cells.get((engine, lane, kind), [])
            if len(cells) != 1:
                raise RuntimeError(f"floorplan: engine {engine} lane {lane} has {len(cells)} {kind} cells")
            cells[0].setAttr("BEL", row_sites[lane][2])
    print(f"floorplan: engine {engine} lanes fixed in rows {dsp_row} and {ebr_row}")
