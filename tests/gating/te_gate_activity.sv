// ============================================================================
// te_gate_activity.sv : Register clock gate activity against its bounds
// ============================================================================

`define TE_TB  joigny_te_tb
`define TE_DUT joigny_te_tb.dut

module te_gate_activity;

  import te_pkg::*;

  // Gate order of the table
  localparam int GROUPS     = COMPARATOR_GROUPS;
  localparam int SYNC_GATE  = 1 + GROUPS;
  localparam int IDLE_GATE  = SYNC_GATE + 1;
  localparam int FIRST_WORD = IDLE_GATE + 1;
  localparam int REG_GATES  = 4 * ADDR_COMPARATORS;
  localparam int FIRST_C5   = FIRST_WORD + REG_GATES;
  localparam int FIRST_C6   = FIRST_C5 + GROUPS + 1;
  localparam int C7_GATE    = FIRST_C6 + GROUPS + 1;
  localparam int RECORD     = C7_GATE + 1;
  localparam int C10_GATE   = RECORD + 1;
  localparam int FIRST_ROW  = C10_GATE + 1;
  localparam int FIRST_HALF = FIRST_ROW + 5;
  localparam int HEAD_GATE  = FIRST_HALF + 2;
  localparam int TAIL_GATE  = HEAD_GATE + 1;
  localparam int GATES      = TAIL_GATE + 1;

  typedef enum int {SHADOW, REGISTER, ROW, HALF, HEAD, TAIL, C5, TRACE_EN, C7, TRACED, PACKET} bound_t;

  // ==========================================================================
  // Gates
  // ==========================================================================
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_armed;
  string            gate_name [GATES];
  bound_t           gate_bound [GATES];
  int               gate_word [GATES];

  logic core_armed;
  logic ahb_armed;
  logic atb_armed;

  // Shadows
  assign gate_clock[0]  = `TE_DUT.u_shadow.u_global_gate.clk;
  assign gate_enable[0] = `TE_DUT.u_shadow.u_global_gate.enable;
  assign gate_armed[0]  = core_armed;

  for (genvar group = 0; group < GROUPS; group++) begin : g_shadow
    assign gate_clock[1 + group]  = `TE_DUT.u_shadow.g_group[group].u_gate.clk;
    assign gate_enable[1 + group] = `TE_DUT.u_shadow.g_group[group].u_gate.enable;
    assign gate_armed[1 + group]  = core_armed;
  end

  // Register file
  assign gate_clock[SYNC_GATE]  = `TE_DUT.u_regs.u_sync_period_gate.clk;
  assign gate_enable[SYNC_GATE] = `TE_DUT.u_regs.u_sync_period_gate.enable;
  assign gate_armed[SYNC_GATE]  = ahb_armed;
  assign gate_clock[IDLE_GATE]  = `TE_DUT.u_regs.u_idle_timeout_gate.clk;
  assign gate_enable[IDLE_GATE] = `TE_DUT.u_regs.u_idle_timeout_gate.enable;
  assign gate_armed[IDLE_GATE]  = ahb_armed;

  for (genvar index = 0; index < ADDR_COMPARATORS; index++) begin : g_comparator
    for (genvar field = 0; field < 4; field++) begin : g_word
      localparam int G = FIRST_WORD + 4 * index + field;
      assign gate_clock[G]  = `TE_DUT.u_regs.g_comparator[index].g_word[field].u_gate.clk;
      assign gate_enable[G] = `TE_DUT.u_regs.g_comparator[index].g_word[field].u_gate.enable;
      assign gate_armed[G]  = ahb_armed;
    end
  end

  // C5 to C7
  for (genvar group = 0; group < GROUPS; group++) begin : g_stage
    assign gate_clock[FIRST_C5 + group]  = `TE_DUT.u_lane_pc.g_copy[group].u_gate.clk;
    assign gate_enable[FIRST_C5 + group] = `TE_DUT.u_lane_pc.g_copy[group].u_gate.enable;
    assign gate_armed[FIRST_C5 + group]  = core_armed;
    assign gate_clock[FIRST_C6 + group]  = `TE_DUT.u_filter.g_group[group].u_gate.clk;
    assign gate_enable[FIRST_C6 + group] = `TE_DUT.u_filter.g_group[group].u_gate.enable;
    assign gate_armed[FIRST_C6 + group]  = core_armed;
  end

  assign gate_clock[FIRST_C5 + GROUPS]  = `TE_DUT.u_lane_pc.u_bundle_gate.clk;
  assign gate_enable[FIRST_C5 + GROUPS] = `TE_DUT.u_lane_pc.u_bundle_gate.enable;
  assign gate_armed[FIRST_C5 + GROUPS]  = core_armed;
  assign gate_clock[FIRST_C6 + GROUPS]  = `TE_DUT.u_filter.u_fields_c6_gate.clk;
  assign gate_enable[FIRST_C6 + GROUPS] = `TE_DUT.u_filter.u_fields_c6_gate.enable;
  assign gate_armed[FIRST_C6 + GROUPS]  = core_armed;
  assign gate_clock[C7_GATE]            = `TE_DUT.u_filter.u_fields_c7_gate.clk;
  assign gate_enable[C7_GATE]           = `TE_DUT.u_filter.u_fields_c7_gate.enable;
  assign gate_armed[C7_GATE]            = core_armed;

  // C9, C10 and queue
  assign gate_clock[RECORD]    = `TE_DUT.u_packetizer.u_record_gate.clk;
  assign gate_enable[RECORD]   = `TE_DUT.u_packetizer.u_record_gate.enable;
  assign gate_armed[RECORD]    = core_armed;
  assign gate_clock[C10_GATE]  = `TE_DUT.u_byte_queue.u_fields_c10_gate.clk;
  assign gate_enable[C10_GATE] = `TE_DUT.u_byte_queue.u_fields_c10_gate.enable;
  assign gate_armed[C10_GATE]  = core_armed;

  for (genvar row = 0; row < 5; row++) begin : g_row
    assign gate_clock[FIRST_ROW + row]  = `TE_DUT.u_byte_queue.g_row[row].u_gate.clk;
    assign gate_enable[FIRST_ROW + row] = `TE_DUT.u_byte_queue.g_row[row].u_gate.enable;
    assign gate_armed[FIRST_ROW + row]  = core_armed;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign gate_clock[FIRST_HALF + half]  = `TE_DUT.u_byte_queue.g_half[half].u_gate.clk;
    assign gate_enable[FIRST_HALF + half] = `TE_DUT.u_byte_queue.g_half[half].u_gate.enable;
    assign gate_armed[FIRST_HALF + half]  = core_armed;
  end

  // ATB buffer
  assign gate_clock[HEAD_GATE]  = `TE_DUT.u_atb.u_head_gate.clk;
  assign gate_enable[HEAD_GATE] = `TE_DUT.u_atb.u_head_gate.enable;
  assign gate_armed[HEAD_GATE]  = atb_armed;
  assign gate_clock[TAIL_GATE]  = `TE_DUT.u_atb.u_tail_gate.clk;
  assign gate_enable[TAIL_GATE] = `TE_DUT.u_atb.u_tail_gate.enable;
  assign gate_armed[TAIL_GATE]  = atb_armed;

  // Names and bounds
  initial begin
    gate_name[0]  = "u_shadow.u_global_gate";
    gate_bound[0] = SHADOW;
    for (int group = 0; group < GROUPS; group++) begin
      gate_name[1 + group]  = $sformatf("u_shadow.g_group[%0d].u_gate", group);
      gate_bound[1 + group] = SHADOW;
      gate_name[FIRST_C5 + group]  = $sformatf("u_lane_pc.g_copy[%0d].u_gate", group);
      gate_bound[FIRST_C5 + group] = C5;
      gate_name[FIRST_C6 + group]  = $sformatf("u_filter.g_group[%0d].u_gate", group);
      gate_bound[FIRST_C6 + group] = TRACE_EN;
    end
    gate_name[SYNC_GATE]  = "u_regs.u_sync_period_gate";
    gate_bound[SYNC_GATE] = REGISTER;
    gate_word[SYNC_GATE]  = 12'h00C >> 2;
    gate_name[IDLE_GATE]  = "u_regs.u_idle_timeout_gate";
    gate_bound[IDLE_GATE] = REGISTER;
    gate_word[IDLE_GATE]  = 12'h014 >> 2;
    for (int index = 0; index < ADDR_COMPARATORS; index++) begin
      for (int field = 0; field < 4; field++) begin
        gate_name[FIRST_WORD + 4 * index + field]  = $sformatf("u_regs.g_comparator[%0d].g_word[%0d].u_gate", index, field);
        gate_bound[FIRST_WORD + 4 * index + field] = REGISTER;
        gate_word[FIRST_WORD + 4 * index + field]  = (12'h100 + 32 * index + 4 * field) >> 2;
      end
    end
    gate_name[FIRST_C5 + GROUPS]  = "u_lane_pc.u_bundle_gate";
    gate_bound[FIRST_C5 + GROUPS] = C5;
    gate_name[FIRST_C6 + GROUPS]  = "u_filter.u_fields_c6_gate";
    gate_bound[FIRST_C6 + GROUPS] = TRACE_EN;
    gate_name[C7_GATE]            = "u_filter.u_fields_c7_gate";
    gate_bound[C7_GATE]           = C7;
    gate_name[RECORD]             = "u_packetizer.u_record_gate";
    gate_bound[RECORD]            = TRACED;
    gate_name[C10_GATE]           = "u_byte_queue.u_fields_c10_gate";
    gate_bound[C10_GATE]          = PACKET;
    for (int row = 0; row < 5; row++) begin
      gate_name[FIRST_ROW + row]  = $sformatf("u_byte_queue.g_row[%0d].u_gate", row);
      gate_bound[FIRST_ROW + row] = ROW;
    end
    for (int half = 0; half < 2; half++) begin
      gate_name[FIRST_HALF + half]  = $sformatf("u_byte_queue.g_half[%0d].u_gate", half);
      gate_bound[FIRST_HALF + half] = HALF;
    end
    gate_name[HEAD_GATE]  = "u_atb.u_head_gate";
    gate_bound[HEAD_GATE] = HEAD;
    gate_name[TAIL_GATE]  = "u_atb.u_tail_gate";
    gate_bound[TAIL_GATE] = TAIL;
  end

  // ==========================================================================
  // Trace-off state
  // ==========================================================================
  // A bundle that enters C6 with the shadow TRACE_EN at 1 is written to the
  // queue four edges later, so trace is off at an edge when the shadow
  // TRACE_EN is 0 at it and at the four edges before it. This counts every
  // trace-enabled bundle, filtered or not, as traced.
  logic [3:0] trace_en_history;
  logic       trace_off;

  assign trace_off = core_armed && `TE_DUT.u_shadow.config_q.trace_en === 1'b0 && trace_en_history === 4'b0000;

  always @(posedge `TE_DUT.core_clk) begin
    trace_en_history <= {trace_en_history[2:0], `TE_DUT.u_shadow.config_q.trace_en};
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  int open_edges [GATES];
  int total_edges [GATES];
  int off_open_edges [GATES];
  int off_edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    initial begin
      open_edges[gate]     = 0;
      total_edges[gate]    = 0;
      off_open_edges[gate] = 0;
      off_edges[gate]      = 0;
    end

    always @(posedge gate_clock[gate]) begin
      if (gate_armed[gate]) begin
        total_edges[gate]++;
        if (gate_enable[gate] === 1'b1) open_edges[gate]++;
        if (trace_off) begin
          off_edges[gate]++;
          if (gate_enable[gate] === 1'b1) off_open_edges[gate]++;
        end
      end
    end
  end

  // ==========================================================================
  // Reference events on core_clk
  // ==========================================================================
  // A copy is seen one edge late, as a toggle of the acknowledge between the
  // samples before two edges, so the copy of the last edge of a run is missed.
  int   copies = 0;
  int   off_copies = 0;
  int   shadow_reset_edges = 0;
  int   traced_c7 = 0;
  int   valid_c9 = 0;
  int   valid_c10 = 0;
  int   half_steps [2] = '{0, 0};
  int   trace_off_edges = 0;
  logic acknowledge_last;
  logic shadow_running_last;
  logic trace_off_last;

  initial begin
    core_armed = 1'b0;
    ahb_armed  = 1'b0;
    atb_armed  = 1'b0;
  end

  always @(posedge `TE_DUT.core_clk) begin
    if (`TE_DUT.core_rst_n === 1'b0 && `TE_DUT.shadow_rst_n === 1'b0) core_armed = 1'b1;
    if (core_armed) begin
      if (`TE_DUT.u_shadow.acknowledge_q !== acknowledge_last && shadow_running_last === 1'b1) begin
        copies++;
        if (trace_off_last) off_copies++;
      end
      if (`TE_DUT.shadow_rst_n !== 1'b1) shadow_reset_edges++;
      if (trace_off) trace_off_edges++;
      if (|`TE_DUT.u_filter.bundle_c7.traced === 1'b1) traced_c7++;
      if (`TE_DUT.u_packetizer.pkt_valid === 1'b1) valid_c9++;
      if (`TE_DUT.u_byte_queue.s10_valid === 1'b1) valid_c10++;
      if (`TE_DUT.phase_advance === 1'b1 && `TE_DUT.phase[0] === 1'b1) half_steps[0]++;
      if (`TE_DUT.phase_advance === 1'b1 && `TE_DUT.phase[0] === 1'b0) half_steps[1]++;
    end
    acknowledge_last    <= `TE_DUT.u_shadow.acknowledge_q;
    shadow_running_last <= `TE_DUT.shadow_rst_n;
    trace_off_last      <= trace_off;
  end

  // ==========================================================================
  // Reference events on atb_clk
  // ==========================================================================
  // Head loads from the ATB ports, tail loads from the buffer flags
  int head_loads = 0;
  int tail_loads = 0;

  always @(posedge `TE_DUT.atb_clk) begin
    if (`TE_DUT.atb_rst_n === 1'b0) atb_armed = 1'b1;
    if (atb_armed) begin
      if (`TE_TB.atb_valid === 1'b0 || (`TE_TB.atb_valid === 1'b1 && `TE_TB.atb_ready === 1'b1)) head_loads++;
      if (`TE_DUT.u_atb.fetch_valid === 1'b1
          && (`TE_DUT.u_atb.tail_valid === 1'b1 || (`TE_TB.atb_valid === 1'b1 && `TE_TB.atb_ready === 1'b0)))
        tail_loads++;
    end
  end

  // ==========================================================================
  // AHB writes at the ports
  // ==========================================================================
  // A word write accepted in its address phase completes at the first later
  // hclk edge that samples ahb_readyout high, unless an AHB reset cuts it.
  int         word_writes [1024];
  int         ahb_reset_edges = 0;
  logic       write_pending = 1'b0;
  logic [9:0] write_word;

  initial begin
    foreach (word_writes[word]) word_writes[word] = 0;
  end

  always @(posedge `TE_TB.hclk) begin
    if (`TE_TB.ahb_rst_n === 1'b0) ahb_armed = 1'b1;
    if (`TE_TB.ahb_rst_n !== 1'b1) begin
      if (ahb_armed) ahb_reset_edges++;
      write_pending <= 1'b0;
    end else if (`TE_TB.ahb_readyout === 1'b1) begin
      if (write_pending) word_writes[write_word]++;
      write_pending <= `TE_TB.ahb_sel && `TE_TB.ahb_trans[1] && `TE_TB.ahb_ready
                       && `TE_TB.ahb_write && `TE_TB.ahb_size == 3'd2;
      write_word    <= `TE_TB.ahb_addr[11:2];
    end
  end

  // ==========================================================================
  // Table and bounds
  // ==========================================================================
  function automatic string bound_text(bound_t bound);
    case (bound)
      SHADOW:   return "copies and shadow reset edges";
      REGISTER: return "AHB writes of the word and AHB reset edges";
      ROW:      return "edges with a bundle in C10";
      HALF:     return "phase steps of the half";
      HEAD:     return "head loads (ATB empty or beat)";
      TAIL:     return "tail loads";
      TRACED:   return "edges with a lane traced in C7";
      PACKET:   return "edges with a packet record in C9";
      default:  return "";
    endcase
  endfunction

  final begin
    int    limit;
    int    off_limit;
    int    broken;
    string limit_text;
    string off_limit_text;

    broken = 0;
    $display("gate activity: %0d gates, %0d trace-off edges, %0d copies (%0d in trace-off), %0d shadow reset edges, %0d AHB reset edges",
             GATES, trace_off_edges, copies, off_copies, shadow_reset_edges, ahb_reset_edges);
    $display("%-44s %9s %9s %9s %9s %9s %9s", "gate", "open", "edges", "off_open", "off_edges", "limit", "off_limit");
    for (int gate = 0; gate < GATES; gate++) begin
      limit     = -1;
      off_limit = -1;
      case (gate_bound[gate])
        SHADOW:   limit = copies + shadow_reset_edges;
        REGISTER: limit = word_writes[gate_word[gate]] + ahb_reset_edges;
        ROW:      begin limit = valid_c10; off_limit = 0; end
        HALF:     limit = half_steps[gate - FIRST_HALF];
        HEAD:     limit = head_loads;
        TAIL:     limit = tail_loads;
        C5:       off_limit = off_copies;
        TRACE_EN: off_limit = 0;
        C7:       off_limit = 0;
        TRACED:   begin limit = traced_c7; off_limit = 0; end
        PACKET:   begin limit = valid_c9; off_limit = 0; end
        default: ;
      endcase
      limit_text     = limit < 0 ? "-" : $sformatf("%0d", limit);
      off_limit_text = off_limit < 0 ? "-" : $sformatf("%0d", off_limit);
      $display("%-44s %9d %9d %9d %9d %9s %9s", gate_name[gate], open_edges[gate], total_edges[gate],
               off_open_edges[gate], off_edges[gate], limit_text, off_limit_text);
      if (total_edges[gate] == 0) begin
        $error("GATE BOUND %s: no clock edge counted", gate_name[gate]);
        broken++;
      end
      if (limit >= 0 && open_edges[gate] > limit) begin
        $error("GATE BOUND %s: open on %0d edges, more than the %0d %s", gate_name[gate],
               open_edges[gate], limit, bound_text(gate_bound[gate]));
        broken++;
      end
      if (off_limit >= 0 && off_open_edges[gate] > off_limit) begin
        $error("GATE BOUND %s: open on %0d trace-off edges, %0d allowed", gate_name[gate],
               off_open_edges[gate], off_limit);
        broken++;
      end
    end
    if (trace_off_edges == 0) begin
      $error("GATE BOUND no trace-off edge in the run, so the idle gates went unchecked");
      broken++;
    end
    $display("gate activity: %0d bounds broken", broken);
  end

endmodule
