#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py : netlist copy without scan ports for eqcheck
# ============================================================================

import argparse
import re
import sys


def skip_name(text, index):
    # Escaped identifiers run to the next white space
    if text[index] == "\\":
        while index < len(text) and not text[index].isspace():
            index += 1
    return index


def closing_paren(text, index):
    depth = 0
    while index < len(text):
        index = skip_name(text, index)
        char = text[index]
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced parentheses")


def drop_outputs(text, ports):
    module = re.search(r"^\s*module\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not module:
        raise ValueError("no module header")
    open_paren = module.end() - 1
    header_end = closing_paren(text, open_paren) + 2
    header, body = text[:header_end], text[header_end:]

    # Port list of the top module
    names = [name.strip() for name in header[open_paren + 1:-2].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("no such port: " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    header = header[:open_paren + 1] + ",\n    ".join(kept) + ");"

    # Each dropped output stays behind as a wire
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise ValueError("no output declaration for " + port)
    return header + body


def open_pins(text, cell, pins):
    opened = 0
    pieces = []
    position = 0
    for match in re.finditer(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\(", text, re.M):
        start = match.end() - 1
        if start < position:
            continue
        end = closing_paren(text, start)
        instance = text[start:end + 1]
        for pin in pins:
            found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", instance)
            if not found:
                raise ValueError(f"{match.group(1)} has no pin {pin}")
            pin_open = found.end() - 1
            pin_close = closing_paren(instance, pin_open)
            instance = instance[:pin_open + 1] + instance[pin_close:]
        pieces.append(text[position:start])
        pieces.append(instance)
        position = end + 1
        opened += 1
    pieces.append(text[position:])
    if opened == 0:
        raise ValueError("no instance of " + cell)
    return "".join(pieces), opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--open-pins", action="append", default=[], metavar="CELL:PIN,PIN")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    if args.drop_output:
        text = drop_outputs(text, args.drop_output)

    for item in args.open_pins:
        cell, pins = item.split(":")
        text, count = open_pins(text, cell, pins.split(","))
        print(f"{args.target}: {pins} left open on {count} instances of {cell}")

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"prepare_netlist: {error}")
