module idir_request_queue
  import idir_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // low in reset and until the sweep ends
  input  logic                         accept_enable,

  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [1:0]                   req_op,
  input  logic [CORE_BITS-1:0]         req_core,
  input  logic [1:0]                   req_struct,
  input  logic [ADDR_BITS-1:0]         req_addr,
  input  logic [REQ_ID_BITS-1:0]       req_id,

  // head and issue
  input  logic                         issue_enable,
  output logic                         issue,
  output logic [1:0]                   head_op,
  output logic [CORE_BITS-1:0]         head_core,
  output logic [1:0]                   head_struct,
  output logic [ADDR_BITS-1:0]         head_addr,
  output logic [REQ_ID_BITS-1:0]       head_id,
  input  logic                         pop,

  output logic                         empty
);

  function automatic int index_bits(int count);
    int bits = 1;
    while ((1 << bits) < count)
      bits++;
    return bits;
  endfunction

  // the head register is the first entry, the array holds the rest
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = index_bits(SLOTS);
  localparam int COUNT_BITS = index_bits(DEPTH + 1);
  localparam int REQUEST_BITS = 2 + CORE_BITS + 2 + ADDR_BITS + REQ_ID_BITS;

  logic [REQUEST_BITS-1:0]    request;
  logic [REQUEST_BITS-1:0]    slot_entry [SLOTS];
  logic [SLOTS-1:0]         slot_clk;
  logic [REQUEST_BITS-1:0]    head;
  logic                     head_clk;
  logic                     head_valid;

  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    array_count;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    written_count;
  logic                     phase;

  logic                     push;
  logic                     array_empty;
  logic                     array_write;
  logic                     array_read;

  assign request = {req_op, req_core, req_struct, req_addr, req_id};
  assign {head_op, head_core, head_struct, head_addr, head_id} = head;

  // a push behind a valid head always goes through the array, so the write side never waits on pop
  // a pop with the array empty takes that entry straight from the port and steps both pointers
  assign push = req_valid && req_ready;
  assign array_empty = array_count == '0;
  assign array_write = push && head_valid;
  assign array_read = pop && (!array_empty || push);
  assign count = array_count + COUNT_BITS'(head_valid);
  assign written_count = array_count + COUNT_BITS'(array_write);

  // lookups issue on one phase only, so tag and presence reads never meet a write
  assign issue = phase && head_valid && issue_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      array_count <= '0;
    end else begin
      phase <= !phase;
      head_valid <= pop ? !array_empty || push : head_valid || push;
      if (array_write)
        write_pointer <= write_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
      if (array_read)
        read_pointer <= read_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
      array_count <= array_read ? written_count - 1'b1 : written_count;
    end
  end

  // ready for the next cycle, registered
  always_ff @(posedge clk) begin
    if (!reset_n)
      req_ready <= 1'b0;
    else
      req_ready <= accept_enable && (pop || (push ? count < COUNT_BITS'(DEPTH - 1) : count < COUNT_BITS'(DEPTH)));
  end

  // array entries
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    idir_clock_gate u_gate (
      .clk         (clk),
      .enable      (array_write && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [REQUEST_BITS-1:0] stored;

    always_ff @(posedge slot_clk[i]) begin
      stored <= request;
    end

    assign slot_entry[i] = stored;
  end

  // head register, loaded on pop or by a push into an empty queue
  // pop comes late from the compare, so it drives only the gate enable and no data mux
  idir_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || (push && !head_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= array_empty ? request : slot_entry[read_pointer];
  end

  assign empty = !head_valid;

endmodule
