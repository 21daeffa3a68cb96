#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{{}}_typ_1p20V_25C.lib"
HAND_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_cells.v")

CLOCKS = ("core_clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "hresetn")
PERIOD_NS = 40
EXTRA_BITS = 512


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                chain = int(fields[1])
                chains[chain] = {"in": fields[2], "out": fields[3], "clock": fields[4],
                                 "own": int(fields[5]), "flops": [], "lockups": [], "partitions": []}
            elif len(fields) == 3 and int(fields[0]) in chains:
                entry = chains[int(fields[0])]
                kind, name = fields[1], fields[2]
                if kind == "flop":
                    if entry["lockups"]:
                        fail(f"{path}:{number}: flop after the lockup latch")
                    entry["flops"].append(name)
                elif kind == "lockup":
                    entry["lockups"].append(name)
                elif kind == "partition":
                    if entry["flops"] or entry["lockups"]:
                        fail(f"{path}:{number}: partition after the chain's own flops")
                    entry["partitions"].append(name)
                else:
                    fail(f"{path}:{number}: unknown kind {kind}")
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["own"]:
            fail(f"{path}: chain {chain} lists {len(entry['flops'])} flops, its header {entry['own']}")
        if len(entry["lockups"]) != 1:
            fail(f"{path}: chain {chain} has {len(entry['lockups'])} lockup latches, not one")
    return chains


def chain_lengths(chains, partition_chains):
    lengths = {}
    for chain, entry in chains.items():
        length = entry["own"]
        for instance in entry["partitions"]:
            if partition_chains is None:
                fail(f"chain {chain} passes {instance}, but no partition listing was given")
            if chain not in partition_chains:
                fail(f"chain {chain} passes {instance}, whose listing has no chain {chain}")
            length += partition_chains[chain]["own"]
        lengths[chain] = length
    return lengths


# Partition flops come ahead of the top's own flops, in the order of the chain's partition lines.
def listed_flops(chains, partition_chains):
    flops = {}
    for chain, entry in chains.items():
        flops[chain] = []
        for instance in entry["partitions"]:
            for name in partition_chains[chain]["flops"]:
                flops[chain].append((f"dut.{verilog_name(instance)}.{verilog_name(name)}.Q", f"{instance}.{name}"))
        flops[chain] += [(f"dut.{verilog_name(name)}.Q", name) for name in entry["flops"]]
    return flops


def module_ports(text, module):
    match = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;",
                                             match.group(2), re.M):
        ports.append((direction, width, name))
    return ports


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"(?:^|\s)" + re.escape(verilog_name(name).rstrip()) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no instance {name} in the netlist")
    return match.start(1), match.end(1)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"{name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


