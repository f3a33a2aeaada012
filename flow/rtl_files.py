#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# Lists the RTL files a level needs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DEFINITION = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Print the files of TOP's module tree, the package first.")
    parser.add_argument("top")
    parser.add_argument("--rtl", action="append", help="RTL folder; the first that defines a module wins")
    parser.add_argument("--package", default="wb_pkg.sv")
    parser.add_argument("--black-box", action="append", default=[], help="module whose file is left out")
    arguments = parser.parse_args()

    folders = [Path(folder) for folder in arguments.rtl or ["rtl"]]
    defined = {}
    uses = {}
    for folder in folders:
        for path in sorted(folder.glob("*.sv")):
            text = COMMENT.sub("", path.read_text(errors="replace"))
            modules = [name for name in DEFINITION.findall(text) if name not in defined]
            for name in modules:
                defined[name] = path
                uses[name] = set()
            for master, _ in INSTANCE.findall(text):
                for name in modules:
                    uses[name].add(master)

    if arguments.top not in defined:
        sys.exit(f"rtl_files: module {arguments.top} is not defined in {' '.join(map(str, folders))}")

    needed = []
    pending = [arguments.top]
    while pending:
        name = pending.pop()
        if name in needed or name in arguments.black_box or name not in defined:
            continue
        needed.append(name)
        pending.extend(sorted(uses[name]))

    packages = [folder / arguments.package for folder in folders if (folder / arguments.package).is_file()]
    files = packages[:1]
    for name in sorted(needed):
        if defined[name] not in files:
            files.append(defined[name])
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
