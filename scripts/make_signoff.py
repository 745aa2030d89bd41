#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def parse_steps(words):
    """Split 'a b part: c d' into [(None, a), (None, b), (part, c), (part, d)] and the parts named."""
    steps = []
    parts = []
    part = None
    for word in words:
        if word.endswith(":"):
            part = word[:-1]
            parts.append(part)
        else:
            steps.append((part, word))
    return steps, parts


def reason_from(output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    for line in reversed(lines):
        if "No rule to make target" in line:
            return "no such make target"
    for line in reversed(lines):
        if not re.match(r"make(\[\d+\])?: ", line):
            return line[:160]
    return "no output"


def verdict_of(output):
    lines = [line.strip() for line in output.splitlines() if line.strip().startswith("SIGNOFF ")]
    return lines[-1] if lines else None


def main():
    parser = argparse.ArgumentParser(description="Run the steps of a whole sign-off as make targets, in order.")
    parser.add_argument("steps", nargs="*", help="make targets; a word 'PART:' starts the steps of an optional part")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable given to every step")
    parser.add_argument("--verdict", action="append", default=[], metavar="STEP",
                        help="step that passes only on the sign-off verdict SIGNOFF PASS")
    parser.add_argument("--cpus", help="CPU list that every step is pinned to")
    parser.add_argument("--summary", default="build/signoff/summary.txt")
    parser.add_argument("--logs", default="build/signoff/logs")
    parser.add_argument("--keep-going", action="store_true", help="run the later steps after a failure")
    parser.add_argument("--dry-run", action="store_true", help="print the steps and run none")
    parser.add_argument("--title", default="MAKE SIGNOFF", help="first words of the final verdict line")
    args = parser.parse_args()

    steps, parts = parse_steps(args.steps)
    empty = [part for part in parts if not any(owner == part for owner, _ in steps)]
    make = os.environ.get("MAKE", "make")
    pin = ["taskset", "-c", args.cpus] if args.cpus else []

    if args.dry_run:
        for index, (part, step) in enumerate(steps, 1):
            command = shlex.join(pin + [make, step] + args.set)
            judged = "  (verdict SIGNOFF PASS)" if step in args.verdict else ""
            print(f"{index:2} {step:24} {command}{judged}" + (f"  [{part}]" if part else ""))
        for part in empty:
            print(f"   {part}: no steps, so the part would fail")
        return 0

    summary = Path(args.summary)
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    summary.parent.mkdir(parents=True, exist_ok=True)
    results = []

    def record(name, passed, seconds, status, reason=""):
        line = f"{'PASS' if passed else 'FAIL'} {name} {seconds:.0f}" + ("" if passed else f" {reason}")
        print(line, flush=True)
        results.append((name, passed, f"{line} (exit {status})"))
        summary.write_text("".join(entry + "\n" for _, _, entry in results))

    for part in empty:
        record(f"{part}:", False, 0, "-", "the part has no steps")

    failed = None
    for index, (part, step) in enumerate(steps, 1):
        name = f"{part}:{step}" if part else step
        if failed and not args.keep_going:
            record(name, False, 0, "-", f"not run after {failed} failed")
            continue
        log = logs / f"{index:02}_{step}.log"
        start = time.monotonic()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(pin + [make, step] + args.set, stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL).returncode
        except OSError as error:
            record(name, False, time.monotonic() - start, "-", f"cannot start: {error}")
            failed = failed or name
            continue
        seconds = time.monotonic() - start
        output = log.read_text(errors="replace")
        if status != 0:
            passed, reason = False, reason_from(output)
        elif step in args.verdict:
            verdict = verdict_of(output)
            passed = bool(verdict) and verdict.startswith("SIGNOFF PASS")
            reason = verdict or "no SIGNOFF verdict line in the output"
        else:
            passed, reason = True, ""
        record(name, passed, seconds, status, reason)
        if not passed:
            failed = failed or name

    failures = [name for name, passed, _ in results if not passed]
    if not results:
        verdict = f"{args.title} FAIL: no steps"
    elif failures:
        verdict = f"{args.title} FAIL: {len(failures)} of {len(results)} steps failed ({', '.join(failures)})"
    else:
        verdict = f"{args.title} PASS: {len(results)} steps passed"
    print(verdict)
    with open(summary, "a") as handle:
        handle.write(verdict + "\n")
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
