import json
import sys
from pathlib import Path

LEVELS = ("sawyer_score", "sawyer_ransac")
GROUPS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")


def figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise SystemExit(f"power study: no report at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise SystemExit(f"power study: the power check of {path} did not pass")
    values = {}
    for name in GROUPS:
        figure = check.get("figures", {}).get(name)
        if figure is None or figure.get("value") is None:
            raise SystemExit(f"power study: {path} has no figure {name}")
        values[name] = figure["value"]
    return values


def charge(folder, output):
    # the top's study charges each copy with the partition's study figure
    power = figures(folder)["power_mw"]
    Path(output).write_text('include = ["signoff/sawyer_ransac_power.toml"]\n\n'
                            f'# power_mw of {folder}/report.json\n'
                            f'[power]\nmacro_mw.sawyer_score = {power:.4f}\n')


def main():
    if sys.argv[1] == "charge":
        charge(sys.argv[2], sys.argv[3])
        return
    root, before, after, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    failed = False
    for period in ("909", "1000"):
        print(f"clk at {period} ps")
        print(f"  {'figure':24} {'level':14} {before:>14} {after:>14} {'change':>8}")
        for level in LEVELS:
            old = figures(f"{root}/{before}_{level}_{period}")
            new = figures(f"{root}/{after}_{level}_{period}")
            for name in GROUPS:
                change = (new[name] / old[name] - 1) * 100 if old[name] else 0.0
                print(f"  {name:24} {level:14} {old[name]:14.3f} {new[name]:14.3f} {change:+7.1f}%")
            if level == "sawyer_ransac":
                cut = (1 - new["power_mw"] / old["power_mw"]) * 100
                verdict = "met" if cut >= target else "missed"
                print(f"  top power {old['power_mw']:.2f} to {new['power_mw']:.2f} mW, {cut:.1f}% lower, "
                      f"target {target:.0f}%: {verdict}")
                if period == "909" and cut < target:
                    failed = True
    if failed:
        raise SystemExit("power study: the top's power at 909 ps is not the target below the earlier layout's")


main()
