module tracker_back_end
  import ppe_pkg::*;
  import tracker_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  int                  interleave,
  input  int                  ready_percent,

  output logic                ingest_valid,
  input  logic                ingest_ready,
  output logic [DATA_W-1:0]   ingest_data,
  output logic [ROW_W-1:0]    ingest_row,
  output logic [COL_W-1:0]    ingest_col,
  output logic [BEAT_W-1:0]   ingest_beat,
  output logic [1:0]          ingest_kind,
  output logic                ingest_error,

  input  logic                survivor_valid,
  output logic                survivor_ready,
  input  logic [REQ_W-1:0]    survivor_req
);

  typedef struct {
    int kind;
    int row;
    int col;
    int beat;
    int last;
    int error_first;
    int error_last;
  } chunk_t;

  chunk_t waiting [$];
  chunk_t open [$];
  int     cursor;
  longint accepted;

  // array state as the back end sees it
  bit unreadable [64][32];
  bit erased [64][32];
  bit rebuilt [64][32];
  bit row_parity_lost [64];
  bit col_parity_lost [32];
  bit row_parity_marked [64];
  bit col_parity_marked [32];

  // beats of a survivor sent with the error bit, for a chunk that fails partway
  int error_first [64][32];
  int error_last [64][32];

  int errors;
  int requests;
  int rebuilt_requests;
  int sequence_expected;

  function automatic void push(input int kind, input int row, input int col, input int first = 0,
                               input int last = 31, input bit error = 1'b0);
    chunk_t chunk;
    chunk.kind = kind;
    chunk.row = row;
    chunk.col = col;
    chunk.beat = first;
    chunk.last = last;
    chunk.error_first = error ? 0 : -1;
    chunk.error_last = error ? 31 : -1;
    waiting.push_back(chunk);
  endfunction

  function automatic void push_window(input int row, input int col, input int first_error, input int last_error);
    push(1, row, col);
    waiting[$].error_first = first_error;
    waiting[$].error_last = last_error;
  endfunction

  function automatic bit error_beat(input chunk_t chunk);
    return chunk.beat >= chunk.error_first && chunk.beat <= chunk.error_last;
  endfunction

  function automatic void forget();
    row_parity_lost = '{default: 1'b0};
    row_parity_marked = '{default: 1'b0};
    unreadable = '{default: '{default: 1'b0}};
    error_first = '{default: '{default: -1}};
    error_last = '{default: '{default: -1}};
    erased = '{default: '{default: 1'b0}};
    rebuilt = '{default: '{default: 1'b0}};
    col_parity_lost = '{default: 1'b0};
    col_parity_marked = '{default: 1'b0};
    sequence_expected = 0;
  endfunction

  function automatic logic [DATA_W-1:0] beat_data(input chunk_t chunk);
    case (chunk.kind)
      2: return row_parity(chunk.row, chunk.beat);
      3: return col_parity(chunk.col, chunk.beat);
      default: return error_beat(chunk) ? ~chunk_data(chunk.row, chunk.col, chunk.beat) :
                                          chunk_data(chunk.row, chunk.col, chunk.beat);
    endcase
  endfunction

  function automatic bit busy();
    return waiting.size() != 0 || open.size() != 0 || ingest_valid;
  endfunction

  initial begin
    errors = 0;
    requests = 0;
    rebuilt_requests = 0;
    accepted = 0;
    cursor = 0;
    ingest_valid = 1'b0;
    survivor_ready = 1'b0;
    forget();
  end

  // ingest, interleaving open chunks beat by beat
  always @(posedge clk) begin
    chunk_t chunk;
    if (ingest_valid && ingest_ready) begin
      accepted++;
      open[cursor].beat++;
      if (open[cursor].beat > open[cursor].last) begin
        open.delete(cursor);
      end else begin
        cursor++;
      end
    end
    while (open.size() < interleave && waiting.size() != 0) begin
      open.push_back(waiting.pop_front());
    end
    if (open.size() != 0) begin
      if (cursor >= open.size()) begin
        cursor = 0;
      end
      chunk = open[cursor];
      ingest_valid <= 1'b1;
      ingest_data <= beat_data(chunk);
      ingest_row <= ROW_W'(chunk.row);
      ingest_col <= COL_W'(chunk.col);
      ingest_beat <= BEAT_W'(chunk.beat);
      ingest_kind <= 2'(chunk.kind);
      ingest_error <= error_beat(chunk);
    end else begin
      ingest_valid <= 1'b0;
    end
  end

  // survivor reads
  always @(posedge clk) begin
    int row;
    int col;
    int what;
    bit was_rebuilt;
    if (survivor_valid && survivor_ready) begin
      requests++;
      row = int'(survivor_req[5:0]);
      col = int'(survivor_req[10:6]);
      what = int'(survivor_req[12:11]);
      was_rebuilt = survivor_req[13];
      if (int'(survivor_req[47:32]) != sequence_expected) begin
        $error("survivor request sequence %0d, expected %0d", survivor_req[47:32], sequence_expected);
        errors++;
      end
      sequence_expected = (sequence_expected + 1) % 65536;
      case (what)
        0: begin
          if (was_rebuilt != rebuilt[row][col]) begin
            $error("request for (%0d,%0d) has rebuilt bit %0d", row, col, was_rebuilt);
            errors++;
          end
          if (erased[row][col] && !rebuilt[row][col]) begin
            $error("request for erased chunk (%0d,%0d)", row, col);
            errors++;
          end
          if (was_rebuilt) begin
            rebuilt_requests++;
          end
          if (unreadable[row][col] && !was_rebuilt) begin
            erased[row][col] = 1'b1;
            push(1, row, col, 0, 31, 1'b1);
          end else if (error_first[row][col] >= 0 && !was_rebuilt) begin
            erased[row][col] = 1'b1;
            push_window(row, col, error_first[row][col], error_last[row][col]);
          end else begin
            push(1, row, col);
          end
        end
        1: begin
          if (row_parity_marked[row]) begin
            $error("request for row parity %0d marked unreadable", row);
            errors++;
          end
          push(2, row, 0, 0, 31, row_parity_lost[row]);
          row_parity_marked[row] = row_parity_lost[row];
        end
        2: begin
          if (col_parity_marked[col]) begin
            $error("request for column parity %0d marked unreadable", col);
            errors++;
          end
          push(3, 0, col, 0, 31, col_parity_lost[col]);
          col_parity_marked[col] = col_parity_lost[col];
        end
        default: begin
          $error("survivor request of unknown kind");
          errors++;
        end
      endcase
    end
    survivor_ready <= rst_n && $urandom_range(99) < ready_percent;
  end

endmodule
