#!/usr/bin/env python3
"""One row of a floorplan trial: for each placement draw in TRIAL_DIR/dN, the global route's overflow before and
after its repairs, setup in func at ss and hold at ff in each mode at global route, and the spare cells."""
import pathlib
import re
import sys


def draw_row(folder):
    log = (folder / "global_route" / "global_route.log").read_text()
    before = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", log)
    after = (re.findall(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", log) or [None])[-1]
    if not before:
        raise SystemExit(f"{folder}: no overflow line in the global route's log")
    repaired = int(after) if after else 0
    if not after and "GRT-9010" not in log and not re.search(r"GRT-\d+\].*no overflow|overflow of 0", log):
        repaired = None
    slack = {}
    for line in (folder / "global_route" / "slack.rpt").read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] != "scene":
            slack[words[0]] = (float(words[1]), float(words[3]))
    if len(slack) != 6:
        raise SystemExit(f"{folder}: slack.rpt has {len(slack)} scenes, not 6")
    floorplan = (folder / "floorplan" / "floorplan.log").read_text()
    die = re.search(r"floorplan: die ([\d.]+) x ([\d.]+) um", floorplan)
    spares = re.search(r"spares: (\d+) groups, (\d+) cells \(([\d.]+)%", (folder / "detail_place" / "detail_place.log")
                       .read_text())
    return {
        "overflow": f"{before[-1]}, {'?' if repaired is None else repaired}",
        "setup": slack["func_ss_100C_1v60"][0],
        "hold": min(value[1] for value in slack.values()),
        "die": f"{die[1]} x {die[2]}" if die else "?",
        "spares": f"{spares[2]} ({spares[3]}%)" if spares else "none",
    }


def main():
    trial = pathlib.Path(sys.argv[1])
    draws = sorted(path for path in trial.glob("d[0-9]") if path.is_dir())
    if not draws:
        raise SystemExit(f"{trial}: no draw")
    rows = {draw.name: draw_row(draw) for draw in draws}
    print(f"trial {trial.name}: die {rows[draws[0].name]['die']} um, spares {rows[draws[0].name]['spares']}")
    for name, row in rows.items():
        print(f"  {name}: overflow {row['overflow']} tracks, setup func ss {row['setup']:.3f} ns, "
              f"worst hold {row['hold']:.3f} ns")


if __name__ == "__main__":
    main()
