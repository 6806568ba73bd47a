import argparse
import os
import subprocess
import sys

import klayout.db as db

EXPECTED_LAYERS = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")


def move_one_cell(source, target, top_name, master, shift):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {source}")

    # lowest left instance of the master, so that every run moves the same one
    instances = [inst for inst in top.each_inst() if inst.cell.name == master and not inst.is_regular_array()]
    if not instances:
        sys.exit(f"no instance of {master} in {top_name}")
    chosen = min(instances, key=lambda inst: (inst.dcplx_trans.disp.y, inst.dcplx_trans.disp.x))
    before = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(db.DVector(shift, 0)))

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    return f"{master} at ({before.x:.3f}, {before.y:.3f}) um moved by {shift:g} um in x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("fault_dir")
    parser.add_argument("--top", default="blff")
    parser.add_argument("--master", default="sg13g2_inv_1")
    parser.add_argument("--shift", type=float, default=3.84)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    fault_gds = os.path.join(args.fault_dir, f"{args.top}.gds")
    report = os.path.join(args.fault_dir, "masks.rpt")
    moved = move_one_cell(args.base_gds, fault_gds, args.top, args.master, args.shift)
    print(f"fault: {moved}, copy in {fault_gds}")

    check = subprocess.run(
        [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "mask_layers.py"),
         args.base_gds, fault_gds, "--top", args.top, "--report", report, "--threads", str(args.threads)],
        capture_output=True, text=True)
    verdict = check.stdout.strip().splitlines()[-1] if check.stdout.strip() else ""
    print(f"check exit {check.returncode}: {verdict}")

    # the check must fail on the base layers of the moved cell, not on an error
    missing = [name for name in EXPECTED_LAYERS if name not in verdict]
    if check.returncode != 0 and verdict.startswith("MASK LAYERS FAIL:") and not missing:
        print("MASK LAYERS FAULT PASS: the moved cell fails the check")
        return 0
    if missing:
        print(f"layers not reported: {' '.join(missing)}")
    sys.stderr.write(check.stderr[-2000:])
    print("MASK LAYERS FAULT FAIL: the check did not fail as expected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
