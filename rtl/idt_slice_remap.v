// Requester-ID remap table, 64 words of 16 bits
module idt_slice_remap (
    input clk_core,
    input scan_en,
    input clear,
    input write,
    input [5:0] write_index,
    input [15:0] write_data,
    input [5:0] read_index,
    output [15:0] read_word
);

    wire [16*64-1:0] words;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : word
            localparam [5:0] WORD = i;
            wire word_clk;
            reg [15:0] value;

            idt_clock_gate u_clock_gate (
                .clk(clk_core),
                .enable(clear | (write & (write_index == WORD))),
                .scan_en(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk)
                value <= write_data;

            assign words[16*i +: 16] = value;
        end
    endgenerate

    assign read_word = words[16*read_index +: 16];

endmodule
