module tracker_slice_stub
  import ppe_pkg::*;
  import tracker_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  int                  ready_percent,
  input  int                  release_delay,
  input  int                  left_delay,

  input  logic                upd_valid,
  output logic                upd_ready,
  input  logic [DATA_W-1:0]   upd_data,
  input  logic [BEAT_W-1:0]   upd_beat,
  input  logic                upd_row_en,
  input  logic [1:0]          upd_row_op,
  input  logic [ACC_W-1:0]    upd_row_acc,
  input  logic [TAG_W-1:0]    upd_row_tag,
  input  logic                upd_col_en,
  input  logic [1:0]          upd_col_op,
  input  logic [ACC_W-1:0]    upd_col_acc,
  input  logic [TAG_W-1:0]    upd_col_tag,

  output logic [ACCS-1:0]     rel_pulse,
  output logic                rebuilt_left,
  output logic                row_left,
  output logic [ROW_W-1:0]    row_left_row
);

  logic [DATA_W-1:0] lines [ACCS][32];
  bit                busy [ACCS];
  longint            release_at [ACCS];
  longint            left_at [$];
  longint            row_left_at [$];
  int                row_left_rows [$];
  longint            now;

  int errors;
  int updates;
  int row_parities;
  int col_parities;
  int rebuilds;
  int clears [ACCS];
  int rebuilt_row [$];
  int rebuilt_col [$];

  task automatic apply(input logic [1:0] op, input logic [ACC_W-1:0] acc, input logic [TAG_W-1:0] tag,
                       input bit column_slot);
    logic [DATA_W-1:0] expected;
    int kind;
    int row;
    int col;
    if (acc[5] != column_slot) begin
      $error("slot carries accumulator %0d on the wrong side", acc);
      errors++;
    end
    if (busy[acc]) begin
      $error("accumulator %0d updated between its drain and its release", acc);
      errors++;
    end
    lines[acc][upd_beat] = lines[acc][upd_beat] ^ upd_data;
    updates++;
    if (op == OP_DRAIN) begin
      kind = int'(tag[12:11]);
      row = int'(tag[10:5]);
      col = int'(tag[4:0]);
      for (int beat = 0; beat < 32; beat++) begin
        case (kind)
          0: expected = row_parity(row, beat);
          1: expected = col_parity(col, beat);
          default: expected = chunk_data(row, col, beat);
        endcase
        if (lines[acc][beat] !== expected) begin
          $error("drain of accumulator %0d tag %0d/%0d/%0d wrong at line %0d", acc, kind, row, col, beat);
          errors++;
          break;
        end
      end
      case (kind)
        0: begin
          row_parities++;
          row_left_at.push_back(now + longint'(left_delay));
          row_left_rows.push_back(row);
        end
        1: col_parities++;
        default: begin
          rebuilds++;
          rebuilt_row.push_back(row);
          rebuilt_col.push_back(col);
          left_at.push_back(now + longint'(left_delay));
        end
      endcase
    end
    if (op == OP_DRAIN || op == OP_CLEAR) begin
      if (op == OP_CLEAR) begin
        clears[acc]++;
      end
      for (int beat = 0; beat < 32; beat++) begin
        lines[acc][beat] = '0;
      end
      busy[acc] = 1'b1;
      release_at[acc] = now + longint'(release_delay);
    end
  endtask

  task automatic restart();
    for (int acc = 0; acc < ACCS; acc++) begin
      busy[acc] = 1'b0;
      for (int beat = 0; beat < 32; beat++) begin
        lines[acc][beat] = '0;
      end
    end
    left_at.delete();
    row_left_at.delete();
    row_left_rows.delete();
  endtask

  initial begin
    now = 0;
    errors = 0;
    restart();
  end

  always @(posedge clk) begin
    now++;
    rel_pulse <= '0;
    rebuilt_left <= 1'b0;
    row_left <= 1'b0;
    if (!rst_n) begin
      restart();
      upd_ready <= 1'b0;
    end else begin
      if (upd_valid && upd_ready) begin
        if (!upd_row_en && !upd_col_en) begin
          $error("update beat with no slot");
          errors++;
        end
        if (upd_row_en) begin
          apply(upd_row_op, upd_row_acc, upd_row_tag, 1'b0);
        end
        if (upd_col_en) begin
          apply(upd_col_op, upd_col_acc, upd_col_tag, 1'b1);
        end
      end
      for (int acc = 0; acc < ACCS; acc++) begin
        if (busy[acc] && now >= release_at[acc]) begin
          busy[acc] = 1'b0;
          rel_pulse[acc] <= 1'b1;
        end
      end
      if (left_at.size() > 0 && now >= left_at[0]) begin
        void'(left_at.pop_front());
        rebuilt_left <= 1'b1;
      end
      if (row_left_at.size() > 0 && now >= row_left_at[0]) begin
        void'(row_left_at.pop_front());
        row_left <= 1'b1;
        row_left_row <= ROW_W'(row_left_rows.pop_front());
      end
      upd_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
