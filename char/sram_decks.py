"""SPICE decks that exercise the road memory at one corner."""

from pathlib import Path

import sram_netlist as netlist

RAMP = 0.8      # a 10-90% transition is 80% of the full ramp
START = 1.0     # first rising clock edge, ns


class Deck:
    def __init__(self, title, corner):
        self.corner = netlist.CORNERS[corner]
        self.vdd = self.corner["vdd"]
        self.lines = [f"* {title}",
                      f".lib {netlist.MODELS} {self.corner['process']}",
                      f".temp {self.corner['temp']}",
                      ".options klu method=gear reltol=1e-3"]
        self.measures = []

    def include_macro(self, kind, path, keep_rows=()):
        """The reduced flat copy that keeps keep_rows whole, or the input
        side without the bank, as instance xmem."""
        subcircuits = netlist.read_subcircuits()
        pins = [netlist.node(pin).lower() for pin in netlist.macro_pins(subcircuits)]
        self.lines.append(f".include {path}")
        if kind == "reduced":
            self.lines.append(f"xmem {' '.join(pins)} {netlist.CELL}_reduced")
            for row in keep_rows:
                for column in range(64):
                    high = (row + column) % 2 == 0
                    cell = f"xmem.xbank0__xbitcell_array__xbitcell_array__xbit_r{row}_c{column}"
                    q, q_bar = (self.vdd, 0.0) if high else (0.0, self.vdd)
                    self.lines.append(f".ic v({cell}__q)={q:.3f} v({cell}__q_bar)={q_bar:.3f}")
        else:
            self.lines.append(f"xmem {' '.join(pins)} {netlist.CELL}_inputs")
        self.lines.append(f"vsupply vccd1 0 {self.vdd}")
        self.lines.append("vground vssd1 0 0")

    def waveform(self, name, events, slew):
        """A source from (time, level) events; each change ramps from its time."""
        ramp = slew / RAMP
        points = []
        level = None
        for time, value in sorted(events):
            if level is None:
                points.append((0.0, value))
            elif value != level:
                points.append((time, level))
                points.append((time + ramp, value))
            level = value
        text = " ".join(f"{t:.5f}n {v * self.vdd:.4f}" for t, v in points)
        self.lines.append(f"v{name} {name} 0 PWL({text})")

    def clock(self, name, rises, highs, slew):
        events = [(0.0, 0)]
        for rise, high in zip(rises, highs):
            events += [(rise - slew / RAMP / 2, 1), (rise + high - slew / RAMP / 2, 0)]
        self.waveform(name, events, slew)

    def measure(self, text):
        self.measures.append(f".meas tran {text}")

    def write(self, path, stop, step=0.05, save=(), uic=False):
        lines = self.lines + self.measures
        lines.append(".save " + " ".join(f"v({name})" for name in save) if save else ".save none")
        lines.append(f".tran {step}n {stop:.4f}n" + (" uic" if uic else ""))
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")


READ_ROWS = (0, 127)     # rows of the two words that the benches read


# CONSTRAINT BENCH
# Every input register of the macro is tested at once, each pin with its
# own offset from the clock edge. A trial takes two edges: the first loads
# the opposite level with ample margin, the second is the one under test.
CONSTRAINT_PERIOD = 3.5
OBSERVED = {}
for _bit in range(32):
    OBSERVED[f"din0_{_bit}"] = ("clk0", f"xmem.bank_din0_{_bit}")
for _bit in range(4):
    OBSERVED[f"wmask0_{_bit}"] = ("clk0", f"xmem.bank_wmask0_{_bit}")
for _bit in range(8):
    OBSERVED[f"addr0_{_bit}"] = ("clk0", f"xmem.a0_{_bit}")
    OBSERVED[f"addr1_{_bit}"] = ("clk1", f"xmem.a1_{_bit}")
OBSERVED["csb0"] = ("clk0", "xmem.xcontrol0.cs_bar")
OBSERVED["web0"] = ("clk0", "xmem.xcontrol0.we_bar")
OBSERVED["csb1"] = ("clk1", "xmem.xcontrol1.cs_bar")


