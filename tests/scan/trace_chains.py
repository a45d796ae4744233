#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
from netlist import ParseError, plain, read_netlist  # noqa: E402

PERIOD_NS = 10
PATTERN_BITS = 256


def evaluate(expression, values):
    """Evaluate a Verilog expression of ~ & | ^ over 0/1 pin values."""
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


class Library:
    """What the trace needs to know of every cell: pin directions, and the role of each cell on a scan path."""

    def __init__(self, lib_dir, netlist):
        names = sorted({instance.cell for instance in netlist.instances})
        connected = {instance.cell for instance in netlist.instances if instance.pins}
        self.cells = liberty.standard_cells(lib_dir, names)
        self.models = []
        self.directions = {}
        self.kind = {}
        self.problems = []
        for name in names:
            if name in self.cells:
                self.learn_standard(name, self.cells[name])
                continue
            macro, types = liberty.macro_cell(lib_dir, name)
            if macro is not None:
                self.models.append(liberty.macro_stub(name, macro, types))
                self.directions[name] = {
                    group.name: group.get("direction") for group in macro.groups if group.kind in ("pin", "bus")
                }
                self.kind[name] = ("macro",)
            elif name in connected:
                self.problems.append(f"cell {name} is in no Liberty file")
            else:
                self.models.append(f"module {name} ();\nendmodule")
                self.directions[name] = {}
                self.kind[name] = ("physical",)

    def learn_standard(self, name, cell):
        try:
            self.models.append(liberty.standard_model(name, cell))
        except ValueError as error:
            self.problems.append(str(error))
            return
        pins = {pin.name: pin for pin in cell.find("pin")}
        self.directions[name] = {pin: group.get("direction") for pin, group in pins.items()}
        inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
        outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]

        if cell.get("clock_gating_integrated_cell"):
            roles = {role: pin for pin, group in pins.items() for role in ("clock", "enable", "test", "out")
                     if group.get(f"clock_gate_{role}_pin") == "true"}
            self.kind[name] = ("gate", roles)
            return

        flops = cell.find("ff")
        if flops:
            flop = flops[0]
            state, inverse = [part.strip() for part in flop.name.split(",")]
            edge, _ = liberty.edge_of(flop.get("clocked_on"))
            clock = edge.split()[1] if edge else None
            next_state = liberty.to_verilog(flop.get("next_state"))
            output = outputs[0] if len(outputs) == 1 else None
            function = liberty.to_verilog(pins[output].get("function")) if output else ""
            scan = None
            if {"SI", "SE"} <= set(inputs) and output and function in (state, inverse, "~" + state):
                # Find whether the shifted value is SI or its inverse, whatever the other inputs are
                others = [pin for pin in inputs if pin not in ("SI", "SE", clock)]
                seen = set()
                for bits in range(1 << (len(others) + 1)):
                    values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
                    values.update(SE=1, SI=bits >> len(others))
                    seen.add(evaluate(next_state, values) ^ values["SI"])
                if len(seen) == 1:
                    inverts = seen.pop() ^ (function != state)
                    scan = {"output": output, "inverts": inverts}
            self.kind[name] = ("flop", clock, edge.split()[0] if edge else None, scan)
            return

        if len(inputs) == 1 and len(outputs) == 1:
            function = liberty.to_verilog(pins[outputs[0]].get("function") or "")
            if function == inputs[0]:
                self.kind[name] = ("buffer", inputs[0], outputs[0], 0)
                return
            if function == "~" + inputs[0]:
                self.kind[name] = ("buffer", inputs[0], outputs[0], 1)
                return
        self.kind[name] = ("logic",)


class Design:
    """Nets with their drivers and loads. Assigned names are merged into one net."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.ports_on = {}
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                if netlist.directions.get(port) == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.ports_on.setdefault(net, []).append(bit)
        self.by_name = {}
        for instance in netlist.instances:
            self.by_name[instance.name] = instance
            directions = library.directions.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.driver[net] = ("pin", instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.find(bits[0]) if bits else None

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates) to a port or a constant.
        Returns (port or constant, inversions, gates passed), or (None, reason, gates)."""
        inversions = 0
        gates = []
        for _ in range(1000):
            if net is None:
                return None, "unconnected", gates
            if net.startswith("1'b"):
                return net, inversions, gates
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {plain(net)} has no driver", gates
            if driver[0] == "port":
                return driver[1], inversions, gates
            _, instance, pin = driver
            kind = self.library.kind.get(instance.cell, ("logic",))
            if kind[0] == "buffer":
                inversions ^= kind[3]
                net = self.pin_net(instance, kind[1])
            elif kind[0] == "gate" and through_gates and pin == kind[1].get("out"):
                gates.append(instance)
                net = self.pin_net(instance, kind[1]["clock"])
            else:
                return None, f"{plain(instance.name)} ({instance.cell}) drives {plain(net)}", gates
        return None, "loop", gates


