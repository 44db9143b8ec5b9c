"""Characterizes the road memory at one corner with ngspice and writes its measurements."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_decks as decks  # noqa: E402
import sram_netlist as netlist  # noqa: E402

PERIOD = 9.259
MEASURE = re.compile(r"^(\w+)\s*=\s*([-+0-9.eE]+)")


def run_deck(deck_path):
    """Runs one deck; returns its measures (in seconds) and its run time."""
    log = deck_path.with_suffix(".log")
    # the kit's ngspice settings, which ngspice reads from the run folder
    init = deck_path.parent / ".spiceinit"
    init.write_text((netlist.KIT / "libs.tech/combined/spinit").read_text())
    began = time.time()
    with open(log, "w") as output:
        result = subprocess.run(["ngspice", "-b", deck_path.name], cwd=deck_path.parent,
                                stdout=output, stderr=subprocess.STDOUT)
    elapsed = time.time() - began
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "Transient solution failed" in text or "simulation(s) aborted" in text:
        raise RuntimeError(f"{deck_path}: ngspice failed (exit {result.returncode}), see {log}")
    values = {}
    for line in text.splitlines():
        match = MEASURE.match(line.strip())
        if match:
            values[match.group(1).lower()] = float(match.group(2))
    return values, elapsed


# CONSTRAINTS
# Setup and hold of every input register, by pin group, found in two passes
# of trials: a coarse scan, then a fine one across the step where the coarse
# scan first failed. A trial passes when the register takes the right level
# and its clock-to-output delay is at most 10% over that of the widest trial.
COARSE = {"setup": [-1.0 + 0.1 * k for k in range(23)], "hold": [-1.0 + 0.1 * k for k in range(23)]}
PUSH_OUT = 1.10


def pin_group(pin):
    return pin.rsplit("_", 1)[0] if pin[-1].isdigit() and "_" in pin else pin


def judge_trials(values, edges, pin, trials, kind, vdd):
    """Per constrained direction, the offsets that pass."""
    delays = {}
    for trial, (direction, offset) in enumerate(trials):
        crossing = values.get(f"q_{pin}_{trial}".lower())
        level = values.get(f"v_{pin}_{trial}".lower())
        if level is None:
            raise RuntimeError(f"{kind} bench: no level of {pin} in trial {trial}")
        correct = (level > 0.9 * vdd) if direction else (level < 0.1 * vdd)
        delay = (crossing - edges[(pin, trial)] * 1e-9) * 1e9 if crossing is not None else None
        delays[trial] = (direction, offset, correct, delay)
    passing = {}
    for direction in (0, 1):
        runs = sorted((entry for entry in delays.values() if entry[0] == direction), key=lambda e: -e[1])
        if not runs:
            continue
        reference = runs[0][3]
        if not runs[0][2] or reference is None:
            raise RuntimeError(f"{kind} bench: {pin} fails even at {runs[0][1]:.3f} ns")
        constrained = direction if kind == "setup" else 1 - direction
        edge = "rise" if constrained else "fall"
        good = []
        for _, offset, correct, delay in runs:
            if correct and delay is not None and delay <= PUSH_OUT * reference:
                good.append(offset)
            else:
                break
        passing[edge] = good
    return passing


def constraint_bench_run(corner, out, inputs, kind, clock_slew, data_slew, offsets_by_pin, tag, held=None):
    deck, stop, edges = decks.constraint_bench(corner, inputs, kind, clock_slew, data_slew, offsets_by_pin, held)
    path = out / f"{kind}_{clock_slew:.3f}_{data_slew:.3f}_{tag}.sp"
    deck.write(path, stop)
    values, elapsed = run_deck(path)
    vdd = netlist.CORNERS[corner]["vdd"]
    return {pin: judge_trials(values, edges, pin, trials, kind, vdd) for pin, trials in offsets_by_pin.items()}, elapsed


# The chip selects are tested in decks of their own. Tested beside the
# other pins, a chip select that fails a trial leaves its port deselected
# and changes what the port's other registers do in the trials that
# follow: in R30 and again in this bench at tt the hold of addr1 and csb1
# failed in the fine scan at an offset that had passed in the coarse one.
# The other pins are tested with both ports selected, as they are used.
PIN_SETS = {"data": ([pin for pin in decks.OBSERVED if not pin.startswith("csb")], {"csb0": 0, "csb1": 0}),
            "select": ([pin for pin in decks.OBSERVED if pin.startswith("csb")], None)}


def constraint_point(corner, out, inputs, kind, clock_slew, data_slew, pin_set):
    """(the constraint of each pin group, by edge; contradictions between
    the scans; run time) for one kind and set of pins."""
    pins, held = PIN_SETS[pin_set]
    coarse = COARSE[kind]
    step = coarse[1] - coarse[0]
    trials = [(direction, offset) for direction in (1, 0) for offset in coarse]
    first, seconds = constraint_bench_run(corner, out, inputs, kind, clock_slew, data_slew,
                                          {pin: trials for pin in pins}, f"coarse_{pin_set}", held)
    fine_trials = {}
    lows = {}
    for pin in pins:
        entries = []
        for direction in (1, 0):
            constrained = direction if kind == "setup" else 1 - direction
            edge = "rise" if constrained else "fall"
            good = first[pin][edge]
            if not good:
                raise RuntimeError(f"{kind} at {clock_slew}/{data_slew}: {pin} passed no coarse trial")
            low = min(good)
            if low <= coarse[0] + 1e-9:
                raise RuntimeError(f"{kind} at {clock_slew}/{data_slew}: {pin} passes at the scan's end")
            lows[(pin, edge)] = low
            entries += [(direction, low - step + step * k / 10) for k in range(11)]
            # one coarse step above, where a trial that passed the coarse scan
            # at its limit of push-out may fail the fine one by a hair
            entries.append((direction, low + step))
            entries.append((direction, max(coarse)))
        fine_trials[pin] = entries
    second, more = constraint_bench_run(corner, out, inputs, kind, clock_slew, data_slew, fine_trials,
                                        f"fine_{pin_set}", held)
    # where the fine scan failed at the coarse limit and passed a coarse step
    # above, scan that step finely too
    steps = {}
    for pin in pins:
        for direction in (1, 0):
            constrained = direction if kind == "setup" else 1 - direction
            edge = "rise" if constrained else "fall"
            if abs(min(second[pin][edge]) - (lows[(pin, edge)] + step)) < 1e-9:
                steps.setdefault(pin, []).extend(
                    [(direction, lows[(pin, edge)] + step * k / 10) for k in range(1, 11)]
                    + [(direction, max(coarse))])
    if steps:
        third, extra = constraint_bench_run(corner, out, inputs, kind, clock_slew, data_slew, steps,
                                            f"step_{pin_set}", held)
        more += extra
        for pin, result in third.items():
            for edge, good in result.items():
                if good and min(good) < min(second[pin][edge]):
                    second[pin][edge] = good
    groups = {}
    contradictions = []
    marginal = []
    for pin in pins:
        group = pin_group(pin)
        for edge in ("rise", "fall"):
            value = min(second[pin][edge])
            if value > lows[(pin, edge)] + step + 1e-9:
                # the fine scan failed a coarse step above where the coarse one passed
                contradictions.append(f"{pin} {edge}: coarse {lows[(pin, edge)]:.3f}, fine {value:.3f}")
            elif value > lows[(pin, edge)] + 1e-9:
                marginal.append(f"{pin} {edge}: coarse {lows[(pin, edge)]:.3f}, fine {value:.3f}")
            groups.setdefault(group, {}).setdefault(edge, value)
            groups[group][edge] = max(groups[group][edge], value)
    return groups, contradictions, marginal, seconds + more


def constraints(corner, out, jobs, clock_slew, data_slew):
    inputs = out / "inputs.sp"
    netlist.input_side(netlist.read_subcircuits(), inputs)
    results = {"clock_slew_ns": clock_slew, "data_slew_ns": data_slew, "seconds": 0.0,
               "pin_sets": list(PIN_SETS), "contradictions": [], "marginal": []}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {(kind, pin_set): pool.submit(constraint_point, corner, out, inputs, kind, clock_slew,
                                                data_slew, pin_set)
                   for kind in ("setup", "hold") for pin_set in PIN_SETS}
        for (kind, pin_set), future in futures.items():
            groups, contradictions, marginal, elapsed = future.result()
            results.setdefault(kind, {}).update(groups)
            results["contradictions"] += [f"{kind} {text}" for text in contradictions]
            results["marginal"] += [f"{kind} {text}" for text in marginal]
            results["seconds"] += elapsed
    return results


def capacitances(corner, out):
    inputs = out / "inputs.sp"
    if not inputs.exists():
        netlist.input_side(netlist.read_subcircuits(), inputs)
    deck, stop, pins = decks.capacitance_bench(corner, inputs)
    path = out / "capacitance.sp"
    deck.write(path, stop)
    values, _ = run_deck(path)
    vdd = netlist.CORNERS[corner]["vdd"]
    result = {}
    for pin in pins:
        rise = values.get(f"qrise_{pin}")
        fall = values.get(f"qfall_{pin}")
        if rise is None or fall is None:
            raise RuntimeError(f"capacitance bench: no charge on {pin}")
        capacitance = (abs(rise) + abs(fall)) / 2 / vdd * 1e12
        group = pin_group(pin) if not pin.startswith("clk") else pin
        result[group] = max(result.get(group, 0.0), capacitance)
    return result


# PERIOD
# The decisive bench: reads at a shrinking period with an even duty cycle,
# each judged at the rising edge that ends it, and the read's internal
# timing taken from the waveforms of the cycle at the design's period.
PERIOD_SAVE = ["clk1", "clk0", "xmem.s_en1", "xmem.wl_en1", "xmem.p_en_bar1", "xmem.s_en0", "xmem.wl_en0",
               "dout1_0", "dout1_1", "dout0_0", "dout0_1", "xmem.rbl_bl1", "xmem.clk_buf1", "xmem.a1_1", "xmem.a1_7"]


def read_raw(path):
    """Time and node voltages from ngspice's binary raw file."""
    data = Path(path).read_bytes()
    split = data.index(b"Binary:\n")
    header = data[:split].decode().splitlines()
    count = int(next(line for line in header if line.startswith("No. Variables")).split(":")[1])
    first = header.index("Variables:") + 1
    names = [header[first + k].split()[1].lower() for k in range(count)]
    body = data[split + 8:]
    points = len(body) // (8 * count)
    values = numpy.frombuffer(body[:points * 8 * count], dtype=numpy.float64).reshape(points, count)
    return {name: values[:, index] for index, name in enumerate(names)}


