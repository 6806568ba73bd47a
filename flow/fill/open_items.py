import json
import sys

# A run of SIGNOFF OPEN is taken only when its open items are exactly the ones named.
path, expected = sys.argv[1], sorted(sys.argv[2:])
try:
    with open(path) as report_file:
        report = json.load(report_file)
    verdict = report["verdict"]
    failed = sorted(f"{name}:{item['name']}" for name, check in report["checks"].items()
                    for item in check.get("items", []) if item["status"] == "fail")
    unjudged = sorted(name for name, check in report["checks"].items()
                      if check["status"] == "fail" and not check.get("items"))
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"OPEN ITEMS FAIL: {path} could not be read ({error})")

print(f"{report.get('name', path)}: {verdict}, failed: {' '.join(failed + unjudged) or 'nothing'}")
if verdict == "OPEN" and failed == expected and not unjudged:
    print(f"OPEN ITEMS PASS: {' '.join(expected)} is the one open item")
else:
    print(f"OPEN ITEMS FAIL: expected SIGNOFF OPEN with {' '.join(expected)} alone")
    sys.exit(1)
