// Bucket compare and outcome merge of L3
module idt_slice_match (
    input [127:0] bucket0,
    input [127:0] bucket1,
    input [35:0] key,
    input stash_hit,
    input stash_parity_fail,
    input [25:0] stash_payload,
    output hit,
    output parity_fail,
    output [25:0] payload,
    output [15:0] probe_result
);

    // Slot n is way n/2, slot n%2
    wire [255:0] slots = {bucket1, bucket0};
    wire [3:0] slot_valid;
    wire [3:0] slot_match;
    wire [3:0] slot_fail;
    wire [3:0] slot_good;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : slot
            wire [63:0] entry = slots[64*n +: 64];

            assign slot_valid[n] = entry[36];
            assign slot_match[n] = entry[36] & ~|(entry[35:0] ^ key);
            assign slot_fail[n] = ^entry;
            assign slot_good[n] = slot_match[n] & ~slot_fail[n];
        end
    endgenerate

    // Any failing copy of the key turns the lookup into a miss
    assign parity_fail = |(slot_match & slot_fail) | stash_parity_fail;
    assign hit = ~parity_fail & (|slot_good | stash_hit);

    // Payload, first good copy in slot order, then the stash
    assign payload = slot_good[0] ? slots[62:37] :
                     slot_good[1] ? slots[126:101] :
                     slot_good[2] ? slots[190:165] :
                     slot_good[3] ? slots[254:229] :
                     stash_payload;

    assign probe_result = {slot_fail, slot_valid, slot_match & slot_fail, slot_match};

endmodule
