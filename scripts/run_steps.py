#!/usr/bin/env python3
"""Run make targets in order and report each, ending on a pass and fail count.

A step written as a+b runs the targets a and b side by side, each with its own log line.
"""
import subprocess
import sys
import time


def main(steps):
    passed, failed = [], []
    for step in steps:
        targets = step.split("+")
        start = time.time()
        print(f"=== {' and '.join(targets)}", flush=True)
        running = [(target, subprocess.Popen(["make", "--no-print-directory", target])) for target in targets]
        for target, process in running:
            code = process.wait()
            minutes = (time.time() - start) / 60
            verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
            print(f"=== {target}: {verdict} after {minutes:.1f} min", flush=True)
            (passed if code == 0 else failed).append(target)
    print()
    for target in failed:
        print(f"failed: {target}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not steps else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
