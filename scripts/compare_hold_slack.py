#!/usr/bin/env python3
# Hold slack of two timings compared pin by pin

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("scan", "data"):
                sys.exit(f"compare_hold_slack: {path}:{number} not understood: {line.rstrip()}")
            slacks[fields[1]] = (fields[0], float(fields[2]))
    if not slacks:
        sys.exit(f"compare_hold_slack: {path} holds no pin")
    print(f"compare_hold_slack: {len(slacks)} pins in {path}", file=sys.stderr)
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


if len(sys.argv) != 3:
    sys.exit("usage: compare_hold_slack.py BEFORE AFTER")
before = read_slacks(sys.argv[1])
after = read_slacks(sys.argv[2])
common = sorted(set(before) & set(after))
if not common:
    sys.exit("compare_hold_slack: the two files share no pin")

# Print the change of slack from the first timing to the second by class
# Only pins whose first slack lies under 40 ps are counted, since those are the
# ones a repair margin decides.
print(f"{'class':6} {'pins':>7} {'min':>7} {'1%':>7} {'5%':>7} {'median':>7} {'95%':>7} {'max':>7}  worse by >5/>10/>15 ps")
for kind in ("scan", "data", "all"):
    changes = [after[pin][1] - before[pin][1] for pin in common
               if (kind == "all" or before[pin][0] == kind) and before[pin][1] < 40.0]
    if not changes:
        print(f"{kind:6} {0:7d}")
        continue
    worse = [sum(1 for change in changes if change < -limit) for limit in (5, 10, 15)]
    print(f"{kind:6} {len(changes):7d} {min(changes):7.1f} {percentile(changes, 0.01):7.1f} "
          f"{percentile(changes, 0.05):7.1f} {percentile(changes, 0.5):7.1f} "
          f"{percentile(changes, 0.95):7.1f} {max(changes):7.1f}  {worse[0]}/{worse[1]}/{worse[2]}")
print(f"compare_hold_slack: {len(common)} pins in both, {len(set(before) - set(after))} only in the first, "
      f"{len(set(after) - set(before))} only in the second")
