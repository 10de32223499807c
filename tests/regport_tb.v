`timescale 1ns/1ps

module regport_tb;
  localparam [31:0] ID_VALUE = 32'h4E565253;
  localparam [7:0] ID_ADDRESS = 8'h00;
  localparam [7:0] SCRATCH_ADDRESS = 8'h04;
  localparam [7:0] UNMAPPED_ADDRESS = 8'h3C;
  localparam real CLK_HIGH = 0.555;
  localparam real DRIVE_DELAY = 0.5;
  localparam real RESET_DELAY = 0.1;
  localparam ACK_LIMIT = 60;
  localparam LAST_OFFSET = 50;
  localparam SHOWN_FAILURES = 10;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;

  wire core_rst_n;
  wire core_active;
  wire reg_side_rst_n;
  wire acc_valid;
  wire acc_we;
  wire [7:0] acc_addr;
  wire [31:0] acc_wdata;
  reg [31:0] acc_rdata;
  reg acc_err;

  real clk_period = 1.111;
  real clk_slip = 0.0;

  // clk_slip lengthens one low phase of clk, which moves clk against reg_clk for the next sweep
  always begin
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
    #(clk_period - CLK_HIGH + clk_slip);
    clk_slip = 0.0;
  end

  always #5 reg_clk = ~reg_clk;

  nolina_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (),
    .core_active    (core_active),
    .reg_side_rst_n (reg_side_rst_n)
  );

  nolina_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_side_rst_n (reg_side_rst_n),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_active    (core_active),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err)
  );

  // bench state
  integer failures = 0;
  integer cases = 0;
  integer access_number = 0;
  reg access_open = 1'b0;
  reg access_write = 1'b0;
  reg [7:0] access_address = 8'd0;
  reg [31:0] access_data = 32'd0;
  reg request_dropped = 1'b0;
  integer performed = 0;
  integer acks = 0;
  reg reply_error = 1'b0;
  reg [31:0] reply_data = 32'd0;
  reg checking = 1'b0;
  string case_name = "start";

  // failures by check: bench, reply registers, acknowledges, scratch
  localparam BENCH = 0;
  localparam REPLY = 1;
  localparam ACKNOWLEDGE = 2;
  localparam SCRATCH = 3;

  integer failed [0:3];

  initial
    for (int i = 0; i < 4; i++)
      failed[i] = 0;

  task report(input integer check, input string message);
    begin
      failures = failures + 1;
      failed[check] = failed[check] + 1;
      if (failed[check] <= SHOWN_FAILURES)
        $display("FAIL %t %s: %s", $realtime, case_name, message);
    end
  endtask

  // register map
  reg [31:0] scratch = 32'd0;
  integer scratch_taker = 0;
  wire scratch_hit = acc_addr[7:2] == SCRATCH_ADDRESS[7:2];
  wire id_hit = acc_addr[7:2] == ID_ADDRESS[7:2];

  always @(*) begin
    acc_err = acc_valid & ~scratch_hit & ~id_hit;
    if (!acc_valid || acc_err)
      acc_rdata = 32'd0;
    else if (scratch_hit)
      acc_rdata = scratch;
    else
      acc_rdata = ID_VALUE;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      scratch <= 32'd0;
    end else if (acc_valid && acc_we && scratch_hit) begin
      scratch <= acc_wdata;
      scratch_taker <= access_number;
    end
  end

  // core side accesses
  always @(posedge clk) begin
    if (checking && acc_valid !== 1'b0) begin
      if (acc_valid !== 1'b1)
        report(ACKNOWLEDGE, $sformatf("acc_valid is %b", acc_valid));
      else if (!access_open)
        report(ACKNOWLEDGE, "access performed with no request open");
      else if (performed > 0)
        report(ACKNOWLEDGE, $sformatf("access %0d performed a second time", access_number));
      else if (core_rst_n !== 1'b1)
        report(ACKNOWLEDGE, $sformatf("access %0d performed in core reset", access_number));
      else if (acc_we !== access_write || acc_addr !== access_address
               || acc_wdata !== (access_write ? access_data : 32'd0))
        report(ACKNOWLEDGE, $sformatf("access %0d performed as we %b addr %h wdata %h, raised as %b %h %h",
                                      access_number, acc_we, acc_addr, acc_wdata, access_write, access_address,
                                      access_data));
      if (acc_valid === 1'b1) begin
        performed = performed + 1;
        reply_error = acc_err;
        reply_data = acc_we ? 32'd0 : acc_rdata;
      end
    end
  end

  // reply registers against the synchronized answer
  realtime reply_changed_at = -1.0;
  realtime answer_seen_changed_at = -1.0;

  always @(u_regport.answer_error or u_regport.answer_data) begin
    if (checking) begin
      reply_changed_at = $realtime;
      if (u_regport.answer_seen !== 1'b0 || answer_seen_changed_at == $realtime)
        report(REPLY, $sformatf("reply registers changed to error %b data %h, answer_seen %b request %b answer %b",
                                u_regport.answer_error, u_regport.answer_data, u_regport.answer_seen,
                                u_regport.request, u_regport.answer));
    end
  end

  always @(u_regport.answer_seen) begin
    if (checking) begin
      answer_seen_changed_at = $realtime;
      if (reply_changed_at == $realtime)
        report(REPLY, $sformatf("answer_seen went to %b as the reply registers changed", u_regport.answer_seen));
    end
  end

  // reset coverage of the case
  reg reset_before_answer = 1'b0;
  reg reset_in_flight = 1'b0;
  reg reset_while_seen = 1'b0;
  reg reset_after_ack = 1'b0;

  always @(posedge clk) begin
    if (checking && core_rst_n === 1'b0 && access_open) begin
      if (acks > 0)
        reset_after_ack = 1'b1;
      else if (u_regport.answer_seen === 1'b1)
        reset_while_seen = 1'b1;
      else if (u_regport.answer === 1'b1)
        reset_in_flight = 1'b1;
      else
        reset_before_answer = 1'b1;
    end
  end

  // a request seen without an answer when the core becomes active is refused
  reg active_before = 1'b0;
  reg refusal_due = 1'b0;

  always @(posedge clk) begin
    if (checking && access_open && core_active === 1'b1 && !active_before
        && u_regport.request_seen === 1'b1 && u_regport.answer === 1'b0)
      refusal_due = 1'b1;
    active_before = core_active === 1'b1;
  end

  // acknowledges, sampled between reg_clk edges
  reg ack_before = 1'b0;
  reg error_before = 1'b0;
  reg [31:0] rdata_before = 32'd0;

  always @(negedge reg_clk) begin
    if (checking) begin
      if (reg_ack === 1'b1 && !ack_before) begin
        if (reg_req !== 1'b1 || !access_open) begin
          report(ACKNOWLEDGE, $sformatf("reg_ack rose with reg_req %b", reg_req));
        end else begin
          acks = acks + 1;
          if (acks > 1)
            report(ACKNOWLEDGE, $sformatf("access %0d acknowledged %0d times", access_number, acks));
          else if (performed > 0 && (reg_err !== reply_error || reg_rdata !== reply_data))
            report(ACKNOWLEDGE, $sformatf("access %0d performed with error %b data %h, acknowledged with %b %h",
                                          access_number, reply_error, reply_data, reg_err, reg_rdata));
          else if (performed == 0 && (reg_err !== 1'b1 || reg_rdata !== 32'd0))
            report(ACKNOWLEDGE, $sformatf("access %0d not performed, acknowledged with error %b data %h",
                                          access_number, reg_err, reg_rdata));
          if (performed == 0 && !refusal_due)
            report(ACKNOWLEDGE, $sformatf("access %0d neither performed nor seen when the core became active",
                                          access_number));
          if (refusal_due && (performed > 0 || reg_err !== 1'b1))
            report(ACKNOWLEDGE, $sformatf("access %0d seen as the core became active, performed %0d, error %b",
                                          access_number, performed, reg_err));
          if (reg_err === 1'b1 && access_write && scratch_taker == access_number)
            report(SCRATCH, $sformatf("scratch took write %0d of %h, answered with reg_err", access_number,
                                      access_data));
        end
      end else if (reg_ack === 1'b1 && ack_before && (reg_err !== error_before || reg_rdata !== rdata_before)) begin
        report(ACKNOWLEDGE, $sformatf("reply moved from error %b data %h to %b %h under reg_ack", error_before,
                                      rdata_before, reg_err, reg_rdata));
      end else if (reg_ack === 1'b0 && ack_before && !request_dropped) begin
        report(ACKNOWLEDGE, "reg_ack fell while reg_req was high");
      end else if (reg_ack !== 1'b1 && reg_ack !== 1'b0) begin
        report(ACKNOWLEDGE, $sformatf("reg_ack is %b", reg_ack));
      end
      if (reg_ack === 1'b0 && (reg_err !== 1'b0 || reg_rdata !== 32'd0))
        report(ACKNOWLEDGE, $sformatf("reg_err %b reg_rdata %h without reg_ack", reg_err, reg_rdata));
    end
    ack_before = reg_ack === 1'b1;
    error_before = reg_err;
    rdata_before = reg_rdata;
  end

  // requester
  task access(input write, input [7:0] address, input [31:0] data, input served, input [31:0] expected);
    integer waited;
    begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      access_number = access_number + 1;
      access_write = write;
      access_address = address;
      access_data = write ? data : 32'd0;
      performed = 0;
      acks = 0;
      refusal_due = 1'b0;
      request_dropped = 1'b0;
      access_open = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = write ? data : 32'd0;
      reg_req = 1'b1;

      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        report(ACKNOWLEDGE, $sformatf("no acknowledge for access %0d in %0d reg_clk cycles, request %b answer %b %b",
                                      access_number, ACK_LIMIT, u_regport.request, u_regport.answer,
                                      u_regport.answer_seen));
        finish;
      end
      if (served && (performed == 0 || reg_err !== (address == UNMAPPED_ADDRESS) || reg_rdata !== expected))
        report(ACKNOWLEDGE, $sformatf("access %0d performed %0d, returned error %b data %h, expected data %h",
                                      access_number, performed, reg_err, reg_rdata, expected));

      #(DRIVE_DELAY);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 8'd0;
      reg_wdata = 32'd0;
      request_dropped = 1'b1;

      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) begin
        report(ACKNOWLEDGE, $sformatf("reg_ack of access %0d still high %0d reg_clk cycles after reg_req fell",
                                      access_number, ACK_LIMIT));
        finish;
      end
      if (acks != 1)
        report(ACKNOWLEDGE, $sformatf("access %0d acknowledged %0d times", access_number, acks));
      access_open = 1'b0;
    end
  endtask

  task settle;
    begin
      while (rst_n !== 1'b1 || core_active !== 1'b1)
        @(posedge clk);
      repeat (2) @(posedge reg_clk);
    end
  endtask

  // one access with a core reset of length cycles, offset clk cycles after reg_req rises
  integer refused = 0;
  integer served_after_reset = 0;
  integer served_in_flight = 0;
  integer served_while_seen = 0;
  integer served_after_ack = 0;

  task reset_case(input write, input integer offset, input integer length, input [31:0] value);
    begin
      reset_before_answer = 1'b0;
      reset_in_flight = 1'b0;
      reset_while_seen = 1'b0;
      reset_after_ack = 1'b0;
      fork
        access(write, SCRATCH_ADDRESS, value, 1'b0, 32'd0);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #(RESET_DELAY);
          rst_n = 1'b0;
          repeat (length) @(posedge clk);
          #(RESET_DELAY);
          rst_n = 1'b1;
        end
      join
      cases = cases + 1;

      if (performed == 0)
        refused = refused + 1;
      else if (reset_before_answer)
        served_after_reset = served_after_reset + 1;
      else if (reset_in_flight)
        served_in_flight = served_in_flight + 1;
      else if (reset_while_seen)
        served_while_seen = served_while_seen + 1;
      else
        served_after_ack = served_after_ack + 1;
    end
  endtask

  task finish;
    begin
      if (failures > 0) begin
        $display("FAIL regport: %0d failures in %0d cases: reply registers %0d, acknowledges %0d, scratch %0d,",
                 failures, cases, failed[REPLY], failed[ACKNOWLEDGE], failed[SCRATCH], " bench %0d", failed[BENCH]);
        $fatal(1, "regport bench failed");
      end
      $display("PASS regport: %0d cases, %0d accesses, no failure", cases, access_number);
      $finish;
    end
  endtask

  // sweeps
  integer sweep;
  integer length;
  integer offset;
  integer kind;
  reg [31:0] value;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(25);
    reg_rst_n = 1'b1;
    #(20);
    rst_n = 1'b1;
    settle;
    checking = 1'b1;

    case_name = "first accesses";
    access(1'b0, ID_ADDRESS, 32'd0, 1'b1, ID_VALUE);
    access(1'b0, SCRATCH_ADDRESS, 32'd0, 1'b1, 32'd0);

    for (sweep = 0; sweep < 5; sweep = sweep + 1) begin
      @(posedge clk);
      case (sweep)
        0: clk_slip = 0.0;
        4: clk_period = 1.110;
        default: clk_slip = 0.278;
      endcase
      repeat (2) @(posedge clk);

      for (length = 1; length <= 3; length = length + 1)
        for (offset = 0; offset <= LAST_OFFSET; offset = offset + 1)
          for (kind = 0; kind < 2; kind = kind + 1) begin
            value = {4'hA, sweep[3:0], length[3:0], offset[7:0], kind[3:0], 8'h5C};
            case_name = $sformatf("sweep %0d, %s with a %0d-cycle rst_n at offset %0d", sweep,
                                  kind ? "write" : "read", length, offset);
            access(1'b1, SCRATCH_ADDRESS, ~value, 1'b1, 32'd0);
            reset_case(kind == 1, offset, length, value);
            settle;
            access(1'b0, SCRATCH_ADDRESS, 32'd0, 1'b1, scratch);
          end

      $display("INFO sweep %0d, clk period %0.3f ns: %0d cases so far", sweep, clk_period, cases);
    end

    case_name = "accesses after the sweeps";
    access(1'b1, SCRATCH_ADDRESS, 32'h600D_F00D, 1'b1, 32'd0);
    access(1'b0, SCRATCH_ADDRESS, 32'd0, 1'b1, 32'h600D_F00D);
    access(1'b0, ID_ADDRESS, 32'd0, 1'b1, ID_VALUE);
    access(1'b0, UNMAPPED_ADDRESS, 32'd0, 1'b1, 32'd0);
    access(1'b1, UNMAPPED_ADDRESS, 32'h0BAD_0BAD, 1'b1, 32'd0);
    access(1'b0, SCRATCH_ADDRESS, 32'd0, 1'b1, 32'h600D_F00D);

    $display("INFO cases refused %0d; served with the reset before the access %0d, with the answer in flight %0d,",
             refused, served_after_reset, served_in_flight);
    $display("INFO with the answer seen %0d, after the acknowledge %0d", served_while_seen, served_after_ack);

    // every window of the sweep must have been hit
    case_name = "coverage";
    if (refused == 0 || served_in_flight == 0 || served_while_seen == 0 || served_after_ack == 0)
      report(BENCH, "the sweep missed a reset window");
    finish;
  end

  initial begin
    #(2_000_000);
    case_name = "watchdog";
    report(BENCH, "bench still running after 2 ms");
    finish;
  end

endmodule
