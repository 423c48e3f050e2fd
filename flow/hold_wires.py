#!/usr/bin/env python3
# ============================================================================
# hold_wires.py : mark every unnamed net's wiring FIXED in a DEF
# ============================================================================

import sys

source, names_file, target = sys.argv[1:4]
names = {line.strip() for line in open(names_file) if line.strip()}

text = open(source).read()
start = text.index('\nNETS ')
end = text.index('\nEND NETS', start)
entries = text[start:end].split('\n    - ')

# The router rips up and moves any net wired ROUTED, but takes FIXED wiring
# as it stands
held = 0
for index in range(1, len(entries)):
    name = entries[index].split(None, 1)[0]
    if name not in names and '+ ROUTED ' in entries[index]:
        entries[index] = entries[index].replace('+ ROUTED ', '+ FIXED ', 1)
        held += 1

with open(target, 'w') as out:
    out.write(text[:start] + '\n    - '.join(entries) + text[end:])
print(f'hold_wires: {held} nets held, {len(names)} left to the router')
