#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db


class MaskError(Exception):
    pass


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*([\w.]+)\s*-\s*(\d+)/(\d+)\s*</name>", handle.read()):
            name, purpose = (match.group(1).split(".", 1) + ["drawing"])[:2]
            names[(int(match.group(2)), int(match.group(3)))] = name + ("" if purpose == "drawing" else "." + purpose)
    return names


def held_layers(words, names):
    by_name = {name: number for number, name in names.items()}
    held = set()
    for word in words:
        match = re.fullmatch(r"(\d+)/(\d+)", word)
        if match:
            held.add((int(match.group(1)), int(match.group(2))))
        elif word in by_name:
            held.add(by_name[word])
        else:
            raise MaskError(f"layer {word} is not known; give it as LAYER/DATATYPE")
    return held


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise MaskError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells; name one with --top")
    return tops[0]


# CELLS
def instance_key(layout, instance):
    array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array)


def texts_of(shapes):
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes.each(db.Shapes.STexts))


def same_cell(first, second, pairs):
    for index_a, index_b in pairs:
        shapes_a = first.shapes(index_a) if index_a is not None else None
        shapes_b = second.shapes(index_b) if index_b is not None else None
        if shapes_a is None or shapes_b is None:
            if (shapes_a is not None and not shapes_a.is_empty()) or (shapes_b is not None and not shapes_b.is_empty()):
                return False
            continue
        if shapes_a.size() != shapes_b.size():
            return False
        if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
            return False
        if texts_of(shapes_a) != texts_of(shapes_b):
            return False
    keys_a = Counter(instance_key(first.layout(), instance) for instance in first.each_inst())
    keys_b = Counter(instance_key(second.layout(), instance) for instance in second.each_inst())
    return keys_a == keys_b


def changed_cells(layout_a, top_a, layout_b, top_b, pairs):
    """Cells below the tops, held by both, whose own shapes or instances differ."""
    names_a = {layout_a.cell(index).name for index in top_a.called_cells()}
    names_b = {layout_b.cell(index).name for index in top_b.called_cells()}
    changed = []
    for name in sorted(names_a & names_b):
        if not same_cell(layout_a.cell(name), layout_b.cell(name), pairs):
            changed.append(name)
    return changed


# REGIONS
def extra_instances(layout, cell, keys):
    """Instances of the top whose key the other side lacks, as many of each key as it lacks."""
    wanted = Counter(keys)
    found = []
    for instance in cell.each_inst():
        key = instance_key(layout, instance)
        if wanted.get(key, 0) > 0:
            wanted[key] -= 1
            found.append(instance)
    return found


