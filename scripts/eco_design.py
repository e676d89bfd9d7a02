#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own sources."""

import json
import os
import sys

# Paths that the patches may change, and the others that stay in the checkout
COPIED_DIRS = ("rtl", "tb")
COPIED_FILES = ("model/replay_model_pkg.sv",)
SHARED_DIRS = ("doc", "constraints", "flow")
SHARED_MODEL_PREFIX = "model/fakeram_"

TOP_KEYS = {
    "top", "files", "inc", "clocks", "reset", "more_resets", "bench", "spec", "model", "macros",
    "platform", "flow", "goal", "lineage", "defines", "language", "verilog",
}
BENCH_KEYS = {"top", "files", "inc", "data", "seconds", "plusargs", "defines", "timescale"}
FLOW_KEYS = {"config", "sdc"}


class MapError(Exception):
    pass


def under(path, folder):
    return path == folder or path.startswith(folder + "/")


def map_path(path, copy_dir):
    normal = os.path.normpath(path)
    if os.path.isabs(path) or normal != path or normal.startswith(".."):
        raise MapError(f"{path}: not a plain path inside the checkout")

    if any(under(path, folder) for folder in COPIED_DIRS) or path in COPIED_FILES:
        mapped = f"{copy_dir}/{path}"
    elif any(under(path, folder) for folder in SHARED_DIRS) or path.startswith(SHARED_MODEL_PREFIX):
        mapped = path
    else:
        raise MapError(f"{path}: neither patched nor shared, so it has no place in the copy")

    if not os.path.exists(mapped):
        raise MapError(f"{path}: {mapped} is missing")
    return mapped


def map_list(paths, copy_dir):
    return [map_path(path, copy_dir) for path in paths]


def check_keys(table, known, where):
    unknown = sorted(set(table) - known)
    if unknown:
        raise MapError(f"{where}: unknown key {', '.join(unknown)}, so its paths can't be mapped")


def rewrite(design, copy_dir):
    check_keys(design, TOP_KEYS, "design.json")
    for key in ("files", "inc", "verilog"):
        if design.get(key) is not None:
            design[key] = map_list(design[key], copy_dir)
    for key in ("spec", "model"):
        if design.get(key) is not None:
            design[key] = map_path(design[key], copy_dir)

    bench = design.get("bench")
    if bench is not None:
        check_keys(bench, BENCH_KEYS, "bench")
        for key in ("files", "inc", "data"):
            if bench.get(key) is not None:
                bench[key] = map_list(bench[key], copy_dir)

    flow = design.get("flow")
    if flow is not None:
        check_keys(flow, FLOW_KEYS, "flow")
        if flow.get("config") is not None:
            flow["config"] = map_path(flow["config"], copy_dir)
        if flow.get("sdc") is not None:
            flow["sdc"] = map_list(flow["sdc"], copy_dir)
    return design


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py COPY_DIR (run from the checkout's root)")
    copy_dir = os.path.normpath(sys.argv[1])
    design_file = f"{copy_dir}/design.json"

    with open(design_file) as handle:
        design = json.load(handle)
    try:
        design = rewrite(design, copy_dir)
    except MapError as error:
        sys.exit(f"eco_design: {error}")

    with open(design_file + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(design_file + ".new", design_file)


if __name__ == "__main__":
    main()
