#!/usr/bin/env python3
"""List the hand-off views with their sizes and checksums, gather the read-back checks, and give the verdict.

usage: summary.py VIEWS_DIR WORK_DIR "VIEW FILES" "CHECK NAMES"
"""
import hashlib
import os
import sys

views_dir, work, files, checks = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()

failures = 0
lines = ["Hand-off views of grimma_op", "", "view                              bytes  sha256"]
for name in files:
    path = os.path.join(views_dir, name)
    if os.path.exists(path):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name:28s} {os.path.getsize(path):>11d}  {digest.hexdigest()}")
    else:
        lines.append(f"{name:28s}     missing")
        failures += 1

lines += ["", "Read-back"]
for check in checks:
    log = os.path.join(work, f"{check}.log")
    passed = os.path.exists(os.path.join(work, f"{check}.pass"))
    verdicts = []
    if os.path.exists(log):
        verdicts = [line.rstrip() for line in open(log, errors="replace") if line.startswith(("PASS ", "FAIL "))]
    if not passed:
        failures += 1
    lines.append(f"  {check}: {'PASS' if passed else 'FAIL'}")
    lines += [f"    {line}" for line in verdicts if not passed or line.startswith("FAIL ")]
    if not passed and not verdicts:
        lines.append(f"    no verdict, see {log}" if os.path.exists(log) else "    not run")

runtimes = os.path.join(work, "runtimes.txt")
if os.path.exists(runtimes):
    lines += ["", "Run times"] + [f"  {line.rstrip()}" for line in open(runtimes)]

lines += ["", "VIEWS FAIL" if failures else "VIEWS PASS"]
with open(os.path.join(views_dir, "views.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
