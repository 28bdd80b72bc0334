// Request queue of one pair, held in three copies and majority-voted.
// A push writes the entry at the voted write pointer in all three copies, and the voter takes the
// head from each copy at the voted read pointer, so a single upset flop is outvoted. The pointers of
// every copy reload from the voted pointers each cycle. An upset entry stays outvoted until it is
// written again. A pointer is an entry index that wraps at DEPTH and a lap bit that flips at the
// wrap, so DEPTH need not be a power of two and every entry is used in turn.

module lsm_bank_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 77,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] push_entry,
  output logic [WIDTH-1:0] head,
  output logic             head_valid
);

  logic [2:0][DEPTH-1:0][WIDTH-1:0] copy_entries;
  logic [2:0][POINTER_WIDTH-1:0]    copy_write_pointer;
  logic [2:0][POINTER_WIDTH-1:0]    copy_read_pointer;
  logic [POINTER_WIDTH-1:0]         write_pointer;
  logic [POINTER_WIDTH-1:0]         read_pointer;
  logic [INDEX_WIDTH-1:0]           write_index;
  logic [INDEX_WIDTH-1:0]           read_index;
  logic                             same_lap;
  logic [POINTER_WIDTH-1:0]         occupancy;
  logic                             empty;
  logic                             full;
  logic                             accepted_pop;

  assign write_index = write_pointer[INDEX_WIDTH-1:0];
  assign read_index = read_pointer[INDEX_WIDTH-1:0];
  assign same_lap = (write_pointer[INDEX_WIDTH] == read_pointer[INDEX_WIDTH]);
  assign empty = same_lap & (write_index == read_index);
  assign full = ~same_lap & (write_index == read_index);

  // Occupancy, for the schedule checks
  assign occupancy = same_lap ? POINTER_WIDTH'(write_index) - POINTER_WIDTH'(read_index)
                              : POINTER_WIDTH'(DEPTH) + POINTER_WIDTH'(write_index) - POINTER_WIDTH'(read_index);

  // A pop of an empty queue would move the read pointer past the write pointer and misalign
  // every later compare of the pair, so it leaves the pointers alone.
  assign accepted_pop = pop & ~empty;

  // Copies
  (* keep, keep_hierarchy *)
  lsm_bank_queue_copy #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_copy0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push                (push),
    .pop                 (accepted_pop),
    .push_entry          (push_entry),
    .voted_write_pointer (write_pointer),
    .voted_read_pointer  (read_pointer),
    .entries             (copy_entries[0]),
    .write_pointer       (copy_write_pointer[0]),
    .read_pointer        (copy_read_pointer[0])
  );

  (* keep, keep_hierarchy *)
  lsm_bank_queue_copy #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_copy1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push                (push),
    .pop                 (accepted_pop),
    .push_entry          (push_entry),
    .voted_write_pointer (write_pointer),
    .voted_read_pointer  (read_pointer),
    .entries             (copy_entries[1]),
    .write_pointer       (copy_write_pointer[1]),
    .read_pointer        (copy_read_pointer[1])
  );

  (* keep, keep_hierarchy *)
  lsm_bank_queue_copy #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_copy2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push                (push),
    .pop                 (accepted_pop),
    .push_entry          (push_entry),
    .voted_write_pointer (write_pointer),
    .voted_read_pointer  (read_pointer),
    .entries             (copy_entries[2]),
    .write_pointer       (copy_write_pointer[2]),
    .read_pointer        (copy_read_pointer[2])
  );

  // Vote
  lsm_bank_queue_voter #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_voter (
    .copy_entries       (copy_entries),
    .copy_write_pointer (copy_write_pointer),
    .copy_read_pointer  (copy_read_pointer),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .head               (head)
  );

  assign head_valid = ~empty;

  // Schedule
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

  push_into_full : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && full));
  pop_from_empty : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty));
  occupancy_limit : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) occupancy <= POINTER_WIDTH'(2));

  // Both pointers pass the last entry, so every entry is written and read
  write_wrap : cover property (@(posedge clk) disable iff (!rst_n || !reset_seen) push && write_index == INDEX_WIDTH'(DEPTH - 1));
  read_wrap : cover property (@(posedge clk) disable iff (!rst_n || !reset_seen) accepted_pop && read_index == INDEX_WIDTH'(DEPTH - 1));

endmodule
