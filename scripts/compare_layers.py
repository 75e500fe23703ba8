"""B0 against A0 layer comparison."""

import argparse
import os
import pathlib
import sys
import time

import klayout.db as kdb

# Layers below V1 in the kit's GDS layer map
# Well, fin, gate, dummy, gate cut, active, selects, LIG, LISD, V0 and M1,
# with the threshold, SDT, SRAM and cell boundary layers. Every datatype of
# each counts, pins and labels included.
BELOW_V1 = list(range(1, 20)) + [88, 97, 98, 99, 100, 110]


def fail(message):
    print(f"compare_layers: FAIL: {message}", flush=True)
    sys.exit(1)


def read(path, name):
    if not path.is_file():
        fail(f"no {name} GDS {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files on the layers below V1")
    parser.add_argument("a0", type=pathlib.Path, help="A0 GDS")
    parser.add_argument("b0", type=pathlib.Path, help="B0 GDS")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Read both layouts
    start = time.time()
    a0, a0_top = read(arguments.a0, "A0")
    b0, b0_top = read(arguments.b0, "B0")
    print(f"compare_layers: read {arguments.a0} and {arguments.b0} in {time.time() - start:.0f} s", flush=True)
    if a0_top.name != b0_top.name:
        fail(f"top cells differ: {a0_top.name} and {b0_top.name}")
    if abs(a0.dbu - b0.dbu) > 1e-12:
        fail(f"database units differ: {a0.dbu} and {b0.dbu}")

    # Collect the layers below V1 of either layout
    layers = sorted({(info.layer, info.datatype) for layout in (a0, b0) for info in layout.layer_infos()
                     if info.layer in BELOW_V1})
    if not layers:
        fail("no layer below V1 in either layout")

    # XOR each layer hierarchically
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in layers:
        regions = []
        for layout, top in ((a0, a0_top), (b0, b0_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        a0_count = regions[0].count()
        b0_count = regions[1].count()
        differences = (regions[0] ^ regions[1]).merged()
        rows.append((layer, datatype, a0_count, b0_count, differences.count(), differences.area()))
        print(f"compare_layers: {layer}/{datatype}: {a0_count} and {b0_count} shapes, "
              f"{differences.count()} differences", flush=True)

    # Write the report
    changed = [row for row in rows if row[4]]
    names = [os.path.relpath(path) if not os.path.relpath(path).startswith("..") else str(path)
             for path in (arguments.b0, arguments.a0)]
    lines = [f"Layer comparison below V1, B0 {names[0]} against A0 {names[1]}",
             f"Top cell {a0_top.name}, layers {', '.join(f'{layer}/{datatype}' for layer, datatype, *_ in rows)}",
             "",
             f"{'layer':<8} {'A0 shapes':>12} {'B0 shapes':>12} {'differences':>12} {'area um2':>12}"]
    for layer, datatype, a0_count, b0_count, count, area in rows:
        lines.append(f"{layer}/{datatype:<6} {a0_count:>12} {b0_count:>12} {count:>12} "
                     f"{area * a0.dbu * a0.dbu:>12.6f}")
    verdict = "PASS" if not changed else "FAIL"
    lines += ["", f"{verdict}: {len(changed)} of {len(rows)} layers below V1 differ"]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"compare_layers: {verdict}: {len(changed)} of {len(rows)} layers below V1 differ, "
          f"{time.time() - start:.0f} s, report {arguments.report}", flush=True)
    sys.exit(0 if not changed else 1)


if __name__ == "__main__":
    main()
