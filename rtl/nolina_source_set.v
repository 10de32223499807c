module nolina_source_set (
    input  wire [4:0]  a_reg,
    input  wire        a_read,
    input  wire [4:0]  b_reg,
    input  wire        b_read,
    input  wire        lmul2,
    input  wire        mask_read,
    output wire [31:0] reads
);

    wire [31:0] a_base = 32'd1 << a_reg;
    wire [31:0] b_base = 32'd1 << b_reg;

    // the second register of a pair is the base rotated by one
    wire [31:0] a_group = lmul2 ? (a_base | {a_base[30:0], a_base[31]}) : a_base;
    wire [31:0] b_group = lmul2 ? (b_base | {b_base[30:0], b_base[31]}) : b_base;

    assign reads = (a_read ? a_group : 32'd0) | (b_read ? b_group : 32'd0) | {31'd0, mask_read};

endmodule
