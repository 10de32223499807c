module nolina_payload #(
    parameter ENTRIES = 16,
    parameter WIDTH   = 66
) (
    input  wire                       clk,
    input  wire                       core_rst_n,
    input  wire                       scan_en,
    input  wire [ENTRIES-1:0]         write,
    input  wire [WIDTH-1:0]           data,
    output wire [ENTRIES*WIDTH-1:0]   stored
);

    // reset zeros go through the shared write data and every gate opens in reset, so that the reset
    // costs one gate per bit and not one per bit and entry
    wire [WIDTH-1:0] write_data = core_rst_n ? data : {WIDTH{1'b0}};

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire gated_clk;
            reg  [WIDTH-1:0] value;

            nolina_clock_gate u_gate (
                .clk         (clk),
                .enable      (write[e] | !core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= write_data;
            end

            assign stored[e*WIDTH +: WIDTH] = value;
        end
    endgenerate

endmodule
