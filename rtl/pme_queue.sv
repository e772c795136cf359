// ============================================================================
// pme_queue.sv : first-in first-out queue with a registered head
// ============================================================================

module pme_queue #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   stored
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [WIDTH-1:0]             store_head;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic                         head_free;
  logic                         store_empty;
  logic                         take_store;
  logic                         bypass;
  logic                         write_store;

  // Head refill
  assign head_free   = pop | ~head_valid;
  assign store_empty = (stored == '0);
  assign take_store  = head_free & ~store_empty;
  assign bypass      = head_free & store_empty & push;
  assign write_store = push & ~bypass;

  // Oldest stored entry
  // A depth that is not a power of two leaves pointer values without an entry, so the read
  // selects among the entries that exist.
  always_comb begin
    store_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      store_head = store_head | ({WIDTH{read_pointer == POINTER_WIDTH'(i)}} & store[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data  <= '0;
    end else if (take_store) begin
      head_valid <= 1'b1;
      head_data  <= store_head;
    end else if (bypass) begin
      head_valid <= 1'b1;
      head_data  <= push_data;
    end else if (head_free) begin
      head_valid <= 1'b0;
    end
  end

  // Store behind the head
  always_ff @(posedge clk) begin
    if (write_store) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (take_store) begin
        read_pointer <= advance(read_pointer);
      end

      if (write_store) begin
        write_pointer <= advance(write_pointer);
      end

      stored <= stored + (POINTER_WIDTH + 1)'(write_store) - (POINTER_WIDTH + 1)'(take_store);
    end
  end

  // Pointer step with wrap at DEPTH
  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

endmodule
