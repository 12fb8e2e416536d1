"""Writes the shift bench and its copy of the stitched netlist from the chain list."""

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

FLUSH_BITS = 64
SNAPSHOTS = 16
SEED = 20
FLOP = "SDFHx1_ASAP7_75t_R"
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[4], "length": int(words[5]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
    for chain in chains:
        assert len(chain["flops"]) == chain["length"], f"chain {chain['index']}: list and count differ"
    return sorted(chains, key=lambda chain: chain["index"])


def escaped(name):
    return f"\\{name} "


def break_chain(text, break_kind, chains):
    """New SI nets that break the middle of the first chain: one link tied low, or two flops swapped."""
    if break_kind is None:
        return {}, None
    chain = chains[0]
    middle = len(chain["flops"]) // 2
    first, second, third = chain["flops"][middle:middle + 3]
    pins = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name in (first, second):
            pins[name] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if break_kind == "cut":
        return {second: "1'b0"}, f"chain {chain['index']}: SI of flop {middle + 2} tied low"
    swapped = {second: pins[first]["SI"], first: pins[second]["QN"], third: pins[first]["QN"]}
    return swapped, f"chain {chain['index']}: flops {middle + 1} and {middle + 2} swapped"


def prepare_netlist(text, wrapped, scan_inputs):
    """Maps cells to the simulation's models and applies the new SI nets."""
    def cell(match):
        master, name, pins = match.groups()
        key = name.strip().lstrip("\\")
        if key in scan_inputs:
            pins = re.sub(r"\.SI\([^()]*\)", f".SI({scan_inputs[key]})", pins)
        if master == FLOP:
            master = "scan_flop"
        elif master not in wrapped:
            master = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", master)
        return f" {master} {name} ({pins});"

    return INSTANCE.sub(cell, text)


def write_bench(chains, path, note):
    cycles = max(chain["length"] for chain in chains) + FLUSH_BITS
    generator = random.Random(SEED)
    lines = [
        "`timescale 1ns/10ps",
        "// Shift through every chain of the stitched netlist, generated from the chain list",
        "module scan_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk_core = 1'b0;",
        "  logic clk_fe = 1'b0;",
        "  logic clk_reg = 1'b0;",
        "  logic scan_clk = 1'b0;",
        "  logic rst_core_n = 1'b0;",
        "  logic rst_fe_n = 1'b0;",
        "  logic rst_reg_n = 1'b0;",
        "  logic fe_valid = 1'b0;",
        "  logic [47:0] fe_data = '0;",
        "  logic [63:0] res_tdata;",
        "  logic res_tvalid;",
        "  logic res_tlast;",
        "  logic res_tready = 1'b1;",
        "  logic reg_req = 1'b0;",
        "  logic reg_we = 1'b0;",
        "  logic [15:0] reg_addr = '0;",
        "  logic [31:0] reg_wdata = '0;",
        "  logic reg_ack;",
        "  logic [31:0] reg_rdata;",
        "  logic test_mode = 1'b0;",
        "  logic scan_en = 1'b0;",
        "  logic [1:0] test_capture_sel = 2'd0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "",
        "  oba dut (.*);",
        "",
        "  // functional clocks run in test mode",
        "  always #0.44 clk_core = !clk_core;",
        "  always #0.61 clk_fe = !clk_fe;",
        "  always #2.5 clk_reg = !clk_reg;",
        "",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int length [CHAINS];",
        "  string domain [CHAINS];",
        "  int flush_errors [CHAINS];",
        "  int flush_bits [CHAINS];",
        "  int state_errors [CHAINS];",
        "",
        "  int failed;",
        "",
        "  // After shift c (from 0), the flop at position p (from 1) holds pattern bit c - p + 1, inverted p times.",
        "  // Two flops in each other's places hold the wrong bits at about every second shift.",
        "  task automatic check_flop(input int cycle, input int chain, input int position, input logic qn);",
        "    if (qn !== (pattern[chain][cycle - position + 1] ^ position[0])) begin",
        "      if (state_errors[chain] < 2)",
        '        $display("ERROR chain %0d: flop %0d holds %b after shift %0d", chain, position, qn, cycle);',
        "      state_errors[chain]++;",
        "    end",
        "  endtask",
        "",
        "  task automatic check_states(input int cycle);",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"    check_flop(cycle, {chain['index']}, {position}, dut.{escaped(flop)}.QN);")
    lines += ["  endtask", "", "  initial begin"]
    for chain in chains:
        bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        lines.append(f"    pattern[{chain['index']}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
        lines.append(f"    domain[{chain['index']}] = \"{chain['domain']}\";")
    lines += [
        f'    $display("scan bench: {len(chains)} chains, {cycles} shift cycles{", " + note if note else ""}");',
        "",
        "    // controllers reset in func mode, then held in shift with the resets released",
        "    #20 rst_core_n = 1'b1;",
        "    rst_fe_n = 1'b1;",
        "    rst_reg_n = 1'b1;",
        "    #20 test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    #40;",
        "",
        "    // shift: scan_in moves on the falling edge, scan_out is read before it",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      #5 scan_clk = 1'b1;",
        "      #5 scan_clk = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        if (cycle >= length[chain] - 1) begin",
        "          flush_bits[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ length[chain][0])) begin",
        "            if (flush_errors[chain] < 2)",
        '              $display("ERROR chain %0d: scan_out %b at shift %0d", chain, scan_out[chain], cycle);',
        "            flush_errors[chain]++;",
        "          end",
        "        end",
        f"      if (cycle >= CYCLES - {SNAPSHOTS})",
        "        check_states(cycle);",
        "    end",
        "",
        "    begin",
        "      failed = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (flush_errors[chain] != 0 || state_errors[chain] != 0)",
        "          failed++;",
        '        $display("chain %2d %-8s %3d flops, %s: flush %0d of %0d bits wrong, %0d flop states wrong  %s", chain, domain[chain],',
        '                 length[chain], length[chain][0] ? "inverting" : "true     ", flush_errors[chain], flush_bits[chain],',
        '                 state_errors[chain], flush_errors[chain] == 0 && state_errors[chain] == 0 ? "pass" : "FAIL");',
        "      end",
        "      if (failed == 0)",
        '        $display("SCAN PASS: %0d chains", CHAINS);',
        "      else",
        '        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);',
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="models of cells kept under their own name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="break_kind", choices=["cut", "swap"])
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    wrapped = {Path(cell).stem for cell in arguments.cells}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()

    # every scan flop of the netlist on one chain, once
    netlist_flops = {match.group(2).strip().lstrip("\\") for match in INSTANCE.finditer(text) if match.group(1) == FLOP}
    listed = Counter(flop for chain in chains for flop in chain["flops"])
    twice = [flop for flop, count in listed.items() if count > 1]
    missing = netlist_flops - set(listed)
    unknown = set(listed) - netlist_flops
    if twice or missing or unknown:
        sys.exit(f"SCAN FAIL: chain list against netlist: {len(missing)} scan flops on no chain, "
                 f"{len(twice)} listed twice, {len(unknown)} listed but not in the netlist")

    scan_inputs, note = break_chain(text, arguments.break_kind, chains)
    (out / "oba_scan.v").write_text(prepare_netlist(text, wrapped, scan_inputs))
    write_bench(chains, out / "scan_tb.sv", note)


main()
