"""Writes the road memory's Liberty views at ss, tt and ff from the measured.json
files of the characterization benches (char/sram_char.py), taking pin names,
bus types, the memory group and the area from the kit's own Liberty, read at
run time.

    python3 char/sram_liberty.py --char build/char --out build/char/views

What each view holds, and from which bench:
- clkN falling_edge to doutN: cell_rise and rise_transition, on clock
  transition by load (design bench, one deck per clock transition, the
  latest read of each load over the nominal reads). A word is low before
  the read, so the edge gives no fall.
- clkN rising_edge to doutN: the word's return to zero after the edge that
  captures it, cell_fall and fall_transition (same decks, the earliest
  return of each load): a min arc, for the capture's hold.
- setup_rising and hold_rising of every input pin group on its clock, on
  clock transition by data transition (constraint benches), the worst pin
  of the group.
- min_pulse_width high and low of clk0 and clk1 (phase benches): the
  smallest phase at and above which every read of the scan passed.
- pin capacitances (capacitance bench), max_transition of the inputs and
  max_capacitance of the outputs at the largest characterized value.
Not simulated, so not written: leakage, internal energy, minimum period.
"""

import argparse
import glob
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_netlist as netlist  # noqa: E402

KIT_LIB = netlist.KIT / "libs.ref/sky130_sram_macros/lib" / f"{netlist.CELL}_TT_1p8V_25C.lib"
CORNER_NAMES = {"ss": "ss_1p60V_100C", "tt": "tt_1p80V_25C", "ff": "ff_1p95V_n40C"}
PROCESS = {"ss": 1.0, "tt": 1.0, "ff": 1.0}


# A SMALL LIBERTY READER
# Groups as {"type", "args", "attrs" (name -> list of values), "groups"}.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(//[^\n]*)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"\[]+(?:\[[^\]]*\])?))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError(f"Liberty: cannot read at {text[position:position + 40]!r}")
            break
        position = match.end()
        comment, line_comment, string, punct, continuation, word = match.groups()
        if comment or line_comment or continuation:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("p", punct)
        elif word is not None:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def value_list():
        nonlocal index
        values = []
        while stream[index] != ("p", ")"):
            kind, value = stream[index]
            if kind != "p":
                values.append(value)
            index += 1
        index += 1
        return values

    def statement(group):
        nonlocal index
        kind, name = stream[index]
        index += 1
        _, punct = stream[index]
        if punct == ":":
            index += 1
            words = []
            while stream[index] != ("p", ";") and stream[index] != ("p", "}"):
                words.append(stream[index][1])
                index += 1
                # an attribute may end at the line's end, without a semicolon
                if index < len(stream) and stream[index][0] == "word" and len(words) >= 1 and \
                        index + 1 < len(stream) and stream[index + 1] in (("p", ":"), ("p", "(")):
                    break
            if stream[index] == ("p", ";"):
                index += 1
            group["attrs"].setdefault(name, []).append(" ".join(words))
            return
        if punct != "(":
            raise ValueError(f"Liberty: unexpected {punct!r} after {name}")
        index += 1
        args = value_list()
        if stream[index] == ("p", "{"):
            index += 1
            child = {"type": name, "args": args, "attrs": {}, "groups": []}
            while stream[index] != ("p", "}"):
                statement(child)
            index += 1
            group["groups"].append(child)
        else:
            if stream[index] == ("p", ";"):
                index += 1
            group["attrs"].setdefault(name, []).append(args)

    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    while index < len(stream):
        statement(root)
    return root["groups"][0]


def find(group, kind, name=None):
    for child in group["groups"]:
        if child["type"] == kind and (name is None or (child["args"] and child["args"][0] == name)):
            return child
    return None


