module nolina_lane_request (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write,
    input  wire [6:0]   address,
    input  wire [127:0] data,
    input  wire [15:0]  bytes,
    output reg          request,
    output reg  [6:0]   request_address,
    output reg  [127:0] request_data,
    output reg  [15:0]  request_bytes
);

    wire gated_clk;

    // the gate also opens in reset, so that the gated registers clear
    nolina_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            request <= 1'b0;
        else
            request <= write;
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            request_address <= 7'd0;
            request_data <= 128'd0;
            request_bytes <= 16'd0;
        end else begin
            request_address <= address;
            request_data <= data;
            request_bytes <= bytes;
        end
    end

endmodule
