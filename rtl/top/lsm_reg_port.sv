// Register port. A request is registered, carried out in the next cycle and
// acknowledged in the cycle after that, at one request a cycle. Counters, the
// mismatch record and the injection arm are also updated by hardware. A write
// in the same cycle is applied first and the hardware update on top of it,
// except that a write to ERROR_INJECT leaves the arm bit as written.

module lsm_reg_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [16:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0]       retry_limit,
  input  logic [1:0]       fault,
  output logic [1:0]       clear_fault,
  input  logic [1:0]       fault_event,
  input  logic [1:0]       refusal_event,
  input  logic [1:0][11:0] refusal_addr,
  input  logic [1:0]       correction_event,

  output logic             inject_armed,
  output logic [1:0]       inject_bank,
  output logic [6:0]       inject_pos0,
  output logic [6:0]       inject_pos1,
  input  logic             inject_taken
);

  localparam logic [7:0] ADDR_RETRY_LIMIT = 8'h00;
  localparam logic [7:0] ADDR_PAIR_FAULT = 8'h04;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h08;
  localparam logic [7:0] ADDR_LAST_MISMATCH = 8'h0C;
  localparam logic [7:0] ADDR_CORRECTION_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ERROR_INJECT = 8'h14;
  localparam logic [7:0] ADDR_REVISION = 8'h18;

  // Release that last changed the logic, major in [15:8] and minor in [7:0]
  localparam logic [15:0] REVISION = 16'h0109;

  logic            request_valid;
  logic            request_write;
  logic [7:0]      request_addr;
  logic [16:0]     request_wdata;
  logic            request_clk;
  logic            write;
  logic            write_retry_limit;
  logic            write_fault_count;
  logic            write_correction_count;
  logic            write_error_inject;
  logic            retry_limit_clk;
  logic [1:0][15:0] fault_count;
  logic            mismatch_valid;
  logic            mismatch_pair;
  logic [11:0]     mismatch_addr;
  logic            mismatch_load;
  logic            mismatch_clk;
  logic [15:0]     correction_count;
  logic [15:0]     correction_plus_one;
  logic [15:0]     correction_plus_two;
  logic            correction_load;
  logic            correction_clk;
  logic            inject_clk;
  logic [15:0]     revision;
  logic [31:0]     read_data;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
  end

  lsm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // No reset, because the request is read only with request_valid
  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Write decode
  assign write = request_valid & request_write;
  assign write_retry_limit = write & (request_addr == ADDR_RETRY_LIMIT);
  assign clear_fault = (write & (request_addr == ADDR_PAIR_FAULT)) ? request_wdata[1:0] : 2'b00;
  assign write_fault_count = write & (request_addr == ADDR_FAULT_COUNT);
  assign write_correction_count = write & (request_addr == ADDR_CORRECTION_COUNT);
  assign write_error_inject = write & (request_addr == ADDR_ERROR_INJECT);

  // The gates of the registers below also open in reset, because their reset
  // values load through the gated clock.

  // RETRY_LIMIT
  lsm_clock_gate u_retry_limit_gate (
    .clk         (clk),
    .enable      (write_retry_limit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (retry_limit_clk)
  );

  always_ff @(posedge retry_limit_clk) begin
    if (!rst_n) begin
      retry_limit <= 4'd3;
    end else begin
      retry_limit <= request_wdata[3:0];
    end
  end

  // FAULT_COUNT
  for (genvar pair = 0; pair < 2; pair++) begin : g_fault_count
    logic        load;
    logic        gated_clk;
    logic [15:0] count;

    assign load = write_fault_count | fault_event[pair] | !rst_n;

    lsm_clock_gate u_fault_count_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A clear and a fault in one cycle leave 1
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (write_fault_count) begin
        count <= {15'd0, fault_event[pair]};
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign fault_count[pair] = count;
  end

  // LAST_MISMATCH
  // When both pairs count a refusal in one cycle, pair 1 is recorded.
  assign mismatch_load = (|refusal_event) | !rst_n;

  lsm_clock_gate u_mismatch_gate (
    .clk         (clk),
    .enable      (mismatch_load),
    .test_enable (scan_en),
    .gated_clk   (mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
      mismatch_pair <= 1'b0;
      mismatch_addr <= '0;
    end else begin
      mismatch_valid <= 1'b1;
      mismatch_pair <= refusal_event[1];
      mismatch_addr <= refusal_event[1] ? refusal_addr[1] : refusal_addr[0];
    end
  end

  // CORRECTION_COUNT
  // Both sums are formed from the register alone, because the events come
  // late in the cycle from the response crossbar.
  assign correction_load = write_correction_count | (|correction_event) | !rst_n;
  assign correction_plus_one = (correction_count == 16'hFFFF) ? correction_count : correction_count + 16'd1;
  assign correction_plus_two = (correction_count >= 16'hFFFE) ? 16'hFFFF : correction_count + 16'd2;

  lsm_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (correction_load),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    if (!rst_n) begin
      correction_count <= '0;
    end else if (write_correction_count) begin
      correction_count <= {14'd0, &correction_event, ^correction_event};
    end else if (&correction_event) begin
      correction_count <= correction_plus_two;
    end else begin
      correction_count <= correction_plus_one;
    end
  end

  // ERROR_INJECT
  lsm_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (write_error_inject | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_bank <= '0;
      inject_pos0 <= 7'd127;
      inject_pos1 <= 7'd127;
    end else begin
      inject_bank <= request_wdata[1:0];
      inject_pos0 <= request_wdata[8:2];
      inject_pos1 <= request_wdata[15:9];
    end
  end

  // Unlike the other registers, a write here wins over the grant that takes
  // the injection in the same cycle, and the arm bit is left as written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (write_error_inject) begin
      inject_armed <= request_wdata[16];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  // REVISION
  // Every bit comes from a pair of tie cells, so that a later release can set
  // a new value by a change of metal alone.
  for (genvar i = 0; i < 16; i++) begin : g_revision
    lsm_tie_pair #(
      .VALUE (REVISION[i])
    ) u_revision_bit (
      .tied (revision[i])
    );
  end

  // Read data
  always_comb begin
    case (request_addr)
      ADDR_RETRY_LIMIT: read_data = {28'd0, retry_limit};
      ADDR_PAIR_FAULT: read_data = {30'd0, fault};
      ADDR_FAULT_COUNT: read_data = {fault_count[1], fault_count[0]};
      ADDR_LAST_MISMATCH: read_data = {mismatch_valid, 18'd0, mismatch_pair, mismatch_addr};
      ADDR_CORRECTION_COUNT: read_data = {16'd0, correction_count};
      ADDR_ERROR_INJECT: read_data = {15'd0, inject_armed, inject_pos1, inject_pos0, inject_bank};
      ADDR_REVISION: read_data = {16'd0, revision};
      default: read_data = '0;
    endcase
  end

  // Acknowledge
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_valid;
      reg_rdata <= (request_valid & !request_write) ? read_data : 32'd0;
    end
  end

endmodule
