#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

CORNERS = ["ss", "tt", "ff"]
SPEF_CORNERS = ["SS", "TT", "FF"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(path):
    report = os.path.join(path, "report.json")
    try:
        data = json.load(open(report))
        return {"path": os.path.abspath(path), "verdict": data["verdict"], "inputs": data["inputs"],
                "not_run": data.get("not_run", []), "written": time.strftime(
                    "%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(report)))}
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL  handoff: {report} cannot be read ({error})")


def commit_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or changes.returncode:
        raise SystemExit(f"FAIL  handoff: git cannot tell the commit ({head.stderr.strip()}{changes.stderr.strip()})")
    return head.stdout.strip(), [line[3:] for line in changes.stdout.splitlines()]


def main():
    parser = argparse.ArgumentParser(description="gather the hand-off views of both levels with a manifest")
    parser.add_argument("--build", required=True, help="build folder that holds lane/ and the top's folder")
    parser.add_argument("--design", default="grebe_lzw", help="the top level's module")
    parser.add_argument("--top-dir", default="top", help="the top level's folder in the build folder")
    parser.add_argument("--lane-run", required=True, help="whole sign-off run of the lane")
    parser.add_argument("--top-run", required=True, help="whole sign-off run of the top")
    parser.add_argument("--views", required=True, help="the top's timing views and abstract")
    parser.add_argument("--ir", required=True, help="drop maps and figures")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--constraints", required=True, help="the stand-alone hand-off SDC of each mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {"lane": read_run(args.lane_run), "top": read_run(args.top_run)}
    lane = os.path.join(args.build, "lane")
    lane_views = os.path.join(lane, "routed_views")
    design = args.design
    top = os.path.join(args.build, args.top_dir)
    top_views = f"make handoff, flow/top/views.tcl on {os.path.abspath(top)}/final.odb"

    # destination, source, where it came from, and the run whose recorded input it must equal
    files = [
        ("lzw_lane/lzw_lane.gds", os.path.join(lane, "final.gds"), "lane layout", "build/lane/final.gds"),
        ("lzw_lane/lzw_lane.lef", os.path.join(lane_views, "lzw_lane.lef"), "lane layout",
         "build/lane/routed_views/lzw_lane.lef"),
        ("lzw_lane/lzw_lane.v", os.path.join(args.lane_run, "layout", "final.v"), "lane sign-off", None),
        (f"{design}/{design}.gds", os.path.join(top, "final.gds"), "top layout", f"build/{args.top_dir}/final.gds"),
        (f"{design}/{design}.lef", os.path.join(args.views, f"{design}.lef"), top_views, None),
        (f"{design}/{design}.v", os.path.join(args.top_run, "layout", "final.v"), "top sign-off", None),
        (f"{design}/{design}.upf", args.upf, "repository", None),
    ]
    for corner in CORNERS:
        files.append((f"lzw_lane/lzw_lane_{corner}.lib", os.path.join(lane_views, f"lzw_lane_{corner}.lib"),
                      "lane layout", f"build/lane/routed_views/lzw_lane_{corner}.lib"))
        files.append((f"{design}/{design}_{corner}.lib", os.path.join(args.views, f"{design}_{corner}.lib"),
                      top_views + f" with the top sign-off's {corner.upper()} parasitics", None))
    for corner in SPEF_CORNERS:
        for level, run in (("lzw_lane", args.lane_run), (design, args.top_run)):
            files.append((f"{level}/{level}_{corner}.spef", os.path.join(run, "parasitics", f"{corner}.spef"),
                          f"{'lane' if level == 'lzw_lane' else 'top'} sign-off", None))
    for level in ("lzw_lane", design):
        constraints = sorted(glob.glob(os.path.join(args.constraints, f"{level}.*.sdc")))
        if not constraints:
            raise SystemExit(f"FAIL  handoff: no hand-off SDC {level}.*.sdc in {args.constraints}")
        for path in constraints:
            # both top levels take grebe_lzw's constraints
            project = os.path.basename(path) if level == "lzw_lane" else \
                "grebe_lzw" + os.path.basename(path)[len(level):]
            files.append((f"{level}/{os.path.basename(path)}", path, f"make handoff-sdc, from the project's "
                          f"constraints/{project} on the {'lane' if level == 'lzw_lane' else 'top'} "
                          "sign-off's netlist and parasitics", None))
    pictures = {"lzw_lane": ["lane/*.png"], design: ["top/*.png", "column/*.png", "column/*.txt"]}
    for level, patterns in pictures.items():
        found = [path for pattern in patterns for path in sorted(glob.glob(os.path.join(args.ir, pattern)))]
        if not found:
            raise SystemExit(f"FAIL  handoff: no drop maps for {level} in {args.ir}")
        for path in found:
            origin = f"ir_map.py on the {'lane' if level == 'lzw_lane' else 'top'} sign-off"
            if "column" in path:
                origin = "ir_column.py on the lane and top sign-off"
            files.append((f"{level}/ir/{os.path.basename(path)}", path, origin, None))

    missing = [source for _, source, _, _ in files if not os.path.isfile(source)]
    if missing:
        raise SystemExit("FAIL  handoff: missing " + ", ".join(missing))

    # Every file that a sign-off run read must be the one it read, or the hand-off is not what was signed off.
    rows = []
    stale = []
    for target, source, origin, key in files:
        digest = sha256(source)
        checked = ""
        if key:
            recorded = [(name, run["inputs"][key]) for name, run in runs.items() if key in run["inputs"]]
            if not recorded:
                checked = "recorded by no sign-off run"
            for name, value in recorded:
                if value != digest:
                    stale.append(f"{source} differs from the file that the {name} sign-off read")
            checked = checked or "as read by the " + " and ".join(f"{name} sign-off" for name, _ in recorded)
        rows.append((target, digest, source, origin, checked))
    if stale:
        raise SystemExit("FAIL  handoff: " + "; ".join(stale))

    for level in ("lzw_lane", design):
        shutil.rmtree(os.path.join(args.out, level), ignore_errors=True)
    for target, _, source, _, _ in rows:
        os.makedirs(os.path.dirname(os.path.join(args.out, target)), exist_ok=True)
        shutil.copyfile(source, os.path.join(args.out, target))

    commit, changes = commit_state()
    manifest = os.path.join(args.out, "MANIFEST.txt")
    with open(manifest, "w") as handle:
        handle.write("Grebe-LZW hand-off views, written by make handoff (scripts/handoff.py)\n\n")
        handle.write(f"commit  {commit}" + (f", work tree dirty ({len(changes)} changed)\n" if changes else
                                           ", work tree clean\n"))
        for path in changes:
            handle.write(f"        {path}\n")
        for name, run in runs.items():
            handle.write(f"{name:<7} sign-off run {run['path']}: {run['verdict']}, report written {run['written']}"
                         + (f", not run: {', '.join(run['not_run'])}" if run["not_run"] else "") + "\n")
        handle.write("\nThe SPEF of every corner is the sign-off's own extraction of the final layout. Its three "
                     "corners use one set of RC rules, so their files are equal. The netlists are the sign-off's "
                     "export of the final layout, without fill, decap and tap cells. The SDC of each mode stands "
                     "alone: plain commands that source no file, with each port delay against a named register "
                     "clock pin; its head says how the delays were derived, and make handoff-sdc-check compares "
                     "its port slacks at SS and FF with the sign-off's.\n\n")
        for target, digest, source, origin, checked in rows:
            handle.write(f"{target}\n  sha256 {digest}\n  from   {os.path.abspath(source)} ({origin})\n")
            if checked:
                handle.write(f"  check  {checked}\n")
    print(f"PASS  handoff: {len(rows)} files in {os.path.abspath(args.out)}, listed in {manifest}")


if __name__ == "__main__":
    main()