def crossings(time, wave, level, start, stop, falling_only=False):
    found = []
    for k in range(1, len(time)):
        if time[k] < start or time[k - 1] > stop:
            continue
        if falling_only and wave[k] > wave[k - 1]:
            continue
        if (wave[k - 1] - level) * (wave[k] - level) < 0:
            found.append(time[k - 1] + (level - wave[k - 1]) / (wave[k] - wave[k - 1]) * (time[k] - time[k - 1]))
    return found


# The low phase that a read needs, with the high phase at half the period,
# and the high phase that it needs, with a low phase that is ample
HALF = PERIOD / 2
PHASES = {
    "low": [(HALF, low) for low in (7.0, 6.5, 6.0, 5.6, 5.3, 5.0, 4.8, HALF)],
    "high": [(high, 7.0) for high in (HALF, 4.0, 3.5, 3.0, 2.6, 2.2, 1.8, 1.4)],
    # below the smallest step of the high scan, for a shaped clock at ff
    "short": [(high, 7.0) for high in (1.4, 1.2, 1.0, 0.8, 0.6)],
    # the design's period split unevenly, as a shaped clock would split it
    "shaped": [(high, PERIOD - high) for high in (3.6, 3.3, 3.0, 2.8, 2.6, 2.4)],
    # below the low scan's smallest step, for tt and ff, where it passed
    "low_short": [(HALF, low) for low in (HALF, 4.2, 3.8, 3.4, 3.0, 2.6)],
}


