#!/usr/bin/env python3
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        if not inside:
            inside = re.match(r'^NETS \d+ ;', line) is not None
            continue
        line = line.strip()
        if line.startswith('END NETS'):
            break
        if line.startswith('- '):
            name = line.split()[1]
            lines = []
        lines.append(line)
        if line.endswith(';') and name is not None:
            text = ' '.join(lines)
            connections = ' '.join(sorted(re.findall(r'\( (\S+ \S+) \)', text.split('+')[0])))
            nets[name] = (connections, text)
            name = None
    return nets


release = read_nets(sys.argv[1])
changed = read_nets(sys.argv[2])
count = 0
for name in sorted(set(release) | set(changed)):
    if name not in release:
        print('%-40s new net' % name)
    elif name not in changed:
        print('%-40s removed' % name)
    elif release[name][0] != changed[name][0]:
        print('%-40s pins and wiring changed' % name)
    elif release[name][1] != changed[name][1]:
        print('%-40s wiring changed' % name)
    else:
        continue
    count += 1
print('%d nets changed' % count)
