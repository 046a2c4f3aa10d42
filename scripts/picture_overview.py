"""Overview picture of the merged top GDS: cell active area in grey, the
partitions and the south strip outlined, and every SRAM filled.

Run with a Python that has the klayout module:
  picture_overview.py --gds ubc_top.gds --out doc/images/top_overview.png
"""
import argparse

import klayout.db as db
import klayout.lay as lay

ACTIVE = (1, 0)
PARTITION_LAYER = (1000, 0)
SRAM_LAYER = (1001, 0)
STRIP_LAYER = (1002, 0)

# frame colour, fill colour, dither pattern (1 is hollow)
STYLE = {
    ACTIVE: (0xb0b0b0, 0xb0b0b0, 0),
    PARTITION_LAYER: (0x1f4e9c, 0x1f4e9c, 1),
    SRAM_LAYER: (0xc05000, 0xf0a050, 0),
    STRIP_LAYER: (0x1a7a2a, 0x1a7a2a, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", default="ubc_branch")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=420)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier_levels = 30
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Outlines of the partitions and SRAMs, on layers of their own
    partitions = layout.layer(*PARTITION_LAYER)
    srams = layout.layer(*SRAM_LAYER)
    strip = layout.layer(*STRIP_LAYER)
    rows = []
    sram_count = 0
    for inst in top.each_inst():
        if inst.cell.name == args.partition:
            rows.append(inst.bbox())
            top.shapes(partitions).insert(inst.bbox())
            for sub in inst.cell.each_inst():
                if sub.cell.name.startswith("RM_IHPSG13"):
                    top.shapes(srams).insert(sub.bbox().transformed(inst.cplx_trans))
                    sram_count += 1
        elif inst.cell.name.startswith("RM_IHPSG13"):
            top.shapes(srams).insert(inst.bbox())
            sram_count += 1
    if not rows or not sram_count:
        raise SystemExit(f"no {args.partition} or no SRAM instance in {args.gds}")

    # The south strip runs under the partitions, one channel below them
    die = top.bbox()
    channel = int(3.0 / layout.dbu)
    top.shapes(strip).insert(db.Box(die.left, die.bottom, die.right, min(b.bottom for b in rows) - channel))

    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
        key = (info.layer, info.datatype) if info else None
        props.visible = key in STYLE
        if key in STYLE:
            props.frame_color, props.fill_color, props.dither_pattern = STYLE[key]
            props.width = 2
        layer.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"{args.out}: {len(rows)} partitions, {sram_count} SRAMs")


if __name__ == "__main__":
    main()
