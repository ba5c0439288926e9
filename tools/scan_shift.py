#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

EXTRA_CYCLES = 200


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            index, scan_in, scan_out, clock, length = line.split()
            chains.append((int(index), scan_in, scan_out, clock, int(length)))
    return sorted(chains)


def top_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif line.strip() and not line.strip().startswith(("wire", "input", "output", "//")):
                if ports and re.match(r"\s*\w+\s+\S+\s*\(", line):
                    break
    return ports


# The kit's models are RVT only: run-time copies serve the LVT and SLVT cells
# under their own names, the empty tap, fill and decap cells of the delivered
# netlist among them. The flops' outputs get 10 ps, so that no bit races a
# clock tree of zero-delay buffers.
def cell_models(kit_dir, out_dir):
    models = []
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    for source in sources + [os.path.join(kit_dir, "empty.v")]:
        with open(source) as text:
            body = text.read()
        if "_SEQ_" in os.path.basename(source):
            body = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", body)
        for vt in ("R", "L", "SL"):
            copy = body if vt == "R" else re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, body)
            if vt != "R":
                copy = re.sub(r"^primitive .*?^endprimitive\s*$", "", copy, flags=re.S | re.M)
            target = os.path.join(out_dir, "cells_%s_%s" % (vt, os.path.basename(source)))
            with open(target, "w") as out:
                out.write(copy)
            models.append(target)
    return models


def bench(top, ports, chains, path):
    lengths = [length for _, _, _, _, length in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        if direction == "input":
            lines.append("  logic %s %s = '0;" % (width, name))
        else:
            lines.append("  wire %s %s;" % (width, name))
    lines += [
        "  %s dut (.*);" % top,
        "",
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int CYCLES = %d;" % cycles,
        "  int length [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
        "  bit pattern [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int wrong [CHAINS];",
        "  int first_wrong [CHAINS];",
        "",
        "  always #5 core_clk = ~core_clk;",
        "  always #5 apb_clk = ~apb_clk;",
        "",
        "  initial begin",
        "    bit [31:0] state;",
        "    bit expected;",
        "    int failed;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[chain][cycle] = state[7];",
        "      end",
        "      first_wrong[chain] = -1;",
        "    end",
        "    core_rst_n = 1'b1;",
        "    apb_rst_n = 1'b1;",
        "    scan_en = 1'b1;",
        "    @(negedge core_clk);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      @(negedge core_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          expected = pattern[chain][cycle - length[chain] + 1] ^ length[chain][0];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            wrong[chain]++;",
        "            if (first_wrong[chain] < 0)",
        "              first_wrong[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (wrong[chain] == 0 && checked[chain] > 0)",
        "        $display(\"PASS chain %0d: %0d flops, %0d bits out as shifted in, inverted %0d times\", chain, length[chain], checked[chain], length[chain]);",
        "      else begin",
        "        $display(\"FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift cycle %0d\", chain, length[chain], wrong[chain], checked[chain], first_wrong[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    $display(\"SCAN SHIFT %s: %0d of %0d chains failed\", failed ? \"FAIL\" : \"PASS\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="olbia_fxs")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    if not chains:
        sys.exit("FAIL: no chain in %s" % args.chains)
    ports = top_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit("FAIL: the netlist's %s has no port %s" % (args.top, needed))

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = cell_models(kit, args.out)
    tb = os.path.join(args.out, "scan_shift_tb.sv")
    bench(args.top, ports, chains, tb)

    log = os.path.join(args.out, "sim.log")
    command = ["poppy", "sim", "--top", "scan_shift_tb", "-nospecify", "--threads", "4",
               tb, args.netlist, args.macro_model] + models
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        if line.startswith(("PASS chain", "FAIL chain", "SCAN SHIFT")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status != 0 or not verdict or not verdict[-1].startswith("SCAN SHIFT PASS"):
        print("FAIL: scan shift simulation (exit %d, log %s)" % (status, log))
        sys.exit(1)


if __name__ == "__main__":
    main()
