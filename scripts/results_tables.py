#!/usr/bin/env python3
"""Results per mode from a sign-off run and the project's own checks, as reStructuredText tables."""

import argparse
import glob
import json
import os
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "fast"]
NOT_MEASURED = "not measured"

missing = []


def figure(value, digits=3, name=""):
    if value is None:
        missing.append(name)
        return NOT_MEASURED
    if isinstance(value, str):
        return value
    return f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def corner_folder(root, mode, corner):
    found = sorted(glob.glob(os.path.join(root, "timing", mode, corner + "_*")))
    return found[0] if found else None


# Timing
# Worst slack and TNS over every endpoint of the setup side (setup, output
# setup, recovery) and the hold side (hold, output hold, removal), each
# endpoint counted once at its worst.
def timing_table(root, run):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(root, mode, corner)
            text = read(os.path.join(folder, "sta.tsv")) if folder else None
            worst = {}
            if text:
                for line in text.splitlines():
                    fields = line.split("\t")
                    if fields[0] != "slack" or len(fields) < 6:
                        continue
                    side = "setup" if fields[1] == "max" else "hold"
                    key = (side, fields[2], fields[5])
                    slack = float(fields[4])
                    if key not in worst or slack < worst[key]:
                        worst[key] = slack
            cells = [mode, corner]
            for side in ["setup", "hold"]:
                slacks = [slack for (kind, _, _), slack in worst.items() if kind == side]
                label = f"{side} {mode} {corner}"
                wns = min(slacks) if slacks else None
                tns = sum(slack for slack in slacks if slack < 0) if slacks else None
                cells += [figure(wns, 3, f"{label} WNS"), figure(tns, 3, f"{label} TNS")]
            rows.append(cells + [run])
    return table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Hold WNS (ns)", "Hold TNS (ns)", "Run"], rows)


# Clock trees
def clock_table(checks, run):
    rows = []
    for mode in MODES:
        figures = {}
        for corner in CORNERS:
            text = read(os.path.join(checks, "clock", f"{mode}_{corner}.log")) or ""
            for kind, domain, value in re.findall(
                rf"^FIGURE clock_(insertion|skew)_(\w+)_{mode}_{corner}_ns (\S+)", text, re.M
            ):
                figures[(kind, domain, corner)] = float(value)
        domains = sorted({domain for _, domain, _ in figures}) or ["every domain"]
        for domain in domains:
            cells = [mode, domain]
            for corner in CORNERS:
                for kind in ["insertion", "skew"]:
                    cells.append(figure(figures.get((kind, domain, corner)), 3, f"clock {kind} {domain} {mode} {corner}"))
            rows.append(cells + [run])
    return table(
        ["Mode", "Domain", "Insertion slow (ns)", "Skew slow (ns)", "Insertion fast (ns)", "Skew fast (ns)", "Run"], rows
    )


def port_skew_table(report, run):
    items = report.get("checks", {}).get("clocks", {}).get("items", [])
    figures = {}
    limits = {}
    for item in items:
        match = re.match(r"port_skew/(\w+)/(\w+?)_\S+/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.]+) ns \(at most ([0-9.]+)\)", item.get("text", ""))
        if match and value:
            mode, corner, clock = match.groups()
            figures[(mode, clock, corner)] = float(value.group(1))
            limits[(mode, clock)] = value.group(2)
    if not figures:
        return None
    rows = []
    for mode in MODES:
        clocks = sorted({clock for figure_mode, clock, _ in figures if figure_mode == mode})
        for clock in clocks:
            cells = [mode, clock]
            for corner in CORNERS:
                cells.append(figure(figures.get((mode, clock, corner)), 3, f"port skew {clock} {mode} {corner}"))
            rows.append(cells + [limits[(mode, clock)], run])
    return table(["Mode", "Clock", "Slow (ns)", "Fast (ns)", "Limit (ns)", "Run"], rows)


def hold_buffer_table(checks, run):
    text = read(os.path.join(checks, "hold-buffers.log")) or ""
    cells = re.search(r"^(\d+) hold cells, (\d+) um2 of (\d+) um2", text, re.M)
    share = re.search(r"^FIGURE hold_buffer_area_pct (\S+)", text, re.M)
    limit = re.search(r"limit ([0-9.]+)%", text)
    row = [
        figure(int(cells.group(1)) if cells else None, 0, "hold cells"),
        figure(float(cells.group(2)) if cells else None, 0, "hold cell area"),
        figure(float(cells.group(3)) if cells else None, 0, "standard cell area"),
        figure(float(share.group(1)) if share else None, 2, "hold buffer share"),
        figure(limit.group(1) if limit else None, 0, "hold buffer limit"),
        run,
    ]
    return table(["Hold cells", "Hold area (um2)", "Cell area (um2)", "Share (%)", "Limit (%)", "Run"], [row])


