#!/usr/bin/env python3
"""doc/lane_report.rst from the SS and FF reports of make lane-report (scripts/lane_report.tcl)."""

import argparse
import csv
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CORNER_NAMES = {"SS": "SS (0.63 V, 100 C)", "FF": "FF (0.77 V, 25 C)"}
LANES = (0, 1, 2, 3)
# lane windows, ps
TX_WINDOW = 25.0
RX_OPEN = 100.0
RX_CLOSE = 450.0
# Allow one rounding step, because the reports print figures to 0.1 ps.
ROUNDING = 0.051

# report line formats
HEADING = re.compile(r"^tte lane report at (SS|FF)$")
SOURCE = re.compile(r"^(\S+), corner (slow|fast) \(([^)]*)\), parasitics (.*)$")
SUMMARY = re.compile(r"^  (tx|rx) (\d) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+)  (pass|FAIL)$")
TX_TITLE = re.compile(r"^transmit lane (\d) at (SS|FF), against (tx_lclk\d) \(pin arrival (\S+) to (\S+) ps\)$")
RX_TITLE = re.compile(r"^receive lane (\d) at (SS|FF), captured by (rx_lclk\d)$")
TX_HEADER = ["pin", "early", "late", "hold", "setup", "early_rise", "late_rise", "early_fall", "late_fall"]
RX_HEADER = ["pin", "hold", "setup", "from", "to"]
CLOSING = re.compile(r"^(?:every figure met|(\d+) failed)$")
VERDICT = re.compile(r"^(?:tx lane (\d) outside the window|rx lane (\d) capture fails) \(")


def lane_pins(direction, lane):
    return [f"{direction}_lane{lane}_data[{bit}]" for bit in range(32)] + [f"{direction}_lane{lane}_valid"]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if value == value and abs(value) < 1e5 else None