def find_all(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def attr(group, name, default=None):
    values = group["attrs"].get(name)
    return values[0] if values else default


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group):
    """index_1, index_2 and values of a table group (index from the group or None)."""
    index_1 = numbers(group["attrs"]["index_1"][0][0]) if "index_1" in group["attrs"] else None
    index_2 = numbers(group["attrs"]["index_2"][0][0]) if "index_2" in group["attrs"] else None
    rows = [numbers(row) for row in group["attrs"]["values"][0]]
    return index_1, index_2, rows


# MEASUREMENTS
def load_json(path):
    return json.loads(Path(path).read_text())


def gather(char, corner):
    """Every measured.json of one corner under char, by folder name."""
    found = {}
    for path in sorted(glob.glob(str(Path(char) / "*" / "measured.json"))):
        data = load_json(path)
        if data.get("corner") == corner:
            found[Path(path).parent.name] = data
    return found


def delay_grid(found, port):
    """Clock transitions, loads and the four tables of one port from the design decks."""
    decks = sorted((data["design"] for data in found.values() if "design" in data),
                   key=lambda design: design["clock_slew_ns"])
    if len(decks) < 2:
        raise RuntimeError(f"port {port}: {len(decks)} design decks, the table needs two clock transitions")
    slews = [design["clock_slew_ns"] for design in decks]
    if len(set(slews)) != len(slews):
        raise RuntimeError(f"two design decks at one clock transition: {slews}")
    loads = decks[0]["loads_pf"]
    tables = {key: [] for key in ("cell_rise", "rise_transition", "cell_fall", "fall_transition")}
    # the largest load up to which every read passed in every deck
    passing = None
    for index, load in enumerate(loads):
        if all(design["nominal"][f"port{port}"]["by_load"][index]["passed"] for design in decks):
            passing = load
        else:
            break
    if passing is None or passing < MIN_LOAD_PASSED:
        raise RuntimeError(f"port {port}: reads fail at {passing} pF and above")
    for design in decks:
        if design["loads_pf"] != loads:
            raise RuntimeError("the design decks load their bits differently")
        summary = design["nominal"][f"port{port}"]
        rows = summary["by_load"]
        tables["cell_rise"].append([row["delay_ns"] for row in rows])
        tables["rise_transition"].append([row["rise_transition_ns"] for row in rows])
        tables["cell_fall"].append([row["return_50_ns"] for row in rows])
        tables["fall_transition"].append([row["fall_transition_ns"] for row in rows])
    return slews, loads, tables, passing


# a view is written only if the reads pass up to this load, four times the
# flip-flop and wire that capture a word beside the memory
MIN_LOAD_PASSED = 0.02


def constraint_grid(found):
    """Clock transitions, data transitions and per kind, group and edge a table."""
    points = {}
    for data in found.values():
        for key, entry in data.get("constraints", {}).items():
            if "/" not in key:
                continue
            if "pin_sets" not in entry:
                continue        # a run that tested the chip selects beside the other pins
            if entry["contradictions"]:
                raise RuntimeError(f"constraints at {key}: the fine scan failed where the coarse one passed: "
                                   + "; ".join(entry["contradictions"]))
            points[(entry["clock_slew_ns"], entry["data_slew_ns"])] = entry
    clocks = sorted({clock for clock, _ in points})
    datas = sorted({data for _, data in points})
    missing = [(c, d) for c in clocks for d in datas if (c, d) not in points]
    if missing or len(datas) < 2:
        raise RuntimeError(f"constraint grid incomplete: clock {clocks}, data {datas}, missing {missing}")
    tables = {}
    for kind in ("setup", "hold"):
        for group in points[(clocks[0], datas[0])][kind]:
            for edge in ("rise", "fall"):
                tables[(kind, group, edge)] = [[points[(c, d)][kind][group][edge] for d in datas] for c in clocks]
    return clocks, datas, tables


