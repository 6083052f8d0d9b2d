#!/usr/bin/env python3
# ============================================================================
# reset_x.py    No unknown control output after reset (Icarus)
# ============================================================================
#
# Failed once on purpose: a copy of the synthesized netlist with the D input
# of the s_axil_bvalid flop left open (build/back/reset_bad), which left that
# output unknown in every cycle.

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CONTROL = ["lnk_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid",
           "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"]
DRIVEN = ["lnk_valid", "lnk_data", "rr_valid", "rr_id", "m_axi_awready", "m_axi_wready", "m_axi_bvalid",
          "m_axi_bid", "m_axi_bresp", "m_axi_arready", "s_axil_awvalid", "s_axil_awaddr", "s_axil_wvalid",
          "s_axil_wdata", "s_axil_wstrb", "s_axil_bready", "s_axil_arvalid", "s_axil_araddr", "s_axil_rready"]
HELD = {"core_clk", "ctrl_clk", "test_clk", "core_rst_n", "ctrl_rst_n", "test_mode", "scan_en"}
# Minimum reset: four control cycles, which are eight core cycles.
RESET_CYCLES = 8
# AXI4-Lite accesses of the traffic run
ACCESSES = 16

# The SRAM model's own message for an access with an unknown write enable or address
SRAM_WARNING = r"warning: ce_in=\S+, we_in is \S+, addr_in = \S+ in fakeram\w+"
LINES = [r"UNKNOWN \d+ \w+", r"RESET_X DONE \d+", r"WRITTEN [0-9a-f]{3} [0-3xz]",
         r"REGISTER [0-9a-f]{3} [0-9a-fxzXZ]{8} [0-3xz]", r"TRAFFIC( \d+){10} -?\d+", SRAM_WARNING]


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("models", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--traffic-cycles", type=int, default=800)
    parser.add_argument("--operations", type=int, default=240)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--control", nargs="*", default=CONTROL)
    options = parser.parse_args()
    for path in (options.netlist, options.models):
        if not path.exists():
            fail(f"missing {path}")
    options.work.mkdir(parents=True, exist_ok=True)
    try:
        module = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        fail(f"cannot read the netlist: {error}")

    absent = [name for name in sorted(HELD) + DRIVEN if module.ports.get(name, ("",))[0] != "input"]
    if absent:
        fail(f"the netlist has no input {absent[0]}")

    # Inputs: valids low, the fabric's readies high, everything else unknown.
    inputs, checks = [], []
    for name, (way, _, _) in module.ports.items():
        if way != "input" or name in HELD:
            continue
        if name.endswith("valid"):
            value = "'0"
        elif name.endswith("ready"):
            value = "'1"
        else:
            value = "'x"
        inputs.append(f"    {name} = {value};")
    outputs = [name for name, (way, _, _) in module.ports.items() if way == "output"]
    missing = [name for name in options.control if name not in outputs]
    if missing:
        fail(f"the netlist has no output {missing[0]}")
    watched = list(dict.fromkeys(options.control + [name for name in outputs if re.search(r"(valid|ready)$", name)]))
    for name in watched:
        checks.append(f"      if ($isunknown({name})) begin unknown = unknown + 1; "
                      f"$display(\"UNKNOWN %0d {name}\", cycle); end")
    # The models load D on every rising edge, 0 to x included, so a clock gate
    # with an unknown enable would clear a flop that silicon may leave as it
    # was. The bench runs on a copy whose flops go unknown on such an edge, as
    # the flop tables of library primitives do.
    models = unknown_edge_models(options.models, module, options.work / "models_x.v")
    (options.work / "ports.svh").write_text(netlist.bench_ports(module))
    (options.work / "inputs.svh").write_text("\n".join(inputs) + "\n")
    (options.work / "checks.svh").write_text("\n".join(checks) + "\n")

    bench = Path(__file__).resolve().parent / "reset_x_tb.sv"
    binary = options.work / "reset_x.vvp"
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(binary), "-I", str(options.work), "-s", "reset_x_tb",
         str(bench), str(options.netlist), str(models)], capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail(f"iverilog could not build the bench\n{compile_run.stderr[-3000:]}")

    failed = 0
    for run, cycles, traffic in (("idle", options.cycles, 0), ("traffic", options.traffic_cycles, 1)):
        lines = simulate(binary, options, run, cycles, traffic)
        failed += verdicts(lines, run, cycles, watched)
        if traffic:
            failed += traffic_verdicts(lines)
    if failed:
        print(f"FAIL reset_x: {failed} failures in the idle and traffic runs, see {options.work}")
        sys.exit(1)
    print(f"PASS reset_x: {len(watched)} control outputs known for {options.cycles} idle core cycles and "
          f"{options.traffic_cycles} core cycles of traffic after a {RESET_CYCLES}-cycle reset")


