#!/usr/bin/env python3
"""Holds a block's abstract to the abstract that it replaces: all but the obstructions must be equal."""
import argparse
import collections
import sys

SHOWN = 5
MACRO_ITEMS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE")
PIN_VALUES = {"DIRECTION": {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"},
              "USE": {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}, "SHAPE": {"ABUTMENT", "RING", "FEEDTHRU"}}

# Blocks and how they end: a named block repeats its name after END, a plain one ends with END alone.
TOP_BLOCKS = {"UNITS": "keyword", "PROPERTYDEFINITIONS": "keyword", "SPACING": "keyword", "MACRO": "named",
              "SITE": "named", "LAYER": "named", "VIA": "named", "VIARULE": "named", "NONDEFAULTRULE": "named"}
INNER_BLOCKS = {"MACRO": {"PIN": "named", "OBS": "plain", "DENSITY": "plain"}, "PIN": {"PORT": "plain"}}


class LefError(Exception):
    pass


# READER
def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word, number


def events(path):
    """Opened and closed blocks and the statements between them, each statement a list of words without its ';'."""
    words = list(tokens(path))
    stack = []
    k = 0
    while k < len(words):
        word, line = words[k]
        where = f"{path}:{line}"
        if word == "END":
            following = words[k + 1][0] if k + 1 < len(words) else None
            if not stack:
                if following != "LIBRARY":
                    raise LefError(f"{where}: END {following} outside any block")
                yield "end library", None, line
                k += 2
                continue
            kind, name = stack.pop()
            if name is None:
                k += 1
            elif following == name:
                k += 2
            else:
                raise LefError(f"{where}: END {following} closes {kind} {name}")
            yield "close", (kind, name), line
            continue

        table = INNER_BLOCKS.get(stack[-1][0], {}) if stack else TOP_BLOCKS
        ending = table.get(word)
        if ending is not None:
            if ending == "named":
                if k + 1 >= len(words):
                    raise LefError(f"{where}: {word} without a name")
                name = words[k + 1][0]
                k += 2
            else:
                name = word if ending == "keyword" else None
                k += 1
            stack.append((word, name))
            yield "open", (word, name), line
            continue

        end = k
        while end < len(words) and words[end][0] != ";":
            end += 1
        if end == len(words):
            raise LefError(f"{where}: {word} statement without ';'")
        yield "statement", [item[0] for item in words[k:end]], line
        k = end + 1
    if stack:
        raise LefError(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} is not closed")


def read_lef(path):
    """The library statements, and the one MACRO: its statements in order, its pins in order with their ports, the
    antenna statements of each pin, and its obstruction shapes by layer."""
    library = []
    macro = None
    pin = None
    port = None
    obstructing = False
    layer = None
    depth = []
    for kind, value, line in events(path):
        where = f"{path}:{line}"
        if kind == "open":
            block, name = value
            depth.append(block)
            if block == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO ({name})")
                macro = {"name": name, "items": [], "pins": collections.OrderedDict(), "antenna": {},
                         "obstructions": collections.defaultdict(list), "other": []}
            elif block == "PIN":
                if name in macro["pins"]:
                    raise LefError(f"{where}: PIN {name} twice")
                pin = {"name": name, "items": {}, "ports": [], "other": []}
                macro["pins"][name] = pin
            elif block == "PORT":
                port = []
                pin["ports"].append(port)
            elif block == "OBS":
                obstructing = True
                layer = None
            elif block == "DENSITY":
                macro["other"].append("DENSITY")
            elif block != "MACRO":
                library.append(f"{block} {name or ''}".strip())
            continue
        if kind == "close":
            block = depth.pop()
            if block == "PIN":
                pin = None
            elif block == "PORT":
                port = None
            elif block == "OBS":
                obstructing = False
            continue
        if kind == "end library":
            continue

        words = value
        key = words[0]
        inside = depth[-1] if depth else None
        if inside is None or inside not in ("MACRO", "PIN", "PORT", "OBS", "DENSITY"):
            library.append(" ".join(words) if inside is None else f"{inside}: {' '.join(words)}")
        elif inside == "MACRO":
            check_macro_item(words, where)
            macro["items"].append((key, " ".join(words[1:])))
        elif inside == "PIN":
            if key.startswith("ANTENNA"):
                macro["antenna"].setdefault(pin["name"], []).append(" ".join(words))
            elif key in PIN_ITEMS:
                value = " ".join(words[1:])
                if value not in PIN_VALUES[key]:
                    raise LefError(f"{where}: {key} {value}")
                pin["items"][key] = value
            else:
                pin["other"].append(" ".join(words))
        elif inside == "PORT":
            port.append(shape(words, where))
        elif inside == "OBS":
            if key == "LAYER":
                layer = " ".join(words[1:])
            elif layer is None:
                raise LefError(f"{where}: {key} before any LAYER in OBS")
            else:
                macro["obstructions"][layer].append(shape(words, where))
        else:
            macro["other"].append(" ".join(words))

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if not any(key == "SIZE" for key, _ in macro["items"]):
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")
    return library, macro


def check_macro_item(words, where):
    key, values = words[0], words[1:]
    if key == "SIZE":
        good = len(values) == 3 and values[1] == "BY" and number(values[0]) and number(values[2])
    elif key == "ORIGIN":
        good = len(values) == 2 and all(map(number, values))
    elif key == "CLASS":
        good = 1 <= len(values) <= 2
    elif key == "FOREIGN":
        good = 1 <= len(values) <= 4 and all(map(number, values[1:3]))
    elif key == "SYMMETRY":
        good = bool(values) and set(values) <= {"X", "Y", "R90"}
    else:
        good = bool(values)
    if not good:
        raise LefError(f"{where}: {' '.join(words)}")


def shape(words, where):
    """A LAYER, RECT, POLYGON or VIA statement with its numbers rounded to the nanometre, so that 1.5 and 1.500
    compare equal."""
    key = words[0]
    if key in ("LAYER", "CLASS", "WIDTH"):
        return (key, " ".join(words[1:]))
    if key not in ("RECT", "POLYGON", "VIA"):
        raise LefError(f"{where}: {key} is not read in a PORT or OBS")
    rest = words[1:]
    prefix = []
    while rest and not number(rest[0]):
        prefix.append(rest.pop(0))
    if key == "VIA" and rest and not number(rest[-1]):
        prefix.append(rest.pop())
    if not all(number(word) for word in rest):
        raise LefError(f"{where}: {key} with {' '.join(words[1:])}")
    values = tuple(round(float(word), 3) for word in rest)
    if key == "RECT" and len(values) != 4 or key == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise LefError(f"{where}: {key} with {len(values)} numbers")
    return (key, " ".join(prefix), values)


def number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def shape_text(item):
    if len(item) == 2:
        return f"{item[0]} {item[1]}"
    key, prefix, values = item
    return " ".join(part for part in (key, prefix, " ".join(f"{v:g}" for v in values)) if part)


def area(item):
    if len(item) == 2:
        return 0.0
    key, _, values = item
    if key == "RECT":
        return abs(values[2] - values[0]) * abs(values[3] - values[1])
    if key == "POLYGON":
        xs, ys = values[0::2], values[1::2]
        return abs(sum(xs[k - 1] * ys[k] - xs[k] * ys[k - 1] for k in range(len(xs)))) / 2
    return 0.0


# COMPARISON
def values_of(items, key):
    return [value for name, value in items if name == key]


def compare(reference, candidate):
    """Each checked item as (name, passed, lines), the first line a summary and the rest its first differences."""
    old_library, old = reference
    new_library, new = candidate
    results = []

    extra = [line for line in old_library if line not in new_library] + \
        [line for line in new_library if line not in old_library]
    results.append(("library statements", old_library == new_library,
                    [f"{len(old_library)} against {len(new_library)} statements"] +
                    [f"only in one: {line}" for line in extra]))
    results.append(("macro name", old["name"] == new["name"], [f"{old['name']} against {new['name']}"]))

    for key in MACRO_ITEMS:
        before = values_of(old["items"], key)
        after = values_of(new["items"], key)
        results.append((key, before == after,
                        [f"{' | '.join(before) or '(none)'} against {' | '.join(after) or '(none)'}"]))
    rest_old = [item for item in old["items"] if item[0] not in MACRO_ITEMS] + [("", text) for text in old["other"]]
    rest_new = [item for item in new["items"] if item[0] not in MACRO_ITEMS] + [("", text) for text in new["other"]]
    results.append(("other macro statements", rest_old == rest_new,
                    [f"{len(rest_old)} against {len(rest_new)}"] +
                    [f"{k} {v}".strip() for k, v in rest_old if (k, v) not in rest_new] +
                    [f"{k} {v}".strip() for k, v in rest_new if (k, v) not in rest_old]))

    old_names = list(old["pins"])
    new_names = list(new["pins"])
    missing = [name for name in old_names if name not in new["pins"]]
    added = [name for name in new_names if name not in old["pins"]]
    results.append(("pin names", not missing and not added,
                    [f"{len(old_names)} against {len(new_names)} pins, {len(missing)} missing, {len(added)} added"] +
                    [f"missing {name}" for name in missing] + [f"added {name}" for name in added]))

    common_old = [name for name in old_names if name in new["pins"]]
    common_new = [name for name in new_names if name in old["pins"]]
    order = [f"place {k + 1}: {a} against {b}" for k, (a, b) in enumerate(zip(common_old, common_new)) if a != b]
    results.append(("pin order", not order,
                    [f"{len(common_old)} common pins, {len(order)} out of place"] + order))

    attributes = []
    ports = []
    for name in common_old:
        before = old["pins"][name]
        after = new["pins"][name]
        for key in PIN_ITEMS:
            if before["items"].get(key) != after["items"].get(key):
                attributes.append(f"{name} {key}: {before['items'].get(key, '(none)')} against "
                                  f"{after['items'].get(key, '(none)')}")
        if before["other"] != after["other"]:
            attributes.append(f"{name}: {' | '.join(before['other']) or '(none)'} against "
                              f"{' | '.join(after['other']) or '(none)'}")
        if len(before["ports"]) != len(after["ports"]):
            ports.append(f"{name}: {len(before['ports'])} against {len(after['ports'])} PORTs")
            continue
        for k, (a, b) in enumerate(zip(before["ports"], after["ports"])):
            if a != b:
                ports.append(f"{name} PORT {k + 1}: {'; '.join(map(shape_text, a))} against "
                             f"{'; '.join(map(shape_text, b))}")
    results.append(("pin direction, use and shape", not attributes,
                     [f"{len(common_old)} common pins, {len(attributes)} differences"] + attributes))
    count = sum(len(old["pins"][name]["ports"]) for name in common_old)
    results.append(("pin ports", not ports, [f"{count} ports of common pins, {len(ports)} differ"] + ports))
    return results


def obstruction_lines(old, new):
    """Shapes and their summed area on each obstruction layer; overlaps count twice."""
    lines = [f"{'OBS layer':12}{'reference':>28}{'candidate':>28}"]
    layers = list(dict.fromkeys(list(old["obstructions"]) + list(new["obstructions"])))
    for layer in layers:
        before = old["obstructions"].get(layer, [])
        after = new["obstructions"].get(layer, [])
        state = "equal" if before == after else "reordered" if sorted(before) == sorted(after) else "differs"
        lines.append(f"{layer:12}{len(before):7} shapes {sum(map(area, before)):12.1f} um2"
                     f"{len(after):7} shapes {sum(map(area, after)):12.1f} um2   {state}")
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--candidate", required=True, help="abstract that is to replace it")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        print("compare_lef: cannot compare")
        return 1

    failed = 0
    for name, passed, lines in compare(reference, candidate):
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {lines[0]}")
        if not passed:
            for line in lines[1:SHOWN + 1]:
                print(f"    {line}")
            if len(lines) > SHOWN + 1:
                print(f"    and {len(lines) - SHOWN - 1} more")

    # Obstructions and antenna data follow from the wiring inside, which a new layout changes, so they are shown
    # but never fail.
    old, new = reference[1], candidate[1]
    print()
    for line in obstruction_lines(old, new):
        print(line)
    changed = [name for name in old["pins"]
               if name in new["pins"] and old["antenna"].get(name) != new["antenna"].get(name)]
    print(f"antenna statements differ on {len(changed)} of {len(old['pins'])} pins" +
          (f" ({', '.join(changed[:SHOWN])}{', ...' if len(changed) > SHOWN else ''})" if changed else ""))

    print(f"compare_lef: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
