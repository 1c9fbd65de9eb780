module ppe_slice
  import ppe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // update bus
  input  logic [DATA_W-1:0]      upd_data,
  input  logic [BEAT_W-1:0]      upd_beat,
  input  logic                   upd_row_valid,
  input  logic [1:0]             upd_row_op,
  input  logic [LOCAL_ACC_W-1:0] upd_row_acc,
  input  logic [TAG_W-1:0]       upd_row_tag,
  output logic                   upd_row_ready,
  input  logic                   upd_col_valid,
  input  logic [1:0]             upd_col_op,
  input  logic [LOCAL_ACC_W-1:0] upd_col_acc,
  input  logic [TAG_W-1:0]       upd_col_tag,
  output logic                   upd_col_ready,

  // result stream
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [DATA_W-1:0]      res_data,
  output logic [RES_TAG_W-1:0]   res_tag,

  // accumulator release
  output logic [15:0]            rel_pulse
);

  localparam int RESULT_DEPTH = 4;

  assign scan_out = '0;

  // local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clear every line after reset
  logic       clear_all;
  logic [5:0] clear_address;
  logic       open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_all <= 1'b1;
      clear_address <= '0;
      open <= 1'b0;
    end else begin
      if (clear_all) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clear_address == 6'd63) begin
        clear_all <= 1'b0;
      end
      open <= !clear_all;
    end
  end

  // port queues
  logic                   row_valid;
  logic [DATA_W-1:0]      row_data;
  logic [BEAT_W-1:0]      row_beat;
  logic [1:0]             row_op;
  logic [LOCAL_ACC_W-1:0] row_acc;
  logic [TAG_W-1:0]       row_tag;
  logic                   row_go;

  logic                   col_valid;
  logic [DATA_W-1:0]      col_data;
  logic [BEAT_W-1:0]      col_beat;
  logic [1:0]             col_op;
  logic [LOCAL_ACC_W-1:0] col_acc;
  logic [TAG_W-1:0]       col_tag;
  logic                   col_go;

  ppe_slice_queue u_row_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .open       (open && rst_n),
    .push_valid (upd_row_valid),
    .push_ready (upd_row_ready),
    .push_data  (upd_data),
    .push_beat  (upd_beat),
    .push_op    (upd_row_op),
    .push_acc   (upd_row_acc),
    .push_tag   (upd_row_tag),
    .head_valid (row_valid),
    .head_data  (row_data),
    .head_beat  (row_beat),
    .head_op    (row_op),
    .head_acc   (row_acc),
    .head_tag   (row_tag),
    .pop        (row_go)
  );

  ppe_slice_queue u_col_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .open       (open && rst_n),
    .push_valid (upd_col_valid),
    .push_ready (upd_col_ready),
    .push_data  (upd_data),
    .push_beat  (upd_beat),
    .push_op    (upd_col_op),
    .push_acc   (upd_col_acc),
    .push_tag   (upd_col_tag),
    .head_valid (col_valid),
    .head_data  (col_data),
    .head_beat  (col_beat),
    .head_op    (col_op),
    .head_acc   (col_acc),
    .head_tag   (col_tag),
    .pop        (col_go)
  );

  // update data follows its port through stages R and D
  logic [DATA_W-1:0] row_r_data;
  logic [DATA_W-1:0] row_d_data;
  logic [DATA_W-1:0] col_r_data;
  logic [DATA_W-1:0] col_d_data;

  always_ff @(posedge clk) begin
    row_r_data <= row_data;
    row_d_data <= row_r_data;
    col_r_data <= col_data;
    col_d_data <= col_r_data;
  end

  // bank and drain state seen by dispatch
  logic [1:0]        macro_free [BANKS];
  logic              drain_want [BANKS];
  logic              drain_kind [BANKS];
  logic [1:0]        drain_entry [BANKS];
  logic [BEAT_W-1:0] drain_line [BANKS];
  logic [TAG_W-1:0]  drain_tag [BANKS];
  logic              drain_hold [BANKS];
  logic              drain_done [BANKS];

  // update dispatch
  logic [1:0] row_bank;
  logic [1:0] col_bank;
  logic       row_able;
  logic       col_able;
  logic       conflict;
  logic       prefer_col;

  assign row_bank = row_acc[1:0];
  assign col_bank = col_acc[1:0];
  assign row_able = row_valid && !clear_all && !drain_hold[row_bank] && macro_free[row_bank][row_beat[0]];
  assign col_able = col_valid && !clear_all && !drain_hold[col_bank] && macro_free[col_bank][col_beat[0]];
  assign conflict = row_able && col_able && row_bank == col_bank;
  assign row_go = row_able && !(conflict && prefer_col);
  assign col_go = col_able && !(conflict && !prefer_col);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_col <= 1'b0;
    end else if (conflict) begin
      prefer_col <= !prefer_col;
    end
  end

  // drain line dispatch, one drained line a cycle for the slice
  logic [BANKS-1:0] update_row;
  logic [BANKS-1:0] update_col;
  logic [BANKS-1:0] line_able;
  logic [BANKS-1:0] clear_go;
  logic [BANKS-1:0] drain_ask;
  logic [BANKS-1:0] drain_grant;
  logic [1:0]       drain_turn;
  logic [$clog2(RESULT_DEPTH+1)-1:0] result_used;
  logic             result_room;
  logic             result_pop;

  assign result_room = result_used != RESULT_DEPTH[$clog2(RESULT_DEPTH+1)-1:0];

  for (genvar k = 0; k < BANKS; k++) begin : g_ask
    assign update_row[k] = row_go && row_bank == 2'(k);
    assign update_col[k] = col_go && col_bank == 2'(k);
    assign line_able[k] = drain_want[k] && !update_row[k] && !update_col[k] && macro_free[k][drain_line[k][0]];
    assign clear_go[k] = line_able[k] && !drain_kind[k];
    assign drain_ask[k] = line_able[k] && drain_kind[k] && result_room;
  end

  // round robin from drain_turn
  always_comb begin
    drain_grant = '0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (drain_ask[2'(drain_turn + 2'(step))]) begin
        drain_grant = '0;
        drain_grant[2'(drain_turn + 2'(step))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_turn <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (drain_grant[k]) begin
          drain_turn <= 2'(k + 1);
        end
      end
    end
  end

  // result room counts beats in flight as well as queued
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_used <= '0;
    end else if (drain_grant != '0 && !result_pop) begin
      result_used <= result_used + 1'b1;
    end else if (drain_grant == '0 && result_pop) begin
      result_used <= result_used - 1'b1;
    end
  end

  // banks
  logic              result_push [BANKS];
  logic [BEAT_W-1:0] result_line [BANKS];
  logic [DATA_W-1:0] result_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic              issue_valid;
    logic [1:0]        issue_entry;
    logic [BEAT_W-1:0] issue_line;
    logic              line_go;
    logic              request;
    logic [1:0]        request_entry;
    logic [1:0]        request_op;
    logic [TAG_W-1:0]  request_tag;
    logic [1:0]        last_written;

    assign line_go = clear_go[k] || drain_grant[k];
    assign issue_valid = update_row[k] || update_col[k] || line_go;

    always_comb begin
      if (update_row[k]) begin
        issue_entry = row_acc[3:2];
        issue_line = row_beat;
      end else if (update_col[k]) begin
        issue_entry = col_acc[3:2];
        issue_line = col_beat;
      end else begin
        issue_entry = drain_entry[k];
        issue_line = drain_line[k];
      end
    end

    ppe_slice_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .clear_all     (clear_all),
      .clear_address (clear_address),
      .issue_valid   (issue_valid),
      .issue_entry   (issue_entry),
      .issue_line    (issue_line),
      .issue_row     (update_row[k]),
      .issue_col     (update_col[k]),
      .issue_zero    (line_go),
      .issue_result  (drain_grant[k]),
      .macro_free    (macro_free[k]),
      .row_data      (row_d_data),
      .col_data      (col_d_data),
      .result_push   (result_push[k]),
      .result_line   (result_line[k]),
      .result_data   (result_data[k]),
      .last_written  (last_written)
    );

    // a drain or clear rides on the update that completes its accumulator
    assign request = (update_row[k] && row_op != OP_UPDATE) || (update_col[k] && col_op != OP_UPDATE);
    assign request_entry = update_row[k] ? row_acc[3:2] : col_acc[3:2];
    assign request_op = update_row[k] ? row_op : col_op;
    assign request_tag = update_row[k] ? row_tag : col_tag;

    ppe_slice_drain u_drain (
      .clk           (clk),
      .rst_n         (reset_n),
      .request       (request),
      .request_entry (request_entry),
      .request_drain (request_op == OP_DRAIN),
      .request_tag   (request_tag),
      .want          (drain_want[k]),
      .drain         (drain_kind[k]),
      .entry         (drain_entry[k]),
      .line          (drain_line[k]),
      .tag           (drain_tag[k]),
      .hold          (drain_hold[k]),
      .issue         (line_go),
      .last_written  (last_written),
      .done          (drain_done[k])
    );
  end

  // result queue
  logic                 push;
  logic [DATA_W-1:0]    push_data;
  logic [RES_TAG_W-1:0] push_tag;

  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_tag = '0;
    for (int k = 0; k < BANKS; k++) begin
      push = push | result_push[k];
      push_data = push_data | ({DATA_W{result_push[k]}} & result_data[k]);
      push_tag = push_tag | ({RES_TAG_W{result_push[k]}} & {drain_tag[k], result_line[k]});
    end
  end

  ppe_slice_result #(
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_tag  (push_tag),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .pop       (result_pop)
  );

  // release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_pulse <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        rel_pulse[i] <= drain_done[i % BANKS] && drain_entry[i % BANKS] == 2'(i / BANKS);
      end
    end
  end

endmodule
