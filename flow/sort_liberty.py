#!/usr/bin/env python3
# Timing groups of a Liberty view in a fixed order
"""Sort the timing groups of every pin of a Liberty view, in place.

write_timing_model gives a pin's timing groups in an order that follows where the session
holds the clocks in memory: two builds of the same top gave rst_core_n's recovery and removal
groups against clk_core and clk_fe0 to clk_fe3 in different orders (runs b13 and rel-12), with
the same values. The groups are sorted by related pin, timing type and text, so that the file
repeats. A file with no pin group, or unbalanced braces, fails.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "node"))
from merge_views import block_end  # noqa: E402


def sort_key(group):
    related = re.search(r'related_pin\s*:\s*"?([^";]*)"?\s*;', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "", kind.group(1) if kind else "", group)


def sort_pin(body):
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if spans and match.start() < spans[-1][1]:
            continue
        spans.append((match.start(), block_end(body, match.start())))
    if len(spans) < 2:
        return body, 0
    ordered = sorted((body[start:end] for start, end in spans), key=sort_key)
    pieces = []
    last = 0
    for (start, end), group in zip(spans, ordered):
        pieces.append(body[last:start])
        pieces.append(group)
        last = end
    pieces.append(body[last:])
    return "".join(pieces), sum(1 for (start, end), group in zip(spans, ordered) if body[start:end] != group)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sort_liberty.py VIEW.lib")
    path = sys.argv[1]
    try:
        text = open(path).read()
        pins = list(re.finditer(r'\bpin\s*\(\s*"?[^")]*"?\s*\)\s*\{', text))
        if not pins:
            raise ValueError("no pin group")
        pieces = []
        last = 0
        moved = 0
        for match in pins:
            end = block_end(text, match.start())
            body, count = sort_pin(text[match.start():end])
            pieces += [text[last:match.start()], body]
            moved += count
            last = end
        pieces.append(text[last:])
    except (OSError, ValueError) as error:
        sys.exit(f"sort_liberty: FAIL {path}: {error}")
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    print(f"sort_liberty: {path}, {len(pins)} pins, {moved} timing groups moved")


if __name__ == "__main__":
    main()