def constraint_bench(corner, reduced_netlist, kind, clock_slew, data_slew, offsets, held=None):
    """offsets[pin] is a list of (direction, offset) trials, direction 1 for a
    rising input. Setup offsets count before the edge, hold offsets after it.
    held gives the level of pins not under test (default: chip selects high,
    the others low). Returns the deck, its stop time and each trial's edge
    time."""
    deck = Deck(f"{kind} bench, {corner}, clock {clock_slew} ns, data {data_slew} ns", corner)
    deck.include_macro("inputs", reduced_netlist)
    trials = max(len(entries) for entries in offsets.values())
    period = CONSTRAINT_PERIOD
    rises = [START + k * period for k in range(2 * trials + 1)]
    for port in (0, 1):
        deck.clock(f"clk{port}", rises, [period / 2] * len(rises), clock_slew)
    vdd = deck.vdd
    mid = vdd / 2
    ramp = data_slew / RAMP
    edges = {}
    for pin, entries in offsets.items():
        clock, observed = OBSERVED[pin]
        events = []
        for trial, (direction, offset) in enumerate(entries):
            load_edge = rises[2 * trial]
            test_edge = rises[2 * trial + 1]
            final = direction
            if kind == "setup":
                # the opposite level is loaded, then the new one arrives offset ahead of the edge
                events.append((load_edge - period / 2, 1 - final))
                events.append((test_edge - offset - ramp / 2, final))
            else:
                # the new level is loaded, and the opposite one follows offset after the edge
                events.append((load_edge - period / 2, 1 - final))
                events.append((load_edge + period / 2, final))
                events.append((test_edge + offset - ramp / 2, 1 - final))
            window_end = test_edge + 0.9 * period
            deck.measure(f"q_{pin}_{trial} when v({observed})={mid} cross=last "
                         f"from={test_edge - 0.5:.4f}n to={window_end:.4f}n")
            deck.measure(f"v_{pin}_{trial} find v({observed}) at={window_end:.4f}n")
            edges[(pin, trial)] = test_edge
        deck.waveform(pin, events, data_slew)
    # pins not under test hold still
    for pin in OBSERVED:
        if pin not in offsets:
            level = (held or {}).get(pin, 1 if pin.startswith("csb") else 0)
            deck.waveform(pin, [(0.0, level)], data_slew)
    for port in (0, 1):
        for bit in range(32):
            deck.lines.append(f"rfloat{port}_{bit} dout{port}_{bit} 0 1e9")
    return deck, rises[-1] + period, edges


def capacitance_bench(corner, reduced_netlist):
    """Each input pin in turn ramps up and down while the others hold; the
    charge drawn from its source over each ramp gives its capacitance."""
    deck = Deck(f"input capacitance, {corner}", corner)
    deck.include_macro("inputs", reduced_netlist)
    pins = list(OBSERVED) + ["clk0", "clk1"]
    slot = 4.0
    ramp = 0.1
    for index, pin in enumerate(pins):
        start = 1.0 + index * slot
        events = [(0.0, 0), (start, 1), (start + slot / 2, 0)]
        deck.waveform(pin, events, ramp * RAMP)
        deck.measure(f"qrise_{pin} integ i(v{pin}) from={start - 0.2:.4f}n to={start + slot / 2 - 0.2:.4f}n")
        deck.measure(f"qfall_{pin} integ i(v{pin}) from={start + slot / 2 - 0.2:.4f}n to={start + slot - 0.2:.4f}n")
    for port in (0, 1):
        for bit in range(32):
            deck.lines.append(f"rfloat{port}_{bit} dout{port}_{bit} 0 1e9")
    return deck, 1.0 + len(pins) * slot + 0.5, pins


# PERIOD BENCH
# Both ports read the two words in turn with a clock of even duty cycle
# whose period shrinks from read to read. A read passes when every sampled
# bit holds its word at the rising edge that ends its cycle, where the
# capture register takes it.
PERIODS = [16.0, 14.0, 12.0, 11.0, 10.5, 10.0, 9.7, 9.259, 9.0, 8.5]


