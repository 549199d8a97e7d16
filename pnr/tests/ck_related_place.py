# Controller A's pair shares one small region. Controller B's launch flop is
# placed 60 columns from its capture flop, which routes to about 3.4 ns, more
# than a quarter period of hr_clk and less than half of one.
REGIONS = {
    "u_ctrl_a.ck_en_TRELLIS_FF_Q": ("pair_a", (10, 30, 12, 32)),
    "u_hr_phy_a.ck_en_90_TRELLIS_FF_Q": ("pair_a", (10, 30, 12, 32)),
    "u_ctrl_b.ck_en_TRELLIS_FF_Q": ("launch_b", (10, 60, 12, 62)),
    "u_hr_phy_b.ck_en_90_TRELLIS_FF_Q": ("capture_b", (70, 60, 72, 62)),
}

for region, (x0, y0, x1, y1) in dict(REGIONS.values()).items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
placed = 0
for name, cell in ctx.cells:
    if name in REGIONS:
        ctx.constrainCellToRegion(name, REGIONS[name][0])
        placed += 1
if placed != len(REGIONS):
    raise RuntimeError(f"ck_related: {placed} of {len(REGIONS)} flops found")
