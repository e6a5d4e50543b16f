// Four-state reset check of idt_top
`timescale 1ns/1ps

module idt_top_reset_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RING_PERIOD = 10.0;
    localparam real RING_PHASE = 3.3;
    localparam CORE_RESET_CYCLES = 4;
    localparam RING_RESET_CYCLES = 4;
    localparam POWER_UP_CYCLES = 20;
    localparam RUN_CYCLES = 700;

    // Each pin reset passes two synchronizer stages, the pipeline register and the handshake
    // register before it reaches the output registers, so the outputs must be known from the
    // fifth edge after the first one that samples the pin low.
    localparam KNOWN_AFTER = 5;

    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'bx;
    reg rst_ring_n = 1'bx;
    reg [7:0] ig_valid = 8'd0;
    reg [1023:0] ig_hdr = 1024'd0;

    wire [7:0] ig_ready;
    wire [7:0] eg_valid;
    wire [1023:0] eg_hdr;
    wire [7:0] eg_miss;
    wire [7:0] eg_perr;
    wire ring_out_valid;
    wire [63:0] ring_out_data;
    wire [17:0] scan_out;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end

    idt_top dut (
        .clk_core(clk_core),
        .clk_ring(clk_ring),
        .rst_core_n(rst_core_n),
        .rst_ring_n(rst_ring_n),
        .ig0_valid(ig_valid[0]),
        .ig0_hdr(ig_hdr[127:0]),
        .ig0_ready(ig_ready[0]),
        .ig1_valid(ig_valid[1]),
        .ig1_hdr(ig_hdr[255:128]),
        .ig1_ready(ig_ready[1]),
        .ig2_valid(ig_valid[2]),
        .ig2_hdr(ig_hdr[383:256]),
        .ig2_ready(ig_ready[2]),
        .ig3_valid(ig_valid[3]),
        .ig3_hdr(ig_hdr[511:384]),
        .ig3_ready(ig_ready[3]),
        .ig4_valid(ig_valid[4]),
        .ig4_hdr(ig_hdr[639:512]),
        .ig4_ready(ig_ready[4]),
        .ig5_valid(ig_valid[5]),
        .ig5_hdr(ig_hdr[767:640]),
        .ig5_ready(ig_ready[5]),
        .ig6_valid(ig_valid[6]),
        .ig6_hdr(ig_hdr[895:768]),
        .ig6_ready(ig_ready[6]),
        .ig7_valid(ig_valid[7]),
        .ig7_hdr(ig_hdr[1023:896]),
        .ig7_ready(ig_ready[7]),
        .eg0_valid(eg_valid[0]),
        .eg0_hdr(eg_hdr[127:0]),
        .eg0_miss(eg_miss[0]),
        .eg0_perr(eg_perr[0]),
        .eg1_valid(eg_valid[1]),
        .eg1_hdr(eg_hdr[255:128]),
        .eg1_miss(eg_miss[1]),
        .eg1_perr(eg_perr[1]),
        .eg2_valid(eg_valid[2]),
        .eg2_hdr(eg_hdr[383:256]),
        .eg2_miss(eg_miss[2]),
        .eg2_perr(eg_perr[2]),
        .eg3_valid(eg_valid[3]),
        .eg3_hdr(eg_hdr[511:384]),
        .eg3_miss(eg_miss[3]),
        .eg3_perr(eg_perr[3]),
        .eg4_valid(eg_valid[4]),
        .eg4_hdr(eg_hdr[639:512]),
        .eg4_miss(eg_miss[4]),
        .eg4_perr(eg_perr[4]),
        .eg5_valid(eg_valid[5]),
        .eg5_hdr(eg_hdr[767:640]),
        .eg5_miss(eg_miss[5]),
        .eg5_perr(eg_perr[5]),
        .eg6_valid(eg_valid[6]),
        .eg6_hdr(eg_hdr[895:768]),
        .eg6_miss(eg_miss[6]),
        .eg6_perr(eg_perr[6]),
        .eg7_valid(eg_valid[7]),
        .eg7_hdr(eg_hdr[1023:896]),
        .eg7_miss(eg_miss[7]),
        .eg7_perr(eg_perr[7]),
        .ring_in_valid(1'b0),
        .ring_in_data(64'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .scan_in(18'd0),
        .scan_out(scan_out)
    );

    // Edge counts and check windows
    integer core_edges = 0;
    integer ring_edges = 0;
    integer core_reset_edge = -1;
    integer ring_reset_edge = -1;
    integer errors = 0;
    integer port;
    integer lane;
    integer ready_edge [0:7];
    integer received [0:7];
    reg [7:0] sent = 8'd0;
    reg core_checking = 1'b0;
    reg ring_checking = 1'b0;
    reg unknown_start = 1'b0;

    initial begin
        for (port = 0; port < 8; port = port + 1) begin
            ready_edge[port] = -1;
            received[port] = 0;
        end
    end

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
        if (rst_core_n === 1'b0 && core_reset_edge < 0)
            core_reset_edge = core_edges;
        core_checking = core_reset_edge > 0 && core_edges >= core_reset_edge + KNOWN_AFTER;
    end

    always @(posedge clk_ring) begin
        ring_edges = ring_edges + 1;
        if (rst_ring_n === 1'b0 && ring_reset_edge < 0)
            ring_reset_edge = ring_edges;
        ring_checking = ring_reset_edge > 0 && ring_edges >= ring_reset_edge + KNOWN_AFTER;
    end

    task report_unknown(input string name, input integer edge_count, input integer reset_edge);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("RESET_X %0s unknown after edge %0d, %0d edges after the first that sampled its reset low", name, edge_count, edge_count - reset_edge);
        end
    endtask

    // Core outputs, mid-cycle
    always @(negedge clk_core) begin
        if (core_edges == 1)
            unknown_start = ^{ig_ready, eg_valid} === 1'bx;
        if (core_checking) begin
            for (port = 0; port < 8; port = port + 1) begin
                if (^ig_ready[port] === 1'bx) report_unknown($sformatf("ig%0d_ready", port), core_edges, core_reset_edge);
                if (^eg_valid[port] === 1'bx) report_unknown($sformatf("eg%0d_valid", port), core_edges, core_reset_edge);
                if (^eg_miss[port] === 1'bx) report_unknown($sformatf("eg%0d_miss", port), core_edges, core_reset_edge);
                if (^eg_perr[port] === 1'bx) report_unknown($sformatf("eg%0d_perr", port), core_edges, core_reset_edge);
                if (eg_valid[port] === 1'b1) begin
                    received[port] = received[port] + 1;
                    if (^eg_hdr[port * 128 +: 128] === 1'bx) report_unknown($sformatf("eg%0d_hdr", port), core_edges, core_reset_edge);
                end
                if (ig_ready[port] === 1'b1 && ready_edge[port] < 0)
                    ready_edge[port] = core_edges;
            end
        end
    end

    // Ring output, mid-cycle
    always @(negedge clk_ring)
        if (ring_checking && ^ring_out_valid === 1'bx)
            report_unknown("ring_out_valid", ring_edges, ring_reset_edge);

    // Pin resets, asserted together after power-up
    initial begin
        repeat (POWER_UP_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
    end

    initial begin
        repeat (POWER_UP_CYCLES) @(negedge clk_core);
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
    end

    // One header on each port once its ready is high
    // igN_ready is a register, so its value at the falling edge decides the next transfer.
    always @(negedge clk_core) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            ig_valid[lane] = 1'b0;
            if (!sent[lane] && ig_ready[lane] === 1'b1 && rst_core_n === 1'b1) begin
                ig_valid[lane] = 1'b1;
                ig_hdr[lane * 128 +: 128] = {lane[7:0], 120'h23_4567_89ab_cdef_0f1e_2d3c_4b5a_6978};
                sent[lane] = 1'b1;
            end
        end
    end

    // Verdict
    initial begin
        repeat (RUN_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        if (!unknown_start) begin
            $display("RESET_X the outputs were known before reset, so the start was not unknown");
            errors = errors + 1;
        end
        for (port = 0; port < 8; port = port + 1) begin
            if (ready_edge[port] < 0) begin
                $display("RESET_X ig%0d_ready never rose", port);
                errors = errors + 1;
            end else if (port == 0) begin
                $display("RESET_X ig0_ready rose after edge %0d, %0d edges after the first that sampled rst_core_n low", ready_edge[0], ready_edge[0] - core_reset_edge);
            end
            if (received[port] != 1) begin
                $display("RESET_X port %0d: header sent %0d, received %0d", port, sent[port], received[port]);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("RESET_X PASS idt_top");
        else
            $display("RESET_X FAIL idt_top: %0d errors", errors);
        $finish;
    end

endmodule
