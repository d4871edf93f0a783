#!/usr/bin/env python3
# ============================================================================
# eco_scan_chains.py -- chain list of a metal-only ECO
# ============================================================================

# Usage: eco_scan_chains.py BASE_CHAINS JOINS > ECO_CHAINS
# JOINS holds lines "SPARE after FLOP" from flow/eco_metal.tcl. Each spare
# flop is inserted behind FLOP in the base chain list, whose format is
# kept, so that the scan flush check can cross-check the ECO's netlist.

import sys


def plain(name):
    return name.replace("\\", "")


def main(base_path, joins_path):
    chains = []
    with open(base_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"header": words, "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit("eco_scan_chains: flop before the first chain line in %s" % base_path)

    with open(joins_path) as stream:
        joins = [line.split() for line in stream if line.strip()]
    for words in joins:
        if len(words) != 3 or words[1] != "after":
            sys.exit("eco_scan_chains: cannot read join '%s'" % " ".join(words))
        spare, after = words[0], plain(words[2])
        places = [(chain, index) for chain in chains
                  for index, flop in enumerate(chain["flops"]) if plain(flop) == after]
        if len(places) != 1:
            sys.exit("eco_scan_chains: %s is on %d chains of %s" % (after, len(places), base_path))
        chain, index = places[0]
        chain["flops"].insert(index + 1, spare)
        header = chain["header"]
        header[header.index("length") + 1] = str(int(header[header.index("length") + 1]) + 1)
        print("eco_scan_chains: %s joins chain %s after %s, length %s" %
              (spare, header[1], after, header[header.index("length") + 1]), file=sys.stderr)

    for chain in chains:
        print(" ".join(chain["header"]))
        for flop in chain["flops"]:
            print(flop)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_scan_chains.py BASE_CHAINS JOINS")
    main(sys.argv[1], sys.argv[2])
