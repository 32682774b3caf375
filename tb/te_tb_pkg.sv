// ============================================================================
// te_tb_pkg.sv : Program model and scoreboard of the testbench
// ============================================================================

package te_tb_pkg;

  import te_pkg::*;
  import te_model_pkg::*;

  // --------------------------------------------------------------------------
  // Program model
  // --------------------------------------------------------------------------
  typedef enum int {
    PROGRAM_RANDOM,     // knobs below
    PROGRAM_LOOP,       // eight lanes, a short loop, about 3.5 bytes a bundle
    PROGRAM_SIXTEEN,    // eight lanes, exactly 16 bytes a bundle
    PROGRAM_TWO_FAR,    // two indirect branches to unrelated 64-bit targets
    PROGRAM_TRICKLE,    // one 3-byte bundle every six cycles
    PROGRAM_TWO_REGIONS // direct branch away, indirect branch back
  } program_mode_t;

  class te_program;
    te_random      rng;
    program_mode_t mode = PROGRAM_RANDOM;

    // Knobs, in parts per thousand
    int        lanes_min          = 1;
    int        lanes_max          = 8;
    int        idle_permille      = 100;
    int        branch_permille    = 100;
    int        far_permille       = 200;
    int        exception_permille = 20;
    int        context_permille   = 30;
    int        restart_permille   = 5;
    int        empty_restart_permille = 300;
    int        isa_permille       = 400;
    int        junk_permille      = 20;
    int        error_permille     = 0;
    int        burst_permille     = 0;
    int        burst_length       = 3;
    bit [3:0]  el_mask            = 4'hF;
    bit [63:0] region_low         = 64'h0000_4000_1234_0000;
    bit [63:0] region_size        = 64'h0000_0000_0001_0000;

    // State
    bit        need_restart = 1'b1;
    bit [63:0] pc;
    bit [63:0] reference;
    bit [63:0] loop_head;
    int        step_count;
    int        burst_left;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [1:0]  el;
    bit [1:0]  ss;
    bit        isa;

    function new(te_random source);
      rng = source;
      new_context();
      pc        = region_low;
      loop_head = region_low;
    endfunction

    function void new_context();
      int tries = 0;
      vmid = rng.chance(50) ? 16'h0000 : 16'(rng.next64());
      asid = rng.chance(50) ? 16'h0000 : 16'(rng.next64());
      do begin
        el = 2'(rng.below(4));
        tries++;
      end while (!el_mask[el] && tries < 64);
      ss  = 2'(rng.below(4));
      isa = rng.chance(isa_permille);
    endfunction

    function bit [63:0] align_address(bit [63:0] address);
      return isa ? {address[63:1], 1'b0} : {address[63:2], 2'b00};
    endfunction

    function bit [63:0] region_address();
      return align_address(region_low + (rng.next64() % region_size));
    endfunction

    function bit [63:0] branch_target(bit unrelated);
      if (unrelated)
        return align_address(rng.next64());
      return region_address();
    endfunction

    function retire_t idle_bundle();
      retire_t r;
      r = '0;
      r.branch_class = 16'(rng.next64());
      r.taken        = 8'(rng.next64());
      r.excode       = 48'(rng.next64());
      r.size         = 8'(rng.next64());
      r.target0      = rng.next64();
      r.target1      = rng.next64();
      r.vmid         = vmid;
      r.asid         = asid;
      r.el           = el;
      r.ss           = ss;
      r.isa          = isa;
      return r;
    endfunction

    // Random lanes after the valid prefix and behind an exception
    function void fill_junk(ref retire_t r, input int first_lane);
      for (int i = first_lane; i < LANES; i++) begin
        r.size[i]             = rng.below(2);
        r.branch_class[2*i +: 2] = 2'(rng.below(4));
        r.taken[i]            = rng.below(2);
        r.excode[6*i +: 6]    = rng.chance(300) ? 6'(rng.range(1, 63)) : 6'd0;
      end
    endfunction

    function retire_t next();
      step_count++;
      case (mode)
        PROGRAM_LOOP:        return next_loop();
        PROGRAM_SIXTEEN:     return next_sixteen();
        PROGRAM_TWO_FAR:     return next_two_far();
        PROGRAM_TRICKLE:     return next_trickle();
        PROGRAM_TWO_REGIONS: return next_two_regions();
        default:             return next_random();
      endcase
    endfunction

    // Restart bundle with one lane at most discontinuous
    function retire_t restart_bundle(int lanes);
      retire_t r = idle_bundle();
      r.restart = 1'b1;
      r.target0 = region_address();
      pc = r.target0;
      for (int i = 0; i < lanes; i++) begin
        r.valid[i]             = 1'b1;
        r.size[i]              = isa ? rng.below(2) : 1'b1;
        r.branch_class[2*i +: 2] = 2'b00;
        r.taken[i]             = 1'b0;
        r.excode[6*i +: 6]     = 6'd0;
        pc += r.size[i] ? 4 : 2;
      end
      if (lanes > 0) begin
        int lane = rng.below(lanes);
        bit [63:0] address = r.target0;
        for (int i = 0; i < lane; i++)
          address += r.size[i] ? 4 : 2;
        if (rng.chance(500)) begin
          r.branch_class[2*lane +: 2] = 2'(rng.range(1, 3));
          r.taken[lane] = 1'b1;
          r.target1     = region_address();
          pc = r.target1;
          for (int i = lane + 1; i < lanes; i++)
            pc += r.size[i] ? 4 : 2;
        end
      end
      need_restart = 1'b0;
      return r;
    endfunction

    function retire_t next_random();
      retire_t r;
      int      lanes;
      int      discontinuities;
      int      limit;
      int      exception_lane;

      if (need_restart) begin
        if (rng.chance(empty_restart_permille))
          return restart_bundle(0);
        return restart_bundle(rng.range(1, lanes_max));
      end
      if (rng.chance(idle_permille)) begin
        r = idle_bundle();
        if (rng.chance(junk_permille))
          r.valid = 8'(rng.next64()) & 8'hFE;
        return r;
      end
      if (rng.chance(restart_permille)) begin
        if (rng.chance(empty_restart_permille))
          return restart_bundle(0);
        return restart_bundle(rng.range(1, lanes_max));
      end
      if (burst_left == 0 && rng.chance(burst_permille))
        burst_left = burst_length;
      if (burst_left > 0) begin
        burst_left--;
        return next_two_far();
      end

      r = idle_bundle();
      lanes = rng.range(lanes_min, lanes_max);
      exception_lane = rng.chance(exception_permille) ? rng.below(lanes) : LANES;
      limit = rng.chance(error_permille) ? 3 : 2;
      discontinuities = 0;
      for (int i = 0; i < lanes; i++) begin
        r.valid[i]               = 1'b1;
        r.size[i]                = isa ? rng.below(2) : 1'b1;
        r.branch_class[2*i +: 2] = 2'(rng.below(4));
        r.taken[i]               = 1'b0;
        r.excode[6*i +: 6]       = 6'd0;
        if (i == exception_lane && discontinuities < limit) begin
          r.excode[6*i +: 6] = 6'(rng.range(1, 63));
          discontinuities++;
          fill_junk(r, i + 1);
          lanes = i + 1;
          break;
        end
        if (discontinuities < limit && (rng.chance(branch_permille)
                                        || (limit == 3 && lanes - i <= 3 - discontinuities))) begin
          r.branch_class[2*i +: 2] = 2'(rng.range(1, 3));
          r.taken[i] = 1'b1;
          discontinuities++;
        end
      end
      for (int i = lanes; i < LANES; i++)
        r.valid[i] = 1'b0;
      if (rng.chance(junk_permille) && lanes < LANES - 1)
        r.valid[lanes+1] = 1'b1;

      // Targets in lane order
      r.target0 = branch_target(rng.chance(far_permille));
      r.target1 = branch_target(rng.chance(far_permille));
      advance(r, lanes);
      if (limit == 3)
        need_restart = 1'b1;
      if (rng.chance(context_permille))
        new_context();
      return r;
    endfunction

    // Follows the address of the lanes
    function void advance(retire_t r, int lanes);
      int k = 0;
      for (int i = 0; i < lanes; i++) begin
        if (r.excode[6*i +: 6] != 0 || (r.branch_class[2*i +: 2] != 0 && r.taken[i])) begin
          pc = (k == 0) ? r.target0 : r.target1;
          k++;
        end else begin
          pc += r.size[i] ? 4 : 2;
        end
      end
    endfunction

    function retire_t full_sequential();
      retire_t r = idle_bundle();
      r.valid = 8'hFF;
      r.size  = 8'hFF;
      r.branch_class = '0;
      r.taken  = '0;
      r.excode = '0;
      return r;
    endfunction

    // Eight lanes a cycle, a backward branch every fourth bundle
    function retire_t next_loop();
      retire_t r;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        loop_head = r.target0;
        return r;
      end
      r = full_sequential();
      if (step_count % 4 == 0) begin
        if (step_count % 256 == 0)
          loop_head += 64'h100;
        r.branch_class[15:14] = 2'b01;
        r.taken[7]  = 1'b1;
        r.target0   = loop_head;
      end
      advance(r, 8);
      return r;
    endfunction

    // TARGET0 of 7 bytes and TARGET1 of 6 bytes after a 3-byte BLOCK
    function retire_t next_sixteen();
      retire_t   r;
      bit [63:0] first;
      bit [63:0] second;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        reference = r.target0;
        return r;
      end
      r = full_sequential();
      first  = rng.next64();
      first  = {reference[63:48], reference[47:40] + 8'd1, first[39:2], 2'b00};
      second = rng.next64();
      second = {first[63:40], first[39:32] + 8'd1, second[31:2], 2'b00};
      r.branch_class[5:4]   = 2'b10;
      r.taken[2]            = 1'b1;
      r.branch_class[11:10] = 2'b10;
      r.taken[5]            = 1'b1;
      r.target0 = first;
      r.target1 = second;
      reference = second;
      advance(r, 8);
      return r;
    endfunction

    function retire_t next_two_far();
      retire_t   r;
      bit [63:0] first;
      bit [63:0] second;
      if (need_restart) begin
        isa = 1'b0;
        return restart_bundle(0);
      end
      r = full_sequential();
      if (isa)
        r.size = 8'(rng.next64());
      r.branch_class[3:2]   = 2'b10;
      r.taken[1]            = 1'b1;
      r.branch_class[13:12] = 2'b10;
      r.taken[6]            = 1'b1;
      first  = rng.next64();
      second = rng.next64();
      r.target0 = first & ~64'd3;
      r.target1 = second & ~64'd3;
      advance(r, 8);
      return r;
    endfunction

    // One BLOCK of three bytes every six cycles, one byte an enc_clk cycle
    function retire_t next_trickle();
      retire_t r;
      if (need_restart) begin
        isa = 1'b0;
        return restart_bundle(0);
      end
      if (step_count % 6 != 0)
        return idle_bundle();
      r = full_sequential();
      r.valid = 8'hFF >> rng.below(8);
      advance(r, $countones(r.valid));
      return r;
    endfunction

    // Lane 0 and the targets lie in two regions that share their top bytes,
    // so that an address compressed against the wrong reference decodes to
    // a plausible but wrong address.
    function retire_t next_two_regions();
      retire_t   r;
      int        away;
      int        back;
      bit [63:0] offset_a;
      bit [63:0] offset_b;
      bit [63:0] region_a = 64'h0000_5555_5C00_0000;
      bit [63:0] region_b = 64'h0000_5555_5555_0000;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        offset_a  = rng.below(4096);
        r.target0 = region_b + (offset_a << 2);
        pc = r.target0;
        return r;
      end
      if (rng.chance(idle_permille))
        return idle_bundle();
      r = full_sequential();
      away = rng.below(4);
      back = away + 1 + rng.below(7 - away);
      r.branch_class[2*away +: 2] = 2'b01;
      r.taken[away] = 1'b1;
      r.branch_class[2*back +: 2] = 2'b10;
      r.taken[back] = 1'b1;
      offset_a  = rng.below(4096);
      offset_b  = rng.below(4096);
      r.target0 = region_a + (offset_a << 2);
      r.target1 = region_b + (offset_b << 2);
      advance(r, 8);
      return r;
    endfunction

    // Three live discontinuities: a protocol error
    function retire_t error_bundle();
      retire_t r = full_sequential();
      r.branch_class[1:0] = 2'b01;
      r.taken[0] = 1'b1;
      r.branch_class[7:6] = 2'b10;
      r.taken[3] = 1'b1;
      r.excode[6*5 +: 6] = 6'd9;
      r.valid = 8'h3F;
      r.target0 = region_address();
      r.target1 = region_address();
      need_restart = 1'b1;
      return r;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  class te_scoreboard;
    te_encoder_model model;
    te_trace_decoder decoder;
    realtime         period;
    int              errors;
    int              printed;
    int              latency_bound = 20;
    bit              verbose;

    // Stream bookkeeping
    bit              have_last;
    longint          last_index;
    realtime         last_retire_time;
    bit              sync_carry;
    realtime         last_sync_retire;
    bit              loss_unresolved;
    string           loss_text;
    realtime         period_time [$];
    int              period_value [$];

    // Timestamps, holds, requests and overflow windows
    realtime         ts_time [longint unsigned];
    realtime         hold_time [$];
    realtime         syncreq_time [$];
    realtime         syncreq_seen [$];
    realtime         recent_time [$];
    int              recent_bytes [$];
    realtime         overflow_from [$];
    realtime         overflow_to [$];
    bit              overflow_open;

    // Write times of ATB bytes
    bit              need_write_times = 1'b1;
    longint          beats;
    longint          unmatched_beats;
    longint          bytes_received;

    // Results
    longint          delivered_bundles;
    longint          delivered_lanes;
    longint          lost_bundles;
    longint          syncs;
    longint          overflows;
    int              worst_latency;
    realtime         worst_latency_time;
    longint          window_lanes;
    realtime         window_from;
    realtime         window_to;

    function new(realtime clock_period);
      model   = new();
      decoder = new();
      period  = clock_period;
    endfunction

    function void error(string text);
      errors++;
      if (printed < 30) begin
        printed++;
        $display("ERROR %0t: %s", $realtime, text);
      end
    endfunction

    // Bench events
    function void allow_overflow(bit allowed, realtime at_time);
      if (allowed && !overflow_open) begin
        overflow_from.push_back(at_time);
        overflow_to.push_back(0);
        overflow_open = 1'b1;
      end else if (!allowed && overflow_open) begin
        overflow_to[overflow_to.size()-1] = at_time;
        overflow_open = 1'b0;
      end
    endfunction

    function bit overflow_window(realtime from_time, realtime to_time);
      foreach (overflow_from[i]) begin
        realtime closed = (overflow_to[i] == 0) ? to_time + 1 : overflow_to[i];
        if (overflow_from[i] <= to_time && closed >= from_time)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void add_hold(realtime at_time);
      hold_time.push_back(at_time);
    endfunction

    function int holds_between(realtime from_time, realtime to_time);
      int count = 0;
      foreach (hold_time[i])
        if (hold_time[i] >= from_time && hold_time[i] <= to_time)
          count++;
      return count;
    endfunction

    function void syncreq(realtime at_time);
      syncreq_time.push_back(at_time);
      syncreq_seen.push_back(at_time);
      while (syncreq_seen.size() > 32)
        void'(syncreq_seen.pop_front());
    endfunction

    function void ts_sampled(bit [63:0] value, realtime at_time);
      ts_time[value] = at_time;
    endfunction

    // SYNC_PERIOD values in force over time, as written on the bus
    function void sync_period_written(int value, realtime at_time);
      period_time.push_back(at_time);
      period_value.push_back(value);
    endfunction

    // Lowest period in force between two times, and whether it was the only one
    function void periods_between(realtime from_time, realtime to_time, output int lowest, output bit single);
      int current = SYNC_PERIOD_RESET;
      int values [$];
      foreach (period_time[i])
        if (period_time[i] <= from_time)
          current = period_value[i];
      values.push_back(current);
      foreach (period_time[i])
        if (period_time[i] > from_time && period_time[i] <= to_time)
          values.push_back(period_value[i]);
      lowest = 0;
      single = 1'b1;
      foreach (values[i]) begin
        if (values[i] != values[0])
          single = 1'b0;
        if (values[i] != 0 && (lowest == 0 || values[i] < lowest))
          lowest = values[i];
      end
    endfunction

    // Lanes delivered of the bundles retired in a window
    function void set_window(realtime from_time, realtime to_time);
      window_lanes = 0;
      window_from  = from_time;
      window_to    = to_time;
    endfunction

    // One ATB beat, byte 0 first
    function void beat(bit [127:0] data);
      realtime write_time [16];
      beats++;
      attach_write_times(data, write_time);
      for (int k = 0; k < 16; k++) begin
        push_byte(data[8*k +: 8], write_time[k], k);
        bytes_received++;
      end
      drain_decoder();
    endfunction

    // PAD fills a closed word to its end, so PAD where a header is expected
    // never stands at byte 0 of a word. The decoder parses a byte only once
    // 12 more are in its ALIGN window, so the word offsets wait in a window
    // that follows the decoder's.
    int offset_window [$];

    function void push_byte(bit [7:0] data, realtime write_time, int offset);
      longint pads    = decoder.pad_bytes;
      bit     tracked = decoder.started && !decoder.hunting;
      int     parsed  = -1;
      offset_window.push_back(offset);
      decoder.push(data, write_time);
      if (decoder.window_data.size() == 0) begin
        offset_window.delete();
        return;
      end
      while (offset_window.size() > decoder.window_data.size())
        parsed = offset_window.pop_front();
      if (tracked && parsed == 0 && decoder.pad_bytes > pads)
        error("PAD where a header is expected at byte 0 of a word");
    endfunction

    function void attach_write_times(bit [127:0] data, output realtime write_time [16]);
      int low  = -1;
      int high = -1;
      int last;
      foreach (write_time[k])
        write_time[k] = 0;
      for (int i = 0; i < te_sram_monitor_pkg::read_events.size() && (low < 0 || high < 0); i++) begin
        if (low < 0 && te_sram_monitor_pkg::read_events[i].data == data[63:0])
          low = i;
        else if (high < 0 && te_sram_monitor_pkg::read_events[i].data == data[127:64])
          high = i;
      end
      if (low < 0 || high < 0) begin
        unmatched_beats++;
        return;
      end
      for (int b = 0; b < 8; b++) begin
        write_time[b]     = te_sram_monitor_pkg::read_events[low].write_time[b];
        write_time[b + 8] = te_sram_monitor_pkg::read_events[high].write_time[b];
      end
      last = (low > high) ? low : high;
      for (int i = 0; i <= last; i++)
        void'(te_sram_monitor_pkg::read_events.pop_front());
    endfunction

    function void drain_decoder();
      while (decoder.committed.size() > 0)
        take(decoder.committed.pop_front());
      while (decoder.faults.size() > 0)
        error(decoder.faults.pop_front());
    endfunction

    // Same bundle as far as the decoder can tell without its bytes
    function bit same_identity(te_trace_bundle e, te_decoded_bundle d);
      return e.kind == ITEM_BUNDLE && d.address_known && e.pc[0] == d.pc[0]
             && e.live == d.live && e.traced == d.traced && e.context_value == d.context_value;
    endfunction

    function bit timestamp_fits(te_trace_bundle e, te_decoded_bundle d);
      realtime sampled;
      if (!ts_time.exists(d.timestamp))
        return 1'b0;
      sampled = ts_time[d.timestamp];
      return sampled >= e.retire_time - 1.01 * period && sampled <= e.retire_time + 8.01 * period;
    endfunction

    // A decoded bundle against the expected ones
    function void take(te_decoded_bundle d);
      int             found = -1;
      int             identity = -1;
      te_trace_bundle e;
      bit             crossed_core;
      bit             crossed_atb;
      bit             need_overflow;
      bit             light;
      int             lowest_period;
      bit             one_period;
      bit             required;
      bit             trace_on;
      bit             legit;
      te_stream_state state;
      byte_queue_t    bytes;

      if (!d.address_known || !d.complete) begin
        if (d.tentative)
          unresolved($sformatf("cut bundle: %s", d.describe()));
        else
          error($sformatf("bundle without a known address or its targets: %s", d.describe()));
        return;
      end

      // Candidate
      for (int i = 0; i < model.expected.size() && i < 50000; i++) begin
        if (!same_identity(model.expected[i], d))
          continue;
        if (identity < 0)
          identity = i;
        if (!d.has_sync || timestamp_fits(model.expected[i], d)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (d.tentative)
          unresolved($sformatf("cut bundle: %s", d.describe()));
        else if (identity >= 0)
          error($sformatf("SYNC timestamp %h outside the window of %s", d.timestamp,
                          model.expected[identity].describe()));
        else
          error($sformatf("unexpected bundle %s; next expected %s", d.describe(), next_expected()));
        return;
      end
      e = model.expected[found];

      // Bundles skipped ahead of it
      crossed_core = 1'b0;
      crossed_atb  = 1'b0;
      need_overflow = 1'b0;
      for (int j = 0; j < found; j++) begin
        te_trace_bundle s = model.expected[j];
        if (s.kind == ITEM_CORE_RESET) begin
          crossed_core = 1'b1;
          continue;
        end
        if (s.kind == ITEM_ATB_RESET) begin
          crossed_atb = 1'b1;
          need_overflow |= s.requires_overflow;
          continue;
        end
        sync_carry |= s.sync_required;
        lost_bundles++;
        if (s.optional || (d.has_overflow && d.has_sync) || lost_to_reset(j, found))
          continue;
        error($sformatf("lost without OVERFLOW: %s; delivered next: %s", s.describe(), d.describe()));
      end
      if (found > 0 && !d.has_sync && !all_optional(found))
        error($sformatf("bundles skipped without SYNC ahead of %s", d.describe()));

      // Damage in the stream ahead of it
      if (d.loss_before || loss_unresolved) begin
        if (!(d.has_overflow || crossed_core || crossed_atb))
          error($sformatf("stream damage (%s%s) without a cause ahead of %s",
                          d.loss_reason, loss_unresolved ? loss_text : "", d.describe()));
      end
      loss_unresolved = 1'b0;

      // OVERFLOW must have a cause, and follows an ATB reset alone
      if (need_overflow && !d.has_overflow)
        error($sformatf("no OVERFLOW after an ATB reset: %s", d.describe()));
      if (d.has_overflow) begin
        overflows++;
        if (!crossed_atb && !overflow_window((have_last ? last_retire_time : 0) - 30 * period,
                                             e.retire_time + 10 * period))
          error($sformatf("OVERFLOW without a cause: %s", d.describe()));
      end

      // SYNC
      required = sync_carry || e.sync_required;
      light    = light_before(e.retire_time);
      // A written period takes effect somewhere between the write and its copy
      periods_between(last_sync_retire - 64 * period, e.retire_time + 8 * period, lowest_period, one_period);
      if (d.has_sync) begin
        syncs++;
        legit = required || d.has_overflow || syncreq_pending(e.retire_time)
                || (lowest_period != 0 && d.bytes_since_sync >= lowest_period)
                || (e.sync_period != 0 && d.bytes_since_sync >= e.sync_period);
        if (!legit)
          error($sformatf("SYNC without a cause after %0d bytes: %s", d.bytes_since_sync, d.describe()));
        sync_carry       = 1'b0;
        last_sync_retire = e.retire_time;
        while (syncreq_time.size() > 0 && syncreq_time[0] < last_sync_retire + 6 * period)
          void'(syncreq_time.pop_front());
      end else begin
        if (required)
          error($sformatf("SYNC missing on %s", d.describe()));
        if (light && one_period && lowest_period != 0 && d.bytes_since_sync >= lowest_period)
          error($sformatf("periodic SYNC missing after %0d bytes on %s", d.bytes_since_sync, d.describe()));
        if (light && syncreq_time.size() > 0 && e.retire_time >= syncreq_time[0] + 2 * period)
          error($sformatf("syncreq at %0t not answered by %s", syncreq_time[0], d.describe()));
      end
      recent_time.push_back(e.retire_time);
      recent_bytes.push_back(d.raw.size());
      while (recent_time.size() > 16)
        begin
          void'(recent_time.pop_front());
          void'(recent_bytes.pop_front());
        end

      // Packets
      trace_on = !d.has_sync && (e.discontinuous || !have_last || e.index != last_index + 1);
      state = new();
      state.copy_from(d.state_before);
      bytes = encode_bundle(e, state, d.has_sync, d.has_overflow, d.timestamp, trace_on);
      if (!same_bytes(bytes, d.raw)) begin
        if (d.tentative) begin
          unresolved($sformatf("cut bundle: %s", d.describe()));
          return;
        end
        error($sformatf("packets of %s\n      expected %s\n      received %s",
                        e.describe(), hex_bytes(bytes), hex_bytes(d.raw)));
      end

      check_latency(e, d);
      if (verbose)
        $display("%0t delivered %s", $realtime, e.describe());

      // Consume
      for (int j = 0; j <= found; j++)
        void'(model.expected.pop_front());
      have_last        = 1'b1;
      last_index       = e.index;
      last_retire_time = e.retire_time;
      delivered_bundles++;
      delivered_lanes += $countones(e.traced);
      if (e.retire_time >= window_from && e.retire_time < window_to)
        window_lanes += $countones(e.traced);
    endfunction

    function bit same_bytes(byte_queue_t first, byte_queue_t second);
      if (first.size() != second.size())
        return 1'b0;
      foreach (first[i])
        if (first[i] != second[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function void unresolved(string text);
      loss_unresolved = 1'b1;
      loss_text       = text;
    endfunction

    function bit all_optional(int count);
      for (int j = 0; j < count; j++)
        if (model.expected[j].kind == ITEM_BUNDLE && !model.expected[j].optional)
          return 1'b0;
      return 1'b1;
    endfunction

    // In flight at a core reset that follows it, or dropped by an overflow
    // whose restart the core reset replaced
    function bit lost_to_reset(int position, int limit);
      te_trace_bundle lost = model.expected[position];
      for (int k = position + 1; k < limit; k++) begin
        te_trace_bundle marker = model.expected[k];
        if (marker.kind == ITEM_ATB_RESET)
          return 1'b1;
        if (marker.kind != ITEM_CORE_RESET)
          continue;
        if (lost.retire_time > marker.retire_time
            - (latency_bound + holds_between(lost.retire_time, marker.retire_time)) * period)
          return 1'b1;
        if (overflow_window(lost.retire_time - 30 * period, marker.retire_time))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A request sampled at A is answered by a SYNC on a bundle with R from
    // A - 6. A request already answered still excuses one more SYNC soon after.
    function bit syncreq_pending(realtime retire_time);
      foreach (syncreq_seen[i])
        if (retire_time >= syncreq_seen[i] - 6 * period && retire_time <= syncreq_seen[i] + 40 * period)
          return 1'b1;
      foreach (syncreq_time[i])
        if (retire_time >= syncreq_time[i] - 6 * period)
          return 1'b1;
      return 1'b0;
    endfunction

    // A due SYNC may wait only behind more than 20 bytes or a hold in the
    // eight cycles before the bundle
    function bit light_before(realtime retire_time);
      int bytes = 0;
      foreach (recent_time[i])
        if (recent_time[i] >= retire_time - 8.01 * period && recent_time[i] < retire_time)
          bytes += recent_bytes[i];
      return bytes <= 20 && holds_between(retire_time - 8.01 * period, retire_time) == 0;
    endfunction

    function void check_latency(te_trace_bundle e, te_decoded_bundle d);
      realtime last_write = 0;
      int      cycles;
      int      allowance;
      foreach (d.write_time[i]) begin
        if (d.write_time[i] <= 0) begin
          if (need_write_times)
            error($sformatf("no SRAM write seen for a byte of %s", e.describe()));
          return;
        end
        if (d.write_time[i] > last_write)
          last_write = d.write_time[i];
      end
      // From the edge that samples the bundle to the write of its last byte
      cycles = int'((last_write - e.retire_time) / period + 0.5);
      allowance = holds_between(e.retire_time, last_write);
      if (cycles > worst_latency) begin
        worst_latency      = cycles;
        worst_latency_time = e.retire_time;
      end
      if (cycles > latency_bound + allowance)
        error($sformatf("retire to SRAM write %0d cycles (bound %0d, %0d held) for %s",
                        cycles, latency_bound, allowance, e.describe()));
    endfunction

    function string next_expected();
      foreach (model.expected[i])
        if (model.expected[i].kind == ITEM_BUNDLE)
          return model.expected[i].describe();
      return "none";
    endfunction

    // End of the run, after a flush
    function void finish();
      int missing = 0;
      decoder.finish();
      drain_decoder();
      if (loss_unresolved)
        error($sformatf("stream ends after damage: %s", loss_text));
      foreach (model.expected[i]) begin
        if (model.expected[i].kind != ITEM_BUNDLE || model.expected[i].optional)
          continue;
        if (missing < 3)
          error($sformatf("never received: %s", model.expected[i].describe()));
        missing++;
      end
      if (missing > 3)
        error($sformatf("%0d bundles never received", missing));
      if (unmatched_beats > 0 && need_write_times)
        error($sformatf("%0d ATB beats match no SRAM read", unmatched_beats));
    endfunction
  endclass

endpackage