def period_bench(corner, reduced, periods=PERIODS, phases=None, title="period", rows=READ_ROWS):
    """phases, if given, are (high, low) pairs that replace the even split
    of each period. rows are the bit cell rows that the reduced netlist
    keeps whole."""
    deck = Deck(f"{title} bench, {corner}", corner)
    deck.include_macro("reduced", reduced, rows)
    word_a, word_b = 0x55555555, 0xAAAAAAAA
    slew = 0.15
    input_slew = 0.1
    if phases is None:
        phases = [(period / 2, period / 2) for period in periods]
    periods = [high + low for high, low in phases]
    highs = [8.0, 8.0] + [high for high, _ in phases] + [8.0]
    lengths = [16.0, 16.0] + periods + [16.0]
    rises = [START]
    for length in lengths:
        rises.append(rises[-1] + length)
    events = [(0.0, 0)]
    ramp = slew / RAMP
    for cycle, length in enumerate(lengths):
        events += [(rises[cycle] - ramp / 2, 1), (rises[cycle] + highs[cycle] - ramp / 2, 0)]
    for port in (0, 1):
        deck.waveform(f"clk{port}", events, slew)
    reads = len(periods)
    csb0 = [0, 0] + [0] * reads + [1]
    web0 = [0, 0] + [1] * reads + [1]
    din0 = [word_a, word_b] + [0] * reads + [0]
    addr0 = [0x00, 0xFF] + [0x00 if k % 2 else 0xFF for k in range(reads)] + [0x00]
    csb1 = [1, 1] + [0] * reads + [1]
    addr1 = [0x00, 0x00] + [0xFF if k % 2 else 0x00 for k in range(reads)] + [0x00]

    # inputs move at the falling edge before the cycle that takes them,
    # since the memory's hold after the rising edge exceeds 1 ns at ss
    def schedule(values):
        return [(0.0 if cycle == 0 else rises[cycle - 1] + highs[cycle - 1], value)
                for cycle, value in enumerate(values)]

    deck.waveform("csb0", schedule(csb0), input_slew)
    deck.waveform("web0", schedule(web0), input_slew)
    deck.waveform("csb1", schedule(csb1), input_slew)
    for bit in range(4):
        deck.waveform(f"wmask0_{bit}", [(0.0, 1)], input_slew)
    for bit in range(32):
        deck.waveform(f"din0_{bit}", schedule([(word >> bit) & 1 for word in din0]), input_slew)
    for bit in range(8):
        deck.waveform(f"addr0_{bit}", schedule([(a >> bit) & 1 for a in addr0]), input_slew)
        deck.waveform(f"addr1_{bit}", schedule([(a >> bit) & 1 for a in addr1]), input_slew)
    for port in (0, 1):
        for bit in range(32):
            deck.lines.append(f"cload{port}_{bit} dout{port}_{bit} 0 0.01p")
    # ngspice writes no measures beside a raw file in batch mode, so the
    # samples are taken from the saved waveforms of bits 0 and 1
    expected = []
    words = {0x00: word_a, 0xFF: word_b}
    for index, phase in enumerate(phases):
        cycle = 2 + index
        sample = rises[cycle + 1]
        for port, address in ((0, addr0[cycle]), (1, addr1[cycle])):
            for bit in (0, 1):
                expected.append((f"dout{port}_{bit}", sample, (words[address] >> bit) & 1, port, phase))
    return deck, rises[-1] + 1.0, expected, rises


# DESIGN-PHASE BENCH
# The memory clocked as the design clocks it: port 1 on a shaped copy of clk
# (it rises with clk and falls after a chain of delay cells) at 9.259 ns, and
# port 0 on clk divided by two, 18.518 ns with an even duty cycle. Port 0
# writes and reads; port 1 reads every cycle. Each read is judged at the
# edge that captures it in the design: the next rise of its own clock. The
# dout bits carry five loads, six or seven bits each, so one deck gives a column
# of the delay table.
DESIGN_PERIOD = 9.259
# the shaped clock's high phase by the kit's Liberty of the delay chain
# (3 x clkdlybuf4s50_1, clkdlybuf4s25_1, and2b_1)
SHAPED_HIGH = {"ss": 2.93, "tt": 1.68, "ff": 1.12}
# pF, six or seven bits each (load_of_bit); 0.01 pF as well, since a word
# drifts up with its bit line before the sense enable and at light loads
# crosses 50% on that drift, so the delay steps between 0.005 and 0.02 pF
DESIGN_LOADS = (0.005, 0.01, 0.02, 0.05, 0.1)
WORD_A, WORD_B = 0x55555555, 0xAAAAAAAA
INPUT_SLEW = 0.1


