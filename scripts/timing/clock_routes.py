#!/usr/bin/env python3
"""Clock arrivals on estimates and on global routes, from clock_routes.tcl.

Usage: clock_routes.py DIR [PATHS]

Prints, for each clock, band leaf and kind (behind a clock gate or not),
the register count and the mean arrival on estimates and on routes with
the latest on routes; then the spread of core_clk's registers on routes,
and the clock path of the PATHS latest registers, stage by stage. Fails on
a missing table, an unparsed line or a register without a path.
"""
import csv
import statistics
import sys
from collections import defaultdict


def nets(directory, tag):
    table = {}
    with open(f"{directory}/nets_{tag}.csv") as handle:
        for row in csv.reader(handle):
            if len(row) != 9:
                sys.exit(f"unparsed line in nets_{tag}.csv: {row}")
            net, inst, master, source, arrival, slew, sinks, span, rule = row
            table[net.replace("\\", "")] = dict(
                inst=inst, master=master, source=source.replace("\\", ""),
                arrival=float(arrival), slew=float(slew), sinks=int(sinks),
                span=float(span), rule=rule)
    return table


def registers(directory, tag):
    table = {}
    with open(f"{directory}/regs_{tag}.csv") as handle:
        for row in csv.reader(handle):
            if len(row) != 4:
                sys.exit(f"unparsed line in regs_{tag}.csv: {row}")
            pin, net, arrival, slew = row
            table[pin] = dict(net=net.replace("\\", ""), arrival=float(arrival), slew=float(slew))
    return table


def main():
    directory = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    est_nets, route_nets = nets(directory, "est"), nets(directory, "routes")
    est_regs, route_regs = registers(directory, "est"), registers(directory, "routes")

    def path(net):
        chain, seen = [], set()
        while net in est_nets and net not in seen:
            seen.add(net)
            chain.append(net)
            net = est_nets[net]["source"]
        return chain

    groups = defaultdict(list)
    rows = []
    for pin, reg in route_regs.items():
        if pin not in est_regs:
            sys.exit(f"register {pin} missing from the estimate table")
        chain = path(reg["net"])
        if not chain:
            sys.exit(f"no clock path found for {pin}")
        leaf = next((est_nets[n]["inst"] for n in chain
                     if est_nets[n]["inst"].startswith(("clkbuf_trunk_leaf", "trunk_"))), chain[-1])
        gated = any(est_nets[n]["master"].startswith("ICG") for n in chain)
        clock = "host" if any("host" in n for n in chain) else "core"
        key = (clock, leaf, "gated" if gated else "ungated")
        groups[key].append((est_regs[pin]["arrival"], reg["arrival"]))
        rows.append((reg["arrival"], est_regs[pin]["arrival"], pin, chain, key))

    print("%-6s %-34s %-8s %5s %7s %7s %7s" % ("clock", "leaf", "kind", "regs", "est", "routes", "latest"))
    for key in sorted(groups):
        values = groups[key]
        print("%-6s %-34s %-8s %5d %7.1f %7.1f %7.1f" % (
            *key, len(values), statistics.mean(v[0] for v in values),
            statistics.mean(v[1] for v in values), max(v[1] for v in values)))
    core = sorted(r[0] for r in rows if r[4][0] == "core" and r[4][1].startswith("clkbuf_trunk_leaf"))
    print("registers %d, mean %.1f ps on routes, %.1f ps estimated" % (
        len(rows), statistics.mean(r[0] for r in rows), statistics.mean(r[1] for r in rows)))
    print("core_clk registers below the leaves on routes: 10%% %.1f, 50%% %.1f, 90%% %.1f, latest %.1f ps" % (
        core[len(core) // 10], core[len(core) // 2], core[9 * len(core) // 10], core[-1]))
    rows.sort(reverse=True)
    for arrival, estimate, pin, chain, key in rows[:count]:
        print("\n%s: %.1f ps estimated, %.1f ps on routes (%s)" % (pin, estimate, arrival, " ".join(key)))
        for net in reversed(chain):
            e, r = est_nets[net], route_nets.get(net)
            print("  %-40s %-22s %6.1f %6.1f ps  slew %5.1f %5.1f  sinks %4d  span %6.1f um  %s" % (
                net[:40], e["master"], e["arrival"], r["arrival"] if r else float("nan"),
                e["slew"], r["slew"] if r else float("nan"), e["sinks"], e["span"], e["rule"]))


if __name__ == "__main__":
    main()
