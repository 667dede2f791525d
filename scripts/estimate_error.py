#!/usr/bin/env python3
"""Error of a wire estimate against the extraction, from scripts/estimate_error.tcl's two endpoint lists."""
import statistics
import sys

PARTS = ["slack", "launch", "cell", "wire", "capture", "setup"]


def read_slacks(path):
    endpoints = {}
    try:
        lines = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != len(PARTS) + 1:
                sys.exit(f"{path}:{number}: unparsed line")
            try:
                endpoints[fields[0]] = dict(zip(PARTS, map(float, fields[1:])))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line")
    if not endpoints:
        sys.exit(f"{path}: no endpoints")
    return endpoints


def summary(label, names, estimate, extracted):
    print(f"{label}:")
    for part in PARTS:
        errors = [extracted[name][part] - estimate[name][part] for name in names]
        print(f"  {part:<8} extracted minus estimate: mean {statistics.mean(errors):6.1f} ps, "
              f"deviation {statistics.pstdev(errors):5.1f} ps")


prefix = sys.argv[1]
estimate = read_slacks(prefix + ".estimate")
extracted = read_slacks(prefix + ".extracted")
common = [name for name in estimate if name in extracted]
if len(common) < 300:
    sys.exit(f"only {len(common)} endpoints in both lists")
worst = sorted(common, key=lambda name: extracted[name]["slack"])[:300]
print(f"endpoints {len(common)} ({len(estimate)} estimated, {len(extracted)} extracted)")
summary("all endpoints", common, estimate, extracted)
summary("worst 300 by extraction", worst, estimate, extracted)
worst_estimate = min(item["slack"] for item in estimate.values())
worst_extracted = min(item["slack"] for item in extracted.values())
print(f"worst slack: estimate {worst_estimate:.1f} ps, extraction {worst_extracted:.1f} ps")
