// Reset handshake of one side of the clock crossing
// A side in reset closes its FIFO ports, raises req, and clears its pointers only once the
// other side has closed its own ports and answered with ack. A side that sees the other's req
// while open closes, clears its pointers at once and holds ack until it has reopened or its own
// reset arrives. Each side reopens when the other is out of reset and its ack is low, and a
// side that was closed by the other also waits until every pointer it sees is zero.
module idt_reset_handshake (
    input clk,
    input pin_reset,
    input hold,
    input other_req_async,
    input other_ack_async,
    input pointers_zero,
    output port_open,
    output clear_pointers,
    output other_in_reset,
    output reg req,
    output reg ack,
    output reg logic_reset,
    output reg clear_reset,
    output reg other_reset_seen
);

    localparam [1:0] OPEN = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] HELD = 2'd2;
    localparam [1:0] RELEASE = 2'd3;

    // Other side
    wire [1:0] other_sync;

    idt_sync #(
        .WIDTH(2)
    ) u_sync (
        .clk(clk),
        .async_in({other_ack_async, other_req_async}),
        .sync_out(other_sync)
    );

    wire other_req = other_sync[0];
    wire other_ack = other_sync[1];

    // State
    reg [1:0] state;
    reg pending;
    reg closed_by_other;
    reg [1:0] state_next;
    reg pending_next;
    reg closed_by_other_next;

    // A reset that arrives while the other side still acknowledges our last request waits in
    // pending, because a stale ack would let us clear our pointers while the other side is open.
    // Pending also ends a closure by the other side, so that an ack we hold for it falls. Both
    // sides can power up in RELEASE, each holding an ack for the other, and would otherwise wait
    // for ever.
    always @* begin
        state_next = state;
        pending_next = 1'b0;
        closed_by_other_next = closed_by_other;
        case (state)
            OPEN: begin
                if (pin_reset) begin
                    state_next = REQUEST;
                    closed_by_other_next = 1'b0;
                end else if (other_req) begin
                    state_next = RELEASE;
                    closed_by_other_next = 1'b1;
                end
            end
            REQUEST: begin
                closed_by_other_next = 1'b0;
                if (~pin_reset & other_ack & pointers_zero)
                    state_next = HELD;
            end
            HELD: begin
                closed_by_other_next = 1'b0;
                if (pin_reset)
                    state_next = REQUEST;
                else if (~hold)
                    state_next = RELEASE;
            end
            RELEASE: begin
                if (pin_reset | pending) begin
                    if (other_ack) begin
                        pending_next = 1'b1;
                        closed_by_other_next = 1'b0;
                    end else begin
                        state_next = REQUEST;
                        closed_by_other_next = 1'b0;
                    end
                end else if (~other_req & ~other_ack & (~closed_by_other | pointers_zero)) begin
                    state_next = OPEN;
                end
            end
            default: begin
                state_next = REQUEST;
                closed_by_other_next = 1'b0;
            end
        endcase
    end

    // Own reset round, from the pin until the other side has seen our req fall
    wire request_next = (state_next == REQUEST) | (state_next == HELD);
    wire round_next = pin_reset | pending_next | request_next | ((state_next == RELEASE) & ~closed_by_other_next & other_ack);

    always @(posedge clk) begin
        state <= state_next;
        pending <= pending_next;
        closed_by_other <= closed_by_other_next;
        req <= request_next;
        ack <= (state_next != OPEN) & (other_req | (ack & closed_by_other_next));
        logic_reset <= round_next;
        clear_reset <= pin_reset | pending_next | (state_next == REQUEST);
        if (round_next)
            other_reset_seen <= (other_reset_seen & logic_reset) | other_req;
    end

    // Outputs
    assign port_open = (state == OPEN);
    assign clear_pointers = ((state == OPEN) & ~pin_reset & other_req) | ((state == REQUEST) & other_ack);
    assign other_in_reset = other_req;

endmodule