def phase_need(passed, port, which):
    """The smallest phase at and above which every read of the port passed,
    and whether the scan's smallest step passed too (then the need is at
    most that). passed maps 'high H low L/portP' to a verdict."""
    trials = []
    for key, verdict in passed.items():
        match = re.fullmatch(r"high ([\d.]+) low ([\d.]+)/port(\d)", key)
        if match and int(match.group(3)) == port:
            high, low = float(match.group(1)), float(match.group(2))
            trials.append((high if which == "high" else low, verdict))
    trials.sort(reverse=True)
    need = None
    for value, verdict in trials:
        if not verdict:
            break
        need = value
    return need, all(verdict for _, verdict in trials), [value for value, verdict in trials if not verdict]


def pulse_widths(found):
    """min high and low phase of each port from the phase scans of one corner."""
    scans = {"high": [], "low": []}
    for name, data in found.items():
        for key, entry in data.items():
            if key.startswith("phase_") and isinstance(entry, dict) and "passed" in entry:
                which = "high" if key in ("phase_high", "phase_short") else "low" if key.startswith("phase_low") else None
                if which:
                    scans[which].append(entry["passed"])
    result = {}
    for which, lists in scans.items():
        if not lists:
            raise RuntimeError(f"no {which} phase scan")
        merged = {}
        for passed in lists:
            for key, verdict in passed.items():
                merged[key] = merged.get(key, True) and verdict
        for port in (0, 1):
            need, all_passed, failures = phase_need(merged, port, which)
            if need is None:
                raise RuntimeError(f"port {port}: the {which} scan fails at its widest step")
            result[(port, which)] = {"need_ns": need, "smallest_step_passed": all_passed,
                                     "failed_ns": sorted(failures, reverse=True)}
    return result


def capacitances(found):
    for data in found.values():
        if "capacitance_pf" in data:
            return data["capacitance_pf"]
    raise RuntimeError("no capacitance bench")


# WRITING
def fmt(value):
    return f"{value:.4f}"


def write_table(lines, indent, kind, template, rows, index_1, index_2=None):
    pad = " " * indent
    lines.append(f"{pad}{kind}({template}) {{")
    lines.append(f'{pad}  index_1("{", ".join(fmt(v) for v in index_1)}");')
    if index_2 is not None:
        lines.append(f'{pad}  index_2("{", ".join(fmt(v) for v in index_2)}");')
    text = ", \\\n".join(f'{pad}    "{", ".join(fmt(v) for v in row)}"' for row in rows)
    lines.append(f"{pad}  values(\\\n{text});")
    lines.append(f"{pad}}}")


def kit_view():
    return parse(KIT_LIB.read_text())


def port_of_pin(name):
    return 1 if name.endswith("1") else 0


