#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a changed level's patched sources
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('base', help="the base level's design.json")
parser.add_argument('sources', help='folder of the patched rtl/ and tb/')
parser.add_argument('cases', help='case folder of the patched testbench')
parser.add_argument('out')
parser.add_argument('--define', action='append', default=[], metavar='NAME=VALUE',
                    help='a define added to the RTL and the bench')
args = parser.parse_args()

design = json.load(open(args.base))


def moved(path):
    if path.startswith('rtl/') or path.startswith('tb/'):
        return f'{args.sources}/{path}'
    if path == 'tests/cases':
        return args.cases
    return path


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['data'] = [moved(path) for path in design['bench'].get('data', [])]

for define in args.define:
    name, _, value = define.partition('=')
    design.setdefault('defines', {})
    design['defines'] = dict(design['defines'] or {}, **{name: value or '1'})
    design['bench']['defines'] = dict(design['bench'].get('defines') or {}, **{name: value or '1'})

with open(args.out, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
