#!/usr/bin/env python3
"""Write the equivalence job from its template."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--hints", required=True, help="hints.lec of the synthesis")
    parser.add_argument("--allow", action="append", default=[], metavar="'KEY: VALUE'",
                        help="a key that the hints may add to the job")
    parser.add_argument("template")
    parser.add_argument("job")
    args = parser.parse_args()

    with open(args.template) as source:
        job = source.read()
    for setting in args.set:
        name, value = setting.split("=", 1)
        placeholder = f"@{name}@"
        if placeholder not in job:
            sys.exit(f"write_job: the template has no {placeholder}")
        job = job.replace(placeholder, value)
    if "@" in job:
        sys.exit("write_job: the template still holds a placeholder")

    # Add the keys that the hints need
    # The synthesis names them in the head of hints.lec. Only allowed keys are taken, and any other
    # remark there, such as kept modules that the hints do not cover, stops the job.
    added = []
    with open(args.hints) as hints:
        for line in hints:
            line = line.strip()
            if not line.startswith("#") or line.startswith("# generated-by:"):
                continue
            prefix = "# the job needs "
            if not line.startswith(prefix):
                sys.exit(f"write_job: {args.hints} says '{line}', which this job does not handle")
            for key in line[len(prefix):].split(","):
                key = key.strip()
                if key not in args.allow:
                    sys.exit(f"write_job: the hints need '{key}', which is not allowed")
                added.append(key)
                print(f"write_job: the hints add '{key}'")
    if added:
        job += "\n# Keys that the hints need\n" + "".join(f"{key}\n" for key in added)

    with open(args.job, "w") as target:
        target.write(job)
    print(f"write_job: wrote {args.job}")


if __name__ == "__main__":
    main()
