#!/usr/bin/env python3
"""Wall time of each flow stage from the Makefile's logs/stage_times.txt, as a table in minutes."""
import sys

def main(path):
    starts, rows = {}, []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("start", "end") or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            stamp, kind, stage = int(fields[0]), fields[1], fields[2]
            if kind == "start":
                starts[stage] = stamp
            elif stage not in starts:
                sys.exit(f"{path}:{number}: {stage} ends without a start")
            else:
                rows.append((stage, starts.pop(stage), stamp))
    for stage in starts:
        print(f"{stage:24s} started, no end (stopped or failed)")
    total = 0
    for stage, start, end in rows:
        total += end - start
        print(f"{stage:24s} {(end - start) / 60:7.1f} min")
    print(f"{'sum of stages':24s} {total / 60:7.1f} min")

if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/edec/logs/stage_times.txt")