def period_run(corner, out, reduced, phase=None):
    if phase is None:
        deck, stop, expected, rises = decks.period_bench(corner, reduced)
        name = "period"
    else:
        deck, stop, expected, rises = decks.period_bench(corner, reduced, phases=PHASES[phase],
                                                         title=f"{phase} phase")
        name = f"phase_{phase}"
    path = out / f"{name}.sp"
    # At ff the operating point of the reduced netlist took over 15 minutes
    # of gmin stepping, so its decks start from the initial conditions and
    # the two writes at 16 ns let the circuit settle.
    deck.write(path, stop, save=PERIOD_SAVE, uic=corner == "ff")
    log = path.with_suffix(".log")
    init = out / ".spiceinit"
    init.write_text((netlist.KIT / "libs.tech/combined/spinit").read_text())
    began = time.time()
    with open(log, "w") as output:
        result = subprocess.run(["ngspice", "-b", "-r", f"{name}.raw", path.name], cwd=out,
                                stdout=output, stderr=subprocess.STDOUT)
    elapsed = time.time() - began
    if result.returncode != 0:
        raise RuntimeError(f"{path}: ngspice failed (exit {result.returncode})")
    return period_results(corner, out, expected, rises, elapsed, name)


def period_results(corner, out, expected, rises, elapsed, name="period"):
    waves = read_raw(out / f"{name}.raw")
    time_ns = waves["time"] * 1e9
    vdd = netlist.CORNERS[corner]["vdd"]
    outcome = {}
    for node, sample, bit_value, port, (high, low) in expected:
        if sample > time_ns[-1]:
            raise RuntimeError(f"{name} bench at {corner}: the waveforms end before {sample} ns")
        level = float(numpy.interp(sample, time_ns, waves[f"v({node})"]))
        correct = level > 0.9 * vdd if bit_value else level < 0.1 * vdd
        key = f"high {high:.3f} low {low:.3f}/port{port}"
        outcome[key] = outcome.get(key, True) and correct
    if name != "period":
        return {"seconds": elapsed, "passed": outcome, "rises_ns": rises}
    mid = vdd / 2
    # the read at the design's period: its falling edge and the next rise
    index = decks.PERIODS.index(PERIOD)
    rise = rises[2 + index]
    fall = rise + PERIOD / 2
    following = rises[3 + index]
    timing = {}
    for node, label in (("v(xmem.wl_en1)", "word_line_enable"), ("v(xmem.s_en1)", "sense_enable")):
        found = [t for t in crossings(time_ns, waves[node], mid, fall - 0.2, following + PERIOD)
                 if t > fall - 0.2]
        timing[f"{label}_after_fall_ns"] = found[0] - fall if found else None
    for bit in (0, 1):
        wave = waves[f"v(dout1_{bit})"]
        found = crossings(time_ns, wave, mid, fall - 0.2, following + PERIOD / 2)
        timing[f"dout1_{bit}_crossings_after_fall_ns"] = [t - fall for t in found]
        # how long a one stays above 90% of the supply after the next rise
        leaves = crossings(time_ns, wave, 0.9 * vdd, following - 0.2, following + PERIOD / 2, falling_only=True)
        timing[f"dout1_{bit}_leaves_90pct_after_next_rise_ns"] = [t - following for t in leaves]
    timing["next_rise_after_fall_ns"] = following - fall
    return {"seconds": elapsed, "passed": outcome, "design_period_read": timing, "rises_ns": rises}


