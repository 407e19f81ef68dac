#!/usr/bin/env python3

import json
import sys

OVERHEAD_LIMIT = 9000
ENTRIES = 230
SAMPLES = 1024


def main(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        lanes = int(figures["bench_lanes"])
        set_cycles = int(figures["bench_set_cycles"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("throughput FAIL: no bench figures in %s (%s)" % (path, error))
        return 1

    if not 1 <= lanes <= ENTRIES:
        print("throughput FAIL: %d lanes is no lane count" % lanes)
        return 1

    slots = -(-ENTRIES // lanes)
    accumulation = SAMPLES * slots
    overhead = set_cycles - accumulation
    verdict = "PASS" if overhead <= OVERHEAD_LIMIT else "FAIL"
    print("throughput %s: %d cycles between sets, accumulation %d (%d lanes), overhead %d, limit %d"
          % (verdict, set_cycles, accumulation, lanes, overhead, OVERHEAD_LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_throughput.py REPORT.json")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
