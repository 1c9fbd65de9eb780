module ppe_slice_bank
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              clear_all,
  input  logic [5:0]        clear_address,

  input  logic              issue_valid,
  input  logic [1:0]        issue_entry,
  input  logic [BEAT_W-1:0] issue_line,
  input  logic              issue_row,
  input  logic              issue_col,
  input  logic              issue_zero,
  input  logic              issue_result,
  output logic [1:0]        macro_free,

  input  logic [DATA_W-1:0] row_data,
  input  logic [DATA_W-1:0] col_data,

  output logic              result_push,
  output logic [BEAT_W-1:0] result_line,
  output logic [DATA_W-1:0] result_data,
  output logic [1:0]        last_written
);

  // stage R
  logic              r_valid;
  logic [1:0]        r_entry;
  logic [BEAT_W-1:0] r_line;
  logic              r_row;
  logic              r_col;
  logic              r_zero;
  logic              r_result;

  // stage D
  logic              d_valid;
  logic [1:0]        d_entry;
  logic [BEAT_W-1:0] d_line;
  logic              d_row;
  logic              d_col;
  logic              d_zero;
  logic              d_result;
  logic [DATA_W-1:0] d_read;

  // stage W (result register)
  logic              w_valid;
  logic [1:0]        w_entry;
  logic [BEAT_W-1:0] w_line;
  logic              w_zero;
  logic              w_result;
  logic [DATA_W-1:0] w_data;
  logic [5:0]        w_address;

  // write buffers, one per macro
  logic [1:0]        buffer_valid;
  logic [5:0]        buffer_address [2];
  logic              buffer_zero [2];
  logic [DATA_W-1:0] buffer_data [2];
  logic [1:0]        buffer_clock;

  // macro ports
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [5:0]        macro_address [2];
  logic [DATA_W-1:0] macro_wdata [2];
  logic [DATA_W-1:0] macro_rdata [2];

  // write scheduling per macro
  logic [1:0]        read_here;
  logic [1:0]        due;
  logic [1:0]        same_line;
  logic [1:0]        pick_result;
  logic [1:0]        pick_buffer;
  logic [1:0]        pending;
  logic [5:0]        pending_address [2];
  logic [1:0]        write_result;
  logic [1:0]        write_buffer;
  logic [1:0]        buffer_keep;

  assign w_address = {w_entry, w_line[4:1]};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign read_here[m] = issue_valid && issue_line[0] == 1'(m);
    assign due[m] = w_valid && w_line[0] == 1'(m);
    assign same_line[m] = buffer_address[m] == w_address;

    // a full buffer and a due result for another line cannot both wait, so reads of this macro are held for a cycle
    assign macro_free[m] = !(buffer_valid[m] && due[m] && !same_line[m]);

    // write candidate, independent of the read issue
    assign pick_result[m] = due[m] && (!buffer_valid[m] || same_line[m]);
    assign pick_buffer[m] = buffer_valid[m] && !(due[m] && same_line[m]);
    assign pending[m] = pick_result[m] || pick_buffer[m];
    assign pending_address[m] = pick_result[m] ? w_address : buffer_address[m];
    assign macro_wdata[m] = ({DATA_W{pick_result[m] && !w_zero}} & w_data)
                          | ({DATA_W{pick_buffer[m] && !buffer_zero[m]}} & buffer_data[m]);

    // reads go first
    assign write_result[m] = pick_result[m] && !read_here[m];
    assign write_buffer[m] = pick_buffer[m] && !read_here[m];
    assign buffer_keep[m] = (due[m] && buffer_valid[m] && !same_line[m]) || (read_here[m] && (due[m] || buffer_valid[m]));

    assign macro_ce[m] = clear_all || read_here[m] || pending[m];
    assign macro_we[m] = clear_all || (pending[m] && !read_here[m]);

    always_comb begin
      if (clear_all) begin
        macro_address[m] = clear_address;
      end else if (read_here[m]) begin
        macro_address[m] = {issue_entry, issue_line[4:1]};
      end else begin
        macro_address[m] = pending_address[m];
      end
    end

    // lines 30 and 31 are the last of each macro in a drain or clear
    assign last_written[m] = (write_result[m] && w_zero && w_line[4:1] == 4'hf)
                           || (write_buffer[m] && buffer_zero[m] && buffer_address[m][3:0] == 4'hf);

    ppe_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_address[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );

    // every due result is loaded so that the gate enable does not wait for dispatch, and buffer_valid says whether it is kept
    ppe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (due[m]),
      .test_enable (scan_en),
      .gclk        (buffer_clock[m])
    );

    logic [5:0]        held_address;
    logic              held_zero;
    logic [DATA_W-1:0] held_data;

    always_ff @(posedge buffer_clock[m]) begin
      held_address <= w_address;
      held_zero <= w_zero;
      held_data <= w_data;
    end

    assign buffer_address[m] = held_address;
    assign buffer_zero[m] = held_zero;
    assign buffer_data[m] = held_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[m] <= 1'b0;
      end else begin
        buffer_valid[m] <= buffer_keep[m];
      end
    end
  end

  // stage R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue_valid;
    end
    r_entry <= issue_entry;
    r_line <= issue_line;
    r_row <= issue_row;
    r_col <= issue_col;
    r_zero <= issue_zero;
    r_result <= issue_result;
  end

  // stage D
  logic       r_macro;
  logic [5:0] r_address;
  logic       through;

  assign r_macro = r_line[0];
  assign r_address = {r_entry, r_line[4:1]};

  // the read misses a value written at the edge that captures its data, so that value is taken instead
  // (if the write is deferred, the value stays in the write buffer, which forwarding checks first)
  assign through = pending[r_macro] && pending_address[r_macro] == r_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
    d_entry <= r_entry;
    d_line <= r_line;
    d_row <= r_row;
    d_col <= r_col;
    d_zero <= r_zero;
    d_result <= r_result;
    d_read <= through ? macro_wdata[r_macro] : macro_rdata[r_macro];
  end

  // stage X: forward the youngest older value, then xor
  logic              d_macro;
  logic [5:0]        d_address;
  logic              hit_result;
  logic              hit_buffer;
  logic              use_result;
  logic [1:0]        use_buffer;
  logic              use_read;
  logic [DATA_W-1:0] base;
  logic [DATA_W-1:0] update;

  assign d_macro = d_line[0];
  assign d_address = {d_entry, d_line[4:1]};
  assign hit_result = w_valid && w_entry == d_entry && w_line == d_line;
  assign hit_buffer = buffer_valid[d_macro] && buffer_address[d_macro] == d_address;

  // a zeroed line forwards as zero because no source is selected
  assign use_result = hit_result && !w_zero;
  assign use_buffer[0] = !hit_result && hit_buffer && !d_macro && !buffer_zero[0];
  assign use_buffer[1] = !hit_result && hit_buffer && d_macro && !buffer_zero[1];
  assign use_read = !hit_result && !hit_buffer;

  assign base = ({DATA_W{use_result}} & w_data)
              | ({DATA_W{use_buffer[0]}} & buffer_data[0])
              | ({DATA_W{use_buffer[1]}} & buffer_data[1])
              | ({DATA_W{use_read}} & d_read);
  assign update = ({DATA_W{d_row}} & row_data)
                | ({DATA_W{d_col}} & col_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_valid;
    end
    w_entry <= d_entry;
    w_line <= d_line;
    w_zero <= d_zero;
    w_result <= d_result;
    w_data <= base ^ update;
  end

  // stage W: drained lines leave for the result queue
  assign result_push = w_valid && w_result;
  assign result_line = w_line;
  assign result_data = w_data;

endmodule
