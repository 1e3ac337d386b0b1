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
  logic        stuck_fault;
  logic        last_fault;
  logic        down_fault;
  string       path;
  string       fault_list;
  string       fault_item;
  string       fault_name;
  string       fault_kind;
  int          item_start;
  int          colon;
  logic [63:0] merged;

  // Planted faults
  // +mbist_fault=NAME[:KIND][,NAME[:KIND]...] plants a fault in every instance
  // whose path ends in NAME, so that a memory BIST run can be seen to fail:
  //   stuck  bit 0 of word 0 held at 1 (the default)
  //   last   a 0 written into bit 0 of word 0 sets bit 0 of the top word;
  //          only the last read of the final ascending pass finds it
  //   down   a 0 written into bit 0 of the top word clears bit 0 of the
  //          middle word; only the descending read-1 pass finds it
  initial begin
    path        = $sformatf("%m");
    stuck_fault = 1'b0;
    last_fault  = 1'b0;
    down_fault  = 1'b0;
    if ($value$plusargs("mbist_fault=%s", fault_list)) begin
      item_start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list[i] == ",") begin
          fault_item = fault_list.substr(item_start, i - 1);
          item_start = i + 1;
          fault_name = fault_item;
          fault_kind = "stuck";
          colon = -1;
          for (int j = 0; j < fault_item.len(); j++)
            if (fault_item[j] == ":")
              colon = j;
          if (colon >= 0) begin
            fault_name = fault_item.substr(0, colon - 1);
            fault_kind = fault_item.substr(colon + 1, fault_item.len() - 1);
          end
          if (fault_kind != "stuck" && fault_kind != "last" && fault_kind != "down")
            $error("+mbist_fault: unknown fault kind '%s' in '%s'", fault_kind, fault_item);
          if (fault_name.len() > 0 && fault_name.len() <= path.len() &&
              path.substr(path.len() - fault_name.len(), path.len() - 1) == fault_name) begin
            stuck_fault |= (fault_kind == "stuck");
            last_fault  |= (fault_kind == "last");
            down_fault  |= (fault_kind == "down");
          end
        end
      end
    end
  end

  // Masked write
  assign merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (stuck_fault && waddr_in == 6'd0) ? (merged | 64'd1) : merged;
      if (last_fault && waddr_in == 6'd0 && wmask_in[0] && !wdata_in[0])
        mem[6'd63][0] <= 1'b1;
      if (down_fault && waddr_in == 6'd63 && wmask_in[0] && !wdata_in[0])
        mem[6'd32][0] <= 1'b0;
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
