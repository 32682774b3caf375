// ============================================================================
// joigny_te.sv : Joigny-TE trace encoder top level
// ============================================================================

// Level name, written out for the tools that find the top by its text
`ifndef TE_LITE
module joigny_te
`else
module joigny_te_lite
`endif
  import te_pkg::*;
(
  // Clock control
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          clk_align,
  output logic [1:0]    clk_phase,

  // Retire bundle
  input  logic [7:0]    rt_valid,
  input  logic [7:0]    rt_size,
  input  logic [15:0]   rt_class,
  input  logic [7:0]    rt_taken,
  input  logic [47:0]   rt_excode,
  input  logic          rt_restart,
  input  logic [63:0]   rt_target0,
  input  logic [63:0]   rt_target1,
  input  logic [15:0]   rt_vmid,
  input  logic [15:0]   rt_asid,
  input  logic [1:0]    rt_el,
  input  logic [1:0]    rt_ss,
  input  logic          rt_isa,

  // Timestamp
  input  logic [63:0]   ts_value,

  // ATB master
  input  logic          atb_rst_n,
  output logic          atb_valid,
  input  logic          atb_ready,
  output logic [127:0]  atb_data,
  output logic [3:0]    atb_bytes,
  output logic [6:0]    atb_id,
  input  logic          atb_afvalid,
  output logic          atb_afready,
  input  logic          atb_syncreq,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          ahb_rst_n,
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,

  // Test
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic [1:0] phase;
  logic       phase_advance;
  logic       enc_clk;
  logic       atb_clk;
  logic       enc_core_rst_n;
  logic       atb_rst_sync_n;
  logic       shadow_rst_n;

  te_rstgen u_rstgen (
    .core_clk       (core_clk),
    .enc_clk        (enc_clk),
    .hclk           (hclk),
    .core_rst_n     (core_rst_n),
    .atb_rst_n      (atb_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .enc_core_rst_n (enc_core_rst_n),
    .atb_rst_sync_n (atb_rst_sync_n),
    .shadow_rst_n   (shadow_rst_n)
  );

  te_clkgen u_clkgen (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .atb_rst_sync_n (atb_rst_sync_n),
    .clk_align      (clk_align),
    .scan_mode      (scan_mode),
    .phase          (phase),
    .phase_advance  (phase_advance),
    .enc_clk        (enc_clk),
    .atb_clk        (atb_clk),
    .clk_phase      (clk_phase)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic        write_enable;
  logic [9:0]  access_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        copy_busy;
  logic        bus_error_set;
  logic        copy_request;
  logic        copy_acknowledge;
  logic        protocol_error;
  logic        overflowed;
  logic        overflow_clear;
  logic        overflow_clear_pulse;
  te_config_t  registers;
  te_config_t  shadow_config;
  logic        trace_window;

  te_ahb u_ahb (
    .hclk         (hclk),
    .ahb_rst_n    (ahb_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .write_enable (write_enable),
    .access_addr  (access_addr),
    .write_data   (write_data),
    .read_data    (read_data),
    .copy_busy    (copy_busy),
    .error_first  (bus_error_set)
  );

  te_regs u_regs (
    .hclk             (hclk),
    .ahb_rst_n        (ahb_rst_n),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .access_addr      (access_addr),
    .write_data       (write_data),
    .read_data        (read_data),
    .copy_busy        (copy_busy),
    .overflow_clear   (overflow_clear),
    .copy_request     (copy_request),
    .copy_acknowledge (copy_acknowledge),
    .protocol_error   (protocol_error),
    .overflowed       (overflowed),
    .bus_error_set    (bus_error_set),
    .registers        (registers)
  );

  te_shadow u_shadow (
    .core_clk             (core_clk),
    .shadow_rst_n         (shadow_rst_n),
    .scan_en              (scan_en),
    .copy_request         (copy_request),
    .copy_acknowledge     (copy_acknowledge),
    .registers            (registers),
    .overflow_clear       (overflow_clear),
    .shadow_config        (shadow_config),
    .trace_window         (trace_window),
    .overflow_clear_pulse (overflow_clear_pulse)
  );

  // ==========================================================================
  // Front end, C1 to C7
  // ==========================================================================
  localparam int GROUPS = COMPARATOR_GROUPS;

  logic                               reset_c2_n;
  logic                               restart_c2;
  logic [LANES-1:0]                   live_c2;
  logic [LANES-1:0]                   discontinuity_c2;
  logic [LANES-1:0]                   size_c2;
  logic [LANES-1:1]                   past_first_c2;
  logic [LANES-1:2]                   past_second_c2;
  logic [LANES:1][3:0]                offset_c2;
  logic [LANES:LANES/2+1]             joins_lower_c2;
  logic [1:0]                         disc_count_c2;
  logic                               bundle_error_c2;
  logic [2:0]                         base_select_c2;
  logic [2:0]                         last_lane_c2;
  logic                               exception_c2;
  logic [5:0]                         excode_c2;
  logic [CONTEXT_BITS-1:0]            context_c2;
  logic [63:0]                        target0_c2;
  logic [63:0]                        target1_c2;

  te_retire u_retire (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rt_valid         (rt_valid),
    .rt_size          (rt_size),
    .rt_class         (rt_class),
    .rt_taken         (rt_taken),
    .rt_excode        (rt_excode),
    .rt_restart       (rt_restart),
    .rt_target0       (rt_target0),
    .rt_target1       (rt_target1),
    .rt_vmid          (rt_vmid),
    .rt_asid          (rt_asid),
    .rt_el            (rt_el),
    .rt_ss            (rt_ss),
    .rt_isa           (rt_isa),
    .reset_c2_n       (reset_c2_n),
    .restart_c2       (restart_c2),
    .live_c2          (live_c2),
    .discontinuity_c2 (discontinuity_c2),
    .size_c2          (size_c2),
    .past_first_c2    (past_first_c2),
    .past_second_c2   (past_second_c2),
    .offset_c2        (offset_c2),
    .joins_lower_c2   (joins_lower_c2),
    .disc_count_c2    (disc_count_c2),
    .bundle_error_c2  (bundle_error_c2),
    .base_select_c2   (base_select_c2),
    .last_lane_c2     (last_lane_c2),
    .exception_c2     (exception_c2),
    .excode_c2        (excode_c2),
    .context_c2       (context_c2),
    .target0_c2       (target0_c2),
    .target1_c2       (target1_c2)
  );

  logic                               reset_c5_n;
  logic [GROUPS-1:0][LANES-1:0][63:0] lane_address_c5;
  logic [LANES-1:0]                   live_c5;
  logic                               known_c5;
  logic                               restart_c5;
  logic [LANES-1:0]                   discontinuity_c5;
  logic [LANES-1:0]                   size_c5;
  logic [1:0]                         disc_count_c5;
  logic [2:0]                         last_lane_c5;
  logic                               exception_c5;
  logic [5:0]                         excode_c5;
  logic [CONTEXT_BITS-1:0]            context_c5;
  logic [63:0]                        target0_c5;
  logic [63:0]                        target1_c5;
  logic                               protocol_error_c5;

  te_lane_pc #(
    .GROUPS (GROUPS)
  ) u_lane_pc (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .trace_window      (trace_window),
    .reset_c2_n        (reset_c2_n),
    .restart_c2        (restart_c2),
    .live_c2           (live_c2),
    .discontinuity_c2  (discontinuity_c2),
    .size_c2           (size_c2),
    .past_first_c2     (past_first_c2),
    .past_second_c2    (past_second_c2),
    .offset_c2         (offset_c2),
    .joins_lower_c2    (joins_lower_c2),
    .disc_count_c2     (disc_count_c2),
    .bundle_error_c2   (bundle_error_c2),
    .base_select_c2    (base_select_c2),
    .last_lane_c2      (last_lane_c2),
    .exception_c2      (exception_c2),
    .excode_c2         (excode_c2),
    .context_c2        (context_c2),
    .target0_c2        (target0_c2),
    .target1_c2        (target1_c2),
    .reset_c5_n        (reset_c5_n),
    .lane_address_c5   (lane_address_c5),
    .live_c5           (live_c5),
    .known_c5          (known_c5),
    .restart_c5        (restart_c5),
    .discontinuity_c5  (discontinuity_c5),
    .size_c5           (size_c5),
    .disc_count_c5     (disc_count_c5),
    .last_lane_c5      (last_lane_c5),
    .exception_c5      (exception_c5),
    .excode_c5         (excode_c5),
    .context_c5        (context_c5),
    .target0_c5        (target0_c5),
    .target1_c5        (target1_c5),
    .protocol_error_c5 (protocol_error_c5)
  );

  te_bundle_t bundle_c7;
  logic       reset_c7_n;

  te_filter #(
    .GROUPS (GROUPS)
  ) u_filter (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .configuration     (shadow_config),
    .reset_c5_n        (reset_c5_n),
    .lane_address_c5   (lane_address_c5),
    .live_c5           (live_c5),
    .known_c5          (known_c5),
    .restart_c5        (restart_c5),
    .discontinuity_c5  (discontinuity_c5),
    .size_c5           (size_c5),
    .disc_count_c5     (disc_count_c5),
    .last_lane_c5      (last_lane_c5),
    .exception_c5      (exception_c5),
    .excode_c5         (excode_c5),
    .context_c5        (context_c5),
    .target0_c5        (target0_c5),
    .target1_c5        (target1_c5),
    .protocol_error_c5 (protocol_error_c5),
    .bundle_c7         (bundle_c7),
    .reset_c7_n        (reset_c7_n),
    .protocol_error    (protocol_error)
  );

  // ==========================================================================
  // Packet path, C8 to the transfer register
  // ==========================================================================
  logic                     context_changed;
  logic                     forced_due;
  logic [63:0]              timestamp;
  logic                     bundle_sent;
  logic                     forced_taken;
  logic                     trace_stopped;
  logic                     restart_room;
  logic                     queue_drop;
  logic                     soft_sync_c10;
  logic [7:0]               fill_bound;
  logic                     soft_taken;
  logic                     bundle_c10;
  logic                     sync_c10;
  logic [5:0]               bytes_c10;
  logic                     request_due;
  logic [6:0]               period_short;
  logic [6:0]               period_gap;

  logic                     pkt_valid;
  logic                     pkt_forced_sync;
  logic                     pkt_soft_allowed;
  logic                     pkt_overflow;
  logic                     pkt_mark;
  logic                     pkt_context;
  logic                     pkt_trace_on;
  logic                     pkt_target0;
  logic                     pkt_target1;
  logic                     pkt_exception;
  logic                     pkt_isa;
  logic                     pkt_reference_load;
  logic signed [7:0]        pkt_sync_slack;
  logic [2:0]               pkt_trace_on_size;
  logic [2:0]               pkt_trace_on_size_prior;
  logic [2:0]               pkt_target0_size;
  logic [2:0]               pkt_target0_size_prior;
  logic [2:0]               pkt_target0_size_address;
  logic [2:0]               pkt_target1_size;
  logic [63:0]              pkt_address;
  logic [CONTEXT_BITS-1:0]  pkt_context_value;
  logic [63:0]              pkt_timestamp;
  logic [12:0][7:0]         pkt_block_target0;
  logic [10:0][7:0]         pkt_target1_exception;

  logic [255:0]             xfer_data;
  logic [1:0][4:0]          xfer_count;
  logic [1:0]               xfer_mark;
  logic [1:0][3:0]          xfer_mark_pos;
  logic                     stream_idle;
  logic [BYTE_POINTER-1:0]  fifo_free_bytes;
  logic                     fifo_drop;
  logic                     atb_rst_atb_n;

  te_context u_context (
    .core_clk      (core_clk),
    .reset_c7_n    (reset_c7_n),
    .context_value (bundle_c7.context_value),
    .update        (bundle_sent),
    .changed       (context_changed)
  );

  te_sync_sched u_sync_sched (
    .core_clk      (core_clk),
    .atb_clk       (atb_clk),
    .reset_c7_n    (reset_c7_n),
    .phase         (phase),
    .phase_advance (phase_advance),
    .sync_period   (shadow_config.sync_period),
    .trace_stopped (trace_stopped),
    .forced_taken  (forced_taken),
    .forced_due    (forced_due),
    .timestamp     (timestamp),
    .soft_taken    (soft_taken),
    .bundle_c10    (bundle_c10),
    .sync_c10      (sync_c10),
    .bytes_c10     (bytes_c10),
    .request_due   (request_due),
    .period_short  (period_short),
    .period_gap    (period_gap),
    .ts_value      (ts_value),
    .atb_syncreq   (atb_syncreq)
  );

  te_packetizer u_packetizer (
    .core_clk                 (core_clk),
    .scan_en                  (scan_en),
    .reset_c7_n               (reset_c7_n),
    .bundle_c7                (bundle_c7),
    .context_changed          (context_changed),
    .forced_due               (forced_due),
    .timestamp                (timestamp),
    .bundle_sent              (bundle_sent),
    .forced_taken             (forced_taken),
    .trace_stopped            (trace_stopped),
    .restart_room             (restart_room),
    .queue_drop               (queue_drop),
    .soft_sync_c10            (soft_sync_c10),
    .fill_bound               (fill_bound),
    .fifo_drop                (fifo_drop),
    .atb_rst_atb_n            (atb_rst_atb_n),
    .overflow_clear           (overflow_clear_pulse),
    .overflowed               (overflowed),
    .pkt_valid                (pkt_valid),
    .pkt_forced_sync          (pkt_forced_sync),
    .pkt_soft_allowed         (pkt_soft_allowed),
    .pkt_overflow             (pkt_overflow),
    .pkt_mark                 (pkt_mark),
    .pkt_context              (pkt_context),
    .pkt_trace_on             (pkt_trace_on),
    .pkt_target0              (pkt_target0),
    .pkt_target1              (pkt_target1),
    .pkt_exception            (pkt_exception),
    .pkt_isa                  (pkt_isa),
    .pkt_reference_load       (pkt_reference_load),
    .pkt_sync_slack           (pkt_sync_slack),
    .pkt_trace_on_size        (pkt_trace_on_size),
    .pkt_trace_on_size_prior  (pkt_trace_on_size_prior),
    .pkt_target0_size         (pkt_target0_size),
    .pkt_target0_size_prior   (pkt_target0_size_prior),
    .pkt_target0_size_address (pkt_target0_size_address),
    .pkt_target1_size         (pkt_target1_size),
    .pkt_address              (pkt_address),
    .pkt_context_value        (pkt_context_value),
    .pkt_timestamp            (pkt_timestamp),
    .pkt_block_target0        (pkt_block_target0),
    .pkt_target1_exception    (pkt_target1_exception)
  );

  te_byte_queue u_byte_queue (
    .core_clk                 (core_clk),
    .scan_en                  (scan_en),
    .reset_c7_n               (reset_c7_n),
    .phase_odd                (phase[0]),
    .phase_advance            (phase_advance),
    .fifo_free_bytes          (fifo_free_bytes),
    .bundle_sent              (bundle_sent),
    .pkt_valid                (pkt_valid),
    .pkt_forced_sync          (pkt_forced_sync),
    .pkt_soft_allowed         (pkt_soft_allowed),
    .pkt_overflow             (pkt_overflow),
    .pkt_mark                 (pkt_mark),
    .pkt_context              (pkt_context),
    .pkt_trace_on             (pkt_trace_on),
    .pkt_target0              (pkt_target0),
    .pkt_target1              (pkt_target1),
    .pkt_exception            (pkt_exception),
    .pkt_isa                  (pkt_isa),
    .pkt_reference_load       (pkt_reference_load),
    .pkt_sync_slack           (pkt_sync_slack),
    .pkt_trace_on_size        (pkt_trace_on_size),
    .pkt_trace_on_size_prior  (pkt_trace_on_size_prior),
    .pkt_target0_size         (pkt_target0_size),
    .pkt_target0_size_prior   (pkt_target0_size_prior),
    .pkt_target0_size_address (pkt_target0_size_address),
    .pkt_target1_size         (pkt_target1_size),
    .pkt_address              (pkt_address),
    .pkt_context_value        (pkt_context_value),
    .pkt_timestamp            (pkt_timestamp),
    .pkt_block_target0        (pkt_block_target0),
    .pkt_target1_exception    (pkt_target1_exception),
    .queue_drop               (queue_drop),
    .restart_room             (restart_room),
    .soft_sync_c10            (soft_sync_c10),
    .fill_bound               (fill_bound),
    .request_due              (request_due),
    .period_short             (period_short),
    .period_gap               (period_gap),
    .soft_taken               (soft_taken),
    .bundle_c10               (bundle_c10),
    .sync_c10                 (sync_c10),
    .bytes_c10                (bytes_c10),
    .xfer_data                (xfer_data),
    .xfer_count               (xfer_count),
    .xfer_mark                (xfer_mark),
    .xfer_mark_pos            (xfer_mark_pos),
    .stream_idle              (stream_idle)
  );

  // ==========================================================================
  // Back end, packer, FIFO and ATB
  // ==========================================================================
  logic [BYTE_POINTER-1:0]       write_pointer;
  logic [BYTE_POINTER-5:0]       read_pointer_enc;
  logic                          atb_rst_enc_n;
  logic                          close_request_enc;
  logic [BYTE_POINTER-5:0]       close_word_enc;
  logic [5:0]                    write_end;
  logic [FIFO_BANKS-1:0]         bank_write;
  logic [FIFO_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [FIFO_BANKS-1:0][15:0]   bank_mask;
  logic [FIFO_BANKS-1:0][127:0]  bank_data;
  logic                          fetch_ready;
  logic                          beat;
  logic                          fetch_valid;
  logic [127:0]                  fetch_data;

  te_packer u_packer (
    .enc_clk           (enc_clk),
    .enc_core_rst_n    (enc_core_rst_n),
    .xfer_data         (xfer_data),
    .xfer_count        (xfer_count),
    .xfer_mark         (xfer_mark),
    .xfer_mark_pos     (xfer_mark_pos),
    .stream_idle       (stream_idle),
    .write_pointer     (write_pointer),
    .read_pointer_enc  (read_pointer_enc),
    .atb_rst_enc_n     (atb_rst_enc_n),
    .close_request_enc (close_request_enc),
    .close_word_enc    (close_word_enc),
    .write_end         (write_end),
    .bank_write        (bank_write),
    .bank_row          (bank_row),
    .bank_mask         (bank_mask),
    .bank_data         (bank_data),
    .fifo_free_bytes   (fifo_free_bytes),
    .fifo_drop         (fifo_drop)
  );

  te_fifo u_fifo (
    .enc_clk             (enc_clk),
    .atb_clk             (atb_clk),
    .enc_core_rst_n      (enc_core_rst_n),
    .atb_rst_n           (atb_rst_n),
    .scan_en             (scan_en),
    .config_idle_timeout (shadow_config.idle_timeout),
    .write_end           (write_end),
    .bank_write          (bank_write),
    .bank_row            (bank_row),
    .bank_mask           (bank_mask),
    .bank_data           (bank_data),
    .write_pointer       (write_pointer),
    .read_pointer_enc    (read_pointer_enc),
    .atb_rst_enc_n       (atb_rst_enc_n),
    .close_request_enc   (close_request_enc),
    .close_word_enc      (close_word_enc),
    .atb_rst_atb_n       (atb_rst_atb_n),
    .fetch_ready         (fetch_ready),
    .beat                (beat),
    .fetch_valid         (fetch_valid),
    .fetch_data          (fetch_data),
    .atb_afvalid         (atb_afvalid),
    .atb_afready         (atb_afready)
  );

  te_atb u_atb (
    .atb_clk       (atb_clk),
    .atb_rst_n     (atb_rst_n),
    .scan_en       (scan_en),
    .config_atb_id (shadow_config.atb_id),
    .fetch_valid   (fetch_valid),
    .fetch_data    (fetch_data),
    .fetch_ready   (fetch_ready),
    .beat          (beat),
    .atb_valid     (atb_valid),
    .atb_ready     (atb_ready),
    .atb_data      (atb_data),
    .atb_bytes     (atb_bytes),
    .atb_id        (atb_id)
  );

  // ==========================================================================
  // Test
  // ==========================================================================
  // The chains are stitched in the layout, which connects scan_in there
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // A bundle that the closed C5 gates skip enters C6 with trace off
  assert property (@(posedge core_clk) disable iff (shadow_rst_n !== 1'b1)
                   !trace_window |=> !shadow_config.trace_en);
`endif

endmodule
