// Majority vote of the three queue copies over both pointers and the head entry

module lsm_bank_queue_voter #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 77,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1
) (
  input  logic [2:0][DEPTH-1:0][WIDTH-1:0] copy_entries,
  input  logic [2:0][POINTER_WIDTH-1:0]    copy_write_pointer,
  input  logic [2:0][POINTER_WIDTH-1:0]    copy_read_pointer,
  output logic [POINTER_WIDTH-1:0]         write_pointer,
  output logic [POINTER_WIDTH-1:0]         read_pointer,
  output logic [WIDTH-1:0]                 head
);

  logic [INDEX_WIDTH-1:0] read_index;
  logic [2:0][WIDTH-1:0]  copy_head;

  // Pointers
  assign write_pointer = (copy_write_pointer[0] & copy_write_pointer[1])
                       | (copy_write_pointer[0] & copy_write_pointer[2])
                       | (copy_write_pointer[1] & copy_write_pointer[2]);

  assign read_pointer = (copy_read_pointer[0] & copy_read_pointer[1])
                      | (copy_read_pointer[0] & copy_read_pointer[2])
                      | (copy_read_pointer[1] & copy_read_pointer[2]);

  // Head, from each copy at the voted read pointer
  assign read_index = read_pointer[INDEX_WIDTH-1:0];

  for (genvar copy_index = 0; copy_index < 3; copy_index++) begin : g_copy
    assign copy_head[copy_index] = copy_entries[copy_index][read_index];
  end

  assign head = (copy_head[0] & copy_head[1])
              | (copy_head[0] & copy_head[2])
              | (copy_head[1] & copy_head[2]);

endmodule
