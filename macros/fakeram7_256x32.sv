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

  // Write replaces the word, read otherwise
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (stuck_fault && addr_in == 8'd0) ? (wd_in | 32'd1) : wd_in;
        if (last_fault && addr_in == 8'd0 && !wd_in[0])
          mem[8'hFF][0] <= 1'b1;
        if (down_fault && addr_in == 8'hFF && !wd_in[0])
          mem[8'h80][0] <= 1'b0;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
