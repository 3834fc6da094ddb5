"""Exit 0 when every slack item of a sign-off report passed, pending rows aside.

With --margin-ps M, the report's worst setup and hold slack (figures setup_slack_ns and
hold_slack_ns, or setup alone with --setup-only) must also be at least M ps, so that a database
that passes by less than the repair's own margins is still repaired.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--margin-ps", type=float, default=None)
parser.add_argument("--setup-only", action="store_true")
args = parser.parse_args()

report = json.load(open(args.report))
items = report["checks"]["slack"]["items"]
failed = [item["name"] for item in items
          if item["status"] != "pass" and not item["name"].startswith("pending/")]
timed = [item for item in items if not item["name"].startswith("pending/")]
if not timed:
    print("slack: no timed items in " + args.report)
    sys.exit(2)
if failed:
    print("slack fails on " + ", ".join(failed[:5]))
    sys.exit(1)
if args.margin_ps is not None:
    figures = report.get("figures", {})
    for name in ("setup_slack_ns",) if args.setup_only else ("setup_slack_ns", "hold_slack_ns"):
        if name not in figures:
            print(f"slack: no figure {name} in {args.report}")
            sys.exit(2)
        if figures[name] * 1000.0 < args.margin_ps:
            print(f"slack: {name} is {figures[name] * 1000.0:.1f} ps, under the margin of {args.margin_ps:g} ps")
            sys.exit(1)
print(f"slack: all {len(timed)} items pass")
