#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py   Scan shift simulation of every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT          = Path(__file__).resolve().parents[1]
RESULTS       = ROOT / "build/flow/results/asap7/manaus_sf/base"
CHAINS        = 16
SNAPSHOTS     = 8
AXI_CHAIN     = 15
MARGIN        = 64
TIME_LIMIT    = 900
SYNCHRONIZERS = ("u_rst_sync_core.", "u_rst_sync_axi.")
SPARE_FLOP    = re.compile(r"^\s*SDF\w+\s+(spare_(?:region|channel)\d+_\d+)\s*\((.*?)\);", re.M | re.S)
OUTPUTS       = ["netlist.v", "cells.v", "scan_shift.vvp", "scan_out.txt", "flops.txt", "scan_shift.rpt"]
FAMILIES      = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
THRESHOLDS    = ["RVT", "LVT", "SLVT"]
MACRO_MODELS  = {
    "fakeram_256x64":    ["tb/sf_tb_inject_pkg.sv", "tb/models/fakeram_256x64.sv"],
    "fakeregfile_64x64": ["tb/models/fakeregfile_64x64.sv"],
}


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, cwd):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except FileNotFoundError:
            raise SetupError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise SetupError(f"{command[0]} ran past {TIME_LIMIT} s, see {log}")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-20:])
        raise SetupError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")
    return time.time() - start


# ----------------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\d+) scan_in\[(\d+)\]", line)
        if header:
            index, length, port = (int(field) for field in header.groups())
            if index != port or index in chains:
                raise SetupError(f"{path}:{number}: bad chain header '{line}'")
            current = {"length": length, "flops": [], "closed": False}
            chains[index] = current
            continue
        closing = re.fullmatch(r"  scan_out\[(\d+)\]", line)
        if closing and current is not None and int(closing.group(1)) == index:
            current["closed"] = True
            current = None
            continue
        if line.startswith("  ") and current is not None and not current["closed"]:
            current["flops"].append(line.strip())
            continue
        raise SetupError(f"{path}:{number}: unparsed line '{line}'")

    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise SetupError(f"{path}: chains {missing} are missing")
    if len(chains) != CHAINS:
        raise SetupError(f"{path}: {len(chains)} chains, {CHAINS} expected")
    for index, chain in sorted(chains.items()):
        if not chain["closed"]:
            raise SetupError(f"{path}: chain {index} has no scan_out line")
        if len(chain["flops"]) != chain["length"] or not chain["flops"]:
            raise SetupError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                             f"header says {chain['length']}")
    names = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(names) != len(set(names)):
        raise SetupError(f"{path}: a flop is listed twice")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def break_commands(chains, mode, index):
    flops = chains[index]["flops"]
    middle = len(flops) // 2
    if mode == "cut":
        return [
            f"set flop [$block findInst {tcl_name(flops[middle])}]",
            "[$flop findITerm SI] disconnect",
            f"puts {tcl_name('break: SI of ' + flops[middle] + ' left open')}",
        ]
    if mode == "spare":
        return [
            "set taken {}",
            "foreach flop [$block getInsts] {",
            "    if {[string match spare_* [$flop getName]] && [string match SDF* [[$flop getMaster] getName]]} {",
            "        set taken $flop",
            "        break",
            "    }",
            "}",
            "if {$taken eq {}} { error {no spare flop} }",
            "[$taken findITerm QN] connect [odb::dbNet_create $block [$taken getName]_taken]",
            "puts \"break: QN of [$taken getName] driven\"",
        ]
    if mode == "skip":
        return [
            f"set skipped [$block findInst {tcl_name(flops[middle - 1])}]",
            f"set flop [$block findInst {tcl_name(flops[middle])}]",
            "set net [[$skipped findITerm SI] getNet]",
            "[$flop findITerm SI] disconnect",
            "[$flop findITerm SI] connect $net",
            f"puts {tcl_name('break: ' + flops[middle - 1] + ' bypassed')}",
        ]

    # Swap two neighbours by their SI pins, so that buffers in the shift
    # path stay in place: order k-1, k, k+1, k+2 becomes k-1, k+1, k, k+2.
    lines = []
    for offset, role in enumerate(["first", "second", "third"]):
        lines += [
            f"set {role} [$block findInst {tcl_name(flops[middle + offset])}]",
            f"set {role}_net [[${role} findITerm SI] getNet]",
            f"[${role} findITerm SI] disconnect",
        ]
    lines += [
        "[$second findITerm SI] connect $first_net",
        "[$first findITerm SI] connect $third_net",
        "[$third findITerm SI] connect $second_net",
        f"puts {tcl_name(f'break: {flops[middle]} and {flops[middle + 1]} swapped')}",
    ]
    return lines


