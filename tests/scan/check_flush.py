#!/usr/bin/env python3
# Scan shift result per chain

import json
import os
import sys


def read_words(path, count):
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip()]
    for word in words:
        if len(word) != count:
            raise ValueError(f"{path}: word '{word}' is not {count} bits")
    return [word[::-1] for word in words]


def measured(inputs, outputs, limit):
    """The shift clocks and polarity under which the output repeats the input, if any."""
    for latency in range(0, limit + 1):
        for parity in (0, 1):
            window = outputs[latency:]
            if len(window) < 64:
                return None
            if all(output == str(int(bit) ^ parity) for bit, output in zip(inputs, window)):
                return latency, parity
    return None


def main():
    work = sys.argv[1]
    with open(os.path.join(work, "chains.json")) as handle:
        table = json.load(handle)
    chains = table["chains"]
    count = len(chains)
    cycles = table["cycles"]
    failed = bool(table["problems"]) or not chains
    try:
        stimulus = read_words(os.path.join(work, "stimulus.mem"), count)
        observed = read_words(os.path.join(work, "observed.mem"), count)
        if len(observed) != cycles or len(stimulus) != cycles:
            raise ValueError(f"{len(observed)} observed and {len(stimulus)} applied words, expected {cycles}")
    except (OSError, ValueError) as error:
        print(f"scan: no simulation result: {error}")
        print("SCAN FAIL")
        return 1

    print(f"{'chain':<6} {'clock':<10} {'flops':>6} {'length':>7} {'parity':<14} {'checked':>8} "
          f"{'unknown':>8} {'wrong':>6} {'measured':<18} result")
    for chain in chains:
        index = chain["chain"]
        inputs = [word[index] for word in stimulus]
        outputs = [word[index] for word in observed]
        length = chain["latency"]
        parity = chain["parity"]
        window = outputs[length:]
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for bit, output in zip(inputs, window) if output in "01" and output != str(int(bit) ^ parity))
        found = measured(inputs, outputs, cycles - 64)
        shown = "none" if found is None else f"{found[0]} {'inverting' if found[1] else 'true'}"
        passed = chain["traced"] and not unknown and not wrong and len(window) > 0
        failed |= not passed
        print(f"{index:<6} {chain['clock']:<10} {chain['flops']:>6} {length:>7} "
              f"{'inverting' if parity else 'non-inverting':<14} {len(window):>8} {unknown:>8} {wrong:>6} "
              f"{shown:<18} {'PASS' if passed else 'FAIL'}")
        for problem in chain["problems"]:
            print(f"       chain {index}: {problem}")
    for problem in table["problems"]:
        print(f"       design: {problem}")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