def trace_chain(design, start, scan_flops, scan_out_bits):
    """Walk from a scan input through buffers and inverters to each next SI pin, then through the flop, until
    a scan output. Returns the flops in order, the inversions on the way, the output reached, and any problem."""
    library = design.library
    net = design.find(start)
    flops = []
    inversions = 0
    visited = set()
    while True:
        targets = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            for bit in design.ports_on.get(current, []):
                if bit in scan_out_bits:
                    targets.append(("port", bit, parity))
            for instance, pin in design.loads.get(current, []):
                kind = library.kind.get(instance.cell, ("logic",))
                if kind[0] == "buffer" and pin == kind[1]:
                    following = design.pin_net(instance, kind[2])
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ kind[3]))
                elif pin == "SI" and instance.name in scan_flops:
                    targets.append(("flop", instance, parity))
        if not targets:
            where = f"after {plain(flops[-1].name)}" if flops else "at the scan input"
            return flops, inversions, None, f"chain ends {where}: no SI pin or scan output is reached"
        if len(targets) > 1:
            names = ", ".join(plain(target[1].name) if target[0] == "flop" else target[1] for target in targets[:4])
            return flops, inversions, None, f"chain forks after {len(flops)} flops into {names}"
        kind, target, parity = targets[0]
        inversions ^= parity
        if kind == "port":
            return flops, inversions, target, None
        if target.name in visited:
            return flops, inversions, None, f"chain loops back to {plain(target.name)}"
        visited.add(target.name)
        flops.append(target)
        scan = library.kind[target.cell][3]
        inversions ^= scan["inverts"]
        net = design.pin_net(target, scan["output"])
        if net is None:
            return flops, inversions, None, f"{plain(target.name)} has no output net"


def shift_latency(edges):
    """Shift clocks from scan input to scan output. Each rising-edge flop takes one. A falling-edge flop
    takes none behind the scan input or a rising-edge flop, because the bench changes scan inputs just after
    the rising edge and the next rising edge reads the falling-edge flop, so it works like a lockup latch."""
    latency = 0
    previous = "posedge"
    for edge in edges:
        if edge == "posedge" or previous == "negedge":
            latency += 1
        previous = edge
    return latency


