#!/usr/bin/env python3
"""Runs the project's own checks and their planted faults, against signoff/pending."""

import argparse
import pathlib
import subprocess
import sys
import time


def pending_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def run(target, log_dir, make):
    log = log_dir / f"{target}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        status = subprocess.call([make, "--no-print-directory", target], stdout=out, stderr=subprocess.STDOUT)
    return status, time.monotonic() - start, log


def last_lines(log, count=6):
    lines = log.read_text(errors="replace").splitlines()
    return [line for line in lines if line.strip()][-count:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="+", help="KEY=TARGET[,FAULT_TARGET]")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--logs", default="build/own")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    pending = pending_rows(args.pending)
    log_dir = pathlib.Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    verdicts = []

    for entry in args.checks:
        key, _, targets = entry.partition("=")
        if not key or not targets or ":" in key:
            sys.exit(f"own checks: cannot read '{entry}'")
        target, _, fault = targets.partition(",")

        # the check itself
        status, seconds, log = run(target, log_dir, args.make)
        if status == 0:
            verdict = "PASS"
            if key in pending:
                verdict = "FAIL"
                print(f"FAIL  {key}: passes, but signoff/pending still lists it")
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        print(f"{verdict:5} {key} ({target}, {seconds:.0f} s, log {log})")
        if verdict != "PASS":
            for line in last_lines(log):
                print(f"        {line}")
        if verdict == "OPEN":
            print(f"        pending: {pending[key]}")
        verdicts.append(verdict)

        # its planted fault, which must be caught
        if fault:
            status, seconds, log = run(fault, log_dir, args.make)
            verdict = "PASS" if status == 0 else "FAIL"
            print(f"{verdict:5} {key}/fault ({fault}, {seconds:.0f} s, log {log})")
            if verdict != "PASS":
                for line in last_lines(log):
                    print(f"        {line}")
            verdicts.append(verdict)

    failed = verdicts.count("FAIL")
    opened = verdicts.count("OPEN")
    print(f"own checks: {verdicts.count('PASS')} passed, {opened} open, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
