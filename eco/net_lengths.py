"""Routed wire length of the nets that a change rewired, before and after, from two DEFs."""
import re
import sys


def net_lengths(path, names):
    lengths = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        units = float(match.group(1))
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    for block in text[start:end].split(';'):
        head = re.match(r'\s*-\s+(\S+)', block)
        if not head:
            continue
        name = head.group(1).replace('\\', '')
        if name not in names:
            continue
        total = 0.0
        for segment in re.split(r'\+ ROUTED|\+ FIXED|NEW ', block)[1:]:
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == '*' else float(x_text)
                y = last[1] if y_text == '*' else float(y_text)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = total / units
    return lengths


if __name__ == '__main__':
    before_def, after_def, log = sys.argv[1:4]
    names = []
    for line in open(log):
        match = re.match(r'ECO2 rerouted: (\S+)', line)
        if match:
            names.append(match.group(1))
    if not names:
        sys.exit(f'no rerouted nets in {log}')
    before = net_lengths(before_def, set(names))
    after = net_lengths(after_def, set(names))
    missing = [name for name in names if name not in after]
    if missing:
        sys.exit(f'nets not in {after_def}: {" ".join(missing)}')
    print(f'{"net":44s} {"before um":>10s} {"after um":>10s} {"added um":>10s}')
    total = 0.0
    for name in sorted(names):
        old = before.get(name, 0.0)
        total += after[name] - old
        print(f'{name:44s} {old:10.1f} {after[name]:10.1f} {after[name] - old:10.1f}')
    print(f'{"total":44s} {"":10s} {"":10s} {total:10.1f}')
