module nolina_lane_operand (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [6:0]   read_address,
    input  wire         read_bus,
    input  wire         register_file,
    input  wire         wba_request,
    input  wire [6:0]   wba_request_address,
    input  wire [127:0] wba_request_data,
    input  wire [15:0]  wba_request_bytes,
    input  wire         wbl_request,
    input  wire [6:0]   wbl_request_address,
    input  wire [127:0] wbl_request_data,
    input  wire [15:0]  wbl_request_bytes,
    input  wire [127:0] wba_read_data,
    input  wire [127:0] wbl_read_data,
    input  wire [15:0]  keep_bytes,
    output reg  [127:0] operand
);

    // bypass of the write at the read edge
    wire         request = read_bus ? wbl_request : wba_request;
    wire [6:0]   request_address = read_bus ? wbl_request_address : wba_request_address;
    wire [127:0] request_data = read_bus ? wbl_request_data : wba_request_data;
    wire [15:0]  request_bytes = read_bus ? wbl_request_bytes : wba_request_bytes;
    wire         bypass = request & (request_address == read_address);

    reg         bus;
    reg         zero;
    reg [127:0] bypass_data;
    reg [15:0]  bypass_bytes;

    always @(posedge clk) begin
        if (!rst_n) begin
            bus <= 1'b0;
            zero <= 1'b0;
            bypass_data <= 128'd0;
            bypass_bytes <= 16'd0;
        end else begin
            bus <= read_bus;
            zero <= register_file;
            bypass_data <= request_data;
            bypass_bytes <= bypass ? request_bytes : 16'd0;
        end
    end

    // merge and tail zeroing
    wire [127:0] read_data = bus ? wbl_read_data : wba_read_data;
    wire [127:0] merged;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_bytes
            assign merged[8*i+7:8*i] = bypass_bytes[i] ? bypass_data[8*i+7:8*i] : read_data[8*i+7:8*i];
        end
    endgenerate

    wire [127:0] keep_bits;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_keep
            assign keep_bits[8*i+7:8*i] = {8{keep_bytes[i] & ~zero}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            operand <= 128'd0;
        else
            operand <= merged & keep_bits;
    end

endmodule
