module ppe_tracker_status
  import ppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear_start,
  output logic         clear_busy,

  // lookup reads, word used in the cycle after the grant
  input  logic         look_request,
  input  logic [7:0]   look_address,
  output logic         look_grant,
  output logic [31:0]  look_word,

  // sequencer reads
  input  logic         seq_request,
  input  logic [7:0]   seq_address,
  output logic         seq_grant,
  output logic [31:0]  seq_word,

  // nibble writes, the lookup first
  output logic         queue_room,
  input  logic         room_wanted,
  input  logic         look_write,
  input  logic [7:0]   look_write_address,
  input  logic [2:0]   look_write_nibble,
  input  logic [3:0]   look_write_value,
  input  logic         seq_write,
  input  logic [7:0]   seq_write_address,
  input  logic [2:0]   seq_write_nibble,
  input  logic [3:0]   seq_write_value,
  output logic         seq_write_ready
);

  // six entries carry eight chunks completing in step through their eight beat-0 reads
  localparam int DEPTH = 6;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]  entry_valid;
  logic [7:0]        entry_address [DEPTH];
  logic [31:0]       entry_data [DEPTH];
  logic [7:0]        entry_mask [DEPTH];

  logic              merge_phase;
  logic [DEPTH-1:0]  writing_back;
  logic [INDEX_W-1:0] merge_entry;
  logic [7:0]        clear_address;

  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [31:0]       sram_wdata;
  logic [31:0]       sram_rdata;
  logic [7:0]        word_address;
  logic [31:0]       read_word;

  logic              queue_full;
  logic              room_short;
  logic [COUNT_W-1:0] free_entries;
  logic              late_valid;
  logic [7:0]        late_address;
  logic [2:0]        late_nibble;
  logic [3:0]        late_value;
  logic [31:0]       late_mask;
  logic              retire_read;
  logic              retire_write;
  logic              merge_fresh;
  logic [31:0]       retire_word;
  logic [31:0]       retire_base;
  logic [INDEX_W-1:0] retire_entry;
  logic [31:0]       retire_mask;

  logic              write_valid;
  logic [7:0]        write_address;
  logic [2:0]        write_nibble;
  logic [3:0]        write_value;
  logic [31:0]       write_mask;
  logic [DEPTH-1:0]  write_match;
  logic              write_merges;
  logic [INDEX_W-1:0] write_slot;
  logic              free_found;
  logic [INDEX_W-1:0] free_slot;

  function automatic logic [31:0] nibble_mask(input logic [7:0] mask);
    logic [31:0] result;
    for (int nibble = 0; nibble < 8; nibble++) begin
      result[nibble*4 +: 4] = {4{mask[nibble]}};
    end
    return result;
  endfunction

  // pending writes laid over a word read from the macro; the entry being written back
  // is the oldest and goes first, since a newer write to its word takes another entry
  function automatic logic [31:0] overlay(input logic [31:0] word, input logic [7:0] address,
                                          input logic [DEPTH-1:0] valid,
                                          input logic [7:0] addresses [DEPTH],
                                          input logic [31:0] data [DEPTH],
                                          input logic [7:0] masks [DEPTH],
                                          input logic [DEPTH-1:0] oldest);
    logic [31:0] result;
    logic [31:0] mask;
    result = word;
    for (int entry = 0; entry < DEPTH; entry++) begin
      mask = nibble_mask(masks[entry]);
      if (valid[entry] && oldest[entry] && addresses[entry] == address) begin
        result = (result & ~mask) | (data[entry] & mask);
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      mask = nibble_mask(masks[entry]);
      if (valid[entry] && !oldest[entry] && addresses[entry] == address) begin
        result = (result & ~mask) | (data[entry] & mask);
      end
    end
    return result;
  endfunction

  // the lookup write waits a cycle before it merges, and is laid over last
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= look_write;
    end
    late_address <= look_write_address;
    late_nibble <= look_write_nibble;
    late_value <= look_write_value;
  end

  assign late_mask = nibble_mask(8'd1 << late_nibble);

  function automatic logic [31:0] overlay_late(input logic [31:0] word, input logic [7:0] address);
    logic [31:0] result;
    result = word;
    if (late_valid && late_address == address) begin
      result = (result & ~late_mask) | ({8{late_value}} & late_mask);
    end
    return result;
  endfunction

  assign writing_back = merge_phase ? DEPTH'(1) << merge_entry : '0;

  // each reader uses the word only in the cycle after its own grant, so one overlay serves both
  always_ff @(posedge clk) begin
    if (look_grant || seq_grant) begin
      word_address <= look_grant ? look_address : seq_address;
    end
  end

  assign read_word = overlay_late(overlay(sram_rdata, word_address, entry_valid, entry_address, entry_data,
                                          entry_mask, writing_back), word_address);
  assign look_word = read_word;
  assign seq_word = read_word;

  // port arbitration
  assign queue_full = &entry_valid;

  always_comb begin
    free_entries = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_entries = free_entries + COUNT_W'(!entry_valid[entry]);
    end
  end

  assign queue_room = free_entries > COUNT_W'(late_valid);
  assign room_short = !queue_room && room_wanted;

  always_comb begin
    retire_entry = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (entry_valid[entry]) begin
        retire_entry = INDEX_W'(entry);
      end
    end
  end

  // a lookup read goes ahead of the merges unless the beat behind it waits for queue
  // room, so a burst of completions followed by a burst of beat-0 checks keeps its pace
  always_comb begin
    look_grant = 1'b0;
    seq_grant = 1'b0;
    retire_read = 1'b0;
    retire_write = 1'b0;
    if (!clear_busy) begin
      if (merge_phase && (room_short || !look_request)) begin
        retire_write = 1'b1;
      end else if (room_short) begin
        retire_read = 1'b1;
      end else if (look_request) begin
        look_grant = 1'b1;
      end else if (|entry_valid) begin
        retire_read = 1'b1;
      end else if (seq_request) begin
        seq_grant = 1'b1;
      end
    end
  end

  assign retire_mask = nibble_mask(entry_mask[merge_entry]);
  assign retire_base = merge_fresh ? sram_rdata : retire_word;

  always_ff @(posedge clk) begin
    if (merge_fresh) begin
      retire_word <= sram_rdata;
    end
  end

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b0;
    sram_address = clear_address;
    sram_wdata = '0;
    if (clear_busy) begin
      sram_write = 1'b1;
    end else if (retire_write) begin
      sram_write = 1'b1;
      sram_address = entry_address[merge_entry];
      sram_wdata = (retire_base & ~retire_mask) | (entry_data[merge_entry] & retire_mask);
    end else if (retire_read) begin
      sram_address = entry_address[retire_entry];
    end else if (look_grant) begin
      sram_address = look_address;
    end else if (seq_grant) begin
      sram_address = seq_address;
    end else begin
      sram_enable = 1'b0;
    end
  end

  ppe_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // nibble write into the queue, merging with a waiting entry of the same word
  assign seq_write_ready = !late_valid && !queue_full && !clear_busy;
  assign write_valid = late_valid || (seq_write && seq_write_ready);
  assign write_address = late_valid ? late_address : seq_write_address;
  assign write_nibble = late_valid ? late_nibble : seq_write_nibble;
  assign write_value = late_valid ? late_value : seq_write_value;
  assign write_mask = nibble_mask(8'd1 << write_nibble);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_match[entry] = entry_valid[entry] && entry_address[entry] == write_address &&
                           !(merge_phase && merge_entry == INDEX_W'(entry));
    end
  end

  always_comb begin
    write_merges = 1'b0;
    write_slot = '0;
    free_found = 1'b0;
    free_slot = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (write_match[entry]) begin
        write_merges = 1'b1;
        write_slot = INDEX_W'(entry);
      end
      if (!entry_valid[entry]) begin
        free_found = 1'b1;
        free_slot = INDEX_W'(entry);
      end
    end
    if (!write_merges) begin
      write_slot = free_slot;
    end
  end

  // queue state and clearing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      merge_phase <= 1'b0;
      merge_fresh <= 1'b0;
      merge_entry <= '0;
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_start) begin
      entry_valid <= '0;
      merge_phase <= 1'b0;
      merge_fresh <= 1'b0;
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else begin
      if (clear_busy) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hff) begin
          clear_busy <= 1'b0;
        end
      end
      merge_fresh <= retire_read;
      if (retire_read) begin
        merge_phase <= 1'b1;
        merge_entry <= retire_entry;
      end else if (retire_write) begin
        merge_phase <= 1'b0;
      end
      if (retire_write) begin
        entry_valid[merge_entry] <= 1'b0;
      end
      if (write_valid && (write_merges || free_found)) begin
        entry_valid[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      if (!write_merges) begin
        entry_address[write_slot] <= write_address;
        entry_mask[write_slot] <= 8'd1 << write_nibble;
      end else begin
        entry_mask[write_slot][write_nibble] <= 1'b1;
      end
      entry_data[write_slot] <= (entry_data[write_slot] & ~write_mask) | ({8{write_value}} & write_mask);
    end
  end

endmodule
