#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF with every R and C scaled
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

# A value may be a single number or a min:typ:max triplet
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def scale_value(text, factor):
    parts = text.split(":")
    if not all(NUMBER.match(part) for part in parts):
        raise ValueError(f"not a value: {text}")
    return ":".join(f"{float(part) * factor:.6g}" for part in parts)


def scale_last(line, factor):
    head, space, value = re.match(r"^(.*?)(\s+)(\S+)\s*$", line).groups()
    return f"{head}{space}{scale_value(value, factor)}\n"


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

# Totals on *D_NET and the values in *CAP and *RES are scaled. Everything
# else, the name map, ports, connections and pin loads included, is copied.
def scale(source, target, factor):
    section = None
    for number, line in enumerate(source, 1):
        words = line.split()
        try:
            if not words or words[0].startswith("//"):
                target.write(line)
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise ValueError("expected *D_NET NAME TOTAL")
                section = None
                target.write(scale_last(line, factor))
            elif keyword in ("*CAP", "*RES"):
                section = keyword
                target.write(line)
            elif keyword.startswith("*"):
                section = None
                target.write(line)
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    raise ValueError("expected ID NODE [NODE] VALUE")
                target.write(scale_last(line, factor))
            elif section == "*RES":
                if len(words) != 4:
                    raise ValueError("expected ID NODE NODE VALUE")
                target.write(scale_last(line, factor))
            else:
                target.write(line)
        except ValueError as error:
            sys.exit(f"scale_spef: line {number}: {error}: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Scale the R and C of a SPEF")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    with open(args.source) as source, open(args.target, "w") as target:
        scale(source, target, args.factor)


if __name__ == "__main__":
    main()