def write_view(corner, found, out, kit, margin=0.0):
    conditions = netlist.CORNERS[corner]
    kit_cell = find(kit, "cell", netlist.CELL)
    slews, loads, delays, passing = {}, {}, {}, {}
    for port in (0, 1):
        slews[port], loads[port], delays[port], passing[port] = delay_grid(found, port)
    clocks, datas, constraints = constraint_grid(found)
    widths = pulse_widths(found)
    caps = capacitances(found)
    sources = sorted(found)
    name = f"{netlist.CELL}_{corner}"
    vdd = conditions["vdd"]
    lines = [
        "/* Road memory " + netlist.CELL + f" at {corner}, {vdd:.2f} V, {conditions['temp']:.0f} C.",
        "   Generated by char/sram_liberty.py from the ngspice benches of char/ (measured.json in",
        f"   {', '.join(sources)}); do not edit, rerun the writer.",
        "   Netlist: the kit's SPICE reduced by char/sram_netlist.py (bit-cell rows 0 and 127 whole), no wires.",
        "   Read arcs: falling_edge gives the word (the latest read of each load), at the later of its 50%",
        "   and the sense enable, since before that it only follows its bit line; rise_transition is its",
        "   10-90% (median), which starts on that drift. rising_edge gives the word's return to zero after",
        "   the capture edge (the earliest return, a min arc for the capture's hold), to 50% and 90-10%.",
        f"   min_pulse_width: the smallest phase at and above which every read of the phase scans passed"
        + (f", plus {margin:.2f} ns" if margin else ", no margin added") + ", with",
        "   0.01 pF on every word bit; a heavier load needs a longer low phase, which the STA times through",
        "   the falling_edge arc against the capture edge.",
        f"   max_capacitance of dout0 and dout1: {passing[0]:g} and {passing[1]:g} pF, the largest loads at which every",
        "   read of the design bench held its word above 90% of the supply at the capture edge.",
        "   Not simulated, not written: leakage, internal energy, minimum period. */",
        f"library ({name}) {{",
        "  technology (cmos);",
        '  delay_model : "table_lookup";',
    ]
    for key in ("time_unit", "voltage_unit", "current_unit", "resistance_unit", "leakage_power_unit",
                "pulling_resistance_unit"):
        lines.append(f'  {key} : "{attr(kit, key).strip(chr(34))}";')
    cap_unit = kit["attrs"]["capacitive_load_unit"][0]
    lines.append(f"  capacitive_load_unit ({cap_unit[0]}, {cap_unit[1]});")
    lines += [
        f"  nom_process : {PROCESS[corner]};",
        f"  nom_voltage : {vdd};",
        f"  nom_temperature : {conditions['temp']};",
        f"  operating_conditions ({CORNER_NAMES[corner]}) {{",
        f"    process : {PROCESS[corner]};",
        f"    voltage : {vdd};",
        f"    temperature : {conditions['temp']};",
        "  }",
        f"  default_operating_conditions : {CORNER_NAMES[corner]};",
    ]
    for key in ("input_threshold_pct_fall", "output_threshold_pct_fall", "input_threshold_pct_rise",
                "output_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise"):
        lines.append(f"  {key} : {attr(kit, key)};")
    lines += [
        "  default_cell_leakage_power : 0.0;",
        "  default_input_pin_cap : 0.0;",
        "  default_output_pin_cap : 0.0;",
        "  default_inout_pin_cap : 0.0;",
        "  default_fanout_load : 1.0;",
        f"  voltage_map (VCCD1, {vdd});",
        "  voltage_map (VSSD1, 0.0);",
    ]
    if slews[0] != slews[1] or loads[0] != loads[1]:
        raise RuntimeError("the two ports' grids differ")
    lines += ["  lu_table_template (sram_delay) {",
              "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              f'    index_1 ("{", ".join(fmt(v) for v in slews[0])}");',
              f'    index_2 ("{", ".join(fmt(v) for v in loads[0])}");',
              "  }",
              "  lu_table_template (sram_constraint) {",
              "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;",
              f'    index_1 ("{", ".join(fmt(v) for v in clocks)}");',
              f'    index_2 ("{", ".join(fmt(v) for v in datas)}");',
              "  }"]
    for kit_type in find_all(kit, "type"):
        lines.append(f"  type ({kit_type['args'][0]}) {{")
        for key, values in kit_type["attrs"].items():
            lines.append(f"    {key} : {values[0]};")
        lines.append("  }")
    lines.append(f"  cell ({netlist.CELL}) {{")
    memory = find(kit_cell, "memory")
    lines.append("    memory () {")
    for key, values in memory["attrs"].items():
        lines.append(f"      {key} : {values[0]};")
    lines.append("    }")
    for key in ("interface_timing", "dont_use", "map_only", "dont_touch", "area"):
        if attr(kit_cell, key) is not None:
            lines.append(f"    {key} : {attr(kit_cell, key)};")
    for pg in find_all(kit_cell, "pg_pin"):
        lines.append(f"    pg_pin ({pg['args'][0]}) {{")
        for key, values in pg["attrs"].items():
            lines.append(f"      {key} : {values[0]};")
        lines.append("    }")

    largest_data = max(datas)
    largest_clock = max(max(clocks), max(slews[0]))
    largest_load = max(loads[0])
    for group in kit_cell["groups"]:
        if group["type"] not in ("bus", "pin"):
            continue
        pin = group["args"][0]
        direction = attr(group, "direction")
        port = port_of_pin(pin)
        lines.append(f"    {group['type']} ({pin}) {{")
        if group["type"] == "bus":
            lines.append(f"      bus_type : {attr(group, 'bus_type')};")
        lines.append(f"      direction : {direction};")
        for kind in ("memory_write", "memory_read"):
            access = find(group, kind)
            if access is not None:
                lines.append(f"      {kind} () {{")
                for key, values in access["attrs"].items():
                    lines.append(f"        {key} : {values[0]};")
                lines.append("      }")
        pad = "      "
        if direction == "input":
            if pin.startswith("clk"):
                lines.append(f"{pad}clock : true;")
                lines.append(f"{pad}capacitance : {caps[pin]:.5f};")
                lines.append(f"{pad}max_transition : {largest_clock:.3f};")
                high = widths[(port, "high")]["need_ns"] + margin
                low = widths[(port, "low")]["need_ns"] + margin
                lines.append(f"{pad}timing () {{")
                lines.append(f'{pad}  timing_type : "min_pulse_width";')
                lines.append(f'{pad}  related_pin : "{pin}";')
                lines.append(f'{pad}  rise_constraint (scalar) {{ values ("{high:.4f}"); }}')
                lines.append(f'{pad}  fall_constraint (scalar) {{ values ("{low:.4f}"); }}')
                lines.append(f"{pad}}}")
            else:
                lines.append(f"{pad}capacitance : {caps[pin]:.5f};")
                lines.append(f"{pad}max_transition : {largest_data:.3f};")
                clock = f"clk{port}"
                inner = lines
                if group["type"] == "bus":
                    kit_pin = find(group, "pin")
                    lines.append(f"{pad}pin ({kit_pin['args'][0]}) {{")
                    pad = pad + "  "
                for kind in ("setup", "hold"):
                    lines.append(f"{pad}timing () {{")
                    lines.append(f"{pad}  timing_type : {kind}_rising;")
                    lines.append(f'{pad}  related_pin : "{clock}";')
                    for edge in ("rise", "fall"):
                        write_table(inner, len(pad) + 2, f"{edge}_constraint", "sram_constraint",
                                    constraints[(kind, pin, edge)], clocks, datas)
                    lines.append(f"{pad}}}")
                if group["type"] == "bus":
                    pad = pad[:-2]
                    lines.append(f"{pad}}}")
        else:
            # the tables run to the largest load; the limit is where every read still passed
            lines.append(f"{pad}max_capacitance : {passing[port]:.4f};")
            kit_pin = find(group, "pin")
            lines.append(f"{pad}pin ({kit_pin['args'][0]}) {{")
            sub = pad + "  "
            clock = f"clk{port}"
            table_set = delays[port]
            lines.append(f"{sub}timing () {{")
            lines.append(f'{sub}  related_pin : "{clock}";')
            lines.append(f"{sub}  timing_type : falling_edge;")
            lines.append(f"{sub}  timing_sense : non_unate;")
            for kind in ("cell_rise", "rise_transition"):
                write_table(lines, len(sub) + 2, kind, "sram_delay", table_set[kind], slews[port], loads[port])
            lines.append(f"{sub}}}")
            lines.append(f"{sub}timing () {{")
            lines.append(f'{sub}  related_pin : "{clock}";')
            lines.append(f"{sub}  timing_type : rising_edge;")
            lines.append(f"{sub}  timing_sense : non_unate;")
            for kind in ("cell_fall", "fall_transition"):
                write_table(lines, len(sub) + 2, kind, "sram_delay", table_set[kind], slews[port], loads[port])
            lines.append(f"{sub}}}")
            lines.append(f"{pad}}}")
        lines.append("    }")
    lines += ["  }", "}"]
    path = Path(out) / f"{netlist.CELL}_{corner}.lib"
    staging = path.with_suffix(f".{os.getpid()}")
    staging.write_text("\n".join(lines) + "\n")
    os.replace(staging, path)
    summary = {"slews_ns": slews[0], "loads_pf": loads[0], "constraint_clock_ns": clocks,
               "constraint_data_ns": datas, "max_capacitance_pf": {f"dout{port}": passing[port] for port in (0, 1)},
               "pulse_widths": {f"clk{port}_{which}": value for (port, which), value in widths.items()},
               "sources": sources}
    return path, summary


