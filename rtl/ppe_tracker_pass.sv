module ppe_tracker_pass
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                open,
  input  logic                run,
  input  logic                abort,
  output logic                settling,
  output logic                finished,
  output logic                column_pass,
  output logic [7:0]          passes,

  // erasure marks from the register port
  input  logic                mark,
  input  logic [ROW_W-1:0]    mark_row,
  input  logic [COL_W-1:0]    mark_col,
  output logic                mark_done,

  // lookup state
  input  logic [ROWS-1:0]     row_candidate,
  input  logic [COLS-1:0]     col_candidate,
  input  logic [ROWS-1:0]     row_active,
  input  logic [COLS-1:0]     col_active,
  input  logic                survivor_retired,
  input  logic                rebuilt,
  input  logic                new_erasure,
  output logic                start,
  output logic [ROW_W-1:0]    start_row,
  output logic [COL_W-1:0]    start_col,
  output logic [4:0]          start_index,
  output logic [5:0]          start_other,
  output logic                parity_request,
  output logic                count_mark,
  output logic [ROW_W-1:0]    count_mark_row,
  output logic [COL_W-1:0]    count_mark_col,

  // accumulators
  input  logic                offer_valid,
  input  logic [4:0]          offer_index,
  input  logic [31:0]         col_pending,
  input  logic                all_released,
  output logic                pool_take,

  // chunk states
  output logic                read_request,
  output logic [7:0]          read_address,
  input  logic                read_grant,
  input  logic [31:0]         word,
  output logic                write,
  output logic [7:0]          write_address,
  output logic [2:0]          write_nibble,
  output logic [3:0]          write_value,
  input  logic                write_ready,

  // survivor requests
  output logic                survivor_valid,
  input  logic                survivor_ready,
  output logic [REQ_W-1:0]    survivor_req,
  input  logic                rebuilt_left,
  output logic                idle
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_MARK_READ,
    S_MARK_WAIT,
    S_MARK_DATA,
    S_MARK_WRITE,
    S_WAIT,
    S_SCAN,
    S_FIND_READ,
    S_FIND_WAIT,
    S_FIND_DATA,
    S_ALLOC,
    S_REQ_READ,
    S_REQ_DATA,
    S_REQ_SEND,
    S_PARITY,
    S_END,
    S_FINISH
  } state_t;

  localparam logic [1:0] STATE_ERASED = 2'd2;
  localparam logic [1:0] STATE_REBUILT = 2'd3;

  state_t       state;
  logic [5:0]   line;
  logic [5:0]   probe;
  logic [5:0]   target;
  logic [3:0]   saved_nibble;
  logic         found;
  logic [2:0]   found_position;
  logic [11:0]  outstanding;
  logic [7:0]   rebuilt_waiting;
  logic         released;
  logic [15:0]  sequence_number;
  logic [5:0]   pass_number;
  logic         changed_now;
  logic         changed_before;
  logic         stop;
  logic [ROW_W-1:0] marked_row;
  logic [COL_W-1:0] marked_col;

  logic         out_free;
  logic         candidate;
  logic         still_active;
  logic         line_last;
  logic         probe_last;
  logic [7:0]   erased_nibbles;
  logic         erased_found;
  logic [2:0]   erased_position;
  logic [2:0]   nibble_select;
  logic [3:0]   word_nibble;
  logic         send_chunk;
  logic         send_parity;
  logic         request_load;
  logic [ROW_W-1:0] request_row;
  logic [COL_W-1:0] request_col;
  logic [ROW_W-1:0] target_row;
  logic [COL_W-1:0] target_col;

  assign out_free = !survivor_valid || survivor_ready;
  assign candidate = column_pass ? col_candidate[line[4:0]] : row_candidate[line];
  assign still_active = column_pass ? col_active[line[4:0]] : row_active[line];
  assign line_last = column_pass ? line == 6'd31 : line == 6'd63;
  assign probe_last = column_pass ? probe == 6'd63 : probe == 6'd31;
  assign nibble_select = column_pass ? line[2:0] : probe[2:0];
  assign word_nibble = word[nibble_select*4 +: 4];

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      erased_nibbles[nibble] = word[nibble*4 +: 2] == STATE_ERASED;
    end
    erased_found = |erased_nibbles;
    erased_position = '0;
    for (int nibble = 7; nibble >= 0; nibble--) begin
      if (erased_nibbles[nibble]) begin
        erased_position = 3'(nibble);
      end
    end
  end

  // in a row pass line is the row and probe the column, in a column pass the other way round
  assign request_row = column_pass ? probe : line;
  assign request_col = column_pass ? line[4:0] : probe[4:0];
  assign target_row = column_pass ? target : line;
  assign target_col = column_pass ? line[4:0] : target[4:0];

  assign start_row = target_row;
  assign start_col = target_col;
  assign start_index = column_pass ? line[4:0] : offer_index;
  assign start_other = target;
  assign count_mark_row = marked_row;
  assign count_mark_col = marked_col;

  // status macro reads
  always_comb begin
    read_request = 1'b0;
    read_address = {marked_row, marked_col[4:3]};
    case (state)
      S_MARK_READ: begin
        read_request = 1'b1;
      end
      S_FIND_READ: begin
        read_request = 1'b1;
        read_address = column_pass ? {probe, line[4:3]} : {line, probe[1:0]};
      end
      S_REQ_READ: begin
        read_request = still_active && probe != target;
        read_address = {request_row, request_col[4:3]};
      end
      default: begin
      end
    endcase
  end

  // requested flags and erasure marks
  always_comb begin
    write = 1'b0;
    write_address = {request_row, request_col[4:3]};
    write_nibble = request_col[2:0];
    write_value = saved_nibble | 4'd4;
    if (state == S_MARK_WRITE) begin
      write = 1'b1;
      write_address = {marked_row, marked_col[4:3]};
      write_nibble = marked_col[2:0];
      write_value = {2'b00, STATE_ERASED};
    end else if (state == S_REQ_SEND) begin
      write = out_free;
    end
  end

  assign send_chunk = state == S_REQ_SEND && out_free && write_ready;
  assign send_parity = state == S_PARITY && still_active && out_free;
  assign request_load = send_chunk || send_parity;
  assign parity_request = send_parity;
  assign start = state == S_ALLOC && (column_pass ? !col_pending[line[4:0]] : offer_valid);
  assign pool_take = start && !column_pass;
  assign count_mark = state == S_MARK_WRITE && write_ready;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      column_pass <= 1'b0;
      passes <= '0;
      pass_number <= '0;
      changed_now <= 1'b0;
      changed_before <= 1'b1;
      stop <= 1'b0;
      finished <= 1'b0;
      mark_done <= 1'b0;
      line <= '0;
      probe <= '0;
      target <= '0;
    end else begin
      finished <= 1'b0;
      mark_done <= 1'b0;
      if (rebuilt || new_erasure) begin
        changed_now <= 1'b1;
      end
      if (open) begin
        passes <= '0;
      end
      if (abort) begin
        state <= S_IDLE;
      end else begin
        case (state)
          S_IDLE: begin
            if (mark) begin
              state <= S_MARK_READ;
            end else if (run) begin
              state <= S_WAIT;
              column_pass <= 1'b0;
              passes <= '0;
              pass_number <= '0;
              changed_now <= 1'b0;
              changed_before <= 1'b1;
              stop <= 1'b0;
            end
          end
          S_MARK_READ: begin
            if (read_grant) begin
              state <= S_MARK_WAIT;
            end
          end
          S_MARK_WAIT: begin
            state <= S_MARK_DATA;
          end
          S_MARK_DATA: begin
            if (found) begin
              state <= S_IDLE;
              mark_done <= 1'b1;
            end else begin
              state <= S_MARK_WRITE;
            end
          end
          S_MARK_WRITE: begin
            if (write_ready) begin
              state <= S_IDLE;
              mark_done <= 1'b1;
            end
          end
          S_WAIT: begin
            if (outstanding == '0 && rebuilt_waiting == '0) begin
              if (stop) begin
                state <= S_FINISH;
              end else begin
                state <= S_SCAN;
                line <= '0;
              end
            end
          end
          S_SCAN: begin
            probe <= '0;
            if (candidate) begin
              state <= S_FIND_READ;
            end else if (line_last) begin
              state <= S_END;
            end else begin
              line <= line + 6'd1;
            end
          end
          S_FIND_READ: begin
            if (read_grant) begin
              state <= S_FIND_WAIT;
            end
          end
          S_FIND_WAIT: begin
            state <= S_FIND_DATA;
          end
          S_FIND_DATA: begin
            if (found) begin
              state <= S_ALLOC;
              target <= column_pass ? probe : {1'b0, probe[1:0], found_position};
            end else if (column_pass ? probe == 6'd63 : probe == 6'd3) begin
              state <= line_last ? S_END : S_SCAN;
              line <= line + 6'd1;
            end else begin
              state <= S_FIND_READ;
              probe <= probe + 6'd1;
            end
          end
          S_ALLOC: begin
            probe <= '0;
            if (start) begin
              state <= S_REQ_READ;
            end
          end
          S_REQ_READ: begin
            if (!still_active) begin
              state <= line_last ? S_END : S_SCAN;
              line <= line + 6'd1;
            end else if (probe == target) begin
              probe <= probe + 6'd1;
              if (probe_last) begin
                state <= S_PARITY;
              end
            end else if (read_grant) begin
              state <= S_REQ_DATA;
            end
          end
          S_REQ_DATA: begin
            state <= S_REQ_SEND;
          end
          S_REQ_SEND: begin
            if (send_chunk) begin
              probe <= probe + 6'd1;
              state <= probe_last ? S_PARITY : S_REQ_READ;
            end
          end
          S_PARITY: begin
            if (!still_active || send_parity) begin
              state <= line_last ? S_END : S_SCAN;
              line <= line + 6'd1;
            end
          end
          S_END: begin
            if (outstanding == '0 && released) begin
              state <= S_WAIT;
              // ERASURES saturates while the request field wraps
              if (passes != 8'hff) begin
                passes <= passes + 8'd1;
              end
              pass_number <= pass_number + 6'd1;
              column_pass <= !column_pass;
              changed_before <= changed_now || rebuilt || new_erasure;
              changed_now <= 1'b0;
              stop <= !(changed_now || rebuilt || new_erasure) && !changed_before;
            end
          end
          S_FINISH: begin
            state <= S_IDLE;
            finished <= 1'b1;
          end
          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // a word from the status macro is judged in the cycle after it arrives
  always_ff @(posedge clk) begin
    if (state == S_MARK_WAIT) begin
      found <= word[marked_col[2:0]*4 +: 2] == STATE_ERASED;
    end else begin
      found <= column_pass ? word_nibble[1:0] == STATE_ERASED : erased_found;
    end
    found_position <= erased_position;
    if (state == S_REQ_DATA) begin
      saved_nibble <= word_nibble;
    end
    if (state == S_IDLE && mark) begin
      marked_row <= mark_row;
      marked_col <= mark_col;
    end
  end

  // outstanding survivors, rebuilt chunks still in the engine and pending releases; the
  // release flag may lag a cycle, because a drain or clear is marked no later than the beat
  // that retires the last survivor of its target, and the count falls a cycle after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      rebuilt_waiting <= '0;
      released <= 1'b0;
    end else begin
      outstanding <= outstanding + 12'(request_load) - 12'(survivor_retired);
      rebuilt_waiting <= rebuilt_waiting + 8'(rebuilt) - 8'(rebuilt_left);
      released <= all_released;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (run && state == S_IDLE) begin
        sequence_number <= '0;
      end
      if (request_load) begin
        survivor_valid <= 1'b1;
        sequence_number <= sequence_number + 16'd1;
      end else if (survivor_ready) begin
        survivor_valid <= 1'b0;
      end
    end
  end

  // a plain enable here keeps the launch early, as the request pins leave little time
  always_ff @(posedge clk) begin
    if (send_chunk) begin
      survivor_req <= {sequence_number, pass_number, target_col, target_row, column_pass,
                       saved_nibble[1:0] == STATE_REBUILT, 2'd0, request_col, request_row};
    end else if (send_parity) begin
      survivor_req <= {sequence_number, pass_number, target_col, target_row, column_pass, 1'b0,
                       column_pass ? 2'd2 : 2'd1,
                       column_pass ? line[4:0] : 5'd0,
                       column_pass ? 6'd0 : line};
    end
  end

  assign settling = state == S_END || state == S_WAIT;
  assign idle = !survivor_valid && outstanding == '0;

endmodule
