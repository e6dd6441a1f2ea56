#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# Sign-off reads every path of design.json from the repository root, so a copy
# of the sources in the build folder needs its own folder in front of them.
# The specification and the flow files are not copied and keep their paths.
COPIED = ("rtl", "model", "tb", "tests")


def moved(path, prefix):
    if Path(path).parts[:1] and Path(path).parts[0] in COPIED:
        return f"{prefix}/{path}"
    return path


def moved_define(value, prefix):
    # A quoted path, such as the bench's case folder
    text = str(value)
    if len(text) > 1 and text[0] == text[-1] == '"':
        return f'"{moved(text[1:-1], prefix)}"'
    return value


def main():
    parser = argparse.ArgumentParser(description="Point a copied design.json at its copied sources")
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("prefix", help="the copy's folder, relative to the repository root")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    design = json.loads(path.read_text())
    prefix = arguments.prefix.rstrip("/")

    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, prefix) for name in bench.get(key) or []]
    if isinstance(bench.get("defines"), dict):
        bench["defines"] = {name: moved_define(value, prefix) for name, value in bench["defines"].items()}
    if design.get("model"):
        design["model"] = moved(design["model"], prefix)

    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
