#!/usr/bin/env python3
"""usage: regfile_views.py TYPICAL_LIB LIB_DIR OUT_DIR"""

import glob
import gzip
import os
import re
import statistics
import sys

CORNERS = {"SS": "ss", "FF": "ff"}
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, name):
    """Bodies of every group called name, by brace matching."""
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"unbalanced group {name} in a library")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield text[match.end():position - 1]


def table_values(body, table):
    values = []
    for group in groups(body, table):
        found = re.search(r"values\s*\(([^)]*)\)", group, re.S)
        if found is None:
            sys.exit(f"a {table} table without values")
        values.append([float(number) for number in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", found.group(1))])
    return values


def clock_to_output(text):
    """Tables of the flops' rising-edge arcs, keyed by cell, pin, related pin and table."""
    tables = {}
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        cell = cell_match.group(1)
        end = text.find("\n  cell (", cell_match.end())
        cell_text = text[cell_match.end():end if end > 0 else len(text)]
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell_text):
            pin = pin_match.group(1)
            pin_end = re.compile(r"\bpin\s*\(").search(cell_text, pin_match.end())
            pin_text = cell_text[pin_match.end():pin_end.start() if pin_end else len(cell_text)]
            for timing in groups(pin_text, "timing"):
                if not re.search(r"timing_type\s*:\s*\"?rising_edge", timing):
                    continue
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing).group(1)
                for table in DELAY_TABLES + TRANSITION_TABLES:
                    for index, values in enumerate(table_values(timing, table)):
                        tables[(cell, pin, related, table, index)] = values
    return tables


def ratios(typical, corner, kinds):
    found = []
    for key, values in typical.items():
        if key[3] not in kinds or key not in corner:
            continue
        for low, high in zip(values, corner[key]):
            if low > 0 and high > 0:
                found.append(high / low)
    if len(found) < 100:
        sys.exit(f"only {len(found)} table entries to compare for {kinds}")
    found.sort()
    return found


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def library_header(text):
    header = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        header[key] = re.search(r"\b%s\s*:\s*([-\d.]+)" % key, text).group(1)
    return header


def scale_tables(text, tables, factor):
    def scale_group(match):
        def scale_values(values):
            return re.sub(r"-?\d+\.\d+", lambda number: "%.4f" % (float(number.group()) * factor), values.group())
        return re.sub(r"values\s*\([^)]*\)", scale_values, match.group(), flags=re.S)
    pattern = r"\b(%s)\s*\([^)]*\)\s*\{[^}]*\}" % "|".join(tables)
    scaled, count = re.subn(pattern, scale_group, text, flags=re.S)
    return scaled, count


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    typical_lib, lib_dir, out_dir = sys.argv[1:]
    typical_text = read(typical_lib)
    os.makedirs(out_dir, exist_ok=True)

    def kit_lib(corner):
        paths = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_*.lib*")))
        if not paths:
            sys.exit(f"no LVT flop library for {corner} in {lib_dir}")
        return read(paths[0])

    typical_flops = clock_to_output(kit_lib("TT"))
    for corner, suffix in CORNERS.items():
        corner_text = kit_lib(corner)
        corner_flops = clock_to_output(corner_text)
        # the flops' own setup and hold lie near zero and their ratios scatter widely, so the macro's checks
        # scale with the clock-to-output delays
        delay = ratios(typical_flops, corner_flops, DELAY_TABLES)
        transition = ratios(typical_flops, corner_flops, TRANSITION_TABLES)
        delay_factor = statistics.median(delay)
        transition_factor = statistics.median(transition)
        print(f"{corner}: clock-to-output ratio median {delay_factor:.3f}, 5th to 95th percentile "
              f"{percentile(delay, 0.05):.3f} to {percentile(delay, 0.95):.3f} ({len(delay)} entries); "
              f"output transition ratio median {transition_factor:.3f}")
        print(f"{corner}: spread against the median, early {percentile(delay, 0.05) / delay_factor:.3f}, "
              f"late {percentile(delay, 0.95) / delay_factor:.3f}")

        text = typical_text
        text, delays = scale_tables(text, DELAY_TABLES, delay_factor)
        text, checks = scale_tables(text, CHECK_TABLES, delay_factor)
        text, transitions = scale_tables(text, TRANSITION_TABLES, transition_factor)
        if not (delays and checks and transitions):
            sys.exit(f"{typical_lib}: no delay, check or transition table to scale")
        header = library_header(corner_text)
        for key, value in header.items():
            text, count = re.subn(r"(\b%s\s*:\s*)[-\d.]+" % key, r"\g<1>" + value, text, count=1)
            if count != 1:
                sys.exit(f"{typical_lib}: no {key}")
        text = re.sub(r"\b(process|temperature|voltage)\s*:\s*[-\d.]+",
                      lambda match: f"{match.group(1)} : {header['nom_' + match.group(1)]}", text)
        text = text.replace("library(fakeregfile_64x64)", f"library(fakeregfile_64x64_{suffix})", 1)
        text = f"/* generated by scripts/regfile_views.py from {os.path.basename(typical_lib)}: " \
               f"delays and checks x {delay_factor:.3f}, transitions x {transition_factor:.3f} */\n" + text
        path = os.path.join(out_dir, f"fakeregfile_64x64_{corner}.lib")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{corner}: wrote {path} ({delays} delay, {checks} check and {transitions} transition tables)")


if __name__ == "__main__":
    main()
