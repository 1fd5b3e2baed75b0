#!/usr/bin/env python3
# GDS mask comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECHNOLOGY = FLOW_HOME / "platforms/asap7/KLayout/asap7.lyt"
PURPOSES = ("drawing", "pin", "label", "net", "blockage")

# Masks that a metal-only change may cut again
# The cell pins are on M1, so every via that lands on a pin brings its M1
# enclosure, and M1 changes with the vias even where no M1 wire is drawn.
METAL_STACK = re.compile(r"^(M[1-9]|V[1-9])$")


class CheckError(Exception):
    pass


def read_layer_map(technology):
    try:
        root = ElementTree.parse(technology).getroot()
        properties_name = root.findtext("layer-properties_file")
        if not properties_name:
            raise CheckError(f"{technology} names no layer properties file")
        properties = Path(technology).parent / properties_name
        entries = ElementTree.parse(properties).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map: {error}")

    # Name every layer from the layer properties, such as "19 / 251 M1 pin"
    names = {}
    for entry in entries:
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            mask, purpose = " ".join(words[:-1]), words[-1].lower()
        else:
            mask, purpose = " ".join(words), "drawing"
        names.setdefault((int(source.group(1)), int(source.group(2))), (mask, purpose))

    # Fill the gaps from the LEF/DEF map of the GDS stream, such as DIEAREA on 235/0
    stream_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream_map):
        mask, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (mask, purpose.lower() or "drawing"))

    if not names:
        raise CheckError(f"no layer names found in {properties}")
    print(f"compare_masks: {len(names)} layer names from {technology} and {properties.name}", flush=True)
    return names


def read_layout(label, path, top_name):
    started = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise CheckError(f"cannot read {label} {path}: {error}")

    top = layout.cell(top_name)
    if top is None:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise CheckError(f"{label} {path} has no cell {top_name} and {len(tops)} top cells")
        top = tops[0]
        print(f"NOTE {label} has no cell {top_name}, comparing its only top cell {top.name}", flush=True)

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{label} layer {info} has no layer and datatype number")
        layers[(info.layer, info.datatype)] = index

    seconds = time.monotonic() - started
    print(f"compare_masks: {label} {path}: top cell {top.name}, {layout.cells():,} cells, "
          f"{len(layers)} layers, dbu {layout.dbu:g} um, read in {seconds:.1f} s", flush=True)
    return layout, top, layers


def flatten(top, layers, key):
    region = db.Region()
    if key in layers:
        region = db.Region(top.begin_shapes_rec(layers[key]))
    region.merged_semantics = False
    return region


def count_texts(top, layers):
    return sum(db.Texts(top.begin_shapes_rec(index)).count() for index in layers.values())


def layer_name(names, key):
    mask, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unmapped"))
    return mask, mask if purpose == "drawing" else f"{mask} {purpose}"


def expected_keys(text, names, keys):
    expected = set()
    for word in re.split(r"[,\s]+", text.strip()):
        if not word:
            continue
        numbers = re.match(r"^(\d+)/(\d+)$", word)
        if word == "base":
            expected |= {key for key in keys if not METAL_STACK.match(layer_name(names, key)[0])}
        elif numbers:
            expected.add((int(numbers.group(1)), int(numbers.group(2))))
        else:
            matches = {key for key in set(names) | keys if layer_name(names, key)[0].lower() == word.lower()}
            if not matches:
                raise CheckError(f"--expect-unchanged names {word}, which is not in the layer map")
            expected |= matches
    return expected


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("first", help="GDS of the earlier release (A)")
    parser.add_argument("second", help="GDS of the later release (B)")
    parser.add_argument("--top", default="bevp", help="top cell, default bevp")
    parser.add_argument("--technology", default=str(TECHNOLOGY), help="KLayout technology file of the GDS stream")
    parser.add_argument("--expect-unchanged", metavar="LAYERS", default="",
                        help="masks that must not change: names (M1), layer/datatype pairs (19/0) "
                             "or base (every layer but M1 to M9 and V1 to V9)")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        names = read_layer_map(arguments.technology)
        layout_a, top_a, layers_a = read_layout("A", arguments.first, arguments.top)
        layout_b, top_b, layers_b = read_layout("B", arguments.second, arguments.top)
        if layout_a.dbu != layout_b.dbu:
            raise CheckError(f"database units differ: A {layout_a.dbu:g} um, B {layout_b.dbu:g} um")
        keys = set(layers_a) | set(layers_b)
        expected = expected_keys(arguments.expect_unchanged, names, keys)
    except CheckError as error:
        print(f"FAIL {error}", flush=True)
        return 1

    # Flatten and compare one layer at a time to bound the memory
    print(f"{'layer':<9} {'name':<16} {'shapes A':>11} {'shapes B':>11} {'changed':>9}", flush=True)
    rows = []
    unreadable = []
    for key in sorted(keys):
        mask, name = layer_name(names, key)
        try:
            region_a = flatten(top_a, layers_a, key)
            region_b = flatten(top_b, layers_b, key)
            count_a = region_a.count()
            count_b = region_b.count()
            only_a = region_a.not_in(region_b).count()
            only_b = region_b.not_in(region_a).count()
        except Exception as error:
            print(f"FAIL layer {key[0]}/{key[1]} ({name}) cannot be read: {error}", flush=True)
            unreadable.append(key)
            continue

        # Take the count difference when it is larger, because not_in matches
        # polygons as a set and does not see a duplicate added or removed.
        changed = max(only_a + only_b, abs(count_a - count_b))
        rows.append((key, mask, changed))
        layer = f"{key[0]}/{key[1]}"
        print(f"{layer:<9} {name:<16} {count_a:>11,} {count_b:>11,} {changed:>9,}", flush=True)

    if unreadable:
        print(f"FAIL {len(unreadable)} layers could not be read", flush=True)
        return 1

    # Group the layers by mask
    masks = {}
    for key, mask, changed in rows:
        masks[mask] = masks.get(mask, 0) + changed
    changed_masks = [mask for mask in masks if masks[mask]]
    unchanged_masks = [mask for mask in masks if not masks[mask]]
    print(f"masks changed ({len(changed_masks)}): {', '.join(changed_masks) or 'none'}", flush=True)
    print(f"masks unchanged ({len(unchanged_masks)}): {', '.join(unchanged_masks) or 'none'}", flush=True)

    texts_a = count_texts(top_a, layers_a)
    texts_b = count_texts(top_b, layers_b)
    if texts_a or texts_b:
        print(f"NOTE texts are not mask shapes and were not compared (A {texts_a:,}, B {texts_b:,})", flush=True)

    shapes = sum(changed for _, _, changed in rows)
    seconds = time.monotonic() - started
    print(f"compare_masks: {len(changed_masks)} of {len(masks)} masks changed, {shapes:,} shapes changed, "
          f"{seconds:.1f} s", flush=True)

    if arguments.expect_unchanged:
        broken = sorted({layer_name(names, key)[1] for key, _, changed in rows if key in expected and changed})
        held = sorted({layer_name(names, key)[1] for key in expected & keys})
        if broken:
            print(f"FAIL {', '.join(broken)} changed, expected unchanged", flush=True)
            return 1
        print(f"PASS unchanged as expected: {', '.join(held)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
