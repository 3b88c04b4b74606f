#!/usr/bin/env python3
"""Split the worst read paths of PEAK's two fields into logic, wire, derate and skew, one row per field."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import CheckError, describe, read_json  # noqa: E402

FIELDS = ["maximum", "mean"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with maximum.json and mean.json")
    parser.add_argument("--period", type=float, default=12.5)
    parser.add_argument("--margin", type=float, default=1.25,
                        help="slack in ns below which a field does not fit one cycle with margin")
    arguments = parser.parse_args()
    header = ["field", "paths", "slack", "start", "logic", "wire", "data_derate", "clock_derate", "skew", "setup",
              "wire_um", "cells", "startpoint", "endpoint"]
    print("  ".join(header))
    short = []
    for field in FIELDS:
        try:
            checks = read_json(arguments.folder / f"{field}.json")
        except CheckError as error:
            print(f"crossing: {error}")
            sys.exit(1)
        if not checks:
            print(f"crossing: no path from the {field} field to the read-data register")
            sys.exit(1)
        rows = sorted((describe(check, "setup") for check in checks), key=lambda row: row["slack"])
        worst = rows[0]
        split = worst["split"]
        print("  ".join([field, str(len(rows)), f"{worst['slack']:.3f}"]
                        + [f"{split[name]:.3f}" for name in ["start", "logic", "wire", "data_derate", "clock_derate",
                                                             "skew", "setup"]]
                        + [f"{worst['wire']:.0f}", str(worst["cells"]), worst["startpoint"], worst["endpoint"]]))
        if worst["slack"] < arguments.margin:
            short.append(field)
    if short:
        print(f"crossing: {', '.join(short)} within {arguments.margin:.2f} ns of one cycle; register both fields "
              f"beside the register side")
        sys.exit(1)
    print(f"crossing: both fields fit one cycle of {arguments.period} ns with {arguments.margin:.2f} ns or more")


if __name__ == "__main__":
    main()
