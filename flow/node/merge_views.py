#!/usr/bin/env python3
"""Add the scan arcs of the node's shift-mode timing view to its functional view.

write_timing_model writes the arcs of one mode: the functional view times every port against
the functional clocks, which the top holds low in shift, so without these arcs the top's shift
mode would see the scan ports as unconstrained (run rel-6) and time no capture path into or out
of a node. This copies, for the named pins less the skipped ones, every timing group whose
related pin is the shift clock from the shift view into the same pin of the functional view.
It fails when a named pin has no such group, when a pin is missing from the functional view, or
when a table template that a group uses is not defined alike in both views.
"""
import argparse
import os
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError("unbalanced braces")


def groups(text, keyword):
    """Yield (name, start, end) of each 'keyword("name") {...}' group."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        yield match.group(1), match.start(), block_end(text, match.start())


def matches(name, pattern):
    """Match a pin name against a pattern whose only wildcard is *, as Liberty names hold brackets."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def templates(text):
    return {name: re.sub(r"\s+", " ", text[start:end]) for name, start, end in groups(text, "lu_table_template")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="functional view, rewritten in place")
    parser.add_argument("--shift", required=True, help="shift-mode view")
    parser.add_argument("--clock", default="clk_scan", help="related pin of the groups to copy")
    parser.add_argument("--pins", nargs="+", required=True, help="pin name patterns")
    parser.add_argument("--skip", nargs="*", default=[], help="pin name patterns left out")
    args = parser.parse_args()

    func = open(args.func).read()
    shift = open(args.shift).read()
    func_templates = templates(func)
    shift_templates = templates(shift)

    # Timing groups of the shift view, by pin
    copied = {}
    for name, start, end in groups(shift, "pin"):
        if not any(matches(name, pattern) for pattern in args.pins):
            continue
        if any(matches(name, pattern) for pattern in args.skip):
            continue
        body = shift[start:end]
        kept = []
        for _, t_start, t_end in groups(body, "timing"):
            group = body[t_start:t_end]
            if re.search(r'related_pin\s*:\s*"%s"\s*;' % re.escape(args.clock), group):
                for template in sorted(set(re.findall(r"\((template_\w+)\)", group))):
                    if template not in func_templates or func_templates[template] != shift_templates.get(template):
                        sys.exit(f"merge_views: FAIL template {template} of {name} differs between the views")
                kept.append(group)
        if not kept:
            sys.exit(f"merge_views: FAIL no {args.clock} arc on {name} in {args.shift}")
        copied[name] = kept
    if not copied:
        sys.exit(f"merge_views: FAIL no pin of {args.pins} in {args.shift}")

    # Insert them before the closing brace of each pin in the functional view, last pin first
    places = [(name, start, end) for name, start, end in groups(func, "pin") if name in copied]
    missing = set(copied) - {name for name, _, _ in places}
    if missing:
        sys.exit(f"merge_views: FAIL pins missing from {args.func}: {sorted(missing)}")
    for name, start, end in sorted(places, key=lambda place: place[1], reverse=True):
        close = end - 1
        insert = "".join("  " + group + "\n    " for group in copied[name])
        func = func[:close] + insert + func[close:]
    temporary = args.func + ".merge"
    with open(temporary, "w") as handle:
        handle.write(func)
    os.replace(temporary, args.func)
    arcs = sum(len(kept) for kept in copied.values())
    print(f"merge_views: added {arcs} {args.clock} arcs on {len(copied)} pins to {args.func}")


if __name__ == "__main__":
    main()
