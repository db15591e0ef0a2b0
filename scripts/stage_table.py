#!/usr/bin/env python3
# Wall time of each stage of a make signoff or make record run, for each revision, as an RST table.
#
# A run of scripts/signoff_all.sh keeps the start and end of every step in OUT/steps.log, and the ECO and tree
# stages print the elapsed time of their own steps ("eco: time", "cts: time"). For a run made before that log
# existed, --from-logs takes each stage's end from the modification time of its last log file and its start from the
# end of the stage before it, so waits between stages count into the later stage; the ECO's detailed routes are then
# read from the router's elapsed-time lines. Each sign-off check's time is its "seconds" in the run's report.json.
import argparse
import datetime
import json
import os
import re
import sys

REVISIONS = {"merope_rx": "flow", "merope_rx_final": "final_rev/flow"}
STAGE_LOGS = [
    ("synth", ["synth.log"]),
    ("floorplan", ["floorplan.log"]),
    ("place", ["place.log"]),
    ("cts", ["cts.log"]),
    ("route", ["route_shift.log", "route.log"]),
    ("eco", ["extract_1.log", "eco_shift_1.log", "eco_1.log"]),
    ("finish", ["finish.log"]),
    ("gds", ["gds.log", "picture.log"]),
]


def minutes(seconds):
    if seconds is None:
        return "not run"
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def clock(epoch):
    return datetime.datetime.fromtimestamp(epoch, datetime.timezone.utc).strftime("%H:%M:%S")


def read_steps(path):
    steps = []
    starts = {}
    run = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            # The run's own lines carry "-" for a revision: make-signoff (before release and record existed),
            # release, record, or a scratch run's name.
            if fields[:1] == ["start"] and len(fields) == 4 and fields[2] == "-":
                run["start"] = int(fields[3])
            elif fields[:1] == ["end"] and len(fields) in (4, 5) and fields[2] == "-":
                run["end"] = int(fields[3])
                run["status"] = int(fields[4]) if len(fields) == 5 else None
            elif fields and fields[0] == "start" and len(fields) == 4:
                starts[(fields[1], fields[2])] = int(fields[3])
            elif fields and fields[0] == "end" and len(fields) == 5:
                key = (fields[1], fields[2])
                if key not in starts:
                    raise ValueError(f"{path}:{number}: end of {key} without its start")
                steps.append({"revision": key[0], "step": key[1], "start": starts.pop(key), "end": int(fields[3]),
                              "status": int(fields[4])})
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    for revision, step in starts:
        steps.append({"revision": revision, "step": step, "start": starts[(revision, step)], "end": None,
                      "status": None})
    if "start" not in run:
        raise ValueError(f"{path}: no start line")
    return run, steps


def steps_from_logs(build, start):
    steps = []
    for revision, folder in REVISIONS.items():
        logs = os.path.join(build, folder, "logs")
        previous = start
        for stage, names in STAGE_LOGS:
            paths = [os.path.join(logs, name) for name in names]
            missing = [path for path in paths if not os.path.exists(path)]
            if missing:
                raise FileNotFoundError(f"no log {missing[0]}")
            end = int(max(os.path.getmtime(path) for path in paths))
            steps.append({"revision": revision, "step": stage, "start": previous, "end": end, "status": 0})
            previous = end
        views = [os.path.join(logs, name) for name in os.listdir(logs) if name.startswith("views_")]
        if views:
            end = int(max(os.path.getmtime(path) for path in views))
            first = int(min(os.path.getmtime(path) for path in views))
            steps.append({"revision": revision, "step": "views", "start": min(first, previous), "end": end,
                          "status": 0, "note": "start taken from its first log"})
        report = os.path.join(build, "signoff", revision, "report.json")
        marker = os.path.join(build, "signoff", revision, ".signoff")
        if os.path.exists(marker):
            end = int(os.path.getmtime(report)) if os.path.exists(report) else None
            steps.append({"revision": revision, "step": "signoff", "start": int(os.path.getmtime(marker)),
                          "end": end, "status": 0 if end else None})
    return steps


def eco_steps(log):
    """The ECO stage's own steps, with those of each process that ran a stopped route again (eco_1_retry1.log...)."""
    rows = eco_steps_of(log)
    retry = 1
    while rows and os.path.exists(log.replace(".log", f"_retry{retry}.log")):
        rows += [(f"rerun {retry}: {name}", seconds) for name, seconds in eco_steps_of(log.replace(".log", f"_retry{retry}.log"))]
        retry += 1
    return rows


