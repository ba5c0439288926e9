#!/usr/bin/env python3
"""Pass an eqcheck job only on a proven equivalence."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the job, as eqcheck_job.py laid it out")
    parser.add_argument("--status", type=int, required=True, help="exit status of eqcheck")
    options = parser.parse_args()

    name = os.path.basename(os.path.normpath(options.folder))
    job = os.path.join(options.folder, "job.yaml")
    report = os.path.join(options.folder, "out", "report.json")

    def fail(reason):
        print(f"FAIL equivalence {name}: {reason}")
        sys.exit(1)

    # An answer other than a proof, a crash or a kill at the time limit all
    # end here, before the report is read.
    if options.status != 0:
        fail(f"eqcheck exited {options.status}")
    if not os.path.isfile(report):
        fail("no result, out/report.json is missing")
    if os.path.isfile(job) and os.path.getmtime(report) < os.path.getmtime(job):
        fail("no result, out/report.json is older than the job")
    try:
        with open(report) as text:
            result = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"no result, out/report.json cannot be read ({error})")
    verdict = result.get("verdict")
    if verdict != "EQUIVALENT" or result.get("exit_code") != 0:
        fail(f"verdict {verdict}, exit code {result.get('exit_code')}: {result.get('why', '')}")
    print(f"PASS equivalence {name}: EQUIVALENT")


if __name__ == "__main__":
    main()
