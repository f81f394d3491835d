#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist.")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for build and run together")
    parser.add_argument("--reset-low", action="store_true", help="hold both resets asserted during the shift")
    parser.add_argument("--macros", default=str(ROOT / "tb/macros"), help="folder of the macros' simulation models")
    return parser.parse_args()


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        chain, name = line.split(maxsplit=1)
        if int(chain) not in chains:
            raise SystemExit(f"{path}:{number}: chain {chain} is outside 0 to {CHAINS - 1}")
        chains[int(chain)].append(name.strip())
    return chains


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


# KIT MODELS
# The platform models are named for the RVT flavour. Each flavour that the netlist uses gets a
# renamed copy. Flop outputs get 10 ps of delay: without specify blocks every cell is zero-delay,
# and a flop behind a deeper clock branch could otherwise take its neighbour's new value at the
# same edge. The specify blocks are left out because their timing checks slow the run thirtyfold.
def write_models(cells, out):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("SCAN FLOW_HOME is not set, so the kit's cell models are not found")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    flavours = sorted({match.group(1) for cell in cells.values()
                       if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))})
    models = []
    for flavour in flavours:
        target = out / f"cells_{flavour}.v"
        with target.open("w") as stream:
            for name in KIT_MODELS:
                text = (kit / name).read_text()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                if "_SEQ_" in name:
                    text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
                stream.write(text)
                stream.write("\n")
        models.append(target)
    return models


def write_probes(chains, out):
    offsets = [0]
    lines = []
    for chain in range(CHAINS):
        for name in chains[chain]:
            lines.append(f"assign probe[{len(lines)}] = dut.\\{name} .QN;")
        offsets.append(len(lines))
    probes = out / "scan_probes.svh"
    probes.write_text(
        f"localparam int PROBE_COUNT = {len(lines)};\n"
        f"localparam int probe_offset [CHAINS+1] = '{{{', '.join(str(offset) for offset in offsets)}}};\n"
        f"wire [PROBE_COUNT-1:0] probe;\n" + "\n".join(lines) + "\n")
    return probes


# The simulator command comes from the tool settings, with the seed filled in.
def simulator(seed, threads):
    rule = "print-sim:\n\t@echo $(SIM) $(SIM_NETLIST)\n"
    command = subprocess.run(
        ["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "tools/tools.mk", "-f", "-", "print-sim",
         f"SEED={seed}", f"SIM_THREADS={threads}"],
        input=rule, capture_output=True, text=True, check=True)
    return command.stdout.split()


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    netlist = Path(arguments.netlist).resolve()
    chain_file = Path(arguments.chains).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    for path in (netlist, chain_file):
        if not path.is_file():
            print(f"SCAN missing {path}")
            print("0 passed, 1 failed")
            return 1
    print(f"SCAN netlist {arguments.netlist}, chains {arguments.chains}")

    # STRUCTURE
    chains = read_chains(chain_file)
    cells = read_cells(netlist)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    listed = [name for chain in range(CHAINS) for name in chains[chain]]
    missing = [name for name in listed if not cells.get(name, "").startswith("SDF")]
    unchained = scan_flops - set(listed)
    if missing or unchained or len(set(listed)) != len(listed):
        failed += 1
        print(f"SCAN flops FAIL {len(scan_flops)} scan flops in the netlist, {len(listed)} listed, "
              f"{len(missing)} listed but absent, {len(unchained)} unlisted, "
              f"{len(listed) - len(set(listed))} listed twice")
        for name in (missing + sorted(unchained))[:10]:
            print(f"  {name}")
    else:
        passed += 1
        print(f"SCAN flops {len(scan_flops)} all chained ok")

    # SIMULATION
    models = write_models(cells, out)
    probes = write_probes(chains, out)
    macro_models = sorted(Path(arguments.macros).resolve().glob("*.sv"))
    if not macro_models:
        sys.exit(f"SCAN no macro model in {arguments.macros}")
    bench = ROOT / "tests/scan/scan_shift_tb.sv"
    command = simulator(arguments.seed, arguments.threads) + [
        f"+incdir+{out}", "+define+SCAN_PROBES",
        *map(str, models), *map(str, macro_models), str(netlist), str(bench),
        "--top", "scan_shift_tb",
        *[f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)],
        f"+margin={arguments.margin}", f"+seed={arguments.seed}",
    ]
    if arguments.reset_low:
        command.append("+reset_low")
    (out / "run.cmd").write_text(" ".join(command) + "\n")

    start = time.monotonic()
    log = out / "run.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    reported = {}
    for line in text.splitlines():
        match = re.match(r"SCAN chain (\d+) (.*)", line)
        if match:
            reported[int(match.group(1))] = line
            print(line)
            position = re.search(r"first at position (\d+)", line)
            chain = int(match.group(1))
            if position and int(position.group(1)) < len(chains[chain]):
                print(f"  first wrong flop {chains[chain][int(position.group(1))]}")
        elif line.startswith("SCAN "):
            print(line)
    for chain in range(CHAINS):
        if chain in reported and reported[chain].endswith(" ok"):
            passed += 1
        else:
            failed += 1
            if chain not in reported:
                print(f"SCAN chain {chain} FAIL no result")
    if status != 0:
        print(f"SCAN simulator ended with {status}, see {log}")
        for line in text.splitlines()[-15:]:
            print(f"  {line}")
        failed += 1
    print(f"SCAN simulation took {seconds:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
