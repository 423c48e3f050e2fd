#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py : a changed level's LEF pins against its base's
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


base_path, changed_path = sys.argv[1:3]
base_size, base_pins = macro(base_path)
changed_size, changed_pins = macro(changed_path)

problems = []
if base_size != changed_size:
    problems.append(f'size {changed_size}, base {base_size}')
for name in sorted(set(base_pins) | set(changed_pins)):
    if name not in changed_pins:
        problems.append(f'pin {name} missing')
    elif name not in base_pins:
        problems.append(f'pin {name} added')
    elif base_pins[name] != changed_pins[name]:
        problems.append(f'pin {name} differs')

if problems:
    for problem in problems[:20]:
        print(f'  {problem}')
    print(f'FAIL LEF pins {changed_path}: {len(problems)} differences from {base_path}')
    sys.exit(1)
print(f'PASS LEF pins {changed_path}: size and {len(base_pins)} pins equal to {base_path}')
