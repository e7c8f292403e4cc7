#!/usr/bin/env python3
"""Run one check and give its verdict."""

import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", help="the line that a passing command prints, if it gives no verdict itself")
    parser.add_argument("--quiet", default="", help="lines that start with this are kept in the log alone")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_check: no command")
    verdict_pass = f"CHECK {args.name} PASS"
    verdict_fail = f"CHECK {args.name} FAIL"

    # Stream the output, and keep it whole in the log
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    lines = []
    with open(args.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            print(f"{verdict_fail}: cannot start {command[0]}: {error}")
            sys.exit(1)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if not (args.quiet and line.startswith(args.quiet)):
                print(line, end="", flush=True)
        status = process.wait()

    # Judge
    if args.pass_line:
        failures = [line for line in lines if "FAIL" in line or line.startswith(("ERROR", "%Error", "Error"))]
        if status == 0 and args.pass_line in lines and not failures:
            print(verdict_pass)
            sys.exit(0)
        reason = failures[0].strip() if failures else f"{command[0]} exited {status} without {args.pass_line!r}"
        print(f"{verdict_fail}: {reason} (log {args.log})")
        sys.exit(1)
    verdicts = [line for line in lines if line.startswith(("CHECK ",))]
    if status == 0 and verdicts and verdicts[-1].startswith(verdict_pass):
        sys.exit(0)
    if not any(line.startswith(verdict_fail) for line in verdicts):
        print(f"{verdict_fail}: {command[0]} exited {status} without a verdict (log {args.log})")
    sys.exit(1)


if __name__ == "__main__":
    main()