def eco_steps_of(log):
    """One process's steps: "eco: time" lines, or else its detailed routes from the router's lines."""
    if not os.path.exists(log):
        return []
    text = open(log).read()
    timed = re.findall(r"^eco: time (.+?)\s+(\d+) s$", text, re.M)
    if timed:
        rows = []
        previous = 0
        for step, seconds in timed:
            rows.append((step.strip(), int(seconds) - previous))
            previous = int(seconds)
        return rows
    rows = []
    calls = text.split("[INFO DRT-0165] Start pin access.")[1:]
    elapsed_line = re.compile(r"\[INFO DRT-0267\] cpu time = [0-9:]+, elapsed time = (\d+):(\d+):(\d+)")
    phase_ends = ("Complete pin access", "Init gr pin query", "Complete track assignment", "Start routing data preparation")
    for number, call in enumerate(calls):
        elapsed = 0
        lines = call.splitlines()
        for index, line in enumerate(lines):
            found = elapsed_line.search(line)
            if not found:
                continue
            before = lines[index - 1] if index else ""
            after = "\n".join(lines[index + 1:index + 3])
            # Only the line that ends each phase counts; the routing iterations' own lines lie inside its total.
            if any(phase in before for phase in phase_ends) or "Post processing" in after:
                hours, mins, secs = map(int, found.groups())
                elapsed += hours * 3600 + mins * 60 + secs
        name = "detailed route" if number == 0 else f"antenna round {number}"
        rows.append((name + " (router lines)", elapsed))
    return rows


def timed_steps(log, prefix):
    """A stage's own steps from its "<prefix>: time <step> <seconds> s" lines (elapsed from the stage's start)."""
    if not os.path.exists(log):
        return []
    rows = []
    previous = 0
    for step, seconds in re.findall(rf"^{prefix}: time (.+?)\s+(\d+) s$", open(log).read(), re.M):
        rows.append((step.strip(), int(seconds) - previous))
        previous = int(seconds)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the run's build folder")
    parser.add_argument("--signoff", help="the folder of the run's steps.log and sign-off reports (default BUILD/signoff)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this run")
    parser.add_argument("--from-logs", action="store_true", help="a run without steps.log")
    parser.add_argument("--start", help="with --from-logs: the run's start, YYYY-MM-DDTHH:MM:SS UTC")
    args = parser.parse_args()
    signoff = args.signoff or os.path.join(args.build, "signoff")

    notes = []
    if args.from_logs:
        if not args.start:
            parser.error("--from-logs needs --start")
        start = int(datetime.datetime.strptime(args.start, "%Y-%m-%dT%H:%M:%S").replace(
            tzinfo=datetime.timezone.utc).timestamp())
        run = {"start": start}
        steps = steps_from_logs(args.build, start)
        notes.append("Ends are the modification times of each stage's last log and starts are the end of the stage "
                     "before, so a wait between stages counts into the later stage.")
    else:
        run, steps = read_steps(os.path.join(signoff, "steps.log"))

    title = f"Stage times of {args.run}"
    lines = [f".. generated by scripts/stage_table.py from the build folder of {args.run}", "", title, "=" * len(title),
             ""]
    ends = [step["end"] for step in steps if step["end"]]
    last = run.get("end") or (max(ends) if ends else run["start"])
    whole = f"{minutes(last - run['start'])}" + ("" if run.get("end") else " (to the last step that ended)")
    lines += [f"Started {clock(run['start'])} UTC, wall time {whole}.", ""]
    for note in notes:
        lines += [note, ""]

    lines += [".. csv-table::", "   :header: revision, step, start (after the run's start), wall time, status", ""]
    for step in sorted(steps, key=lambda item: (item["start"], item["revision"])):
        wall = minutes(step["end"] - step["start"]) if step["end"] else "did not end"
        status = "pass" if step["status"] == 0 else ("-" if step["status"] is None else f"failed ({step['status']})")
        lines.append(f"   {step['revision']}, {step['step']}, {minutes(step['start'] - run['start'])}, {wall}, {status}")
    lines.append("")

    for revision, folder in REVISIONS.items():
        rows = eco_steps(os.path.join(args.build, folder, "logs", "eco_1.log"))
        title = f"ECO stage of {revision}"
        lines += [title, "-" * len(title), ""]
        if not rows:
            lines += ["No ECO log was found.", ""]
            continue
        lines += [".. csv-table::", "   :header: step, wall time", ""]
        for name, seconds in rows:
            lines.append(f"   {name}, {minutes(seconds)}")
        lines.append("")

    for revision, folder in REVISIONS.items():
        rows = timed_steps(os.path.join(args.build, folder, "logs", "cts.log"), "cts")
        title = f"Tree stage of {revision}"
        lines += [title, "-" * len(title), ""]
        if not rows:
            lines += ["No \"cts: time\" lines in its log (the stage printed them from b0ed63e on).", ""]
            continue
        lines += [".. csv-table::", "   :header: step (time up to its end from the step before), wall time", ""]
        for name, seconds in rows:
            lines.append(f"   {name}, {minutes(seconds)}")
        lines.append("")

    for revision in REVISIONS:
        report = os.path.join(signoff, revision, "report.json")
        title = f"Sign-off checks of {revision}"
        lines += [title, "-" * len(title), ""]
        if not os.path.exists(report):
            lines += ["No report.json: the sign-off run did not end.", ""]
            continue
        checks = json.load(open(report))["checks"]
        lines += [".. csv-table::", "   :header: check, status, seconds", ""]
        for name, check in sorted(checks.items(), key=lambda item: -item[1].get("seconds", 0)):
            lines.append(f"   {name}, {check['status']}, {check.get('seconds', 0):.0f}")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"stage table: {args.out}")


if __name__ == "__main__":
    sys.exit(main())
