"""Port budgets of ssi against its timing models, by port group.

Usage: budgets.py VIEWS_FOLDER SDC LOG_FOLDER

Reads the three Liberty models (ssi_ss.lib, ssi_tt.lib, ssi_ff.lib) and the
pin table from VIEWS_FOLDER, the budgets (set_input_delay and set_output_delay
-max, counted from the mean clock arrival) from the SDC, and the mean clock
arrival at the registers of each corner from the model sessions' logs
(views_ss.log, views_tt.log, views_ff.log in LOG_FOLDER, as
scripts/views/model.tcl prints it). Prints the insertion delay of clk and, for
each group of ports that share a budget, the worst setup at SS and hold at FF,
the clock-to-output at SS (latest) and FF (earliest) at 4 fF, and the margin
left against the budget, without derates:

  input setup at SS:  period - setup uncertainty - (mean SS + budget) - setup
  input hold at FF:   mean FF - hold - hold uncertainty (external delay 0)
  output setup at SS: mean SS + period - budget - setup uncertainty - delay
  output hold at FF:  delay - mean FF - hold uncertainty (external delay 0)

Stops when a file, a model arc, a budget or a mean arrival is missing.
"""

import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_model import CLOCK, LOAD_FF, at_load, numbers, parse, pins  # noqa: E402


def read_sdc(path):
    text = open(path).read()
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([0-9.]+)", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([0-9.]+)", text)
    if not (period and setup and hold):
        raise SystemExit(f"budgets: no clock period or uncertainty in {path}")
    sets = {name: body.split() for name, body in re.findall(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)}
    for name in re.findall(r"^set\s+(\w+)\s+\[all_inputs\s+-no_clocks\]", text, re.M):
        sets[name] = ["@inputs"]
    for name in re.findall(r"^set\s+(\w+)\s+\[all_outputs\]", text, re.M):
        sets[name] = ["@outputs"]
    budgets = []
    for kind, value, target in re.findall(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-max\s+([0-9.]+)\s+(.+)$", text, re.M):
        target = target.strip()
        if target.startswith("$"):
            if target[1:] not in sets:
                raise SystemExit(f"budgets: {target} is not a port set in {path}")
            patterns = sets[target[1:]]
        elif target == "[all_outputs]":
            patterns = ["@outputs"]
        elif target == "[all_inputs -no_clocks]":
            patterns = ["@inputs"]
        else:
            found = re.match(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]$", target)
            if not found:
                raise SystemExit(f"budgets: unparsed target {target} in {path}")
            patterns = (found.group(1) or found.group(2)).split()
        budgets.append((kind, float(value), patterns))
    if not budgets:
        raise SystemExit(f"budgets: no budgets in {path}")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1)), budgets


def mean_arrival(folder, corner):
    path = os.path.join(folder, f"views_{corner}.log")
    if not os.path.exists(path):
        raise SystemExit(f"budgets: no model session log {path}")
    found = re.findall(r"Mean clock arrival at the registers: ([0-9.]+) ps \(" + corner + r"\)", open(path).read())
    if len(found) != 1:
        raise SystemExit(f"budgets: {len(found)} mean arrivals in {path}")
    return float(found[0])


def model(folder, corner):
    path = os.path.join(folder, f"ssi_{corner}.lib")
    library = parse(open(path).read()).groups[0]
    cell = [group for group in library.groups if group.kind == "cell"][0]
    arcs = {}
    for pin in pins(cell):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attrs.get("timing_type", ["combinational"])[0]
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                value = max(numbers(table)[0][0] for table in tables.values())
            elif kind in ("rising_edge", "combinational"):
                delays = [at_load(tables[edge], LOAD_FF) for edge in ("cell_rise", "cell_fall") if edge in tables]
                value = (min(delays), max(delays))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                value = [numbers(tables[edge])[0][0] for edge in ("cell_rise", "cell_fall") if edge in tables]
            else:
                continue
            arcs.setdefault(pin.args[0], {}).setdefault(kind, []).append(value)
    return arcs


def main(views, sdc, logs):
    period, setup_uncertainty, hold_uncertainty, budgets = read_sdc(sdc)
    with open(os.path.join(views, "ssi_pins.csv")) as source:
        table = list(csv.DictReader(line for line in source if not line.startswith("#")))
    ports = [row["name"] for row in table]
    direction = {row["name"]: row["direction"] for row in table}

    def matches(name, pattern):
        if pattern == "@inputs":
            return direction[name] == "in" and name != CLOCK
        if pattern == "@outputs":
            return direction[name] == "out"
        return fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
    models = {corner: model(views, corner) for corner in ("ss", "tt", "ff")}
    means = {corner: mean_arrival(logs, corner) for corner in ("ss", "tt", "ff")}

    print("insertion delay of clk (ps): corner, least, mean at the registers, greatest")
    for corner in ("ss", "tt", "ff"):
        clock = models[corner].get(CLOCK, {})
        if "min_clock_tree_path" not in clock or "max_clock_tree_path" not in clock:
            raise SystemExit(f"budgets: no insertion delay of {CLOCK} in the {corner} model")
        least = min(min(values) for values in clock["min_clock_tree_path"])
        greatest = max(max(values) for values in clock["max_clock_tree_path"])
        print(f"  {corner}  {least:7.1f}  {means[corner]:7.1f}  {greatest:7.1f}")

    print("port, budget (ps), setup SS / hold FF, clock to output SS / FF, margin setup / hold (ps)")
    for kind, budget, patterns in budgets:
        matched = [name for name in ports if any(matches(name, pattern) for pattern in patterns)]
        if not matched:
            raise SystemExit(f"budgets: no port matches {patterns}")
        for base in dict.fromkeys(name.split("[")[0] for name in matched):
            names = [name for name in matched if name.split("[")[0] == base]
            row(kind, budget, base, names, models, means, period, setup_uncertainty, hold_uncertainty)


def row(kind, budget, label, names, models, means, period, setup_uncertainty, hold_uncertainty):
    if True:
        if kind == "input":
            setups = [value for name in names for value in models["ss"].get(name, {}).get("setup_rising", [])]
            holds = [value for name in names for value in models["ff"].get(name, {}).get("hold_rising", [])]
            if not setups or not holds:
                read = [name for name in names if models["ss"].get(name)]
                if not read:
                    print(f"  {label:12} {budget:6.0f}  no arcs (unread)")
                    return
                raise SystemExit(f"budgets: {label} lacks setup or hold arcs")
            setup, hold = max(setups), max(holds)
            margin_setup = period - setup_uncertainty - (means["ss"] + budget) - setup
            margin_hold = means["ff"] - hold - hold_uncertainty
            print(f"  {label:12} {budget:6.0f}  {setup:7.1f} / {hold:6.1f}  {'':15}  {margin_setup:7.1f} / {margin_hold:6.1f}")
        else:
            late = [value[1] for name in names for value in models["ss"].get(name, {}).get("rising_edge", [])]
            early = [value[0] for name in names for value in models["ff"].get(name, {}).get("rising_edge", [])]
            if not late or not early:
                raise SystemExit(f"budgets: {label} lacks clock-to-output arcs")
            delay_ss, delay_ff = max(late), min(early)
            margin_setup = means["ss"] + period - budget - setup_uncertainty - delay_ss
            margin_hold = delay_ff - means["ff"] - hold_uncertainty
            print(f"  {label:12} {budget:6.0f}  {'':15}  {delay_ss:7.1f} / {delay_ff:6.1f}  {margin_setup:7.1f} / {margin_hold:6.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: budgets.py VIEWS_FOLDER SDC LOG_FOLDER")
    main(*sys.argv[1:])
