#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

PIN_LINE = re.compile(r"^MACRO CLOCK PIN (\w+) edges (\d+) enabled (\d+) cycles (\d+) stray (\d+) missed (\d+) at (.+)$")
BENCH_CYCLES = re.compile(r"^test workload: .*, (\d+) core cycles, ")
COUNTER_NAME = re.compile(r"\.u_(clk|rclk|wclk)_count$")
PIN_COUNT = re.compile(r"^(clk|rclk|wclk)=(\d+)$")


def fail(message):
    print(f"MACRO CLOCK FAIL: {message}")
    sys.exit(1)


def instance_name(path):
    # escaped netlist names end in a space, and some simulators print the backslash
    path = re.sub(r"\\(\S+) ", r"\1", path.strip())
    path = COUNTER_NAME.sub("", path)
    return re.sub(r"^quarto_ace_tb\.dut\.", "", path)


def pin_counts(text):
    counts = {}
    for item in text.split(","):
        match = PIN_COUNT.match(item.strip())
        if not match or match.group(1) in counts:
            fail(f"pin counts '{text}' are not clk=N,rclk=N,wclk=N")
        counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"clk", "rclk", "wclk"}:
        fail(f"pin counts '{text}' are not clk=N,rclk=N,wclk=N")
    return counts


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--design", default="")
    parser.add_argument("--pins", default="clk=4,rclk=6,wclk=6",
                        help="expected clock pins by name, 4 capture RAMs and 6 banks unless given")
    arguments = parser.parse_args()
    expected = pin_counts(arguments.pins)

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")

    pins = []
    bench_cycles = None
    bench_pass_line = None
    for number, line in enumerate(lines):
        if line.startswith("MACRO CLOCK PIN"):
            match = PIN_LINE.match(line)
            if not match:
                fail(f"unparsed line {number + 1} of {arguments.log}: {line}")
            pin, edges, enabled, cycles, stray, missed, path = match.groups()
            pins.append({"instance": instance_name(path), "pin": pin, "edges": int(edges),
                         "enabled": int(enabled), "cycles": int(cycles), "stray": int(stray),
                         "missed": int(missed)})
        elif line == "BENCH FAIL":
            fail(f"the testbench failed, log in {arguments.log}")
        elif line == "BENCH PASS":
            bench_pass_line = number
        else:
            match = BENCH_CYCLES.match(line)
            if match:
                bench_cycles = int(match.group(1))

    # verdict of the testbench
    if bench_pass_line is None:
        fail(f"the testbench did not end with BENCH PASS, log in {arguments.log}")
    if bench_cycles is None:
        fail(f"no core cycle count of the workload in {arguments.log}")

    # the set of pins
    counts = Counter(entry["pin"] for entry in pins)
    if len(pins) != sum(expected.values()) or counts != Counter(expected):
        found = ", ".join(f"{counts[name]} {name}" for name in expected)
        fail(f"{len(pins)} macro clock pins reported ({found}), "
             f"expected {expected['clk']} clk, {expected['rclk']} rclk and {expected['wclk']} wclk")
    names = Counter((entry["instance"], entry["pin"]) for entry in pins)
    repeated = [f"{instance} {pin}" for (instance, pin), count in names.items() if count > 1]
    if repeated:
        fail(f"pins reported more than once: {', '.join(repeated)}")

    # the counters close a cycle at each falling core edge from the first one on and leave out
    # the cycle open at the finish, so they count up to two fewer than the testbench
    cycles = {entry["cycles"] for entry in pins}
    if len(cycles) != 1:
        fail(f"the pins counted different numbers of core cycles: {sorted(cycles)}")
    core_cycles = cycles.pop()
    if not 0 <= bench_cycles - core_cycles <= 2:
        fail(f"{core_cycles} core cycles counted at the macros, {bench_cycles} by the testbench")

    pins.sort(key=lambda entry: (entry["pin"] != "clk", natural_key(entry["instance"]), entry["pin"]))
    width = max(len(entry["instance"]) for entry in pins)
    table = [f"{'instance':<{width}}  {'pin':<4}  {'edges':>8}  {'enabled':>8}  {'cycles':>8}  {'duty':>7}"]
    for entry in pins:
        duty = 100.0 * entry["enabled"] / core_cycles if core_cycles else 0.0
        table.append(f"{entry['instance']:<{width}}  {entry['pin']:<4}  {entry['edges']:>8}  "
                     f"{entry['enabled']:>8}  {entry['cycles']:>8}  {duty:>6.2f}%")

    # edges against enabled cycles
    mismatched = []
    idle = []
    for entry in pins:
        name = f"{entry['instance']} {entry['pin']}"
        if entry["edges"] != entry["enabled"] or entry["stray"] or entry["missed"]:
            print(f"MACRO CLOCK MISMATCH {name}: {entry['edges']} edges, {entry['enabled']} enabled cycles, "
                  f"{entry['stray']} edges outside them, {entry['missed']} enabled cycles without one")
            mismatched.append(name)
        elif entry["enabled"] == 0:
            idle.append(name)
    if mismatched or idle:
        print("\n".join(table))
    if mismatched:
        fail(f"edges differ from enabled cycles at {len(mismatched)} of {len(pins)} pins: {', '.join(mismatched)}")
    if idle:
        fail(f"no enabled cycle in the workload at {len(idle)} pins: {', '.join(idle)}")

    print(f"MACRO CLOCK PASS {arguments.design}: {len(pins)} pins, {core_cycles} core cycles")
    print("\n".join(table))


if __name__ == "__main__":
    main()
