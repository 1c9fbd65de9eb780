module ppe_tracker
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

  // scan
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out,

  // chunk ingest
  input  logic                ingest_valid,
  output logic                ingest_ready,
  input  logic [DATA_W-1:0]   ingest_data,
  input  logic [ROW_W-1:0]    ingest_row,
  input  logic [COL_W-1:0]    ingest_col,
  input  logic [BEAT_W-1:0]   ingest_beat,
  input  logic [1:0]          ingest_kind,
  input  logic                ingest_error,

  // survivor requests
  output logic                survivor_valid,
  input  logic                survivor_ready,
  output logic [REQ_W-1:0]    survivor_req,

  // register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // update bus
  output logic                upd_valid,
  input  logic                upd_ready,
  output logic [DATA_W-1:0]   upd_data,
  output logic [BEAT_W-1:0]   upd_beat,
  output logic                upd_row_en,
  output logic [1:0]          upd_row_op,
  output logic [ACC_W-1:0]    upd_row_acc,
  output logic [TAG_W-1:0]    upd_row_tag,
  output logic                upd_col_en,
  output logic [1:0]          upd_col_op,
  output logic [ACC_W-1:0]    upd_col_acc,
  output logic [TAG_W-1:0]    upd_col_tag,

  // returns from the slices and the result merge
  input  logic [ACCS-1:0]     rel_pulse,
  input  logic                rebuilt_left,
  input  logic                row_left,
  input  logic [ROW_W-1:0]    row_left_row
);

  logic                core_rst_n;

  logic                ingest_take;
  logic                head_valid;
  logic [DATA_W-1:0]   head_data;
  logic [ROW_W-1:0]    head_row;
  logic [COL_W-1:0]    head_col;
  logic [BEAT_W-1:0]   head_beat;
  logic [1:0]          head_kind;
  logic                head_error;

  logic                taking;
  logic                ingest_open;
  logic                mode_write;
  logic                mode_rebuild;
  logic                flushing;
  logic                init;
  logic                init_write;
  logic                abort;
  logic                run;
  logic                rebuild_open;
  logic                clear_start;
  logic                status_clearing;

  logic                look_request;
  logic [7:0]          look_address;
  logic                look_grant;
  logic [31:0]         look_word;
  logic                queue_room;
  logic                room_wanted;
  logic                look_write;
  logic [7:0]          look_write_address;
  logic [2:0]          look_write_nibble;
  logic [3:0]          look_write_value;
  logic                seq_request;
  logic [7:0]          seq_address;
  logic                seq_grant;
  logic [31:0]         seq_word;
  logic                seq_write;
  logic [7:0]          seq_write_address;
  logic [2:0]          seq_write_nibble;
  logic [3:0]          seq_write_value;
  logic                seq_write_ready;

  logic                offer_valid;
  logic [4:0]          offer_index;
  logic                offer_coming;
  logic [31:0]         row_pending;
  logic [31:0]         col_pending;
  logic                all_released;
  logic [5:0]          free_count;
  logic                look_take;
  logic                seq_take;
  logic                look_row_mark;
  logic [4:0]          look_row_mark_index;
  logic                look_col_mark;
  logic [4:0]          look_col_mark_index;
  logic                clear_mark;
  logic [4:0]          clear_index;

  logic                stage_stall;
  logic                info_free;
  logic [3:0]          info_free_index;
  logic                stage_empty;
  logic                clear_done;
  logic                beat_valid;
  logic [DATA_W-1:0]   beat_data;
  logic [BEAT_W-1:0]   beat_number;
  logic [18:0]         beat_info;
  logic [1:0]          beat_row_op;
  logic [1:0]          beat_col_op;
  logic [3:0]          beat_index;
  logic                beat_final;
  logic                beat_alloc;

  logic                start;
  logic [ROW_W-1:0]    start_row;
  logic [COL_W-1:0]    start_col;
  logic [4:0]          start_index;
  logic [5:0]          start_other;
  logic                parity_request;
  logic                count_mark;
  logic [ROW_W-1:0]    count_mark_row;
  logic [COL_W-1:0]    count_mark_col;
  logic [ROWS-1:0]     row_candidate;
  logic [COLS-1:0]     col_candidate;
  logic [ROWS-1:0]     row_active;
  logic [COLS-1:0]     col_active;
  logic                survivor_retired;
  logic                rebuilt;
  logic                new_erasure;
  logic [11:0]         erasures;
  logic                group_done;
  logic [9:0]          fault_event;
  logic                dropped;

  logic                pass_settling;
  logic                pass_finished;
  logic                pass_idle;
  logic                column_pass;
  logic [7:0]          passes;
  logic                mark;
  logic                mark_done;
  logic                row_parity_mark;
  logic                col_parity_mark;

  logic                creq;
  logic                request_write;
  logic [5:0]          request_address;
  logic [31:0]         request_data;
  logic                cack;
  logic [31:0]         read_data;

  assign scan_out = '0;

  // local copy of the partition reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  ppe_tracker_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .open         (ingest_open),
    .ingest_valid (ingest_valid),
    .ingest_ready (ingest_ready),
    .ingest_data  (ingest_data),
    .ingest_row   (ingest_row),
    .ingest_col   (ingest_col),
    .ingest_beat  (ingest_beat),
    .ingest_kind  (ingest_kind),
    .ingest_error (ingest_error),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_row     (head_row),
    .head_col     (head_col),
    .head_beat    (head_beat),
    .head_kind    (head_kind),
    .head_error   (head_error),
    .head_take    (ingest_take)
  );

  ppe_tracker_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .taking            (taking),
    .mode_write        (mode_write),
    .mode_rebuild      (mode_rebuild),
    .flushing          (flushing),
    .column_pass       (column_pass),
    .init              (init),
    .init_write        (init_write),
    .rebuild_open      (rebuild_open),
    .abort             (abort),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_row          (head_row),
    .head_col          (head_col),
    .head_beat         (head_beat),
    .head_kind         (head_kind),
    .head_error        (head_error),
    .head_take         (ingest_take),
    .look_request      (look_request),
    .look_address      (look_address),
    .look_grant        (look_grant),
    .look_word         (look_word),
    .queue_room        (queue_room),
    .room_wanted       (room_wanted),
    .nibble_write      (look_write),
    .nibble_address    (look_write_address),
    .nibble_index      (look_write_nibble),
    .nibble_value      (look_write_value),
    .offer_valid       (offer_valid),
    .offer_index       (offer_index),
    .offer_coming      (offer_coming),
    .col_pending       (col_pending),
    .row_left          (row_left),
    .row_left_row      (row_left_row),
    .pool_take         (look_take),
    .row_mark          (look_row_mark),
    .row_mark_index    (look_row_mark_index),
    .col_mark          (look_col_mark),
    .col_mark_index    (look_col_mark_index),
    .stage_stall       (stage_stall),
    .info_free         (info_free),
    .info_free_index   (info_free_index),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_number       (beat_number),
    .beat_info         (beat_info),
    .beat_row_op       (beat_row_op),
    .beat_col_op       (beat_col_op),
    .beat_index        (beat_index),
    .beat_final        (beat_final),
    .beat_alloc        (beat_alloc),
    .start             (start),
    .start_row         (start_row),
    .start_col         (start_col),
    .start_index       (start_index),
    .start_other       (start_other),
    .parity_request    (parity_request),
    .count_mark        (count_mark),
    .count_mark_row    (count_mark_row),
    .count_mark_col    (count_mark_col),
    .row_parity_mark   (row_parity_mark),
    .col_parity_mark   (col_parity_mark),
    .parity_mark_row   (request_data[5:0]),
    .parity_mark_col   (request_data[4:0]),
    .row_candidate     (row_candidate),
    .col_candidate     (col_candidate),
    .row_active        (row_active),
    .col_active        (col_active),
    .survivor_retired  (survivor_retired),
    .rebuilt           (rebuilt),
    .new_erasure       (new_erasure),
    .erasures          (erasures),
    .group_done        (group_done),
    .fault_event       (fault_event),
    .dropped           (dropped)
  );

  ppe_tracker_status u_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .clear_start        (init),
    .clear_busy         (status_clearing),
    .look_request       (look_request),
    .look_address       (look_address),
    .look_grant         (look_grant),
    .look_word          (look_word),
    .seq_request        (seq_request),
    .seq_address        (seq_address),
    .seq_grant          (seq_grant),
    .seq_word           (seq_word),
    .queue_room         (queue_room),
    .room_wanted        (room_wanted),
    .look_write         (look_write),
    .look_write_address (look_write_address),
    .look_write_nibble  (look_write_nibble),
    .look_write_value   (look_write_value),
    .seq_write          (seq_write),
    .seq_write_address  (seq_write_address),
    .seq_write_nibble   (seq_write_nibble),
    .seq_write_value    (seq_write_value),
    .seq_write_ready    (seq_write_ready)
  );

  ppe_tracker_pool u_pool (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .take           (look_take || seq_take),
    .row_mark       (look_row_mark || clear_mark),
    .row_mark_index (look_row_mark ? look_row_mark_index : clear_index),
    .col_mark       (look_col_mark || clear_mark),
    .col_mark_index (look_col_mark ? look_col_mark_index : clear_index),
    .rel_pulse      (rel_pulse),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .offer_coming   (offer_coming),
    .row_pending    (row_pending),
    .col_pending    (col_pending),
    .all_released   (all_released),
    .free_count     (free_count)
  );

  ppe_tracker_stage u_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (beat_valid),
    .in_data         (beat_data),
    .in_beat         (beat_number),
    .in_info         (beat_info),
    .in_row_op       (beat_row_op),
    .in_col_op       (beat_col_op),
    .in_index        (beat_index),
    .in_final        (beat_final),
    .in_alloc        (beat_alloc),
    .stall           (stage_stall),
    .info_free       (info_free),
    .info_free_index (info_free_index),
    .empty           (stage_empty),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .row_pending     (row_pending),
    .col_pending     (col_pending),
    .clear_mark      (clear_mark),
    .clear_index     (clear_index),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_data        (upd_data),
    .upd_beat        (upd_beat),
    .upd_row_en      (upd_row_en),
    .upd_row_op      (upd_row_op),
    .upd_row_acc     (upd_row_acc),
    .upd_row_tag     (upd_row_tag),
    .upd_col_en      (upd_col_en),
    .upd_col_op      (upd_col_op),
    .upd_col_acc     (upd_col_acc),
    .upd_col_tag     (upd_col_tag)
  );

  ppe_tracker_pass u_pass (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .open             (rebuild_open),
    .run              (run),
    .abort            (abort),
    .settling         (pass_settling),
    .finished         (pass_finished),
    .column_pass      (column_pass),
    .passes           (passes),
    .mark             (mark),
    .mark_row         (request_data[5:0]),
    .mark_col         (request_data[10:6]),
    .mark_done        (mark_done),
    .row_candidate    (row_candidate),
    .col_candidate    (col_candidate),
    .row_active       (row_active),
    .col_active       (col_active),
    .survivor_retired (survivor_retired),
    .rebuilt          (rebuilt),
    .new_erasure      (new_erasure),
    .start            (start),
    .start_row        (start_row),
    .start_col        (start_col),
    .start_index      (start_index),
    .start_other      (start_other),
    .parity_request   (parity_request),
    .count_mark       (count_mark),
    .count_mark_row   (count_mark_row),
    .count_mark_col   (count_mark_col),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .col_pending      (col_pending),
    .all_released     (all_released),
    .pool_take        (seq_take),
    .read_request     (seq_request),
    .read_address     (seq_address),
    .read_grant       (seq_grant),
    .word             (seq_word),
    .write            (seq_write),
    .write_address    (seq_write_address),
    .write_nibble     (seq_write_nibble),
    .write_value      (seq_write_value),
    .write_ready      (seq_write_ready),
    .survivor_valid   (survivor_valid),
    .survivor_ready   (survivor_ready),
    .survivor_req     (survivor_req),
    .rebuilt_left     (rebuilt_left),
    .idle             (pass_idle)
  );

  ppe_tracker_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ingest_valid     (ingest_valid),
    .ingest_ready     (ingest_ready),
    .creq             (creq),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .cack             (cack),
    .read_data        (read_data),
    .taking           (taking),
    .ingest_open      (ingest_open),
    .mode_write       (mode_write),
    .mode_rebuild     (mode_rebuild),
    .flushing         (flushing),
    .init             (init),
    .init_write       (init_write),
    .abort            (abort),
    .run              (run),
    .rebuild_open     (rebuild_open),
    .clear_start      (clear_start),
    .status_clearing  (status_clearing),
    .group_done       (group_done),
    .rebuild_finished (pass_finished),
    .pass_settling    (pass_settling),
    .pass_idle        (pass_idle),
    .stage_empty      (stage_empty),
    .clear_done       (clear_done),
    .all_released     (all_released),
    .fault_event      (fault_event),
    .dropped          (dropped),
    .free_count       (free_count),
    .erasures         (erasures),
    .passes           (passes),
    .mark             (mark),
    .mark_done        (mark_done),
    .row_parity_mark  (row_parity_mark),
    .col_parity_mark  (col_parity_mark)
  );

  ppe_tracker_regport u_regport (
    .reg_clk         (reg_clk),
    .scan_en         (scan_en),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .creq            (creq),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .cack            (cack),
    .read_data       (read_data)
  );

endmodule
