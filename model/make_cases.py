"""Writes the bench's input streams and expected bytes to tests/cases/."""

import argparse
import math
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from composite import CompositeSource
from kerala_model import ROOT, LaneConfig, chroma_taps, run_lane

CASES_DIR = ROOT / "tests" / "cases"
TRACE_DIR = ROOT / "build" / "model" / "trace"

# Worst-case SDRAM overhead per line (V), estimated at 24 cycles of refresh and bank turnaround
LINE_OVERHEAD = 24

# Codec bounds for Y changing by at most one code per pixel and for constant chroma
STILL_BOUND_Y = 2
STILL_BOUND_C = 4

SMALL = LaneConfig(line_length=200, active_start=64, active_length=64, first_active_line=2, active_lines=16,
                   burst_start=8, burst_length=32, hsync_min=16, vsync_min=48)


@dataclass
class Lane:
    config: LaneConfig
    frame_lines: int
    picture: object
    phase: float
    noise: float = 0.0
    seed: int = 1
    lead_lines: int = 2


@dataclass
class Case:
    name: str
    lanes: tuple
    frames: int
    afe_period_ps: int = 13468
    still: bool = False


# Pictures

def moving_pattern(width, speed, period, offset, vertical=40, drift=0, harmonic=0.0):
    def picture(frame, p):
        j = np.arange(width)
        wave = 2 * math.pi * (j + speed * frame) / period + 2 * math.pi * (p + drift * frame) / vertical + offset
        y = 120 + 80 * np.sin(wave) + harmonic * np.sin(3.1 * wave)
        cb = 128 + 70 * np.sin(2 * math.pi * (j - speed * frame) / (period * 1.7) + p / 3 + offset)
        cr = 128 + 70 * np.cos(2 * math.pi * (j + speed * frame) / (period * 1.3) - p / 5)
        return y, cb, cr
    return picture


BARS_75 = [(128, 128), (44, 142), (156, 44), (72, 58), (184, 198), (100, 212), (212, 114), (128, 128)]


def ramp_with_bars(width, start, slope, bars):
    def picture(frame, p):
        j = np.arange(width)
        y = start + slope * j
        bar = j * len(bars) // width
        cb = np.array([bars[b][0] for b in bar], dtype=float)
        cr = np.array([bars[b][1] for b in bar], dtype=float)
        return y, cb, cr
    return picture


def moving_object(width, background, size, position, speed, colour):
    def picture(frame, p):
        y, cb, cr = (component.copy() for component in background(frame, p))
        left = (position[0] + speed[0] * frame) % width
        top = position[1] + speed[1] * frame
        if top <= p < top + size[1]:
            columns = (left + np.arange(size[0])) % width
            y[columns], cb[columns], cr[columns] = colour
        return y, cb, cr
    return picture


def gradient(width, start, slope_x, slope_p, chroma):
    def picture(frame, p):
        j = np.arange(width)
        y = start + slope_x * j + slope_p * p
        cb = chroma[0] + 30 * np.sin(2 * math.pi * j / width)
        cr = np.full(width, float(chroma[1]))
        return y, cb, cr
    return picture