def load_of_bit(loads, bit):
    return loads[bit * len(loads) // 32]


def design_plan(corner, margins=(0.85, 0.70)):
    """The design's sequence: port 0 cycles (high, low, op) with op None,
    ("W", address, word) or ("R", address), and port 1 cycles (high, low,
    address or None, label). The first port 0 cycle is idle and lets the
    circuit settle (at ff the deck starts from its initial conditions)."""
    half = DESIGN_PERIOD
    high = SHAPED_HIGH[corner]
    # each port reads one address in two cycles running, as well as the
    # other address after it: a word returns to zero sooner when the next
    # read takes the same word (2.4 ns against 4.5 ns after the edge on
    # port 1 at ss)
    port0_ops = [None,
                 ("W", 0x00, WORD_A), ("W", 0xFF, WORD_B), ("R", 0x00), ("R", 0xFF),
                 ("W", 0x00, WORD_B), ("W", 0xFF, WORD_A), ("R", 0x00), ("R", 0x00),
                 ("R", 0xFF), ("R", 0xFF), None]
    port0 = [(half, half, op) for op in port0_ops]
    # port 1 reads the address that port 0 does not write in the same cycle
    reads1 = [None, None, None, None,
              0x00, 0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF, 0xFF,
              0x00, 0x00, 0xFF, 0x00, 0xFF, 0x00]
    port1 = [(high, DESIGN_PERIOD - high, address, "nominal") for address in reads1]
    for share in margins:
        port1 += [(share * high, DESIGN_PERIOD - share * high, address, f"high x{share:.2f}")
                  for address in (0xFF, 0x00)]
    port1 += [(high, DESIGN_PERIOD - high, None, "end")] * 4
    return port0, port1


def clocked_bench(corner, reduced, clock_slew, port0, port1, loads=DESIGN_LOADS, title="design phase",
                  rows=READ_ROWS, tail=8.0):
    """A deck with clk0 and clk1 driven apart from their cycle lists (see
    design_plan). Returns the deck, its stop time, each read (port, cycle,
    label, address, expected word, rise, fall, capture edge) and the rises
    of both clocks."""
    deck = Deck(f"{title} bench, {corner}, clock transition {clock_slew} ns", corner)
    deck.include_macro("reduced", reduced, rows)
    rises = {}
    for port, cycles in ((0, port0), (1, port1)):
        times = [START]
        for high, low, *_ in cycles:
            times.append(times[-1] + high + low)
        rises[port] = times
        deck.clock(f"clk{port}", times[:-1], [cycle[0] for cycle in cycles], clock_slew)
    stop = min(rises[0][-1], rises[1][-1])

    # what each address holds when: a write counts from the end of its cycle
    writes = []
    for cycle, (high, low, op) in enumerate(port0):
        if op is not None and op[0] == "W":
            writes.append((rises[0][cycle], rises[0][cycle + 1], op[1], op[2]))

    def content(address, start, end):
        word = None
        for begin, finish, target, value in writes:
            if target != address:
                continue
            if finish <= start + 1e-6:
                word = value
            elif begin < end - 1e-6:
                raise ValueError(f"port 1 reads address {address:#x} while port 0 writes it")
        if word is None:
            raise ValueError(f"address {address:#x} is read before it is written")
        return word

    reads = []
    for cycle, (high, low, op) in enumerate(port0):
        if op is not None and op[0] == "R":
            start = rises[0][cycle]
            reads.append({"port": 0, "cycle": cycle, "label": "divided", "address": op[1],
                          "word": content(op[1], start, start + high + low), "rise": start,
                          "fall": start + high, "capture": rises[0][cycle + 1]})
    for cycle, (high, low, address, label) in enumerate(port1):
        if address is not None:
            start = rises[1][cycle]
            reads.append({"port": 1, "cycle": cycle, "label": label, "address": address,
                          "word": content(address, start, start + high + low), "rise": start,
                          "fall": start + high, "capture": rises[1][cycle + 1]})
    # the deck ends tail ns after the last capture, time for the word's return to zero
    last = max(read["capture"] for read in reads)
    if last + tail > stop:
        raise ValueError(f"the clock lists end before {last + tail:.3f} ns")
    stop = last + tail

    # inputs move at the falling edge of the cycle before the one that takes them
    def schedule(port, cycles, values):
        events = []
        for cycle, value in enumerate(values):
            at = 0.0 if cycle == 0 else rises[port][cycle - 1] + cycles[cycle - 1][0]
            events.append((at, value))
        return events

    ops = [cycle[2] for cycle in port0]
    csb0 = [1 if op is None else 0 for op in ops]
    web0 = [0 if op is not None and op[0] == "W" else 1 for op in ops]
    addr0 = [0 if op is None else op[1] for op in ops]
    din0 = []
    for op in ops:
        din0.append(op[2] if op is not None and op[0] == "W" else (din0[-1] if din0 else 0))
    addresses1 = [cycle[2] for cycle in port1]
    csb1 = [1 if address is None else 0 for address in addresses1]
    addr1 = []
    for address in addresses1:
        addr1.append(address if address is not None else (addr1[-1] if addr1 else 0))
    deck.waveform("csb0", schedule(0, port0, csb0), INPUT_SLEW)
    deck.waveform("web0", schedule(0, port0, web0), INPUT_SLEW)
    deck.waveform("csb1", schedule(1, port1, csb1), INPUT_SLEW)
    for bit in range(4):
        deck.waveform(f"wmask0_{bit}", [(0.0, 1)], INPUT_SLEW)
    for bit in range(32):
        deck.waveform(f"din0_{bit}", schedule(0, port0, [(word >> bit) & 1 for word in din0]), INPUT_SLEW)
    for bit in range(8):
        deck.waveform(f"addr0_{bit}", schedule(0, port0, [(a >> bit) & 1 for a in addr0]), INPUT_SLEW)
        deck.waveform(f"addr1_{bit}", schedule(1, port1, [(a >> bit) & 1 for a in addr1]), INPUT_SLEW)
    for port in (0, 1):
        for bit in range(32):
            deck.lines.append(f"cload{port}_{bit} dout{port}_{bit} 0 {load_of_bit(loads, bit)}p")
    return deck, stop, reads, rises


DESIGN_SAVE = (["clk0", "clk1", "xmem.s_en0", "xmem.s_en1", "xmem.wl_en0", "xmem.wl_en1"]
               + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(32)])
