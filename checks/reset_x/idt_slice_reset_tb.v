// Four-state reset check of idt_slice
`timescale 1ns/1ps

module idt_slice_reset_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam RESET_CYCLES = 2;
    localparam POWER_UP_CYCLES = 3;
    localparam RUN_CYCLES = 320;

    // The ready and valid outputs are registered with rst_n in their input cone, so they must
    // be known right after the first edge that samples rst_n low.
    localparam KNOWN_AFTER = 0;

    reg clk_core = 1'b0;
    reg rst_n = 1'bx;
    reg in_valid = 1'b0;
    reg [127:0] in_hdr = 128'd0;

    wire in_ready;
    wire out_valid;
    wire [127:0] out_hdr;
    wire out_miss;
    wire out_perr;
    wire upd_ready;
    wire upd_rsp_valid;
    wire [127:0] upd_rsp_data;
    wire [1:0] scan_out;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    idt_slice dut (
        .clk_core(clk_core),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_hdr(in_hdr),
        .in_ready(in_ready),
        .out_valid(out_valid),
        .out_hdr(out_hdr),
        .out_miss(out_miss),
        .out_perr(out_perr),
        .upd_valid(1'b0),
        .upd_ready(upd_ready),
        .upd_op(3'd0),
        .upd_way(1'b0),
        .upd_bucket(9'd0),
        .upd_slot(1'b0),
        .upd_index(6'd0),
        .upd_data(64'd0),
        .upd_rsp_valid(upd_rsp_valid),
        .upd_rsp_data(upd_rsp_data),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

    // Edge count and check window
    integer edges = 0;
    integer reset_edge = -1;
    integer errors = 0;
    integer ready_edge = -1;
    integer sent = 0;
    integer received = 0;
    reg checking = 1'b0;
    reg unknown_start = 1'b0;

    always @(posedge clk_core) begin
        edges = edges + 1;
        if (rst_n === 1'b0 && reset_edge < 0)
            reset_edge = edges;
        checking = reset_edge > 0 && edges >= reset_edge + KNOWN_AFTER;
    end

    task report_unknown(input string name);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("RESET_X %0s unknown after edge %0d, %0d edges after the first that sampled rst_n low", name, edges, edges - reset_edge);
        end
    endtask

    // Control outputs, mid-cycle
    always @(negedge clk_core) begin
        if (edges == 1)
            unknown_start = ^{in_ready, out_valid} === 1'bx;
        if (checking) begin
            if (^in_ready === 1'bx) report_unknown("in_ready");
            if (^out_valid === 1'bx) report_unknown("out_valid");
            if (^out_miss === 1'bx) report_unknown("out_miss");
            if (^out_perr === 1'bx) report_unknown("out_perr");
            if (^upd_ready === 1'bx) report_unknown("upd_ready");
            if (^upd_rsp_valid === 1'bx) report_unknown("upd_rsp_valid");
            if (out_valid === 1'b1) begin
                received = received + 1;
                if (^out_hdr === 1'bx) report_unknown("out_hdr");
            end
            if (in_ready === 1'b1 && ready_edge < 0)
                ready_edge = edges;
        end
    end

    // Stimulus
    initial begin
        repeat (POWER_UP_CYCLES) @(negedge clk_core);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_n = 1'b1;

        // One header once the walk is done
        // in_ready is a register, so its value at the falling edge decides the next transfer.
        @(negedge clk_core);
        while (in_ready !== 1'b1)
            @(negedge clk_core);
        in_valid = 1'b1;
        in_hdr = 128'h0123_4567_89ab_cdef_0f1e_2d3c_4b5a_6978;
        sent = 1;
        @(negedge clk_core);
        in_valid = 1'b0;
    end

    // Verdict
    initial begin
        repeat (RUN_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        if (!unknown_start) begin
            $display("RESET_X the outputs were known before reset, so the start was not unknown");
            errors = errors + 1;
        end
        if (ready_edge < 0) begin
            $display("RESET_X in_ready never rose");
            errors = errors + 1;
        end else begin
            $display("RESET_X in_ready rose after edge %0d, %0d edges after the first that sampled rst_n low", ready_edge, ready_edge - reset_edge);
        end
        if (sent != 1 || received != 1) begin
            $display("RESET_X header sent %0d, received %0d", sent, received);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("RESET_X PASS idt_slice");
        else
            $display("RESET_X FAIL idt_slice: %0d errors", errors);
        $finish;
    end

endmodule
