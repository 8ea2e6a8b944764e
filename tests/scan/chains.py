#!/usr/bin/env python3
"""Usage: chains.py NETLIST.v FOLDER CHAIN..."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")

# ports that scan_tb declares and drives itself
BENCH_PORTS = ("clk", "aclk", "rst_n", "aresetn", "scan_en", "scan_mode", "scan_in", "scan_out")
CLOCKS = ("clk", "aclk")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def clock_port(net, pins, drivers, sources, ports):
    # back through the clock tree and clock gates; an inverted clock has no place in the bench
    for _ in range(64):
        if net in ports:
            return net
        if net in sources:
            net = sources[net]
            continue
        instance = drivers.get(net)
        if instance is None:
            return None
        cell, connections = pins[instance]
        if cell.startswith("ICG"):
            net = connections.get("CLK")
        elif cell.startswith(("BUF", "HB")):
            net = connections.get("A")
        else:
            return None
    return None


def trace(chain, sinks, outputs, aliases):
    length = 0
    inversions = 0
    net = f"scan_in[{chain}]"
    flops = []
    seen = set()
    while True:
        # through buffers and inverters to the next scan input or port
        found = []
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            for alias in aliases.get(current, ()):
                frontier.append((alias, parity))
            port = SCAN_OUT.fullmatch(current)
            if port:
                found.append(("port", int(port.group(1)), parity))
            for instance, cell, pin in sinks.get(current, ()):
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", instance, parity))
                elif pin == "A" and is_repeater(cell) and instance not in seen:
                    seen.add(instance)
                    frontier.append((outputs[instance], parity ^ cell.startswith("INV")))
        if len(found) != 1:
            raise SystemExit(f"chain {chain}: {len(found)} successors after {length} flops on net {net}")
        kind, target, parity = found[0]
        inversions += parity
        if kind == "port":
            if target != chain:
                raise SystemExit(f"chain {chain} ends on scan_out[{target}]")
            return length, inversions, flops
        if target in seen:
            raise SystemExit(f"chain {chain} loops at {target}")
        seen.add(target)
        flops.append(target)
        length += 1
        # the scan flop has QN only
        inversions += 1
        net = outputs[target]


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    netlist, folder = sys.argv[1:3]
    chain_ports = [int(chain) for chain in sys.argv[3:]]
    with open(netlist) as handle:
        text = handle.read()

    design = MODULE.search(text).group(1)
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    for name in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in ports:
            raise SystemExit(f"{design} has no port {name}")
    scan_width = ports["scan_in"][1]
    if ports["scan_out"][1] != scan_width or not all(0 <= chain < scan_width for chain in chain_ports):
        raise SystemExit(f"{design}: chains {chain_ports} do not fit scan_in and scan_out")

    sinks = {}
    outputs = {}
    drivers = {}
    pins = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        pins[instance] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("Y", "QN", "GCLK"):
                outputs[instance] = net
                drivers[net] = instance
            else:
                sinks.setdefault(net, []).append((instance, cell, pin))
    aliases = {}
    sources = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source.strip(), []).append(target.strip())
        sources[target.strip()] = source.strip()

    chains = []
    for chain in chain_ports:
        length, inversions, flops = trace(chain, sinks, outputs, aliases)

        # one clock port a chain, the bench drives clk and aclk
        clocks = {clock_port(pins[flop][1].get("CLK"), pins, drivers, sources, ports) for flop in flops}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            raise SystemExit(f"chain {chain}: flops on clocks {sorted(map(str, clocks))}")
        chains.append((chain, length, inversions, clocks.pop()))
    for chain, length, inversions, clock in chains:
        print(f"chain {chain}: {length} flops on {clock}, {inversions} inversions")

    with open(f"{folder}/netlist.v", "w") as handle:
        handle.write(re.sub(r"(_ASAP7_75t_)S?L\b", r"\1R", text))

    with open(f"{folder}/chains.svh", "w") as handle:
        handle.write(f"// generated by tests/scan/chains.py from {netlist}\n")
        handle.write(f"localparam int SCAN_WIDTH = {scan_width};\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        for name, kind, column in (("CHAIN_PORT", "int", lambda item: item[0]),
                                   ("CHAIN_LENGTH", "int", lambda item: item[1]),
                                   ("CHAIN_INVERTS", "bit", lambda item: item[2] % 2),
                                   ("CHAIN_ON_ACLK", "bit", lambda item: int(item[3] == "aclk"))):
            values = ", ".join(str(column(item)) for item in chains)
            handle.write(f"localparam {kind} {name} [CHAINS] = '{{{values}}};\n")

    with open(f"{folder}/design.svh", "w") as handle:
        handle.write(f"// generated by tests/scan/chains.py from {netlist}\n")
        for name, (direction, width) in ports.items():
            if name in BENCH_PORTS:
                continue
            vector = f"[{width - 1}:0] " if width else ""
            if direction == "input":
                handle.write(f"logic {vector}{name} = '0;\n")
            else:
                handle.write(f"wire {vector}{name};\n")
        handle.write(f"\n{design} dut (.*);\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
