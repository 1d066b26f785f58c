#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_paths.py : copy of the final DEF for the GDS stream, with short
#                zero-extension end points folded into their neighbour
# ---------------------------------------------------------------------------
#
# OpenROAD gives every segment of a routed path its own end extensions: a
# point written without one takes half the wire width at both segments that
# meet there. KLayout's DEF reader extends a path only at its two ends. Where
# the router ends a path with a point ( X Y 0 ) closer to the one before it
# than half a width (seen: 3 nm on M2), the segment before it sticks out
# past that end in the database but not in the GDS, and sign-off's LVS
# reports the database shape missing from the GDS (run 15: 13 shapes).
#
# Folding the short end point into its neighbour gives the path the
# neighbour's default extension at that end, which covers exactly what the
# database holds there: the neighbour's extension reaches past the short
# end, and the short segment lies inside it. The same holds at a path's
# first point. Only points closer than SHORT (smaller than every routing
# layer's half width) are folded.
#
# usage: def_paths.py IN.def OUT.def

import re
import sys

SHORT = 9  # DEF units (nm); the narrowest routing layers are 18 nm wide

# A trailing pair counts only where a point or a via comes before it, so that
# the segment before the short end exists; a two-point path is left alone.
PAIR = re.compile(r"(\)|\b(?!M\d\b)[A-Za-z]\w*)(\s+)"
                  r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(\s+)\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)")
# A leading pair counts only where another point follows, so that a segment
# after the short start exists.
LEADING = re.compile(r"((?:ROUTED|NEW)\s+\w+\s+)\(\s*(-?\d+)\s+(-?\d+)\s+0\s*\)(\s+)"
                     r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(?=\s+\()")


def fold(nets):
    """Fold short zero-extension end points in the NETS section text."""
    folded = 0

    # Trailing: ( X Y ) ( X' Y' 0 ) where the second point repeats one
    # coordinate (*) and moves the other by less than SHORT. The first point
    # may itself use * for a coordinate, so the moved coordinate is compared
    # only where both are written out.
    def trailing(match):
        nonlocal folded
        before, gap, x0, y0, space, x1, y1 = match.groups()
        if x1 == "*" and y1 != "*" and y0 != "*":
            distance = abs(int(y1) - int(y0))
        elif y1 == "*" and x1 != "*" and x0 != "*":
            distance = abs(int(x1) - int(x0))
        else:
            return match.group(0)
        if 0 < distance < SHORT:
            folded += 1
            return f"{before}{gap}( {x0} {y0} )"
        return match.group(0)

    nets = PAIR.sub(trailing, nets)

    # Leading: ROUTED/NEW layer ( X Y 0 ) ( X' Y' ) with the second point
    # less than SHORT away: the path starts at the second point instead.
    def leading(match):
        nonlocal folded
        head, x0, y0, space, x1, y1 = match.groups()
        if x1 == "*" and y1 != "*":
            distance = abs(int(y1) - int(y0))
            second = f"( {x0} {y1} )"
        elif y1 == "*" and x1 != "*":
            distance = abs(int(x1) - int(x0))
            second = f"( {x1} {y0} )"
        else:
            return match.group(0)
        if 0 < distance < SHORT:
            folded += 1
            return head + second
        return match.group(0)

    nets = LEADING.sub(leading, nets)
    return nets, folded


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_paths.py IN.def OUT.def")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_paths.py: no NETS section in {sys.argv[1]}")
    nets, folded = fold(text[start:end])
    with open(sys.argv[2], "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    print(f"def_paths.py: {folded} short end points folded")


if __name__ == "__main__":
    main()
