import argparse
import json
import os
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def mapped(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
args = parser.parse_args()

design = json.load(open(args.design))
clocks = [clock["port"] for clock in design.get("clocks") or []]
if not clocks or not design.get("reset"):
    sys.exit("equiv_job: design.json names no clock or no reset")
resets = [design["reset"]] + (design.get("more_resets") or [])
reset_levels = [(reset["port"], 0 if reset["active"] == "low" else 1) for reset in resets]
constants = [tuple(entry.split("=")) for entry in args.constant]

# the checker refuses a path through a symbolic link
libraries = [os.path.realpath(lib) for lib in args.lib]

lines = [
    "input_paths:",
    f"  - {listed([args.reference, args.reference + '.boxes'])}",
    f"  - {listed([args.netlist, args.reference + '.boxes'])}",
    f"verilog_design1_top: {quoted(design['top'])}",
    f"verilog_design2_top: {quoted(design['top'])}",
    f"liberty_files: {listed(libraries)}",
    "coarse_cells: true",
    "golden_x: free",
    f"clock: {listed(clocks)}",
    # both domains start from a reset of both, held over the two reset synchronizer stages
    "mode: reset",
    f"reset: {mapped(reset_levels)}",
    "reset_cycles: 2",
    # the domains are asynchronous, so crossings and glitches stay with the other checks
    "control_rule: off",
    f"constants: {mapped(constants)}",
    "report_json: out/report.json",
    "log_file: out/eqcheck.log",
    "trace_vcd: out/difference.vcd",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
]
print("\n".join(lines))
