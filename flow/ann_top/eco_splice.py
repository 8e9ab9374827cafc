#!/usr/bin/env python3
# ===========================================================================
# eco_splice.py  Routed ECO nets into the edited DEF
# ===========================================================================
"""Usage: eco_splice.py EDITED_DEF ROUTED_DEF NETS_FILE OUTPUT_DEF

Replaces the statement of each net named in NETS_FILE in the NETS section
of EDITED_DEF by its statement in ROUTED_DEF, and leaves every other line
as it is.
"""

import re
import sys


def net_statements(lines):
    """Start and end line of each statement of the NETS section, by net name."""
    statements = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            if name in statements:
                sys.exit(f"eco_splice: net {name} appears twice")
            statements[name] = (start, number)
            start = name = None
    if not inside:
        sys.exit("eco_splice: no NETS section")
    return statements


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, routed_path, nets_path, output_path = sys.argv[1:]
    with open(edited_path) as file:
        edited = file.readlines()
    with open(routed_path) as file:
        routed = file.readlines()
    with open(nets_path) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        sys.exit("eco_splice: no nets to splice")

    edited_nets = net_statements(edited)
    routed_nets = net_statements(routed)
    replacements = []
    for name in names:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"eco_splice: net {name} is missing from a DEF")
        first, last = routed_nets[name]
        statement = routed[first:last + 1]
        if not any("ROUTED" in line for line in statement):
            sys.exit(f"eco_splice: net {name} has no wires in {routed_path}")
        replacements.append((edited_nets[name], statement))

    for (first, last), statement in sorted(replacements, reverse=True):
        edited[first:last + 1] = statement
    with open(output_path, "w") as file:
        file.writelines(edited)
    for name in names:
        print(f"spliced {name}")


if __name__ == "__main__":
    main()
