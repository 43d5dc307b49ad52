#!/usr/bin/env python3
"""Power reports of the high idle ratio case."""

import hashlib
import json
from pathlib import Path

HERE = Path(__file__).parent
DESIGN = (HERE.parent.parent.parent / "designs" / "wdb_slice.json").read_text()
STAMPS = {
    "wdb_top": ["build/pd/results/asap7/wdb_top/base/6_final.def 2026-12-23 12:30:00"],
    "wdb_slice": ["build/pd/results/asap7/wdb_slice/base/6_final.gds 2026-12-23 12:00:00"],
}


def write_run(name, window, standard_mw, clock_mw, macro_mw, macro_cell, macro_instance, cell_instance, design=None):
    folder = HERE / name
    (folder / "power").mkdir(parents=True, exist_ok=True)
    inputs = {}
    if design is not None:
        (HERE / f"{name}.design.json").write_text(design)
        inputs["designs/wdb_slice.json"] = hashlib.sha256(design.encode()).hexdigest()
    total = standard_mw + macro_mw
    report = {
        "verdict": "PARTIAL",
        "inputs": inputs,
        "checks": {"power": {
            "status": "pass",
            "items": [{"name": "total", "status": "pass", "text": f"{total:.2f} mW on the run test={window}, mode func, corner TT"}],
            "figures": {"power_mw": {"value": total}, "macro_power_mw": {"value": macro_mw}, "clock_power_mw": {"value": clock_mw}},
            "notes": ["activity is counted from 3000.0 to 6000.0 ns of the run's 7000"],
        }},
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            f"{macro_instance}\t{macro_cell}\t{macro_mw / 1000}\t0.0\t0.0\t{macro_mw / 1000}",
            f"{cell_instance}\tSDFHx1_ASAP7_75t_L\t{standard_mw / 1000}\t0.0\t0.0\t{standard_mw / 1000}"]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    level = name.split("_")[0] + "_" + name.split("_")[1]
    (HERE / f"{name}.inputs").write_text("\n".join(STAMPS[level] + (STAMPS["wdb_slice"] if level == "wdb_top" else [])) + "\n")


def main():
    # Top: 3.0 mW idle against 10.0 mW, the slices as macros of no power
    for window, standard_mw, clock_mw in (("idle", 3.0, 2.0), ("workload", 10.0, 4.0)):
        write_run(f"wdb_top_{window}", window, standard_mw, clock_mw, 8.0, "wdb_slice", "u_slice0", "u_sched.flop")

    # Each slice: 0.6 mW idle against 2.0 mW, with its own instance named
    for number in range(4):
        instance = f"u_slice{number}"
        design = json.loads(DESIGN)
        design["bench"]["instance"] = f"dut.{instance}"
        text = json.dumps(design, indent=2) + "\n"
        for window, standard_mw, clock_mw in (("idle", 0.6, 0.1), ("workload", 2.0, 0.8)):
            write_run(f"wdb_slice_{window}_{instance}", window, standard_mw, clock_mw, 16.0, "fakeregfile_64x64",
                      "u_data.u_rf0.u_macro", "u_ctrl.flop", text)
    print(f"write_reports: wrote ten power runs into {HERE}")


if __name__ == "__main__":
    main()
