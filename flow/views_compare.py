# Model against block port timing, by corner and port group
# python3 flow/views_compare.py CHECK_DIR SIGNOFF_DIR CORNER...
import csv
import json
import os
import sys

check_dir, signoff_dir = sys.argv[1:3]
corners = sys.argv[3:]
failures = []

# Once the reference register's window is taken out, model and block agreed
# within 0.052 ns on the first layout read; twice that is let pass
rest_limit = 0.1


def read_rows(path):
    if not os.path.exists(path):
        failures.append("missing %s" % path)
        return {}
    with open(path) as file:
        return {(row["group"], row["direction"], row["check"]): row for row in csv.DictReader(file)}


def number(text):
    return None if text in ("", "untimed") else float(text)


with open(os.path.join(signoff_dir, "report.json")) as file:
    figures = json.load(file)["figures"]

table = []
for corner in corners:
    top = read_rows(os.path.join(check_dir, "top_%s.csv" % corner))
    block = read_rows(os.path.join(check_dir, "block_%s.csv" % corner))
    if not top or not block:
        continue

    # The block run must be sign-off's own timing
    for check in ("setup", "hold"):
        key = "%s_slack_func_%s_ns" % (check, corner)
        measured = number(block[("block", "all", check)]["slack"])
        if key not in figures:
            failures.append("%s: sign-off records no %s" % (corner, key))
        elif abs(measured - figures[key]) > 0.001:
            failures.append("%s: block %s %.4f ns, sign-off %.4f ns" % (corner, check, measured, figures[key]))

    # Early and late arrival of the register that the budgets count from,
    # around the mean
    window = {}
    for clock in ("clk", "ring_clk"):
        mean = number(block[(clock, "clock", "arrival")]["slack"])
        early = number(block[(clock, "clock", "early")]["slack"])
        late = number(block[(clock, "clock", "late")]["slack"])
        window[clock] = (mean - early, late - mean)

    for key, row in top.items():
        group, direction, check = key
        if direction == "clock":
            continue
        other = block.get(key)
        if other is None:
            failures.append("%s: %s %s %s has no block figure" % (corner, group, direction, check))
            continue
        model = number(row["slack"])
        measured = number(other["slack"])
        if (model is None) != (measured is None):
            failures.append("%s: %s %s %s timed on one side only" % (corner, group, direction, check))
            continue
        if model is not None and model < 0:
            failures.append("%s: %s %s %s fails in the model, %.4f ns" % (corner, group, direction, check, model))

        # Sign-off's timer takes the reference register's late arrival for
        # setup and its early arrival for hold, where the model counts from
        # the mean
        expected = None
        clock = "ring_clk" if group == "ring" else "clk"
        if model is not None and direction in ("input", "output") and group != "reset":
            below, above = window[clock]
            expected = above if check == "setup" else below
            if direction == "output":
                expected = -expected
        if expected is not None and abs(model - measured - expected) > rest_limit:
            failures.append("%s: %s %s %s model %.4f ns, block %.4f ns, beyond the reference window"
                            % (corner, group, direction, check, model, measured))
        table.append([corner, group, direction, check, model, measured, expected])
    for key in block:
        if key[1] in ("input", "output") and key not in top:
            failures.append("%s: %s %s %s has no model figure" % (corner, *key))

with open(os.path.join(check_dir, "views_read.csv"), "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["corner", "group", "direction", "check", "model", "block", "difference", "reference", "rest"])
    print("%-16s %-9s %-9s %-6s %9s %9s %9s %9s %9s"
          % ("corner", "group", "direction", "check", "model", "block", "diff", "ref", "rest"))
    for corner, group, direction, check, model, measured, expected in table:
        cells = [corner, group, direction, check]
        if model is None:
            cells += ["untimed", "untimed", "", "", ""]
        else:
            difference = model - measured
            rest = "" if expected is None else "%.4f" % (difference - expected)
            cells += ["%.4f" % model, "%.4f" % measured, "%.4f" % difference,
                      "" if expected is None else "%.4f" % expected, rest]
        writer.writerow(cells)
        print("%-16s %-9s %-9s %-6s %9s %9s %9s %9s %9s" % tuple(cells))

for failure in failures:
    print("FAIL %-8s %s" % ("timing", failure))
if failures:
    sys.exit(1)
print("PASS timing: %d figures in %d corners" % (len(table), len(corners)))
