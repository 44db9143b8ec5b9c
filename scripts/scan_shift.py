#!/usr/bin/env python3
"""Write the scan shift testbench of a level's final netlist, and its file list."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

PERIOD = 40.0               # shift clock, ns
LEAD = 8                    # zeros ahead of the pattern
TAIL = 8                    # zeros checked behind it
ALTERNATING = 16
MARKER = 8                  # bits of the chain number, then of its complement
RANDOM = 32
SHOWN = 4                   # wrong bits printed for each chain


class Fault(Exception):
    pass


# CHAIN REPORT
def read_report(path):
    """Chain number -> [flop names], in shift order, from the flow's chain report."""
    chains = {}
    lengths = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise Fault(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = []
            lengths[chain] = int(header.group(3))
        elif chain is not None and re.fullmatch(r"  \S+", line):
            chains[chain].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Fault(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise Fault(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Fault(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for chain, names in chains.items():
        if not names or len(names) != lengths[chain]:
            raise Fault(f"{path}: chain {chain} has length {lengths[chain]} but lists {len(names)} flops")
    return chains


# NETLIST
def module_text(text, name):
    match = re.search(rf"^module {re.escape(name)}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise Fault(f"no module {name}")
    return match.group(0)


def module_names(text):
    return re.findall(r"^module (\S+?)\s*\(", text, re.M)


def ports(module):
    """[(direction, name, width)] in declaration order."""
    found = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", module, re.M):
        found.append((direction, name, abs(int(msb) - int(lsb)) + 1 if msb else 1))
    return found


def instances(module):
    """Instance name -> (start, end) of its connection list in the module text."""
    pattern = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
    return {match.group(1).lstrip("\\"): match.span(2) for match in pattern.finditer(module)}


def scan_flops(module):
    return {name for name, (start, end) in instances(module).items() if ".SCD(" in module[start:end]}


# FAULTS FOR THE SELF-TEST
def swap_links(module, chains):
    """Swap the scan data of a flop a third down chain 0 and one half down chain 1."""
    if len(chains) > 1:
        picks = [chains[0][len(chains[0]) // 3], chains[1][len(chains[1]) // 2]]
    else:
        picks = [chains[0][len(chains[0]) // 3], chains[0][2 * len(chains[0]) // 3]]
    cells = instances(module)
    links = []
    for name in picks:
        start, end = cells[name]
        link = re.search(r"\.SCD\(([^()]*)\)", module[start:end])
        links.append((start + link.start(1), start + link.end(1), link.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(links)
    print(f"fault: scan data of {picks[0]} and {picks[1]} swapped")
    return (module[:first_start] + second_net + module[first_end:second_start] + first_net
            + module[second_end:])


def cut_input(module):
    edited, count = re.subn(r"\(\s*scan_in\[0\]\s*\)", "()", module)
    if not count:
        raise Fault("scan_in[0] drives nothing in the netlist")
    print(f"fault: scan_in[0] cut from {count} pin(s)")
    return edited


# TESTBENCH
def pattern(chain):
    """Alternating bits, the chain's number and its complement, then a random run."""
    bits = [1 - i % 2 for i in range(ALTERNATING)]
    bits += [(chain >> i) & 1 for i in range(MARKER)]
    bits += [1 - ((chain >> i) & 1) for i in range(MARKER)]
    draw = random.Random(1000 + chain)
    return bits + [draw.randint(0, 1) for _ in range(RANDOM)]


BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int STEPS = @STEPS@;
  localparam int LEAD = @LEAD@;
  localparam int PATTERN_BITS = @PATTERN_BITS@;
  localparam real HALF_PERIOD = @HALF_PERIOD@;

  // CHAINS
  int length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial begin
@CHAIN_TABLE@
  end

  // DEVICE UNDER TEST
@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

  // CLOCKS AND STATIC INPUTS
@CLOCKS@

  initial begin
@HOLDS@
  end

  function automatic logic stream(int chain, int step);
    if (step < LEAD || step >= LEAD + PATTERN_BITS) return 1'b0;
    return pattern[chain][step - LEAD];
  endfunction

  // SHIFT
  // Step t drives bit t of each stream, and after its rising edge the last
  // flop of a chain of length L holds bit t + 1 - L.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int total;
    logic expected;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    @(negedge @CLOCK@);
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, step);
      @(posedge @CLOCK@);
      @(negedge @CLOCK@);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step + 1 < length[chain]) continue;
        expected = stream(chain, step + 1 - length[chain]);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= @SHOWN@)
            $error("scan chain %0d: shift %0d: scan_out is %b, expected %b", chain, step + 1, scan_out[chain], expected);
        end
      end
    end

    // SUMMARY
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total += errors[chain];
      if (checked[chain] != STEPS + 1 - length[chain]) begin
        $error("scan chain %0d: %0d bits checked, not %0d", chain, checked[chain], STEPS + 1 - length[chain]);
        total++;
      end
    end
    if (total == 0) $display("SCAN SHIFT PASSED: %0d chains of @TOP@", CHAINS);
    else $error("SCAN SHIFT FAILED: %0d wrong bits", total);
    $finish;
  end

endmodule
"""


def testbench(top, dut_ports, lengths, clocks, holds):
    bits = len(pattern(0))
    table = []
    for chain in sorted(lengths):
        table.append(f"    length[{chain}] = {lengths[chain]};")
        table.append(f"    pattern[{chain}] = {bits}'b{''.join(str(b) for b in reversed(pattern(chain)))};")
    declarations = [f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for _, name, width in dut_ports]
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in dut_ports)
    clock_lines = []
    for clock in clocks:
        clock_lines += [f"  initial {clock} = 1'b0;", f"  always #(HALF_PERIOD) {clock} = ~{clock};"]
    hold_lines = [f"    {name} = {width}'d{holds.get(name, 0)};" for direction, name, width in dut_ports
                  if direction == "input" and name not in clocks and name != "scan_in"]
    fields = {
        "CHAINS": len(lengths),
        "STEPS": max(lengths.values()) + LEAD + bits + TAIL,
        "LEAD": LEAD,
        "PATTERN_BITS": bits,
        "HALF_PERIOD": PERIOD / 2,
        "CHAIN_TABLE": "\n".join(table),
        "DECLARATIONS": "\n".join(declarations),
        "TOP": top,
        "CONNECTIONS": connections,
        "CLOCKS": "\n".join(clock_lines),
        "HOLDS": "\n".join(hold_lines),
        "CLOCK": clocks[0],
        "SHOWN": SHOWN,
    }
    return re.sub(r"@([A-Z_]+)@", lambda match: str(fields[match.group(1)]), BENCH)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--design", required=True, help="the level's design description, for clocks and resets")
    parser.add_argument("--netlist", action="append", required=True,
                        help="a final netlist; the first holds the level's module")
    parser.add_argument("--chains", action="append", required=True,
                        help="REPORT[@BASE,...]: chain report of the netlist given in the same place, and the "
                             "level's chain number of its chain 0 for each instance (default 0)")
    parser.add_argument("--model", action="append", default=[], help="a cell or macro model")
    parser.add_argument("--define", action="append", default=[], help="a macro for the models")
    parser.add_argument("--option", action="append", default=[], help="a line for the file list")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE: an input held during the shift")
    parser.add_argument("--fault", choices=["swap", "cut"], help="shift through a copy with this fault")
    parser.add_argument("--out", required=True, help="file list to write; the testbench goes beside it")
    args = parser.parse_args()

    if len(args.netlist) != len(args.chains):
        raise Fault("give one chain report for each netlist")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    # CLOCKS AND RESETS
    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    holds = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        holds[reset["port"]] = 1 if reset["active"] == "low" else 0
    for hold in args.hold:
        name, value = hold.split("=")
        holds[name] = int(value)

    # CHAINS AT THE LEVEL'S PINS
    # Every scan flop of each netlist must be in its report, and each report's
    # chains land on the level's chains from their base on.
    lengths = {}
    netlists = []
    for index, (netlist, entry) in enumerate(zip(args.netlist, args.chains)):
        report, _, bases = entry.partition("@")
        chains = read_report(report)
        text = Path(netlist).read_text()
        names = module_names(text)
        if index == 0:
            owner = args.top
        elif len(names) == 1:
            owner = names[0]
        else:
            raise Fault(f"{netlist}: expected one module, found {len(names)}")
        module = module_text(text, owner)
        flops = scan_flops(module)
        listed = {name for order in chains.values() for name in order}
        if flops != listed:
            raise Fault(f"{netlist}: scan flops and {report} differ: not in a chain {sorted(flops - listed)[:5]}, "
                        f"not in the netlist {sorted(listed - flops)[:5]}")
        print(f"{report}: {len(chains)} chains, {len(listed)} flops, every scan flop of {owner}")
        for base in [int(b) for b in bases.split(",")] if bases else [0]:
            for chain, order in chains.items():
                if base + chain in lengths:
                    raise Fault(f"chain {base + chain} given twice")
                lengths[base + chain] = len(order)
        netlists.append(Path(netlist).resolve())
        if index == 0:
            level_text, level_module, level_chains = text, module, chains

    dut_ports = ports(level_module)
    widths = {name: width for _, name, width in dut_ports}
    for name in clocks + list(holds) + ["scan_in", "scan_out"]:
        if name not in widths:
            raise Fault(f"{args.top} has no port {name}")
    if sorted(lengths) != list(range(widths["scan_in"])) or widths["scan_out"] != widths["scan_in"]:
        raise Fault(f"chains {sorted(lengths)} do not match scan_in[{widths['scan_in'] - 1}:0]")

    # FAULT
    if args.fault:
        edited = swap_links(level_module, level_chains) if args.fault == "swap" else cut_input(level_module)
        if edited == level_module:
            raise Fault("the fault changed nothing")
        netlists[0] = out.with_suffix(".v").resolve()
        netlists[0].write_text(level_text.replace(level_module, edited))

    # FILES
    bench = out.with_suffix(".sv")
    bench.write_text(testbench(args.top, dut_ports, lengths, clocks, holds))
    lines = ["// top scan_shift_tb"] + args.option + [f"-D{define}" for define in args.define]
    lines += [str(Path(model).resolve()) for model in args.model]
    lines += [str(netlist) for netlist in netlists] + [str(bench.resolve())]
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(lengths)} chains, longest {max(lengths.values())}")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        sys.exit(1)
