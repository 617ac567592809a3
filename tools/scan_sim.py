#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist in Poppy (poppy)."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
IO = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

CHAINS = 12
PERIOD_NS = 40
# Cycles beyond the longest chain, each a pattern bit that must come out
EXTRA_CYCLES = 128
# Cycles at the end at which every flop is read, so that each position of a
# chain shows a distinct word of the pattern
SNAPSHOTS = 32
TIMEOUT_S = 1800


def fail(message):
    print(f"scan-sim: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain lengths and flop order from the stitch report."""
    if not os.path.exists(path):
        fail(f"no stitch report {path}")
    table = {}
    flops = {}
    chain = None
    total = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "chain" and len(words) == 6:
            continue
        if words[0] == "total" and len(words) == 2:
            total = int(words[1])
        elif words[0].isdigit() and len(words) == 6:
            table[int(words[0])] = (words[1], int(words[2]))
        elif words[0] == "chain" and len(words) == 2:
            chain = int(words[1])
            flops[chain] = []
        elif chain is not None and len(words) == 2 and words[1] in ("rise", "fall"):
            flops[chain].append(words[0])
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if sorted(table) != list(range(CHAINS)) or sorted(flops) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    if total != sum(length for clock, length in table.values()):
        fail(f"{path} gives a total of {total} flops, not the sum of its chains")
    for chain, (clock, length) in table.items():
        if len(flops[chain]) != length:
            fail(f"chain {chain} lists {len(flops[chain])} flops for a length of {length}")
    return table, flops


def cell_models(work):
    """Run-time copy of the kit's cell models in which flops have 100 ps from
    clock to output. The kit's models have no delays, so a flop behind a
    longer clock path (a clock gate, later the tree) could otherwise take the
    value that its neighbour has just shifted in."""
    source = open(f"{STDCELL}/sg13g2_stdcell.v").read()
    patched = []
    count = 0
    for block in re.split(r"(?=^module )", source, flags=re.M):
        name = re.match(r"module (\w+)", block)
        if name and re.match(r"sg13g2_s?df", name.group(1)):
            block, n = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", block)
            count += n
        patched.append(block)
    if count == 0:
        fail("no flop output found to delay in the kit's cell models")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as out:
        out.write("".join(patched))
    return path


def testbench(work, flops, patterns, cycles):
    lines = []
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in patterns[chain])
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
    reads = []
    for chain in range(CHAINS):
        for name in flops[chain]:
            reads.append(f'    $fwrite(fd, "%b", dut.\\{name} .Q);')
        reads.append('    $fwrite(fd, "\\n");')
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  logic clk_core = 1'b0;
  logic vid_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire [23:0] las_data;
  wire las_clk, las_valid, ring_out;
  logic [{cycles - 1}:0] pattern [{CHAINS}];
  integer fd;

  fortepiano_chip dut (
    .clk_core(clk_core), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .vid_clk(vid_clk), .vid_data(scan_in), .vid_de(1'b0), .vid_hsync(1'b0), .vid_vsync(1'b0),
    .las_clk(las_clk), .las_valid(las_valid), .las_data(las_data),
    .ring_clk(ring_clk), .ring_in(1'b0), .ring_load(1'b0), .ring_out(ring_out),
    .mir_zc(1'b0), .mir_lock(1'b0)
  );

  task automatic read_flops();
{chr(10).join(reads)}
  endtask

  // Each cycle strobes the outputs and sets the scan inputs first, then
  // rises at a quarter and falls at three quarters, so that the falling-edge
  // flops at the head of chain 0 shift within the same cycle
  initial begin
{chr(10).join(lines)}
    fd = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fwrite(fd, "out %b\\n", las_data[11:0]);
      if (cycle >= {cycles - SNAPSHOTS}) begin
        $fwrite(fd, "flops %0d\\n", cycle);
        read_flops();
      end
      for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = pattern[chain][cycle];
      #{PERIOD_NS // 4};
      clk_core = 1'b1; vid_clk = 1'b1; ring_clk = 1'b1;
      #{PERIOD_NS // 2};
      clk_core = 1'b0; vid_clk = 1'b0; ring_clk = 1'b0;
      #{PERIOD_NS // 4};
    end
    $fwrite(fd, "end\\n");
    $fclose(fd);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write(text)
    return path


def check(work, table, flops, patterns, cycles):
    path = os.path.join(work, "scan_out.txt")
    if not os.path.exists(path):
        fail("the simulation wrote no scan_out.txt")
    outputs = []
    snapshots = {}
    lines = open(path).read().split("\n")
    index = 0
    ended = False
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "out" and len(words) == 2 and len(words[1]) == CHAINS:
            outputs.append(words[1])
        elif words[0] == "flops" and len(words) == 2:
            snapshots[int(words[1])] = lines[index:index + CHAINS]
            index += CHAINS
        elif words[0] == "end":
            ended = True
        else:
            fail(f"unread line in {path}: {lines[index - 1][:80]}")
    if not ended or len(outputs) != cycles or len(snapshots) != SNAPSHOTS:
        fail(f"{path} is incomplete: {len(outputs)} of {cycles} cycles")

    failures = []
    print(f"{'chain':>5} {'clock':<9} {'stitched':>8} {'shifted':>8} {'compared':>8} {'x':>5} {'order':>6}  result")
    for chain in range(CHAINS):
        clock, length = table[chain]
        column = CHAINS - 1 - chain
        seen = [word[column] for word in outputs]
        sent = patterns[chain]

        # Shift count that carries the patterns through unchanged
        measured = None
        for shift in range(1, cycles - 64):
            if all(seen[n] == str(sent[n - shift]) for n in range(shift, cycles)):
                measured = shift
                break
        unknown = sum(1 for n in range(min(length, cycles), cycles) if seen[n] not in "01")

        # Every flop holds the bit that its position in the report asks for
        misplaced = []
        for position, name in enumerate(flops[chain]):
            word = "".join(snapshots[n][chain][position] if position < len(snapshots[n][chain]) else "?"
                           for n in sorted(snapshots))
            wanted = "".join(str(sent[n - 1 - position]) if n - 1 - position >= 0 else "x"
                             for n in sorted(snapshots))
            if word != wanted:
                misplaced.append(name)

        problems = []
        if measured is None:
            problems.append("no shift count carries the patterns through")
        elif measured != length:
            problems.append(f"patterns come out after {measured} shifts")
        if unknown:
            problems.append(f"{unknown} unknown outputs")
        if misplaced:
            problems.append(f"{len(misplaced)} flops off their reported place, such as {misplaced[0]}")
        result = "; ".join(problems) if problems else "pass"
        print(f"{chain:>5} {clock:<9} {length:>8} {measured if measured else '-':>8} "
              f"{cycles - length:>8} {unknown:>5} {len(flops[chain]) - len(misplaced):>6}  {result}")
        if problems:
            failures.append(chain)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist from the placed database")
    parser.add_argument("--chains", required=True, help="stitch report")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--edit", help="sed script applied to a copy of the netlist (a bad case)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    table, flops = read_chains(args.chains)
    if not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}")
    netlist = args.netlist
    if args.edit:
        netlist = os.path.join(args.work, "fortepiano_edited.v")
        with open(netlist, "w") as out:
            subprocess.run(["sed", "-f", args.edit, args.netlist], stdout=out, check=True)
        if open(netlist).read() == open(args.netlist).read():
            fail(f"{args.edit} changes nothing in {args.netlist}")
        print(f"scan-sim: netlist edited by {args.edit}")

    cycles = max(length for clock, length in table.values()) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]

    files = [cell_models(args.work), f"{STDCELL}/sg13g2_udp.v", IO,
             f"{SRAM}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    if "bondpad_70x70" in open(netlist).read():
        # Bond pads have a layout and no model
        files.append(os.path.join(args.work, "bondpad.v"))
        with open(files[-1], "w") as out:
            out.write("module bondpad_70x70 (inout pad);\nendmodule\n")
    files += [f"{SRAM}/{macro}.v" for macro in MACROS]
    files += [os.path.abspath(netlist), testbench(args.work, flops, patterns, cycles)]
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")

    command = ["poppy", "sim", "-f", "files.f", "--top", "scan_shift_tb", "-nospecify",
               "--threads", "4", "--seed", str(args.seed)]
    start = time.time()
    try:
        with open(os.path.join(args.work, "poppy.log"), "w") as log:
            run = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("poppy is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"poppy ran past {TIMEOUT_S} s")
    if run.returncode != 0:
        fail(f"poppy exited with {run.returncode}, see {args.work}/poppy.log")
    print(f"scan-sim: {cycles} shift cycles at {1000 // PERIOD_NS} MHz on every clock, "
          f"{time.time() - start:.0f} s in poppy")

    failures = check(args.work, table, flops, patterns, cycles)
    if failures:
        fail(f"chains {' '.join(map(str, failures))}")
    print(f"scan-sim: PASS, {sum(length for clock, length in table.values())} flops in {CHAINS} chains")


if __name__ == "__main__":
    main()
