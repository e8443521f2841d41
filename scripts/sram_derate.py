#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import statistics
import sys

# The SRAM has a typical view only. Its SS and FF delays are estimated from the kit's own RVT cells: for each
# library the median ratio of every delay table entry at SS (or FF) to the same entry at TT. The late derate
# takes the slowest library's SS median and the early derate the fastest library's FF median, each with the
# 5% on-chip variation that every other cell gets.
LIBRARIES = {
    "AO": "asap7sc7p5t_AO_RVT_{corner}_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
    "OA": "asap7sc7p5t_OA_RVT_{corner}_nldm_211120.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
}
OCV = 0.05
MACRO = "fakeram7_256x256"


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def delay_tables(path):
    """{(cell, pin, related pin, timing type, sense, table, entry): delay} of every cell_rise and cell_fall."""
    text = read_text(path)
    tables = {}
    cell = pin = related = kind = sense = None
    depth = 0
    cell_depth = pin_depth = timing_depth = None
    tokens = re.finditer(r"(cell|pin|timing)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|"
                         r"related_pin\s*:\s*\"?([^;\"]+)\"?\s*;|"
                         r"timing_type\s*:\s*\"?([^;\"]+)\"?\s*;|"
                         r"timing_sense\s*:\s*\"?([^;\"]+)\"?\s*;|"
                         r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}|"
                         r"(\{)|(\})", text, re.S)
    for token in tokens:
        group, name, related_pin, timing_type, timing_sense, table, body, opening, closing = token.groups()
        if group:
            depth += 1
            if group == "cell":
                cell, cell_depth = name, depth
            elif group == "pin":
                pin, pin_depth = name, depth
            else:
                related = kind = sense = None
                timing_depth = depth
        elif opening:
            depth += 1
        elif closing:
            if depth == timing_depth:
                timing_depth = None
            elif depth == pin_depth:
                pin_depth = None
            elif depth == cell_depth:
                cell_depth = None
            depth -= 1
        elif related_pin:
            related = related_pin.strip()
        elif timing_type:
            kind = timing_type.strip()
        elif timing_sense:
            sense = timing_sense.strip()
        elif table:
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
            if values is None or timing_depth is None:
                continue
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
            for entry, value in enumerate(numbers):
                tables[(cell, pin, related, kind, sense, table, entry)] = value
    return tables


def median_ratio(corner_tables, typical_tables):
    ratios = [corner_tables[key] / value for key, value in typical_tables.items()
              if key in corner_tables and value > 0 and corner_tables[key] > 0]
    return statistics.median(ratios), len(ratios)


def sdc_derates(path):
    """The late and early cell delay derates that the SDC sets on the SRAM's library cell."""
    found = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s+\[get_lib_cells\s+\S*"
                         + MACRO + r"\]", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--check", help="an SDC whose SRAM derates must be at least as wide as the derived ones")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    medians = {"SS": {}, "FF": {}}
    print(f"{'library':8}  {'SS/TT':>6}  {'FF/TT':>6}  entries")
    for library, pattern in LIBRARIES.items():
        typical = delay_tables(kit / pattern.format(corner="TT"))
        if not typical:
            print(f"sram-derate: FAIL no delay table read from the {library} library at TT")
            return 1
        counts = []
        for corner in ("SS", "FF"):
            ratio, count = median_ratio(delay_tables(kit / pattern.format(corner=corner)), typical)
            if count < len(typical) // 2:
                print(f"sram-derate: FAIL only {count} of {len(typical)} {library} entries paired at {corner}")
                return 1
            medians[corner][library] = ratio
            counts.append(count)
        print(f"{library:8}  {medians['SS'][library]:6.3f}  {medians['FF'][library]:6.3f}  {min(counts)}")

    slow = max(medians["SS"].values())
    fast = min(medians["FF"].values())
    late = slow * (1 + OCV)
    early = fast * (1 - OCV)
    print(f"late derate at SS: {slow:.3f} x {1 + OCV:.2f} = {late:.3f}")
    print(f"early derate at FF: {fast:.3f} x {1 - OCV:.2f} = {early:.3f}")

    if args.check:
        derates = sdc_derates(args.check)
        if set(derates) != {"early", "late"}:
            print(f"sram-derate: FAIL {args.check} sets no early and late cell delay derate on {MACRO}")
            return 1
        failed = []
        if derates["late"] < round(late, 2):
            failed.append(f"late {derates['late']} is below {late:.2f}")
        if derates["early"] > round(early, 2):
            failed.append(f"early {derates['early']} is above {early:.2f}")
        if failed:
            print(f"sram-derate: FAIL {args.check}: " + ", ".join(failed))
            return 1
        print(f"sram-derate: PASS {args.check} sets late {derates['late']} and early {derates['early']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
