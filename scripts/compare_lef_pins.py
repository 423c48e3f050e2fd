#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py : a level's LEF pins against another's
# ============================================================================

import re
import sys


def macro(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+(.*?)\s*;', text, re.M)
    pins = {found.group(1): found.group(0) for found in re.finditer(r'\n  PIN (\S+)\n.*?\n  END \1(?=\n)', text, re.S)}
    if size is None or not pins:
        sys.exit(f'compare_lef_pins: no macro SIZE or no PIN in {path}')
    return size.group(1), pins


# With --names, another product of the same cell keeps the macro name and
# each pin's name, direction and use, and may move the pins
# --names compares names, directions and uses alone. --geometry compares
# every pin line but the antenna figures, which follow the level's own
# wiring, so that a level laid out again on the same pins passes.
names_only = sys.argv[1] == '--names'
geometry = sys.argv[1] == '--geometry'
base_path, changed_path = sys.argv[2:4] if names_only or geometry else sys.argv[1:3]
base_size, base_pins = macro(base_path)
changed_size, changed_pins = macro(changed_path)


def shapes(text):
    return [line for line in text.split('\n') if not line.strip().startswith('ANTENNA')]


def role(text):
    return sorted(re.findall(r'^\s*(DIRECTION|USE)\s+(\S+)', text, re.M))


def macro_name(path):
    found = re.search(r'^MACRO (\S+)', open(path).read(), re.M)
    return found.group(1) if found else None


problems = []
if names_only:
    if macro_name(base_path) is None or macro_name(base_path) != macro_name(changed_path):
        problems.append(f'macro {macro_name(changed_path)}, base {macro_name(base_path)}')
elif base_size != changed_size:
    problems.append(f'size {changed_size}, base {base_size}')
for name in sorted(set(base_pins) | set(changed_pins)):
    if name not in changed_pins:
        problems.append(f'pin {name} missing')
    elif name not in base_pins:
        problems.append(f'pin {name} added')
    elif names_only and role(base_pins[name]) != role(changed_pins[name]):
        problems.append(f'pin {name} direction or use differs')
    elif geometry and shapes(base_pins[name]) != shapes(changed_pins[name]):
        problems.append(f'pin {name} differs')
    elif not names_only and not geometry and base_pins[name] != changed_pins[name]:
        problems.append(f'pin {name} differs')

if problems:
    for problem in problems[:20]:
        print(f'  {problem}')
    print(f'FAIL LEF pins {changed_path}: {len(problems)} differences from {base_path}')
    sys.exit(1)
if names_only:
    print(f'PASS LEF pins {changed_path}: macro and {len(base_pins)} pin names, directions and uses equal to {base_path}')
elif geometry:
    print(f'PASS LEF pins {changed_path}: size and {len(base_pins)} pins equal to {base_path} but for antenna figures')
else:
    print(f'PASS LEF pins {changed_path}: size and {len(base_pins)} pins equal to {base_path}')
