// Pin reset synchronizer and pipeline
module idt_reset_sync (
    input clk,
    input reset_n_pin,
    output reg reset
);

    wire reset_n_sync;
    reg reset_n_pipe;

    idt_sync u_sync (
        .clk(clk),
        .async_in(reset_n_pin),
        .sync_out(reset_n_sync)
    );

    always @(posedge clk) begin
        reset_n_pipe <= reset_n_sync;
        reset <= ~reset_n_pipe;
    end

endmodule
