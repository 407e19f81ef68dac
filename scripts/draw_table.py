#!/usr/bin/env python3
import csv
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"DRAW TABLE FAIL: {message}")
    sys.exit(1)


def caught(text):
    found = re.match(r"[0-9.]+ % \(at least \d+\), (\d+) of (\d+) caught", text)
    if not found:
        fail(f"unparsed mutant result: {text}")
    return f"{found.group(1)} of {found.group(2)}"


def main():
    if len(sys.argv) != 2:
        fail("usage: draw_table.py FOLDER")
    folder = Path(sys.argv[1])
    draws = sorted(path for path in folder.iterdir() if path.is_dir() and re.search(r"-\d+$", path.name))
    if not draws:
        fail(f"no draws in {folder}")
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    rows = []
    survivors = []
    for path in draws:
        design, seed = path.name.rsplit("-", 1)
        report = path / "report.json"
        table = path / "mutants" / "mutants.csv"
        if not report.is_file() or not table.is_file():
            fail(f"{path} has no report.json or mutants/mutants.csv")
        check = json.loads(report.read_text())["checks"].get("mutants")
        if not check or not check.get("items"):
            fail(f"{report} has no mutant check")
        items = {item["name"]: item["text"] for item in check["items"]}
        if set(items) != {"all", "control"}:
            fail(f"{report}: mutant items {sorted(items)}")
        with table.open() as handle:
            mutants = list(csv.DictReader(handle))
        capture = sum(1 for row in mutants if re.match(r"rtl/capture", row["change"]) and row["draw"] != "")
        left = [row for row in mutants if row["verdict"] == "survived"]
        draw = "default" if seed == "0" else f"seed {seed}"
        rows.append((design, draw, caught(items["all"]), caught(items["control"]), str(capture),
                     ", ".join(row["number"] for row in left) or "none"))
        for row in left:
            survivors.append((design, draw, row["number"], row["change"]))

    print(f"Mutant draws at commit {commit}, from the sign-off outputs in {folder}.")
    print()
    head = ("configuration", "draw", "all modules", "control logic", "capture unit mutants", "survivors")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for design, draw, number, change in survivors:
        print(f"- {design} {draw}, mutant {number}: {change}")


main()
