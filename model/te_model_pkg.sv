// ============================================================================
// te_model_pkg.sv : Reference model of the trace encoder
// ============================================================================

package te_model_pkg;

  import te_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  valid;
    logic [7:0]  size;
    logic [15:0] branch_class;
    logic [7:0]  taken;
    logic [47:0] excode;
    logic        restart;
    logic [63:0] target0;
    logic [63:0] target1;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [1:0]  el;
    logic [1:0]  ss;
    logic        isa;
  } retire_t;

  typedef bit [7:0] byte_queue_t [$];

  typedef enum int {
    ITEM_BUNDLE,
    ITEM_CORE_RESET,
    ITEM_ATB_RESET
  } item_kind_t;

  // Context as sent: VMID, ASID, then {0, 0, 1, ISA, SS, EL}. The constant
  // bit keeps the last byte away from 0x00 and 0x80, so SYNC cannot hold ALIGN.
  function automatic bit [39:0] context_field(retire_t r);
    return {3'b001, r.isa, r.ss, r.el, r.asid, r.vmid};
  endfunction

  function automatic string hex_bytes(byte_queue_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // The bench draws from its own generator so that every simulator sees the
  // same stimulus for one seed.
  class te_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next64() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    // Chance in parts per thousand
    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Address compression
  // --------------------------------------------------------------------------
  function automatic int compressed_length(bit [63:0] address, bit [63:0] reference);
    for (int n = 8; n > 1; n--) begin
      if (address[8*n-1 -: 8] != reference[8*n-1 -: 8])
        return n;
    end
    return 1;
  endfunction

  function automatic bit [63:0] expand_address(bit [63:0] reference, bit [63:0] low_bytes, int n);
    bit [63:0] mask;
    mask = (n >= 8) ? '1 : ((64'd1 << (8 * n)) - 1);
    return (reference & ~mask) | (low_bytes & mask);
  endfunction

  // --------------------------------------------------------------------------
  // Expected bundle
  // --------------------------------------------------------------------------
  class te_trace_bundle;
    item_kind_t  kind = ITEM_BUNDLE;
    longint      index;              // among accepted bundles with a live lane
    realtime     retire_time;        // core_clk edge that captured it
    int          epoch;              // core resets before it
    bit          restart;
    bit          discontinuous;      // lane 0 does not follow the last live lane
    bit          sync_required;
    bit          optional;           // may be missing (configuration in change)
    bit          requires_overflow;  // ATB reset after which OVERFLOW must follow
    bit [15:0]   sync_period;
    int          live;
    bit          isa;
    bit [63:0]   pc [9];             // pc[live] is the next address
    bit [7:0]    traced;
    bit [7:0]    discontinuity;
    bit [7:0]    size_mask;
    int          disc_count;
    bit [63:0]   target [2];
    bit          exception;
    bit [5:0]    excode;
    bit [39:0]   context_value;

    function string describe();
      if (kind == ITEM_CORE_RESET)
        return $sformatf("core reset at %0t", retire_time);
      if (kind == ITEM_ATB_RESET)
        return $sformatf("ATB reset at %0t", retire_time);
      return $sformatf("bundle %0d at %0t pc0 %h live %0d traced %02h disc %02h ctx %h%s%s%s",
                       index, retire_time, pc[0], live, traced, discontinuity, context_value,
                       exception ? $sformatf(" exc %02h", excode) : "",
                       sync_required ? " sync-due" : "", restart ? " restart" : "");
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Encoder at packet level
  // --------------------------------------------------------------------------
  class te_encoder_model;
    te_config_t     config_value;
    bit             known;
    bit [63:0]      next_pc;
    bit             error;
    bit             sync_due;
    bit             discontinuous_pending;
    longint         live_index;
    int             epoch;
    longint         traced_lanes;
    longint         emitted_bundles;
    te_trace_bundle expected [$];

    function new();
      config_value = '0;
      config_value.el_filter    = EL_FILTER_RESET;
      config_value.sync_period  = SYNC_PERIOD_RESET;
      config_value.atb_id       = ATB_ID_RESET;
      config_value.idle_timeout = IDLE_TIMEOUT_RESET;
      known    = 1'b0;
      sync_due = 1'b1;
    endfunction

    // Resets and configuration
    function void core_reset(realtime at_time);
      te_trace_bundle marker = new();
      marker.kind        = ITEM_CORE_RESET;
      marker.retire_time = at_time;
      expected.push_back(marker);
      known    = 1'b0;
      sync_due = 1'b1;
      epoch++;
    endfunction

    function te_trace_bundle atb_reset(realtime at_time);
      te_trace_bundle marker = new();
      marker.kind        = ITEM_ATB_RESET;
      marker.retire_time = at_time;
      expected.push_back(marker);
      return marker;
    endfunction

    function void set_config(te_config_t value);
      if (!config_value.trace_en && value.trace_en)
        sync_due = 1'b1;
      config_value = value;
    endfunction

    // Bundles retired since a time may or may not be traced
    function void mark_optional_since(realtime since);
      foreach (expected[i])
        if (expected[i].kind == ITEM_BUNDLE && expected[i].retire_time >= since)
          expected[i].optional = 1'b1;
    endfunction

    // Filter
    function bit lane_traced(bit [63:0] address, bit [1:0] el);
      bit include_enabled = 1'b0;
      bit include_hit     = 1'b0;
      bit exclude_hit     = 1'b0;
      if (!config_value.trace_en || !config_value.el_filter[el])
        return 1'b0;
      for (int n = 0; n < ADDR_COMPARATORS; n++) begin
        bit hit;
        if (!config_value.cmp_enable[n])
          continue;
        hit = (address >= config_value.cmp_low[n]) && (address <= config_value.cmp_high[n]);
        if (config_value.cmp_exclude[n])
          exclude_hit |= hit;
        else begin
          include_enabled = 1'b1;
          include_hit |= hit;
        end
      end
      return (!include_enabled || include_hit) && !exclude_hit;
    endfunction

    // One retire bundle accepted by the block
    function te_trace_bundle step(retire_t r, realtime at_time);
      int             valid_lanes;
      int             live;
      int             disc_count;
      int             next_target;
      bit [7:0]       discontinuity;
      bit [63:0]      targets [2];
      int             target_count;
      bit [63:0]      pc [9];
      bit [7:0]       traced;
      te_trace_bundle bundle;

      valid_lanes = 0;
      while (valid_lanes < LANES && r.valid[valid_lanes])
        valid_lanes++;

      // Restart without lanes only moves the address
      if (valid_lanes == 0) begin
        if (r.restart) begin
          if (!known || error)
            sync_due = 1'b1;
          known                 = 1'b1;
          error                 = 1'b0;
          next_pc               = r.target0;
          discontinuous_pending = 1'b1;
        end
        return null;
      end

      // Live lanes and discontinuities
      live = valid_lanes;
      for (int i = 0; i < valid_lanes; i++) begin
        if (r.excode[6*i +: 6] != 0) begin
          live = i + 1;
          break;
        end
      end
      discontinuity = '0;
      disc_count    = 0;
      for (int i = 0; i < live; i++) begin
        if (r.excode[6*i +: 6] != 0 || (r.branch_class[2*i +: 2] != 0 && r.taken[i])) begin
          discontinuity[i] = 1'b1;
          disc_count++;
        end
      end
      live_index++;

      // Restart, protocol error, unknown address
      if (r.restart) begin
        if (!known || error)
          sync_due = 1'b1;
        known   = 1'b1;
        error   = 1'b0;
        next_pc = r.target0;
        targets[0]   = r.target1;
        target_count = 1;
      end else begin
        targets[0]   = r.target0;
        targets[1]   = r.target1;
        target_count = 2;
      end
      if (disc_count > target_count) begin
        error                 = 1'b1;
        known                 = 1'b0;
        discontinuous_pending = 1'b0;
        return null;
      end
      if (!known) begin
        discontinuous_pending = 1'b0;
        return null;
      end

      // Lane addresses
      pc[0]       = next_pc;
      next_target = 0;
      for (int i = 0; i < live; i++) begin
        if (discontinuity[i]) begin
          pc[i+1] = targets[next_target];
          next_target++;
        end else begin
          pc[i+1] = pc[i] + ((!r.isa || r.size[i]) ? 64'd4 : 64'd2);
        end
      end
      next_pc = pc[live];

      // Filter
      traced = '0;
      for (int i = 0; i < live; i++)
        traced[i] = lane_traced(pc[i], r.el);
      if (traced == 0) begin
        discontinuous_pending = 1'b0;
        return null;
      end

      // Emitted bundle
      bundle = new();
      bundle.index         = live_index;
      bundle.retire_time   = at_time;
      bundle.epoch         = epoch;
      bundle.restart       = r.restart;
      bundle.discontinuous = r.restart || discontinuous_pending;
      bundle.sync_required = sync_due;
      bundle.sync_period   = config_value.sync_period;
      bundle.live          = live;
      bundle.isa           = r.isa;
      bundle.pc            = pc;
      bundle.traced        = traced;
      bundle.discontinuity = discontinuity;
      bundle.size_mask     = r.isa ? (r.size & 8'((9'd1 << live) - 1)) : 8'h00;
      bundle.disc_count    = disc_count;
      bundle.target[0]     = (disc_count > 0) ? targets[0] : '0;
      bundle.target[1]     = (disc_count > 1) ? targets[1] : '0;
      bundle.exception     = r.excode[6*(live-1) +: 6] != 0;
      bundle.excode        = r.excode[6*(live-1) +: 6];
      bundle.context_value = context_field(r);
      sync_due              = 1'b0;
      discontinuous_pending = 1'b0;
      traced_lanes += $countones(traced);
      emitted_bundles++;
      expected.push_back(bundle);
      return bundle;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stream state of the packet encoder and the decoder
  // --------------------------------------------------------------------------
  class te_stream_state;
    bit        reference_valid;
    bit [63:0] reference;
    bit        context_valid;
    bit [39:0] context_value;

    function void copy_from(te_stream_state other);
      reference_valid = other.reference_valid;
      reference       = other.reference;
      context_valid   = other.context_valid;
      context_value   = other.context_value;
    endfunction
  endclass

  // Packets of one bundle, in slot order
  function automatic byte_queue_t encode_bundle(te_trace_bundle b, te_stream_state state,
                                                bit with_sync, bit with_overflow,
                                                bit [63:0] timestamp, bit trace_on);
    byte_queue_t data;
    int          n;

    // RESTART slot
    if (with_sync) begin
      for (int i = 0; i < ALIGN_ZEROS; i++)
        data.push_back(8'h00);
      data.push_back(HDR_ALIGN_END);
      if (with_overflow)
        data.push_back(HDR_OVERFLOW);
      data.push_back(HDR_SYNC);
      for (int i = 0; i < 8; i++) data.push_back(b.pc[0][8*i +: 8]);
      for (int i = 0; i < 5; i++) data.push_back(b.context_value[8*i +: 8]);
      for (int i = 0; i < 8; i++) data.push_back(timestamp[8*i +: 8]);
      state.reference_valid = 1'b1;
      state.reference       = b.pc[0];
      state.context_valid   = 1'b1;
      state.context_value   = b.context_value;
    end

    // CONTEXT
    if (!with_sync && (!state.context_valid || state.context_value != b.context_value)) begin
      data.push_back(HDR_CONTEXT);
      for (int i = 0; i < 5; i++) data.push_back(b.context_value[8*i +: 8]);
      state.context_valid = 1'b1;
      state.context_value = b.context_value;
    end

    // TRACE_ON
    if (!with_sync && trace_on) begin
      n = compressed_length(b.pc[0], state.reference);
      data.push_back(HDR_TRACE_ON + 8'(n - 1));
      for (int i = 0; i < n; i++) data.push_back(b.pc[0][8*i +: 8]);
      state.reference = b.pc[0];
    end

    // BLOCK
    data.push_back(HDR_BLOCK | (8'(b.isa) << 3) | 8'(b.live - 1));
    data.push_back(b.traced);
    data.push_back(b.discontinuity);
    if (b.isa)
      data.push_back(b.size_mask);

    // TARGET0, TARGET1
    for (int k = 0; k < b.disc_count && k < 2; k++) begin
      n = compressed_length(b.target[k], state.reference);
      data.push_back(HDR_TARGET + 8'(n - 1));
      for (int i = 0; i < n; i++) data.push_back(b.target[k][8*i +: 8]);
      state.reference = b.target[k];
    end

    // EXCEPTION
    if (b.exception) begin
      data.push_back(HDR_EXCEPTION);
      data.push_back({2'b00, b.excode});
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Decoded bundle
  // --------------------------------------------------------------------------
  class te_decoded_bundle;
    bit          has_align;
    bit          has_overflow;
    bit          has_sync;
    bit          has_context;
    bit          has_trace_on;
    bit          has_block;
    bit          has_exception;
    bit [63:0]   sync_address;
    bit [39:0]   sync_context;
    bit [63:0]   timestamp;
    bit [39:0]   packet_context;
    bit [63:0]   trace_on_address;
    bit [7:0]    header;
    bit [7:0]    traced;
    bit [7:0]    discontinuity;
    bit [7:0]    size_mask;
    int          targets_expected;
    bit [63:0]   target [$];
    bit [5:0]    excode;

    // Lanes
    bit          address_known;
    bit          complete;
    int          live;
    bit          isa;
    bit [63:0]   pc [9];
    bit [39:0]   context_value;

    // Stream before the group
    te_stream_state state_before;
    bit          pc_valid_before;
    bit [63:0]   pc_before;
    longint      bytes_since_sync;

    // Bytes
    byte_queue_t raw;
    realtime     write_time [$];

    // Commit
    bit          tentative;
    bit          loss_before;
    string       loss_reason;

    function new();
      state_before = new();
    endfunction

    function string describe();
      return $sformatf("decoded pc0 %h live %0d traced %02h disc %02h ctx %h%s%s%s bytes %s",
                       pc[0], live, traced, discontinuity, context_value,
                       has_overflow ? " OVERFLOW" : "", has_sync ? " SYNC" : "",
                       has_exception ? $sformatf(" exc %02h", excode) : "", hex_bytes(raw));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Decoder of the ATB byte stream
  // --------------------------------------------------------------------------
  class te_trace_decoder;
    // ALIGN window
    bit [7:0]        window_data [$];
    realtime         window_time [$];

    // Packet in progress
    byte_queue_t     packet;
    realtime         packet_time [$];
    int              packet_length;

    // Stream
    bit              started;
    bit              hunting;
    te_stream_state  state;
    bit              pc_valid;
    bit [63:0]       next_pc;
    longint          bytes_since_sync;
    longint          byte_count;

    // Bundle in progress: stage 0 empty, 1 ALIGN, 2 OVERFLOW, 3 SYNC,
    // 4 CONTEXT, 5 TRACE_ON, 6 BLOCK and targets, 7 EXCEPTION
    te_decoded_bundle group;
    int              stage;
    bit              loss_pending;
    string           loss_reason;

    // Results
    te_decoded_bundle committed [$];
    string           faults [$];
    longint          pad_bytes;
    longint          align_count;
    longint          loss_count;

    function new();
      state = new();
      new_group();
    endfunction

    function void new_group();
      group = new();
      group.state_before.copy_from(state);
      group.pc_valid_before  = pc_valid;
      group.pc_before        = next_pc;
      group.bytes_since_sync = bytes_since_sync;
      stage = 0;
    endfunction

    // Bytes in stream order
    function void push(bit [7:0] data, realtime write_time);
      window_data.push_back(data);
      window_time.push_back(write_time);
      if (window_data.size() < ALIGN_BYTES)
        return;
      if (window_is_align()) begin
        on_align();
        window_data.delete();
        window_time.delete();
      end else begin
        bit [7:0] oldest_data = window_data.pop_front();
        realtime  oldest_time = window_time.pop_front();
        parse(oldest_data, oldest_time);
      end
    endfunction

    function bit window_is_align();
      if (window_data[ALIGN_BYTES-1] != HDR_ALIGN_END)
        return 1'b0;
      for (int i = 0; i < ALIGN_ZEROS; i++)
        if (window_data[i] != 8'h00)
          return 1'b0;
      return 1'b1;
    endfunction

    // End of the stream: no ALIGN can follow
    function void finish();
      while (window_data.size() > 0) begin
        bit [7:0] oldest_data = window_data.pop_front();
        realtime  oldest_time = window_time.pop_front();
        parse(oldest_data, oldest_time);
      end
      if (packet.size() > 0)
        lose("stream ends inside a packet");
      if (stage >= 6)
        commit(1'b0);
    endfunction

    // Bytes after this point up to the next ALIGN are not trace
    function void lose_sync(string reason);
      if (stage >= 6)
        commit(1'b1);
      if (packet.size() > 0 || (stage > 0 && stage < 6))
        lose(reason);
      packet.delete();
      packet_time.delete();
      window_data.delete();
      window_time.delete();
      hunting = 1'b1;
      new_group();
    endfunction

    function void lose(string reason);
      if (!loss_pending)
        loss_reason = reason;
      loss_pending = 1'b1;
      loss_count++;
    endfunction

    function void damage(string reason);
      if (stage >= 6)
        commit(1'b1);
      lose(reason);
      packet.delete();
      packet_time.delete();
      hunting = 1'b1;
      new_group();
    endfunction

    // ALIGN, found in any state
    function void on_align();
      bit cut = packet.size() > 0;
      packet.delete();
      packet_time.delete();
      if (stage >= 6)
        commit(1'b1);
      if (cut)
        lose("ALIGN inside a packet");
      else if (stage > 1 && stage < 6)
        lose("ALIGN inside a bundle");
      started = 1'b1;
      hunting = 1'b0;
      state.reference_valid = 1'b0;
      state.context_valid   = 1'b0;
      pc_valid              = 1'b0;
      new_group();
      group.has_align = 1'b1;
      for (int i = 0; i < ALIGN_BYTES; i++) begin
        group.raw.push_back(window_data[i]);
        group.write_time.push_back(window_time[i]);
      end
      byte_count      += ALIGN_BYTES;
      bytes_since_sync = ALIGN_BYTES;
      stage = 1;
      align_count++;
    endfunction

    function int packet_size(bit [7:0] header);
      if (header == HDR_OVERFLOW)                  return 1;
      if (header == HDR_SYNC)                      return SYNC_BYTES;
      if (header == HDR_CONTEXT)                   return CONTEXT_BYTES;
      if (header == HDR_EXCEPTION)                 return 2;
      if (header >= 8'h10 && header <= 8'h1F)      return header[3] ? 4 : 3;
      if (header >= 8'h20 && header <= 8'h2F)      return 2 + int'(header[2:0]);
      return 0;
    endfunction

    function void parse(bit [7:0] data, realtime write_time);
      byte_count++;
      if (!started) begin
        if (data != HDR_PAD)
          faults.push_back($sformatf("byte %02x ahead of the first ALIGN", data));
        else
          pad_bytes++;
        return;
      end
      if (hunting)
        return;

      // Header
      if (packet.size() == 0) begin
        // An ALIGN followed by PAD marks the close at a core reset
        if (data == HDR_PAD) begin
          pad_bytes++;
          if (stage >= 6)
            commit(1'b1);
          else if (stage == 1)
            new_group();
          else if (stage > 1)
            damage("PAD inside a bundle");
          return;
        end
        packet_length = packet_size(data);
        if (packet_length == 0) begin
          damage($sformatf("header %02x", data));
          return;
        end
      end
      packet.push_back(data);
      packet_time.push_back(write_time);
      if (packet.size() == packet_length) begin
        handle_packet();
        packet.delete();
        packet_time.delete();
      end
    endfunction

    function bit [63:0] payload(int first, int count);
      bit [63:0] value = '0;
      for (int i = 0; i < count; i++)
        value[8*i +: 8] = packet[first + i];
      return value;
    endfunction

    // CONTEXT, TRACE_ON and BLOCK close the bundle ahead of them
    function void close_bundle();
      if (stage >= 6)
        commit(1'b0);
    endfunction

    function void handle_packet();
      bit [7:0] header = packet[0];
      int       n;

      if (header == HDR_OVERFLOW) begin
        if (stage != 1) begin
          damage("OVERFLOW outside a RESTART slot");
          return;
        end
        group.has_overflow = 1'b1;
        stage = 2;
      end else if (header == HDR_SYNC) begin
        if (stage != 1 && stage != 2) begin
          damage("SYNC outside a RESTART slot");
          return;
        end
        group.has_sync     = 1'b1;
        group.sync_address = payload(1, 8);
        group.sync_context = payload(9, 5);
        group.timestamp    = payload(14, 8);
        state.reference_valid = 1'b1;
        state.reference       = group.sync_address;
        state.context_valid   = 1'b1;
        state.context_value   = group.sync_context;
        stage = 3;
      end else if (header == HDR_CONTEXT) begin
        close_bundle();
        if (stage >= 4) begin
          damage("CONTEXT out of order");
          return;
        end
        group.has_context    = 1'b1;
        group.packet_context = payload(1, 5);
        state.context_valid  = 1'b1;
        state.context_value  = group.packet_context;
        stage = 4;
      end else if (header >= HDR_TRACE_ON && header <= 8'h2F) begin
        close_bundle();
        if (stage >= 5) begin
          damage("TRACE_ON out of order");
          return;
        end
        if (!state.reference_valid) begin
          damage("TRACE_ON without a reference");
          return;
        end
        n = int'(header[2:0]) + 1;
        group.has_trace_on     = 1'b1;
        group.trace_on_address = expand_address(state.reference, payload(1, n), n);
        state.reference        = group.trace_on_address;
        stage = 5;
      end else if (header >= HDR_BLOCK && header <= 8'h1F) begin
        close_bundle();
        group.has_block     = 1'b1;
        group.header        = header;
        group.traced        = packet[1];
        group.discontinuity = packet[2];
        group.size_mask     = header[3] ? packet[3] : 8'h00;
        group.targets_expected = $countones(packet[2]);
        if (group.targets_expected > 2) begin
          damage("BLOCK with more than two discontinuities");
          return;
        end
        stage = 6;
      end else if (header >= HDR_TARGET && header < HDR_TRACE_ON) begin
        if (stage != 6 || group.target.size() >= group.targets_expected) begin
          damage("TARGET out of order");
          return;
        end
        if (!state.reference_valid) begin
          damage("TARGET without a reference");
          return;
        end
        n = int'(header[2:0]) + 1;
        group.target.push_back(expand_address(state.reference, payload(1, n), n));
        state.reference = group.target[$];
      end else if (header == HDR_EXCEPTION) begin
        if (stage != 6 || group.target.size() != group.targets_expected) begin
          damage("EXCEPTION out of order");
          return;
        end
        group.has_exception = 1'b1;
        group.excode        = packet[1][5:0];
        stage = 7;
      end

      foreach (packet[i]) begin
        group.raw.push_back(packet[i]);
        group.write_time.push_back(packet_time[i]);
      end
      bytes_since_sync += packet.size();
    endfunction

    // Rebuilds the lanes of the group and hands it on
    function void commit(bit tentative);
      te_decoded_bundle b = group;
      int               next_target;

      b.tentative = tentative;
      b.live      = int'(b.header[2:0]) + 1;
      b.isa       = b.header[3];
      b.complete  = b.target.size() == b.targets_expected;

      // Address of lane 0
      b.address_known = 1'b1;
      if (b.has_sync)
        b.pc[0] = b.sync_address;
      else if (b.has_trace_on)
        b.pc[0] = b.trace_on_address;
      else if (b.pc_valid_before)
        b.pc[0] = b.pc_before;
      else
        b.address_known = 1'b0;

      // Context
      if (b.has_sync)
        b.context_value = b.sync_context;
      else if (b.has_context)
        b.context_value = b.packet_context;
      else
        b.context_value = b.state_before.context_value;

      // Lanes
      next_target = 0;
      for (int i = 0; i < b.live; i++) begin
        bit [63:0] size = (!b.isa || b.size_mask[i]) ? 64'd4 : 64'd2;
        if (b.discontinuity[i] && next_target < b.target.size()) begin
          b.pc[i+1] = b.target[next_target];
          next_target++;
        end else begin
          b.pc[i+1] = b.pc[i] + size;
        end
      end
      pc_valid = b.address_known && b.complete;
      next_pc  = b.pc[b.live];

      b.loss_before = loss_pending;
      b.loss_reason = loss_reason;
      loss_pending  = 1'b0;
      committed.push_back(b);
      new_group();
    endfunction
  endclass

endpackage
