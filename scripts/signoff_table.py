#!/usr/bin/env python3
# ==============================================================================
# signoff_table.py
# Tables of slack, clock arrival and check status from sign-off reports
# ==============================================================================
"""Print Markdown tables from the report.json of one or more sign-off runs.

Usage: signoff_table.py LABEL=REPORT [LABEL=REPORT ...]

For each mode and corner the tables give setup and hold slack and the mean
clock arrival that the report states, and then every check whose status is
not pass, with its status. A report without a figure that the tables need
stops the script with an error, so that no cell is left blank or zero.
"""

import json
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def load(argument):
    if "=" not in argument:
        sys.exit("signoff_table: expected LABEL=REPORT, got %r" % argument)
    label, path = argument.split("=", 1)
    with open(path) as handle:
        return label, json.load(handle)


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        sys.exit("signoff_table: figure %s missing from the report of %s" % (name, report.get("name")))
    return figures[name]


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    reports = [load(argument) for argument in arguments]

    print("| Mode | Corner | " + " | ".join("%s setup / hold (ns)" % label for label, _ in reports) + " |")
    print("|---|---|" + "---|" * len(reports))
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for _, report in reports:
                setup = figure(report, "setup_slack_%s_%s_ns" % (mode, corner))
                hold = figure(report, "hold_slack_%s_%s_ns" % (mode, corner))
                cells.append("%+.3f / %+.3f" % (setup, hold))
            print("| %s | %s | %s |" % (mode, corner, " | ".join(cells)))

    print()
    print("| Clock | Corner | " + " | ".join("%s mean arrival (ns)" % label for label, _ in reports) + " |")
    print("|---|---|" + "---|" * len(reports))
    for clock in ["clk", "pclk"]:
        for corner in CORNERS:
            cells = ["%.3f" % figure(report, "clock_arrival_%s_func_%s_ns" % (clock, corner))
                     for _, report in reports]
            print("| %s | %s | %s |" % (clock, corner, " | ".join(cells)))

    print()
    print("| Report | Verdict | Checks not passed |")
    print("|---|---|---|")
    for label, report in reports:
        checks = report.get("checks")
        if not isinstance(checks, dict) or not checks:
            sys.exit("signoff_table: no checks in the report of %s" % label)
        others = ["%s (%s)" % (name, check.get("status", "no status"))
                  for name, check in checks.items() if check.get("status") != "pass"]
        print("| %s | %s | %s |" % (label, report.get("verdict", "no verdict"), ", ".join(others) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
