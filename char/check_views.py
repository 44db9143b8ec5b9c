"""Checks the road memory's Liberty views (char/sram_liberty.py) against fresh
ngspice runs at points that their tables did not take.

    python3 char/check_views.py simulate --corner ss     # one deck and the constraint benches
    python3 char/check_views.py compare                  # views against the check runs
    python3 char/check_views.py selftest                 # a perturbed table must fail (no ngspice)

simulate runs, at each corner, the design-phase bench at a clock transition
between the tables' two (CHECK_SLEW) with the dout bits loaded between the
tables' loads (CHECK_LOADS), with cycles at exactly the views' minimum
pulse widths, and the setup and hold benches at a data transition between
the tables' two (CHECK_DATA). compare interpolates each table at that point
(bilinear, as the STA does) and fails where they differ by more than the
tolerance (TOLERANCE), or where a read at a view's minimum pulse width
fails. selftest writes a view from a made-up characterization, compares it
with made-up check runs that agree with it, then perturbs one table at a
time and expects each comparison to fail; where the real views and check
runs exist, it does the same with them. It runs no ngspice.
"""

import argparse
import copy
import json
import os
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_decks as decks  # noqa: E402
import sram_liberty as liberty  # noqa: E402
import sram_netlist as netlist  # noqa: E402

CHECK_SLEW = 0.2                         # ns, between the delay tables' 0.05 and 0.4
CHECK_LOADS = (0.0075, 0.015, 0.035, 0.075)  # pF, each between two of the tables' loads
CHECK_DATA = 0.3                         # ns, between the constraint tables' 0.15 and 0.5
CHECK_CLOCK = 0.15                       # ns, a constraint table clock transition
PHASE_LOAD = 0.01                        # pF on every dout bit in the phase scans (sram_decks.period_bench)
# (relative, absolute ns): a figure passes within the larger of the two
# Transitions take 25%: a word's rise begins on its bit line's drift before
# the sense enable, and the 10% point scatters by up to 0.3 ns from read to
# read at light loads (the capture register's setup moves by about 0.08 ns
# for 0.3 ns of data transition at ss). Constraints take 0.04 ns, four steps
# of the fine scan.
TOLERANCE = {"delay": (0.05, 0.020), "transition": (0.25, 0.020), "constraint": (0.0, 0.040)}


# THE CHECK RUNS
def view_path(views, corner):
    return Path(views) / f"{netlist.CELL}_{corner}.lib"


def pulse_widths_of(view):
    cell = liberty.find(view, "cell", netlist.CELL)
    widths = {}
    for port in (0, 1):
        clock = liberty.find(cell, "pin", f"clk{port}")
        for timing in liberty.find_all(clock, "timing"):
            if liberty.attr(timing, "timing_type").strip('"') == "min_pulse_width":
                for edge, which in (("rise_constraint", "high"), ("fall_constraint", "low")):
                    widths[(port, which)] = liberty.table(liberty.find(timing, edge))[2][0][0]
    return widths


def check_plan(corner, widths):
    """The design's clocks with a short sequence: settle, two writes, reads
    on both ports with each address read twice running (a word returns to
    zero soonest when the next read takes the same word, and the two words
    differ in that), then reads at the views' minimum pulse widths."""
    half = decks.DESIGN_PERIOD
    high = decks.SHAPED_HIGH[corner]
    low = decks.DESIGN_PERIOD - high
    port0 = [(half, half, None), (half, half, ("W", 0x00, decks.WORD_A)), (half, half, ("W", 0xFF, decks.WORD_B)),
             (half, half, ("R", 0x00)), (half, half, ("R", 0x00)), (half, half, ("R", 0xFF)),
             (half, half, ("R", 0xFF)),
             (widths[(0, "high")], half, ("R", 0x00)), (half, widths[(0, "low")], ("R", 0xFF)),
             (half, half, None), (half, half, None)]
    port1 = [(high, low, None, "end")] * 4
    port1 += [(high, low, address, "nominal") for address in (0x00, 0x00, 0xFF, 0xFF, 0x00, 0xFF)]
    port1 += [(widths[(1, "high")], low, 0xFF, "pulse high"), (high, widths[(1, "low")], 0x00, "pulse low")]
    port1 += [(high, low, None, "end")] * 12
    return port0, port1


# port 0's cycles at the pulse widths in check_plan
PULSE_CYCLES0 = {7: "pulse high", 8: "pulse low"}


