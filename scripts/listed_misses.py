#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path


def main():
    # each row: make target, a pattern that a line of its failure must match, the reason
    rows = [line.split("\t") for line in Path(sys.argv[1]).read_text().splitlines() if line and not line.startswith("#")]
    if not rows:
        print(f"FAIL: {sys.argv[1]} lists no check")
        return 1
    failed = 0
    for row in rows:
        if len(row) != 3:
            print(f"FAIL: unparsed row {row}")
            failed += 1
            continue
        target, pattern, reason = row
        run = subprocess.run(["make", "--no-print-directory", target], capture_output=True, text=True)
        output = run.stdout + run.stderr
        matched = [line for line in output.splitlines() if re.search(pattern, line)]
        if run.returncode == 0:
            print(f"FAIL: {target} passes, so take it off the list")
            failed += 1
        elif not matched:
            print(output[-3000:])
            print(f"FAIL: {target} failed without a line matching '{pattern}'")
            failed += 1
        else:
            print(f"listed miss: {target}: {matched[0].strip()} ({reason})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
