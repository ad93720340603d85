#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

from figures import ROOT

MOST_ITEMS = 8


def reason_words(text):
    text = " ".join(text.split())
    return text if len(text.split()) >= 3 else f"fails with {text}"


def signoff_rows(path):
    data = json.loads(path.read_text())
    if data.get("early") or data.get("not_run"):
        raise ValueError(f"{path} is not of a whole run")
    rows = {}
    for check, result in data["checks"].items():
        missed = [item for item in result["items"] if item["status"] != "pass"]
        if result["status"] == "error" and any(item["name"] == "run" for item in missed):
            rows[f"{data['name']}:{check}"] = reason_words(next(item["text"] for item in missed if item["name"] == "run"))
            continue
        if len(missed) > MOST_ITEMS:
            groups = collections.defaultdict(list)
            for item in missed:
                groups[item["name"].split("/")[0]].append(item)
            for group, items in groups.items():
                key = f"{data['name']}:{check}:{group}" + ("/*" if len(items) > 1 or "/" in items[0]["name"] else "")
                rows[key] = reason_words(f"{len(items)} items, first {items[0]['name']}: {items[0]['text']}")
            continue
        for item in missed:
            rows[f"{data['name']}:{check}:{item['name']}"] = reason_words(item["text"])
    return rows


def script_rows(path):
    verdicts = [line for line in path.read_text().splitlines() if line.startswith("VERDICT ")]
    if not verdicts:
        raise ValueError(f"{path} holds no verdict line: the script did not finish")
    state, rest = verdicts[-1].split(None, 2)[1:]
    name, _, text = rest.partition(": ")
    if state == "PASS":
        return {}
    if state == "ERROR":
        text = f"cannot run: {text}"
    return {name: reason_words(text)}


def matches(pattern, key):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), key) is not None


def main():
    parser = argparse.ArgumentParser(description="Print the open items that a whole sign-off run and the project's own scripts show.")
    parser.add_argument("--signoff", default=ROOT / "build" / "signoff", type=pathlib.Path, help="folder of the sign-off runs")
    parser.add_argument("--logs", default=ROOT / "build" / "checks", type=pathlib.Path, help="folder of the scripts' logs")
    parser.add_argument("--pending", default=ROOT / "signoff" / "pending", type=pathlib.Path, help="list to compare with")
    arguments = parser.parse_args()

    reports = sorted(path for path in arguments.signoff.glob("*/report.json") if not path.parent.name.endswith(".early"))
    logs = sorted(arguments.logs.glob("*.log"))
    if not reports and not logs:
        print(f"pending_update: no report.json under {arguments.signoff} and no log under {arguments.logs}", file=sys.stderr)
        return 2
    rows = {}
    try:
        for path in reports:
            rows |= signoff_rows(path)
        for path in logs:
            rows |= script_rows(path)
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"pending_update: {error}", file=sys.stderr)
        return 2

    width = max((len(key) for key in rows), default=0) + 2
    for key, reason in rows.items():
        print(f"{key:<{width}}{reason}")

    # rows of the current list that nothing fails under any more
    names = {json.loads(path.read_text())["name"] for path in reports}
    scripts = {path.stem for path in logs}
    if arguments.pending.is_file():
        for line in arguments.pending.read_text().splitlines():
            key = line.split()[0] if line.strip() and not line.lstrip().startswith("#") else ""
            if ":" in key and key.split(":")[0] in names or key in scripts:
                pattern = key + ":*" if key.count(":") == 1 else key
                if not any(matches(pattern, found) or matches(pattern, found + ":*") for found in rows):
                    print(f"pending_update: nothing fails under {key} now", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