def simulate(corner, views, char, out, parts=("reads", "constraints"), reuse=False):
    """parts: reads, the design bench at CHECK_SLEW and CHECK_LOADS with
    reads at the minimum pulse widths (those of the view, or where it is
    not written yet, those that sram_liberty takes from the phase scans);
    constraints, setup and hold at CHECK_CLOCK and CHECK_DATA. Each part
    adds its results to out/check.json."""
    import sram_char as char_run
    out.mkdir(parents=True, exist_ok=True)
    record = out / "check.json"
    result = json.loads(record.read_text()) if record.exists() else {"corner": corner}
    if "reads" in parts:
        path = view_path(views, corner)
        if reuse:
            widths = {(int(key[3]), key.split("_")[1]): value for key, value in result["pulse_widths_ns"].items()}
        elif path.exists():
            widths = pulse_widths_of(liberty.parse(path.read_text()))
        else:
            widths = {key: value["need_ns"] for key, value in liberty.pulse_widths(liberty.gather(char, corner)).items()}
        reduced = out / "reduced.sp"
        if not reuse:
            netlist.reduced_netlist(reduced, decks.READ_ROWS)
        port0, port1 = check_plan(corner, widths)
        deck, stop, reads, _ = decks.clocked_bench(corner, reduced, CHECK_SLEW, port0, port1, CHECK_LOADS,
                                                   title="view check")
        # port 0's reads at its pulse widths are labelled apart from the nominal ones
        for read in reads:
            if read["port"] == 0 and read["cycle"] in PULSE_CYCLES0:
                read["label"] = PULSE_CYCLES0[read["cycle"]]
        if reuse:
            elapsed = result.get("seconds")
        else:
            elapsed = char_run.run_raw(out, deck, "check", stop, decks.DESIGN_SAVE, uic=corner == "ff")
        waves = char_run.read_raw(out / "check.raw")
        time_ns = waves["time"] * 1e9
        vdd = netlist.CORNERS[corner]["vdd"]
        judged = char_run.judge_reads(time_ns, waves, reads, vdd, CHECK_LOADS)
        result.update({"clock_slew_ns": CHECK_SLEW, "loads_pf": list(CHECK_LOADS), "seconds": elapsed,
                       "pulse_widths_ns": {f"clk{port}_{which}": value for (port, which), value in widths.items()},
                       "passed": {f"port{read['port']} {read['label']} cycle {read['cycle']}": read["passed"]
                                  for read in judged},
                       "nominal": char_run.summarize_reads(judged, CHECK_LOADS, ("nominal", "divided")),
                       "reads": judged})
        record.write_text(json.dumps(result, indent=1) + "\n")
    if "constraints" in parts:
        result["constraints"] = char_run.constraints(corner, out, 2, CHECK_CLOCK, CHECK_DATA)
        record.write_text(json.dumps(result, indent=1) + "\n")
    return result


# THE COMPARISON
def interpolate(index_1, index_2, rows, x, y):
    """Bilinear within the grid, linear beyond its edges, as the STA reads a table."""
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        k = 0
        while k < len(index) - 2 and value > index[k + 1]:
            k += 1
        return k, k + 1, (value - index[k]) / (index[k + 1] - index[k])
    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


def tables_of(view):
    """(pin, kind) -> (index_1, index_2, rows) for the read arcs and (pin, timing, edge) for constraints."""
    templates = {}
    for template in liberty.find_all(view, "lu_table_template"):
        templates[template["args"][0]] = (liberty.numbers(template["attrs"]["index_1"][0][0]),
                                          liberty.numbers(template["attrs"]["index_2"][0][0]))
    cell = liberty.find(view, "cell", netlist.CELL)
    found = {}
    for group in cell["groups"]:
        if group["type"] not in ("bus", "pin"):
            continue
        name = group["args"][0]
        holders = [group] + liberty.find_all(group, "pin")
        for holder in holders:
            for timing in liberty.find_all(holder, "timing"):
                kind = liberty.attr(timing, "timing_type").strip('"')
                for child in timing["groups"]:
                    if child["args"] and child["args"][0] in templates:
                        index_1, index_2, rows = liberty.table(child)
                        default_1, default_2 = templates[child["args"][0]]
                        found[(name, kind, child["type"])] = (index_1 or default_1, index_2 or default_2, rows)
    return found


