# TopMetal2 spacing beside wide lines

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    args = parser.parse_args()

    # Read the layout and merge its TopMetal2 shapes
    print(f"topmetal2_spacing: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"topmetal2_spacing: no top cell {args.top or ''} in {args.gds}")
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2)))
    metal.merge()
    if metal.is_empty():
        sys.exit("topmetal2_spacing: the layout has no TopMetal2")
    dbu = layout.dbu

    # Keep the parts of lines wider than 5 um: shrinking by half of that
    # removes every line up to 5 um wide, and growing again restores the rest
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"topmetal2_spacing: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE} um")

    # Measure the gaps between lines that face each other for over 50 um, and
    # keep those with an edge on a wide line
    run = round(RUN / dbu) + 1
    pairs = metal.space_check(round(4 * SPACE / dbu), False, db.Region.Projection, None, run, None)
    wide_edges = wide.sized(1)
    near = [pair for pair in pairs.each()
            if not db.Edges([pair.first]).inside(wide_edges).is_empty()
            or not db.Edges([pair.second]).inside(wide_edges).is_empty()]
    gaps = sorted(pair.distance() * dbu for pair in near)
    misses = [pair for pair in near if pair.distance() * dbu < SPACE - 1e-6]
    closest = f"{gaps[0]:.2f} um" if gaps else f"none under {4 * SPACE} um"
    print(f"topmetal2_spacing: {len(gaps)} side-by-side runs over {RUN} um beside a wide line, closest {closest}")
    for pair in misses[:20]:
        box = pair.bbox()
        print(f"MISS: {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" - ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if misses:
        print(f"topmetal2_spacing: {len(misses)} runs closer than {SPACE} um")
        sys.exit(1)
    print(f"topmetal2_spacing: every run beside a wide line keeps {SPACE} um")


if __name__ == "__main__":
    main()
