#!/usr/bin/env python3
# ============================================================================
# result_read_bad.py : result buffer that reads a bank twice
# ============================================================================

import argparse
from pathlib import Path

# The pending read is cleared at the bank's read edge instead of at the read,
# so the bank is read again in the cycle between the read edge and the load
GOOD = "read_pending <= read_request | (read_pending & ~read_issue);"
BAD  = "read_pending <= read_request | (read_pending & ~settling[read_bank]);"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the result buffer with a second read in the cycle after the read edge.")
    parser.add_argument("source", type=Path, help="rtl/erodium_result_buffer.sv")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    if text.count(GOOD) != 1:
        raise SystemExit(f"result_read_bad: {arguments.source} holds the pending-read update {text.count(GOOD)} times, not once")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text.replace(GOOD, BAD))


if __name__ == "__main__":
    main()
