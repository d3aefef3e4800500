#!/usr/bin/env python3
"""Check the committed LPF files against Pin and bank plan and the pin settings of the interface."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from check_ports import parse_lpf  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TILEDATA = pathlib.Path("/usr/local/share/trellis/database/ECP5/tiledata")
DIFFERENTIAL = {"LVDS", "LVCMOS33D"}

# Interface, Ports: the pull-up on reset_n is the only pull of an input
PULL_UP = {"reset_n"}

# Pin and bank plan, I/O settings: the ADC pins carry no Settings column
ADC_SETTINGS = {
    "LVDS": {"DIFFRESISTOR": "100"},
    "out": {"DRIVE": "8", "SLEWRATE": "SLOW"},
    "in": {},
}


def simple_tables(text, title):
    """Rows of the simple tables in the section with this title, as dicts keyed by header."""
    lines = text.splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}|={3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise SystemExit(f"no section '{title}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"-{3,}|={3,}", lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) == len(lines[index].strip()):
            end = index
            break
    tables = []
    rules = [index for index in range(start, end) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    for first, second, third in zip(rules[0::3], rules[1::3], rules[2::3]):
        spans = [match.span() for match in re.finditer(r"=+", lines[first])]

        def cells(line):
            values = []
            for number, (left, right) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                values.append(line[left:stop].strip() if left < len(line) else "")
            return values

        header = cells(lines[first + 1])
        rows = []
        for line in lines[second + 1:third]:
            if not line.strip():
                continue
            values = cells(line)
            if values[0] == "" and rows:
                for number, value in enumerate(values):
                    if value:
                        rows[-1][header[number]] = (rows[-1][header[number]] + " " + value).strip()
                continue
            rows.append(dict(zip(header, values)))
        tables.append(rows)
    if not tables:
        raise SystemExit(f"section '{title}' holds no table")
    return tables


def port_name(cell):
    return cell.strip("`")


def interface_ports(text):
    """Direction and width of every port of the interface's port table."""
    ports = {}
    for row in simple_tables(text, "Ports")[0]:
        name = port_name(row["Port"])
        ports[name] = (row["Dir"], int(row["Width"]))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            bits.update({f"{name}[{index}]": direction for index in range(width)})
    return bits


def default_pull(tiledata, errors):
    """The PULLMODE that the device takes when the bitstream does not set one."""
    values = set()
    for path in sorted(tiledata.glob("*/bits.db")):
        for match in re.finditer(r"^\.config_enum PIO[A-D]\.PULLMODE (\w+)$", path.read_text(), re.M):
            values.add(match.group(1))
    if len(values) != 1:
        errors.append(f"PULLMODE default in {tiledata}: {sorted(values) or 'not found'}")
        return None
    return values.pop()


def check(interface_text, plan_text, lpf_paths, tiledata):
    errors = []
    bits = port_bits(interface_ports(interface_text))
    locate, iobuf, _ = parse_lpf(lpf_paths, errors)

    # Plan rows
    planned = {}
    for row in simple_tables(plan_text, "Board pins")[0]:
        settings = dict(item.split("=", 1) for item in row["Settings"].split())
        planned[port_name(row["Port"])] = (row["Pin"], row["I/O type"], settings)
    for row in simple_tables(plan_text, "ADC pins")[0]:
        name = port_name(row["Port"])
        kind = "LVDS" if row["I/O type"] == "LVDS" else bits.get(name, "in")
        planned[name] = (row["Pin"], row["I/O type"], dict(ADC_SETTINGS[kind]))

    # Ports against the plan
    for name in bits:
        if name not in planned:
            errors.append(f"{name}: port of the interface without a row in Pin and bank plan")
    for name in planned:
        if name not in bits:
            errors.append(f"{name}: row of Pin and bank plan that is not a port of the interface")
    for name in sorted(set(locate) | set(iobuf)):
        if name not in planned:
            errors.append(f"{name}: constrained but not in Pin and bank plan")

    # Pin, standard and settings
    for name, (pin, io_type, settings) in planned.items():
        if locate.get(name) != pin:
            errors.append(f"{name}: LOCATE {locate.get(name)}, plan {pin}")
        # Pin and bank plan, I/O settings: no pull is the plan's empty cell, so NONE matches it
        attrs = {key: value for key, value in iobuf.get(name, {}).items() if (key, value) != ("PULLMODE", "NONE")}
        if attrs.pop("IO_TYPE", None) != io_type:
            errors.append(f"{name}: IO_TYPE {iobuf.get(name, {}).get('IO_TYPE')}, plan {io_type}")
        if attrs != settings:
            have = " ".join(f"{key}={value}" for key, value in sorted(attrs.items())) or "none"
            want = " ".join(f"{key}={value}" for key, value in sorted(settings.items())) or "none"
            errors.append(f"{name}: settings {have}, plan {want}")

    # Pulls seen by the board
    default = default_pull(tiledata, errors)
    pulls = {}
    wrong = {}
    for name, direction in bits.items():
        if direction not in ("in", "inout"):
            continue
        attrs = iobuf.get(name, {})
        if "PULLMODE" in attrs:
            pull = attrs["PULLMODE"]
        elif attrs.get("IO_TYPE") in DIFFERENTIAL:
            # nextpnr-ecp5 writes PULLMODE NONE on both pins of a differential input
            pull = "NONE"
        else:
            pull = default
        pulls[name] = pull
        wanted = "UP" if name in PULL_UP else "NONE"
        if pull != wanted:
            wrong.setdefault((name.split("[")[0], pull, wanted), []).append(name)
        if attrs.get("IO_TYPE") == "LVDS" and attrs.get("DIFFRESISTOR") != "100":
            errors.append(f"{name}: LVDS input without the 100 ohm termination")
    for (port, pull, wanted), names in wrong.items():
        errors.append(f"{port}: {len(names)} of {sum(1 for bit in bits if bit.split('[')[0] == port)} bits get "
                      f"PULLMODE {pull} in the bitstream, interface says {'pull-up' if wanted == 'UP' else 'no pull'}")
    return errors, planned, pulls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", type=pathlib.Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--plan", type=pathlib.Path, default=ROOT / "doc" / "pin_plan.rst")
    parser.add_argument("--tiledata", type=pathlib.Path, default=TILEDATA)
    parser.add_argument("lpf", nargs="*", type=pathlib.Path,
                        default=[ROOT / "constraints" / "adc.lpf", ROOT / "constraints" / "board.lpf"])
    args = parser.parse_args()

    for path in [args.interface, args.plan, args.tiledata, *args.lpf]:
        if not path.exists():
            print(f"FAIL: missing {path}")
            return 1
    errors, planned, pulls = check(args.interface.read_text(), args.plan.read_text(), args.lpf, args.tiledata)
    counts = {}
    for pull in pulls.values():
        counts[pull] = counts.get(pull, 0) + 1
    print(f"{len(planned)} planned port bits, pulls of {len(pulls)} inputs: "
          + ", ".join(f"{pull} {count}" for pull, count in sorted(counts.items(), key=str)))
    for error in errors:
        print(f"FAIL: {error}")
    if not errors:
        print("PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
