// Behavioural model of the kit's fakeram_256x64 with the LEF's pins.
// The kit's own model ORs each write into the old word; this one stores it.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg        stuck;
  reg [7:0]  stuck_address;
  string     path;
  string     names;
  string     name;
  integer    address;
  integer    first;

  // Bit 0 of word +stuck_address reads 1 in every instance whose path contains one of the names that
  // +stuck_macro lists, separated by commas, so that a bench can make memory BIST fail. With neither
  // plusarg the model is fault free.
  initial begin
    stuck = 1'b0;
    stuck_address = 8'd0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", names) && $value$plusargs("stuck_address=%d", address)) begin
      stuck_address = address[7:0];
      first = 0;
      for (int last = 0; last <= names.len(); last++)
        if (last == names.len() || names[last] == ",") begin
          name = names.substr(first, last - 1);
          if (name.len() > 0)
            for (int i = 0; i + name.len() <= path.len(); i++)
              if (path.substr(i, i + name.len() - 1) == name)
                stuck = 1'b1;
          first = last + 1;
        end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | {63'd0, stuck && addr_in == stuck_address};
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
