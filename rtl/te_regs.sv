// ============================================================================
// te_regs.sv : Configuration and status registers
// ============================================================================

module te_regs
  import te_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        scan_en,

  // Register access
  input  logic        write_enable,
  input  logic [9:0]  access_addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        copy_busy,
  output logic        overflow_clear,

  // Shadow copy handshake
  output logic        copy_request,
  input  logic        copy_acknowledge,

  // Status from core_clk
  input  logic        protocol_error,
  input  logic        overflowed,

  // Bus error from the AHB-Lite slave
  input  logic        bus_error_set,

  output te_config_t  registers
);

  localparam te_config_t CONFIG_RESET = '{
    trace_en:     1'b0,
    el_filter:    EL_FILTER_RESET,
    sync_period:  SYNC_PERIOD_RESET,
    atb_id:       ATB_ID_RESET,
    idle_timeout: IDLE_TIMEOUT_RESET,
    default:      '0
  };

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // Word addresses: globals at 0x00 to 0x07, comparator n at 0x40 + 8n.
  // Bit 6 of the word address is inverted in place of subtracting 0x40.
  logic       global_select;
  logic       comparator_select;
  logic [3:0] comparator_index;
  logic [2:0] comparator_field;

  assign global_select     = (access_addr[9:3] == 7'd0);
  assign comparator_index  = {~access_addr[6], access_addr[5:3]};
  assign comparator_field  = access_addr[2:0];
  assign comparator_select = (access_addr[9:8] == 2'd0)
                           & (access_addr[7:6] != 2'd0)
                           & (access_addr[7:6] != 2'd3);

  // ==========================================================================
  // Registers
  // ==========================================================================
  // Registers of 16 bits or more have a clock gate each, open on a write to
  // their word and in reset. The narrow fields keep their load enables.
  te_config_t registers_q;
  logic       global_write;
  logic       sync_period_clk;
  logic       idle_timeout_clk;

  assign global_write = write_enable && global_select;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      registers_q.trace_en  <= CONFIG_RESET.trace_en;
      registers_q.el_filter <= CONFIG_RESET.el_filter;
      registers_q.atb_id    <= CONFIG_RESET.atb_id;
    end else if (global_write) begin
      case (access_addr[2:0])
        3'd0: registers_q.trace_en  <= write_data[0];
        3'd2: registers_q.el_filter <= write_data[3:0];
        3'd4: registers_q.atb_id    <= write_data[6:0];
        default: ;
      endcase
    end
  end

  te_clock_gate u_sync_period_gate (
    .clk         (hclk),
    .enable      ((global_write && access_addr[2:0] == 3'd3) || !ahb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sync_period_clk)
  );

  always_ff @(posedge sync_period_clk) begin
    if (!ahb_rst_n) begin
      registers_q.sync_period <= CONFIG_RESET.sync_period;
    end else begin
      registers_q.sync_period <= write_data[15:0];
    end
  end

  te_clock_gate u_idle_timeout_gate (
    .clk         (hclk),
    .enable      ((global_write && access_addr[2:0] == 3'd5) || !ahb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (idle_timeout_clk)
  );

  always_ff @(posedge idle_timeout_clk) begin
    if (!ahb_rst_n) begin
      registers_q.idle_timeout <= CONFIG_RESET.idle_timeout;
    end else begin
      registers_q.idle_timeout <= write_data[15:0];
    end
  end

  // Comparator words: low and high bounds in two halves each, then the
  // enable and exclude bits
  for (genvar index = 0; index < ADDR_COMPARATORS; index++) begin : g_comparator
    logic       selected;
    logic [3:0] word_clk;

    assign selected = write_enable && comparator_select && comparator_index == 4'(index);

    for (genvar field = 0; field < 4; field++) begin : g_word
      te_clock_gate u_gate (
        .clk         (hclk),
        .enable      ((selected && comparator_field == 3'(field)) || !ahb_rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[field])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      registers_q.cmp_low[index][31:0] <= ahb_rst_n ? write_data : '0;
    end

    always_ff @(posedge word_clk[1]) begin
      registers_q.cmp_low[index][63:32] <= ahb_rst_n ? write_data : '0;
    end

    always_ff @(posedge word_clk[2]) begin
      registers_q.cmp_high[index][31:0] <= ahb_rst_n ? write_data : '0;
    end

    always_ff @(posedge word_clk[3]) begin
      registers_q.cmp_high[index][63:32] <= ahb_rst_n ? write_data : '0;
    end

    always_ff @(posedge hclk) begin
      if (!ahb_rst_n) begin
        registers_q.cmp_enable[index]  <= 1'b0;
        registers_q.cmp_exclude[index] <= 1'b0;
      end else if (selected && comparator_field == 3'd4) begin
        registers_q.cmp_enable[index]  <= write_data[0];
        registers_q.cmp_exclude[index] <= write_data[1];
      end
    end
  end

  assign registers = registers_q;

  // ==========================================================================
  // Copy request and status
  // ==========================================================================
  logic request_q;
  logic acknowledge_sync;
  logic error_sync;
  logic overflow_sync;
  logic overflow_clear_q;

  // Every write starts a copy, so the clear flag is rewritten by each one
  // and travels with the copy of its own write.
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      request_q        <= 1'b0;
      overflow_clear_q <= 1'b0;
    end else if (write_enable) begin
      request_q        <= ~request_q;
      overflow_clear_q <= global_select && (access_addr[2:0] == 3'd1) && write_data[1];
    end
  end

  te_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (copy_acknowledge),
    .q     (acknowledge_sync)
  );

  te_sync u_error_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (protocol_error),
    .q     (error_sync)
  );

  te_sync u_overflow_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (overflowed),
    .q     (overflow_sync)
  );

  // Bus error status, held on hclk outside the shadow copy. A set comes in
  // the first cycle of an ERROR response and a clear with an accepted write,
  // so the two never meet in one cycle.
  logic bus_error_q;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      bus_error_q <= 1'b0;
    end else if (bus_error_set) begin
      bus_error_q <= 1'b1;
    end else if (write_enable && global_select && access_addr[2:0] == 3'd1 && write_data[3]) begin
      bus_error_q <= 1'b0;
    end
  end

  assign copy_request   = request_q;
  assign overflow_clear = overflow_clear_q;
  assign copy_busy    = request_q ^ acknowledge_sync;

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    read_data = '0;
    if (global_select) begin
      case (access_addr[2:0])
        3'd0: read_data[0]    = registers_q.trace_en;
        3'd1: read_data[3:0]  = {bus_error_q, copy_busy, overflow_sync, error_sync};
        3'd2: read_data[3:0]  = registers_q.el_filter;
        3'd3: read_data[15:0] = registers_q.sync_period;
        3'd4: read_data[6:0]  = registers_q.atb_id;
        3'd5: read_data[15:0] = registers_q.idle_timeout;
        3'd6: begin
          read_data[4:0]  = 5'(ADDR_COMPARATORS);
          read_data[11:8] = REVISION;
        end
        default: ;
      endcase
    end
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      if (comparator_select && comparator_index == 4'(n)) begin
        case (comparator_field)
          3'd0: read_data      = registers_q.cmp_low[n][31:0];
          3'd1: read_data      = registers_q.cmp_low[n][63:32];
          3'd2: read_data      = registers_q.cmp_high[n][31:0];
          3'd3: read_data      = registers_q.cmp_high[n][63:32];
          3'd4: read_data[1:0] = {registers_q.cmp_exclude[n], registers_q.cmp_enable[n]};
          default: ;
        endcase
      end
    end
  end

endmodule
