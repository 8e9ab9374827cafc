# ===========================================================================
# output_loads_table.py  Tables of the output load sweep
# ===========================================================================

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ["clk_south", "clk_north", "data"]


def read_rows(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        raise SystemExit(f"output-loads: FAIL, no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"output-loads: FAIL, {path} holds no row")
    return rows


def sessions(root, labels):
    return {label: Path(root) / f"ann_top-{label}" for label in labels}


def number(text):
    return float(text) if text not in ("", None) else None


# Largest load of each group that met every budget in every session where
# the constraints' own load met them. Sessions that missed at that load are
# listed apart, and fail the target.
def overall_limits(root, labels):
    limits = {}
    missed_at_base = {group: [] for group in GROUPS}
    for label, folder in sessions(root, labels).items():
        for row in read_rows(folder, "limits.tsv"):
            largest = number(row["largest_ff"])
            if largest is None:
                missed_at_base[row["group"]].append(f"{label} ({row['reason']})")
                continue
            known = limits.get(row["group"])
            if known is None or largest < known[0]:
                limits[row["group"]] = (largest, label, row["first_missed_ff"], row["reason"])
    return limits, missed_at_base


def print_limits(args):
    limits, _ = overall_limits(args.root, args.labels)
    print(" ".join(f"{group}={limits[group][0]:g}" for group in GROUPS if group in limits))


def print_table(args):
    labels = args.labels
    folders = sessions(args.root, labels)
    sweep = {label: read_rows(folder, "loads.tsv") for label, folder in folders.items()}
    details = {label: read_rows(folder, "details.tsv") for label, folder in folders.items()}
    checked = {label: read_rows(folder, "loads.tsv") for label, folder in sessions(args.limit_root, labels).items()}
    limits, missed_at_base = overall_limits(args.root, labels)

    # Sweep
    print("\nWorst interface slack (ps) against the load on each group, setup / hold")
    header = f"{'group':<10} {'load fF':>8}" + "".join(f" {label:>17}" for label in labels) + f" {'slew ps':>8} {'over limit':>10}"
    print(header)
    print("-" * len(header))
    for group in GROUPS:
        loads = sorted({float(row["load_ff"]) for rows in sweep.values() for row in rows
                        if row["group"] == group and row["step"] == "sweep"})
        for load in loads:
            line = f"{group:<10} {load:>8g}"
            slews = []
            violations = 0
            for label in labels:
                found = [row for row in sweep[label] if row["group"] == group and float(row["load_ff"]) == load]
                if not found:
                    line += f" {'not timed':>17}"
                    continue
                row = found[0]
                line += f" {float(row['setup_ps']):>8.1f}/{float(row['hold_ps']):<8.1f}"
                slews.append(float(row["slew_ps"]))
                violations = max(violations, int(row["violations"]))
            line += f" {max(slews) if slews else 0:>8.1f} {violations:>10d}"
            print(line)

    # Limits
    print("\nLargest load with every budget met in every mode and corner")
    header = f"{'group':<10} {'load fF':>8} {'slew ps':>8} {'setup ps':>9} {'hold ps':>8}  first miss"
    print(header)
    print("-" * len(header))
    status = 0
    for group in GROUPS:
        if missed_at_base[group]:
            print(f"{group:<10} {'--':>8} missed at the constraints' load in {', '.join(missed_at_base[group])}")
            status = 1
        if group not in limits:
            continue
        largest, label, missed, reason = limits[group]
        rows = [row for rows in checked.values() for row in rows
                if row["group"] == group and float(row["load_ff"]) == largest]
        if len(rows) != len(labels):
            print(f"{group:<10} {largest:>8g} not timed in every session")
            status = 1
            continue
        slew = max(float(row["slew_ps"]) for row in rows)
        judged = [row for row in rows if not any(entry.startswith(f"{row['mode']}-{row['corner']} ")
                                                 for entry in missed_at_base[group])]
        setup = min(float(row["setup_ps"]) for row in judged)
        hold = min(float(row["hold_ps"]) for row in judged)
        if any(row["verdict"] != "met" for row in judged):
            status = 1
        miss = f"{missed} fF in {label}: {reason}" if missed else f"none ({reason})"
        print(f"{group:<10} {largest:>8g} {slew:>8.1f} {setup:>9.1f} {hold:>8.1f}  {miss}")

    # Cost of each femtofarad, from the two loads of the slope, on the
    # interface check that loses most and on the forwarded clock's edge
    low, high = args.slope
    print(f"\nSlack and clock edge per fF, from {low:g} to {high:g} fF, on the interface that loses most")
    header = f"{'group':<10} {'session':<9} {'setup ps/fF':>12} {'at':<12} {'hold ps/fF':>11} {'at':<12} {'edge ps/fF':>11}"
    print(header)
    print("-" * len(header))
    for group in GROUPS:
        for label in labels:
            slopes = {}
            for row in details[label]:
                if row["group"] != group or float(row["load_ff"]) not in (low, high):
                    continue
                key = (row["check"], f"{row['interface']}_{row['direction']}")
                slopes.setdefault(key, {})[float(row["load_ff"])] = float(row["slack_ps"])
            line = f"{group:<10} {label:<9}"
            for check in ("setup", "hold"):
                changes = [((values[high] - values[low]) / (high - low), where)
                           for (kind, where), values in slopes.items()
                           if kind == check and low in values and high in values]
                if changes:
                    change, where = min(changes)
                    line += f" {change:>+12.2f} {where:<12}" if check == "setup" else f" {change:>+11.2f} {where:<12}"
                else:
                    line += f" {'not timed':>12} {'':<12}"
                    status = 1
            edges = {float(row["load_ff"]): float(row[f"{group}_ps"]) for row in sweep[label]
                     if row["group"] == group and float(row["load_ff"]) in (low, high)} if group != "data" else {}
            if len(edges) == 2:
                line += f" {(edges[high] - edges[low]) / (high - low):>+11.2f}"
            else:
                line += f" {'--':>11}"
            print(line)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["limits", "table"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--limit-root")
    parser.add_argument("--labels", nargs="+", required=True)
    parser.add_argument("--slope", nargs=2, type=float, default=[10.0, 40.0])
    args = parser.parse_args()
    if args.command == "limits":
        print_limits(args)
        return 0
    return print_table(args)


if __name__ == "__main__":
    sys.exit(main())
