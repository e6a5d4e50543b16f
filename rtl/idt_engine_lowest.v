// Index of the lowest set bit, as a balanced tree of two-way selects with registered outputs
module idt_engine_lowest #(
    parameter LEVELS = 5
) (
    input clk_core,
    input reset,
    input [(1 << LEVELS) - 1:0] bits,
    output reg found,
    output reg [LEVELS - 1:0] index
);

    localparam WIDTH = 1 << LEVELS;

    // Level L holds WIDTH >> L nodes, each with a found flag and an L-bit index
    genvar level;
    genvar node;
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
            wire [(WIDTH >> level) - 1:0] node_found;
            wire [(WIDTH >> level) * level - 1:0] node_index;

            for (node = 0; node < (WIDTH >> level); node = node + 1) begin : g_node
                if (level == 1) begin : g_leaf
                    assign node_found[node] = bits[2 * node] | bits[2 * node + 1];
                    assign node_index[node] = ~bits[2 * node];
                end else begin : g_pair
                    wire low_found = g_level[level - 1].node_found[2 * node];
                    wire high_found = g_level[level - 1].node_found[2 * node + 1];
                    wire [level - 2:0] low_index = g_level[level - 1].node_index[2 * node * (level - 1) +: level - 1];
                    wire [level - 2:0] high_index = g_level[level - 1].node_index[(2 * node + 1) * (level - 1) +: level - 1];

                    assign node_found[node] = low_found | high_found;
                    assign node_index[node * level +: level] = low_found ? {1'b0, low_index} : {1'b1, high_index};
                end
            end
        end
    endgenerate

    // Result register
    always @(posedge clk_core) begin
        if (reset) begin
            found <= 1'b0;
            index <= {LEVELS{1'b0}};
        end else begin
            found <= g_level[LEVELS].node_found[0];
            index <= g_level[LEVELS].node_index;
        end
    end

endmodule
