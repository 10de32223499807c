module nolina_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire reg_clk,
    input  wire reg_rst_n,
    output wire core_rst_n,
    output reg  lane_rst_n,
    output reg  core_active,
    output wire reg_side_rst_n
);

    reg [1:0] settle_count;
    reg       reg_reset_taken;
    wire      reg_synced_rst_n;

    // reset synchronizers
    nolina_sync u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    nolina_sync u_reg_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_synced_rst_n)
    );

    // the register side enters reset at the first reg_clk edge at which reg_rst_n is low and leaves it through the
    // synchronizer; the flop covers the edge after a one-cycle pulse, which the synchronizer has not yet seen
    always @(posedge reg_clk)
        reg_reset_taken <= !reg_rst_n;

    assign reg_side_rst_n = reg_rst_n & !reg_reset_taken & reg_synced_rst_n;

    // registered on the way to the lanes
    always @(posedge clk) begin
        if (!core_rst_n)
            lane_rst_n <= 1'b0;
        else
            lane_rst_n <= 1'b1;
    end

    // active four cycles after reset
    always @(posedge clk) begin
        if (!core_rst_n) begin
            settle_count <= 2'd0;
            core_active <= 1'b0;
        end else if (!core_active) begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'd3)
                core_active <= 1'b1;
        end
    end

endmodule
