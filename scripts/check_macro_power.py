#!/usr/bin/env python3
"""Check that every macro draws at least its required power in the drop analysis.

The drop analysis charges each macro its Liberty power on the workload plus
power.macro_mw from the sign-off configuration. The specification requires
3.2 mW for each 256x128 bank and 1.2 mW for each other macro at the
workload's own power (4 mW and 1.5 mW at 1.25 times that power).
"""
import argparse
import sys
import tomllib

REQUIRED_MW = {
    "fakeram_256x128": 3.2,
    "fakeregfile_128x64": 1.2,
    "fakeram7_64x256": 1.2,
}
EXPECTED_COUNT = {
    "fakeram_256x128": 8,
    "fakeregfile_128x64": 4,
    "fakeram7_64x256": 1,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", default="signoff/mgc.toml")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    added = config.get("power", {}).get("macro_mw", {})

    found = {name: 0 for name in REQUIRED_MW}
    failures = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"check_macro_power: unexpected header in {args.instances}: {header}")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            cell = fields[1]
            if cell not in REQUIRED_MW:
                continue
            found[cell] += 1
            liberty_mw = float(fields[total_column]) * 1e3
            total_mw = liberty_mw + float(added.get(cell, 0.0))
            verdict = "ok" if total_mw >= REQUIRED_MW[cell] else "LOW"
            print(f"{verdict:4} {fields[0]} {cell} liberty {liberty_mw:.3f} mW + added "
                  f"{float(added.get(cell, 0.0)):.3f} mW = {total_mw:.3f} mW, required {REQUIRED_MW[cell]:.1f} mW")
            if verdict != "ok":
                failures.append(fields[0])

    for cell, count in found.items():
        if count != EXPECTED_COUNT[cell]:
            failures.append(f"{cell}: {count} instances, expected {EXPECTED_COUNT[cell]}")
    if failures:
        print(f"check_macro_power: FAIL ({len(failures)}): " + ", ".join(failures))
        sys.exit(1)
    print("check_macro_power: PASS")


if __name__ == "__main__":
    main()
