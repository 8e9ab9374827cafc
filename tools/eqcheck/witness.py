# ===========================================================================
# witness.py  Counterexamples of an equivalence report
# ===========================================================================

import json
import sys

path = sys.argv[1]
with open(path) as file:
    report = json.load(file)

differences = report.get("comparison", {}).get("differences", [])
witnessed = [difference for difference in differences if difference.get("witness")]
for difference in witnessed:
    values = " ".join(f"{name}={value}" for name, value in sorted(difference["witness"].items()))
    print(f"  {difference['candidate']}, frame {difference.get('frames', '?')}: {values}")

if not witnessed:
    sys.exit(f"no counterexample in {path}")