# THE STA READS IT
# A tiny netlist: a register launches one address bit of each port, the
# memory, and a register captures one word bit of each port on the same
# clock as the port, port 1 at the shaped phase and port 0 at half rate.
STA_LIBS = {"ss": "sky130_fd_sc_hd__ss_100C_1v60.lib", "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
            "ff": "sky130_fd_sc_hd__ff_n40C_1v95.lib"}
STA_NETLIST = """module sram_view_top (clk0, clk1, a0, a1, q0, q1);
  input clk0, clk1, a0, a1;
  output q0, q1;
  wire addr0_0, addr1_0;
  wire [31:0] dout0, dout1;
  sky130_fd_sc_hd__dfxtp_1 launch0 (.CLK(clk0), .D(a0), .Q(addr0_0));
  sky130_fd_sc_hd__dfxtp_1 launch1 (.CLK(clk1), .D(a1), .Q(addr1_0));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (.clk0(clk0), .csb0(1'b0), .web0(1'b1), .wmask0(4'b1111),
    .addr0({7'b0000000, addr0_0}), .din0(32'h00000000), .dout0(dout0),
    .clk1(clk1), .csb1(1'b0), .addr1({7'b0000000, addr1_0}), .dout1(dout1));
  sky130_fd_sc_hd__dfxtp_1 capture0 (.CLK(clk0), .D(dout0[0]), .Q(q0));
  sky130_fd_sc_hd__dfxtp_1 capture1 (.CLK(clk1), .D(dout1[0]), .Q(q1));
endmodule
"""