# DESIGN PHASE
# The memory on the design's clocks (sram_decks.design_plan): every read
# judged at the edge that captures it, and from the reads of ones the
# delay after the falling edge, the rising transition, the margin to the
# capture edge and the return to zero after it, by load.
def run_raw(out, deck, name, stop, save, uic):
    """Writes and runs one deck that saves save into name.raw; returns its run time."""
    path = out / f"{name}.sp"
    deck.write(path, stop, save=save, uic=uic)
    init = out / ".spiceinit"
    init.write_text((netlist.KIT / "libs.tech/combined/spinit").read_text())
    began = time.time()
    with open(path.with_suffix(".log"), "w") as output:
        result = subprocess.run(["ngspice", "-b", "-r", f"{name}.raw", path.name], cwd=out,
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{path}: ngspice failed (exit {result.returncode})")
    return time.time() - began


def first_crossing(time_ns, wave, level, start, stop, rising):
    """The first time after start (and before stop) that wave crosses level in one direction."""
    above = wave > level
    begin = int(numpy.searchsorted(time_ns, start))
    end = int(numpy.searchsorted(time_ns, stop))
    for k in range(max(begin, 1), min(end + 1, len(time_ns))):
        if above[k] != above[k - 1] and above[k] == rising:
            return float(time_ns[k - 1] + (level - wave[k - 1]) / (wave[k] - wave[k - 1]) * (time_ns[k] - time_ns[k - 1]))
    return None


def last_crossing(time_ns, wave, level, start, stop, rising):
    """The last time before stop (and after start) that wave crosses level in one direction."""
    begin = int(numpy.searchsorted(time_ns, start))
    end = int(numpy.searchsorted(time_ns, stop))
    above = wave[max(begin - 1, 0):end + 1] > level
    for k in range(len(above) - 1, 0, -1):
        if above[k] != above[k - 1] and above[k] == rising:
            index = max(begin - 1, 0) + k
            t = float(time_ns[index - 1] + (level - wave[index - 1]) / (wave[index] - wave[index - 1])
                      * (time_ns[index] - time_ns[index - 1]))
            return t if start <= t <= stop else None
    return None


def read_events(time_ns, waves, read, bit, vdd, loads, sense):
    """The events of one bit that reads a one, in ns: its rise after the
    falling edge (the last rise through 50% before the capture edge, since
    a one read in the cycle before may still be returning to zero) and its
    return to zero after the capture edge. An event that the waveform does
    not show (the word never fell below 50% between two ones) is left out.
    The read's delay is taken at the later of the word's 50% and the sense
    enable (sense, ns): before the sense enable the word only follows its
    bit line (at 5 fF it passes 50% up to 0.65 ns earlier at ss), which no
    read can count on, and taken there the delay steps between 5 and
    7.5 fF, where a table can't follow it."""
    wave = waves[f"v(dout{read['port']}_{bit})"]
    fall, capture = read["fall"], read["capture"]
    event = {"bit": bit, "load_pf": decks.load_of_bit(loads, bit)}
    middle = last_crossing(time_ns, wave, 0.5 * vdd, fall - 0.2, capture, True)
    if middle is None:
        return event
    event["word_50_ns"] = middle - fall
    event["delay_ns"] = max(middle, sense if sense is not None else middle) - fall
    event["margin_50_ns"] = capture - middle
    low = last_crossing(time_ns, wave, 0.1 * vdd, fall - 0.2, middle, True)
    high = first_crossing(time_ns, wave, 0.9 * vdd, middle, capture + 1.0, True)
    if high is None:
        return event
    event["margin_90_ns"] = capture - high
    if low is not None:
        # 10% to 90%, the 10% point on the bit-line drift: slower than the
        # sensed edge, so the capture register's setup is taken on the safe side
        event["rise_transition_ns"] = high - low
    # port 0's word may take 9 ns to return to zero at 0.1 pF at ss
    window = capture + 15.0
    drop = {pct: first_crossing(time_ns, wave, pct / 100 * vdd, high, window, False) for pct in (90, 50, 10)}
    if drop[90] is not None and drop[50] is not None:
        event["return_90_ns"] = drop[90] - capture
        event["return_50_ns"] = drop[50] - capture
        # the fall's transition from its upper half, twice 90% to 50%: below
        # that a return may stall where the next read begins (10.9 ns from
        # 90% to 10% once at ff), which is no edge that a register sees
        event["fall_transition_ns"] = 2.0 * (drop[50] - drop[90])
        if drop[10] is not None:
            event["fall_90_10_ns"] = drop[10] - drop[90]
    return event


def judge_reads(time_ns, waves, reads, vdd, loads):
    """Each read with its verdict at its capture edge and its bits' events."""
    judged = []
    for read in reads:
        port = read["port"]
        # the sense enable's last rise before the capture edge
        sense = last_crossing(time_ns, waves[f"v(xmem.s_en{port})"], vdd / 2, read["fall"] - 0.2,
                              read["capture"], True)
        wrong = []
        events = []
        for bit in range(32):
            value = (read["word"] >> bit) & 1
            level = float(numpy.interp(read["capture"], time_ns, waves[f"v(dout{read['port']}_{bit})"]))
            if not (level > 0.9 * vdd if value else level < 0.1 * vdd):
                wrong.append(bit)
            if value:
                events.append(read_events(time_ns, waves, read, bit, vdd, loads, sense))
        judged.append({**{key: read[key] for key in ("port", "cycle", "label", "rise", "fall", "capture")},
                       "address": f"{read['address']:#04x}", "word": f"{read['word']:#010x}",
                       "passed": not wrong, "wrong_bits": wrong,
                       "sense_enable_after_fall_ns": None if sense is None else sense - read["fall"],
                       "bits": events})
    return judged


def median(values):
    return float(numpy.median(values))


def summarize_reads(judged, loads, labels):
    """Per port and load, over the reads of the given labels: the latest
    read and the earliest return to zero, the median transitions (a word
    drifts up with its bit line before the sense enable and then rises
    sharply, and a return may stall where the next read begins, so single
    transitions scatter; the fall is that of the ones that return soonest),
    and how many ones gave each figure."""
    summary = {}
    for port in (0, 1):
        chosen = [read for read in judged if read["port"] == port and read["label"] in labels]
        rows = []
        for load in loads:
            events = [event for read in chosen for event in read["bits"] if event["load_pf"] == load]
            row = {"load_pf": load, "ones": len(events),
                   "passed": not any(decks.load_of_bit(loads, bit) == load
                                     for read in chosen for bit in read["wrong_bits"])}
            for key, pick in (("delay_ns", max), ("word_50_ns", max), ("rise_transition_ns", median),
                              ("margin_90_ns", min),
                              ("margin_50_ns", min), ("return_50_ns", min), ("return_90_ns", min),
                              ("fall_transition_ns", median)):
                values = [event[key] for event in events if key in event]
                if not values:
                    raise RuntimeError(f"port {port} at {load} pF: no one shows {key}")
                row[key] = pick(values)
                row[f"{key}_count"] = len(values)
                if key == "fall_transition_ns":
                    # the fall of the ones that return soonest, which the min arc times
                    soonest = min(event["return_50_ns"] for event in events if "return_50_ns" in event)
                    paired = [event[key] for event in events
                              if key in event and event["return_50_ns"] <= soonest + 0.05]
                    if paired:
                        row[key] = median(paired)
                row[key.replace("_ns", "_range_ns")] = [min(values), max(values)]
            rows.append(row)
        senses = [read["sense_enable_after_fall_ns"] for read in chosen]
        summary[f"port{port}"] = {"reads": len(chosen), "passed": all(read["passed"] for read in chosen),
                                  "sense_enable_after_fall_ns": max(senses) if None not in senses else None,
                                  "by_load": rows}
    return summary


def design_run(corner, out, reduced, clock_slew, name="design", port0=None, port1=None,
               loads=decks.DESIGN_LOADS, reuse=False):
    """reuse: judge the waveforms of a finished deck again, without ngspice."""
    if port0 is None:
        port0, port1 = decks.design_plan(corner)
    deck, stop, reads, rises = decks.clocked_bench(corner, reduced, clock_slew, port0, port1, loads)
    if reuse:
        previous = out / "measured.json"
        elapsed = json.loads(previous.read_text())["design"]["seconds"] if previous.exists() else None
    else:
        elapsed = run_raw(out, deck, name, stop, decks.DESIGN_SAVE, uic=corner == "ff")
    return design_results(corner, out, name, reads, loads, elapsed, clock_slew, port1)


def design_results(corner, out, name, reads, loads, elapsed, clock_slew, port1):
    waves = read_raw(out / f"{name}.raw")
    time_ns = waves["time"] * 1e9
    if time_ns[-1] < max(read["capture"] for read in reads) + 1.0:
        raise RuntimeError(f"{name} at {corner}: the waveforms end at {time_ns[-1]:.3f} ns")
    vdd = netlist.CORNERS[corner]["vdd"]
    judged = judge_reads(time_ns, waves, reads, vdd, loads)
    labels = sorted({read["label"] for read in judged})
    return {"seconds": elapsed, "clock_slew_ns": clock_slew, "loads_pf": list(loads),
            "shaped_high_ns": port1[0][0] if port1 else None,
            "passed": {label: all(read["passed"] for read in judged if read["label"] == label) for label in labels},
            "nominal": summarize_reads(judged, loads, ("nominal", "divided")),
            "reads": judged}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=netlist.CORNERS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="constraint decks at once")
    parser.add_argument("--benches", nargs="+", required=True,
                        choices=["period", "design", "constraints", "capacitance"]
                        + [f"phase_{phase}" for phase in PHASES])
    parser.add_argument("--clock-slew", type=float, default=0.05, help="ns, 10-90%%, of the design bench's clocks")
    parser.add_argument("--reuse", action="store_true",
                        help="design bench: judge the finished deck's waveforms again, without ngspice")
    parser.add_argument("--constraint-slews", nargs=2, type=float, default=[0.15, 0.15],
                        metavar=("CLOCK", "DATA"), help="ns, 10-90%%, of the constraint benches")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    new = {"corner": args.corner, **netlist.CORNERS[args.corner], "period_ns": PERIOD}
    if args.reuse and args.benches != ["design"]:
        sys.exit("--reuse serves the design bench alone")
    if args.reuse:
        reduced = out / "reduced.sp"
    elif any(bench in ("period", "design") or bench.startswith("phase_") for bench in args.benches):
        reduced = out / "reduced.sp"
        staging = reduced.with_suffix(f".{os.getpid()}")
        before, after = netlist.reduced_netlist(staging, decks.READ_ROWS)
        os.replace(staging, reduced)
        new["netlist"] = {"devices_whole": before, "devices_reduced": after, "rows_whole": list(decks.READ_ROWS)}
    if "period" in args.benches:
        new["period"] = period_run(args.corner, out, reduced)
    if "design" in args.benches:
        new["design"] = design_run(args.corner, out, reduced, args.clock_slew, reuse=args.reuse)
    for phase in PHASES:
        if f"phase_{phase}" in args.benches:
            new[f"phase_{phase}"] = period_run(args.corner, out, reduced, phase)
    if "constraints" in args.benches:
        # one entry for each pair of clock and data transitions, kept beside
        # those of earlier runs in the same folder
        slews = "{:.3f}/{:.3f}".format(*args.constraint_slews)
        new["constraints"] = {slews: constraints(args.corner, out, args.jobs, *args.constraint_slews)}
    if "capacitance" in args.benches:
        new["capacitance_pf"] = capacitances(args.corner, out)

    # benches of one corner may run apart, each adding its results to the
    # corner's file
    record = out / "measured.json"
    measured = json.loads(record.read_text()) if record.exists() else {}
    if measured and measured.get("corner") != args.corner:
        sys.exit(f"{record} holds corner {measured.get('corner')}")
    if "constraints" in new and isinstance(measured.get("constraints"), dict):
        new["constraints"] = {**{key: value for key, value in measured["constraints"].items() if "/" in key},
                              **new["constraints"]}
    measured.update(new)
    staging = record.with_suffix(f".{os.getpid()}")
    staging.write_text(json.dumps(measured, indent=1) + "\n")
    os.replace(staging, record)


if __name__ == "__main__":
    main()
