"""Writes the design description and sign-off configuration of the typical workload."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = "typical"


def design(source, rtl):
    table = json.loads(source.read_text())

    # RTL of another release, for the packages that the bench builds with the netlist
    if rtl is not None:
        files = []
        for name in table["files"]:
            path = Path(name)
            if path.parts[0] != "rtl":
                sys.exit(f"typical_config: {name} is outside rtl/, so --rtl cannot place it")
            files.append(str(rtl / path.relative_to("rtl")))
        table["files"] = files
    missing = [name for name in table["files"] if not (ROOT / name).is_file()]
    if missing:
        sys.exit(f"typical_config: missing RTL files: {', '.join(missing)}")

    table["bench"]["plusargs"] = [f"+test={CASE}"]
    return table


def configuration(source, design_path, layout, synth):
    # goals on the power figure are set at the peak, so they are left out
    paragraphs = source.read_text().split("\n\n")
    kept = [text for text in paragraphs
            if not ("[[goal]]" in text and re.search(r'figure\s*=\s*"power_mw"', text))]
    lines = "\n\n".join(kept).splitlines()
    out = [f"# typical workload, from {source.relative_to(ROOT)} by scripts/typical_config.py"]
    found = {"design": False, "workload": False, "layout": False, "synth": False}
    section = ""
    for number, line in enumerate(lines):
        if re.match(r"\s*\[", line):
            section = line.strip()

        # the peak's added macro power, and its comment
        if line.startswith("macro_mw."):
            continue
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line.startswith("#") and following.startswith("macro_mw."):
            continue

        if section == "" and re.match(r"design\s*=", line):
            line = f'design = "{design_path}"'
            found["design"] = True
        elif section == "[power]" and re.match(r"workload\s*=", line):
            line = f'workload = "test={CASE}"'
            found["workload"] = True
        elif section == "[vars]" and re.match(r"layout\s*=", line):
            line = f'layout = "{layout}"' if layout else line
            found["layout"] = True
        elif section == "[vars]" and re.match(r"synth\s*=", line):
            line = f'synth = "{synth}"' if synth else line
            found["synth"] = True
        out.append(line)

    absent = [key for key, seen in found.items() if not seen]
    if absent:
        sys.exit(f"typical_config: {source} has no line for {', '.join(absent)}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "ins.toml")
    parser.add_argument("--out", type=Path, default=Path("build/typical"), help="relative to the project's root")
    parser.add_argument("--rtl", type=Path, help="RTL folder in place of rtl/")
    parser.add_argument("--layout", help="final layout without its suffix, in place of the build's")
    parser.add_argument("--synth", help="synthesized netlist, in place of the build's")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    design_path = args.out / "design.json"
    (ROOT / design_path).write_text(json.dumps(design(args.design, args.rtl), indent=2) + "\n")

    text = configuration(args.config.resolve(), design_path, args.layout, args.synth)
    peak = tomllib.loads(args.config.read_text())["power"]
    power = tomllib.loads(text)["power"]
    goals = tomllib.loads(text).get("goal", [])
    if "macro_mw" in power or any(goal["figure"] == "power_mw" for goal in goals) or power["from_ns"] != peak["from_ns"] or power["to_ns"] != peak["to_ns"]:
        sys.exit("typical_config: the [power] section did not come out as intended")
    config_path = out / "ins_typical.toml"
    config_path.write_text(text)
    print(f"typical_config: {design_path} and {args.out / 'ins_typical.toml'}")


if __name__ == "__main__":
    main()
