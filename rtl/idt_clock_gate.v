// Clock gate, forced open by scan_en
module idt_clock_gate (
    input clk,
    input enable,
    input scan_en,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
