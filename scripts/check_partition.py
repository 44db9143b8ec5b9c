"""Hold the partition's layout to its floorplan, pin plan, scan and layer targets."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = (0.57, 0.63)         # floorplan, cells counted with their scan twins
ASPECT = (0.9, 1.1)
PIN_LAYER = "met2"
SUPPLY_LAYER = "met4"
TOP_LAYER = 4                      # met4
CHAINS = 2
CHAIN_CLOCK = "clk"

WINDOW = ["map_valid", "map_slot", "map_last", "map_data", "sl_mask", "cand_valid", "cand_data",
          "road_read", "road_word", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    pins = []
    for entry in section(text, "PINS").split(";\n    - ")[0:]:
        name = re.search(r"^\s*-?\s*(\S+) \+ NET", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins.append({
            "name": name.group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    return text, die, pins


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def expected_order(names):
    """The pin plan, west to east."""
    by_base = {}
    for name in names:
        base, index = bit_key(name)
        by_base.setdefault(base, []).append((index, name))
    for bits in by_base.values():
        bits.sort()
    road = [name for index, name in by_base.get("road_def", [])]
    # outer lanes first, lane 0 next to the clock
    lanes = (max((bit_key(n)[1] for n in road), default=-1) + 32) // 32
    order = [n for lane in reversed(range(lanes)) for n in road if bit_key(n)[1] // 32 == lane]
    order.append("clk")
    for base in WINDOW:
        order += [name for index, name in by_base.get(base, [])]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF")
    parser.add_argument("--floorplan", required=True, help="the flow's floorplan report")
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    args = parser.parse_args()

    faults = []
    text, die, pins = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    figures = dict(re.findall(r"(\w+) (-?[\d.]+)", Path(args.floorplan).read_text()))
    utilization = float(figures["cell_area"]) / float(figures["core_area"])
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"floorplan utilization {utilization:.3f} is outside {UTILIZATION}")
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        faults.append(f"outline {width:.2f} x {height:.2f} um is not close to square")

    # PINS
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    for pin in signals:
        if pin["layer"] != PIN_LAYER:
            faults.append(f"{pin['name']} is on {pin['layer']}, not {PIN_LAYER}")
        if pin["y"] is None or abs(pin["y"] - die[3]) > 1.0:
            faults.append(f"{pin['name']} is not on the north edge")
    placed = sorted((pin["x"], pin["name"]) for pin in signals if pin["x"] is not None)
    actual = [name for x, name in placed]
    wanted = expected_order(actual)
    if actual != wanted:
        first = next(i for i, (a, w) in enumerate(zip(actual, wanted)) if a != w)
        faults.append(f"pin order departs from the plan at position {first}: {actual[first]} where {wanted[first]} belongs")
    if not supplies or any(pin["layer"] != SUPPLY_LAYER for pin in supplies):
        faults.append(f"supply pins are not all on {SUPPLY_LAYER}")

    # ROUTING LAYERS
    routed = set(int(n) for n in re.findall(r"\bmet(\d)\b", section(text, "NETS")))
    if not routed:
        faults.append("the DEF has no routed nets")
    elif max(routed) > TOP_LAYER:
        faults.append(f"signal wires on met{max(routed)}, above met{TOP_LAYER}")

    # SCAN
    chains = re.findall(r"^chain (\d+) clock (\S+) length (\d+)", Path(args.chains).read_text(), re.M)
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} scan chains, not {CHAINS}")
    if any(clock != CHAIN_CLOCK for _, clock, _ in chains):
        faults.append(f"a scan chain is not on {CHAIN_CLOCK}")
    lengths = [int(length) for _, _, length in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains are unbalanced: {lengths}")

    print(f"outline {width:.2f} x {height:.2f} um, utilization {utilization:.3f}, "
          f"{len(signals)} signal pins, chains {lengths}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
