#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the named nets.

The timing ECO stage (flow/eco_timing.tcl) reads the sign-off extraction again after its edits, so that
every net it left alone keeps its extracted wire. A clock net whose sinks the stage moved still has its
old pins in that extraction; with the net left out of the copy, the stage's own estimate from placement
stands for it instead.

usage: spef_drop_nets.py IN.spef OUT.spef NAMES

NAMES is a file with one net name a line, as the database spells it (escapes are removed on both sides). The script prints
how many nets it left out and names each listed net that the file does not hold (a net that the stage
created). It fails on a file with no *D_NET section, on a *D_NET whose name is not in the name map, and on
a *D_NET section that does not end with *END before the next one or the end of the file.
"""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__)
        return 2
    src, dst, names_file = argv[1:]
    with open(names_file) as f:
        # the database escapes a flattened name's hierarchy dividers and brackets (u_cnn\/gated_clk), the
        # SPEF only its brackets: both are compared without escapes
        wanted = {unescape(line.strip()) for line in f if line.strip()}
    name_map = {}
    dropped = set()
    sections = 0
    in_map = False
    skipping = False
    in_section = False
    with open(src) as fin, open(dst, "w") as fout:
        for lineno, line in enumerate(fin, 1):
            if line.startswith("*D_NET"):
                if in_section:
                    raise SystemExit(f"spef_drop_nets: {src}:{lineno}: *D_NET before the *END of the last section")
                in_map = False
                in_section = True
                sections += 1
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"spef_drop_nets: {src}:{lineno}: unparsed *D_NET line")
                ref = fields[1]
                if ref.startswith("*"):
                    if ref not in name_map:
                        raise SystemExit(f"spef_drop_nets: {src}:{lineno}: {ref} is not in the name map")
                    name = name_map[ref]
                else:
                    name = unescape(ref)
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*[0-9]", line):
                # the next header (*PORTS, *POWER_NETS) ends the name map
                in_map = False
            elif in_map and re.match(r"\*[0-9]+\s", line):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    raise SystemExit(f"spef_drop_nets: {src}:{lineno}: unparsed name map line")
                name_map[fields[0]] = unescape(fields[1].strip())
            if not skipping:
                fout.write(line)
            if line.startswith("*END"):
                if not in_section:
                    raise SystemExit(f"spef_drop_nets: {src}:{lineno}: *END outside a *D_NET section")
                in_section = False
                skipping = False
    if sections == 0:
        raise SystemExit(f"spef_drop_nets: {src}: no *D_NET section")
    if in_section:
        raise SystemExit(f"spef_drop_nets: {src}: the last *D_NET section has no *END")
    print(f"spef_drop_nets: {src}: {len(dropped)} of {sections} nets left out")
    for name in sorted(wanted - dropped):
        print(f"spef_drop_nets: not in the file: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
