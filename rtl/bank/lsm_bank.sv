// Bank partition with the request queues of both pairs, the copy compare and commit, SEC-DED and
// four SRAMs. A copy on the link is registered at the pins, takes its SRAM access in the next
// cycle, has its read data captured in the cycle after, and is decoded into the output register
// in the fourth. We answer a master copy in the cycle in which its checker copy or drop marker
// takes the access stage, because only then are the verdict and the bank compare known. A write
// commits in that same slot, and a half write merges with the master slot's old word, which is in
// the capture register by then.

module lsm_bank
  import lsm_bank_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  input  logic        req_copy,
  input  logic        req_pair,
  input  logic [1:0]  req_wen,
  input  logic [9:0]  req_row,
  input  logic [63:0] req_wdata,
  input  logic [1:0]  req_verdict,
  input  logic        req_drop,
  input  logic        req_inject,
  input  logic [6:0]  inject_pos0,
  input  logic [6:0]  inject_pos1,

  output logic        rsp_valid,
  output logic        rsp_copy,
  output logic        rsp_pair,
  output logic [1:0]  rsp_status,
  output logic [63:0] rsp_rdata
);

  localparam int ENTRY_WIDTH = $bits(bank_request_t);

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // Input register

  logic        input_valid;
  logic        input_copy;
  logic        input_pair;
  logic [1:0]  input_verdict;
  logic        input_drop;
  logic        input_inject;
  logic [6:0]  input_inject_position0;
  logic [6:0]  input_inject_position1;
  logic        input_load;
  logic        input_clk;
  logic [1:0]  input_wen;
  logic [9:0]  input_row;
  logic [63:0] input_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_copy <= 1'b0;
      input_pair <= 1'b0;
      input_verdict <= '0;
      input_drop <= 1'b0;
      input_inject <= 1'b0;
      input_inject_position0 <= '0;
      input_inject_position1 <= '0;
    end else begin
      input_valid <= req_valid;
      input_copy <= req_copy;
      input_pair <= req_pair;
      input_verdict <= req_verdict;
      input_drop <= req_drop;
      input_inject <= req_inject;
      input_inject_position0 <= inject_pos0;
      input_inject_position1 <= inject_pos1;
    end
  end

  // Request payload
  assign input_load = req_valid | ~rst_n;

  lsm_clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      input_wen <= '0;
      input_row <= '0;
      input_wdata <= '0;
    end else begin
      input_wen <= req_wen;
      input_row <= req_row;
      input_wdata <= req_wdata;
    end
  end

  // Access stage

  logic          master_slot;
  logic          pop_slot;
  logic          checker_slot;
  logic          read_request;
  logic          full_write_request;
  logic          refused;
  bank_request_t push_entry;
  logic [1:0]    queue_push;
  logic [1:0]    queue_pop;
  bank_request_t queue_head [2];
  logic [1:0]    queue_head_valid;
  bank_request_t master_request;
  logic          bank_match;
  logic          sram_read;
  logic          sram_write;
  logic          sram_access;
  logic [1:0]    sram_enable;

  // Slot
  assign master_slot = input_valid & ~input_copy;
  assign pop_slot = input_valid & input_copy;
  assign checker_slot = pop_slot & ~input_drop;
  assign read_request = (input_wen == 2'b00);
  assign full_write_request = (input_wen == 2'b11);
  assign refused = |input_verdict;

  // Queues, one a pair
  assign push_entry.inject = input_inject;
  assign push_entry.wen = input_wen;
  assign push_entry.row = input_row;
  assign push_entry.wdata = input_wdata;

  assign queue_push[0] = master_slot & ~input_pair;
  assign queue_push[1] = master_slot & input_pair;
  assign queue_pop[0] = pop_slot & ~input_pair;
  assign queue_pop[1] = pop_slot & input_pair;

  lsm_bank_queue #(
    .DEPTH (DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_queue_pair0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[0]),
    .pop        (queue_pop[0]),
    .push_entry (push_entry),
    .head       (queue_head[0]),
    .head_valid (queue_head_valid[0])
  );

  lsm_bank_queue #(
    .DEPTH (DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_queue_pair1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[1]),
    .pop        (queue_pop[1]),
    .push_entry (push_entry),
    .head       (queue_head[1]),
    .head_valid (queue_head_valid[1])
  );

  // Bank compare of the checker copy with the voted master copy
  assign master_request = input_pair ? queue_head[1] : queue_head[0];

  assign bank_match = queue_head_valid[input_pair]
                    & (master_request.wen == input_wen)
                    & (master_request.row == input_row)
                    & (master_request.wdata == input_wdata);

  // SRAM controls
  assign sram_read = (master_slot & ~full_write_request) | (checker_slot & read_request);
  assign sram_write = checker_slot & ~read_request & ~refused & bank_match;
  assign sram_access = sram_read | sram_write;
  assign sram_enable[0] = sram_access & ~input_row[9];
  assign sram_enable[1] = sram_access & input_row[9];

  // Write word

  logic [63:0] corrected_data;
  logic [13:0] corrected_check;
  logic [1:0]  uncorrectable;
  logic [63:0] data_word;
  logic [63:0] data_mask;
  logic [15:0] check_word;
  logic [15:0] check_mask;

  lsm_bank_merge u_merge (
    .wen               (master_request.wen),
    .wdata             (master_request.wdata),
    .inject            (master_request.inject),
    .inject_position0  (input_inject_position0),
    .inject_position1  (input_inject_position1),
    .old_data          (corrected_data),
    .old_check         (corrected_check),
    .old_uncorrectable (uncorrectable),
    .data_word         (data_word),
    .data_mask         (data_mask),
    .check_word        (check_word),
    .check_mask        (check_mask)
  );

  // SRAMs, pair 0 for row bit 9 low

  logic [63:0] data_rdata [2];
  logic [13:0] check_rdata [2];
  logic [1:0]  check0_spare_unused;
  logic [1:0]  check1_spare_unused;

  lsm_sram_512x64 u_data0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (input_row[8:0]),
    .wdata  (data_word),
    .wmask  (data_mask),
    .rdata  (data_rdata[0])
  );

  lsm_sram_512x64 u_data1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (input_row[8:0]),
    .wdata  (data_word),
    .wmask  (data_mask),
    .rdata  (data_rdata[1])
  );

  lsm_sram_512x16 u_check0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (input_row[8:0]),
    .wdata  (check_word),
    .wmask  (check_mask),
    .rdata  ({check0_spare_unused, check_rdata[0]})
  );

  lsm_sram_512x16 u_check1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write),
    .read   (sram_read),
    .addr   (input_row[8:0]),
    .wdata  (check_word),
    .wmask  (check_mask),
    .rdata  ({check1_spare_unused, check_rdata[1]})
  );

  // Access register

  logic       access_valid;
  logic       access_copy;
  logic       access_pair;
  logic [1:0] access_wen;
  logic       access_read;
  logic       access_sram_pair;
  logic       access_own_decode;
  logic [1:0] access_status;
  logic [1:0] response_status;

  // A checker copy takes the status that its master gets in this cycle, unless it is a read
  // that passed both compares, which is answered from its own read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_copy <= 1'b0;
      access_pair <= 1'b0;
      access_wen <= '0;
      access_read <= 1'b0;
      access_sram_pair <= 1'b0;
      access_own_decode <= 1'b0;
      access_status <= '0;
    end else begin
      access_valid <= master_slot | checker_slot;
      access_copy <= input_copy;
      access_pair <= input_pair;
      access_wen <= input_wen;
      access_read <= sram_read;
      access_sram_pair <= input_row[9];
      access_own_decode <= checker_slot & read_request & ~refused & bank_match;
      access_status <= response_status;
    end
  end

  // Capture register

  logic        capture_valid;
  logic        capture_copy;
  logic        capture_pair;
  logic [1:0]  capture_wen;
  logic        capture_own_decode;
  logic [1:0]  capture_status;
  logic        capture_load;
  logic        capture_clk;
  logic [63:0] capture_data;
  logic [13:0] capture_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_copy <= 1'b0;
      capture_pair <= 1'b0;
      capture_wen <= '0;
      capture_own_decode <= 1'b0;
      capture_status <= '0;
    end else begin
      capture_valid <= access_valid;
      capture_copy <= access_copy;
      capture_pair <= access_pair;
      capture_wen <= access_wen;
      capture_own_decode <= access_own_decode;
      capture_status <= access_status;
    end
  end

  // Read data
  assign capture_load = access_read | ~rst_n;

  lsm_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_check <= '0;
    end else begin
      capture_data <= access_sram_pair ? data_rdata[1] : data_rdata[0];
      capture_check <= access_sram_pair ? check_rdata[1] : check_rdata[0];
    end
  end

  // Decode stage

  logic [1:0]  single_error;
  logic        any_uncorrectable;
  logic        any_single_error;
  logic [1:0]  read_status;
  logic [1:0]  low_half_status;
  logic [1:0]  high_half_status;
  logic [1:0]  decoded_status;
  logic [1:0]  compare_status;
  logic        own_decode;
  logic        capture_read;
  logic [63:0] decoded_word;

  lsm_secded_decode u_decode_low (
    .data            (capture_data[31:0]),
    .check           (capture_check[6:0]),
    .corrected_data  (corrected_data[31:0]),
    .corrected_check (corrected_check[6:0]),
    .single_error    (single_error[0]),
    .uncorrectable   (uncorrectable[0])
  );

  lsm_secded_decode u_decode_high (
    .data            (capture_data[63:32]),
    .check           (capture_check[13:7]),
    .corrected_data  (corrected_data[63:32]),
    .corrected_check (corrected_check[13:7]),
    .single_error    (single_error[1]),
    .uncorrectable   (uncorrectable[1])
  );

  assign any_uncorrectable = |uncorrectable;
  assign any_single_error = |single_error;

  // SEC-DED status: 0 clean, 1 corrected, 3 uncorrectable
  assign read_status = {any_uncorrectable, any_uncorrectable | any_single_error};
  assign low_half_status = {uncorrectable[0], uncorrectable[0] | single_error[0]};
  assign high_half_status = {uncorrectable[1], uncorrectable[1] | single_error[1]};

  // A half write answers for the half that it did not write
  always_comb begin
    case (capture_wen)
      2'b00: decoded_status = read_status;
      2'b01: decoded_status = high_half_status;
      2'b10: decoded_status = low_half_status;
      default: decoded_status = 2'b00;
    endcase
  end

  // A master copy takes the verdict and the bank compare of its checker slot, which is in the
  // access stage now. A checker copy takes what it carried from there.
  assign own_decode = capture_copy ? capture_own_decode : (~refused & bank_match);
  assign compare_status = capture_copy ? capture_status : (refused ? input_verdict : 2'b11);
  assign response_status = ~capture_valid ? 2'b00 : own_decode ? decoded_status : compare_status;

  // An uncorrectable half returns the whole word as read
  assign capture_read = (capture_wen == 2'b00);
  assign decoded_word = any_uncorrectable ? capture_data : corrected_data;

  // Output register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_copy <= 1'b0;
      rsp_pair <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= capture_valid;
      rsp_copy <= capture_valid & capture_copy;
      rsp_pair <= capture_valid & capture_pair;
      rsp_status <= response_status;
      rsp_rdata <= (capture_valid & own_decode & capture_read) ? decoded_word : '0;
    end
  end

  // Link order: a checker copy or drop marker comes exactly two cycles after its master copy
  // The partition's reset comes from a register of the top, which holds no
  // known value before the first clock edges, so the checks wait until the
  // reset has been seen low once.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  checker_meets_master : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pop_slot == (capture_valid && !capture_copy)
    && (!pop_slot || input_pair == capture_pair));

endmodule
