#!/usr/bin/env python3
"""Results table of make signoff"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
LEVELS = ("vpu_lane", "vpu_cluster")
OWN = ROOT / "build" / "own"
TABLE = ROOT / "build" / "signoff" / "results.rst"


def level_rows(name):
    report = ROOT / "build" / "signoff" / name / "report.json"
    if not report.is_file():
        return [(name, "sign-off", "FAIL", "no report.json: the run did not finish")]
    data = json.loads(report.read_text())
    rows = [(name, "verdict", data["verdict"], "")]
    for check, result in data["checks"].items():
        failed = [item["name"] for item in result.get("items", []) if item.get("status") == "fail"]
        rows.append((name, check, result["status"].upper(), ", ".join(failed[:4])))
    for check in data.get("not_run", []):
        rows.append((name, check, "NOT RUN", ""))
    return rows


def own_rows():
    rows = []
    statuses = sorted(OWN.glob("*.status"))
    if not statuses:
        return [("own", "scripts", "FAIL", f"no status files in {OWN}")]
    for status in statuses:
        code = status.read_text().strip()
        verdict = "PASS" if code == "0" else "FAIL"
        rows.append(("own", status.stem, verdict, f"exit {code}, log build/own/{status.stem}.log"))
    return rows


def main():
    rows = []
    for name in LEVELS:
        rows.extend(level_rows(name))
    rows.extend(own_rows())

    # Write the table as reStructuredText
    lines = ["Sign-off results", "================", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [("Level", "Check", "Result", "Note")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    TABLE.write_text("\n".join(lines) + "\n")
    for row in rows:
        print(f"results: {row[0]:12} {row[1]:20} {row[2]:8} {row[3]}")
    print(f"results: table in {TABLE.relative_to(ROOT)}")

    signed = all(row[2] == "PASS" for row in rows if row[1] == "verdict")
    own_passed = all(row[2] == "PASS" for row in rows if row[0] == "own")
    print("results: signed off" if signed and own_passed else "results: not signed off")
    return 0 if signed and own_passed else 1


if __name__ == "__main__":
    sys.exit(main())
