"""Group the worst endpoints that scripts/path_classes.tcl lists by class."""
import csv
import sys
from collections import defaultdict


def path_class(row):
    name = f"{row['start_unit']} -> {row['end_unit']}"
    if row["stage_hold"] == "1":
        name += ", through the stage hold"
    return name


def main(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL: no paths in {path}")
    classes = defaultdict(list)
    for row in rows:
        classes[path_class(row)].append(row)
    print(f"{len(rows)} endpoints, {sum(float(r['slack_ps']) < 0 for r in rows)} failing, WNS {float(rows[0]['slack_ps']):.1f} ps")
    print()
    print("| class | endpoints | failing | WNS ps | levels | worst endpoint |")
    print("|---|---|---|---|---|---|")
    for name, members in sorted(classes.items(), key=lambda item: float(item[1][0]["slack_ps"])):
        levels = [int(r["levels"]) for r in members]
        failing = sum(float(r["slack_ps"]) < 0 for r in members)
        print(f"| {name} | {len(members)} | {failing} | {float(members[0]['slack_ps']):.1f} | "
              f"{min(levels)}-{max(levels)} | {members[0]['end']} |")


if __name__ == "__main__":
    main(sys.argv[1])
