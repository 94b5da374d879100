#!/usr/bin/env python3
"""Hold the SLVT share of a layout's cells to the specification's 35%, or to a
release's own lower goal."""

import argparse
import re
import sys
from collections import Counter

SLVT_SHARE = 0.35
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-share", type=float, default=SLVT_SHARE)
    args = parser.parse_args()

    text = open(args.def_path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("FAIL: no COMPONENTS section in %s" % args.def_path)
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print("FAIL: read %d components, the DEF declares %s" % (len(masters), section.group(1)))
        return 1

    flavours = Counter()
    for master in masters:
        if PHYSICAL.match(master) or not master.count("_ASAP7_75t_"):
            continue
        flavours[master.rsplit("_", 1)[1]] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL: no standard cells in %s" % args.def_path)
        return 1
    share = flavours["SL"] / cells
    print("cells %d (fill, decap, taps and macros left out): LVT %d, RVT %d, SLVT %d"
          % (cells, flavours["L"], flavours["R"], flavours["SL"]))
    print("SLVT share %.1f%% (limit %g%%)" % (100 * share, 100 * args.max_share))
    if share > args.max_share:
        print("FAIL: SLVT is %.1f%% of the cells" % (100 * share))
        print("Vt check failed")
        return 1
    print("Vt check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
