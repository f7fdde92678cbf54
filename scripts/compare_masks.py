#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layers that a metal-only change may touch, in every datatype
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
SOURCE = re.compile(r"\s*(\d+)/(\d+)\s*(@\d+)?\s*")
TEXT_BOX = 1                           # dbu around a text, so texts compare as boxes


class Undecided(Exception):
    pass


# LAYER TABLE
def read_layer_table(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Undecided(f"unparsed layer table {path}: {error}")
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = SOURCE.fullmatch(source)
        if not match:
            raise Undecided(f"unparsed source '{source}' of {name} in {path}")
        names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise Undecided(f"{path} names no layer")
    return names


def is_routing(name):
    return name is not None and name.split(".")[0] in ROUTING_LAYERS


# LAYOUTS
def read_layout(path):
    if not Path(path).is_file():
        raise Undecided(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Undecided(f"unreadable {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Undecided(f"{path} has {len(tops)} top cells, one expected")
    return layout


def layer_map(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


# The two layouts are read once and shared with the workers by fork. Each worker keeps its own
# store, so that the hierarchy of each layout is built once per worker, not once per layer.
BEFORE = AFTER = None
STORE = None


def shapes(layout, layers, key, store):
    if key not in layers:
        return db.Region(), db.Region()
    top = layout.top_cell()
    polygons = db.Region(top.begin_shapes_rec(layers[key]), store)
    texts = db.Texts(top.begin_shapes_rec(layers[key]), store)
    return polygons, texts.polygons(TEXT_BOX)


# Each layer is compared in deep mode, so that cells placed many times are compared once.
def compare_layer(key):
    global STORE
    start = time.time()
    try:
        STORE = STORE or db.DeepShapeStore()
        before, before_texts = shapes(BEFORE, layer_map(BEFORE), key, STORE)
        after, after_texts = shapes(AFTER, layer_map(AFTER), key, STORE)
        difference = before ^ after
        text_difference = before_texts ^ after_texts
        result = {"key": key, "area": difference.area() * BEFORE.dbu ** 2, "shapes": difference.count(),
                  "texts": text_difference.count(), "count": (before.count(), after.count()),
                  "seconds": time.time() - start}
        return result
    except RuntimeError as error:
        return {"key": key, "error": str(error).splitlines()[0]}


# BAD COPY
# One instance of a logic cell of the kit is moved, which changes every layer that the cell draws.
def write_moved_copy(source, target, shift):
    layout = read_layout(source)
    top = layout.top_cell()
    physical = re.compile(r"fill|decap|tap|antenna")
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not physical.search(name):
            break
    else:
        raise Undecided(f"{source} places no logic cell of the kit in {top.name}")
    origin = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(shift / layout.dbu), 0)))
    layout.write(str(target))
    print(f"bad copy {target}: {name} at ({origin.x * layout.dbu:.2f}, {origin.y * layout.dbu:.2f}) moved {shift:g} um east")


def compare(arguments):
    global BEFORE, AFTER
    names = read_layer_table(arguments.layers)
    start = time.time()
    BEFORE = read_layout(arguments.before)
    AFTER = read_layout(arguments.after)
    if abs(BEFORE.dbu - AFTER.dbu) > 1e-12:
        raise Undecided(f"database units differ ({BEFORE.dbu} and {AFTER.dbu} um)")
    keys = sorted(set(layer_map(BEFORE)) | set(layer_map(AFTER)))
    read_seconds = time.time() - start

    # A worker that dies leaves the pool waiting, so the wait is bounded.
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        try:
            results = pool.map_async(compare_layer, keys, chunksize=1).get(arguments.timeout)
        except multiprocessing.TimeoutError:
            raise Undecided(f"the compare took over {arguments.timeout} s")

    rows = []
    failures = []
    differing = []
    same = []
    for result in results:
        layer, datatype = result["key"]
        name = names.get(result["key"])
        label = name or "unnamed"
        kind = "routing" if is_routing(name) else "base"
        if "error" in result:
            failures.append(f"FAIL layer {label} ({layer}/{datatype}) cannot be compared: {result['error']}")
            rows.append(f"{label:<22}{layer:>4}/{datatype:<4} {kind:<8} {'error':<8}")
            continue
        differs = result["shapes"] > 0 or result["texts"] > 0
        (differing if differs else same).append(f"{label} ({layer}/{datatype})")
        rows.append(f"{label:<22}{layer:>4}/{datatype:<4} {kind:<8} {'differs' if differs else 'same':<8}"
                    f"{result['area']:>14.3f}{result['shapes']:>9}{result['texts']:>7}"
                    f"{result['count'][0]:>11}{result['count'][1]:>11}{result['seconds']:>8.1f}")
        if differs and kind == "base":
            failures.append(f"FAIL base layer {label} ({layer}/{datatype}) differs: XOR area {result['area']:.3f} um2, "
                            f"{result['shapes']} shapes, {result['texts']} texts")

    header = (f"{'Layer':<22}{'Layer/type':<10} {'Kind':<8} {'Result':<8}{'XOR (um2)':>14}{'Shapes':>9}{'Texts':>7}"
              f"{'Before':>11}{'After':>11}{'Time (s)':>9}")
    lines = ["Layers:", header] + rows + [
        "",
        "Shapes counts the polygons of the XOR, Texts the texts found at a position in one file only,",
        "Before and After the shapes of each file.",
        "",
        "Differ: " + (", ".join(differing) or "none"),
        "Same: " + (", ".join(same) or "none"),
        f"Time: {read_seconds:.1f} s to read, {time.time() - start:.1f} s in all with {arguments.jobs} jobs",
    ]
    return lines, failures, len(keys), len(differing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--move-copy")
    parser.add_argument("--shift", type=float, default=2.0)
    arguments = parser.parse_args()

    lines = [f"Mask compare of {arguments.after} against {arguments.before}", f"Layer table: {arguments.layers}", ""]
    status = 1
    try:
        if arguments.move_copy:
            write_moved_copy(arguments.before, arguments.move_copy, arguments.shift)
            return 0
        if not arguments.after:
            raise Undecided("no second GDS given")
        table, failures, layers, differing = compare(arguments)
        verdict = "FAIL" if failures else "PASS"
        lines += table + [""] + failures + [f"Mask compare {verdict}: {layers} layers, {differing} differ, {len(failures)} failed"]
        status = 1 if failures else 0
    except Undecided as reason:
        lines.append(f"Mask compare FAIL: cannot decide, {reason}")
    except (OSError, RuntimeError) as error:
        lines.append(f"Mask compare FAIL: cannot decide, {error}")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
