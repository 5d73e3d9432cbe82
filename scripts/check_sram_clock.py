# usage: python3 scripts/check_sram_clock.py REPORT_DIR [TARGET], on the clock_CORNER_MODE.csv files of
# scripts/clock_report.tcl; TARGET is flow/reference/sram_clock_target.csv unless given
import csv
import os
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: check_sram_clock.py REPORT_DIR [TARGET]")
report_dir = sys.argv[1]
target = sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(__file__), "..", "flow", "reference", "sram_clock_target.csv")


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


try:
    skews = [(row["corner"], row["mode"], row["clock"], row["later"], row["earlier"], float(row["min_difference"])) for row in rows(target)]
except (OSError, KeyError, TypeError, ValueError) as error:
    sys.exit(f"FAIL sram_clock: target {target} missing or unread ({error})")
if not skews:
    sys.exit(f"FAIL sram_clock: no rows in the target {target}")

failed = 0
for corner, mode, clock, later, earlier, least in skews:
    name = f"{clock} {later} against {earlier} {corner} {mode}"
    path = os.path.join(report_dir, f"clock_{corner}_{mode}.csv")
    try:
        means = {}
        for kind in (later, earlier):
            found = [row for row in rows(path) if row.get("clock") == clock and row.get("sink_kind") == kind]
            if len(found) != 1:
                raise ValueError(f"{len(found)} rows {clock},{kind}")
            means[kind] = float(found[0]["mean"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {name}: {path} missing or unread ({error})")
        failed += 1
        continue
    difference = means[later] - means[earlier]
    # the report rounds to 1 ps, so a difference of exactly the limit passes
    within = difference >= least - 5e-4
    print(f"{'ok  ' if within else 'FAIL'} {name}: {means[later]:.3f} - {means[earlier]:.3f} = {difference:+.3f} ns, "
          f"at least {least:+.3f} ns")
    failed += not within

print("check_sram_clock: " + (f"{failed} failed" if failed else "all passed"))
sys.exit(1 if failed else 0)
