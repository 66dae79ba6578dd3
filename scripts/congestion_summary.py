"""Summarise a global-route congestion report (OpenROAD's -congestion_report_file).

Prints the overflow by 100 um tile and direction, and the units whose named nets
pass most often through overflowing cells. Every line of the report must parse.
Usage: python3 scripts/congestion_summary.py REPORT [TILE_UM]
"""
import collections
import re
import sys


def parse(path):
    entries = []
    entry = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                entry = {"type": text.split(":", 1)[1].strip(), "srcs": []}
                entries.append(entry)
            elif entry is not None and text.startswith("srcs:"):
                entry["srcs"] = [name[4:] for name in text[5:].split() if name.startswith("net:")]
            elif entry is not None and text.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", text)
                if not match:
                    raise SystemExit(f"{path}:{number}: unparsed comment: {text}")
                entry["overflow"] = int(match.group(3))
            elif entry is not None and text.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
                if not match:
                    raise SystemExit(f"{path}:{number}: unparsed box: {text}")
                entry["box"] = tuple(float(value) for value in match.groups())
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {text}")
    for entry in entries:
        if "overflow" not in entry or "box" not in entry:
            raise SystemExit(f"{path}: an entry lacks its overflow or box")
    return entries


def main(path, tile=100.0):
    entries = parse(path)
    tiles = collections.Counter()
    kinds = collections.Counter()
    units = collections.Counter()
    for entry in entries:
        x1, y1, x2, y2 = entry["box"]
        key = (int((x1 + x2) / 2 // tile), int((y1 + y2) / 2 // tile), entry["type"].split()[0])
        tiles[key] += entry["overflow"]
        kinds[entry["type"]] += entry["overflow"]
        for net in entry["srcs"]:
            match = re.search(r"(g_branch\\?\[\d\\?\]\.)?u_([a-z_]+)", net)
            units[(match.group(0).replace("\\", "") if match else "unnamed")] += 1
    print(f"congestion: {len(entries)} cells over capacity, overflow {sum(kinds.values())}")
    for kind, total in kinds.most_common():
        print(f"congestion: {kind}: {total}")
    print(f"congestion: worst {tile:.0f} um tiles (x, y of the lower left corner in um, direction, overflow)")
    for (tx, ty, kind), total in tiles.most_common(15):
        print(f"  {tx * tile:6.0f} {ty * tile:6.0f}  {kind:10s} {total}")
    print("congestion: units of the nets through overflowing cells")
    for unit, count in units.most_common(12):
        print(f"  {unit:40s} {count}")


if __name__ == "__main__":
    main(sys.argv[1], *(float(value) for value in sys.argv[2:3]))
