"""One write and read sequence on the memory's whole netlist, timed at one corner."""

import argparse
import os
import subprocess
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
MODELS = KIT / "libs.tech/combined/sky130.lib.spice"
NETLIST = KIT / "libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
CORNERS = {"ss": (1.60, 100), "tt": (1.80, 25), "ff": (1.95, -40)}


def pin_list():
    pins = [f"din0_{i}" for i in range(31, -1, -1)]
    pins += [f"addr0_{i}" for i in range(7, -1, -1)]
    pins += [f"addr1_{i}" for i in range(7, -1, -1)]
    pins += ["csb0", "csb1", "web0", "clk0", "clk1"]
    pins += [f"wmask0_{i}" for i in range(3, -1, -1)]
    pins += [f"dout0_{i}" for i in range(31, -1, -1)]
    pins += [f"dout1_{i}" for i in range(31, -1, -1)]
    return pins + ["vdd", "0"]


def pwl(times_values, vdd, slew):
    points = []
    level = None
    for t, v in times_values:
        if level is None:
            points.append((0.0, v))
        elif v != level:
            points.append((t, level))
            points.append((t + slew, v))
        level = v
    return "PWL(" + " ".join(f"{t:.4f}n {v * vdd:.3f}" for t, v in points) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", default="ss", choices=CORNERS)
    parser.add_argument("--period", type=float, default=9.259)
    parser.add_argument("--slew", type=float, default=0.05, help="input 0-100%% ramp, ns")
    parser.add_argument("--load", type=float, default=10.0, help="fF on each dout pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vdd, temp = CORNERS[args.corner]
    period = args.period
    start = 2.0
    rises = [start + k * period for k in range(5)]
    change = 2.0

    # write A (0x00) then B (0xFF) on port 0, read A then B on port 1
    word_a, word_b = 0x55555555, 0xAAAAAAAA
    addr_a, addr_b = 0x00, 0xFF

    lines = [f"* whole netlist, {args.corner} {vdd} V {temp} C",
             f".lib {MODELS} {args.corner}",
             f".include {NETLIST}",
             f".temp {temp}",
             ".options klu method=gear reltol=1e-3",
             f"vsupply vdd 0 {vdd}"]
    clock = [(0.0, 0)]
    for r in rises:
        clock += [(r, 1), (r + period / 2, 0)]
    for name in ("clk0", "clk1"):
        lines.append(f"v{name} {name} 0 {pwl(clock, vdd, args.slew)}")

    def drive(name, seq):
        lines.append(f"v{name} {name} 0 {pwl(seq, vdd, args.slew)}")

    t_w1 = rises[0] - change
    t_w2 = rises[1] - change
    t_idle = rises[2] - change
    t_r1 = rises[2] - change
    t_r2 = rises[3] - change
    t_end = rises[4] - change
    drive("csb0", [(0, 1), (t_w1, 0), (t_idle, 1)])
    drive("web0", [(0, 0)])
    drive("csb1", [(0, 1), (t_r1, 0), (t_end, 1)])
    for i in range(4):
        drive(f"wmask0_{i}", [(0, 1)])
    for i in range(32):
        drive(f"din0_{i}", [(0, (word_a >> i) & 1), (t_w2, (word_b >> i) & 1)])
    for i in range(8):
        drive(f"addr0_{i}", [(0, (addr_a >> i) & 1), (t_w2, (addr_b >> i) & 1)])
        drive(f"addr1_{i}", [(0, (addr_a >> i) & 1), (t_r2, (addr_b >> i) & 1)])
    lines.append("xmem " + " ".join(pin_list()) + " sky130_sram_1kbyte_1rw1r_32x256_8")
    for i in range(32):
        lines.append(f"cload1_{i} dout1_{i} 0 {args.load}f")
        lines.append(f"cload0_{i} dout0_{i} 0 {args.load}f")

    half = vdd / 2
    fall_a = rises[2] + period / 2
    fall_b = rises[3] + period / 2
    measures = []
    for bit in (0, 1, 30, 31):
        edge_a = "rise" if (word_a >> bit) & 1 else "fall"
        edge_b = "rise" if (word_b >> bit) & 1 else "fall"
        measures.append(f".meas tran read_a_{bit} trig v(clk1) val={half} fall=3 targ v(dout1_{bit}) val={half} {edge_a}=last")
        measures.append(f".meas tran read_b_{bit} trig v(clk1) val={half} fall=4 targ v(dout1_{bit}) val={half} {edge_b}=last")
    lines += measures
    lines.append(".save v(clk1) v(dout1_0) v(dout1_1) v(dout1_30) v(dout1_31) v(dout0_0)")
    lines.append(f".tran 0.01n {rises[4] + 1.0:.3f}n")
    lines.append(".end")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / f"first_read_{args.corner}.sp"
    deck.write_text("\n".join(lines) + "\n")
    began = time.time()
    with open(out / f"first_read_{args.corner}.log", "w") as log:
        result = subprocess.run(["ngspice", "-b", "-r", str(out / f"first_read_{args.corner}.raw"), str(deck)],
                                stdout=log, stderr=subprocess.STDOUT)
    print(f"ngspice exit {result.returncode} after {time.time() - began:.0f} s; falling edges at {fall_a:.3f} and {fall_b:.3f} ns")


if __name__ == "__main__":
    main()
