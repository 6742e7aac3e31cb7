// Successor prefetcher

module slice_prefetch #(
  parameter int WARPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               prefetch_enable,

  // Sequencer
  input  logic               start_valid,
  input  logic [2:0]         start_warp,
  input  logic [43:0]        start_pc,
  input  logic               start_redirect,
  input  logic [WARPS*2-1:0] warp_gen,
  input  logic [WARPS-1:0]   warp_resident,
  input  logic               freed_valid,
  input  logic [2:0]         freed_warp,
  output logic               loaded_valid,
  output logic [2:0]         loaded_warp,
  output logic [1:0]         loaded_gen,
  output logic               loaded_slot,
  output logic [3:0]         loaded_count,
  output logic [7:0]         loaded_wait,
  output logic [7:0]         loaded_set,
  output logic               loaded_end,

  // Clause buffer write port
  output logic [1:0]         wr_en,
  output logic [2:0]         wr_warp,
  output logic               wr_slot,
  output logic [2:0]         wr_pair,
  output logic [255:0]       wr_data,

  // Fill port
  input  logic               fill_valid,
  input  logic [2:0]         fill_entry,
  input  logic [255:0]       fill_data,
  output logic               fill_done,
  input  logic               invalidate_req,
  output logic               invalidate_ack,

  // Miss request port
  output logic               miss_valid,
  input  logic               miss_ready,
  output logic [40:0]        miss_addr,
  output logic [2:0]         miss_entry,
  output logic               miss_prefetch,

  // Status
  output logic               count_miss,
  output logic               error_kind,
  output logic               busy
);

  logic         beat_valid;
  logic [2:0]   beat_entry;
  logic         beat_first;
  logic         beat_last;
  logic         beat_way;
  logic [40:0]  beat_line;
  logic         beat_poisoned;
  logic         beat_parity;
  logic         lookup_valid;
  logic         invalidate_now;
  logic         lookup_read;
  logic [4:0]   lookup_read_set;
  logic [4:0]   lookup_set;
  logic [35:0]  lookup_tag;
  logic [1:0]   lookup_hit;
  logic         touch_valid;
  logic [4:0]   touch_set;
  logic         touch_way;
  logic         read_valid;
  logic         read_way;
  logic [4:0]   read_set;
  logic [1:0]   read_pair;
  logic [255:0] read_data;
  logic         active_valid;
  logic         active_way;
  logic [4:0]   active_set;

  slice_loader #(
    .WARPS (WARPS)
  ) u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_valid     (start_valid),
    .start_warp      (start_warp),
    .start_pc        (start_pc),
    .start_redirect  (start_redirect),
    .warp_gen        (warp_gen),
    .warp_resident   (warp_resident),
    .freed_valid     (freed_valid),
    .freed_warp      (freed_warp),
    .loaded_valid    (loaded_valid),
    .loaded_warp     (loaded_warp),
    .loaded_gen      (loaded_gen),
    .loaded_slot     (loaded_slot),
    .loaded_count    (loaded_count),
    .loaded_wait     (loaded_wait),
    .loaded_set      (loaded_set),
    .loaded_end      (loaded_end),
    .wr_en           (wr_en),
    .wr_warp         (wr_warp),
    .wr_slot         (wr_slot),
    .wr_pair         (wr_pair),
    .wr_data         (wr_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_entry      (miss_entry),
    .miss_prefetch   (miss_prefetch),
    .prefetch_enable (prefetch_enable),
    .count_miss      (count_miss),
    .error_kind      (error_kind),
    .busy            (busy),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_way        (beat_way),
    .beat_line       (beat_line),
    .beat_poisoned   (beat_poisoned),
    .beat_parity     (beat_parity),
    .invalidate_now  (invalidate_now),
    .lookup_valid    (lookup_valid),
    .lookup_read     (lookup_read),
    .lookup_read_set (lookup_read_set),
    .lookup_set      (lookup_set),
    .lookup_tag      (lookup_tag),
    .lookup_hit      (lookup_hit),
    .touch_valid     (touch_valid),
    .touch_set       (touch_set),
    .touch_way       (touch_way),
    .read_valid      (read_valid),
    .read_way        (read_way),
    .read_set        (read_set),
    .read_pair       (read_pair),
    .read_data       (read_data),
    .active_valid    (active_valid),
    .active_way      (active_way),
    .active_set      (active_set)
  );

  slice_l0 u_l0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .invalidate_req  (invalidate_req),
    .invalidate_ack  (invalidate_ack),
    .invalidate_now  (invalidate_now),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_way        (beat_way),
    .beat_line       (beat_line),
    .beat_poisoned   (beat_poisoned),
    .beat_parity     (beat_parity),
    .lookup_valid    (lookup_valid),
    .lookup_read     (lookup_read),
    .lookup_read_set (lookup_read_set),
    .lookup_set      (lookup_set),
    .lookup_tag      (lookup_tag),
    .lookup_hit      (lookup_hit),
    .touch_valid     (touch_valid),
    .touch_set       (touch_set),
    .touch_way       (touch_way),
    .read_valid      (read_valid),
    .read_way        (read_way),
    .read_set        (read_set),
    .read_pair       (read_pair),
    .read_data       (read_data),
    .active_valid    (active_valid),
    .active_way      (active_way),
    .active_set      (active_set)
  );

endmodule