def write_netlist(odb, chains, args, build):
    script = [
        f"read_db {tcl_name(str(odb))}",
        "set block [ord::get_db_block]",
    ]
    if args.break_mode:
        script += break_commands(chains, args.break_mode, args.break_chain)
    script += [
        f"write_verilog {tcl_name(str(build / 'netlist.v'))}",
        "exit",
    ]
    tcl = build / "write_netlist.tcl"
    tcl.write_text("\n".join(script) + "\n")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", str(tcl)],
                  build / "write_netlist.log", build)
    print(f"netlist written from {odb.name} in {seconds:.1f} s")
    return build / "netlist.v"


def read_instances(netlist):
    instances = {}
    empty = {}
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    for line in netlist.read_text().splitlines():
        found = cell.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name, rest = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        instances[name] = master
        empty.setdefault(master, True)
        if not rest.strip().startswith(");"):
            empty[master] = False
    return instances, empty


def idle_spares(netlist):
    """Spare flops whose output is left open, which may stay off the chains."""
    return {found.group(1) for found in SPARE_FLOP.finditer(netlist.read_text())
            if ".QN(" not in found.group(2)}


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_files(platform):
    folder = platform / "lib/NLDM"
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise SetupError(f"no {family} {threshold} Liberty file in {folder}")
            files.append(found[-1])
    return files