# Test cases edit the flops of a chain, counted from 1 at the scan input:
#   cut CHAIN POSITION      the flop's scan input is left open
#   bypass CHAIN POSITION   the flop shifts from the input of the flop before it, which drops out
#   extra CHAIN POSITION    a new flop goes in ahead of the flop
#   unknown CHAIN POSITION  the flop's scan input is gated by a flop that is never clocked or reset
#   swap CHAIN POSITION     the flop and the flop after it trade places, so the chain keeps its length
def apply_case(text, case, chains):
    for line in open(case):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "expect":
            continue
        action, chain, position = fields[0], int(fields[1]), int(fields[2])
        flops = chains[chain]["flops"]
        flop = flops[position - 1]
        if action == "cut":
            text = set_pin(text, flop, "SCD", "")
        elif action == "bypass":
            text = set_pin(text, flop, "SCD", pin_net(text, flops[position - 2], "SCD") + " ")
        elif action == "extra":
            scan_input = pin_net(text, flop, "SCD")
            instance = (f" sg13g2_sdfrbp_1 scan_case_extra (.CLK({pin_net(text, flop, 'CLK')} ),\n"
                        f"    .D({scan_input} ),\n"
                        f"    .RESET_B({pin_net(text, flop, 'RESET_B')} ),\n"
                        f"    .SCD({scan_input} ),\n"
                        f"    .SCE({pin_net(text, flop, 'SCE')} ),\n"
                        f"    .Q(scan_case_extra_q));\n")
            text = set_pin(text, flop, "SCD", "scan_case_extra_q")
            end = text.index("endmodule", instance_span(text, flop)[1])
            text = text[:end] + " wire scan_case_extra_q;\n" + instance + text[end:]
        elif action == "unknown":
            instances = (" sg13g2_sdfrbp_1 scan_case_unclocked (.CLK(1'b0),\n    .D(1'b0),\n    .RESET_B(1'b1),\n"
                         "    .SCD(1'b0),\n    .SCE(1'b0),\n    .Q(scan_case_unclocked_q));\n"
                         f" sg13g2_and2_1 scan_case_gate (.A({pin_net(text, flop, 'SCD')} ),\n"
                         "    .B(scan_case_unclocked_q),\n    .X(scan_case_gated));\n")
            text = set_pin(text, flop, "SCD", "scan_case_gated")
            end = text.index("endmodule", instance_span(text, flop)[1])
            text = text[:end] + " wire scan_case_unclocked_q;\n wire scan_case_gated;\n" + instances + text[end:]
        elif action == "swap":
            if position + 2 > len(flops):
                fail(f"{case}: chain {chain} has no flop after flop {position + 1}")
            second, third = flops[position], flops[position + 1]
            nets = [pin_net(text, name, "SCD") for name in (flop, second, third)]
            for name, net in zip((second, third, flop), nets):
                text = set_pin(text, name, "SCD", net + " ")
        else:
            fail(f"{case}: unknown edit {action}")
        print(f"case {os.path.basename(case)}: {action} at flop {position} of chain {chain} ({flop})")
    return text


def cell_models(work):
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"))
    return models


# SRAMs are in no chain, so each is a stub with the ports of its Liberty view and outputs held low.
def sram_stubs(work, names):
    files = []
    for name in sorted(names):
        liberty = SRAM_LIBERTY.format(name)
        if not os.path.exists(liberty):
            fail(f"no Liberty view {liberty} for {name}")
        raw = os.path.join(work, f"{name}.ports.v")
        run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {raw}"],
            os.path.join(work, f"{name}.log"))
        text = open(raw).read()
        outputs = re.findall(r"^\s*output\s*(?:\[[^\]]*\])?\s*(\w+);", text, re.M)
        ties = "".join(f"  assign {output} = '0;\n" for output in outputs)
        text = text.replace("endmodule", ties + "endmodule")
        stub = os.path.join(work, f"{name}.v")
        open(stub, "w").write(text)
        files.append(stub)
    return files


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log}")


