// One copy of a request queue, with its entries and pointers

module lsm_bank_queue_copy #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 77,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          push,
  input  logic                          pop,
  input  logic [WIDTH-1:0]              push_entry,
  input  logic [POINTER_WIDTH-1:0]      voted_write_pointer,
  input  logic [POINTER_WIDTH-1:0]      voted_read_pointer,
  output logic [DEPTH-1:0][WIDTH-1:0]   entries,
  output logic [POINTER_WIDTH-1:0]      write_pointer,
  output logic [POINTER_WIDTH-1:0]      read_pointer
);

  logic [INDEX_WIDTH-1:0] write_index;

  assign write_index = voted_write_pointer[INDEX_WIDTH-1:0];

  // Step of a pointer, wrapping at DEPTH
  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    logic [INDEX_WIDTH-1:0] index;
    logic                   lap;
    index = pointer[INDEX_WIDTH-1:0];
    lap = pointer[INDEX_WIDTH];
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      return {~lap, INDEX_WIDTH'(0)};
    end
    return {lap, index + INDEX_WIDTH'(1)};
  endfunction

  // Pointers reload from the voted ones every cycle, so an upset copy is repaired at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= push ? advance(voted_write_pointer) : voted_write_pointer;
      read_pointer <= pop ? advance(voted_read_pointer) : voted_read_pointer;
    end
  end

  // Entries
  for (genvar entry_index = 0; entry_index < DEPTH; entry_index++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign load = (push & (write_index == INDEX_WIDTH'(entry_index))) | ~rst_n;

    lsm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign entries[entry_index] = entry;
  end

endmodule
