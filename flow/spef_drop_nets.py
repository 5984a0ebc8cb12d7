#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

A repair round of the kit-update ECO reads the extraction of its input database
again after its edits (flow/kit_eco_repair.tcl). A net that the round changed
(new pins, pins gone) would otherwise take its old extracted wire, without the
branches to its new pins; dropped here, it keeps the placement estimate of the
session instead.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef
NETS.txt holds one net name a line, as the database names them. Names are
compared without their escape characters; a named net that the file lacks (a
net made in the session) is counted and left. The copy fails on a *D_NET line
that it cannot read and on a section that does not end.
"""
import os
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    drop = set()
    found = set()
    dropped = 0
    kept = 0
    section = None
    in_map = False
    with open(source) as spef, open(target + ".tmp", "w") as out:
        for line in spef:
            if section is not None:
                if not section:
                    out.write(line)
                if line.startswith("*END"):
                    section = None
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if parts[0][1:].isdigit() and len(parts) == 2:
                    name = plain(parts[1].strip())
                    if name in wanted:
                        drop.add(parts[0])
                        found.add(name)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 2:
                    sys.exit(f"spef_drop_nets.py: unparsed line in {source}: {line.rstrip()}")
                section = parts[1] in drop or plain(parts[1]) in wanted
                if section:
                    dropped += 1
                else:
                    kept += 1
                    out.write(line)
                continue
            out.write(line)
    if section is not None:
        sys.exit(f"spef_drop_nets.py: {source} ends inside a *D_NET section")
    missing = wanted - found
    if missing:
        # A net made in this session (a new buffer's output) has no extraction to drop.
        print(f"spef_drop_nets.py: {len(missing)} of {len(wanted)} nets not in {source} (new nets)")
    os.replace(target + ".tmp", target)
    print(f"spef_drop_nets.py: {target}: {dropped} nets dropped, {kept} kept")


if __name__ == "__main__":
    main()
