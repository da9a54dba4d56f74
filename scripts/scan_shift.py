#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# ============================================================================
"""Usage: scan_shift.py --netlist V --top NAME --chains FILE [--chains FILE ...]
                        --clocks clk[,hclk] --out DIR [--models V ...] [--break-chain N]
                        [--block-chains FILE --copies N]

Writes a testbench that holds scan_en high, shifts a pseudo-random stream into
every listed chain and checks that each scan output repeats its input exactly
the listed length later (inverted or not, as the chain's parity gives), then
runs it in Icarus. --break-chain lengthens the expected length of one chain by
one, which the check must report as a failure. --block-chains gives the chains
of a hardened block whose N copies take the first scan port bits in order,
each copy as many bits as the block has chains. A chain over SCAN_LENGTH_MAX
flops fails before any simulation."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

CELL_MODELS = "platforms/asap7/verilog/stdcell"
MARGIN = 96


def read_chains(paths):
    chains = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] != "chain":
                continue
            if len(fields) != 6:
                sys.exit(f"scan shift: unparsed chain line in {path}: {line}")
            _, number, scan_in, scan_out, clock, length = fields
            chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock, "length": int(length)})
    if not chains:
        sys.exit("scan shift: no chain in " + " ".join(paths))
    return chains


def block_chains(path, copies):
    """The block's chains as the top's ports see them, copy after copy."""
    chains = read_chains([path])
    bits = sorted(int(re.search(r"\[(\d+)\]$", chain["scan_in"])[1]) for chain in chains)
    if bits != list(range(len(chains))):
        sys.exit(f"scan shift: the chains of {path} do not use scan port bits 0 to {len(chains) - 1}")
    found = []
    for copy in range(copies):
        for chain in chains:
            bit = copy * len(chains) + int(re.search(r"\[(\d+)\]$", chain["scan_in"])[1])
            found.append(chain | {"scan_in": f"scan_in[{bit}]", "scan_out": f"scan_out[{bit}]"})
    return found


def port_widths(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"scan shift: module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match[2]):
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def vt_models(flow_home, folder):
    """The kit ships RVT models only; the other flavours differ by suffix."""
    source = Path(flow_home) / CELL_MODELS
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        sys.exit(f"scan shift: no cell models in {source}")
    made = []
    for flavour in ("L", "SL"):
        for file in files:
            text = file.read_text()
            text = re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            target = folder / f"{file.stem}_{flavour}.v"
            target.write_text(text)
            made.append(target)
    return [*files, *made]


def bench(top, ports, chains, clocks, seed):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        packed = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {packed}{name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")

    cycles = max(chain["length"] for chain in chains) + MARGIN
    rng = random.Random(seed)
    lines.append(f"  reg [{cycles - 1}:0] stream [0:{len(chains) - 1}];")
    lines.append("  integer cycle, failures, inverted [0:%d];" % (len(chains) - 1))
    lines.append("  initial begin")
    for index in range(len(chains)):
        lines.append(f"    stream[{index}] = {cycles}'h{rng.getrandbits(cycles):x};")
    lines.append("    failures = 0;")
    for name, (direction, width) in ports.items():
        if direction == "input":
            value = "1'b1" if name == "scan_en" else ("1'b1" if name in ("rst_n", "hresetn") else f"{width}'b0")
            lines.append(f"    {name} = {value};")
    for index in range(len(chains)):
        lines.append(f"    inverted[{index}] = -1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = stream[{index}][cycle];")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    for index, chain in enumerate(chains):
        length = chain["length"]
        out = chain["scan_out"]
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        if (inverted[{index}] < 0) inverted[{index}] = ({out} !== stream[{index}][cycle - {length} + 1]);")
        lines.append(f"        if (({out} ^ inverted[{index}][0]) !== stream[{index}][cycle - {length} + 1]) begin")
        lines.append("          failures = failures + 1;")
        lines.append(f"          if (failures < 20) $display(\"SCAN mismatch chain {index} ({out}) cycle %0d\", cycle);")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    if (failures == 0) $display(\"SCAN PASS {len(chains)} chains, {cycles} shift cycles\");")
    lines.append("    else $display(\"SCAN FAIL %0d mismatches\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--block-chains")
    parser.add_argument("--copies", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    import os
    flow_home = os.environ.get("FLOW_HOME") or sys.exit("scan shift: FLOW_HOME is not set")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    if args.block_chains:
        chains = block_chains(args.block_chains, args.copies) + chains
    length_max = int(os.environ.get("SCAN_LENGTH_MAX") or sys.exit("scan shift: SCAN_LENGTH_MAX is not set"))
    longest = max(chain["length"] for chain in chains)
    print(f"SCAN chains {len(chains)}, longest {longest}, limit {length_max}")
    if longest > length_max:
        sys.exit(f"scan shift: a chain of {longest} flops is over {length_max}")
    ports_used = [chain["scan_in"] for chain in chains]
    if len(set(ports_used)) != len(ports_used):
        sys.exit("scan shift: two chains share a scan input")
    if args.break_chain is not None:
        chains[args.break_chain]["length"] += 1
    ports = port_widths(args.netlist, args.top)
    for chain in chains:
        for pin in (chain["scan_in"], chain["scan_out"]):
            if pin.split("[")[0] not in ports:
                sys.exit(f"scan shift: port {pin} is not on {args.top}")

    testbench = out / "scan_shift_tb.v"
    testbench.write_text(bench(args.top, ports, chains, args.clocks.split(","), args.seed))
    models = vt_models(flow_home, out)
    program = out / "scan_shift.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb",
                            str(testbench), args.netlist, *args.models, *map(str, models)],
                           capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"scan shift: build failed, see {out / 'build.log'}")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=3600)
    (out / "run.log").write_text(run.stdout + run.stderr)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
    print("\n".join(verdict[-5:]))
    if not verdict or not verdict[-1].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
