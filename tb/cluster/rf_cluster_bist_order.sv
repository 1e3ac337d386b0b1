// -----------------------------------------------------------------------------
// rf_cluster_bist_order.sv  BIST done and fail order at the synchronizers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench may not look inside the top, so this checker is bound into the
// BIST sequencer. Done and fail cross bit by bit into tck and bus_clk, and a
// done bit that rises within two core cycles of a change of its fail bit could
// be taken with the stale fail by a receiving edge between the two.
module rf_cluster_bist_order (
  input logic       clock,
  input logic [7:0] status_done,
  input logic [7:0] status_fail
);

  longint     edge_index   = 0;
  longint     fail_changed [8];
  logic [7:0] done_last    = 'x;
  logic [7:0] fail_last    = 'x;
  longint     rises        = 0;
  int         errors       = 0;

  initial begin
    for (int k = 0; k < 8; k++)
      fail_changed[k] = -100;
  end

  always @(posedge clock) begin
    edge_index++;
    for (int k = 0; k < 8; k++) begin
      if (status_fail[k] !== fail_last[k])
        fail_changed[k] = edge_index;
      if (status_done[k] === 1'b1 && done_last[k] !== 1'b1) begin
        rises++;
        if (edge_index - fail_changed[k] < 2) begin
          errors++;
          $display("BIST ORDER FAIL partition %0d: done rose %0d core cycles after fail changed, at %0.3f ns", k,
                   edge_index - fail_changed[k], $realtime);
        end
      end
    end
    done_last = status_done;
    fail_last = status_fail;
  end

  final begin
    if (errors == 0 && rises > 0)
      $display("BIST ORDER PASS: %0d done rises, each two or more core cycles after its fail bit changed", rises);
    else if (errors == 0)
      $display("BIST ORDER FAIL: no done rise was judged");
    else
      $display("BIST ORDER FAIL: %0d done rises too soon after a change of fail", errors);
  end

endmodule

bind mbist_seq rf_cluster_bist_order u_bist_order (
  .clock       (clk),
  .status_done (status_done),
  .status_fail (status_fail)
);

// The kit's clock gate and TAP flip-flop on the project's models of them
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_model u_model (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  DFFASRHQNx1_model u_model (
    .QN     (QN),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .CLK    (CLK)
  );

endmodule