# Static IR drop
# The signoff command reports each rail at the workload power, and the
# shift check at the shift power and at 1.25 times it. The limit is 24 mV at
# 1.25 times either load, and a static drop scales with the load.
def ir_table(report, checks, run, checks_run):
    rows = []
    figures = report.get("figures", {})
    supply_mv = None
    if figures.get("ir_drop_pct") and figures.get("ir_drop_mv"):
        supply_mv = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    for rail in ["VDD", "VSS"]:
        text = items.get(f"drop/{rail}", "")
        percent = re.match(r"\s*([0-9.]+) % \(at most ([0-9.]+)\)", text)
        millivolts = re.search(r"([0-9.]+) mV", text)
        drop = limit = None
        if percent and supply_mv:
            drop = float(percent.group(1)) / 100.0 * supply_mv
            limit = float(percent.group(2)) / 100.0 * supply_mv * 1.25
        elif millivolts:
            drop = float(millivolts.group(1))
        rows.append([
            rail, "functional workload",
            figure(drop, 2, f"IR {rail} workload"),
            figure(drop * 1.25 if drop is not None else None, 2, f"IR {rail} workload x1.25"),
            figure(limit, 1, f"IR {rail} workload limit"), run,
        ])
    text = read(os.path.join(checks, "shift-ir.log")) or ""
    for rail in ["VDD", "VSS"]:
        match = re.search(
            rf"^{rail}: ([0-9.]+) mV at the shift power, ([0-9.]+) mV at 1.25 times it, limit ([0-9.]+) mV", text, re.M
        )
        rows.append([
            rail, "scan shift",
            figure(float(match.group(1)) if match else None, 2, f"IR {rail} shift"),
            figure(float(match.group(2)) if match else None, 2, f"IR {rail} shift x1.25"),
            figure(float(match.group(3)) if match else None, 1, f"IR {rail} shift limit"), checks_run,
        ])
    return table(["Rail", "Load", "Drop (mV)", "At 1.25 times the load (mV)", "Limit (mV)", "Run"], rows)


def power_table(report, checks, run, checks_run):
    figures = report.get("figures", {})
    names = [
        ("power_mw", "total"),
        ("internal_power_mw", "internal"),
        ("switching_power_mw", "switching"),
        ("leakage_power_mw", "leakage"),
        ("clock_power_mw", "clock network"),
        ("sequential_power_mw", "registers"),
        ("combinational_power_mw", "logic"),
        ("macro_power_mw", "SRAMs"),
        ("pad_power_mw", "pads"),
    ]
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])}
    source = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", items.get("total", ""))
    load = f"{source.group(1)}, {source.group(2)}, {source.group(3)}" if source else "functional workload"
    rows = [[label, load, figure(figures.get(key), 2, f"power {label}"), run] for key, label in names]
    text = read(os.path.join(checks, "shift-ir.log")) or ""
    shift = re.search(r"^FIGURE shift_power_mw (\S+)", text, re.M)
    rows.append(["total", "scan shift, typical", figure(float(shift.group(1)) if shift else None, 2, "shift power"), checks_run])
    return table(["Power", "Load", "mW", "Run"], rows)


def scan_tables(checks, run):
    text = read(os.path.join(checks, "scan-sim.log")) or ""
    chains = {}
    for number, group, length, scan_in in re.findall(
        r"^chain\s+(\d+) group (\d+): (\d+) flops, (\S+) to", text, re.M
    ):
        pin = re.sub(r"^u_pad_(\w+_d)(\d+)$", r"\1[\2]", scan_in)
        chains[int(number)] = (int(group), int(length), pin)
    rows = []
    for number in range(16):
        if number in chains:
            group, length, scan_in = chains[number]
            scan_out = f"vout{number // 8}_d[{number % 8}]"
            rows.append([str(number), str(group), scan_in, scan_out, str(length), run])
        else:
            missing.append(f"scan chain {number}")
            rows.append([str(number), NOT_MEASURED, "", "", NOT_MEASURED, run])
    lengths = [length for _, length, _ in chains.values()]
    groups = {}
    for group, _, _ in chains.values():
        groups[group] = groups.get(group, 0) + 1
    verdict = "pass" if "SCAN PASS" in text else "fail" if "SCAN FAIL" in text else None
    summary = [
        f"{len(chains)} chains" + (", four in each group" if sorted(groups.values()) == [4, 4, 4, 4] else ""),
        figure(sum(lengths) if lengths else None, 0, "scan flops"),
        f"{min(lengths)} to {max(lengths)}" if lengths else figure(None, 0, "chain lengths"),
        figure((max(lengths) / min(lengths) - 1) * 100 if lengths else None, 1, "chain balance"),
        figure(verdict, 0, "scan shift simulation"),
        run,
    ]
    if len(chains) != 16:
        missing.append("16 chains")
    return (
        table(["Chain", "Group", "Scan in", "Scan out", "Flops", "Run"], rows),
        table(["Chains", "Scan flops", "Lengths", "Spread (%)", "Shift simulation", "Run"], [summary]),
    )