def compare(view, check):
    """The differences between a view and its check runs; each row names
    the figure, the table's value, the simulated one and whether it passes."""
    tables = tables_of(view)
    rows = []

    def judge(label, table_value, simulated, kind, safe_side=None):
        relative, absolute = TOLERANCE[kind]
        bound = max(relative * abs(simulated), absolute)
        difference = table_value - simulated
        rows.append({"figure": label, "table": table_value, "simulated": simulated, "difference": difference,
                     "bound": bound, "passed": abs(difference) <= bound})

    slew = check["clock_slew_ns"]
    cell = liberty.find(view, "cell", netlist.CELL)
    for port in (0, 1):
        limit = float(liberty.attr(liberty.find(cell, "bus", f"dout{port}"), "max_capacitance"))
        summary = check["nominal"][f"port{port}"]
        if not summary["passed"]:
            rows.append({"figure": f"port {port} reads", "table": None, "simulated": None, "difference": None,
                         "bound": None, "passed": False})
        for row in summary["by_load"]:
            load = row["load_pf"]
            pin = f"dout{port}"
            if load > limit + 1e-9:
                rows.append({"figure": f"{pin} at {load} pF: beyond the view's max_capacitance ({limit} pF), "
                             "not judged", "table": None, "simulated": None, "difference": None, "bound": None,
                             "passed": True})
                continue
            for kind, key, measured, sort in (("falling_edge", "cell_rise", "delay_ns", "delay"),
                                              ("falling_edge", "rise_transition", "rise_transition_ns", "transition"),
                                              ("rising_edge", "cell_fall", "return_50_ns", "delay"),
                                              ("rising_edge", "fall_transition", "fall_transition_ns", "transition")):
                entry = tables.get((pin, kind, key))
                if entry is None:
                    rows.append({"figure": f"{pin} {kind} {key}", "table": None, "simulated": row[measured],
                                 "difference": None, "bound": None, "passed": False})
                    continue
                value = interpolate(*entry, slew, load)
                judge(f"{pin} {kind} {key} at {slew} ns, {load} pF", value, row[measured], sort)
    view_widths = pulse_widths_of(view)
    for key, value in check.get("pulse_widths_ns", {}).items():
        port, which = int(key[3]), key.split("_")[1]
        if abs(view_widths[(port, which)] - value) > 1e-4:
            rows.append({"figure": f"{key}: the check ran at {value} ns, the view gives {view_widths[(port, which)]} ns",
                         "table": None, "simulated": None, "difference": None, "bound": None, "passed": False})
    # the pulse widths are the phase scans' needs with PHASE_LOAD on every
    # bit; a heavier load needs a longer low phase, which the STA times
    # through the read arc against the capture edge, so the reads at the
    # pulse widths are judged on the bits loaded up to PHASE_LOAD
    for read in check.get("reads", []):
        if read["label"].startswith("pulse"):
            loads = check["loads_pf"]
            light = [bit for bit in range(32) if decks.load_of_bit(loads, bit) <= PHASE_LOAD]
            wrong = [bit for bit in read["wrong_bits"] if bit in light]
            heavy = sorted({decks.load_of_bit(loads, bit) for bit in read["wrong_bits"] if bit not in light})
            rows.append({"figure": f"port {read['port']} {read['label']} (cycle {read['cycle']}) at the view's pulse "
                         f"width, {len(light)} bits up to {PHASE_LOAD} pF"
                         + (f"; bits at {', '.join(map(str, heavy))} pF miss (timed by the read arc)" if heavy else ""),
                         "table": None, "simulated": None, "difference": None, "bound": None, "passed": not wrong})
    if "reads" not in check:
        for label, passed in check["passed"].items():
            if label.split(" ", 1)[1].startswith("pulse"):
                rows.append({"figure": f"{label} at the view's pulse width", "table": None, "simulated": None,
                             "difference": None, "bound": None, "passed": passed})
    constraints = check.get("constraints")
    if constraints:
        clock, data = constraints["clock_slew_ns"], constraints["data_slew_ns"]
        for kind in ("setup", "hold"):
            for group, edges in constraints[kind].items():
                for edge, simulated in edges.items():
                    entry = tables.get((group, f"{kind}_rising", f"{edge}_constraint"))
                    if entry is None:
                        rows.append({"figure": f"{group} {kind} {edge}", "table": None, "simulated": simulated,
                                     "difference": None, "bound": None, "passed": False})
                        continue
                    judge(f"{group} {kind} {edge} at {clock}/{data} ns", interpolate(*entry, clock, data),
                          simulated, "constraint")
    return rows


def print_rows(rows, title):
    print(title)
    for row in rows:
        if row["table"] is None:
            print(f"  {'pass' if row['passed'] else 'FAIL'}  {row['figure']}")
        else:
            print(f"  {'pass' if row['passed'] else 'FAIL'}  {row['figure']}: table {row['table']:.4f}, "
                  f"ngspice {row['simulated']:.4f}, difference {row['difference']:+.4f} (bound {row['bound']:.4f})")


