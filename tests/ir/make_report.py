import argparse
import json

parser = argparse.ArgumentParser(prog="make_report.py")
parser.add_argument("--report", required=True, help="a sign-off report to copy")
parser.add_argument("--out", required=True)
parser.add_argument("--drop", type=float, help="drop in percent given to every rail")
parser.add_argument("--text", help="text given to every rail's item")
parser.add_argument("--status", help="status given to the ir check")
options = parser.parse_args()

with open(options.report) as handle:
    report = json.load(handle)
check = report["checks"]["ir"]
for item in check["items"]:
    if options.drop is not None:
        item["text"] = f"{options.drop} % (copy for a test)"
    if options.text is not None:
        item["text"] = options.text
if options.drop is not None:
    report["figures"]["ir_drop_pct"] = options.drop
if options.status is not None:
    check["status"] = options.status
with open(options.out, "w") as handle:
    json.dump(report, handle)
