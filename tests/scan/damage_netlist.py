#!/usr/bin/env python3
# Damaged copies of a scan netlist

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import plain, read_netlist  # noqa: E402
from trace_chains import Design, Library, trace_chain  # noqa: E402


def statement_span(text, name):
    """Start and end of one instance's statement in the netlist text."""
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"damage: instance {plain(name)} not found in the text")
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"damage: {plain(name)} has no pin {pin}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = re.sub(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    source, folder, lib_dir = sys.argv[1], sys.argv[2], sys.argv[3]
    netlist = read_netlist(source)
    library = Library(lib_dir, netlist)
    design = Design(netlist, library)
    scan_flops = {instance.name: instance for instance in netlist.instances
                  if library.kind.get(instance.cell, ("logic",))[0] == "flop" and library.kind[instance.cell][3]}
    outputs = set(netlist.port_bits("scan_out"))
    chains = [trace_chain(design, start, scan_flops, outputs)[0] for start in netlist.port_bits("scan_in")[::-1]]
    with open(source) as handle:
        text = handle.read()

    # Pick a flop halfway along a chain
    def middle(chain):
        return chains[chain][len(chains[chain]) // 2].name

    cases = {}

    # Open the SI pin of a flop in chain 3
    victim = middle(3)
    cases["cut"] = (reconnect(text, victim, "SI", ""), f"SI of {plain(victim)} (chain 3) left open")

    # Exchange the scan inputs of a clk_cfg flop in chain 0 and a clk_core flop in chain 1
    first, second = middle(0), middle(1)
    first_net, second_net = connection(text, first, "SI"), connection(text, second, "SI")
    swapped = reconnect(reconnect(text, first, "SI", second_net), second, "SI", first_net)
    cases["swap"] = (swapped, f"scan inputs of {plain(first)} (chain 0) and {plain(second)} (chain 1) exchanged")

    # Put an inverter in front of a flop in chain 5
    victim = middle(5)
    inverted = reconnect(text, victim, "SI", "scan_damage_inverted")
    declaration = inverted.index("\n wire ")
    inverted = inverted[:declaration] + "\n wire scan_damage_inverted;" + inverted[declaration:]
    tail = inverted.rindex("endmodule")
    inverted = (inverted[:tail] + " INVx1_ASAP7_75t_R scan_damage_inverter (.A(" + connection(text, victim, "SI")
                + "),\n    .Y(scan_damage_inverted));\n" + inverted[tail:])
    cases["inverter"] = (inverted, f"inverter added in front of SI of {plain(victim)} (chain 5)")

    # Tie the SE pin of a flop in chain 2 low
    victim = middle(2)
    cases["scan_enable"] = (reconnect(text, victim, "SE", "1'b0"), f"SE of {plain(victim)} (chain 2) tied low")

    os.makedirs(folder, exist_ok=True)
    for name, (damaged, description) in cases.items():
        with open(os.path.join(folder, f"{name}.v"), "w") as handle:
            handle.write(damaged)
        with open(os.path.join(folder, f"{name}.txt"), "w") as handle:
            handle.write(description + "\n")
        print(f"damage: {name}: {description}")


if __name__ == "__main__":
    main()
