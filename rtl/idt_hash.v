// H3 bucket hashes of both ways
module idt_hash (
    input [35:0] key,
    output [8:0] bucket0,
    output [8:0] bucket1
);

    // The include also carries the engine's LFSR and kick-limit constants, unused here.
    /* verilator lint_off UNUSEDPARAM */
    `include "idt_hash_matrices.vh"
    /* verilator lint_on UNUSEDPARAM */

    // Way 0
    assign bucket0[0] = ^(key & IDT_H0_ROW0);
    assign bucket0[1] = ^(key & IDT_H0_ROW1);
    assign bucket0[2] = ^(key & IDT_H0_ROW2);
    assign bucket0[3] = ^(key & IDT_H0_ROW3);
    assign bucket0[4] = ^(key & IDT_H0_ROW4);
    assign bucket0[5] = ^(key & IDT_H0_ROW5);
    assign bucket0[6] = ^(key & IDT_H0_ROW6);
    assign bucket0[7] = ^(key & IDT_H0_ROW7);
    assign bucket0[8] = ^(key & IDT_H0_ROW8);

    // Way 1
    assign bucket1[0] = ^(key & IDT_H1_ROW0);
    assign bucket1[1] = ^(key & IDT_H1_ROW1);
    assign bucket1[2] = ^(key & IDT_H1_ROW2);
    assign bucket1[3] = ^(key & IDT_H1_ROW3);
    assign bucket1[4] = ^(key & IDT_H1_ROW4);
    assign bucket1[5] = ^(key & IDT_H1_ROW5);
    assign bucket1[6] = ^(key & IDT_H1_ROW6);
    assign bucket1[7] = ^(key & IDT_H1_ROW7);
    assign bucket1[8] = ^(key & IDT_H1_ROW8);

endmodule