class Report:
    """One corner's report, read strictly: anything unexpected is a fault, never a default."""

    def __init__(self, path, corner, faults):
        self.path = path
        self.corner = corner
        self.label = f"{corner} report {path}"
        self.faults = faults
        self.database = None
        self.spef = None
        self.summary = {}
        self.tx = {}
        self.rx = {}
        self.clock_arrival = {}
        self.verdicts = []
        self.failed = None

    def fault(self, message):
        self.faults.append(f"{self.label}: {message}")

    def read(self):
        if not os.path.isfile(self.path):
            self.faults.append(f"{self.label} is missing")
            return
        with open(self.path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().split("\n")
        while lines and lines[-1] == "":
            lines.pop()
        if len(lines) < 2:
            self.fault("holds fewer than two lines")
            return

        match = HEADING.match(lines[0])
        if not match:
            self.fault(f"first line is not a lane report heading: {lines[0][:80]!r}")
            return
        if match.group(1) != self.corner:
            self.fault(f"is the report at {match.group(1)}, not at {self.corner}")
        self.read_source(lines[1])

        section = None
        rows = None
        for line_number, line in enumerate(lines[2:], start=3):
            title = TX_TITLE.match(line) or RX_TITLE.match(line)
            if title:
                section = self.open_section(title, line, line_number)
                rows = None
                continue
            if section is not None:
                if rows is None:
                    expected = TX_HEADER if section[0] == "tx" else RX_HEADER
                    if line.split() != expected:
                        self.fault(f"line {line_number}: heading of {section[0]} lane {section[1]} is {line.strip()!r}")
                        section = None
                    else:
                        rows = self.tx[section[1]] if section[0] == "tx" else self.rx[section[1]]
                    continue
                if line == "":
                    section = None
                    continue
                self.read_row(section, rows, line, line_number)
                continue
            match = SUMMARY.match(line)
            if match:
                self.read_summary(match, line_number)
                continue
            if line.startswith("FAIL "):
                self.verdicts.append(line[5:])
                continue
            match = CLOSING.match(line)
            if match:
                self.failed = int(match.group(1) or 0)
                if line_number != len(lines):
                    self.fault(f"line {line_number}: the closing line is followed by more text")
                continue
        self.check_whole()

    def read_source(self, line):
        match = SOURCE.match(line)
        if not match:
            self.fault(f"second line does not name the database and parasitics: {line[:100]!r}")
            return
        self.database = match.group(1)
        if CORNERS[match.group(2)] != self.corner:
            self.fault(f"was timed at corner {match.group(2)}")
        parasitics = match.group(4)
        extracted = re.fullmatch(r"extracted, (\S+)", parasitics)
        if not extracted:
            self.fault(f"was not timed with extracted parasitics ({parasitics})")
            return
        self.spef = extracted.group(1)

    def open_section(self, title, line, line_number):
        lane = int(title.group(1))
        direction = "tx" if line.startswith("transmit") else "rx"
        table = self.tx if direction == "tx" else self.rx
        if lane not in LANES or title.group(2) != self.corner or title.group(3) != f"{direction}_lclk{lane}":
            self.fault(f"line {line_number}: unexpected section {line!r}")
            return None
        if lane in table:
            self.fault(f"line {line_number}: {direction} lane {lane} appears twice")
            return None
        table[lane] = {}
        if direction == "tx":
            early, late = number(title.group(4)), number(title.group(5))
            if early is None or late is None:
                self.fault(f"line {line_number}: tx_lclk{lane} has no arrival at its pin")
            self.clock_arrival[lane] = (early, late)
        return (direction, lane)

    def read_row(self, section, rows, line, line_number):
        direction, lane = section
        fields = line.split()
        name = fields[0] if fields else ""
        if name not in lane_pins(direction, lane):
            self.fault(f"line {line_number}: {name!r} is no pin of {direction} lane {lane}")
            return
        if name in rows:
            self.fault(f"line {line_number}: {name} appears twice")
            return
        count = len(TX_HEADER if direction == "tx" else RX_HEADER) - 1
        values = [number(field) for field in fields[1:]]
        if not any(value is not None for value in values):
            self.fault(f"line {line_number}: {name} has no figures ({' '.join(fields[1:])})")
            return
        if len(values) != count or None in values:
            self.fault(f"line {line_number}: row of {name} is malformed: {' '.join(fields[1:])!r}")
            return
        keys = TX_HEADER[1:] if direction == "tx" else RX_HEADER[1:]
        rows[name] = dict(zip(keys, values))

    def read_summary(self, match, line_number):
        direction, lane = match.group(1), int(match.group(2))
        values = [number(field) for field in match.group(3, 4, 5, 6, 7)]
        if (direction, lane) in self.summary:
            self.fault(f"line {line_number}: {direction} lane {lane} has two summary rows")
            return
        if None in values:
            self.fault(f"line {line_number}: summary of {direction} lane {lane} has no figure: {match.group(0).strip()!r}")
            return
        self.summary[(direction, lane)] = dict(zip(["first", "last", "span", "hold", "setup"], values),
                                               met=match.group(8) == "pass")

    def check_whole(self):
        if self.failed is None:
            self.fault("is truncated: it ends without the closing line that counts its failures")
        elif self.failed != len(self.verdicts):
            self.fault(f"counts {self.failed} failures but lists {len(self.verdicts)}")
        for verdict in self.verdicts:
            if not VERDICT.match(verdict):
                self.fault(f"reports a fault of the measurement itself: FAIL {verdict}")
        for direction, table in (("tx", self.tx), ("rx", self.rx)):
            for lane in LANES:
                if (direction, lane) not in self.summary:
                    self.fault(f"has no summary row for {direction} lane {lane}")
                if lane not in table:
                    self.fault(f"has no section for {direction} lane {lane}")
                    continue
                missing = [name for name in lane_pins(direction, lane) if name not in table[lane]]
                if missing:
                    self.fault(f"{direction} lane {lane} gives {33 - len(missing)} of its 33 pins, "
                               f"missing {', '.join(missing[:3])}{' ...' if len(missing) > 3 else ''}")
                    del table[lane]

    def check_figures(self):
        """The summary rows must follow from the pin rows, and each pin's edges from its totals."""
        for lane, rows in self.tx.items():
            summary = self.summary.get(("tx", lane))
            if summary is None:
                continue
            for name, row in rows.items():
                if abs(row["early"] - min(row["early_rise"], row["early_fall"])) > ROUNDING:
                    self.fault(f"{name} early offset {row['early']:.1f} is not the earlier of its edges")
                if abs(row["late"] - max(row["late_rise"], row["late_fall"])) > ROUNDING:
                    self.fault(f"{name} late offset {row['late']:.1f} is not the later of its edges")
            derived = {
                "first": min(row["early"] for row in rows.values()),
                "last": max(row["late"] for row in rows.values()),
                "hold": min(row["hold"] for row in rows.values()),
                "setup": min(row["setup"] for row in rows.values()),
            }
            self.compare_summary("tx", lane, summary, derived)
        for lane, rows in self.rx.items():
            summary = self.summary.get(("rx", lane))
            if summary is None:
                continue
            derived = {
                "hold": min(row["hold"] for row in rows.values()),
                "setup": min(row["setup"] for row in rows.values()),
                "first": max(row["from"] for row in rows.values()),
                "last": min(row["to"] for row in rows.values()),
            }
            self.compare_summary("rx", lane, summary, derived)

    def compare_summary(self, direction, lane, summary, derived):
        names = {"first": "first offset", "last": "last offset", "hold": "hold slack", "setup": "setup slack"}
        for key, value in derived.items():
            if abs(summary[key] - value) > ROUNDING:
                self.fault(f"{direction} lane {lane} {names[key]} {summary[key]:.1f} in the summary, "
                           f"{value:.1f} from its pins")
        if abs(summary["span"] - (summary["last"] - summary["first"])) > 2 * ROUNDING:
            self.fault(f"{direction} lane {lane} span {summary['span']:.1f} is not last less first")
        met = derived["hold"] >= 0 and derived["setup"] >= 0
        if summary["met"] != met and min(abs(derived["hold"]), abs(derived["setup"])) > ROUNDING:
            self.fault(f"{direction} lane {lane} is marked {'pass' if summary['met'] else 'FAIL'} against its slacks")

    def window_margin(self):
        """The checked window, from hold = early + margin and setup = margin - late on every pin."""
        margins = [row["hold"] - row["early"] for rows in self.tx.values() for row in rows.values()]
        margins += [row["setup"] + row["late"] for rows in self.tx.values() for row in rows.values()]
        if not margins:
            return None
        if max(margins) - min(margins) > 4 * ROUNDING:
            self.fault(f"the transmit window is not one figure for every pin ({min(margins):.1f} to {max(margins):.1f} ps)")
            return None
        return round(sum(margins) / len(margins), 1)


def check_sources(reports, database, spef, faults):
    """Both reports must come from this database and SPEF, and be newer than either."""
    for report in reports:
        if report.database is None:
            continue
        if database and report.database != os.path.basename(database):
            faults.append(f"{report.label}: timed {report.database}, not {os.path.basename(database)}")
        if spef and report.spef and report.spef != spef:
            faults.append(f"{report.label}: read {report.spef}, not {spef}")
        for source in (database, spef):
            if not source:
                continue
            if not os.path.isfile(source):
                faults.append(f"{source} is missing, so {report.label} can't be dated against it")
            elif os.path.isfile(report.path) and os.path.getmtime(report.path) < os.path.getmtime(source):
                faults.append(f"{report.label}: is older than {source}")
    spefs = {report.spef for report in reports if report.spef}
    if len(spefs) > 1:
        faults.append(f"the corners read different parasitics: {', '.join(sorted(spefs))}")


# run name and commit, against runs/runs.csv
def check_run(run, commit, root, faults):
    if not run:
        faults.append("no run is named (LANE_RUN)")
    elif not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", run):
        faults.append(f"run name {run!r} is not a run name")
    if not commit:
        faults.append("no commit is named (LANE_COMMIT)")
        return
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        faults.append(f"commit {commit!r} is not a commit hash")
        return
    found = subprocess.run(["git", "-C", root, "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        faults.append(f"commit {commit} is not in this repository")
    table = os.path.join(root, "runs", "runs.csv")
    if run and os.path.isfile(table):
        with open(table, newline="", encoding="utf-8") as handle:
            for row in csv.DictReader(handle):
                if row.get("run") == run:
                    recorded = row.get("commit", "").split("+")[0]
                    if not (recorded.startswith(commit) or commit.startswith(recorded)):
                        faults.append(f"runs/runs.csv gives run {run} commit {recorded}, not {commit}")


# document

def table(headings, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headings] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def listing(items):
    items = list(items)
    if len(items) == 1:
        return items[0]
    return ", ".join(items[:-1]) + " and " + items[-1]


def pin(name):
    return f"``{name}``"


def edge_extremes(rows, edge):
    first = min(rows, key=lambda name: rows[name][f"early_{edge}"])
    last = max(rows, key=lambda name: rows[name][f"late_{edge}"])
    return first, rows[first][f"early_{edge}"], last, rows[last][f"late_{edge}"]


def document(reports, run, commit, margin, root):
    slow, fast = reports
    record = f"runs/{run}.rst"
    record_note = f" (record {record})" if os.path.isfile(os.path.join(root, record)) else ""
    out = []

    def section(title, mark):
        out.extend([title, mark * len(title), ""])

    out += [
        ".. Generated by scripts/lane_report_rst.py (make lane-report-doc). Edits are lost at the next run.",
        "",
        "Lane report",
        "===========",
        "",
        "The block forwards a clock with each of its four transmit lanes and takes a clock from the PHY "
        "with each of its four receive lanes. This report gives their timing at the block's pins from "
        "the extracted layout, at SS and at FF, and the PHY team sets its deskew range from it.",
        "",
        f"It was generated by ``scripts/lane_report_rst.py`` through ``make lane-report-doc``, from the "
        f"reports that ``make lane-report`` (``scripts/lane_report.tcl``) wrote for run {run}{record_note} "
        f"on the flow of commit {commit}. Every run writes it anew, so its figures are those of that run "
        f"and it is not edited by hand. No lane path passes through a macro, so no figure here rests on "
        f"the macros' typical-only timing view.",
        "",
    ]

    # verdict paragraph
    sentences = []
    for report in reports:
        missed = [str(lane) for lane in LANES if not report.summary[("tx", lane)]["met"]]
        captured = [str(lane) for lane in LANES if report.summary[("rx", lane)]["met"]]
        if not missed:
            tx_text = "every transmit lane meets the window"
        elif len(missed) == len(LANES):
            tx_text = "every transmit lane misses the window"
        else:
            tx_text = f"transmit lane{'s' if len(missed) > 1 else ''} {listing(missed)} miss{'' if len(missed) > 1 else 'es'} the window"
        rx_text = ("every receive lane captures" if len(captured) == 4
                   else f"only receive lane{'s' if len(captured) != 1 else ''} {listing(captured) if captured else 'none'} capture")
        sentences.append(f"At {report.corner} {tx_text}, and {rx_text}.")
    out += [" ".join(sentences), ""]

    # transmit lanes
    section("Transmit lanes", "-")
    out += [
        "An offset is the time from rising ``tx_lclkN`` at its pin to a change of a data or valid pin "
        "of the same lane, so a negative offset means that the data changes before the clock edge. "
        "Data and clock leave on the same ``core_clk`` edge, and the part of the tree that they share "
        "is counted once. An early offset takes the data's early arrival against the clock's late "
        "arrival, and a late offset the reverse, each with the 5% derate, so the two bound what the "
        "PHY can see at that corner. The spread is the latest late offset less the earliest early "
        "offset of the lane.",
        "",
        f"The specification's window is {TX_WINDOW:.0f} ps either side of the clock edge. The constraints set "
        f"aside {TX_WINDOW - margin:.0f} ps of same-edge uncertainty on each side, so a pin meets the window when "
        f"its early offset is -{margin:.0f} ps or later and its late offset {margin:.0f} ps or earlier. Its hold "
        f"and setup slack are then both positive.",
        "",
    ]
    rows = []
    for lane in LANES:
        for report in reports:
            summary = report.summary[("tx", lane)]
            rows.append([str(lane), report.corner, ps(summary["first"]), ps(summary["last"]), ps(summary["span"]),
                         ps(summary["hold"]), ps(summary["setup"]), "met" if summary["met"] else "missed"])
    out += table(["Lane", "Corner", "Earliest offset, ps", "Latest offset, ps", "Spread, ps",
                  "Worst hold slack, ps", "Worst setup slack, ps", "Window"], rows)

    out += ["The earliest and the latest pin of each lane, for rising and for falling data alone:", ""]
    rows = []
    for lane in LANES:
        for report in reports:
            for edge, word in (("rise", "rising"), ("fall", "falling")):
                first, early, last, late = edge_extremes(report.tx[lane], edge)
                rows.append([str(lane), report.corner, word, pin(first), ps(early), pin(last), ps(late), ps(late - early)])
    out += table(["Lane", "Corner", "Data", "Earliest pin", "Offset, ps", "Latest pin", "Offset, ps", "Spread, ps"], rows)

    # deskew range
    section("Reading a deskew range", "-")
    ranges = []
    for lane in LANES:
        early_report = min(reports, key=lambda report: report.summary[("tx", lane)]["first"])
        late_report = max(reports, key=lambda report: report.summary[("tx", lane)]["last"])
        early = early_report.summary[("tx", lane)]["first"]
        late = late_report.summary[("tx", lane)]["last"]
        widest = None
        for name in lane_pins("tx", lane):
            span = max(report.tx[lane][name]["late"] for report in reports) - min(report.tx[lane][name]["early"] for report in reports)
            if widest is None or span > widest[1]:
                widest = (name, span)
        ranges.append((lane, early, early_report.corner, late, late_report.corner, widest))
    example = max(ranges, key=lambda item: item[3] - item[1])
    out += [
        "The PHY captures each transmit lane on its own forwarded clock. Over both corners, the data and "
        "valid pins of lane N change between the earliest and the latest offset of the table below, "
        "measured at our pins. A PHY that delays its capture clock by lane must cover that range, plus "
        "the mismatch of the top's routes between our pins and its own, and its own setup and hold. "
        f"For example, lane {example[0]} changes from {ps(example[1])} ps ({example[2]}) to {ps(example[3])} ps "
        f"({example[4]}) about rising ``tx_lclk{example[0]}``, so its deskew must span "
        f"{ps(example[3] - example[1])} ps of data-to-clock offset.",
        "",
        "A PHY that deskews each bit alone needs only each pin's own range, from its earliest early "
        "offset to its latest late offset over both corners, which the last column gives for the "
        "widest pin of each lane. The pin tables below give every pin's offsets. The offsets hold no "
        "jitter, because the clock's period jitter is common to data and clock on the same edge, and "
        "the uncertainty above covers the jitter of their own paths.",
        "",
    ]
    rows = [[str(lane), f"{ps(early)} ({early_corner})", f"{ps(late)} ({late_corner})", ps(late - early),
             f"{pin(widest[0])}, {ps(widest[1])}"]
            for lane, early, early_corner, late, late_corner, widest in ranges]
    out += table(["Lane", "Earliest offset, ps", "Latest offset, ps", "Lane range, ps", "Widest pin range, ps"], rows)

    # receive lanes
    section("Receive lanes", "-")
    out += [
        f"The specification has the PHY change data and valid {RX_OPEN:.0f} to {RX_CLOSE:.0f} ps after rising "
        f"``rx_lclkN`` at our pins, and we capture them on the next rising edge. The hold slack is how much "
        f"earlier than {RX_OPEN:.0f} ps the data may change and still be captured, and the setup slack how much "
        f"later than {RX_CLOSE:.0f} ps. A lane therefore captures whenever its data changes between the two "
        f"bounds of the table, {RX_OPEN:.0f} ps less the hold slack and {RX_CLOSE:.0f} ps plus the setup slack, "
        f"after rising ``rx_lclkN``.",
        "",
    ]
    rows = []
    for lane in LANES:
        for report in reports:
            summary = report.summary[("rx", lane)]
            pins = report.rx[lane]
            hold_pin = min(pins, key=lambda name: pins[name]["hold"])
            setup_pin = min(pins, key=lambda name: pins[name]["setup"])
            rows.append([str(lane), report.corner, ps(summary["hold"]), pin(hold_pin), ps(summary["setup"]),
                         pin(setup_pin), ps(summary["first"]), ps(summary["last"]),
                         "captures" if summary["met"] else "fails"])
    out += table(["Lane", "Corner", "Hold slack, ps", "Worst hold pin", "Setup slack, ps", "Worst setup pin",
                  "Change from, ps", "Change to, ps", "Capture"], rows)
    rows = []
    for lane in LANES:
        first = max(report.summary[("rx", lane)]["first"] for report in reports)
        last = min(report.summary[("rx", lane)]["last"] for report in reports)
        rows.append([str(lane), ps(first), ps(last), ps(last - first)])
    out += [
        "Over both corners, each lane captures data that changes within the range below after rising "
        "``rx_lclkN`` at our pins. This is the range in which the PHY and the top's routes may place "
        "the lane's data, and it must contain the specification's "
        f"{RX_OPEN:.0f} to {RX_CLOSE:.0f} ps.",
        "",
    ]
    out += table(["Lane", "From, ps", "To, ps", "Width, ps"], rows)

    # pin tables
    section("Transmit pin offsets", "-")
    out += ["Each pin's early and late offset from rising ``tx_lclkN``, in ps, for rising and for falling "
            "data at each corner.", ""]
    for lane in LANES:
        section(f"Lane {lane}", "~")
        arrivals = " and ".join(f"{ps(report.clock_arrival[lane][0])} to {ps(report.clock_arrival[lane][1])} ps at "
                                f"{report.corner}" for report in reports)
        out += [f"``tx_lclk{lane}`` reaches its pin {arrivals} after ``core_clk`` at its own pin.", ""]
        headings = ["Pin"]
        for report in reports:
            for word in ("rising", "falling"):
                headings += [f"{report.corner} {word}, early", f"{report.corner} {word}, late"]
        rows = []
        for name in lane_pins("tx", lane):
            row = [pin(name)]
            for report in reports:
                values = report.tx[lane][name]
                row += [ps(values["early_rise"]), ps(values["late_rise"]), ps(values["early_fall"]), ps(values["late_fall"])]
            rows.append(row)
        out += table(headings, rows)

    # source
    section("Source", "-")
    out += table(["Item", "Value"], [
        ["Run", f"{run}{record_note}"],
        ["Flow commit", commit],
        ["Database", f"``{slow.database}`` with its extracted SPEF, one corner a session"],
        ["Corners", f"{CORNER_NAMES['SS']} and {CORNER_NAMES['FF']}"],
        ["Constraints", "``constraints/tte_func.sdc``"],
        ["Reports", "``lane_report_slow.txt`` and ``lane_report_fast.txt`` of ``make lane-report``"],
        ["Generator", "``scripts/lane_report_rst.py``, ``make lane-report-doc``"],
    ], widths=[20, 80])
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="report at SS")
    parser.add_argument("--fast", required=True, help="report at FF")
    parser.add_argument("--run", default="", help="run that made the database")
    parser.add_argument("--commit", default="", help="flow commit of that run")
    parser.add_argument("--database", default="", help="database the reports must come from")
    parser.add_argument("--spef", default="", help="parasitics the reports must have read")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    faults = []
    check_run(arguments.run, arguments.commit, root, faults)
    reports = [Report(arguments.slow, "SS", faults), Report(arguments.fast, "FF", faults)]
    for report in reports:
        report.read()
        report.check_figures()
    check_sources(reports, arguments.database, arguments.spef, faults)
    margins = [report.window_margin() for report in reports]
    if None not in margins and abs(margins[0] - margins[1]) > 2 * ROUNDING:
        faults.append(f"the corners check different transmit windows, {margins[0]} and {margins[1]} ps")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{len(faults)} failed, {arguments.output} not written")
        return 1

    text = document(reports, arguments.run, arguments.commit, margins[0], root)
    temporary = arguments.output + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, arguments.output)
    for report in reports:
        for lane in LANES:
            tx, rx = report.summary[("tx", lane)], report.summary[("rx", lane)]
            print(f"{report.corner} tx {lane} spread {ps(tx['span'])} ({ps(tx['first'])} to {ps(tx['last'])}) "
                  f"hold {ps(tx['hold'])} setup {ps(tx['setup'])}   rx {lane} hold {ps(rx['hold'])} setup {ps(rx['setup'])}")
    print(f"lane report document in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
