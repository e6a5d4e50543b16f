// Two-register synchronizer
module idt_sync #(
    parameter WIDTH = 1
) (
    input clk,
    input [WIDTH-1:0] async_in,
    output reg [WIDTH-1:0] sync_out
);

    // No reset here. The reset handshake has to see the other side while this side is in
    // reset, and the pin reset synchronizer samples the pin itself.
    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        first_stage <= async_in;
        sync_out <= first_stage;
    end

endmodule
