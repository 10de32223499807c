module nolina_regport (
    input  wire        reg_clk,
    input  wire        reg_side_rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_active,
    output wire        acc_valid,
    output wire        acc_we,
    output wire [7:0]  acc_addr,
    output wire [31:0] acc_wdata,
    input  wire [31:0] acc_rdata,
    input  wire        acc_err
);

    // reg_clk side state
    reg        request;
    reg        held_write;
    reg [7:0]  held_address;
    reg [31:0] held_data;
    wire       answer_seen;

    // core side state
    wire        request_seen;
    reg         armed;
    reg         answer;
    reg         answer_error;
    reg  [31:0] answer_data;

    // reg_clk side handshake
    // a new request waits for the core's answer to fall, so that one cut short
    // by reg_rst_n is never answered with the previous request's data
    wire accept = reg_req & ~request & ~answer_seen;
    wire respond = request & reg_req & answer_seen & ~reg_ack;
    wire release_ack = ~request & ~answer_seen;

    always @(posedge reg_clk) begin
        if (!reg_side_rst_n)
            request <= 1'b0;
        else if (accept)
            request <= 1'b1;
        else if (!reg_req)
            request <= 1'b0;
    end

    // held access
    // cleared only once the request is low, because the core side may still
    // sample these registers for a few clk cycles after the request falls
    wire held_clk;

    nolina_clock_gate u_held_gate (
        .clk         (reg_clk),
        .enable      (accept | !reg_side_rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (!reg_side_rst_n) begin
            if (!request) begin
                held_write <= 1'b0;
                held_address <= 8'd0;
                held_data <= 32'd0;
            end
        end else begin
            held_write <= reg_we;
            held_address <= reg_addr;
            held_data <= reg_wdata;
        end
    end

    // answer to the requester, which moves only to respond and to release
    wire release_now = release_ack & reg_ack;
    wire reply_clk;

    nolina_clock_gate u_reply_gate (
        .clk         (reg_clk),
        .enable      (respond | release_now | !reg_side_rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always @(posedge reply_clk) begin
        if (!reg_side_rst_n) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (respond) begin
            reg_ack <= 1'b1;
            reg_err <= answer_error;
            reg_rdata <= answer_data;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end
    end

    nolina_sync u_answer_sync (
        .clk (reg_clk),
        .d   (answer),
        .q   (answer_seen)
    );

    // core side
    nolina_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    assign acc_valid = armed & core_rst_n & ~answer & request_seen;
    assign acc_we = acc_valid & held_write;
    assign acc_addr = {8{acc_valid}} & held_address;
    assign acc_wdata = {32{acc_valid}} & held_data;

    // the answer stays up across a core reset while the request does, so that the reply registers never change
    // while the reg_clk side may sample them; a request that the core sees without an answer when it becomes
    // active came too close to the reset to be served, so it is answered with an error
    wire arm_error = core_active & ~armed & request_seen & ~answer;

    always @(posedge clk) begin
        if (!core_rst_n)
            armed <= 1'b0;
        else if (core_active)
            armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (!request_seen)
            answer <= 1'b0;
        else if (acc_valid | arm_error)
            answer <= 1'b1;
    end

    wire answer_clk;

    nolina_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (acc_valid | arm_error),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_error <= acc_err | arm_error;
        answer_data <= (acc_we | arm_error) ? 32'd0 : acc_rdata;
    end

endmodule