def bench(top, ports, chains, lengths, flops, flop_names, cycles):
    count = len(chains)
    order = sorted(chains)
    lines = [
        "module scan_shift_bench;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(lengths[chain]) for chain in order)}}};",
        f"  localparam int NUMBER [CHAINS] = '{{{', '.join(str(chain) for chain in order)}}};",
        f"  localparam int LONGEST = {max(lengths.values())};",
        f"  localparam string NAMES = \"{flop_names}\";",
        "",
        "  logic clock = 1'b0;",
    ]
    connections = []
    for direction, width, name in ports:
        if direction == "input" and name in CLOCKS:
            connections.append(f".{name}(clock)")
            continue
        declared = f"{width} {name}" if width else name
        if direction == "input":
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"  logic {declared} = {value};")
        else:
            lines.append(f"  wire {declared};")
        connections.append(f".{name}({name})")
    lines += [
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  bit seen [CHAINS][CYCLES];",
        "  bit held [CHAINS][LONGEST];",
        "  bit misplaced [CHAINS][LONGEST];",
        "",
        f"  {top} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        f"  always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        "  function automatic string flop_name(int chain, int position);",
        "    int file;",
        "    int number;",
        "    int place;",
        "    string name;",
        "    file = $fopen(NAMES, \"r\");",
        "    while ($fscanf(file, \"%d %d %s\", number, place, name) == 3)",
        "      if (number == chain && place == position) begin",
        "        $fclose(file);",
        "        return name;",
        "      end",
        "    $fclose(file);",
        "    return \"not listed\";",
        "  endfunction",
        "",
        "  task automatic capture();",
    ]
    for index, chain in enumerate(order):
        lines += [f"    held[{index}][{position}] = {reference};" for position, (reference, _) in enumerate(flops[chain])]
    lines += [
        "  endtask",
        "",
        "  function automatic int delay_found(int chain);",
        "    for (int delay = 0; delay + 64 <= CYCLES; delay++) begin",
        "      bit same;",
        "      same = 1'b1;",
        "      for (int cycle = delay; cycle < CYCLES && same; cycle++)",
        "        same = seen[chain][cycle] == sent[chain][cycle - delay];",
        "      if (same)",
        "        return delay;",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  initial begin",
        "    bit [31:0] state [CHAINS];",
        "    int failures;",
        "    int wrong;",
        "    int delay;",
        "    int out_of_order;",
        "    int first;",
        "",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      state[chain] = 32'h2545f491 * (chain + 1);",
        "",
        "    // inputs change and outputs are sampled 5 ns after the falling edge",
        f"    #{PERIOD_NS // 8};",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    ]
    for index, chain in enumerate(order):
        lines.append(f"      seen[{index}][cycle] = {chains[chain]['out']};")
    lines += [
        "",
        "      // the flop at position P holds the bit sent P cycles ago",
        "      capture();",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        for (int position = 1; position <= LENGTH[chain] && position <= cycle; position++)",
        "          if (held[chain][position - 1] != sent[chain][cycle - position])",
        "            misplaced[chain][position - 1] = 1'b1;",
        "",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 17;",
        "        state[chain] ^= state[chain] << 5;",
        "        sent[chain][cycle] = state[chain][0];",
        "      end",
    ]
    for index, chain in enumerate(order):
        lines.append(f"      {chains[chain]['in']} = sent[{index}][cycle];")
    lines += [
        f"      #{PERIOD_NS};",
        "    end",
        "",
        "    // every bit after the first LENGTH cycles must be the one sent LENGTH cycles earlier",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      wrong = 0;",
        "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)",
        "        wrong += int'(seen[chain][cycle] != sent[chain][cycle - LENGTH[chain]]);",
        "      out_of_order = 0;",
        "      first = 0;",
        "      for (int position = 1; position <= LENGTH[chain]; position++)",
        "        if (misplaced[chain][position - 1]) begin",
        "          out_of_order++;",
        "          if (first == 0)",
        "            first = position;",
        "        end",
        "",
        "      // The order is reported only on a chain of the right length, because a flop too many or too few",
        "      // puts every flop behind it out of place.",
        "      if (wrong == 0 && out_of_order == 0) begin",
        "        $display(\"chain %0d: pass, %0d flops in listed order, %0d bits out intact\", NUMBER[chain],",
        "          LENGTH[chain], CYCLES - LENGTH[chain]);",
        "      end else if (wrong == 0) begin",
        "        failures++;",
        "        $display(\"chain %0d: FAIL, %0d of %0d flops out of listed order, the first at position %0d (%s)\",",
        "          NUMBER[chain], out_of_order, LENGTH[chain], first, flop_name(NUMBER[chain], first));",
        "      end else begin",
        "        delay = delay_found(chain);",
        "        failures++;",
        "        if (delay < 0)",
        "          $display(\"chain %0d: FAIL, %0d flops listed, %0d of %0d bits wrong, and no shift of the pattern comes out\",",
        "            NUMBER[chain], LENGTH[chain], wrong, CYCLES - LENGTH[chain]);",
        "        else if (delay < LENGTH[chain])",
        "          $display(\"chain %0d: FAIL, %0d flops listed, but the pattern comes out after %0d, %0d short\",",
        "            NUMBER[chain], LENGTH[chain], delay, LENGTH[chain] - delay);",
        "        else",
        "          $display(\"chain %0d: FAIL, %0d flops listed, but the pattern comes out after %0d, %0d long\",",
        "            NUMBER[chain], LENGTH[chain], delay, delay - LENGTH[chain]);",
        "      end",
        "    end",
        "    $display(\"SCAN SHIFT %s\", failures == 0 ? \"PASS\" : \"FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="shift a pseudo-random pattern through every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-listing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="edits of a test case, applied to a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.listing, arguments.partition_netlist, arguments.partition_listing,
                 arguments.case, LIBERTY, HAND_MODELS):
        if path and not os.path.exists(path):
            fail(f"{path} does not exist")

    chains = read_listing(arguments.listing)
    partition_chains = read_listing(arguments.partition_listing) if arguments.partition_listing else None
    lengths = chain_lengths(chains, partition_chains)
    if any(entry["partitions"] for entry in chains.values()) and not arguments.partition_netlist:
        fail("the chains pass partitions, but no partition netlist was given")
    cycles = max(lengths.values()) + EXTRA_BITS

    if os.path.exists(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)

    # netlists
    text = open(arguments.netlist).read()
    if arguments.case:
        text = apply_case(text, arguments.case, chains)
    netlist = os.path.join(arguments.work, "netlist.v")
    open(netlist, "w").write(text)
    sources = [netlist]
    instantiated = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))
    if arguments.partition_netlist:
        partition_text = open(arguments.partition_netlist).read()
        instantiated |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", partition_text, re.M))
        sources.append(arguments.partition_netlist)

    # cell models and bench
    started = time.time()
    sources += [cell_models(arguments.work), HAND_MODELS] + sram_stubs(arguments.work, instantiated)
    ports = module_ports(text, arguments.top)
    port_names = {name for _, _, name in ports}
    for entry in chains.values():
        for port in (entry["in"], entry["out"]):
            if port.split("[")[0] not in port_names:
                fail(f"{arguments.top} has no port {port}")
    bench_file = os.path.join(arguments.work, "scan_shift_bench.sv")
    flops = listed_flops(chains, partition_chains)

    # The bench reads flop names from a file, because g++ takes half an hour over a table of 20,000 strings.
    flop_names = os.path.abspath(os.path.join(arguments.work, "flops.txt"))
    with open(flop_names, "w") as listing:
        for chain in sorted(flops):
            listing.writelines(f"{chain} {position} {name}\n" for position, (_, name) in enumerate(flops[chain], 1))
    open(bench_file, "w").write(bench(arguments.top, ports, chains, lengths, flops, flop_names, cycles))

    # build
    objects = os.path.join(arguments.work, "obj")
    run(["verilator", "--binary", "-j", "4", "--top-module", "scan_shift_bench", "--Mdir", objects,
         "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
         "-CFLAGS", "-O1", bench_file] + sources,
        os.path.join(arguments.work, "verilator.log"))
    built = time.time()

    # shift
    # The model has no X, so the shift runs from three initial states: all flops and latches low, all
    # high, and random. A link whose value rests on a state that the pattern never sets fails in one.
    passed = True
    for state, flags in (("low", ["+verilator+rand+reset+0"]), ("high", ["+verilator+rand+reset+1"]),
                         ("random", ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"])):
        log = os.path.join(arguments.work, f"shift_{state}.log")
        run([os.path.join(objects, "Vscan_shift_bench")] + flags, log)
        output = [line for line in open(log) if not line.startswith("- ")]
        print(f"initial state {state}:")
        print("".join("  " + line for line in output), end="")
        passed = passed and any(line.startswith("SCAN SHIFT PASS") for line in output)
    finished = time.time()
    print(f"{len(chains)} chains, {cycles} cycles; build {built - started:.0f} s, shifts {finished - built:.0f} s")
    print("SCAN SHIFT " + ("PASS" if passed else "FAIL"))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
