// One 256x64 table macro
module idt_ram_256x64 (
    input clk,
    input scan_en,
    input enable,
    input write_enable,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    // The address and data pins are driven by flops that toggle during scan shift, so the
    // macro is held idle then. Otherwise a shift would overwrite table words.
    wire macro_enable = enable & ~scan_en;
    wire macro_write = write_enable & ~scan_en;

    fakeram_256x64 u_macro (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(macro_write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(macro_enable)
    );

endmodule
