#!/usr/bin/env python3
# ============================================================================
# r5_summary.py : table and verdict of R5 review runs
# ============================================================================

import argparse
import os
import re
import sys

RESULT = re.compile(r"^R5 hits (\d+) mean (\S+) (\S+) (\S+) low (\S+) (\S+) (\S+) high (\S+) (\S+) (\S+) "
                    r"previous +(met|exceeded) criterion +(pass|FAIL)\s*$")


def read_run(log):
    status_file = os.path.splitext(log)[0] + ".status"
    status = open(status_file).read().strip() if os.path.exists(status_file) else "missing"
    result = None
    bench = "none"
    mismatches = 0
    other_failures = []
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        match = RESULT.match(line)
        if match:
            result = match.groups()
        elif line.startswith("BENCH PASS") and bench == "none":
            bench = "pass"
        elif line.startswith("BENCH FAIL"):
            bench = "FAIL"
        elif line.startswith("MISMATCH"):
            mismatches += 1
        elif line.startswith("CHECK FAILED") and "R5 criterion:" not in line:
            other_failures.append(line)
    return status, result, bench, mismatches, other_failures


def main():
    parser = argparse.ArgumentParser(description="table and verdict of R5 review runs")
    parser.add_argument("--hits", type=int, required=True, help="hits each run must have watched")
    parser.add_argument("--expect", choices=["pass", "fail"], required=True,
                        help="pass: every run meets the criterion; fail: every run fails it and nothing else")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    header = ("run", "hits", "mean p1", "mean p2", "mean p3", "values p1", "values p2", "values p3",
              "3 LSB peak", "criterion", "bench", "verdict")
    rows = []
    problems = []
    for log in arguments.logs:
        name = os.path.splitext(os.path.basename(log))[0]
        if not os.path.exists(log):
            rows.append((name,) + ("-",) * 10 + ("FAIL",))
            problems.append(f"{name}: no log")
            continue
        status, result, bench, mismatches, other_failures = read_run(log)
        reasons = []
        if result is None:
            reasons.append("no R5 result line")
        elif int(result[0]) != arguments.hits:
            reasons.append(f"{result[0]} hits, expected {arguments.hits}")
        if arguments.expect == "pass":
            if result is not None and result[11] != "pass":
                reasons.append("criterion failed")
            if status != "0" or bench != "pass":
                reasons.append(f"bench {bench}, exit status {status}")
        else:
            if result is not None and result[11] != "FAIL":
                reasons.append("criterion met by the fault")
            if mismatches:
                reasons.append(f"{mismatches} mismatches between design and model")
            if other_failures:
                reasons.append(f"other failures, first: {other_failures[0]}")
            if bench != "FAIL":
                reasons.append(f"bench {bench}, expected FAIL")
        verdict = "FAIL" if reasons else ("pass" if arguments.expect == "pass" else "pass (fault caught)")
        if reasons:
            problems.append(f"{name}: {'; '.join(reasons)}")
        if result is None:
            rows.append((name,) + ("-",) * 8 + ("-", bench, verdict))
        else:
            rows.append((name, result[0], result[1], result[2], result[3],
                         f"{result[4]}..{result[7]}", f"{result[5]}..{result[8]}", f"{result[6]}..{result[9]}",
                         result[10], result[11], bench, verdict))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [arguments.title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines += problems
    text = "\n".join(lines).rstrip() + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
