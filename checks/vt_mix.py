#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_mix.py : SLVT share of the standard cells
# ---------------------------------------------------------------------------

import pathlib
import re
import sys
from collections import Counter

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def read_components(def_file):
    """Instance count of each master in the COMPONENTS section"""
    masters  = Counter()
    declared = None
    finished = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise ValueError(f"unreadable component line: {line.strip()}")
                masters[words[2]] += 1
    if declared is None or not finished:
        raise ValueError(f"no complete COMPONENTS section in {def_file}")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} instances, {sum(masters.values())} were read")
    return masters


def main():
    def_file, limit_pct, report_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    pathlib.Path(report_file).unlink(missing_ok=True)

    try:
        masters = read_components(def_file)
    except (OSError, ValueError) as error:
        print(f"VT-FAIL {error}")
        return 1

    unknown = sorted(master for master in masters if "_ASAP7_75t_" in master and not FLAVOR.search(master))
    if unknown:
        print(f"VT-FAIL masters of no known flavor: {', '.join(unknown[:5])}")
        return 1

    flavors = Counter()
    for master, count in masters.items():
        match = FLAVOR.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavors[match.group(1)] += count

    cells = sum(flavors.values())
    if cells == 0:
        print(f"VT-FAIL no standard cells found in {def_file}")
        return 1
    share = 100.0 * flavors["SL"] / cells

    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    with open(report_file, "w") as report:
        report.write(f"Vt mix of {def_file}\n")
        report.write("Standard cells without fill, decap and tap cells.\n\n")
        report.write(f"{'Flavor':<8} {'Cells':>8} {'Share':>8}\n")
        for flavor, count in sorted(flavors.items()):
            report.write(f"{names[flavor]:<8} {count:>8} {100.0 * count / cells:>7.1f}%\n")
        report.write(f"{'Total':<8} {cells:>8}\n\n")
        report.write(f"SLVT share {share:.1f}% against a limit of {limit_pct:g}%\n")

    print(f"SLVT share {share:.1f}% of {cells} standard cells (limit {limit_pct:g}%)")
    if share > limit_pct:
        print(f"VT-FAIL SLVT share {share:.1f}% over {limit_pct:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
