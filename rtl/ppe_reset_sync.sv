module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // plain flops: no ASAP7 scan flop has an asynchronous reset, so assertion
  // also waits for two clock edges
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
