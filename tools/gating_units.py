#!/usr/bin/env python3
"""Clock gates proved unit by unit: gatesyn's netlist of the unit with its gates against its open copy, by eqcheck."""

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
LIBRARIES = [
    f"{PLATFORM}/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{SRAM}/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{SRAM}/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]
GATE_CELL = "sg13g2_slgcp_1"
CORE_PREFIX = "u_core."
INSTANCE = re.compile(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DIFFERENCE = re.compile(r"the designs differ at (\S+) in frame (\d+)")

# Mode reset compares the outputs and box pins from the unit's reset, with
# registers free. Mode strict pairs every register with its namesake and
# compares them one edge on from any common state.
MODES = {"reset": "from reset", "strict": "from a common state"}


def fail(message):
    print(f"gating-units: FAIL: {message}")
    sys.exit(1)


def bare(net):
    return net.lstrip("\\").strip()


def group_by_unit(patterns, core_text):
    """Chip-level gate patterns (u_core.u_loop_filter.*) as {unit: [patterns inside it]}"""
    units = {}
    for pattern in patterns:
        if not pattern.startswith(CORE_PREFIX) or pattern.count(".") < 2:
            fail(f"pattern {pattern} names no unit under {CORE_PREFIX}")
        instance, rest = pattern[len(CORE_PREFIX):].split(".", 1)
        match = re.search(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\b" + re.escape(instance) + r"\s*\(", core_text)
        if not match:
            fail(f"no instance {instance} in the core")
        units.setdefault(match.group(1), []).append(rest)
    return units


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


class Unit:
    """A unit synthesized alone, with its open copy and one eqcheck job per mode"""

    def __init__(self, unit, patterns, rtl_files, work):
        self.unit = unit
        self.patterns = patterns
        self.work = work
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(f"{work}/in")
        defines = [f"-D{define}" for define in os.environ.get("RTL_DEFINES", "").split()]
        libraries = [argument for library in LIBRARIES for argument in ("--lib", library)]

        # Reference, for the boxes' ports, and the unit's netlist
        if run(["gatesyn", "ref", "--top", unit, *libraries, *defines, "-o", f"{work}/in/ref.v",
                "--findings", f"{work}/in/findings.txt", *rtl_files], f"{work}/ref.log"):
            fail(f"{unit}: the reference was not written, see {work}/ref.log")
        if run(["gatesyn", "--top", unit, *libraries, "--threads", "1", "--same-polarity", *defines,
                "-o", f"{work}/in/gated.v", *rtl_files], f"{work}/synth.log"):
            fail(f"{unit}: synthesis failed, see {work}/synth.log")
        with open(f"{work}/in/gated.v") as netlist:
            text = netlist.read()

        # Open copy: each named gate cell becomes a wire from its clock to its output
        self.opened = {}
        matched = set()

        def open_gate(match):
            cell, name, body = match.groups()
            hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(bare(name), pattern)]
            if cell != GATE_CELL or not hits:
                return match.group(0)
            matched.update(hits)
            pins = dict(PIN.findall(body))
            self.opened[bare(name)] = bare(pins["GCLK"])
            return f"\n  assign {pins['GCLK']} = {pins['CLK']};"

        open_text = INSTANCE.sub(open_gate, text)
        missing = [pattern for pattern in patterns if pattern not in matched]
        if missing:
            fail(f"{unit}: no gate cell matches {' '.join(missing)}")
        with open(f"{work}/in/open.v", "w") as out:
            out.write(open_text)

        gated_clocks = set(self.opened.values())
        self.registers = set()
        for cell, name, body in INSTANCE.findall(text):
            pins = {pin: bare(net) for pin, net in PIN.findall(body)}
            if pins.get("CLK") in gated_clocks and "Q" in pins:
                self.registers.add(bare(name))
        if not self.registers:
            fail(f"{unit}: no register behind {' '.join(sorted(self.opened))}")

        inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)
        self.clocks = [port for port in inputs if re.search(r"(^|_)clk$", port)]
        self.resets = [port for port in inputs if re.search(r"(^|_)rst_n$", port)]
        if not self.clocks or not self.resets or "scan_en" not in inputs:
            fail(f"{unit}: clocks {self.clocks}, resets {self.resets}, scan_en {'scan_en' in inputs}")

    def prove(self, mode, budget):
        """Runs eqcheck in the given mode; returns (exit code, verdict, why, seconds)"""
        quoted = ", ".join(f"'{library}'" for library in LIBRARIES)
        job = [
            "input_paths:",
            "  - ['in/open.v', 'in/ref.v.boxes']",
            "  - ['in/gated.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{self.unit}'",
            f"verilog_design2_top: '{self.unit}'",
            f"liberty_files: [{quoted}]",
            f"mode: {mode}",
            "golden_x: free",
            "clock_gates: as_enables",
            "clock: [" + ", ".join(f"'{clock}'" for clock in self.clocks) + "]",
            "constants: {scan_en: 0}",
            "threads: 1",
            f"budget_wall_s: {budget}",
            f"report_json: '{mode}.json'",
            f"log_file: '{mode}_eqcheck.log'",
            f"trace_vcd: '{mode}_difference.vcd'",
        ]
        if mode == "reset":
            job.append("reset: {" + ", ".join(f"{reset}: 0" for reset in self.resets) + "}")
            job.append("reset_cycles: 1")
        # Several clocks leave glitches and crossings unchecked. With every
        # register's state free, a data pin of mbist's start_previous is taken
        # for a control that may pulse, so the strict job leaves the guard to
        # the job from reset.
        if len(self.clocks) > 1 or mode == "strict":
            job.append("control_rule: off")
        with open(f"{self.work}/{mode}.yaml", "w") as out:
            out.write("\n".join(job) + "\n")

        start = time.monotonic()
        code = run(["eqcheck", "--config", f"{mode}.yaml"], f"{self.work}/{mode}.log", cwd=self.work)
        seconds = time.monotonic() - start
        verdict = "no verdict line"
        with open(f"{self.work}/{mode}.log") as log:
            for line in log:
                if "Verdict:" in line:
                    verdict = line[line.index("Verdict:"):].strip()
        why = ""
        if os.path.exists(f"{self.work}/{mode}.json"):
            with open(f"{self.work}/{mode}.json") as report:
                why = json.load(report).get("why") or ""
        return code, verdict, why, seconds


def levels():
    return os.environ.get("RTL_DEFINES") or "no defines"


def good_unit(unit, patterns, rtl_files, work, budget):
    lines = []
    passed = True
    prover = Unit(unit, patterns, rtl_files, work)
    for mode in MODES:
        code, verdict, _, seconds = prover.prove(mode, budget)
        lines.append(f"gating-units: {unit} ({levels()}), {len(prover.registers)} registers behind "
                     f"{' '.join(sorted(prover.opened))}, {MODES[mode]}: exit {code}, {seconds:.1f} s")
        lines.append(f"  {verdict[:240]}")
        passed = passed and code == 0
    return passed, lines


def expected_frames(case):
    with open(case) as script:
        text = script.read()
    gates = re.search(r"^# gates: (.+)$", text, re.M)
    frames = {mode: re.search(rf"^# differs {label}: frame (\d+)$", text, re.M) for mode, label in MODES.items()}
    if not gates or not all(frames.values()):
        fail(f"{case}: needs a '# gates:' line and '# differs {' / '.join(MODES.values())}: frame N' lines")
    return gates.group(1).split(), {mode: int(found.group(1)) for mode, found in frames.items()}


def bad_case(case, core_text, rtl_files, work, budget):
    name = os.path.splitext(os.path.basename(case))[0]
    gates, expected = expected_frames(case)
    units = group_by_unit(gates, core_text)
    if len(units) != 1:
        return False, [f"gating-units: {name}: its gates lie in {len(units)} units"]
    unit, patterns = next(iter(units.items()))

    # Copy of the RTL edited by the case
    case_work = f"{work}/{name}"
    shutil.rmtree(case_work, ignore_errors=True)
    os.makedirs(f"{case_work}/rtl")
    copies = []
    changed = 0
    for file in rtl_files:
        copy = f"{case_work}/rtl/{os.path.basename(file)}"
        with open(copy, "w") as out:
            subprocess.run(["sed", "-f", case, file], stdout=out, check=True)
        with open(file) as original, open(copy) as edited:
            changed += original.read() != edited.read()
        copies.append(copy)
    if not changed:
        return False, [f"gating-units: {name}: changes no RTL file"]

    prover = Unit(unit, patterns, copies, f"{case_work}/proof")
    lines = []
    passed = True
    for mode in MODES:
        code, verdict, why, seconds = prover.prove(mode, budget)
        lines.append(f"gating-units: {name}: {unit} ({levels()}), {MODES[mode]}: exit {code}, {seconds:.1f} s")
        lines.append(f"  {verdict[:240]}")
        found = DIFFERENCE.search(why)
        if code == 0:
            lines.append("  FAIL: proved equivalent, the fault was not found")
        elif code != 1 or not found:
            lines.append(f"  FAIL: no counterexample, see {case_work}/proof/{mode}.log")
        else:
            point, frame = found.group(1), int(found.group(2))
            lines.append(f"  difference at {point} in frame {frame}")
            # The strict job must name a register behind the case's gate
            register = point.rsplit(":", 1)[0]
            if mode == "strict" and register not in prover.registers:
                lines.append(f"  FAIL: {point} is not a register behind {' '.join(sorted(prover.opened))}")
            elif frame != expected[mode]:
                lines.append(f"  FAIL: the difference is in frame {frame}, recorded {expected[mode]}")
            else:
                lines.append(f"  counterexample in frame {frame}, as recorded")
                continue
        passed = False
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", help="GATING_PATTERNS, the good gates")
    parser.add_argument("--case", dest="cases", action="append", default=[], help="a sed script of tests/cases/gating")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("rtl_files", nargs="+")
    arguments = parser.parse_args()
    # eqcheck refuses a path through a symbolic link
    work = os.path.realpath(arguments.work)
    core = [file for file in arguments.rtl_files if os.path.basename(file) == "fortepiano_core.sv"]
    if not core:
        fail("fortepiano_core.sv is not among the RTL files")
    with open(core[0]) as source:
        core_text = source.read()

    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        if arguments.patterns:
            for unit, patterns in group_by_unit(arguments.patterns.split(), core_text).items():
                tasks[unit] = pool.submit(good_unit, unit, patterns, arguments.rtl_files, f"{work}/{unit}",
                                          arguments.budget)
        for case in arguments.cases:
            tasks[case] = pool.submit(bad_case, case, core_text, arguments.rtl_files, work, arguments.budget)
    if not tasks:
        fail("give --patterns or --cases")

    failed = []
    for name, task in tasks.items():
        passed, lines = task.result()
        print("\n".join(lines))
        if not passed:
            failed.append(name)
    if failed:
        fail(f"{' '.join(failed)} (logs in {work})")
    what = "units proved equivalent" if arguments.patterns else "cases ended with their recorded counterexample"
    print(f"gating-units: PASS: {len(tasks)} {what}")


if __name__ == "__main__":
    main()
