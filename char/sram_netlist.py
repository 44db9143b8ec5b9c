"""The road memory's SPICE netlist from the kit: its pins, its bit cells and a reduced copy."""

import os
import re
from pathlib import Path

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
MODELS = KIT / "libs.tech/combined/sky130.lib.spice"
NETLIST = KIT / f"libs.ref/sky130_sram_macros/spice/{CELL}.spice"
BITCELL = "sky130_fd_bd_sram__openram_dp_cell"

CORNERS = {
    "ss": {"process": "ss", "vdd": 1.60, "temp": 100.0},
    "tt": {"process": "tt", "vdd": 1.80, "temp": 25.0},
    "ff": {"process": "ff", "vdd": 1.95, "temp": -40.0},
}


def node(pin):
    """A pin name as a plain node name (din0[3] becomes din0_3)."""
    return pin.replace("[", "_").replace("]", "")


def read_subcircuits(path=NETLIST):
    """Each subcircuit's ports and its instances (name, nodes, master), in the file's order."""
    subcircuits = {}
    current = None
    lines = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "instances": [], "text": [line]}
        elif keyword == ".ends":
            subcircuits[current]["text"].append(line)
            current = None
        elif current is not None:
            subcircuits[current]["text"].append(line)
            if keyword.startswith("x"):
                nodes = [word for word in words[1:] if "=" not in word]
                subcircuits[current]["instances"].append((words[0], nodes[:-1], nodes[-1]))
    return subcircuits


def macro_pins(subcircuits):
    return subcircuits[CELL]["ports"]


def bitcell_position(instance):
    match = re.fullmatch(r"Xbit_r(\d+)_c(\d+)", instance, re.IGNORECASE)
    if match is None:
        raise ValueError(f"unexpected bit cell name {instance}")
    return int(match.group(1)), int(match.group(2))


def input_side(subcircuits, path):
    """A copy of the macro without its bank: the control logic, the clock
    buffers and every input register, which set the setup and hold of its
    pins. The bank's inputs from these blocks become capacitive loads, and
    the replica bit line that the control logic reads is held precharged.
    Nets are named without brackets."""
    name = f"{CELL}_inputs"
    top = subcircuits[CELL]
    ports = [node(pin) for pin in top["ports"]]
    lines = [f".subckt {name} {' '.join(ports)}"]
    kept = []
    for instance, nodes, master in top["instances"]:
        if master == "bank":
            continue
        kept.append(instance)
        lines.append(f"{instance} {' '.join(node(n) for n in nodes)} {master}")
    if len(kept) == len(top["instances"]):
        raise ValueError("the macro has no bank instance to leave out")
    for port in (0, 1):
        lines.append(f"vrbl{port} rbl_bl{port} vccd1 0")
    lines.append(f".ends {name}")
    body = []
    for sub, content in subcircuits.items():
        if sub == CELL:
            continue
        body.extend(content["text"])
    Path(path).write_text("\n".join(body + lines) + "\n")
    return name


# REDUCED NETLIST FOR READS
# The bit cells outside the rows that a bench addresses keep only what the
# bit lines see: their access devices, with the word line at ground (their
# word lines never rise) and the storage node at the rail of the stored
# bit, and the bit line stubs of the cell's layout. Identical devices are
# then merged with a multiplier. Devices whose every node is a rail carry
# no signal and are left out. The addressed rows, the replica and dummy
# cells and all periphery stay whole.
RAILS = ("vccd1", "vssd1")


def _flatten(subcircuits, keep_rows):
    devices = []
    top = subcircuits[CELL]

    def walk(name, mapping, path, held):
        for instance, nodes, master in subcircuits[name]["instances"]:
            sub_ports = subcircuits[master]["ports"] if master in subcircuits else None
            if sub_ports is None:
                leaf_nodes = [resolve(n, mapping, path) for n in nodes]
                params = _instance_params(subcircuits[name], instance)
                devices.append((master, tuple(leaf_nodes), params))
                continue
            child = {port.lower(): resolve(net, mapping, path) for port, net in zip(sub_ports, nodes)}
            child_path = f"{path}{instance.lower()}__"
            child_held = {}
            if master == BITCELL:
                row, column = bitcell_position(instance)
                if row not in keep_rows:
                    high = (row + column) % 2 == 0
                    child_held = {"q": RAILS[0] if high else RAILS[1],
                                  "q_bar": RAILS[1] if high else RAILS[0],
                                  "wl0": RAILS[1], "wl1": RAILS[1]}
            for port, net in child_held.items():
                child[port] = net
            walk(master, child, child_path, child_held)

    def resolve(net, mapping, path):
        key = net.lower()
        if key in mapping:
            return mapping[key]
        return f"{path}{key}"

    ports = {pin.lower(): node(pin).lower() for pin in top["ports"]}
    walk(CELL, ports, "", {})
    return devices


def _instance_params(subcircuit, instance):
    for line in subcircuit["text"]:
        words = line.split()
        if words and words[0] == instance:
            return tuple(sorted(word.lower() for word in words if "=" in word and not word.lower().startswith("m=")))
    raise ValueError(f"instance {instance} not found")


def reduced_netlist(path, keep_rows):
    """Writes a flat copy of the macro, named CELL_reduced, with the same pins
    (brackets replaced) and only keep_rows of bit cells whole. Returns the
    device counts before merging and after."""
    subcircuits = read_subcircuits()
    devices = _flatten(subcircuits, set(keep_rows))
    merged = {}
    for master, nodes, params in devices:
        if all(n in RAILS for n in nodes):
            continue
        key = (master, nodes, params)
        merged[key] = merged.get(key, 0) + 1
    name = f"{CELL}_reduced"
    pins = [node(pin).lower() for pin in subcircuits[CELL]["ports"]]
    lines = [f"* flat copy of {CELL} with bit cell rows {sorted(keep_rows)} whole, written by char/sram_netlist.py",
             f".subckt {name} {' '.join(pins)}"]
    for index, ((master, nodes, params), count) in enumerate(merged.items()):
        lines.append(f"x{index} {' '.join(nodes)} {master} {' '.join(params)} m={count}")
    lines.append(f".ends {name}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(devices), len(merged)


def signoff_netlist(path, keep_rows):
    """The reduced netlist under the macro's own name and the kit's port
    names (brackets and all), as the sign-off command's models check
    instantiates it: the flat reduced copy and a wrapper around it."""
    body = Path(str(path) + ".body")
    before, after = reduced_netlist(body, keep_rows)
    ports = macro_pins(read_subcircuits())
    text = body.read_text()
    body.unlink()
    lines = [text.rstrip("\n"),
             f"* {CELL} with the kit's ports, around the reduced copy above",
             f".subckt {CELL} {' '.join(ports)}",
             f"xreduced {' '.join(ports)} {CELL}_reduced",
             f".ends {CELL}"]
    Path(path).write_text("\n".join(lines) + "\n")
    return before, after
