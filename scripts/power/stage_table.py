#!/usr/bin/env python3
"""Power estimates of layout stages, per level and for the engine, set beside sign-off's figures."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from breakdown import MACRO_ESTIMATE_MW, list_table, section  # noqa: E402

SLICES = 8
GROUPS = ("Sequential", "Clock", "Combinational")
SIGNOFF_KEYS = {"Sequential": "sequential_power_mw", "Clock": "clock_power_mw",
                "Combinational": "combinational_power_mw"}


def read_table(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"stage_table: {path}: unexpected header")
        for line in handle:
            group, *figures = line.rstrip("\n").split("\t")
            groups[group] = float(figures[3]) * 1e3
    for group in GROUPS + ("Macro", "Total"):
        if group not in groups:
            raise SystemExit(f"stage_table: {path}: no group {group}")
    return groups


def macro_estimate(path):
    module = netlist.read_verilog(path)["rto_slice"]
    cells = [cell for cell, _ in module.instances.values() if cell.startswith("fakeregfile")]
    for cell in cells:
        if cell not in MACRO_ESTIMATE_MW:
            raise SystemExit(f"stage_table: {path}: no fixed estimate for macro {cell}")
    if not cells:
        raise SystemExit(f"stage_table: {path}: no macros")
    return sum(MACRO_ESTIMATE_MW[cell] for cell in cells)


class Figures:
    """Slice (one copy), the top's own cells and the engine, in mW"""

    def __init__(self, slice_groups, top_groups, slice_total):
        self.slice = {group: slice_groups[group] for group in GROUPS}
        self.top = {group: top_groups[group] for group in GROUPS}
        self.slice_cells = sum(self.slice.values())
        self.top_cells = sum(self.top.values())
        self.slice_total = slice_total
        self.engine = self.top_cells + SLICES * self.slice_total


def read_digests(path):
    digests = {}
    with open(path) as handle:
        for line in handle:
            digest, name = line.split()
            digests[name] = digest
    return digests


def run_figures(folder):
    for name in ("slice.tsv", "top.tsv", "rto_slice.v", "inputs.sha256"):
        if not os.path.isfile(os.path.join(folder, name)):
            raise SystemExit(f"stage_table: {folder}: no {name}")
    slice_groups = read_table(os.path.join(folder, "slice.tsv"))
    top_groups = read_table(os.path.join(folder, "top.tsv"))
    # Macro pins switch in the slice's report; the macros themselves count at their fixed estimate
    slice_total = slice_groups["Total"] + macro_estimate(os.path.join(folder, "rto_slice.v"))
    figures = Figures(slice_groups, top_groups, slice_total)
    figures.digests = read_digests(os.path.join(folder, "inputs.sha256"))
    return figures


# Whether sign-off read the layout that the estimate read, by the digest of the level's routed DEF
def same_layout(report, figures, level):
    layouts = [name for name in figures.digests if name.endswith(f"/{level}/9_final.def")]
    if len(layouts) != 1:
        return "not recorded"
    return "yes" if report["inputs"].get(layouts[0]) == figures.digests[layouts[0]] else "no"


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


# The engine is taken as the top's own cells and eight times the slice's power_mw, which is the engine's power_mw
# wherever the top's run counted the slices
def signoff_figures(slice_report, top_report):
    slice_figures = slice_report["figures"]
    top_figures = top_report["figures"]
    return Figures({group: slice_figures[key] for group, key in SIGNOFF_KEYS.items()},
                   {group: top_figures[key] for group, key in SIGNOFF_KEYS.items()}, slice_figures["power_mw"])


def layout_note(match):
    return "sign-off read another layout" if match == "no" else f"layout {match}"