# Board timing, from the BOARD lines of scripts/board_timing.tcl
BOARD_INPUTS = {
    "func": [
        ("afe0_d", "``afe0_d[9:0]``", "``afe_clk``"),
        ("afe1_d", "``afe1_d[9:0]``", "``afe_clk``"),
        ("sdram_dq", "``sdram_dq[15:0]``", "``sdram_clk``"),
        ("spi_in", "``spi_sclk``, ``spi_cs_n``, ``spi_mosi``", "``clk_core``"),
    ],
    "shift": [
        ("scan_in0", "``afe0_d[3:0]``, group 0", "``clk_core``"),
        ("scan_in1", "``afe0_d[7:4]``, group 1", "``clk_core``"),
        ("scan_in2", "``afe1_d[3:0]``, group 2", "``clk_core``"),
        ("scan_in3", "``afe1_d[7:4]``, group 3", "``clk_core``"),
        ("afe0_d_msb", "``afe0_d[9:8]``, group 1", "``clk_core``"),
        ("afe1_d_msb", "``afe1_d[9:8]``, group 2", "``clk_core``"),
        ("sdram_dq", "``sdram_dq[15:0]``, group 2", "``clk_core``"),
        ("spi_in", "SPI inputs, group 2", "``clk_core``"),
        ("scan_en", "``scan_en``", "``clk_core``"),
    ],
}
BOARD_OUTPUTS = {
    "func": [
        ("vout0_d", "``vout0_d[7:0]``", "``vout0_clk``"),
        ("vout1_d", "``vout1_d[7:0]``", "``vout1_clk``"),
        ("sdram_out", "SDRAM data, mask, address, command", "``sdram_clk``"),
        ("spi_miso", "``spi_miso``", "``clk_core``"),
    ],
    "shift": [
        ("scan_out0", "``vout0_d[3:0]``, group 0", "``clk_core``"),
        ("scan_out1", "``vout0_d[7:4]``, group 1", "``clk_core``"),
        ("scan_out2", "``vout1_d[3:0]``, group 2", "``clk_core``"),
        ("scan_out3", "``vout1_d[7:4]``, group 3", "``clk_core``"),
        ("sdram_out", "SDRAM outputs, group 2", "``clk_core``"),
        ("spi_miso", "``spi_miso``, group 2", "``clk_core``"),
    ],
}
BOARD_CLOCKS = [("sdram_clk", "``clk_core``"), ("vout0_clk", "``afe_clk``"), ("vout1_clk", "``afe_clk``")]


