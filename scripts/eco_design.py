"""Design description of an ECO's patched copy: design.json with every path
that the copy holds pointed into it, the rest left at the project's root.

  python3 scripts/eco_design.py design.json COPY_DIR [--plusarg ARG] > COPY_DIR/design.json

--plusarg adds ARG to every bench run, for a bench that names its data
folder by plusarg rather than by the design description."""

import argparse
import json
import sys
from pathlib import Path


def point(value, copy):
    if isinstance(value, str):
        if (copy / value).exists() and not value.startswith("+"):
            return f"{copy}/{value}"
        return value
    if isinstance(value, list):
        return [point(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: point(item, copy) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()
    design = json.load(open(args.design))
    copy = Path(args.copy)
    if not copy.is_dir():
        sys.exit(f"no folder {copy}")
    result = {key: (value if key in ("top", "platform") else point(value, copy)) for key, value in design.items()}
    extra = " ".join(args.plusarg)
    if extra:
        result["bench"]["plusargs"] = [f"{run} {extra}" for run in result["bench"]["plusargs"]]
    json.dump(result, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