def unknown_edge_models(source, module, target):
    """Copy of the cell models in which a clock edge to x leaves a flop unknown unless D equals its state."""
    text = source.read_text()
    edge = re.compile(r"always @\(posedge (\w+)\)\s+(\w+) <= (\w+);")
    text, count = edge.subn(lambda match: f"always @(posedge {match[1]})\n    {match[2]} <= {match[1]} === 1'b1 ? "
                            f"{match[3]} : ({match[2]} === {match[3]} ? {match[2]} : 1'bx);", text)
    if count == 0:
        fail(f"no flop found in {source}")
    used = {cell for cell, _ in module.instances.values()}
    for cell, body in re.findall(r"^module (\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        if cell not in used or cell.startswith("fakeram"):
            continue
        for statement in re.findall(r"always @\((?!\*)[^)]*\)([^;]*);", body):
            if "1'bx" not in statement:
                fail(f"the flop model of {cell} has no rule for an unknown edge")
    target.write_text(text)
    return target


def simulate(binary, options, run, cycles, traffic):
    """Log lines of one run, each split at its spaces; any other line fails."""
    command = ["vvp", "-n", str(binary), f"+cycles={cycles}", f"+reset={RESET_CYCLES}", f"+traffic={traffic}",
               f"+operations={options.operations}", f"+seed={options.seed}"]
    log = options.work / f"reset_x_{run}.log"
    try:
        simulation = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"the {run} run did not finish within an hour")
    log.write_text(simulation.stdout + simulation.stderr)
    if not re.search(r"^RESET_X DONE \d+$", simulation.stdout, re.M):
        fail(f"the {run} run did not finish, see {log}")

    lines = []
    for number, line in enumerate(simulation.stdout.splitlines(), 1):
        if re.fullmatch(r"\S+: \$finish called at \d+ \(\d+\w+\)", line):
            continue
        if not any(re.fullmatch(pattern, line) for pattern in LINES):
            fail(f"cannot read line {number} of {log}: {line[:120]!r}")
        lines.append(line.split())
    return lines


def verdicts(lines, run, cycles, watched):
    failed = 0
    for name in watched:
        unknown = [int(line[1]) for line in lines if line[0] == "UNKNOWN" and line[2] == name]
        if unknown:
            failed += 1
            print(f"FAIL reset_x {run} {name}: unknown in {len(unknown)} of {cycles} cycles, "
                  f"first {unknown[0]} after release")
        else:
            print(f"PASS reset_x {run} {name}: known in all {cycles} cycles after release")
    sram = sum(line[0] == "warning:" for line in lines)
    if sram:
        failed += 1
        print(f"FAIL reset_x {run}: {sram} SRAM accesses with an unknown write enable or address")
    return failed


def traffic_verdicts(lines):
    """The stream was taken whole and drained, and the counters agree with the ports."""
    summary = [line for line in lines if line[0] == "TRAFFIC"]
    if len(summary) != 1:
        fail("the traffic run gave no summary line")
    fields = [int(field) for field in summary[0][1:]]
    loads, stores, flits, flits_sent, aw, w, b, ar, retires, accesses, drained = fields
    registers = {int(line[1], 16): (line[2], line[3]) for line in lines if line[0] == "REGISTER"}
    checks = [
        (f"link took {flits} of {flits_sent} flits", flits == flits_sent),
        (f"{aw} AW, {w} W and {b} B handshakes", aw > 0 and aw == w == b),
        (f"{ar} AR handshakes and {retires} retires", ar > 0 and ar == retires),
        (f"last handshake in cycle {drained}, then 32 quiet cycles" if drained >= 0
         else "the traffic never drained", drained >= 0),
        (f"{accesses} of {ACCESSES} AXI4-Lite accesses done", accesses == ACCESSES),
        ("WINDOW and FLUSH_TIMEOUT writes answered OKAY",
         [line[1:] for line in lines if line[0] == "WRITTEN"] == [["004", "0"], ["008", "0"]]),
    ]
    for offset, name, sent in ((0x010, "OPERATIONS", loads + stores), (0x014, "STORES", stores),
                               (0x018, "LOADS", loads), (0x020, "WRITES", aw), (0x024, "READS", ar)):
        value, response = registers.get(offset, ("none", "none"))
        shown = value if not re.fullmatch(r"[0-9a-f]{8}", value) else str(int(value, 16))
        checks.append((f"{name} reads {shown} for {sent} sent", shown == str(sent) and response == "0"))
    failed = 0
    for text, good in checks:
        print(f"{'PASS' if good else 'FAIL'} reset_x traffic: {text}")
        failed += not good
    held = registers.get(0x028, ("none", ""))[0]
    if re.fullmatch(r"[0-9a-f]{8}", held):
        print(f"NOTE reset_x traffic: HELD reads {int(held, 16)}")
    return failed

if __name__ == "__main__":
    main()
