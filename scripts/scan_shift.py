"""Shift patterns through every scan chain of a routed netlist in a gate-level
simulation, and judge the testbench's report against the stitching step's chain
report. Prints SCAN PASS or SCAN FAIL and exits 1 on any failure."""
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

BENCH = "scan_shift_tb"
PERIOD = 40
FLUSH_MARGIN = 8
GAP = 8
REPORT_LIMIT = 5
FUNCTIONAL_CYCLES = 6
RESET_CYCLES = 3
# Held cycles of each clock in turn, so that a flop on the wrong clock slips.
# Neither is a multiple of the pattern's period of four.
PAUSES = [13, 7]
REQUIRED_PORTS = ["test_mode", "scan_en", "scan_in", "scan_out"]
RESET_PORTS = ["core_rst_n", "rf_rst_n"]


class Failure(Exception):
    pass


# CHAIN REPORT
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not Path(path).is_file():
        raise Failure(f"chain report {path} is missing")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\d+) (\S+) (\S+) (\S+)", line)
        entry = re.fullmatch(r"  (\S+)", line)
        if header:
            index, length, clock, first, last = header.groups()
            if int(index) != len(chains):
                raise Failure(f"{path}:{number}: chain {index} out of order")
            chains.append({"index": int(index), "length": int(length), "clock": clock,
                           "first": unescape(first), "last": unescape(last), "flops": []})
        elif entry and chains:
            chains[-1]["flops"].append(unescape(entry.group(1)))
        elif line.strip():
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        raise Failure(f"{path} lists no chain")
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            raise Failure(f"chain {chain['index']}: header gives {chain['length']} flops, {len(flops)} listed")
        if flops[0] != chain["first"] or flops[-1] != chain["last"]:
            raise Failure(f"chain {chain['index']}: header's first or last flop differs from the list")
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise Failure("a flop is listed twice")
    return chains