def instance_shapes(layout, instances, index):
    region = db.Region()
    texts = Counter()
    if index is None:
        return region, texts
    for instance in instances:
        child = layout.cell(instance.cell_index)
        for element in instance_elements(instance):
            iterator = db.RecursiveShapeIterator(layout, child, index)
            iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
            region.insert(db.Region(iterator).transformed(element))
            iterator = db.RecursiveShapeIterator(layout, child, index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(element * iterator.trans())
                texts[(text.string, text.x, text.y)] += 1
                iterator.next()
    return region, texts


def instance_elements(instance):
    if not instance.is_regular_array():
        return [instance.cplx_trans]
    elements = []
    for first in range(instance.na):
        for second in range(instance.nb):
            shift = db.ICplxTrans(instance.a * first + instance.b * second)
            elements.append(shift * instance.cplx_trans)
    return elements


def flat(cell, index, boxes=None):
    region = db.Region()
    if index is None:
        return region
    if boxes is None:
        region.insert(cell.begin_shapes_rec(index))
    else:
        for box in boxes:
            region.insert(cell.begin_shapes_rec_touching(index, box))
    return region


def flat_texts(cell, index):
    texts = Counter()
    if index is None:
        return texts
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare(options):
    names = layer_names(options.layer_names)
    held = held_layers(options.held, names)
    started = time.time()
    layout_a = db.Layout()
    layout_a.read(options.a)
    layout_b = db.Layout()
    layout_b.read(options.b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise MaskError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    top_a = top_cell(layout_a, options.top, options.a)
    top_b = top_cell(layout_b, options.top, options.b)
    loaded = time.time()

    infos = {}
    for layout, side in ((layout_a, 0), (layout_b, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos.setdefault((info.layer, info.datatype), [None, None])[side] = index
    pairs = list(infos.values())

    # hierarchy
    changed = changed_cells(layout_a, top_a, layout_b, top_b, pairs)
    keys_a = Counter(instance_key(layout_a, instance) for instance in top_a.each_inst())
    keys_b = Counter(instance_key(layout_b, instance) for instance in top_b.each_inst())
    hierarchical = not changed and not options.flat
    extra_a = extra_instances(layout_a, top_a, keys_a - keys_b)
    extra_b = extra_instances(layout_b, top_b, keys_b - keys_a)
    mode = "hierarchical" if hierarchical else "flat"
    print(f"mask_list: {mode} compare, {len(changed)} common cells differ, {len(extra_a)} instances only in A, "
          f"{len(extra_b)} only in B")

    rows = []
    for number in sorted(infos):
        index_a, index_b = infos[number]
        if hierarchical:
            region_a, texts_a = instance_shapes(layout_a, extra_a, index_a)
            region_b, texts_b = instance_shapes(layout_b, extra_b, index_b)
            if index_a is not None:
                region_a.insert(top_a.shapes(index_a))
                texts_a += texts_of(top_a.shapes(index_a))
            if index_b is not None:
                region_b.insert(top_b.shapes(index_b))
                texts_b += texts_of(top_b.shapes(index_b))
            candidates = region_a ^ region_b
            if candidates.is_empty():
                only_a = only_b = db.Region()
            else:
                boxes = [polygon.bbox() for polygon in candidates.each_merged()]
                near_a = flat(top_a, index_a, boxes) & candidates
                near_b = flat(top_b, index_b, boxes) & candidates
                only_a = near_a - near_b
                only_b = near_b - near_a
        else:
            whole_a = flat(top_a, index_a)
            whole_b = flat(top_b, index_b)
            only_a = whole_a - whole_b
            only_b = whole_b - whole_a
            texts_a = flat_texts(top_a, index_a)
            texts_b = flat_texts(top_b, index_b)
        text_a = sum((texts_a - texts_b).values())
        text_b = sum((texts_b - texts_a).values())
        rows.append((number, only_a.count() + text_a, only_b.count() + text_b,
                     only_a.area() * layout_a.dbu ** 2, only_b.area() * layout_a.dbu ** 2))

    differing = [row for row in rows if row[1] or row[2]]
    with open(options.out, "w") as handle:
        handle.write("layer\tdatatype\tname\tonly_a\tonly_b\tarea_a_um2\tarea_b_um2\n")
        for (layer, datatype), only_a, only_b, area_a, area_b in rows:
            name = names.get((layer, datatype), "")
            handle.write(f"{layer}\t{datatype}\t{name}\t{only_a}\t{only_b}\t{area_a:.4f}\t{area_b:.4f}\n")
        handle.write(f"total\t\t{len(differing)} of {len(rows)} layers differ\t"
                     f"{sum(row[1] for row in rows)}\t{sum(row[2] for row in rows)}\t"
                     f"{sum(row[3] for row in rows):.4f}\t{sum(row[4] for row in rows):.4f}\n")

    listed = " ".join(names.get(row[0], f"{row[0][0]}/{row[0][1]}") for row in differing) or "none"
    print(f"mask_list: {len(differing)} of {len(rows)} layers differ: {listed}")
    print(f"mask_list: read in {loaded - started:.1f} s, compared in {time.time() - loaded:.1f} s")
    broken = [row for row in differing if row[0] in held]
    if broken:
        listed = " ".join(names.get(row[0], f"{row[0][0]}/{row[0][1]}") for row in broken)
        print(f"mask_list: held layers differ: {listed}", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("--a", required=True, help="the layout before the change")
    parser.add_argument("--b", required=True, help="the layout after the change")
    parser.add_argument("--out", required=True, help="the mask list (TSV)")
    parser.add_argument("--top", help="the top cell, where a file has several")
    parser.add_argument("--flat", action="store_true", help="compare every layer flattened, however the cells compare")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ (name or L/D)")
    parser.add_argument("--layer-names", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                               "sky130A/libs.tech/klayout/tech/sky130A.lyp"),
                        help="KLayout layer properties that name the layers")
    options = parser.parse_args()
    try:
        return compare(options)
    except (MaskError, RuntimeError, OSError) as error:
        print(f"mask_list: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
