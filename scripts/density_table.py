#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Purposes that the kit's density deck counts for a layer. Slits are taken away from the sum.
COUNTED_PURPOSES = {"Activ": ("drawing", "mask", "filler"), "LBE": ("drawing",)}
DEFAULT_PURPOSES = ("drawing", "filler")
REMOVED_PURPOSE = "slit"

# Deck figures and the project's figures must agree to within this many percent of the die.
AGREEMENT = 0.02

EXECUTED = re.compile(r"Executing rule (\S+)$")
FINISHED = re.compile(r"KLayout DRC run for density table completed")
LOG_DENSITY = re.compile(r": (\w+) +Density % = *([0-9.]+)%")
TABLE_ROW = re.compile(r"^\|([^|]+)\|([^|]+)\|([^|]+)")
TABLE_DESCRIPTION = re.compile(r"^[0-9.]+\s+\S+\s+(.*?)(?:\s*\[%\])?$")
GLOBAL_LAYER = re.compile(r"global (\w+) density")
DECK_LIMIT = re.compile(r"(\d+(?:\.\d+)?)\.?$")
GEOMETRY_VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path): \(.*\)$")
TEXT_VALUE = re.compile(r"^text: '(.*)'$")
FIELD = re.compile(r"^(\w+) +: (.*)$")
NUMBER = re.compile(r"^(-?\d+(?:\.\d+)?)")
TITLES = {"Global Density Violation", "Local Density Window Violation"}
GLOBAL_FIELDS = {"chip_area_um2", "layer_area_um2", "ratio_percent", "limit_percent", "area_gap_um2"}
WINDOW_FIELDS = {"window_bbox_um", "ratio_percent", "limit_percent", "area_gap_um2"}
DIE_AREA = re.compile(r"^DIEAREA \( *(-?\d+) +(-?\d+) *\) \( *(-?\d+) +(-?\d+) *\) ;")
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
LAYER_SOURCE = re.compile(r"^(\d+)/(\d+)")


class ReadFailed(Exception):
    pass


class Rule:
    def __init__(self, name):
        self.name = name
        self.description = None
        self.bound = None
        self.limit = None
        self.deck_limit = None
        self.markers = []
        self.deck_figure = None
        self.log_figure = None
        self.project_figure = None
        self.layer = None

    @property
    def kind(self):
        if self.layer:
            return "global"
        if "coverage ratio" in self.description:
            return "window"
        return "plate"


def number(text, where):
    match = NUMBER.match(text.strip())
    if not match:
        raise ReadFailed(f"{where}: no number in '{text}'")
    return float(match.group(1))


# DECK LOG
def read_log(run_dir):
    logs = sorted(run_dir.glob("*_density.log"))
    if len(logs) != 1:
        raise ReadFailed(f"expected one log of the density deck in {run_dir}, found {len(logs)}")
    lines = logs[0].read_text(errors="replace").splitlines()
    executed = []
    for line in lines:
        match = EXECUTED.search(line)
        if match:
            executed.append(match.group(1))
    if not executed:
        raise ReadFailed(f"{logs[0]}: no rule was run")
    if not any(FINISHED.search(line) for line in lines):
        raise ReadFailed(f"{logs[0]}: the deck did not finish")
    densities = {}
    for line in lines:
        match = LOG_DENSITY.search(line)
        if match:
            densities[match.group(1)] = number(match.group(2), logs[0].name)
    return executed, densities


# RESULT DATABASE
def read_values(item, where):
    values = item.find("values")
    if values is None:
        raise ReadFailed(f"{where}: item without values")
    geometry = 0
    fields = {}
    for value in values.findall("value"):
        text = (value.text or "").strip()
        if GEOMETRY_VALUE.match(text):
            geometry += 1
            continue
        match = TEXT_VALUE.match(text)
        if not match:
            raise ReadFailed(f"{where}: cannot read value '{text}'")
        line = match.group(1)
        if line in TITLES:
            continue
        field = FIELD.match(line)
        if not field:
            raise ReadFailed(f"{where}: cannot read text '{line}'")
        fields[field.group(1)] = field.group(2)
    if geometry != 1:
        raise ReadFailed(f"{where}: {geometry} shapes in one item")
    return fields


def read_results(run_dir):
    databases = sorted(run_dir.glob("*.lyrdb"))
    if not databases:
        raise ReadFailed(f"no result database (.lyrdb) in {run_dir}")
    categories = {}
    items = []
    for database in databases:
        try:
            root = ElementTree.parse(database).getroot()
        except ElementTree.ParseError as error:
            raise ReadFailed(f"{database}: {error}")
        if root.tag != "report-database":
            raise ReadFailed(f"{database}: not a result database")
        category_list = root.find("categories")
        item_list = root.find("items")
        if category_list is None or item_list is None:
            raise ReadFailed(f"{database}: no categories or no items")
        for category in category_list.findall("category"):
            name = (category.findtext("name") or "").strip()
            if not name:
                raise ReadFailed(f"{database}: category without a name")
            categories[name] = (category.findtext("description") or "").strip()
        for index, item in enumerate(item_list.findall("item")):
            name = (item.findtext("category") or "").strip().strip("'")
            where = f"{database.name} item {index + 1}"
            if name not in categories:
                raise ReadFailed(f"{where}: unknown category '{name}'")
            items.append((name, read_values(item, where)))
    return categories, items


