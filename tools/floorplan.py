#!/usr/bin/env python3
"""Where each unit of lawu_cdr_top sits in a routed nextpnr-ecp5 result, per unit and, for the
lane array, per group of its instances."""

import argparse
import collections
import json
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from placement_png import colour_name, colours_by_size, unit_of  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/")

# LFE5U-85F logic tiles, from the Trellis tile grid (PLC2 columns and rows)
FIRST_COLUMN, LAST_COLUMN = 2, 124
COLUMNS = LAST_COLUMN - FIRST_COLUMN + 1

FABRIC = {"TRELLIS_COMB": "comb", "TRELLIS_FF": "ff", "TRELLIS_RAMW": "ramw",
          "DP16KD": "ebr", "MULT18X18D": "mult"}
PINS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
KINDS = ["comb", "ff", "ramw", "ebr", "mult", "io", "other"]

# Units shown as groups of their instances, by the second name in the path, and the
# group of everything else in the unit
SPLITS = {
    "u_lanes": ({
        "g_lane": "lane levels and decisions",
        "g_unit": "interval units",
        "g_slot": "slots",
        "g_delta": "crossing-level deltas",
        "g_recip": "reciprocal ROMs",
        "u_recip_last": "reciprocal ROMs",
    }, "window, boundaries and look-ahead"),
    "u_capture": ({
        "left_side": "left side",
        "right_side": "right side",
        "far_fifo": "far-side FIFO and merge",
        "merge": "far-side FIFO and merge",
    }, "sequencer, monitor and SPI"),
}
CLOCK_BUFFERS = "(global clock buffers)"
TIED = "(pins tied to a constant)"

BEGIN = ".. floorplan figures begin"
END = ".. floorplan figures end"


class FloorplanError(Exception):
    pass


def load_cells(path):
    if path.is_dir():
        path = path / "routed.json"
    if not path.is_file():
        raise FloorplanError(f"missing {path}")
    try:
        design = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FloorplanError(f"{path} is not JSON: {error}") from None
    modules = design.get("modules", {})
    if not modules:
        raise FloorplanError(f"{path} holds no module")
    module = modules.get("top") or next(iter(modules.values()))
    return module.get("cells", {})


def location(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise FloorplanError(f"cell {name} is not placed")
    match = BEL.match(bel)
    if not match:
        raise FloorplanError(f"cell {name} has a bel that names no tile: {bel}")
    return int(match[1]), int(match[2])


def group_of(name):
    """Unit of a cell from the instance path at the start of its name, or None."""
    if name.startswith("$gbuf$"):
        return CLOCK_BUFFERS
    if name.startswith("$") or "." not in name:
        return None
    parts = name.split(".")
    if parts[0] not in SPLITS:
        return parts[0]
    groups, rest = SPLITS[parts[0]]
    stem = re.sub(r"\[\d+\]$", "", parts[1]) if len(parts) > 2 else ""
    return f"{parts[0]}: {groups.get(stem, rest)}"


def neighbours(cells):
    drivers, sinks = collections.defaultdict(set), collections.defaultdict(set)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    (drivers if directions.get(port) == "output" else sinks)[bit].add(name)
    fanout, fanin = collections.defaultdict(set), collections.defaultdict(set)
    for bit, driving in drivers.items():
        for driver in driving:
            for sink in sinks.get(bit, ()):
                if sink != driver:
                    fanout[driver].add(sink)
                    fanin[sink].add(driver)
    return fanout, fanin


def assign(cells):
    """Unit of every cell. Cells named by nextpnr or after a top-level port take the unit of
    most of the cells they drive, or failing that of most of their drivers. A global clock
    buffer never votes, because it reaches every unit of its clock."""
    units = {name: group_of(name) for name in cells}
    units = {name: unit for name, unit in units.items() if unit}
    named = len(units)
    fanout, fanin = neighbours(cells)
    pending = sorted(name for name in cells if name not in units)
    while pending:
        for links in (fanout, fanin):
            found = {}
            for name in pending:
                votes = collections.Counter(units[other] for other in links[name]
                                            if units.get(other, CLOCK_BUFFERS) != CLOCK_BUFFERS)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if found:
                break
        if not found:
            break
        units.update(found)
        pending = [name for name in pending if name not in found]
    return units, len(units) - named, pending


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def summarize(cells):
    units, inferred, pending = assign(cells)

    # A pin driven by a constant has no neighbour in the fabric
    for name in [name for name in pending if cells[name]["type"] in PINS]:
        units[name] = TIED
        pending.remove(name)
    if pending:
        raise FloorplanError(f"{len(pending)} cells left without a unit, for example {pending[0]}")
    rows = {}
    for name, cell in cells.items():
        unit = units[name]
        row = rows.setdefault(unit, {"kinds": collections.Counter(), "x": [], "y": []})
        kind = FABRIC.get(cell["type"], "io" if cell["type"] in PINS else "other")
        row["kinds"][kind] += 1
        if kind in FABRIC.values():
            x, y = location(name, cell)
            row["x"].append(x)
            row["y"].append(y)
        else:
            location(name, cell)
    for unit, row in rows.items():
        if not row["x"]:
            continue
        row["box"] = (min(row["x"]), max(row["x"]), min(row["y"]), max(row["y"]))
        row["middle"] = (percentile(row["x"], 0.05), percentile(row["x"], 0.95),
                         percentile(row["y"], 0.05), percentile(row["y"], 0.95))
        row["centroid"] = (sum(row["x"]) / len(row["x"]), sum(row["y"]) / len(row["y"]))
        row["columns"] = (row["box"][1] - row["box"][0] + 1) / COLUMNS
        row["middle_columns"] = (row["middle"][1] - row["middle"][0] + 1) / COLUMNS
    return rows, inferred


def picture_colours(cells):
    """Colour of each unit in the picture of tools/placement_png.py at its default depth."""
    counts = collections.Counter(unit_of(name, 1) for name, cell in cells.items()
                                 if cell.get("attributes", {}).get("NEXTPNR_BEL"))
    return {unit: colour_name(colour) for unit, colour in colours_by_size(counts).items()}


def ordered(rows):
    """Units by size, the groups of a split unit together and ordered by size in turn."""
    def size(unit):
        return sum(rows[unit]["kinds"][kind] for kind in FABRIC.values())

    families = collections.defaultdict(list)
    for unit in rows:
        families[unit.split(":")[0]].append(unit)
    weight = {family: sum(size(unit) for unit in members) for family, members in families.items()}
    result = []
    for family in sorted(families, key=lambda family: (-weight[family], family)):
        result += sorted(families[family], key=lambda unit: (-size(unit), unit))
    return result


def table_rows(rows, colours):
    header = ["Unit", "Colour", "COMB", "FF", "RAMW", "EBR", "MULT", "I/O, clock", "Box x", "Box y",
              "Middle 90% x", "Middle 90% y", "Centroid", "Columns", "Middle columns"]
    body = []
    for unit in ordered(rows):
        row = rows[unit]
        kinds = row["kinds"]
        top = unit.split(":")[0].split(".")[0]
        colour = "" if unit in (TIED, CLOCK_BUFFERS) else colours.get(top, "")
        counts = [str(kinds[kind]) for kind in ("comb", "ff", "ramw", "ebr", "mult")]
        counts.append(str(kinds["io"] + kinds["other"]))
        if "box" in row:
            x0, x1, y0, y1 = row["box"]
            m0, m1, n0, n1 = row["middle"]
            cx, cy = row["centroid"]
            place = [f"{x0}..{x1}", f"{y0}..{y1}", f"{m0}..{m1}", f"{n0}..{n1}", f"{cx:.0f}, {cy:.0f}",
                     f"{100 * row['columns']:.0f}%", f"{100 * row['middle_columns']:.0f}%"]
        else:
            place = ["no fabric cell"] + [""] * 6
        body.append([unit, colour] + counts + place)
    return header, body


def markdown(header, body):
    lines = ["| " + " | ".join(header) + " |", "|---" * len(header) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in body]
    return "\n".join(lines)


def rst_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines)


