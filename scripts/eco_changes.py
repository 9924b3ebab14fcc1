#!/usr/bin/env python3
"""Cells of a base DEF that an ECO's DEF removed, resized or moved, for the except list
of a [frozen] table. Cells that the ECO added are not listed, since they have no place
in the base layout to keep."""

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def components(path):
    found = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    found[name.replace('\\', '')] = (master, int(x), int(y), orient)
    if not found:
        sys.exit('eco_changes: no placed components in %s' % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--toml', action='store_true',
                        help='the names as the lines of a TOML list, fill and tap cells left out')
    arguments = parser.parse_args()
    base = components(arguments.base)
    eco = components(arguments.eco)
    removed = sorted(name for name in base if name not in eco)
    resized = sorted(name for name in base if name in eco and eco[name][0] != base[name][0])
    # a resized cell that the legalizer shifted has moved as well
    moved = sorted(name for name in base if name in eco and eco[name][1:] != base[name][1:])
    added = sum(1 for name in eco if name not in base)
    if arguments.toml:
        # [frozen] placement counts removed and moved cells; a resized cell that kept
        # its place is no change of it. Sign-off reads a name with a bracket as a
        # pattern, so such names are given by their stem and a star.
        physical = re.compile(r'^(FILLER|TAP|PHY)_')
        for kind, names in (('removed', removed), ('moved', moved)):
            names = [name for name in names if not physical.match(name)]
            names = sorted(set(name.split('[')[0] + '*' if '[' in name else name for name in names))
            if names:
                print('    # %s by the ECO' % kind)
                for start in range(0, len(names), 4):
                    print('    ' + ' '.join('"%s",' % name for name in names[start:start + 4]))
        return
    print('# removed %d, resized %d, moved %d, added %d' % (len(removed), len(resized), len(moved), added))
    for kind, names in (('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            print('%s %s' % (kind, name))


if __name__ == '__main__':
    main()
