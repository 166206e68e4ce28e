#!/usr/bin/env python3
"""A second opinion beside sign-off's levels check of the top: the hardened partition must have a
whole sign-off run with the verdict SIGNOFF PASS, not a partial one, on the very GDS that the top
merges and on the RTL of this checkout.

It reads the partition's report.json, and compares the SHA-256 of the GDS and of each file that the
report lists under build/ or rtl/ with the file as it is now. Files of the bench and the configuration that
differ are printed as notes, since the levels check asks for this GDS and this RTL. It fails on a
missing or unreadable report, a verdict other than PASS, a partial or early run, a missing file,
a hash that differs, or a report that lists no GDS or no RTL.

usage: checks/partition_levels.py REPORT.json GDS
"""
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    report_path, gds = sys.argv[1], os.path.normpath(sys.argv[2])
    failures = []
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL: the report {report_path} cannot be read: {error}")
        return 1
    verdict = report.get("verdict")
    not_run = report.get("not_run") or []
    inputs = report.get("inputs") or {}
    print(f"report {report_path}: design {report.get('name')}, verdict {verdict}, "
          f"{len(inputs)} inputs, not run: {len(not_run)}")
    if verdict != "PASS":
        failures.append(f"verdict {verdict}, not PASS")
    if not_run:
        failures.append("checks not run: " + ", ".join(map(str, not_run)))
    judged = [p for p in inputs if p == gds or p.startswith("build/") or p.startswith("rtl/")]
    if gds not in inputs:
        failures.append(f"the report does not list the GDS {gds}")
    if not any(p.startswith("rtl/") for p in inputs):
        failures.append("the report lists no RTL")
    same = 0
    for path in sorted(inputs):
        if not os.path.isfile(path):
            if path in judged:
                failures.append(f"{path} is missing")
            else:
                print(f"note: {path} is missing (not GDS or RTL)")
            continue
        if sha256(path) == inputs[path]:
            same += 1
        elif path in judged:
            failures.append(f"{path} differs from the file that the run read")
        else:
            print(f"note: {path} has changed since the run (not GDS or RTL)")
    print(f"{same} of {len(inputs)} inputs unchanged; {len(judged)} of them GDS, layout or RTL")
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS: the partition's whole run passed on this GDS and this RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
