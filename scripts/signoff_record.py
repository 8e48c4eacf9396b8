#!/usr/bin/env python3
"""Sign-off record"""

import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def say(text):
    print(f"signoff_record: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(text):
    return f"``{text}``" if text else ""


class Report:
    def __init__(self, path):
        try:
            with open(path) as file:
                self.data = json.load(file)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        for key in ("verdict", "name", "checks", "figures"):
            if key not in self.data:
                fail(f"{path} has no '{key}'")
        self.checks = self.data["checks"]
        self.figures = self.data["figures"]

    def check(self, name):
        if name not in self.checks:
            fail(f"the report has no check '{name}'")
        return self.checks[name]

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item
        fail(f"the check '{check}' has no item '{name}'")

    def figure(self, name):
        if name not in self.figures:
            fail(f"the report has no figure '{name}'")
        return self.figures[name]


def slack_text(item):
    match = re.match(r"(-?[0-9.]+) ns \(at least [-0-9.]+\), (.*)", item["text"])
    if not match:
        fail(f"cannot read the slack item {item['name']}: {item['text']}")
    return float(match.group(1)) * 1000.0, match.group(2)


def split_path(path):
    if " to " not in path:
        fail(f"cannot read the path '{path}'")
    start, end = path.split(" to ", 1)
    return start, end


def check_summary(check):
    status = check["status"]
    items = check["items"]
    if status == "n/a":
        return "n/a", "; ".join(check["notes"]) or "nothing to judge"
    failed = [item for item in items if item["status"] != "pass"]
    if failed:
        return status, f"{len(failed)} of {len(items)} items miss, first {failed[0]['name']}: {failed[0]['text']}"
    return status, f"{len(items)} items pass"


def read_checks_log(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    results = []
    ended = None
    for line in lines:
        match = re.match(r"([a-z_]+): (pass|PASS|FAIL) (.*)", line)
        if match:
            status = "pass" if match.group(2) == "PASS" else match.group(2)
            results.append((match.group(1), status, match.group(3)))
        match = re.match(r"checks: make ended with status (\d+)", line)
        if match:
            ended = int(match.group(1))
    if ended is None:
        fail(f"{path} does not say how the checks ended")
    return results, ended


def short(text):
    return re.sub(r"(?<![\w\]$)])/(var|work|tmp|opt|home|usr)(/[\w.+-]+)+/?", "(path)", text)


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off record of one run")
    parser.add_argument("report", help="report.json of the whole sign-off run")
    parser.add_argument("verdict_log", help="output of that run, whose last line is the verdict")
    parser.add_argument("checks_log", help="output of the project's own checks on the same layout")
    parser.add_argument("--run", required=True, help="run name in runs/")
    parser.add_argument("--commit", required=True, help="commit that the run was made from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    report = Report(arguments.report)
    say(f"reading {arguments.report}, verdict {report.data['verdict']}")

    try:
        with open(arguments.verdict_log) as file:
            log_lines = [line.strip() for line in file if line.strip()]
    except OSError as error:
        fail(f"cannot read {arguments.verdict_log}: {error}")
    verdicts = [line for line in log_lines if line.startswith("SIGNOFF ")]
    if not verdicts:
        fail(f"{arguments.verdict_log} holds no verdict line")
    verdict = verdicts[-1]
    if report.data["verdict"] not in verdict:
        fail(f"the verdict line '{verdict}' differs from the report's {report.data['verdict']}")

    own, own_status = read_checks_log(arguments.checks_log)
    say(f"reading {arguments.checks_log}, {len(own)} result lines, status {own_status}")

    out = []
    release = " with ``--release``" if report.data.get("release") else ""
    out.append("Sign-off record")
    out.append("===============")
    out.append("")
    out.append(".. This file is generated by scripts/signoff_record.py from the run's report")
    out.append("   and logs. Edit the generator, not this file.")
    out.append("")
    out.append(f"This record is taken from run {arguments.run}, the whole sign-off run{release} "
               f"on the layout built from commit {arguments.commit}, signoff version "
               f"{report.data.get('version', 'unknown')}. Its last line is::")
    out.append("")
    out.append(f"   {verdict}")
    out.append("")

    # checks
    out.append("Checks")
    out.append("------")
    out.append("")
    rows = []
    for name, check in report.checks.items():
        status, summary = check_summary(check)
        if len(summary) > 110:
            summary = summary[:107] + "..."
        rows.append((name, status, short(summary)))
    out.append(table(("check", "result", "items"), rows))
    out.append("")
    if report.data.get("not_run"):
        out.append(f"Checks not run: {', '.join(report.data['not_run'])}.")
        out.append("")

    # timing
    out.append("Timing")
    out.append("------")
    out.append("")
    out.append("Worst slack of each mode and corner, with extracted parasitics and 5% OCV. "
               "Paths that touch a memory rest on its typical-only view and are estimates.")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                slack, path = slack_text(report.item("slack", f"{kind}/{mode}/{corner}"))
                start, end = split_path(path)
                rows.append((mode, corner, kind, f"{slack:+.1f} ps", literal(start), literal(end)))
    out.append(table(("mode", "corner", "check", "slack", "from", "to"), rows))
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("output_setup", "output_hold"):
                slack, path = slack_text(report.item("slack", f"{kind}/{mode}/{corner}"))
                start, end = split_path(path)
                rows.append((mode, corner, kind.replace("_", " "), f"{slack:+.1f} ps", literal(start), literal(end)))
    out.append("Paths to the outputs:")
    out.append("")
    out.append(table(("mode", "corner", "check", "slack", "from", "to"), rows))
    out.append("")

    # own checks on the same layout
    accumulator = [text for name, status, text in own if name == "check_accumulator_slack" and "slack" in text]
    vt_share = [text for name, status, text in own if name == "check_vt_share" and "share" in text]
    if not accumulator:
        fail("the checks log has no result of check_accumulator_slack")
    if not vt_share:
        fail("the checks log has no result of check_vt_share")
    out.append("Project checks")
    out.append("--------------")
    out.append("")
    out.append("The project's own checks ran on the same routed database after the sign-off run. "
               "The two figures that the deliverables name are:")
    out.append("")
    out.append(f"- accumulator loop: {accumulator[-1]}")
    out.append(f"- threshold voltage: {vt_share[-1]}")
    out.append("")
    out.append(table(("check", "result", "line"), [(name, status, short(text)) for name, status, text in own]))
    out.append("")
    if own_status == 0 and all(status == "pass" for _, status, _ in own):
        out.append("``make checks`` ended with status 0, and every result line passed.")
    else:
        out.append(f"``make checks`` ended with status {own_status}; the lines above show which check missed.")
    out.append("")

    # power grid, layout decks
    out.append("Supply, DRC and LVS")
    out.append("-------------------")
    out.append("")
    rows = []
    for rail in ("VDD", "VSS"):
        item = report.item("ir", f"drop/{rail}")
        rows.append((f"IR drop {rail}", item["status"], short(item["text"])))
    for check in ("drc", "lvs"):
        for item in report.check(check)["items"]:
            rows.append((f"{check.upper()} {item['name']}", item["status"], short(item["text"])))
    out.append(table(("item", "result", "figure"), rows))
    out.append("")
    for check in ("ir", "drc", "lvs"):
        for note in report.check(check)["notes"]:
            out.append(f"- {check.upper()}: {short(note)}")
    out.append("")

    # power and size
    out.append("Power and size")
    out.append("--------------")
    out.append("")
    total = report.item("power", "total")
    out.append(f"Power is an estimate, because the memories' power rests on ``macro_mw`` and their "
               f"views are typical only. {total['text']}.")
    out.append("")
    rows = [
        ("total power (estimate)", f"{report.figure('power_mw'):.1f} mW"),
        ("memories (estimate)", f"{report.figure('macro_power_mw'):.1f} mW"),
        ("clock network", f"{report.figure('clock_power_mw'):.1f} mW"),
        ("leakage", f"{report.figure('leakage_power_mw'):.2f} mW"),
        ("logic cells", f"{report.figure('logic_cells'):,}"),
        ("placed standard cells", f"{report.figure('placed_cells'):,}"),
        ("registers", f"{report.figure('registers'):,}"),
        ("die", f"{report.figure('die_width_um'):.3f} x {report.figure('die_height_um'):.3f} um"),
    ]
    area_goal = report.item("goals", "die_area_um2")
    rows.append(("die area against its goal", f"{area_goal['text']}, {area_goal['status']}"))
    rows.append(("utilization, routed", f"{report.figure('utilisation_pct'):.1f}%"))
    out.append(table(("figure", "value"), rows))
    out.append("")

    with open(arguments.output, "w") as file:
        file.write("\n".join(out))
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
