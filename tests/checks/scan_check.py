#!/usr/bin/env python3
# ===========================================================================
# scan_check.py - chain lengths and polarity from a shift log
# ===========================================================================

import argparse
import re
import sys

MAX_CHAIN = 1200
WINDOW = 64


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(
                r"(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)", line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            chain, port_in, port_out, flops = map(int, match.groups())
            chains.append((chain, port_in, port_out, flops))
    return chains


def read_shifts(path):
    first = count = shifts = None
    ins, outs = [], []
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SCAN first="):
                fields = dict(word.split("=") for word in line.split()[1:])
                first = int(fields["first"])
                count = int(fields["chains"])
                shifts = int(fields["shifts"])
            elif line.startswith("SHIFT "):
                _, index, out_bits, in_bits = line.split()
                if int(index) != len(ins) or len(out_bits) != count or len(in_bits) != count:
                    raise ValueError(f"{path}: unparsed shift line: {line.strip()}")
                # leftmost character is the highest port
                outs.append(out_bits[::-1])
                ins.append(in_bits[::-1])
            elif line.startswith("SCAN END"):
                ended = True
    if first is None or not ended or len(ins) != shifts:
        raise ValueError(f"{path}: shift log incomplete")
    return first, count, ins, outs


def measure(ins, outs, port_in, port_out):
    """Smallest delay at which scan_out repeats scan_in, or its complement,
    on every later shift; returns (delay, inverted) or None."""
    sent = [line[port_in] for line in ins]
    seen = [line[port_out] for line in outs]
    shifts = len(sent)
    for delay in range(0, shifts - WINDOW + 1):
        tail = seen[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        head = sent[:shifts - delay]
        if tail == head:
            return delay, False
        if all(a != b for a, b in zip(tail, head)):
            return delay, True
    return None


def parse_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def count_scan_flops(netlist):
    pattern = re.compile(r"^\s*SDFH\w*\s")
    with open(netlist) as handle:
        return sum(1 for line in handle if pattern.match(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--count", type=int, required=True, help="chains the level must have")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model-chains", type=parse_range, default=range(0),
                        help="chains through a partition's model, one register each (first-last)")
    parser.add_argument("log")
    args = parser.parse_args()

    failures = []
    try:
        chains = read_chains(args.chains)
        first, width, ins, outs = read_shifts(args.log)
        scan_flops = count_scan_flops(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan check {args.level}: FAIL ({error})")
        return 1

    if len(chains) != args.count:
        failures.append(f"{len(chains)} chains listed, {args.count} expected")
    own = {chain[1] for chain in chains}
    modelled = [(index, index, index, 1) for index in args.model_chains if index not in own]

    row = "{:>5}  {:<12}  {:<13}  {:>6}  {:>8}  {:>5}  {:<9}  {}"
    print(row.format("chain", "scan_in", "scan_out", "listed", "measured", "limit",
                     "polarity", "result"))
    total = 0
    for chain, port_in, port_out, flops in chains + modelled:
        slot_in, slot_out = port_in - first, port_out - first
        if not (0 <= slot_in < width and 0 <= slot_out < width):
            failures.append(f"chain {chain}: ports outside the simulated range")
            continue
        found = measure(ins, outs, slot_in, slot_out)
        problems = []
        if found is None:
            measured, polarity = "none", "-"
            problems.append("pattern never seen")
        else:
            delay, inverted = found
            measured, polarity = str(delay), "inverted" if inverted else "true"
            if (chain, port_in, port_out, flops) not in modelled:
                total += delay
            if delay != flops:
                problems.append(f"length {delay}, listed {flops}")
            if delay > MAX_CHAIN:
                problems.append(f"over {MAX_CHAIN}")
        unknown = [shift for shift in range(min(flops, len(outs)), len(outs))
                   if outs[shift][slot_out] not in "01"]
        if unknown:
            problems.append(f"X or Z after flush at shift {unknown[0]}, {len(unknown)} in all")
        result = "ok" if not problems else "; ".join(problems)
        print(row.format(chain, f"scan_in[{port_in}]", f"scan_out[{port_out}]", flops,
                         measured, MAX_CHAIN, polarity, result))
        failures += [f"chain {chain}: {problem}" for problem in problems]

    print(f"scan flops in the netlist {scan_flops}, measured on the chains {total}")
    if total < scan_flops:
        failures.append(f"{scan_flops - total} scan flops missing from the chains")

    for failure in failures:
        print(f"  {failure}")
    verdict = "PASS" if not failures else "FAIL"
    plural = "" if len(failures) == 1 else "s"
    print(f"scan check {args.level}: {verdict}, {len(chains) + len(modelled)} chains, "
          f"{len(failures)} failure{plural}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
