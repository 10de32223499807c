module nolina_busy #(
    parameter ENTRIES = 16
) (
    input  wire [ENTRIES*5-1:0] entry_vs1,
    input  wire [ENTRIES-1:0]   entry_vs1_en,
    input  wire [ENTRIES-1:0]   entry_vs1_pend,
    input  wire [ENTRIES*5-1:0] entry_vs2,
    input  wire [ENTRIES-1:0]   entry_vs2_en,
    input  wire [ENTRIES-1:0]   entry_vs2_pend,
    input  wire [ENTRIES-1:0]   entry_lmul2,
    input  wire [ENTRIES-1:0]   entry_masked,
    input  wire [ENTRIES-1:0]   entry_v0_pend,

    input  wire [ENTRIES-1:0]   entry_valid,
    input  wire [ENTRIES-1:0]   entry_waiting_a,
    input  wire [ENTRIES-1:0]   entry_waiting_b,
    input  wire [ENTRIES-1:0]   entry_late_a,
    input  wire [ENTRIES-1:0]   entry_late_b,
    input  wire [ENTRIES-1:0]   mask_waiter,
    input  wire [ENTRIES-1:0]   mask_late,

    input  wire [31:0]          queue_reads,

    output reg  [31:0]          busy_entries,
    output wire [31:0]          dsp_rfbusy
);

    // a source stays busy while it is read from the register file or may still turn LATE
    wire [ENTRIES*32-1:0] entry_reads;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire a_busy = entry_vs1_en[e] & (!entry_vs1_pend[e] | entry_waiting_a[e] | entry_late_a[e]);
            wire b_busy = entry_vs2_en[e] & (!entry_vs2_pend[e] | entry_waiting_b[e] | entry_late_b[e]);
            wire m_busy = entry_masked[e] & (!entry_v0_pend[e] | mask_waiter[e] | mask_late[e]);

            nolina_source_set u_reads (
                .a_reg     (entry_vs1[5*e +: 5]),
                .a_read    (entry_valid[e] & a_busy),
                .b_reg     (entry_vs2[5*e +: 5]),
                .b_read    (entry_valid[e] & b_busy),
                .lmul2     (entry_lmul2[e]),
                .mask_read (entry_valid[e] & m_busy),
                .reads     (entry_reads[32*e +: 32])
            );
        end
    endgenerate

    integer i;

    always @(*) begin
        busy_entries = 32'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            busy_entries = busy_entries | entry_reads[32*i +: 32];
        end
    end

    // formed from registered state after the edge, which equals a register of the next state without
    // waiting for the select to decide which entry is freed
    assign dsp_rfbusy = busy_entries | queue_reads;

endmodule
