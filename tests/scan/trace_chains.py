#!/usr/bin/env python3
"""Scan chain lengths and polarities from a flat netlist: trace_chains.py NETLIST CHAINS OUTPUT"""
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUFx|HB\dxp67)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token.lstrip("\\"))
    if statement:
        yield statement


def net_name(tokens):
    # name or name[bit], anything else (concatenation, constant, range) is skipped
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def parse(path):
    alias = {}
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for tokens in statements(text):
        if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if tokens[0] == "assign":
            split = tokens.index("=")
            left, right = net_name(tokens[1:split]), net_name(tokens[split + 1:])
            if left and right:
                alias[left] = right
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"unparsed statement: {' '.join(tokens[:8])}")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth, start = 0, index + 2
            for end in range(start, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
            pins[pin] = net_name(tokens[start + 1:end])
            index = end + 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        cells[tokens[1]] = (tokens[0], pins)
    return cells, alias


def resolve(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def main():
    netlist, chain_count, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    cells, alias = parse(netlist)

    # Loads of every net
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                loads.setdefault(resolve(alias, net), []).append((name, pin))
    ports = {resolve(alias, f"scan_out[{chain}]"): chain for chain in range(chain_count)}
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}

    # Next scan flop or scan_out port, through buffers and inverters
    def next_stop(net, invert):
        stops = []
        pending = [(net, invert)]
        while pending:
            net, invert = pending.pop()
            if net in ports:
                stops.append((f"scan_out[{ports[net]}]", invert))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if name in scan_flops and pin == "SI":
                    stops.append((name, invert))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
                    pending.append((resolve(alias, pins["Y"]), invert ^ bool(INVERTER.match(master))))
        return stops

    chained = set()
    failed = False
    lines = []
    for chain in range(chain_count):
        net, invert, length, problem = resolve(alias, f"scan_in[{chain}]"), False, 0, None
        while True:
            stops = next_stop(net, invert)
            if len(stops) != 1:
                problem = f"{len(stops)} scan loads after {length} flops"
                break
            stop, invert = stops[0]
            if stop == f"scan_out[{chain}]":
                break
            if stop in chained or stop.startswith("scan_out"):
                problem = f"reaches {stop} again or out of turn after {length} flops"
                break
            chained.add(stop)
            length += 1
            invert = not invert
            net = resolve(alias, cells[stop][1].get("QN") or "")
        if problem:
            print(f"chain {chain} not found: {problem}")
            failed = True
        else:
            print(f"chain {chain} traced: {length} flops, {'inverting' if invert else 'non-inverting'}")
        lines.append(f"length[{chain}] = {length if not problem else 0};")
        lines.append(f"invert[{chain}] = 1'b{int(invert)};")

    # Every scan flop must be on a chain
    unchained = len(scan_flops - chained)
    print(f"{len(scan_flops)} scan flops, {unchained} outside the chains")
    if unchained or failed:
        sys.exit(1)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