def sta_check(view, corner, folder, high):
    """Reads the view with the kit's cells in OpenSTA (sta) and in the
    router's timer (which reads the LEFs too, the command in ROUTER_TIMER)
    and times the tiny netlist in each; returns OpenSTA's report and a list
    of problems of either."""
    import subprocess
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.v").write_text(STA_NETLIST)
    cells = netlist.KIT / "libs.ref/sky130_fd_sc_hd/lib" / STA_LIBS[corner]
    lefs = [netlist.KIT / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
            netlist.KIT / "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
            netlist.KIT / f"libs.ref/sky130_sram_macros/lef/{netlist.CELL}.lef"]
    body = f"""read_liberty {cells}
read_liberty {Path(view).resolve()}
read_verilog {folder.resolve() / 'top.v'}
link_design sram_view_top
create_clock -name clk1 -period {decks_period()} -waveform {{0 {high}}} [get_ports clk1]
create_clock -name clk0 -period {2 * decks_period()} -waveform {{0 {decks_period()}}} [get_ports clk0]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [get_ports {{a0 a1}}]
set_input_transition 0.2 [get_ports {{clk0 clk1}}]
set_input_delay 0.5 -clock clk0 [get_ports a0]
set_input_delay 0.5 -clock clk1 [get_ports a1]
set_output_delay 0.5 -clock clk0 [get_ports q0]
set_output_delay 0.5 -clock clk1 [get_ports q1]
puts "== report_lib_cell"
report_lib_cell {netlist.CELL}_{corner}/{netlist.CELL}
foreach port {{0 1}} {{
  foreach kind {{max min}} {{
    puts "== read port $port $kind"
    report_checks -path_delay $kind -through [get_pins u_sram/dout${{port}}\\[0\\]] -format full_clock_expanded -digits 3
    puts "== input port $port $kind"
    report_checks -path_delay $kind -to [get_pins u_sram/addr${{port}}\\[0\\]] -format full_clock_expanded -digits 3
  }}
}}
puts "== pulse width"
report_check_types -min_pulse_width -verbose -max_count 20
puts "== end"
exit
"""
    problems = []
    reports = {}
    router = os.environ.get("ROUTER_TIMER")
    if not router:
        problems.append("ROUTER_TIMER names no command for the router's timer")
        return "", problems
    for tool, command, head in (("sta", "sta", ""),
                                ("router", router, "".join(f"read_lef {lef}\n" for lef in lefs))):
        script = folder / f"{tool}.tcl"
        script.write_text(head + body)
        result = subprocess.run([command, "-no_init", "-no_splash", "-exit", str(script.resolve())],
                                capture_output=True, text=True, cwd=folder, timeout=600)
        text = result.stdout + result.stderr
        (folder / f"{tool}.log").write_text(text)
        reports[tool] = text
        if result.returncode != 0:
            problems.append(f"{tool}: exit {result.returncode}")
        for line in text.splitlines():
            if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line):
                problems.append(f"{tool}: {line.strip()}")
        sections = text.split("== ")
        for port in (0, 1):
            for kind in ("max", "min"):
                for what in ("read", "input"):
                    section = next((part for part in sections if part.startswith(f"{what} port {port} {kind}")), "")
                    if "slack" not in section:
                        problems.append(f"{tool}: no {what} path of port {port} ({kind})")
        pulse = next((part for part in sections if part.startswith("pulse width")), "")
        for port in (0, 1):
            for which in ("high", "low"):
                if not re.search(rf"Pin: u_sram/clk{port}\n(?:(?!Pin:).)*?required pulse width \({which}\)", pulse, re.S):
                    problems.append(f"{tool}: no {which} pulse width check on u_sram/clk{port}")
        if "== end" not in text:
            problems.append(f"{tool}: the script did not finish")
    return reports["sta"], problems


