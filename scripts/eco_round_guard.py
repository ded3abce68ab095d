#!/usr/bin/env python3
# ====================================================================
# eco_round_guard.py   keep a closing round only if setup did not fall
# ====================================================================

# Run as: eco_round_guard.py BEFORE AFTER
# BEFORE is the items report (eco_close.py) of the check that a closing
# round started from, AFTER that of the check on the round's routing.
# Both read the routed layout with its own extraction. The round is kept
# (exit 0) unless the worst setup slack of AFTER is below 0 ns and more
# than TOLERANCE below that of BEFORE (exit 1). A report without setup
# lines has no endpoint under the closing margin, so its worst setup
# slack counts as that margin. A line that does not parse, or a missing
# report, stops the guard with exit 2, which the closing rounds take as
# a failure.
#
# The closing rounds' setup step reads the nets that it changes on
# placement estimates, and the routing can give them much more wire (the
# patch's nets round the warp table SRAM); in one run from the committed
# files the third round took the worst setup slack from -0.543 to -1.587
# ns (run record 'Functional ECO 1: revision 2 on the released
# database', section 6.9). The routed reading decides.

import os
import re
import sys

TOLERANCE = 0.005  # ns


def worst_setup(path):
    margin = float(os.environ["CLOSE_SETUP_MARGIN"])
    worst = None
    count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if number == 1:
                match = re.match(r"items under the closing margins: (\d+)$", line.strip())
                if not match:
                    print(f"FAIL: {path} line 1 unparsed: {line.strip()}")
                    sys.exit(2)
                count = int(match.group(1))
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("hold", "setup", "load", "slew", "fanout", "antenna"):
                print(f"FAIL: {path} line {number} unparsed: {line.strip()}")
                sys.exit(2)
            if fields[0] == "setup":
                if len(fields) < 4 or fields[3] != "ns":
                    print(f"FAIL: {path} line {number} unparsed: {line.strip()}")
                    sys.exit(2)
                slack = float(fields[2])
                worst = slack if worst is None else min(worst, slack)
    if count is None:
        print(f"FAIL: {path} is empty")
        sys.exit(2)
    return (margin if worst is None else worst), worst is None


def main():
    if len(sys.argv) != 3:
        print("usage: eco_round_guard.py BEFORE AFTER")
        sys.exit(2)
    before, before_none = worst_setup(sys.argv[1])
    after, after_none = worst_setup(sys.argv[2])
    describe = lambda value, none: "no setup item" if none else f"{value:.4f} ns"
    line = (f"worst setup before the round {describe(before, before_none)}, "
            f"after it {describe(after, after_none)}")
    if after < 0 and after < before - TOLERANCE:
        print(f"round undone: {line}")
        sys.exit(1)
    print(f"round kept: {line}")


if __name__ == "__main__":
    main()
