#!/usr/bin/env python3
# ECO design.json generator

import argparse
import filecmp
import json
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join("designs", "sic_top.json")
CASES = os.path.join("tests", "cases")

# keys of design.json that hold a path or a list of paths
PATH_KEYS = [
    ("files",),
    ("inc",),
    ("verilog",),
    ("spec",),
    ("model",),
    ("bench", "files"),
    ("bench", "inc"),
    ("bench", "data"),
    ("flow", "config"),
    ("flow", "sdc"),
    ("lineage", "documents"),
]


class MapError(Exception):
    pass


def same_tree(left, right):
    """True when two folders hold the same files with the same contents."""
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(left, name), os.path.join(right, name)) for name in compare.common_dirs)


def differs(copy, checkout):
    if os.path.isdir(copy) != os.path.isdir(checkout):
        return True
    if os.path.isdir(copy):
        return not same_tree(copy, checkout)
    return not filecmp.cmp(copy, checkout, shallow=False)


def map_path(path, source, source_dir):
    """Return (path in design.json, reason) for one path of the patched design."""
    if not isinstance(path, str) or not path:
        raise MapError("%r is not a path" % (path,))
    normal = os.path.normpath(path)
    if os.path.isabs(path) or normal == ".." or normal.startswith(".." + os.sep):
        raise MapError("%s lies outside the project, so it cannot be mapped into the copy" % path)

    copy = os.path.join(source_dir, normal)
    checkout = os.path.join(REPOSITORY, normal)
    in_copy = os.path.exists(copy)
    in_checkout = os.path.exists(checkout)
    copied_folder = os.path.isdir(os.path.join(source_dir, normal.split(os.sep)[0]))

    if not in_copy and not in_checkout:
        raise MapError("%s is missing from both the copy and the checkout" % path)
    if not in_copy and copied_folder:
        raise MapError("%s is in the checkout but not in the copy's %s/, which the patch must have removed"
                       % (path, normal.split(os.sep)[0]))
    if not in_copy:
        return path, "kept, not copied"
    if not in_checkout:
        return os.path.join(source, normal), "added"
    if differs(copy, checkout):
        return os.path.join(source, normal), "changed"
    return path, "kept"


def main():
    parser = argparse.ArgumentParser(description="Write the patched top's design.json.")
    parser.add_argument("--source", required=True, help="patched copy of the locked folders")
    parser.add_argument("--out", required=True, help="design.json to write")
    arguments = parser.parse_args()

    source = os.path.normpath(arguments.source)
    source_dir = os.path.abspath(source)
    design_file = os.path.join(source_dir, DESIGN)
    if not os.path.isfile(design_file):
        print("eco_design: FAIL no %s in %s" % (DESIGN, source), file=sys.stderr)
        return 1
    with open(design_file) as handle:
        design = json.load(handle)
    print("eco_design: reading %s" % os.path.join(source, DESIGN))

    # map every path, collecting every error before stopping
    errors = []
    moved = []
    kept = 0
    for keys in PATH_KEYS:
        parent = design
        for key in keys[:-1]:
            parent = parent.get(key) if isinstance(parent, dict) else None
        if not isinstance(parent, dict) or parent.get(keys[-1]) is None:
            continue
        value = parent[keys[-1]]
        paths = value if isinstance(value, list) else [value]
        mapped = []
        for path in paths:
            try:
                new_path, reason = map_path(path, source, source_dir)
            except MapError as error:
                errors.append("%s: %s" % (".".join(keys), error))
                continue
            mapped.append(new_path)
            if new_path == path:
                kept += 1
            else:
                moved.append((path, new_path, reason))
        parent[keys[-1]] = mapped if isinstance(value, list) else (mapped[0] if mapped else value)

    # point the bench at the copy's cases
    cases_copy = os.path.join(source_dir, CASES)
    cases_checkout = os.path.join(REPOSITORY, CASES)
    cases_changed = os.path.isdir(cases_copy) and (not os.path.isdir(cases_checkout)
                                                   or differs(cases_copy, cases_checkout))
    bench = design.get("bench") or {}
    plusargs = bench.get("plusargs") or []
    if cases_changed:
        for entry in plusargs:
            if "+cases=" in entry:
                errors.append("bench.plusargs: %r already names a case folder" % entry)
        if not errors:
            cases_arg = "+cases=%s" % os.path.join(source, CASES)
            bench["plusargs"] = ["%s %s" % (entry, cases_arg) for entry in plusargs]

    if errors:
        for error in errors:
            print("eco_design: FAIL %s" % error, file=sys.stderr)
        print("eco_design: FAIL %d paths cannot be mapped, %s not written" % (len(errors), arguments.out),
              file=sys.stderr)
        return 1

    # report and write
    for path, new_path, reason in moved:
        print("eco_design: %-34s -> %s (%s)" % (path, new_path, reason))
    print("eco_design: %d paths stay in the checkout" % kept)
    if cases_changed:
        print("eco_design: %s added to %d bench runs" % (cases_arg, len(plusargs)))
    else:
        print("eco_design: %s unchanged, bench runs keep their plusargs" % CASES)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