def build_cases():
    burst_config = LaneConfig(line_length=2720, active_start=360, active_length=1280, first_active_line=2,
                              active_lines=4, burst_start=200, burst_length=64, hsync_min=16, vsync_min=48)
    motion_config = replace(SMALL, line_length=300, active_length=128)
    wide_config = replace(SMALL, line_length=600, active_length=256, active_lines=6)
    narrow_config = replace(SMALL, line_length=300)

    # Noise in the workload sits near the motion thresholds, so that every k is used
    busy = replace(SMALL, motion_threshold_y=8, motion_threshold_c=8, motion_shift=3, limit_y=16, limit_c=16,
                   k_table_y=list(range(15, -1, -1)), k_table_c=list(range(12, -1, -1)) + [0, 0, 0])
    busy_other = replace(busy, spread_decay=1, k_table_c=list(range(15, -1, -1)))
    rotated = replace(narrow_config, hue=0xF800)
    adjusted = replace(wide_config, comb_threshold=24, luma_gain=86, chroma_gain=120)

    # The workload's filter settings on short lines at the fastest sample clock, where the status
    # counters fill within a dozen frames
    short_lines = dict(line_length=116, active_start=20, active_length=32, active_lines=32, burst_start=2,
                       burst_length=16)
    short = replace(busy, **short_lines)
    short_other = replace(busy_other, **short_lines)

    return [
        Case("workload", (
            Lane(busy, 20, moving_pattern(64, 2, 40, 0.0, harmonic=25), phase=0.6, noise=24.0, seed=11),
            Lane(busy_other, 20, moving_pattern(64, -2, 36, 1.3, drift=1, harmonic=25), phase=2.2, noise=24.0,
                 seed=12)),
            frames=6),
        Case("still", (
            Lane(SMALL, 20, ramp_with_bars(64, 60, 1, BARS_75), phase=0.9),
            Lane(SMALL, 20, ramp_with_bars(64, 200, -1, BARS_75[::-1]), phase=4.0)),
            frames=20, still=True),
        Case("burst", (
            Lane(burst_config, 8, moving_pattern(1280, 1, 300, 0.4, vertical=60), phase=1.1, noise=6.0, seed=21),
            Lane(burst_config, 8, moving_pattern(1280, -1, 200, 2.0), phase=5.3, noise=6.0, seed=22)),
            frames=3, afe_period_ps=8333),
        Case("motion", (
            Lane(motion_config, 20, moving_object(128, ramp_with_bars(128, 50, 1, BARS_75[2:6]), (20, 5), (10, 2),
                                                  (6, 1), (220, 90, 200)), phase=0.3),
            Lane(motion_config, 20, moving_object(128, gradient(128, 80, 0.25, 6, (140, 110)), (16, 4), (100, 8),
                                                  (-9, -1), (40, 190, 80)), phase=3.5, noise=3.0, seed=31)),
            frames=8),
        Case("unequal", (
            Lane(rotated, 20, moving_pattern(64, 1, 120, 0.8), phase=1.7, noise=4.0, seed=41, lead_lines=4),
            Lane(adjusted, 10, moving_pattern(256, -1, 90, 2.9, vertical=30), phase=2.6, noise=4.0, seed=42)),
            frames=4),
        Case("short", (
            Lane(short, 36, moving_pattern(32, 1, 24, 0.5, vertical=20), phase=1.9, noise=3.0, seed=51),
            Lane(short_other, 36, moving_pattern(32, -1, 20, 2.4, vertical=16), phase=4.4, noise=3.0, seed=52)),
            frames=12, afe_period_ps=8333),
    ]


# Checks

def largest_overhead(case):
    """Largest SDRAM overhead per line that keeps every lane of the case legal"""
    f_afe_mhz = 1e6 / case.afe_period_ps
    words = sum(lane.config.active_length for lane in case.lanes) / 2
    return min(math.floor(lane.config.line_length * 60 / f_afe_mhz - words) for lane in case.lanes)


def still_deviation(result):
    """Largest Y and chroma distance of the output from the pass-through picture, per frame"""
    figures = []
    for frame_out, frame_pass in zip(result.output, result.passed):
        out = np.concatenate(frame_out)
        passed = np.concatenate(frame_pass)
        distance = np.abs(out - passed)
        figures.append((int(distance[1::2].max()), int(distance[0::2].max())))
    return figures


# Output

def write_hex(path, values, digits, taps):
    lines = [f"// generated by model/make_cases.py for CHROMA_TAPS {taps}"] + [f"{int(v):0{digits}X}" for v in values]
    path.write_text("\n".join(lines) + "\n")


def write_trace(directory, lane, result):
    directory.mkdir(parents=True, exist_ok=True)
    rows = []
    for entry in result.trace:
        rows.append(f"frame {entry['frame']} line {entry['line']} beta {entry['beta']}")
        for name in ("c", "y", "cb", "cr", "motion", "y_out", "cb_out", "cr_out"):
            rows.append(f"  {name:7s}" + " ".join(str(int(v)) for v in entry[name]))
        rows.append("  words  " + " ".join(f"{int(w):08X}" for w in entry["words"]))
    (directory / f"lane{lane}.txt").write_text("\n".join(rows) + "\n")


