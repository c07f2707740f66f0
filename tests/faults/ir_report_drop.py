#!/usr/bin/env python3
# ==============================================================================
# ir_report_drop.py    Worse static drop written into a sign-off report
# ==============================================================================

import argparse
import json
import re

from built_file import fail, rewrite


def main():
    parser = argparse.ArgumentParser(description="Set the static drop of one rail in a sign-off report.json.")
    parser.add_argument("report")
    parser.add_argument("rail")
    parser.add_argument("percent", type=float)
    arguments = parser.parse_args()

    def raise_drop(text):
        report = json.loads(text)
        drops = {}
        for item in report["checks"]["ir"]["items"]:
            if not item["name"].startswith("drop/"):
                continue
            if item["name"] == f"drop/{arguments.rail}":
                item["text"] = re.sub(r"^[-+0-9.eE]+ %", f"{arguments.percent:.5f} %", item["text"])
            drops[item["name"]] = float(item["text"].split()[0])
        if f"drop/{arguments.rail}" not in drops:
            fail(f"no rail {arguments.rail} in {arguments.report}")
        for figures in (report["figures"], report["checks"]["ir"]["figures"]):
            if isinstance(figures.get("ir_drop_pct"), dict):
                figures["ir_drop_pct"]["value"] = max(drops.values())
            else:
                figures["ir_drop_pct"] = max(drops.values())
        return json.dumps(report, indent=1)

    rewrite(arguments.report, raise_drop)
    print(f"{arguments.rail} drop set to {arguments.percent:g} %")


if __name__ == "__main__":
    main()
