#!/usr/bin/env python3
"""Board load of each output pad against the range of its delay tables.

The load is the SDC's set_load on the port, per mode, and the range is the
largest load index of the pad pin's timing tables, per corner. A board load
in the SDC that the pad's tables do not reach fails here before any timing
run.

Usage: pad_load.py --rtl rtl/kerala_tnr.sv --lib LIB [--lib LIB ...] SDC [SDC ...]
"""
import argparse
import re
import sys

PAD_INSTANCE = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);", re.M)
PAD_PORT = re.compile(r"\.pad\(\s*([\w\[\]]+)\s*\)")
SET_LOAD = re.compile(r"^\s*set_load\s+([0-9.eE+-]+)\s+\[(all_outputs|get_ports\s+(?:\{([^}]+)\}|(\S+?)))\]\s*$", re.M)
SOURCE = re.compile(r"^\s*source\s+.*?(\w+\.sdc)", re.M)


def sdc_text(path):
    """An SDC with the files it sources from its own folder, in order."""
    text = open(path).read()
    folder = path.rsplit("/", 1)[0] if "/" in path else "."
    return SOURCE.sub(lambda match: sdc_text(f"{folder}/{match.group(1)}"), text)


def pad_ports(rtl):
    """Port name to pad cell, for every pad that can drive its pin."""
    ports = {}
    for cell, _instance, connections in PAD_INSTANCE.findall(rtl):
        match = PAD_PORT.search(connections)
        if match and re.search(r"Out|InOut", cell):
            ports[match.group(1)] = cell
    return ports


def table_ranges(lib):
    """Pad cell to the largest load index of its pad pin's tables."""
    ranges = {}
    cells = list(re.finditer(r"\n\s*cell \((sg13g2_IOPad\w+)\) \{", lib))
    for number, match in enumerate(cells):
        end = cells[number + 1].start() if number + 1 < len(cells) else len(lib)
        body = lib[match.end():end]
        pin = body.find("pin (pad)")
        if pin < 0:
            continue
        following = re.search(r"\n\s*pin \(", body[pin + 1:])
        pad_pin = body[pin: pin + 1 + following.start()] if following else body[pin:]
        loads = []
        for index in re.findall(r'index_2 \("([^"]+)"\)', pad_pin):
            loads += [float(value) for value in index.split(",")]
        if loads:
            ranges[match.group(1)] = max(loads)
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    ports = pad_ports(open(args.rtl).read())
    if not ports:
        print("PAD LOAD FAIL: no output pad found in " + args.rtl)
        return 1
    failures = 0
    for lib_file in args.lib:
        ranges = table_ranges(open(lib_file).read())
        for sdc_file in args.sdc:
            loads = {}
            for value, target, braced, bare in SET_LOAD.findall(sdc_text(sdc_file)):
                names = braced or bare
                selected = ports if target == "all_outputs" else [
                    port for port in ports
                    if any(re.fullmatch(name.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
                           for name in names.split())]
                for port in selected:
                    loads[port] = float(value)
            for port, cell in sorted(ports.items()):
                if port not in loads:
                    print(f"FAIL {port}: no set_load in {sdc_file}")
                    failures += 1
                elif cell not in ranges:
                    print(f"FAIL {port}: {cell} has no load index in {lib_file}")
                    failures += 1
                elif loads[port] > ranges[cell]:
                    print(f"FAIL {port}: {loads[port]:g} pF over the {ranges[cell]:g} pF range of {cell} "
                          f"({sdc_file}, {lib_file})")
                    failures += 1
            worst = max(loads.get(port, 0.0) / ranges.get(cell, 1.0) for port, cell in ports.items())
            print(f"ok   {sdc_file} with {lib_file.split('/')[-1]}: {len(ports)} output pads, "
                  f"largest load {100 * worst:.0f}% of the table range")
    print(f"PAD LOAD {'PASS' if failures == 0 else 'FAIL'} ({failures} over)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
