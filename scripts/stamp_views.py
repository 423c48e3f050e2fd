#!/usr/bin/env python3
# ============================================================================
# stamp_views.py : product line at the head of hand-off views
# ============================================================================

import argparse
from pathlib import Path

COMMENTS = {
    ".lef": "# {}\n",
    ".lib": "/* {} */\n",
    ".v": "// {}\n",
    ".spef": "// {}\n",
}


def main():
    parser = argparse.ArgumentParser(description="Put the product line at the head of each text view.")
    parser.add_argument("--product", required=True)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    stamped = 0
    for path in sorted(arguments.folder.iterdir()):
        comment = COMMENTS.get(path.suffix)
        if comment is None:
            continue
        line = comment.format(arguments.product)
        text = path.read_text()
        if not text.startswith(line):
            path.write_text(line + text)
        stamped += 1
    if stamped == 0:
        raise SystemExit(f"stamp_views: no LEF, Liberty, netlist or SPEF in {arguments.folder}")
    print(f"stamp_views: {stamped} views in {arguments.folder} name {arguments.product}")


if __name__ == "__main__":
    main()
