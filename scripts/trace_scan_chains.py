#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;=:]|\S")
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlyhold)\w*$")
INVERTING_CELLS = re.compile(r"^sg13g2_inv_\w+$")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|`\w+[^\n]*", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(items):
    # Take a name, or a name with a bit select
    if len(items) == 1:
        return items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0]}[{items[2]}]"
    return None


def read_directions(path):
    directions = {}
    module = None
    for statement in statements(open(path).read()):
        while statement and statement[0] == "endmodule":
            module = None
            statement = statement[1:]
        if statement and statement[0] == "module":
            module = statement[1]
            directions[module] = {}
        if not module:
            continue

        # Take each port name after its direction, in the header or in a declaration
        direction = None
        for item in statement:
            if item in ("input", "output", "inout"):
                direction = item
            elif item in ("module", "wire", "reg", "logic", "signed") or not re.match(r"^[A-Za-z_]", item):
                continue
            elif direction and item != module:
                directions[module][item] = direction
    return directions


def read_netlist(path, top):
    instances = {}
    aliases = []
    module = None
    for statement in statements(open(path).read()):
        while statement and statement[0] == "endmodule":
            module = None
            statement = statement[1:]
        if not statement:
            continue
        if statement[0] == "module":
            module = statement[1]
            continue
        if module != top or statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            left = net_name(statement[1:equal])
            right = net_name(statement[equal + 1:])
            if left and right:
                aliases.append((left, right))
            continue

        # Read a cell instance
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(statement):
                    if statement[end] in "({":
                        depth += 1
                    elif statement[end] in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(statement[start:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (cell, pins)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, nargs="+", help="Verilog models that give each cell's pin directions")
    parser.add_argument("--top", default="vauxite")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="the flow's scan chain report, compared with the netlist")
    parser.add_argument("--out", required=True, help="file of chain lengths and inversions for the bench")
    options = parser.parse_args()

    directions = {}
    for path in options.cells:
        directions.update(read_directions(path))
    instances, aliases = read_netlist(options.netlist, options.top)
    print(f"scan-shift: {len(instances)} instances in {options.netlist}")

    # Join nets across assign statements
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # List the loads of each net
    loads = defaultdict(list)
    scan_flops = []
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            print(f"scan-shift: no model gives the pins of {cell}")
            return 1
        for pin, net in pins.items():
            if net is not None and directions[cell].get(pin) == "input":
                loads[root(net)].append((name, pin))
        if "SCD" in pins and "Q" in pins:
            scan_flops.append(name)
    ports = defaultdict(list)
    for left, right in aliases:
        ports[root(right)].append(left)

    # Follow a net through buffers and inverters to scan data pins and scan outputs
    def reach(net):
        found = []
        queue = [(root(net), 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports[net]:
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            if net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if pin == "SCD":
                    found.append(("flop", name, inverted))
                elif PASS_CELLS.match(cell) or INVERTING_CELLS.match(cell):
                    output = [net for pin, net in pins.items() if directions[cell].get(pin) == "output"]
                    if len(output) == 1 and output[0] is not None:
                        queue.append((root(output[0]), inverted ^ bool(INVERTING_CELLS.match(cell))))
        return found

    # Trace every chain from its scan_in
    chains = []
    failures = 0
    in_chain = set()
    for index in range(options.chains):
        net = f"scan_in[{index}]"
        flops = []
        inverted = 0
        end = None
        while True:
            found = reach(net)
            next_flops = [item for item in found if item[0] == "flop"]
            outputs = [item for item in found if item[0] == "port"]
            if len(next_flops) == 1 and not outputs:
                name = next_flops[0][1]
                if name in in_chain:
                    print(f"scan-shift: chain {index} meets {name} a second time")
                    break
                in_chain.add(name)
                flops.append(name)
                inverted ^= next_flops[0][2]
                net = instances[name][1]["Q"]
                if net is None:
                    break
            else:
                if len(outputs) == 1 and not next_flops:
                    end = outputs[0][1]
                    inverted ^= outputs[0][2]
                else:
                    print(f"scan-shift: chain {index} forks after {len(flops)} flops: "
                          f"{[item[1] for item in found][:4]}")
                break
        ok = end == f"scan_out[{index}]" and len(flops) > 0
        failures += not ok
        print(f"scan-shift: chain {index}: {len(flops)} flops from scan_in[{index}] to {end}, "
              f"{'inverting' if inverted else 'not inverting'}{'' if ok else ', broken'}")
        chains.append((flops, inverted))

    # Require every scan flop on a chain
    missing = [name for name in scan_flops if name not in in_chain]
    print(f"scan-shift: {len(in_chain)} of {len(scan_flops)} scan flops on the chains")
    if missing:
        print(f"scan-shift: not on a chain: {', '.join(missing[:5])}")
        failures += 1

    # Compare with the flow's report
    if options.report:
        listed = []
        for line in open(options.report):
            if line.startswith("chain "):
                listed.append([])
            elif line.strip():
                listed[-1].append(line.strip().replace("\\", ""))
        same = len(listed) == len(chains) and all(names == flops for names, (flops, _) in zip(listed, chains))
        print(f"scan-shift: {options.report} {'agrees with' if same else 'differs from'} the netlist")
        failures += not same

    # Write lengths and inversions for the bench
    with open(options.out, "w") as out:
        for flops, inverted in chains:
            out.write(f"{len(flops):x}\n{inverted:x}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
