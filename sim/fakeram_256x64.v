// Simulation model of the fakeram_256x64 macro with a plain overwrite on write
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input [7:0] addr_in,
    input we_in,
    input [63:0] wd_in,
    input clk,
    input ce_in
);

    reg [63:0] mem [0:255];

    // A read and a write to one address at one edge return the old word. The output
    // goes unknown at every edge without ce_in, as the kit's model does.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
