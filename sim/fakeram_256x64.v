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
  string     segment;
  integer    address;
  integer    first;
  integer    start;
  integer    from;
  integer    found;
  bit        matched;

  // Bit 0 of word +stuck_address reads 1 in every instance whose path matches one of the names that
  // +stuck_macro lists, separated by commas, so that a bench can make memory BIST fail. A name matches when
  // its dot-separated segments occur in the path in order, each as a substring, because a flattened
  // netlist escapes and prefixes instance names (u_bank2.u_presence1 is u_bank2.\u_u_presence1.u_ram there).
  // With neither plusarg the model is fault free.
  initial begin
    stuck = 1'b0;
    stuck_address = 8'd0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", names) && $value$plusargs("stuck_address=%d", address)) begin
      stuck_address = address[7:0];
      first = 0;
      for (int last = 0; last <= names.len(); last++)
        if (last == names.len() || names[last] == ",") begin
          matched = last > first;
          from = 0;
          start = first;
          for (int i = first; i <= last; i++)
            if (i == last || names[i] == ".") begin
              segment = names.substr(start, i - 1);
              found = -1;
              for (int j = from; found < 0 && j + segment.len() <= path.len(); j++)
                if (path.substr(j, j + segment.len() - 1) == segment)
                  found = j;
              if (found < 0)
                matched = 1'b0;
              else
                from = found + segment.len();
              start = i + 1;
            end
          if (matched)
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
