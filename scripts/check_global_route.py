# =============================================================================
# check_global_route.py : global routing overflow from the flow's log
# =============================================================================

import argparse
import os
import re
import sys

TABLE_START = re.compile(r"GRT-0096\]\s+Final congestion report")
TABLE_HEAD = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow\s*$")
TABLE_RULE = re.compile(r"^-+\s*$")
TABLE_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]|GRT-0116|Command exited with non-zero status|Command terminated by signal")
OVERFLOW_NETS = re.compile(r"Nets with overflow: (\d+)")
# The metal-only stage's routing session is a script of its own, which
# prints its last line when its detailed route has ended.
FINISHED = re.compile(r"^Elapsed time: |^meco_route: \d+ router markers")
ECO_ROUTE = re.compile(r"^eco_route: incremental global route of (\d+) nets done")
ECO_END = re.compile(r"^eco_route: router markers \d+ after this stage")


def verdict(passed, figure):
    print(f"CHECK gr_overflow {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def read_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if not TABLE_START.search(lines[index]):
            index += 1
            continue
        start = index + 1
        if start >= len(lines) or not TABLE_HEAD.match(lines[start]):
            raise ValueError(f"line {start + 1}: no table head after the congestion report")
        rows = {}
        index = start + 1
        while index < len(lines):
            line = lines[index]
            row = TABLE_ROW.match(line)
            if row:
                rows[row.group(1)] = {"usage": float(row.group(4)), "horizontal": int(row.group(5)),
                                      "vertical": int(row.group(6)), "overflow": int(row.group(7))}
            elif not TABLE_RULE.match(line):
                break
            index += 1
            if row and row.group(1) == "Total":
                break
        if "Total" not in rows:
            raise ValueError(f"line {index + 1}: congestion table without a Total row")
        tables.append((start, rows))
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the flow's global route log (5_1_grt.log)")
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        verdict(False, f"cannot run: no {args.log}")
    lines = open(args.log, errors="replace").read().splitlines()

    try:
        tables = read_tables(lines)
    except ValueError as error:
        verdict(False, f"cannot run: {args.log} {error}")
    # The ECO stage routes its nets by one incremental global route, which
    # prints no table and stops with GRT-0232 when congestion remains.
    eco = [ECO_ROUTE.match(line) for line in lines if ECO_ROUTE.match(line)]
    if not tables and eco:
        errors = [line.strip() for line in lines if ERROR.search(line) or "GRT-0232" in line]
        finished = any(ECO_END.match(line) for line in lines)
        print(f"log               {args.log}")
        for line in errors[:5]:
            print(f"  {line}")
        if not finished:
            verdict(False, "the log does not end, so the route is not finished")
        verdict(not errors, f"0 (incremental route of {eco[-1].group(1)} nets, {len(errors)} error lines)"
                if not errors else f"{len(errors)} error lines in the incremental route")
    if not tables:
        verdict(False, f"cannot run: no congestion table in {args.log}")
    # The incremental routes print no table, only a count of nets that
    # overflow, so that count is taken as an error too.
    errors = [line.strip() for line in lines if ERROR.search(line)]
    errors += [line.strip() for line in lines
               if OVERFLOW_NETS.search(line) and int(OVERFLOW_NETS.search(line).group(1)) > 0]
    finished = any(FINISHED.match(line) for line in lines)

    # Every table counts, since the incremental routes after repair can add
    # overflow that the first route did not have.
    print(f"log               {args.log}")
    for start, rows in tables:
        total = rows["Total"]
        crowded = [f"{layer} {row['overflow']}" for layer, row in rows.items()
                   if layer != "Total" and row["overflow"] > 0]
        print(f"  table at line {start:>6}  overflow {total['overflow']:>6}  usage {total['usage']:5.2f}%  "
              + (", ".join(crowded) if crowded else "no layer over"))
    for line in errors[:5]:
        print(f"  {line}")

    last = tables[-1][1]["Total"]["overflow"]
    worst = max(rows["Total"]["overflow"] for _, rows in tables)
    if not finished:
        verdict(False, f"{last} (the log does not end, so the route is not finished)")
    verdict(worst == 0 and not errors,
            f"{last} (last table of {len(tables)}, worst {worst}, {len(errors)} error lines)")


if __name__ == "__main__":
    main()