def compare_corner(views, char, corner, quiet=False):
    view = liberty.parse(view_path(views, corner).read_text())
    check = json.loads((Path(char) / f"check_{corner}" / "check.json").read_text())
    rows = compare(view, check)
    if not quiet:
        print_rows(rows, f"{view_path(views, corner)} against {Path(char) / f'check_{corner}'}")
    return rows


# THE SELF-TEST
def perturbed(text, pin, timing_type, kind, scale=1.0, shift=0.0):
    """A copy of a view's text with one table's values scaled and shifted."""
    view = liberty.parse(text)
    cell = liberty.find(view, "cell", netlist.CELL)
    for group in cell["groups"]:
        if group["type"] in ("bus", "pin") and group["args"][0] == pin:
            for holder in [group] + liberty.find_all(group, "pin"):
                for timing in liberty.find_all(holder, "timing"):
                    if liberty.attr(timing, "timing_type").strip('"') != timing_type:
                        continue
                    table = liberty.find(timing, kind)
                    rows = table["attrs"]["values"][0]
                    table["attrs"]["values"][0] = [", ".join(f"{v * scale + shift:.4f}" for v in liberty.numbers(row))
                                                   for row in rows]
                    return view
    raise ValueError(f"no {pin} {timing_type} {kind}")


PERTURBATIONS = [("dout1", "falling_edge", "cell_rise", 1.25, 0.0),
                 ("dout0", "rising_edge", "cell_fall", 1.0, 0.3),
                 ("dout1", "falling_edge", "rise_transition", 2.0, 0.05),
                 ("addr0", "hold_rising", "rise_constraint", 1.0, 0.1),
                 ("csb1", "setup_rising", "fall_constraint", 1.0, -0.1)]


def made_up_char(folder, corner):
    """A characterization that sram_liberty accepts, from simple formulas
    that are linear in clock transition and load, and its check runs."""
    def delay(port, slew, load):
        return (3.0 if port else 4.0) + 0.3 * slew + 2.0 * load

    def summary(slew, loads):
        by_port = {}
        for port in (0, 1):
            rows = [{"load_pf": load, "ones": 8, "passed": True, "delay_ns": delay(port, slew, load), "delay_min_ns": 0,
                     "rise_transition_ns": 0.02 + 1.5 * load, "margin_90_ns": 1.0, "margin_50_ns": 1.0,
                     "return_50_ns": 2.0 + 0.2 * slew + 1.0 * load, "return_50_max_ns": 3.0,
                     "return_90_ns": 1.9, "fall_transition_ns": 0.03 + 2.0 * load} for load in loads]
            by_port[f"port{port}"] = {"reads": 6, "passed": True, "sense_enable_after_fall_ns": 2.9, "by_load": rows}
        return by_port

    def constraint(clock, data):
        groups = {}
        for kind, base in (("setup", -0.2), ("hold", 0.3)):
            groups[kind] = {group: {"rise": base + 0.1 * data + 0.05 * clock, "fall": base - 0.02 + 0.1 * data}
                            for group in ("din0", "wmask0", "addr0", "addr1", "csb0", "web0", "csb1")}
        return {"clock_slew_ns": clock, "data_slew_ns": data, "seconds": 0, "pin_sets": ["data", "select"],
                "contradictions": [], **groups}

    base = {"corner": corner, **netlist.CORNERS[corner]}
    for slew in (0.05, 0.4):
        data = dict(base, design={"clock_slew_ns": slew, "loads_pf": list(decks.DESIGN_LOADS),
                                  "nominal": summary(slew, decks.DESIGN_LOADS)})
        (folder / f"design_{slew}").mkdir(parents=True)
        (folder / f"design_{slew}" / "measured.json").write_text(json.dumps(data))
    constraints = {f"{c:.3f}/{d:.3f}": constraint(c, d) for c in (0.15, 0.4) for d in (0.15, 0.5)}
    capacitance = {group: 0.0048 for group in ("din0", "wmask0", "addr0", "addr1", "csb0", "web0", "csb1")}
    capacitance.update(clk0=0.0019, clk1=0.0019)
    (folder / "constraints").mkdir()
    (folder / "constraints" / "measured.json").write_text(json.dumps(dict(base, constraints=constraints,
                                                                          capacitance_pf=capacitance)))
    phases = {"phase_high": {"passed": {f"high {h:.3f} low 7.000/port{p}": h >= (2.2 if p else 3.5)
                                        for h in (4.63, 4.0, 3.5, 3.0, 2.6, 2.2, 1.8) for p in (0, 1)}},
              "phase_low": {"passed": {f"high 4.630 low {lo:.3f}/port{p}": lo >= 5.3
                                       for lo in (7.0, 6.0, 5.3, 5.0) for p in (0, 1)}}}
    (folder / "phases").mkdir()
    (folder / "phases" / "measured.json").write_text(json.dumps(dict(base, **phases)))
    check = {"corner": corner, "clock_slew_ns": CHECK_SLEW, "loads_pf": list(CHECK_LOADS),
             "passed": {"port1 pulse high cycle 10": True, "port1 pulse low cycle 11": True},
             "nominal": summary(CHECK_SLEW, CHECK_LOADS), "constraints": constraint(CHECK_CLOCK, CHECK_DATA)}
    (folder / f"check_{corner}").mkdir()
    (folder / f"check_{corner}" / "check.json").write_text(json.dumps(check))


