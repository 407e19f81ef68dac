#!/usr/bin/env python3
import csv
import json
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: signoff_excerpt.py SIGNOFF_DIR RUN OUT.rst")
run_dir = Path(sys.argv[1])
run_name = sys.argv[2]
out_path = Path(sys.argv[3])


def need(path):
    if not path.is_file():
        sys.exit(f"missing report {path}")
    return path.read_text()


def paths(report, group):
    found = []
    for block in re.split(r"(?m)^(?=Startpoint: )", report):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        path_group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and path_group):
            continue
        if not slack:
            sys.exit("a path without a slack line")
        if path_group.group(1).strip() == group:
            found.append((start.group(1), end.group(1), float(slack.group(1)), block))
    found.sort(key=lambda item: item[2])
    if not found:
        sys.exit(f"no {group} path in the report")
    return found


def unit(pin):
    top = pin.split(".")[0].split("/")[0]
    return re.sub(r"\[\d+\]$", "[k]", top) if "." in pin else "top level"


def data_lines(block):
    lines = block.splitlines()
    begin = next(i for i, line in enumerate(lines) if "/CLK (" in line or "/clk (" in line)
    end = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    return lines[begin:end + 1]


report = json.loads(need(run_dir / "report.json"))
setup = paths(need(run_dir / "timing/func/SS/setup.rpt"), "core_clk")
hold = paths(need(run_dir / "timing/func/FF/hold.rpt"), "core_clk")

# worst setup slack of each unit, from every timed endpoint
worst_by_unit = {}
for line in need(run_dir / "timing/func/SS/sta.tsv").splitlines():
    fields = line.split("\t")
    if fields[0] != "slack" or fields[1] != "max":
        continue
    if len(fields) < 7:
        sys.exit(f"unparsed slack line: {line}")
    slack = float(fields[4])
    name = unit(fields[5])
    if name not in worst_by_unit or slack < worst_by_unit[name][0]:
        worst_by_unit[name] = (slack, fields[5])
if not worst_by_unit:
    sys.exit("no setup slack in the timing facts")

ir_lines = []
for net, extreme in (("VDD", min), ("VSS", max)):
    log = need(run_dir / f"ir/{net}.log")
    summary = [line for line in log.splitlines()
               if re.match(r"^(Worstcase voltage|Worstcase IR drop|Percentage drop)", line)]
    if len(summary) < 3:
        sys.exit(f"no drop summary in ir/{net}.log")
    with open(run_dir / f"ir/{net}.voltage.csv") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"no voltages in ir/{net}.voltage.csv")
    worst = extreme(rows, key=lambda row: float(row["Voltage"]))
    ir_lines.append((net, summary[:3], worst))

out = []
out.append("=========================")
out.append("Sign-off report excerpts")
out.append("=========================")
out.append("")
out.append(f"Lines from the reports of {run_name}, sign-off command {report['version']}, verdict "
           f"{report['verdict']}. This file is written by scripts/signoff_excerpt.py "
           "(make excerpt) and is not edited by hand. Slacks are in ns.")
out.append("")
out.append("Setup, func mode at SS")
out.append("======================")
out.append("")
out.append("Three worst paths of core_clk:")
out.append("")
out.append(".. table::")
out.append("")
rows = [(start, end, f"{slack:+.4f}") for start, end, slack, _ in setup[:3]]
widths = [max(len(row[i]) for row in rows + [("startpoint", "endpoint", "slack")]) for i in range(3)]
rule = "   " + "  ".join("=" * width for width in widths)
out.append(rule)
out.append("   " + "  ".join(title.ljust(width) for title, width in zip(("startpoint", "endpoint", "slack"), widths)))
out.append(rule)
for row in rows:
    out.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
out.append(rule)
out.append("")
out.append("Data path of the worst one, from the launching clock pin:")
out.append("")
out.append("::")
out.append("")
out.extend("   " + line.rstrip() for line in data_lines(setup[0][3]))
out.append("")
out.append("Worst setup slack of each unit over every timed endpoint:")
out.append("")
out.append(".. table::")
out.append("")
units = sorted(worst_by_unit.items(), key=lambda item: item[1][0])
unit_width = max(len(name) for name in worst_by_unit) + 4
pin_width = max(len(pin) for _, pin in worst_by_unit.values())
rule = "   " + "=" * unit_width + "  " + "=" * 8 + "  " + "=" * pin_width
out.append(rule)
out.append("   " + "unit".ljust(unit_width) + "  " + "slack".ljust(8) + "  " + "endpoint".ljust(pin_width))
out.append(rule)
for name, (slack, pin) in units:
    out.append("   " + f"``{name}``".ljust(unit_width) + "  " + f"{slack:+.4f}".ljust(8) + "  " + pin.ljust(pin_width))
out.append(rule)
out.append("")
out.append("Hold, func mode at FF")
out.append("=====================")
out.append("")
start, end, slack, block = hold[0]
out.append(f"Worst path of core_clk: {start} to {end}, slack {slack:+.4f}. A path that ends or starts at "
           "an SRAM macro rests on its typical-only timing view and is an estimate.")
out.append("")
out.append("Static IR drop")
out.append("==============")
out.append("")
out.append("::")
out.append("")
for net, summary, worst in ir_lines:
    out.append(f"   {net}")
    out.extend("   " + line for line in summary)
    out.append(f"   worst pin: {worst['Instance'].replace(chr(92), '')}/{worst['Terminal']} on {worst['Layer']} at "
               f"({worst['X location']}, {worst['Y location']}) um, {float(worst['Voltage']):.4f} V")
out.append("")
out_path.write_text("\n".join(out))
print(f"wrote {out_path}")
