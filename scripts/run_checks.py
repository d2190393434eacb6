#!/usr/bin/env python3
"""Run the CI steps in order and print one verdict line per step.

A step whose own key (no colon) stands in signoff/pending may fail without
failing the run; it is printed as OPEN with the pending row's reason. Any
other failure fails the run. A step that is missing or crashes fails.
"""
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def pending_rows():
    rows = {}
    path = ROOT / "signoff" / "pending"
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    if len(sys.argv) < 2 or len(sys.argv[1:]) % 2:
        sys.exit("usage: run_checks.py KEY 'COMMAND' [KEY 'COMMAND' ...]")
    steps = list(zip(sys.argv[1::2], sys.argv[2::2]))
    rows = pending_rows()
    passed = failed = opened = 0
    for key, command in steps:
        start = time.monotonic()
        print(f"== {key}: {command}", flush=True)
        done = subprocess.run(command, shell=True, cwd=ROOT)
        seconds = time.monotonic() - start
        if done.returncode == 0:
            passed += 1
            print(f"PASS  {key} ({seconds:.0f} s)", flush=True)
        elif ":" not in key and key in rows:
            opened += 1
            print(f"OPEN  {key} ({seconds:.0f} s): {rows[key]}", flush=True)
        else:
            failed += 1
            print(f"FAIL  {key} ({seconds:.0f} s), exit {done.returncode}", flush=True)
    print(f"{opened} open on the pending list")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
