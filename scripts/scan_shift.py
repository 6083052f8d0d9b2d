#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ============================================================================
#
# Failed on purpose twice (build/back/scan_bad): a netlist whose clock gate
# had its SE tied low failed every chain in simulation, and one with an SI
# pin moved to a functional net failed the chain trace. On the final netlist
# of run route-r1, a copy whose chain 0 scan-out AND took a functional net in
# place of test_mode failed the trace (build/back/scan_bad2).

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
# A chain's last flop reaches its scan_out port through an AND with test_mode,
# which the bench holds at 1 (the layout adds it, flow/scan.tcl).
AND_GATE = re.compile(r"^AND2")
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def follow(connectivity, cells, net, test_mode):
    """The next chain stage reached from a net through buffers, inverters and an AND with
    test_mode: (kind, name, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                output = connectivity.module.instances[instance][1]["Y"][0]
                pending.append((connectivity.find(output), inversions + bool(INVERTER.match(cell))))
            elif AND_GATE.match(cell) and test_mode is not None:
                pins = connectivity.module.instances[instance][1]
                other = "B" if pin == "A" else "A"
                if pin in ("A", "B") and connectivity.find(pins[other][0]) in test_mode:
                    pending.append((connectivity.find(pins["Y"][0]), inversions))
    return found


def trace(module, outputs):
    connectivity = netlist.Connectivity(module, lambda cell: outputs.get(cell, set()))
    cells = {name: cell for name, (cell, _) in module.instances.items()}
    unknown = sorted({cell for cell in cells.values() if cell not in outputs})
    if unknown:
        fail(f"no model for cell {unknown[0]}")
    # test_mode and every net that buffers pass it to
    test_mode = None
    if "test_mode" in module.port_bits("input"):
        test_mode = set()
        pending = [connectivity.find("test_mode")]
        while pending:
            net = pending.pop()
            if net in test_mode:
                continue
            test_mode.add(net)
            for instance, pin in connectivity.loads.get(net, []):
                if instance is not None and BUFFER.match(cells[instance]):
                    pending.append(connectivity.find(module.instances[instance][1]["Y"][0]))
    chains = []
    for start in module.port_bits("input"):
        if not start.startswith("scan_in["):
            continue
        index = int(start[8:-1])
        net, length, inversions, members = connectivity.find(start), 0, 0, []
        while True:
            stages = follow(connectivity, cells, net, test_mode)
            if len(stages) != 1:
                where = members[-1] if members else start
                fail(f"chain {index} forks or breaks after {where}: {len(stages)} next stages found")
            kind, name, through = stages[0]
            inversions += through
            if kind == "port":
                chains.append({"index": index, "end": name, "length": length,
                               "parity": inversions % 2, "members": members})
                break
            pins = module.instances[name][1]
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            length += 1
            members.append(name)
            if length > len(cells):
                fail(f"chain {index} loops")
            net = connectivity.find(pins[output][0])
    return chains, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("models", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    for path in (options.netlist, options.models):
        if not path.exists():
            fail(f"missing {path}")
    options.work.mkdir(parents=True, exist_ok=True)

    # structure
    try:
        module = netlist.read(options.netlist)
        outputs = netlist.directions(options.models)
    except netlist.NetlistError as error:
        fail(f"cannot read the netlist: {error}")
    chains, cells = trace(module, outputs)
    flops = [name for name, cell in cells.items() if SCAN_FLOP.match(cell)]
    plain = [name for name, cell in cells.items() if STORAGE.match(cell) and not SCAN_FLOP.match(cell)
             and not cell.startswith("ICG")]
    chained = [name for chain in chains for name in chain["members"]]
    print(f"scan_shift: {len(chains)} chains, {len(chained)} scan flops chained of {len(flops)}")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        print(f"  chain {chain['index']:2d}  {chain['length']:5d} flops  ends at {chain['end']:13s}"
              f"  {'inverting' if chain['parity'] else 'upright'}")
    problems = []
    if len(chains) != options.chains:
        problems.append(f"{len(chains)} chains traced, {options.chains} expected")
    ends = [chain["end"] for chain in chains]
    if any(chain["end"] != f"scan_out[{chain['index']}]" for chain in chains) or len(set(ends)) != len(ends):
        problems.append("a chain does not end at the scan_out bit of its own index")
    if len(set(chained)) != len(chained):
        problems.append("a flop sits on two chains")
    if set(chained) != set(flops):
        problems.append(f"{len(set(flops) - set(chained))} scan flops on no chain")
    if plain:
        problems.append(f"{len(plain)} storage cells without scan, such as {plain[0]} ({cells[plain[0]]})")
    if any(chain["length"] == 0 for chain in chains):
        problems.append("an empty chain")
    for problem in problems:
        print(f"FAIL scan_shift: {problem}")
    if problems or not chains:
        sys.exit(1)

    # simulation
    (options.work / "ports.svh").write_text(netlist.bench_ports(module))
    bench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    binary = options.work / "scan_shift.vvp"
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 64
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(binary), "-I", str(options.work), "-s", "scan_shift_tb",
         str(bench), str(options.netlist), str(options.models)], capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail(f"iverilog could not build the bench\n{compile_run.stderr[-3000:]}")
    simulation = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={options.seed}"],
                                capture_output=True, text=True, timeout=3600)
    (options.work / "scan_shift.log").write_text(simulation.stdout + simulation.stderr)
    lines = re.findall(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)$", simulation.stdout, re.M)
    if "SHIFT DONE" not in simulation.stdout or len(lines) != cycles:
        fail(f"the simulation stopped early ({len(lines)} of {cycles} cycles), see {options.work}/scan_shift.log")
    width = len(lines[0][1])
    pattern_in = [line[1][::-1] for line in lines]
    pattern_out = [line[2][::-1] for line in lines]

    failed = 0
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        if index >= width:
            fail(f"chain {index} has no scan_in bit in the bench")
        early = [cycle for cycle in range(length - 1) if pattern_out[cycle][index] not in "xz"]
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = str(int(pattern_in[cycle - length + 1][index]) ^ parity)
            if pattern_out[cycle][index] != expected:
                wrong.append(cycle)
        verdict = "PASS" if not early and not wrong else "FAIL"
        failed += verdict == "FAIL"
        detail = f"{cycles - length + 1} bits compared"
        if early:
            detail += f", known output {length - 1 - early[0]} cycles too early (chain shorter than traced)"
        if wrong:
            detail += f", {len(wrong)} wrong from cycle {wrong[0]}"
        print(f"{verdict} scan_shift chain {index:2d}: length {length}, "
              f"{'inverting' if parity else 'upright'}, {detail}")
    total = sum(chain["length"] for chain in chains)
    if failed:
        print(f"FAIL scan_shift: {failed} of {len(chains)} chains, {total} flops")
        sys.exit(1)
    print(f"PASS scan_shift: {len(chains)} chains, {total} flops, longest {longest}")


if __name__ == "__main__":
    main()
