import argparse
import glob
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
WINDOW = 200  # cycles compared on every chain once it is full


def run(step, command, log, **options):
    print(f"scan sim: {step}", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"scan sim: FAIL, {step} stopped with code {result.returncode} (see {log})")


def read_chains(path):
    lengths = {}
    inversions = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header != ["chain", "position", "instance", "master", "output"]:
            sys.exit(f"scan sim: FAIL, {path} is not a chain list")
        for line in chain_file:
            chain, position, _, _, output = line.rstrip("\n").split("\t")
            chain = int(chain)
            if int(position) != lengths.get(chain, 0):
                sys.exit(f"scan sim: FAIL, chain {chain} skips position {lengths.get(chain, 0)} in {path}")
            lengths[chain] = int(position) + 1
            inversions[chain] = inversions.get(chain, 0) + (output == "QN")
    return lengths, inversions


# Lag and polarity at which scan_out follows scan_in over the whole window.
def measured_shift(inputs, outputs, chain, cycles):
    for lag in range(cycles - WINDOW + 1):
        for inverted in (0, 1):
            if all(outputs[cycle][chain] == str(int(inputs[cycle - lag][chain]) ^ inverted)
                   for cycle in range(lag, cycles)):
                return lag, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Flush a random pattern through every scan chain of a stitched database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and trace")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.chains):
        if not os.path.isfile(path):
            sys.exit(f"scan sim: FAIL, {path} does not exist")
    lengths, inversions = read_chains(arguments.chains)
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing or len(lengths) != CHAINS:
        sys.exit(f"scan sim: FAIL, the chain list has {sorted(lengths)} and lacks {missing}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    models = os.path.join(work, "cells.v")
    image = os.path.join(work, "scan_shift.vvp")
    trace_path = os.path.join(work, "scan_trace.txt")
    for path in (netlist, models, image, trace_path):
        if os.path.exists(path):
            os.remove(path)

    # NETLIST
    environment = dict(os.environ, SIM_ODB=os.path.abspath(arguments.odb), SIM_NETLIST=netlist)
    run("write_verilog", ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                          os.path.join(ROOT, "scripts", "scan_shift_sim.tcl")],
        os.path.join(work, "write_verilog.log"), env=environment)

    # CELL MODELS
    # Yosys builds the gates and flops from the kit's Liberty functions. It skips
    # the clock gate (a statetable), whose model comes from tests/models with the
    # SRAM's.
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    liberty = sorted(path for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("RVT", "LVT", "SLVT")
                     for path in glob.glob(os.path.join(library, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
    if len(liberty) != 15:
        sys.exit(f"scan sim: FAIL, found {len(liberty)} of the 15 Liberty files in {library}")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty) + f"write_verilog -noattr {models}"
    run("cell models", ["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))

    # SIMULATION
    sources = [netlist, models] + sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.sv"))) \
        + [os.path.join(ROOT, "scripts", "scan_shift_sim.v")]
    run("compile", ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench"] + sources,
        os.path.join(work, "compile.log"))
    cycles = max(lengths.values()) + WINDOW
    seed = random.Random(arguments.seed).randrange(1, 2**31)
    run(f"shift {cycles} cycles", ["vvp", "-n", image, f"+cycles={cycles}", f"+seed={seed}"],
        os.path.join(work, "shift.log"), cwd=work)

    # CHECK
    # Bit k of each word is chain k. After n flops the value driven in comes
    # out n cycles later, inverted once for each flop with a QN output.
    if not os.path.isfile(trace_path):
        sys.exit("scan sim: FAIL, the bench wrote no trace")
    with open(trace_path) as trace:
        rows = [line.split() for line in trace]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != CHAINS or len(row[1]) != CHAINS for row in rows):
        sys.exit(f"scan sim: FAIL, the trace is short or malformed ({len(rows)} lines of {cycles})")
    inputs = [row[0][::-1] for row in rows]
    outputs = [row[1][::-1] for row in rows]

    failures = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        inverted = inversions[chain] % 2
        wrong = [cycle for cycle in range(length, cycles)
                 if outputs[cycle][chain] != str(int(inputs[cycle - length][chain]) ^ inverted)]
        polarity = "inverted" if inverted else "not inverted"
        if not wrong:
            print(f"chain {chain:2d}: ok, {length} flops, {polarity}")
            continue
        failures += 1
        shift = measured_shift(inputs, outputs, chain, cycles)
        if shift is None:
            seen = f"scan_out follows scan_in at no lag (first bad cycle {wrong[0]}, value {outputs[wrong[0]][chain]})"
        else:
            seen = f"scan_out follows scan_in after {shift[0]} cycles, {'inverted' if shift[1] else 'not inverted'}"
        print(f"chain {chain:2d}: FAIL, expected {length} flops, {polarity}; {seen}")

    if failures:
        sys.exit(f"scan sim: FAIL, {failures} of {CHAINS} chains")
    print(f"scan sim: PASS, {CHAINS} chains, {sum(lengths.values())} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