def icg_model(master):
    return f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def build_models(platform, instances, empty, build):
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(platform)]
    script.append(f"write_verilog -noattr {build / 'cells.v'}")
    (build / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(build / "cells.ys")], build / "cells.log", build)

    cells = build / "cells.v"
    modeled = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.M))
    ports = dict(re.findall(r"^module (\S+)\(([^)]*)\)", cells.read_text(), re.M))
    extra = []
    sources = [cells]
    for master in sorted(set(instances.values())):
        if master in modeled:
            continue
        if master in MACRO_MODELS:
            sources += [ROOT / path for path in MACRO_MODELS[master] if ROOT / path not in sources]
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", master):
            extra.append(icg_model(master))
        elif empty.get(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise SetupError(f"no functional model for {master}")
    (build / "extra_cells.v").write_text("".join(extra))
    sources.append(build / "extra_cells.v")
    for path in sources:
        if not path.exists():
            raise SetupError(f"missing model file {path}")
    return sources, ports


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def patterns(cycles):
    columns = []
    for index in range(CHAINS):
        generator = random.Random(7919 * (index + 1))
        columns.append([generator.randint(0, 1) for _ in range(cycles)])
    return columns


def write_testbench(chains, instances, ports, columns, cycles, build):
    rows = ["".join(str(columns[index][cycle]) for index in reversed(range(CHAINS)))
            for cycle in range(cycles)]
    (build / "pattern.txt").write_text("\n".join(rows) + "\n")

    snapshot = []
    for index in range(CHAINS):
        terms = []
        for flop in chains[index]["flops"]:
            name = flop.replace("\\", "")
            if name not in instances:
                raise SetupError(f"chain {index}: {flop} is not in the netlist")
            terms.append(f"dut.\\{name} .QN")
        snapshot.append(f'        $fdisplay(flops, "%b", {{{", ".join(terms)}}});')

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg         clk = 1'b0;
  reg         axi_clk = 1'b0;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  reg  [15:0] pattern [0:{cycles - 1}];
  integer     cycle;
  integer     stream;
  integer     flops;

  manaus_sf dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (1'b1),
    .axi_rst_n      (1'b1),
    .req_valid      (1'b0),
    .req_data       (72'd0),
    .binv_credit    (1'b0),
    .bcmp_valid     (1'b0),
    .bcmp_data      (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bready   (1'b0),
    .s_axi_arvalid  (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_rready   (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at 10 ns, in phase
  initial begin
    $readmemb("pattern.txt", pattern);
    stream = $fopen("scan_out.txt", "w");
    flops  = $fopen("flops.txt", "w");
    scan_in = pattern[0];
    #5;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      clk     = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk     = 1'b0;
      axi_clk = 1'b0;
      #2.5;
      $fdisplay(stream, "%b", scan_out);
      if (cycle >= {cycles - SNAPSHOTS}) begin
{chr(10).join(snapshot)}
      end
      if (cycle + 1 < {cycles})
        scan_in = pattern[cycle + 1];
      #2.5;
    end
    $fclose(stream);
    $fclose(flops);
    $finish;
  end
endmodule
"""
    (build / "scan_shift_tb.v").write_text(text)
    return build / "scan_shift_tb.v"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def inverting(master, ports):
    pins = {pin.strip() for pin in ports.get(master, "").split(",")}
    if "QN" in pins and "Q" not in pins:
        return 1
    if "Q" in pins:
        return 0
    raise SetupError(f"{master} has neither Q nor QN")


def check_chain(index, chain, instances, ports, columns, outputs, snapshot, cycles):
    length = chain["length"]
    inversions = [inverting(instances[flop.replace("\\", "")], ports) for flop in chain["flops"]]
    parity = []
    total = 0
    for inversion in inversions:
        total ^= inversion
        parity.append(total)
    pattern = columns[index]

    # scan_out is unknown until the first pattern bit has crossed the chain
    problems = []
    early = 0
    unknown = 0
    wrong = 0
    for cycle in range(cycles):
        value = outputs[cycle][CHAINS - 1 - index]
        if cycle < length - 1:
            if value in "01":
                early += 1
                if early == 1:
                    problems.append(f"shift {cycle}: scan_out {value} before the chain length")
            continue
        expected = str(pattern[cycle - length + 1] ^ parity[-1])
        if value not in "01":
            unknown += 1
        elif value != expected:
            wrong += 1
        if value != expected and unknown + wrong <= 3:
            problems.append(f"shift {cycle}: scan_out {value}, expected {expected}")

    # Every flop against its listed position after each of the last shifts.
    # One snapshot misses two swapped neighbours whenever they should hold
    # equal values, which a random pattern gives half of the time.
    misplaced = 0
    for taken in range(SNAPSHOTS):
        cycle = cycles - SNAPSHOTS + taken
        row = snapshot[taken * CHAINS + index]
        for position, (flop, value) in enumerate(zip(chain["flops"], row)):
            expected = str(pattern[cycle - position] ^ parity[position])
            if value != expected:
                misplaced += 1
                if misplaced <= 3:
                    problems.append(f"{flop} (position {position + 1}) holds {value} after shift "
                                    f"{cycle}, expected {expected}")

    return {
        "length": length,
        "inverting": sum(inversions),
        "polarity": "inverted" if parity[-1] else "true",
        "early": early,
        "unknown": unknown,
        "wrong": wrong,
        "misplaced": misplaced,
        "problems": problems,
        "passed": not (early or unknown or wrong or misplaced),
    }


def read_results(build, chains, cycles):
    outputs = (build / "scan_out.txt").read_text().split()
    if len(outputs) != cycles or any(len(row) != CHAINS for row in outputs):
        raise SetupError(f"scan_out.txt holds {len(outputs)} rows, {cycles} expected")
    rows = (build / "flops.txt").read_text().split()
    if len(rows) != SNAPSHOTS * CHAINS:
        raise SetupError(f"flops.txt holds {len(rows)} rows, {SNAPSHOTS * CHAINS} expected")
    for number, row in enumerate(rows):
        if len(row) != chains[number % CHAINS]["length"]:
            raise SetupError(f"flops.txt row {number} holds {len(row)} bits")
    return outputs, rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--chains", type=Path, help="chain listing, default beside the database")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan_sim")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--break", dest="break_mode", choices=["cut", "skip", "swap", "spare"],
                        help="damage one chain before the netlist is written")
    parser.add_argument("--break-chain", type=int, default=6)
    args = parser.parse_args()

    started = time.time()
    odb = args.odb.resolve()
    chain_file = (args.chains or odb.parent / "scan_chains.txt").resolve()
    build = args.build.resolve()
    if build == RESULTS.resolve() or RESULTS.resolve() in build.parents:
        raise SetupError("the build folder must not be inside the flow results")
    for path in (odb, chain_file):
        if not path.is_file():
            raise SetupError(f"missing file {path}")
    if args.break_mode and not 0 <= args.break_chain < CHAINS:
        raise SetupError(f"--break-chain {args.break_chain} is not a chain")
    build.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (build / name).unlink(missing_ok=True)

    chains = read_chains(chain_file)
    netlist = write_netlist(odb, chains, args, build)
    instances, empty = read_instances(netlist)
    sources, ports = build_models(args.platform, instances, empty, build)

    # Flops that no chain lists, synchronizers and idle spares aside
    chained = {flop.replace("\\", "") for chain in chains.values() for flop in chain["flops"]}
    spares = idle_spares(netlist)
    unchained = sorted(name for name, master in instances.items()
                       if re.match(r"(DFF|SDF|DHL|DLL)", master) and name not in chained
                       and not name.startswith(SYNCHRONIZERS) and name not in spares)

    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MARGIN
    columns = patterns(cycles)
    testbench = write_testbench(chains, instances, ports, columns, cycles, build)

    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / "scan_shift.vvp")]
    compile_command += [str(path) for path in sources] + [str(netlist), str(testbench)]
    compile_seconds = run(compile_command, build / "compile.log", build)
    simulate_seconds = run(["vvp", "-n", str(build / "scan_shift.vvp")], build / "simulate.log", build)
    print(f"{len(instances)} instances, {cycles} shifts, compile {compile_seconds:.1f} s, "
          f"simulation {simulate_seconds:.1f} s")

    outputs, snapshot = read_results(build, chains, cycles)
    results = {index: check_chain(index, chains[index], instances, ports, columns, outputs, snapshot, cycles)
               for index in range(CHAINS)}

    # Report
    lines = [
        f"database  {odb}",
        f"chains    {chain_file}",
        f"break     {args.break_mode or 'none'}"
        f"{' in chain ' + str(args.break_chain) if args.break_mode in ('cut', 'skip', 'swap') else ''}",
        "",
        "chain  clock    length  inverting  scan_out  early  unknown  wrong  misplaced  result",
    ]
    for index, result in results.items():
        clock = "axi_clk" if index == AXI_CHAIN else "clk"
        lines.append(f"{index:5d}  {clock:7s}  {result['length']:6d}  {result['inverting']:9d}  "
                     f"{result['polarity']:8s}  {result['early']:5d}  {result['unknown']:7d}  {result['wrong']:5d}  "
                     f"{result['misplaced']:9d}  {'pass' if result['passed'] else 'FAIL'}")
    for index, result in results.items():
        for problem in result["problems"]:
            lines.append(f"chain {index}: {problem}")
    lines += [f"not on a chain: {name} ({instances[name]})" for name in unchained[:10]]
    failed = [index for index, result in results.items() if not result["passed"]]
    lines.append("")
    lines.append(f"flops on no chain: {len(unchained)}, idle spare flops aside: {len(spares)}")
    lines.append(f"scan shift: {CHAINS - len(failed)} of {CHAINS} chains pass, "
                 f"{sum(chain['length'] for chain in chains.values())} flops, "
                 f"{time.time() - started:.0f} s")
    report = "\n".join(lines) + "\n"
    (build / "scan_shift.rpt").write_text(report)
    print(report, end="")
    return 1 if failed or unchained else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"scan shift: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