def change(new, old):
    return f"{new - old:+.3f} ({100 * (new / old - 1):+.1f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("RELEASE", "STAGE", "FOLDER"))
    parser.add_argument("--signoff", nargs=3, action="append", default=[],
                        metavar=("RELEASE", "SLICE_FOLDER", "TOP_FOLDER"))
    parser.add_argument("--reference", default="1.0", help="release that the others are set against")
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = {(release, stage): run_figures(folder) for release, stage, folder in arguments.run}
    releases = list(dict.fromkeys(release for release, _, _ in arguments.run))
    stages = list(dict.fromkeys(stage for _, stage, _ in arguments.run))
    signoff = {}
    matches = {}
    reports = []
    for release, slice_folder, top_folder in arguments.signoff:
        slice_report, top_report = read_report(slice_folder), read_report(top_folder)
        final = runs.get((release, "9_final"))
        levels = (("rto_slice", slice_folder, slice_report), ("rto_engine", top_folder, top_report))
        for level, folder, report in levels:
            if report:
                figures = report["figures"]
                match = same_layout(report, final, level) if final else "no 9_final run"
                matches[(release, level)] = match
                reports.append([folder, report["verdict"], f"{figures['power_mw']:.3f}",
                                f"{figures['macro_power_mw']:.3f}", match])
            else:
                reports.append([folder, "no report", "", "", ""])
        signoff[release] = signoff_figures(slice_report, top_report) if slice_report and top_report else None

    lines = [f".. Generated by scripts/power/stage_table.py ({arguments.command}); do not edit.", ""]
    lines += section("Power at the layout stages", "=")
    lines += [f"Power in mW at TT on the workload run of each stage's netlists. The engine is the top's own cells and "
              f"{SLICES} slices at the figure of u_slice_0, macros at their fixed estimate.", ""]

    rows = []
    split = []
    for release in releases:
        for stage in stages:
            if (release, stage) not in runs:
                continue
            figures = runs[(release, stage)]
            rows.append([release, stage, f"{figures.slice_cells:.3f}", f"{figures.slice_total:.3f}",
                         f"{figures.top_cells:.3f}", f"{figures.engine:.2f}"])
            split.append([release, stage] + [f"{figures.slice[group]:.3f}" for group in GROUPS]
                         + [f"{figures.top[group]:.3f}" for group in GROUPS])
        reference = signoff.get(release)
        if reference:
            rows.append([release, "sign-off", f"{reference.slice_cells:.3f}", f"{reference.slice_total:.3f}",
                         f"{reference.top_cells:.3f}", f"{reference.engine:.2f}"])
            split.append([release, "sign-off"] + [f"{reference.slice[group]:.3f}" for group in GROUPS]
                         + [f"{reference.top[group]:.3f}" for group in GROUPS])
        elif release in signoff:
            rows.append([release, "sign-off", "no report", "", "", ""])
    lines += list_table("Estimated power by stage (mW)",
                        ["Release", "Stage", "Slice cells", "Slice with macros", "Top's own cells", "Engine"], rows)
    lines += list_table("Cells by sign-off's groups (mW)",
                        ["Release", "Stage", "Slice sequential", "Slice clock", "Slice combinational",
                         "Top sequential", "Top clock", "Top combinational"], split)

    for release in releases:
        if release == arguments.reference:
            continue
        rows = []
        for stage in stages:
            old = runs.get((arguments.reference, stage))
            new = runs.get((release, stage))
            if not old or not new:
                continue
            rows.append([stage, f"{new.slice_cells:.3f}", change(new.slice_cells, old.slice_cells),
                         f"{new.top_cells:.3f}", change(new.top_cells, old.top_cells),
                         f"{new.engine:.2f}", change(new.engine, old.engine)])
        if rows:
            lines += list_table(f"Release {release} against release {arguments.reference} at each stage (mW)",
                                ["Stage", "Slice cells", "Change", "Top's own cells", "Change", "Engine", "Change"],
                                rows)

    rows = []
    for release in releases:
        final = runs.get((release, "9_final"))
        reference = signoff.get(release)
        if not final:
            continue
        if not reference:
            rows.append([release, "every figure", "", "no sign-off report", ""])
            continue
        pairs = []
        slice_same = matches.get((release, "rto_slice")) == "yes"
        top_same = matches.get((release, "rto_engine")) == "yes"
        if slice_same:
            pairs += [("slice cells", final.slice_cells, reference.slice_cells)]
            pairs += [(f"slice {group.lower()}", final.slice[group], reference.slice[group]) for group in GROUPS]
        else:
            rows.append([release, "slice", "", "", layout_note(matches.get((release, "rto_slice")))])
        if top_same:
            pairs += [("top's own cells", final.top_cells, reference.top_cells)]
            pairs += [(f"top {group.lower()}", final.top[group], reference.top[group]) for group in GROUPS]
        else:
            rows.append([release, "top", "", "", layout_note(matches.get((release, "rto_engine")))])
        if slice_same and top_same:
            pairs += [("engine", final.engine, reference.engine)]
        for name, estimate, figure in pairs:
            rows.append([release, name, f"{estimate:.3f}", f"{figure:.3f}", change(estimate, figure)])
    if rows:
        lines += list_table("Estimate on the routed layout (9_final) against sign-off (mW)",
                            ["Release", "Figure", "Estimate", "Sign-off", "Offset"], rows)

    if reports:
        lines += list_table("Sign-off reports read (mW)",
                            ["Folder", "Verdict", "power_mw", "macro_power_mw", "Routed DEF as in the estimate"],
                            reports)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    for (release, stage), figures in runs.items():
        print(f"stage_table: {release} {stage}: slice cells {figures.slice_cells:.3f} mW "
              f"({figures.slice_total:.3f} with macros), top's own cells {figures.top_cells:.3f} mW, "
              f"engine {figures.engine:.2f} mW")


if __name__ == "__main__":
    main()
