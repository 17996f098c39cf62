#!/usr/bin/env python3

import json
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return "%s/%s" % (copy, path) if path.split("/")[0] in ("rtl", "tb") else path

    cases = "%s/tests/cases" % copy
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [cases]
    bench["plusargs"] = ["%s +cases=%s" % (plusargs, cases) for plusargs in bench["plusargs"]]
    with open("%s/design.json" % copy, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