def write_text(view):
    """A parsed view back to Liberty text (enough for the reader above)."""
    lines = []

    def emit(group, depth):
        pad = "  " * depth
        args = ", ".join(group["args"])
        lines.append(f"{pad}{group['type']} ({args}) {{")
        for key, values in group["attrs"].items():
            for value in values:
                if isinstance(value, list):
                    if key == "values":
                        lines.append(f"{pad}  {key} (" + ", ".join(f'"{row}"' for row in value) + ");")
                    else:
                        lines.append(f"{pad}  {key} (" + ", ".join(f'"{v}"' for v in value) + ");")
                else:
                    lines.append(f"{pad}  {key} : {value};")
        for child in group["groups"]:
            emit(child, depth + 1)
        lines.append(f"{pad}}}")
    emit(view, 0)
    return "\n".join(lines) + "\n"


def selftest_on(views, char, corner, label):
    text = view_path(views, corner).read_text()
    check = json.loads((Path(char) / f"check_{corner}" / "check.json").read_text())
    failures = 0
    clean = compare(liberty.parse(text), check)
    if not all(row["passed"] for row in clean):
        print_rows([row for row in clean if not row["passed"]], f"{label} {corner}: the unperturbed view fails")
        return 1
    # the round trip through the writer of this test must not change a verdict
    if not all(row["passed"] for row in compare(liberty.parse(write_text(liberty.parse(text))), check)):
        print(f"{label} {corner}: the view read back fails")
        return 1
    for pin, timing_type, kind, scale, shift in PERTURBATIONS:
        bad = perturbed(text, pin, timing_type, kind, scale, shift)
        rows = compare(liberty.parse(write_text(bad)), check)
        caught = [row for row in rows if not row["passed"]]
        verdict = "caught" if caught else "MISSED"
        print(f"{label} {corner}: {pin} {timing_type} {kind} x{scale} {shift:+} -> {verdict}"
              + (f" ({caught[0]['figure']})" if caught else ""))
        failures += not caught
    return failures


def selftest(views, char):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        made_up_char(folder, "tt")
        out = folder / "views"
        out.mkdir()
        liberty.write_view("tt", liberty.gather(folder, "tt"), out, liberty.kit_view())
        failures += selftest_on(out, folder, "tt", "made-up")
    for corner in netlist.CORNERS:
        if view_path(views, corner).exists() and (Path(char) / f"check_{corner}" / "check.json").exists():
            failures += selftest_on(views, char, corner, "measured")
    print("selftest:", "FAIL" if failures else "pass")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["simulate", "compare", "selftest"])
    parser.add_argument("--corner", nargs="+", default=list(netlist.CORNERS))
    parser.add_argument("--char", default="build/char")
    parser.add_argument("--views", default="build/char/views")
    parser.add_argument("--parts", nargs="+", default=["reads", "constraints"], choices=["reads", "constraints"],
                        help="simulate: which runs")
    parser.add_argument("--reuse", action="store_true", help="simulate: judge the finished reads deck again")
    args = parser.parse_args()
    if args.action == "simulate":
        for corner in args.corner:
            simulate(corner, args.views, args.char, Path(args.char).resolve() / f"check_{corner}", args.parts,
                     args.reuse)
        return
    if args.action == "selftest":
        sys.exit(1 if selftest(args.views, args.char) else 0)
    failed = 0
    for corner in args.corner:
        rows = compare_corner(args.views, args.char, corner)
        failed += sum(not row["passed"] for row in rows)
    print("check_views:", f"FAIL ({failed} figures)" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
