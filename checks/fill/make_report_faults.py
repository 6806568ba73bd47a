import json
import os
import sys

# small inputs for the density run's open-item rule and the fill's timing loss rule
out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def report(name, verdict, failed):
    items = [{"name": "rule/M1.j", "status": "pass", "text": ""}]
    items += [{"name": rule, "status": "fail", "text": ""} for rule in failed]
    checks = {"lock": {"status": "pass", "items": []},
              "drc": {"status": "fail" if failed else "pass", "items": items}}
    with open(os.path.join(out, name), "w") as target:
        json.dump({"name": "blff-taps32-density", "verdict": verdict, "checks": checks}, target)


report("open_good.json", "OPEN", ["rule/TM2.c"])
report("open_second.json", "OPEN", ["rule/TM2.c", "rule/M3.j"])
report("open_fail.json", "FAIL", ["rule/TM2.c", "rule/M3Fil.h"])


def classes(name, rows):
    with open(os.path.join(out, name), "w") as target:
        target.write("# path classes\n")
        target.write("%-38s %10s %10s  %s\n" % ("class", "setup_slow", "hold_fast", "worst setup endpoint"))
        for label, setup, hold in rows:
            target.write("%-38s %10.3f %10.3f  %s\n" % (label, setup, hold, "u_a/D"))


classes("classes_bare.txt", [("filter sum", 0.600, 0.100), ("ports dac", 2.800, 0.200)])
classes("classes_good.txt", [("filter sum", 0.560, 0.095), ("ports dac", 2.790, 0.190)])
classes("classes_over.txt", [("filter sum", 0.460, 0.095), ("ports dac", 2.790, 0.190)])
