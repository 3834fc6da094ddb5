"""Exit 0 when every slack item of a sign-off report passed, pending rows aside."""
import json
import sys

report = json.load(open(sys.argv[1]))
items = report["checks"]["slack"]["items"]
failed = [item["name"] for item in items
          if item["status"] != "pass" and not item["name"].startswith("pending/")]
timed = [item for item in items if not item["name"].startswith("pending/")]
if not timed:
    print("slack: no timed items in " + sys.argv[1])
    sys.exit(2)
if failed:
    print("slack fails on " + ", ".join(failed[:5]))
    sys.exit(1)
print(f"slack: all {len(timed)} items pass")
