#!/usr/bin/env python3
import json
import re
import sys

from PIL import Image, ImageDraw

UNITS = [
    ("u_core.u_engine0", (230, 60, 60)),
    ("u_core.u_engine1", (240, 150, 40)),
    ("u_core.u_engine2", (60, 160, 230)),
    ("u_core.u_engine3", (120, 80, 220)),
    ("u_core.u_hub", (250, 220, 40)),
    ("u_core.u_dispatcher", (40, 200, 90)),
    ("u_core.u_merger", (230, 90, 200)),
    ("u_core.u_channel", (150, 110, 60)),
    ("u_core.u_link_rx", (30, 200, 200)),
    ("u_rx_phy", (30, 200, 200)),
    ("u_hr_phy", (150, 110, 60)),
]
OTHER = (170, 170, 170)
SCALE = 5
COLUMNS, ROWS = 127, 96


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def main():
    routed, out = sys.argv[1], sys.argv[2]
    design = json.load(open(routed))
    top = next(iter(design["modules"].values()))
    image = Image.new("RGB", (COLUMNS * SCALE, ROWS * SCALE), (255, 255, 255))
    draw = ImageDraw.Draw(image)
    for row in (10, 34, 58):
        draw.rectangle([0, row * SCALE, COLUMNS * SCALE - 1, row * SCALE + SCALE - 1], fill=(225, 235, 250))
    for row in (22, 46, 70, 82):
        draw.rectangle([0, row * SCALE, COLUMNS * SCALE - 1, row * SCALE + SCALE - 1], fill=(235, 250, 225))
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        size = SCALE if cell["type"] in ("DP16KD", "MULT18X18D") else 2
        offset = sum(map(ord, bel)) % max(1, SCALE - size + 1)
        draw.rectangle([x * SCALE + offset, y * SCALE + offset,
                        x * SCALE + offset + size - 1, y * SCALE + offset + size - 1], fill=colour(name))
        placed += 1
    image.save(out, optimize=True)
    print(f"{placed} placed cells drawn to {out}")


if __name__ == "__main__":
    main()