def board_tables(folder, run):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            text = read(os.path.join(folder, f"{mode}_{corner}.log")) or ""
            if f"BOARD TIMING DONE mode {mode} corner {corner}" not in text:
                missing.append(f"board timing {mode} {corner} did not finish")
            for name, label, value in re.findall(rf"^BOARD {corner} {mode} (\S+) (\S+) (\S+)$", text, re.M):
                figures[(mode, corner, name, label)] = value

    # BIST mode shares the functional tables, so its pins must time the same.
    for (mode, corner, name, label), found in figures.items():
        if mode == "func" and figures.get(("bist", corner, name, label)) != found:
            missing.append(f"board bist {corner} {name} {label} equal to func")

    def value(mode, corner, name, label):
        found = figures.get((mode, corner, name, label))
        return figure(float(found) if found is not None else None, 2, f"board {mode} {corner} {name} {label}")

    def span(mode, corner, name, low, high):
        first, second = value(mode, corner, name, low), value(mode, corner, name, high)
        return NOT_MEASURED if NOT_MEASURED in (first, second) else f"{first} to {second}"

    tables = []
    header = ["Pins", "Reference"] + [f"{kind} {corner} (ns)" for corner in CORNERS for kind in ["Setup", "Hold"]]
    rows = [[pins, reference] + [value("func", corner, name, label) for corner in CORNERS for label in ["setup_ns", "hold_ns"]]
            for name, pins, reference in BOARD_INPUTS["func"]]
    tables.append(("Inputs, functional and BIST modes", table(header, rows)))

    header = ["Pins", "Reference"] + [f"Clock to output {corner} (ns)" for corner in CORNERS]
    rows = [[pins, reference] + [span("func", corner, name, "clock_to_output_min_ns", "clock_to_output_max_ns") for corner in CORNERS]
            for name, pins, reference in BOARD_OUTPUTS["func"]]
    tables.append(("Outputs, functional and BIST modes", table(header, rows)))

    header = ["Clock", "Source pad", "Period (ns)"] + [f"Delay {corner} (ns)" for corner in CORNERS]
    rows = [[f"``{name}``", source, value("func", "slow", name, "period_ns")] + [span("func", corner, name, "delay_min_ns", "delay_max_ns") for corner in CORNERS]
            for name, source in BOARD_CLOCKS]
    tables.append(("Forwarded clocks, functional and BIST modes", table(header, rows)))

    header = ["Pins", "Reference"] + [f"{kind} {corner} (ns)" for corner in CORNERS for kind in ["Hold", "Latest change"]]
    rows = [[pins, reference] + [value("shift", corner, name, label) for corner in CORNERS for label in ["hold_ns", "latest_change_ns"]]
            for name, pins, reference in BOARD_INPUTS["shift"]]
    tables.append(("Inputs, scan shift, after the group's test clock edge", table(header, rows)))

    header = ["Pins", "Reference"] + [f"Clock to output {corner} (ns)" for corner in CORNERS]
    rows = [[pins, reference] + [span("shift", corner, name, "clock_to_output_min_ns", "clock_to_output_max_ns") for corner in CORNERS]
            for name, pins, reference in BOARD_OUTPUTS["shift"]]
    tables.append(("Outputs, scan shift, after the group's test clock edge", table(header, rows)))

    return [(f"{title}, generated by ``scripts/board_timing.tcl`` from run {run}", body) for title, body in tables]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off run folder, with report.json and timing/")
    parser.add_argument("--checks", default="build/checks", help="folder of the project's own check logs")
    parser.add_argument("--board", help="folder of board_timing.tcl logs, MODE_CORNER.log; prints the pinout tables instead")
    parser.add_argument("--run", required=True, help="name of the sign-off run, or of the layout run for --board")
    parser.add_argument("--checks-run", help="name of the run that the own checks read (default: --run)")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()
    checks_run = arguments.checks_run or arguments.run

    sections = []
    if arguments.board:
        sections = board_tables(arguments.board, arguments.run)
    else:
        if not arguments.signoff:
            parser.error("--signoff is needed unless --board is given")
        text = read(os.path.join(arguments.signoff, "report.json"))
        report = json.loads(text) if text else {}
        if not report:
            missing.append(f"{arguments.signoff}/report.json")
        sections.append(("Timing", timing_table(arguments.signoff, arguments.run)))
        sections.append(("Clock insertion and skew", clock_table(arguments.checks, checks_run)))
        port_skew = port_skew_table(report, arguments.run)
        if port_skew:
            sections.append(("Port-register skew", port_skew))
        sections.append(("Hold buffers", hold_buffer_table(arguments.checks, checks_run)))
        sections.append(("Static IR drop", ir_table(report, arguments.checks, arguments.run, checks_run)))
        sections.append(("Power", power_table(report, arguments.checks, arguments.run, checks_run)))
        chains, summary = scan_tables(arguments.checks, checks_run)
        sections.append(("Scan chains", summary))
        sections.append(("Chain lengths", chains))

    print(f".. Generated by scripts/results_tables.py at commit {arguments.commit}, run {arguments.run}"
          + (f", own checks {checks_run}" if not arguments.board else ""))
    for title, body in sections:
        print()
        if arguments.board:
            print(f".. table:: {title}")
            print()
            print("\n".join("   " + line for line in body.splitlines()))
        else:
            print(title)
            print("-" * len(title))
            print()
            print(body)

    if missing:
        names = list(dict.fromkeys(missing))
        print(f"\nnot measured ({len(names)}): " + ", ".join(names), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
