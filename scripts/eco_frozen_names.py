#!/usr/bin/env python3
# ==============================================================================
# eco_frozen_names.py : removed released cells into the ECO's frozen table
# ==============================================================================

import argparse
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')
START = '# removed released gates, written by scripts/eco_frozen_names.py\n'
END = '# end of removed released gates\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--changes', required=True, help="the ECO stage's eco_changes.rpt")
    parser.add_argument('--config', required=True, help='signoff/rae_eco.toml')
    args = parser.parse_args()

    removed = []
    for line in open(args.changes):
        fields = line.split()
        if fields and fields[0] == 'removed':
            if len(fields) != 3:
                sys.exit(f'eco_frozen_names: unread line: {line.strip()}')
            if not FILL.match(fields[2]):
                removed.append(fields[1].replace('\\', ''))
    if not removed:
        sys.exit('eco_frozen_names: the change report lists no removed gate')

    text = open(args.config).read()
    if text.count(START) != 1 or text.count(END) != 1:
        sys.exit(f'eco_frozen_names: {args.config} lacks the markers of the list')
    lines = [START]
    for index in range(0, len(removed), 6):
        chunk = ', '.join(f'"{name}"' for name in removed[index:index + 6])
        lines.append(f'          {chunk},\n')
    lines.append(END)
    head, rest = text.split(START)
    _, tail = rest.split(END)
    open(args.config, 'w').write(head + ''.join(lines) + tail)
    print(f'eco_frozen_names: {len(removed)} removed gates listed in {args.config}')


if __name__ == '__main__':
    main()