# KIT RULE TABLE
def read_rule_table(path):
    if not path.is_file():
        raise ReadFailed(f"missing rule table {path}")
    table = {}
    for line in path.read_text().splitlines():
        match = TABLE_ROW.match(line)
        if match:
            table[match.group(1).strip()] = (match.group(2).strip(), match.group(3).strip())
    if not table:
        raise ReadFailed(f"{path}: no rules")
    return table


def describe(rule, table):
    if rule.name not in table:
        raise ReadFailed(f"rule {rule.name} is not in the kit's rule table")
    text, value = table[rule.name]
    match = TABLE_DESCRIPTION.match(text)
    if not match:
        raise ReadFailed(f"cannot read the description of {rule.name}: '{text}'")
    rule.description = match.group(1)
    rule.limit = number(value, f"limit of {rule.name}")
    if rule.description.startswith("Min."):
        rule.bound = "min"
    elif rule.description.startswith("Max."):
        rule.bound = "max"
    else:
        raise ReadFailed(f"{rule.name} is neither a minimum nor a maximum: '{text}'")
    layer = GLOBAL_LAYER.search(rule.description)
    rule.layer = layer.group(1) if layer else None


def beyond(rule, figure):
    return figure < rule.limit if rule.bound == "min" else figure > rule.limit


# MARKERS
def take_markers(rules, categories, items):
    for name, description in categories.items():
        if name not in rules:
            raise ReadFailed(f"category {name} of the result database was not run by the deck")
        limit = DECK_LIMIT.search(description)
        if not limit:
            raise ReadFailed(f"cannot read the limit of {name}: '{description}'")
        rules[name].deck_limit = number(limit.group(1), name)
    for name, fields in items:
        rule = rules[name]
        required = {"global": GLOBAL_FIELDS, "window": WINDOW_FIELDS, "plate": set()}[rule.kind]
        missing = required - set(fields)
        if missing:
            raise ReadFailed(f"marker of {name} lacks {', '.join(sorted(missing))}")
        if required:
            ratio = number(fields["ratio_percent"], name)
            fields["ratio"] = ratio
            fields["gap"] = number(fields["area_gap_um2"], name)
            if number(fields["limit_percent"], name) != rule.limit:
                raise ReadFailed(f"marker of {name} has the limit {fields['limit_percent']}, not {rule.limit}")
            if not beyond(rule, ratio):
                raise ReadFailed(f"marker of {name} at {ratio}% is within the limit")
        rule.markers.append(fields)
    for rule in rules.values():
        if rule.deck_limit is not None and rule.deck_limit != rule.limit:
            raise ReadFailed(f"the deck ran {rule.name} at {rule.deck_limit}, the kit's table gives {rule.limit}")
        if rule.markers and rule.kind != "plate":
            ratios = [marker["ratio"] for marker in rule.markers]
            rule.deck_figure = min(ratios) if rule.bound == "min" else max(ratios)


