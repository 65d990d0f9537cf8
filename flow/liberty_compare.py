#!/usr/bin/env python3
import re
import sys


def ranges(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        port = re.sub(r'\[\d+\]', '', match.group(1))
        for arc in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n', body, re.S):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', arc.group(1))
            clock = re.search(r'related_pin\s*:\s*"?([^";]+)', arc.group(1))
            tables = ' '.join(re.findall(r'values\s*\(([^;]*)\)', arc.group(1)))
            values = [float(v) for v in re.findall(r'-?\d+\.\d+(?:e-?\d+)?', tables)]
            if not (kind and clock and values) or kind.group(1) not in ('setup_rising', 'hold_rising'):
                continue
            key = (port, kind.group(1).split('_')[0], clock.group(1))
            low, high = found.get(key, (min(values), max(values)))
            found[key] = (min(low, *values), max(high, *values))
    if not found:
        sys.exit(f'{path}: no setup or hold arc read')
    return found


before, after = ranges(sys.argv[1]), ranges(sys.argv[2])
print('port clock check before_ps after_ps change_of_latest_ps')
for key in sorted(set(before) | set(after)):
    if key not in before or key not in after:
        print(*key, before.get(key, 'missing'), after.get(key, 'missing'))
    elif before[key] != after[key]:
        print(key[0], key[2], key[1], '%.1f..%.1f' % before[key], '%.1f..%.1f' % after[key],
              '%+.1f' % (after[key][1] - before[key][1]))