def make_case(case, out_dir, taps, trace):
    streams = []
    for lane in case.lanes:
        source = CompositeSource(lane.config, lane.frame_lines, phase=lane.phase, noise=lane.noise, seed=lane.seed)
        streams.append(source.stream(lane.picture, case.frames, lane.lead_lines))
    if len(streams[0]) != len(streams[1]):
        raise ValueError(f"{case.name}: lane streams differ in length ({len(streams[0])}, {len(streams[1])})")

    overhead = largest_overhead(case)
    if overhead < LINE_OVERHEAD:
        raise ValueError(f"{case.name}: SDRAM bound allows only {overhead} cycles of overhead per line")

    results = [run_lane(stream, lane.config, case.frames, taps) for stream, lane in zip(streams, case.lanes)]

    if case.still:
        bounds = (STILL_BOUND_Y, STILL_BOUND_C)
        for lane, result in enumerate(results):
            for frame, (y, c) in enumerate(still_deviation(result)):
                if y > bounds[0] or c > bounds[1]:
                    raise ValueError(f"still lane {lane} frame {frame}: Y {y}, chroma {c} from pass-through")
    else:
        bounds = (min(lane.config.limit_y for lane in case.lanes), min(lane.config.limit_c for lane in case.lanes))

    directory = out_dir / case.name
    directory.mkdir(parents=True, exist_ok=True)

    writes = []
    for index, lane in enumerate(case.lanes):
        writes += lane.config.writes(index)
    write_hex(directory / "regs.hex", [address << 16 | value for address, value in writes] + [0xFFFFFF], 6, taps)

    out_bytes = []
    for index, (stream, result) in enumerate(zip(streams, results)):
        write_hex(directory / f"lane{index}_in.hex", stream, 3, taps)
        filtered = np.concatenate([line for frame in result.output for line in frame])
        passed = np.concatenate([line for frame in result.passed for line in frame])
        write_hex(directory / f"lane{index}_out.hex", filtered, 2, taps)
        write_hex(directory / f"lane{index}_pass.hex", passed, 2, taps)
        out_bytes.append(len(filtered))
        if trace:
            write_trace(TRACE_DIR / case.name, index, result)

    first, second = (lane.config for lane in case.lanes)
    info = [len(streams[0]), out_bytes[0], out_bytes[1],
            first.active_length, second.active_length,
            first.line_length, second.line_length,
            case.frames,
            first.active_lines, second.active_lines,
            bounds[0], bounds[1],
            case.afe_period_ps]
    write_hex(directory / "info.hex", info, 8, taps)

    size = sum(path.stat().st_size for path in directory.iterdir())
    print(f"{case.name:9s} {len(streams[0]):7d} samples  {out_bytes[0]:6d} + {out_bytes[1]:6d} bytes  "
          f"overhead up to {overhead:4d}  {size / 1024:7.0f} KiB")
    if case.still:
        for lane, result in enumerate(results):
            figures = still_deviation(result)
            print(f"          lane {lane} largest distance from pass-through, Y {max(f[0] for f in figures)}, "
                  f"chroma {max(f[1] for f in figures)} (bounds {bounds[0]}, {bounds[1]})")
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--trace", action="store_true", help="write per-line traces to build/model/trace")
    args = parser.parse_args()

    taps = chroma_taps()
    cases = [case for case in build_cases() if not args.cases or case.name in args.cases]
    unknown = set(args.cases) - {case.name for case in cases}
    if unknown:
        sys.exit(f"unknown case: {', '.join(sorted(unknown))}")

    print(f"CHROMA_TAPS {taps}")
    total = sum(make_case(case, args.out, taps, args.trace) for case in cases)
    print(f"total {total / 1024:.0f} KiB")


if __name__ == "__main__":
    main()
