// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SHIFT_PERIOD = 10.0;

    // CHAINS, SHIFT_CYCLES, chain_length() and chain_inverts(), from the traced netlist
    `include "chains.vh"

    reg shift_clock = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Every clock input on shift_clock and every other input low
    `include "dut.vh"

    always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

    // Patterns
    // Each chain gets a walking one at its own position, then alternating bits, then a
    // pseudo-random run from its own seed, so that neither a short chain nor two swapped chains
    // can match.
    reg [SHIFT_CYCLES-1:0] patterns [0:CHAINS-1];
    reg [15:0] lfsr;
    integer chain;
    integer cycle;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr = 16'hace1 ^ chain[15:0];
            for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
                if (cycle < 32)
                    patterns[chain][cycle] = (cycle == 4 + chain);
                else if (cycle < 64)
                    patterns[chain][cycle] = cycle[0];
                else begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    patterns[chain][cycle] = lfsr[0];
                end
            end
        end
    end

    // Shift and compare
    // A bit driven before edge n leaves the last flop of a chain of length L after edge
    // n + L - 1, where it is sampled at the falling edge.
    integer errors = 0;
    integer compared [0:CHAINS-1];
    integer first;
    reg expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            compared[chain] = 0;
        @(negedge shift_clock);
        for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = patterns[chain][cycle];
            @(negedge shift_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                first = cycle - chain_length(chain) + 1;
                if (first >= 0) begin
                    expected = patterns[chain][first] ^ chain_inverts(chain);
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("SCAN_SHIFT chain %0d: bit %0d left as %b after edge %0d, expected %b", chain, first, scan_out[chain], cycle + 1, expected);
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("SCAN_SHIFT chain %0d: %0d flops, %0s, %0d bits compared", chain, chain_length(chain), chain_inverts(chain) ? "inverting" : "not inverting", compared[chain]);
        if (errors == 0)
            $display("SCAN_SHIFT PASS");
        else
            $display("SCAN_SHIFT FAIL: %0d bits wrong", errors);
        $finish;
    end

endmodule
