// -----------------------------------------------------------------------------
// fakeram7_256x32.sv  Simulation model of the 256x32 single-port RAM
// -----------------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];
  logic        fault;
  string       fault_name;
  string       path;

  // Planted fault
  // +mbist_fault=NAME holds bit 0 of word 0 at 1 in the instance whose path
  // ends in NAME, so that a memory BIST run can be seen to fail.
  initial begin
    path  = $sformatf("%m");
    fault = 1'b0;
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && fault_name.len() <= path.len()) begin
        if (path.substr(path.len() - fault_name.len(), path.len() - 1) == fault_name) begin
          fault = 1'b1;
        end
      end
    end
  end

  // Write replaces the word, read otherwise
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (fault && addr_in == 8'd0) ? (wd_in | 32'd1) : wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
