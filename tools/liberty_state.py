#!/usr/bin/env python3
# the ASAP7 flops keep the inverted value (ff (IQN,IQNN), next_state !D), so
# a checker that pairs registers by their state sees each of them as the
# complement of its RTL register; the copies name IQNN first and negate
# next_state, which leaves every pin function as it was
import gzip
import os
import re
import sys

FLOP = re.compile(r'ff\s*\(\s*IQN\s*,\s*IQNN\s*\)\s*\{([^{}]*)\}')
NEXT_STATE = re.compile(r'next_state\s*:\s*"([^"]*)"\s*;')
CELL = re.compile(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


def turn(text, name):
    turned = 0
    kept = []
    pieces = []
    starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
    pieces.append(text[:starts[0]])
    for begin, end in zip(starts, starts[1:]):
        cell = text[begin:end]
        match = FLOP.search(cell)
        if match:
            body = match.group(1)
            state = NEXT_STATE.search(body)
            if state is None or re.search(r'\b(clear|preset)\b', body):
                kept.append(CELL.match(cell).group(1))
            else:
                body = body.replace(state.group(0), 'next_state : "!(%s)";' % state.group(1))
                cell = cell[:match.start()] + 'ff (IQNN,IQN) {' + body + '}' + cell[match.end():]
                turned += 1
        pieces.append(cell)
    for cell in kept:
        print('%s: %s has a clear or preset and is copied unchanged' % (name, cell), file=sys.stderr)
    return ''.join(pieces), turned


def main():
    if len(sys.argv) < 3:
        print('usage: liberty_state.py OUT_DIR LIBERTY...', file=sys.stderr)
        return 2
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    total = 0
    for path in sys.argv[2:]:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        name = os.path.basename(path)
        text, turned = turn(text, name)
        if name.endswith('.gz'):
            name = name[:-3]
        with open(os.path.join(out_dir, name), 'w') as handle:
            handle.write(text)
        print('%s: %d flops turned' % (name, turned))
        total += turned
    if total == 0:
        print('no flop with the state variable IQN found', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
