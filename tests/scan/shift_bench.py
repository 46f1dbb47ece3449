#!/usr/bin/env python3
"""Write the scan shift testbench for a netlist from its chain list."""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"length": int(fields[2]), "inverted": int(fields[3]), "flops": []})
            elif fields[0] == "flop":
                chains[-1]["flops"].append((fields[1].replace("\\", ""), int(fields[2])))
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit("chain %d lists %d of %d flops" % (number, len(chain["flops"]), chain["length"]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains")
    parser.add_argument("--extra", type=int, default=256, help="cycles shifted past the longest chain")
    # Every flop is checked in each of the last 256 cycles, once the longest
    # chain is full. With 32, two flops a third and two thirds along a chain
    # that trade places (the demo's swap) held equal values throughout the
    # window on run 015's netlist, and the swap went unseen.
    parser.add_argument("--window", type=int, default=256, help="final cycles in which every flop is checked")
    arguments = parser.parse_args()
    chains = read_chains(arguments.chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.extra
    if arguments.window > arguments.extra:
        sys.exit("the window can't start before the longest chain is full")
    out = sys.stdout.write

    out("`timescale 1ns / 10ps\n")
    out("module scan_shift_tb;\n\n")
    out("  localparam int CHAINS = %d;\n" % len(chains))
    out("  localparam int CYCLES = %d;\n" % cycles)
    out("  localparam int WINDOW = %d;\n" % arguments.window)
    out("  localparam int LONGEST = %d;\n\n" % longest)

    out("  // Shift mode: 100 MHz on both clocks, scan_en high, functional inputs low\n")
    out("  reg clk = 1'b0;\n  reg scan_en = 1'b1;\n  reg [7:0] scan_in = 8'h00;\n  wire [7:0] scan_out;\n")
    out("  always #5 clk = ~clk;\n\n")
    out("  fru dut (\n")
    out("    .clk (clk), .s_axil_aclk (clk), .rst_n (1'b0), .s_axil_aresetn (1'b0),\n")
    out("    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),\n")
    out("    .s_axis_tdata (256'd0), .s_axis_tkeep (32'd0), .s_axis_tuser (1'b0), .s_axis_tlast (1'b0),\n")
    out("    .s_axis_tvalid (1'b0), .s_axis_tready (), .m_axis_tdata (), .m_axis_tkeep (), .m_axis_tuser (),\n")
    out("    .m_axis_tlast (), .m_axis_tvalid (), .m_axis_tready (1'b0),\n")
    out("    .s_axil_awaddr (12'd0), .s_axil_awvalid (1'b0), .s_axil_awready (), .s_axil_wdata (32'd0),\n")
    out("    .s_axil_wstrb (4'd0), .s_axil_wvalid (1'b0), .s_axil_wready (), .s_axil_bresp (),\n")
    out("    .s_axil_bvalid (), .s_axil_bready (1'b0), .s_axil_araddr (12'd0), .s_axil_arvalid (1'b0),\n")
    out("    .s_axil_arready (), .s_axil_rdata (), .s_axil_rresp (), .s_axil_rvalid (), .s_axil_rready (1'b0)\n")
    out("  );\n\n")

    # Chain order from the placed database: the flop at position k (from 1)
    # holds the bit shifted in k cycles ago, inverted where its parity is 1
    out("  // Chain order and inversions from the placed database\n")
    for number, chain in enumerate(chains):
        length = chain["length"]
        parity = "".join(str(flop[1]) for flop in reversed(chain["flops"]))
        out("  localparam int LENGTH_%d = %d;\n" % (number, length))
        out("  localparam bit OUT_INVERTED_%d = 1'b%d;\n" % (number, chain["inverted"]))
        out("  localparam bit [%d:1] PARITY_%d = %d'b%s;\n" % (length, number, length, parity))
        out("  wire [%d:1] state_%d;\n" % (length, number))
        for position, (name, _) in enumerate(chain["flops"], start=1):
            out("  assign state_%d[%d] = dut.\\%s .QN;\n" % (number, position, name))
        out("\n")

    out("  reg pattern [CHAINS][CYCLES];\n")
    out("  reg [CYCLES-1:0] observed [CHAINS];\n")
    out("  integer errors = 0;\n  integer cycle;\n  integer chain;\n  integer position;\n  integer delay;\n")
    out("  integer misses;\n  integer flipped;\n  integer seed;\n  integer run;\n  reg level;\n\n")

    out("  task automatic check_states(input integer now);\n")
    for number, chain in enumerate(chains):
        out("    misses = 0;\n")
        out("    for (position = 1; position <= LENGTH_%d; position = position + 1) begin\n" % number)
        out("      if (state_%d[position] !== (pattern[%d][now - position] ^ PARITY_%d[position])) begin\n"
            % (number, number, number))
        out("        if (misses < 3) $display(\"MISMATCH chain %d flop %%0d after cycle %%0d holds %%b, expected %%b\",\n"
            % number)
        out("                                 position, now, state_%d[position], pattern[%d][now - position] ^ PARITY_%d[position]);\n"
            % (number, number, number))
        out("        misses = misses + 1;\n")
        out("      end\n    end\n")
        out("    errors = errors + misses;\n")
    out("  endtask\n\n")

    lengths = ", ".join("LENGTH_%d" % number for number in range(len(chains)))
    inverted = ", ".join("OUT_INVERTED_%d" % number for number in range(len(chains)))
    out("  integer lengths [CHAINS] = '{%s};\n" % lengths)
    out("  bit inverted [CHAINS] = '{%s};\n\n" % inverted)

    out("  initial begin\n")
    out("    seed = 1;\n")
    out("    void'($value$plusargs(\"seed=%d\", seed));\n")
    out("    // Random bits for the part that reaches scan_out, then runs of 8 to\n")
    out("    // 135 equal bits, so the chain holds a pattern with few toggles at the end\n")
    out("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin\n")
    out("      level = 1'b0;\n")
    out("      run = 0;\n")
    out("      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin\n")
    out("        if (cycle < CYCLES - LONGEST + 8) begin\n")
    out("          pattern[chain][cycle] = $random(seed);\n")
    out("        end else begin\n")
    out("          if (run == 0) begin\n")
    out("            level = !level;\n")
    out("            run = 8 + ($random(seed) & 127);\n")
    out("          end\n")
    out("          pattern[chain][cycle] = level;\n")
    out("          run = run - 1;\n")
    out("        end\n")
    out("      end\n")
    out("    end\n")
    out("    // Bit m goes in after edge m and comes out after edge m + length\n")
    out("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin\n")
    out("      @(negedge clk);\n")
    out("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin\n")
    out("        observed[chain][cycle] = scan_out[chain];\n")
    out("        scan_in[chain] = pattern[chain][cycle];\n")
    out("      end\n")
    out("      if (cycle >= CYCLES - WINDOW) check_states(cycle);\n")
    out("      if (cycle % 500 == 0) begin\n        $display(\"shift: cycle %0d\", cycle);\n        $fflush;\n      end\n")
    out("    end\n\n")
    out("    // Output of each chain against the pattern delayed by its length\n")
    out("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin\n")
    out("      misses = 0;\n")
    out("      for (cycle = lengths[chain]; cycle < CYCLES; cycle = cycle + 1)\n")
    out("        if (observed[chain][cycle] !== (pattern[chain][cycle - lengths[chain]] ^ inverted[chain])) misses = misses + 1;\n")
    out("      if (misses == 0) begin\n")
    out("        $display(\"chain %0d: %0d flops, scan_out matches over %0d cycles\", chain, lengths[chain], CYCLES - lengths[chain]);\n")
    out("      end else begin\n")
    out("        errors = errors + misses;\n")
    out("        $display(\"MISMATCH chain %0d: %0d of %0d scan_out bits differ for a chain of %0d flops\",\n")
    out("                 chain, misses, CYCLES - lengths[chain], lengths[chain]);\n")
    out("        // The shift length that the output shows, if any\n")
    out("        // (compared on the first 64 random bits, which only leave at that delay)\n")
    out("        for (delay = 1; delay < CYCLES - 64; delay = delay + 1) begin\n")
    out("          misses = 0;\n")
    out("          flipped = 0;\n")
    out("          for (cycle = 0; cycle < 64; cycle = cycle + 1) begin\n")
    out("            if (observed[chain][delay + cycle] !== pattern[chain][cycle]) misses = misses + 1;\n")
    out("            if (observed[chain][delay + cycle] !== !pattern[chain][cycle]) flipped = flipped + 1;\n")
    out("          end\n")
    out("          if (misses == 0 || flipped == 0)\n")
    out("            $display(\"  chain %0d: scan_out follows scan_in %0s after %0d cycles\", chain,\n")
    out("                     misses == 0 ? \"as is\" : \"inverted\", delay);\n")
    out("        end\n")
    out("      end\n")
    out("    end\n\n")
    out("    if (errors == 0) $display(\"SCAN PASS: %0d chains, %0d cycles\", CHAINS, CYCLES);\n")
    out("    else $display(\"SCAN FAIL: %0d mismatches\", errors);\n")
    out("    $finish;\n")
    out("  end\n\n")
    out("endmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
