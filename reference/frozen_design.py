#!/usr/bin/env python3

import json
import sys
from pathlib import Path


def main():
    source, copy = sys.argv[1], Path(sys.argv[2])
    design = json.loads(Path(source).read_text())

    # The bench is left as the source names it, because make trace runs one bench for both
    # builds and stops when the two design files name different benches.
    files = [copy / "rtl" / Path(name).name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"{copy}: no {', '.join(missing)}")
    design["files"] = [str(path) for path in files]

    with open(copy / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
