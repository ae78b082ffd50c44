#!/usr/bin/env python3
# Build manifest of a level
import argparse
import hashlib
import mmap
import os
import re
import struct
import sys
import time

DESIGNS = {"node": "sic_node", "top": "sic_top"}
KINDS = ["netlist", "def", "spef", "gds"]

# Statements that declare rather than instantiate
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "integer",
    "genvar", "specparam",
}

# Keywords that never start a gate-level statement
BEHAVIOURAL = {
    "always", "always_comb", "always_ff", "always_latch", "initial", "generate", "endgenerate",
    "function", "endfunction", "task", "endtask", "begin", "end", "if", "else", "case",
    "endcase", "for", "while", "specify", "endspecify", "primitive", "table",
}

# Escaped names may hold ';' or '(' so the netlist is read token by token. Escaped names
# keep their backslash to stay apart from keywords.
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)|`[^\n]*"
    r"|(\\\S+)|(\"(?:\\.|[^\"\\])*\")|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|([0-9][0-9a-zA-Z_']*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\S)",
    re.S,
)

GDS_HEADER = 0x00
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
GDS_STRNAME = 0x06
GDS_ENDSTR = 0x07
GDS_RECORD = struct.Struct(">HB")


class BadInput(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastindex:
            yield match.group(match.lastindex)


def check_netlist(path, design):
    with open(path, "rb") as handle:
        text = handle.read().decode("latin-1")

    cells = {}
    stream = tokens(text)
    for token in stream:
        if token == "endmodule":
            raise BadInput("endmodule without module")
        if token not in ("module", "macromodule"):
            continue
        name = next(stream, None)
        if name is None:
            raise BadInput("file ends after 'module'")
        name = name.removeprefix("\\")
        if name in cells:
            raise BadInput(f"module {name} defined twice")

        # skip the port list
        for token in stream:
            if token == ";":
                break
        else:
            raise BadInput(f"module {name} header has no ';'")

        count = 0
        closed = False
        for token in stream:
            if token == "endmodule":
                closed = True
                break
            if token in ("module", "macromodule"):
                raise BadInput(f"module {name} has no endmodule")
            if token in BEHAVIOURAL:
                raise BadInput(f"module {name} is not gate level ('{token}' statement)")
            if token == ";":
                continue
            declaration = token in DECLARATIONS
            instances = 1
            depth = 0
            for token in stream:
                if token == ";":
                    break
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "," and depth == 0:
                    instances += 1
                elif token in ("endmodule", "module"):
                    raise BadInput(f"module {name} has a statement without ';' before {token}")
            else:
                raise BadInput(f"module {name} has no endmodule")
            if not declaration:
                count += instances
        if not closed:
            raise BadInput(f"module {name} has no endmodule")
        cells[name] = count

    if not cells:
        raise BadInput("no module/endmodule found")
    if design not in cells:
        found = ", ".join(sorted(cells)[:10])
        raise BadInput(f"top module {design} not found (modules: {found})")
    return f"module={design},cells={cells[design]}"


def check_def(path, design):
    name = None
    counts = {}
    entries = {}
    section = None
    last = b""
    with open(path, "rb") as handle:
        for line in handle:
            head = line.strip()
            if not head or head[0] == 35:
                continue
            last = head

            # count entries inside COMPONENTS and NETS
            if section is not None:
                if head[0] == 45:
                    entries[section] += 1
                elif head == b"END " + section:
                    section = None
                continue

            fields = head.split()
            if fields[0] == b"DESIGN" and name is None and len(fields) == 3 and fields[2] == b";":
                name = fields[1].decode("latin-1")
            elif fields[0] in (b"COMPONENTS", b"NETS") and len(fields) == 3 and fields[2] == b";":
                if fields[0] in counts:
                    raise BadInput(f"second {fields[0].decode()} section")
                if not fields[1].isdigit():
                    raise BadInput(f"bad header '{head.decode('latin-1')}'")
                section = fields[0]
                counts[section] = int(fields[1])
                entries[section] = 0

    if section is not None:
        raise BadInput(f"no END {section.decode()} (file cut short)")
    if last != b"END DESIGN":
        raise BadInput("last statement is not END DESIGN (file cut short)")
    if name is None:
        raise BadInput("no DESIGN statement")
    if name != design:
        raise BadInput(f"DESIGN is {name}, expected {design}")
    for key in (b"COMPONENTS", b"NETS"):
        if key not in counts:
            raise BadInput(f"no {key.decode()} section")
        if entries[key] != counts[key]:
            raise BadInput(f"{key.decode()} header says {counts[key]} but {entries[key]} entries follow")
    return f"components={counts[b'COMPONENTS']},nets={counts[b'NETS']}"


def check_spef(path, design):
    header = None
    name = None
    nets = 0
    others = 0
    ends = 0
    with open(path, "rb") as handle:
        for line in handle:
            if header is None:
                head = line.strip()
                if not head or head.startswith(b"//"):
                    continue
                header = head
                if not header.startswith(b"*SPEF"):
                    raise BadInput("first line is not a *SPEF header")
                continue
            if line[:1] != b"*":
                continue
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith((b"*R_NET", b"*D_PNET", b"*R_PNET")):
                others += 1
            elif line.startswith(b"*END"):
                ends += 1
            elif line.startswith(b"*DESIGN ") and name is None:
                name = line[8:].strip().strip(b'"').decode("latin-1")

    if header is None:
        raise BadInput("no *SPEF header")
    if name is None:
        raise BadInput("no *DESIGN line")
    if name != design:
        raise BadInput(f"*DESIGN is {name}, expected {design}")
    if nets == 0:
        raise BadInput("no *D_NET entries")
    if ends != nets + others:
        raise BadInput(f"{nets + others} nets but {ends} *END lines (file cut short)")
    return f"d_nets={nets}"


def check_gds(path, design):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        end = len(data)
        if end < 4 or data[2] != GDS_HEADER:
            raise BadInput("first record is not HEADER")

        # walk every record so the last one is found by length, not by searching
        position = 0
        starts = 0
        stops = 0
        names = set()
        record = None
        while position < end:
            if end - position < 4:
                raise BadInput(f"record at byte {position} is cut short")
            length, record = GDS_RECORD.unpack_from(data, position)
            if length < 4 or length % 2:
                raise BadInput(f"record at byte {position} has length {length}")
            if position + length > end:
                raise BadInput(f"record at byte {position} runs past the end of the file")
            if record == GDS_BGNSTR:
                starts += 1
            elif record == GDS_ENDSTR:
                stops += 1
            elif record == GDS_STRNAME:
                names.add(data[position + 4:position + length].rstrip(b"\0").decode("latin-1"))
            elif record == GDS_ENDLIB:
                position += length
                break
            position += length

        if record != GDS_ENDLIB:
            raise BadInput("last record is not ENDLIB")

        # tape-style writers pad the last block with zeros
        if data[position:].strip(b"\0"):
            raise BadInput(f"data after ENDLIB at byte {position}")

    if starts != stops:
        raise BadInput(f"{starts} BGNSTR but {stops} ENDSTR")
    if design not in names:
        raise BadInput(f"no structure named {design}")
    return f"structures={starts}"


CHECKS = {"netlist": check_netlist, "def": check_def, "spef": check_spef, "gds": check_gds}


def manifest(inputs, level, design):
    figures = {}
    failures = []

    # check every input before any is hashed
    for kind in KINDS:
        path = inputs[kind]
        start = time.monotonic()
        try:
            if not os.path.isfile(path):
                raise BadInput("missing")
            if os.path.getsize(path) == 0:
                raise BadInput("empty")
            figures[kind] = CHECKS[kind](path, design)
        except BadInput as error:
            failures.append(f"{kind} {path}: {error}")
            continue
        print(f"build_manifest: {kind} {os.path.basename(path)} {figures[kind]} "
              f"({time.monotonic() - start:.1f} s)", file=sys.stderr)
    if failures:
        sys.exit(f"build_manifest: FAIL {len(failures)} bad input(s)\n  " + "\n  ".join(failures))

    # hash
    lines = [f"# generated by scripts/build_manifest.py for {design} (level {level})"]
    for kind in KINDS:
        path = inputs[kind]
        start = time.monotonic()
        with open(path, "rb") as handle:
            sha = hashlib.file_digest(handle, "sha256").hexdigest()
        size = os.path.getsize(path)
        lines.append(f"{kind} {sha} {size} {figures[kind]} {os.path.basename(path)}")
        print(f"build_manifest: {kind} hashed ({time.monotonic() - start:.1f} s)", file=sys.stderr)
    return lines


def read_manifest(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"build_manifest: FAIL cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# generated by scripts/build_manifest.py"):
        sys.exit(f"build_manifest: FAIL {path} has no build_manifest.py header line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in KINDS or len(fields[1]) != 64 or not fields[2].isdigit():
            sys.exit(f"build_manifest: FAIL {path}:{number} is not 'kind sha256 bytes figure file'")
        if fields[0] in rows:
            sys.exit(f"build_manifest: FAIL {path}:{number} repeats {fields[0]}")
        rows[fields[0]] = line
    return lines[0], rows


def compare(path, lines):
    header, rows = read_manifest(path)
    differ = 0
    if header != lines[0]:
        differ += 1
        print(f"build_manifest: header differs\n  manifest: {header}\n  build:    {lines[0]}")
    for line in lines[1:]:
        kind = line.split()[0]
        expected = rows.pop(kind, None)
        if expected != line:
            differ += 1
            print(f"build_manifest: {kind} differs\n  manifest: {expected or '(no row)'}\n  build:    {line}")
    for kind, line in rows.items():
        differ += 1
        print(f"build_manifest: {kind} differs\n  manifest: {line}\n  build:    (no row)")
    if differ:
        sys.exit(f"build_manifest: FAIL {differ} row(s) differ from {path}")
    print(f"build_manifest: PASS build matches {path} ({len(lines) - 1} files)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--design", help="top module name (default from --level)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="write the manifest here")
    mode.add_argument("--check", metavar="MANIFEST", help="compare the build with this manifest")
    args = parser.parse_args()

    design = args.design or DESIGNS[args.level]
    inputs = {"netlist": args.netlist, "def": args.def_file, "spef": args.spef, "gds": args.gds}
    start = time.monotonic()
    lines = manifest(inputs, args.level, design)

    if args.check:
        compare(args.check, lines)
        return

    # write through a temporary name so a failed run leaves no half manifest
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    print(f"build_manifest: wrote {args.out} ({time.monotonic() - start:.1f} s)")


if __name__ == "__main__":
    main()
