#!/usr/bin/env python3
"""Copy of an RTL folder whose cut points, named by a change description, synthesis keeps as nets."""

import argparse
import re
import shutil
import tomllib
from pathlib import Path


def annotate(text, names):
    for name in names:
        pattern = re.compile(rf"^(\s*)((?:logic|\w+_t)\b[^;\n]*\b{name});", re.MULTILINE)
        text, count = pattern.subn(r"\1(* keep *) \2;", text, count=1)
        if count != 1:
            raise SystemExit(f"no declaration of {name}")
    return text


def replace(text, edit):
    if edit.get("every"):
        return text.replace(edit["old"], edit["new"])
    if text.count(edit["old"]) != 1:
        raise SystemExit(f"expected once in {edit['file']}: {edit['old'].strip()}")
    return text.replace(edit["old"], edit["new"])


def read_change(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("change", help="change description (eco/*.toml)")
    parser.add_argument("side", choices=["before", "after"])
    parser.add_argument("source", help="RTL folder")
    parser.add_argument("copy", help="folder to write")
    args = parser.parse_args()

    change = read_change(args.change)
    copy = Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(args.source, copy)
    texts = {}
    for instance, file in change["modules"].items():
        texts[file] = (copy / file).read_text()
    for edit in change.get(f"{args.side}_edit", []):
        texts[edit["file"]] = replace(texts[edit["file"]], edit)
    for instance, file in change["modules"].items():
        texts[file] = annotate(texts[file], change[args.side].get(instance, []))
    for file, text in texts.items():
        (copy / file).write_text(text)


if __name__ == "__main__":
    main()
