// Register ring node
// Every flit leaves on ring_out one cycle after it arrives, and a request addressed to this
// node is answered in its own slot. CMD_GO queues a command in the command FIFO with the next
// sequence number. Results leave RESULT in sequence order, after a core reset first a FAILED
// result for every number still owed. A scan pointer reads each arriving result once, so a
// victim's parity error is in ERROR by the time its result counts as waiting.
module idt_ring_node (
    input clk_ring,
    input reset,
    input port_open,
    input core_in_reset,
    input core_reset_seen,

    input ring_in_valid,
    input [63:0] ring_in_data,
    output reg ring_out_valid,
    output reg [63:0] ring_out_data,

    output command_push,
    output [83:0] command_data,
    input command_full,

    output result_pop,
    input [4:0] result_count,
    input [19:0] result_head,
    output [3:0] result_peek_offset,
    input [34:20] result_peek
);

    /* verilator lint_off UNUSEDPARAM */
    `include "idt_hash_matrices.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [3:0] NODE_ADDRESS = 4'h1;
    localparam [31:0] NODE_ID = 32'h01D70001;

    // Opcodes
    localparam [3:0] WRITE_REQUEST = 4'd1;
    localparam [3:0] READ_REQUEST = 4'd2;
    localparam [3:0] WRITE_DONE = 4'd9;
    localparam [3:0] READ_DATA = 4'd10;
    localparam [3:0] BUSY = 4'd11;
    localparam [3:0] ERROR = 4'd12;

    // Register addresses
    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CMD_KEY = 8'h04;
    localparam [7:0] ADDRESS_CMD_ARG = 8'h08;
    localparam [7:0] ADDRESS_CMD_GO = 8'h0C;
    localparam [7:0] ADDRESS_KICK_LIMIT = 8'h10;
    localparam [7:0] ADDRESS_INJECT = 8'h14;
    localparam [7:0] ADDRESS_STATUS = 8'h18;
    localparam [7:0] ADDRESS_RESULT = 8'h1C;
    localparam [7:0] ADDRESS_ERROR = 8'h20;

    localparam [3:0] RESULT_FAILED = 4'd8;

    // Registers
    reg [31:0] command_key;
    reg [29:0] command_argument;
    reg [7:0] kick_limit;
    reg inject;
    reg tables_cleared;
    reg [7:0] next_sequence;
    reg [7:0] deliver_sequence;
    reg [7:0] failed_count;
    reg [4:0] scanned;
    reg error_set;
    reg [13:0] error_location;

    // Flit decode
    wire [3:0] opcode = ring_in_data[59:56];
    wire [7:0] address = ring_in_data[47:40];
    wire [31:0] write_data = ring_in_data[31:0];
    wire answer_flit = (opcode >= WRITE_DONE) & (opcode <= ERROR);
    wire request = ring_in_valid & (ring_in_data[63:60] == NODE_ADDRESS) & ~answer_flit & ~reset;
    wire write_request = request & (opcode == WRITE_REQUEST);
    wire read_request = request & (opcode == READ_REQUEST);

    wire hit_id = (address == ADDRESS_ID);
    wire hit_command_key = (address == ADDRESS_CMD_KEY);
    wire hit_command_argument = (address == ADDRESS_CMD_ARG);
    wire hit_command_go = (address == ADDRESS_CMD_GO);
    wire hit_kick_limit = (address == ADDRESS_KICK_LIMIT);
    wire hit_inject = (address == ADDRESS_INJECT);
    wire hit_status = (address == ADDRESS_STATUS);
    wire hit_result = (address == ADDRESS_RESULT);
    wire hit_error = (address == ADDRESS_ERROR);
    wire known_address = hit_id | hit_command_key | hit_command_argument | hit_command_go | hit_kick_limit |
                         hit_inject | hit_status | hit_result | hit_error;

    // Command launch
    wire [1:0] command_code = write_data[1:0];
    wire go = write_request & hit_command_go;
    // Sequence numbers count modulo 256, so at most 255 results may be owed at once.
    wire owed_full = (next_sequence + 8'd1) == deliver_sequence;
    wire go_refused = (command_code == 2'd0) | ~port_open;
    wire go_busy = ~go_refused & (command_full | owed_full);

    assign command_push = go & ~go_refused & ~go_busy;
    assign command_data = {next_sequence, kick_limit, inject, write_data[6:4], command_code, command_argument, command_key};

    // Result delivery
    wire [8:0] waiting_total = {1'b0, failed_count} + {4'd0, scanned};
    wire [4:0] waiting_shown = (waiting_total > 9'd31) ? 5'd31 : waiting_total[4:0];
    wire result_waiting = (failed_count != 8'd0) | (scanned != 5'd0);
    wire take_result = read_request & hit_result & result_waiting;
    wire take_failed = take_result & (failed_count != 8'd0);
    wire [31:0] result_word = take_failed ? {1'b1, 11'd0, 8'd0, RESULT_FAILED, deliver_sequence} :
                                            {1'b1, 11'd0, result_head[19:0]};
    wire [7:0] deliver_next = deliver_sequence + {7'd0, take_result};

    assign result_pop = take_result & ~take_failed & port_open;

    // Result scan
    wire scan_step = port_open & ({1'b0, scanned} < {1'b0, result_count});
    wire error_clear = write_request & hit_error & write_data[31];
    wire error_load = scan_step & result_peek[20] & (~error_set | error_clear);

    // The FIFO registers the peeked word, so it is given the offset that holds after this edge,
    // counted from the head before it: a pop moves the head and the count together.
    assign result_peek_offset = scanned[3:0] + {3'd0, scan_step};

    // Register reads
    // The FIFO's full flag compares pointers that the reset handshake clears one side at a
    // time, so it is shown only while the port is open.
    wire [31:0] status_word = {8'd0, next_sequence, 3'd0, waiting_shown, 4'd0, result_waiting,
                               command_full & port_open, tables_cleared, ~port_open};
    wire [31:0] error_word = {error_set, 8'd0, error_location, 9'd0};
    reg [31:0] read_word;

    always @* begin
        case (address)
            ADDRESS_ID: read_word = NODE_ID;
            ADDRESS_CMD_KEY: read_word = command_key;
            ADDRESS_CMD_ARG: read_word = {2'd0, command_argument};
            ADDRESS_KICK_LIMIT: read_word = {24'd0, kick_limit};
            ADDRESS_INJECT: read_word = {31'd0, inject};
            ADDRESS_STATUS: read_word = status_word;
            ADDRESS_RESULT: read_word = result_waiting ? result_word : 32'd0;
            ADDRESS_ERROR: read_word = error_word;
            default: read_word = 32'd0;
        endcase
    end

    // Answer
    reg [3:0] answer_opcode;
    reg [31:0] answer_data;

    always @* begin
        answer_opcode = ERROR;
        answer_data = 32'd0;
        if (read_request & known_address) begin
            answer_opcode = READ_DATA;
            answer_data = read_word;
        end else if (go) begin
            answer_opcode = go_refused ? ERROR : go_busy ? BUSY : WRITE_DONE;
            answer_data = (go_refused | go_busy) ? 32'd0 : {24'd0, next_sequence};
        end else if (write_request & known_address) begin
            answer_opcode = WRITE_DONE;
        end
    end

    always @(posedge clk_ring) begin
        if (reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 64'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= request ? {ring_in_data[63:60], answer_opcode, ring_in_data[55:40], 8'd0, answer_data} : ring_in_data;
        end
    end

    // Command registers
    always @(posedge clk_ring) begin
        if (reset) begin
            command_key <= 32'd0;
            command_argument <= 30'd0;
            kick_limit <= IDT_KICK_LIMIT_DEFAULT;
            inject <= 1'b0;
        end else if (write_request) begin
            if (hit_command_key)
                command_key <= write_data;
            if (hit_command_argument)
                command_argument <= write_data[29:0];
            if (hit_kick_limit)
                kick_limit <= write_data[7:0];
            if (hit_inject)
                inject <= write_data[0];
        end
    end

    // Sequence numbers and owed results
    // While the port is closed by a core reset, every number not yet delivered is owed as FAILED.
    always @(posedge clk_ring) begin
        if (reset) begin
            next_sequence <= 8'd0;
            deliver_sequence <= 8'd0;
            failed_count <= 8'd0;
            scanned <= 5'd0;
        end else begin
            if (command_push)
                next_sequence <= next_sequence + 8'd1;

            deliver_sequence <= deliver_next;

            if (~port_open)
                failed_count <= next_sequence - deliver_next;
            else if (take_failed)
                failed_count <= failed_count - 8'd1;

            if (~port_open)
                scanned <= 5'd0;
            else
                scanned <= scanned + {4'd0, scan_step} - {4'd0, result_pop};
        end
    end

    // Status and error
    // STATUS[1] takes the reset handshake's record while in reset, so a core reset that
    // overlapped the ring's own reset still shows after it.
    always @(posedge clk_ring) begin
        if (reset) begin
            tables_cleared <= core_reset_seen;
            error_set <= 1'b0;
            error_location <= 14'd0;
        end else begin
            tables_cleared <= core_in_reset | (tables_cleared & ~(write_request & hit_status & write_data[1]));
            error_set <= error_load | (error_set & ~error_clear);
            if (error_load)
                error_location <= result_peek[34:21];
        end
    end

endmodule