# PROJECT FIGURES
def read_die(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = DEF_UNITS.match(line)
            if match:
                units = int(match.group(1))
            match = DIE_AREA.match(line)
            if match:
                if units is None:
                    raise ReadFailed(f"{def_path}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ReadFailed(f"{def_path}: no DIEAREA")


def read_layer_map(path):
    if not path.is_file():
        raise ReadFailed(f"missing layer properties {path}")
    sources = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        numbers = LAYER_SOURCE.match(source or "")
        if name and numbers and "." in name:
            layer, purpose = name.split(".", 1)
            sources[(layer, purpose)] = (int(numbers.group(1)), int(numbers.group(2)))
    return sources


def global_densities(gds, top_name, def_path, layer_map, layers):
    x1, y1, x2, y2 = read_die(def_path)
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        raise ReadFailed(f"{gds}: no top cell {top_name}")
    top = tops[0]
    die = db.Box(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        raise ReadFailed(f"{gds}: shapes beyond the die {x1} {y1} {x2} {y2}")
    die_area = die.area()

    def region(layer, purposes):
        shapes = db.Region()
        for purpose in purposes:
            if (layer, purpose) not in layer_map:
                raise ReadFailed(f"{layer}.{purpose} is not in the kit's layer map")
            index = layout.find_layer(*layer_map[(layer, purpose)])
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        return shapes

    figures = {}
    counted = {}
    for layer in layers:
        purposes = COUNTED_PURPOSES.get(layer, DEFAULT_PURPOSES)
        shapes = region(layer, purposes)
        counted[layer] = " ".join("{}/{}".format(*layer_map[(layer, purpose)]) for purpose in purposes)
        if (layer, REMOVED_PURPOSE) in layer_map:
            shapes -= region(layer, (REMOVED_PURPOSE,))
            counted[layer] += " less {}/{}".format(*layer_map[(layer, REMOVED_PURPOSE)])
        shapes &= db.Region(die)
        figures[layer] = 100.0 * shapes.area() / die_area
    return figures, counted, die_area * layout.dbu ** 2


# TABLE
def fill_needed(rule, die_area):
    if rule.bound != "min" or rule.kind == "plate":
        return ""
    if rule.kind == "global":
        figure = rule.project_figure
        return f"{(rule.limit - figure) / 100.0 * die_area:,.0f}" if figure < rule.limit else ""
    if rule.markers:
        return f"{max(marker['gap'] for marker in rule.markers):,.0f}"
    return ""


def table_lines(rules, die_area):
    heading = ("rule", "description", "requirement", "deck (%)", "project (%)", "markers", "fill to add (um2)")
    rows = []
    for rule in rules.values():
        requirement = f"{'>=' if rule.bound == 'min' else '<='} {rule.limit:g}%"
        if rule.kind == "window":
            requirement += " each window"
        if rule.deck_figure is not None:
            deck = f"{rule.deck_figure:.3f}"
            if rule.kind == "window":
                deck += " worst"
        elif rule.kind == "global":
            deck = f"{rule.log_figure:.2f} log"
        elif rule.kind == "window":
            deck = "no window beyond"
        else:
            deck = "no plate beyond" if not rule.markers else "markers only"
        project = f"{rule.project_figure:.3f}" if rule.project_figure is not None else "not computed"
        rows.append((rule.name, rule.description, requirement, deck, project, str(len(rule.markers)),
                     fill_needed(rule, die_area)))
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [heading] + rows]


def main():
    parser = argparse.ArgumentParser(description="Table of the kit's density rules on one GDS.")
    parser.add_argument("--run-dir", type=Path, required=True, help="output folder of the density deck")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="DEF that gives the die")
    parser.add_argument("--rules", type=Path, required=True, help="the kit's rule table (markdown)")
    parser.add_argument("--layers", type=Path, required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        executed, log_densities = read_log(args.run_dir)
        categories, items = read_results(args.run_dir)
        table = read_rule_table(args.rules)
        rules = {name: Rule(name) for name in executed}
        for rule in rules.values():
            describe(rule, table)
        take_markers(rules, categories, items)

        # Global figures
        # The deck marks a global rule only when it fails, so every global figure is also
        # computed here from the GDS, and held against the deck's marker and log.
        layers = sorted({rule.layer for rule in rules.values() if rule.layer})
        for path in (args.gds, args.def_path):
            if not path.is_file():
                raise ReadFailed(f"missing {path}")
        figures, counted, die_area = global_densities(args.gds, args.top, args.def_path,
                                                      read_layer_map(args.layers), layers)
        for rule in rules.values():
            if not rule.layer:
                continue
            rule.project_figure = figures[rule.layer]
            if rule.layer not in log_densities:
                raise ReadFailed(f"the deck's log gives no density of {rule.layer}")
            rule.log_figure = log_densities[rule.layer]
            if abs(rule.log_figure - rule.project_figure) > AGREEMENT:
                raise ReadFailed(f"{rule.layer}: the deck's log gives {log_densities[rule.layer]}%, "
                                 f"the GDS {rule.project_figure:.3f}%")
            if rule.deck_figure is not None and abs(rule.deck_figure - rule.project_figure) > AGREEMENT:
                raise ReadFailed(f"{rule.name}: the deck's marker gives {rule.deck_figure}%, "
                                 f"the GDS {rule.project_figure:.3f}%")
            if bool(rule.markers) != beyond(rule, rule.project_figure):
                raise ReadFailed(f"{rule.name}: {len(rule.markers)} markers at {rule.project_figure:.3f}%")
    except (ReadFailed, OSError, ElementTree.ParseError) as failure:
        print(f"density table: FAIL: {failure}")
        return 1

    lines = table_lines(rules, die_area)
    lines.append("")
    lines.append(f"die {die_area:,.2f} um2, layers counted by the project from {args.gds.name}:")
    lines += [f"  {layer}: {counted[layer]}" for layer in layers]
    marked = [rule for rule in rules.values() if rule.markers]
    lines.append(f"density table: {len(rules)} rules read, {len(marked)} with markers, "
                 f"{sum(len(rule.markers) for rule in marked)} markers")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
