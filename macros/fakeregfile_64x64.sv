// -----------------------------------------------------------------------------
// fakeregfile_64x64.sv  Simulation model of the 64x64 1R1W register file
// -----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic        fault;
  string       fault_name;
  string       path;
  logic [63:0] merged;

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

  // Masked write
  assign merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (fault && waddr_in == 6'd0) ? (merged | 64'd1) : merged;
    end
  end

  // Read
  // Bits written at the same edge read as X; the clocks are assumed to be tied.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
