// Stash of the slice, compared against the lookup key in one cycle.
// Every entry is a 64-bit register behind its own clock gate, written with the update data
// or with zero for stash_clear and reset. All entries are compared at once, and the first
// good match in slot order is picked by a balanced tree of two-way selects, so the depth
// grows with the log of the stash depth and not with the entry count.
module idt_slice_stash #(
    parameter STASH_DEPTH = 30
) (
    input clk_core,
    input scan_en,
    input clear,
    input write,
    input read,
    input [5:0] index,
    input [63:0] write_data,
    input [35:0] key,
    output hit,
    output parity_fail,
    output [25:0] payload,
    output [31:0] match,
    output [31:0] match_fail,
    output [31:0] valid,
    output [63:0] read_data
);

    // Leaves of the select tree, a power of two above the largest legal depth (30)
    localparam LEAVES = 32;

    wire [STASH_DEPTH-1:0] slot_match;
    wire [STASH_DEPTH-1:0] slot_fail;
    wire [STASH_DEPTH-1:0] slot_valid;
    wire [2*LEAVES-2:0] node_good;
    wire [26*(2*LEAVES-1)-1:0] node_payload;
    wire [64*(STASH_DEPTH+1)-1:0] read_chain;

    assign read_chain[63:0] = 64'd0;

    genvar i;
    generate
        for (i = 0; i < STASH_DEPTH; i = i + 1) begin : slot
            localparam [5:0] SLOT = i;
            wire selected = (index == SLOT);
            wire slot_clk;
            reg [63:0] entry;

            // Entry write
            idt_clock_gate u_clock_gate (
                .clk(clk_core),
                .enable(clear | (write & selected)),
                .scan_en(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk)
                entry <= write_data;

            // Key compare and parity
            assign slot_valid[i] = entry[36];
            assign slot_match[i] = entry[36] & ~|(entry[35:0] ^ key);
            assign slot_fail[i] = ^entry;

            // Leaf of the select tree
            assign node_good[LEAVES-1+i] = slot_match[i] & ~slot_fail[i];
            assign node_payload[26*(LEAVES-1+i) +: 26] = entry[62:37];

            // Stash read
            assign read_chain[64*(i+1) +: 64] = read_chain[64*i +: 64] | (entry & {64{read & selected}});
        end

        // Leaves above the stash depth never match
        for (i = STASH_DEPTH; i < LEAVES; i = i + 1) begin : unused_leaf
            assign node_good[LEAVES-1+i] = 1'b0;
            assign node_payload[26*(LEAVES-1+i) +: 26] = 26'd0;
        end

        // First good match, lower slots winning
        for (i = 0; i < LEAVES - 1; i = i + 1) begin : node
            assign node_good[i] = node_good[2*i+1] | node_good[2*i+2];
            assign node_payload[26*i +: 26] = node_good[2*i+1] ? node_payload[26*(2*i+1) +: 26] : node_payload[26*(2*i+2) +: 26];
        end
    endgenerate

    // Lookup result
    assign hit = node_good[0];
    assign payload = node_payload[25:0];
    assign parity_fail = |(slot_match & slot_fail);

    // Probe vectors and stash read
    assign match = {{(32-STASH_DEPTH){1'b0}}, slot_match};
    assign match_fail = {{(32-STASH_DEPTH){1'b0}}, slot_match & slot_fail};
    assign valid = {{(32-STASH_DEPTH){1'b0}}, slot_valid};
    assign read_data = read_chain[64*STASH_DEPTH +: 64];

endmodule
