import argparse
import csv
import re
import sys
from pathlib import Path

CHECKS = {"SS": "setup", "FF": "hold"}
SESSIONS = ("view", "flat")
COLUMNS = ["mode", "corner", "check", "rank", "pin", "view_slack_ps", "flat_slack_ps", "view_minus_flat_ps",
           "flat_startpoint"]
RESULT = re.compile(r"^result (\S+) (.*)$")


class Session:
    def __init__(self, path, session, mode, corner):
        self.name = f"{session} {mode} {corner}"
        self.errors = []
        self.pins = {}
        self.clock_pins = set()
        self.through = []
        self.seconds = None
        if not path.is_file():
            self.errors.append(f"{self.name}: no log {path}")
            return
        lines = path.read_text(errors="replace").splitlines()
        counts = None
        for line in lines:
            if line.startswith("FAIL "):
                self.errors.append(f"{self.name}: {line[5:]}")
            match = RESULT.match(line)
            if not match:
                continue
            kind, fields = match.group(1), match.group(2).split()
            if kind == "pin" and len(fields) == 2:
                self.pins[fields[0]] = fields[1]
            elif kind == "clock_pin" and len(fields) == 1:
                self.clock_pins.add(fields[0])
            elif kind == "through" and len(fields) == 3:
                self.through.append(fields)
            elif kind == "pins" and len(fields) == 5:
                counts = int(fields[0]), int(fields[2])
            elif kind == "session_seconds" and len(fields) == 1:
                self.seconds = int(fields[0])
            elif kind != "tile_clock_offset":
                self.errors.append(f"{self.name}: unparsed line: {line}")
        if not lines or lines[-1] != f"{self.name} exit 0":
            self.errors.append(f"{self.name}: the session did not exit 0 (log {path})")
        if counts is None or self.seconds is None:
            self.errors.append(f"{self.name}: the log has no pin count or run time (log {path})")
        elif counts != (len(self.pins) + len(self.clock_pins), len(self.clock_pins)):
            self.errors.append(f"{self.name}: {counts[0]} pins counted, {len(self.pins)} data and "
                               f"{len(self.clock_pins)} clock pins listed")
        for name, slack in self.pins.items():
            if slack != "unconstrained" and not re.fullmatch(r"-?\d+\.\d", slack):
                self.errors.append(f"{self.name}: {name} has slack '{slack}'")


def compare(view, flat, mode, corner, count):
    errors = []
    for session, other in ((view, flat), (flat, view)):
        absent = sorted(set(other.pins) - set(session.pins))
        if absent:
            errors.append(f"{session.name}: {len(absent)} pins not found: {' '.join(absent[:5])}")
    if view.clock_pins != flat.clock_pins:
        errors.append(f"{mode} {corner}: clock pins differ, view {sorted(view.clock_pins)}, "
                      f"flat {sorted(flat.clock_pins)}")
    constrained = sum(slack != "unconstrained" for slack in flat.pins.values())
    if not constrained:
        errors.append(f"{flat.name}: no boundary pin has a timed path")
    elif len(flat.through) != min(count, constrained):
        errors.append(f"{flat.name}: {len(flat.through)} pins timed through, not {min(count, constrained)}")
    rows = []
    for rank, (pin, through, startpoint) in enumerate(flat.through, 1):
        if pin not in flat.pins or abs(float(flat.pins[pin]) - float(through)) > 0.1:
            errors.append(f"{flat.name}: {pin} has {flat.pins.get(pin)} ps at its loads, {through} ps through")
        view_slack = view.pins.get(pin, "not found")
        difference = "" if view_slack in ("not found", "unconstrained") else \
            f"{float(view_slack) - float(through):.1f}"
        rows.append([mode, corner, CHECKS[corner], rank, pin, view_slack, through, difference, startpoint])
    return rows, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pins", type=int, default=20)
    arguments = parser.parse_args()

    rows = []
    errors = []
    seconds = []
    for mode in arguments.modes:
        for corner in CHECKS:
            view, flat = (Session(arguments.logs / f"{mode}_{corner}_{session}.log", session, mode, corner)
                          for session in SESSIONS)
            errors += view.errors + flat.errors
            seconds += [(session.name, session.seconds) for session in (view, flat)]
            if view.errors or flat.errors:
                continue
            found, mismatches = compare(view, flat, mode, corner, arguments.pins)
            rows += found
            errors += mismatches

    # TABLE
    widths = [max(len(str(row[column])) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [COLUMNS] + rows]
    lines.append("")
    lines += [f"{name} session: {'no run time recorded' if time is None else f'{time} s'}" for name, time in seconds]
    lines += [f"FAIL {error}" for error in errors]
    lines.append(f"boundary_sta: {len(rows)} pins compared in {len(arguments.modes) * len(CHECKS)} modes and "
                 f"corners, {len(errors)} failures")
    text = "\n".join(lines) + "\n"
    (arguments.logs / "boundary_sta.txt").write_text(text)
    with (arguments.logs / "boundary_sta.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(text, end="")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
