#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

LIBRARY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
VTS = ["L", "R", "SL"]

# Liberty leaves the clock gate's latch out, so yosys writes no model for it.
CLOCK_GATE = """
module ICGx1_ASAP7_75t_{vt} (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES + 1];
  int errors = 0;
  int checked = 0;

  {top} dut (
{connections}
  );

  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom);
      applied[cycle] = scan_in;
      #5 clk = 1;
      #5 clk = 0;
      // after edge 'cycle', each chain shows the bit that entered LENGTH edges earlier
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) begin
          checked++;
          if (scan_out[c] !== applied[cycle - LENGTH[c] + 1][c]) begin
            if (errors < 10) begin
              $display("chain %0d: edge %0d gives %b, bit of edge %0d was %b", c, cycle, scan_out[c],
                       cycle - LENGTH[c] + 1, applied[cycle - LENGTH[c] + 1][c]);
            end
            errors++;
          end
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, checked);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+) inverter (\d)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(3)), "flops": []}
            elif line.strip():
                chains[current]["flops"].append(line.strip())
    return chains


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_shift_sim: no module {top} in {netlist}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    flops = [name for name in re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\(", body, re.M)
             if not name.lstrip("\\").startswith("spare_")]
    return ports, flops


def cell_models(work):
    models = os.path.join(work, "cells.v")
    libraries = []
    for vt in VTS:
        libraries += sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_*_{vt}VT_TT_nldm_*.lib*"))
    commands = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"], check=True)
    with open(models, "a") as output:
        for vt in VTS:
            output.write(CLOCK_GATE.format(vt=vt))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitching step")
    parser.add_argument("work")
    parser.add_argument("--top", default="rcu_slice")
    parser.add_argument("--clock", action="append",
                        help="clock port, driven by the shift clock (default clk)")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block under the top, MODULE:NETLIST:CHAINS; the top's chains "
                             "missing from its own report pass through the instances of the block, "
                             "BLOCK_CHAINS to an instance in port order")
    parser.add_argument("--model", action="append", default=["tb/macros/fakeregfile_64x64.v"])
    parser.add_argument("--hold", action="append", default=["scan_en=1", "scan_mode=1"],
                        help="input held during shift, NAME=VALUE; other inputs are held at 0")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    clocks = arguments.clock or ["clk"]
    chains = read_chains(arguments.chains)
    ports, flops = read_ports(arguments.netlist, arguments.top)
    count = ports.get("scan_in", ("", 0))[1]
    flop_count = len(flops)
    listed = sum(chain["length"] for chain in chains.values())
    block_netlists = []

    # chains through hardened blocks, in the order of the top's scan_in
    missing = [index for index in range(count) if index not in chains]
    for block in arguments.block:
        module, netlist, report = block.split(":")
        block_chains = read_chains(report)
        _, block_flops = read_ports(netlist, module)
        text = open(arguments.netlist).read()
        instances = len(re.findall(r"^\s*" + re.escape(module) + r"\s+\S+\s*\(", text, re.M))
        through = missing[:instances * len(block_chains)]
        missing = missing[len(through):]
        for position, index in enumerate(through):
            chains[index] = block_chains[position % len(block_chains)]
        flop_count += instances * len(block_flops)
        listed += instances * sum(chain["length"] for chain in block_chains.values())
        block_netlists.append(netlist)
        print(f"{module}: {instances} instances, chains {through[0]} to {through[-1]} pass through them")

    if missing or sorted(chains) != list(range(count)):
        sys.exit(f"scan_shift_sim: chains {sorted(chains)} do not match scan_in of the netlist")
    if listed != flop_count:
        sys.exit(f"SCAN FAIL: the chains list {listed} flops, the netlists have {flop_count} scan flops")

    held = dict(item.split("=") for item in arguments.hold)
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        else:
            value = f"{width}'d{held.get(name, 0)}"
        connections.append(f"    .{name}({value})")

    longest = max(chain["length"] for chain in chains.values())
    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(testbench, "w") as output:
        output.write(TESTBENCH.format(
            chains=count, top=arguments.top, cycles=2 * longest + 64,
            lengths=", ".join(str(chains[c]["length"]) for c in range(count)),
            connections=",\n".join(connections)))

    models = cell_models(arguments.work)
    build = os.path.join(arguments.work, "obj")
    subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "6", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
         testbench, arguments.netlist, *block_netlists, models, *arguments.model],
        check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    if result.returncode or verdicts != [verdicts[-1]] or not verdicts[-1].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
