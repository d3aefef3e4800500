#!/usr/bin/env python3
"""Merge the line coverage of the top-level testbench's cases and report it per RTL unit."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb"))


def runner():
    import run_cases
    return run_cases


def merge(files, out):
    """verilator_coverage merge and LCOV export; returns the .info text."""
    if shutil.which("verilator_coverage") is None:
        raise SystemExit("FAIL: verilator_coverage not on PATH")
    merged, info = out / "merged.dat", out / "merged.info"
    for path in (merged, info):
        path.unlink(missing_ok=True)
    done = subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(f) for f in files],
                          capture_output=True, text=True)
    if done.returncode != 0 or not merged.exists():
        raise SystemExit(f"FAIL: verilator_coverage --write: {done.stderr.strip()[:400]}")
    done = subprocess.run(["verilator_coverage", "--write-info", str(info), str(merged)],
                          capture_output=True, text=True)
    if done.returncode != 0 or not info.exists():
        raise SystemExit(f"FAIL: verilator_coverage --write-info: {done.stderr.strip()[:400]}")
    return info.read_text()


def rtl_lines(info_text):
    """{rtl-relative file: {line: count}} from LCOV text, rtl/ files only."""
    lines = {}
    source = None
    rtl = (ROOT / "rtl").resolve()
    for number, text in enumerate(info_text.splitlines(), 1):
        if text.startswith("SF:"):
            path = pathlib.Path(text[3:])
            path = (path if path.is_absolute() else ROOT / path).resolve()
            source = str(path.relative_to(rtl)) if path.is_relative_to(rtl) else None
            if source is not None:
                lines.setdefault(source, {})
        elif text.startswith("DA:"):
            fields = text[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"FAIL: merged.info line {number} not understood: {text!r}")
            if source is not None:
                line, count = int(fields[0]), int(fields[1])
                lines[source][line] = lines[source].get(line, 0) + count
        elif text.startswith(("TN:", "end_of_record", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN")) \
                or not text.strip():
            continue
        else:
            raise SystemExit(f"FAIL: merged.info line {number} not understood: {text!r}")
    return lines


def table(lines):
    units = {}
    for source, counts in lines.items():
        unit = source.split("/")[0]
        hit = sum(1 for c in counts.values() if c > 0)
        total, covered = units.get(unit, (0, 0))
        units[unit] = (total + len(counts), covered + hit)
    return dict(sorted(units.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases_dir", type=pathlib.Path, nargs="?",
                        help="folder with one folder per case, each holding coverage.dat "
                        "(default: the case folders of run_cases.py --coverage)")
    parser.add_argument("--out", type=pathlib.Path, help="where the merged data and tables go "
                        "(default: the parent of cases_dir)")
    parser.add_argument("--minimum", type=float, default=90.0,
                        help="required total line coverage in %%, 90 by default")
    parser.add_argument("--cases", nargs="*", help="cases that must have reported (default: every case)")
    parser.add_argument("--dat", nargs="+", type=pathlib.Path,
                        help="merge these coverage files instead of the cases' (needs --out)")
    args = parser.parse_args()
    if args.dat:
        if args.out is None:
            parser.error("--dat needs --out")
        args.out.mkdir(parents=True, exist_ok=True)
        return summarize(args.dat, args.out, args.minimum, [str(path) for path in args.dat])
    if args.cases_dir is None:
        run_cases = runner()
        run_cases.use_coverage()
        args.cases_dir = run_cases.BUILD / "cases"
    out = args.out or args.cases_dir.parent
    out.mkdir(parents=True, exist_ok=True)

    names = args.cases if args.cases else runner().CASE_NAMES
    files = [args.cases_dir / name / "coverage.dat" for name in names]
    return summarize(files, out, args.minimum, names)


def summarize(files, out, minimum, names):
    missing = [str(f) for f in files if not f.is_file() or f.stat().st_size == 0]
    if missing:
        print("FAIL: no coverage from " + ", ".join(missing))
        return 1

    lines = rtl_lines(merge(files, out))
    if not lines:
        print("FAIL: the merged coverage holds no line of rtl/")
        return 1
    units = table(lines)
    total = sum(t for t, _ in units.values())
    covered = sum(c for _, c in units.values())
    percent = 100.0 * covered / total

    rows = ["| Unit | Lines | Hit | Missed | Coverage |", "|---|---|---|---|---|"]
    for unit, (count, hit) in units.items():
        rows.append(f"| {unit} | {count} | {hit} | {count - hit} | {100.0 * hit / count:.1f}% |")
    rows.append(f"| total | {total} | {covered} | {total - covered} | {percent:.1f}% |")
    (out / "coverage.md").write_text("\n".join(rows) + "\n")
    missed = []
    for source in sorted(lines):
        numbers = sorted(n for n, c in lines[source].items() if c == 0)
        if numbers:
            missed.append(f"rtl/{source}: {' '.join(map(str, numbers))}")
    (out / "missed.txt").write_text("\n".join(missed) + "\n")
    (out / "coverage.json").write_text(json.dumps(
        {"cases": names, "total": total, "covered": covered, "percent": round(percent, 2),
         "units": {u: {"lines": t, "hit": c} for u, (t, c) in units.items()}}, indent=1))

    print("\n".join(rows))
    print(f"missed lines per file in {out / 'missed.txt'}")
    if percent < minimum:
        print(f"FAIL: line coverage {percent:.1f}% is below {minimum:.0f}%")
        return 1
    print(f"PASS: line coverage {percent:.1f}% from {len(names)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
