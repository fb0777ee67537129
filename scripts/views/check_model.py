"""Check the Liberty timing models of ssi against its ports and summarize their budgets."""

import csv
import math
import os
import re
import sys
import tomllib

CORNERS = ("ss", "tt", "ff")
CLOCK = "clk"
LOAD_FF = 4.0
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|(\S))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed text at offset {position}")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        yield ("str", quoted) if quoted is not None else ("word", word) if word else ("mark", mark)


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        name = value
        kind, mark = stream[index + 1]
        if mark == ":":
            stack[-1].attrs.setdefault(name, []).append(stream[index + 2][1])
            index += 3
            if stream[index][1] == ";":
                index += 1
        elif mark == "(":
            index += 2
            args = []
            while stream[index][1] != ")":
                if stream[index][1] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if stream[index][1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                if stream[index][1] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected '{mark}' after '{name}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(group):
    values = group.attrs.get("values")
    if not values:
        raise ValueError(f"{group.kind} has no values")
    return [[float(item) for item in row.split(",")] for row in values[0]]


def at_load(table, load):
    """Delay of a one-axis load table at the given load, interpolated."""
    values = numbers(table)[0]
    if "index_1" not in table.attrs:
        return values[0]
    axis = [float(item) for item in table.attrs["index_1"][0][0].split(",")]
    for low in range(len(axis) - 1):
        if load <= axis[low + 1] or low == len(axis) - 2:
            share = (load - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (pin for pin in group.groups if pin.kind == "pin")


def main(folder, config):
    failures = []
    with open(os.path.join(folder, "ssi_pins.csv")) as source:
        rows = [row for row in csv.DictReader(line for line in source if not line.startswith("#"))]
    ports = {row["name"]: row for row in rows}
    if not ports:
        raise SystemExit("check_model: the pin table lists no ports")
    with open(os.path.join(folder, "ssi.lef")) as source:
        expected_supplies = re.findall(r"\n  PIN (\S+)\n    DIRECTION INOUT ;\n    USE (?:POWER|GROUND) ;", source.read())
    if not expected_supplies:
        raise SystemExit("check_model: the abstract has no supply pins")
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    unread = {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry["names"]}

    summary = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"ssi_{corner}.lib")
        if not os.path.exists(path):
            raise SystemExit(f"check_model: no model {path}")
        with open(path) as source:
            library = parse(source.read()).groups
        if len(library) != 1 or library[0].kind != "library":
            raise SystemExit(f"check_model: {path} holds no single library")
        cells = [group for group in library[0].groups if group.kind == "cell"]
        if [cell.args for cell in cells] != [["ssi"]]:
            raise SystemExit(f"check_model: {path} holds cells {[cell.args for cell in cells]}, not ssi")

        supplies = {group.args[0] for group in cells[0].groups if group.kind == "pg_pin"}
        if supplies != set(expected_supplies):
            failures.append(f"{corner}: power pins {sorted(supplies)}, the abstract has {sorted(expected_supplies)}")
        found = {}
        for pin in pins(cells[0]):
            name = pin.args[0]
            direction = pin.attrs.get("direction", ["?"])[0]
            arcs = []
            for timing in (group for group in pin.groups if group.kind == "timing"):
                kind = timing.attrs.get("timing_type", ["combinational"])[0]
                related = timing.attrs.get("related_pin", [None])[0]
                if related is not None and related not in ports:
                    failures.append(f"{corner}: {name} has an arc from {related}, which is no port")
                if kind in ("setup_rising", "hold_rising", "rising_edge") and related != CLOCK:
                    failures.append(f"{corner}: {name} has a {kind} arc from {related}, not {CLOCK}")
                tables = {group.kind: group for group in timing.groups}
                for table in tables.values():
                    if not all(math.isfinite(value) for row in numbers(table) for value in row):
                        failures.append(f"{corner}: {name} {kind} has a value that is not finite")
                arcs.append((kind, related, tables))
            found[name] = (direction, arcs, pin)

        for name in sorted(set(ports) - set(found)):
            failures.append(f"{corner}: port {name} is missing from the model")
        for name in sorted(set(found) - set(ports)):
            failures.append(f"{corner}: the model has {name}, which is no port")

        for name, row in ports.items():
            if name not in found:
                continue
            direction, arcs, pin = found[name]
            expected = "input" if row["direction"] == "in" else "output"
            if direction != expected:
                failures.append(f"{corner}: {name} is {direction} in the model, {expected} at the pins")
            kinds = {kind for kind, related, tables in arcs}
            group = summary.setdefault((row["interface"], name.split("[")[0]), {})
            if name == CLOCK:
                if pin.attrs.get("clock", ["false"])[0] != "true":
                    failures.append(f"{corner}: {CLOCK} is not a clock in the model")
                for kind, related, tables in arcs:
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        for edge in ("cell_rise", "cell_fall"):
                            key = (corner, kind.split("_")[0])
                            value = numbers(tables[edge])[0][0]
                            group[key] = max(group.get(key, value), value) if kind.startswith("max") else min(group.get(key, value), value)
                if {"min_clock_tree_path", "max_clock_tree_path"} - kinds:
                    failures.append(f"{corner}: {CLOCK} has no insertion delay in the model")
                continue
            if name in unread:
                if arcs:
                    failures.append(f"{corner}: {name} is listed as unread but has arcs in the model")
                continue
            if expected == "input":
                clocked = {"setup_rising", "hold_rising"} <= kinds
                if not clocked and not any(related == name for other in found.values() for kind, related, _ in other[1] if kind == "combinational"):
                    failures.append(f"{corner}: input {name} has neither a setup and hold pair to {CLOCK} nor a path to an output")
                for kind, related, tables in arcs:
                    if kind in ("setup_rising", "hold_rising"):
                        value = max(numbers(table)[0][0] for table in tables.values())
                        key = (corner, kind.split("_")[0])
                        group[key] = max(group.get(key, value), value)
            else:
                if "rising_edge" not in kinds and "combinational" not in kinds:
                    failures.append(f"{corner}: output {name} has no arc from {CLOCK} or an input")
                for kind, related, tables in arcs:
                    if kind in ("rising_edge", "combinational"):
                        delays = [at_load(tables[edge], LOAD_FF) for edge in ("cell_rise", "cell_fall") if edge in tables]
                        if not delays:
                            failures.append(f"{corner}: {name} {kind} has no delay table")
                            continue
                        label = "clock" if kind == "rising_edge" else f"from {related}"
                        key = (corner, label)
                        group[key] = (min(group.get(key, (min(delays),))[0], min(delays)),
                                      max(group.get(key, (0, max(delays)))[1], max(delays)))

    for (name, bus), figures in sorted(summary.items()):
        for key in sorted({key[1] for key in figures}):
            cells = []
            for corner in CORNERS:
                value = figures.get((corner, key))
                if value is None:
                    cells.append("-")
                elif isinstance(value, tuple):
                    cells.append(f"{value[0]:.1f} to {value[1]:.1f}")
                else:
                    cells.append(f"{value:.1f}")
            print(f"{name:12} {bus:10} {key:14} " + "  ".join(f"{corner} {cell:>16}" for corner, cell in zip(CORNERS, cells)))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        raise SystemExit(f"check_model: {len(failures)} failures")
    print(f"Models at {', '.join(CORNERS)}: every port of the pin table, each read input and each output with its arcs")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_model.py VIEWS_FOLDER SIGNOFF_TOML")
    main(sys.argv[1], sys.argv[2])
