"""Runs characterization jobs in the background with at most LIMIT ngspice
decks at once on the machine, counting decks that others started too.

Each job is NAME=COMMAND with an optional weight (the decks that it runs at
once) as NAME:WEIGHT=COMMAND. A job's output goes to LOGS/NAME.log, and a job
that runs over --minutes is stopped. Exits non-zero if any job failed."""

import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path


def processes():
    """pid -> (parent pid, command name) of every process."""
    table = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            name = (entry / "comm").read_text().strip()
        except (OSError, IndexError):
            continue
        table[int(entry.name)] = (int(fields[1]), name)
    return table


def decks_under(table, root):
    """ngspice processes that descend from root."""
    count = 0
    for pid, (_, name) in table.items():
        if name != "ngspice":
            continue
        parent = pid
        while parent in table and parent != root:
            parent = table[parent][0]
        count += parent == root
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", nargs="+", help="NAME[:WEIGHT]=COMMAND")
    parser.add_argument("--limit", type=int, default=6, help="ngspice decks at once on the machine")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--minutes", type=float, default=150.0, help="time limit of each job")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    waiting = []
    for job in args.jobs:
        head, command = job.split("=", 1)
        name, _, weight = head.partition(":")
        waiting.append((name, int(weight or 1), command))
    running = {}
    failed = []
    while waiting or running:
        for name, (process, weight, began) in list(running.items()):
            code = process.poll()
            if code is None and time.time() - began > args.minutes * 60:
                os.killpg(process.pid, signal.SIGTERM)
                print(f"{name}: stopped after {args.minutes:.0f} minutes", flush=True)
                code = process.wait()
            if code is not None:
                minutes = (time.time() - began) / 60
                print(f"{name}: exit {code} after {minutes:.1f} minutes", flush=True)
                if code:
                    failed.append(name)
                del running[name]
        table = processes()
        busy = sum(1 for _, name in table.values() if name == "ngspice")
        # a job that has not yet started all its decks holds their places
        busy += sum(max(0, weight - decks_under(table, process.pid))
                    for process, weight, _ in running.values())
        while waiting and busy + waiting[0][1] <= args.limit:
            name, weight, command = waiting.pop(0)
            log = open(logs / f"{name}.log", "w")
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            running[name] = (process, weight, time.time())
            busy += weight
            print(f"{name}: started ({process.pid}) {time.strftime('%H:%M:%S')}", flush=True)
        time.sleep(15)
    if failed:
        sys.exit(f"failed: {' '.join(failed)}")


if __name__ == "__main__":
    main()
