#!/usr/bin/env python3
"""Join every spare flip-flop that an ECO's assignment used to a scan chain of its own clock.

Usage: eco_scan.py --edits EDITS --routed V --def DEF --liberty LIB... --lef LEF... --stitch LOG
                   --limit-stitch LOG --out DIR

Writes OUT/edits.txt (the assignment's edits, then the scan links), OUT/scan_stitch.log (the base's
stitch record with the new chain lengths) and OUT/scan_links.tsv.  Exits 1 when a spare flip-flop finds
no chain link, 2 when an input cannot be read.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as nl  # noqa: E402

STITCH_CHAIN = re.compile(r"^scan stitch: chain (\d+) on (\w+), (\d+) flops\s*$")
SCAN_ENABLE = "scan_en"


class ScanError(Exception):
    pass


def read_stitch(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_CHAIN.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise ScanError(f"{path}: no chain lines")
    return chains


def read_edits(path):
    edits = []
    with open(path) as handle:
        for line in handle:
            if line.split():
                edits.append(line.rstrip("\n"))
    return edits


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


class Layout:
    def __init__(self, routed, components, ports, sizes):
        self.routed = routed
        self.components = components
        self.ports = ports
        self.sizes = sizes
        self.output_ports = {routed.resolve(port): port for port, direction in routed.ports.items()
                             if direction == "output"}

    def cell(self, instance):
        return nl.lookup_cell(self.routed.cells, self.routed.instances[instance][0])

    def place(self, instance):
        if instance not in self.components:
            raise ScanError(f"{instance} is not placed in the DEF")
        return nl.centre(self.components, self.sizes, instance)

    def net_source(self, net):
        driver = self.routed.driver(net)
        if driver is None:
            raise ScanError(f"net {net} has no driver")
        if driver[0] == "port":
            if driver[1] not in self.ports:
                raise ScanError(f"port {driver[1]} is not placed in the DEF")
            return driver[1], self.ports[driver[1]]
        if driver[0] == "pin":
            return driver[1], self.place(driver[1])
        raise ScanError(f"net {net} is tied to {driver[1]}")

    def root_port(self, net, through_gates):
        # back through buffers and inverter pairs, and through clock gates for a clock
        net = self.routed.resolve(net)
        inverted = False
        for _ in range(256):
            driver = self.routed.driver(net)
            if driver is None or driver[0] == "const":
                return None
            if driver[0] == "port":
                return None if inverted else driver[1]
            instance = driver[1]
            cell = self.cell(instance)
            connections = self.routed.instances[instance][1]
            if self.is_repeater(instance):
                inverted ^= self.inverts(cell)
                net = self.routed.resolve(connections[cell.inputs()[0]])
            elif through_gates and cell.sequential and "CLK" in connections and "GCLK" in connections:
                net = self.routed.resolve(connections["CLK"])
            else:
                return None
        return None

    @staticmethod
    def inverts(cell):
        return bool(cell.evaluate(cell.outputs()[0], {cell.inputs()[0]: 0}, 1))

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.sequential and "SI" in cell.directions and "SE" in cell.directions

    def is_repeater(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.combinational and len(cell.inputs()) == 1 and len(cell.outputs()) == 1

    def trace(self, chain):
        # links of the chain, each the net into a flop's SI with its driver
        net = self.routed.resolve(f"scan_in[{chain}]")
        links = []
        seen = set()
        while True:
            found = []
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if self.output_ports.get(current) == f"scan_out[{chain}]":
                    found.append(("port", None))
                for instance, pin in self.routed.loads.get(current, ()):
                    if pin == "SI" and self.is_scan_flop(instance):
                        found.append(("flop", (instance, current)))
                    elif self.is_repeater(instance) and pin == self.cell(instance).inputs()[0]:
                        output = self.routed.instances[instance][1].get(self.cell(instance).outputs()[0])
                        if output is not None:
                            frontier.append(self.routed.resolve(output))
            if len(found) != 1:
                raise ScanError(f"chain {chain}: {len(found)} successors after {len(links)} flops on net {net}")
            kind, target = found[0]
            if kind == "port":
                return links
            instance, into = target
            if instance in seen:
                raise ScanError(f"chain {chain} loops at {instance}")
            seen.add(instance)
            source, point = self.net_source(into)
            links.append({"net": into, "source": source, "source_place": point, "flop": instance,
                          "flop_place": self.place(instance)})
            cell = self.cell(instance)
            output = self.routed.instances[instance][1].get(cell.outputs()[0])
            if output is None:
                raise ScanError(f"chain {chain}: {instance} leaves {cell.outputs()[0]} open")
            net = self.routed.resolve(output)

    def enable_net(self, flop):
        net = self.routed.instances[flop][1].get("SE")
        if net is not None and self.root_port(net, False) == SCAN_ENABLE:
            return self.routed.resolve(net)
        return None

    def nearest_enable(self, point):
        best = None
        for name in self.routed.instances:
            if name.startswith("spare_") or name not in self.components or not self.is_scan_flop(name):
                continue
            net = self.enable_net(name)
            if net is None:
                continue
            gap = distance(self.place(name), point)
            if best is None or gap < best[0]:
                best = (gap, net)
        if best is None:
            raise ScanError(f"no flop takes its SE from {SCAN_ENABLE}")
        return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--edits", required=True, help="the assignment's edits")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stitch", required=True, help="stitch record of the base's own chains")
    parser.add_argument("--limit-stitch", required=True, help="stitch record whose longest chain bounds every chain")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    try:
        edits = read_edits(arguments.edits)
        chains = read_stitch(arguments.stitch)
        limit = max(length for _, length in read_stitch(arguments.limit_stitch).values())
        with open(arguments.stitch) as handle:
            base_record = handle.read().splitlines()
        routed = nl.Netlist(arguments.routed)
        routed.attach(nl.read_liberty(arguments.liberty))
        components, ports = nl.read_def(arguments.def_file)
        sizes = nl.read_lef_sizes(arguments.lef)
    except (OSError, ValueError, ScanError, nl.NetlistError) as error:
        print(f"eco_scan: {error}", file=sys.stderr)
        return 2
    layout = Layout(routed, components, ports, sizes)

    # spare flip-flops that the assignment used, with their clock and output nets
    released = [line.split()[1] for line in edits if line.split()[0] == "release"]
    pins = {}
    for line in edits:
        words = line.split()
        if words[0] == "connect":
            pins[(words[1], words[2])] = words[3]
    spares = [name for name in released if name in routed.instances and layout.is_scan_flop(name)]

    links = []
    scan_edits = []
    lengths = {chain: length for chain, (clock, length) in chains.items()}
    enables = {}
    try:
        traced = {}
        for chain, (clock, length) in sorted(chains.items()):
            traced[chain] = layout.trace(chain)
            if len(traced[chain]) != length:
                raise ScanError(f"chain {chain}: {len(traced[chain])} flops in {arguments.routed}, "
                                f"the stitch record has {length}")

        for index, spare in enumerate(spares):
            clock_net = pins.get((spare, "CLK"))
            if clock_net is None:
                raise ScanError(f"{spare}: the edits give it no clock")
            clock = layout.root_port(clock_net, True)
            point = layout.place(spare)

            # the link whose detour through the spare is shortest keeps the chain's order by location
            best = None
            for chain, chain_links in sorted(traced.items()):
                if chains[chain][0] != clock or lengths[chain] + 1 > limit:
                    continue
                for position, link in enumerate(chain_links):
                    detour = distance(link["source_place"], point) + distance(point, link["flop_place"]) \
                        - distance(link["source_place"], link["flop_place"])
                    key = (detour, distance(point, link["flop_place"]))
                    if best is None or key < best[0]:
                        best = (key, chain, position)
            if best is None:
                raise ScanError(f"{spare} on clock {clock}: no link of a {clock} chain stays within "
                                f"{limit} flops")
            (detour, _), chain, position = best
            link = traced[chain][position]

            output = pins.get((spare, "QN"))
            if output is None:
                output = f"{arguments.prefix}_scan_{index}"
                scan_edits += [f"create {output}", f"connect {spare} QN {output}"]
            enable = enables.get(link["flop"]) or layout.enable_net(link["flop"]) or layout.nearest_enable(point)
            enables[spare] = enable
            scan_edits += [f"connect {spare} SI {link['net']}", f"connect {spare} SE {enable}",
                           f"connect {link['flop']} SI {output}"]
            links.append((spare, chain, clock, link["source"], link["net"], link["flop"], enable, detour,
                          lengths[chain], lengths[chain] + 1))
            lengths[chain] += 1

            # a later spare may take either half of the split link
            traced[chain][position:position + 1] = [
                dict(link, flop=spare, flop_place=point),
                {"net": output, "source": spare, "source_place": point, "flop": link["flop"],
                 "flop_place": link["flop_place"]}]
    except ScanError as error:
        print(f"eco_scan: {error}", file=sys.stderr)
        return 1

    # outputs
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "edits.txt"), "w") as handle:
        handle.write("".join(f"{line}\n" for line in edits + scan_edits))

    totals = {}
    for chain, (clock, _) in chains.items():
        totals.setdefault(clock, []).append(lengths[chain])
    with open(os.path.join(arguments.out, "scan_stitch.log"), "w") as handle:
        for line in base_record:
            match = STITCH_CHAIN.match(line)
            summary = re.match(r"^scan stitch: (\d+) scan flops on (\w+), chains of up to (\d+) flops\s*$", line)
            if match:
                chain = int(match.group(1))
                handle.write(f"scan stitch: chain {chain} on {match.group(2)}, {lengths[chain]} flops\n")
            elif summary and summary.group(2) in totals:
                clock = summary.group(2)
                added = sum(1 for link in links if link[2] == clock)
                handle.write(f"scan stitch: {int(summary.group(1)) + added} scan flops on {clock}, chains of up to "
                             f"{max(int(summary.group(3)), max(totals[clock]))} flops\n")

    with open(os.path.join(arguments.out, "scan_links.tsv"), "w") as handle:
        handle.write("spare\tchain\tclock\tfrom\tnet\tto\tscan_enable\tdetour_um\tflops_before\tflops_after\n")
        for spare, chain, clock, source, net, flop, enable, detour, before, after in links:
            handle.write(f"{spare}\t{chain}\t{clock}\t{source}\t{net}\t{flop}\t{enable}\t{detour:.1f}\t"
                         f"{before}\t{after}\n")

    for spare, chain, clock, source, net, flop, enable, detour, before, after in links:
        print(f"eco_scan: {spare} into chain {chain} on {clock} between {source} and {flop}, "
              f"{detour:.1f} um of detour, {after} flops of at most {limit}")
    if not links:
        print("eco_scan: no spare flip-flop was used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
