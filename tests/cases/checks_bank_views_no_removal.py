#!/usr/bin/env python3
"""Copies a timing view without the removal arc of rst_n, as the views were written before they kept it."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.find('pin("rst_n")')
if start < 0:
    sys.exit(f"{source} has no pin rst_n")


def group_end(position):
    depth = 0
    for index in range(text.index('{', position), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{source}: unbalanced braces")


pin_end = group_end(start)
pin = text[start:pin_end]
kept = []
position = 0
removed = 0
for match in re.finditer(r'timing\(\)\s*\{', pin):
    if match.start() < position:
        continue
    end = None
    depth = 0
    for index in range(match.end() - 1, len(pin)):
        if pin[index] == '{':
            depth += 1
        elif pin[index] == '}':
            depth -= 1
            if depth == 0:
                end = index + 1
                break
    group = pin[match.start():end]
    kept.append(pin[position:match.start()])
    if 'hold_rising' in group:
        removed += 1
    else:
        kept.append(group)
    position = end
kept.append(pin[position:])
if removed == 0:
    sys.exit(f"{source}: rst_n has no removal arc to remove")
open(target, 'w').write(text[:start] + ''.join(kept) + text[pin_end:])
print(f"{target}: rst_n without its {removed} removal arc(s)")
