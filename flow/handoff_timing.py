#!/usr/bin/env python3
"""Short excerpt of the hand-off views' timing checks for runs/: per mode and corner, the
summary line and the worst endpoints of clk for setup and hold, and the worst setup path of
func at the slow corner."""

import argparse
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]


def fail(message):
    print(f"handoff_timing: {message}", file=sys.stderr)
    sys.exit(1)


def group_table(text, check, group):
    """The '-format end' table of one path group."""
    match = re.search(rf"^{check} group {group}\n\n(.*?)\n\n", text, re.S | re.M)
    if not match:
        fail(f"no {check} table of group {group}")
    return f"{check} group {group}\n\n{match.group(1)}\n"


def worst_full_path(text, group):
    for match in re.finditer(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)\n", text, re.S | re.M):
        if f"Path Group: {group}\n" in match.group(0):
            return match.group(0)
    fail(f"no full path of group {group}")


def excerpt(reports, header):
    lines = [header.rstrip("\n"), ""]
    for mode in MODES:
        for corner in CORNERS:
            path = f"{reports}/views_check_{mode}_{corner}.txt"
            try:
                text = open(path).read()
            except OSError as error:
                fail(f"cannot read {path}: {error}")
            if f"PASS: {mode} {corner}" not in text:
                fail(f"{path} has no PASS line")
            summary = re.search(rf"^summary {mode} {corner}: .*$", text, re.M)
            if not summary:
                fail(f"{path} has no summary line")
            lines += [f"=== {mode} {corner}", summary.group(0)]
            lines.append(group_table(text, "max_delay/setup", "clk"))
            lines.append(group_table(text, "min_delay/hold", "clk"))
            if (mode, corner) == ("func", "slow"):
                lines += ["Worst setup path of clk", "", worst_full_path(text, "clk")]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder with views_check_MODE_CORNER.txt")
    parser.add_argument("--header", required=True, help="text file with the excerpt's opening lines")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = excerpt(arguments.reports, open(arguments.header).read())
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
