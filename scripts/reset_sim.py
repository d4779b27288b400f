#!/usr/bin/env python3
# ============================================================================
# reset_sim.py   Four-state reset simulation of RTL or netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

from scan_shift_sim import MACRO_MODELS, ROOT, SetupError, build_models, icg_model, read_instances, run

BENCH      = ROOT / "scripts/reset_sim_tb.sv"
FORCE_EDGE = 100


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def rtl_sources(build):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / path for path in design["files"]]
    for master in design.get("macros", []):
        if master not in MACRO_MODELS:
            raise SetupError(f"no model for macro {master}")
        sources = [ROOT / path for path in MACRO_MODELS[master]] + sources
    gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_(?:R|L|SL))\b",
                                  "".join(path.read_text() for path in sources if path.exists()))))
    (build / "extra_cells.v").write_text("".join(icg_model(master) for master in gates))
    return [build / "extra_cells.v"] + sources


def netlist_sources(netlist, platform, build):
    instances, empty = read_instances(netlist)
    sources, _ = build_models(platform, instances, empty, build)
    return sources + [netlist], instances


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The req_ready flop is forced to X through one sample inside
# initialization, where the bench requires req_ready to be a known 0.
def write_break(mode, instances, build):
    lines = ["// No forced value"]
    if mode == "x":
        if instances is None:
            path = "dut.u_req_queue.in_ready"
        else:
            found = [name for name in instances if name.startswith("u_req_queue.in_ready")]
            if len(found) != 1:
                raise SetupError(f"{len(found)} netlist flops named u_req_queue.in_ready")
            path = f"dut.\\{found[0]} .IQN"
        lines = [
            "initial begin",
            f"  wait (edge_count == {FORCE_EDGE});",
            "  #0.1;",
            f"  force {path} = 1'bx;",
            "  @(negedge clk);",
            "  #0.1;",
            f"  release {path};",
            "end",
        ]
    (build / "reset_sim_break.svh").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist, default the RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build/reset_sim")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--core-reset", type=int, default=16, help="rst_n low, clk cycles")
    parser.add_argument("--axi-reset", type=int, default=8, help="axi_rst_n low, axi_clk cycles")
    parser.add_argument("--cycles", type=int, default=480)
    parser.add_argument("--break", dest="break_mode", choices=["x"],
                        help="force the req_ready flop to X for one cycle")
    args = parser.parse_args()

    started = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for name in ("reset_sim.vvp", "simulate.log", "reset_sim.rpt"):
        (build / name).unlink(missing_ok=True)

    if args.netlist:
        netlist = args.netlist.resolve()
        if not netlist.is_file():
            raise SetupError(f"missing file {netlist}")
        sources, instances = netlist_sources(netlist, args.platform, build)
        design = str(netlist)
    else:
        sources, instances = rtl_sources(build), None
        design = "RTL from design.json"
    for path in sources + [BENCH]:
        if not path.is_file():
            raise SetupError(f"missing file {path}")
    write_break(args.break_mode, instances, build)

    compile_command = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-I", str(build),
                       "-o", str(build / "reset_sim.vvp")]
    compile_command += [str(path) for path in sources] + [str(BENCH)]
    compile_seconds = run(compile_command, build / "compile.log", build)
    simulate_command = ["vvp", "-n", str(build / "reset_sim.vvp"),
                        f"+core_reset={args.core_reset}", f"+axi_reset={args.axi_reset}",
                        f"+cycles={args.cycles}"]
    simulate_seconds = run(simulate_command, build / "simulate.log", build)

    # Verdict from the bench and any assertion in the design
    log = (build / "simulate.log").read_text(errors="replace").splitlines()
    passed = "RESET PASS" in log
    failures = [line for line in log if line.startswith("RESET FAIL")]
    assertions = [line for line in log if re.match(r"(ERROR|FATAL|Assertion)", line, re.I)]
    if not passed and not failures:
        raise SetupError(f"the bench gave no verdict, see {build / 'simulate.log'}")

    report = [
        f"design    {design}",
        f"resets    rst_n {args.core_reset} clk cycles, axi_rst_n {args.axi_reset} axi_clk cycles",
        f"break     {'req_ready flop X at edge ' + str(FORCE_EDGE) if args.break_mode else 'none'}",
        f"run time  compile {compile_seconds:.1f} s, simulation {simulate_seconds:.1f} s",
        "",
    ]
    report += [line for line in log if line.startswith(("RESET", "reset:", "known", "req_ready", "requests"))]
    if assertions:
        report.append(f"{len(assertions)} assertion failures in the design, the first:")
        report += [f"  {line.strip()}" for line in assertions[:5]]
    verdict = passed and not failures and not assertions
    report.append(f"reset simulation: {'pass' if verdict else 'FAIL'}, {time.time() - started:.0f} s")
    text = "\n".join(report) + "\n"
    (build / "reset_sim.rpt").write_text(text)
    print(text, end="")
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"reset simulation: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
