#!/usr/bin/env python3
# Clock tree targets

import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "net_clk", "reg_clk")
PORT_LIMIT = 40.0
SPREAD_LIMIT = 60.0
OFFSET_LIMIT = 20.0

NUMBER = r"(-?[0-9.]+)"
PATTERNS = {
    "summary": re.compile(rf"^tree: (\S+) (\S+) registers (\d+) mean {NUMBER} min {NUMBER} max {NUMBER} spread {NUMBER}$"),
    "ports": re.compile(rf"^tree: (\S+) (\S+) port_registers (\d+) worst (\S+) distance {NUMBER}$"),
    "port": re.compile(rf"^port: (\S+) (\S+) (\S+) latency {NUMBER} distance {NUMBER}$"),
    "slice": re.compile(rf"^slice: (\S+) (\S+) pin {NUMBER} own {NUMBER} registers {NUMBER}$"),
    "offset": re.compile(rf"^offset: core_clk (\S+) top {NUMBER} slices {NUMBER} offset {NUMBER}$"),
    "source": re.compile(r"^source: (.*)$"),
}


def read_corner(folder, corner):
    """Read one corner's figures; raise ValueError on a missing file, line or figure."""
    path = folder / f"tree_{corner}.txt"
    if not path.is_file():
        raise ValueError(f"{path} does not exist")
    figures = {"summary": {}, "ports": {}, "port": {}, "offset": None, "source": None, "slices": 0}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        values = match.groups()
        if kind not in ("source", "offset") and values[1] != corner:
            raise ValueError(f"{path}:{number}: figure of corner {values[1]}")
        if kind == "summary":
            figures["summary"][values[0]] = {"count": int(values[2]), "mean": float(values[3]),
                                             "spread": float(values[6])}
        elif kind == "ports":
            figures["ports"][values[0]] = {"count": int(values[2]), "worst": values[3], "distance": float(values[4])}
        elif kind == "port":
            figures["port"].setdefault(values[0], []).append((values[2], float(values[4])))
        elif kind == "slice":
            figures["slices"] += 1
        elif kind == "offset":
            if values[0] != corner:
                raise ValueError(f"{path}:{number}: offset of corner {values[0]}")
            figures["offset"] = float(values[3])
        else:
            figures["source"] = values[0]
    for clock in CLOCKS:
        if clock not in figures["summary"] or clock not in figures["ports"]:
            raise ValueError(f"{path}: no figures for {clock}")
        if len(figures["port"].get(clock, [])) != figures["ports"][clock]["count"]:
            raise ValueError(f"{path}: {clock} lists {len(figures['port'].get(clock, []))} port registers, "
                             f"its summary {figures['ports'][clock]['count']}")
    if figures["offset"] is None or figures["slices"] == 0:
        raise ValueError(f"{path}: no offset to the slices")
    if figures["source"] is None:
        raise ValueError(f"{path}: no source line")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Judge the tree report's three corners against the tree targets.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--reference", action="append", default=[], metavar="CORNER=PS",
                        help="offset of the top's mean core_clk latency to the slices' registers to hold")
    arguments = parser.parse_args()

    references = {}
    for entry in arguments.reference:
        corner, _, value = entry.partition("=")
        references[corner] = float(value)
    for corner in ("SS", "FF"):
        if corner not in references:
            print(f"tree-judge: FAIL, no reference offset for {corner}")
            return 1

    # Read every corner
    corners = {}
    for corner in CORNERS:
        try:
            corners[corner] = read_corner(arguments.folder, corner)
        except ValueError as error:
            print(f"tree-judge: FAIL, {error}")
            return 1
    sources = {figures["source"] for figures in corners.values()}
    if len(sources) != 1:
        print(f"tree-judge: FAIL, the corners were measured on different databases: {sorted(sources)}")
        return 1
    print(f"tree-judge: {sources.pop()}")

    # Print the table
    print(f"{'clock':8} {'corner':6} {'registers':>9} {'mean':>7} {'spread':>7} {'ports':>5} {'worst port':>10}")
    for clock in CLOCKS:
        for corner in CORNERS:
            summary = corners[corner]["summary"][clock]
            ports = corners[corner]["ports"][clock]
            print(f"{clock:8} {corner:6} {summary['count']:9d} {summary['mean']:7.1f} {summary['spread']:7.1f} "
                  f"{ports['count']:5d} {ports['distance']:10.1f}")
    for corner in CORNERS:
        print(f"core_clk offset to the slices at {corner}: {corners[corner]['offset']:.1f} ps")

    # Judge each port register against its clock's mean
    missed = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            registers = corners[corner]["port"].get(clock, [])
            over = [(pin, distance) for pin, distance in registers if abs(distance) > PORT_LIMIT]
            if not registers:
                verdict, text = "FAIL", "no port register to judge"
            else:
                pin, distance = max(registers, key=lambda entry: abs(entry[1]))
                verdict = "FAIL" if over else "PASS"
                text = f"{pin} at {distance:.1f} ps from the mean (at most {PORT_LIMIT:.0f}), {len(over)} of {len(registers)} over"
            missed += verdict == "FAIL"
            print(f"tree-judge: {verdict} port_registers {clock} {corner}: {text}")
            for pin, distance in over:
                print(f"tree-judge:   over {clock} {corner} {pin} {distance:.1f}")

    # Judge the spread of the core clock at the slow corner
    spread = corners["SS"]["summary"]["core_clk"]["spread"]
    verdict = "PASS" if spread <= SPREAD_LIMIT else "FAIL"
    missed += verdict == "FAIL"
    print(f"tree-judge: {verdict} spread core_clk SS: {spread:.1f} ps (at most {SPREAD_LIMIT:.0f})")

    # Judge the top against the slices
    for corner in ("SS", "FF"):
        offset = corners[corner]["offset"]
        change = offset - references[corner]
        verdict = "PASS" if abs(change) <= OFFSET_LIMIT else "FAIL"
        missed += verdict == "FAIL"
        print(f"tree-judge: {verdict} offset core_clk {corner}: {offset:.1f} ps against the reference "
              f"{references[corner]:.1f}, {change:+.1f} ps (at most {OFFSET_LIMIT:.0f})")

    print(f"tree-judge: {'FAILED, ' + str(missed) + ' targets missed' if missed else 'PASSED'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
