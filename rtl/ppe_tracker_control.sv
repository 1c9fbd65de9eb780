module ppe_tracker_control
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ingest port, for the stall count
  input  logic                ingest_valid,
  input  logic                ingest_ready,

  // register requests held in the reg_clk domain
  input  logic                creq,
  input  logic                request_write,
  input  logic [5:0]          request_address,
  input  logic [31:0]         request_data,
  output logic                cack,
  output logic [31:0]         read_data,

  // modes
  output logic                taking,
  output logic                ingest_open,
  output logic                mode_write,
  output logic                mode_rebuild,
  output logic                flushing,
  output logic                init,
  output logic                init_write,
  output logic                abort,
  output logic                run,
  output logic                rebuild_open,
  output logic                clear_start,
  input  logic                status_clearing,

  // progress
  input  logic                group_done,
  input  logic                rebuild_finished,
  input  logic                pass_settling,
  input  logic                pass_idle,
  input  logic                stage_empty,
  input  logic                clear_done,
  input  logic                all_released,

  // register contents
  input  logic [9:0]          fault_event,
  input  logic                dropped,
  input  logic [5:0]          free_count,
  input  logic [11:0]         erasures,
  input  logic [7:0]          passes,

  // marks
  output logic                mark,
  input  logic                mark_done,
  output logic                row_parity_mark,
  output logic                col_parity_mark
);

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_WRITE = 3'd1;
  localparam logic [2:0] MODE_SETUP = 3'd2;
  localparam logic [2:0] MODE_REBUILD = 3'd3;
  localparam logic [2:0] MODE_FLUSH = 3'd4;
  localparam logic [2:0] MODE_INIT = 3'd5;

  localparam logic [2:0] CMD_OPEN_WRITE = 3'd1;
  localparam logic [2:0] CMD_OPEN_REBUILD = 3'd2;
  localparam logic [2:0] CMD_RUN = 3'd3;
  localparam logic [2:0] CMD_ABORT = 3'd4;

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_FAULT = 6'h02;
  localparam logic [5:0] ADDR_FAULT_COUNT = 6'h03;
  localparam logic [5:0] ADDR_POOL_FREE = 6'h04;
  localparam logic [5:0] ADDR_ERASURES = 6'h05;
  localparam logic [5:0] ADDR_MARK_CHUNK = 6'h06;
  localparam logic [5:0] ADDR_MARK_ROW_PARITY = 6'h07;
  localparam logic [5:0] ADDR_MARK_COL_PARITY = 6'h08;
  localparam logic [5:0] ADDR_STALL_COUNT = 6'h09;

  typedef enum logic [1:0] {
    F_WAIT,
    F_CLEAR,
    F_RELEASE
  } flush_t;

  logic [2:0]   mode;
  logic [2:0]   init_target;
  flush_t       flush_step;
  logic         recovered;
  logic [9:0]   fault;
  logic [15:0]  fault_count;
  logic         stall_seen;
  logic         stall_clear;
  logic [31:0]  stall_count;
  logic         busy;
  logic         creq_sync;
  logic         answer;
  logic         read_clock;

  logic         execute;
  logic         writing;
  logic [2:0]   command;
  logic         command_ok;
  logic         open_write;
  logic         open_rebuild;
  logic         run_command;
  logic         abort_command;
  logic         bad_command;
  logic         mark_ok;
  logic         bad_mark;
  logic         mark_chunk;
  logic [9:0]   fault_clear;
  logic [2:0]   status_mode;
  logic         command_ready;
  logic [31:0]  register_value;
  logic [1:0]   count_step;
  logic [16:0]  count_sum;

  ppe_sync #(.WIDTH(1)) u_creq_sync (
    .clk (clk),
    .d   (creq),
    .q   (creq_sync)
  );

  // one access per request, held while the memories are cleared
  assign execute = creq_sync && !cack && !busy && mode != MODE_INIT;
  assign writing = execute && request_write;
  assign command = request_data[2:0];

  always_comb begin
    case (command)
      CMD_OPEN_WRITE: command_ok = mode == MODE_IDLE;
      CMD_OPEN_REBUILD: command_ok = mode == MODE_IDLE;
      CMD_RUN: command_ok = mode == MODE_SETUP;
      CMD_ABORT: command_ok = mode == MODE_WRITE || mode == MODE_SETUP || mode == MODE_REBUILD ||
                              mode == MODE_FLUSH;
      default: command_ok = 1'b0;
    endcase
  end

  assign open_write = writing && request_address == ADDR_CTRL && command_ok && command == CMD_OPEN_WRITE;
  assign open_rebuild = writing && request_address == ADDR_CTRL && command_ok && command == CMD_OPEN_REBUILD;
  assign run_command = writing && request_address == ADDR_CTRL && command_ok && command == CMD_RUN;
  assign abort_command = writing && request_address == ADDR_CTRL && command_ok && command == CMD_ABORT;
  assign bad_command = writing && request_address == ADDR_CTRL && !command_ok;

  always_comb begin
    case (request_address)
      ADDR_MARK_CHUNK: mark_ok = request_data[31:11] == '0;
      ADDR_MARK_ROW_PARITY: mark_ok = request_data[31:6] == '0;
      ADDR_MARK_COL_PARITY: mark_ok = request_data[31:5] == '0;
      default: mark_ok = 1'b0;
    endcase
  end

  assign mark_chunk = writing && request_address == ADDR_MARK_CHUNK && mark_ok && mode == MODE_SETUP;
  assign row_parity_mark = writing && request_address == ADDR_MARK_ROW_PARITY && mark_ok && mode == MODE_SETUP;
  assign col_parity_mark = writing && request_address == ADDR_MARK_COL_PARITY && mark_ok && mode == MODE_SETUP;
  assign bad_mark = writing && request_address > ADDR_POOL_FREE + 6'd1 && request_address != ADDR_STALL_COUNT &&
                    !(mark_ok && mode == MODE_SETUP);
  assign mark = mark_chunk;
  assign fault_clear = writing && request_address == ADDR_FAULT ? request_data[9:0] : '0;

  // register reads
  assign status_mode = mode == MODE_REBUILD && pass_settling ? MODE_FLUSH : mode;
  assign command_ready = mode == MODE_IDLE || mode == MODE_SETUP;

  always_comb begin
    case (request_address)
      ADDR_STATUS: register_value = {27'd0, recovered, command_ready, status_mode};
      ADDR_FAULT: register_value = {22'd0, fault};
      ADDR_FAULT_COUNT: register_value = {16'd0, fault_count};
      ADDR_POOL_FREE: register_value = {26'd0, free_count};
      ADDR_ERASURES: register_value = {8'd0, passes, 4'd0, erasures};
      ADDR_STALL_COUNT: register_value = stall_count;
      default: register_value = '0;
    endcase
  end

  // acknowledge and read data follow the request only, never the core reset
  assign answer = creq_sync && ((execute && !mark_chunk) || (busy && mark_done));

  always_ff @(posedge clk) begin
    if (!creq_sync) begin
      cack <= 1'b0;
    end else if (answer) begin
      cack <= 1'b1;
    end
  end

  ppe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= request_write ? '0 : register_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (mark_chunk) begin
      busy <= 1'b1;
    end else if (mark_done) begin
      busy <= 1'b0;
    end
  end

  // mode sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_INIT;
      init_target <= MODE_IDLE;
      flush_step <= F_WAIT;
      recovered <= 1'b0;
      init <= 1'b0;
      init_write <= 1'b0;
      abort <= 1'b0;
      run <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      init <= 1'b0;
      abort <= 1'b0;
      run <= 1'b0;
      clear_start <= 1'b0;
      case (mode)
        MODE_INIT: begin
          if (!init && !status_clearing) begin
            mode <= init_target;
          end
        end
        MODE_IDLE: begin
          if (open_write || open_rebuild) begin
            mode <= MODE_INIT;
            if (open_rebuild) begin
              recovered <= 1'b0;
            end
            init_target <= open_write ? MODE_WRITE : MODE_SETUP;
            init <= 1'b1;
            init_write <= open_write;
          end
        end
        MODE_WRITE: begin
          if (group_done) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_SETUP: begin
          if (run_command) begin
            mode <= MODE_REBUILD;
            run <= 1'b1;
            recovered <= 1'b0;
          end
        end
        MODE_REBUILD: begin
          if (rebuild_finished) begin
            mode <= MODE_IDLE;
            recovered <= erasures == '0;
          end
        end
        MODE_FLUSH: begin
          case (flush_step)
            F_WAIT: begin
              if (pass_idle && stage_empty && !abort) begin
                flush_step <= F_CLEAR;
                clear_start <= 1'b1;
              end
            end
            F_CLEAR: begin
              if (clear_done) begin
                flush_step <= F_RELEASE;
              end
            end
            default: begin
              if (all_released) begin
                flush_step <= F_WAIT;
                mode <= MODE_INIT;
                init_target <= MODE_IDLE;
                init <= 1'b1;
                init_write <= 1'b0;
              end
            end
          endcase
        end
        default: begin
          mode <= MODE_INIT;
        end
      endcase
      if (abort_command && mode != MODE_FLUSH) begin
        mode <= MODE_FLUSH;
        flush_step <= F_WAIT;
        abort <= 1'b1;
      end
    end
  end

  assign rebuild_open = open_rebuild;
  assign taking = mode != MODE_INIT;
  assign ingest_open = mode != MODE_INIT;
  assign mode_write = mode == MODE_WRITE;
  assign mode_rebuild = mode == MODE_REBUILD;
  assign flushing = mode == MODE_FLUSH;

  // sticky faults and their count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= '0;
    end else begin
      fault <= (fault & ~fault_clear) | fault_event | {bad_mark, 3'd0, bad_command, 5'd0};
    end
  end

  assign count_step = 2'(dropped) + 2'(bad_command || bad_mark);
  assign count_sum = {1'b0, fault_count} + 17'(count_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else if (open_write || open_rebuild) begin
      fault_count <= '0;
    end else begin
      fault_count <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

  // Ingest stalls are counted a cycle late because ingest_valid arrives late in
  // the cycle, and the count is cleared a cycle late so that its clear leaves
  // the command decode through a flop.
  always_ff @(posedge clk) begin
    stall_seen <= ingest_valid && !ingest_ready;
    stall_clear <= open_write || open_rebuild;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stall_clear) begin
      stall_count <= '0;
    end else if (stall_seen && stall_count != '1) begin
      stall_count <= stall_count + 32'd1;
    end
  end

endmodule
