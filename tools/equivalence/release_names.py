#!/usr/bin/env python3
# ============================================================================
# release_names.py : queue entry names of the release for eqcheck
# ============================================================================

import argparse
import re
import sys

# Sizes of the DAC interface queues
CHANNEL_DEPTH = 8
TONE_BITS = 3
CODE_BITS = 16
REG_DEPTH = 4
REG_BITS = 21


def channel_name(field, width, array):
    def rename(match):
        channel, entry, bit = (int(value) for value in match.groups())
        if entry >= CHANNEL_DEPTH or bit >= width:
            raise ValueError("entry out of range: " + match.group(0))
        index = (channel * CHANNEL_DEPTH + entry) * width + bit
        return f"u_dac_interface.{array}[{index}]"
    pattern = r"u_dac_interface\.g_channel\[(\d+)\]\.g_entry\[(\d+)\]\." + field + r"\[(\d+)\]"
    return pattern, rename


def reg_name(match):
    entry, bit = (int(value) for value in match.groups())
    if entry >= REG_DEPTH or bit >= REG_BITS:
        raise ValueError("entry out of range: " + match.group(0))
    return f"u_dac_interface.reg_entry[{entry * REG_BITS + bit}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The release names must not be taken already
    taken = re.search(r"u_dac_interface\.(channel_code|channel_tone|reg_entry)\[", text)
    if taken:
        raise ValueError("the netlist already holds " + taken.group(0))

    rules = [
        channel_name("code", CODE_BITS, "channel_code"),
        channel_name("tone", TONE_BITS, "channel_tone"),
        (r"u_dac_interface\.g_reg_entry\[(\d+)\]\.word\[(\d+)\]", reg_name),
    ]
    for pattern, rename in rules:
        text, count = re.subn(pattern, rename, text)
        print(f"{args.target}: {count} names after {pattern}")
        if count == 0:
            raise ValueError("no name matches " + pattern)

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"release_names: {error}")
