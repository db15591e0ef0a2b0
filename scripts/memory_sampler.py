#!/usr/bin/env python3
# Resident memory of a process tree, sampled at a fixed interval until its root ends.
#
# Each sample writes a line for the machine and one for every process below the root:
#   T <epoch> <MemAvailable kB> <summed VmRSS kB> <processes>
#   P <epoch> <revision> <step> <pid> <VmRSS kB> <cwd> <command>
# A process belongs to the revision whose chain (a direct child of the root) it runs under, and to that revision's
# step as named in STEPS/<revision>.step. A sample that could not be read is written as an E line, never as a zero.
import argparse
import os
import sys
import time


def read_processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            rss = None
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                        break
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            try:
                cwd = os.readlink(f"/proc/{pid}/cwd")
            except OSError:
                cwd = "?"
        except (OSError, ValueError, IndexError):
            # The process ended while it was read.
            continue
        table[pid] = (ppid, rss or 0, cwd, command)
    return table


def mem_available():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise OSError("no MemAvailable in /proc/meminfo")


def current_step(steps, revision):
    try:
        with open(os.path.join(steps, f"{revision}.step")) as handle:
            return handle.read().strip() or "idle"
    except OSError:
        return "idle"


REVISIONS = ("merope_rx", "merope_rx_final")


def chain_name(table, root, pid):
    """The revision of the chain that pid runs under, from the chain's own log redirection."""
    path = []
    while pid in table and pid != root:
        path.append(pid)
        pid = table[pid][0]
    if pid != root or not path:
        return None
    top = path[-1]
    try:
        target = os.readlink(f"/proc/{top}/fd/1")
    except OSError:
        target = ""
    name = os.path.basename(target)
    if name.endswith(".log") and name[:-4] in REVISIONS:
        return name[:-4]
    return "main"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=int, required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=60)
    args = parser.parse_args()
    me = os.getpid()
    with open(args.out, "a", buffering=1) as log:
        log.write(f"# memory sampler: root {args.root}, every {args.interval:g} s\n")
        while os.path.exists(f"/proc/{args.root}"):
            now = int(time.time())
            try:
                table = read_processes()
                available = mem_available()
                lines = []
                total = 0
                for pid, (ppid, rss, cwd, command) in sorted(table.items()):
                    if pid == me:
                        continue
                    revision = chain_name(table, args.root, pid)
                    if revision is None:
                        continue
                    step = current_step(args.steps, revision) if revision != "main" else "-"
                    total += rss
                    # A make recipe's command line holds newlines; the log keeps one line per process.
                    one_line = " ".join(command[:300].split())
                    lines.append(f"P {now} {revision} {step} {pid} {rss} {cwd} {one_line}\n")
                log.write(f"T {now} {available} {total} {len(lines)}\n")
                log.writelines(lines)
            except OSError as error:
                log.write(f"E {now} {error}\n")
            time.sleep(args.interval)
        log.write(f"# memory sampler: root {args.root} ended at {int(time.time())}\n")


if __name__ == "__main__":
    sys.exit(main())