def clock_figure(folder):
    """Achieved clk_sample of the run from the flow's summary.md, or None."""
    summary = folder / "summary.md" if folder.is_dir() else folder.parent / "summary.md"
    if not summary.is_file():
        return None
    for line in summary.read_text().splitlines():
        fields = [field.strip() for field in line.strip("|").split("|")]
        if len(fields) >= 5 and fields[0] == "clk_sample":
            return fields[3]
    return None


def section(run, header, body, inferred, picture, clock, unnamed):
    clock_text = f" (clk_sample {clock} MHz)" if clock else ""
    unnamed_text = f" Cells whose names carry no instance path are {unnamed}." if unnamed else ""
    lines = [BEGIN, "", f".. Written by tools/floorplan.py from the routed result of {run}.", "   Do not edit by hand.", ""]
    if picture:
        caption = (f"Placement of {run}{clock_text}. Each unit has the colour given in the table, and row 0 "
                   f"is at the top.{unnamed_text} Each tile is a square of four by four pixels.")
        lines += [f".. figure:: {picture}", "", textwrap.fill(caption, 96, initial_indent="   ",
                                                            subsequent_indent="   "), ""]
    note = (f"Cells without an instance path in their name ({inferred} here, mostly carry cells that "
            "nextpnr split off a chain and registers named after a port) are counted with the unit "
            "that most of their loads, or else their drivers, belong to.")
    lines += [rst_table(f"Placement per unit, {run}", header, body), "", textwrap.fill(note, 96), "", END]
    return "\n".join(lines)


def update(document, text):
    content = document.read_text()
    start, stop = content.find(BEGIN), content.find(END)
    if start < 0 or stop < start:
        raise FloorplanError(f"{document} lacks the lines '{BEGIN}' and '{END}'")
    document.write_text(content[:start] + text + content[stop + len(END):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=pathlib.Path, help="routed nextpnr JSON or the folder holding routed.json")
    parser.add_argument("--run", help="name of the run, for example 'commit fcb3e33, seed 3'")
    parser.add_argument("--picture", help="path of the placement picture as the document names it")
    parser.add_argument("--update", type=pathlib.Path, help="document whose figures section is rewritten")
    parser.add_argument("--markdown", type=pathlib.Path, help="write the table here as Markdown")
    args = parser.parse_args()

    if args.update and not args.run:
        print("FAIL: --update needs --run, so that the figures name their run")
        return 1
    try:
        cells = load_cells(args.routed)
        if not cells:
            raise FloorplanError(f"{args.routed} holds no cells")
        rows, inferred = summarize(cells)
        colours = picture_colours(cells)
        header, body = table_rows(rows, colours)
        text = markdown(header, body)
        print(text)
        print(f"\n{len(cells)} cells, {inferred} of them given a unit by their neighbours")
        if args.markdown:
            args.markdown.write_text(text + "\n")
        if args.update:
            text = section(args.run, header, body, inferred, args.picture, clock_figure(args.routed),
                           colours.get("(top)"))
            update(args.update, text)
            print(f"updated {args.update}")
    except FloorplanError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
