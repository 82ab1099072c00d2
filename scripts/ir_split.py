#!/usr/bin/env python3
"""Static IR-drop split between the levels"""

import argparse
import json
import math
import pathlib
import re
import sys

SLICE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0


def figure_value(figure):
    """Return a figure's value, whether given bare or as a record."""
    return figure.get("value") if isinstance(figure, dict) else figure


def read_drop(folder, level):
    """Return the worst static drop of one level's sign-off run, or raise ValueError."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not valid JSON: {error}") from error

    name = report.get("name", "")
    if not name.startswith(level + "-"):
        raise ValueError(f"{path} belongs to '{name}', not to {level}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the run left the check ir out")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{path} has no check ir")

    # Take the worst of the check's figures, including any per-net ones
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    drops = {}
    for key, value in figures.items():
        if re.fullmatch(r"ir_drop_pct(_\w+)?", key):
            # Newer reports give each figure as a record with its value
            if isinstance(value, dict) and "value" in value:
                value = value["value"]
            if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
                raise ValueError(f"{path}: figure {key} is not a number ({value!r})")
            drops[key] = float(value)
    if not drops:
        raise ValueError(f"{path}: the check ir gives no figure ir_drop_pct")
    worst_key = max(drops, key=drops.get)
    return {
        "path": path,
        "name": name,
        "verdict": report.get("verdict", "unknown"),
        "status": check.get("status", "unknown"),
        "drop": drops[worst_key],
        "key": worst_key,
        "millivolts": figure_value(figures.get("ir_drop_mv")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="build/signoff/sfs_slice-a", help="sign-off output folder of the slice")
    parser.add_argument("--top", default="build/signoff/sfs_top-a", help="sign-off output folder of the top")
    parser.add_argument("--out", default="build/checks/ir_split.txt", help="summary file to write")
    args = parser.parse_args()

    lines = []
    failures = 0

    def say(verdict, item, text):
        nonlocal failures
        if verdict == "FAIL":
            failures += 1
        line = f"ir_split: {verdict:4} {item:14} {text}"
        print(line, flush=True)
        lines.append(line)

    # Read each level's figure
    drops = {}
    for level, folder, limit in (("sfs_slice", args.slice, SLICE_LIMIT_PCT), ("sfs_top", args.top, TOP_LIMIT_PCT)):
        print(f"ir_split: reading {folder}/report.json", flush=True)
        try:
            found = read_drop(folder, level)
        except ValueError as error:
            say("FAIL", level, f"no static drop figure: {error}")
            continue
        drops[level] = found["drop"]
        millivolts = found["millivolts"]
        extra = f", {millivolts:.2f} mV" if isinstance(millivolts, (int, float)) else ""
        say("INFO", level, f"run {found['name']}, verdict {found['verdict']}, check ir {found['status']}")
        say("PASS" if found["drop"] <= limit else "FAIL", level,
            f"{found['key']} {found['drop']:.3f}%{extra}, at most {limit:.1f}%")

    # The drops add from the top's pins down to a slice's cells
    if len(drops) == 2:
        total = drops["sfs_slice"] + drops["sfs_top"]
        say("PASS" if total <= TOTAL_LIMIT_PCT else "FAIL", "sum",
            f"{total:.3f}% worst slice plus worst top, at most {TOTAL_LIMIT_PCT:.1f}%")
    else:
        say("FAIL", "sum", "not formed, because a level's figure is missing")

    verdict = f"ir_split: FAILED, {failures} item(s)" if failures else "ir_split: all items passed"
    print(verdict, flush=True)
    lines.append(verdict)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
