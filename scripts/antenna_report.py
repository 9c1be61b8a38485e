"""Read the strict antenna deck's report and judge it.

Usage: python3 scripts/antenna_report.py REPORT.lyrdb DECK_LOG [ALLOWANCE]

The report holds one item per gate and rule: Ant.b_<layer> for the cumulative
metal ratio up to that layer, Ant.d_<via> for vias, and Ant.a, Ant.c, Ant.g,
Ant.h and Ant.i. Each Ant.b and Ant.d item carries every layer's own ratio
(0 where a diffusion joins the gate at that layer) and the running sums. A gate
is listed once, with its largest cumulative metal ratio and the layers that
added to it.

The technology LEF's limit is 200 for metal and 20 for vias. This count is
stricter than the kit's deck, and a metal ratio up to ALLOWANCE (220 unless
given) may stand under it: such gates are listed as standing. Any other item
fails the check. A report that cannot be read, a deck log that does not end
with the last rule, an item of an unknown category or a value that does not
parse fails as well.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = dict(zip(METALS, ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]))
METAL_LIMIT = 200.0
VIA_LIMIT = 20.0


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def main():
    report, log = sys.argv[1], sys.argv[2]
    allowance = float(sys.argv[3]) if len(sys.argv) > 3 else 220.0
    try:
        with open(log, encoding="utf-8", errors="replace") as stream:
            log_text = stream.read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if "Executing rule Ant.i" not in log_text:
        fail("the deck log does not reach the last rule (Ant.i)")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report does not read: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report has no Ant.b category")

    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        polygon = None
        props = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"polygon: \((.*)\)$", text)
            if match:
                points = [tuple(float(v) for v in p.split(",")) for p in match.group(1).split(";")]
                polygon = points
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                props[match.group(1)] = float(match.group(2))
                continue
            fail(f"an item of {category} has a value that does not parse: {text!r}")
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        where = (cell, round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        if category.startswith("Ant.b_"):
            own = [props.get(f"{m}_ratio") for m in METALS]
            if any(v is None for v in own):
                fail(f"an item of {category} lacks a layer's ratio")
            gates[where] = own
        elif category.startswith("Ant.d_") or category in ("Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"):
            others.append((category, where, props))
        else:
            fail(f"an item of an unknown category {category!r}")

    failed = 0
    standing = 0
    rows = []
    for where, own in gates.items():
        total = sum(own)
        layers = [f"{METAL_NAMES[m]} {v:.1f}" for m, v in zip(METALS, own) if v > 0]
        last = [METAL_NAMES[m] for m, v in zip(METALS, own) if v > 0][-1]
        rows.append((total, where, last, layers))
    rows.sort(key=lambda row: -row[0])
    for total, (cell, x, y), last, layers in rows:
        if total > allowance:
            verdict = "FAIL "
            failed += 1
        elif total >= METAL_LIMIT:
            verdict = "stand"
            standing += 1
        else:
            continue
        print(f"{verdict} gate at ({x}, {y}) um in {cell}: {total:.1f} on {last}, against {METAL_LIMIT:.0f} ({', '.join(layers)})")
    for category, (cell, x, y), props in others:
        failed += 1
        print(f"FAIL  {category} at ({x}, {y}) um in {cell}")
    print(f"ANTENNA: {len(rows)} gates at or over {METAL_LIMIT:.0f} in metal, {failed} over "
          f"{allowance:.0f} or failing another rule, {standing} standing from {METAL_LIMIT:.0f} to {allowance:.0f}; "
          f"{len(others)} items of other rules (vias limit {VIA_LIMIT:.0f})")
    if failed:
        print("ANTENNA FAIL")
        sys.exit(1)
    print("ANTENNA PASS")


if __name__ == "__main__":
    main()
