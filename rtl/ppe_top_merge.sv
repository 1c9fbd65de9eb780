module ppe_top_merge
  import ppe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // earlier stage, or slice 0 in the first stage
  input  logic                 chain_valid,
  output logic                 chain_ready,
  input  logic [DATA_W-1:0]    chain_data,
  input  logic [RES_TAG_W-1:0] chain_tag,

  // slice joining at this stage
  input  logic                 slice_valid,
  output logic                 slice_ready,
  input  logic [DATA_W-1:0]    slice_data,
  input  logic [RES_TAG_W-1:0] slice_tag,

  // merged stream
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_W-1:0]    out_data,
  output logic [RES_TAG_W-1:0] out_tag
);

  localparam int BEAT_BITS = DATA_W + RES_TAG_W;

  logic chain_take;
  logic slice_take;
  logic both_take;
  logic any_take;
  logic last_slice;
  logic slice_first;

  assign chain_take = chain_valid & chain_ready;
  assign slice_take = slice_valid & slice_ready;
  assign both_take = chain_take & slice_take;
  assign any_take = chain_take | slice_take;

  // arrival order, the input not served last goes first
  logic                 first_is_slice;
  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;

  assign slice_first = ~last_slice;
  assign first_is_slice = slice_take & (~chain_take | slice_first);
  assign first_beat = first_is_slice ? {slice_data, slice_tag} : {chain_data, chain_tag};
  assign second_beat = first_is_slice ? {chain_data, chain_tag} : {slice_data, slice_tag};

  // head register drives the output, spare register is the second entry
  logic                 head_valid;
  logic                 head_keep;
  logic                 head_load;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 spare_valid;
  logic                 spare_load;
  logic [BEAT_BITS-1:0] spare_beat;

  assign head_keep = head_valid & ~out_ready;
  assign head_load = ~head_keep & (spare_valid | any_take);
  assign spare_load = head_keep ? (~spare_valid & any_take) : both_take;

  // clock gates
  logic head_clk;
  logic spare_clk;

  ppe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  ppe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : first_beat;
  end

  // a lone arrival is the first beat, the second beat only exists when both inputs arrive
  always_ff @(posedge spare_clk) begin
    spare_beat <= both_take ? second_beat : first_beat;
  end

  // occupancy after this edge
  logic head_valid_next;
  logic spare_valid_next;
  logic last_slice_next;
  logic chain_pending;
  logic slice_pending;
  logic grant_slice;

  assign head_valid_next = head_keep | spare_valid | any_take;
  assign spare_valid_next = head_keep ? (spare_valid | any_take) : both_take;
  assign last_slice_next = both_take ? last_slice : (any_take ? slice_take : last_slice);

  // the single free entry goes to an input known to be waiting, else by turn
  assign chain_pending = chain_valid & ~chain_take;
  assign slice_pending = slice_valid & ~slice_take;
  assign grant_slice = (slice_pending == chain_pending) ? ~last_slice_next : slice_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      last_slice <= 1'b0;
      chain_ready <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      last_slice <= last_slice_next;
      chain_ready <= ~head_valid_next | (~spare_valid_next & ~grant_slice);
      slice_ready <= ~head_valid_next | (~spare_valid_next & grant_slice);
    end
  end

  assign out_valid = head_valid;
  assign {out_data, out_tag} = head_beat;

endmodule