def decks_period():
    import sram_decks as decks
    return decks.DESIGN_PERIOD


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--char", default="build/char", help="folder of the benches' result folders")
    parser.add_argument("--out", default="build/char/views")
    parser.add_argument("--corners", nargs="+", default=list(netlist.CORNERS))
    parser.add_argument("--margin", type=float, default=0.0, help="ns added to each measured pulse width")
    parser.add_argument("--sta-only", action="store_true", help="only read the views written before in OpenSTA")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    import sram_decks as decks
    kit = kit_view()
    failed = False
    if not args.sta_only:
        # the netlist that the views come from, for the sign-off command's models check
        reduced = Path(args.out) / f"{netlist.CELL}.reduced.sp"
        staging = Path(f"{reduced}.{os.getpid()}")
        netlist.signoff_netlist(staging, decks.READ_ROWS)
        os.replace(staging, reduced)
        print(f"{reduced}: the reduced netlist under the macro's name and ports")
    for corner in args.corners:
        path = Path(args.out) / f"{netlist.CELL}_{corner}.lib"
        if not args.sta_only:
            found = gather(args.char, corner)
            path, summary = write_view(corner, found, args.out, kit, args.margin)
            (Path(args.out) / f"{corner}.json").write_text(json.dumps(summary, indent=1) + "\n")
            print(f"{path}: from {len(summary['sources'])} bench folders")
        text, problems = sta_check(path, corner, Path(args.out) / f"sta_{corner}", decks.SHAPED_HIGH[corner])
        slacks = re.findall(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text)
        print(f"  OpenSTA and the router's timer: {'read and timed' if not problems else 'PROBLEMS'}; slacks of the tiny netlist: "
              + ", ".join(f"{value} {verdict}" for value, verdict in slacks))
        for problem in problems:
            print(f"  {problem}")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
