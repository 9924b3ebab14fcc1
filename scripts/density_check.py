#!/usr/bin/env python3
"""Run the kit's density rules on a GDS and pass only when every rule but the allowed ones
holds. TopMetal2 is left to the chip, so its minimum density (TM2.c) is allowed to fail."""
import argparse
import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow", action="append", default=["TM2.c"])
    args = parser.parse_args()

    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(deck):
        print(f"DENSITY FAIL: no density deck at {deck}")
        return 1
    if not os.path.isfile(args.gds):
        print(f"DENSITY FAIL: no GDS at {args.gds}")
        return 1
    os.makedirs(args.run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(args.run_dir, "*.lyrdb")):
        os.remove(old)

    # the deck exits non-zero on any violation, so its log and report decide
    log_path = os.path.join(args.run_dir, "deck.log")
    with open(log_path, "w") as log:
        subprocess.run([sys.executable, deck, f"--path={args.gds}", f"--topcell={args.topcell}",
                        "--density_only", f"--density_thr={args.threads}",
                        f"--run_dir={args.run_dir}"], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    rules = [line.split("Executing rule", 1)[1].strip() for line in lines if "Executing rule" in line]
    if not rules or not any("Completed running Density checks" in line for line in lines):
        print(f"DENSITY FAIL: the deck did not finish its rules, see {log_path}")
        return 1
    reports = glob.glob(os.path.join(args.run_dir, "*density*.lyrdb"))
    if len(reports) != 1:
        print(f"DENSITY FAIL: {len(reports)} density reports in {args.run_dir}")
        return 1

    root = ElementTree.parse(reports[0]).getroot()
    counts = {}
    for item in root.iter("item"):
        name = item.findtext("category").strip("'")
        counts[name] = counts.get(name, 0) + 1

    # global densities as the deck prints them
    for line in lines:
        if "Density %" in line:
            print(line.split(" : ", 1)[-1].strip())

    failed = sorted(name for name in counts if name not in args.allow)
    allowed = sorted(name for name in counts if name in args.allow)
    for name in failed + allowed:
        print(f"{'allowed' if name in args.allow else 'fail':8s} {name}: {counts[name]} markers")
    verdict = "FAIL" if failed else "PASS"
    print(f"DENSITY {verdict}: {len(rules)} rules, {len(failed)} failed"
          + (f", allowed to fail: {' '.join(allowed)}" if allowed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
