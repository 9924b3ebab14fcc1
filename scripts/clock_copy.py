#!/usr/bin/env python3
"""Write a copy of a level's design file and sign-off configuration that runs the testbench
at another clk_core period against its own cases."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--core-ns", type=float, required=True)
    parser.add_argument("--cases", required=True, help="case folder that the runs read")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--design-out", required=True)
    parser.add_argument("--config-out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        print(f"{args.design} has no single clk_core clock")
        return 1
    core[0]["period_ns"] = args.core_ns
    core[0]["target_ns"] = args.core_ns

    # each run reads the given folder, in place of any it named
    root = args.cases.rstrip("/") + "/"
    bench = design["bench"]
    bench["data"] = [args.cases.rstrip("/")]
    runs = []
    for run in bench["plusargs"]:
        words = [word for word in run.split() if not word.startswith("+case_root=")]
        words.append(f"+case_root={root}")
        words += args.plusargs.split()
        runs.append(" ".join(words))
    bench["plusargs"] = runs
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    with open(args.config) as handle:
        config = handle.read()
    config, count = re.subn(r'^design = ".*"$', f'design = "{args.design_out}"', config, flags=re.M)
    if count != 1:
        print(f"{args.config} names no design file")
        return 1
    with open(args.config_out, "w") as handle:
        handle.write(config)
    print(f"{args.design_out}: clk_core {args.core_ns} ns, {len(runs)} runs on {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