def stream(chain, length):
    """Runs of 0 and 1 and alternating bits, then pseudo-random bits from a per-chain seed, and 0 after the
    pattern. The longest chains never deliver the bits after the pattern, and holding them still keeps those
    chains from toggling and the simulation short."""
    bits = [0] * 24 + [1] * 24 + [index % 2 for index in range(24)] + [1, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0, 0]
    generator = random.Random(0x5CA9 + chain)
    while len(bits) < PATTERN_BITS:
        bits.append(generator.getrandbits(1))
    return (bits + [0] * length)[:length]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--reference", help="chains.json of an earlier trace that the chains must repeat")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # Read the netlist and the cell functions
    print(f"scan: reading {arguments.netlist}", flush=True)
    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"scan: cannot read the netlist: {error}")
        return 1
    print(f"scan: {len(netlist.instances)} instances in {netlist.module}", flush=True)
    library = Library(arguments.lib_dir, netlist)
    problems += library.problems
    with open(os.path.join(arguments.work, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(library.models) + "\n")
    print(f"scan: {len(library.models)} cell models written", flush=True)
    design = Design(netlist, library)

    # Read the clocks and resets of the design
    with open(arguments.design) as handle:
        design_json = json.load(handle)
    clocks = [clock["port"] for clock in design_json["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design_json["reset"]] + design_json.get("more_resets", [])}

    # Hold every scan flop's SE and every clock gate's test pin to the scan enable
    scan_flops = {}
    plain_registers = []
    for instance in netlist.instances:
        kind = library.kind.get(instance.cell, ("logic",))
        if kind[0] == "flop" and kind[3]:
            scan_flops[instance.name] = instance
        elif kind[0] == "flop":
            plain_registers.append(instance)
    enable_faults = []
    clock_of = {}
    for instance in scan_flops.values():
        source, inversions, _ = design.source(design.pin_net(instance, "SE"))
        if source != arguments.scan_enable or inversions:
            reason = inversions if source is None else f"{source}, {inversions} inversions"
            enable_faults.append(f"{plain(instance.name)}: SE from {reason}")
        clock_pin = library.kind[instance.cell][1]
        source, inversions, gates = design.source(design.pin_net(instance, clock_pin), through_gates=True)
        if source is None:
            clock_of[instance.name] = (None, f"clock: {inversions}")
        else:
            edge = library.kind[instance.cell][2]
            if inversions:
                edge = "negedge" if edge == "posedge" else "posedge"
            clock_of[instance.name] = (source, edge)
        for gate in gates:
            test_pin = library.kind[gate.cell][1].get("test")
            source, inversions, _ = design.source(design.pin_net(gate, test_pin) if test_pin else None)
            if source != arguments.scan_enable or inversions:
                enable_faults.append(f"{plain(gate.name)} (clock gate): test enable from {source or inversions}")
    enable_faults = sorted(set(enable_faults))
    print(f"scan: {len(scan_flops)} scan flops, {len(plain_registers)} registers without scan", flush=True)

    # Trace each chain from its scan input
    scan_in_bits = netlist.port_bits(arguments.scan_in)[::-1]
    scan_out_bits = netlist.port_bits(arguments.scan_out)[::-1]
    if arguments.scan_in not in netlist.directions or len(scan_in_bits) != len(scan_out_bits):
        problems.append(f"ports {arguments.scan_in} and {arguments.scan_out} missing or of unequal width")
    chains = []
    covered = {}
    for index, start in enumerate(scan_in_bits):
        flops, inversions, end, problem = trace_chain(design, start, scan_flops, set(scan_out_bits))
        chain = {"chain": index, "scan_in": start, "flops": len(flops), "problems": []}
        if problem:
            chain["problems"].append(problem)
        elif end != scan_out_bits[index]:
            chain["problems"].append(f"chain reaches {end}, not {scan_out_bits[index]}")
        domains = sorted({str(clock_of[flop.name][0]) for flop in flops})
        edges = [clock_of[flop.name][1] for flop in flops]
        chain["clock"] = domains[0] if len(domains) == 1 else "+".join(domains)
        if len(domains) > 1:
            chain["problems"].append(f"flops of {len(domains)} clocks in one chain: {', '.join(domains)}")
        if domains and domains[0] not in clocks:
            chain["problems"].append(f"clock {domains[0]} is no clock port of the design")
        bad_clocks = [plain(flop.name) for flop in flops if clock_of[flop.name][0] is None]
        if bad_clocks:
            chain["problems"].append(f"{len(bad_clocks)} flops with no clock port behind them, first {bad_clocks[0]}")
        for flop in flops:
            covered.setdefault(flop.name, []).append(index)
        chain["latency"] = shift_latency(edges)
        chain["falling"] = edges.count("negedge")
        chain["parity"] = inversions
        chain["first"] = plain(flops[0].name) if flops else ""
        chain["last"] = plain(flops[-1].name) if flops else ""
        chain["traced"] = not chain["problems"]
        chains.append(chain)
        print(f"scan: chain {index} traced: {len(flops)} flops on {chain['clock']}, "
              f"{'inverting' if inversions else 'non-inverting'}"
              + (f", {'; '.join(chain['problems'])}" if chain["problems"] else ""), flush=True)

    # Every scan flop belongs to exactly one chain
    outside = [plain(name) for name in scan_flops if name not in covered]
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain, first {outside[0]}")
    twice = [plain(name) for name, members in covered.items() if len(members) > 1]
    if twice:
        problems.append(f"{len(twice)} scan flops in more than one chain, first {twice[0]}")
    if enable_faults:
        problems.append(f"{len(enable_faults)} cells with scan enable not from {arguments.scan_enable}, "
                        f"first {enable_faults[0]}")
    # Hold the chains to an earlier trace, when one is given
    if arguments.reference:
        with open(arguments.reference) as handle:
            reference = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
        for chain in chains:
            earlier = reference.get(chain["chain"])
            if earlier is None:
                chain["problems"].append(f"chain is not in {arguments.reference}")
                continue
            for key in ("clock", "flops", "latency", "parity", "first", "last"):
                if chain[key] != earlier[key]:
                    chain["problems"].append(f"{key} {chain[key]} differs from {earlier[key]} in {arguments.reference}")
            chain["traced"] = not chain["problems"]
        if len(reference) != len(chains):
            problems.append(f"{len(chains)} chains, {len(reference)} in {arguments.reference}")

    for problem in problems:
        print(f"scan: problem: {problem}", flush=True)

    # Write the stimulus: one word per shift clock, chain 0 in bit 0
    count = len(chains)
    cycles = max([chain["latency"] for chain in chains] + [0]) + PATTERN_BITS
    streams = [stream(chain["chain"], cycles) for chain in chains]
    with open(os.path.join(arguments.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(count))) + "\n")

    # Write the testbench. Each clock runs at 100 MHz with its own phase, so that a chain that crosses clock
    # domains comes out a shift clock early or late.
    phase = {clock: index * PERIOD_NS * 3 // 10 for index, clock in enumerate(clocks)}
    for chain in chains:
        chain["phase_ns"] = phase.get(chain["clock"], 0)
    connections = []
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        if direction != "input":
            connections.append(f"    .{port}({port + '_observed' if port == arguments.scan_out else ''})")
        elif port in clocks:
            connections.append(f"    .{port}({port})")
        elif port == arguments.scan_in:
            connections.append(f"    .{port}(scan_data)")
        elif port in (arguments.scan_enable, arguments.test_mode):
            connections.append(f"    .{port}(1'b1)")
        elif port in resets:
            connections.append(f"    .{port}(1'b{'1' if resets[port] == 'low' else '0'})")
        else:
            width = len(netlist.port_bits(port))
            connections.append(f"    .{port}({width}'b0)")
    bench = [
        "// Scan shift testbench",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam integer CHAINS = {count};",
        f"  reg [CHAINS-1:0] stimulus [0:CYCLES-1];",
        f"  reg [CHAINS-1:0] observed [0:CYCLES-1];",
        f"  reg [CHAINS-1:0] scan_data = 0;",
        f"  wire [CHAINS-1:0] {arguments.scan_out}_observed;",
        "  integer file;",
        "  integer cycle;",
        "",
    ]
    for clock in clocks:
        bench += [
            f"  reg {clock} = 0;",
            f"  initial begin",
            f"    #{phase[clock]};",
            f"    forever begin",
            f"      {clock} = 1;",
            f"      #{PERIOD_NS // 2} {clock} = 0;",
            f"      #{PERIOD_NS - PERIOD_NS // 2};",
            f"    end",
            f"  end",
            "",
        ]
    bench += [f"  {netlist.module} dut (", ",\n".join(connections), "  );", ""]
    bench += [
        "  // Change each scan input 1 ns after its own clock edge and sample 1 ns before the next",
        "  genvar chain;",
        "  generate",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : shift",
        "      integer step;",
        "      initial begin",
        f"        case (chain)",
    ]
    for chain in chains:
        bench.append(f"          {chain['chain']}: #{chain['phase_ns'] + 1};")
    bench += [
        "        endcase",
        "        for (step = 0; step < CYCLES; step = step + 1) begin",
        "          scan_data[chain] = stimulus[step][chain];",
        f"          #{PERIOD_NS - 2};",
        f"          observed[step][chain] = {arguments.scan_out}_observed[chain];",
        "          #2;",
        "        end",
        "      end",
        "    end",
        "  endgenerate",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        f"    #({PERIOD_NS} * (CYCLES + 2));",
        '    file = $fopen("observed.mem", "w");',
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)",
        '      $fdisplay(file, "%b", observed[cycle]);',
        "    $fclose(file);",
        '    $display("scan: shifted %0d clocks", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "  // Report progress",
        "  initial begin",
        f"    #1;",
        f"    while (1) begin",
        f"      #({PERIOD_NS} * 500);",
        f'      $display("scan: %0d of %0d shift clocks", $time / {PERIOD_NS}, CYCLES);',
        "    end",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(arguments.work, "scan_shift_tb.v"), "w") as handle:
        handle.write("\n".join(bench) + "\n")

    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "cycles": cycles, "problems": problems, "chains": chains,
                   "scan_flops": len(scan_flops)}, handle, indent=1)
    print(f"scan: testbench of {cycles} shift clocks written to {arguments.work}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