# NETLIST
def read_netlist(path):
    if not Path(path).is_file():
        raise Failure(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    if not re.search(r"\bendmodule\s*$", text):
        raise Failure(f"{path}: the module does not end")
    statements = text[:text.rindex("endmodule")].split(";")
    top = modules[0]
    ports = {}
    instances = {}
    for statement in statements[1:]:
        statement = statement.strip()
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not statement or statement.startswith("assign "):
            continue
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            if direction != "wire":
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
        elif instance:
            cell, name, body = instance.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
            instances[name.lstrip("\\")] = (cell, pins)
        else:
            raise Failure(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
    if not instances:
        raise Failure(f"{path}: no cell instances found")
    return top, ports, instances


def model_modules(paths):
    defined = set()
    for path in paths:
        defined.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", Path(path).read_text(), re.M))
    return defined


def resolve_models(instances, model_files, model_dirs):
    for path in model_files:
        if not Path(path).is_file():
            raise Failure(f"cell model {path} is missing")
    files = list(model_files)
    defined = model_modules(files)
    for cell in sorted({cell for cell, _ in instances.values()} - defined):
        found = [Path(folder) / f"{cell}.v" for folder in model_dirs if (Path(folder) / f"{cell}.v").is_file()]
        if not found:
            raise Failure(f"no simulation model for cell {cell}")
        files.append(str(found[0]))
    return files


def check_design(chains, ports, instances):
    for port in REQUIRED_PORTS + RESET_PORTS:
        if port not in ports:
            raise Failure(f"netlist has no port {port}")
    for port in ("scan_in", "scan_out"):
        if ports[port][1] != len(chains):
            raise Failure(f"{port} has {ports[port][1]} bits for {len(chains)} chains")
    for chain in chains:
        if ports.get(chain["clock"], ("",))[0] != "input":
            raise Failure(f"chain {chain['index']}: clock {chain['clock']} is no input port")
        for flop in chain["flops"]:
            if flop not in instances:
                raise Failure(f"chain {chain['index']}: flop {flop} is not in the netlist")
            if not {"SCD", "SCE", "Q"} <= set(instances[flop][1]):
                raise Failure(f"chain {chain['index']}: {flop} ({instances[flop][0]}) is no scan flop")
    listed = {flop for chain in chains for flop in chain["flops"]}
    unlisted = [name for name, (_, pins) in instances.items() if "SCD" in pins and name not in listed]
    if unlisted:
        raise Failure(f"{len(unlisted)} scan flops are on no chain, {unlisted[0]} first")
    memories = sorted(name for name, (_, pins) in instances.items() if "A_MEN" in pins)
    if not memories:
        raise Failure("netlist has no SRAM with an A_MEN pin")
    return memories


# TESTBENCH
def escaped(name):
    return f"\\{name} "


def pattern_plan(longest):
    flush = longest + FLUSH_MARGIN
    start = flush + GAP
    end = start + longest + FLUSH_MARGIN
    return {"flush": flush, "start": start, "end": end, "edges": end + longest + FLUSH_MARGIN}


def write_bench(path, top, ports, chains, memories, plan):
    clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    longest = max(chain["length"] for chain in chains)
    count = len(chains)
    lines = ["`timescale 1ns/10ps", f"module {BENCH};", ""]

    # PORTS
    lines.append("  // PORTS")
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # PROBES
    lines.append("  // PROBES")
    lines.append(f"  localparam realtime PERIOD = {PERIOD};")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int MEMORIES = {len(memories)};")
    lines.append(f"  localparam int FLUSH = {plan['flush']};")
    lines.append(f"  localparam int PATTERN_START = {plan['start']};")
    lines.append(f"  localparam int PATTERN_END = {plan['end']};")
    lines.append(f"  localparam int EDGES = {plan['edges']};")
    lines.append(f"  localparam int DOMAINS = {len(clocks)};")
    lines.append(f"  localparam int REPORT_LIMIT = {REPORT_LIMIT};")
    lines.append(f"  localparam int RESET_CYCLES = {RESET_CYCLES};")
    lines.append(f"  localparam int FUNCTIONAL_CYCLES = {FUNCTIONAL_CYCLES};")
    lines.append(f"  wire [LONGEST-1:0] probe [CHAINS];")
    lines.append(f"  wire [MEMORIES-1:0] memory_enable;")
    for chain in chains:
        index = chain["index"]
        lines.append(f"  wire [LONGEST-1:0] chain_{index};")
        lines.append(f"  assign probe[{index}] = chain_{index};")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign chain_{index}[{position}] = dut.{escaped(flop)}.Q;")
        if chain["length"] < longest:
            lines.append(f"  assign chain_{index}[LONGEST-1:{chain['length']}] = '0;")
    for index, memory in enumerate(memories):
        lines.append(f"  assign memory_enable[{index}] = dut.{escaped(memory)}.A_MEN;")
    lines.append("")

    # CHAIN TABLES
    lines.append("  // CHAIN TABLES")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    domains = ", ".join(str(clocks.index(chain["clock"])) for chain in chains)
    lines.append(f"  int length [CHAINS] = '{{{lengths}}};")
    lines.append(f"  int domain [CHAINS] = '{{{domains}}};")
    # Each clock is held once while the pattern runs, at a time of its own.
    step = (plan["end"] - plan["start"]) // (len(clocks) + 1)
    pauses = [(plan["start"] + step * (index + 1), PAUSES[index % len(PAUSES)]) for index in range(len(clocks))]
    lines.append(f"  int pause_at [DOMAINS] = '{{{', '.join(str(at) for at, _ in pauses)}}};")
    lines.append(f"  int pause_for [DOMAINS] = '{{{', '.join(str(cycles) for _, cycles in pauses)}}};")
    lines.append("")
    lines += BENCH_BODY.splitlines()
    lines.append("")

    # CLOCK EDGES
    lines.append("  task automatic set_clocks(input logic [DOMAINS-1:0] level);")
    for index, clock in enumerate(clocks):
        lines.append(f"    {clock} = level[{index}];")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


BENCH_BODY = r"""
  // STATE
  logic [LONGEST-1:0] model [CHAINS];
  logic [LONGEST-1:0] known [CHAINS];
  int edges [DOMAINS];
  int measured [CHAINS];
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int enable_errors [MEMORIES];
  int functional_errors;
  logic functional;
  int cycle;

  function automatic logic stream(input int edge_count);
    if (edge_count == FLUSH)
      return 1'b1;
    if (edge_count >= PATTERN_START && edge_count < PATTERN_END)
      return ((edge_count - PATTERN_START) % 4) >= 2;
    return edge_count >= PATTERN_END;
  endfunction

  function automatic logic paused(input int index);
    return cycle >= pause_at[index] && cycle < pause_at[index] + pause_for[index];
  endfunction

  // CHECKS
  task automatic check_enables(input string phase);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memory_enable[memory] !== 1'b0) begin
        enable_errors[memory]++;
        if (enable_errors[memory] <= REPORT_LIMIT)
          $display("scan-tb men memory=%0d phase=%s ns=%0.0f value=%b",
                   memory, phase, $realtime, memory_enable[memory]);
      end
  endtask

  task automatic check_functional();
    if (scan_out !== '0) begin
      functional_errors++;
      if (functional_errors <= REPORT_LIMIT)
        $display("scan-tb functional ns=%0.0f scan_out=%b", $realtime, scan_out);
    end
  endtask

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int last = length[chain] - 1;
      int done = edges[domain[chain]];
      if (((probe[chain] ^ model[chain]) & known[chain]) !== '0)
        for (int position = 0; position <= last; position++)
          if (known[chain][position] && probe[chain][position] !== model[chain][position]) begin
            flop_errors[chain]++;
            if (flop_errors[chain] <= REPORT_LIMIT)
              $display("scan-tb flop chain=%0d position=%0d edges=%0d expected=%b got=%b",
                       chain, position, done, model[chain][position], probe[chain][position]);
          end
      if (known[chain][last] && scan_out[chain] !== model[chain][last]) begin
        out_errors[chain]++;
        if (out_errors[chain] <= REPORT_LIMIT)
          $display("scan-tb out chain=%0d edges=%0d expected=%b got=%b",
                   chain, done, model[chain][last], scan_out[chain]);
      end
      if (measured[chain] < 0 && done > FLUSH && scan_out[chain] === 1'b1)
        measured[chain] = done - FLUSH;
    end
  endtask

  // SEQUENCE
  // Each cycle drives the inputs at its start, raises the clocks at a quarter
  // period, lowers them at three quarters and samples just before its end.
  // The stream ends in ones, so that every scan_out gate sees a one once
  // scan_en falls.
  task automatic run_cycle(input logic [DOMAINS-1:0] active, input logic in_shift);
    #(PERIOD / 8);
    if (in_shift) check_enables("drive");
    if (functional) check_functional();
    #(PERIOD / 8);
    set_clocks(active);
    if (in_shift)
      for (int chain = 0; chain < CHAINS; chain++)
        if (active[domain[chain]]) begin
          model[chain] = (model[chain] << 1) | LONGEST'(scan_in[chain]);
          known[chain] = (known[chain] << 1) | LONGEST'(1);
        end
    for (int index = 0; index < DOMAINS; index++)
      if (in_shift && active[index])
        edges[index]++;
    #(PERIOD / 8);
    if (in_shift) check_enables("edge");
    if (functional) check_functional();
    #(PERIOD * 3 / 8);
    set_clocks('0);
    #(PERIOD / 8);
    if (in_shift) begin
      check_enables("sample");
      check_chains();
    end
    if (functional) check_functional();
    #(PERIOD / 8);
  endtask

  task automatic functional_cycles(input int cycles);
    scan_en = 1'b0;
    functional = 1'b1;
    for (int index = 0; index < cycles; index++)
      run_cycle('1, 1'b0);
    functional = 1'b0;
  endtask

  initial begin
    logic [DOMAINS-1:0] active;
    logic busy;
    set_clocks('0);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    functional = 1'b0;
    functional_errors = 0;
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = '0;
      known[chain] = '0;
      measured[chain] = -1;
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    for (int memory = 0; memory < MEMORIES; memory++)
      enable_errors[memory] = 0;
    for (int index = 0; index < DOMAINS; index++)
      edges[index] = 0;

    core_rst_n = 1'b0;
    rf_rst_n = 1'b0;
    functional_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    rf_rst_n = 1'b1;
    functional_cycles(RESET_CYCLES);

    scan_en = 1'b1;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int index = 0; index < DOMAINS; index++) begin
        active[index] = edges[index] < EDGES && !paused(index);
        busy |= edges[index] < EDGES;
      end
      if (busy) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream(edges[domain[chain]]);
        run_cycle(active, 1'b1);
        cycle++;
      end
    end

    // One cycle without edges first, while the chains still hold ones.
    scan_en = 1'b0;
    functional = 1'b1;
    run_cycle('0, 1'b0);
    functional_cycles(FUNCTIONAL_CYCLES);

    for (int index = 0; index < DOMAINS; index++)
      $display("scan-tb domain=%0d edges=%0d", index, edges[index]);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan-tb chain=%0d measured=%0d out_errors=%0d flop_errors=%0d",
               chain, measured[chain], out_errors[chain], flop_errors[chain]);
    for (int memory = 0; memory < MEMORIES; memory++)
      $display("scan-tb memory=%0d enable_errors=%0d", memory, enable_errors[memory]);
    $display("scan-tb functional_errors=%0d", functional_errors);
    $display("scan-tb end");
    $finish;
  end
"""


# REPORT
BENCH_LINES = {
    "men": r"men memory=(\d+) phase=(\w+) ns=(\d+) value=(\S+)",
    "functional": r"functional ns=(\d+) scan_out=(\S+)",
    "flop": r"flop chain=(\d+) position=(\d+) edges=(\d+) expected=(\S) got=(\S)",
    "out": r"out chain=(\d+) edges=(\d+) expected=(\S) got=(\S)",
    "domain": r"domain=(\d+) edges=(\d+)",
    "chain": r"chain=(\d+) measured=(-?\d+) out_errors=(\d+) flop_errors=(\d+)",
    "memory": r"memory=(\d+) enable_errors=(\d+)",
    "functional_errors": r"functional_errors=(\d+)",
    "end": r"end",
}


def read_report(log, chains, memories, plan):
    found = {kind: [] for kind in BENCH_LINES}
    for line in log.splitlines():
        if not line.startswith("scan-tb "):
            continue
        text = line[len("scan-tb "):]
        for kind, pattern in BENCH_LINES.items():
            match = re.fullmatch(pattern, text)
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise Failure(f"unparsed bench line: {text[:100]}")
    if len(found["end"]) != 1:
        raise Failure("the bench did not reach its end")
    if len(found["chain"]) != len(chains) or len(found["memory"]) != len(memories) \
            or len(found["functional_errors"]) != 1:
        raise Failure("the bench's summary is incomplete")

    reasons = []
    rows = []
    for index, measured, out_errors, flop_errors in found["chain"]:
        chain = chains[int(index)]
        measured, out_errors, flop_errors = int(measured), int(out_errors), int(flop_errors)
        rows.append((chain["index"], chain["clock"], chain["length"], measured, out_errors, flop_errors))
        if measured != chain["length"]:
            shown = "never" if measured < 0 else f"after {measured} clocks"
            reasons.append(f"chain {chain['index']}: a single one arrived {shown}, {chain['length']} flops listed")
        if out_errors:
            reasons.append(f"chain {chain['index']}: {out_errors} cycles with scan_out unlike the pattern")
        if flop_errors:
            reasons.append(f"chain {chain['index']}: {flop_errors} flop values unlike the listed order")
    for chain, position, edges, expected, got in found["flop"]:
        flop = chains[int(chain)]["flops"][int(position)]
        print(f"  chain {chain} position {position} ({flop}) after {edges} clocks: {got}, expected {expected}")
    for chain, edges, expected, got in found["out"]:
        print(f"  chain {chain} scan_out after {edges} clocks: {got}, expected {expected}")
    for index, errors in found["memory"]:
        if int(errors):
            reasons.append(f"{memories[int(index)]}: A_MEN not 0 during shift at {errors} samples")
    for memory, phase, at, value in found["men"]:
        print(f"  {memories[int(memory)]} A_MEN={value} at {at} ns ({phase})")
    functional_errors = int(found["functional_errors"][0][0])
    if functional_errors:
        reasons.append(f"scan_out not 0 with scan_en low at {functional_errors} samples")
    for at, value in found["functional"]:
        print(f"  scan_out={value} at {at} ns with scan_en low")
    for index, edges in found["domain"]:
        if int(edges) != plan["edges"]:
            reasons.append(f"clock {index} gave {edges} shift clocks, {plan['edges']} planned")
    return rows, reasons


# RUN
# The simulator runs in a process group of its own, so that a time-out also
# ends the compiler and any helpers that it started.
def simulate(command, folder, timeout):
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise Failure(f"simulator did not start: {error}")
    try:
        log, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise Failure(f"simulation did not end within {timeout} s")
    return log, process.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory model files")
    parser.add_argument("--model-dir", nargs="*", default=[], help="folders with a file NAME.v for each macro")
    parser.add_argument("--simulator", required=True,
                        help="command with {sources} (a file list) and {top} (the bench's name) in it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out)
    try:
        chains = read_chains(args.chains)
        top, ports, instances = read_netlist(args.netlist)
        memories = check_design(chains, ports, instances)
        models = resolve_models(instances, args.models, args.model_dir)
        plan = pattern_plan(max(chain["length"] for chain in chains))

        out.mkdir(parents=True, exist_ok=True)
        write_bench(out / f"{BENCH}.sv", top, ports, chains, memories, plan)
        sources = [str(Path(path).resolve()) for path in models + [args.netlist, out / f"{BENCH}.sv"]]
        (out / "sources.f").write_text("\n".join(sources) + "\n")
        command = [word.format(sources=str((out / "sources.f").resolve()), top=BENCH)
                   for word in shlex.split(args.simulator)]
        print(f"scan: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops, "
              f"{len(memories)} memories, {plan['edges']} shift clocks a chain")
        log, returncode = simulate(command, out, args.timeout)
        (out / "simulation.log").write_text(log)
        if returncode != 0:
            print("\n".join(log.splitlines()[-15:]))
            raise Failure(f"simulator exited with {returncode}")
        rows, reasons = read_report(log, chains, memories, plan)
    except Failure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)

    print(f"{'chain':>5} {'clock':>9} {'listed':>6} {'measured':>8} {'out errors':>10} {'flop errors':>11}")
    for row in rows:
        measured = row[3] if row[3] >= 0 else "none"
        print(f"{row[0]:>5} {row[1]:>9} {row[2]:>6} {measured:>8} {row[4]:>10} {row[5]:>11}")
    print(f"scan: {len(memories)} memories checked for A_MEN at every shift cycle, "
          f"{time.monotonic() - started:.0f} s")
    if reasons:
        print("SCAN FAIL: " + "; ".join(reasons))
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
